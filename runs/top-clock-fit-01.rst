Top clock: estimate fitted to the routed mean, centre and SRAM feeds
=====================================================================

Release 1.1.1's routed top (runs/release-1.1.1.rst) spread its registers
over 56.0 ps at SS and put their mean 18.6 ps after the tree stage's
estimate. This record finds where the estimate and the routed clock part,
and tries the changes that release 1.1.2 then takes (commit 719d2ce) on a
copy of release 1.1.1's build folder, from its placed database. All runs
were on the Intel Xeon machine of release 1.1.1, at 8 threads for the tree
stage and routing of the change, beside that release's 4-thread build.

The figures per net class and per register came from probe scripts that are
not part of the project: one walks the clock network of a database, one
reads each register's clock arrival (midway between early and late, as the
clock report counts it) with a SPEF or with the placement estimate, and one
adds up a SPEF's capacitance and resistance per net against the routed
length. ``make clock-fit`` is the project's own script for the fit below.

Where the estimate parts from the routed clock
----------------------------------------------

Extracted on release 1.1.1's final database, per micron of routed wire at
SS:

==============================  ======  =========  ======  ========
Clock net class                 nets    length     fF/um   ohm/um
==============================  ======  =========  ======  ========
trunk (rule clock_trunk)        11      1,129 um   0.129   22.2
builder's root nets (its rule)  52      1,574 um   0.131   28.8
tile and SRAM branches          19      170 um     0.137   23.0
group and gate stages           5       407 um     0.179   21.7
builder's other nets (leaves)   348     7,660 um   0.168   51.8
==============================  ======  =========  ======  ========

The estimate took 0.128 fF/um and 21.9 ohm/um for all of them. On the tree
stage's database the estimate came early at every node, by 0.4 ps at the
root, 2.7, 5.5 and 7.3 ps at the repeaters and the centre, 10.6 ps at the
splits and 13.2 ps at the taps, so each trunk stage loses about 2.5 ps to
routing even at its own extracted values. Below the taps it lost 12 to 16 ps
more on most branches, and far more on register group 2: its second stage
drove the wires of four SRAMs (up to 200 um), its root came 25.8 ps later
than estimated and its registers were the top's latest (469.0 ps routed
against 438.8 ps estimated). The projection SRAM's branch came 40.3 ps late.
Each register's error had a standard deviation of 3.2 ps around a mean of
-18.5 ps, so the extra spread came from a few branches, not from the leaves
at large.

The fit
-------

``make clock-fit`` on release 1.1.1's folder keeps the trunk's resistance and
solves for the capacitance at which the estimate's mean equals the routed
mean::

    routed mean 441.0 ps; estimate -18.7 ps at 0.1280 fF/um, +16.4 ps at 0.1600 fF/um
    step 1: 0.1450 fF/um, estimate +0.36 ps
    step 2: 0.1447 fF/um, estimate -0.01 ps
    fit: 0.0219 kohm and 0.1447 fF per um

Given the FF report in place of the SS one, the script stopped with
``... is no clock report at SS with a line of the top's registers``.

With 0.145 fF/um on release 1.1.1's tree stage, each register lay within
-10.9 to +8.6 ps of its routed arrival at SS (mean +0.3, standard deviation
3.1 ps) and -12.2 to +2.0 ps at FF (mean -5.0). The tiles' clock pins came
2.5 to 7.1 ps after their routed arrivals at SS and -1.8 to +1.3 ps at FF,
so routed, the tiles sit 2 to 7 ps earlier against the registers than this
estimate shows. The fit is made on one tree. It does not remove the errors
by class, it only balances them, and the review of the change (rows H2 and
H4) says so.

The change
----------

Three edits to the top's clock script, judged first at the tree stage:

- The estimate takes 0.145 fF/um.
- The centre moves along the channel until the splits' estimates agree. The
  band's split, beside the southern one, had put the southern split 3.7 ps
  after the northern one. The centre ended 6.4 um south of the mean pair
  height with the splits 0.0 ps apart.
- An SRAM wire over 60 um hangs on a BUFx12 of its own beside its driver,
  with the driver's input. Eight SRAMs took one (65 to 164 um of wire).

