liberty-check-02: the clock tree paths of a level with hardened blocks
=====================================================================

Build 01 of release 1.1 (runs/release-1.1-build-01.rst) stopped in
``make views``, where ``scripts/liberty_check.tcl`` failed the top's TT
view: its ``min_clock_tree_path`` of 308.72 ps against the earliest clock
sink of the routed top, 227.41 ps at ``u_tile3/clk``.

Cause
-----

``write_timing_model`` takes a level's clock tree paths from OpenSTA's clock
latency search (``ClkLatency::findClkDelays``, read in OpenSTA's source). For
each register clock pin, a hardened block's clock pin among them, it adds
the block's own clock tree path from the block's Liberty to the pin's
arrival, picks the pin with the least whole latency (the most, for
``max_clock_tree_path``) and writes that pin's arrival. The check compared
the Liberty with the earliest arrival alone. At TT a tile's clock pin has
the earliest arrival, but with the tile's own 83.65 ps its latency is
311.06 ps, later than the earliest top register, ``u_feeder.weight[4]``, at
308.72 ps. At SS the tile's pin stayed the earliest with its 111.61 ps
(387.06 ps), and in release 1.0.1 the tiles' pins were earliest at every
corner, which is why the two definitions had agreed until this build. The
Liberty was right; the check's reference was not.

Change
------

The check now reads the clock tree paths of every macro Liberty that has
them (the tile's, at the session's corner; the SRAMs' views have none),
fails on a Liberty with one of the two paths missing or a time unit other
than 1 ps, adds them to the arrivals at the blocks' clock pins, picks the
sink of least and of most latency, and compares its arrival with the
Liberty. The report names the sink and its latency.

Run on build 01's folder
------------------------

``make views LEVEL=top THREADS=4`` in the clone of build 01, with the new
check copied in; the abstract session found its inputs unchanged and did not
run again. All three views pass::

    SS clock earliest  275.45  275.45  0.00  ok  u_tile3/clk, latency 387.06
    SS clock latest    475.66  475.66  0.00  ok  weight_sram[2].u_sram.u_macro/clk, latency 475.66
    TT clock earliest  308.72  308.72  0.00  ok  u_feeder.weight[4]$_DFF_P_/CLK, latency 308.72
    TT clock latest    374.04  374.04 -0.00  ok  weight_sram[2].u_sram.u_macro/clk, latency 374.04
    FF clock earliest  263.73  263.73  0.00  ok  u_feeder.weight[4]$_DFF_P_/CLK, latency 263.73
    FF clock latest    316.04  316.04  0.00  ok  dr_weight[23]$_DFF_P_/CLK, latency 316.04
    liberty_check top SS PASS / TT PASS / FF PASS

The port rows are unchanged (input setup and hold, output late, within
0.7 ps). The tile's check has no macro below it and reads as before.

The project's own checks (``make checks``, THREADS=4) then ran on the same
folder: floorplan, SLVT share and scan ports at both levels, the tile's
scan shift, the four-state reset simulation and flat timing passed (flat
hold at FF +5.9 ps in func, +2.2 ps in shift). The top's scan shift
simulation was still running when this record was written.

Checks seen to fail
-------------------

==================================================================  ============================================================
Bad input                                                           Result
==================================================================  ============================================================
the tile's TT Liberty without its ``max_clock_tree_path`` group     ``FAIL: fmb_tile/clk has a clock tree path without max_clock_tree_path``
the tile's TT Liberty with ``time_unit : "1ns"``                    ``FAIL: ...fmb_tile_TT.lib: its time unit is not 1ps``
the top's TT Liberty with the tile pin's arrival, 227.41 ps, as     ``clock earliest ... 227.41 308.72 -81.31 ... FAIL``, then
its ``min_clock_tree_path``                                         ``FAIL: 1 of the Liberty's values differ by more than 2.0 ps``
==================================================================  ============================================================
