ECO flow of release 1.3
=======================

Release 1.3 adds ``DAC_FORMAT`` to the top as a metal-only ECO on the routed
release 1.2 top, made from its spare cells. The tile does not change. The
build therefore has three parts:

- The base: both levels built as at release 1.2, the top from the RTL of
  commit e56303e (tag ``release-1.2``), written from git into build/base by
  flow/base.mk. The tree's RTL, which holds ``DAC_FORMAT``, is not used for
  the base layout.
- The ECO root, build/eco: the ECO's top in ``build/eco/bicske_dds`` and a
  link ``dds_tile`` to the release tile, so that the level's scripts and the
  own checks run there unchanged. The tree's RTL is synthesized into it with
  the levels' script and settings.
- The ECO stage between them, which rewires spare cells of the routed top
  (``ECO_STAGE_COMMAND`` in flow/eco.mk; runs/eco-dac-format.rst). While the
  plumbing was built it was a stand-in that copied the release top
  unchanged, and the runs below that name the stand-in used it.

Make targets
------------

=================================  ==============================================  ==============================================
target                             reads                                           writes
=================================  ==============================================  ==============================================
``base-sources``                   rtl/ and designs/bicske_dds.json of e56303e      build/base/rtl, build/base/designs
``final-bicske_dds``               build/base, constraints, flow/                   build/bicske_dds (release 1.2 top)
``check-base-identical``           both levels' final.def, flow/base.sha256         (verdict only)
``synth-eco``                      rtl/ by designs/bicske_dds.json                  build/eco/bicske_dds/synth/synth.v
``eco-bicske_dds_eco``             see the stage's inputs below                     the stage's outputs below
``final-bicske_dds_eco``           build/eco/bicske_dds/eco/eco.odb, tile views     build/eco/bicske_dds/final/ (final.odb, .def,
                                                                                    .v, .sdc, final_slow/typ/fast.spef, .gds)
``checks-eco``                     the ECO root, build/signoff/bicske_dds_eco       build/eco/checks
``handoff-eco``                    the ECO root's final files, the tile's views     build/eco/handoff
=================================  ==============================================  ==============================================

The ECO stage is keyed on the content of its inputs, as every stage is, so
it reruns exactly when one of them changed:

- build/bicske_dds/final/final.odb, final.def and final.v, and
  build/bicske_dds/scan/chains.txt (the routed release top), with a copy of
  the database as build/eco/bicske_dds/start.odb for the stage to open,
- build/eco/bicske_dds/synth/synth.v (the new netlist),
- eco/\*.plan, flow/bicske_dds_eco/\*.tcl and scripts/eco\_\*.py, whichever
  exist,
- the level's settings, flow library, constraints, tile views and extraction
  rules.

Its recipe must write these four files, and the rule fails if one is
missing or empty:

==============================================  ==================================================
file                                            contents
==============================================  ==================================================
build/eco/bicske_dds/eco/eco.odb                the changed database, which the final stage opens
build/eco/bicske_dds/eco/eco.def                the same as DEF
build/eco/bicske_dds/scan/chains.txt            the chains with the new flop, ``INDEX NAME`` lines
build/eco/bicske_dds/reports/eco.summary        the stage's figures, as ``write_summary`` writes
                                                them: at least ``setup_slack_ns``, ``wns_limit_ns``,
                                                ``worst_hold_ns`` and ``hold_limit_ns``, and
                                                ``drc_count``
==============================================  ==================================================

The summary is held to its own limits by the flow's ``check_summary``, as
for any stage. ``eco_stage SCRIPT LOG VARIABLES`` in flow/eco.mk runs a
script in the ECO root with ``FLOW_BUILD=build/eco``, ``FLOW_LEVEL=bicske_dds``
and ``FLOW_NETLIST`` set to the new netlist, and logs to
build/eco/bicske_dds/logs.

