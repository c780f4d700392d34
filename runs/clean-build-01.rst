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

Top, second ECO round, second swap and sign-off
-----------------------------------------------

The second round and the second swap are described in top-eco-03. Their
stage times on 8 threads were eco2 4,516 s, swap2 70 s, final 30 s. Because
the swap script changed for ``swap2``, the first swap ran again at both
levels and gave its databases byte for byte (``cmp`` against the earlier
files), so the second round did not run again at the top. The tile's new
stages kept its database byte for byte, its ``6_final.odb`` equalled the one
signed off before, and so did its LEF and three Liberty files, which the top
reads. The tile's last stage scripts are those of commit a7ee483. At commit
f6837eb the swap script gained a pass that is off for the first swap, and
copies of the tile's two swap stages run with the new script gave the same
databases byte for byte, so the tile was not built again. Later checks of
the Makefile ran the tile's first swap, second round and second swap at
f6837eb's scripts in the build itself, and each gave its database byte for
byte.

To fit the session, the steps of ``make signoff`` then ran by hand, beside
each other, with the recipe's own commands: ``make LEVEL=tile final views``,
then ``signoff run signoff/fmb_tile.toml`` on 6 threads beside ``make
LEVEL=top final views`` on 8, then ``signoff run signoff/fmb_top.toml
--record`` on 8 threads beside ``make LEVEL=top clock-report`` and
``make checks``. The top's run recorded its figures, since the previous ones
were those of the builder's tree and the previous tile.

Final report of the top (one session a corner, sign-off's SDC)::

    corner SS  setup_wns_ps 8.6   hold_wns_ps 23.7  clock_pin_slew_max_ps 49.7
    corner TT  setup_wns_ps 197.7 hold_wns_ps 13.4  clock_pin_slew_max_ps 42.4
    corner FF  setup_wns_ps 239.9 hold_wns_ps 2.7   clock_pin_slew_max_ps 39.7
    vt_slvt_pct 1.24

``make clock-report LEVEL=top`` on the routed top, against the tree stage:

============================================  ==================  ==================
Figure                                        tree stage          routed
============================================  ==================  ==================
top's registers, mean at SS / FF              467.1 / 304.1 ps    497.5 / 328.4 ps
top's registers, spread at SS / FF            53.9 / 34.2 ps      70.4 / 57.0 ps
tile registers against the mean, SS           +4.8 to +9.8        -9.1 to +9.6
tile registers against the mean, FF           -24.1 to -19.7      -33.8 to -21.2
SRAM clock pins against the mean, SS          -4.4 to +26.1       -17.2 to +26.6
SRAM clock pins against the mean, FF          -4.3 to +17.3       -11.5 to +17.4
delay buffers at a root                       0                   0
hold buffers in the database (``hold*``)      3,074               3,423
clock network power at SS / FF                2.75 / 4.53 mW      3.02 / 5.00 mW
setup / hold WNS                              +10.0 / +8.5 ps     +8.6 / +5.0 ps
============================================  ==================  ==================

The routed figures include the two ECO rounds. The first round's 51 clock
buffers at far clock pins of the broadcast's and the readout's gated branches
moved those registers 50 to 90 ps later, which widened the spread. The hold
buffers grew from 3,074 to 3,423, of which the two rounds inserted 226 and
96. The worst
setup path at a tile port has 149.8 ps, and the worst hold path at a tile
port 38.5 ps at FF (``scan_in[1]`` into tile 0).

The project's checks (``make checks``)::

    flat_timing func SS PASS: setup worst slack 8.6 ps, total 0.0 ps
    flat_timing shift SS PASS: setup worst slack 1798.7 ps, total 0.0 ps
    flat_timing func FF PASS: hold worst slack 5.0 ps, total 0.0 ps
    flat_timing shift FF PASS: hold worst slack 5.0 ps, total 0.0 ps
    checks: 10 passed, 0 failed

The four-state reset of the final top netlist, the scan ports of both
levels, scan shift through all 18 chains and 23,335 flops, the floorplan
checks and the SLVT share (tile 0.24%, top 1.25%) pass as well.

``signoff run signoff/fmb_top.toml --record`` on the top gave::

    figures: bench_mac_utilization_pct=97.18 bench_cycles=93379 synth_cells=21603 die_area_um2=79573 core_area_um2=78884 cell_area_um2=3643.1 wire_length_um=5.4812e+05 power_mw=129.31 period_ns=0.889 setup_slack_ns=0.008634 hold_slack_ns=0.004957 timed_endpoints=17662 exceptions=3 excepted_endpoints=18
    SIGNOFF PASS fmb_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

and the tile's run beside it::

    SIGNOFF PASS fmb_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

The top against its last sign-off (top of ffd4797, top-signoff-02):

========================================  ===================  ===================
Figure                                    top of ffd4797       this build
========================================  ===================  ===================
setup WNS at SS, func                     +8.8 ps              +8.6 ps
hold WNS at FF, func and shift            +6.6 ps              +5.0 ps
worst path                                into row_sram[3]     inside the readout
SLVT share                                4.65%                1.25%
port registers' skew at SS                41.0 ps              20.6 ps
worst clock pin slew at TT                49.6 ps              42.4 ps
top's registers, mean / spread at SS      580.4 / 156.5 ps     497.5 / 70.4 ps
delay buffers at a root                   13                   0
cell area (signoff's figure)              3,711.9 um2          3,643.1 um2
wire                                      547,575 um           548,125 um
power at TT on the workload               137.1 mW             129.3 mW
static IR drop, VDD / VSS                 0.673% / 0.696%      0.671% / 0.694%
DRC (258 rules), LVS, router              clean                clean
flat timing, func FF hold                 -5.5 ps              +5.0 ps
========================================  ===================  ===================

The power fell mostly with the tile (8 x 1.0 mW). Not run on this build: a
single uninterrupted ``make signoff THREADS=8`` in a fresh clone of commit
f6837eb, which would repeat every stage above in about six hours.
