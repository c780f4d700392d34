Nkongsamba-FMB specification
============================

Nkongsamba-FMB is the Fused-MBConv engine of the NPU. It computes one layer
for a strip of eight output pixels at a time: a 3x3 expansion convolution,
requantization to INT8 with a clipped-ReLU bound, and a 1x1 projection to 32
output channels, which is requantized again before it leaves. The engine is an
ASAP7 hard macro with one clock, ``clk``, at 889 ps (1.125 GHz). It is built as
eight copies of one hardened tile, ``fmb_tile``, under the top level,
``fmb_top``, which contains the feeder, the sequencer, the packet decoder, the
readout and the eleven SRAMs.

What is seen at the top and tile ports is specified in the Nkongsamba-FMB
interface.

Dataflow
--------

Tile ``t`` owns pixel ``t`` of the strip. In every compute cycle the feeder
sends each tile the activation byte of its pixel, for the same input
channel and tap in all tiles, and sends all tiles the same EXP_PES expansion
weights. Each of the tile's EXP_PES expansion PEs multiplies the byte by its
weight and adds the product into its INT32 accumulator. The array does
8 x EXP_PES MACs a cycle, which is 104 at EXP_PES = 13.

A pass computes one group of EXP_PES expanded channels for the strip. The
feeder sweeps the input channels in order and, inside each channel, the nine
taps in row-major order (row above first, left column first). A pass therefore
takes 9 x Cin cycles. The first MAC of a pass loads the accumulators instead
of adding to them. The last MAC copies every accumulator into its shadow
register.

While the next pass computes, the shadows drain one value every four cycles
through the tile requantizer into eight projection PEs. Projection PE ``p``
owns output channels 4p to 4p + 3 and does one MAC into each of its four sums
for every drained value, so a full drain takes 4 x EXP_PES cycles (52 at
EXP_PES = 13). The first drain of a strip loads the projection sums and later
drains add to them. A drain does not stall once it has started, because its
scales and projection weights are resident for the whole layer.

After the last drain of a strip each tile holds 32 INT32 sums. The readout
selects one output channel at a time in all eight tiles, captures the eight
sums, and feeds them through the shared output requantizer, whose two lanes
each take a new value every cycle. A channel therefore takes four cycles and a
strip takes 128 cycles. The strip leaves as output beats in the format of the
interface specification (section Output beats). A beat is packed with constant
byte positions, one comparison for each of its eight byte pairs, because a
variable part-select there was simulated wrongly in the synthesized netlist
that sign-off's mutation check runs.

The packet decoder writes the layer registers, the scale table and the
projection banks from the weight stream, and fills the free expansion-weight
buffer with each expansion packet. The row bank control writes activation rows
into the row banks and keeps a complete flag for each bank.

Number formats
--------------

================================  ====================================================
Quantity                          Format
================================  ====================================================
Activations, all weights          INT8, two's complement
Expansion sums                    INT32 (at most 56 x 9 x 128 x 128 = 8,257,536 in magnitude)
Projection sums                   INT32 (at most 128 x 127 x 128 = 2,080,768 in magnitude)
Scale entry                       16-bit unsigned multiplier M and 6-bit shift S
Requantization                    y = saturate_int8(round_half_even(acc x M / 2^S))
Clipped-ReLU                      after requantization, y is clamped to 0 .. act_max
Output requantization             the same, with the output channel's scale and no clamp
================================  ====================================================

The requantizer forms the exact product acc x M, which needs 40 bits signed
for an expansion sum and 38 bits for a projection sum. Rounding adds half of
the last kept bit and, on an exact tie, rounds to the even neighbour. A tie
that rounds past a limit saturates (255 x 1 / 2^1 gives 127). With S of 40
or more an expansion value is always 0, and with S of 38 or more a projection
value is always 0, so the RTL may clamp the shift at those values without
changing a result. S = 0 takes the product as it is, which saturates unless
the product is small.

Layer shapes
------------

A layer is set by its input channels Cin, expanded channels E, row width W,
rows H and clipped-ReLU bound act_max, whose accepted ranges are those of the
configuration packet (see the interface specification, section Weight-stream
packets). Every layer has 32 output channels, stride 1 and zero padding of
one pixel on every side, and its expanded channels are computed in
ceil(E / EXP_PES) passes a strip. The output has the input's H rows and W
pixels, and a layer is H x W / 8 strips. The layer registers hold Cin, E, W,
H and act_max from the configuration packet until the layer's last output
beat has been sent.

The sustained workload is Cin = 32, E = 128, 32 output channels, W = 64 and
H = 4. A pass is 288 cycles and a row is eight strips. At EXP_PES = 13 a strip
is ten passes, the last of them with 11 channels. The 32 strips need
9,437,184 useful MACs, which is about 90,742 cycles of the array at 104 MACs
a cycle. The passes themselves take 32 x 10 x 288 = 92,160 cycles, because
two PEs idle in every tenth pass.

Sequencing
----------

Pass conditions
~~~~~~~~~~~~~~~

The sequencer runs passes back to back. A pass starts when its weights are
complete in one expansion-weight buffer and the input rows that it needs
(rows y - 1, y and y + 1 of output row y, less those outside the image) are
complete in the row banks. The last MAC of each pass, the drains and the
readouts are then timed by the sequencing rules of the tile ports (see the
interface specification, section Tile ports). The last MAC of a pass may be
held back for the drain before it either by holding the feeder in front of
the last MAC or by starting the pass later, since both give the same cycle
for the last MAC.

Partial passes
~~~~~~~~~~~~~~

Where EXP_PES does not divide E, the last pass of every strip is partial, with
n = E - (passes - 1) x EXP_PES real channels. The feeder drives the weight
bytes of the unused PEs to zero, and the drain takes only the n real values in
4n cycles. The tile takes a shadow and updates its projection sums only under
``dr_valid``, so an unused shadow is not added, whatever it holds. A scale or
projection address is never formed for a channel at or above E. A partial
pass still computes for 9 x Cin cycles.

Timing at the tile ports
~~~~~~~~~~~~~~~~~~~~~~~~

All cycle numbers below are counted at the tile ports, with the timing and
the rules of the interface specification (section Tile ports). The top
launches ``ex_``, ``dr_`` and ``rd_`` from one broadcast register bank, so
these rules hold at the broadcast registers as well. For a strip whose last
drain starts in cycle D with n values, they give the following cycles.

========================================  ===============================================
Event                                     Cycle
========================================  ===============================================
Last projection word of the drain (L)     D + 4n + 3
First ``rd_sel`` of the readout           L + 5 = D + 4n + 8, at the earliest
Last ``rd_sel`` of the readout            D + 4n + 135, at the earliest
First drain of the next strip             D + 4n + 139, at the earliest
========================================  ===============================================

