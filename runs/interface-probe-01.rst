Interface timing: stat_busy, the readout window and out_data in a reset
=======================================================================

Four sentences of the interface specification and the specification's
readout figures did not match what the RTL does. We measured each case with
a small probe bench that drives the RTL of commit 0748021 (the RTL of
release 1.1.2) with full-rate streams and ``out_ready`` high. The bench is
not part of the project and is not committed, because the documents alone
change and the testbench is released as it is. It was compiled with Icarus
Verilog 13.0 (``iverilog -g2012``) from the files of design.json and the
SRAM models of tb/models, at the default EXP_PES of 13. Edges count from the
start of simulation, and every port is sampled before the rising edge.

stat_busy
---------

One layer of Cin 1, E 1, W 8, H 1 (act_max 127) with its scale, projection,
expansion and activation packets. The last of its 16 beats moved at edge
224. ``stat_busy`` was still high after edge 224 and low after edge 225.
With a second configuration sent behind the first and held in tail, it fell
at 225 and rose again at 226, so the waiting configuration was read in the
cycle after the fall.

The readout counts beats from the port's pop registered once
(``beat_sent`` in rtl/fmb_readout.v), which keeps ``out_ready`` off that
path, so the decoder leaves tail one edge after the last beat. The layer
protocol and the idle row now say so.

Strip period
------------

Shapes of W 64 and H 2, 16 strips each, measured at ``u_tile0``'s
``dr_start`` and at the first beat of each strip (both gave the same
figure). D is the start of a strip's last drain.

==================  =============  ==============================  ================
Shape               Cycles/strip   Readout, from D                 Next first drain
==================  =============  ==============================  ================
Cin 20, E 11        183            ``rd_sel`` D + 52 to D + 179    D + 183
Cin 21, E 13        191            ``rd_sel`` D + 60 to D + 187    D + 191
Cin 4, E 17         207            ``rd_sel`` D + 76 to D + 203    D + 207
==================  =============  ==============================  ================

For Cin 4 and E 17 (the specification's worked example) the drain 0 of strip
5 started at edge 1215 (D0), pass 1's last MAC came at D0 + 48, drain 1 at
D0 + 52, the first ``rd_sel`` at D0 + 76, the last at D0 + 203 and the next
strip's first drain at D0 + 207. The specification had 203 cycles a strip,
with the next drain at the last ``rd_sel``. For Cin 20 and E 11 the
specification's estimate was 181 cycles, the weight packet's length, and
the engine takes 4n + 139 = 183 because the readout sets the pace.

The drain scheduler issues a strip's first drain only once the owed readout
has cleared, one edge after the readout issues its last channel, and an
issued drain reaches ``dr_start`` three cycles later (rtl/fmb_drain.v). The
window that the readout needs is therefore 139 cycles, not 135. The
specification's steady state, timing table, worked example and margins now
use 139. The sustained workload's window is 244 and is not affected.

out_data in a reset
-------------------

A layer of Cin 2, E 13, W 64 and H 2 sends a beat every eight edges here.
Sixteen runs pulled ``rst_n`` low for one to three edges, with A from 0 to 7
edges after beat 20 or 21. In 4 of the 16 ``out_data`` changed while
``out_valid`` was low: at A + 1 with A six edges after a beat (two runs), and
at A with A seven edges after a beat (two runs). No run changed it again in
the 40 edges after A. ``out_valid`` closes at A from the raw pin, while the
output head register still loads a queued or passing beat until the first
reset stage has cleared the queue (rtl/fmb_stream_out.v). That beat is one
that the reset drops anyway, so the interface's reset table now gives
``out_data`` its own row.

What was not run
----------------

The probe ran at EXP_PES 13 only. The other three points were not run. The
throughput count was read from the testbench, which counts the cycles as
the last output beat's cycle less the first input beat's, plus one, so both
ends are included (93,379 cycles in the workload run). The tables kept
across layers and the cycle in which a header is read are written as the
decoder is described for this change, without a run or a reading of its RTL
here.
