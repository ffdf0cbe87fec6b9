Releases and hand-off views
===========================

Each release of bicske-dds, what it changed, the commit it was signed off
at and the commands that rebuild it, newest first, and the hand-off views
that ``make handoff`` builds. The README gives the current release's
targets and results; the run records in runs/ give each release run.

Release 2.2 (record run, no release run yet)
--------------------------------------------

Release 2.2 adds a memory self-test of the four SRAMs to both tops
(``u_mbist`` on the macros' BIST port group, March C- over seven data
backgrounds and a bit mask element), keeps the SRAMs out of a scan test,
gates the read data registers of ``bicske_dds``, holds the ramp tables
after every core reset and self-test until software declares them
reloaded (``TABLE_STATE``), and gives both tops new ``ID`` values
(0xDD540003 and 0xDD540103). The flow takes the kit's via resistance and
times on sign-off's cell Liberty, which rebuilt the tile on its released
outline and pins. Outlines and pins of all three levels are release 2.1's.
The specification was reviewed before the RTL (doc/design_review.rst, rows
Z1 to Z5, B1 to B5 and F1 to F13); the records are runs/memory-test.rst and
runs/memory-test-layout.rst.

Release 2.2 also mends two faults of the APB side around ``presetn``: a
transfer that waits for the last acknowledge is copied from the bus at the
edge that samples its setup cycle, ``presetn`` passes three synchronizer
stages, and ``APB_STATUS`` waits for the core reset's synchronizer
(doc/integration.rst, section Errata). Both tops were laid out anew on
their outlines and pins; the reset synchronizers' scan bypass became the
kit's mux cell on the way (runs/presetn-mend.rst).

The derivative's clock tree drives its register clusters with buf_2 cells
alone (runs/derivative-power.rst); the tile's and the base top's layouts
are unchanged by it.

Release 2.2 has passed a record run but **no release run**. A clean clone
of commit 523af8e, with build/ linked to an empty folder and an empty HOME,
gave SIGNOFF PASS under ``dds_tile``, ``dds_tile_156``, ``bicske_dds``,
``bicske_dds_156``, ``bicske_dds_512`` and ``bicske_dds_512_156`` with
``make signoff THREADS=8 SIGNOFF_OPTIONS=--record``, every goal met, and
the project's own checks passed on its build. No release run, hand-off
read-back or ``make compare-lef`` has been made on these layouts.

Release 2.1
-----------

Release 2.1 adds the 512-segment derivative ``bicske_dds_512`` beside the
unchanged ``bicske_dds`` and ``dds_tile`` of release 2.0: four
RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs, ramps of up to 512 segments, a
two-cycle SRAM read, ``ID`` 0xDD540102 and ``RAMP_WORDS``, on an outline of
2,207.52 x 1,738.80 um with the base's width and pins, signed off at both
grades on one layout (configurations ``bicske_dds_512`` and
``bicske_dds_512_156``). Both tops are one body of RTL; the base's
synthesized netlist is byte-identical to release 2.0's and proved equal to
it, and its layout and the tile's are release 2.0's. The plan was reviewed
before the RTL (doc/design_review.rst, rows Y1 to Y4); the layout record is
runs/derivative-512.rst and the release run runs/release-2.1.rst.

Release 2.1 is **signed off** at both grades at every level. A clean
checkout of commit cdacf39 (tag ``release-2.1``), with build/ linked to an
empty folder and an empty HOME, gave SIGNOFF PASS under ``dds_tile``,
``dds_tile_156``, ``bicske_dds``, ``bicske_dds_156``, ``bicske_dds_512`` and
``bicske_dds_512_156`` with ``make signoff THREADS=8
SIGNOFF_OPTIONS=--release``, with every goal met and every project check
passed (runs/release-2.1.rst). The final DEFs of ``dds_tile`` and
``bicske_dds`` equal release 2.0's byte for byte, and the derivative's that
of its record run. ``make handoff`` built and read back the 36 views in
``build/handoff``; ``make compare-lef`` against release 2.0's views finds
the tile's and the base top's LEF unchanged, and ``make
compare-lef-bicske_dds_512`` lists the derivative's height, name,
obstructions and supply straps, with no signal pin changed. The kit's extra
DRC rules and the stricter antenna deck found nothing on the derivative's
GDS. Nothing is open in tb/pending or signoff/pending, neither of which
exists. The release is rebuilt from commit cdacf39 with the same two
commands; commits after it change documents, records and generated
tables.

Release 2.0
-----------

Release 2.0 adds the 156.25 MHz grade (6.4 ns): the timing link's
3.125 Gb/s over its 20-bit word, 312.5 MS/s per channel at the DAC port.
One layout of each level is built at 6.4 ns and signed off at both grades,
each under its own configuration and locked limits (``dds_tile_156`` and
``bicske_dds_156`` at 156.25 MHz, ``dds_tile`` and ``bicske_dds`` at
133.33 MHz). Every cycle count at every port is release 1.6's, and the RTL
is release 1.6's (sixth freeze, unchanged; runs/rtl-freeze.rst). The plan
was reviewed before the layout work (doc/design_review.rst, rows X1 to X3).

