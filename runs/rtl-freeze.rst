RTL freeze
==========

The RTL is frozen as it stands after commit 221c9a4, the last commit that
changed a file under ``rtl/``. Both levels passed a whole sign-off run on it
(runs/signoff-first.rst), coverage is held in CI from here on, and the
tile's outline is 504.96 by 1,005.48 um (507,727 um2 of die).

From here an RTL change needs a reason from a report, a review or a failing
test, named in its commit message and in a run record.

Second freeze
-------------

The RTL is frozen again at f5e0a03. The build that lets constant, equal and
unread registers go showed 258 bits at the top and 12 in the tile that serve
no function in the release 1.1 RTL (a2de6ef). We proved both findings on that
RTL first and then removed the registers:

- ``link_rx`` loses its two-entry skid buffer (``skid_count``, ``skid_head``,
  ``skid_tail``). The chain merge takes a link message in the cycle it is
  offered, so the buffer was never written. ``message_valid`` is now the
  accepted pin register and ``message_data`` the pin data, and ``link_ready``
  stays a registered output that is low in reset. The ``message_taken`` and
  ``link_taken`` signals had no other use and are gone.
- Each sine lane sizes its slope and correction registers from the table
  size. At 256 entries the slopes fit in 13 bits, so ``coarse_slope`` is 13
  bits, ``correction_low`` keeps bits 18 to 6 and ``correction_high`` is 20
  bits. ``product_low`` keeps bits 24 to 8. The low bits that nothing read
  were already dropped by synthesis and are now not written in the RTL.
- The four ``reset_seen`` flags of the tile stay. They hold the assertions
  off from power-up until a reset has acted and feed nothing else, so
  synthesis drops them. ``scripts/register_exceptions.txt`` lists them with
  this reason.

Ports, latency, the register map and the function are unchanged.

Proofs
~~~~~~

``make formal`` takes the RTL of a2de6ef with ``git show`` into
``build/formal/release`` and fails if git or the commit is missing. Both
proofs are unbounded (temporal induction in Yosys ``sat``) and use the units
around the part under proof as black boxes, whose outputs are free in every
cycle.

===============  ===============================================  ==========  =====
proof            property                                         scope       time
===============  ===============================================  ==========  =====
``skid_buffer``  after the core reset ``skid_push`` is never      whole top   0.2 s
                 true and ``skid_count`` stays 0
``sine_lane``    from the third cycle on ``coarse_slope[14:13]``  tile, both  9 s
                 and ``correction_low[20:19]`` are 0 and          lanes
                 ``correction_high[21:20]`` equal bit 19
===============  ===============================================  ==========  =====

The top is read whole, so the proof of the buffer uses the wiring of
``bicske_dds`` itself. The core reset is a free output of a black box, so
the proof also covers a reset at any later cycle.

``make formal-faults`` runs each proof on a copy of the release RTL with one
fault, and passes only if every proof ends in a counterexample (5.8 s):

================  ====================================================  ===============
fault             edit                                                  result
================  ====================================================  ===============
``stalled_link``  ``link_taken = link_valid && !segment_valid`` in      ``skid_buffer``
                  the chain merge                                       fails
``unread_taken``  ``message_taken`` of ``link_rx`` tied to 0 in the     ``skid_buffer``
                  top                                                   fails
``wide_slope``    slope of entry 0 of the 256-entry table set to 8434   ``sine_lane``
                  (14 bits)                                             fails
================  ====================================================  ===============

For ``stalled_link`` the counterexample takes a message while a segment is
offered, after which ``skid_count`` leaves 0. For ``wide_slope`` bit 13 of
``coarse_slope`` is 1 in the third cycle in both lanes.

Results
~~~~~~~

``make synth`` before (a2de6ef) and after (f5e0a03), from the FLOW-040 lines
of ``build/LEVEL/synth/synth.log``:

==============  ==========  ==========  =========  =========  ============  ============
level           cells       cells       registers  registers  margin (ns)   margin (ns)
                before      after       before     after      before        after
==============  ==========  ==========  =========  =========  ============  ============
``dds_tile``    17,479      17,282      2,048      2,036      0.06          0.10
``bicske_dds``  20,499      19,421      3,632      3,374      0.03          0.009
==============  ==========  ==========  =========  =========  ============  ============

