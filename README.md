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

## Toward release 1.1

Main carries the changes for release 1.1, which is not released yet. Its
first build, a fresh clone of commit ae6eec9 with an empty build folder,
signed off the tile and took the top through every flow stage, then stopped
at the project's own Liberty check of the top's TT view
(runs/release-1.1-build-01.rst). The check was at fault: it compared the
Liberty's clock tree path with the earliest clock arrival, where
`write_timing_model` writes the arrival at the sink of least latency, a
tile's own clock tree path included. Mended in commit 8d76c6a, it passes the
top's three views of build 01 (runs/liberty-check-02.rst). Build 04, a fresh
clone of commit 7ba821c, signed off the tile, and the top's sign-off failed
on two faults of the flow (runs/release-1.1-build-04.rst): the scan
reordering had moved a buffer that also fed the scale table's write data to
another flop, and the flow's sessions read the SDC before the parasitics, so
their port budgets referred to another register than sign-off's and read
+10.0 ps of setup where sign-off read -19.9 ps. Both are mended in commits
71c4167 and 222300d. Build 05 of commit 222300d stopped at the tile's
Liberty check, because the views had been given the new reading order too;
commit f52b4f5 returns them to the old one. A validation run of f52b4f5 on
build 05's folder (not a clean build) passed sign-off's equivalence, slack
and gate-level items on the top at +13.9 ps of setup at SS and +10.1 ps of
hold at FF, the flow's own figures (runs/release-1.1-build-05.rst). No
release build of main has run yet. Release 1.0.1 therefore stays the released
engine, and the table further down gives its figures. It is built with `git
checkout 50c8072` and `make signoff THREADS=8`, and release 1.0 likewise from
commit 1588692.

The aims of release 1.1 and their reasons are in the specification (section
Power, Aims of release 1.1). They come from measurements of the 1.0.1 build
with `make power-groups` (runs/power-hold-01.rst) and of its clock trunk
(runs/clock-trunk-01.rst). The changes on main are:

- Each SRAM wrapper clocks its macro through a clock gate opened by its
  enable (RTL commit 8d4c4d7). The SRAM views charge every clock edge, 35.1
  mW in all, while the enables are high in 24.5% of the cycles on the
  workload. The testbench and the mutant and coverage checks pass unchanged.
- The top's trunk has a third split for the band, so the tile splits carry
  equal loads, and a rule of twice the spacing that routes it ahead of the
  signal nets. The trunk's routes no longer detour.
- The top's registers are aimed between the tiles' SS and FF arrivals, and
  a gate that misses its aim by over 15 ps within 60 um may reach 120 um.
- Hold repair may use the PDK's HB delay cells (specification, section
  Clocking, Hold repair).
- The tile's tree has four roots and a balancing pass (runs/tile-cts-03.rst).

| Figure | release 1.0.1 | build 01 of 1.1 | build 04 of 1.1 | Run |
|---|---|---|---|---|
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | tile sign-off in builds 01 and 04, runs/release-1.1-build-01.rst and runs/release-1.1-build-04.rst |
| tile power at TT | 7.697 mW | 7.639 mW | 7.631 mW | tile sign-off in builds 01 and 04, runs/release-1.1-build-01.rst and runs/release-1.1-build-04.rst |
| tile cell area | 3,536.2 um2 | 3,527.4 um2 | 3,457.7 um2 | tile sign-off in builds 01 and 04, runs/release-1.1-build-01.rst and runs/release-1.1-build-04.rst |
| tile registers' mean / spread, SS | 144.4 / 37.5 ps | 140.3 / 25.0 ps | 140.8 / 25.6 ps | tile sign-off in builds 01 and 04, runs/release-1.1-build-01.rst and runs/release-1.1-build-04.rst |
| top power at TT on the workload | 129.09 mW | 102.05 mW | not measured (workload failed) | `signoff run` by hand on build 01, inside `make signoff` on build 04, runs/release-1.1-build-01.rst and runs/release-1.1-build-04.rst |
| top cell area | 3,661.3 um2 | 3,376.3 um2 | 3,304.4 um2 | `signoff run` by hand on build 01, inside `make signoff` on build 04, runs/release-1.1-build-01.rst and runs/release-1.1-build-04.rst |
| top setup at SS / hold at FF, sign-off | +9.2 / +7.1 ps | +19.3 / +4.4 ps | -19.9 / +9.4 ps (SIGNOFF FAIL) | `signoff run` by hand on build 01, inside `make signoff` on build 04, runs/release-1.1-build-01.rst and runs/release-1.1-build-04.rst |
| hold buffers, top / tile | 3,498 / 1,529 | 2,001 / 974 | 1,178 / 285 | `make power-groups` on build 01; build 04: top `hold*` cells in `make clock-report LEVEL=top`, tile `make power-groups` |
| top registers' spread at SS | 83.0 ps | 52.5 ps | 65.0 ps | `make clock-report LEVEL=top` on builds 01 and 04 |
| tiles against the top's mean, SS | -17.6 to +10.5 ps | +6.1 to +13.7 ps | +3.0 to +14.6 ps | `make clock-report LEVEL=top` on builds 01 and 04 |
| tiles against the top's mean, FF | -42.8 to -20.7 ps | -21.6 to -15.1 ps | -22.1 to -11.8 ps | `make clock-report LEVEL=top` on builds 01 and 04 |
| top routed mean against the estimate | +65.9 ps | -14.9 ps | -25.5 ps | `make clock-report LEVEL=top` on builds 01 and 04 |

