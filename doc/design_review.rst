Nkongsamba-FMB design review
============================

Each row is a fault that a review of the plan showed with a concrete case,
together with its fix and the test or run that covers it. Rows R1 to R10 come
from the review of the first plan, rows S1 to S3 from the second, rows
C1 to C15 from the review of the designed clock structure (specification,
section Clocking), rows K1 to K5 from the review of the clock changes of
release 1.1 (third split, trunk rule, early input capture registers), and
rows G1 to G11 from the review of the clock changes of release 1.1.1 (clock
wires estimated with the trunk's extracted values, gates settled against the
registers' mean, SRAM branches reaching 200 um), and rows H1 to H12 from the
review of the clock changes of release 1.1.2 (clock wire capacitance fitted
to the routed mean, centre placed where the splits agree, feed buffers for
long SRAM wires). Both reviews were made on the specification after the
changes had been tried at the tree stage, and before the release build was
recorded.

Testbench runs are named by their plusargs, as in the Nkongsamba-FMB
specification (section Reference model and test cases), and all of them pass
in sign-off's bench check at EXP_PES = 13. Where the covering run has not
been made yet, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 26 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - At Cin = 4 and EXP_PES = 16 a pass lasts 36 cycles and a drain 64. The
       next pass's last MAC overwrites shadows 10 to 15 before they are read,
       and two drains then compete for the tile requantizer and the scale and
       projection banks. Every Cin from 1 to 7 gives wrong sums.
     - serious
     - The last MAC of a pass waits until the drain before it has read its
       last shadow, and a drain starts only after the previous one has ended.
     - ``+test=shapes``, bit-exact, with layers of Cin 1 and Cin 7. At
       EXP_PES = 13 a pass is shorter than a drain for Cin up to 5.
   * - R2
     - With EXP_PES = 12 and E = 128 the partial last pass drained PEs 8 to 11
       as channels 128 to 131, which read output-channel scales and wrapped
       projection addresses. With EXP_PES = 16 and E = 120, projection words
       480 to 511 were never written, so every output was X after reset.
     - serious
     - A partial pass drains only its real channels, in 4n cycles, and the
       feeder drives the unused PEs' weights to zero.
     - ``+test=shapes``, from reset with every SRAM word X, with layers of
       E 17, 40 and 50 (last passes of 4, 1 and 11 values at EXP_PES = 13).
   * - R3
     - At W = 24 or 56 a row of Cin x W / 16 words gave no whole number of
       words a channel. Windows then read the neighbouring channel where
       padding belongs, and the row-complete count was wrong.
     - serious
     - Every channel starts on a word, a row is Cin x ceil(W / 16) words, and
       the feeder zeroes columns -1 and W and above.
     - ``+test=shapes``, with layers of W 8, 24 and 56.
   * - R4
     - A configuration packet sent in mid-layer was held until idle, so the
       expansion packets behind it never arrived and the engine hung with
       ``stat_error`` clear. A repeated expansion packet filled the free buffer
       and shifted every later pass by one.
     - serious
     - The decoder counts the layer's expansion packets. It discards a
       configuration, scale or projection packet in run, and an expansion
       packet in idle or tail, and sets ``stat_error``.
     - ``+test=errors``: a configuration in run and an expansion packet
       repeated after the last, each followed by a layer that must come out
       bit-exact, with ``stat_error`` checked.
   * - R5
     - With ``rst_n`` first sampled low at edge E0 while ``act_valid`` and
       ``act_ready`` are high, the ready register is still high in the next
       cycle. A beat then completes its handshake on the edge that clears the
       logic behind it.
     - serious
     - The first reset stage gates ``act_ready``, ``wgt_ready`` and
       ``out_valid``, which stay low until the tile stage has released. A word
       moved at E0 is dropped with the partial packet or row.
     - ``+test=reset`` and ``+test=reset +seed=5``: reset with a word in
       flight on each stream (and at six random points with seed 5), no
       transfer while any stage is in reset, and a weight word taken at edge
       R + 4.
   * - R6
     - A configuration with Cin = 60, or E from 129 to 255, was accepted. Its
       540-word expansion packets overran the 512-word buffer, and channel 128
       took an output channel's scale.
     - moderate
     - The decoder checks every configuration field. An out-of-range packet
       sets ``stat_error``, is discarded and opens no layer.
     - ``+test=errors``: each configuration field just out of range, each
       followed by a layer that must come out bit-exact.
   * - R7
     - A scale word carries four entries but the single-port scale table
       takes one a cycle, so at full stream rate three entries of four were
       lost.
     - moderate
     - The decoder takes a scale word at most every fourth cycle.
     - Every bench run loads its scales at full stream rate, and the
       workload's 97.18% includes the cost.
   * - R8
     - An output requantizer at four cycles a value needs 512 cycles for a
       strip's 256 sums against a window of 224, and throughput fell to about
       87.5%.
     - moderate
     - Each of the two output requantizer lanes takes a new value every cycle,
       so a strip reads out in 128 cycles.
     - ``+test=workload``: ``FIGURE mac_utilization_pct 97.18`` (93,379
       cycles), against at least 95.
   * - R9
     - At the feeder a central channel of 14.6 um (about 680 usable tracks)
       had about 1,360 nets crossing it.
     - moderate
     - The flow's top floorplan stage sizes the channel from the busiest
       cut, 19.10 um for its 712 nets, and the tile trunk runs on M5 and M7
       over the SRAM columns with sparse straps (387 nets on 684 tracks).
     - The top's global route after placement (top-place-04) has no overflow,
       with M3 at 43%, M5 at 47% and M7 at 33% of their tracks. The route
       guides of top-floorplan-01 show 1,063 nets crossing the spine at the
       feeder's height. The congestion map of the routed top is not made yet.
   * - R10
     - A die of 164 x 500 um gave the top's own region 56% or 52.5%
       instead of the 54% start.
     - moderate
     - The die is derived from measured areas. The tile comes from its cells
       at 58% and 1:2, the spine from the busiest cut, and the south band's
       height closes the own region at 54%.
     - The floorplan check (``scripts/check_floorplan.tcl``) on the placed
       top (top-place-04) passes every item, with the own region at 54.3% at
       the start and 55.9% placed. CI runs the same check on the placed tile.
   * - S1
     - With EXP_PES = 16, E = 17 and Cin = 4, the strip's second pass has one
       real value. A tile told only of the drain's start stepped through all
       16 shadows in 64 cycles. The next strip's first pass reloaded about
       seven of them meanwhile, and their products went into the finished
       strip's sums. With Cin of 8 or more the unused shadows are still zero,
       so ordinary tests pass.
     - serious
     - The tile port ``dr_valid`` is high exactly in the 4n cycles of real
       values, and the tile takes shadows and updates its sums only under it.
     - ``+test=shapes``, layer with Cin 4 and E 17 (a last pass of four
       values at EXP_PES = 13), on a tile that takes values only under
       ``dr_valid``.
   * - S2
     - In the sustained workload a pass computes while the previous one
       drains. With one merged read bus in the east column, the expansion word
       of every cycle and the projection word of 64 cycles in 288 collide, and
       a pass grows to 352 cycles (82% of peak). In the west column the row
       reads (up to six cycles in nine) collide with the drain's scale read
       every fourth cycle, and rows and scale entries shared one write bus.
     - serious
     - The projection banks have their own 64-bit read bus and the scale
       table its own 32-bit read and write buses, as in the RTL. The busiest
       cut was recounted with them at 1,099 nets.
     - ``+test=workload`` gives 97.18%, and the passes do not stretch. The
       top's global route after placement has no overflow (R9).
   * - S3
     - Two configurations before any expansion packet left the second waiting
       for the open layer, whose packets were queued behind it, so
       ``wgt_ready`` stayed low until reset. Scales or projection weights of
       the next layer sent right after the last expansion packet either wrote
       the single-port SRAMs under the drains' reads or waited for a
       configuration that could not arrive.
     - serious
     - A configuration in setup is an error. Scales and projection weights are
       accepted only in setup and are errors in idle, run and tail.
     - ``+test=errors``: a second configuration in setup (right after the
       first, and after the scales and projection weights), and scales and
       projection weights in run and in tail, each followed by a layer that
       must come out bit-exact.
   * - C1
     - The flat check required the mean of all registers to lie within 5 ps
       of the top's own mean. The tiles hold 88% of the registers, and a
       balance made at SS leaves the tiles' registers 30 ps earlier against
       the top's at FF (top's tree 0.651 of its SS delay at FF, the tile's
       0.497), so the rule could not pass at both corners.
     - serious
     - The flat run now counts the budgets from the same registers as the
       top. The top's SDC takes its reference from ``port_reference``, which
       in a flat session picks the top register nearest the top's own mean.
       The flat check holds that reference within 5 ps of the mean and
       reports the tiles' offset.
     - ``scripts/flat_timing.sh`` on the signed-off databases gives a
       reference 0.1 ps off the top's mean at FF, tiles 20.5 ps early and
       func FF hold +1.5 ps (-5.5 ps against the old reference).
   * - C2
     - The balance aimed the top's groups at the tile's latest register at
       SS with the 5% late derate, while the budgets and the clock report
       count from means midway between early and late, so the tiles were
       reported 20 to 26 ps late at SS.
     - moderate
     - None in the target. The latest register is the figure that the
       tile's Liberty gives, and setup into the tile is the side that the
       later tile clock relieves. The offset is reported at both corners.
     - ``make clock-report LEVEL=top`` on the clean build.
   * - C3
     - The tile port budgets (533 and 356 ps) add up to the period and leave
       no room for uncertainty and OCV on a path that uses both.
     - moderate
     - None in the budgets, which are the 60/40 split of the interface
       specification. Each level's own timing counts its 27 ps and its derates
       inside its share. Because the tile's ports are registered on both
       sides, a real path uses little of either share. Flat timing is the
       check of the sum.
     - ``scripts/flat_timing.sh``, func SS setup across the levels.
   * - C4
     - The figures came from the top's tree stage on the previous tile, so
       they do not describe the tile of the new tree.
     - moderate
     - The clean build rebuilds the tile, its views and the top's tree from
       them, and its record gives the figures.
     - runs/clean-build-01.rst.
   * - C5
     - The splits drive seven and six loads over about 150 um, against the
       115 um and five loads stated for a trunk stage.
     - minor
     - The specification now gives the splits as the heaviest nets of the
       trunk, with their measured load and slew (38 fF, 44 ps at SS after
       global routing).
     - top-cts-02, global route.
   * - C6
     - Hold at the stream inputs at FF. A register at the top's mean with a
       minimum input delay of 0 needs about 24 ps plus its hold time, which
       a pin beside it does not give.
     - moderate
     - None in the budget. Hold repair pads each input path, as it did on
       the signed-off top, and the interface now states the outside's hold
       requirement of 0 ps at the outputs.
     - Sign-off timing, ``hold/func/FF`` at the top.
   * - C7
     - The tile ports have no minimum budgets.
     - moderate
     - Both levels take a minimum input and output delay of 0 ps against
       their own registers' mean, and the flat check times hold across the
       boundary.
     - ``scripts/flat_timing.sh``, func and shift FF hold.
   * - C8
     - Hold between register groups at SS is not planned, and groups with
       different stage counts drift apart at FF.
     - moderate
     - Repair fixes hold at SS and FF in one session, and sign-off checks
       both. The per-group means at both corners are reported.
     - Sign-off timing at every corner and the clock report of the clean
       build.
   * - C9
     - Scan shift times every Q to SI hop, which the functional mode leaves
       untimed.
     - moderate
     - The repair stages leave ``scan_en`` free, so shift paths get hold
       repair with the functional ones, and sign-off times mode ``shift``.
     - Sign-off timing (``hold/shift/FF``) and ``make scan-sim``.
   * - C10
     - The SRAM timing was not given, and an SRAM balanced to the mean of
       its drivers and readers comes up to half their spread after its
       drivers, which needs hold padding at its inputs.
     - moderate
     - The specification now gives the SRAMs' clock-to-output, hold and
       derate as estimates. The target stays, because the write-side paths
       into the SRAMs were the top's worst setup paths (+8.8 ps).
     - Sign-off timing at the SRAM inputs and top-cts-02 after global
       route.
   * - C11
     - The interface gave ``scan_en`` and ``scan_in`` the stream inputs'
       functional budget, which the west pins cannot meet at 889 ps.
     - moderate
     - ``scan_en`` is constant in mode ``func`` and ``scan_in`` has only its
       hold timed there, with the written reason in the SDC. The interface
       table now says so.
     - ``scripts/check_scan_ports.tcl`` and the sdc and exceptions checks of
       sign-off.
   * - C12
     - The boundary between the groups of taps 1 and 2 lies at the centre
       node's height, inside the feeder, so short paths between its
       registers could part at the centre.
     - moderate
     - None. The feeder's free registers lie below that height (group 1
       holds 159 registers and group 2 six), and its gates each hang on one
       net chosen by arrival.
     - top-cts-02, register groups.
   * - C13
     - The mean clock arrival and the tolerances of the balance were not
       defined.
     - moderate
     - The specification now defines the mean (midway between early and
       late, over the top's registers without gates, SRAMs or tiles) and
       gives the stage rule's half-stage tolerance.
     - Specification, section Clocking.
   * - C14
     - The busiest cut leaves out the clock nets that cross it.
     - minor
     - None. About ten clock nets cross the cut against 1,099 signal nets.
     - Top global route with no overflow.
   * - C15
     - Stated figures did not add up. A tile is 83.5 um of wire from its
       split, not 56, and the south band below the tiles is 23.76 um tall.
     - minor
     - Corrected in the specification.
     - Specification, section Clocking.
   * - K1
     - The balance is made at SS against the tiles' latest register, and the
       tiles' earliest registers came 21.2 to 33.8 ps before the top's mean
       at FF in the routed 1.0.1 build. Each level counts its 0 ps hold
       budget on ``rd_data`` from its own mean, so both levels' budget checks
       can pass while flat hold from a tile into the readout misses by up to
       25.8 ps.
     - moderate
     - None in the budgets. The third split and the trunk rule put the tiles'
       registers at -16.4 to -19.1 ps against the mean at FF and +13.0 to
       +15.6 ps at SS at the tree stage, and the tile keeps 10 ps of its own
       hold margin for flat timing.
     - Flat timing at FF (scripts/flat_timing.sh) in the release 1.1 build:
       +10.0 ps of hold in both modes, with the routed tiles 11.0 to 17.8 ps
       before the mean at FF (runs/release-1.1.rst).
   * - K2
     - An input capture register 15 ps ahead of the mean at FF is seen by the
       hold check with the late derate, 0.7 ps after the reference, so the
       stream inputs' padding is only partly removed.
     - moderate
     - The early offset was raised to 35 ps at SS and then dropped (row K3).
       The capture registers' gates are balanced to the target, with a reach
       of up to 120 um, instead of coming 40 ps late as in 1.0.1.
     - Hold buffers of the ports' class (``make power-groups``): 646 in
       release 1.1 against 2,058 in 1.0.1, with a mean clock difference of
       -0.2 ps at FF (runs/release-1.1.rst).
   * - K3
     - Paths launched from the early input capture registers lose that
       offset in hold at FF. Where they drive SRAM write pins, which need 50 ps of
       hold by their views, the padding can move from the inputs to those
       paths.
     - moderate
     - Shown at the tree stage: with the capture registers 35 ps early the
       stream inputs' hold buffers fell from 970 to 751, and 552 appeared on
       paths out of the capture registers. The early offset was dropped.
     - Tree-stage trials recorded in runs/top-cts-03.rst. Release 1.1,
       without the offset, has 98 hold buffers on SRAM paths and 304 on the
       top's register pairs (runs/release-1.1.rst).
   * - K4
     - The node table said the centre drives both splits, and the shared
       trunk rule no longer held for the band, whose paths to a tile now
       part at the centre and carry one more stage of OCV.
     - minor
     - The table names the centre as the driver of the three splits, and
       the text says that paths between a tile and the band part at the
       centre.
     - Specification, section Clocking.
   * - K5
     - The tree stage estimates clock wires with M5's resistance and
       capacitance per micron, so it might not see the trunk's wider wires,
       and the balance could drift by up to 11 ps once routed.
     - minor
     - The placement estimate did read a double-width rule (427.5 ps at SS
       with it and 468.8 ps without, runs/clock-trunk-01.rst), but that rule
       broke the PDK's width tables. The trunk now has twice the spacing at
       the minimum width, so its wires are the width that the estimate
       assumes.
     - The routed mean against the tree stage's estimate: 446.0 ps against
       460.9 ps at SS in build 01 of release 1.1
       (runs/release-1.1-build-01.rst), and 433.7 against 460.6 ps in the
       release build (runs/release-1.1.rst), 26.9 ps early and outside the
       15 ps aim. The trunk's routes are straight there; the routed trunk
       nets carry 20 to 29% less wire capacitance than the estimate's M5
       figure per micron, so each trunk buffer is 1.9 to 4.6 ps faster
       (runs/release-1.1.rst, section Routed mean against the estimate).
   * - G1
     - The balance leaves the tiles 16.6 ps either side of the top's mean, 3.4
       ps inside the 20 ps aim. With the trunk estimated as routed, the
       leaves' and other plain nets' understatement makes the top's
       registers route later than estimated while the tiles' pins follow the
       trunk, so the tiles can come more than 20 ps early at FF.
     - serious
     - None in release 1.1.1. The aim M should allow for the plain nets'
       routed offset, or those nets should carry the trunk's rule so that one
       estimate fits every clock net.
     - Tiles' registers against the top's routed mean: +2.1 to +11.2 ps at
       SS and -23.9 to -15.5 ps at FF in the release 1.1.1 build
       (runs/release-1.1.1.rst). The aim is missed at FF by 3.9 ps.
   * - G2
     - The gates follow the registers' mean, and no step holds that mean to
       the aim M, so a drift of the mean moves the tiles' margin too.
     - minor
     - None. The tree stage prints the mean and M.
     - Tree stage: aim 424.0 ps, mean 422.4 ps at SS, 280.1 ps at FF
       (release 1.1.1 build, ``cts.log``).
   * - G3
     - The tree stage's own spread after the gates' pass is 40.7 ps, which
       leaves nothing for routing against the 40 ps aim, and moved gates hang
       on plain wires that route later than estimated.
     - serious
     - None in release 1.1.1.
     - Top's registers' spread, routed: 56.0 ps at SS and 37.1 ps at FF in
       the release 1.1.1 build (runs/release-1.1.1.rst). Per-node arrivals,
       read by a probe script outside the project on the earlier build of
       the same flow on the AMD machine, moved 22 to 30 ps from the tree
       stage to routing for the staged gates and register group 2 and 14 to
       20 ps for the rest.
   * - G4
     - A late gate may be moved onto a split or a tap, whose other sinks
       (tiles, groups, SRAM branches) are then delayed after they were
       balanced.
     - minor
     - None. The moved gates went onto pair tap 0, the band's group root and
       register group 2's first stage, not onto a split.
     - Tile clock pins: 295.5 to 304.7 ps at SS routed, northern and
       southern pairs within 9.2 ps (293.6 to 301.4 ps in release 1.1;
       release 1.1.1 build).
   * - G5
     - Hold at the tile ports needs more data delay where the tiles come
       early at FF (G1).
     - minor
     - Hold repair pads these paths, as before.
     - Hold at FF +9.7 ps at the top and +10.0 ps in flat timing; hold
       buffers by class in runs/release-1.1.1.rst.
   * - G6
     - Scan hops into a leaf behind a new stage or on a moved gate see that
       stage as skew, and its plain wire routes later than estimated.
     - minor
     - Hold repair pads them; the chains are reordered by leaf.
     - Hold buffers of the scan-hop class and shift hold in flat timing
       (runs/release-1.1.1.rst).
   * - G7
     - The northern SRAMs' branch wires (122 and 165 um) have no rule, so
       they route later than the estimate gives them, and the SRAMs come after
       their targets.
     - minor
     - None.
     - Routed SRAM clock pins: row_sram[3] +2.2 ps and weight_sram[3] +6.3
       ps from the mean at SS (release 1.1.1 build); sign-off passes, with
       the SRAM paths' slack estimates only (typical view).
   * - G8
     - Register group 2's first stage now also drives the northern SRAMs'
       wires, so that stage is no longer the group's own and the group comes
       later than balanced.
     - serious
     - None in release 1.1.1. The SRAM wires should take a buffer of their
       own on that net, or the group's stages should be judged again after
       the SRAM branches.
     - Register group 2: 439 ps at the tree stage and 469.0 ps routed at SS,
       the latest of the top's registers (probe script outside the project,
       on the AMD build of the same flow; the release build's latest
       register is 470.2 ps, runs/release-1.1.1.rst).
   * - G9
     - The clock edge at the end of a 165 um branch wire can be slow, and the
       SRAM's view does not respond to clock slew.
     - minor
     - The wire ends at the SRAM's clock gate. The flow's clock pin check
       (58 ps at SS) covers the gate's pin.
     - No register clock pin over 58 ps at SS after routing, and sign-off's
       clock slew passes (release 1.1.1 build).
   * - G10
     - Shift at 10 ns adds no path of its own; the skews of G6 and G7 apply
       in shift too.
     - minor
     - None needed.
     - Flat timing in mode ``shift`` (runs/release-1.1.1.rst).
   * - G11
     - Every top clock net is estimated with the trunk's values, but only the
       trunk's nets carry the rule; stages, gate wires, SRAM wires and leaves
       route at 0.163 to 0.178 fF/um, so the routed mean comes late.
     - serious
     - None in release 1.1.1 (see G1).
     - Routed mean 441.0 ps against the tree stage's 422.4 ps at SS, 18.6 ps
       late against the 15 ps aim (release 1.1.1 build).

   * - H1
     - The aim puts the tiles about 15 to 17 ps from the top's mean at each
       corner, which leaves 3 to 5 ps of the 20 ps aim for the spread
       between the tiles, the tiles' estimate error and the routed mean's
       error against the estimate, although the last may reach 15 ps under
       its own aim. The two aims cannot both be met with their full
       tolerances.
     - serious
     - The specification (section Balance) now gives this budget. T(SS) and
       T(FF) come from the mean tile clock pin plus the tile's latest (SS)
       and earliest (FF) register, so the tiles' own spread adds to it.
     - Release 1.1.2 build, routed clock report at SS and FF.
   * - H2
     - The fitted capacitance lies between the trunk's and the leaves'. The
       mean matches because the errors cancel on one tree, and the tiles,
       which hang on the trunk alone, keep the trunk's error. The fit was
       checked at SS only.
     - serious
     - The fit's errors at FF are now given (section Top trunk). The tile pin
       bias is not taken out of T(SS) and T(FF) in release 1.1.2.
     - Release 1.1.2 build, routed clock report at FF against the tree
       stage's estimate.
   * - H3
     - The balance's own tolerances fill the 40 ps spread aim at the tree
       stage (groups within half a BUFx12 stage, gates from 15 ps early to
       10 ps late), and the estimate misplaces single registers by -10.9 to
       +8.6 ps.
     - serious
     - None in release 1.1.2. Steps finer than a BUFx12 stage (sizing the
       last stage or moving the group root) are left open.
     - Release 1.1.2 build, routed spread at SS.
   * - H4
     - The fit meets the 15 ps aim by construction on the build it was
       fitted on, and it absorbed register group 2's routed slowdown, which
       the feed buffers remove.
     - minor
     - The value stays a committed setting that names the build it came
       from. A change of the trunk, its rule or the attachment rules calls
       for a new fit.
     - Release 1.1.2 build, routed mean against the tree stage's estimate.
   * - H5
     - Hold is repaired at the tree stage with 10 ps of margin, but the
       estimate's register errors span about 20 ps, largest on long M4
       leaves, so hops between leaves can miss hold once routed. Shift at
       10 ns adds no case of its own.
     - minor
     - None before routing. The ECO round and the hold round repair what
       routing leaves.
     - Release 1.1.2 build, sign-off hold at FF in func and shift, hold
       buffers on scan hops.
   * - H6
     - An SRAM's long wire keeps its delay at FF while the register trees
       speed up, so an SRAM set on its target at SS comes after its
       registers at FF and costs hold buffers on its input paths.
     - serious
     - None in release 1.1.2. Aiming each SRAM, and each gate past 60 um,
       between the corners with its own branch's ratio is left open.
     - Release 1.1.2 build, hold buffers on SRAM paths and their clock
       difference at FF.
   * - H7
     - A feed beside a pair tap takes a split's net as its input, after the
       centre has been placed on the splits' agreement, so the split with
       the feed carries one load more.
     - serious
     - None in release 1.1.2, where one feed (``weight_sram[3]``, beside
       ``clock_tap_2``) lands on the northern split. Placing the centre
       after the SRAM branches, or keeping feeds off trunk nets, is left
       open.
     - Release 1.1.2 build, the tiles' clock pins by half at SS.
   * - H8
     - With a feed the SRAM sees the driver's input plus a BUFx12 that
       drives only its wire, so its arrival differs from the one it was
       chosen by, and a 200 um wire can give a slow clock edge.
     - minor
     - The SRAM's arrival is read again once the feed is in, and the SRAM
       stages that follow use it. The flow's clock pin check (58 ps at SS)
       covers the SRAM gates' pins.
     - Release 1.1.2 build, clock pin slews after routing.
   * - H9
     - An SRAM branch could land on a net below a clock gate and then be
       clocked only while that gate is enabled.
     - serious
     - None needed. Branches and feeds attach only to trunk buffers, register
       group stages and the builder's buffers below a group root
       (``flow/top/clock.tcl``), none of which lies below a clock gate.
     - Release 1.1.2 build, sign-off equivalence and bench on the routed
       netlist.
   * - H10
     - The centre's net runs about 225 um to the two splits, over the 115 um
       that the plan allows a trunk stage.
     - minor
     - The specification now lists the centre with the splits as the
       exceptions. Its net was as long before the move.
     - Release 1.1.2 build, routed clock report (the splits' pins).
   * - H11
     - The tiles may launch up to 20 ps late at SS and capture up to 20 ps
       early at FF against a top register up to 20 ps after the mean, and
       the review could not check the port budgets against that.
     - minor
     - None needed. Sign-off's port budget checks and the flat timing run
       hold the tile ports at both corners.
     - Release 1.1.2 build, sign-off port checks and flat timing.
   * - H12
     - The section Measured arrivals still says that the balance is made at
       SS and does not name its release.
     - minor
     - The section now names release 1.0's clean build and points to the
       release records for later figures.
     - None needed.