The tile has 197 cells fewer and the top 1,078 fewer. In the builds by module
``link_rx`` went from 1,132 cells to 131 and ``chain_merge`` from 1,760 to
1,680, and the two sine lanes from 6,380 to 6,140. The build that lets
registers go has the same counts before and after (17,038 and 19,906), as it
should. The top's estimated margin fell by 0.02 ns on a ramp player path
that this change does not touch.

``make check-registers`` passes at both levels on f5e0a03 (the tile with its
four listed flags, the top with none), in about five minutes for the four
builds by module. It failed on the record of a2de6ef at
the top (258 unlisted registers) and on a list with one ``reset_seen`` row
removed, as it must.

The top bench (``signoff run signoff/bicske_dds.toml --only lock,design,bench``)
passed all 16 runs in 25 s with the release figures, an event latency of 10
cycles with no spread and 7 cycles per link message. The tile's bench runs
through the top and passed the same way. ``make check-reset-states`` passed
in both reset orders. Coverage and mutants of the top passed on f5e0a03 (50 s
and 350 s) with six survivors, one of them in the sine lane's saturation
(``rounded[15]`` stuck at 0) and none in the changed registers. The tile's
coverage and mutants passed too (65 s and 112 s), with one survivor in the
same saturation (a constant bit of ``16'h7fff`` inverted).

We also compared the release lane with the new one in simulation, both at
64, 128 and 256 entries with the same random phase and amplitude, and the
samples matched over 20 million cycles. That bench is not kept in the tree.

Not run
~~~~~~~

- No layout and no sign-off beyond the bench, so placement, timing after
  routing and the equivalence of the new netlists were not checked here.
- The proofs judge the release RTL, not the new one. The new lane is held
  to the old one by the bench and the random comparison, which is not a proof.
  A proof that the two lanes give the same samples (k-induction and PDR on a
  miter of both lanes) was still undecided after seven minutes and is not
  kept.

Third freeze
------------

The RTL is frozen again as it stands after commit 6c93570, the last to
change a file under ``rtl/``, after the first full pass of release 1.4 (the
record run, runs/clock-gating.rst). Release 1.4 put the held registers of
both levels on clock gates (specification, section Clock gating). Ports,
registers, the register map, latency and function are unchanged, and the
locked bench passes unchanged at both levels, gate-level runs included.

- Every gated unit is proved against its release 1.3 form (``make
  formal-gating`` for the tile, ``make equivalence-gating`` for the top),
  with ``scan_mode`` held low, and each proof finds its planted faults.
- Gates of banks with a reset stay open while the reset is asserted. The
  first gated RTL failed the tile bench's random-start run (review row T1),
  and the top's first version failed a random-start ``reset_both`` run in
  the simulator for the same reason.
- Synthesis gives 15,435 cells for the tile and 15,355 for the top's own
  logic, with the same 2,036 and 3,375 registers, and ``make
  check-registers`` passes at both levels with the same exception list.

From here an RTL change again needs a reason from a report, a review or a
failing test.

Fourth freeze
-------------

The RTL is frozen again as it stands after commit c64f7b2, the last to
change a file under ``rtl/``, after the first full pass of release 1.5 (the
record run at commit fc91495: SIGNOFF PASS at both levels and every own
check passed). Ports, registers, the register map, latency and function are
those of release 1.4. Two changes were made, each with its proof or check:

- Every clock gate's test enable is ``scan_en`` instead of ``scan_mode``
  (commit 28c1987), so a gate follows its enable in scan capture. The
  proofs against release 1.3 hold ``scan_en`` and ``scan_mode`` low and
  pass unchanged, and ``make check-scan-capture`` judges every gated bank
  in capture on the final netlists (runs/scan-capture.rst). The tile's
  ``scan_mode`` pin stays, with no load, and sign-off lists it as an
  unread input.
- At 256 coarse entries the sine lanes are built without their clip, which
  ``make formal-unreachable`` proves never acts there, with a proof that
  the lane's outputs are unchanged (commit c64f7b2,
  runs/unreachable-logic.rst).

Synthesis gives 15,359 cells for the tile and 15,378 for the top's own
logic, with the same 2,036 and 3,375 registers, and ``make check-registers``
passes at both levels. The bench was extended in this release and passes at
both levels, gate-level runs included.