Worked example
~~~~~~~~~~~~~~

Take EXP_PES = 13, Cin = 4 and E = 17. A pass is 36 cycles and the strip has a
full pass of 13 values and a partial pass of four. Pass 0 starts in cycle 0.

=======  ==============================================================================
Cycle    Event
=======  ==============================================================================
0        first MAC of pass 0
35       last MAC of pass 0, shadows hold it from edge 38
37       drain 0 starts (13 values, ``dr_valid`` in cycles 37 to 88)
85       last MAC of pass 1, the earliest allowed (37 + 4 x 12), so shadow 12 is read at edge 87 before the overwrite at edge 88
86       first MAC of pass 0 of the next strip
89       drain 1 starts (four values, ``dr_valid`` in cycles 89 to 104), held by the end of drain 0
108      last projection word of the strip (L)
113      first ``rd_sel`` of the readout
121      last MAC of the next strip's pass 0, its shadows are loaded and wait
240      last ``rd_sel`` of the readout
244      the next strip's first drain starts
=======  ==============================================================================

The weights and rows are taken to be ready whenever a pass may start. From
then on a strip takes 207 cycles, and the array runs at about 23% of its peak
on this shape. The drains and the readout set the pace, not the MACs.

This shape shows why the tile takes values only under ``dr_valid``. A tile
that always stepped through 13 shadows would read shadows 9 to 12 of drain 1
after pass 0 of the next strip has reloaded them at edge 124, and add those
values into the sums of the finished strip. Only short passes show the fault,
because with Cin of 6 or more the unused shadows would still be zero when
read.

Steady state of the sustained workload
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At Cin = 32 a pass is 288 cycles and a full drain 52. No last MAC waits for a
drain, because each drain ends more than 230 cycles before the last MAC of the
next pass. Each expansion packet is 289 words, and in steady state a pass
therefore waits one cycle for its weights. The array then runs at 288 / 289 of
its peak, times the partial-pass ceiling of 128 / 130.

The readout window after a strip is 9 x Cin - 4n cycles, from the end of the
last drain to the earliest start of the next strip's first drain. At Cin = 32
it is 9 x 32 - 52 = 236 cycles when the last drain is full, and 244 in the
workload, whose last drain has 11 values. The readout needs 139 of them, which
leaves at least 97 spare. With a full last drain the readout holds the next
drain only when 9 x Cin is below 191, that is for Cin of 21 or less.

Back-pressure and layer boundaries
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The readout issues a channel select only when the output buffer has room for
the beats that it completes, so the requantizer pipeline does not stall. When
``out_ready`` stays low the readout stops, and the next strip's first drain
waits for it. The array then stops, because each pass's last MAC waits for
the drain before it. No data is lost at any point of a stall.

A configuration that meets a layer in its tail is held back by the decoder
(see the interface specification, section Layer protocol). No drain, readout
or pass of the old layer can then still be running, and the scale and
projection writes of the new layer never meet a read of the old layer.

Memories
--------

Every SRAM is single-port and sits behind a wrapper. The fakeram models of the
PDK OR a write into the old word. For this reason we simulate with our own
behavioural models of the same macros, which write the whole word and start
with every word X.

Each wrapper clocks its macro through a clock gate (``fmb_clock_gate``) that
its enable opens, with the test enable on ``scan_en``. The PDK's view
charges every clock edge at the macro's clock pin, whatever ``ce_in`` does,
and on the workload the enables are high in 6 to 15% of the cycles for nine
of the eleven SRAMs (runs/power-hold-01.rst). The enable is the same
combinational term that drives ``ce_in``, so it meets the gate's setup where
it met the macro's. A cycle without an access is no clock edge at the
macro, and the read data then holds the last word read instead of turning
unknown, which nothing reads.

=========================  ================  =====  ============================================
Memory                     Macro             Count  Size
=========================  ================  =====  ============================================
Row banks                  fakeram_256x128   4      16.72 x 84.0 um each
Expansion-weight banks     fakeram_256x128   4      16.72 x 84.0 um each
Projection-weight banks    fakeram_256x64    2      16.72 x 42.0 um each
Scale table                fakeram7_256x32   1      8.36 x 42.0 um
=========================  ================  =====  ============================================

Address maps
~~~~~~~~~~~~

==========================  =========================================================================
Memory                      Address map
==========================  =========================================================================
Row banks                   Row y is in bank y mod 4, with its words in the order of the activation
                            stream (see the interface specification, section Activation rows).
Expansion-weight buffers    Buffer b is banks 2b and 2b + 1 (512 words). Word a = 9c + tap of a pass
                            is in bank 2b + a[8] at address a[7:0] and holds byte p for PE p.
Projection-weight banks     One 512 x 64 memory. Word 4 x ch + j (ch the expanded channel, j from 0 to
                            3) is in bank j mod 2 at address 2 x ch + j / 2, and is sent as
                            ``dr_weight`` for sum j (see the interface specification, section Tile
                            ports). Payload word k of a projection packet writes address k of both
                            banks at once.
Scale table                 Entry i, in the layout of the scale packet (see the interface
                            specification, section Weight-stream packets), is at address i.
==========================  =========================================================================

Buses and access schedule
~~~~~~~~~~~~~~~~~~~~~~~~~

===========================  ===============================  ================================================
Memory                       Buses                            Accesses
===========================  ===============================  ================================================
Row banks                    one write bus, one read bus       at most six reads in the nine cycles of a
                             shared by the four banks          channel (two words from each of three rows),
                                                               and one row write a cycle into the fourth bank
Expansion-weight banks       one write bus shared with the     one read a cycle from the active buffer, one
                             projection banks, one read bus    write a cycle into the free buffer
Projection-weight banks      the east write bus, their own     one 64-bit read a cycle during a drain,
                             64-bit read bus                   writes only in setup
Scale table                  its own 32-bit write bus and      one read every four cycles by a drain or by
                             its own 32-bit read bus           the readout, one write a cycle in setup
===========================  ===============================  ================================================

No arbitration is needed, because no two requests meet on one SRAM. A row bank
is written only while it holds no row that a pass can still read, and the
feeder reads the other three. An expansion packet fills only the buffer that is
not being read, and waits while both are in use. Scale and projection writes
happen only in setup, when no drain or readout of any layer is running. The
drains and the readout never read the scale table at the same time, because a
strip's readout ends before the next strip's first drain starts. Within a
drain the scale read of a value and the projection reads of the same value
fall in different cycles, as on the tile ports (see the interface
specification, section Tile ports), and use their own buses.

