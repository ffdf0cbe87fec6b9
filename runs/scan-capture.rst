Scan capture check
==================

Commit 28c1987 made ``scan_en`` the test enable of every clock gate at both
levels, where release 1.4 used ``scan_mode``. Every gate is still open in
shift, but in capture a gate now follows its enable, so a gated bank whose
enable is off keeps the bits shifted into it. The shift checks cannot see
that, because every gate is open throughout a shift. ``make
check-scan-capture`` runs the capture on the final netlists and judges it
bank by bank.

We built both levels with ``make THREADS=3 final`` at commit 28c1987, in
about four minutes, for this check only. Its timing was not judged here.

How the check works
-------------------

``scripts/scan_capture.py prepare`` reads the chain files, the final DEF and
the final netlist of the level (and of the tile, at the top). For each
``sg13g2_slgcp_1`` it follows the gated clock through the buffers of its
subtree to the flops of its bank, and it takes the enable as the net that
the DEF joins to the gate's ``GATE`` pin. The gates of DEF and netlist must
agree by name, every flop below a gate must be on a chain and every scan
flop off the chains must be a spare. It writes a package with the chain
lengths and each flop's bank, and a module that probes every chain flop's
``D`` and every enable net in the netlist by name.

``scripts/scan_capture_tb.sv`` runs both clocks in phase at 40 ns with
``scan_mode`` high and the resets released. Each pattern is shifted in with
``scan_en`` high, then ``scan_en`` falls at a falling edge, the link and APB
inputs (``chain_in`` and ``position`` in the tile) take random values, and
the ``D`` values and enables are sampled 10 ns later, before the capture
edge. ``scan_en`` rises again at the next falling edge, and the capture is
shifted out while the next pattern goes in. A flop is expected to hold its
loaded bit where its gate's enable was 0 and to show its sampled ``D``
otherwise. The patterns' share of ones runs through 1/2, 1/4, 3/4, 1/8 and
7/8, because the enables decode fields of several bits.

The verdict step reads every line of the testbench's record and stops on a
line it cannot parse, a missing record, a pattern count other than the one
asked for, or a run without its closing line. It fails where a bank loaded
with its enable off or held with it on, an enable was unknown at the capture
edge, a free flop missed its ``D``, or a flop that no SRAM drives loaded an
unknown ``D``. A bank counts as seen in a pattern only where some of its
``D`` values differed from the loaded bits, so that holding and loading
could be told apart. Until commit 583e105 the check passed as long as some
bank was seen each way. Since then every bank must be seen both holding and
loading, and directed patterns follow the random ones (see Directed
patterns below).

Results
-------

The check's scripts as committed at e908c86, on the build of 28c1987, at 3
threads (run twice, with the same figures)::

    check-scan-capture: dds_tile: 1000 patterns, 21 gates on 1036 flops, 1000 free flops
    check-scan-capture: dds_tile: banks seen holding with the enable off 21 of 21, loading with it on 20 of 21
    check-scan-capture: dds_tile: never seen on (1): u_update.u_pending_amplitude_gate
    check-scan-capture: dds_tile PASS
    check-scan-capture: bicske_dds: 64 patterns, 149 gates on 6611 flops, 4908 free flops
    check-scan-capture: bicske_dds: banks seen holding with the enable off 149 of 149, loading with it on 83 of 149
    check-scan-capture: bicske_dds: free flops loaded D in every pattern, 68 unknown bits from the SRAMs
    check-scan-capture: bicske_dds PASS

