views-check-02: hand-off views of the clean build, Liberty against the layout
=============================================================================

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

Top, in ps (commit f6837eb)
---------------------------

======  ===============================  ========  ========  ========  ======
Corner  Check, port                      Liberty   nominal   with OCV  slack
======  ===============================  ========  ========  ========  ======
SS      clock earliest (u_tile7/clk)     307.49    307.49    292.11
SS      clock latest (a readout sum)     525.82    525.82    552.11
SS      registers' mean                            474.29    474.73
SS      input setup, out_ready           -110.32   -110.32   -82.02    54.09
SS      input hold, out_ready            362.59    362.59    392.76    66.15
SS      output latest, stat_error        696.66    697.21    732.07    309.86
SS      output earliest, out_data[94]    616.39    593.36    563.70    88.79
TT      clock earliest (u_tile7/clk)     251.20    251.20    238.64
TT      clock latest                     422.71    422.71    443.85
TT      registers' mean                            376.47    376.80
TT      input setup, out_ready           -115.07   -115.07   -83.14    202.15
TT      input hold, out_ready            297.65    297.65    321.05    12.34
TT      output latest, out_data[3]       528.61    529.28    555.74    339.25
TT      output earliest, out_data[94]    478.50    461.46    438.39    88.99
FF      clock earliest (u_tile7/clk)     217.99    217.99    207.09
FF      clock latest                     363.38    363.38    381.55
FF      registers' mean                            319.82    320.10
FF      input setup, out_ready           -93.30    -93.29    -65.90    243.02
FF      input hold, out_ready            261.22    261.22    280.74    1.86
FF      output latest, out_data[3]       434.36    435.01    456.76    380.11
FF      output earliest, out_data[94]    398.36    384.64    365.41    66.82
======  ===============================  ========  ========  ========  ======

::

    liberty_check top SS PASS: the Liberty's values are within 2.0 ps
    liberty_check top TT PASS: the Liberty's values are within 2.0 ps
    liberty_check top FF PASS: the Liberty's values are within 2.0 ps
    pin order PASS: fmb_top, 431 signal pins in order

The differences are of the same kinds as at the tile: the latest output 0.5
to 0.7 ps lower in the Liberty, the earliest 13.7 to 23.0 ps later. With the
designed trunk the top's clock spreads less than with the builder's tree: the
earliest sink (a tile's clock pin) is 307.5 ps at SS against 268.1 ps, the
latest register 525.8 ps against 663.4 ps, and the registers' mean without
derates 474.3 ps against 554.8 ps (views-check-01).

The hold slack of ``out_ready`` at FF in this session, 1.86 ps, is timed
without the driving cell, as the views are written. Sign-off drives every
input with a BUFx4, and its own hold figure at FF is given in clean-build-01.
