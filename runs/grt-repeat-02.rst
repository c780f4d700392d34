grt-repeat-02: the cause of the moved global-route gate
=======================================================

Release 1.0 stopped at the top's global-route gate when it was rebuilt on an
AMD machine (runs/release-1.0-repeat-01.rst), and the stage repeated exactly
on the Intel machine that built the release (runs/grt-repeat-01.rst). This
record repeats the stage on an AMD machine and finds the first step whose
result differs.

Every run here was on one machine: AMD EPYC, family 25, model 1, 15 cores,
47 GB, AVX2 without AVX-512 (``/proc/cpuinfo``). All ran while the release
1.0.1 build (``make signoff THREADS=8``, runs/release-1.0.1.rst) was running
beside them, so the cores were loaded as ``make signoff`` loads them (load
average 8 to 13).

Release 1.0 rebuilt to global route
-----------------------------------

A fresh clone of commit 1588692 with an empty build folder ran ``make
LEVEL=tile THREADS=8 final views`` and then ``make LEVEL=top THREADS=8 cts``.
The tree stage printed the release build's lines (``target 503.3 ps at SS``,
``Inserted 1319 hold buffers``, ``setup WNS at SS 10.0 ps, hold WNS at FF
8.5 ps``), and its last step, ``optimize_mirroring``, printed ``Mirrored
13585 instances``. ``make LEVEL=top THREADS=8 grt`` then stopped where the
earlier AMD build had stopped, in 292 s::

    setup WNS at SS 5.7 ps, hold WNS at FF -17.0 ps
    Error: grt.tcl, 62 timing after global routing is too far from met for detailed routing

A copy of that stage's script wrote the database as DEF and the route guides
after the first global route, after the repair, after the legalising and
after the incremental reroute, and printed the gate's figures at each. It
ran from that tree database (A, B) and from a second run of the tree stage
from the same placed database (C):

=====  ========================  =======  =================  ==================  ==========  =================
Run    Tree database             Threads  After global       After repair        Legalising  Gate (SS / FF)
                                          route (SS / FF)    (SS / FF)           moved
=====  ========================  =======  =================  ==================  ==========  =================
A      first, 13,585 mirrored    8        -32.7 / -6.0 ps    +5.8 / +0.1 ps      111         +5.7 / -17.0 ps
B      first, 13,585 mirrored    4        -32.7 / -6.0 ps    +5.8 / +0.1 ps      111         +5.7 / -17.0 ps
C      second, 13,583 mirrored   8        -32.7 / -6.0 ps    +5.8 / +0.1 ps      112         -0.3 / -3.1 ps
=====  ========================  =======  =================  ==================  ==========  =================

A and B gave the same DEF after every step (``diff``, the date line aside)
and the same route guides (``cmp``), at 8 and at 4 threads. The stage does
not depend on the thread count here, as it did not on the Intel machine.

C gave the release build's figures exactly: -0.3 ps and -3.1 ps at the gate,
and in its legalising 112 cells moved and 13,553 turned back to their row's
orientation (6,846 FN to N, 6,697 S to FS), the counts that
runs/grt-repeat-01.rst read on the release build's own database. In A, 111
moved and 13,555 turned back (6,848 FN to N). C's worst hold path is the
release build's, from ``packet_word[122]`` into ``weight_sram[0]``.

The first step that differs
---------------------------

The two tree databases differ in two lines of their DEF: the orientation of
two hold buffers on the bottom row, ``hold12334`` and ``hold12709`` (FN in
the first run, N in the second), which the tree stage's last step,
``optimize_mirroring``, mirrored in one run and not in the other. Both runs
read the same placed database on the same machine, and all the tree stage's
other lines and cells are the same. So the first step whose result differs is
the mirroring at the end of release 1.0's tree stage, and it differs from run
to run, not from one processor to the other. The first AMD build and this
session's first run both mirrored 13,585 cells; the Intel builds mirrored
13,583 or 13,584 (runs/grt-repeat-01.rst). Two runs per machine are too few
to tell whether a machine leans one way.

The global-route stage of release 1.0 then magnifies the two orientations:

=====================================  ===================================
Step, A against C                      What differs
=====================================  ===================================
tree database                          2 cells' orientation
first global route                     278 of 29,971 nets' guides
                                       (605,163 against 605,159 um)
repair                                 15 DEF lines, the same printed
                                       figures
legalising                             14 DEF lines: one cell more or less
                                       moved
