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
edge, a free flop missed its ``D``, a flop that no SRAM drives loaded an
unknown ``D``, or no bank at all was seen holding, or loading. A bank counts
as seen in a pattern only where some of its ``D`` values differed from the
loaded bits, so that holding and loading could be told apart.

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

Not covered
-----------

- Banks whose enable was never on in any pattern (above): their loading in
  capture is not checked.
- Delays. The capture runs in zero delay, so the fall and rise of
  ``scan_en`` through its tree and the gates' latches are not timed, and
  neither is a common capture edge of ``clk`` and ``pclk``, which the
  testbench gives.
- A reset asserted in capture, and so the gates' reset term (review row
  T1) in test.
- Capture of one clock alone, and the observation of the outputs in
  capture.
- The SRAMs beyond the kit's behavioural model.
- ATPG: no pattern count and no fault coverage.