The final stage runs flow/bicske_dds/final.tcl in the ECO root. That script
opens the level's ``eco.odb``, which the rule makes a link to
``eco/eco.odb`` unless an equal copy already stands there (a stage script
that saves the level's eco.odb keeps it). It then only writes the database,
DEF, netlist, constraints of the functional mode, one SPEF for each corner
and its reports. The GDS is merged by flow/merge_gds.py with the tile's
layout through the link.

Base layout
-----------

``make final-dds_tile views-dds_tile final-bicske_dds THREADS=4`` from an
empty build folder took 233 s. Synthesis of the top gave the same netlist
as release 1.2's build, byte for byte, and every stage key was the same. The
longest stages were the top's clock tree (54 s) and routing (66 s).

==================================  ================================================================  ======
file                                sha256                                                            result
==================================  ================================================================  ======
build/bicske_dds/final/final.def    e78ded2a0d201cb9d465810cbbe79f2ffe5aeb0e4ecd86b9664bce68919312c8  OK
build/dds_tile/final/final.def      308d838a6640c73c1e6c5f604d5e387101c3ed8417eafaf1879b0bb1b9353494  OK
==================================  ================================================================  ======

Both are the figures of the release 1.2 record run, kept in flow/base.sha256.
``make check-base-identical`` failed on a copy of the two DEFs with the
tile's die moved 10 database units north (``dds_tile/final/final.def:
FAILED``), and again with the top's DEF removed (``FAILED open or read``).

Final stage on a finished database
----------------------------------

We checked whether the level's final script changes anything when it is run
on a database that is already final, as the ECO's will be. With the stand-in
stage, the ECO root's final.odb, final.def, final.v, final.sdc and all three
SPEFs were byte for byte those of build/bicske_dds/final, and the summary
was the same (setup +0.526 ns, hold +0.039 ns). The GDS differs in its dates
only: KLayout's layout comparison found the two equal. So the script moves
no cell, place, fill or wire, and the ECO root needs no final script of its
own. ``make final-bicske_dds_eco`` took 22 s, of which 8 s were the final
stage.

Sign-off configuration
----------------------

signoff/bicske_dds_eco.toml includes the locked limits, judges the tree's
design against the ECO's synthesis and final layout, and has the top's
macros, modes, crossings, allowances and inserted scan. Its frozen start is
the rebuilt release 1.2 DEF. The ECO routes signals on Metal1 to Metal5, so
the layers held as they were are the supply layers above Metal5: TopVia1,
TopMetal1, TopVia2 and TopMetal2. Base layers, placement, ports, pins, pin
order and outline are kept, and the goals allow no cell added, removed,
resized or moved, with setup slack of at least 0.355 ns and hold slack of
at least 0.030 ns.

runs/signoff.csv still holds the figures of release 1.1's ECO under the name
bicske_dds_eco, so its record check compares against those until a run with
``--record`` renews them.

``signoff validate`` accepted it. ``signoff run --only frozen`` on the
stand-in refused to run, with ``frozen.start is the final layout itself``.
With a copy of the start DEF that differs only by a comment line, it passed
10 of 10 items in 54 s (every keep and all four layers with 0 changes, and
every cell figure 0).

Own checks on the ECO root
--------------------------

``make checks-eco`` runs the checks below on the ECO root. Most run the
release targets in a make of their own with ``BUILD=build/eco``. The tile's
scan shifts, floorplan check, IR split and register check run on the
release build among the tile's own checks, so the root's shifts take the
top alone. The chain check judges the final DEF against the release's
chains: every release member stays in order, and exactly
``ECO_CHAIN_FLOPS_ADDED`` flops (one) join the core clock chains.

On the stand-in root the run took 2 minutes 6 seconds:

