#!/bin/bash
# The project's own checks on the built levels, one line each
# A failing check whose key stands in signoff/pending is shown as pending and does not fail the run.
set -u
cd "$(dirname "$0")/.."
out=${CHECKS_DIR:-build/checks}
rm -rf "$out"
mkdir -p "$out"
openroad_script=(openroad -exit -no_init -no_splash -threads 1)
liberty=${PLACE_LIBS:?the Liberty list comes from make checks}

# Each check leaves its log and exit code; the summary reads them in order at the end.
keys=()
run() {
    local key=$1
    shift
    "$@" > "$out/$key.log" 2>&1
    echo $? > "$out/$key.exit"
}

check() {
    keys+=("$1")
    run "$@"
}

# The simulations run beside the rest.
check_beside() {
    keys+=("$1")
    run "$@" &
}

# Floorplan, pins, layers and scan targets of each routed level
for level in tile top; do
    check floorplan_$level env DB=build/$level/6_final.odb START_DB=build/$level/2_5_scan.odb \
        "${openroad_script[@]}" scripts/check_floorplan.tcl
done

# SLVT share
for level in tile top; do
    check vt_share_$level env VT_DB=build/$level/6_final.odb VT_REPORT=$out/vt_share_$level.txt \
        "${openroad_script[@]}" scripts/vt_share.tcl
done

# Scan ports and shift
for level in tile top; do
    check scan_ports_$level env SCAN_DB=build/$level/6_final.odb "${openroad_script[@]}" scripts/check_scan_ports.tcl
done
check_beside scan_shift_tile python3 scripts/scan_shift_sim.py build/tile/6_final.v --top fmb_tile \
    --work $out/scan_tile --liberty $liberty
check_beside scan_shift_top python3 scripts/scan_shift_sim.py build/top/6_final.v --top fmb_top \
    --work $out/scan_top --liberty $liberty --module build/tile/6_final.v \
    --model tb/models/fakeram_256x128.v --model tb/models/fakeram_256x64.v --model tb/models/fakeram7_256x32.v

# Four-state reset simulation and flat timing of the final netlists
check_beside xcheck_final env XCHECK_DIR=$out/xcheck scripts/xcheck_sim.sh
check flat_timing env FLAT_DIR=$out/flat scripts/flat_timing.sh
wait

# Summary, with a missing exit code taken as a failure
for key in "${keys[@]}"; do
    result=PASS
    if [ "$(cat "$out/$key.exit" 2>/dev/null)" != 0 ]; then
        result=FAIL
        if grep -q "^$key[[:space:]]" signoff/pending; then
            result="FAIL (pending)"
        fi
    fi
    printf '%-20s %-16s %s\n' "$key" "$result" "$(grep -v '^\s*$' "$out/$key.log" | tail -n 1)"
done | tee "$out/summary.txt"
echo "checks: $(grep -c '^\S* *PASS ' "$out/summary.txt") passed, $(grep -c ' FAIL' "$out/summary.txt") failed" \
    | tee -a "$out/summary.txt"
if grep -q ' FAIL  ' "$out/summary.txt"; then
    exit 1
fi
