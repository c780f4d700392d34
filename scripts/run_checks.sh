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

# Log and exit code of each check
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
passed=0
failed=0
blocking=0
: > "$out/summary.txt"
for key in "${keys[@]}"; do
    if [ "$(cat "$out/$key.exit" 2>/dev/null)" = 0 ]; then
        status=PASS
        passed=$((passed + 1))
    elif grep -q "^$key[[:space:]]" signoff/pending; then
        status="FAIL (pending)"
        failed=$((failed + 1))
    else
        status=FAIL
        failed=$((failed + 1))
        blocking=$((blocking + 1))
    fi
    printf '%-20s %-16s %s\n' "$key" "$status" "$(grep -v '^\s*$' "$out/$key.log" | tail -n 1)" \
        | tee -a "$out/summary.txt"
done
echo "checks: $passed passed, $failed failed" | tee -a "$out/summary.txt"
if [ $blocking -gt 0 ]; then
    exit 1
fi
