synth-abc-01: the ABC script without delay placeholders
=======================================================

``flow/synth.abc`` carried ``{D}`` after ``map``, ``upsize`` and ``dnsize``,
and ``flow/synth.tcl`` passed ``-D 889`` to Yosys's ``abc``. Yosys replaces
``{D}`` only in its own built-in scripts. A script named by ``-script`` is
handed to ABC as ``source FILE``, so ABC read the tokens as they stood and
mapped for minimum delay with no target.

We removed the tokens and the ``-D`` option rather than hand ABC the period.
A delay target makes ``map`` recover area up to the target, which would
change both netlists after placement and routing were closed on them.

Both levels were synthesised again with the new script and options in a
scratch folder (``yosys -c flow/synth.tcl`` with the make environment of each
level), and compared with the netlists of the signed-off builds::

    cmp build/tile/1_synth.v scratch/tile/1_synth.v    (no difference)
    cmp build/top/1_synth.v scratch/top/1_synth.v      (no difference)

=====================  ================  ================
Level                  with ``{D}``      without
=====================  ================  ================
fmb_tile netlist       reference         byte-identical
fmb_top netlist        reference         byte-identical
=====================  ================  ================

Because the stages after synthesis hash the netlist's content, neither
level's placement or routing reruns for this change.
