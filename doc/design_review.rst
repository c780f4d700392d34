Nkongsamba-FMB design review
============================

Each row is a fault that a review of the plan showed with a concrete case,
together with its fix and the test or run that covers it. Rows R1 to R10 come
from the review of the first plan and rows S1 to S3 from the second review.
Bench runs are named by their plusargs, as in the Nkongsamba-FMB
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
     - The top's global route after placement (top-place-04): no overflow,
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
       top (top-place-04): own region 54.3% at the start and 55.9% placed,
       every item passes. CI runs the same check on the placed tile.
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
     - ``+test=workload``: 97.18%, so the passes do not stretch. The top's
       global route after placement has no overflow (R9).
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
