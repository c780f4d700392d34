tile-cts-02: the tile's own clock tree
======================================

The tile's tree now comes from its own script, ``flow/tile/clock.tcl``, which
the tree stage sources in place of the builder. Both trees below were built
on the same placed database (tile-place-03, 26,388 cells) in a scratch build
folder, with the stage and the global-route stage run as they stand::

    STAGE=cts openroad -exit -no_init -no_splash -threads 4 flow/cts.tcl
    STAGE=grt openroad -exit -no_init -no_splash -threads 4 flow/grt.tcl

The builder's tree
------------------

The builder gave a mean arrival of 204.6 ps at SS on the placement estimate
and 190.8 ps in the final report of the routed tile. Its clock path to a
gated register has six cells::

    27.6   36.8 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
    33.0   69.8 ^ clkbuf_1_0__f_clk/Y (BUFx12_ASAP7_75t_L)
    35.5  105.3 ^ clkbuf_leaf_14_clk/Y (BUFx8_ASAP7_75t_L)
    18.2  123.6 ^ projection[4].pe.channel[0].sum_gate.gate/GCLK (ICGx1_ASAP7_75t_L)
    25.0  148.6 ^ clkbuf_0_projection[4].pe.channel[0].sum_clk/Y (BUFx12_ASAP7_75t_L)
    26.2  174.8 ^ clkbuf_2_0__f_projection[4].pe.channel[0].sum_clk/Y (BUFx12_ASAP7_75t_L)

The builder treats the 84 clock gates as sinks of one tree and then builds a
second tree of depth two under every gate, although no gated net has more
than 64 registers and most have 16 or 32. The 223 free registers then sit
behind three delay buffers, which bring them level with the gated ones::

    [INFO CTS-0036]  inserted 3 delay buffers

Structure
---------

The script gives every register the same four cells from the clock pin: a
root, a branch, a clock gate or a stand-in buffer, and a leaf.

- Each gate is moved to the centroid of its registers and drives one leaf
  buffer beside it.
- The free registers are split into seven compact groups of up to 32, the
  median gated fanout. Each group's leaf is driven through a stand-in buffer
  in the place of a gate, so that no delay chain is needed.
- Ten branch buffers (the square root of the 91 gates and stand-ins) each
  sit at the centroid of their share.
- Two roots, one for each square half of the tile, sit at the clock pin, so
  that the port's BUFx4 driver sees only their inputs.

Every buffer is then sized from the leaves up, taking the LVT size (BUFx4 to
BUFx24) whose latest sink is earliest while the slew at its sinks stays
within 40 ps at SS. The tree's cells are legalised and set FIRM, so that the
legaliser after repair places the hold buffers around them. The tree has 110
buffers, against the builder's 431. The worst setup path before repair
(SS, -5.6 ps) launches from a free group and is caught behind a gate::

     8.8    8.8 ^ clk (in)
    31.2   39.9 ^ clock_root_0/Y (BUFx24_ASAP7_75t_L)
    55.4   95.3 ^ clock_branch_2/Y (BUFx12f_ASAP7_75t_L)
    27.7  123.0 ^ clock_stand_in_2/Y (BUFx12f_ASAP7_75t_L)
    28.0  151.1 ^ clock_free_leaf_2/Y (BUFx16f_ASAP7_75t_L)
     5.9  157.0 ^ requant.stage2_enable$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
    ...
     6.1  895.1 ^ clk (in)
    27.4  922.6 ^ clock_root_1/Y (BUFx24_ASAP7_75t_L)
    45.0  967.6 ^ clock_branch_6/Y (BUFx12f_ASAP7_75t_L)
    27.3  994.9 ^ requant.product_gate.gate/GCLK (ICGx1_ASAP7_75t_L)
    30.3 1025.2 ^ clock_leaf_3/Y (BUFx16f_ASAP7_75t_L)
     1.8 1027.0 ^ requant.padded[46]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The two roots meet only at the pin, so paths between the halves get no