At the decoder's rate for scale words (see the interface specification,
section Layer protocol), the scale packet of a full layer (40 words) takes
about 160 cycles.

A single merged read bus in each SRAM column would not serve. In the sustained
workload the east column then had to deliver an expansion-weight word every
cycle and a projection word in 64 of every 288 cycles, which stretches a pass
to 352 cycles (82% of peak). In the west column the row reads and the drain's
scale reads collided in the same way. The separate projection and scale buses
remove both conflicts.

Floorplan
---------

The top has a vertical spine with four tiles stacked on each side and a south
band below. The tiles stand upright with their long edge, which carries every
tile pin, against the spine. The west copies are mirrored (MY) so that their
pin edge faces east. Between stacked tiles there is a channel of at most
10 um.

The SRAMs stand in two columns inside the spine with their pin edges facing
each other across a central logic channel, in orientation R0 or MY only. The
feeder, the sequencer and the broadcast registers are placed in the central
channel at mid-height, and each column is stacked outwards from the feeder, so
that the banks read in every cycle are the nearest. From the south, the west
column contains the scale table and row banks 0 and 1 below the feeder and row
banks 2 and 3 above it. The east column contains expansion banks 0 and 1 and
projection bank 0 below the feeder, and projection bank 1 and expansion banks
2 and 3 above it. The scale table is placed at the bottom, next to the decoder
that writes it and the readout that reads it. The projection banks straddle
the feeder because their read bus feeds the broadcast registers there.

Tile signals cross the SRAM columns on M6, over the SRAMs' M1 to M4
obstructions, and drop to the tile pins through a 1.08 um access strip between
each column and its tiles. The south band contains the stream registers in pin
order under their pins, the packet decoder and the readout. Clock, reset, scan
and status pins are on the west edge at the height of the south band.

Busiest cut
~~~~~~~~~~~

The busiest cut runs across the spine just south of the feeder. The flow's
top floorplan stage counts it on every run from the tile's pins and from the
SRAM pins that the netlist uses, and sizes the central channel from it. The
tile trunk leaves the channel at the feeder and runs over the SRAM columns on
M5 and M7. The SRAM buses and the control between the south band and the
sequencer stay in the channel. The counts below are for the first top
netlist at EXP_PES = 13.

=====================================================================================  ======  ==================
Group                                                                                  Nets    Runs
=====================================================================================  ======  ==================
Broadcast to the four lower tiles (``ex_``, ``dr_``, ``rd_sel``, reset, scan enable)   211     over the columns
Own buses of the four upper tiles (``ex_act``, ``rd_data``, scan chains)               176     over the columns
Row-bank write bus to the two upper banks                                              140     channel
Row-bank read bus from the two lower banks, with its address                           136     channel
East write bus to projection bank 1 and expansion banks 2 and 3                        142     channel
Expansion-weight read bus from the two lower banks (8 x EXP_PES bits used)             112     channel
Projection read bus from projection bank 0, with its address                           72      channel
Scale read bus (22 bits used), with its address                                        30      channel
Layer registers, buffer and row status (an estimate)                                   80      channel
Total                                                                                  1,099   712 in the channel
=====================================================================================  ======  ==================

The scale write bus stays south of the cut. The vertical tracks are counted at
75%, since the global router keeps a quarter of each layer back, and the
channel is planned at 85% of that, because part of the count is an estimate
and the feeder's cells use M2 and M3 for pin access at the cut. The power
straps take 10% of M5 and 22% of M7 in the channel, and 4% of M5 and 22% of M7
over the SRAM columns. The channel then offers 37.3 tracks a micron on M3, M5
and M7, and its 712 nets need 19.10 um. The two SRAM columns offer 684 tracks
on M5 and M7 for the 387 trunk nets.

The count assumes that each column's read data is merged on its own side of
the feeder. Because the feeder takes the read data of all four banks, another
232 nets cross the cut (944 in the channel) if the placer puts the bank
selects at the feeder. The top's global route of top-route-01 carried it with
no overflow (M3 41%, M5 46%, M7 34%).

Die
~~~

The die is derived from the measured areas after synthesis. The formulas use
the tile's width w and height h, the top's own cell area A_top (flops counted
as scan flops), the SRAM area A_sram = 12,991 um2, the central channel c, the
access strip a = 1.08 um, the channel between tiles g and the core margin
m = 0.54 um. The table's last column comes from the flow's top floorplan stage,
which computes it on every run, here with the tile of tile-place-03 and the
top netlist of top-place-04.

=================================  ==========================================  ===============  ==============
Item                               Formula                                     First estimate   Floorplan stage
=================================  ==========================================  ===============  ==============
Tile width and height              the tile's own floorplan, 58% and 1:2       56 x 112 um      56.70 x 109.08 um
Top's own cells                    A_top                                       1,950 um2        2,739 um2
Spine width                        s = 2 x 16.72 + 2a + c                      53.4 um          54.70 um
Die width                          W_die = 2w + s + 2m                         166 um           169.18 um
Tile pitch                         h + g, at least h + 2.16 on a 2.16 um grid  122 um           112.32 um
Channel between tiles              g                                           10 um            3.24 um
Own region                         A_own = (A_sram + A_top) / 0.54, rounded    27,700 um2       28,992 um2
Die height                         H_die = (A_own + 8wh + 6gw) / W_die         490 um           470.34 um
South band height                  H_die - 4h - 3g - m                         12 um            23.76 um
=================================  ==========================================  ===============  ==============

The top's first synthesis gave 27,252 cells (2,918 flops, 22 clock gates)
against the estimate of 15,000, and the netlist of top-place-04, after the
RTL's changes for placed timing, 21,622 cells with 2,815 flops. The south
band is rounded to the 2.16 um grid, which is why the own region starts
placement at 54.3% rather than 54%. The die is tall because the tile is 1:2
with its pins on a long edge and all eight tiles face one spine. The east
SRAM column is 420 um tall and the west one 378 um, and both fit beside the
446.04 um tile stack with 2.16 um under, between and over the SRAMs.

Clocking
--------

There is one clock domain, ``clk``. Sign-off applies 5% OCV, and 10% on the
SRAMs. Setup is met at SS (0.63 V, 100 C) with 27 ps of uncertainty, and hold
at FF with 8 ps. The clock enters on the west edge at the height of the south
band. A trunk of placed buffers carries it up the central channel and splits
at the middle of the tile stack. Each tile has a tree of its own below its clock
pin, and the top's registers hang in groups below taps on the trunk, on
trees that the tree builder makes. The top's clock script
(``flow/top/clock.tcl``) finds every position below from the floorplan
instead of taking typed-in values.

Reference edge
~~~~~~~~~~~~~~

