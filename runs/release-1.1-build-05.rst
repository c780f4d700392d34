release-1.1-build-05: fifth build for release 1.1, and a validation run on its folder
=======================================================================================

Build 05 is a fresh clone of commit 222300d with an empty build folder, built
by ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on the machine of build 04
(AMD EPYC, family 25, model 1, 15 cores). It started at 10:24 and stopped
after 14 min 34 s, with exit status 2, at the project's Liberty check of the
tile's SS view::

    output late   scan_out[0]    ^       358.45    331.44    27.01    348.01   120.23 FAIL requant.padded[36]$_DFF_P_/QN
    liberty_check tile SS FAIL: 1 of the Liberty's values differ by more than 2.0 ps

Commit 222300d had made the views (``flow/abstract.tcl``) and the check read
the parasitics before the SDC. The tile's routed arrival at ``scan_out[0]``
is the same as in build 04 (331.44 ps), but ``write_timing_model`` wrote the
arc 28.5 ps later than in build 04 (358.45 against 329.93 ps). Why the order
moves the written arc was not found. Commit f52b4f5 returns the views and the
check to their old order; the ECO stages and the final report keep the new
one, which is the one that sign-off uses.

Validation run
--------------

Commit f52b4f5 was then run in build 05's clone and folder, not from a clean
start: the tile's flow stages were kept, since no input of theirs changed,
and ``make`` redid the tile's views and the whole top. This run used 14
threads, to end within the session; it is not a release build, and its
figures are not recorded.

- Tile: the views passed the Liberty checks at SS, TT and FF (``scan_out[0]``
  329.93 against 331.44 ps) and the pin-order check. ``signoff run
  signoff/fmb_tile.toml`` without ``--record``: every check of the design
  passed, and ``record`` failed, because it compares with release 1.0.1's
  figures (power 7.631 mW, cell area 3,457.7 um2 and wire length 88,409 um,
  each the same as build 04's)::

      SIGNOFF FAIL fmb_tile (not signed off): 27 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, faults

- Top, tree stage: the same hold buffers and figures as build 04 (1,029, +0.6
  / +8.8 ps), since the mended tail moves only the chain's end. Global route:
  two repair passes, the gate at +8.3 / +0.0 ps (build 04: one pass, +3.5 /
  +0.0 ps).

- Top, after detailed routing: -18.8 / +1.0 ps at SS / FF, read now with the
  reference register that sign-off takes (build 04's flow read -22.9 / -5.0
  ps). The first ECO round predicted +9.4 / +10.0 ps; extracted after
  routing, +4.6 / +9.9 ps (build 04: +17.7 / +10.0 predicted, -1.4 / +9.5
  extracted). The swap gave +14.0 / +9.9 ps. The second ECO round found 2
  pins over 300 ps of slew at SS, could not mend them, and rerouted for 17
  min; the hold round found nothing, and the final database reads +13.9 /
  +10.1 ps.
- ``signoff run signoff/fmb_top.toml --only equiv,slack,gatesim`` on that
  database::

      PASS  equiv        6 of 6 items passed, 23 s
      PASS  slack        36 of 36 items passed, 54 s
      PASS  gatesim      18 of 18 items passed, 90 s
      figures: period_ns=0.889 setup_slack_ns=0.013938 hold_slack_ns=0.010069

  Sign-off's setup and hold figures are the flow's (+13.9 / +10.1 ps), and the
  function fault of build 04 is gone. The top's other sign-off items, its
  views, ``make clock-report`` and the own checks were not run on this
  database.
- Top, from the flow's final report: 1,124 hold buffers (``hold*`` in the
  netlist), cell area with fill 65,768.5 um2, registers' mean at SS 433.7 ps
  against the tree stage's 460.6 ps, spread 54.8 ps at SS and 37.6 ps at FF.

Stage times at 14 threads: top detailed route 19.4 min, first ECO round 16.1
min, second ECO round 17.2 min.

What this leaves open: a release build, from a fresh clone of main with an
empty build folder, which the session could not fit; the aims that build 04
missed, which this run's figures miss as well where measured (the top's
spread, 54.8 ps; its routed mean 26.9 ps before the estimate; the second ECO
round); and why ``write_timing_model`` moves the tile's ``scan_out[0]`` arc
with the reading order.
