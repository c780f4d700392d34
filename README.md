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

<img src="runs/release-1.1.2_top_routed.png" width="260" alt="routed top: eight tiles beside the SRAM spine">

## Release 1.2

This is release 1.2 of the engine, commit 2216a59. It times `scan_en` in
mode `shift`. Up to release 1.1.2 both levels' shift SDCs held the pin at 1,
so no signed-off mode timed it into the SE pins of the 23,335 scan flops or
the test enables of the clock gates. Now it is left free there, against the
interface's 4 ns shift budget, and the views carry its arcs
(runs/scan-enable-01.rst):

| `scan_en` in mode `shift` | Release 1.1.2 | Release 1.2 |
|---|---|---|
| endpoints from `scan_en`, top / tile | none | 2,856 / 2,649 |
| worst setup at SS, top / tile | not timed | +1,108.9 / +3,070.1 ps |
| worst hold at FF, top / tile | not timed | +29.2 / +27.4 ps |
| flat check, SE pins timed | none (the check held them) | 24,040 of 24,040, +1,025.6 / +28.2 ps |

The layout is release 1.1.2's, and so is every other figure but the counts
of timed endpoints and exceptions. Both levels give `SIGNOFF PASS` (tile 27
checks, top 29), the own checks pass, 10 of 10, and the views pass their
Liberty and pin-order checks. The figures are recorded in runs/signoff.csv
(commit 3ab125c). The layout pictures of release 1.1.2, the one above
among them, are byte for byte those of release 1.2's build.

The release was not built by one uninterrupted `make signoff`
(runs/release-1.2.rst). The build of commit 0748021 from an empty folder
ran every stage once and stopped at the top's Liberty check, which had
compared the new path from `scan_en` through a `scan_out` gate with a clock
arc (mended in 2419b37). Run again in the same folder, `make signoff` built
nothing, and the top's sign-off started while the tile's was still
rewriting its folder, so it failed `levels` (mended in 2216a59). The top's
sign-off was then run alone by the same command line. Commits 2419b37 and
2216a59 change no input of any stage. A clean build of 2216a59 is still to
be run.

## Release 1.1.2