=========================================  ====================================================================  ======
check                                      result                                                                time
=========================================  ====================================================================  ======
``check-clocks-eco``                       PASS                                                                  15 s
``check-flat-timing-eco``                  PASS                                                                  15 s
``check-tm2-spacing-eco``                  PASS at both levels                                                   4 s
``check-ir-split-eco``                     FAIL, ``no sign-off report at build/signoff/bicske_dds_eco``           1 s
``check-scan-shift-eco``                   PASS, chains of 2856, 2857, 2856, 2857 and 92, 28 tied spares         4 s
``check-scan-shift-timed-eco``             PASS, 4127 timing check violations, all on the SRAMs                  66 s
``check-floorplan-final-bicske_dds-eco``   FAIL, ``chain change: 0 flops added to the chains, 1 expected``       6 s
``check-registers-eco``                    PASS, 3375 registers kept                                             12 s
``check-reset-states-eco``                 PASS, 4 ``DAC_ENABLE`` reads in each order                            2 s
=========================================  ====================================================================  ======

Both failures are those of a stand-in. There is no sign-off report of the
ECO, and the stand-in adds no flop. With the release 1.2 top's record report
and its measured GDS in a copy of the root, the IR split passed
(``ir_drop_pct 0.081 %, limit 1.0 %``), and on the root's own GDS it failed
as it must (``the report was made on another build/bicske_dds/final/final.gds``).
With ``ECO_CHAIN_FLOPS_ADDED=0`` the floorplan check passed 17 checks. On a
copy of the chains with a spare flop added to chain 2 the chain change
passed, and it failed with the flop in the ``pclk`` chain 4 (``chain 4, no
core clock chain, gains spare_regs_0_sdfrbpq_0``) and with a release member
dropped.

The reset check runs the tree's bench on the tree's RTL. That bench reads
``DAC_ENABLE`` in every register round, and the bench's change for release
1.3 adds the same reads of ``DAC_FORMAT`` (``+dac_format``), which the ECO
check then takes by default. An equal set of reads was tried here first and
withdrawn, so that the change is made once. It failed on the release 1.2 RTL
(``DAC_FORMAT reads 00000000 with apb_pslverr 1``) and on the tree's RTL with
``offset_binary`` left out of the core reset (``dac_data is unknown``).

Spare flops taken into use
--------------------------

The floorplan check and the chain step of both scan shifts accept a scan
flop outside the chains if it is named ``spare_*`` and its clock pin is on a
tie cell's net. A spare that the ECO uses gets a clock and must join a
chain. tests/faults/clock_spare_flop.py moves the clock pin of
``spare_regs_0_sdfrbpq_0`` in the final DEF and netlist to the clock leaf of
its nearest core chain flop (``clknet_leaf_472_clk``, the clock of
``u_player3.overrun``) and leaves the chains alone. On such a copy of the
stand-in root:

====================================  ===================================================================================
check                                 message
====================================  ===================================================================================
floorplan                             ``1 spare flops with a live clock in no chain, such as spare_regs_0_sdfrbpq_0 on
                                      clknet_leaf_472_clk from port clk``
scan shift                            ``1 spare flops with a live clock are on no chain, such as spare_regs_0_sdfrbpq_0
                                      on clknet_leaf_472_clk``
timed scan shift                      the same line from its chain step, then ``bicske_dds chains FAIL``
====================================  ===================================================================================

Before, the timed shift sent its chain step's output to nowhere and printed
only ``chains FAIL``. These three and the ECO's other faults are
``[[fault]]`` entries of signoff/bicske_dds_eco.toml (tests/faults/README.rst).
``signoff run --only faults`` passed all six in 69 s with the floorplan
check's count set to the stand-in's. With the committed count it passed five
and refused the floorplan fault, whose clean copy fails until the ECO
stitches its flop.

Sign-off, function and hand-off
-------------------------------

``make signoff`` builds both levels, the ECO root and the new netlist, runs
``signoff run`` on signoff/dds_tile.toml and signoff/bicske_dds_eco.toml
with ``SIGNOFF_OPTIONS``, and then every own check: the tile's floorplan,
scan shifts, IR split and register check, ``checks-eco``,
``check-base-identical`` and the proofs on the release 1.1 RTL with their
faults. The release top is not judged. Its layout is release 1.2's, signed
off at e56303e, and against the tree's RTL its rtl and equiv checks would
fail by design.

