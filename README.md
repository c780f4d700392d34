# Nkongsamba-FMB

Nkongsamba-FMB is the Fused-MBConv engine of a phone NPU. It computes one
layer for a strip of eight output pixels at a time: a 3x3 expansion
convolution on INT8 activations, clipped-ReLU and requantization, and a 1x1
projection to 32 output channels. It is an ASAP7 hard macro with one clock at
889 ps (1.125 GHz), built as eight copies of a hardened tile (`fmb_tile`, 13
expansion PEs and 8 projection PEs each) under a top (`fmb_top`) that holds
the stream ports, the packet decoder, the feeder and sequencer, the readout
and eleven SRAMs. Three 128-bit valid/ready streams on the south edge carry
activation rows, packets of configuration, scales and weights, and output
beats. The design is described in `doc/specification.rst` and every port in
`doc/interface.rst`.

<img src="runs/fmb_top_routed.png" width="260" alt="routed top: eight tiles beside the SRAM spine">

## Status

The tile is signed off from the committed scripts: the clean build's
`make signoff THREADS=8`, in a fresh clone, gives `SIGNOFF PASS` for it
(27 checks, commit 1fdd007, runs/clean-build-01.rst). The top's last
`SIGNOFF PASS` is that of the build of commit ffd4797, with the builder's
clock tree and the previous tile (runs/top-signoff-02.rst). In the clean
build the top came out of its ECO with hold at -21.1 ps at FF, 12 slew misses
and two slow clock pins, which a sign-off run on that database confirmed
(runs/top-eco-03.rst). A second ECO round on the routed parasitics was added
for them, and the clean build continues with it. The top is therefore not
signed off from the committed scripts, and the table's routed top figures
come from the build of ffd4797 unless a row names another run.

- The top's clock is a designed trunk up the central channel with the tiles
  on its splits and the top's registers, gates and SRAMs balanced to the
  tiles' registers (specification, section Clocking). At the tree stage of
  the clean build it has no root delay chain, the tiles' registers sit
  within 10 ps of the top's mean at SS (20 to 24 ps early at FF), and the
  top's registers spread over 54 ps against 137 ps with the builder's tree
  (runs/clean-build-01.rst, runs/top-cts-02.rst).
- The tile's tree is its own, four cells deep, with a mean insertion of
  144 ps at SS routed against the builder's 191 ps (runs/tile-cts-02.rst).
- The `{D}` tokens were removed from the ABC script, and both netlists
  stayed byte-identical (runs/synth-abc-01.rst). The ECO and swap stages
  share one opening procedure, the ECO no longer counts the locked well taps
  and sets its layers once (the tile's ECO routed 328 changed nets again
  instead of every net), and the placement stages drop `scan_en`'s setup
  check as the later stages did.
- Flat timing counts the stream budgets from the top's own registers, as the
  top does, and passes on the signed-off databases (runs/flat-timing-01.rst).