- The constraints derive the period, its uncertainty, the link budgets and
  the functional crossing bounds from the core period, 6.4 ns by default;
  each sign-off configuration sets its grade's. The tile's ``position``
  straps, which the top ties, have a static budget of 1.0 ns, and the top's
  shift mode bounds its crossings by the 40 ns shift period. No path class
  of the 6.4 ns trial needed a logic change (doc/spec.rst, section Speed
  grades; runs/speed-grade-156.rst).
- At 6.4 ns placement repair took the tile to 60.01% in release 1.6's die,
  over the 58% within 2 points rule, so the tile is one row taller (487.68 x
  971.46 um, 59.5% placed). Every pin keeps its place, and the top keeps its
  die, pins and LEF (``make compare-lef`` against release 1.6: the tile's
  size and supply straps change, no signal pin; the top unchanged).
- Five runs of the locked bench need release 1.6's clock ratio and keep
  7.5 ns in the 156.25 MHz configurations; the grade bench
  (tb/grade/bicske_dds_grade_tb.sv, ``make bench-grade``) checks the same
  properties at 25:8, with four faults that it catches (designs/README.rst).
- The crossing proof runs at both grades' clock ratios (three or four
  ``clk`` edges per ``pclk`` period at 6.4 ns) and over two to four edges;
  runs at one edge, five or unrelated clocks must end in a counterexample.
- The project's checks judge both grades: flat timing against the tile
  views under each grade's constraints, and ``make handoff`` writes each
  level's constraints of both grades (``LEVEL.func.sdc`` at 156.25 MHz,
  ``LEVEL.133.func.sdc`` at 133.33 MHz, and the shift modes).
- ``ID`` stays 0xDD540002: software cannot tell release 2.0 from 1.6 or one
  grade from the other (doc/integration.rst, section Speed grades).

Release 2.0 is **signed off** at both grades. A clean checkout of commit
71d5a14 (tag ``release-2.0``), with build/ linked to an empty folder and an
empty HOME, gave SIGNOFF PASS under ``dds_tile``, ``dds_tile_156``,
``bicske_dds`` and ``bicske_dds_156`` with ``make signoff THREADS=8
SIGNOFF_OPTIONS=--release``, with every goal met and every project check
passed (runs/release-2.0.rst). Its final DEFs equal those of the record
run at f33b509, whose figures 71d5a14 commits. ``make handoff`` built and
read back the 25 views in ``build/handoff``, and ``make compare-lef``
against release 1.6's views lists the tile's new height and supply straps,
with every signal pin and the top's LEF unchanged. The kit's extra DRC
rules and the stricter antenna deck found nothing on either GDS. Nothing
is open in tb/pending or signoff/pending, neither of which exists. The
release is rebuilt from commit 71d5a14 with the same two commands; commits
after it change documents, records, generated tables and the grade of
``make power-peak``.

Release 1.6 (commit 5de3ce6, tag ``release-1.6``) fixed the ``presetn``
erratum of releases 1.5 and earlier with a busy flag in the APB crossing and
an eight-cycle bound on register writes in the chain merge, timed
``scan_en`` in the shift mode and saw every gated bank hold and load in
scan capture, on release 1.5's outline, pins and LEF (runs/release-1.6.rst).
It was signed off at ``dds_tile`` and ``bicske_dds`` at 133.33 MHz from a
clean checkout, and is rebuilt with ``git checkout 5de3ce6``, then ``make
signoff THREADS=8 SIGNOFF_OPTIONS=--release`` and ``make handoff``.

Release 1.5 (commit e4f2b58, tag ``release-1.5``) made ``scan_en`` every
clock gate's test enable, built the sine lanes without their clip at 256
entries, hung the tile clock pins on an H of their own and added the scan
capture check, on release 1.4's outline, pins and LEF (runs/release-1.5.rst).
It was signed off at ``dds_tile`` and ``bicske_dds`` from a clean checkout,
and is rebuilt with ``git checkout e4f2b58``, then ``make signoff THREADS=8
SIGNOFF_OPTIONS=--release`` and ``make handoff``. It and every earlier
release carry the ``presetn`` erratum of the integration notes.

Release 1.4 (commit ac6a91f, tag ``release-1.4``) put the held registers of
both levels on clock gates with ``scan_mode`` as their test enable and
shrank both outlines to the gated logic (runs/clock-gating.rst,
runs/release-1.4.rst). It was signed off at ``dds_tile`` and ``bicske_dds``
from a clean checkout, and is rebuilt with ``git checkout ac6a91f``, then
``make signoff THREADS=8 SIGNOFF_OPTIONS=--release`` and ``make handoff``.
``bicske_dds_eco`` is judged at none of releases 1.4 to 2.0: its layout is
release 1.3's metal-only ECO, which stays at commit 76d0b72 with its
configuration and locked limits.

