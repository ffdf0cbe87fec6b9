Placed and routed timing correlation
====================================

The figures below come from the flow at commit 72eea12, rebuilt from the
synthesized netlists of the signed-off build with ``make route``, ``make
eco`` and ``make final`` at four threads. The reference is commit 4014090,
rebuilt the same way in a scratch build folder. That rebuild gave the same
figures as the signed-off build (top route -0.284 ns), so the differences
below come from the flow alone. Timing is the flow's own at the slow corner
unless a row names sign-off.

Cause
-----

After the clock tree the flow estimates wires from the placement with the
platform's ``setRC.tcl``, and after routing it times the kit's extraction,
whose capacitance sign-off scales by 1.12 at the slow corner. We timed the
routed top of 4014090 three ways on the same netlist:

=======================================  ===========  ====================
parasitics on the routed top, 4014090    worst setup  wire capacitance
=======================================  ===========  ====================
placement estimate, platform values      +0.190 ns    476 pF
global-route estimate, platform values   +0.022 ns    497 pF
extracted, slow corner                   -0.284 ns    607 pF
placement estimate, values of f813935    -0.498 ns    608 pF
=======================================  ===========  ====================

The platform's values were fitted on other designs and match neither level.
We fitted resistance and capacitance per um to the extracted nets of the
routed top of 64f7b61 and the routed tile of 4014090, by layer and per net
length:

=================  ==================  ==================
layer or wire      platform ohm, fF    extracted ohm, fF
=================  ==================  ==================
Metal1             8.55, 0.0           0.69, 0.122
Metal2             2.54, 0.169         0.44, 0.157
Metal3             1.54, 0.183         0.44, 0.207
Metal4             0.63, 0.166         0.44, 0.151
Metal5             0.68, 0.086         0.44, 0.158
estimate, tile     2.07, 0.173         0.81, 0.168
estimate, top      2.07, 0.173         0.62, 0.186
=================  ==================  ==================

Capacitance is nominal, before the corner spread. The estimate rows are per
um of the placement's own length estimate, so they carry each level's
detours, vias and layer mix. Metal5, which carries a quarter of the top's
wire, had half its extracted capacitance, and no estimate had the 12% of the
slow corner. The top's routed wire was 8.7% longer than the estimate overall
and 14% longer on nets over 500 um.

The worst routed path of 4014090 shows both. It runs from
``u_player2.first_slot`` to ``u_player2.run_next_stamp[56]`` and met by
+0.378 ns on the placement estimate of the same netlist. Its net
``net12457`` drives six loads from x = 460 to 1,300 um in the row channel,
but the channel was full, so the router took it round the west SRAMs and
800 um along Metal5 under the lower SRAM row: 1,962 um routed for about
1,000 um estimated, and 0.267 pF extracted for 0.172 pF estimated.

::

    u_player2.run_next_stamp[56]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)    8.461    8.745   -0.284 (VIOLATED)
    u_chain_merge.chain_head[64]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)    8.304    8.531   -0.228 (VIOLATED)

The tree's own nets extract below the layer values, because every level of
the top's tree above the registers carries a non-default spacing. With the
fitted layer values the estimate after the tree put the top's registers at
1.94 ns of mean latency against 1.70 ns routed. Port budgets follow that
latency, so the top's worst path after the tree, from ``rst_n`` to the APB
side's reset synchronizer in shift mode, read 0.32 ns worse than routed at
commit fd50a1f.

Crowding at tile 0's chain pins
-------------------------------

At 4014090 the placer had filled the strip west of tile 0 up to 1,285 um
with 3,579 cells: about 2,180 gates, 930 repair buffers, 302 ramp player
registers, 31 time-base registers and the 130 chain head registers. 552
nets joined them to the south band, all through the foot of the strip beside tile 0's
chain pins, on the vertical layers. Most were the players' and the merge
logic's data nets. The link pins lie at 193 to 411 um on the west edge,
below the strip, and we did not count the reset and scan nets apart.

Fix
---

- ``flow/lib/kit.tcl`` holds the fitted values, and ``set_extracted_rc``
  applies them to every scene with the corner's capacitance spread. The
  clock, route, ECO and final stages call it when they open their scenes
  (commits f813935 and fd50a1f).
- The top's floorplan keeps the strip beside tile 0 above its chain head,
  and the strip beside tile 3, free of logic with soft blockages
  (commit 64f7b61).
- The top's clock stage prices the tree at 0.79 of the layer capacitance,
  the ratio of extracted to estimated capacitance on the tree's nets
  (commit 72eea12). Global routing keeps the full values.

Results
-------

==========  ======================  ======================  =================
commit      tile: tree, route (ns)  top: tree, route (ns)   top edges over
==========  ======================  ======================  =================
4014090     +0.442, +0.273          +0.582, -0.284          12,225
f813935     +0.440, +0.520          +0.531, +0.650          9,779
64f7b61     +0.440, +0.520          +0.423, +0.630          5,849
fd50a1f     +0.467, +0.482          +0.263, +0.583          5,819
72eea12     +0.467, +0.482          +0.506, +0.445          7,804
==========  ======================  ======================  =================