- The hand-off views gained netlists with and without supplies, each
  Liberty checked against the level's routed timing, and the LEF's pin order
  checked against the integration notes (runs/views-check-01.rst). The integration
  notes are in `doc/integration.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, sustained workload | at least 95% of peak MACs | 97.18% (93,379 cycles) | bench `+test=workload`, runs/top-signoff-02.rst |
| Bench, bit-exact against the model | every run | 9 of 9 runs pass, on RTL and on both levels' netlists (gatesim) | same |
| Mutants, coverage | 26 of 30 mutants caught, and 14 of 20 in control logic; 90% of lines and branches | pass; top 100% of lines, 99.65% of branches | same |
| Tile size | 26,000 cells estimated | 26,538 at synthesis, EXP_PES 13 | runs/tile-place-03.rst |
| Tile setup at SS / hold at FF, routed | met | +41.4 ps / +9.2 ps, both modes | runs/clean-build-01.rst |
| Tile detailed route, DRC, LVS | no violation | 0, clean, clean | runs/clean-build-01.rst |
| Tile SLVT share | at most 32% | 0.24% routed | runs/clean-build-01.rst |
| Tile utilization | 58% at start | 57.9% start, 62.5% routed | runs/tile-route-01.rst, runs/clean-build-01.rst |
| Tile clock, own tree | shallower than the builder's | 144.4 ps mean insertion at SS routed (190.7 ps with the builder's), 37.5 ps skew, 110 buffers | runs/tile-cts-02.rst, runs/clean-build-01.rst |
| Tile sign-off from the committed scripts | SIGNOFF PASS | SIGNOFF PASS, figures recorded in runs/signoff.csv; power 7.71 mW at TT, IR drop 0.39% | runs/clean-build-01.rst |
| Top size | 15,000 cells estimated | 21,622 at synthesis | runs/top-place-04.rst |
| Top setup at SS, placed | WNS no worse than -45 ps | +21.3 ps | runs/top-place-05.rst |
| Top setup at SS / hold at FF, routed | met | +8.8 ps / +6.6 ps, both modes (before the ECO -12.6 ps / -8.2 ps) | runs/top-signoff-02.rst, runs/top-swap-01.rst |
| Top slew | at most 320 ps on nets, 60 ps at clock pins | all nets within; 49.6 ps at the worst clock pin at TT | runs/top-signoff-02.rst |
| Top port registers' skew | at most 44.45 ps | 41.0 ps at SS | runs/top-signoff-02.rst |
| Top detailed route | no violation | 0 after the ECO's reroute of 461 nets | runs/top-eco-02.rst |
| Top global route | no overflow | no overflow, M3 41%, M5 46%, M7 34% | runs/top-route-01.rst |
| Top own region | 54% at start | 54.3% start, 55.9% placed | runs/top-place-05.rst |
| Top SLVT share | at most 32% | 4.65% routed (648 cells swapped by the swap stage) | runs/top-swap-01.rst |
| Top clock | tile pins early by the tile's insertion | registers' mean 580.4 ps at SS, 156.5 ps spread; tiles' pins 296 to 425 ps, SRAMs 527 to 651 ps at SS | runs/top-cts-01.rst, runs/top-swap-01.rst, runs/top-signoff-02.rst |
| Top clock, designed trunk (tree stage of the clean build, not yet routed) | tiles' registers within about 20 ps of the top's mean, no root delay chain | tiles +4.8 to +9.8 ps at SS, -24.1 to -19.7 ps at FF; registers' spread 53.9 ps at SS; 0 root delay buffers; 3,074 hold buffers (4,419 with the builder's); setup +10.0 ps, hold +8.5 ps; after global routing -0.3 ps and -3.1 ps (builder's -22.7 and -13.8) | runs/clean-build-01.rst |
| Static IR drop | 3% per rail (1% tile, 2% top) | tile 0.39%; top 0.67% VDD, 0.70% VSS, workload activity and the SRAMs' estimated power | runs/clean-build-01.rst, runs/top-signoff-02.rst |
| Top DRC and LVS | clean | clean (258 rules), 7 of 7 | runs/top-signoff-02.rst |
| Top power | no target | 137.1 mW at TT on the workload, of which tiles and SRAMs 124.0 mW (SRAMs estimated), leakage 1.48 mW | runs/top-signoff-02.rst |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, recorded in runs/signoff.csv | runs/top-signoff-02.rst |
| Flat timing across the levels | met | func SS +8.3 ps, func FF +1.5 ps, shift SS +1,770.5 ps, shift FF +1.5 ps, with the budgets counted from the top's own registers | `scripts/flat_timing.sh`, runs/flat-timing-01.rst |
| Scan shift, scan ports, four-state reset | pass | pass at both levels (top: 18 chains, 23,335 flops) | `make checks`, runs/top-signoff-02.rst |

The RTL is frozen at commit cc71cbf. Each level, signed off on its own,
met timing routed and extracted at every corner, and equivalence, gatesim,
the bench, coverage and mutants pass on it (runs/top-signoff-02.rst). No
report since has called for an RTL change.

Closed: the interface and specification, the reference model and cases, the
full-size RTL of both levels, the testbench with its mutants and coverage
(in CI), the constraints of both modes, the flow to GDS with scripted ECO
and VT-swap stages, the designed clock structure of both levels at the tree
stage, hand-off views at both levels with their checks, the integration
notes, and the project's own checks in `make signoff`.

Open:

- The top's sign-off from the committed scripts. Its clean build continues
  from the stage databases it has saved with the second ECO round
  (runs/clean-build-01.rst, runs/top-eco-03.rst), and the table's routed top
  figures come from the build of ffd4797 until then.
- The first ECO round times its new buffers without their input wires, so
  its hold repair behind new clock buffers falls about 30 ps short at FF. The
  second round mends what is left on routed parasitics, and the cause, the
  slow clock pins on the broadcast's and the readout's gated branches after
  routing, lies in the tree stage (runs/top-eco-03.rst).
- `flow/eco2.tcl` repeats the first round's legalising and rerouting steps
  from `flow/eco.tcl`. Moving them into `flow/eco_procs.tcl` would rerun the
  first round at both levels, so they stay until that stage is next rebuilt.
- Flat timing on the two new levels. On the signed-off databases it passes
  with only +1.5 ps of hold at FF inside a tile (runs/flat-timing-01.rst).
- The designed trunk after detailed routing, the ECO and the swap stage. At
  FF the tiles' registers come 20 to 24 ps before the top's mean, since the
  balance is made at SS (design review C1), and the SRAMs' inputs needed
  hold repair after global routing in top-cts-02 (-14.4 ps at FF).
- The northern SRAMs reach their registers' arrival only through five or six
  BUFx12 stages in series, because no register tree runs beside them.
- The tile's own tree spreads its registers over 37.5 ps at SS against
  24.0 ps with the builder's (runs/clean-build-01.rst).
- The top's functional SDC keeps one exception, the setup of `scan_in`,
  whose structure `scripts/check_scan_ports.tcl` proves on each level.
- `flow/top/clock.tcl` repeats the builder's call of `flow/cts.tcl` and the
  small placement procedures of `flow/tile/clock.tcl`. They are left as they
  are, because moving them into a shared file would rerun both levels' trees
  under the clean build that is under way.
- This is not yet release 1.0: the hand-off views and integration notes
  still carry the figures of the earlier builds.

## What is needed

- Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
  KLayout and Python 3, as installed on the build machine, and the ASAP7
  platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.
- `signoff`, the project's sign-off command. Only its `SIGNOFF PASS` signs a
  level off.

## Building and testing

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/fmb_top.toml --only lock,design,bench,mutants,coverage`,
the flow through the tile's global placement with the flow's own checks, the
floorplan check on the placed tile, `signoff run --early` on the placed tile
and on the top's synthesized netlist.

