Nkongsamba-FMB interface
========================

The engine has one clock, ``clk``, and a synchronous active-low reset,
``rst_n``. It talks to the NPU scratchpad over three 128-bit valid/ready
streams on the south edge: activation rows in (``act_``), packets of
configuration, scales and weights in (``wgt_``), and output beats out
(``out_``).

Parameters
----------

=============  =======  =====================================================
Name           Value    Meaning
=============  =======  =====================================================
EXP_PES        13       expansion PEs per tile (12, 13 or 16 accepted)
TILE_CHAINS    2        scan chains per tile
TOP_CHAINS     2        scan chains of the top's own registers
SCAN_CHAINS    18       8 x TILE_CHAINS + TOP_CHAINS, the width of the top's scan ports
=============  =======  =====================================================

EXP_PES is set in ``rtl/fmb_params.vh``, which the RTL and the testbench
include. Its value is chosen from the cell count of the first synthesis (see
the specification, section EXP_PES).

Top ports
---------

=============  =========  =====  ======  ================================================
Port           Direction  Width  Edge    Meaning
=============  =========  =====  ======  ================================================
clk            in         1      west    the only clock
rst_n          in         1      west    synchronous reset, active low
scan_en        in         1      west    scan shift enable, low in functional operation
scan_in        in         18     west    scan chain inputs
scan_out       out        18     west    scan chain outputs
stat_busy      out        1      west    a layer is open or its outputs are not all sent
stat_error     out        1      west    a packet was discarded since the last reset
act_valid      in         1      south   activation word offered
act_ready      out        1      south   activation word taken when valid is high
act_data       in         128    south   activation word
wgt_valid      in         1      south   weight-stream word offered
wgt_ready      out        1      south   weight-stream word taken when valid is high
wgt_data       in         128    south   weight-stream word
out_valid      out        1      south   output beat offered
out_ready      in         1      south   output beat taken when valid is high
out_data       out        128    south   output beat
=============  =========  =====  ======  ================================================

Scan chains ``2t`` and ``2t + 1`` belong to tile ``t`` (t = 0 to 7), and chains
16 and 17 to the top's own registers. In the RTL, ``scan_out`` of the top's own
chains is tied low. The chains are stitched after synthesis, and every
``scan_out`` is then the end of its chain ANDed with ``scan_en``. ``scan_in`` is
read only while ``scan_en`` is high. With ``scan_en`` low every scan flop takes
its functional input and every ``scan_out`` is low. The pin order of both
edges is given in the integration notes (section Pin order).

Stream transfers
~~~~~~~~~~~~~~~~

A word moves on a rising edge of ``clk`` at which valid and ready are both
high. Every stream is registered on both sides inside the engine. The ready
outputs and ``out_valid`` come straight from registers and do not depend
combinationally on an input. A source may assert valid at any time and must
then hold valid and data until the transfer. ``out_data`` holds its value
while ``out_valid`` is high and ``out_ready`` is low.

Port timing
~~~~~~~~~~~

Every functional port is registered inside the engine, and the outside of the
engine gets 40% of the period. Every budget counts from one reference edge,
the mean clock arrival at the top's own registers, which the specification
defines (section Reference edge). The integration notes give its arrival at
each corner (section Clock).

======================================  ======  =====================================================
Ports                                   Mode    Budget outside the engine, from the reference edge
======================================  ======  =====================================================
``act_``, ``wgt_``, ``out_`` inputs     func    settle at most 355 ps after it and change no earlier than it
``act_``, ``wgt_``, ``out_`` outputs    func    settle at least 355 ps before the next one, held 0 ps
``rst_n``                               func    as the stream inputs
``scan_en``                             func    held low
``scan_in``                             func    hold as the stream inputs, setup in ``shift`` only
``scan_out``, ``stat_``                 func    as the stream outputs
every input and output                  shift   4 ns
======================================  ======  =====================================================

On a tile port path the top has 60% of the period (533 ps) and the tile 40%
(356 ps), each counted from the mean clock arrival at its own registers, with
minimum input and output delays of 0 ps. Each level's share includes its own
uncertainty and derates.

Weight-stream packets
---------------------

Every packet starts with a header word, followed by ``length`` payload words.

=========  ==========  ====================================================
Bits       Field       Meaning
=========  ==========  ====================================================
[3:0]      type        1 configuration, 2 scales, 3 projection weights,
                       4 expansion weights, and any other value is unknown
[15:4]     (ignored)
[27:16]    length      payload words that follow the header
[127:28]   (fields)    configuration fields, ignored in other types
=========  ==========  ====================================================

Configuration packet (type 1, length 0):

