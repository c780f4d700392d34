#!/bin/bash
# Four-state reset simulation of the top netlist with the tiles' own netlist and the PDK's cell models
set -u
cd "$(dirname "$0")/.."

top=${TOP_NETLIST:-build/top/6_final.v}
tile=${TILE_NETLIST:-build/tile/6_final.v}
work=${XCHECK_DIR:-build/xcheck}
limit=${XCHECK_TIMEOUT:-900}
pdk_models=$FLOW_HOME/platforms/asap7/verilog/stdcell
memories="tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tb/models/fakeram7_256x32.v"

fail() {
    echo "xcheck FAIL: $*"
    exit 1
}

for file in "$top" "$tile" tb/xcheck_tb.v $memories $pdk_models/asap7sc7p5t_SEQ_RVT_TT_220101.v; do
    [ -r "$file" ] || fail "missing $file"
done
mkdir -p "$work"

# Cell models
# The PDK models RVT cells only. Each LVT or SLVT cell gets a copy of its RVT twin under its own
# name, and a cell with a model of the project's own (the clock gate) takes that instead.
# Flops switch 100 ps after the edge, so that flops deeper in the zero-delay clock tree still
# take the value from before it.
models=$work/cells.v
extra=""
missing=""
{
    echo '`timescale 1ns/10ps'
    awk '/^primitive/ {skip = seen[$2]++} /^primitive/, /^endprimitive/ {if (!skip) print}' \
        $pdk_models/asap7sc7p5t_SEQ_RVT_TT_220101.v
    for cell in $(grep -ohE '^\s*\w+_ASAP7_75t_S?L\b' "$top" "$tile" | sort -u); do
        if [ -r tb/models/$cell.v ]; then
            extra="$extra tb/models/$cell.v"
            continue
        fi
        twin=${cell%_*}_R
        text=$(awk -v name=$twin '$1 == "module" && $2 == name {on = 1} on {print} on && /^endmodule/ {exit}' \
            $pdk_models/asap7sc7p5t_*_RVT_TT_*.v)
        if [ -z "$text" ]; then
            missing="$missing $cell"
            continue
        fi
        printf '%s\n' "$text" | sed -E "s/\b$twin\b/$cell/; s/^(\s*)buf \((\w+), (int_fwire_IQN?)\);/\1buf #0.1 (\2, \3);/"
    done
} > "$models"
[ -z "$missing" ] || fail "no model for$missing"

# Build and run
iverilog -g2012 -o "$work/xcheck.vvp" -s xcheck_tb tb/xcheck_tb.v "$models" $extra "$tile" "$top" $memories \
    > "$work/compile.log" 2>&1
if [ $? -ne 0 ]; then
    grep -v "Timing checks are not supported" "$work/compile.log" | head -n 20
    fail "the netlist does not compile (see $work/compile.log)"
fi
timeout "$limit" vvp -n "$work/xcheck.vvp" > "$work/xcheck.log" 2>&1
status=$?
grep "^xcheck " "$work/xcheck.log"
[ $status -eq 124 ] && fail "the simulation ran out of its $limit s"
[ $status -eq 0 ] || fail "the simulation stopped with status $status (see $work/xcheck.log)"
verdict=$(grep "^XCHECK" "$work/xcheck.log" | tail -n 1)
echo "$verdict ($top)"
[ "$verdict" = "XCHECK PASS" ]