The gates' pass then settled in its second pass (0 late, 0 early), where
release 1.1.1 stopped at its limit of three passes with three gates late.

A second trial, with the gates judged against the aim taken to late
arrivals instead of the registers' own mean, left the broadcast's weight
gate 12 ps late through all three passes and spread the registers over
42.1 ps at the tree stage; it was dropped.

Before and after
----------------

Pre-ECO routed databases, each extracted by the flow's ``extract.tcl``
(release 1.1.1's own ``5_2_route`` and the change's). The tree-stage column
is the change's estimate with 0.145 fF/um.

==================================  ===================  ===================  ===================
Top, SS / FF                        1.1.1 routed         change, tree stage   change, routed
==================================  ===================  ===================  ===================
registers' mean                     440.8 / 297.1 ps     432.2 / 287.0 ps     432.2 / 293.2 ps
registers' spread                   57.0 / 37.8 ps       33.5 / 29.7 ps      40.8 / 26.7 ps
tiles' registers against the mean   +2.9 to +11.5 /      +17.5 to +20.8 /     +11.7 to +18.4 /
                                    -23.1 to -15.2 ps    -11.8 to -9.4 ps     -18.0 to -12.0 ps
SRAM clock pins against the mean    -24.1 to +29.3 /     -26.1 to +19.4 /     -22.6 to +16.1 /
                                    -21.4 to +17.7 ps    -19.0 to +9.7 ps     -20.3 to +11.3 ps
==================================  ===================  ===================  ===================

Routed, the change's mean lies 0.0 ps from its tree-stage estimate at SS
(each register -11.4 to +6.6 ps, standard deviation 2.8 ps) and 6.1 ps after
it at FF. Global route ended at +3.2 / +2.6 ps with no driver over 224 ps,
and detailed routing at 0 violations, in 82 min against 72 min for release
1.1.1 (with a 4-thread build beside it). The new feed nets extracted at
0.175 fF/um and 17.8 ohm/um over 876 um, and the stage nets now carry 111
um of wire instead of 407 um.

The earliest registers are register group band's free registers (409.2 ps
at SS), which the tree stage put 14.7 ps before the mean, inside half a
stage, so they took no stage. The latest are on one leaf of register group
0 (449.9 ps), whose builder tree spreads its own registers over 17.3 ps.
The spread of 40.8 ps therefore sits at the aim of 40 ps, and the bounds are
a group that no whole BUFx12 stage can centre and the skew inside one
builder tree (review row H3).

Sized group roots, tried after
------------------------------

A third trial, on top of the change, sizes each register group's root last:
a group still more than 5 ps before the registers' mean takes the smaller
root (BUFx8 down to BUFx2) that brings it nearest the mean. Register group
band took a BUFx8 (455.5 to 460.2 ps late against a mean of 464.9 ps) and
group 1 a BUFx4 (452.4 to 459.2 ps). Routed at 7 threads beside the release
build (global route +5.5 / +2.8 ps, detailed routing 0 violations in 98
min):

==================================  ===================  ===================
Top, SS / FF                        change, routed       sized roots, routed
==================================  ===================  ===================
registers' mean                     432.2 / 293.2 ps     439.1 / 295.8 ps
registers' spread                   40.8 / 26.7 ps       34.1 / 25.2 ps
tiles' registers against the mean   +11.7 to +18.4 /     +12.2 to +20.9 /
                                    -18.0 to -12.0 ps    -16.4 to -9.4 ps
routed mean against the estimate    +0.0 ps              +6.0 ps
==================================  ===================  ===================

The sized roots take the spread well inside the aim, but the registers'
mean routes 6.0 ps later than its estimate, since a small root drives its
routed net more slowly than the estimate gives, and the latest tile then
lies 20.9 ps after the mean at SS. It is not part of release 1.1.2; a later
release would need the sized roots' routed delay in the estimate, or the
tiles aimed nearer the middle of their window.

Not checked here: the ECO stages, sign-off and hold by class, which the
release build of the same commit gives (runs/release-1.1.2.rst).
