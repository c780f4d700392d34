# Nkongsamba-FMB

Nkongsamba-FMB is the Fused-MBConv engine of a phone NPU. It computes one
layer for a strip of eight output pixels at a time: a 3x3 expansion
convolution on INT8 activations, clipped-ReLU and requantization, and a 1x1
projection to 32 output channels. It is an ASAP7 hard macro with one clock at
889 ps (1.125 GHz). Eight copies of a hardened tile (`fmb_tile`, 13 expansion
PEs and 8 projection PEs each) are placed under a top (`fmb_top`), which
contains the stream ports, the packet decoder, the feeder and sequencer, the
readout and eleven SRAMs. Three 128-bit valid/ready streams on the south edge
carry activation rows, packets of configuration, scales and weights, and
output beats. The specification (`doc/specification.rst`) describes the
design, and the interface (`doc/interface.rst`) lists every port.

<img src="runs/fmb_top_routed.png" width="260" alt="routed top: eight tiles beside the SRAM spine">

## Release 1.0

This is release 1.0 of the engine. Its figures come from one uninterrupted
`make signoff THREADS=8` in a fresh clone of commit afe5c22 with an empty
build folder, which took 5 h 33 min (runs/release-1.0.rst). Both levels give
`SIGNOFF PASS`, the tile with 27 checks and the top with 29, and both
levels' figures lie within the recorded ones of runs/signoff.csv. The
project's own checks (`make checks`) pass, 10 of 10. The commits after
afe5c22 change only documents, run records and the estimate rows of
`signoff/pending`.

Release 1.0 does not repeat on every machine of its kind. A clean `make
signoff THREADS=8` of commit 1588692 on a second machine (AMD EPYC, family 25
model 1, without AVX-512; the release was built on an Intel Xeon, family 6
model 85) gave the tile's sign-off exactly, but stopped at the gate of the
top's global-route stage with setup +5.7 ps at SS and hold -17.0 ps at FF,
where the release build read -0.3 ps and -3.1 ps. Both builds printed the
same repair lines up to that gate (runs/release-1.0-repeat-01.rst). This is
open until a release build closes it.

The flow after release 1.0 repairs at global route on the database that the
gate reads (runs/grt-repeat-01.rst). A clean `make signoff THREADS=8` of that
flow (commit 6b37b49) on the AMD machine passed every timing, layout and deck
check at both levels, top setup +9.2 ps and hold +7.1 ps, with the own checks
10 of 10. Only the tile's `record` item failed, on 2.2% shorter wires, and so
the top's `levels` item (runs/flow-repeat-02.rst). Release 1.0.1, a recorded
build of the current commit, has not been run yet. Release 1.0 is built from
its own commit with `git checkout 1588692` and `make signoff THREADS=8`.

