release-1.1: make signoff in a fresh clone
==========================================

Commit 6b4b7cd was cloned into a new folder, ``build/`` was linked to an
empty folder, and ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran once,
without a break or a hand step. It started at 13:18:43 and ended at 15:33:20
with exit status 0, in 2 h 14 min 37 s of wall time, 14.8 hours of processor
time (50,583 s user and 2,718 s system, 659% of one core on average) and
19.0 GB of peak memory (``/usr/bin/time -v``). The machine was an AMD EPYC,
family 25, model 1, with 15 cores and 47 GB (``/proc/cpuinfo``), the same
kind as release 1.0.1's. A second clone of the same commit was built at 4
threads beside it, at a lower priority (``nice -n 10``), for the thread
count comparison below.

The tile's flow took 13:18 to 13:33 with its views, its sign-off ran beside
the top's flow until 13:40, the top's flow and views took 13:33 to 15:07, and
its sign-off, the clock report, the own checks and ``make power-groups`` ran
until 15:33.

Sign-off
--------

Both levels passed, with the ``lock`` item compared against the locked
limits::

    SIGNOFF PASS fmb_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fmb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable in a run with ``--record``, which wrote the
figures to runs/signoff.csv. The own checks::

    floorplan_tile       PASS             FLOORPLAN CHECK PASS
    floorplan_top        PASS             FLOORPLAN CHECK PASS
    vt_share_tile        PASS             vt_slvt_limit_pct 32.0
    vt_share_top         PASS             vt_slvt_limit_pct 32.0
    scan_ports_tile      PASS             scan ports: PASS
    scan_ports_top       PASS             scan ports: PASS
    scan_shift_tile      PASS             scan shift PASS: 2 chains, 2565 scan flops, 2064 cycles
    scan_shift_top       PASS             scan shift PASS: 18 chains, 23335 scan flops, 2064 cycles
    xcheck_final         PASS             XCHECK PASS (build/top/6_final.v)
    flat_timing          PASS             flat_timing shift FF PASS: hold worst slack 10.0 ps, total 0.0 ps (build/checks/flat/flat_shift_FF.txt)
    checks: 10 passed, 0 failed

Flat timing read +13.9 ps of setup at SS and +10.0 ps of hold at FF in mode
``func``, and +1,755.4 ps and +10.0 ps in mode ``shift``. ``make views``
passed its Liberty checks at SS, TT and FF at both levels (``the Liberty's
values are within 2.0 ps``) and the pin order of both LEFs (``pin order
PASS: fmb_top, 431 signal pins in order``).

After the build, ``signoff run`` was run again on the release build's folder
without ``--record`` (``--out`` folders of their own, ``-j 7``), with
runs/signoff.csv as the release build had written it, as in commit 8860611.
Both levels passed with ``record`` compared against those figures::

    SIGNOFF PASS fmb_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS fmb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures against release 1.0.1
-----------------------------

Release 1.0.1's figures are those of runs/release-1.0.1.rst and
runs/power-hold-01.rst. This build's come from sign-off's reports, ``make
clock-report LEVEL=top`` (arrivals midway between early and late) and ``make
power-groups``, all inside the build.

=====================================  ======================  ======================
Figure                                 release 1.0.1           release 1.1
=====================================  ======================  ======================
tile cells at synthesis                26,538                  26,538
tile setup at SS / hold at FF          +44.1 / +8.3 ps         +44.5 / +10.0 ps
tile power at TT                       7.697 mW                7.631 mW
tile cell area                         3,536.2 um2             3,457.7 um2
tile wire length                       87,172 um               88,409 um
tile IR drop VDD / VSS                 0.390% / 0.340%         0.299% / 0.304%
tile SLVT share                        0.24%                   0.18%
tile clock slew at TT                  39.2 ps                 36.2 ps
tile registers' mean / spread, SS      144.4 / 37.5 ps         140.8 / 25.6 ps
tile hold buffers                      1,529                   285
tile coverage, lines / branches        100% / 96.9%            100% / 96.9%
tile mutants, all / control            29 of 30 / 16 of 20     29 of 30 / 16 of 20
top cells at synthesis                 21,603                  21,360
top setup at SS / hold at FF           +9.2 / +7.1 ps          +13.9 / +10.1 ps
top power at TT on the workload        129.09 mW               102.00 mW (-21.0%)
top cell area                          3,661.3 um2             3,298.4 um2
top wire length                        548,371 um              526,488 um
top IR drop VDD / VSS                  0.670% / 0.693%         0.375% / 0.356%
top SLVT share                         0.73%                   0.39%
top worst slew at SS                   301.6 ps                297.7 ps
top worst clock pin slew at TT         51.3 ps                 48.9 ps
top port registers' skew at SS         26.0 ps                 18.5 ps
top hold buffers (``hold*``)           3,498                   1,124
top registers' mean at SS, tree        468.8 ps                460.6 ps
top registers' mean, routed, SS / FF   534.7 ps / not noted    433.7 / 290.4 ps
top registers' spread, SS / FF         83.0 / 56.2 ps          54.8 / 37.6 ps
tiles' registers against that mean     -17.6 to +10.5 (SS)     +7.5 to +15.3 (SS)
                                       -42.8 to -20.7 (FF)     -17.8 to -11.0 (FF)
