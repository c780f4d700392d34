#!/bin/bash
# The project's own checks on the built levels, one line each
# A failing check whose key stands in signoff/pending is shown as pending and does not fail the run.
set -u
cd "$(dirname "$0")/.."
out=${CHECKS_DIR:-build/checks}
rm -rf "$out"
mkdir -p "$out"
status=0
openroad_script=(openroad -exit -no_init -no_splash -threads 1)

check() {
    local key=$1
    shift
    local result=PASS
    if ! "$@" > "$out/$key.log" 2>&1; then
        result=FAIL
        if grep -q "^$key[[:space:]]" signoff/pending; then
            result="FAIL (pending)"
        else
            status=1
        fi
    fi
    printf '%-20s %-16s %s\n' "$key" "$result" "$(grep -v '^\s*$' "$out/$key.log" | tail -n 1)" | tee -a "$out/summary.txt"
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
check scan_shift_tile python3 scripts/scan_shift_sim.py build/tile/6_final.v --top fmb_tile \
    --work $out/scan_tile --liberty $PLACE_LIBS
check scan_shift_top python3 scripts/scan_shift_sim.py build/top/6_final.v --top fmb_top \
    --work $out/scan_top --liberty $PLACE_LIBS --module build/tile/6_final.v \
    --model tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tb/models/fakeram7_256x32.v

# Flat timing and the four-state reset simulation of the final netlists
check flat_timing env FLAT_DIR=$out/flat scripts/flat_timing.sh
check xcheck_final env XCHECK_DIR=$out/xcheck scripts/xcheck_sim.sh

echo "checks: $(grep -c ' PASS ' "$out/summary.txt") passed, $(grep -c ' FAIL' "$out/summary.txt") failed" \
    | tee -a "$out/summary.txt"
exit $status
