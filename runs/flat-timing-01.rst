flat-timing-01: the stream budgets' reference in the flat run
=============================================================

``scripts/flat_timing.sh`` times the top with every tile's netlist and SPEF
under its instance path, one sta session for each mode and corner. On the
signed-off databases (tile of 4cf4a57, top of ffd4797) it missed func hold at
FF by 5.5 ps on 35 input-port endpoints, which stood in the pending list.

The cause was the reference edge. The top's SDC counts the stream budgets
from ``at_mean_arrival``, the mean clock arrival of the registers it sees. At
the top the tiles are macros, so that mean is the top's own registers'. In a
flat session the tiles' 20,520 registers join the top's 2,826, and the mean
moved with them::

    top_register_mean_ps 364.4 (2826 registers)
    tile_register_mean_ps 343.9 (20520 registers, -20.5 ps)

The SDC now takes its reference from ``port_reference``
(``constraints/fmb_top_reference.tcl``). Outside a flat run that is
``at_mean_arrival`` as before. The flat check names the tiles in
``::tile_instances``, and the reference is then the top register nearest the
top's own mean. The check fails when that register lies more than 5 ps from
the mean, which it measures again itself in mode func. With only ``u_tile0``
named (``REFERENCE_TILES=u_tile0``) the reference moved to a register 22.2 ps
early and the run failed, as it should.

In mode shift the scan enable is held high, and OpenSTA passes no clock
through a clock gate whose test pin is high. The first shift run timed only
724 of the top's registers and 1,784 of each tile's. The check now holds the
enable at the scan flops' SE pins and holds the gates' test pins low, with
their enables free, which passes the clock as the transparent gate does. All
23,346 registers are then timed.

=========================  ======================  ======================
Run (FLAT_DIR of           before (all registers'  after (top's own
``scripts/flat_timing.sh``)  mean as reference)      registers' mean)
=========================  ======================  ======================
func SS, setup             +8.3 ps                 +8.3 ps
func FF, hold              -5.5 ps, 35 endpoints   +1.5 ps
shift SS, setup            met                     +1,770.5 ps
shift FF, hold             met (gated untimed)     +1.5 ps
reference against the      -18.0 ps at FF          -0.1 ps at FF,
top's own mean                                     +0.6 ps at SS
=========================  ======================  ======================

The worst hold path at FF, in both modes, now lies inside tile 5, from one of
its input registers to another (+1.5 ps). The tile alone keeps 10 ps there,
and flat timing reads hold inside a tile a few ps worse than the tile alone. These
databases come from the builder's clock tree, where the tiles' registers sit
20.5 ps before the top's at FF. The designed trunk of top-cts-02 balances
them at SS, and its flat figures need a routed build of both levels, which
this record does not include.
