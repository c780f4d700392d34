release-1.1.2: make signoff in a fresh clone
============================================

Release 1.1.2 is commit 719d2ce. It carries the top clock flow of that
commit, whose plan is in the specification (section Clocking) and whose
trials are in runs/top-clock-fit-01.rst, and the review rows H1 to H12 of
doc/design_review.rst. The commit was cloned into a new folder, ``build/``
was linked to an empty folder, and ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` ran once, without a break or a hand step, from
03:52:35 to 08:19:50 with exit status 0 (4 h 27 min of wall time; processor
time was not measured). The machine was the Intel Xeon of release 1.1.1
(2.00 GHz, family 6, model 85, 15 cores, 47 GB). Beside it ran the tree-stage
and routing trials of the record above and, until 05:15, a 4-thread build
of release 1.1.1 (section Thread count).

What changed against release 1.1.1
----------------------------------

Only the top's tree stage (``flow/top/clock.tcl`` and
``flow/clock_procs.tcl``). The RTL, testbench, SDCs, floorplans, limits and
the tile's flow are those of release 1.1.1.

- The clock wires are estimated with 0.145 fF/um instead of the trunk's
  0.128, the capacitance at which the estimate of release 1.1.1's tree
  gives its routed registers' mean (``make clock-fit``: 0.1447).
- The centre moves 6.4 um south, where the two splits' estimates agree;
  the band's split beside the southern one had made it 3.7 ps late.
- Eight SRAM wires of 65 to 164 um hang on a BUFx12 of their own beside
  their driver, so they load no register tree.

The tree stage's database and the global route's log are those of the trial
in runs/top-clock-fit-01.rst (``cmp`` on the tree database, the same lines
in ``grt.log`` and ``drt.log``), so its routed figures before the ECO round
are this build's too.

Sign-off
--------

::

    SIGNOFF PASS fmb_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fmb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    checks: 10 passed, 0 failed

The own checks are those of release 1.1.1 (floorplan, SLVT share, scan
ports and scan shift at both levels, the four-state check and flat timing).
Flat timing read +10.8 ps of setup at SS and +9.9 ps of hold at FF in mode
``func``, +1,755.6 ps and +7.4 ps in mode ``shift``. ``make views`` passed
its Liberty checks at SS, TT and FF at both levels. The run wrote its
figures to runs/signoff.csv. It was not run again without ``--record``.

Figures against release 1.1.1
-----------------------------

From sign-off's reports, ``make clock-report LEVEL=top`` (arrivals midway
between early and late) and ``make power-groups``. The tile's figures are
release 1.1.1's to the last digit, since its flow is unchanged.

=====================================  ==================  ==================
Figure                                 release 1.1.1       release 1.1.2
=====================================  ==================  ==================
top setup at SS / hold at FF           +15.4 / +9.7 ps     +10.8 / +9.9 ps
top power at TT on the workload        101.95 mW           102.10 mW
top cell area                          3,278.7 um2         3,278.8 um2
top wire length                        525,733 um          526,936 um
top IR drop, VDD                       0.466%              0.493%
top SLVT share                         0.46%               0.52%
top worst slew at SS                   296.1 ps            292.8 ps
top worst clock pin slew at TT         47.6 ps             47.7 ps
top port registers' skew at SS         23.5 ps             23.0 ps
top hold buffers                       887                 863
top registers' mean at SS, tree        422.4 ps            432.5 ps
top registers' mean, routed, SS / FF   441.0 / 297.4 ps    431.3 / 292.4 ps
top registers' spread, SS / FF         56.0 / 37.1 ps      41.7 / 26.6 ps
tiles' registers against that mean,    +2.1 to +11.2 /     +11.0 to +17.8 /
SS / FF                                -23.9 to -15.5 ps   -18.7 to -12.6 ps
SRAM clock pins against the mean, SS   -24.1 to +28.7 ps   -22.7 to +15.7 ps
top clock network power (report, SS)   2.57 mW             2.74 mW
throughput, coverage, mutants, DRC     as 1.1              the same
=====================================  ==================  ==================

The power rose by 0.15 mW, 0.11 mW of it in the designed branches and
stages (36 cells against 29, with the eight feed buffers driving their long
wires). Setup at SS fell from +15.4 to +10.8 ps and stays met.

Hold buffers by class
---------------------

=============================  =====================  =====================
Class at the top               1.1.1: count,          1.1.2: count,
                               mean difference at FF  mean difference at FF
=============================  =====================  =====================
ports                          547, 0.2 ps            569, 0.4 ps
top register pairs             125, 14.6 ps           90, 15.6 ps
SRAM paths                     124, 15.4 ps           112, 8.9 ps
scan shift hops                120, 3.0 ps            107, 2.6 ps
tiles' ports                   0                      0
all, each once                 887                    863
=============================  =====================  =====================

The two classes that come from clock imbalance shrink but remain: the
capture registers of the top's register pairs that take buffers come 15.6
ps after their launch registers on average at FF, and the SRAM paths' SRAM
clock pins 8.9 ps after their registers.

Tree stage, routing and repairs
-------------------------------

The tree stage aimed the registers at 437.8 ps and reached 432.5 ps at SS.
The gates' pass settled in its second pass. Routed and signed off, the mean
is 431.3 ps, 1.2 ps before the estimate. Global route ended in one pass at
+3.2 / +2.6 ps with no driver over 224 ps, and detailed routing at 0
violations. Extracted after routing: +8.5 / -3.7 ps, no slew or
capacitance miss, no clock pin over 58 ps at SS. The first ECO round added
78 hold buffers and predicted +8.5 / +10.0 ps; extracted it read +7.7 /
+9.9 ps. The first swap moved 18 cells to SLVT (+10.8 ps). The second ECO
round, the hold round and the second swap found nothing to change.

The top's spread of 41.7 ps (407.9 to 449.7 ps at SS) misses the 40 ps aim.
As in the trial, the earliest registers are register group band's, which
the tree stage left 14.7 ps before the mean, inside half a stage, and the
latest sit on one leaf of register group 0.

Stage times
-----------

The top took 10.2 min for its tree stage, 6.9 min for global route, 87.4
min for detailed route and 64.8 min for the first ECO round (72.4 and 66.5
min in release 1.1.1); the detailed route shared the machine with the
trials. The tile took 33 min with its views, the top's flow and views until
07:40, and sign-off, the clock report and the own checks the rest.

Thread count
------------

No 4-thread build of release 1.1.2 was made. The 4-thread build of release
1.1.1 was resumed from its saved stages (its tile stages up to global route
had given databases identical to the 8-thread build's under ``cmp``) and
was stopped in the top's detailed routing at 05:15, to give its cores to
the trials. The change adds no step that depends on the thread count, but
no run shows that.

Pictures
--------

runs/release-1.1.2_top_routed.png, runs/release-1.1.2_tile_routed.png and
runs/release-1.1.2_top_clock.png, drawn by the flow's image scripts.

Against the aims of release 1.1
-------------------------------

=====================================  =====================  =====================  =======
Aim                                    Target                 Release 1.1.2          Met
=====================================  =====================  =====================  =======
top power at TT on the workload        at most 122.6 mW       102.10 mW              yes
cell area, tile / top                  at most 3,536.2 /      3,457.7 / 3,278.8 um2  yes
                                       3,661.3 um2
hold buffers, top / tile               at most 1,749 /        863 / 285              yes
                                       fewer than 1,529
no hold class from clock imbalance     none                   top register pairs     no
                                                              (90), SRAM paths (112)
tiles against the top's mean           within 20 ps at SS     +11.0 to +17.8 (SS),   yes
                                       and FF                 -18.7 to -12.6 (FF)
top's registers' spread, SS            at most 40 ps          41.7 ps                no
tile's spread / mean, SS               at most 25 / 144.4 ps  25.6 / 140.8 ps        no (spread)
trunk on its rule, routed ahead        yes                    as in 1.1.1            yes
routed mean against the estimate       within 15 ps           -1.2 ps                yes
northern SRAMs from a branch           no stages in series    feeds of their own,    yes
                                                              no stage
after routing                          one ECO round, one     one round, one swap,   yes
                                       swap, no slew miss     no slew miss
register clock pins over 58 ps, SS     none                   none                   yes
SIGNOFF PASS, own checks               both levels, 10 of 10  both, 10 of 10         yes
repeat at 8 and 4 threads              the same outputs       not run at 4 threads   no
=====================================  =====================  =====================  =======
