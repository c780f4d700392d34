clean-build-01: both levels from a fresh clone
==============================================

The sign-off build runs in a fresh clone with an empty build folder, as
``make signoff THREADS=8`` does it. The tile's flow ran first on its own
(``make LEVEL=tile THREADS=8 final views``, commit 9d09f19), since the top
reads the tile's views. The clone was then brought to commit d75ed33, whose
later changes touch only the top's constraints, the flat check and the
documents, and ``make signoff THREADS=8`` started there. Its tile stages
found their inputs unchanged and did not run again.

Tile
----

Stage times of the tile, on 8 threads::

    synth 38 s  floorplan 12 s  pins 9 s  macros 9 s  pdn 32 s  scan 10 s
    gpl 114 s  resize 34 s  dpl 16 s  cts 161 s  grt 475 s  drt 784 s
    extract 24 s  eco 529 s  extract 22 s  swap 55 s  final 15 s
    extract 22 s  final_report 90 s  abstract 132 s

The synthesized netlist is byte-identical to the signed-off build's. The tile
now has its own clock tree (tile-cts-02), and its placement differs from the
signed-off one because the placement stages no longer time ``scan_en`` at
889 ps. The ECO found hold at +3.6 ps at FF against its 10 ps floor::

    extracted: setup WNS at SS 41.3 ps, hold WNS at FF 3.6 ps, 0 slew or capacitance misses, 0 clock pins over 58 ps at SS:
    legalising 164 new or resized cells around 27626 locked ones
    repaired, before routing: setup WNS at SS 41.3 ps, hold WNS at FF 10.0 ps, clock pins over 58 ps at SS:
    wires cut on 328 nets, of 164 new or resized cells and of nets whose pins changed

It legalised only the 164 cells that it added or resized, not the locked
well taps, and routed only the 328 nets that they touch, where the signed-off
tile's ECO had routed every signal again (56 minutes against 9).

``signoff run signoff/fmb_tile.toml`` on this tile passed every check but
one::

    SIGNOFF FAIL fmb_tile (not signed off): 26 passed; failed: record; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

The record check holds the main figures within 2% of runs/signoff.csv, which
held the previous tile's. The new tree took 3.5% off the cell area, 3.0% off
the wire and 11.6% off the power::

    cell_area_um2   3539.8, recorded as 3669.5 (within 73.4)
    power_mw        7.7053, recorded as 8.7132 (within 0.174)
    wire_length_um  89161, recorded as 91921 (within 1.84e+03)

========================================  ===================  ===================
Figure                                    tile of 4cf4a57      this build
========================================  ===================  ===================
setup WNS at SS, func                     +39.5 ps             +41.4 ps
hold WNS at FF, func and shift            +9.2 ps              +9.2 ps
hold WNS at SS, func                                           +24.5 ps
mean clock insertion at SS / FF           190.7 ps at SS       144.4 / 92.1 ps
Liberty clock tree path at SS, min / max  163.6 / 195.1 ps     105.1 / 154.1 ps
register clock skew at SS                 24.0 ps              37.5 ps
worst register clock slew                                      45.3 ps
port registers' skew                                           20.2 ps
cell area                                 3,669.5 um2          3,539.8 um2
placed cells                                                   27,984
SLVT share                                0.74%                0.24%
power at TT on the workload               8.71 mW              7.71 mW
clock network power                                            0.95 mW
static IR drop                            0.30%                0.39%
DRC, LVS, router violations               clean                clean
========================================  ===================  ===================

Top
---

The top's flow started at commit d75ed33 after the tile's sign-off run and
had not finished when this record was written. Its stages, the top's
sign-off, the clock report and the project's checks are still to come.