The figures in the table come from the release build unless a row names
another run. The release build's netlists, SPEF and hand-off views of both
levels are identical to those of the earlier clean build (clean-build-01),
so the figures measured there on the routed databases still hold.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, sustained workload | at least 95% of peak MACs | 97.18% (93,379 cycles) | testbench `+test=workload` in the top's sign-off, runs/release-1.0.rst |
| Testbench, bit-exact against the model | every run | 9 of 9 runs pass, on RTL and on both levels' netlists (gatesim) | runs/top-signoff-02.rst, passing again in runs/release-1.0.rst |
| Mutants, coverage | 26 of 30 mutants caught, and 14 of 20 in control logic, with 90% of lines and branches | pass, with 100% of lines and 99.65% of branches at the top | runs/top-signoff-02.rst, passing again in runs/release-1.0.rst |
| Tile size | 26,000 cells estimated | 26,538 at synthesis, EXP_PES 13 | runs/release-1.0.rst |
| Tile setup at SS / hold at FF, routed | met | +41.4 ps / +9.2 ps, both modes | runs/release-1.0.rst |
| Tile detailed route, DRC, LVS | no violation | 0, clean, clean | runs/release-1.0.rst |
| Tile SLVT share | at most 32% | 0.24% routed | runs/release-1.0.rst |
| Tile utilization | 58% at start | 57.9% start, 62.5% routed | runs/tile-route-01.rst, runs/clean-build-01.rst |
| Tile clock, own tree | shallower than the builder's | 144.4 ps mean insertion at SS routed (190.7 ps with the builder's), 37.5 ps skew, 110 buffers | runs/tile-cts-02.rst, runs/clean-build-01.rst |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks, figures within those recorded in runs/signoff.csv, power 7.71 mW at TT, IR drop 0.39% | runs/release-1.0.rst |
| Top size | 15,000 cells estimated | 21,603 at synthesis | runs/release-1.0.rst |
| Top setup at SS, placed | WNS no worse than -45 ps | +21.3 ps | runs/top-place-05.rst |
| Top setup at SS / hold at FF, routed | met | +8.6 ps / +5.0 ps, both modes | runs/release-1.0.rst |
| Top slew | at most 320 ps on nets, 60 ps at clock pins | all nets within (306.4 ps worst at SS), and 42.4 ps at the worst clock pin at TT | runs/release-1.0.rst |
| Top port registers' skew | at most 44.45 ps | 20.6 ps at SS | runs/release-1.0.rst |
| Top detailed route | no violation | 0, after both ECO rounds | runs/release-1.0.rst |
| Top global route | no overflow | no overflow | runs/release-1.0.rst |
| Top own region | 54% at start | 54.3% start | runs/top-place-05.rst, `make checks` |
| Top SLVT share | at most 32% | 1.25% routed | runs/release-1.0.rst |
| Top clock, designed trunk | tiles' registers within about 20 ps of the top's mean, no root delay chain | tiles -9.1 to +9.6 ps at SS and -33.8 to -21.2 ps at FF, spread of the top's registers 70.4 ps at SS (156.5 ps with the builder's tree), 0 root delay buffers (13 with the builder's tree), 3,423 hold buffers, clock power 3.02 mW at SS | `make clock-report` in runs/release-1.0.rst, runs/top-cts-01.rst |
| Static IR drop | 3% per rail (1% tile, 2% top) | tile 0.39%, top 0.671% VDD and 0.694% VSS, with workload activity and the estimated SRAM power | runs/release-1.0.rst |
| Top DRC and LVS | clean | clean (258 rules), 7 of 7 | runs/release-1.0.rst |
| Top power | no target | 129.3 mW at TT on the workload, of which the tiles 61.6 mW (SRAMs estimated) | runs/release-1.0.rst |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, figures within those recorded in runs/signoff.csv | runs/release-1.0.rst |
| Flat timing across the levels | met | func SS +8.6 ps, func FF +5.0 ps, shift SS +1,798.7 ps, shift FF +5.0 ps, with the budgets counted from the top's own registers | `scripts/flat_timing.sh`, runs/release-1.0.rst |
| Scan shift, scan ports, four-state reset | pass | pass at both levels (18 chains and 23,335 flops at the top) | `make checks`, runs/release-1.0.rst |

The RTL is frozen at commit cc71cbf, and no report since the freeze has
called for an RTL change.

Closed in release 1.0:

- Both levels by `signoff`, with the testbench bit-exact on the RTL and on
  both levels' netlists, coverage, mutants, equivalence, crossings, timing
  at every corner on extracted parasitics in both modes, slew, port budgets
  and skew, placement, routing, the power grid, static IR drop, DRC and LVS
  (runs/release-1.0.rst).
- The project's own checks: flat timing across both levels, scan shift
  through every chain, the four-state reset, scan ports, floorplan (pin
  sides, macro orientation, routing layers) and SLVT share
  (runs/release-1.0.rst). Each was seen to fail once, on a bad input
  or, for flat timing, on an earlier build (runs/flow-checks.rst,
  runs/views-check-01.rst, runs/tile-scan-shift-01.rst,
  runs/top-signoff-02.rst).
- The top's designed clock trunk, with the tiles on its splits and the top's
  registers, gates and SRAMs balanced to the tiles' registers (specification,
  section Clocking), and the tile's own four-cell tree.
