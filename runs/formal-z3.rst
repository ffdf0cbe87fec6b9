Proofs over the ramp player on z3
=================================

The ramp player's stamp logic holds 64-bit sums and compares
(``first_stamp + first_increment``, ``run_next_stamp + next_increment``,
``time_ahead >= first_stamp``, ``time_count >= run_send_time``). A proof
that covers such a sum must run on smtbmc with z3, or on PDR with its trace
replayed on z3, because the installed Yices 2.7.0 can pass a false property
there. Four SymbiYosys files read ``rtl/top/ramp_player.sv`` and ran
``smtbmc yices``:

- formal/two_cycle_read.sby (``make formal-two-cycle-read`` and its faults),
  the written reason of the two-cycle path from the 512x64 SRAM's
  ``A_DOUT``;
- formal/bist_enable.sby (``make formal-bist-enable`` and its faults), the
  written reason of the one-period bound on ``A_BIST_EN``;
- formal/player_reads.sby and formal/player_mutant.sby, the player's
  survivor proofs and their faults in ``make formal-mutants`` and ``make
  formal-mutants-faults``.

We moved every task of the four to z3 (commits 3bf94f2, ffca43f, 64d60d0 and
3f62460). Every proof task and every cover task kept its property and its
depth and stays on ``smtbmc z3``. Two changes were needed for the faults.

- ``capture_early`` (two-cycle read) failed elsewhere than its pattern.
  z3's first counterexample at step 6 is a host read of another window,
  which fails only the register file's state check ``gap_in_wait``, while
  Yices's fails ``register_file_capture_after_read``. The fault now runs
  task ``keep_going``, the same bounded run at depth 24 with ``smtbmc
  --keep-going z3``, which goes on past the first failed assertion. It then
  fails the capture check and the word check at step 6 too.
- ``no_drain``, ``window_during_run`` and ``held_released_after_refusal``
  (``A_BIST_EN`` rule) fail only past step 80. Bounded at 84 and 96 cycles
  on ``smtbmc z3``, none of them ended within the 1500 s timeout. Task
  ``deep`` now runs ``abc pdr`` in prove mode with ``aigsmt z3``. It
  searches without a bound, and each fault fails its check at the step
  where the bounded Yices run had found it. Task ``deeper`` differed from
  ``deep`` only in its bound and is gone.

A first version set ``aigsmt z3`` for every task of formal/bist_enable.sby.
The cover task then stopped with ``ERROR: Unused option: aigsmt`` and the
target failed, so the option is now set for task ``deep`` alone.

merge_bound and register_file_mutant keep Yices. After each one's script
and an ``opt_clean``, ``stat -width`` finds no sum or compare wider than 4
bits in either (the 32-bit count of the merge's own one-grant assertion
goes with that assertion). register_file_mutant reads the register file,
the two SRAM wrappers, formal/rules.sv and formal/register_file_miter.sv,
and no ramp player. Its widest cells are the miter's equality compares
(up to 256 bits), which hold no sum. The crossing proofs (crossing_hold,
crossing_mutant) run ``abc pdr`` and replay a failing trace on the default
Yices, with no sum or compare wider than 5 bits.

Runs
----

The z3 figures of the ``A_BIST_EN`` proof come from the tree at commit
3f62460, the others from commit 64d60d0, which differs from it only in
formal/bist_enable.sby. The Yices figures come from the same targets at
commit 68c5ef4. Every task runs ``sby -j 1``, one solver process, and the
fault targets ran under ``make -j 3``. The machine was shared, with a load
average of 7 to 19 from other work, so the times vary by some tens of
percent between runs. Each time is the target's own figure, without make's
start-up, which read the makefiles for 44 s on every call.

Every task of this table runs on ``smtbmc z3``.

==========================================================  ======  ======
task                                                        Yices   z3
==========================================================  ======  ======
two-cycle read: proof (depth 8)                             3.1 s   6.8 s
two-cycle read: bound (depth 8)                             3.5 s   6.4 s
two-cycle read: reach (cover, depth 40)                     17.5 s  59.4 s
``A_BIST_EN``, ``bicske_dds``: proof (depth 6)              2.2 s   2.6 s
``A_BIST_EN``, ``bicske_dds``: reach (cover, depth 24)      4.1 s   3.7 s
``A_BIST_EN``, ``bicske_dds_512``: proof (depth 6)          2.5 s   3.1 s
``A_BIST_EN``, ``bicske_dds_512``: reach (cover, depth 24)  4.5 s   3.3 s
player_reads: proof (depth 2)                               2.8 s   3.9 s
player3_return_slot_unreset: proof (depth 1)                10.4 s  13.7 s
player0_run_send_time_unreset: proof (depth 1)              18.0 s  14.9 s
d512_player0_run_send_time_unreset: proof (depth 1)         15.8 s  17.2 s
==========================================================  ======  ======

The two targets of ``make ci`` take 73 s (``make formal-two-cycle-read``)
and 13 s (``make formal-bist-enable``) of their own on z3, against 24 s and
13 s on Yices, and 117 s and 59 s as single make calls. ``make ci`` as a
whole was not run. At commit 9515bfe it took 19 minutes, and these targets
add about 50 s to it. Other engines for the cover task of the two-cycle
read gave no gain (61 s plain, 62 s with ``--nopresat``, 68 s with
``--unroll``, 70 s with ``--stbv``, four runs side by side).

