Own checks on the ECO build
===========================

Release 1.1 adds ``DAC_ENABLE`` as a functional ECO on the routed release 1.0
top. The ECO writes its top into an ECO build root, ``build/eco``, beside the
release build: ``bicske_dds/final/`` with the same files as the release's
final folder, ``bicske_dds/scan/chains.txt``, the release's placed DEF, a
link ``dds_tile`` to the release tile, and ``tree/``, a copy of the sources
with the ECO patch applied. Its sign-off configuration is
``signoff/bicske_dds_eco.toml``.

``make checks-eco`` runs every own check on that root and lists those that
failed. Each check also has a target of its own:

=========================================  =============================================================
target                                     reads
=========================================  =============================================================
``check-clocks-eco``                       ECO top's final.odb and SPEF, the tile's final.odb, SPEF and
                                           views through the link, at three corners
``check-flat-timing-eco``                  ECO top's final.odb, final.v and SPEF, the tile's final.v,
                                           SPEF and views, both modes, three corners
``check-tm2-spacing-eco``                  final.gds of the ECO top and of the tile
``check-ir-split-eco``                     build/signoff/bicske_dds_eco/report.json, and the ECO top's
                                           final.def and final.gds for their hashes
``check-scan-shift-eco``                   final.v and chains.txt of the ECO top and of the tile
``check-scan-shift-timed-eco``             the same, with an SDF from the fast SPEF of both
``check-reset-states-eco``                 the RTL of designs/bicske_dds.json resolved in build/eco/tree
``check-floorplan-final-bicske_dds-eco``   placed.def, final.def and chains.txt of the ECO top, the
                                           tile's LEF and chains
=========================================  =============================================================

The first five run the release targets in a make of their own with
``BUILD=build/eco``, so tables and logs go to build/eco/checks and the
release's build/checks is left alone. The timing tables are rebuilt
whenever the hash of their inputs changes, as in the release. The chain
count stays five at the top.

Three checks needed more than a new build folder:

- The IR split reads the ``bicske_dds_eco`` report and judges its figure
  against the top's 1.0% share. The report must list the ECO's final.def or
  final.gds, under the names ``ECO_IR_DEF`` and ``ECO_IR_GDS``
  (build/eco/bicske_dds/final/final.def and .gds by default), with the
  hashes of the files in the root. The tile's figure is judged only by the
  release's ``check-ir-split-dds_tile``.
- The reset check runs the patched RTL with ``+dac_enable``. The bench then
  reads ``DAC_ENABLE`` in every register round and fails unless the read
  ends without ``apb_pslverr`` and returns 0xF after a core reset, or the
  last written value after an APB reset alone. The release bench does not
  see an unreset ``DAC_ENABLE``, because no link message is sent, so every
  tile sample and hence ``dac_data`` stays zero whatever the enable holds.
- The floorplan check judges the scan chains on the final DEF
  (``--chains-on-final``), because the placed DEF is the release's and the
  ECO stitches its four new flops into the ``clk`` chains of the final
  layout only. The ECO puts one flop in each chain, so the chains are held
  to the placement's spread of 2 (``--chain-spread``).

Run
---

The real ECO database did not exist yet, so the checks ran on a stand-in
root built from the release build. Its top files, chains and placed DEF were
copied from the release build. Its final.gds is the one that the release's
own sign-off run measured, because each merge writes new dates into the GDS
and the release build's copy differs from that file in its dates only. The
sign-off report is a copy of the release run's top report. The tree is the
checkout's sources with the ``DAC_ENABLE`` change to ``rtl/top``
(``apb_regs``, ``core_regs``, ``dac_out``, ``bicske_dds``). Because that
report names the release's paths, the run set the two names::

    make checks-eco THREADS=6 ECO_IR_DEF=build/bicske_dds/final/final.def \
        ECO_IR_GDS=build/bicske_dds/final/final.gds

Every check passed in 1 minute 30 seconds, 63 seconds of it in the timed
scan shift:

===========================================  ================================================
check                                        result
===========================================  ================================================
``check-clocks-eco``                         PASS, 7 s
``check-flat-timing-eco``                    PASS, 8 s
``check-tm2-spacing-eco``                    PASS at both levels, 2 s
``check-ir-split-eco``                       ``ir_drop_pct`` 0.092%, share 1.0%, PASS
``check-scan-shift-eco``                     PASS, 4 tile chains of 512, top 4 of 2,932 and 1 of 92
``check-scan-shift-timed-eco``               PASS, 2,486 violations, all on the SRAMs, 63 s
``check-reset-states-eco``                   PASS, 4 ``DAC_ENABLE`` reads per reset order
``check-floorplan-final-bicske_dds-eco``     16 checks, 0 failed
===========================================  ================================================

The clock, timing, spacing and scan lines (99 lines) equal those of the
release targets run on the same build, apart from the simulator's run
times.

Faults
------

Each fault damaged one file of the stand-in and was then undone.

.. list-table::
   :header-rows: 1

   * - Damage
     - ECO targets
     - Release targets
   * - Scan input of chain 2 flop 300 tied low in the ECO's final.v
       (tests/faults/break_scan_link.py)
     - ``check-scan-shift-eco`` and ``check-scan-shift-timed-eco`` FAIL
       (``chain 2: scan_out is 0 after 2932 edges``); the flat timing tables
       were rebuilt from the damaged netlist; the other six PASS
     - ``check-scan-shift-bicske_dds`` PASS
   * - ``ir_drop_pct`` raised to 1.5 in the copied report
     - ``check-ir-split-eco`` FAIL (``ir_drop_pct is 1.500 %, over the 1.0 %
       share``)
     - not run
   * - The release build's final.gds in place of the measured one
     - ``check-ir-split-eco`` FAIL (``the report was made on another
       build/bicske_dds/final/final.gds``)
     - not run
   * - The checkout's RTL as the tree
     - ``check-reset-states-eco`` FAIL (``DAC_ENABLE reads 00000000 with
       apb_pslverr 1``)
     - ``check-reset-states`` PASS
   * - ``DAC_ENABLE`` left out of the core reset in the tree
     - ``check-reset-states-eco`` FAIL (``apb_prdata is unknown``)
     - the release bench PASS on the same RTL
   * - An empty build root
     - all eight FAIL, each naming its missing input
     - not run

The release targets' command lines are those of the release, apart from one
space in the reset check's simulator call, as ``make -n`` shows for
``checks``, ``signoff`` and ``ci``. The IR and floorplan scripts give the
release's output, line for line, on the release files.

Not checked
-----------

- On the stand-in, the real ECO database. The checks have since run on the
  ECO's build (runs/eco-dac-enable.rst and runs/release-1.1.rst): chains of
  885 top flops each, and every check passed.
- The floorplan check's placement items (pins, tile row, keep-outs, chain
  head, plain flops) on the ECO's final layout: they read the placed DEF,
  which is the release's.
- ``dac_data`` gated by ``DAC_ENABLE`` with nonzero samples. The reset bench
  sends no link message. Only the register itself is read back.
- The tile again: the ECO targets rerun its clock, spacing and scan checks
  through the link but not its IR split.
