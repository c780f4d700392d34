flow-repeat-02: the new flow built clean on a second machine, and the scripts mended
=====================================================================================

We ran one uninterrupted ``make signoff THREADS=8`` in a fresh clone of
commit 6b37b49 with an empty build folder, on an AMD EPYC machine (family 25,
model 1, 15 cores, no AVX-512), the kind on which release 1.0 had stopped at
the top's global-route gate. It took 2 h 29 min (``real 149m12s``). This run
is a validation build, not a release: the flow scripts were mended after it
started, and no ``--record`` was given.

Results
-------

======================================  =====================  =====================
Figure                                  release 1.0 (Intel)    this run (AMD)
======================================  =====================  =====================
top tree stage, hold buffers            1,319                  1,857
top global-route gate (SS / FF)         -0.3 / -3.1 ps         +0.3 / +0.1 ps (1 pass)
top first ECO, repaired / extracted     +8.3 / +10.0,          +8.1 / +10.0,
                                        -4.9 / -21.1 ps        +1.1 / -0.9 ps
top second ECO, repaired / extracted    +8.8 / +5.1,           +9.1 / +6.1,
                                        -2.9 / +5.0 ps         +9.2 / +7.1 ps
top hold round                          (not in 1.0)           met, database kept
top sign-off setup / hold               +8.6 / +5.0 ps         +9.2 / +7.1 ps
top power at TT                         129.31 mW              129.09 mW
top wire length                         548,120 um             548,370 um
tile setup / hold                       +41.4 / +9.2 ps        +44.1 / +8.3 ps
tile wire length                        89,161 um              87,172 um (-2.2%)
own checks                              10 of 10               10 of 10
======================================  =====================  =====================

The top's sign-off printed::

    SIGNOFF FAIL fmb_top (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults

and the tile's::

    FAIL  record       15 of 16 items passed
            fail wire_length_um: 87172, recorded as 89161 (within 1.78e+03)

Every timing, layout, power and deck check passed at both levels. The only
failures are the tile's ``record`` item and the top's ``levels`` item, which
fails because the tile's report says FAIL. The tile's wires are 2.2% shorter
because the global-route stage no longer turns mirrored cells back to their
row orientation, so its figure moved as the fix meant it to. A release build
records the new figures with ``--record``.

Stage times on this machine were much shorter than on the release machine:
the tile's flow took about 21 minutes (35 on the release machine) and the
top's detailed route 32 minutes (83).

Thread count
------------

Release 1.0 (commit 1588692) was also built here at 4 threads, to the top's
tree stage. Its tile and tree differ from the release build's (tree target
503.8 ps against 503.3 ps, 1,600 hold buffers against 1,319), so some tile
stage depends on the thread count. A second build of it at 8 threads was
started but its stages were not compared, and the old global-route stage was
not rerun on it. Which stage first depends on the count was not found. A
release build therefore keeps ``THREADS=8``.

Scripts mended
--------------

The findings of runs/style-read-01.rst in flow/, constraints/ and scripts/
were mended in the commits after 6b37b49 (up to 3c9e088). Each was meant to
change no result, except that the legalising stage now relaxes the setup
check of ``scan_en``, which changes only its printed slack (tile -389.07 to
+2.42 ps, top -1586.58 to +8.11 ps) and leaves ``3_3_place.odb`` identical.
Each set of edits was rebuilt at 2 threads from copies of this run's folders
and compared with ``cmp``:

- top floorplan, grid, macros, pins and constraints: every top database from
  ``2_1_floorplan.odb`` to ``4_1_cts.odb`` and ``bumps.toml`` identical
- common setup, tile floorplan, placement, synthesis and tile SDCs: the
  tile's ``1_synth.v``, ``2_1`` to ``4_1_cts.odb``, ``6_final.def``,
  ``6_final.v``, reports, abstract Liberty and LEF, and the top's databases to
  ``4_1_cts.odb``, identical
- clock procedures (``flow/clock_procs.tcl``): tile and top ``4_1_cts.odb``
  identical, the tile's final reports and abstract identical
- the check scripts: the same lines and verdicts as before on this run's
  outputs, and each changed check seen to fail on a bad input

The tile's ``.odb`` files from global route on differ in internal fields
between any two builds and were compared as DEF, which was identical. SPEF and
GDS differ only in their date fields. The top's stages from global route on
were not rerun with the mended scripts, and neither were ``flat_timing`` and
``xcheck_sim.sh`` after their wording edits. The combined scripts were not
built together from a clean checkout.