top clock network power (report, SS)   2.81 mW                 2.61 mW
flat timing, func SS / FF              +9.2 / +7.1 ps          +13.9 / +10.0 ps
flat timing, shift SS / FF             +1,796.1 / +7.1 ps      +1,755.4 / +10.0 ps
top coverage, lines / branches         100% / 99.65%           100% / 99.65%
top mutants, all / control             30 of 30 / 20 of 20     30 of 30 / 20 of 20
throughput on the workload             97.18%                  97.18%
DRC (258 rules), LVS                   clean                   clean
=====================================  ======================  ======================

The die areas (6,184.8 and 79,573 um2), the bench's cycles (93,379) and the
tile's endpoints are unchanged. The top's cell count at synthesis is lower
because each SRAM wrapper gates its macro's clock (RTL commit 8d4c4d7), and
its IR drop is lower with the SRAM views' lower power.

Power by group
--------------

At TT on the workload, with the same SRAM estimates (2.0, 1.2 and 0.8 mW
for the three sizes) and the same workload. The groups add up to sign-off's
figure at both levels (``make power-groups``: difference 0.000000000 mW).

=========================================  ================  ================
Group at the top                           1.0.1: cells, mW  1.1: cells, mW
=========================================  ================  ================
tiles (each at its own sign-off figure)    8, 61.574         8, 61.048
SRAMs, Liberty                             11, 35.118        11, 9.887
SRAMs, fixed estimate                      19.200            19.200
clock trunk (designed)                     11, 0.239         11, 0.203
clock branches and stages                  37, 0.491         33, 0.315
tree builder's buffers and dummy loads     613, 2.028        594, 1.894
clock gates                                22, 0.020         33, 0.034
registers, clock pins                      2,815, 1.641      2,815, 1.642
hold buffers                               3,498, 0.949      1,124, 0.233
other buffers and inverters                7,428, 5.438      6,368, 5.284
other logic                                14,662, 1.595     14,454, 1.502
registers, data part                       2,815, 0.798      2,815, 0.761
total                                      129.092           102.005
=========================================  ================  ================

=========================================  ================  ================
Group in the tile                          1.0.1: cells, mW  1.1: cells, mW
=========================================  ================  ================
clock tree                                 110, 0.861        112, 0.929
clock gates                                84, 0.089         84, 0.098
registers, clock pins                      2,565, 1.202      2,565, 1.201
hold buffers                               1,529, 0.192      285, 0.037
other buffers and inverters                3,795, 0.724      3,805, 0.727
other logic                                19,851, 3.820     19,851, 3.821
registers, data part                       2,565, 0.810      2,565, 0.818
total                                      7.697             7.631
=========================================  ================  ================

Of the 27.09 mW saved at the top, 25.23 mW come from the SRAM views, whose
clock now passes only in cycles with the enable high, 0.72 mW from hold
buffers, 0.53 mW from the tiles and 0.61 mW from the top's other cells. The
shares of gated registers are unchanged (top 2,102 of 2,815, 74.7%; tile
2,342 of 2,565, 91.3%); the 11 new gates clock the SRAMs.

Hold buffers by class
---------------------

Each buffer counts in every class among its sinks (27 at the top in more
than one). The difference is the capture clock's arrival less the launch
clock's at FF (min / mean / max over the class's driver and sink pairs).