The port budgets, which the interface specification gives (section Port
timing), count from the mean clock arrival at the top's own registers. These
are the registers of ``fmb_top`` outside the tiles, without the clock gates,
and each arrival is taken midway between its early and late value at the
corner. The top's SDC takes this reference from ``port_reference``
(``constraints/fmb_top_reference.tcl``). At the top, where each tile is a
macro, that is ``at_mean_arrival``, and the top's Liberty views are written
from the same SDC. A flat timing run also holds the tiles' registers, and
``at_mean_arrival`` would take the mean of all of them. The flat check
therefore names the tiles, ``port_reference`` then picks the top register
nearest the top's own mean, and the check fails when that register lies
more than 5 ps from it.

Top trunk
~~~~~~~~~

The trunk runs up the middle of the central channel, midway between the pin
edges of the two SRAM columns (x = 84.6 um). The four tile pairs have their
clock pins at heights of 81.3, 193.6, 306.0 and 418.3 um. A trunk that
tapped each pair on its way up would clock the northern pair three stages,
some 130 ps at SS, after the southern one. The trunk therefore runs to a
centre node and splits there into a southern and a northern node, each at
the mean pin height of its half's two pairs. Every tile is then the same
83.5 um of wire from its split (56.2 um along the channel, 9.6 um across it,
and 17.8 um over the SRAM column). A third split, beside the southern one,
carries the band's tap, so that the two tile splits drive equal loads. That
puts two inputs on the southern half of the centre's net and one on the
northern half, and with the centre at the mean pin height of the four pairs
the southern split came 3.7 ps after the northern one at SS in release
1.1.1, estimated and routed alike. The centre therefore moves along the
channel until the estimates of the two splits agree, in at most three steps
of the measured slope. On the 1.1 placement it sits 6.4 um below the mean
pin height.

=====================  =============================================  ========  =========================================
Node                   Position in the channel                        Cell      Drives
=====================  =============================================  ========  =========================================
root                   middle of the band below the tiles (11.9 um)   BUFx16f   repeater 1
repeaters 1 and 2      at thirds from the root to the centre          BUFx16f   repeater 2, centre
centre                 where the splits' arrivals agree (243.4 um)    BUFx16f   the three splits
splits                 mean pin height of each half's pairs           BUFx16f   four tile branches, two pair taps
                       (137.5 and 362.1 um)
band split             beside the southern split                      BUFx16f   the band tap
pair taps              each pair's pin height                         BUFx16f   register groups, SRAM branches
band tap               halfway from the southern split to the band    BUFx16f   the band's register group
tile branch            channel edge, level with the tile's clock pin  BUFx12    one tile clock pin
SRAM branch            channel edge, level with the SRAM's clock pin  BUFx12    one SRAM clock pin
SRAM feed              beside the driver of an SRAM wire over 60 um   BUFx12    that wire alone
group root             centroid of the group's registers              BUFx12    the builder's tree of the group
=====================  =============================================  ========  =========================================

The tiles hang on the splits and the top's registers one stage lower, on
the taps, because a tile's own tree is deeper than the trees of the top's
register groups. The south band's registers sit beside the clock pin, but
their tap hangs below the southern split, so that they are clocked with the
tiles. Every path between a tile and the top's registers outside the band
shares the trunk from the pin to the split when both ends lie in the same
half, and to the centre otherwise. Paths between a tile and the band's
registers part at the centre.

A trunk stage drives at most 115 um of wire and five loads, except the
centre, whose net runs about 225 um to the three splits, and the splits. Each tile split drives its four tile branches and two taps over about
150 um. In release 1.0.1 the southern split also drove the band tap, seven
loads in all (38 fF, 44 ps of slew and 67 ps of delay at SS after global
routing in top-cts-02), and the southern tiles came 28 ps after the northern
ones at SS. At the tree stage the top's clock wires are estimated with one
resistance and one capacitance per micron for every clock net, since the
estimate knows no other. Release 1.1 took the platform's M5 figures (19.3
ohm/um and 0.172 fF/um), and its registers' mean came 26.9 ps earlier routed
than estimated. Release 1.1.1 took the trunk's extracted values (21.9 ohm/um
and 0.128 fF/um over the twelve trunk nets of release 1.1, 1,094 um), and
its mean came 18.6 ps later routed than estimated, because the other clock
nets carry no rule. Extracted on release 1.1.1's routed top, the trunk
carries 0.129 fF/um and 22.2 ohm/um, the builder's rule nets 0.131 fF/um
and 28.8 ohm/um, and the leaves, stages and gate wires 0.168 to 0.179 fF/um,
the leaves with 51.8 ohm/um, since they are short and run mostly on M4 with
their vias. The estimate keeps the trunk's resistance and takes the
capacitance at which its mean of the top's registers equals the routed mean
on release 1.1.1's tree stage. The fit gives 0.1447 fF/um (``make
clock-fit``, which takes the tree stage's database and the routed clock
report of one build), and the flow takes 0.145 fF/um, 0.4 ps above the
routed mean. On that tree this estimate puts each register within -10.9 to
+8.6 ps of its routed arrival at SS (standard deviation 3.1 ps) and each
tile's clock pin 2.5 to 7.1 ps after its routed arrival, so the tiles come
about 2 to 7 ps earlier against the registers once routed than the tree
stage shows. At FF the same estimate puts the registers 5.0 ps before their
routed arrivals on average (-12.2 to +2.0 ps) and the tiles' pins -1.8 to
+1.3 ps from theirs, so there too the tiles come about 3 to 6 ps earlier
once routed. The tile's clock nets have no
rule and keep M5's figures. A BUFx16f trunk stage
takes 40 to 70 ps at SS. The clock is routed on M4 to M7. The trunk runs vertically on M5 and M7
in the channel, and the tile branches cross the SRAM columns on M6, above the
SRAMs' obstructions, which end at M4.

The trunk's nets (root, repeaters, centre, splits and taps) carry a
non-default rule of twice the spacing, set in the tree stage before the
balance. The global router routes nets with a rule ahead of the others. The
width stays the minimum, because the PDK's width tables allow only one or at
least five times it on M3 to M7, and a trial at twice the width left about 40
RECTONLY faults after detailed routing. In release 1.0.1
the trunk had no rule and was routed among the SRAM buses in a channel whose
M5 and M7 were 85 to 93% used. Its nets took detours (the first repeater's
net ran 196 um for 80 um apart, partly on M3), and the routed registers came
66 ps later than the tree stage's estimate (runs/clock-trunk-01.rst).

Balance
~~~~~~~

