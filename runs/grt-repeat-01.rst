grt-repeat-01: why the top's global-route gate moved on a second machine
=========================================================================

A clean build of release 1.0 on a second machine stopped at the gate of the
top's global-route stage (runs/release-1.0-repeat-01.rst). We repeated that
stage here from the release build's own tree-stage database
(``build/top/4_1_cts.odb`` of release-1.0), with a copy of ``flow/grt.tcl``
that saves the database and the route guides after each step, so that the
first step whose result differs can be found.

Repeats on the build machine
----------------------------

Every run here was on the machine that built release 1.0, an Intel Xeon
(family 6, model 85, 15 cores, AVX-512). The loaded run had the tile's
sign-off (``signoff run signoff/fmb_tile.toml -j 8``) and a tree-stage run at
4 threads beside it, as ``make signoff`` runs the tile's sign-off beside the
top's flow (load average 17 to 27).

==================  =======  ========  ===========  =============  ===========  ==============  ==========
Run                 Threads  Load      Pin access   Global route   Reroute      Gate (SS / FF)  Stage time
==================  =======  ========  ===========  =============  ===========  ==============  ==========
release 1.0         8        sign-off  2.4 min      3.1 min        not timed    -0.3 / -3.1 ps  10.4 min
repeat A            8        idle      2.9 min      3.0 min        2.0 min      -0.3 / -3.1 ps  9.9 min
repeat B            4        idle      5.0 min      2.9 min        3.7 min      -0.3 / -3.1 ps  14.0 min
repeat C            8        loaded    3.5 min      4.9 min        5.8 min      -0.3 / -3.1 ps  18.1 min
second machine      8        sign-off  not known    not known      not known    +5.7 / -17.0    5 min
==================  =======  ========  ===========  =============  ===========  ==============  ==========

The three repeats printed the release build's lines throughout. After each
step their databases were written as DEF and compared with ``diff`` (the date
line aside), and their route guides with ``cmp``: the global route, the
repaired netlist, the legalised placement and the rerouted guides are the
same in all three and in the release build's ``5_1_grt.odb``. The ``.odb``
files themselves differ in 74 to 790 bytes from the setup repair on, in
fields that the DEF does not carry. On this machine the stage repeats at 4
and 8 threads, idle or loaded.

What the legalising step does
-----------------------------

The step after the repair is ``detailed_placement`` inside an incremental
global-route session. Comparing the DEF before and after it:

=========================================  ======
Cells                                      Count
=========================================  ======
moved                                      112
turned back to their row's orientation     13,553
unchanged                                  18,783
=========================================  ======

The tree stage ends with ``optimize_mirroring``, which had mirrored 13,583
cells. A plain ``detailed_placement`` gives every cell its row's orientation
again (FN to N 6,846 times, S to FS 6,697 times), so the pins of 13,665 cells
moved and the incremental router rerouted their nets, most of the top. That
reroute is the stage's slowest threaded step after pin access (2.0 minutes
at 8 threads, 3.7 at 4). The gate then reads a global route that the repair
never saw. Here it moved setup from +5.8 to -0.3 ps and hold from +0.1 to
-3.1 ps. On the second machine the same repair lines led to +5.7 and -17.0 ps,
and its worst hold path shows why. Both clock arrivals on it are later than
here, by 14.8 ps at the launching register (286.9 against 272.1 ps) and by
31.4 ps at the SRAM (349.9 against 318.5 ps), so the clock nets came out of
that reroute differently there.

Which difference between the two processors or their schedules made the
reroute differ was not found. It could not be reproduced here, because no
machine with another processor was available to this work. The OpenROAD
documentation of ``global_route`` (the global routing module's README and the
command help of the installed build) says nothing of threads or of
repeatability, and ``-critical_nets_percentage`` is left at its default of 0,
so the router is not timing-driven here.

The tree stage's mirroring is not repeatable either. ``optimize_mirroring``
mirrored 13,583 or 13,584 cells in three builds from the same placed
database, and the three sets differ in one or two hold buffers on the bottom
row (``hold12334``, ``hold12638``, ``hold14115``), where either orientation
gives the same wire length. From a freshly read database it gave the same
cells five times, at 1 and at 8 threads. So far the global-route stage undid
the mirroring, and no later stage saw the difference.

Fix
---

- The global-route stage legalises only the cells that its repair added or
  resized. Every other cell is locked, keeps its place and orientation, and
  its nets keep their routes, as the ECO rounds already did.
- The repair then runs in passes. After each pass's legalising and
  rerouting, the gate's own figures are read, and another pass repairs what
  moved, up to three passes. The last repair is therefore judged on the
  database that the gate reads.
- ``optimize_mirroring`` moves from the end of the tree stage to the start of
  the global-route stage, the first step of a freshly read database, where it
  repeated.

From the release build's tree database, the new stage gave:

=======================================  ====================  =====================
Top, global-route stage                  release 1.0           new stage (one pass)
=======================================  ====================  =====================
before legalising (SS / FF)              +5.8 / +0.1 ps        +5.8 / +0.1 ps
cells legalised                          all, 13,665 changed   93, around 28,506
                                                               locked ones
gate (SS / FF)                           -0.3 / -3.1 ps        +5.4 / +0.1 ps
=======================================  ====================  =====================

The new stage took 15 minutes at 8 threads under a load average of 26, most
of it pin access and the first global route, as before. No step was made to
run at one thread, since no step here depended on the thread count.

Without ``optimize_mirroring`` the tree stage repeated byte for byte in two
runs from the release build's placed database (4 threads each, side by side,
load average 12 to 18, 11.5 minutes each). Its closing figures, read on the
placement estimate, are +11.4 ps of setup at SS and +8.9 ps of hold at FF,
against +10.0 and +8.5 ps with the mirroring.

Later repairs
-------------

Each later repair was read the same way in the release build's logs: the
figure that the repair reached, against the figure that the next stage read
on the extracted parasitics of the routed result.

=====================  ========================  ========================  ==========================================
Top, release 1.0       after the repair          next extraction           what follows
=====================  ========================  ========================  ==========================================
first ECO round        +8.3 / +10.0 ps           -4.9 / -21.1 ps           the second round repairs on that routing
second ECO round       +8.8 / +5.1 ps            -2.9 / +5.0 ps            only the last swap, for setup
last swap              +8.6 / +5.0 ps            sign-off +8.6 / +5.0 ps   nothing
=====================  ========================  ========================  ==========================================

The first round's new clock buffers are timed without their input wires, so
its hold figure moves by 31 ps, and the second round mends that on the
routed wires. After the second round nothing added a cell. Its hold margin of
5 ps held with 0.1 ps to spare here, but a hold miss from its own routing
would have reached sign-off. The last swap's slew pass also swapped cells
without the hold guard of its setup passes.

- A hold round now follows the second round, on its routed and extracted
  database. It repairs hold only where it misses, and otherwise keeps the
  database as it is.
- The last swap's slew pass keeps a cell whose hold slack is under the
  guard (15 ps), as the setup passes do, and says so.

Not run
-------

The second machine was not available, so the new stages were not run there.
A clean build of the new flow on both levels was not run in this record.
