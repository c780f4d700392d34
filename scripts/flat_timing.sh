#!/bin/bash
# Flat timing of fmb_top in both modes, setup at SS and hold at FF, one sta session each
set -u
cd "$(dirname "$0")/.."

export TOP_NETLIST=${TOP_NETLIST:-build/top/6_final.v}
export TILE_NETLIST=${TILE_NETLIST:-build/tile/6_final.v}
export TOP_SPEF=${TOP_SPEF:-build/top/6_final.spef}
export TILE_SPEF=${TILE_SPEF:-build/tile/6_final.spef}
export CLOCK_TREE=${CLOCK_TREE:-1}
export THREADS=${THREADS:-2}
out=${FLAT_DIR:-build/flat}
limit=${FLAT_TIMEOUT:-1800}
mkdir -p "$out"

# Two sessions at a time, each with THREADS threads
run() {
    CORNER=$2 MODE=$1 REPORT=$out/flat_$1_$2.txt timeout "$limit" \
        sta -no_init -no_splash -exit scripts/flat_timing.tcl > "$out/flat_$1_$2.log" 2>&1
}
for corner in SS FF; do
    run func $corner &
    run shift $corner &
    wait
done

# One line a run
# A session that ends without its verdict line has failed.
parasitics=""
case "$TOP_SPEF $TILE_SPEF" in
    *estimate*) parasitics=" [parasitics estimated from placement]" ;;
esac
status=0
for corner in SS FF; do
    for mode in func shift; do
        line=$(grep -E "^flat_timing $mode $corner (PASS|FAIL)" "$out/flat_${mode}_$corner.log" | tail -n 1)
        if [ -z "$line" ]; then
            line="flat_timing $mode $corner FAIL: no result, see $out/flat_${mode}_$corner.log"
        fi
        case "$line" in
            *" PASS: "*) ;;
            *) status=1 ;;
        esac
        echo "$line$parasitics"
    done
done
exit $status