The tiles' registers set the target. A tile's registers come after its clock
pin by its insertion delay, taken from its Liberty: the latest register at
SS, T(SS), and the earliest at FF, T(FF). The tile's tree takes a smaller
share of its SS delay at FF than the top's trunk and register trees do, so a
balance made at SS alone left the tiles 20.7 to 42.8 ps early at FF in
release 1.0.1. The top's registers are therefore aimed between the corners,
at the mean M for which T(SS) - M = r M - T(FF), where r is the ratio of the
free registers' mean arrival at FF to that at SS on the built trees. On the
1.1 placement T(SS) was 436.1 ps, T(FF) 245.2 ps and r 0.624, so M is
419.5 ps, and the tiles should lie about 17 ps after the mean at SS and 17 ps
before it at FF. T(SS) and T(FF) take the tiles' mean clock pin, so the
spread between the tiles' pins (3 to 9 ps), the tree stage's error on the
tiles against the registers and any miss of M share the 3 ps or so that is
left of the 20 ps aim at each corner. These arrivals are midway between early and late, as the
port budgets count them, and the aim takes the SDC's late derate for the
attachments below, which read late arrivals. Every other branch is brought
to the aim by the timer's arrivals on the built trees.

- Register groups. The top's free registers form one group for each pair
  tap, by the nearest tap height, and the registers below the lowest tile
  form the band's group. A group's root sits at the centroid of its
  registers, and the builder makes the tree below it. BUFx12 stages between
  the tap and the root bring the group's mean within half a stage (about
  15 ps) of the target. Repair then pads the hold paths between groups at
  both corners, as it does everywhere else.
- Clock gates. Each gate is placed at the centroid of the registers that it
  drives, and the builder makes its tree. The gate's own delay is that of
  the cell and its tree. Its clock pin goes on the net within 60 um of the
  trunk, the group's stages or the group's tree at which that delay brings
  its registers nearest the target, so that gated branches do not spread the
  registers.
- Input capture registers. The band's gates, whose registers capture the
  stream inputs, sit far from the band's early nets. In release 1.0.1 they
  took the nearest net and their registers came about 40 ps after the
  target at SS, and 1,258 of the top's 3,498 hold buffers padded the
  act_data and wgt_data paths into them. A gate that finds no net within
  half a stage of the target in 60 um therefore reaches up to 120 um.
  Clocking those registers ahead of the target was tried at the tree stage
  (35 ps at SS). It cut the stream inputs' hold buffers there from 970 to
  751, but the paths out of those registers took 552 buffers of their own
  (review row K3), so the gates are balanced to the target like every other.
- Gates again. Each gate is attached on arrivals read before the gates and
  SRAM branches after it join their nets, and in release 1.1 the feeder's
  projection and weight gates' registers ended 32 and 28 ps before the
  registers' mean at the tree stage and the first gate of readout lane 0 25
  ps after it; routed, they set the spread of 54.8 ps. Once the SRAM branches
  are on, every gate is judged against the mean of all the top's registers.
  A gate whose registers come more than 10 ps after that mean is tried on
  its own net and on the four nets within 120 um whose estimate comes
  nearest, each estimated with the gate on it, and stays on the one that
  brings its registers nearest the mean. A gate whose registers come more
  than half a stage (15 ps) before the mean takes BUFx12 stages ahead of it,
  since no net is earlier than its tap. The pass is repeated while a gate
  moves, three times at most. On release 1.1's placement this took the tree
  stage's registers from 428.5 to 486.0 ps to 399.2 to 439.9 ps at SS (one
  register below 402.3 ps), with the feeder's projection and weight gates and
  the broadcast's exponent gate behind one stage each.
- SRAMs. An SRAM has no tree of its own. Its view is typical only, with
  218 ps from clock to output (240 ps with the derate that the SDC puts on
  it) and 50 ps of hold at its inputs, all estimates. Its target is the mean
  clock arrival of the registers that drive its inputs and take its outputs,
  which the timer finds from the paths into and out of it. Its branch goes
  on the net within 80 um that comes nearest that target. Where every net
  within 80 um is early by more than half a stage, the branch may reach up
  to 200 um, with the wire's delay in the estimate, and BUFx12 stages go
  ahead of it only where no net is late enough. The northern SRAMs, which
  only the trunk passes within 80 um, took four and three stages in series
  in release 1.1; with the longer reach both hang on the first stage net of
  register group 2 (122 and 165 um of wire) with no stages, 450.6 and 455.0
  ps at SS late against targets of 455.4 and 444.3 ps on release 1.1's
  placement. A long wire loads its driver's net, and in release 1.1.1 four
  SRAM wires on register group 2's second stage made that net 8 ps slower
  routed than estimated, so group 2's registers were the top's latest (470
  ps at SS). An SRAM wire over 60 um therefore hangs on a BUFx12 of its own
  beside its driver, which takes the driver's input, so that the wire loads
  no register tree and the SRAM keeps about the driver's arrival.

A stage ahead of a group root delays that group alone and is not common to
any other branch. The stages are the part of the tiles' insertion delay that
the top's shallower trees have to make up.

Tile tree
~~~~~~~~~

The tile's tree comes from its own script (``flow/tile/clock.tcl``). Every
register is four cells from the clock pin: a root, a branch, a clock gate or a
stand-in buffer, and a leaf. Each of the 84 clock gates is placed at the
centroid of its registers and drives one leaf beside them. The 223 free
registers form seven compact groups of at most 32, the median gated fanout,
and each group's leaf is driven through a stand-in buffer where a gate would
be, so that free and gated registers are equally deep without a delay chain.
Ten branches (the square root of the 91 gates and stand-ins) are placed at the
centroids of their shares, and four roots, two for each square half of the
tile, are placed at the clock pin, each driving two or three branches on
wires of their own. Each buffer is then sized from the leaves up to the LVT
size whose latest sink comes earliest with at most 40 ps of slew at SS (the
roots at most BUFx12, so that the pin sees the load of release 1.0.1's two
BUFx24). A last pass resizes the stand-ins and then the leaves whose
registers come more than 22 ps before the latest register toward that
floor, without making any register later than the latest, which leaves 3 ps
of the 25 ps spread aim to routing. The tree's cells are then fixed, so that
the legaliser places later cells around them.

In release 1.0.1 two roots each drove five branches over 82 to 88 um, and
the far branches' inputs came 12 ps after the near ones with up to 70 ps of
slew. A gate's weak output, which can drive one leaf of about 1.2 fF, also
made the gates of 32 to 64 registers 10 to 25 ps slower than those of 16.
The routed spread was 36.9 ps and the mean 144.2 ps. With four roots and the
balancing pass, the tile alone routed at 24.9 ps and 140.3 ps
(runs/tile-cts-03.rst).

