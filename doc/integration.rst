Nkongsamba-FMB integration notes
================================

Nkongsamba-FMB is the Fused-MBConv engine of the NPU, which carries four of
them. Each engine is one ASAP7 hard macro, ``fmb_top``, with one clock,
``clk``, at 889 ps (1.125 GHz). Inside it eight hardened tiles (``fmb_tile``)
stand on both sides of a spine of eleven SRAMs. Three 128-bit valid/ready
streams on the south edge connect it to the NPU scratchpad, which abuts that
edge. Each figure below names the run that measured it, on the last
signed-off databases (tile of commit 4cf4a57, top of commit ffd4797).

Views
-----

Each level's views come from its routed database and its extracted
parasitics, in ``build/LEVEL/views/``. The top's are listed here, and the
tile's have the same names with ``fmb_tile``.

=======================================  ===========================================================================
File                                     Contents
=======================================  ===========================================================================
``fmb_top.gds``                          layout with the tiles' layout inside, and empty SRAM cells, since the kit
                                         ships only their LEF
``fmb_top.lef``                          abstract: outline, signal and supply pins, obstructions on M1 to M9 over
                                         the whole core
``fmb_top_SS.lib`` (``_TT``, ``_FF``)    timing model at SS (0.63 V, 100 C), TT and FF, one timing session a
                                         corner
``fmb_top_SS.spef`` (``_TT``, ``_FF``)   parasitics, the same three times, since the kit has one set of extraction
                                         rules
``fmb_top.v``                            netlist of the logic, without supplies, fill and taps
``fmb_top_pg.v``                         netlist with VDD and VSS on every cell, fill and taps included
``fmb_top_func.sdc``                     constraints of mode ``func`` as signed off
``fmb_top_shift.sdc``                    constraints of mode ``shift`` as signed off
``fmb_top_reference.tcl``                the procedure that both SDC files use for the budgets' reference
``liberty_check_SS.txt`` (TT, FF)        each Liberty against the routed timing of the same corner
``pin_order.txt``                        the pin order of the LEF, as tables
=======================================  ===========================================================================

The views are built by::

    make views LEVEL=tile THREADS=8
    make views LEVEL=top THREADS=8

in this order, since the top's layout takes in the tile's. Each call writes
the LEF and both netlists once and a Liberty and SPEF at each corner, in one
OpenROAD session a corner. It then checks each Liberty against the level's
own timing (``scripts/liberty_check.tcl``) and the LEF's pins against the
interface's order (``scripts/pin_order.py``), and fails if either check
fails.

Each Liberty is written by ``write_timing_model`` from the functional SDC,
with clocks propagated through the built tree. The SDC is read without its
driving cells, which the model would otherwise count into every arc. The
model holds no derate, so the NPU's own OCV derates must be applied to it (we
sign off with 5%, and 10% on the SRAMs). The SRAMs have a typical view only,
which is used at every corner. No port path passes through an SRAM, so the
port arcs do not rest on that view. VDD and VSS appear in the Liberty as
inputs without arcs.

The SDC files take the port budgets' reference from ``port_reference clk``
in ``fmb_top_reference.tcl``, which they source from ``constraints/``. Read
with the engine as a macro, it calls ``at_mean_arrival clk`` from the
sign-off command's SDC procedures (``/opt/signoff/sdc.tcl``), which returns
``-clock clk -reference_pin`` of the register nearest the top's mean clock
arrival. Read flat, with ``::tile_instances`` naming the tiles, it picks the
top register nearest the mean of the top's own registers. Without those
procedures, the same options can name such a register directly.

Outline and orientation
-----------------------

The engine measures 169.182 x 470.34 um (79,573 um2, top-signoff-02) with
its origin at the lower left. It is placed in R0, with the streams on the
south edge against the scratchpad and clock, reset, scan and status on the
west edge near the south corner. MY keeps the streams on the south edge but
reverses their order, so a mirrored engine needs a mirrored scratchpad port.
The LEF blocks M1 to M9 over the whole engine, so no NPU wire may cross it,
and its supply pins are on M9.

Pin order
---------

The interface specification (section Pin order) gives the order. The tables
below are printed from the final LEF by ``python3 scripts/pin_order.py
build/top/views/fmb_top.lef``, which fails if any pin is out of that order,
off its pitch or on another layer. Positions are the pins' centres, measured
from the engine's origin.

South edge, M5, 0.384 um pitch, centred on the edge, west to east:

