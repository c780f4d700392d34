release-1.0.1: make signoff in a fresh clone
============================================

We cloned commit 50c8072 into a new folder beside the locked limits, linked
``build/`` to an empty folder and ran ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` once, without a break or a hand step. It started at
16:43:20 and ended at 19:09:50 with exit status 0, in 2 h 26 min of wall
time. The machine was an AMD EPYC, family 25, model 1, with 15 cores, 47 GB
and AVX2 without AVX-512 (``/proc/cpuinfo``). Release 1.0 was built on an
Intel Xeon, family 6, model 85.

Nothing else changed the clone or its build while it ran. Other runs shared
the machine: release 1.0 rebuilt to the top's global route at 8 threads, the
probes of runs/grt-repeat-02.rst at 4 and 8 threads, and the current flow at
4 threads. The load average stayed between 8 and 20, so the stage times
below are those of a loaded machine.

Sign-off
--------

Both levels passed, with the ``lock`` item compared against the locked
limits::

    SIGNOFF PASS fmb_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fmb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable in a run with ``--record``, which wrote its
figures to runs/signoff.csv instead of comparing them. The own checks::

    floorplan_tile       PASS             FLOORPLAN CHECK PASS
    floorplan_top        PASS             FLOORPLAN CHECK PASS
    vt_share_tile        PASS             vt_slvt_limit_pct 32.0
    vt_share_top         PASS             vt_slvt_limit_pct 32.0
    scan_ports_tile      PASS             scan ports: PASS
    scan_ports_top       PASS             scan ports: PASS
    scan_shift_tile      PASS             scan shift PASS: 2 chains, 2565 scan flops, 2064 cycles
    scan_shift_top       PASS             scan shift PASS: 18 chains, 23335 scan flops, 2064 cycles
    xcheck_final         PASS             XCHECK PASS (build/top/6_final.v)
    flat_timing          PASS             flat_timing shift FF PASS: hold worst slack 7.1 ps, total 0.0 ps (build/checks/flat/flat_shift_FF.txt)
    checks: 10 passed, 0 failed

``make views`` at both levels passed its Liberty checks at SS, TT and FF
(``the Liberty's values are within 2.0 ps``) and the pin order of each LEF
(``pin order PASS: fmb_top, 431 signal pins in order``).

Figures against release 1.0
---------------------------

=====================================  ======================  ======================
Figure                                 release 1.0             release 1.0.1
=====================================  ======================  ======================
tile cells at synthesis                26,538                  26,538
tile setup at SS / hold at FF          +41.4 / +9.2 ps         +44.1 / +8.3 ps
tile power at TT                       7.705 mW                7.697 mW
tile wire length                       89,161 um               87,172 um
tile cell area                         3,539.9 um2             3,536.2 um2
tile IR drop VDD / VSS                 0.39% / not noted       0.390% / 0.340%
tile SLVT share                        0.24%                   0.24%
tile clock slew at TT                  not noted               39.2 ps
tile coverage, lines / branches        pass                    100% / 96.9%
tile mutants, all / control            pass                    29 of 30 / 16 of 20
top cells at synthesis                 21,603                  21,603
top setup at SS / hold at FF           +8.6 / +5.0 ps          +9.2 / +7.1 ps
top power at TT                        129.31 mW               129.09 mW
top wire length                        548,125 um              548,371 um
top cell area                          3,643.1 um2             3,661.3 um2
top IR drop VDD / VSS                  0.671% / 0.694%         0.670% / 0.693%
top SLVT share                         1.25%                   0.73%
top worst slew at SS                   306.4 ps                301.6 ps
top worst clock pin slew at TT         42.4 ps                 51.3 ps
top port registers' skew at SS         20.6 ps                 26.0 ps
top registers' mean at SS, routed      497.5 ps                534.7 ps
top registers' spread at SS            70.4 ps                 83.0 ps
tiles' registers against that mean     -9.1 to +9.6 ps (SS)    -17.6 to +10.5 ps (SS)
                                       -33.8 to -21.2 (FF)     -42.8 to -20.7 (FF)
hold buffers at the top                3,423                   3,498
clock power at SS                      3.02 mW                 2.81 mW
flat timing, func SS / FF              +8.6 / +5.0 ps          +9.2 / +7.1 ps
flat timing, shift SS / FF             +1,798.7 / +5.0 ps      +1,796.1 / +7.1 ps
top coverage, lines / branches         100% / 99.65%           100% / 99.65%
top mutants, all / control             pass                    30 of 30 / 20 of 20
throughput on the workload             97.18%                  97.18%
DRC (258 rules), LVS                   clean                   clean
=====================================  ======================  ======================

The die areas (6,184.8 and 79,573 um2), cell counts, bench cycles and
endpoint counts are unchanged. The tile's wires are 2.2% shorter because the
global-route stage now keeps the mirrored cells in their orientation. The
top's registers come 37 ps later after routing than in release 1.0, although
the tree stage estimated the same mean (468.8 ps against 469.5 ps at SS on
placement parasitics). The tiles still lie within 20 ps of the mean at SS,
and the port registers within 26.0 ps (limit 44.45 ps). The delay lies in
the routes of the top's clock trunk (below).

Routed clock
------------

The top's clock was traced stage by stage at SS on the tree database, with
its M5 wire estimate, and on the routed and extracted database. The
registers' mean late arrival grew by 69.2 ps. Of that, 61.9 ps lies in the
wires of the designed trunk, 16.1 ps in its buffers, which see slower input
slews, and -8.9 ps in the port's drive. The group roots, the trees below
them and the leaf nets moved by about 2 ps each.

======================  =============  ==========  ==========================
Trunk net               Length (um),   Resistance  Routed layers (um)
                        box / routed
======================  =============  ==========  ==========================
``clock_trunk_1_clk``   80 / 116       3.36 kOhm   M3 26, M4 37, M5 54
``clock_trunk_2_clk``   80 / 114       2.22 kOhm   M5 80, M6 31, M4 4
``clock_centre_clk``    225 / 289      4.76 kOhm   M7 130, M5 95, M6 63
``clock_south_clk``     134 / 160      3.42 kOhm   M7 64, M5 55, M4 37
======================  =============  ==========  ==========================

The trunk runs straight up the SRAM spine in the estimate, but its routes
step east by up to 17 um and change layer many times, and the wire from the
first trunk buffer to the second alone adds 20.3 ps. The global-route
stage's timing already read the later arrival, so the detours come from
global routing. Why the router took them here and not in release 1.0, whose
routed databases are gone, was not found. The flow gives the clock nets layers M4
to M7 and sets no non-default rule or priority for them. Why 26 um of the
first trunk net run on M3 was not checked.

Stage times
-----------

=====================  ==========  ==========  ==========  ==========
Stage                  Tile 1.0    Tile 1.0.1  Top 1.0     Top 1.0.1
=====================  ==========  ==========  ==========  ==========
synthesis to placing   3.1 min     1.8 min     11.0 min    8.1 min
tree stage             2.1 min     1.2 min     6.7 min     3.1 min
global route           5.7 min     2.3 min     10.4 min    3.9 min
detailed route         11.0 min    4.6 min     83.1 min    31.9 min
first ECO round        7.4 min     3.3 min     65.7 min    24.3 min
second ECO round       0.7 min     0.4 min     72.5 min    24.0 min
swaps, hold, final,    5.5 min     3.4 min     8.6 min     5.3 min
views
whole flow             35.4 min    17.7 min    4 h 18 min  1 h 42 min
whole sign-off         5 h 33 min              2 h 26 min
=====================  ==========  ==========  ==========  ==========

The times come from ``build/LEVEL/logs/runtime.txt``, and the last row but
one includes the extraction ahead of each ECO and swap stage and, in 1.0.1,
the hold round. The AMD machine is faster, so the times compare machines as
much as flows.

Same databases
--------------

Release 1.0 was rebuilt from commit 1588692 on this machine at 8 threads, up
to the top's tree stage (runs/grt-repeat-02.rst). Against it:

======================================  =================================================
Stage                                   Against release 1.0
======================================  =================================================
tile, synthesis to ``3_3_place.odb``    identical (``cmp``)
tile, tree stage                        the same DEF but for 9,128 cells' orientation,
                                        because the mirroring moved to global route
tile, global route on                   differ
top, synthesis                          identical
top, floorplan to grid                  the same DEF; the ``.odb`` differs in the
                                        tile's abstract, whose obstructions and
                                        Liberty follow the tile's new routing
top, placement on                       differ, with the tile's new Liberty
======================================  =================================================

A validation build of commit 6b37b49 (runs/flow-repeat-02.rst), whose folder
no longer exists on this machine, printed the same lines as this build at
every gate and repair of the top (1,857 hold buffers in the tree stage,
+0.3 / +0.1 ps at the global-route gate, +8.1 / +10.0 ps after the first ECO
round, +9.2 / +7.1 ps at sign-off) and the same sign-off figures at both
levels, up to the top's wire length (548,370 against 548,371 um).

Gates and repairs
-----------------

=====================  ========================  ========================
Top, release 1.0.1     after the repair          next extraction
=====================  ========================  ========================
global route           +0.4 / +0.1 ps            gate +0.3 / +0.1 ps,
                       before legalising         after rerouting
first ECO round        +8.1 / +10.0 ps           +1.1 / -0.9 ps
first swap             +9.1 / -0.9 ps            +9.1 / -0.9 ps
second ECO round       +9.1 / +6.1 ps            +9.2 / +7.1 ps
hold round             met, database kept        +9.2 / +7.1 ps
second swap            0 cells                   sign-off +9.2 / +7.1 ps
=====================  ========================  ========================

Figures are setup at SS and hold at FF. The global-route gate passed 15 ps
inside its hold limit of -15 ps and 27 ps inside its setup limit, on the
database that the gate reads. The first ECO round's hold figure moves by
11 ps once its new buffers' wires are routed, and the second round and the
hold round then repair on routed parasitics.

Not run or not judged
---------------------

- ``signoff run --release``. The limits ask for ``SIGNOFF PASS`` from the
  normal run, which is what ran.
- A rebuild on a machine of another processor. The Intel machine that built
  release 1.0 was not available.
- Why global routing detours the top's clock trunk, and a fix for it. The
  FF corner and the falling edge of the clock were not traced.