The builder's tree had six cells on a gated register's path, a tree of depth
two under every gate although no gated net has more than 64 registers, and
three delay buffers ahead of the free registers. Its mean insertion was
204.6 ps at SS on the placement estimate and 190.8 ps routed. The tile's own
tree gives 150.0 ps on the placement estimate and 159.2 ps after global
routing, with 110 buffers against 431 (runs/tile-cts-02.rst). Every
picosecond less in the tile is a picosecond less that the top's register
groups need in stages, and less clock path that is not common to a tile and
the top.

Measured arrivals
~~~~~~~~~~~~~~~~~

Release 1.0's clean build (runs/clean-build-01.rst), on the tile with its
own tree, gave these arrivals at the tree stage and routed, after both ECO
rounds, midway between early and late. It balanced at SS alone; the later
releases aim between the corners (section Balance), and their records give
their arrivals. The tiles' registers are their clock pins
plus the tile's Liberty insertion, the latest register at SS and the
earliest at FF.

============================================  ==================  ==================  ==================  ==================
Figure                                        tree stage, SS      tree stage, FF      routed, SS          routed, FF
============================================  ==================  ==================  ==================  ==================
top's registers, mean and spread              467.1 ps, 53.9 ps   304.1 ps, 34.2 ps   497.5 ps, 70.4 ps   328.4 ps, 57.0 ps
tile clock pins                               317.8 to 322.8 ps   215.0 to 219.4 ps   334.3 to 353.1 ps   229.6 to 242.2 ps
tile registers against the mean               +4.8 to +9.8 ps     -24.1 to -19.7 ps   -9.1 to +9.6 ps     -33.8 to -21.2 ps
SRAM clock pins against the mean              -4.4 to +26.1 ps    -4.3 to +17.3 ps    -17.2 to +26.6 ps   -11.5 to +17.4 ps
launch and capture side of the worst tile     309 and 264 ps      107 and 107 ps      334 and 269 ps      123 and 115 ps
port paths, from where their clocks part      (centre)            (a split)           (centre)            (south split)
============================================  ==================  ==================  ==================  ==================

Routed, the first ECO round's clock buffers at far pins of two gated
branches move those registers later, which widens the spread of the top's
registers (runs/top-eco-03.rst).

The balance is made at SS. At FF the tile's tree takes a smaller share of its
SS delay than the top's trunk and wires do, and the tiles' registers therefore
come about 20 ps early there (21 to 34 ps routed). With the OCV derate on each
side, a tile port path whose clocks part at the centre carries about 29 ps of
setup pessimism at SS, against about 48 ps with the builder's tree, whose
paths parted at the first buffer after the clock pin. Scan shift uses the same
tree in mode ``shift``, at 10 ns. There ``scan_en`` is free, because it
changes between the last shift edge and a capture edge and back, and its
paths into every scan flop's SE pin and every clock gate's test enable are
timed against the shift budget. That leaves it 6 ns at the top and 4 ns in
the tile, more than its buffer trees take (about 4.0 ns at the top and
0.8 ns in a tile at SS), so the repair stages time only its hold. They leave ``scan_en`` free, and the functional budgets give
it the same 0 ps of hold outside, so its hold and that of the shift paths
are repaired with the functional ones.

The tile's ports are registered (see the interface specification, section
Tile ports), and the path that sets the frequency is the accumulator loop of
every expansion PE, a 32-bit adder and a 2:1 select that must close in one
cycle. The multiplier is registered ahead of it. The longest broadcast wire,
from the middle of the spine to the farthest tile input register, is about
300 um.

Hold repair
~~~~~~~~~~~

Repair pads hold misses with the PDK's HB delay cells (HB1xp67 to
HB4xp67, LVT). The platform bars every ``*xp*`` cell, and we keep that bar
for synthesis and for setup repair, where the weak cells would slow wires.
An HB4xp67 gives the delay of about three BUFx2 at FF. Most hold padding is
intrinsic here: the stream inputs carry 0 ps of hold budget against a
reference 250 ps deep in the tree at FF, where 5% OCV on the trunk alone
is about 20 ps, and a scan hop from one flop's QN to the next SI pin takes
a few picoseconds against 8 ps of uncertainty and the tree stage's 10 ps
margin. With BUFx2 the 1.0.1 top carried 3,070 hold buffers after the tree
stage. With the delay cells, on the 1.1 placement, it carries 1,763 in
180 um2 (runs/top-cts-03.rst). The margins are unchanged.

The scan chains are stitched by location after global placement and
reordered once the tree is built, so that the flops of each clock leaf
follow one another. Two flops on one leaf net share their whole clock path,
so their hop sees no skew and no OCV: on build 01 of release 1.1, 2 of the
top's 984 hops within a leaf carried a hold buffer, against 1,192 of its
1,829 hops between leaves (7 of 887 against 695 of 1,676 in the tile). Each
chain keeps its flops, its ports and its length. Its leaves come in the
order of their flops' mean place in the stitched chain, and a leaf's flops
in their stitched order.

Reset
-----

``rst_n`` is synchronous to ``clk`` and passes through three register stages:
two in the top and one at each tile's input. There is no asynchronous reset
anywhere, because the scan flops of the PDK have none. The first top stage
gates ``act_ready``, ``wgt_ready`` and ``out_valid``. The top keeps a copy of
the tile stage beside the second stage, and the ports stay closed until that
copy has released, so no port accepts a transfer while any stage holds logic
in reset. The resulting port timing is given in the interface specification
(section Reset).

A reset clears every control state, the decoder's state and counters, the
layer registers, the row complete flags, the buffer flags and ``stat_error``,
and drops any partial packet, row or output beat. SRAM contents, shadows,
accumulators and projection sums are undefined after it. The scale table and
projection banks keep each entry until it is written again, also across
layers, so the design must not read a scale or projection word that has not
been written since the reset.

Modes
-----

=======  ==========  ================================================================================
Mode     ``clk``     Conditions
=======  ==========  ================================================================================
func     889 ps      ``scan_en`` low
shift    10 ns       ``scan_en`` high while the chains shift one bit a cycle, low at a capture edge
=======  ==========  ================================================================================

Every flop is a scan flop. The tiles' chains and the top's own (see the
interface specification, section Parameters) are all brought out to the west
edge. A chain holds at most 2,000 flops. At the west pins each ``scan_out``
passes an AND gate with ``scan_en``, so the long wires from the tiles' last
scan flops carry no functional path. Clock gates sit behind one wrapper with
the test enable on ``scan_en``. They gate the accumulators, shadows,
projection sums and broadcast registers by their enables.

Power
-----