From here an RTL change again needs a reason from a report, a review or a
failing test.

Fifth freeze
------------

The RTL is frozen again as it stands after commit b74b263, the last to
change a file under ``rtl/``, after the first full pass of release 1.6
(``make signoff THREADS=8`` at commit f2dc49c: SIGNOFF PASS at ``dds_tile``,
and at ``bicske_dds`` every check but ``record`` passed, which compares
with release 1.5's recorded figures and is renewed by the record run; every
own check passed). Ports, registers, the register map, ``ID`` and latency
are those of release 1.5. The changes are review row W1's, each with its
proof or test (runs/presetn-merge.rst):

- The core holds a busy flag from taking up a request until it drops its
  acknowledge, and the APB side starts a request only while it sees the flag
  low through a two-flop synchronizer. An access that the core finishes
  after ``presetn`` no longer answers a later one. The crossing proof holds
  for any wait in the merge, and the bench's presetn merge trials pass.
- The chain merge lets a register write that has waited seven cycles go
  ahead of ramp words, so it waits at most eight cycles (``make
  formal-merge``). The merge's assertions are written in the form that the
  proofs' frontend reads.

Synthesis gives 15,359 cells for the tile, unchanged, and 15,283 for the
top's own logic with 3,381 registers (six more: the busy flag, its two
synchronizer stages and the three bits of the write's age). ``make
check-registers`` passes at both levels.

From here an RTL change again needs a reason from a report, a review or a
failing test.

Sixth freeze
------------

Release 2.0 freezes the RTL of the fifth freeze unchanged (the last commit
to change a file under ``rtl/`` is still b74b263), after the first full pass
at 6.4 ns (``make signoff THREADS=8`` at commit 1061eeb, build of the flow at
33b9887). In that pass every check of the four configurations passed but
``record``, which has no rows yet for the 156.25 MHz configurations and
compares the 133.33 MHz ones with release 1.6's figures, ``levels`` at the
top, which follows the tiles' verdicts, and at ``dds_tile_156`` the bench's
two ``reset_both`` runs with the checks built on them (coverage, mutants and
gate-level runs), which needed release 1.6's clock ratio and keep 7.5 ns
from commit 08dab45 on (designs/README.rst). Those four checks passed at
``dds_tile_156`` in a run of their own after it (``--only
bench,coverage,mutants,gatesim``). Every own check passed.

No path class at 6.4 ns needed a change of logic, and each change tried for
the sine lanes, the time compares and the phase accumulator cost tile
utilization without a gain beyond synthesis noise
(runs/speed-grade-156.rst). Synthesis for 6.4 ns gives 15,523 cells for the
tile and 15,430 for the top's own logic, with the same 2,036 and 3,381
registers.

From here an RTL change again needs a reason from a report, a review or a
failing test.

Seventh freeze
--------------

Release 2.1 adds the 512-segment derivative ``bicske_dds_512`` and freezes
its RTL and the base's at commit 5d05c98, the last commit to change a file
under ``rtl/``, after the derivative's first full pass: its bench of twelve
runs at both grades from the specification (coverage 99.5% of lines and
99.3% of branches at 7.5 ns, 99.0% and 99.0% at 6.4 ns), its mutant draw
over the changed units (28 of 30 and 19 of 20), ``make bench-512`` with the
SRAM read monitor, the two-cycle read proof (``make
formal-two-cycle-read``), the layout closed at both grades on the
sign-off timer (runs/derivative-512.rst) and every own check of the
derivative on that layout.

- The top's body is one source (rtl/top/bicske_dds_body.svh) that
  ``bicske_dds`` and ``bicske_dds_512`` include with their own ramp address
  width, SRAM read length, ``ID`` and SRAM wrapper. The units take these as
  parameters; with the base's values no added logic is left, and the base's
  synthesized netlist is byte-identical to release 2.0's and proved equal
  to it (``make equivalence-release-2.0``).