Faults
------

Every fault ended in a counterexample at its check, and each undecided
proof failed its induction::

    formal-two-cycle-read-faults: capture_early fails as it must, in 79437 ms
    formal-bist-enable-faults: no_drain fails as it must, in 16872 ms
    formal-bist-enable-faults: held_released_after_refusal fails as it must, in 18085 ms
    formal-bist-enable-faults: undecided leaves the proof undecided (status 4), a failure as it must be

======================================  ======================  ===========================================  ===========  ==========
fault                                   engine on z3            check that failed on z3, step                Yices        z3
======================================  ======================  ===========================================  ===========  ==========
loaded_first_edge                       smtbmc z3, bmc 24       ``load_only_after_read``, 5                  3.5 s        4.4 s
read_into_host_gap                      smtbmc z3, bmc 24       ``gap_free``, 7                              3.6 s        6.6 s
capture_early                           smtbmc --keep-going z3  ``register_file_capture_after_read``, 6      3.4 s        79.4 s
host_into_gap                           smtbmc z3, bmc 24       ``gap_free``, 7                              3.9 s        4.7 s
cancelled_read_gap                      smtbmc z3, bmc 24       ``host_wait_bounded``, 8                     3.5 s        7.0 s
command_read_first                      smtbmc z3, bmc 24       ``run_read_in_time``, 23                     19.3 s       240.5 s
bist_read_uncounted                     smtbmc z3, bmc 24       ``load_after_read``, 10                      5.3 s        10.6 s
bist_no_gap                             smtbmc z3, bmc 24       ``gap_free``, 9                              4.3 s        10.0 s
bist_compare_early                      smtbmc z3, bmc 24       ``bist_compare_after_read``, 10              4.6 s        17.0 s
two-cycle undecided                     smtbmc z3, depth 2      induction failed                             3 s          3 s
start_beside_player                     smtbmc z3, bmc 24       ``idle_around_enable``, 7                    2.8 s        3.6 s
window_during_run                       abc pdr, aigsmt z3      ``idle_around_enable``, 82                   384.8 s      18.3 s
no_settle                               smtbmc z3, bmc 24       ``idle_around_enable``, 5                    2.5 s        3.2 s
no_settle_512                           smtbmc z3, bmc 24       ``idle_around_enable``, 5                    2.7 s        2.8 s
ramp_first                              smtbmc z3, bmc 24       ``start_apart``, 5                           2.7 s        2.8 s
start_taken_while_held                  smtbmc z3, bmc 24       ``held_drops_starts``, 1                     1.9 s        2.3 s
no_drain                                abc pdr, aigsmt z3      ``idle_around_enable``, 81                   346.5 s      16.9 s
held_released_in_run                    smtbmc z3, bmc 24       ``held_released_when_clean``, 6              2.7 s        3.3 s
held_released_after_refusal             abc pdr, aigsmt z3      ``held_released_when_clean``, 84             528.8 s      18.1 s
``A_BIST_EN`` undecided                 smtbmc z3, depth 6      induction failed                             3 s          4 s
reads_back_to_back                      smtbmc z3, bmc 20       ``reads_apart``, 4                           3.4 s        8.4 s
wrong_return_slot                       smtbmc z3, bmc 20       ``output_request_payload``, 8                38.7 s       198.5 s
unreset_run_active                      smtbmc z3, bmc 20       ``output_read_valid``, 2                     1.7 s        2.7 s
d512_unreset_run_active                 smtbmc z3, bmc 20       ``output_read_valid``, 2                     2.0 s        2.5 s
======================================  ======================  ===========================================  ===========  ==========

The undecided faults' times are those of their logs, to the second. The
three late faults on ``smtbmc z3`` with their old bounds ended at the
1500 s timeout (commit 68c5ef4 with the engine changed, beside other
runs)::

    no_drain                     bmc 84, reached step 56, status 124
    window_during_run            bmc 84, reached step 57, status 124
    held_released_after_refusal  bmc 96, reached step 48, status 124

What was not run
----------------

- ``make ci`` and sign-off, so neither has judged the change as a whole.
- ``make formal-mutants`` and ``make formal-mutants-faults`` as whole
  targets. Only the four player proofs and four player faults ran, because
  no other proof of the two targets reads the player.
- Whether Yices passes a false property on these four proofs. Every task
  gave the same verdict on both solvers.

Which check a fault fails depends on the solver's first counterexample.
``wrong_return_slot`` fails ``output_request_payload`` on z3 and
``output_request_valid`` on Yices, both within its pattern ``output_``, and
``reads_back_to_back`` fails ``reads_apart`` of players 0, 2 and 3 on z3
and of player 3 on Yices. Only ``capture_early`` goes on past its first
failure, so another solver or version can again fail a fault elsewhere than
its pattern. PDR bounds nothing, so the three late faults no longer show
that they fail within 84 or 96 cycles. The target prints the step of the
counterexample found.