==========  ==============================  ==================
Slots       Pins                            x (um)
==========  ==============================  ==================
0 to 7      act_data[0] to act_data[7]      9.900 to 12.588
8 to 15     wgt_data[0] to wgt_data[7]      12.972 to 15.660
16 to 23    out_data[0] to out_data[7]      16.044 to 18.732
24 to 31    act_data[8] to act_data[15]     19.116 to 21.804
32 to 39    wgt_data[8] to wgt_data[15]     22.188 to 24.876
40 to 47    out_data[8] to out_data[15]     25.260 to 27.948
48 to 55    act_data[16] to act_data[23]    28.332 to 31.020
56 to 63    wgt_data[16] to wgt_data[23]    31.404 to 34.092
64 to 71    out_data[16] to out_data[23]    34.476 to 37.164
72 to 79    act_data[24] to act_data[31]    37.548 to 40.236
80 to 87    wgt_data[24] to wgt_data[31]    40.620 to 43.308
88 to 95    out_data[24] to out_data[31]    43.692 to 46.380
96 to 103   act_data[32] to act_data[39]    46.764 to 49.452
104 to 111  wgt_data[32] to wgt_data[39]    49.836 to 52.524
112 to 119  out_data[32] to out_data[39]    52.908 to 55.596
120 to 127  act_data[40] to act_data[47]    55.980 to 58.668
128 to 135  wgt_data[40] to wgt_data[47]    59.052 to 61.740
136 to 143  out_data[40] to out_data[47]    62.124 to 64.812
144 to 151  act_data[48] to act_data[55]    65.196 to 67.884
152 to 159  wgt_data[48] to wgt_data[55]    68.268 to 70.956
160 to 167  out_data[48] to out_data[55]    71.340 to 74.028
168 to 175  act_data[56] to act_data[63]    74.412 to 77.100
176 to 183  wgt_data[56] to wgt_data[63]    77.484 to 80.172
184 to 191  out_data[56] to out_data[63]    80.556 to 83.244
192         act_valid                       83.628
193         act_ready                       84.012
194         wgt_valid                       84.396
195         wgt_ready                       84.780
196         out_valid                       85.164
197         out_ready                       85.548
198 to 205  act_data[64] to act_data[71]    85.932 to 88.620
206 to 213  wgt_data[64] to wgt_data[71]    89.004 to 91.692
214 to 221  out_data[64] to out_data[71]    92.076 to 94.764
222 to 229  act_data[72] to act_data[79]    95.148 to 97.836
230 to 237  wgt_data[72] to wgt_data[79]    98.220 to 100.908
238 to 245  out_data[72] to out_data[79]    101.292 to 103.980
246 to 253  act_data[80] to act_data[87]    104.364 to 107.052
254 to 261  wgt_data[80] to wgt_data[87]    107.436 to 110.124
262 to 269  out_data[80] to out_data[87]    110.508 to 113.196
270 to 277  act_data[88] to act_data[95]    113.580 to 116.268
278 to 285  wgt_data[88] to wgt_data[95]    116.652 to 119.340
286 to 293  out_data[88] to out_data[95]    119.724 to 122.412
294 to 301  act_data[96] to act_data[103]   122.796 to 125.484
302 to 309  wgt_data[96] to wgt_data[103]   125.868 to 128.556
310 to 317  out_data[96] to out_data[103]   128.940 to 131.628
318 to 325  act_data[104] to act_data[111]  132.012 to 134.700
326 to 333  wgt_data[104] to wgt_data[111]  135.084 to 137.772
334 to 341  out_data[104] to out_data[111]  138.156 to 140.844
342 to 349  act_data[112] to act_data[119]  141.228 to 143.916
350 to 357  wgt_data[112] to wgt_data[119]  144.300 to 146.988
358 to 365  out_data[112] to out_data[119]  147.372 to 150.060
366 to 373  act_data[120] to act_data[127]  150.444 to 153.132
374 to 381  wgt_data[120] to wgt_data[127]  153.516 to 156.204
382 to 389  out_data[120] to out_data[127]  156.588 to 159.276
==========  ==============================  ==================

West edge, M4, 0.48 um pitch, south to north, with a free slot on each side of
the clock:

========  ===========================  ================
Slots     Pins                         y (um)
========  ===========================  ================
0         stat_busy                    0.972
1         stat_error                   1.452
2 to 19   scan_out[0] to scan_out[17]  1.932 to 10.092
20        free
21        clk                          11.052
22        free
23        rst_n                        12.012
24        scan_en                      12.492
25 to 42  scan_in[0] to scan_in[17]    12.972 to 21.132
========  ===========================  ================

Clock
-----

