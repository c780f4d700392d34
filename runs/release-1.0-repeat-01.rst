release-1.0-repeat-01: release 1.0 rebuilt on a second machine
===============================================================

Release 1.0 was rebuilt from a fresh clone of commit 1588692, with an empty
build folder and ``make signoff THREADS=8``, on a second machine of the
build machine's kind. That machine has 15 cores and 47 GB, and an AMD EPYC
processor (family 25, model 1) with AVX2 and without AVX-512. The release
build itself ran on an Intel Xeon (family 6, model 85) with AVX-512. The
locked limits were beside the clone, so the ``lock`` item ran as well.

The tile repeated the release build exactly::

    SIGNOFF PASS fmb_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    setup_slack_ns=0.041431 hold_slack_ns=0.009189 power_mw=7.7053 synth_cells=26538 cell_area_um2=3539.8

The top repeated it up to the repair in its global-route stage, and then
stopped at that stage's gate. ``make signoff`` failed there, and nothing
after it ran. The tree stage printed the release build's lines (``target
503.3 ps at SS``, ``Inserted 1319 hold buffers``, ``setup WNS at SS 10.0 ps,
hold WNS at FF 8.5 ps``), and global routing printed ``worst slack max
-32.66`` and ``worst slack min -6.03``, as the release build did. Then, in
the stage's log::

    repair_timing -setup: iteration 0 WNS -32.659, 36 endpoints; final WNS 5.848, 0 endpoints (44 resized, 6 inserted, 3 pin swaps)
    repair_timing -hold: iteration 0 WNS -6.025, 27 endpoints; final WNS 0.074 (27 hold buffers)
    detailed_placement: max displacement 14.4 um, legalized HPWL +1%
    setup WNS at SS 5.7 ps, hold WNS at FF -17.0 ps
    Error: grt.tcl, 62 timing after global routing is too far from met for detailed routing

The repair lines are the release build's, line for line. The gate's reading
is not: the release build read -0.3 ps of setup and -3.1 ps of hold at this
point. The stage took 5 minutes there and 10.4 minutes in the release build.

=========================================  ===============  ===============
Top, global-route stage                    release 1.0      second machine
=========================================  ===============  ===============
worst slack after global routing (SS/FF)   -32.66 / -6.03   -32.66 / -6.03
hold repair                                27 buffers,      27 buffers,
                                           +0.074 ps        +0.074 ps
legalising                                 max 14.4 um      max 14.4 um
gate: setup at SS                          -0.3 ps          +5.7 ps
gate: hold at FF                           -3.1 ps          -17.0 ps
stage time                                 10.4 min         5 min
=========================================  ===============  ===============

The worst hold path of the second machine runs from ``packet_word[11]``
(clock 286.9 ps) through one INVx4 into ``wd_in[11]`` of
``weight_sram[0]`` (clock 349.9 ps, CRPR -22.9 ps, library hold 50.0 ps),
with -13.8 ps of slack. In the release build the same SRAM's clock pin read
318.5 ps at this point, and its worst write-data path ``packet_word[122]``
-1.2 ps.

So a result of release 1.0 depends on the machine or on the run. The stage
repairs hold on the parasitics that it reads before legalising and routing
the repaired cells again, and with no margin, so its gate is about 2 ps from
a stop on the machine that built the release. Release 1.0 stays as built,
and this result stays open until a release build closes it.