- The hand-off views of both levels (GDS, LEF, Liberty and SPEF at SS, TT and
  FF, netlists, SDCs), each Liberty checked against its level's routed timing
  and each LEF's pin order against the integration notes on the clean build
  (runs/views-check-02.rst). The release build rebuilt them with `make
  views` inside `make signoff`. The integration notes are in
  `doc/integration.rst`.

Open:

- A clean build of release 1.0 on a second machine stopped at the top's
  global-route gate (hold -17.0 ps at FF), after the same repair lines as
  the release build (runs/release-1.0-repeat-01.rst).
- Estimates, listed in `signoff/pending`. The SRAMs are counted at 2.0, 1.2
  and 0.8 mW each, because the SRAM views of the PDK are abstract, so the
  top's power (129.3 mW at TT) and its static IR drop (0.671% VDD, 0.694%
  VSS) are estimates. The SRAMs have a typical view only, which stands in at
  SS and FF with a derate, so the slack of every path into or out of an SRAM
  is an estimate as well (`doc/integration.rst`, section What was not
  checked).
- Because the first ECO round times its new buffers without their input
  wires, its hold repair behind new clock buffers falls about 30 ps short at
  FF. The second round mends what is left on routed parasitics. The cause
  lies in the tree stage, after which the gated branches of the broadcast and
  the readout have slow clock pins once routed (runs/top-eco-03.rst).
- The second round gives all slow sinks of one net a single buffer at their
  centre. This cost 11.7 ps of setup on one readout path, which the second
  swap then recovered (runs/top-eco-03.rst).
- The second round starts only on hold at FF, setup at SS, slew or slow
  clock pins. A hold miss at SS or TT alone would pass it by, although its
  hold repair covers SS once it runs. The slew pass of the last swap has no
  hold guard and may swap a flop, which the setup passes do not.
- At FF the tiles' registers come 21 to 34 ps before the top's mean, since
  the balance is made at SS (design review C1). Hold at the tile ports is
  met with 38.5 ps to spare.
- The northern SRAMs reach their registers' arrival only through five or six
  BUFx12 stages in series, because no register tree runs beside them.
- The tile's own tree spreads its registers over 37.5 ps at SS against
  24.0 ps with the builder's (runs/clean-build-01.rst).
- The top's functional SDC keeps one exception, the setup of `scan_in`,
  whose structure `scripts/check_scan_ports.tcl` proves on each level.
- The findings of the style read (runs/style-read-01.rst) are mended, and
  each part was compared with `cmp` up to the tree stage
  (runs/flow-repeat-02.rst). The top's later stages were not rerun with the
  mended scripts.
- The cause of the moved gate is found (runs/grt-repeat-02.rst): release
  1.0's tree stage ends with `optimize_mirroring`, which mirrored two hold
  buffers in one run and not in another on the same machine, and the old
  global-route stage turned all 13,600 mirrored cells back and rerouted most
  of the top, which moved the gate's hold from -3.1 to -17.0 ps. Neither
  stage depends on the thread count there. The current flow mirrors at the
  start of the global-route stage, on a freshly read database, where its
  tree and global-route stages repeated byte for byte at 8 and 4 threads and
  its tile gave the same outputs at 4 threads as at 8. The top's whole flow
  was not run at 4 threads, so a release build keeps `THREADS=8`.

## Requirements

- Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
  KLayout and Python 3, as installed on the build machine, and the ASAP7
  platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.
- `signoff`, the project's sign-off command. Only its `SIGNOFF PASS` signs a
  level off.

