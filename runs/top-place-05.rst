top-place-05: scan outputs gated, top placed again
===================================================

Flat timing of the placed netlists (``scripts/flat_timing.sh``) had missed
functional setup by 125 ps at ``scan_out``, on the wire from a tile's last scan
flop to the west edge. The functional SDC had left those paths to the shift
mode with a false path, which needs a proof inside one clock. The stitching
stage now ANDs every chain's end with ``scan_en`` in front of its ``scan_out``
pin (``flow/top/stitch.tcl``), so in the functional mode, where ``scan_en`` is
held low, the port is a constant and no exception is needed::

    net scan_out[16] renamed scan_out_16__tie
    scan_out gates: 18

The same stage renames the tie net that synthesis had named ``scan_out[16]``,
which the netlist writer would otherwise have put on that port. The
remaining exception, the setup of ``scan_in``, rests on
``scripts/check_scan_ports.tcl``: every ``scan_in`` reaches only SI pins and
tile ``scan_in`` pins through buffers, and every scan flop's SE and every
tile's ``scan_en`` is driven from ``scan_en`` through buffers or an even number
of inverters. It passed on the routed tile (2 ports, 2,565 flops) and the
placed top (18 ports, 16 tile pins, 2,815 flops), and failed on both with an
SI moved onto a D net and with an SE moved onto a D net.

=================================  ============  ============
Figure                             top-place-04  top-place-05
=================================  ============  ============
cell area (um2)                    3,201         3,223
setup WNS at SS, ideal clock (ps)  +28.1         +21.3
hold WNS at FF (ps)                -0.7          -0.7
own region, start and placed       54.3%, 55.9%  54.3%, 55.9%
SLVT share                         0.31%         0.54%
=================================  ============  ============

The floorplan check first failed every chain as broken, because its chain
tracer stopped at the two-input gate. It now steps through a gate's A pin and
passes all 18 chains, with every other item as before. ``signoff run
--early`` on this database passed lock, placement, exceptions (three, 18
endpoints excepted), constrained and sdc. The worst placed path runs from
``u_readout.out_mult[1]`` into the readout lane's partial sum, 818 ps of
logic, which leaves little room for skew once the clock tree is built.