===============================  =====================  =====================
Class at the top                 1.0.1: count, um2, mW  1.1: count, um2, mW
                                 difference (ps)        difference (ps)
===============================  =====================  =====================
ports                            2,058, 150.0, 0.830    646, 65.9, 0.190
                                 -91.2 / 1.9 / 29.6     -86.8 / -0.2 / 16.2
top register pairs               24, 1.8, 0.005         304, 31.0, 0.035
                                 -57.9 / -0.5 / 12.9    -11.1 / 9.0 / 29.5
scan shift hops                  1,287, 93.8, 0.070     103, 10.5, 0.009
                                 -11.8 / 1.4 / 28.8     -11.0 / 3.2 / 24.8
SRAM paths                       158, 11.5, 0.050       98, 10.0, 0.003
                                 -36.8 / 3.1 / 43.3     -16.6 / 19.9 / 27.6
tile outputs into the top        0                      0
the top into tile inputs         0                      0
===============================  =====================  =====================

===============================  =====================  =====================
Class in the tile                1.0.1: count, um2, mW  1.1: count, um2, mW
===============================  =====================  =====================
input ports                      723, 52.7, 0.136       266, 27.1, 0.034
scan shift hops                  753, 54.9, 0.032       11, 1.1, 0.001
internal register pairs          65, 4.7, 0.028         8, 0.8, 0.002
output ports                     0                      0
===============================  =====================  =====================

A hold buffer is larger on average than in 1.0.1 (0.102 against 0.073 um2
at the top), since hold repair may now use the PDK's HB delay cells. The
class of the top's register pairs grew from 24 to 304 buffers: its capture
registers come 9.0 ps after their launch registers on average at FF, which
is the top's own register spread (37.6 ps at FF) and so clock imbalance. The
ports' class, which in 1.0.1 came from capture registers clocked 40 ps late,
now has a mean difference of -0.2 ps.

Clock arrivals
--------------

From ``make clock-report LEVEL=top``. A tile's registers count at its clock
pin plus the ``min_clock_tree_path`` (FF) or ``max_clock_tree_path`` (SS) of
its Liberty view, 68.5 and 147.5 ps.

==========  ==============  ==============  ==============  ==============
Tile        SS, registers   against mean    FF, registers   against mean
==========  ==============  ==============  ==============  ==============
u_tile0     448.0           +14.3           278.9           -11.6
u_tile1     449.0           +15.3           279.5           -11.0
u_tile2     444.0           +10.3           274.9           -15.5
u_tile3     441.1           +7.5            272.6           -17.8
u_tile4     448.8           +15.2           279.4           -11.0
u_tile5     448.7           +15.0           279.3           -11.1
u_tile6     445.6           +12.0           276.0           -14.5
u_tile7     442.6           +9.0            273.4           -17.0
==========  ==============  ==============  ==============  ==============

The top's registers: mean 433.7 ps, 402.1 to 456.9 ps at SS; mean 290.4 ps,
268.9 to 306.6 ps at FF. The SRAMs' clock pins lie -17.4 to +35.3 ps from the
mean at SS and -14.4 to +23.5 ps at FF, the scale table latest. The two
northern SRAMs (``row_sram[3]`` and ``weight_sram[3]``) still reach their
arrival through four and three stages in series
(``clock_row_sram3_u_sram_u_macro_stage_1`` to ``_4``).

The trunk's routed lengths, from the final DEF:

======================  =============  ========================================
Trunk net               1.0.1 routed   1.1 routed (um, by layer)
======================  =============  ========================================
``clock_root_clk``      91.7           80.2 (M5 78.4, M3 1.0, M4 0.8)
``clock_trunk_1_clk``   116.0          79.7 (M5 78.5, M4 0.7, M3 0.5)
``clock_trunk_2_clk``   114.0          79.9 (M5 78.2, M3 1.2, M4 0.4)
``clock_centre_clk``    289.2          225.0 (M5 221.5, M3 3.3)
``clock_south_clk``     159.8          144.3 (M5 112.1, M4 30.6, M3 1.0)
``clock_north_clk``     147.4          145.8 (M5 113.5, M4 30.1, M3 1.6)
``clock_band_clk``      (none)         63.1 (M5 62.4)
``clock_tap_band_clk``  81.5           85.3 (M5 60.7, M4 24.4)
======================  =============  ========================================

