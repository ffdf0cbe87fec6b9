The kit's extra DRC rules
=========================

Sign-off's DRC runs the kit's main rules and its extra rules, but a release
run of more than 10,000 cells leaves the extra rules out, so the release runs
of both levels ran 590 rules where a run without ``--release`` runs 862.
``make drc-extra`` runs sign-off's DRC alone, without ``--release`` and with
its own folders (``build/signoff/drc-extra-LEVEL``), on the final GDS of both
levels. A release is not complete until it has passed.

Release 1.4
-----------

We ran it on the release 1.4 build (commit ac6a91f, the GDS of the clean-clone
release run), 4 threads for each level with both levels side by side. Both
passed with no marker of any rule:

===============  =====  ===================  =========================
level            rules  markers              time
===============  =====  ===================  =========================
``dds_tile``     862    0                    6 min 20 s
``bicske_dds``   862    0                    15 min 46 s
===============  =====  ===================  =========================

The extra rules run as six decks on one core each. At the top the slowest
took 627 s, and the main rules' front-end deck 135 s. The top holds the tile
and the SRAMs as black boxes, so the tile's GDS is judged by its own run.

The record run of release 1.4 (``make signoff SIGNOFF_OPTIONS=--record`` on
the layout of commit d0d5781, whose final DEFs equal the release run's byte
for byte) had already run all 862 rules at both levels with no marker (339 s
and 847 s). It was not the release's run, and the release records gave no
result for the extra rules.

Release 1.5
-----------

``make drc-extra THREADS=3`` ran in the clean clone of the release commit
e4f2b58, after its release run and hand-off, both levels side by side with
the stricter antenna deck running beside them. Both passed with no marker
of any rule:

===============  =====  ===================  =========================
level            rules  markers              time
===============  =====  ===================  =========================
``dds_tile``     862    0                    6 min 29 s
``bicske_dds``   862    0                    15 min 2 s
===============  =====  ===================  =========================

::

    PASS  drc          3 of 3 items passed, 899 s
            note: black boxes, not checked inside: dds_tile (passed in .../signoff/dds_tile/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: density was not checked

The record run of release 1.5, which was not run with ``--release``, had
also run all 862 rules at both levels with no marker, on the same layouts.

Release 1.6
-----------

``make drc-extra THREADS=3`` ran in the clean clone of the release commit
5de3ce6 after its release run and hand-off, the two levels one after the
other, with the stricter antenna deck and ``make power-peak`` running
beside them. Both passed with no marker of any rule:

===============  =====  ===================  =========================
level            rules  markers              time
===============  =====  ===================  =========================
``dds_tile``     862    0                    9 min 3 s
``bicske_dds``   862    0                    17 min 30 s
===============  =====  ===================  =========================

::

    PASS  drc          3 of 3 items passed, 1050 s
            note: black boxes, not checked inside: dds_tile (passed in .../signoff/dds_tile/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: density was not checked

Release 2.0
-----------

``make drc-extra THREADS=3`` ran in the clean clone of the release commit
71d5a14 during the own checks of its release run, the two levels one after
the other, with the stricter antenna deck beside them. The GDS is the one
layout of both grades, so one run covers both. Both passed with no marker
of any rule:

===============  =====  ===================  =========================
level            rules  markers              time
===============  =====  ===================  =========================
``dds_tile``     862    0                    8 min 59 s
``bicske_dds``   862    0                    19 min 28 s
===============  =====  ===================  =========================

``make antenna-strict`` found no violation on either GDS (31 rules each, 24
minutes for both).

Release 2.1
-----------

``make drc-extra-bicske_dds_512 THREADS=3`` ran in the clean clone of the
release commit cdacf39 after its release run, beside ``make handoff`` and
the stricter antenna deck. The derivative passed all 862 rules with no
marker in 18 min 32 s; ``make antenna-strict-bicske_dds_512`` found no
violation (31 rules, 17 min 47 s). The tile's and the base top's GDS are
release 2.0's layouts (final DEFs byte-equal), which passed the same deck
there, and were not run again.
