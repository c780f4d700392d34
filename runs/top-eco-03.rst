top-eco-03: a second ECO round on the top's routed parasitics
==============================================================

The top of the clean build (clean-build-01) was routed with no violation, and
its ECO stage then mended 51 slow clock pins, 68 slow buffers and 197 hold
endpoints before routing the changed nets again::

    extracted: setup WNS at SS -45.7 ps, hold WNS at FF -0.0 ps, 50 slew or capacitance misses, 51 clock pins over 58 ps at SS
    [INFO RSZ-0032] Inserted 226 hold buffers.
    legalising 369 new or resized cells around 28507 locked ones
    repaired, before routing: setup WNS at SS 8.3 ps, hold WNS at FF 10.0 ps, clock pins over 58 ps at SS:
    wires cut on 691 nets, of 369 new or resized cells and of nets whose pins changed

Once routed and extracted, hold at FF was 31 ps worse than the ECO had
predicted, and the swap stage, which changes no wire, could not mend it::

    extracted after the ECO: setup WNS at SS -4.9 ps, hold WNS at FF -21.1 ps
    swap: 102 cells to SLVT
    swap pass 2: ... setup WNS at SS 8.8 ps, hold WNS at FF -21.1 ps

``signoff run signoff/fmb_top.toml`` on a copy of that database (run by hand
in a folder of its own, to learn every failing item before the next run)
failed three checks and passed the rest, DRC, LVS, IR drop and the bench
included::

    fail slew/func/SS: 12 pins over; worst place8750/A 0.3727 ns (at most 0.32), _29757_/B1 0.3724 ns (at most 0.32)
    fail hold/func/FF: -0.021075 ns (at least 0), u_feeder.weight[14]$_DFF_P_/QN to ex_weight[14]$_SDFF_PP0_/D; 45 of 8698 endpoints miss, by 0.3282 ns in all
    fail hold/func/SS: -0.001164 ns (at least 0), u_readout.u_lane0.coarse_step[1]$_DFF_P_/QN to u_readout.u_lane1.shift1[0]$_DFF_P_/SI; 1 of 8698 endpoints miss
    fail slew/func/TT: 80.342 ps (at most 60), ex_act[37]$_DFF_P_/CLK; 2 of 2815 pins over

Diagnosis
---------

All 45 hold misses end at registers of the broadcast (``ex_weight``,
``ex_act``) and of the readout's second lane, whose clock pins the ECO had
given a BUFx12 each, halfway from their leaf buffer. The worst path at FF::

      19.4  334.7 ^ clkbuf_4_7__f_u_broadcast.ex_clk/Y (BUFx12_ASAP7_75t_L)
      51.9  386.6 ^ eco_clkbuf_19062/Y (BUFx12_ASAP7_75t_L)
       5.1  391.6 ^ ex_weight[14]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                    -21.1   slack (VIOLATED)

The 51.9 ps of the new buffer are mostly the wire that leads to it. The ECO
times its edits on the SPEF of the routed database, in which the new
buffer's input pin has no place. OpenSTA then puts the pin at the driver,
without the wire, so the capture clock looked about 30 ps early and hold
repair stopped short. In a session on the same database a clock pin moved to
a new buffer kept the rest of its net's parasitics (hold went from -21.1 to
-20.2 ps), which shows that only the new pin's own wire is missing.

The 12 slew misses are single-sink wires of 130 to 220 um along the central
channel, driven by AO21x2 gates and BUFx2 buffers that the placement's repair
had left. The two slow clock pins are ``ex_act`` registers on the same leaf
net as the ECO's new buffers.

Fix
---

A second ECO round (``flow/eco2.tcl``) now follows the swap stage, on the
swapped database and its own extraction, so that every wire that the first
round added is timed as routed. It mends hold on those parasitics with a
5 ps margin, grows slow buffers, moves the slow sinks of a net to one BUFx4
halfway from the driver to their centre, and moves a slow clock pin to the
nearest buffer that the first round hung on the same net, whose arrival is
then known, rather than adding a new one. It routes only the changed nets.
A level with nothing to mend keeps its database byte for byte: the tile's
stage printed ``eco2: nothing to mend`` and its ``6_final.odb`` equalled the
previous one (``cmp``), so its views and the top's inputs did not change.

On the top, before routing::

    extracted after the swap: setup WNS at SS 8.8 ps, hold WNS at FF -21.1 ps, 45 pins over 300 ps, 2 clock pins over 58 ps
    clock pin ex_act[37]$_DFF_P_/CLK: joins eco_clkbuf_19060, 13.208 um away
    clock pin ex_act[42]$_DFF_P_/CLK: joins eco_clkbuf_19060, 11.156 um away
    [INFO RSZ-0032] Inserted 96 hold buffers.
    legalising 121 new or resized cells around 28872 locked ones
    repaired, before routing: setup WNS at SS 8.8 ps, hold WNS at FF 5.1 ps, 3 pins over 300 ps
    wires cut on 242 nets, of 121 new or resized cells and of nets whose pins changed

After routing, the round's 242 nets routed clean (violations 1,241, 109, 88,
11, 11, then 0) in 75 minutes, almost all of it in the router's passes over
the whole top. The final report then read hold met at every corner (+23.7 ps
at SS, +13.4 ps at TT, +2.7 ps at FF), the clock pins at 49.7 ps at most at
SS, and setup at SS -2.9 ps on one readout path::

      34.8  820.9 v place8719/Y (BUFx6f_ASAP7_75t_L)
     124.2  945.1 v eco2_buf_10632/Y (BUFx4_ASAP7_75t_L)
                    -2.9   slack (VIOLATED)

The BUFx4 that took 11 slow sinks of one net sits halfway to their centre
and drives them all, which cost 11.7 ps on a path that had +8.8 ps. One slew
miss was also left, 326.4 ps at ``_22950_/Y``, an INVx1 whose only sink is a
tile's ``ex_act`` pin, which the round does not buffer.

Both are mended without new wires by the VT swap, which now runs a second
time after this round (``swap2``, on the round's own extraction), and which in
that run also gives a logic cell driving more than 310 ps its SLVT twin::

    extracted 5_5_eco2: setup WNS at SS -2.9 ps, hold WNS at FF 5.0 ps
    swap pass 1: 4 endpoints under 8 ps at SS, 45 cells to SLVT, 11 kept for hold; setup WNS at SS 8.6 ps, hold WNS at FF 5.0 ps
    slew 326.4 ps at _22950_/Y: INVx1_ASAP7_75t_L becomes INVx1_ASAP7_75t_SL
    slew 314.2 ps at _22951_/Y: INVx1_ASAP7_75t_L becomes INVx1_ASAP7_75t_SL

In a copy of that stage the inverter's output fell to 281.5 ps. The grouped
buffer is the weak point of the round: a next pass at the round would give a
many-sink net a buffer near the driver, or one for each cluster of sinks,
rather than one at their centre.

Two mistakes on the way cost a run each. The slew level was first set as an
exported variable of the ``swap2`` target, which GNU make passes to the
target's prerequisites, so the first swap also swapped four drivers, its
database changed, and the second round started again. That run was stopped
during routing, the Makefile now marks the variable ``private``, and the
first swap's previous database was put back from a byte-identical copy made
by running the same swap script on a copy of its input (``cmp``). The hash of
the second round's inputs was then computed again by make, and the round's
database, unchanged since it was made from exactly those inputs, was marked
newer than that hash so that make would not route it again.