The lengths were summed from the DEF's routed segments by a probe script
that is not part of the project; the M3 and M2 pieces are pin access. The
trunk runs straight, and the routed mean now lies 26.9 ps before the tree
stage's estimate (460.6 ps) instead of 65.9 ps after it.

Routed mean against the estimate
--------------------------------

Two OpenROAD probe sessions, not part of the flow, read this build's
databases at SS: ``4_1_cts.odb`` with the tree stage's estimate (``set_wire_rc
-clock -layer M5``, ``estimate_parasitics -placement``; mean 460.5 ps), and
``6_final.odb`` with its SPEF as the ECO stages read it (mean 433.7 ps).
Arrivals of the clock's rising edge, midway between early and late:

=====================  =========  =========  ==========  ================
Pin                    Estimate   Routed     Difference  Wire capacitance
                       (ps)       (ps)       (ps)        of the net driven,
                                                         estimate / routed
=====================  =========  =========  ==========  ================
``clock_root/A``       34.2       25.6       -8.6        14.67 / 10.45 fF
``clock_root/Y``       69.0       56.9       -12.1       13.77 / 10.46 fF
``clock_trunk_1/Y``    111.2      97.0       -14.2       13.72 / 10.94 fF
``clock_trunk_2/Y``    153.0      136.7      -16.3       13.77 / 10.69 fF
``clock_centre/Y``     201.1      181.3      -19.8       38.74 / 29.60 fF
``clock_south/Y``      269.9      249.4      -20.5       24.70 / 18.48 fF
``clock_tap_0/Y``      315.0      292.3      -22.7       15.11 / 11.93 fF
``clock_group_0/Y``    350.2      324.0      -26.2
=====================  =========  =========  ==========  ================

The wire delays between the trunk's buffers agree within 2 ps (11.8 against
12.0 ps from ``clock_root`` to ``clock_trunk_1``), and the difference grows
in the buffers and in the port's drive: every trunk net carries 20 to 29%
less wire capacitance once routed than the estimate gives it (10.94 against
13.72 fF on the 80 um of ``clock_trunk_1_clk``, 0.137 against 0.172 fF/um).
Each buffer therefore drives a lighter load and is 1.9 to 4.6 ps faster a
stage, and the port's driver is 8.6 ps faster into the first net. The
estimate takes M5's capacitance per micron from the platform
(``setRC.tcl``), which the extraction does not reach for these nets. The
trunk's nets have the rule's double spacing; the port's net ``clk``, which
has no rule and runs 84 um on M4, carries 0.122 fF/um against the estimate's
0.172, so the spacing of the rule is not the only reason, and the two were
not separated. Design review row K5 foresaw a drift of up to 11 ps from the
trunk's wires; it is 26.9 ps. The tiles' clock pins and the top's registers
all hang below the trunk's taps, so the drift moves them together, and the
tiles' registers still lie within 20 ps of the routed mean at both corners.
The taps' own arrivals moved by 21.7 to 25.2 ps (``clock_tap_0`` to
``clock_tap_3`` at SS, 292.3, 290.1, 287.9 and 285.2 ps routed against 315.0,
311.8, 309.8 and 310.4 ps estimated).

Gates and repairs of the top
----------------------------

=====================  ========================  ========================
Top, release 1.1       after the repair          next extraction
=====================  ========================  ========================
tree stage             1,029 hold buffers,       -
                       +0.6 / +8.8 ps
global route           15 hold buffers           gate +8.3 / +0.0 ps
detailed route         -                         -18.8 / +1.0 ps, 2 slew
                                                 misses (334.8 and 325.7
                                                 ps against 320 ps)
first ECO round        20 hold buffers,          +4.6 / +9.9 ps
                       +9.4 / +10.0 ps
first swap             18 cells to SLVT          +14.0 / +9.9 ps
second ECO round       1 buffer on a gate's      +13.9 / +10.1 ps
                       enable, for 2 pins over
                       the flow's 300 ps
hold round             met, database kept        +13.9 / +10.1 ps
second swap            0 cells                   sign-off +13.9 / +10.1 ps
=====================  ========================  ========================

Setup at SS and hold at FF. The first ECO round's hold figure held once its
buffers were routed (+9.9 against +10.0 ps), and its setup figure moved by
4.8 ps. The first round resized the four buffers over 300 ps, but two pins
stayed over the flow's 300 ps bar, so the second round ran: it gave the
enable net of ``u_feeder.window[0].u_next_gate`` one buffer, and its routing
took 24.4 minutes. The tile took one ECO round and one swap; its second round, hold
round and second swap changed nothing.

