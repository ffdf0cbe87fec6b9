Layout and sign-off after the APB side's mend
=============================================

The APB side's mend (runs/rtl-freeze.rst, ninth freeze; runs/presetn-waiting.rst
for its tests) changed both tops' RTL, so both were laid out anew on their
outlines and pins with the flow as it stood, and all six configurations
were signed off again. The tile's RTL and scripts are unchanged, and its
layout is rebuilt byte for byte.

Reset synchronizer
------------------

The first build with the mend (commit 9abc151) stopped in placement with
``no scan mux behind u_core_reset.second_stage``. Synthesis had built the
core reset's scan bypass of ``bicske_dds`` from three NAND gates, an AND
gate and an inverter, where the flow's reset tree looked for a mux cell or
a mux between inverters. Commit ed411d1 takes the bypass as the forward
cone of the second stage up to the net with the most reset pins behind it.
That build then placed and routed, but sign-off's crossing check failed at
``bicske_dds`` (both grades):

.. code-block:: text

   FAIL  crossings    9 of 10 items passed
     fail reset/rst_n: rst_n reaches u_core_regs.g_delay[0].u_link_delay_gate.u_cell.GATE,
     which is no flip-flop, ... and 2376 more

One NAND gate of that bypass took ``rst_n`` and the second stage, a term
that ``scan_mode`` does not gate. It changes nothing in the function, but
the check follows it from the port to every data load of the core reset,
among them the clock gates that open in reset. Commit 2322eda makes the
bypass of both synchronizers the kit's ``sg13g2_mux2_2``, which synthesis
keeps; the crossing check then passes at both tops and both grades.

The derivative's worst path
---------------------------

