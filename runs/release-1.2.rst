release-1.2: shift mode times scan_en
=====================================

Release 1.2 is commit 2216a59. It leaves ``scan_en`` free in both levels'
shift SDCs and writes the views with it free, so that sign-off times the
enable into every SE and test-enable pin (runs/scan-enable-01.rst). The
RTL, testbench, floorplans, limits and every flow stage up to the views are
those of release 1.1.2, and so is the layout.

The build
---------

The machine was an Intel Xeon at 2.00 GHz (family 6, model 85, 15 cores,
47 GB). Beside the build ran a 4-thread build of release 1.1.2 (section
Thread count) and, for a few minutes, CI.

1. Commit 0748021 was cloned into a new folder, ``build/`` was linked to
   an empty folder, and ``make signoff THREADS=8 SIGNOFF_ARGS=--record``
   ran from 17:08:46 to 20:51:55. Every stage of both levels ran once, and
   the tile's sign-off passed. The top's views then failed their Liberty
   check at TT::

       output late   scan_out[0]    v       569.43    845.54  -276.11    870.06     2.63 FAIL scan_en
       liberty_check top TT FAIL: 1 of the Liberty's values differ by more than 2.0 ps

   With ``scan_en`` free, the worst path to an output was the path from
   the ``scan_en`` port through a ``scan_out`` gate, and the check had
   compared its arrival, input delay included, with the clock-to-output
   arc. Commit 2419b37 makes the check pass over paths from an input port
   to an output port.
2. The clone was brought to 2419b37 and ``make signoff THREADS=8
   SIGNOFF_ARGS=--record`` ran again in the same folder, from 20:58:47.
   No stage ran again (each stage's line appears once in both levels'
   ``logs/runtime.txt``, and no database changed), the views passed their
   Liberty checks at all three corners of both levels, the tile's sign-off
   passed and the own checks passed, 10 of 10. With nothing to build, the
   top's sign-off had started three minutes after the tile's and read the
   tile's folder while that run was rewriting it. It failed ``levels``
   ("no run of its own has judged this GDS") and counted no power for the
   tiles (41.05 mW), which ``make power-groups`` then caught::

       power_groups FAIL: the groups add up to 102.0988235277451 mW, sign-off says 41.05040887533203 mW

   Commit 2216a59 makes ``make signoff`` start the top's sign-off only once
   the tile's has ended.
3. The clone was brought to 2216a59 and the top's sign-off was run alone,
   by the command line that ``make signoff`` gives it, ``signoff run
   signoff/fmb_top.toml --out build/signoff/fmb_top -j 8 --record``, from
   21:38:34, followed by ``make power-groups``.

The release is therefore not one uninterrupted ``make signoff`` from an
empty folder. Every stage ran once, from the sources of 2216a59 (commits
2419b37 and 2216a59 change no input of any stage), and each level's last
sign-off ran on the final databases after its views.

Sign-off
--------

::

    SIGNOFF PASS fmb_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fmb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    checks: 10 passed, 0 failed

Both runs wrote their figures to runs/signoff.csv. The tile's figures are
release 1.1.2's but for two: sign-off counts 13,145 timed endpoints instead
of 10,496, since the 2,649 SE and test-enable pins are timed in mode
``shift``, and one exception instead of two, since the shift SDC holds no
case on ``scan_en``. The top's likewise: 20,540 timed endpoints
instead of 17,684 and two exceptions instead of three. Setup, hold, power,
area and wire length are release 1.1.2's to the last digit.

Figures against release 1.1.2
-----------------------------

=====================================  ==================  ==================
Figure                                 release 1.1.2       release 1.2
=====================================  ==================  ==================
top setup at SS / hold at FF           +10.8 / +9.9 ps     the same
top power at TT on the workload        102.10 mW           the same
top cell area / wire length            3,278.8 um2 /       the same
                                       526,936 um
tile setup at SS / hold at FF          +44.5 / +10.0 ps    the same
hold buffers, top / tile               863 / 285           the same
top registers' mean / spread at SS     431.3 / 41.7 ps     the same
tiles against the top's mean, SS       +11.0 to +17.8 ps   the same
timed endpoints, top / tile            17,684 / 10,496     20,540 / 13,145
exceptions, top / tile                 3 / 2               2 / 1
``scan_en`` paths in mode ``shift``    none                2,856 / 2,649
``scan_en`` setup at SS, top / tile    not timed           +1,108.9 / +3,070.1 ps
``scan_en`` hold at FF, top / tile     not timed           +29.2 / +27.4 ps
flat timing, shift SS / FF             +1,755.6 / +7.4 ps  +1,025.6 / +9.9 ps
own checks                             10 of 10            10 of 10
=====================================  ==================  ==================

The layout is release 1.1.2's. The tile's DEF, netlist and SPEF equal
those of the 4-thread build of 719d2ce, and the top's placed and tree
databases hold the same cells at the same places as that build's. The
build's layout pictures (``6_final.png`` of both levels and the top's
``4_1_clock.png``) are byte for byte release 1.1.2's committed ones
(runs/release-1.1.2_*.png), so no new pictures were committed.

Thread count
------------

A 4-thread build of release 1.1.2 (commit 719d2ce, ``make signoff
THREADS=4`` in a fresh clone, from 17:08:58) ran beside this one. Every
stage of both levels up to the views has the same inputs in both commits.
Compared with ``cmp`` against this 8-thread build, both levels' final DEF,
routed netlist, final reports at SS, TT and FF, SLVT share and LEF are
equal, and so are the final SPEFs but for their date line. The top's
``grt.log`` and the violation counts of its ``drt.log`` are the same line
for line. The top reached its views at 23:20 (its detailed routing took
9,155 s and its first ECO round 7,287 s at 4 threads, against 5,562 s and
3,536 s here). Its Liberty views differ by design, since 719d2ce writes
them with ``scan_en`` held, so they were not compared, and its sign-off had
not ended when this record was written.
