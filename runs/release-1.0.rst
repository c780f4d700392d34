release-1.0: make signoff in a fresh clone
==========================================

We cloned commit afe5c22 into a new folder, linked ``build/`` to an empty
folder and ran ``make signoff THREADS=8`` once, without a break or a hand
step. It started at 00:03:50 and ended at 05:36:40 with exit status 0, in
5 h 33 min of wall time. Nothing else changed the clone or its build while it
ran. The tile's sign-off ran beside the top's flow, and the top's beside the
clock report and the project's own checks.

Stage times
-----------

=====================  ==========  ==========
Stage                  Tile        Top
=====================  ==========  ==========
synthesis to placing   3.1 min     11.0 min
tree stage             2.1 min     6.7 min
global route           5.7 min     10.4 min
detailed route         11.0 min    83.1 min
first ECO round        7.4 min     65.7 min
second ECO round       0.7 min     72.5 min
swaps, final, views    5.5 min     8.6 min
whole flow             35.4 min    4 h 18 min
=====================  ==========  ==========

The last row but one includes the extraction ahead of each ECO and swap stage.

Sign-off
--------

Both levels passed. The tool's last lines::

    SIGNOFF PASS fmb_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS fmb_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``lock`` is not applicable in a clone, which has no locked limits beside it.
The top's ``record`` check held its figures to runs/signoff.csv and passed
(16 of 16), and so did the tile's. The figures the top printed::

    bench_mac_utilization_pct=97.18 bench_cycles=93379 synth_cells=21603 die_area_um2=79573
    core_area_um2=78884 cell_area_um2=3643.1 wire_length_um=5.4812e+05 power_mw=129.31
    setup_slack_ns=0.008634 hold_slack_ns=0.004957 timed_endpoints=17662 exceptions=3

The own checks::

    floorplan_tile       PASS             FLOORPLAN CHECK PASS
    floorplan_top        PASS             FLOORPLAN CHECK PASS
    vt_share_tile        PASS             vt_slvt_limit_pct 32.0
    vt_share_top         PASS             vt_slvt_limit_pct 32.0
    scan_ports_tile      PASS             scan ports: PASS
    scan_ports_top       PASS             scan ports: PASS
    scan_shift_tile      PASS             scan shift PASS: 2 chains, 2565 scan flops, 2064 cycles
    scan_shift_top       PASS             scan shift PASS: 18 chains, 23335 scan flops, 2064 cycles
    xcheck_final         PASS             XCHECK PASS (build/top/6_final.v)
    flat_timing          PASS             flat_timing shift FF PASS: hold worst slack 5.0 ps, total 0.0 ps
    checks: 10 passed, 0 failed

Flat timing gave +8.6 ps of setup at SS in func and +1,798.7 ps in shift, and
+5.0 ps of hold at FF in both modes. ``make views`` at both levels checked each
Liberty against its level's routed timing (``PASS: the Liberty's values are
within 2.0 ps`` at SS, TT and FF) and the pin order of each LEF (``pin order
PASS: fmb_top, 431 signal pins in order``).

Against the clean build
-----------------------

The release build repeats the clean build (clean-build-01), whose databases
came from the same stage scripts. The router's violation counts fell in the
same steps to 0 at the same iterations. We compared the outputs file by file.

=========================================================  ===============================================
Output                                                     Against clean-build-01
=========================================================  ===============================================
final netlists, LEFs, Liberty at SS, TT and FF, SDCs,      identical, both levels
pin order, Liberty checks
SPEF at each corner                                        identical but for the date line
GDS of both levels                                         identical but for the time stamps of the
                                                           library and cell records
the top's clock report at SS and FF                        identical
sign-off figures (runs/signoff.csv)                        equal, both levels
stage databases from global routing on                     differ in bytes, with equal netlists and SPEF
=========================================================  ===============================================

Every figure that clean-build-01 measured on the routed databases therefore
holds for this build too. Those include the tile's clock tree (144.4 ps mean
insertion, 37.5 ps skew) and the top's arrivals (tiles -9.1 to +9.6 ps from
the top's mean at SS, top's registers' spread 70.4 ps).

Not run or not judged
---------------------

- ``signoff run --release``, which holds a design to the release bars. The
  limits ask for ``SIGNOFF PASS`` from the normal run, which is what ran.
- The locked limits, which a clone cannot see. ``signoff lock`` passes in the
  working checkout.
- Which field of the stage databases from global routing on differs. Their
  netlists, parasitics and views are equal, so the difference does not reach
  any output that is handed on.
