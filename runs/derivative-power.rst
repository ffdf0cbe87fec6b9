The derivative's own power after the APB side's mend
====================================================

The derivative's layout after the APB side's mend (runs/presetn-mend.rst,
record run at commit 0d60911) missed its own-power goal at both grades:
8.293 mW against 8.27 mW at 7.5 ns and 9.598 mW against 9.59 mW at 6.4 ns
(``power_mw - macro_power_mw`` on the bench's workload run). This record
gives the cause, the trials and the change that the derivative's layout
now carries.

How the trials were judged
--------------------------

Each trial rebuilt the derivative from the stage it changed, in a build
folder of its own, with the tile's and the synthesized netlist of commit
4709d81. The flow's stage summaries give its slacks at 6.4 ns, the period
the layout is built at. Its own power was estimated with the open timer on
the final DEF and the flow's typical SPEF, with the activity that
sign-off's power check had written for the record run at 0d60911 (the
workload run on that final netlist); cells that the trial added took their
activity by propagation. That estimate came from a script of the session,
not kept in the tree, and serves only to compare trials: it read 8.224 mW
on the record run's layout, where sign-off read 8.293 mW. Only sign-off's
figures below are results.

Cause
-----

The same estimate on the derivative's layout of the first pass of release
2.2 (commit 30600b9, rebuilt for this purpose) read 7.998 mW, 0.226 mW
under the record run's. By instance group the difference is the clock
tree: its trunk buffers took 0.192 mW more and its leaf buffers 0.065 mW
more, against small changes elsewhere (the APB side's registers +0.026 mW,
the SRAM wrappers' cells -0.090 mW).

=========================  ===================  ===================
``clk`` tree               commit 30600b9       commit 0d60911
=========================  ===================  ===================
buffers                    1,666                1,597
levels, most               13                   11
leaves buf_2 / 4 / 8       1,145 / 96 / 44      863 / 307 / 71
trunk buf_2 / 4 / 8 / 16   195 / 83 / 67 / 63   115 / 81 / 132 / 71
latency at the clock step  0.894 - 2.168 ns     0.807 - 2.024 ns
=========================  ===================  ===================

The tree builder sizes its cells by load. On the later placement it drove
378 of 1,241 register clusters with buf_4 or buf_8 for about five registers
within 50 um, and built a shallower trunk of larger cells above them. The
registers' own power follows their activity, not their size: power
recovery that took 211 flip-flops from ``sdfrbpq_2`` back to ``sdfrbpq_1``
changed the estimate by 0.003 mW.

Trials
------

Power recovery in the ECO (``repair_timing -recover_power 100`` with a
setup margin, the changed nets routed again, then the ECO's repair
rounds), on the record run's routed layout:

=================  ==========  =======  ===========  ==========
setup margin       flow setup  hold     cell area    estimate
=================  ==========  =======  ===========  ==========
none (record run)  +0.104      +0.125   481,916 um2  8.224 mW
0.15 ns            +0.066      +0.125   473,803 um2  8.205 mW
0.25 ns            +0.095      +0.125   475,052 um2  8.210 mW
=================  ==========  =======  ===========  ==========

It recovers under 0.02 mW, since the data path's cells take little of the
power, and it spends setup slack at 6.4 ns, the grade whose goal binds.

One option of the tree builder for the derivative alone, each rebuilt from
the clock step:

================================  =======  ==========  ==========  =======  ===========  ==========
tree builder                      buffers  route       flow setup  hold     cell area    estimate
================================  =======  ==========  ==========  =======  ===========  ==========
as the base top (record run)      1,597    -0.094      +0.104      +0.125   481,916 um2  8.224 mW
``-no_timing``                    1,623    +0.020      +0.089      +0.102   488,273 um2  8.022 mW
leaves buf_2 alone                1,773    +0.012      +0.101      +0.106   480,328 um2  7.690 mW
``-max_slew 0.1`` (100 ps)        1,587    +0.065      +0.065      +0.067   472,704 um2  7.797 mW
no buf_8 (buf_2 and buf_4)        1,703    -0.333      +0.075      +0.098   478,292 um2  7.506 mW
================================  =======  ==========  ==========  =======  ===========  ==========

The tree without buf_8 saves most, but its route step ends 0.333 ns short
and the ECO leaves 0.075 ns, 25 ps under the leaves-alone tree; the 100 ps
slew aim leaves 0.065 ns. Leaves of buf_2 alone save 0.534 mW in the
estimate, 0.317 mW of it in the trunk, whose cells shrink with their loads
(trunk buf_8 from 132 to 59), and keep the setup slack of the record run.

Change
------

Commit 6779f88 gives the derivative's tree ``-sink_clustering_buffer
sg13g2_buf_2`` (``clock_leaf_buffers`` in flow/bicske_dds/setup.tcl). The
base top and the tile pass no such option, and their layouts are rebuilt
byte for byte (final DEFs equal to those of the record run at 0d60911).
The derivative's tree has 1,773 buffers on ``clk``, 1,395 of them leaves,
at most 12 levels. Its pins and outline are unchanged; the ECO patch
``flow/bicske_dds/eco_slew.tcl`` stays unapplied.

Sign-off
--------

A clean clone of commit 523af8e, with build/ linked to an empty folder and
an empty HOME, ran ``make signoff THREADS=8 SIGNOFF_OPTIONS=--record``. The
flows rebuilt the tile and the base top byte for byte (final DEFs equal to
those of the record run at 0d60911) and the derivative as in the trial.
All six configurations gave SIGNOFF PASS:

========================  =======  ========  ========  ==========  ==========
configuration             verdict  setup     hold      own power   IR drop
========================  =======  ========  ========  ==========  ==========
``dds_tile``              PASS     +1.491    +0.079    9.961 mW    0.063%
``dds_tile_156``          PASS     +0.424    +0.079    11.526 mW   0.073%
``bicske_dds``            PASS     +0.818    +0.108    8.44 mW     0.123%
``bicske_dds_156``        PASS     +0.172    +0.108    9.75 mW     0.144%
``bicske_dds_512``        PASS     +0.971    +0.120    7.775 mW    0.100%
``bicske_dds_512_156``    PASS     +0.138    +0.120    8.991 mW    0.117%
========================  =======  ========  ========  ==========  ==========

The derivative's own power fell by 0.518 mW at 7.5 ns (goal 8.27 mW) and
0.607 mW at 6.4 ns (goal 9.59 mW). Its setup slack at 6.4 ns is 4 ps
above the record run's, and 111 ps lower at 7.5 ns, where the goal is
+0.300 ns. Its cell area is 480,328 um2 (481,916 before), its clock slew
at the registers 96 ps at the typical corner (60 ps before, limit 150 ps),
and its flat clock insertion 2.357 ns at the slow corner with a skew of
0.569 ns against the SRAM clock pins (2.188 and 0.444 ns before; limits
4.6 and 0.8 ns). The tile clock pins stand 0.001 ns apart.

The project's own checks ran on the same build in the clone: 44 of the 46
beside the sign-off runs (all passed), and ``check-ir-split`` and
``check-ir-split-bicske_dds_512`` after the derivative's reports existed
(both passed). ``make signoff``'s own sequence of the checks, which began
after the six runs, was stopped; its result is not counted here.

Not run on this layout: ``make handoff`` and ``make compare-lef`` (its
outline and pins come from the same frozen pin file as before), a run
with ``--release``, ``make drc-extra``, ``make antenna-strict``, ``make
power-peak``, ``make power-common`` and ``make power-bist``.