Release 1.3 (commit 76d0b72, tag ``release-1.3``) added ``DAC_FORMAT``
(0x0144) and the ``ID`` value 0xDD540002 as a metal-only ECO on the routed
release 1.2 top, made from its spare cells, with the tile of release 1.2
(runs/eco-dac-format.rst, runs/release-1.3.rst). It was signed off at
``dds_tile`` and ``bicske_dds_eco`` from a clean checkout. Its layout is
rebuilt with ``git checkout 76d0b72``, then ``make signoff THREADS=8
SIGNOFF_OPTIONS=--release`` and ``make handoff``, which write its views to
``build/eco/handoff``; that tree also rebuilds the release 1.2 top it
starts from. Tags are local names for these commits and a clone may lack
them, so the commands name the commits.

Release 1.2 (commit e56303e, tag ``release-1.2``) rebuilt both levels with
``DAC_ENABLE`` in the RTL, the registers that served no function removed, the
SRAM read data registers beside their SRAMs and spare cells at both levels,
with the outline and pins of release 1.1 (runs/respin.rst,
runs/release-1.2.rst). It was signed off at ``dds_tile`` and ``bicske_dds``
from a clean checkout. Its layout is rebuilt with ``git checkout e56303e``,
then ``make signoff THREADS=8 SIGNOFF_OPTIONS=--release`` and ``make
handoff``.

Release 1.1 (commit 1002366, tag ``release-1.1``) is release 1.0's top with
``DAC_ENABLE`` added by a functional ECO on the routed database
(runs/eco-dac-enable.rst, runs/release-1.1.rst). Its layout is rebuilt with
``git checkout 1002366`` and the same two commands, which write its views to
``build/eco/handoff``.

Release 1.0 (commit 0273bd0, tag ``release-1.0``) was signed off at both
levels from a clean checkout (runs/release-1.0.rst).


Hand-off views
--------------

``make handoff`` builds the hand-off views of the three levels into
``build/handoff`` from the databases of ``make signoff``, building what it
needs first. It reads every view back (LEF, Liberty, netlists, SDC and SPEF
in OpenROAD, GDS in KLayout) and fails if any is missing, empty or
unreadable. ``build/handoff/manifest.csv`` lists each file with its size,
corner, mode, source and hash. ``make compare-lef LEF_REFERENCE=FOLDER``
compares the tile's and the base top's LEF files with those of an earlier
release's hand-off folder, and ``make compare-lef-bicske_dds_512`` compares
the derivative's LEF with the base top's. The derivative's views are named
as the base top's below, with ``bicske_dds_512`` for ``bicske_dds``
(``bicske_dds_512.gds``, ``bicske_dds_512.lef``, ``bicske_dds_512.v``,
``bicske_dds_512.pg.v``, ``bicske_dds_512_slow.spef`` and the rest, and the
SDC of both grades), from its own final database; its GDS merges the same
tile GDS and the 512x64 SRAMs.

.. list-table::
   :header-rows: 1

   * - View
     - ``dds_tile``
     - ``bicske_dds``
     - Corner and mode
     - Source
   * - GDS
     - ``dds_tile.gds``
     - ``bicske_dds.gds``, tiles and SRAMs merged in
     - all
     - final layout
   * - LEF
     - ``dds_tile.lef``: pins, obstructions, supply pins on TopMetal1
     - ``bicske_dds.lef``: whole block, supply pins on TopMetal2
     - all
     - tile: its views, as the top was built with; top: final database
   * - Netlist
     - ``dds_tile.v``, with supplies ``dds_tile.pg.v``
     - ``bicske_dds.v``, ``bicske_dds.pg.v``, tiles and SRAMs as instances
     - all
     - final database
   * - SPEF
     - ``dds_tile_slow.spef``, ``_typ``, ``_fast``
     - ``bicske_dds_slow.spef``, ``_typ``, ``_fast``
     - slow (capacitance x1.12), typical, fast (x0.88)
     - final stage's extraction
   * - SDC
     - ``dds_tile.func.sdc``, ``dds_tile.shift.sdc`` (156.25 MHz),
       ``dds_tile.133.func.sdc``, ``dds_tile.133.shift.sdc`` (133.33 MHz)
     - ``bicske_dds.func.sdc``, ``bicske_dds.shift.sdc`` (156.25 MHz),
       ``bicske_dds.133.func.sdc``, ``bicske_dds.133.shift.sdc``
     - func, shift
     - final database with the flow's constraints, each grade from a
       session with its period
   * - Liberty
     - ``dds_tile_slow_1p08V_125C.lib``, ``dds_tile_typ_1p20V_25C.lib``,
       ``dds_tile_fast_1p32V_m40C.lib``
     - not required
     - one session per corner, func mode
     - the tile's views

