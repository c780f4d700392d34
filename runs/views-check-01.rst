views-check-01: hand-off views of both levels and their Liberty checked against the layout
==========================================================================================

The views were made from the databases that both levels signed off with:
the tile of tile-signoff-01 after its hold ECO (tile-eco-01) and the top of
top-swap-01, which top-signoff-02 passed. The build folders were being
rebuilt by other work, so copies of each ``6_final.odb`` and ``6_final.spef``
went into a folder of their own under ``build/``. There ``flow/abstract.tcl``
ran once a corner with the environment that make exports, the files were
copied into ``views/`` as the ``views`` recipe copies them, and
``scripts/liberty_check.tcl`` and ``scripts/pin_order.py`` ran on the
result. ``make views`` itself was only run as ``make -n views LEVEL=tile``
and ``LEVEL=top``, which print the new recipe.

The abstract session now also writes the two netlists. The LEF and the three
Liberty files that it wrote are byte for byte those of the signed-off views
(``cmp``), at both levels, so the top's floorplan hash does not move with
this change. The netlist without supplies equals ``6_final.v``, and each SPEF
differs from ``6_final.spef`` only in its date line.

=================================  ===========================  ===========================================
View                               before                       after
=================================  ===========================  ===========================================
netlist, logic only                ``6_final.v`` copied         written by the abstract session (same file)
netlist, supplies and fill, taps   none                         ``fmb_top_pg.v`` (23.4 MB), ``fmb_tile_pg.v``
Liberty against the layout         not checked                  ``liberty_check_SS/TT/FF.txt``, in the recipe
pin order of the LEF               not checked                  ``pin_order.txt``, in the recipe
=================================  ===========================  ===========================================

Liberty against the routed timing
---------------------------------

The check reads the Liberty of one corner, loads the routed database with
its SPEF and the functional SDC as the views read it (no driving cells), and
times the worst port paths twice: first with the SDC's 5% OCV, as signed off,
and then with every derate removed, which is how ``write_timing_model``
builds its arcs. For an input the figure is the setup or hold value that the
port needs against the edge at ``clk``, for an output the arrival after that
edge at the SDC's 10 fF, and for the clock the earliest and latest rising
edge at any sink. The check fails where the Liberty and the timing without
derates differ by more than 2 ps. All six sessions passed::

    liberty_check tile SS PASS: the Liberty's values are within 2.0 ps
    liberty_check top FF PASS: the Liberty's values are within 2.0 ps

Top, in ps (Liberty, timing without derates, timing with OCV, slack with OCV):

======  ================================  ========  ========  ========  =====
Corner  Check, port                       Liberty   no OCV    OCV       slack
======  ================================  ========  ========  ========  =====
SS      clock earliest (u_tile6/clk)      268.11    268.11    254.70
SS      clock latest (a feeder register)  663.35    663.35    696.52
SS      registers' mean                             554.77    555.19
SS      input setup, out_ready            -175.63   -175.63   -133.77   16.82
SS      input hold, wgt_data[118]         436.18    436.18    466.94    71.34
SS      output latest, stat_error         769.02    769.56    808.04    322.91
SS      output earliest, out_data[38]     655.16    633.42    601.75    47.48
TT      clock earliest (u_tile6/clk)      219.30    219.30    208.34
TT      clock latest                      522.28    522.28    548.40
TT      registers' mean                             426.33    426.64
TT      input setup, out_ready            -142.94   -142.94   -110.81   139.89
TT      input hold, wgt_data[118]         343.78    343.78    367.15    44.16
TT      output latest, stat_error         574.94    575.41    604.19    380.74
TT      output earliest, out_data[38]     495.32    480.35    456.33    29.02
FF      clock earliest (u_tile6/clk)      191.52    191.52    181.94
FF      clock latest                      442.35    442.35    464.47
FF      registers' mean                             353.74    353.99
FF      input setup, out_ready            -117.92   -117.92   -90.99    202.97
FF      input hold, out_ready             290.00    290.00    313.13    25.89
FF      output latest, stat_error         466.53    466.92    490.26    411.76
FF      output earliest, out_data[38]     403.79    392.46    372.84    17.81
======  ================================  ========  ========  ========  =====

Tile, in ps:

