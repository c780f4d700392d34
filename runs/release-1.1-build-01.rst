release-1.1-build-01: first build for release 1.1
=================================================

We cloned commit ae6eec9 into a new folder beside the locked limits, linked
``build/`` to an empty folder and ran ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` once, on the AMD EPYC (family 25, model 1, 15 cores)
that built release 1.0.1. It started at 02:36:53 and stopped at 04:54:48
with exit status 2, after 2 h 18 min, so this build is not release 1.1. A
trial top flow at 6 threads and a CI run shared the machine for part of the
time.

The tile went through and signed off. The top went through every flow stage
to its final database, and ``make views`` then stopped on the project's own
Liberty check at TT::

    clock earliest clk  rise  308.72  227.41  81.31  216.04  - FAIL u_tile3/clk
    liberty_check top TT FAIL: 1 of the Liberty's values differ by more than 2.0 ps

The top's Liberty at SS passed (275.45 ps, the same sink). The FF view was
not checked, and its earliest clock sink of 263.7 ps lies far after the
routed tile pins (212.2 to 218.7 ps at FF), so it is wrong too. Release
1.0.1's views gave a tile pin at every corner. Read in a TT session on the same database, the earliest
sinks are the tiles' clock pins (216.0 ps early-derated at ``u_tile3/clk``)
and the earliest register is ``u_feeder.weight[4]`` (293.3 ps, which is
308.7 ps without the derate), so at TT and FF ``write_timing_model`` counts
only registers in its clock tree path, and at SS it counts the tile pins too.
Which of the changes causes this was not found in this session. The SRAM clock gates are the first suspect, since they are the one
change that adds clock-gating checks at the top. The row
``liberty_check_top`` in signoff/pending keeps it open.

Because ``make signoff`` stopped there, the top's sign-off, the clock report
and the own checks did not run inside the build. We ran the clock report
and the top's sign-off by hand afterwards on the same build folder; their
figures are below and marked.

The commits after ae6eec9 change documents, records and pending rows, and
in 619e537 one clock procedure that two scripts had written twice. The top's
tree database with that commit is identical to ae6eec9's (``cmp``).

Tile sign-off
-------------

::

    SIGNOFF PASS fmb_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

=====================================  ======================  ======================
Figure                                 release 1.0.1           this build
=====================================  ======================  ======================
setup at SS / hold at FF               +44.1 / +8.3 ps         +41.9 / +9.5 ps
power at TT                            7.697 mW                7.639 mW
cell area                              3,536.2 um2             3,527.4 um2
wire length                            87,172 um               86,050 um
registers' mean / spread at SS         144.4 / 37.5 ps         140.3 / 25.0 ps
worst clock pin slew at SS             46.4 ps                 49.3 ps
hold buffers inserted (RSZ)            1,519                   974
stage time                             17.7 min                15.5 min
=====================================  ======================  ======================

The tile took one ECO round and one swap. Its second round, hold round and
second swap found nothing to change.

Top flow
--------

=====================================  ======================  ======================
Figure                                 release 1.0.1           this build
=====================================  ======================  ======================
setup at SS / hold at FF, flow         +9.2 / +7.1 ps          +19.3 / +8.6 ps
hold at FF, final report               +7.1 ps                 +0.7 ps
hold buffers, routed                   3,498                   2,001
registers' mean at SS, tree / routed   468.8 / 534.7 ps        460.9 / 446.0 ps
registers' spread at SS / FF, routed   83.0 / 56.2 ps          52.5 / 38.8 ps
tiles against the mean, SS             -17.6 to +10.5 ps       +6.1 to +13.7 ps
tiles against the mean, FF             -42.8 to -20.7 ps       -21.6 to -15.1 ps
worst clock pin slew SS / TT / FF      not noted / 51.3 / -    50.4 / 47.1 / 46.7 ps
port registers' offset at SS           26.0 ps                 27.2 ps
clock network power (clock report)     2.81 mW                 2.58 mW
ECO rounds after routing               two, a hold round,      two (the second for 11
                                       two swaps               pins over 300 ps), a hold
                                                               round with nothing to do,
                                                               two swaps
stage time                             1 h 42 min              2 h 1 min
=====================================  ======================  ======================

The registers' routed mean now lies 14.9 ps before the tree stage's estimate
at SS (66 ps after it in 1.0.1). The trunk runs straight in the routed
database:

======================  =========  ===============  ===============
Trunk net               Box (um)   1.0.1 routed     this build
======================  =========  ===============  ===============
clock_trunk_1_clk       79.4       116.0            81.2
clock_trunk_2_clk       80.0       114.0            81.3
clock_centre_clk        225.2      289.2            225.3
clock_south_clk         127.4      159.8            145.6
clock_north_clk         127.8      147.4            144.5
======================  =========  ===============  ===============

After global routing the trunk was already straight (clock_trunk_1_clk 84.4
um, clock_centre_clk 228.0 um, all on M5 with short M4 jogs), so the rule's
place in the router's order is what straightened it. Detailed routing ended
with no violation.

The top's drt took 39 min and its first ECO round 37 min, both slower than
1.0.1's (32 and 24 min), with the trial flow on 6 threads beside them.

Top sign-off, run by hand on the build
--------------------------------------

``signoff run signoff/fmb_top.toml`` on the same build folder, without
``--record``, after ``make signoff`` had stopped::

    FAIL  record       13 of 16 items passed, 0 s
            fail cell_area_um2: 3376.3, recorded as 3661.3 (within 73.2)
            fail power_mw: 102.05, recorded as 129.09 (within 2.58)
            fail wire_length_um: 5.2115e+05, recorded as 5.4837e+05 (within 1.1e+04)
    SIGNOFF FAIL fmb_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

Every check of the design passed. ``record`` compares the figures with those
that release 1.0.1's build recorded, and fails because power, cell area and
wire length fell by more than its tolerance. A release build writes its
figures with ``--record`` instead.

=====================================  ======================  ======================
Figure                                 release 1.0.1           this build
=====================================  ======================  ======================
top power at TT on the workload        129.09 mW               102.05 mW (-20.9%)
of which the SRAMs' views              35.12 mW                9.91 mW
of which the eight tiles               61.57 mW                61.11 mW
of which the top's own cells           13.20 mW                11.82 mW
top cell area                          3,661.3 um2             3,376.3 um2
top wire length                        548,371 um              521,146 um
top setup at SS / hold at FF           +9.2 / +7.1 ps          +19.3 / +4.4 ps
top static IR drop                     0.670%                  0.469%
top port skew                          26.0 ps                 27.2 ps
top clock pin slew at TT               51.3 ps                 47.1 ps
top clock power (sign-off)             2.78 mW                 2.47 mW
top cells at synthesis                 21,603                  21,360
=====================================  ======================  ======================

``make power-groups`` on the two sign-off folders gave the hold buffers by
class:

===============================  ==============  ==============
Class                            1.0.1           this build
===============================  ==============  ==============
top: ports                       2,058           528
top: scan shift hops             1,287           1,257
top: register pairs              24              282
top: SRAM paths                  158             93
top: tile paths                  0               0
top: all, each once              3,498 (255 um2)  2,001 (204 um2)
tile: scan shift hops            753             688
tile: input ports                723             279
tile: internal register pairs    65              7
tile: all, each once             1,529 (111 um2)  974 (99 um2)
===============================  ==============  ==============

The top's register pairs now carry 282 buffers at a mean clock difference of
+16.4 ps at FF, a class that comes from the top's own spread (52.5 ps at SS).

Pictures
--------

The routed top and tile of this build, and the top's clock structure at the
tree stage (trunk, splits, taps and branches over the SRAM spine), were
drawn by the flow's image scripts (``scripts/routed_image.py``,
``scripts/clock_boxes.tcl``): runs/release-1.1-build-01_top_routed.png,
runs/release-1.1-build-01_tile_routed.png and
runs/release-1.1-build-01_top_clock.png.

What did not run or was not met
-------------------------------

- ``make views`` for the top stopped (above), so the top's hand-off views,
  ``make signoff``'s own checks (flat timing, scan shift, four-state reset,
  floorplan, SLVT share) and the recorded top figures do not exist for this
  build.
- Aims of the specification (section Power, Aims of release 1.1) that the
  flow figures already miss: hold buffers at the top (2,001 against at most
  1,749), the top's spread (52.5 ps against 40 ps), the tiles at FF (21.6 ps
  against 20 ps), the northern SRAMs' stages (three and four) and the ECO
  rounds. Each has a row in signoff/pending.

After this record
-----------------

The Liberty check, not the view, was wrong: ``write_timing_model`` writes
the arrival at the sink of least whole latency, a tile's own clock tree path
included, and at TT a tile's pin is earliest without being least. Mended in
commit 8d76c6a, the check passes the top's three views of this build
(runs/liberty-check-02.rst).