=========  ==========  ===========================================
Bits       Field       Accepted range
=========  ==========  ===========================================
[39:32]    cin         1 to 56
[47:40]    e           1 to 128
[55:48]    w           8 to 64, a multiple of 8
[79:64]    h           1 to 65535
[87:80]    act_max     1 to 127
=========  ==========  ===========================================

Other bits are ignored. In what follows ``words = ceil(w / 16)`` and
``passes = ceil(e / EXP_PES)``.

Scale packet (type 2, length ``ceil(e / 4) + 8``). Payload word ``i`` for
``i < ceil(e / 4)`` holds scale entries ``4i`` to ``4i + 3`` of the expanded
channels, and the last eight words hold entries 128 to 159, the scales of
output channels 0 to 31. Entry ``4i + k`` lies in bits ``[32k + 31 : 32k]``.
An entry holds the multiplier M in bits [15:0] and the shift S in bits [21:16].
Bits [31:22] are ignored. Entries from ``e`` to ``4 x ceil(e / 4) - 1`` are
written but never read.

Projection packet (type 3, length ``2 x e``). Payload word ``k`` holds the
projection weights of expanded channel ``k / 2``. Byte ``b`` of the word, for
``b`` from 0 to 15, is the weight from that channel to output channel
``4 x (b mod 8) + 2 x (k mod 2) + b / 8``.

Expansion-weight packet (type 4, length ``9 x cin``). Payload word
``9c + t`` holds the weights of input channel ``c`` and tap ``t = 3 x ky + kx``
(``ky`` and ``kx`` from 0 to 2, row above first, left column first). Byte ``p``
(p below EXP_PES) is the weight of expanded channel ``pass x EXP_PES + p``.
Bytes at and above EXP_PES, and bytes of channels at or above ``e``, are
ignored. A layer takes ``h x (w / 8) x passes`` of these packets. They come
row by row and, within a row, strip by strip from the left, with one packet
for each pass of the strip in order.

Layer protocol
~~~~~~~~~~~~~~

The decoder follows the layer through four states.

