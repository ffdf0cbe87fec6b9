Review cases of the release 2.0 plan
====================================

These files hold the failing cases found in the review of the speed grade
plan (doc/spec.rst, section Speed grades, with the constraints, the sign-off
configurations and designs/*.json of commit 854bb9e). The layout figures
come from the routed build of release 1.6's RTL at 6.4 ns, copied from
/var/cache/bicske-build17 between 22:41 and 22:46 UTC. That folder was
placed and routed again at 22:57, and the new build was not reviewed.

Bench at 6.4 ns
---------------

The sign-off configurations of the 156.25 MHz grade run the bench with
``+period_ns=6.4`` appended to every test's plusargs. Five of the 16 runs of
``bicske_dds_156`` and four of the 15 of ``dds_tile_156`` fail on release
1.6's RTL, because the locked bench needs three ``pclk`` cycles to span
eight ``clk`` cycles (``dac_enable``, ``reset_core``, ``reset_apb``) or
expects the 7.5 ns outcome of the first write after both resets
(``reset_both``, DELAY2 reads 0x2468 where 0 is expected). The same tests
were also run one at a time on the RTL, with the bench's plusargs and
``+period_ns=6.4``, as ``check_simulation`` in tools/tools.mk runs a bench.
The file list holds rtl/common, rtl/tile, rtl/top, the kit's SRAM and cell
models and tb/*.sv. bench_6.4.txt gives the lines.

Crossing proof at other clock ratios
------------------------------------

crossing_edges.py writes formal/crossing_hold.sv with another bound on the
number of ``clk`` edges in a ``pclk`` period. Each variant was proved with
the other files of formal/ as ``make formal-mutant-crossing_hold`` proves
the original (``sby -f crossing_hold.sby proof``, with
``MUTANT_QUIET_CYCLES=6``, ``MUTANT_TAKEN_CYCLES=0``, and ``MUTANT_RTL`` and
``MUTANT_PROOFS`` set to a copy of rtl/ and to the folder of the variant).
crossing_results.txt gives the verdicts. The bounds 2 to 3 (the committed
proof), 3 to 4 and 2 to 4 prove, and 3 to 5 and 2 to 6 fail at
``answer_after_take_up``.

Path classes on the routed build
--------------------------------

class_paths.tcl reports the worst setup and hold path of each class in
tile_classes.txt or top_classes.txt. It is run with the router's timing tool,
as scripts/checks.mk runs ``TIMING_COMMAND``, from the project's root with
``LEVEL`` (dds_tile or bicske_dds), ``CORNER`` (slow, typ or fast), ``MODE``
(func or shift), ``PERIOD`` (6.4 or 7.5), ``BUILD`` (the copied build),
``CLASSES`` (the content of a class list) and ``OUT`` in the environment.
paths.txt holds the tables. layout_6.4.txt gives the tile's floorplan check
and the sign-off slack of both levels at 6.4 ns
(``signoff run signoff/LEVEL_156.toml --only slack``).