Stage times
-----------

=====================  ==========  ==========  ==========  ==========
Stage                  Tile 1.0.1  Tile 1.1    Top 1.0.1   Top 1.1
=====================  ==========  ==========  ==========  ==========
synthesis to placing   1.8 min     1.6 min     8.1 min     5.4 min
tree stage             1.2 min     1.2 min     3.1 min     1.9 min
global route           2.3 min     1.7 min     3.9 min     2.6 min
detailed route         4.6 min     3.7 min     31.9 min    29.2 min
first ECO round        3.3 min     2.7 min     24.3 min    24.4 min
second ECO round       0.4 min     0.4 min     24.0 min    24.4 min
swaps, hold, final,    3.4 min     3.1 min     5.3 min     4.4 min
extractions, views
whole flow             17.7 min    14.1 min    1 h 42 min  1 h 32 min
whole sign-off         2 h 26 min  2 h 15 min
=====================  ==========  ==========  ==========  ==========

The times come from ``build/LEVEL/logs/runtime.txt``. Release 1.0.1's build
shared its machine with three other runs (load 8 to 20); this one shared it
with the 4-thread build, at a lower priority.

Thread count
------------

The 4-thread build of the same commit (``make LEVEL=tile THREADS=4 final
views``, then the same for the top, in a fresh clone with an empty build
folder, 13:18 to 16:35 at a lower priority) gave both levels' final DEF,
netlists with and without supplies, final reports at SS, TT and FF, LEF,
Liberty views and Liberty-check reports identical to this build's under
``cmp``. The SPEF files differ only in their date line, and the GDS files
differ in bytes. At the top, the stage databases are identical up to the
tree stage, and the lines that each later stage prints (gates, repairs,
extracted slacks) are the same.

Pictures
--------

The routed top and tile and the top's clock structure at the tree stage,
drawn by the flow's image scripts: runs/release-1.1_top_routed.png,
runs/release-1.1_tile_routed.png and runs/release-1.1_top_clock.png.

Against the aims of release 1.1
-------------------------------

The aims are those of the specification (section Power, Aims of release 1.1).

=====================================  =====================  ======================  =======
Aim                                    Target                 Release 1.1             Met
=====================================  =====================  ======================  =======
top power at TT on the workload        at most 122.6 mW       102.00 mW               yes
cell area, tile / top                  at most 3,536.2 /      3,457.7 / 3,298.4 um2   yes
                                       3,661.3 um2
hold buffers at the top                at most 1,749          1,124                   yes
hold buffers in the tile               fewer than 1,529       285                     yes
no hold class from clock imbalance     none                   top register pairs      no
                                                              (304, above)
tiles against the top's mean           within 20 ps at SS     +7.5 to +15.3 (SS),     yes
                                       and FF                 -17.8 to -11.0 (FF)
top's registers' spread, SS            at most 40 ps          54.8 ps                 no
tile's spread / mean, SS               at most 25 / 144.4 ps  25.6 / 140.8 ps         no (spread)
routed mean against the estimate       within 15 ps           -26.9 ps                no
trunk on its rule and routed first     rule, straight routes  rule ``clock_trunk``,   yes
                                                              routes as above
northern SRAMs from a branch           a branch               four and three stages   no
one ECO round and one swap             one each               two rounds, two swaps   no
                                                              (the second round and
                                                              swap for one cell)
clock pins over 58 ps at SS, routed    none                   none                    yes
slew misses, routed                    none                   2 (334.8 ps at          no
                                                              ``place9360/Y``, 325.7
                                                              ps at a gate's ENA)
every other result of 1.0.1            kept                   kept                    yes
=====================================  =====================  ======================  =======

Not run or not judged
---------------------

- ``signoff run --release``. The limits ask for ``SIGNOFF PASS`` from the
  normal run, which is what ran.
- A rebuild on another machine. Only this machine was available.
- A tree stage whose estimate gives the trunk's nets the capacitance that
  they carry routed. The offset's cause is shown above; no run with such an
  estimate was made.
- The cause of the top's register spread beyond 40 ps in this build;
  runs/top-cts-04.rst gives what the tree stage shows.
