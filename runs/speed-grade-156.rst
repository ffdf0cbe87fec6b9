The 156.25 MHz grade
====================

Release 2.0 builds both levels at 6.4 ns and signs the one layout off at
156.25 MHz (``dds_tile_156``, ``bicske_dds_156``) and at 133.33 MHz
(``dds_tile``, ``bicske_dds``). The starting point was the trial of
runs/speed-trial-156.rst, on release 1.6's RTL. This record gives, for each
class of that trial, what changed, what holds its function, and its worst
setup slack through the flow; the routed worst paths of both levels; the
outline; and what was tried and dropped.

Figures are worst setup slack at the slow corner in ns. Placement, clock
stage and routing (the ECO stage, on the flow's extracted wires) come from
``make stage-paths-LEVEL PATHS_STAGE=place|cts|eco PATHS_SLACK=0.8`` on the
build of commit 33b9887 (the first full pass; the routed stages joined the path
tables at 35f08a1). Sign-off figures come from that pass's ``make signoff THREADS=8``
at 33b9887 and name their configuration.

What changed
------------

No RTL. The constraints, the tile's outline and the flow changed:

- ``constraints/*.sdc`` read the core period as ``::core_period`` with 6.4 ns
  as default; each sign-off configuration sets it for its grade (``vars``
  of each ``[[mode]]``). The link budgets (65%), the setup uncertainty (3%)
  and the functional crossing bounds follow the period, as in the trial.
- ``position`` has a static budget of 1.0 ns in the tile (``constraints/
  dds_tile.sdc``, the specification's section Speed grades gives the reason).
- In the top's shift mode the six crossings and the reset bypass are bounded
  by the shift period (``crossing_bound`` of ``constraints/bicske_dds.shift.sdc``).
- The tile's frozen die gains one row at the north edge
  (``frozen_die_added_rows`` in ``flow/dds_tile/setup.tcl``).
- The top's ECO stage repairs hold up to 0.050 ns on extracted wires; it
  ran only on negative hold before, which left +0.029 ns at 6.4 ns.
- The project's checks judge both grades: ``check-flat-timing`` times the top
  with models and flat under each grade's constraints (``-133`` tables for
  7.5 ns), ``make handoff`` writes ``LEVEL.133.func.sdc`` and
  ``LEVEL.133.shift.sdc`` beside the build grade's, and ``make signoff`` runs
  the four configurations, the two grades of a level side by side.

Classes
-------

========================  ===================  =========================  ========  =======  =======  ========
class                     change               function held by           trial     place    clock    routed
                                                                          (clock)
========================  ===================  =========================  ========  =======  =======  ========
tile straps               1.0 ns budget        no logic change            -0.043    +0.543   +0.359   +0.345
top reset bypass, shift   shift-period bound   no logic change            -0.375    (1)      (1)      (1)
sine and scaling          none                 ``formal-unreachable``     +0.190    +0.550   +0.337   +0.526
time compares, realign    none                 ``formal-time-compare``    +0.317    +0.597   +0.377   +0.403
phase accumulator         none                 ``formal-phase-accum``     +0.373    +0.581   +0.425   +0.561
SRAM read data            none                 no logic change            +0.432    +0.361   +0.416   +0.337
player scheduling         none                 no logic change            +0.445    +0.316   +0.499   +0.472
merge into chain head     none                 no logic change            +0.516    +0.282   +0.442   +0.505
chain head fan-out        none                 no logic change            +0.572    +0.555   +0.470   +0.583
========================  ===================  =========================  ========  =======  =======  ========

(1) The shift mode's worst setup slack at the top is +13.41 ns at the
clock stage and +12.52 ns at sign-off (``scan_en`` into the tiles); the
reset bypass is timed against the 40 ns shift period.

With no RTL change the function of every class is release 1.6's by
construction; the proofs named hold the units that were worked on to their
release 1.6 form for later changes. The tile's classes all moved 0.4 to
0.6 ns from the trial once the straps had their budget, before the row was
added (clock stage on release 1.6's die: sine +0.762, straps +0.783, phase
+0.784, time compares +0.815 ns). The one-row die cost them 0.3 to 0.4 ns at
the clock stage, about what the clock stage moves from build to build.

Sign-off, worst slack at any corner and mode, by configuration:

=================  ==========  ==========  ========================================  =====================
configuration      setup (ns)  hold (ns)   worst setup path                          own power (mW)
=================  ==========  ==========  ========================================  =====================
``dds_tile_156``   +0.570      +0.089      ``position[1]`` to ``u_update.status[1]``  11.38 (goal 12.07)
``dds_tile``       +1.637      +0.089      (the same, at 7.5 ns)                     9.84 (goal 10.30)
``bicske_dds_156`` +0.359      +0.078      ``u_sram2`` ``A_DOUT[30]`` to its read    11.25 of 56.88
                                           register                                  (goal 12.14)
``bicske_dds``     +1.058      +0.078      (the same, at 7.5 ns)                     9.69 of 49.14
                                                                                     (goal 10.28)
=================  ==========  ==========  ========================================  =====================

Among the paths sign-off lists at 6.4 ns, the tile's time compares have
+0.669 ns (``next_time[0]`` to ``next_time[42]``), and the top's chain head
fan-out +0.485 ns (``chain_head[65]`` to a slot stamp gate of ``u_player1``).
Hold is the same at both grades: the tile's worst is ``frequency_value[32]``
to ``u_realign.multiplier[41]``, the top's ``u_core_regs.lower_hold[3]``
into ``u_sram0`` at the fast corner.

Routed worst paths
------------------

At 6.4 ns the tile's worst routed path is a strap: ``position[1]``, 1.0 ns
after the mean clock arrival, through ``timestamp + position + 1`` and the
compares of the update control into ``u_update.status[1]`` (depth 27, 567 um
of wire at the ECO stage). Its slack of +0.570 ns at sign-off is what the
static budget leaves; at the top the straps are tie cells and the path does
not exist. The top's is the SRAM read of ``u_sram2``: 5.46 ns from
``A_CLK`` to ``A_DOUT`` at the slow corner, one repair buffer and 213 um of
wire into the read register, which no logic change can shorten.

.. image:: ../doc/images/bicske_dds.png
   :width: 700
   :alt: The top of release 2.0, routed at 6.4 ns

.. image:: ../doc/images/dds_tile.png
   :width: 240
   :alt: The tile of release 2.0, one row taller than release 1.6's

Outline
-------

At 6.4 ns placement repair took the tile to 60.01% in release 1.6's die
(273,272 um2 of cells in 455,400 um2 of rows), over the floorplan check's
58% within 2 points, where 7.5 ns gave 59.43% (270,665 um2). Synthesis adds
only 500 um2 (224,534 against 224,034 um2); the rest is repair at
placement. The least growth that restores the rule is one row of 3.78 um:
the die becomes 487.68 x 971.46 um (473,762 um2), the core 478.08 x
956.34 um (2.0004 times as tall as wide), and the tile places at 59.5%
and ends at 61.6%. The growth is at the north edge, so every pin keeps its
coordinates; the top keeps its die and pins, because its row channel
between the SRAM rows gives the tiles the 3.78 um (``make
check-floorplan-LEVEL`` passes at both levels).

Tried and dropped
-----------------

Each in a build of its own at 6.4 ns on release 1.6's die, against the
baseline at commit 530c2b8 (tile: +0.555 ns at placement, +0.762 ns at the
clock stage, 60.0% placed):

- Sine lanes: the amplitude product split into four 17 x 4 nibble products
  at *E* + 6, summed at *E* + 7, with the sign folded into the rounding at
  *E* + 8. Placement +0.800 ns, clock stage +0.447 ns (every class fell by
  about 0.3 ns in that build), 15,974 cells and 2,114 registers (+451, +78),
  61.5% placed. The equivalence checker found no register relation in 8 to
  9 minutes, and SAT and ABC timed out on the regrouped multipliers, so the
  split was never proved equal; an exhaustive check of its arithmetic
  outside the RTL found no mismatch. The table read (depth 12) is the floor
  of any further split.
- Time compares: a 63-bit register for the realign deadline (next_time +
  63), a delta add split at bit 24 with a registered addend, and their
  combinations. Each was proved equal to release 1.6 at the units' ports by
  k-induction with the invariants that relate the new registers. The class
  moved from +0.555 to between +0.416 and +0.632 at placement and the tile
  to between +0.408 and +0.581, inside the 0.1 ns that synthesis moves from
  build to build, for 0.8 to 2.3 points of utilization.
- Phase accumulator: five structures (an explicit carry-save row with the
  selects after it, a written prefix adder, the high sample alone, prefix
  levels kept from synthesis, all three sums kept), each proved equal to
  release 1.6. Synthesis rebuilds written adders by its own timing, so only
  the kept prefix adders got shallower (+0.8 ns on ``phase[47]``), and then
  the class moved to the update selects into the high sample. The path's
  wire costs under 20 ps of its 5.17 ns at placement, so placement is not
  the cause. The best structure cost 2.9 points of utilization.
- Top: a repeater on every wire over 800 um (``repair_design
  -max_wire_length 800``). The merge into the chain head fell to -0.003 ns
  after routing and +0.150 ns after the ECO stage, from +0.337 ns.

The proofs that hold the time compare units and the accumulator to release
1.6 stay as project checks (``make formal-time-compare``, ``make
formal-phase-accum``, each with planted faults).

Not run
-------

- Class tables at sign-off: sign-off lists about 20 paths a corner, so the
  classes are tabled from the flow's own timing on extracted wires.
- A second build of each tried change to separate it from synthesis noise.
- Any RTL change at 6.4 ns in a layout: none was kept.