reconvergence credit for the root stage (about 3 ps at 5% OCV).

Two faults in the first version were found by reading these paths. Before
``set_propagated_clock`` the timer reports ideal slews on the clock network,
so the first sizing pass upsized nothing that needed it. Swapping a master
also drops the estimated parasitics of the net at the cell's input, and with
the wires gone the sizing saw arrivals 30 to 55 ps early. The wires are
therefore estimated again before each level is sized.

Results
-------

The tree-stage figures are on the placement estimate and the global-route
figures on the router's parasitics, read at the end of the global-route
session. Skew, slew and the slack before repair come from a session that
builds only the tree. Skew is the spread of the registers' clock arrival,
without the clock gates' own pins, which the stage's ``report_clock_skew``
counts.

==================================  =============  =============
Figure                              builder        own script
==================================  =============  =============
mean arrival, SS (ps)               204.6          150.0
mean arrival, FF (ps)               118.6          95.2
register skew, SS / FF (ps)         26.8 / 19.5    31.5 / 26.6
worst register clock slew, SS (ps)  27.0           40.2
clock buffers                       431            110
before repair, setup / hold (ps)    -18.1 / -29.9  -5.6 / -30.7
tree stage, setup WNS at SS (ps)    +12.8          +12.7
tree stage, hold WNS at FF (ps)     +8.9           +9.1
tree stage, hold buffers            1,633          1,321
cell area after the stage (um2)     3,693          3,575
global route, mean SS / FF (ps)     214.0 / 124.1  159.2 / 102.3
global route, register skew, SS     21.9           37.2
global route, setup WNS at SS (ps)  +3.4           +3.2
global route, hold WNS at FF (ps)   +8.3           +4.9
global route, hold buffers          49             105
global route, usage, overflow       23.6%, 0       22.8%, 0
==================================  =============  =============

The mean is 27% lower, but it misses the target of about 120 ps. At SS the
four cells cost 24 to 38 ps each (the gate 24 ps, the branch 38 ps), and the
roots' wires to the far branches add 11 to 25 ps on the placement estimate.
Moving the roots to the branches' centroid shortened those wires but put
28 um of wire on the port's BUFx4, which raised the mean to 160.5 ps. After
global routing that tree had a hold WNS of -9.7 ps and 81.6 ps of slew at a
register, which we did not trace further.

The free groups arrive about 15 ps ahead of the gated leaves and set the low
end of the skew. An earlier version slowed them and the small gated leaves
toward the mean. That put the port registers late against the mean, cost 115
more hold buffers and left hold at +6.1 ps after the stage. Slowing the gated
leaves alone still delayed the 8-register ``requant.byte_gate`` leaf, which
launches the tile's worst setup paths, and setup after global routing fell to
+0.9 ps. Both were dropped.

Still open
----------

After global routing the register skew grows to 37 ps and hold falls to
+4.9 ps, against +8.3 ps for the builder. The worst hold paths are scan links
between projection sums of different channels. The four channels of a
projection PE share one area of about 15 um square, so each 32-register leaf
net covers all of it, and the launch and capture leaves differ by 24 ps at FF::

    Startpoint: projection[0].pe.channel[3].sum[13]$_DFF_P_
    Endpoint: projection[0].pe.channel[2].sum[13]$_DFF_P_
     93.5   93.5   clock network delay (propagated)
    117.1  117.1   clock network delay (propagated)
              4.9   slack (MET)

Splitting every leaf of more than 16 registers into two gave +6.9 ps of hold
and 45.7 ps of slew after global routing, but +10.4 ps of setup and +8.7 ps
of hold after the tree stage, and 178 buffers. Neither tree was taken through
detailed routing, extraction or sign-off, so the routed mean and the clock
pin slews against sign-off's 60 ps at TT are not known yet. The tile's
Liberty view has not been written again, so the top still reads 195 ps.
