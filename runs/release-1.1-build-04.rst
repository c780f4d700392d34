release-1.1-build-04: fourth build for release 1.1, stopped at the top's sign-off
===================================================================================

Builds 02 (commit 8d76c6a) and 03 (commit 33cbc8d) were started in fresh
clones and ended unfinished when their machine was shut down; their folders
went with it, and no figure of theirs is used anywhere. Build 04 is a fresh
clone of commit 7ba821c with an empty build folder, built by one ``make
signoff THREADS=8 SIGNOFF_ARGS=--record`` on a new machine of the same kind
(AMD EPYC, family 25, model 1, 15 cores). It started at 07:31 and ended after
2 h 12 min with exit status 2. A 4-thread build of the same commit shared the
machine for most of the time (below).

The tile signed off. The top went through every flow stage and its views,
and its sign-off failed::

    SIGNOFF PASS fmb_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL fmb_top (not signed off): 23 passed; failed: gatesim, equiv, rtl, power, ir, slack; not applicable: frozen, antenna, rebuilt, faults, record

so this build is not release 1.1. Both failures come from the flow, and
both are mended on main (commits 71c4167 and 222300d).

Function: the scan reordering moved a logic input
--------------------------------------------------

``equiv`` and ``rtl`` found one SRAM input that differs from the
synthesised netlist and the RTL, ``u_scale_table.u_macro/wd_in[3]``, and
every gate-level test of the top failed with wrong output bytes (the
workload from cycle 3,758, the power and IR items with it, since they run the
workload). Traced on the stage databases, the input of the inverter that
makes ``scale_write_data[3]`` was driven, on the placed top, by
``load_slew10775``, a buffer on the QN net of the register
``scale_write_data[3]`` that also led, through ``wire10774``, to the end of
scan chain 17. That register was the chain's last flop. From the tree stage
on, the buffer's input sat on the QN net of ``u_decoder.scale_length[4]``,
the reordered chain's last flop: ``restitch_by_clock_leaf`` had taken the
first buffer on the way to the chain's end as the tail, although the buffer
fed logic too.

The tail is now the first buffer from which every buffer on the way drives
the way alone, or the chain's end itself. On build 04's placed top, with the
mended procedure, the tail of chain 17 is ``wire10774/A``, and of all input
pins of the top only the SI pins and the two chains' tails change net. The
tile's tail is the same as before (``output1775/A``), which is why the tile
passed.

The project's scan shift check passed on this top (18 chains, 23,335 scan
flops), because shifting does not pass through the moved input. The own
checks did not fail on it; sign-off's equivalence did.

Setup: the flow and sign-off took different reference registers
---------------------------------------------------------------

Sign-off read -19.9 ps of setup at SS from ``out_ready`` into the gate of
``u_out.slot[1]`` (3 endpoints, -54.0 ps in all), where the flow's final
report read +12.0 ps on the same path and the last flow stage +10.0 ps. The
SDC's port budgets refer to the register nearest the mean arrival, which
``at_mean_arrival`` picks when the SDC is read. Sign-off reads the parasitics
first and took ``u_readout.u_lane1.shift1[3]`` (467.5 ps late at SS); every
flow session read the SDC first, without parasitics, and took a register
that lies at 435.6 ps once the parasitics are in. With the parasitics read
first, the final report on this build's final database reads -19.9 ps with
sign-off's reference, and the ECO stages' session with SS and FF together
takes ``u_readout.u_lane1.partial_sum[16]`` and reads -18.8 ps. The ECO
stages, the final report, the views and the Liberty check now read the
parasitics first. The tree and global-route stages still read the SDC before
their estimate, so their port budgets refer to a register picked on
arrivals without wires.

The project's flat timing check failed on the same path (func SS: -19.9 ps,
total -54.0 ps); its other three views passed (func FF hold +9.4 ps, shift SS
setup +1,672.3 ps, shift FF hold +9.4 ps). The other own checks passed:
floorplan, SLVT share (tile 0.18%, top 0.46%), scan ports and scan shift at
both levels, and the four-state reset. ``make power-groups`` stopped on the
top, whose sign-off wrote no ``power/instances.tsv`` after the workload
failed.

Figures
-------