This is release 1.1.2 of the engine, commit 719d2ce. Its figures come from
one uninterrupted `make signoff THREADS=8 SIGNOFF_ARGS=--record` in a fresh
clone of that commit with an empty build folder, on the Intel Xeon machine
of release 1.1.1 (family 6, model 85, 15 cores), which took 4 h 27 min
(runs/release-1.1.2.rst). Both levels give `SIGNOFF PASS`, the tile with 27
checks and the top with 29, with the locked limits compared, and the run
wrote its figures to runs/signoff.csv (commit 74bc67c). The project's own checks pass, 10 of 10, and `make
views` rebuilt the hand-off views of both levels with their Liberty and
pin-order checks. The commits after 719d2ce up to release 1.2 change only
documents, run records, the recorded figures, the layout pictures and the
pending list.

Release 1.1.2 changes only the top's tree stage, with the RTL, testbench,
SDCs, floorplans, limits and tile flow of release 1.1.1. The reasons come
from release 1.1.1's routed clock, extracted net class by net class
(runs/top-clock-fit-01.rst), and the plan was reviewed before the build
(specification, section Clocking; rows H1 to H12 of doc/design_review.rst):

- The clock wires are estimated with 0.145 fF/um, the capacitance at which
  the estimate of release 1.1.1's tree gives its routed mean (`make
  clock-fit`, 0.1447). With the trunk's own 0.128 the leaves, stages and
  gates' wires, which carry no rule, routed 18.6 ps later than estimated.
- The trunk's centre sits where the two splits' estimates agree (6.4 um
  south of the mean pair height), since the band's split had made the
  southern split 3.7 ps late.
- Each SRAM wire over 60 um hangs on a BUFx12 of its own beside its driver.
  In 1.1.1 four such wires on register group 2's second stage made that
  group the top's latest (470 ps at SS).

| Aim of release 1.1 | Aim | release 1.0.1 | release 1.1 | release 1.1.1 | release 1.1.2 | Met in 1.1.2 |
|---|---|---|---|---|---|---|
| top power at TT on the workload | at most 122.6 mW | 129.09 mW | 102.00 mW | 101.95 mW | 102.10 mW | yes |
| cell area, tile / top | at most 1.0.1's | 3,536.2 / 3,661.3 um2 | 3,457.7 / 3,298.4 um2 | 3,457.7 / 3,278.7 um2 | 3,457.7 / 3,278.8 um2 | yes |
| hold buffers, top / tile | at most 1,749 / fewer than 1,529 | 3,498 / 1,529 | 1,124 / 285 | 887 / 285 | 863 / 285 | yes |
| no class of hold buffers from clock imbalance | none | ports (2,058) | top register pairs (304, 9.0 ps mean difference at FF) | top register pairs (125, 14.6 ps) and SRAM paths (124, 15.4 ps) | top register pairs (90, 15.6 ps) and SRAM paths (112, 8.9 ps) | no |
| tiles' registers against the top's mean, SS / FF | within 20 ps | -17.6 to +10.5 / -42.8 to -20.7 ps | +7.5 to +15.3 / -17.8 to -11.0 ps | +2.1 to +11.2 / -23.9 to -15.5 ps | +11.0 to +17.8 / -18.7 to -12.6 ps | yes |
| top's registers' spread at SS, routed | at most 40 ps | 83.0 ps | 54.8 ps | 56.0 ps | 41.7 ps | no |
| tile's registers' spread / mean at SS | at most 25 / 144.4 ps | 37.5 / 144.4 ps | 25.6 / 140.8 ps | 25.6 / 140.8 ps | 25.6 / 140.8 ps | spread no, mean yes |
| trunk on its own rule, routed ahead | rule and straight routes | no rule, 116 um for 80 | rule, 79.7 um for 80 | rule, as in 1.1 | rule, as in 1.1 | yes |
| routed mean against the tree stage's estimate | within 15 ps | +65.9 ps | -26.9 ps | +18.6 ps | -1.2 ps | yes |
| northern SRAMs | from a branch | five or six stages | four and three stages | a branch, no stage | a feed buffer of their own, no stage | yes |
| after routing | one ECO round, one swap, no slew miss | two rounds, hold round, two swaps | two rounds, 2 slew misses after routing | one round, one swap, no slew miss | one round (+8.5 / +10.0 ps predicted, +7.7 / +9.9 ps extracted), one swap, no slew miss | yes |
| register clock pins over 58 ps at SS after routing | none | not noted | none | none | none | yes |
| a build that repeats at 8 and 4 threads | the same outputs | yes | yes | 4-thread build not run | 4-thread build not run | not run |

All figures of release 1.1.2 come from its build (runs/release-1.1.2.rst),
the others from their releases' builds.

## Release 1.1.1

This is release 1.1.1 of the engine, commit 55830ce. Its figures come from
one uninterrupted `make signoff THREADS=8 SIGNOFF_ARGS=--record` in a fresh
clone of that commit with an empty build folder, on an Intel Xeon machine
(family 6, model 85, 15 cores), which took 4 h 11 min
(runs/release-1.1.1.rst). Both levels give `SIGNOFF PASS`, the tile with 27
checks and the top with 29, with the locked limits compared, and the run
wrote its figures to runs/signoff.csv (commit 9ac6b19). The project's own
checks pass, 10 of 10, and `make views` rebuilt the hand-off views of both
levels with their Liberty and pin-order checks. The commits after 55830ce
up to 862cb4f change only documents, run records, the recorded figures, the
layout pictures and the pending list.

Release 1.1.1 changes the top's flow after placement (commit 1d8c863), with
the RTL, testbench, SDCs, floorplans, limits and the tile's flow of release
1.1, and with the reasons from release 1.1's record (runs/release-1.1.rst):

- The top's tree stage estimates its clock wires with the resistance and
  capacitance per micron that the extraction gives the trunk's nets (0.0219
  kohm and 0.1282 fF per um) instead of M5's, since the trunk carries most
  of the insertion delay. The tree stage now reaches its aim (422.4 ps
  against 424.0 ps at SS).
- Once the SRAM branches are on, each gate whose registers miss the
  registers' mean is moved to the net that measures nearest or put behind a
  stage, in up to three passes.
- An SRAM branch may reach 200 um where every net within 80 um is early:
  both northern SRAMs now hang on register group 2's first stage with no
  stage of their own.
- Global route repairs slew in every pass and ends only with no driver over
  224 ps at SS, so detailed routing left no slew miss; the first ECO round
  also buffers slow sinks behind logic cells, so it is the only round that
  changes anything.

The same commit's flow was built before on the AMD EPYC machine of release
1.1 and gave the same figures; that build's folder was lost with its
machine, so this build is the release build (runs/release-1.1.1.rst,
section Against the AMD machine).

| Aim of release 1.1 | Aim | release 1.0.1 | release 1.1 | release 1.1.1 | Met in 1.1.1 |
|---|---|---|---|---|---|
| top power at TT on the workload | at most 122.6 mW | 129.09 mW | 102.00 mW | 101.95 mW | yes |
| cell area, tile / top | at most 1.0.1's | 3,536.2 / 3,661.3 um2 | 3,457.7 / 3,298.4 um2 | 3,457.7 / 3,278.7 um2 | yes |
| hold buffers, top / tile | at most 1,749 / fewer than 1,529 | 3,498 / 1,529 | 1,124 / 285 | 887 / 285 | yes |
| no class of hold buffers from clock imbalance | none | ports (2,058) | top register pairs (304, 9.0 ps mean difference at FF) | top register pairs (125, 14.6 ps) and SRAM paths (124, 15.4 ps) | no |
| tiles' registers against the top's mean, SS / FF | within 20 ps | -17.6 to +10.5 / -42.8 to -20.7 ps | +7.5 to +15.3 / -17.8 to -11.0 ps | +2.1 to +11.2 / -23.9 to -15.5 ps | no (FF) |
| top's registers' spread at SS, routed | at most 40 ps | 83.0 ps | 54.8 ps | 56.0 ps | no |
| tile's registers' spread / mean at SS | at most 25 / 144.4 ps | 37.5 / 144.4 ps | 25.6 / 140.8 ps | 25.6 / 140.8 ps | spread no, mean yes |
| trunk on its own rule, routed ahead | rule and straight routes | no rule, 116 um for 80 | rule, 79.7 um for 80 | rule, as in 1.1 | yes |
| routed mean against the tree stage's estimate | within 15 ps | +65.9 ps | -26.9 ps | +18.6 ps | no |
| northern SRAMs | from a branch | five or six stages | four and three stages | a branch, no stage | yes |
| after routing | one ECO round, one swap, no slew miss | two rounds, hold round, two swaps | two rounds, 2 slew misses after routing | one round, one swap, no slew miss; the later stages changed nothing | yes |
| register clock pins over 58 ps at SS after routing | none | not noted | none | none | yes |
| a build that repeats at 8 and 4 threads | the same outputs | yes | yes | 4-thread build not run | not run |

All figures of release 1.1.1 come from its build (runs/release-1.1.1.rst),
those of release 1.1 from its own (runs/release-1.1.rst).

## Release 1.1

This is release 1.1 of the engine, commit 6b4b7cd. Its figures come from
one uninterrupted `make signoff THREADS=8 SIGNOFF_ARGS=--record` in a fresh
clone of that commit with an empty build folder, on an AMD EPYC machine
(family 25, model 1, 15 cores), which took 2 h 15 min (runs/release-1.1.rst).
Both levels give `SIGNOFF PASS`, the tile with 27 checks and the top with 29,
with the locked limits compared, and the run wrote its figures to
runs/signoff.csv (commit 8860611). The project's own checks pass, 10 of 10,
and `make views` rebuilt the hand-off views of both levels with their
Liberty and pin-order checks. The commits after 6b4b7cd up to 86cef91 change
only documents, run records, the recorded figures, the layout pictures and
the pending list; commit 1d8c863 then changes the flow for release 1.1.1.

Release 1.1 takes the engine's power, area and hold buffers down, with the
function, the outlines and every target of the specification kept. The aims
and their reasons are in the specification (section Power, Aims of release
1.1), from measurements of release 1.0.1 with `make power-groups`
(runs/power-hold-01.rst) and of its clock trunk (runs/clock-trunk-01.rst).
The changes:

- Each SRAM wrapper clocks its macro through a clock gate opened by its
  enable (RTL commit 8d4c4d7). The SRAM views charged every clock edge, 35.1
  mW in all, while the enables are high in 24.5% of the cycles on the
  workload; they now draw 9.9 mW. The testbench, the mutant and coverage
  checks and the equivalence checks pass unchanged.
- The top's trunk has a third split for the band, so the tile splits carry
  equal loads, and a rule of twice the spacing that routes it ahead of the
  signal nets. The trunk's routes run straight on M5.
- The top's registers are aimed between the tiles' SS and FF arrivals, and
  a gate that misses its aim by over 15 ps within 60 um may reach 120 um.
- Hold repair may use the PDK's HB delay cells, and the scan chains are
  reordered by clock leaf once the tree is built (specification, section
  Clocking, Hold repair).
- The tile's tree has four roots and a balancing pass (runs/tile-cts-03.rst).
- The flow's sessions after routing read the parasitics before the SDC, as
  sign-off does, so that the port budgets refer to the same register, and
  the scan reordering keeps every buffer that also feeds logic.

Builds 01, 04 and 05 of this release came first and found the faults that
the last item mends (runs/release-1.1-build-01.rst,
runs/release-1.1-build-04.rst, runs/release-1.1-build-05.rst).

All figures of release 1.1 come from its build (runs/release-1.1.rst).

## Building the releases

Each release is built from its own commit, in a clone whose `build/` is an
empty folder (or a link to one). A release commit still holds the recorded
figures of the release before it (`runs/signoff.csv`), because its own
build wrote its figures with `--record` into a later commit. Sign-off's
`record` item compares a build with that file, so the file of the recording
commit is checked out first:

| Release | Commit | Figures recorded in | Commands | Record |
|---|---|---|---|---|
| 1.2 | 2216a59 | 3ab125c | `git checkout 2216a59`, `git checkout 3ab125c -- runs/signoff.csv`, `make signoff THREADS=8` | runs/release-1.2.rst |
| 1.1.2 | 719d2ce | 74bc67c | `git checkout 719d2ce`, `git checkout 74bc67c -- runs/signoff.csv`, `make signoff THREADS=8` | runs/release-1.1.2.rst |
| 1.1.1 | 55830ce | 9ac6b19 | `git checkout 55830ce`, `git checkout 9ac6b19 -- runs/signoff.csv`, `make signoff THREADS=8` | runs/release-1.1.1.rst |
| 1.1 | 6b4b7cd | 8860611 | `git checkout 6b4b7cd`, `git checkout 8860611 -- runs/signoff.csv`, `make signoff THREADS=8` | runs/release-1.1.rst |
| 1.0.1 | 50c8072 | b4b4be2 | `git checkout 50c8072`, `git checkout b4b4be2 -- runs/signoff.csv`, `make signoff THREADS=8` | runs/release-1.0.1.rst |
| 1.0 | 1588692 | 1588692 | `git checkout 1588692`, `make signoff THREADS=8` | runs/release-1.0.rst |

Up to this README, the commits on main after 2216a59 change only documents,
run records, the recorded figures and the pending list, so `make signoff
THREADS=8` on main builds release 1.2 and compares it with its own figures. A release build adds `SIGNOFF_ARGS=--record`, which writes the
figures instead of comparing them. Run again without it on release 1.1.1's
build folder, with the figures of commit 9ac6b19, sign-off passed both
levels with `record` compared (tile 28 checks, top 30;
runs/release-1.1.1.rst), as it did for release 1.1 with those of 8860611
(runs/release-1.1.rst). Release 1.0's build depends on the run, so it may stop at
the top's global-route gate (below).

## Targets

The figures come from each release's build unless a row names another run.

| Target | Specification | release 1.0.1 | release 1.1 | release 1.1.1 | release 1.1.2 | release 1.2 | Run |
|---|---|---|---|---|---|---|---|
| Throughput, sustained workload | at least 95% of peak MACs | 97.18% (93,379 cycles) | 97.18% (93,379 cycles) | 97.18% (93,379 cycles) | 97.18% (93,379 cycles) | the same | testbench `+test=workload` in the top's sign-off |
| Testbench, bit-exact against the model | every run | 9 of 9 runs pass, on RTL and on both levels' netlists | the same | the same | the same | the same | sign-off's bench and gatesim |
| Mutants, coverage | 26 of 30 mutants caught, and 14 of 20 in control logic, with 90% of lines and branches | top 30 of 30 and 20 of 20, 100% of lines, 99.65% of branches; tile 29 of 30 and 16 of 20, 100% and 96.9% | the same | the same | the same | the same | sign-off's mutants and coverage |
| Tile size | 26,000 cells estimated | 26,538 at synthesis, EXP_PES 13 | 26,538 | 26,538 | 26,538 | the same | sign-off's size |
| Tile setup at SS / hold at FF, routed | met | +44.1 / +8.3 ps, both modes | +44.5 / +10.0 ps, both modes | +44.5 / +10.0 ps, both modes | +44.5 / +10.0 ps, both modes | the same | sign-off's slack |
| Tile detailed route, DRC, LVS | no violation | 0, clean, clean | 0, clean, clean | 0, clean, clean | 0, clean, clean | the same | sign-off |
| Tile SLVT share | at most 32% | 0.24% | 0.18% | 0.18% | 0.18% | the same | `make checks` |
| Tile utilization | 58% at start | 57.9% start, 61.9% routed | 57.9% start, 61.1% routed | 57.9% start, 61.1% routed | 57.9% start, 61.1% routed | the same | `make checks`, sign-off's placement |
| Tile clock, own tree | shallower than the builder's (190.7 ps, runs/tile-cts-02.rst) | 144.4 ps mean at SS, 37.5 ps spread, 110 buffers | 140.8 ps mean, 25.6 ps spread, 112 buffers | the same as 1.1 (its flow is unchanged) | the same as 1.1 | the same | sign-off's clocks, `make power-groups` |
| Tile sign-off | SIGNOFF PASS | PASS, 27 checks, 7.697 mW at TT, IR drop 0.39% | PASS, 27 checks, 7.631 mW, IR drop 0.30% | PASS, 27 checks, 7.631 mW, IR drop 0.30% | PASS, 27 checks, 7.631 mW, IR drop 0.30% | the same | sign-off |
| Top size | 15,000 cells estimated | 21,603 at synthesis | 21,360 | 21,360 | 21,360 | the same | sign-off's size |
| Top setup at SS, placed | WNS no worse than -45 ps | +21.3 ps (runs/top-place-05.rst) | +6.8 ps after placement repair | +6.8 ps after placement repair | +6.8 ps (same placement as 1.1.1) | the same | flow log `resize.log` |
| Top setup at SS / hold at FF, routed | met | +9.2 / +7.1 ps, both modes | +13.9 / +10.1 ps, both modes | +15.4 / +9.7 ps, both modes | +10.8 / +9.9 ps, both modes | the same | sign-off's slack |
| Top slew | at most 320 ps on nets, 60 ps at clock pins | 301.6 ps worst at SS, 51.3 ps at the worst clock pin at TT | 297.7 ps, 48.9 ps | 296.1 ps, 47.6 ps | 292.8 ps, 47.7 ps | the same | sign-off's electrical and clocks |
| Top port registers' skew | at most 44.45 ps | 26.0 ps at SS | 18.5 ps | 23.5 ps | 23.0 ps | the same | sign-off's clocks |
| Top detailed route | no violation | 0 | 0 | 0 | 0 | the same | sign-off's routing |
| Top global route | no overflow | none | none | none | none | the same | flow log `grt.log` |
| Top own region | 54% at start | 54.3% | 54.2% | 54.2% | 54.2% | the same | `make checks` |
| Top SLVT share | at most 32% | 0.73% | 0.39% | 0.46% | 0.52% | the same | `make checks` |
| Top clock, designed trunk | tiles' registers within about 20 ps of the top's mean, no root delay chain | tiles -17.6 to +10.5 ps at SS, -42.8 to -20.7 ps at FF; spread 83.0 ps at SS; 3,498 hold buffers; clock power 2.81 mW at SS | tiles +7.5 to +15.3 ps at SS, -17.8 to -11.0 ps at FF; spread 54.8 ps; 1,124 hold buffers; 2.61 mW; no root delay buffer in either | tiles +2.1 to +11.2 ps at SS, -23.9 to -15.5 ps at FF; spread 56.0 ps; 887 hold buffers; 2.57 mW; no root delay buffer | tiles +11.0 to +17.8 ps at SS, -18.7 to -12.6 ps at FF; spread 41.7 ps; 863 hold buffers; 2.74 mW; no root delay buffer | the same | `make clock-report LEVEL=top` |
| Static IR drop | 3% per rail (1% tile, 2% top) | tile 0.39%, top 0.670% VDD and 0.693% VSS | tile 0.30%, top 0.375% VDD and 0.356% VSS | tile 0.30%, top 0.466% VDD and 0.344% VSS | tile 0.30%, top 0.493% VDD | the same | sign-off's ir, with workload activity and the estimated SRAM power |
| Top DRC and LVS | clean | clean (258 rules), 7 of 7 | the same | the same | the same | the same | sign-off |
| Top power | no target (aim of 1.1: at most 122.6 mW) | 129.09 mW at TT on the workload | 102.00 mW | 101.95 mW | 102.10 mW | the same | sign-off's power, SRAMs estimated |
| Top sign-off | SIGNOFF PASS | PASS, 29 checks | PASS, 29 checks | PASS, 29 checks | PASS, 29 checks | the same | sign-off |
| Flat timing across the levels | met | func SS +9.2, func FF +7.1, shift SS +1,796.1, shift FF +7.1 ps | +13.9, +10.0, +1,755.4, +10.0 ps | +14.7, +9.7, +1,755.5, +7.7 ps | +10.8, +9.9, +1,755.6, +7.4 ps | +10.8, +9.9, +1,025.6, +9.9 ps, with `scan_en` timed in mode shift | `scripts/flat_timing.sh` in `make checks` |
| Scan enable in mode shift | every SE and test-enable pin within the 4 ns port budget, setup at SS and hold at FF | not timed | not timed | not timed | not timed | top +1,108.9 / +29.2 ps, tile +3,070.1 / +27.4 ps | sign-off's slack, mode shift |
| Scan shift, scan ports, four-state reset | pass | pass at both levels (18 chains and 23,335 flops at the top) | the same | the same | the same | the same | `make checks` |
| Thread count | the same result at 8 and 4 threads | whole flow at 4 threads gave the release's outputs (runs/grt-repeat-02.rst) | both levels' final DEF, netlists, reports, LEF and Liberty identical at 4 threads | not run at 4 threads (4-thread build stopped) | not run at 4 threads | layout the same at 4 threads (final DEF, netlists, reports, SPEF, LEF); Liberty and sign-off not compared | runs/release-1.1.rst, runs/release-1.1.1.rst, runs/release-1.2.rst |

The RTL was frozen at commit cc71cbf for releases 1.0 and 1.0.1. Release
1.1 changes it once, in commit 8d4c4d7, for the SRAM clock gates, with the
reason from runs/power-hold-01.rst.

The flows of releases 1.1.1, 1.1.2 and 1.2 change no RTL.

Closed in release 1.2 (runs/release-1.2.rst, runs/scan-enable-01.rst):

- `scan_en` is timed in mode `shift` at both levels and in the flat check,
  into the SE pin of every scan flop and the test enable of every clock
  gate, setup at SS and hold at FF, and meets the 4 ns budget. The flow's
  `relax_scan_enable`, which drops the enable's setup in the repair
  stages, now names the budget that the shift SDCs set.

Closed in release 1.1.2 (runs/release-1.1.2.rst):

- Both levels by `signoff`, and the project's own checks, 10 of 10.
- The top's power at 102.10 mW, 20.9% below release 1.0.1's, and lower cell
  area at both levels than 1.0.1.
- Hold buffers: 863 at the top and 285 in the tile, against 3,498 and 1,529
  in 1.0.1.
- The tiles' registers within 20 ps of the top's mean at both corners
  (+11.0 to +17.8 ps at SS, -18.7 to -12.6 ps at FF).
- The routed mean within 15 ps of the tree stage's estimate (431.3 against
  432.5 ps at SS).
- The trunk's rule and straight routes, and the tile's mean insertion.
- The northern SRAMs on a branch with no stages in series.
- After routing, one ECO round and one swap: detailed routing left no slew
  miss and no clock pin over 58 ps, the round's prediction held once routed
  (+8.5 / +10.0 ps predicted, +7.7 / +9.9 ps extracted), and the second
  round, hold round and second swap changed nothing.
- The hand-off views of both levels, rebuilt by `make views` in the release
  build, with their Liberty and pin-order checks. The integration notes
  (`doc/integration.rst`) give release 1.1.1's figures where they were not
  measured again for 1.1.2.

Open. The first five items are misses or unrun checks, each with a row in
`signoff/pending`; the others have no miss under them:

- Release 1.2 was not built by one uninterrupted `make signoff` from an
  empty folder: its build stopped at the top's Liberty check and its
  sign-off was finished as runs/release-1.2.rst describes.

- The top's registers spread over 41.7 ps at SS (aim 40 ps). Register group
  band sits 14.7 ps before the mean at the tree stage, inside half a
  stage, and one leaf of group 0 is the latest. Sized group roots routed
  at 34.1 ps in a trial but put the latest tile 20.9 ps after the mean
  (runs/top-clock-fit-01.rst).
- Hold buffers from clock imbalance: 90 on the top's register pairs (15.6
  ps mean difference at FF) and 112 on SRAM paths (8.9 ps).
- The tile's registers spread over 25.6 ps at SS (aim 25 ps).
- The thread count is compared for the layout only. A 4-thread build of
  release 1.1.2, whose stages up to the views have release 1.2's inputs,
  gave the same final DEF, netlist, reports, SPEF and LEF at both levels as
  release 1.2's 8-thread build. Its Liberty views differ by design, and its
  sign-off had not ended when release 1.2 was recorded.
- Review rows H3, H6 and H7 (doc/design_review.rst) are open: no step finer
  than a BUFx12 stage, SRAMs aimed at SS only, and one feed buffer
  (`weight_sram[3]`) on the northern split's net after the centre was
  placed.
- Estimates, under which no check fails, as in 1.0.1. The SRAMs are counted
  at 2.0, 1.2 and 0.8 mW each on top of their views, because the SRAM views
  of the PDK are abstract, so the top's power and its static IR drop are
  estimates. The SRAMs have a typical view only, which stands in at SS and
  FF with a derate, so the slack of every path into or out of an SRAM is an
  estimate as well (`doc/integration.rst`, section What was not checked).
- The top's functional SDC keeps one exception, the setup of `scan_in`,
  whose structure `scripts/check_scan_ports.tcl` proves on each level.
- `scan_en`'s trees are strings of buffers built for slew only, so the
  top's enable meets its shift budget with about 1.1 ns to spare at SS.
  The Liberty check compares the views' clock arcs, not their new
  combinational arcs from `scan_en` to `scan_out`, and no simulation
  changes `scan_en` between shift and capture.
- In `flow/eco_procs.tcl`, `buffer_far_pins` repeats the eleven lines of
  `buffer_clock_pin` that place a buffer and move pins to its net. They
  were left as they are, since merging them would change the inputs of
  the released ECO stages.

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
fails. Its figures stand beside release 1.1's in the targets table above.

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
runs while the top is built, and the top's, which reads the tile's verdict
and power, starts once the tile's has ended. The clock report and the
project's own checks run beside it (`scripts/run_checks.sh`, summary in
`build/checks/summary.txt`), and `make power-groups` follows. It took
4 h 11 min on 8 threads on an Intel Xeon at 2.00 GHz (runs/release-1.1.1.rst)
and 2 h 15 min for release 1.1 on an AMD EPYC (runs/release-1.1.rst). A release build adds `SIGNOFF_ARGS=--record`, which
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
| `make clock-fit LEVEL=top` | the clock wire capacitance at which the tree stage's estimate gives the routed registers' mean, from a routed build's `4_1_cts.odb` and SS clock report |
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