``clk`` is the only clock. Its pin loads the NPU's tree with 21.6 fF at SS
(22.1 fF at FF). Inside, the engine's own tree reaches the top's registers,
the SRAMs and the eight tiles' clock pins, and each tile's tree continues to
its registers. The Liberty's clock arcs give the earliest and latest clock
edge after the pin, and the port budgets count from the mean arrival at the
top's own registers:

======  ====================  ====================  ====================  ======================
Corner  Earliest sink (ps)    Latest register (ps)  Registers' mean,      Registers' mean, as
                                                    ideal edge (ps)       signed off (ps)
======  ====================  ====================  ====================  ======================
SS      268.1                 663.4                 554.8                 580.4
TT      219.3                 522.3                 426.3                 441.9
FF      191.5                 442.4                 353.7                 364.4
======  ====================  ====================  ====================  ======================

The first two columns are the Liberty's clock arcs, and the third is the
mean from the routed top's timing without derates and with an ideal edge at
``clk`` (views-check-01). The earliest sink is a tile's clock pin, which the
Liberty counts without the tile's own insertion. On the same terms the top's
own registers start at 493.0 ps at SS. The last column comes from the final
report of the top's build (top-swap-01), where sign-off drives ``clk`` with
a BUFx4, and there the registers span 525.5 to 682.0 ps at SS (156.5 ps).
The NPU's tree must clock the scratchpad's
registers together with the engine's own registers, that is, it must bring
``clk`` to the engine's pin earlier by the mean (554.8 ps at SS, 353.7 ps at
FF). The port budgets below assume this.

Port budgets
------------

Every functional port of the top is registered inside the engine, and the
outside gets 40% of the period.

==========================================  =====  =======================  =======================
Ports                                       Mode   Input delay, max / min   Output delay, max / min
==========================================  =====  =======================  =======================
``act_``, ``wgt_``, ``out_``                func   355 / 0 ps               355 / 0 ps
``rst_n``, ``scan_``, ``stat_``             func   355 / 0 ps               355 / 0 ps
every port                                  shift  4.0 / 0 ns               4.0 / 0 ns
==========================================  =====  =======================  =======================

The delays count from the mean clock arrival at the top's own registers.
Sign-off drives each input with a BUFx4 and loads each output with 10 fF,
with 27 ps of setup and 8 ps of hold uncertainty. The setup of ``scan_in`` is
left to the shift mode, because ``scan_in`` reaches only the scan inputs of
flops, which no flop takes while ``scan_en`` is low. With these budgets the
worst port paths had these slacks, timed with sign-off's SDC on the routed
top (views-check-01):

=============  ======  ================  ==========
Path           Corner  Port              Slack (ps)
=============  ======  ================  ==========
input setup    SS      ``out_ready``     9.5
input hold     FF      ``out_ready``     26.6
output setup   SS      ``stat_error``    322.7
output hold    FF      ``out_data[38]``  17.8
=============  ======  ================  ==========

The registers on the port paths lie within 41.0 ps of the mean at SS
(limit 44.45 ps, top-signoff-02).

The Liberty keeps only the latest clock-to-output arrival for each edge. The
earliest arrival at an output can be up to 21.7 ps sooner at SS (15.0 ps at
TT, 11.3 ps at FF, on ``out_data[38]``), so a hold check on the engine's
outputs against its Liberty is optimistic by that much.

Reset
-----

``rst_n`` is synchronous to ``clk`` and active low. It passes through two
register stages in the top and one at each tile's input, as the interface
specification explains (section Reset). Let A be the first edge at which
``rst_n`` is sampled low, and R the first edge at which it is sampled high
again.

=================================  ==================================  ==================================================
Port                               From the cycle after A              After R
=================================  ==================================  ==================================================
``wgt_ready``                      low                                 high in the cycle before R + 4, so a waiting word
                                                                       moves at R + 4
``act_ready``                      low                                 high once a layer is open and takes rows
``out_valid``                      low                                 high once a beat is ready
``stat_busy``, ``stat_error``      low                                 as the layer protocol sets them
=================================  ==================================  ==================================================

A reset closes the layer and drops any partial packet, row or output beat,
a word that moves at A included. SRAM contents are undefined after it, so
the NPU starts the layer again with its configuration, scales and projection
weights.

Scan
----

Every flop is a scan flop, stitched into 18 chains of at most 1,408 flops.
Chains 2t and 2t + 1 run through tile t, and chains 16 and 17 through the
top's own registers.

============  ========================  =====  ========================
Chains        Registers                 Count  Flops
============  ========================  =====  ========================
0 to 15       tiles 0 to 7, two each    16     1,283 and 1,282 a tile
16, 17        the top's own             2      1,408 and 1,407
============  ========================  =====  ========================