=====================================  ======================  ======================
Figure                                 release 1.0.1           build 04
=====================================  ======================  ======================
tile setup at SS / hold at FF          +44.1 / +8.3 ps         +44.5 / +10.0 ps
tile power at TT                       7.697 mW                7.631 mW
tile cell area                         3,536.2 um2             3,457.7 um2
tile wire length                       87,172 um               88,409 um
tile registers' mean / spread, SS      144.4 / 37.5 ps         140.8 / 25.6 ps
tile hold buffers                      1,529                   285 (266 input ports,
                                                               11 scan hops, 8 register
                                                               pairs)
top setup at SS / hold at FF, flow     +9.2 / +7.1 ps          +10.0 / +9.4 ps
top setup at SS / hold at FF, sign-off +9.2 / +7.1 ps          -19.9 / +9.4 ps
top cell area                          3,661.3 um2             3,304.4 um2
top wire length                        548,371 um              526,831 um
top hold buffers (hold*), routed       3,498                   1,178
top registers' mean, tree / routed     468.8 / 534.7 ps        460.6 / 435.1 ps
top registers' spread, SS / FF         83.0 / 56.2 ps          65.0 / 46.7 ps
tiles against the mean, SS             -17.6 to +10.5 ps       +3.0 to +14.6 ps
tiles against the mean, FF             -42.8 to -20.7 ps       -22.1 to -11.8 ps
top clock network power (report)       2.81 mW                 2.60 mW
=====================================  ======================  ======================

The top's figures come from sign-off's record line and ``make clock-report
LEVEL=top``; the top's power was not measured, because the workload failed.
The tile's hold buffers by class come from ``make power-groups`` on the
tile's sign-off folder. Arrivals are midway between early and late.

The tile took one ECO round and one swap; its second round, hold round and
second swap found nothing. The top's gates and repairs:

=====================  ========================  ========================
Top, build 04          after the repair          next extraction
=====================  ========================  ========================
tree stage             1,029 hold buffers,       -
                       +0.6 / +8.8 ps
global route           +3.1 / +0.0 ps, 76 hold   gate +3.5 / +0.0 ps
                       buffers
detailed route         -                         -22.9 / -5.0 ps, 3 slew
                                                 misses
first ECO round        +17.7 / +10.0 ps          -1.4 / +9.5 ps
first swap             -                         +10.7 / +9.5 ps
second ECO round       4 pins over 300 ps, 2     +10.0 / +9.4 ps
                       left
hold round             met, database kept        +10.0 / +9.4 ps
=====================  ========================  ========================

The first ECO round's hold figure now holds once its buffers are routed
(+10.0 against +9.5 ps), while its setup figure moved by 19 ps. The top's
global-route repair at 30% slew margin still left three nets over the limit
after routing, BUFx2 drivers into tiles' ports, and the second round found
four pins over 300 ps. Against the aims of the specification (section
Power, Aims of release 1.1), this build's flow misses the top's spread (65.0
ps against 40 ps), the tiles at FF (22.1 ps against 20 ps), the routed mean
against the estimate (-25.5 ps against 15 ps), the tile's spread (25.6 ps
against 25 ps) and the single ECO round; the top's hold buffers (1,178
against at most 1,749) and the tile's are met.

Stage times, from ``build/LEVEL/logs/runtime.txt``: tile flow 18 min
(tree 1.6, global route 1.9, detailed route 4.8, first ECO round 3.5 min);
top flow 1 h 33 min (placement 5.4, tree 2.4, global route 2.8, detailed
route 28.4, first ECO round 24.6, second ECO round 23.5 min).

Thread count
------------

The same commit was built in a second fresh clone at 4 threads, beside this
build. Its tile's final DEF, netlist, reports, LEF and Liberty are identical
to this build's under ``cmp``, and its SPEF differs only in the date line;
the ``.odb`` files from global route on differ in bytes. The top's 4-thread
flow was stopped in its second ECO round, and its folder removed, when the
faults above were found, so the top was not compared.

Pictures
--------

The routed top and tile of this build and the top's clock structure at the
tree stage, drawn by the flow's image scripts (``scripts/routed_image.py``,
``scripts/clock_boxes.tcl``): runs/release-1.1-build-04_top_routed.png,
runs/release-1.1-build-04_tile_routed.png and
runs/release-1.1-build-04_top_clock.png.
