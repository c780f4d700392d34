top-cts-01: the top's clock tree, and where the SRAMs hang on it
=================================================================

The top of top-place-04 was placed again with every ``scan_out`` gated by
``scan_en`` at the west pins (18 AND2 cells, see the specification's scan
section) and the tie net that synthesis had named ``scan_out[16]`` renamed,
then carried into the clock tree stage (``make cts LEVEL=top THREADS=8``).
The builder makes two trees at the top. The tiles and the clock gates sit on
its macro tree, which reaches each tile's clock pin early by the tile's
insertion delay from its Liberty (``max_clock_tree_path`` 195 ps rise,
222 ps fall at SS), and the free flops sit on the register tree::

    [INFO CTS-0011]  Clock net "clk" for macros has 41 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 713 sinks.

SRAMs on the register tree
--------------------------

The first attempt took the eleven SRAMs' clock pins off the net before the
tree was built and hung each on the nearest free-running leaf afterwards, as
is usual when the builder puts SRAMs and blocks on one tree. The top's free
flops lie in the spine's channel and the south band, and the four northern
SRAMs had none near them::

    weight_sram\[2\].u_sram.u_macro/clk on clknet_leaf_13_clk_regs, 89.0 um from its buffer
    weight_sram\[3\].u_sram.u_macro/clk on clknet_leaf_13_clk_regs, 175.4 um from its buffer

Those long leaf wires clocked the SRAMs late, and hold at their inputs fell
to -288 ps. Hold repair stopped at its buffer limit::

    final |       0 |    5921 |            0 |    +0.7% | -239.943 | -29169.131 | weight_sram[3].u_sram.u_macro/ce_in
    [ERROR RSZ-0060] Max buffer count reached.

A scratch run chose the leaf by its nearest register instead, one SRAM a
leaf. The northern SRAMs were then 140 to 272 um from the nearest such
register, and ``weight_sram[3]`` was clocked at 911 ps against the
registers' 536 ps at SS (hold -210 ps).

SRAMs on the macro tree
-----------------------

A second scratch run left the SRAMs on the net, so that the builder put them
on the macro tree with the tiles. Their arrivals then lay within -35 and
+61 ps of the registers' mean, and this is what the stage now does::

    u_scale_table.u_macro/clk arrival (ps): SS 563.8, FF 353.6
    row_sram\[1\].u_sram.u_macro/clk arrival (ps): SS 654.9, FF 399.6
    u_tile3/clk arrival (ps): SS 346.6, FF 232.9
    clock tree: mean arrival 593.7 ps at SS, 369.8 ps at FF

The register tree carries a chain of ten delay buffers (250 ps) at its root,
which the builder adds to match the tiles' clock pins plus their insertion
delay. The tiles' registers then come at about 540 to 660 ps at SS. The
worst setup paths after the tree ran between free flops and the readout's
gated stages, whose branches came about 70 ps earlier, and repair met them
by sizing (480 cells) and 27 buffers.

=============================  ==================  ==================
Figure                         SRAMs on leaves     SRAMs on the
                               (first attempt)     macro tree
=============================  ==================  ==================
registers' mean arrival, SS    536.0 ps            593.7 ps
tiles' clock pins, SS          310.6 to 336.5 ps   325.4 to 441.9 ps
setup WNS at SS, tree          -121.5 ps           -103.2 ps
hold WNS at FF, tree           -288.4 ps           -128.6 ps
after repair                   stopped (RSZ-0060)  +3.5 ps / +7.1 ps
hold buffers                   5,921, not enough   2,559
=============================  ==================  ==================

Not settled here: the skew between the gated branches and the free tree
(about 70 ps on the readout's stages), which repair absorbs but which costs
hold buffers, and the 250 ps delay chain, which 5% OCV derates on every path
between the register tree and a tile.