=========  =====================================================================
State      Meaning
=========  =====================================================================
idle       no layer is open (after reset, and from the edge after the one at
           which a layer's last output beat moves)
setup      a configuration was accepted, no expansion-weight packet yet
run        at least one expansion-weight packet was accepted, not all of them
tail       all expansion-weight packets were accepted, outputs are still due
=========  =====================================================================

=============  ==========================  ==========================  =========================  ===================================
Packet         idle                        setup                       run                        tail
=============  ==========================  ==========================  =========================  ===================================
configuration  accepted if in range        error                       error                      waits, then handled as in idle
scales         error                       accepted                    error                      error
projection     error                       accepted                    error                      error
expansion      error                       accepted, to run            accepted                   error
unknown type   error                       error                       error                      error
=============  ==========================  ==========================  =========================  ===================================

A packet with a known type but a length other than the one above is an error
in every state. A configuration with any field out of range is an error and
opens no layer. On an error the decoder sets ``stat_error`` and discards the
header and the ``length`` words that follow it, at one word a cycle. Its
state is unchanged. A configuration that meets a layer in ``tail`` holds the
stream until the layer's last output beat has been sent, and only then is it
judged for its length and its fields. The port's skid buffer can still take
up to two words behind its header before ``wgt_ready`` falls.

Scales and projection weights may be sent several times in ``setup``, and the
last write of an entry holds. The scale table and projection banks keep each
entry until it is written again, also across layers. After a reset they are
undefined, and every entry that a layer reads must have been written since the
reset. An expansion-weight packet waits, with
``wgt_ready`` low, until one of the two weight buffers is free.

The decoder takes a scale word at most every fourth cycle, since the scale
table is written one entry a cycle.

The decoder reads a header in the cycle after its transfer at the earliest,
and later while the packet ahead of it is still being written or discarded.
The decoder spends four cycles on each scale word and one on each other
payload word (an expansion word once its buffer is free), and reads a header
in the cycle after the later of its transfer and its take of the last word
ahead. A configuration that waited in tail is read in the cycle after
``stat_busy`` falls.
``stat_error`` rises at the edge after the decoder reads the header of a
packet that it discards. ``stat_busy`` rises at the edge after the decoder
reads an accepted configuration and falls at the edge after the one at which
the layer's last output beat moves. Outside a reset, ``out_data`` changes only
at an edge after which ``out_valid`` is high, and it therefore keeps the last beat while
``out_valid`` is low.

Activation rows
---------------

A layer's input is ``h`` rows, sent in order from row 0. Row ``y`` is
``cin x words`` words, and word ``c x words + k`` holds pixels ``16k`` to
``16k + 15`` of channel ``c``, pixel ``16k + i`` in byte ``i``. Bytes for
pixels at or above ``w`` are ignored. The stream takes rows only while a layer
is open and some of its rows have not arrived. A row waits (``act_ready``
low) until the row that it replaces in the row banks (see the specification,
section Address maps) is no longer needed. The first row of the next layer
waits for that layer's configuration.

Output beats
------------

For each output row in order, for each strip of eight pixels from the left,
the engine sends 16 beats. Beat ``k`` holds output channel ``2k`` in bytes 0 to
7 and channel ``2k + 1`` in bytes 8 to 15, pixel ``8s + t`` of strip ``s`` in
byte ``t`` (or ``8 + t``). Each byte is the requantized INT8 output.

Reset
-----

The register stages of ``rst_n`` and what a reset clears are given in the
specification (section Reset). Let edge A be the first edge at which
``rst_n`` is sampled low, and edge R the first edge at which it is sampled
high again. A word that moves at A itself is dropped with the rest. The
handshake outputs stay low until the tiles' reset stage has released.

=================================  ==================================  ==================================================
Port                               From the cycle after A              After R
=================================  ==================================  ==================================================
``wgt_ready``                      low                                 high in the cycle before R + 4, so a waiting word
                                                                       moves at R + 4
``act_ready``                      low                                 high once a layer is open and takes rows
``out_valid``                      low                                 high once a beat is ready
``out_data``                       may change at A and A + 1 while     as the layer protocol sets it
                                   ``out_valid`` is low
``stat_busy``, ``stat_error``      low                                 as the layer protocol sets them
=================================  ==================================  ==================================================

Tile ports
----------

=============  =========  ===============  ===================================================
Port           Direction  Width            Meaning
=============  =========  ===============  ===================================================
clk            in         1                clock
rst_n          in         1                the top's second reset stage
scan_en        in         1                scan shift enable
scan_in        in         2                scan chain inputs
scan_out       out        2                scan chain outputs, tied low in the RTL
ex_weight      in         8 x EXP_PES      expansion weights, byte p for PE p
ex_act         in         8                activation byte of the tile's pixel
ex_valid       in         1                a MAC cycle
ex_first       in         1                first MAC of a pass, loads the accumulators
ex_last        in         1                last MAC of a pass, copies the result to the shadows
dr_weight      in         64               projection word, byte p for projection PE p
dr_mult        in         16               scale multiplier of the drained value
dr_shift       in         6                scale shift of the drained value
dr_act_max     in         8                clipped-ReLU bound of the layer
dr_start       in         1                first cycle of a drain
dr_first       in         1                with dr_start, the drain loads the projection sums
dr_valid       in         1                a cycle of a real drained value
rd_sel         in         5                output channel to read
rd_data        out        32               projection sum of that channel
=============  =========  ===============  ===================================================

Every tile input and output is registered at the tile's edge. Cycles below
are counted at the tile's ports. Cycle T ends at edge T + 1, the rising edge
that samples what the port carried in cycle T.

Expansion. A MAC presented in cycle T is in the accumulators after edge
T + 3 (input register, product register, accumulator). With ``ex_first`` the
accumulator loads the product. With ``ex_last`` every shadow register takes
the accumulator's new value at the same edge. ``ex_first`` and ``ex_last``
count only with ``ex_valid``.

Drain. A drain of ``n`` real values (1 to EXP_PES) starts with ``dr_start``
in cycle D. ``dr_valid`` is asserted in cycles D to D + 4n - 1, and
deasserted otherwise. Value ``i`` is the shadow of PE ``i``. Its scale is on
``dr_mult`` and ``dr_shift`` in cycles D + 4i to D + 4i + 3, and the tile
reads the shadow at edge D + 4i + 2. The projection word of value ``i`` and
sum ``j`` (j = 0 to 3) is on ``dr_weight`` in cycle D + 4i + 4 + j, and byte
``p`` of it is the weight to output channel ``4p + j``. Projection PE ``p``
adds the requantized value times that byte into its sum ``j``. With
``dr_first`` the value ``i = 0`` loads the sums instead. ``dr_act_max`` holds
the layer's bound and changes only while no drain is running.

Readout. ``rd_data`` in cycle T + 2 is the sum of output channel ``rd_sel``
from cycle T. The sums of a strip are final from cycle L + 5 on, where L is
the last ``dr_weight`` cycle of the strip's last drain.

The top keeps these sequencing rules:

- ``ex_last`` of a pass comes no earlier than cycle D + 4(n - 1) of the drain
  before it, so the shadows are read before they are overwritten.
- The drain of a pass starts no earlier than two cycles after that pass's
  ``ex_last``.
- A drain starts no earlier than cycle D + 4n of the drain before it.
- The first drain of a strip starts no earlier than the last ``rd_sel`` of the
  strip before it, because that drain loads the projection sums that the
  readout is still reading.
- The readout of a strip starts no earlier than cycle L + 5.