- The derivative's SRAM wrapper (rtl/derivative/sram_wrapper_512.sv) reads
  the 512x64 macro in two cycles: no access in the cycle after a read, and
  the read data register loads through a clock gate at the second edge
  after the read. The player gains a landing stage, issues no read into the
  gap after an APB read or its own cancelled read, and lets the running
  ramp's read go before a waiting command's (design review, rows Y1 to Y4).
  The register file decodes 512-word windows and waits one more cycle for
  an SRAM read; the APB side answers ``ID`` 0xDD540102 and ``RAMP_WORDS``.

The tile's RTL is unchanged. From here an RTL change again needs a reason
from a report, a review or a failing test.

Eighth freeze
-------------

Release 2.2 adds the memory self-test and SRAM test isolation to both tops
and freezes their RTL at commit 6a5056d, the last commit to change a file
under ``rtl/``, after the first full pass (``make signoff
SIGNOFF_OPTIONS=--record`` on commit 30600b9). That pass gave SIGNOFF PASS
at the tile under both grades; at the tops every item passed but the
gate-level run of the bench's scan test and the scan capture fault entries,
both failures of the bench and the check, not of the RTL (section Status of
the README). Before it: the benches at both tops and grades (12 of 12 runs
each, coverage 99.0% to 99.7% of lines and 99.2% to 99.7% of branches),
mutants at the bars (28 of 30 and 19 of 20 at both tops), ``make
bench-bist`` with the SRAM hooks and its planted faults, ``make
bench-faults`` (18 RTL faults), the proofs ``formal-bist-enable`` and
``formal-two-cycle-read`` with their faults, the survivor proofs, and both
layouts closed at both grades on the sign-off timer
(runs/memory-test-layout.rst).

- ``u_mbist`` (rtl/top/mbist.sv, mbist_lane.sv) holds the sequencer, the
  start decision against ramp starts, the table state and the flags; a lane
  beside each SRAM's read data register generates data and mask, compares
  and captures the first failure. Both wrappers drive the macro's BIST port
  group with ``A_BIST_CLK`` on ``clk``, hold every SRAM enable and
  ``A_BIST_EN`` low in ``scan_mode`` and load their read data registers
  through clock gates only after a read.
- The player ignores ramp starts while the tables are held and reports
  whether it is active; the register file decodes ``BIST_CONTROL``,
  ``BIST_STATUS``, ``TABLE_STATE`` and the failure registers and refuses
  window accesses during a run; ``ID`` reads 0xDD540003 and 0xDD540103.

The tile's RTL is unchanged. From here an RTL change again needs a reason
from a report, a review or a failing test.

Ninth freeze
------------

Two faults of the APB side around ``presetn`` reopened both tops' RTL,
which freezes again at commit 2322eda, the last commit to change a file
under ``rtl/``:

- A transfer to a core target that follows an answer with no idle cycle
  waits in ``STATE_WAIT_IDLE`` for the last acknowledge to fall, and took
  its held address, data and direction from the bus when its request
  rose. A master reset by ``presetn`` in the transfer's first access cycle
  drops ``apb_psel`` and leaves the bus undefined, so the core performed the
  idle bus, and at 7.5 ns the synchronized reset could clear the state
  machine before the request rose. The waiting transfer is now copied at the
  edge that samples its setup cycle (``u_waiting_gate``), the request loads
  the held registers from that copy, and ``presetn`` passes a third
  synchronizer stage, so the request of a transfer that waits up to two
  ``pclk`` cycles rises before the reset reaches the APB side.
- A read of ``APB_STATUS`` right after ``presetn`` answered from the core
  reset's synchronizer before it showed the core, and read 1 with the core
  running. It now waits for the same warm-up as a core access.
- The scan bypass of both reset synchronizers is the kit's mux cell. Built
  from gates by synthesis, the core reset's mux of ``bicske_dds`` carried a
  term of ``rst_n`` that ``scan_mode`` does not gate, and sign-off's crossing
  check found ``rst_n`` reaching 2,379 pins past the synchronizer.

Synthesis at 6.4 ns gives 17,391 cells for ``bicske_dds`` and 17,668 for
``bicske_dds_512`` (17,216 and 17,537 at the eighth freeze), under the
ceiling of 20,000; ``apb_regs`` grows from 196 to 365 cells by the 47 bits
of the waiting copy, its clock gate and the selects of the held registers
(doc/size_bicske_dds.rst). The tile's RTL is unchanged. From here an
RTL change again needs a reason from a report, a review or a failing test.