The tile's own checks passed on the rebuilt tile: the final floorplan
check (18 checks, 4 s), the scan shift (2 s), the timed scan shift (6 s) and
the register check (9 s), and the proofs with their faults (14 s). The
tile's IR split failed for want of the tile's own sign-off report, which no
run here wrote. With release 1.2's tile report and the GDS it measured, it
passed at 0.077% against the 2.0% share.

``make function`` still judges signoff/dds_tile.toml and
signoff/bicske_dds.toml. A ``function-bicske_dds_eco`` would repeat
``function-bicske_dds``: both configurations name the same design, bench
and cases, and their locked limits are equal, so only their lock check
differs, which the whole run of bicske_dds_eco makes. It was not added.

``make handoff`` now also runs ``handoff-eco``, which writes the release
1.3 views into build/eco/handoff: the top's from the ECO root and the
tile's from the release tile, each read back. On the stand-in it took 3
minutes 34 seconds and listed 21 files in the manifest. The plain rules
still write release 1.2's views of both levels to build/handoff.

Sign-off helpers
----------------

The Makefile finds the sign-off install from the command on the path
(``realpath`` of ``command -v signoff``, then the folder holding
``sdc.tcl``, here /opt/signoff). The flow's stage keys and the synthesis
key depend on that ``sdc.tcl``. With a dummy ``signoff`` first on the path,
``make synth-dds_tile`` and ``make place-dds_tile`` stopped with ``no sdc.tcl
beside the sign-off command: /tmp/ecoflow/fakebin/signoff``, and without any
on the path with ``signoff is not on the path``. The constraints still
``source /opt/signoff/sdc.tcl``, because that is the form that ``signoff
help timing`` gives, and the sign-off command reads the committed SDC
itself.

Continuous integration
----------------------

CI places the release 1.2 top as before and synthesizes the ECO's top from
the tree's RTL (``synth-eco``, about 15 s). The ECO stage needs the routed
top and is not part of it.

Each run below was ``bash .ci/run`` or ``make ci THREADS=4`` in a fresh clone
with an empty build folder behind the link and an empty ``HOME``.

====================================  =========================================================  ======
clone                                 result                                                     time
====================================  =========================================================  ======
f63ad4a                               ``function`` FAIL at both levels, the rest not reached      81 s
f63ad4a, ``make -k ci``               ``function`` FAIL, every other step PASS                   316 s
2a8ace7 with the bench's change       ``ci: every step passed``                                  678 s
(38afbf2) merged
a47c3fb, ``make -k ci``               ``function`` FAIL, every other step PASS                   352 s
a47c3fb with the bench's change       ``ci: every step passed``                                  648 s
merged
====================================  =========================================================  ======

The two runs of a47c3fb ran side by side, four threads each.

The function checks fail on the tree as it stands, before any change made
here: the RTL reads ID 0xDD540002, and the bench and cases still expect
0xDD540001 (``ID at 0000 reads dd540002, expected dd540001``). The bench's
change for release 1.3 brings them to the new ID and ``DAC_FORMAT``. With it
the mutants took 130 s at the tile and 377 s at the top, and the reset check
read ``DAC_FORMAT`` 4 times in each order.

Not run
-------

- The real ECO stage. Every ECO figure above comes from the stand-in, whose
  database is the release top.
- A whole sign-off of either configuration, and the goals, which need one.
- ``check-ir-split-eco`` against a report of bicske_dds_eco.
- ``make signoff`` and ``make handoff`` as a whole. ``handoff-eco`` and
  every own check of the sign-off target ran on its own.
- The equivalence proof of the rebuilt top. Its netlist is release 1.2's,
  byte for byte.