The same check on the release 1.4 layouts (their final DEFs and netlists,
the tile's netlist written from its DEF), where ``scan_mode`` was the test
enable, fails on every gate, as it should:

==========================================  =============  =============  =============  =============
figure                                      tile 1.4       tile 28c1987   top 1.4        top 28c1987
==========================================  =============  =============  =============  =============
patterns                                    1,000          1,000          64             64
banks loaded with the enable off            21 of 21       0              149 of 149     0
banks seen holding with the enable off      0              21 of 21       0              149 of 149
banks seen loading with the enable on       21 of 21       20 of 21       93 of 149      83 of 149
verdict                                     FAIL           PASS           FAIL           PASS
simulation (3 threads)                      35 s           33 to 37 s     162 s          159 to 167 s
==========================================  =============  =============  =============  =============

At the top, 39 of the top's own 65 banks and 44 of the tiles' 84 were seen
loading. The top's banks never seen loading are those of the register
file's epoch, link delays, time snapshot, lower half and SRAM address, the
held APB request (``u_apb_regs.u_held_gate``), and the waiting stamps and
addresses of both slots of every player. Their enables need an exact APB
address or link opcode, and 100 random patterns saw only one more of the
top's banks loading (40 of 65) than 64 did. In the tile, pending amplitude needs the link
opcode 3 with the channel's mask bit, and 1,000 patterns never gave it,
where 400 patterns saw 19 of 21 and 1,000 saw 20. Which banks come up depends
on the chain order as well, since that decides which pattern bits land in
the decoding flops: on the release 1.4 tile the same 1,000 patterns turned
pending amplitude on 7 times.

The 256 SRAM read data flops loaded an unknown value 68 times in the 64
top patterns, all in the first two. The SRAMs are read and written by the
shifting bits, so after that the behavioural model returns words that the
shift wrote.

Seen to fail
------------

Each fault ran by hand in a copy of the tree with the build's final
netlists, DEFs and chain files, and the clean copy passed first.

.. list-table::
   :header-rows: 1

   * - fault
     - damage
     - failure line
     - time
   * - ``tile_gate_enable_stuck_high``
     - ``u_update.u_epoch_gate`` enable pin tied to 1'b1 in the tile's
       netlist
     - ``check-scan-capture: dds_tile: u_update.u_epoch_gate loaded with its
       enable off``
     - 33 s
   * - ``top_gate_enable_stuck_high``
     - ``u_core_regs.u_epoch_low_gate`` enable pin tied to 1'b1 in the top's
       netlist, 8 patterns
     - ``check-scan-capture: bicske_dds: u_core_regs.u_epoch_low_gate loaded
       with its enable off``
     - 25 s

The tile's fault printed::

    check-scan-capture: dds_tile: u_update.u_epoch_gate loaded with its enable off
    check-scan-capture: dds_tile:   first in pattern 0 on 31 of 47 flops, in 999 of 1000 patterns
    check-scan-capture: dds_tile FAIL

and the top's::

    check-scan-capture: bicske_dds: u_core_regs.u_epoch_low_gate loaded with its enable off
    check-scan-capture: bicske_dds:   first in pattern 0 on 15 of 32 flops, in 8 of 8 patterns
    check-scan-capture: bicske_dds FAIL

The shift faults of the gates' test enable (``hold_gate_test_enable.py`` on
``u_update.u_epoch_gate`` and ``u_apb_regs.u_held_gate``) ran the same way
on this build, where the test enable pin is on ``scan_en``, and all four
still failed with ``scan_out is x after``, in zero delay and with the fast
corner's delays. The clean build passed ``make check-scan-shift`` and ``make
check-scan-shift-timed`` at both levels.

Directed patterns
-----------------

In the release 1.5 run the top saw 94 of its 149 banks loading in 64 random
patterns. The other 55 need an exact held address, APB address, core state
or link opcode, and more random patterns hardly help (100 saw one more). The
check passed all the same, because it asked only that some bank be seen
each way.

Since commit 583e105 the preparation step solves for those states. It
builds the capture logic of the level from the final DEF and the kit's
Liberty functions, across the tile boundary at the top, with ``scan_en`` at
0, ``scan_mode`` at 1 and the resets released. Each chain flop is a free
bit, and so is every input that the testbench sets per pattern (the APB and
link inputs at the top, ``position`` and ``chain_in`` in the tile). SRAM
outputs, latches, flops off the chains and the other inputs are unknown.
Each cell is evaluated in three values, so a state that the solver finds
holds for any value of the unknown nets. For every gate and each way, the
solver (z3, fed SMT-LIB on a pipe) looks for a state where the enable is
surely on (or off) and some flop of the bank has a known ``D`` that differs
from its shifted bit. The literals that imply the aim are then taken from an
unsatisfiable core of the aim's negation under that state, and the
resulting cubes are packed first fit into patterns. The free bits are
random with a fixed seed.

The testbench shifts the directed patterns in after the random ones, when
the SRAMs already hold words that the shift wrote, drives the inputs that
the state names, and judges them like any other pattern. The judging is
unchanged and reads the enable on the DEF's net. A bank that no pattern saw
holding, or loading, fails the check unless
``scripts/scan_capture_exceptions.txt`` lists it with its reason, and a
listed bank that was seen fails it too. The preparation step prints the
aims that have no state with the solver's answer (no state exists, or no
answer within 60 s), and the verdict prints every directed pattern that
missed its aim. A miss fails only where no other pattern saw that bank
that way. Because the solver reads the final DEF rather than the RTL,
added flops, such as those planned in the APB crossing and the chain
merge, need no change to the check.

We ran ``make check-scan-capture THREADS=4`` at commit 820c7e5 on a build
of 58cdf6d (``make final THREADS=4``), whose RTL, constraints and flow are
those of the release 1.5 run at e4f2b58::

    dds_tile: 5179 terms, 2 input bits; unknown in capture: none
    dds_tile: 9 directed patterns for 42 of 42 targets, in 1 s
    check-scan-capture: dds_tile simulated in 44 s
    check-scan-capture: dds_tile: 1000 random and 9 directed patterns, 21 gates on 1036 flops, 1000 free flops
    check-scan-capture: dds_tile: banks seen holding with the enable off 21 of 21 (21 in the random patterns), loading with it on 21 of 21 (21)
    check-scan-capture: dds_tile: directed patterns met 42 of 42 aims, 0 banks and ways had no directed state
    check-scan-capture: dds_tile PASS
    bicske_dds: 31992 terms, 48 input bits; unknown in capture: none
    bicske_dds: 11 directed patterns for 298 of 298 targets, in 50 s
    check-scan-capture: bicske_dds simulated in 319 s
    check-scan-capture: bicske_dds: 64 random and 11 directed patterns, 149 gates on 6611 flops, 4908 free flops
    check-scan-capture: bicske_dds: banks seen holding with the enable off 149 of 149 (149 in the random patterns), loading with it on 149 of 149 (94)
    check-scan-capture: bicske_dds: directed patterns met 298 of 298 aims, 0 banks and ways had no directed state
    check-scan-capture: bicske_dds PASS

