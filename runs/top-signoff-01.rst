top-signoff-01: first whole sign-off run of the routed top
==========================================================

``signoff run signoff/fmb_top.toml --out build/signoff/fmb_top -j 8 --record``
was run on the routed top of top-route-01 (build/top/6_final.odb and
6_final.gds, before the ECO), in both modes at SS, TT and FF, with the tile's
views and its own sign-off run (``SIGNOFF PASS``, build/signoff/fmb_tile)
beside it. The pending list then held only the catch-all row ``fmb_top:*``.

Results
-------

Lock, size, design, structure, equivalence, parasitics, corners, placement,
grid, exceptions, constrained, bench, sdc, coverage, power, routing, macros,
gatesim, IR drop and mutants passed. These failed::

    fail slew/func/SS: 7 pins over; worst place10205/Y 0.3304 ns (at most 0.32), ...
    fail setup/func/SS: -0.012641 ns (at least 0), packet_valid$_SDFFE_PN0P_/QN to
         projection_sram[1].u_sram.u_macro/addr_in[1]; 23 of 8680 endpoints miss, by 0.1232 ns in all
    fail hold/func/FF: -0.0082 ns (at least 0), row_sram[0].u_sram.write_data[28]$_DFF_P_/QN to
         row_sram[0].u_sram.u_macro/wd_in[28]; 11 of 8698 endpoints miss, by 0.03275 ns in all
    fail slew/func/TT: 61.778 ps (at most 60), stat_busy$_DFF_P_/CLK; 1 of 2815 pins over
    fail unlisted/func: 16 crossings with no [[crossing]] entry: scan_in[15] (asynchronous) to u_tile7.scan_in[1] (clk)
    fail gds/cells: 1 cells differ between the GDS and the database: fmb_tile is not drawn as in its library

DRC, on that first GDS, found 6,644 markers on three M4 rules, none of which
the stock blocks have::

    fail rule/M4.AUX.3: 260 of 'M4 may not bend' at (114.45, 127.49) in fmb_top, ...
    fail rule/M4.S.1: 1328 of 'Min. vertical spacing between M4 : 24nm' at (54.74, 27.60) in fmb_top, ...
    fail rule/M4.W.3: 5056 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...

The places lie inside the tiles (x 54.7 um in the west column, 114.4 um in
the east), where the merged ``VIA_VIA45_1_2_58_58`` described below drew
both levels' M4. The levels check (the tile's own run says PASS on the same
GDS and RTL) and the goals passed, and ``--record`` wrote 14 figures to
runs/signoff.csv. The run took 51 minutes, most of it in DRC. Power at TT on
the workload was 137.1 mW, of which 124.0 mW in the tiles and the SRAMs.

The shift mode repeats the same slew and hold items. Sign-off's setup and hold
equal the flow's own extracted figures to the tenth of a picosecond.

Two of the failures were the flow's. The functional SDC's setup exception on
``scan_in`` made sign-off take the port as asynchronous into the tiles'
``scan_in``. It is now a ``[[crossing]]`` of scheme ``other`` in the functional
mode, with the structural proof of ``scripts/check_scan_ports.tcl`` as its
reason, and a run of ``--only lvs,crossings`` (build/signoff/top-fix-01)
passed crossings. The top's GDS had read the tile's GDS into cells that it
already held, which doubled every shape of the tile's cells and merged the
two levels' ``VIA_VIA45_1_2_58_58``, whose M4 differs. ``flow/gds.py`` now
reads the kit's cells first, prefixes the top's own vias with its name and
skips the tile's copies of cells that exist. An XOR of ``fmb_tile`` in the new
top GDS against the tile's GDS is empty on every layer.

IR drop at the workload's power, with the bumps of signoff/fmb_top_bumps.toml
as sources and the SRAMs at their estimated 2.0, 1.2 and 0.8 mW, was 0.67% on
VDD (4.71 mV) and 0.70% on VSS (4.87 mV), against the top's 2%.

The project's own checks
------------------------

``make checks`` ran on both routed levels (build/checks/summary.txt):

==================  ======  =======================================================
Check               Result  Figure
==================  ======  =======================================================
floorplan_tile      pass
floorplan_top       fail    chain 17 broken after 1,222 flops (see below)
vt_share_tile       pass    0.74% SLVT
vt_share_top        pass    2.48% SLVT
scan_ports_tile     pass    2 ports, 2,565 flops
scan_ports_top      pass    18 ports, 16 tile pins, 2,815 flops
scan_shift_tile     pass    2 chains, 2,565 flops
scan_shift_top      pass    18 chains, 23,335 flops (31 minutes)
xcheck_final        pass    no control output unknown after reset
flat_timing         fail    func SS -13.5 ps, func FF -8.0 ps; shift SS and FF met
==================  ======  =======================================================

The floorplan check's chain tracer followed at most eight buffers between two
flops, and the routed top's hold repair had put a longer string on chain 17.
With 32 it passed every item on the same database (run by hand, not through
``make checks``). Flat timing finds the top's own misses and, in addition,
hold misses at the weight stream's skid registers (-6.3 ps), because in a flat
run the port budgets count from the mean arrival of every register, the
tiles' included, which lie later than the top's.

``signoff run --only lvs,drc`` on the corrected GDS (build/signoff/top-fix-02)
passed LVS (7 of 7 items: the GDS's metal and vias traced to the cells' pins,
the tile traced to its pins) and DRC (3 of 3 items, 35 minutes), so the M4
markers came from the merged via alone. Not run here: the ECO, and a whole
run on the corrected GDS.
