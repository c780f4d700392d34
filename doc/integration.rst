Nkongsamba-FMB integration notes
================================

Nkongsamba-FMB is the Fused-MBConv engine of the NPU, which carries four of
them. Each engine is one ASAP7 hard macro, ``fmb_top``, with one clock,
``clk``, at 889 ps (1.125 GHz). Inside it, hardened tiles (``fmb_tile``)
stand on both sides of a spine of SRAMs (see the specification, section
Floorplan). Its streams on the south edge connect it to the NPU scratchpad,
which abuts that edge. Each figure below names the run that measured it.
Release 1.1.1 was built from commit 55830ce in one run of ``make signoff``
(runs/release-1.1.1.rst); its figures are named release-1.1.1 below. A
figure named release-1.1 comes from release 1.1's build (runs/release-1.1.rst)
and was not read again for 1.1.1. The outline, the pins, the port budgets and
the SDCs are the same in both releases. Release 1.1.2 (commit 719d2ce,
runs/release-1.1.2.rst) changes only the top's clock tree. Its figures were
not read into these notes, except these from its clock report and sign-off:
the top's registers' mean at 431.3 ps at SS and 292.4 ps at FF as signed
off, spread over 407.9 to 449.7 ps at SS, each tile's registers 11.0 to
17.8 ps after that mean at SS and 12.6 to 18.7 ps before it at FF, and the
port registers within 23.0 ps of the mean. The clock arcs below are release
1.1.1's. Release 1.2 (runs/release-1.2.rst) times ``scan_en`` in mode
``shift`` and carries its arcs in the views, with release 1.1.2's layout.
Its figures are named release-1.2 below.

Views
-----

Each level's views come from its routed database and its extracted
parasitics, in ``build/LEVEL/views/``. The top's are listed here, and the
tile's have the same names with ``fmb_tile``.

=======================================  ===========================================================================
File                                     Contents
=======================================  ===========================================================================
``fmb_top.gds``                          layout with the tiles' layout inside, and empty SRAM cells, since the PDK
                                         ships only their LEF
``fmb_top.lef``                          abstract: outline, signal and supply pins, obstructions on M1 to M9 over
                                         the whole core
``fmb_top_SS.lib`` (``_TT``, ``_FF``)    timing model at SS, TT and FF, one timing session a corner
``fmb_top_SS.spef`` (``_TT``, ``_FF``)   parasitics, the same three times, since the PDK has one set of extraction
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
order given under Pin order (``scripts/pin_order.py``), and fails if either
check fails.

Each Liberty is written by ``write_timing_model`` from the functional SDC,
with clocks propagated through the built tree. The SDC is read without its
driving cells, which the model would otherwise count into every arc. Because
the model holds no derate, the OCV derates of the NPU must be applied to it
(the specification gives those of sign-off, section Clocking). The SRAMs have
a typical view only, which is used at every corner. No port path passes
through an SRAM, so the port arcs do not rest on that view. VDD and VSS appear
in the Liberty as inputs without arcs.

The SDC files take the port budgets' reference (see the specification,
section Reference edge) from ``port_reference clk`` in
``fmb_top_reference.tcl``, which they source from ``constraints/``. Read with
the engine as a macro, it calls ``at_mean_arrival clk`` from the sign-off
command's SDC procedures (``/opt/signoff/sdc.tcl``), which returns ``-clock
clk -reference_pin`` of the register nearest the top's mean clock arrival.
Read flat, it needs ``::tile_instances`` to name the tiles. Without those
procedures, the same options can name such a register directly.

Outline and orientation
-----------------------

The engine measures 169.182 x 470.34 um (79,573 um2, release-1.1.1) with
its origin at the lower left. It is placed in R0, with the streams on the
south edge against the scratchpad and clock, reset, scan and status on the
west edge near the south corner. MY keeps the streams on the south edge but
reverses their order, so a mirrored engine needs a mirrored scratchpad port.
The LEF blocks M1 to M9 over the whole engine, and no NPU wire may cross it.
Its supply pins are on M9.

Pin order
---------

The three stream buses share the south edge, where the scratchpad abuts, and
are interleaved byte by byte from the west end. Byte 0 of ``act_data`` comes
first, then byte 0 of ``wgt_data`` and byte 0 of ``out_data``, then byte 1 of
each, up to byte 15. Within a byte the bits rise from west to east. The six
handshake pins sit between bytes 7 and 8, since each of them steers all 128
flops of its stream's skid buffer. On the west edge the clock sits in the
middle of its group, with a free slot on each side of it.

The tables below are printed from the final LEF by ``python3
scripts/pin_order.py build/top/views/fmb_top.lef``, which fails if any pin is
out of this order, off its pitch or on another layer. Positions are the pins'
centres, measured from the engine's origin.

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

West edge, M4, 0.48 um pitch, south to north:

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