Each tile has M1 and M2 rails with M5 and M6 straps and its supply pins on M6.
The top adds its own rails and straps over its region, and M8 and M9 straps
that reach every tile's M6 pins and every SRAM's M4 pins. The bumps are the
feed points on M9. Over the SRAM columns the straps are kept as sparse as the
SRAMs' M4 supply pins and the drop limit allow, because the vertical trunk
needs M5 and M7 there.

The static drop limit is 3% per rail. Because the drops of the two levels add,
it is shared as 1% inside the tile and 2% at the top. The analysis and its
results are given in the integration notes (section Power).

Aims of release 1.1
~~~~~~~~~~~~~~~~~~~

Release 1.0.1 drew 129.09 mW at TT on the workload, with 3,498 hold buffers
at the top and 1,529 in the tile (runs/power-hold-01.rst). Release 1.1 aims
at the figures below, each judged by the sign-off of its release build, with
the same SRAM estimates, workload, outlines and targets.

=====================================  =================  ==========================================
Figure                                 Aim                Reason
=====================================  =================  ==========================================
top power at TT on the workload        at most 122.6 mW   The SRAMs' views charge 35.1 mW for clock
                                       (5% below 1.0.1)   edges in cycles that access nothing. Gating
                                                          each SRAM's clock by its enable removes
                                                          about three quarters of that. The top's
                                                          own clock, hold and register clock power
                                                          is 5.4 mW in all and could not give 5%.
cell area of each level                at most 1.0.1's    Fewer hold buffers pay for the 11 gates.
                                       (3,536.2 and
                                       3,661.3 um2)
hold buffers at the top                at most 1,749      Of 3,498, 1,258 pad the stream inputs into
                                                          registers clocked 40 ps late, and 1,287
                                                          pad scan hops. The input capture registers
                                                          are brought to the target, and the scan
                                                          chains are reordered by clock leaf
                                                          (section Clocking, Hold repair).
hold buffers in the tile               fewer than 1,529   Half are scan hops and half input ports,
                                                          both raised by the tile tree's spread.
tiles' registers against the top's     within 20 ps at    The tiles were 20.7 to 42.8 ps early at FF,
mean                                   SS and at FF       28 ps of it between the southern and the
                                                          northern split, whose loads differed.
top's registers' spread, routed, SS    at most 40 ps      83.0 ps in 1.0.1, widened by gated branches
                                                          and routed trunk detours.
tile's registers' spread, routed, SS   at most 25 ps,     37.5 ps with the own tree against 24.0 ps
                                       mean at most       with the builder's.
                                       144.4 ps
routed mean arrival of the top's       within 15 ps of    The trunk's detours added 61.9 ps
registers against the tree stage       the estimate       (runs/clock-trunk-01.rst).
northern SRAMs                         a branch of the    Five or six BUFx12 stages in series in 1.0.1.
                                       structure
ECO rounds after routing               one ECO round      The first round timed its buffers without
                                       and one swap       their wires, and slow clock pins remained.
=====================================  =================  ==========================================

Every other result of 1.0.1 stands as a limit, and the release README
compares the measured figures with these aims.

