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

## Status

Both levels give `SIGNOFF PASS` on the clean build. The clean build is a
fresh clone with an empty build folder, taken from commit d75ed33 through
the stage changes of this pass to commit f6837eb, and the stage databases of
f6837eb are the ones signed off (runs/clean-build-01.rst). The tile passed
27 checks, and the top passed 28 checks with its figures recorded in
runs/signoff.csv. The project's checks (`make checks`) pass, 10 of 10. They
cover flat timing, scan shift through all chains, four-state reset, scan
ports, floorplan, pin sides, macro orientation, routing layers and SLVT
share.

This is not yet release 1.0. The build was resumed across sessions and stage
changes, and parts of `make signoff` were run by hand beside each other to
fit the session. For this reason one uninterrupted `make signoff THREADS=8`
in a fresh clone of the final commit has not been run. The figures in the
table below come from the clean build unless a row names another run.

- The top's clock is a designed trunk up the central channel. The tiles hang
  on its splits, and the top's registers, gates and SRAMs are balanced to the
  tiles' registers (specification, section Clocking). Routed, the trunk has
  no root delay chain, and the tiles' registers lie within 9.6 ps of the
  top's mean at SS (21 to 34 ps early at FF). Compared with the builder's
  tree, the top's registers spread over 70.4 ps instead of 156.5 ps, the port
  registers' skew is 20.6 ps instead of 41.0 ps, and the top needs 1.25% SLVT
  cells instead of 4.65% (runs/clean-build-01.rst).
- The tile has a tree of its own, four cells deep, with a mean insertion of
  144 ps at SS routed against 191 ps with the builder's tree
  (runs/tile-cts-02.rst).
- The ECO has a second round on the routed parasitics, followed by a second
  VT swap, because the first round times its new buffers without their input
  wires (runs/top-eco-03.rst).
- The `{D}` tokens were removed from the ABC script. The ECO and swap stages
  share one opening procedure, the ECO routes only the nets that it changed,
  and the placement stages drop the setup check of `scan_en`
  (runs/synth-abc-01.rst, runs/clean-build-01.rst).
- Flat timing counts the stream budgets from the top's own registers, as the
  top's SDC and the Liberty views do (runs/flat-timing-01.rst).
