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

The record was then written again from this tile
(``signoff run signoff/fmb_tile.toml --record``, runs/signoff.csv), and that
run gave::

    SIGNOFF PASS fmb_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

Top, tree stage
---------------

The top's flow started at commit d75ed33, on the tile's new views, whose
latest register at SS is 154.1 ps after the clock pin (195.1 ps before). The
register groups then needed fewer stages than on the previous tile
(top-cts-02: band 0, group 1 three, group 0 three, group 2 five)::

    target 503.3 ps at SS: the tiles' registers, with an insertion of 161.8 ps
    register group band: 0 stages below its tap, 513.8 ps
    register group 1: 1 stages below its tap, 491.8 ps
    register group 0: 1 stages below its tap, 501.6 ps
    register group 2: 3 stages below its tap, 501.5 ps
    clock tree: mean arrival 469.5 ps at SS, 305.9 ps at FF
    [INFO RSZ-0032] Inserted 1319 hold buffers.
    setup WNS at SS 10.0 ps, hold WNS at FF 8.5 ps

``scripts/clock_report.sh`` on the stage's database, against the builder's
tree of top-cts-01 and the trunk on the previous tile of top-cts-02:

============================================  ================  ================  ================
Figure                                        builder           trunk, old tile   trunk, new tile
============================================  ================  ================  ================
top's registers, mean at SS / FF              595.7 / 370.7 ps  493.6 / 321.3 ps  467.1 / 304.1 ps
top's registers, spread at SS / FF            136.7 / 90.7 ps   91.4 / 45.3 ps    53.9 / 34.2 ps
tile clock pins at SS                         322.7 to 444.7    318.6 to 324.5    317.8 to 322.8
tile registers against the mean, SS           -77.9 to +44.1    +20.1 to +26.0    +4.8 to +9.8
tile registers against the mean, FF           -54.8 to +8.2     -9.2 to -3.9      -24.1 to -19.7
SRAM clock pins against the mean, SS          -44.0 to +60.8    -9.6 to +45.3     -4.4 to +26.1
SRAM clock pins against the mean, FF          -23.7 to +30.0    -8.9 to +19.9     -4.3 to +17.3
worst tile port setup paths part at           first buffer      centre node       centre node
worst tile port hold paths part at            first buffer      centre node       a split
delay buffers at a root                       13                0                 0
hold buffers in the database (``hold*``)      4,419             2,827             3,074
clock network power at SS / FF                3.23 / 5.35 mW    2.91 / 4.81 mW    2.75 / 4.53 mW
setup / hold WNS at the tree stage            -11.1 / +8.4 ps   +15.0 / +8.1 ps   +10.0 / +8.5 ps
============================================  ================  ================  ================

The tiles' registers count the tile's latest register at SS and its earliest
at FF, as the report does. At SS they sit within 10 ps of the top's mean. At
FF they sit 20 to 24 ps early, because the balance is made at SS and the
tile's tree shrinks more from SS to FF than the top's trunk and wires do
(design review C1). ``runs/fmb_top_clock.png`` shows the structure.

Top, global route
-----------------

The global-route stage (685 s) repaired and rerouted incrementally, with no
overflow, and passed its gate for detailed routing::

    worst slack max -32.66
    worst slack min -6.03
    setup WNS at SS -0.3 ps, hold WNS at FF -3.1 ps

==============================================  ==================  =================
Run                                             setup WNS at SS     hold WNS at FF
==============================================  ==================  =================
builder's tree (top-route-01)                   -22.7 ps            -13.8 ps
trunk on the previous tile (top-cts-02)         -13.0 ps            -14.4 ps
trunk on the new tile (this build)              -0.3 ps             -3.1 ps
==============================================  ==================  =================

Top, detailed routing and the ECO
---------------------------------

The first ``make signoff`` stopped during the top's detailed routing. The
next one ran in the same clone at commit fa27876, whose changes since d75ed33
touch only documents and the flat check, so every stage found its inputs
unchanged up to detailed routing, which started again from the global-route
database. The tile's sign-off ran again first and passed, now with the record
check::

    SIGNOFF PASS fmb_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Stage times of the top, on 8 threads::

    drt 5354 s  extract 40 s  eco 4734 s  extract 36 s  swap 75 s  final 33 s
    extract 39 s  final_report 138 s

Detailed routing ended with no violation after 17 passes. The ECO and the
swap stage then left hold at -21.1 ps at FF on 45 endpoints, 12 slew misses
at SS and two clock pins at 80 ps, as top-eco-03 describes. The run was
stopped before its views, and a sign-off run on a copy of the database
confirmed these three failures and passed the rest. The second ECO round of
top-eco-03 was then added to the flow (commit 1fdd007), and ``make signoff
THREADS=8`` started again in the same clone. The tile's new stage kept its
database byte for byte, so only the tile's final reports, views and sign-off
ran again, and the top continued after its swap stage.
