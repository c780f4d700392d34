top-cts-02: a designed clock trunk at the top
=============================================

The builder's tree of top-cts-01 gave the tiles, the clock gates and the
SRAMs one macro tree and the free registers another, behind a chain of 13
delay buffers (about 320 ps at SS) at its root. The tiles' clock pins came
122 ps apart, the top's registers spread over 137 ps at the tree stage, and
the clock paths of a tile and a top register split at the first buffer after
the clock port, so 5% OCV was charged on almost the whole of both.

We replaced it with ``flow/top/clock.tcl``, which the tree stage now sources
in place of the builder (specification, section Clocking). Every run below
started from the placed top of top-place-05 (``build/top/3_3_place.odb``,
with the tile's views of 4cf4a57) in a scratch folder, running
``flow/cts.tcl`` and then ``flow/grt.tcl`` with 4 threads. The figures come
from ``scripts/clock_report.sh`` on each tree-stage database, whose arrivals
are midway between early and late, with the tile's insertion from its
Liberty (195.1 ps at SS, 96.8 ps at FF).

Attempts
--------

The first script hung every group of free registers and every clock gate on
the tap nearest to it and let the builder make the trees. The tiles then
came within 6 ps of each other, but the gated branches were 50 to 130 ps
later than the free ones, because the builder does not count a gate's own
tree when it balances, and the SRAMs were 47 to 119 ps early::

    SS: register mean 521.0, 2815 registers 398.1 to 586.1
    gate u_broadcast.u_ex_gate.gate    n= 168 mean 577.7
    free clock_group_1                 n= 159 mean 442.0

The second script moved each gate and each tile branch to the net whose
arrival best matched a target. The tiles then spread over several trunk
nodes whose arrivals lie about 65 ps apart, from -73 to +36 ps of the
registers' mean. The third put every tile branch on a fixed trunk level,
the split, and brought the register groups to the tiles with buffer stages
between each tap and the group's root. That is the script as committed.

The band's tap first had a repeater ahead of it, which put the band 41 ps
after the tiles with no way back. It now hangs straight below the southern
split.

Result at the tree stage
------------------------

::

    target 547.5 ps at SS: the tiles' registers, with an insertion of 204.8 ps
    register group band: 0 stages below its tap, 546.4 ps
    register group 1: 3 stages below its tap, 537.9 ps
    register group 0: 3 stages below its tap, 539.3 ps
    register group 2: 5 stages below its tap, 548.1 ps
    row_sram\[3\].u_sram.u_macro: 516.1 ps against 567.3 ps, the mean of 240 registers, on clock_tap_3 and 6 stages
    [INFO RSZ-0032] Inserted 663 hold buffers.
    setup WNS at SS 15.0 ps, hold WNS at FF 8.1 ps

=============================================  =====================  =====================
Figure                                         builder (top-cts-01)   trunk (this run)
=============================================  =====================  =====================
top's registers, mean at SS / FF               595.7 / 370.7 ps       493.6 / 321.3 ps
top's registers, spread at SS / FF             136.7 / 90.7 ps        91.4 / 45.3 ps
tile clock pins at SS                          322.7 to 444.7 ps      318.6 to 324.5 ps
tile registers against the mean, SS            -77.9 to +44.1 ps      +20.1 to +26.0 ps
tile registers against the mean, FF            -54.8 to +8.2 ps       -9.2 to -3.9 ps
SRAM clock pins against the mean, SS           -44.0 to +60.8 ps      -9.6 to +45.3 ps
SRAM clock pins against the mean, FF           -23.7 to +30.0 ps      -8.9 to +19.9 ps
split of the worst tile port paths             first buffer at clk    centre node
their launch / capture side, SS setup          551.3 / 406.3 ps       311.1 / 305.0 ps
delay buffers at a root                        13 (82 in all)         0
hold buffers in the database (``hold*``)       4,419                  2,827
clock network power at SS / FF                 3.23 / 5.35 mW         2.91 / 4.81 mW
setup WNS at SS, tree stage                    -11.1 ps               +15.0 ps
hold WNS at FF, tree stage                     +8.4 ps                +8.1 ps
setup / hold WNS after global route            -22.7 / -13.8 ps       -13.0 / -14.4 ps
global-route overflow                          0                      0
=============================================  =====================  =====================

The builder's column was measured again on its own database. top-cts-01
reported +3.5 ps of setup and 2,559 hold buffers from the stage's log, but
the database kept under that name times at -11.1 ps and holds 4,419 cells
named ``hold*``, so it probably comes from a later run of the stage. The
clock power uses no activity file (clock toggling twice a cycle, other
inputs 0.1 times a cycle) and is only a comparison between the two trees.

The tiles' registers sit 20 to 26 ps after the mean at SS and 4 to 9 ps
before it at FF. The target is the latest register in the tile's Liberty,
while the report counts the tile with the same figure, so the tiles stand
where the script put them. The SRAMs that hang on the channel groups' trees
came up to 45 ps late against the mean, but within 20 ps of the registers
that each one talks to, which is what the script balances.

After global routing the worst setup path ran from the readout's multiplier
registers into its partial sums (-13.0 ps), and the worst hold paths were
row bank 0's write data (-14.4 ps at FF), whose SRAM clock came 73 ps after
its registers at FF once the clock wires had global-route parasitics.

Not done here
-------------

These runs used the tile of 4cf4a57, whose tree the tile's next build
replaces. The stages ahead of the register groups make up the difference
between that tile's insertion and the top's trees, so a shallower tile needs
fewer of them. Detailed routing, the ECO and sign-off of the trunk were not
part of this record.