Release 1.1's build (runs/release-1.1.rst) meets the aims for power (102.00
mW), cell area (3,457.7 and 3,298.4 um2), hold buffers (1,124 at the top, 285
in the tile), the tiles against the top's mean (+7.5 to +15.3 ps at SS,
-17.8 to -11.0 ps at FF), the tile's mean (140.8 ps) and the trunk's rule and
routes. It misses the top's register spread (54.8 ps at SS), the tile's
spread (25.6 ps), the routed mean against the estimate (26.9 ps early), the
northern SRAMs' branch (four and three stages remain), the single ECO round
(routing left two slew misses, and a second round ran for two pins still
over the flow's 300 ps bar after the first) and the aim of no
hold class from clock imbalance: 304 hold buffers pad the top's own register
pairs, whose capture registers come 9.0 ps after their launch registers on
average at FF. The top's spread is made at the tree stage, where gates are
attached on arrivals read before the other gates joined their nets
(runs/top-cts-04.rst). The routed mean comes early because the tree stage
estimates the trunk's nets with the platform's M5 capacitance per micron,
20 to 29% over what they carry once routed.

Release 1.1.1's build (runs/release-1.1.1.rst) estimates the top's clock
wires with the trunk's extracted values, settles the gates against the
registers' mean and lets an SRAM branch reach 200 um (section Clocking). It
meets the aims for power (101.95 mW), cell area (3,457.7 and 3,278.7 um2),
hold buffers (887 at the top, 285 in the tile), the trunk's rule, the
northern SRAMs' branch (both on register group 2's first stage, no stage of
their own), and one ECO round and one swap with no slew miss after routing.
It misses the top's register spread (56.0 ps at SS), the tile's spread
(25.6 ps, unchanged), the routed mean against the estimate (18.6 ps late),
the tiles at FF (up to 23.9 ps before the top's mean, against 20 ps) and the
aim of no hold class from clock imbalance (125 buffers on the top's register
pairs with a mean difference of 14.6 ps at FF, and 124 on SRAM paths with
15.4 ps). The estimate now fits the trunk's nets, which carry the rule, but
not the leaves, stages and gates' wires, which have none and route later;
that offset moves the top's registers later against the tiles and widens
the spread. A probe with the rule on every clock net raised detailed
routing's violations (11,474 against 7,145 after its first pass) and was
stopped, so the rule on every clock net is not shown to be routable.

Release 1.1.2's build (runs/release-1.1.2.rst) fits the clock wire
capacitance to release 1.1.1's routed mean, places the centre where the
splits agree and gives long SRAM wires a feed buffer (section Clocking). It
meets the aims of release 1.1.1 and two more: the tiles lie +11.0 to +17.8
ps from the top's mean at SS and -18.7 to -12.6 ps at FF, and the routed mean
lies 1.2 ps before the tree stage's estimate. It misses the top's register
spread (41.7 ps at SS), the tile's spread (25.6 ps, unchanged) and the aim
of no hold class from clock imbalance (90 buffers on the top's register
pairs with a mean difference of 15.6 ps at FF, and 112 on SRAM paths with
8.9 ps).

Sizes and margins
-----------------

EXP_PES
~~~~~~~

EXP_PES is set from the cell count of the first synthesis, within 12 to 16, to
come nearest 26,000 cells a tile. It must also divide 128 closely, because the
partial passes of the sustained workload cost throughput. Only 16, 13 and 12
keep the throughput target (section Throughput).

=======  ========  =========  ===============  ===========  ========================
EXP_PES  Passes    Last pass  Partial-pass     Workload     Tile cells, first
         (E 128)   channels   ceiling          estimate     synthesis (no buffers)
=======  ========  =========  ===============  ===========  ========================
12       11        8          97.0%            95.8%        25,913 (24,813)
13       10        11         98.5%            97.2%        26,758 (25,615)
14       10        2          91.4%            90.3%        excluded
15       9         8          94.8%            93.5%        excluded
16       8         16         100%             98.4%        28,317 (27,093)
=======  ========  =========  ===============  ===========  ========================

The cell counts come from the first synthesis of the tile with the project's
flow (ASAP7 LVT cells at SS, Yosys 0.69), at 16 and on copies of the same RTL
at 13 and 12 (tile-place-01). Each count includes about 1,200 buffers from the
technology mapper (1,224 at 16, 1,143 at 13 and 1,100 at 12), which the
floorplan stage removes before placement. Sign-off's size check also sets
buffers aside, so we compare the counts without them, given in parentheses.
Only the engine at 13 has been built and run through the testbench, and its
measured throughput is given in the integration notes (section Throughput).

We chose EXP_PES = 13. It comes nearest 26,000 on the count without buffers,
and its partial-pass ceiling of 128 / 130 = 98.5% leaves margin on the
target. At 12 the ceiling is 97.0%, and about 95.8% once the fill and drain
costs are counted. On the raw count with buffers 12 would be the nearer
(25,913), but those buffers do not reach placement.

In tile-place-03 the current RTL at 13 synthesizes to 26,538 cells, of which
2,565 are flops and 84 clock gates. The placed tile (its size is given under
Die) is at 59.8% utilization and meets setup at SS with a WNS of +15.3 ps.

Throughput
~~~~~~~~~~

The sustained workload must run at 95% of the peak or more. Throughput is
counted from the first input beat to the last output beat, both cycles
included, as useful
expansion MACs (H x W x E x Cin x 9) over 8 x EXP_PES times the cycles.
For the sustained workload the weight stream is the bottleneck, because every
pass needs a 289-word packet. We estimate the cycles as the stream time plus
the tail after the last packet:

* configuration, scales and projection weights (1 + 161 + 257 = 419 cycles)
* 32 x passes packets of 289 words (320 at EXP_PES = 13)
* the last pass (288), the drain gap (2), the last drain (4n, 44 at
  EXP_PES = 13), the readout latency (8), the readout (128) and the output
  path (about 8)

At EXP_PES = 13 the estimate is 93,377 cycles, or 97.2%. The activation stream
needs 512 words and does not limit. The workload run of the testbench
(``+test=workload``) prints the measured figure as ``FIGURE
mac_utilization_pct``, and the integration notes give it (section
Throughput).

Other margins
~~~~~~~~~~~~~

===================================  ==========================================  ===================
Quantity                             Need                                        Have
===================================  ==========================================  ===================
Row bank words                       Cin x ceil(W / 16), at most 224             256
Expansion buffer words               9 x Cin, at most 504                        512
Projection words (64 bit)            4 x E, at most 512                          512
Scale entries                        E + 32, at most 160                         256
Drain hidden behind a pass           9 x Cin at least 4 x EXP_PES                Cin of 6 or more at 13
Readout window                       9 x Cin - 4n at least 139                   244 in the workload
Tile requantizer                     one value every four cycles                 three stages
Output requantizer                   two values a cycle                          two lanes, three stages
===================================  ==========================================  ===================

Below Cin = 6 a pass is shorter than a drain and the array runs at
9 x Cin / (4 x EXP_PES) of its peak at most. Below Cin = 22 (with a full last
pass) the readout holds the next strip as well. Both are accepted, because
only the sustained workload carries a throughput target.

Reference model and test cases
------------------------------

The reference model in ``model/`` computes a layer bit-exactly from the
formats above and writes the testbench's cases into ``tests/cases/``, one
directory each, with the streams, the expected output beats and their counts.
``make model`` regenerates them, and every case is drawn from a fixed seed, so
regeneration gives the same files. Only the expansion-packet layout depends on
EXP_PES. In every case but the workload, each field that the interface
specification calls ignored carries random data.

==========  ===========================================================  =========================================================
Case        Layers (Cin, E, W, H, act_max)                               What it covers
==========  ===========================================================  =========================================================
workload    (32, 128, 64, 4, 120)                                        the sustained workload, with outputs spread over INT8
shapes      (1, 17, 8, 3, 127), (7, 40, 56, 2, 60), (56, 50, 64, 1,      Cin 1, 4, 7 and 56, W 8, 24, 56 and 64, H 1, partial
            127), (4, 17, 24, 2, 90), (3, 128, 8, 2, 45)                 passes at 12, 13 and 16, clipping, saturation, ties,
                                                                         S = 0 and S of 32 or more in both requantizers
errors      six small layers                                             correct layers to follow each injected error
short       (8, 40, 16, 3, 100)                                          stalls, back-pressure and reset (two strips a row,
                                                                         four passes a strip at EXP_PES = 13)
tall        (1, 13, 8, 18, 100), (5, 9, 8, 10, 70), (2, 20, 24, 9, 127)  tall layers back to back, so every row bank is
                                                                         reused several times and rows arrive late
==========  ===========================================================  =========================================================

The testbench runs the cases in nine runs, selected by plusargs, which are
also the runs of sign-off's bench check. Every run compares each output beat
bit-exactly with the model and starts from reset with every SRAM word X.

==================================  ==========================  =======================================================
Run                                 Cases                       What it adds
==================================  ==========================  =======================================================
``+test=workload``                  workload                    full stream rate, ``FIGURE mac_utilization_pct``
``+test=shapes``                    shapes, tall                the layers back to back
``+test=stalls +seed=1`` (2, 3)     short, shapes, errors,      random gaps on both input streams and back-pressure,
                                    tall                        with the shapes layers of 4,000 weight words or fewer,
                                                                and rows held back until the row before them is needed
``+test=errors``                    errors                      each injected error followed by a layer, with
                                                                ``stat_error`` checked
``+test=errors +seed=4``            errors                      the same with random stalls
``+test=reset``                     short                       reset with a word in flight on each stream, no
                                                                transfer during reset, a weight word at edge R + 4
``+test=reset +seed=5``             short                       the same with random stalls, then six resets at
                                                                random points
==================================  ==========================  =======================================================

All nine runs pass in the bench check of ``signoff run signoff/fmb_top.toml
--only lock,design,bench``. Sign-off's mutation check (``signoff run --only
mutants``) passes as well. One mutant survives it, ``have_target`` in the
sequencer stuck at 1. It changes nothing at the ports, because the extra pass
target it allows needs rows beyond the layer's height, which never complete.
Only a layer of 65,534 rows or more would make it fetch one row word that no
MAC uses.