With the gate-built bypass (commit 087f9c7's RTL) the derivative's route
stage ended at -0.118 ns after +0.342 ns at the clock tree, and the ECO could
not repair it: its restructuring had left ``u_player2.slot_stamp[1][1]``, an
``sg13g2_sdfrbpq_2``, driving two gates 440 um away on the worst path, with
0.94 ns of slew and 0.99 ns from its clock pin, and timing repair took back
every buffer it tried. An ECO patch that lowers the transition limit to
0.8 ns for the ECO's repair_design (``flow/bicske_dds/eco_slew.tcl``)
buffered 167 nets for 2,900 um2 and gave +0.114 ns at sign-off at 6.4 ns;
0.5 ns buffered far more for 13,900 um2 and was dropped. With the kit's mux
cell the derivative's route stage ends at -0.094 ns and the ECO alone
reaches +0.104 ns in the flow, +0.134 ns at sign-off, against +0.135 ns with
the patch for 3,700 um2 more. The patch therefore stays in the tree and is
applied by no level.

=========================  ========  ==========  ==========  ============
derivative, 6.4 ns         patch     flow ECO    sign-off    cell area
=========================  ========  ==========  ==========  ============
commit 087f9c7             none      -0.112      not run     490,512 um2
commit 087f9c7             0.8 ns    +0.082      +0.114      493,410 um2
commit 2322eda             0.8 ns    +0.101      +0.135      485,617 um2
commit ddb17fa (kept)      none      +0.104      +0.134      481,916 um2
=========================  ========  ==========  ==========  ============

Sign-off
--------

A clean clone of commit 146cfe8, build/ linked to an empty folder and an
empty HOME, started ``make signoff THREADS=8 SIGNOFF_OPTIONS=--record``.
While the flows were building, commit 0d60911, which changes only
``signoff/bicske_dds_156.toml`` (fault ``core_running_after_presetn``
judged by the bench, runs/presetn-waiting.rst), was pulled into the clone,
so every sign-off run read the files of 0d60911. The flows reproduced the
layouts above byte for byte (the derivative's final DEF equals that of the
trial build). Sign-off took 24 minutes for the tile's pair, 61 for the
base's and 53 for the derivative's, each pair side by side at four
threads, with the own checks and the hand-off running beside the last two.

========================  =======  ========  ========  ==========  ==========
configuration             verdict  setup     hold      own power   IR drop
========================  =======  ========  ========  ==========  ==========
``dds_tile``              PASS     +1.491    +0.079    9.96 mW     0.063%
``dds_tile_156``          PASS     +0.424    +0.079    11.53 mW    0.073%
``bicske_dds``            PASS     +0.818    +0.108    8.44 mW     0.123%
``bicske_dds_156``        PASS     +0.172    +0.108    9.75 mW     0.144%
``bicske_dds_512``        FAIL     +1.082    +0.122    8.293 mW    0.105%
``bicske_dds_512_156``    FAIL     +0.134    +0.122    9.598 mW    0.123%
========================  =======  ========  ========  ==========  ==========

Both failures are the derivative's own power goal alone:

.. code-block:: text

   FAIL  goals        8 of 9 items passed
           fail own_power_mw: 8.2933 (at most 8.27)
   SIGNOFF FAIL bicske_dds_512 (not signed off): 30 passed; failed: goals
   FAIL  goals        8 of 9 items passed
           fail own_power_mw: 9.5977 (at most 9.59)
   SIGNOFF FAIL bicske_dds_512_156 (not signed off): 29 passed; failed: goals

The first pass of release 2.2 gave 7.99 and 9.25 mW on 473,892 um2 of
cells; this layout has 481,916 um2, and of its 8.29 mW at 7.5 ns the clock
tree takes 3.10 mW, the register file and the players 1.05 mW and the
repair buffers 0.43 mW (sign-off's ``power/instances.tsv``). The APB side's
own cells take 0.11 mW. The goals stand; signoff/pending lists both misses
with their figures, and a layout that recovers the 0.03 mW is the next
work.

The project's own checks ran on the same build in the clone, in the order
of ``OWN_CHECKS``, beside the derivative's sign-off, and ``make signoff``
was stopped once its own sequence had passed the floorplan, clock, flat
timing, TopMetal2 spacing, IR split, register and scan shift checks of the
tile and the base top and the tile's scan capture check, all of which the
side run had passed too. The two IR split checks that read
sign-off reports not yet written when the side run reached them
(``check-ir-split``, ``check-ir-split-bicske_dds_512``) passed when run
again after the reports existed.

The 46 own checks, in that order, on the build of 0d60911:

- floorplan, clocks, flat timing, TopMetal2 spacing, registers, scan shift
  in zero delay and timed, scan capture and the four-state reset check of
  each level: pass;
- the IR split checks (``check-ir-split``, ``check-ir-split-bicske_dds_512``):
  fail before the derivative's sign-off reports existed, pass after;
- the merge wait monitors and their faults, ``bench-grade``,
  ``bench-512``, ``bench-bist-all`` and ``bench-faults``: pass;
- the proofs (release 1.1, gating, unreachable logic, merge bound, phase
  accumulator, time compares, two-cycle read, ``A_BIST_EN``), each with
  its faults, and ``formal-mutants`` (1,317 s): pass;
- ``formal-mutants-faults``: fail, ``formal-mutants: the edit of
  rtl/top/apb_regs.sv did not apply`` (fault ``old_handshake``).

The fault ``old_handshake`` plants the handshake of release 1.3 by taking
the busy flag out of the request's condition, an edit of the line that the
mend moved into ``core_idle_seen``. Commit 093a125 edits that line instead,
and ``make -k formal-mutants-faults THREADS=4`` on the tree then caught all
29 faults (18 minutes 31 seconds).

Hand-off
--------

``make handoff`` in the clone wrote and read back the 36 views. Its read
back times each level with all three corners loaded in one session, which
reads the 6.4 ns function mode at -0.084 ns (``bicske_dds``) and -0.080 ns
(``bicske_dds_512``) where sign-off, one corner at a time, gives +0.172 and
+0.134 ns; the tile reads +0.242 against +0.424 ns. That check fails only on
a view that cannot be read or a path that is not timed, so its slacks are
no sign-off figure. ``make compare-lef`` against release 2.1's views, built
from commit cdacf39 in a clone of its own:

.. code-block:: text

   compare-lef: PASS: 1 macros, 312 pins of .../dds_tile/dds_tile.lef
   compare-lef: PASS: 1 macros, 361 pins of .../bicske_dds/bicske_dds.lef
   compare-lef: PASS: 1 macros, 361 pins of .../bicske_dds_512/bicske_dds_512.lef

``make integration-tables`` rewrote the eight generated tables of the
integration notes from this build.

Not run on these layouts: a run with ``--release``, ``make drc-extra``,
``make antenna-strict``, ``make power-peak``, ``make power-common`` and
``make power-bist``.