The top's figures of build 01 come from `signoff run signoff/fmb_top.toml`,
run by hand on the build folder after `make signoff` had stopped. It passed
every design check and failed only `record`, which compares with release
1.0.1's recorded power, cell area and wire length, all now lower. Build 04
(runs/release-1.1-build-04.rst) signed off the tile at 7.631 mW, 3,457.7 um2
and 285 hold buffers, with the registers' mean at 140.8 ps and their spread
at 25.6 ps; its top's flow ended with 1,178 hold buffers and a spread of 65.0
ps at SS, and its sign-off failed on the two faults named above. Open for
release 1.1, each with a row in signoff/pending: the release build itself,
and the aims for the top's register spread, the tiles at FF, the tile's spread, the top's
routed mean against its estimate, the northern SRAMs' stages and a single
ECO round. The aim for the top's hold buffers (at most 1,749) is met by
build 04's routed top (1,178) but not yet judged by a release sign-off.

## Release 1.0.1

This is release 1.0.1 of the engine, commit 50c8072. Its figures come from
one uninterrupted `make signoff THREADS=8 SIGNOFF_ARGS=--record` in a fresh
clone of that commit with an empty build folder, on an AMD EPYC machine
(family 25, model 1, 15 cores), which took 2 h 26 min
(runs/release-1.0.1.rst). Both levels give `SIGNOFF PASS`, the tile with 27
checks and the top with 29, with the locked limits compared, and the run
wrote its figures to runs/signoff.csv. The project's own checks (`make
checks`) pass, 10 of 10. The commits after 50c8072 change only documents, run
records, the recorded figures and the layout pictures, and they empty
`signoff/pending`, whose two rows named estimates under which no check
fails. The estimates are listed below.

Release 1.0.1 changes the flow, not the design. The RTL, testbench, SDCs,
floorplans and limits are those of release 1.0.

- A clean build of release 1.0 stopped at the top's global-route gate on
  an AMD machine, with hold at -17.0 ps at FF where the release build had
  read -3.1 ps (runs/release-1.0-repeat-01.rst). The cause is the tree
  stage's last step, `optimize_mirroring`, which mirrored two hold buffers
  in one run and not in the next on the same machine. The old global-route
  stage then turned all 13,600 mirrored cells back and rerouted most of the
  top, which turned those two orientations into 14 ps of hold
  (runs/grt-repeat-02.rst). No step depends on the thread count.
- The mirroring now runs at the start of the global-route stage, on a freshly
  read database, where it repeats. The stage legalises only the cells that its
  repair added or resized and repairs again, in up to three passes, until the
  database that its gate reads is met (runs/grt-repeat-01.rst). From both of
  release 1.0's tree databases it reaches the same global-routed database,
  with 5.5 ps of setup and 0.5 ps of hold to spare at its gate. In the
  release build the gate read +0.3 ps of setup and +0.1 ps of hold, 15 ps
  inside its hold limit.
- A hold round after the second ECO round repairs hold on routed parasitics
  where it misses, and the last swap keeps cells with little hold slack.
- The flow scripts were mended after a read for style. Each edit was
  compared with `cmp` on the stage databases (runs/flow-repeat-02.rst).

The tile's wires are 2.2% shorter than in release 1.0, because routed cells
keep their mirrored orientation. The top's registers come 37 ps later after
routing than in release 1.0 (534.7 ps against 497.5 ps at SS), with the same
estimate at the tree stage, because the routes of the clock trunk take
detours (runs/release-1.0.1.rst). Every clock and port figure stays inside
its limit, and the integration notes give the new arrivals.

Release 1.0 is commit 1588692. It is built from its own commit with `git
checkout 1588692` and `make signoff THREADS=8`, and its figures are in
runs/release-1.0.rst. That build depends on the run, as above, so it may
stop at the top's global-route gate.

The figures in the table come from the release build unless a row names
another run.

| Target | Specification | Measured | Run |
|---|---|---|---|---|
| Throughput, sustained workload | at least 95% of peak MACs | 97.18% (93,379 cycles) | testbench `+test=workload` in the top's sign-off, runs/release-1.0.1.rst |
| Testbench, bit-exact against the model | every run | 9 of 9 runs pass, on RTL and on both levels' netlists (gatesim) | runs/release-1.0.1.rst |
| Mutants, coverage | 26 of 30 mutants caught, and 14 of 20 in control logic, with 90% of lines and branches | 30 of 30 and 20 of 20 at the top, with 100% of lines and 99.65% of branches; tile 29 of 30 and 16 of 20, 100% and 96.9% | runs/release-1.0.1.rst |
| Tile size | 26,000 cells estimated | 26,538 at synthesis, EXP_PES 13 | runs/release-1.0.1.rst |
| Tile setup at SS / hold at FF, routed | met | +44.1 ps / +8.3 ps, both modes | runs/release-1.0.1.rst |
| Tile detailed route, DRC, LVS | no violation | 0, clean, clean | runs/release-1.0.1.rst |
| Tile SLVT share | at most 32% | 0.24% routed | runs/release-1.0.1.rst |
| Tile utilization | 58% at start | 57.9% start, 61.9% routed | runs/tile-route-01.rst, runs/release-1.0.1.rst |
| Tile clock, own tree | shallower than the builder's | 144.4 ps mean insertion at SS routed (190.7 ps with the builder's), 37.5 ps skew, 110 buffers | runs/tile-cts-02.rst, runs/clean-build-01.rst |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks, power 7.70 mW at TT, IR drop 0.39% | runs/release-1.0.1.rst |
| Top size | 15,000 cells estimated | 21,603 at synthesis | runs/release-1.0.1.rst |
| Top setup at SS, placed | WNS no worse than -45 ps | +21.3 ps | runs/top-place-05.rst |
| Top setup at SS / hold at FF, routed | met | +9.2 ps / +7.1 ps, both modes | runs/release-1.0.1.rst |
| Top slew | at most 320 ps on nets, 60 ps at clock pins | all nets within (301.6 ps worst at SS), and 51.3 ps at the worst clock pin at TT | runs/release-1.0.1.rst |
| Top port registers' skew | at most 44.45 ps | 26.0 ps at SS | runs/release-1.0.1.rst |
| Top detailed route | no violation | 0, after both ECO rounds | runs/release-1.0.1.rst |
| Top global route | no overflow | no overflow | runs/release-1.0.1.rst |
| Top own region | 54% at start | 54.3% start | runs/top-place-05.rst, `make checks` |
| Top SLVT share | at most 32% | 0.73% routed | runs/release-1.0.1.rst |
| Top clock, designed trunk | tiles' registers within about 20 ps of the top's mean, no root delay chain | tiles -17.6 to +10.5 ps at SS and -42.8 to -20.7 ps at FF, spread of the top's registers 83.0 ps at SS (156.5 ps with the builder's tree), 0 root delay buffers (13 with the builder's tree), 3,498 hold buffers, clock power 2.81 mW at SS | `make clock-report` in runs/release-1.0.1.rst, runs/top-cts-01.rst |
| Static IR drop | 3% per rail (1% tile, 2% top) | tile 0.39%, top 0.670% VDD and 0.693% VSS, with workload activity and the estimated SRAM power | runs/release-1.0.1.rst |
| Top DRC and LVS | clean | clean (258 rules), 7 of 7 | runs/release-1.0.1.rst |
| Top power | no target | 129.1 mW at TT on the workload (SRAMs estimated) | runs/release-1.0.1.rst |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | runs/release-1.0.1.rst |
| Flat timing across the levels | met | func SS +9.2 ps, func FF +7.1 ps, shift SS +1,796.1 ps, shift FF +7.1 ps, with the budgets counted from the top's own registers | `scripts/flat_timing.sh`, runs/release-1.0.1.rst |
| Scan shift, scan ports, four-state reset | pass | pass at both levels (18 chains and 23,335 flops at the top) | `make checks`, runs/release-1.0.1.rst |

The RTL was frozen at commit cc71cbf for releases 1.0 and 1.0.1. Main
changes it once, in commit 8d4c4d7, for the SRAM clock gates, with the
reason from runs/power-hold-01.rst.

Closed in release 1.0.1:

- Both levels by `signoff`, with the testbench bit-exact on the RTL and on
  both levels' netlists, coverage, mutants, equivalence, crossings, timing
  at every corner on extracted parasitics in both modes, slew, port budgets
  and skew, placement, routing, the power grid, static IR drop, DRC, LVS
  and the locked limits (runs/release-1.0.1.rst).
- The project's own checks: flat timing across both levels, scan shift
  through every chain, the four-state reset, scan ports, floorplan (pin
  sides, macro orientation, routing layers) and SLVT share
  (runs/release-1.0.1.rst). Each was seen to fail once, on a bad input
  or, for flat timing, on an earlier build (runs/flow-checks.rst,
  runs/views-check-01.rst, runs/tile-scan-shift-01.rst,
  runs/top-signoff-02.rst, runs/flow-repeat-02.rst).
- The cause of release 1.0's stop on a second machine, and a global-route
  stage that repeats: the tree and global-route stages gave identical
  databases at 8 and at 4 threads, and the whole flow at 4 threads gave the
  release build's outputs at both levels (runs/grt-repeat-02.rst).
- The top's designed clock trunk, with the tiles on its splits and the top's
  registers, gates and SRAMs balanced to the tiles' registers (specification,
  section Clocking), and the tile's own four-cell tree.
- The hand-off views of both levels (GDS, LEF, Liberty and SPEF at SS, TT and
  FF, netlists, SDCs), each Liberty checked against its level's routed timing
  and each LEF's pin order against the integration notes, rebuilt by `make
  views` inside the release build. The integration notes are in
  `doc/integration.rst`.

Open:

- The release was built on one processor only. The Intel machine that built
  release 1.0 was not available, so release 1.0.1 has not been rebuilt on a
  machine of another processor.
- The top's routed clock is 37 ps later at SS than release 1.0's, with the
  same estimate at the tree stage. The delay lies in detours of the clock
  trunk's routes, which global routing already takes, because the trunk
  alone of the clock levels had no routing rule in a crowded channel
  (runs/clock-trunk-01.rst). Main gives it one.
- Estimates, under which no check fails. The SRAMs are counted at 2.0, 1.2
  and 0.8 mW each, because the SRAM views of the PDK are abstract, so the
  top's power (129.1 mW at TT) and its static IR drop (0.670% VDD, 0.693%
  VSS) are estimates. The SRAMs have a typical view only, which stands in at
  SS and FF with a derate, so the slack of every path into or out of an SRAM
  is an estimate as well (`doc/integration.rst`, section What was not
  checked).
- Because the first ECO round times its new buffers without their input
  wires, its hold figure falls short once they are routed (by 11 ps at FF in
  the release build, 31 ps in release 1.0). The second round and the hold
  round mend what is left on routed parasitics (runs/top-eco-03.rst).
- The second round gives all slow sinks of one net a single buffer at their
  centre. In release 1.0 this cost 11.7 ps of setup on one readout path,
  which the second swap then recovered (runs/top-eco-03.rst).
- At FF the tiles' registers come 21 to 43 ps before the top's mean, since
  the balance is made at SS (design review C1). Hold at the tile ports is
  met at sign-off.
- The northern SRAMs reach their registers' arrival only through five or six
  BUFx12 stages in series, because no register tree runs beside them.
- The tile's own tree spreads its registers over 37.5 ps at SS against
  24.0 ps with the builder's (runs/clean-build-01.rst). The balanced tree of
  runs/tile-cts-03.rst, on main, brings the routed spread to 25.0 ps and the
  mean to 140.3 ps in build 01 of release 1.1.
- The top's functional SDC keeps one exception, the setup of `scan_in`,
  whose structure `scripts/check_scan_ports.tcl` proves on each level.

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
`build/checks/summary.txt`). It took 2 h 26 min on 8 threads
(runs/release-1.0.1.rst). A release build adds `SIGNOFF_ARGS=--record`, which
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
| `make power-groups` | power by group, hold buffers by the path they pad and the gated registers of both levels, from their sign-off folders |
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