The chains shift one bit a cycle while ``scan_en`` is high, at 100 MHz
(mode ``shift``, ``clk`` at 10 ns). ``scan_in[17:0]`` is read only while
``scan_en`` is high, and ``scan_out[17:0]`` is the end of each chain ANDed
with ``scan_en``, so it is low in functional operation. A full load takes
1,408 cycles. Both modes meet setup at SS and hold at FF at both levels
(tile-signoff-01, top-signoff-02). A simulation of the routed netlists
shifted a pattern through all 18 chains and 23,335 flops intact (``make
checks`` in top-signoff-02).

Power
-----

The engine's supply pins are M9 straps running the full height of the
engine, on the x positions that the LEF gives:

===  =====  ======  ==========  ===========================================================================================
Net  Layer  Straps  Width (um)  Centres (um)
===  =====  ======  ==========  ===========================================================================================
VDD  M9     14      1.6         x = 3.6, 11.6, 28.6, 36.6, 53.6, 61.6, 78.6, 86.6, 103.6, 111.6, 128.6, 136.6, 153.6, 161.6
VSS  M9     14      1.6         x = 7.6, 15.6, 32.6, 40.6, 57.6, 65.6, 82.6, 90.6, 107.6, 115.6, 132.6, 140.6, 157.6, 165.6
===  =====  ======  ==========  ===========================================================================================

The bumps are the feed points. They stand on a 25 um checkerboard centred on
the engine, 7 columns by 19 rows with centres at x = 9.6 + 25c and
y = 10.16 + 25r um, VDD where c + r is even (67 bumps) and VSS elsewhere
(66). A 16 um pad lands on two straps of its own rail, VDD at x - 6 and
x + 2 um and VSS at x - 2 and x + 6 um, and sign-off feeds each strap at
y - 4 and y + 4 um. The grid stage writes these 532 points to
``signoff/fmb_top_bumps.toml``, which sign-off reads.

=================================  ===========================  ===============
Figure                             Value                        Run
=================================  ===========================  ===============
static IR drop, top (limit 2%)     0.673% VDD, 0.696% VSS,      top-signoff-02
                                   an estimate
static IR drop, tile (limit 1%)    0.30%                        tile-signoff-01
power at TT on the workload        137.1 mW, an estimate        top-signoff-02
of which the tiles and SRAMs       124.0 mW, an estimate        top-signoff-02
leakage                            1.48 mW                      top-signoff-02
=================================  ===========================  ===============

The drop limit is 3% per rail, shared as 1% in the tile and 2% at the top,
because the two drops add. The activity comes from the workload run of the
testbench. The SRAMs are counted at 2.0 mW for each 256x128, 1.2 mW for each
256x64 and 0.8 mW for the 256x32, 19.2 mW in all. These are estimates,
because the kit's SRAM views are abstract, and so are the power and the top's
drop, which rest on them.

Throughput
----------

On the sustained workload (32 input, 128 expanded and 32 output channels,
rows of 64 pixels, four rows) the engine ran at 97.18% of its peak expansion
MACs, 9,437,184 MACs in 93,379 cycles at 104 MACs a cycle, against a target
of 95%. The figure comes from the testbench's ``+test=workload`` run in the
bench check of top-signoff-02. The weight stream sets the pace, because each
pass needs a 289-word packet.

What was not checked
--------------------

- The outputs' earliest arrivals, which the Liberty cannot carry. The
  difference is given under Port budgets.
- Scan shift in the Liberty. The model is the functional mode's, so
  ``scan_en`` and ``scan_out`` have no arcs and ``scan_in`` has hold arcs
  only. The shift mode is timed in each level's sign-off.
- The SRAMs' timing at SS and FF. Their typical view is used at every
  corner with a 10% derate, so the top's internal slack (+8.8 ps at SS, on a
  path into ``row_sram[3]``, top-signoff-02) is an estimate.
- The SRAMs' layout. Their GDS cells are empty, so DRC and LVS of the engine
  cover everything but the SRAMs themselves.
- Dynamic IR drop. Only the static drop was analysed.
- Timing across both levels at once is a project check
  (``scripts/flat_timing.sh``), not part of sign-off. On the signed-off
  databases it passes in both modes with the budgets counted from the top's
  own registers, as the Liberty views count them, with +1.5 ps of hold at FF
  inside a tile (flat-timing-01).
- Antennas. The kit has no antenna rules.
- The LEF against the GDS. No tool compares them, and no flow above the
  engine has read its LEF yet.
- ``make views`` in the build folders with the current recipe. The views
  behind this page were made by the same commands on copies of the signed-off
  databases (views-check-01).
