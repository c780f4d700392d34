Shift mode: scan_en timed into every SE and test-enable pin
===========================================================

The interface gives every port 4 ns outside the engine in mode ``shift``,
``scan_en`` included. Up to release 1.1.2 the shift SDCs of both levels
held ``scan_en`` at 1 by case analysis, and the functional SDCs at 0, so no
signed-off mode had a path from ``scan_en`` to the SE pins of the 23,335
scan flops or to the test enables of the clock gates. The flow's
``relax_scan_enable`` named a shift budget that no SDC set, and the flat
check moved the constant from the port onto the SE pins, so it did not time
the enable either. Nothing measured how long the enable tree takes.

Commit 0748021 leaves ``scan_en`` free in both shift SDCs, so its paths get
the shift port budget (4 ns outside at the top, 6 ns to the top in the
tile), writes the views with ``scan_en`` free so that they carry its setup
and hold arcs into each level, and makes the flat check report the enable's
worst path and fail unless every SE pin has one. The flow's repair stages
already left ``scan_en`` free with its hold timed, against the same 0 ps of
hold outside that the functional SDCs give it, so the change needs no new
repair.

Before: release 1.1.2 (SDC with the constant)
---------------------------------------------

Release 1.1.2's SDCs were read by sign-off's timing check on release 1.1.2's
layout: the tile from the 4-thread build of commit 719d2ce, whose DEF,
netlist and SPEF equal those of this release's tile, and the top from this
release's build (its layout is release 1.1.2's, below) with commit 719d2ce
checked out (``signoff run signoff/fmb_top.toml --only timing``). Counted in
sign-off's own table of endpoint slacks (``timing/shift/CORNER/sta.tsv``)::

    sdc   set_case_analysis   1   ports:scan_en

=====  ======  ===================  =====================
Level  Corner  timed endpoints      from ``scan_en``
=====  ======  ===================  =====================
tile   SS      5,214 each side      0
tile   TT      5,214                0
tile   FF      5,214                0
top    SS      8,709                0
top    TT      8,709                0
top    FF      8,709                0
=====  ======  ===================  =====================

No setup or hold path started at ``scan_en`` at any corner, and its SE
and test-enable pins were no endpoints at all.

After: release 1.2
------------------

Release 1.2's build, sign-off's table as above. At the top the 2,856
endpoints are the SE pins of its 2,815 scan flops and 33 clock gates and the
``scan_en`` pins of the eight tiles, which the tile's views now carry. In
the tile they are its 2,565 scan flops and 84 clock gates. The 18 paths
through the top's ``scan_out`` gates are timed as well.

=====  ======  =========  ================  ===================================  ==============  =====================
Level  Corner  endpoints  from ``scan_en``  worst setup                          worst hold      hold at
=====  ======  =========  ================  ===================================  ==============  =====================
tile   SS      7,863      2,649             +3,070.1 ps (accumulator[16] SE)     +61.5 ps        ``dr_weight_q[59]``
tile   TT      7,863      2,649             +3,269.6 ps                          +40.3 ps        ``dr_weight_q[59]``
tile   FF      7,863      2,649             +3,376.8 ps                          +27.4 ps        ``dr_weight_q[59]``
top    SS      11,565     2,856             +1,108.9 ps (``u_tile3/scan_en``)    +76.3 ps        ``stat_busy``
top    TT      11,565     2,856             +2,291.7 ps                          +45.7 ps        ``stat_busy``
top    FF      11,565     2,856             +2,880.5 ps                          +29.2 ps        ``stat_busy``
=====  ======  =========  ================  ===================================  ==============  =====================

The worst setup path in the tile is the worst of its shift mode at every
corner. It starts at the 6 ns budget, and the enable tree, which repair
built for slew only (a string of BUFx24 through the PE rows), takes 0.82 ns
to ``expansion[10].pe.accumulator[16]``::

    6.0000    6.1547 v input external delay
    ...       6.9753 v expansion[10].pe.accumulator[16]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
                     10.0454   data required time
                      3.0701   slack (MET)

At the top the tree is a string of BUFx5 along the tiles, each driving
about 50 loads, and it takes 4.0 ns from the pin to ``u_tile3``. Both are
well inside the budget, so nothing was repaired for this release. The
release's layout is release 1.1.2's: the top's placed and tree databases
hold the same cells at the same places as the 4-thread build of release
1.1.2, and sign-off's setup, hold, area and wire length equal release
1.1.2's recorded figures.

Flat check
----------

``scripts/flat_timing.sh`` times both netlists flat. With release 1.2's
SDCs it passes in mode ``shift`` with every one of the 24,040 SE pins timed
from ``scan_en``:

=======  ======  ====================  ===================================================
Mode     Corner  worst slack           ``scan_en``'s worst
=======  ======  ====================  ===================================================
shift    SS      +1,025.6 ps setup     +1,025.6 ps at ``u_tile3/expansion[10].pe.accumulator[16]/SE``
shift    FF      +9.9 ps hold          +28.2 ps at ``stat_busy/SE``
=======  ======  ====================  ===================================================

The same script, run from a checkout of release 1.1.2 so that it read
that release's top shift SDC, failed as it must::

    flat_timing shift SS FAIL: setup worst slack 5479.6 ps, total 0.0 ps, only 0 of 24040 SE pins have a setup path from scan_en
    flat_timing shift FF FAIL: hold worst slack 10.2 ps, total 0.0 ps, only 0 of 24040 SE pins have a hold path from scan_en

In release 1.1.2 the flat check held the SE pins of the flops at 1 and those
of the gates at 0 and read +1,755.6 ps and +7.4 ps in mode ``shift``. Those
runs are not repeated here. With the enable free, the worst shift hold
path is the functional one of mode ``func`` (+9.9 ps).

What was not run
----------------

- The top's ``scan_en`` budget holds with about 1.1 ns to spare at SS,
  because its tree is a string of buffers. Nothing fails, and no faster
  tree was built.
- The Liberty check compares the views' clock arcs, not the new
  combinational arcs from ``scan_en`` to ``scan_out``.
- A tester pattern that changes ``scan_en`` was not simulated. The
  scan-shift simulation holds ``scan_en`` high throughout.
