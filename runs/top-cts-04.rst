top-cts-04: scan order, gate settling and slew margin, judged at the tree stage and global route
==============================================================================================

These runs started from build 01's placed databases (runs/release-1.1-build-01.rst),
copied into a folder of their own with a clone of main. The placements that the
copies rebuilt on the way are identical to build 01's under ``cmp``
(``3_1_gpl.odb``, ``3_3_place.odb``, both levels). They ran at 6 threads (the
tile at 2) beside a release build on 8. Arrivals are late at SS, read with the
tree stage's placement estimate, unless a line says otherwise.

Where the top's spread comes from
---------------------------------

Build 01's routed top (``6_final.odb`` with its SPEF, arrivals midway between
early and late at SS) has its registers between 418.6 and 471.1 ps. Grouped by
the structure's node above them, the earliest are the feeder's weight and
projection gates (421.9, 423.2 ps mean) and the band's register group (425.3
ps), the latest the broadcast weight gate (468.0 ps) and register group 2
(469.4 ps). The tree stage's database shows the same order 15 ps later (431.2
to 483.6 ps), so the spread is made at the tree stage, not in routing.

Reading the groups at four points of the tree script showed why. Each gate is
attached on the net that brings its registers nearest the target, judged on
arrivals read before the gates and SRAM branches after it join their nets.
The nets that took several gates then came later than judged, and the band's
tap, which lost its gates, earlier:

================================  ============  ===========  ============
Group (late SS, ps)               after stages  after gates  end of tree
================================  ============  ===========  ============
band register group               524.7         466.0        468.4
register group 0 (370 flops)      483.6         516.6        507.9
register group 1 (267 flops)      483.9         483.9        491.8
readout lane 1, stage 1 gate      471.6         525.1        516.5
all top registers, min to max     426.1-532.4   462.2-533.4  460.4-524.8
================================  ============  ===========  ============

The target was 479.4 ps.

Trial S, settling the gates (dropped)
-------------------------------------

After the SRAM branches, each gate whose registers missed the target by more
than 7.5 ps was attached again within 120 um on fresh estimates, one gate at a
time, and each register group took stages where it was early, until a pass
moved nothing. Two passes moved six gates (the lane gates from group 0 to the
band's tree, the broadcast weight gate from group 2 to tap 1) and then stopped.
The registers spread over 460.3 to 520.1 ps against 460.4 to 524.8 ps, because
register group 1 took the moved gates' load and came to 513.5 ps, and a group
can be delayed but not sped up. The tree stage's repair inserted 1,960 hold
buffers, against 1,882 without the pass. The settling was not kept.

Scan chains reordered by clock leaf (kept)
------------------------------------------

On build 01's routed databases each shift hop was traced from a scan flop's SI
pin back through buffers to the flop before it:

===========  ==============================  ==============================
Level        hops within one leaf net        hops between leaf nets
===========  ==============================  ==============================
top          984, 2 with a hold buffer       1,829, 1,192 with a hold buffer
tile         887, 7 with a hold buffer       1,676, 695 with a hold buffer
===========  ==============================  ==============================

Two flops on one leaf share their whole clock path, so the hop sees neither
skew nor OCV. ``restitch_by_clock_leaf`` (flow/scan_chains.tcl), called in the
tree stage after the tree, keeps each chain's flops and ends and takes its
flops leaf by leaf. On a fresh session of build 01's tree databases it left
each chain with the same flops, the same first scan input net and a tail on
the same port or gate; the hops between leaves fell from 1,829 to 301 at the
top (159 and 142 in its two chains) and from 1,676 to 93 in the tile.

In the tree stage:

====================================  ================  ==============
Figure                                build 01          reordered
====================================  ================  ==============
top: hold buffers inserted            1,882             870
top: setup / hold at the stage's end  +13.7 / +3.4 ps   +1.8 / +4.5 ps
tile: hold buffers inserted           817               275
====================================  ================  ==============

Deleting the buffers that the reordering leaves without a load, in the same
session as the tree, made the next ``repair_design`` stop on a signal 11
(``dbNetwork::net``), twice, once with odb's and once with the timer's delete
commands. The same deletion in a session of its own, on build 01's tree
database, ran clean, so the global-route stage deletes them at its start.

Global route, after the reordering and with the top's slew margin at 30%:

====================================  ================  ==================
Figure                                build 01          this run
====================================  ================  ==================
top: setup / hold at the gate         +8.8 / +5.7 ps    +10.7 / +4.0 ps
top: hold buffers                     1,882             871 (88.8 um2)
tile: setup / hold at the gate        +5.2 / +10.0 ps   +4.0 / +10.3 ps
tile: hold buffers                    860               284 (29.0 um2)
====================================  ================  ==================

This run's deletion also took 52 of the top's 213 dummy loads of the tree
builder (``clkload*``), which drive nothing by design. The commit after it
keeps them and every buffer on a clock net; on this run's tree database the
mended deletion takes the 7 buffers of the old hops and keeps all 213.

Slew at global route against routing
------------------------------------

The first ECO round of build 01 found 30 slew misses after detailed routing,
all on nets over the limit of 320 ps at SS. The worst, read in a session of
each database (global route re-run with the stage's layer derates and its
estimate, then the routed SPEF):

==========  ====================================  ============  ============
Driver      Loads                                 global route  routed
==========  ====================================  ============  ============
place8970   ``dr_weight[7]`` of tiles 5, 4, 1, 0  283.8 ps      352.1 ps
place9285   ``ex_weight[89]`` of the same four    279.7 ps      345.7 ps
place9477   ``ex_weight[103]``                    289.1 ps      344.7 ps
place9276   ``ex_weight[92]``                     263.7 ps      342.7 ps
place9096   ``dr_weight[61]`` of tiles 7, 6, 3    247.1 ps      321.7 ps
==========  ====================================  ============  ============

Each is a BUFx2 into four tiles' ports. The routed slew is 19 to 30% above the
estimate, and the global-route stage repaired at a margin of 10%, so the top
now repairs there at 30%. In this run that repair touched 153 nets and added
34 buffers. Whether the routed top is then free of slew misses is for the
next build to show.