incremental reroute                    4,146 nets' guides, 256 of them
                                       clock nets
gate                                   +5.7 / -17.0 against -0.3 / -3.1 ps
=====================================  ===================================

The legalising turns every mirrored cell back, so the reroute reroutes the
nets of about 13,600 cells, most of the top, and the clock arrivals of the
SRAMs in the write-data paths move by up to 31 ps (runs/grt-repeat-01.rst).

Why the mirroring varies
------------------------

The installed build's help gives ``optimize_mirroring`` no options, and the
copy of the detailed placement module's manual page that was read says
nothing of the step, of threads or of repeatability. The step's source was
read in the OpenROAD repository, in an older version than
the installed build (26Q2), whose own source was not read. There the step
mirrors a cell whenever mirroring does not lengthen its nets (a change of 0
counts), orders the nets by wire length with an unstable sort, and keeps the
nets' boxes in a map keyed by the nets' memory addresses. A cell whose two
orientations give the same wire length, like a hold buffer alone on the
bottom row, is therefore mirrored or not according to the order in which the
step reaches it and its nets, and that order follows where the session's
objects lie in memory. After the tree stage has built the clock tree and
repaired hold in the same session, that layout is not the same in every run.
From a freshly read database, whose objects are laid out in the order they
are read, the step gave the same cells five times at 1 and at 8 threads on
the Intel machine (runs/grt-repeat-01.rst). This explanation rests on the
source read and on the runs above; it was not confirmed in the installed
build with a debugger or a changed build of OpenROAD.

The same cause explains the earlier finding that release 1.0 gives another
tile at 4 threads than at 8 (runs/flow-repeat-02.rst). Its tile stages end
the tree stage with the same mirroring and legalise every cell in the
global-route stage. That build was not compared step by step, so this is the
likely reading, not a proven one.

The current flow
----------------

Since runs/grt-repeat-01.rst, the global-route stage mirrors at its start, on
the freshly read tree database, and legalises only the cells that its repair
added or resized, with every other cell locked in its place and
orientation. The same checks on it, from commit 50c8072 (the release 1.0.1
commit):

=============================================  =======  ===========================================
Run                                            Threads  Result
=============================================  =======  ===========================================
tree stage again, from the 1.0.1 build's       8        ``4_1_cts.odb`` identical (``cmp``) to the
placed database                                         1.0.1 build's, in 164 s
global route again, from the 1.0.1 build's     8        DEF identical to the 1.0.1 build's
tree database                                           ``5_1_grt.odb``, gate +0.3 / +0.1 ps, 216 s
global route again, from the 1.0.1 build's     4        DEF identical to the 1.0.1 build's
tree database                                           ``5_1_grt.odb``, gate +0.3 / +0.1 ps, 269 s
global route from release 1.0's first tree     8        gate +5.5 / +0.5 ps after two passes
database (13,585 mirrored)
global route from release 1.0's second tree    8        gate +5.5 / +0.5 ps after two passes; DEF
database (13,583 mirrored)                              identical to the run above
=============================================  =======  ===========================================

The last two rows ran the current stage on release 1.0's tree databases (with
release 1.0's tile views). The stage's own mirroring, on a freshly read
database, gave both the same orientations, so the two databases that had
led release 1.0 to -17.0 and to -3.1 ps of hold now lead to the same routed
database. Their first pass read -14.6 ps of setup after rerouting and the
second pass repaired it, as the passes are meant to.

The current flow at 4 threads (``make LEVEL=tile THREADS=4 final views``
and then ``make LEVEL=top THREADS=4 final views`` in a fresh clone of
50c8072) gave the release 1.0.1 build's outputs at both levels: every
database to ``4_1_cts.odb`` byte for byte, the DEF of every later stage's
database, the final netlists, reports, LEF and Liberty at SS, TT and FF, and
the SPEF but for its date line. The GDS files differ only in their time
stamps (504 bytes at the tile, 840 at the top). The top's flow took 2 h
44 min at 4 threads, against 1 h 42 min at 8 in the release build.

No step was made to run at one thread, since no step here depended on the
thread count; the fix costs no time. The current global-route stage took
216 s at 8 threads from the release 1.0.1 tree database, against 292 s for
release 1.0's stage from its own.

Not run
-------

- The Intel machine was not available, so nothing here ran on it.
- The installed OpenROAD's own source of ``optimize_mirroring`` was not read.