No cone of an enable or of a banked ``D`` reaches an SRAM output or any
other unknown net, so every aim was solved in two values. The list of
exceptions is empty. For comparison, the check as it stood at 58cdf6d ran
on the same build in a copy of the tree, at the same threads and while the
machine was shared with other runs (load average 11 to 15):

==========================================  ==============  ==============  ==============
figure                                      top, 58cdf6d    tile, 820c7e5   top, 820c7e5
==========================================  ==============  ==============  ==============
random patterns                             64              1,000           64
directed patterns                           none            9               11
aims met (bank and way)                     none            42 of 42        298 of 298
banks seen holding with the enable off      149 of 149      21 of 21        149 of 149
banks seen loading with the enable on       94 of 149       21 of 21        149 of 149
banks listed as never seen                  none            none            none
preparation                                 not timed       1 s             50 s
simulation (4 threads)                      420 s           44 s            319 s
verdict                                     PASS            PASS            PASS
==========================================  ==============  ==============  ==============

The simulation times depend mostly on the load. The 11 added patterns
cost the top about a sixth more simulation, and the solver about 50 s,
most of it in single aims (up to 1.4 s each) and in reading models back.
The whole ``make check-scan-capture`` took 7 min for both levels. The top
also passes with 8 random patterns before the directed ones (the
stuck-enable fault's setting), with 149 of 149 banks seen both ways in
128 s.

The capture faults ran in ``signoff run signoff/NAME.toml --only faults -j
4`` at 820c7e5 on the same build, each against a clean copy that passed.
Two new ones tie a gate's enable net low in the netlist
(``cut_gate_enable.py``) while the DEF keeps it, which only the new rule
catches:

==================================  =============================================================================================  =====
fault                               failure line                                                                                   time
==================================  =============================================================================================  =====
``tile_gate_enable_stuck_high``     ``dds_tile: u_update.u_epoch_gate loaded with its enable off``                                 42 s
``tile_gate_enable_cut``            ``dds_tile: u_update.u_pending_amplitude_gate was never seen loading with its enable on``      44 s
``top_gate_enable_stuck_high``      ``bicske_dds: u_core_regs.u_epoch_low_gate loaded with its enable off``                        170 s
``top_gate_enable_cut``             ``bicske_dds: u_apb_regs.u_held_gate was never seen loading with its enable on``               181 s
==================================  =============================================================================================  =====

The top's two run with 8 random patterns, and the clean copy passed with
them in 166 s. The cut faults also print the directed pattern that missed
(``directed pattern 0 missed u_apb_regs.u_held_gate loading``). The stuck
faults now add ``was never seen holding with its enable off`` for the same
bank. All 7 tile faults and 14 of the top's 15 passed in those runs. The
15th, ``tile_ir_over_share``, reads the tile's sign-off report, which this
build does not have. By hand in a copy of the tree, ``hold_gate_test_enable.py`` on
the tile's epoch gate still failed the shift check (``scan_out is x
after``) and, with 50 random patterns, the capture check as well, where the
unknown bits of the unshifted bank left 20 of 21 banks unseen each way.

Release 1.6
-----------

On the release 1.6 build (the clean clone of 5de3ce6, in ``make signoff``)
the check saw every bank both ways at both levels:

==========  =======  ========  ==================  ==================
level       random   directed  held                loaded
==========  =======  ========  ==================  ==================
tile        1,000    12        21 of 21            21 of 21
top         64       10        149 of 149          149 of 149 (85 in
                                                   the random ones)
==========  =======  ========  ==================  ==================

The directed patterns met 42 of 42 aims in the tile and 298 of 298 at the
top, solved in 1 s and 54 s. The top's new flops (the busy flag, its
synchronizer and the merge's age) are on the free clock.

Not covered
-----------

- A bank whose enable cannot be set in capture, or whose ``D`` never
  differs from its bit when it can, would be listed in
  ``scripts/scan_capture_exceptions.txt``. None is, on this build.
- Delays. The capture runs in zero delay, and a common capture edge of
  ``clk`` and ``pclk``, which the testbench gives, is not timed. From
  release 1.6 the fall and rise of ``scan_en`` through its tree to every
  flop and gate are timed in the shift mode instead, as an input of both
  shift clocks (runs/scan-en-timing.rst).
- A reset asserted in capture, and so the gates' reset term (review row
  T1) in test.
- Capture of one clock alone, and the observation of the outputs in
  capture.
- The SRAMs beyond the kit's behavioural model.
- ATPG: no pattern count and no fault coverage.
