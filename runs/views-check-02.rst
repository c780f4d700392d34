views-check-02: hand-off views of the clean build, Liberty against the layout
============================================================================

``make signoff THREADS=8`` in the clean build's clone (clean-build-01) ran
``make views`` at each level as part of its recipe: the abstract session once
a corner, then ``scripts/liberty_check.tcl`` at SS, TT and FF and
``scripts/pin_order.py`` on the LEF. The checks and their columns are those of
views-check-01. "liberty" is the Liberty's value, "nominal" the level's own
timing on its routed and extracted database without derates, which is how
``write_timing_model`` builds its arcs, and "with OCV" the same with the SDC's
5% derates, whose slack is the one signed off.

Tile, in ps (commit 1fdd007)
----------------------------

======  ===============================  ========  ========  ========  ======
Corner  Check, port                      Liberty   nominal   with OCV  slack
======  ===============================  ========  ========  ========  ======
SS      clock earliest                   105.10    105.10    99.85
SS      clock latest                     154.09    154.09    161.79
SS      registers' mean                            131.37    131.67
SS      input setup, dr_weight[10]       23.39     23.39     37.34     146.44
SS      input hold, ex_valid             78.57     78.57     86.64     24.75
SS      output latest, scan_out[0]       342.76    344.40    361.62    112.60
SS      output earliest, rd_data[8]      242.05    227.58    216.21    88.82
TT      clock earliest                   79.22     79.22     75.25
TT      clock latest                     120.61    120.61    126.64
TT      registers' mean                            101.71    101.92
TT      input setup, dr_weight[10]       4.72      4.72      14.78     201.36
TT      input hold, ex_valid             64.87     64.87     70.84     14.73
TT      output latest, scan_out[0]       247.99    249.27    261.74    180.12
TT      output earliest, rd_data[17]     179.63    170.16    161.65    60.08
FF      clock earliest                   65.00     65.00     61.75
FF      clock latest                     102.55    102.55    107.67
FF      registers' mean                            85.42     85.59
FF      input setup, dr_weight[10]       -4.51     -4.51     3.59      230.28
FF      input hold, ex_valid             56.27     56.27     61.11     10.23
FF      output latest, scan_out[0]       196.14    197.17    207.03    217.11
FF      output earliest, rd_data[17]     144.14    137.27    130.40    43.05
======  ===============================  ========  ========  ========  ======

::

    liberty_check tile SS PASS: the Liberty's values are within 2.0 ps
    liberty_check tile TT PASS: the Liberty's values are within 2.0 ps
    liberty_check tile FF PASS: the Liberty's values are within 2.0 ps
    pin order PASS: fmb_tile, 256 signal pins in order

The clock and input values agree to 0.01 ps. The latest output is 1.0 to
1.6 ps lower in the Liberty, because the model leaves the port wire's own
capacitance out of the load, and the earliest output is 6.9 to 14.5 ps later
in the Liberty, which keeps only the latest clock-to-output arrival of each
edge. A hold check on ``rd_data`` at the level above is optimistic by that
much. Against the tile of views-check-01, the new tree brings the clock
39 to 41 ps earlier at SS (latest register 154.1 ps against 195.1 ps).