The last column counts the gcell edges over the adjusted capacity at the
top's first global route. At 72eea12 the ECO stage runs no repair round at
either level (top +0.454 ns after it, tile +0.482 ns), where 4014090 needed
a round to take the top from -0.284 to +0.075 ns.

::

    setup_slack_ns 0.445
    wns_ns 0.000
    tns_ns 0.000
    worst_hold_ns 0.030

Paths of the top, setup slack in ns:

===================================  =======  =======  =======  =======
endpoint                             4014090  4014090  72eea12  72eea12
                                     tree     route    tree     route
===================================  =======  =======  =======  =======
``u_player2.run_next_stamp[56]``     +1.020   -0.284   +1.145   +0.552
``u_chain_merge.chain_head[64]``     +0.868   -0.228   +1.132   +0.993
``u_player2.run_next_stamp[54]``     +1.114   -0.160   +0.944   +0.733
``u_player1.run_next_stamp[61]``     +0.921   -0.026   +0.873   +0.960
``u_player2.run_next_stamp[20]``     +0.932   -0.030   +0.921   +0.851
``u_player3.first_slot``             +0.896   +0.607   +0.731   +0.456
``u_sram0.read_data[18]``            +0.855   +0.832   +0.685   +0.467
``link_ready`` (output)              +0.791   +0.672   +0.719   +0.454
===================================  =======  =======  =======  =======

Over the endpoints that both stage reports list, routing moved the top's
slack by -0.07 ns on average (spread 0.12 ns, from -0.40 to +0.24 ns) at
72eea12, against -0.37 ns (down to -1.10 ns) at 4014090.

Paths of the tile, setup slack in ns:

===================================  =======  =======  =======  =======
endpoint                             4014090  4014090  72eea12  72eea12
                                     tree     route    tree     route
===================================  =======  =======  =======  =======
``u_update.pending_fire_time[43]``   +0.516   +0.273   +0.611   +0.644
``u_update.status[1]``               +0.427   +0.329   +0.462   +0.482
``u_lane0.product_low[24]``          +0.442   +0.452   +0.648   +0.871
===================================  =======  =======  =======  =======

Gcells that the congestion report of the top's first global route lists
over their adjusted capacity, with the worst usage over capacity:

===============================================  ============  ============
area                                             4014090       72eea12
===============================================  ============  ============
within 40 um west of tile 0, y 600 to 780 um     122, 200%     2, 105%
strip west of tile 0, y 590 to 780 um            701, 200%     20, 138%
strip west of tile 0 above its chain head        850, 200%     0
whole core                                       5,696, 200%   3,632, 180%
===============================================  ============  ============

``signoff run --only slack,electrical,clocks`` on the layouts of 72eea12
passed at both levels: tile setup +0.670 ns and hold +0.052 ns, top setup
+0.404 ns and hold +0.047 ns (the first sign-off had +0.554 and +0.048 ns,
+0.248 and +0.058 ns). ``make check-floorplan-bicske_dds`` passed its 15
checks.

Tried and dropped
-----------------

- The tree's trunks on Metal4 and Metal5 (``set_routing_layers -clock``):
  the top read -0.486 ns after the tree and +0.425 ns routed.
- Layer capacitance cut to 1/1.4 for every stage: the global route of the
  top then had 10,913 edges over capacity, and the tile fell from +0.416 ns
  after the tree to +0.039 ns routed.

Open points
-----------

- Estimates on global routes are still pessimistic: the tile's repair there
  starts at -0.188 ns and the top's at -0.536 ns. It resizes about 2,000 cells at
  each level and adds about 300 buffers, and the tile's utilization after
  routing is 61.1% (60.6% at 4014090). With the extracted resistance the
  estimate takes longer routes for short nets. In a probe with the values
  of f813935 it gave the tile's nets under 20 um twice their extracted
  capacitance.
- The same repair still costs some top paths up to 0.6 ns between the tree
  and routing (``u_player2.run_next_stamp[56]`` above).
- The layer values also steer the global router, so each change of them
  moved the routing (top edges over capacity 5,819 at fd50a1f, 7,804 at
  72eea12).
- The placement stage and the tile's views still read the platform's
  values, since ``place.tcl`` and ``views.tcl`` source them directly.
- The per-level estimate values and the tree's 0.79 were fitted on these
  layouts with scratch scripts, which are not committed. A large floorplan
  change needs a new fit. The tile's tree keeps the full layer values and
  correlates within 0.02 ns.
- The top's worst path after the tree is the ``rst_n`` path into the APB
  side's reset synchronizer in shift mode, through the reset wiring.
- Not run on these layouts: DRC, LVS, antennas and the rest of sign-off,
  the project's own checks, and new pictures. README.rst, runs/runs.csv and
  runs/signoff.csv still hold the figures of the first sign-off.