The whole sign-off is

    make signoff THREADS=8

which takes each level to GDS and its views, runs `signoff run` on the tile and
then on the top, each in its own folder under `build/signoff/`, and then the
project's own checks (`scripts/run_checks.sh`, summary in
`build/checks/summary.txt`). Other targets take `LEVEL=tile` or `LEVEL=top` and
`THREADS=8`:

| Target | Result |
|---|---|
| `make model` | regenerates `tests/cases/` from the reference model |
| `make synth` | `build/LEVEL/1_synth.v` and its cell count |
| `make place` | floorplan, pins, macros, power grid, scan swap, placement and the placed timing reports |
| `make final` | clock tree, routing, ECO, VT swap, second ECO round, fill and the final reports |
| `make gds`, `make views` | GDS, and the hand-off views: GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, SDCs |
| `make scan-sim` | shifts a pattern through every chain of the routed netlist |
| `make abstract` | the level's LEF and Liberty (SS, TT, FF), which the top reads for the tile |
| `make checks` | the project's own checks on both routed levels |
| `make clock-report LEVEL=top` | the top's clock arrivals at SS and FF: tiles, registers, SRAMs, the worst tile port paths, hold and clock buffers, clock power |

`make eco ECO_HOLD_PS=... ECO_SETUP_PS=...` sets the floors below which the ECO
stage repairs and routes the changed nets again (tile 10 ps of hold, top 0 ps,
setup 0 ps). `make swap SWAP_MARGIN_PS=8 SWAP_HOLD_PS=15` turns LVT logic cells
on the paths under the margin at SS into SLVT cells of the same footprint,
keeping cells with less hold slack than the guard at FF. No wire is changed.
`make eco2` then mends hold, slew and slow clock pins that are left, on the
routed parasitics, and routes the changed nets again. A level with nothing to
mend keeps its database as it is.
`build/` is a link to a folder outside the checkout. Every stage saves a
database and reruns only when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of both levels, SRAM and clock-gate wrappers |
| `tb/` | the testbench, the four-state reset bench, models of the SRAMs and the clock-gate cell |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated bench inputs and expected outputs |
| `constraints/` | SDCs for modes `func` and `shift` at each level |
| `flow/` | Yosys and OpenROAD scripts, one per stage. `flow/tile/` and `flow/top/` hold each level's floorplan, pins, grid and clock structure |
| `scripts/` | the project's own checks (floorplan, SLVT share, scan ports, scan shift, flat timing, four-state reset, Liberty against routed timing, pin order), `run_checks.sh`, which runs the checks on both routed levels, `clock_report.sh` for the top's clock arrivals, and the layout pictures |
| `signoff/` | sign-off configurations, the specification's locked limits, the top's bump feed points (generated by `flow/top/pdn.tcl`) and the pending list |
| `doc/` | specification, interface, integration notes, design review table |
| `runs/` | the runs table and records of the runs that decided something |