- The clean build made the hand-off views of both levels. Each Liberty was
  checked against the routed timing of its level, and the pin order of each
  LEF against the integration notes (runs/views-check-02.rst). The
  integration notes are in `doc/integration.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, sustained workload | at least 95% of peak MACs | 97.18% (93,379 cycles) | testbench `+test=workload`, runs/top-signoff-02.rst |
| Testbench, bit-exact against the model | every run | 9 of 9 runs pass, on RTL and on both levels' netlists (gatesim) | same |
| Mutants, coverage | 26 of 30 mutants caught, and 14 of 20 in control logic, with 90% of lines and branches | pass, with 100% of lines and 99.65% of branches at the top | same |
| Tile size | 26,000 cells estimated | 26,538 at synthesis, EXP_PES 13 | runs/tile-place-03.rst |
| Tile setup at SS / hold at FF, routed | met | +41.4 ps / +9.2 ps, both modes | runs/clean-build-01.rst |
| Tile detailed route, DRC, LVS | no violation | 0, clean, clean | runs/clean-build-01.rst |
| Tile SLVT share | at most 32% | 0.24% routed | runs/clean-build-01.rst |
| Tile utilization | 58% at start | 57.9% start, 62.5% routed | runs/tile-route-01.rst, runs/clean-build-01.rst |
| Tile clock, own tree | shallower than the builder's | 144.4 ps mean insertion at SS routed (190.7 ps with the builder's), 37.5 ps skew, 110 buffers | runs/tile-cts-02.rst, runs/clean-build-01.rst |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks, figures recorded in runs/signoff.csv, power 7.71 mW at TT, IR drop 0.39% | runs/clean-build-01.rst |
| Top size | 15,000 cells estimated | 21,622 at synthesis | runs/top-place-04.rst |
| Top setup at SS, placed | WNS no worse than -45 ps | +21.3 ps | runs/top-place-05.rst |
| Top setup at SS / hold at FF, routed | met | +8.6 ps / +5.0 ps, both modes | runs/clean-build-01.rst |
| Top slew | at most 320 ps on nets, 60 ps at clock pins | all nets within (306.4 ps worst at SS), and 42.4 ps at the worst clock pin at TT | runs/clean-build-01.rst, runs/top-eco-03.rst |
| Top port registers' skew | at most 44.45 ps | 20.6 ps at SS | runs/clean-build-01.rst |
| Top detailed route | no violation | 0, after both ECO rounds | runs/clean-build-01.rst, runs/top-eco-03.rst |
| Top global route | no overflow | no overflow | runs/clean-build-01.rst |
| Top own region | 54% at start | 54.3% start | runs/top-place-05.rst, `make checks` |
| Top SLVT share | at most 32% | 1.25% routed | runs/clean-build-01.rst |
| Top clock, designed trunk | tiles' registers within about 20 ps of the top's mean, no root delay chain | tiles -9.1 to +9.6 ps at SS and -33.8 to -21.2 ps at FF, spread of the top's registers 70.4 ps at SS (156.5 ps with the builder's tree), 0 root delay buffers (13 with the builder's tree), 3,423 hold buffers, clock power 3.02 mW at SS | runs/clean-build-01.rst, runs/top-cts-01.rst |
| Static IR drop | 3% per rail (1% tile, 2% top) | tile 0.39%, top 0.671% VDD and 0.694% VSS, with workload activity and the estimated SRAM power | runs/clean-build-01.rst |
| Top DRC and LVS | clean | clean (258 rules), 7 of 7 | runs/clean-build-01.rst |
| Top power | no target | 129.3 mW at TT on the workload, of which the tiles 61.6 mW (SRAMs estimated) | runs/clean-build-01.rst |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, recorded in runs/signoff.csv | runs/clean-build-01.rst |
| Flat timing across the levels | met | func SS +8.6 ps, func FF +5.0 ps, shift SS +1,798.7 ps, shift FF +5.0 ps, with the budgets counted from the top's own registers | `scripts/flat_timing.sh`, runs/clean-build-01.rst |
| Scan shift, scan ports, four-state reset | pass | pass at both levels (18 chains and 23,335 flops at the top) | `make checks`, runs/clean-build-01.rst |

The RTL is frozen at commit cc71cbf. On the clean build each level, signed
off by itself, met timing routed and extracted at every corner, and
equivalence, gatesim, the bench check, coverage and mutants pass on it
(runs/clean-build-01.rst). No report since the freeze has called for an RTL
change.

Closed: the interface and specification, the reference model and cases, the
full-size RTL of both levels, the testbench with its mutants and coverage
(in CI), the constraints of both modes, the flow to GDS with two scripted ECO
rounds and two VT-swap stages, the designed clock structure of both levels,
sign-off of both levels on the clean build, flat timing, hand-off views at
both levels with their checks, the integration notes, and the project's own
checks in `make signoff`.

Open:

- Release 1.0. One uninterrupted `make signoff THREADS=8` in a fresh clone of
  the final commit has not been run. The clean build was resumed across two
  sessions and two flow changes, one stage database was put back from a
  byte-identical copy after a Makefile mistake, and the last sign-off steps
  ran by hand beside each other (runs/clean-build-01.rst, runs/top-eco-03.rst).
- Because the first ECO round times its new buffers without their input
  wires, its hold repair behind new clock buffers falls about 30 ps short at
  FF. The second round mends what is left on routed parasitics. The cause
  lies in the tree stage, after which the gated branches of the broadcast and
  the readout have slow clock pins once routed (runs/top-eco-03.rst).
- The second round gives all slow sinks of one net a single buffer at their
  centre. This cost 11.7 ps of setup on one readout path, which the second
  swap then recovered (runs/top-eco-03.rst).
- `flow/eco2.tcl` repeats the legalising and rerouting steps of the first
  round from `flow/eco.tcl`, and its buffer procedure follows
  `buffer_clock_pin` in `flow/eco_procs.tcl`. They stay apart until that
  stage is next rebuilt, because moving them into one place would rerun the
  first round at both levels.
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
- `flow/top/clock.tcl` repeats the builder's call of `flow/cts.tcl` and the
  small placement procedures of `flow/tile/clock.tcl`. Moving them into a
  shared file would rerun both levels' trees.
- Estimates: the SRAM power (2.0, 1.2 and 0.8 mW), the power and IR drop that
  rest on it, and every SRAM path's slack, since the SRAM views of the PDK are
  abstract and typical only (`doc/integration.rst`).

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

which takes each level to GDS and its views, runs `signoff run` on the tile and
then on the top, each in a folder under `build/signoff/`, and then the
project's own checks (`scripts/run_checks.sh`, summary in
`build/checks/summary.txt`). Other targets take `LEVEL=tile` or `LEVEL=top` and
`THREADS=8`:

| Target | Result |
|---|---|
| `make model` | regenerates `tests/cases/` from the reference model |
| `make synth` | `build/LEVEL/1_synth.v` and its cell count |
| `make place` | floorplan, pins, macros, power grid, scan swap, placement and the placed timing reports |
| `make final` | clock tree, routing, ECO, VT swap, second ECO round, second VT swap, fill and the final reports |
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
mend keeps its database as it is. `make swap2` repeats the swap on that
result and also gives a logic cell whose output slew at SS is over 310 ps
its SLVT twin.

`build/` is a link to a folder outside the checkout. Every stage saves a
database and reruns only when the content of its inputs changes.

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
