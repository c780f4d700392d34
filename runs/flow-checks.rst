Flow checks on bad inputs
=========================

Each check that the flow makes was run once on an input made to fail it, in
a scratch build folder. Each stage stopped with its own message and left no
database.

===============================  ============================================  ======================================================
Check                            Bad input                                     Message
===============================  ============================================  ======================================================
constraint matching nothing      set_false_path -to [get_ports rd_dat]         a constraint matches nothing or is not understood
unconstrained endpoint           the SDC without its output delays             check_setup is not clean (rd_data[*] listed)
unconnected supply               VSS connected only to instances named ``_*``  3780 supply pins are unconnected
illegal macro                    fakeram_256x64 at (40, 10) turned R90         outside the core, not on a row boundary, turned R90
SLVT share                       40% of the cells swapped to SLVT              SLVT is 40.00% of the cells, above 32.0%
===============================  ============================================  ======================================================

The SLVT script passed on the same database before the swap (0.00%).

Own checks on bad inputs
------------------------

Two of the project's own checks had no recorded failure yet. Both were run
on the clean build's routed databases (clean-build-01), with the results
written outside the build folder, and both failed on the bad input.

``scripts/check_scan_ports_test.sh DB`` runs ``scripts/check_scan_ports.tcl``
once as it is and once with each of two faults made in memory. With ``si``
the first scan flop's D pin is moved onto its SI net, and with ``se`` its SE
pin is moved onto its D net. The database file is not changed.

========  ======================  ====================================================================================
Level     Run                     Result
========  ======================  ====================================================================================
top       as built                ``scan ports: PASS``
top       ``si``                  ``scan_in[16] reaches u_readout.wait_count\[3\]$_SDFFCE_PP1P_/D``, ``FAIL (1 problems)``
top       ``se``                  ``act_max\[1\]$_DFFE_PP_/SE ... is not driven from scan_en through an even number
                                  of inverters``, ``FAIL (1 problems)``
tile      as built                ``scan ports: PASS``
tile      ``si``                  ``scan_in[0] reaches dr_weight_q\[34\]$_DFF_P_/D``, ``FAIL (1 problems)``
tile      ``se``                  ``add_keep\[1\]$_DFF_P_/SE ... is not driven from scan_en through an even number
                                  of inverters``, ``FAIL (1 problems)``
========  ======================  ====================================================================================

``scripts/xcheck_sim.sh`` judges ``act_ready``, ``wgt_ready``, ``out_valid``,
``stat_busy`` and ``stat_error`` at the end of reset and six cycles later. In a
copy of the top's routed netlist the buffer that drives ``out_valid`` had its
input moved to an undriven wire (``.A(net11355)`` to ``.A(xcheck_undriven)``,
one pin). Icarus passes the floating input through the PDK's buffer model, so
the output reads z, which the testbench counts as unknown.

=====================  ===========================================================================  ====  ======
Netlist                Last line                                                                    Exit  Time
=====================  ===========================================================================  ====  ======
as built               ``XCHECK PASS``                                                              0     1m22s
``out_valid`` floats   ``xcheck reset out_valid z FAIL``, ``xcheck idle out_valid z FAIL``,         1     1m12s
                       ``XCHECK FAIL: 2 unknown control outputs``
=====================  ===========================================================================  ====  ======