======  ================================  ========  ========  ========  =====
Corner  Check, port                       Liberty   no OCV    OCV       slack
======  ================================  ========  ========  ========  =====
SS      clock earliest                    163.64    163.64    155.46
SS      clock latest                      195.07    195.07    204.82
SS      registers' mean                             175.58    175.83
SS      input setup, dr_act_max[3]        -36.80    -36.80    -20.95    159.02
SS      input hold, dr_first              102.47    102.47    116.37    38.13
SS      output latest, scan_out[0]        371.99    373.54    392.22    127.71
SS      output earliest, rd_data[14]      307.37    297.85    282.96    112.46
TT      clock earliest                    121.00    121.00    114.95
TT      clock latest                      146.49    146.49    153.81
TT      registers' mean                             130.39    130.57
TT      input setup, dr_act_max[3]        -37.18    -37.18    -25.90    214.86
TT      input hold, dr_first              81.69     81.69     91.81     19.92
TT      output latest, scan_out[0]        264.68    265.90    279.20    189.84
TT      output earliest, rd_data[14]      224.78    218.45    207.53    79.80
FF      clock earliest                    96.81     96.81     91.97
FF      clock latest                      119.08    119.08    125.03
FF      registers' mean                             104.83    104.96
FF      input setup, dr_act_max[3]        -34.19    -34.19    -25.23    242.68
FF      input hold, ex_weight[95]         71.81     71.81     80.16     7.86
FF      output latest, scan_out[0]        204.34    205.32    215.59    224.96
FF      output earliest, rd_data[14]      177.31    172.95    164.30    60.29
======  ================================  ========  ========  ========  =====

What the differences are:

- The clock and input values agree to 0.01 ps, since the model is made from
  the same timing. The Liberty carries no derate, and the OCV column moves
  each side of a check by the SDC's 5%. At the top's SS the setup value of
  ``out_ready`` grows by 42 ps with it. The level above must apply its own
  derates to these arcs.
- The latest output arrival is 0.4 to 1.6 ps lower in the Liberty. The model
  adds the output driver's own table over the outside load to the path, so
  the port wire's capacitance is left out of the load at 10 fF.
- The model keeps only the latest clock-to-output arrival for each edge. The
  earliest arrival at the top's ``out_data[38]`` is 21.7 ps ahead of the
  Liberty's value at SS (15.0 at TT, 11.3 at FF), and 4 to 10 ps at the
  tile. A hold check on these outputs at the level above is optimistic by
  that much, so it is reported and not judged.
- The earliest clock sink of the top is a tile's clock pin, which the model
  counts without the tile's own insertion. The top's own registers start at
  493.0 ps at SS without derates.
- Sign-off drives every input, ``clk`` too, with a BUFx4. In a second session
  with the committed SDC the top's mean clock arrival at SS was 580.4 ps
  (555.2 above) and 364.4 ps at FF, the setup slack of ``out_ready`` at SS
  9.5 ps (16.8 above), and its hold slack at FF 26.6 ps (25.9 above). At the
  tile the hold slack of ``ex_weight[95]`` at FF was 9.3 ps (7.9 above),
  which is the tile's sign-off hold figure. Each of these was also the worst
  of its kind with the committed SDC. The driving cells are the difference,
  and the views leave them to the level above.

No port path of the top passes through an SRAM. In a session at SS,
``find_timing_paths`` found no path from an input to an SRAM's input pins and
none through an SRAM's outputs to an output, so the top's port arcs do not
rest on the SRAMs' typical-only view.

Pin order
---------

``python3 scripts/pin_order.py`` on each LEF::

    pin order PASS: fmb_top, 431 signal pins in order
    pin order PASS: fmb_tile, 256 signal pins in order

The south edge holds the 390 stream pins on M5 at a pitch of 0.384 um from
x = 9.900 to 159.276 um, centred on the 169.182 um edge, and the west edge
the other 41 pins on M4 in slots 0 to 42, with slots 20 and 22 free. VDD
and VSS are 14 M9 straps each at the top and 20 M6 straps each at the tile.

Checks seen to fail
-------------------

==============================================================  ======================================================================
Bad input                                                       Result
==============================================================  ======================================================================
the tile's FF Liberty in the SS session                         ``FAIL: 4 of the Liberty's values differ by more than 2.0 ps``
a Liberty file that does not exist                              ``FAIL: missing /tmp/none.lib``
the SS Liberty with every setup ``timing_type`` unterminated    ``FAIL: ... cannot read 'timing_type setup_rising timing_type ...'``
the top's LEF with ``wgt_data[3]`` and ``out_data[3]`` swapped  ``wgt_data[3] is in slot 19 of the south edge, not 11``, then ``FAIL``
the tile's LEF with ``ex_weight[8]`` and ``[9]`` swapped        ``west order differs at position 160``, then ``FAIL``
==============================================================  ======================================================================

The LEF copies were made in ``/tmp`` by exchanging the two pins' shapes.

Not run or not judged
---------------------

- ``make views`` itself, in ``build/tile`` and ``build/top``. The recipe's
  commands were run by hand on copies, and the new recipe was printed with
  ``make -n``.
- The outputs' earliest arrivals, which the Liberty cannot carry.
- The shift mode, which the functional Liberty does not model. Scan shift is
  timed in each level's own sign-off.
- The LEF against the GDS. No tool here reads the top's LEF yet, and the
  tile's LEF is judged only where the top's sign-off uses it.