``clk`` is the only clock. Its pin loads the NPU's tree with 12.7 fF at SS
(13.2 fF at FF). Inside, the engine's own tree reaches the top's registers,
the SRAMs and the eight tiles' clock pins, and each tile's tree continues to
its registers (see the specification, section Clocking). The Liberty's clock
arcs give the earliest and latest clock edge after the pin. The mean arrival
at the top's own registers is the reference of the port budgets (see the
interface specification, section Port timing).

======  ====================  ====================  ====================  ======================
Corner  Earliest sink (ps)    Latest register (ps)  Registers' mean,      Registers' mean, as
                                                    ideal edge (ps)       signed off (ps)
======  ====================  ====================  ====================  ======================
SS      267.8                 455.7                 417.6                 441.0
TT      220.7                 364.9                 335.8                 349.3
FF      260.8                 312.0                 288.6                 297.4
======  ====================  ====================  ====================  ======================

The first two columns are the Liberty's clock arcs, and the third is the
mean from the routed top's timing without derates and with an ideal edge at
``clk`` (the Liberty checks of ``make views``, release-1.1.1). The earliest
sink is chosen with a tile's own clock tree path counted: at SS and TT it is
the clock pin of ``u_tile3``, at 378.5 and 304.7 ps with its tile's tree,
before the top's earliest register, and the Liberty's arc gives the pin's
own arrival, 267.8 and 220.7 ps. At FF it is one of the top's registers
(``dr_shift_next[5]``). In release 1.1 the earliest sink at SS was a top
register, at 371.6 ps. The latest is an SRAM (``projection_sram[0]`` at SS,
the scale table's at TT and FF). The last column is the mean that sign-off
reads, where it drives ``clk`` with a BUFx4, and there the top's registers
span 414.2 to 470.2 ps at SS (56.0 ps). Each tile's registers lie 2.1 to
11.2 ps after that mean at SS and 15.5 to 23.9 ps before it at FF (``make
clock-report LEVEL=top``, release-1.1.1).

The NPU's tree must clock the scratchpad's registers together with the
engine's own registers. It must therefore bring ``clk`` to the engine's pin
earlier by the registers' mean with an ideal edge, the third column. The
port budgets below assume this.

Port budgets
------------

The budgets of the interface specification (section Port timing) are set as
these delays.

==========================================  =====  =======================  =======================
Ports                                       Mode   Input delay, max / min   Output delay, max / min
==========================================  =====  =======================  =======================
``act_``, ``wgt_``, ``out_``                func   355 / 0 ps               355 / 0 ps
``rst_n``, ``scan_``, ``stat_``             func   355 / 0 ps               355 / 0 ps
every port                                  shift  4.0 / 0 ns               4.0 / 0 ns
==========================================  =====  =======================  =======================

Sign-off drives each input with a BUFx4 and loads each output with 10 fF,
with the uncertainties of the specification (section Clocking). The views
are timed without the driving cell. With these budgets and the SDC's 5% OCV,
the worst port paths of the routed top had these slacks in the views' own
timing (``make views`` in release-1.1):

=============  ======  =================  ==========
Path           Corner  Port               Slack (ps)
=============  ======  =================  ==========
input setup    SS      ``out_ready``      56.5
input hold     FF      ``act_data[127]``  3.1
output setup   SS      ``act_ready``      196.9
output hold    FF      ``out_data[84]``   71.3
=============  ======  =================  ==========

This table was not read again for release 1.1.1. In release 1.1.1's
sign-off, with the driving cell, the top's worst setup path at SS starts at
an input port: ``act_valid`` into ``u_row_ctrl.port_row[2]``, +15.4 ps. Its
worst output setup is +234.6 ps at ``act_ready`` and its worst output hold
+93.9 ps at ``out_data[84]`` (sign-off's slack items, mode ``func``, SS).

The registers on the port paths lie within 23.5 ps of the mean at SS
(limit 44.45 ps, release-1.1.1; 18.5 ps in release-1.1).

The Liberty keeps only the latest clock-to-output arrival for each edge. The
earliest arrival at an output can be up to 27.1 ps sooner at SS (22.2 ps at
TT and 19.2 ps at FF, all on ``out_data[84]``; the Liberty checks of ``make
views``, release-1.1.1). A hold check on the engine's
outputs against its Liberty is therefore optimistic by that much.

Reset
-----

A reset closes the open layer and leaves the SRAM contents undefined. After
it the NPU must start the layer again with its configuration, scales and
projection weights. What a reset clears is given in the specification
(section Reset), and the ports' timing around it, including the first weight
word that it accepts, in the interface specification (section Reset).

Scan
----

Every flop is a scan flop, stitched into the chains that the interface
specification lists (section Top ports), with at most 1,408 flops in a chain.

============  ========================  =====  ========================
Chains        Registers                 Count  Flops
============  ========================  =====  ========================
0 to 15       tiles 0 to 7, two each    16     1,283 and 1,282 a tile
16, 17        the top's own             2      1,408 and 1,407
============  ========================  =====  ========================

The chains shift one bit a cycle in mode ``shift`` (see the specification,
section Modes), and a full load takes 1,408 cycles. Both modes meet setup at
SS and hold at FF at both levels in their sign-off, and a simulation of the
routed netlists shifts a pattern through all 18 chains and 23,335 flops
intact (``make checks``, release-1.1.1).

``scan_en`` may change up to 4 ns after any edge in mode ``shift``, like
every other port, so the NPU can lower it for a capture edge and raise it
again within one 10 ns cycle. Its buffer trees are built for slew only and
take about 4.0 ns from the engine's pin to the farthest tile pin at SS, and
0.8 ns more inside a tile. Sign-off times it at both levels into the SE pin
of every scan flop and the test enable of every clock gate (24,040 pins in
all), and the flat check across both levels gives these slacks
(release-1.2):

===========  ======  ================================================  ==========
Check        Corner  Worst pin                                         Slack (ps)
===========  ======  ================================================  ==========
setup        SS      ``u_tile3/expansion[10].pe.accumulator[16]/SE``   1,025.6
hold         FF      ``stat_busy/SE``                                  28.2
===========  ======  ================================================  ==========

In mode ``func`` the pin must be held low, and its Liberty arcs are then
disabled by that constant.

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

The supply is fed from bumps on a 25 um checkerboard centred on the engine,
7 columns by 19 rows with centres at x = 9.6 + 25c and y = 10.16 + 25r um,
VDD where c + r is even (67 bumps) and VSS elsewhere (66). A 16 um pad
lands on two straps of its own rail, VDD at x - 6 and x + 2 um and VSS at
x - 2 and x + 6 um, and sign-off feeds each strap at
y - 4 and y + 4 um. The grid stage writes these 532 points to
``signoff/fmb_top_bumps.toml``, which sign-off reads.

=================================  ===========================  ===============
Figure                             Value                        Run
=================================  ===========================  ===============
static IR drop, top (limit 2%)     0.466% VDD, 0.344% VSS,      release-1.1.1
                                   an estimate
static IR drop, tile (limit 1%)    0.30%                        release-1.1.1
power at TT on the workload        102.0 mW, an estimate        release-1.1.1
of which the eight tiles           61.0 mW (7.63 mW each)       release-1.1.1
of which the SRAMs                 29.1 mW (9.9 mW by their     release-1.1.1
                                   views, 19.2 mW estimated)
=================================  ===========================  ===============

The drop limits are those of the specification (section Power). The activity
comes from the workload run of the testbench. The SRAMs are counted at the
power below, which is estimated because the SRAM views of the PDK are
abstract. The power and the top's drop rest on these figures and are therefore
estimates as well.

=======================  =====  ============  ===========
SRAM                     Count  Power each    Total
=======================  =====  ============  ===========
256x128                  8      2.0 mW        16.0 mW
256x64                   2      1.2 mW        2.4 mW
256x32                   1      0.8 mW        0.8 mW
All SRAMs                11                   19.2 mW
=======================  =====  ============  ===========

Throughput
----------

On the sustained workload (see the specification, section Layer shapes) the
engine ran at 97.18% of its peak expansion MACs, in 93,379 cycles, against the
95% target of the specification (section Throughput). The figure comes from the
testbench's ``+test=workload`` run in the bench check of release-1.1.1. The
weight stream sets the pace, as the specification's estimate shows.

What was not checked
--------------------

- The outputs' earliest arrivals, which the Liberty cannot carry. The
  difference is given under Port budgets.
- Scan shift in the Liberty. The model is the functional mode's with
  ``scan_en`` left free, so ``scan_en`` has setup and hold arcs, each
  ``scan_out`` a combinational arc from ``scan_en`` beside its clock arc,
  and ``scan_in`` hold arcs only. The Liberty check compares the clock arcs
  only, not the combinational ones. The shift mode is timed in each level's
  sign-off.
- The SRAMs' timing at SS and FF. Their typical view stands in at every
  corner (see Views), so the slack of every path into or out of an SRAM is
  an estimate. The top's worst setup path (+15.4 ps at SS, release-1.1.1)
  runs from the input port ``act_valid`` to ``u_row_ctrl.port_row[2]``
  and touches no SRAM.
- The SRAMs' layout. Their GDS cells are empty, so DRC and LVS of the engine
  cover everything but the SRAMs themselves.
- Dynamic IR drop. Only the static drop was analysed.
- Timing across both levels at once is a project check
  (``scripts/flat_timing.sh``), not part of sign-off. In the release build it
  passes in both modes with the budgets counted from the top's own
  registers, as the Liberty views count them, with setup +14.7 ps at SS and
  hold +9.7 ps at FF in mode ``func`` and hold +7.7 ps at FF in mode
  ``shift`` (release-1.1.1).
- Antennas. The PDK has no antenna rules.
- The LEF against the GDS. No tool compares them, and no flow above the
  engine has read its LEF yet.