## Building and testing

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/fmb_top.toml --only lock,design,bench,mutants,coverage`,
then the flow through the global placement of the tile with the flow's own
checks, the floorplan check on the placed tile, and `signoff run --early` on
the placed tile and on the synthesized netlist of the top.

The whole sign-off is

    make signoff THREADS=8

which takes each level to GDS and its views and runs `signoff run` on it, each
in a folder under `build/signoff/` with its log beside it. The tile's sign-off
runs while the top is built, and the top's while the clock report and the
project's own checks run (`scripts/run_checks.sh`, summary in
`build/checks/summary.txt`). It took 5 h 33 min on 8 threads
(runs/release-1.0.rst). A release build adds `SIGNOFF_ARGS=--record`, which
both `signoff run` calls receive, so that its figures become the recorded
ones in `runs/signoff.csv`. Other targets take `LEVEL=tile` or `LEVEL=top` and
`THREADS=8`:

| Target | Result |
|---|---|
| `make model` | regenerates `tests/cases/` from the reference model |
| `make synth` | `build/LEVEL/1_synth.v` and its cell count |
| `make place` | floorplan, pins, macros, power grid, scan swap, placement and the placed timing reports |
| `make final` | clock tree, routing, ECO, VT swap, second ECO round, hold round, second VT swap, fill and the final reports |
| `make gds`, `make views` | GDS, and the hand-off views: GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, SDCs |
| `make scan-sim` | shifts a pattern through every chain of the routed netlist |
| `make abstract` | the level's LEF and Liberty (SS, TT, FF), which the top reads for the tile |
| `make checks` | the project's own checks on both routed levels |
| `make clock-report LEVEL=top` | the top's clock arrivals at SS and FF: tiles, registers, SRAMs, the worst tile port paths, hold and clock buffers, clock power |

The global-route stage repairs on the routed estimate in up to three passes.
Each pass legalises only the cells that it added or resized, with every
other cell locked in its place and orientation, routes their nets again and
reads the gate's figures, and the next pass repairs what that moved.
`make eco ECO_HOLD_PS=... ECO_SETUP_PS=...` sets the floors below which the ECO
stage repairs and routes the changed nets again (tile 10 ps of hold, top 0 ps,
setup 0 ps). `make swap SWAP_MARGIN_PS=8 SWAP_HOLD_PS=15` turns LVT logic cells
on the paths under the margin at SS into SLVT cells of the same footprint,
keeping cells with less hold slack than the guard at FF. No wire is changed.
`make eco2` then mends hold, slew and slow clock pins that are left, on the
routed parasitics, and routes the changed nets again. A level with nothing to
mend keeps its database as it is. `make hold` repairs hold once more on the
second round's routed parasitics, where it misses, and routes the changed
nets again. `make swap2` repeats the swap on that result and also gives a
logic cell whose output slew at SS is over 310 ps its SLVT twin, unless its
hold slack is under the guard.

`build/` is a link to a folder outside the checkout. Every stage saves a
database and reruns only when the content of its inputs changes. The PDK's
Liberty is unpacked into `build/liberty` at run time.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of both levels, SRAM and clock-gate wrappers |
| `tb/` | the testbench, the four-state reset testbench, models of the SRAMs and the clock-gate cell |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated bench inputs and expected outputs |
| `constraints/` | SDCs for modes `func` and `shift` at each level |
| `flow/` | Yosys and OpenROAD scripts, one per stage. `flow/tile/` and `flow/top/` hold each level's floorplan, pins, grid and clock structure |
| `scripts/` | the project's own checks (floorplan, SLVT share, scan ports, scan shift, flat timing, four-state reset, Liberty against routed timing, pin order), `run_checks.sh`, which runs the checks on both routed levels, `clock_report.sh` for the top's clock arrivals, and the layout pictures |
| `signoff/` | sign-off configurations, the specification's locked limits, the top's bump feed points (generated by `flow/top/pdn.tcl`) and the pending list |
| `doc/` | specification, interface, integration notes, design review table |
| `runs/` | the runs table and records of the runs that decided something |
