Style read of the documents and scripts
=======================================

doc/, README, flow/, constraints/ and scripts/ were read once against the
Style paragraph of the Requirements, in a fresh read that started from that
paragraph alone. The documents were mended at once (commits ea9edfa, c8efc00 and a238638).
Their facts, figures, run names and open items stayed as they were, and the
four reStructuredText files parse without a warning. The read also found
that the sentence below the README's results table had no blank line ahead of
it, so Markdown drew it as one more table row.

The findings in flow/, constraints/ and scripts/ are listed below and were not
mended. Every flow and constraint file is an input of a stage, and an edit
there, a comment included, reruns that stage and every later one at both
levels. The release build (runs/release-1.0.rst) was started from commit
afe5c22 before the read, so the scripts stay as built until those stages are
next rebuilt.

Findings that touch behaviour or could mislead
----------------------------------------------

======================================  ==========================================================================
Where                                   Finding
======================================  ==========================================================================
``flow/common.tcl``, ``scan_en`` note   says the shift SDC gives ``scan_en`` 6 ns of the 10 ns, which holds at the
                                        top only (the tile's shift SDC leaves 4 ns)
``flow/dpl.tcl``                        frees ``scan_en`` without dropping its setup check, unlike the other
                                        placement stages, so the legalised report times ``scan_en`` and the
                                        placed report does not
``flow/eco2.tcl``, ``flow/drt.tcl``,    the routed snapshot, legalising and rerouting steps and the antenna
``flow/eco.tcl``                        repair block appear two or three times (already listed in the README)
``flow/top/clock.tcl``                  ``microns``, ``clock_buffer`` and ``move_sink`` repeat the tile's
                                        procedures (already listed), ``add_stages`` stops at six stages without
                                        a message, the SRAM mean divides by a count that is zero for an SRAM
                                        without register paths (none here), the 5% late derate is typed in
                                        again, and one comment names the column edge where the channel edge is
                                        meant
``flow/tile/clock.tcl``                 ``choose_size`` takes the largest buffer without a message when no size
                                        meets 40 ps
``flow/corners.tcl``,                   the SRAMs' clock arrival is worked out three times, the tile's insertion
``flow/final_report.tcl``,              is read from the Liberty twice (only the report checks the time unit),
``scripts/clock_report.tcl``            and the sign-off SDC procedures' internals are used without a note
``flow/top/floorplan.tcl``              the grid's strap widths and pitches are typed in again from
                                        ``flow/top/pdn.tcl``, and two factors of the cut count have no label
``flow/tile/floorplan.tcl``             site width and row height are typed in, where the top reads them
``flow/swap.tcl``                       the slew pass reports a cell that is already SLVT as having no twin
``scripts/check_scan_ports.tcl``        the fault-injection switch of its bad-input test sits in the check
``scripts/run_checks.sh``               tells a pending failure from a failure by the padding of ``printf``
``scripts/check_floorplan.tcl``         the whole check sits in one ``catch``, so every error reads alike
======================================  ==========================================================================

Wording and layout
------------------

- Six files open with a summary paragraph, and several comments repeat the
  specification's derivations (top floorplan, grid and macros, the top's
  functional SDC).
- About a dozen comments string facts with colons or semicolons, and about
  twenty say "kit" where "PDK" is meant. Two variables are named ``kit``.
- A few values are set far from their use (``::tap_cell`` and
  ``::place_density`` in ``flow/common.tcl``, the swap's margin and guard,
  the tile SDCs' port lists), and four values carry no reason
  (``set_load 3.9`` in synthesis, the 0.08 grid in the top's grid, the
  2.7 um band of the chain stitcher, ``cycles - 32`` in the scan bench).
- The top's floorplan, macro, memory, pin and grid scripts and two check
  scripts indent by two spaces, the rest by four.
- Small tidy-ups: a redundant alternative in a pattern of
  ``scripts/cell_count.py``, three blank lines in ``scripts/pin_order.py``,
  ``list`` as a loop variable, a comment that wraps one word.

Not done
--------

None of the findings above was mended, and the flow was not run for this
read.
