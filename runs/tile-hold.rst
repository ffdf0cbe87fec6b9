Tile hold on the chain inputs
=============================

Release 1.3 signed the tile off with a hold slack of +0.025 ns at the fast
corner, on the chain and scan inputs (row P3 of the design review, M3 in
release 1.3). Release 1.4 asks for +0.040 ns at every corner and mode. We
traced the path in the release 1.3 sign-off run at commit 76d0b72 and fixed
the flow where it repairs hold.

Cause
-----

The worst paths run from a port through its buffer into the chain register.
The port budget of ``chain_in`` is 0.0 to 3.0 ns from the mean clock
arrival, so at the fast corner the data leaves the port at that mean
arrival with no clock-to-output delay in front of it. Release 1.3,
``chain_in[5]`` to ``u_chain.payload[5]``, fast corner:

.. code-block:: text

   0.4053   input external delay (mean arrival, reference pin u_update.u_segment_queue.head_time[62]/CLK)
   0.4684   arrival at D, after input2609 (sg13g2_buf_1, 0.054 ns) and its wire
   0.4900   clock at the chain register's CLK
   0.4427   required: clock + 0.050 uncertainty - 0.097 hold time
   0.0257   slack

The path has only the port buffer, so its slack is the buffer less the
chain register's clock lateness against the mean (0.085 ns here), the
uncertainty and the flop's (negative) hold time. Where the chain register
stands on the tree decides that lateness, and it moves with every layout.
What sets the slack is therefore repair:

- Repair after the tree aimed at a hold margin of 0.03 ns, below the
  target. It left these paths at +0.029 to +0.033 ns on placement
  estimates and added 22 hold buffers in the whole tile.
- Repair after global routing prices wires from the placement too (run
  record Tile wire estimate, runs/tile-estimate.rst), so it saw the same
  met paths and added nothing. Release 1.1 still priced them from the global
  routes, which overstated them, and ended at +0.033 ns.
- Extraction then took 0.004 to 0.02 ns off these paths. The ECO stage, the
  only repair on extracted wires, ran only on negative slack.

Fix
---

- The hold margin of repair after the tree and after global routing is
  0.08 ns: the 0.040 ns target and as much again for what the paths lose to
  extraction.
- The ECO stage runs a round while any hold path is under 0.040 ns on
  extracted wires, and its summary fails below that (``eco_hold_slack_limit``).
  The top's ECO stage keeps its old trigger.

The port budget stays as the specification gives it, and sign-off allows
no larger minimum on ``chain_in``.

Results
-------

Built with ``make final-dds_tile views-dds_tile THREADS=4`` and judged with
``signoff run signoff/dds_tile.toml --only timing,layout`` (build/so-tile).

=============================  ===============  ================  ===============
figure                         release 1.3      3d8f5b4           56858ca
                               (76d0b72)        (RTL of 536f6f1)  (gated RTL)
=============================  ===============  ================  ===============
hold buffers, tree and route   22 + 0           89 + 1            90 + 29
flow hold after the tree       +0.029 ns        +0.078 ns         +0.080 ns
flow hold, extracted           +0.008 ns        +0.068 ns         +0.077 ns
sign-off hold, fast corner     +0.025 ns        +0.074 ns         +0.087 ns
worst hold path                ``chain_in[5]``  ``chain_in[1]``   inside the tile
sign-off setup                 +0.568 ns        +0.462 ns         +0.626 ns
=============================  ===============  ================  ===============

At 3d8f5b4 the worst path is again a chain input with its port buffer
alone, the chain register clocked 0.037 ns after the mean. With the gated
RTL the worst hold path lies between two registers of ``u_phase``, and the
chain inputs keep at least +0.078 ns in the flow's own timing of the final
parasitics.

The ECO trigger was tried on a scratch copy of the 3d8f5b4 route database
with the limit raised to 0.100 ns. It ran one round, added 262 hold
buffers and ended at +0.113 ns without router violations. The committed
build has no hold path under 0.040 ns, so its ECO stage ran no round.

Views
-----

The top sees the chain inputs through the tile's timing views. We timed the
views of 56858ca in a wrapper with the inputs driven at the tile's own mean
clock arrival (0.4265, 0.6493 and 1.0402 ns), a 0.05 ns hold uncertainty
and the sign-off driver. The views leave +0.125 ns at the fast corner,
+0.211 ns at the typical and +0.352 ns at the slow one, which is at least
the tile's own margin. ``make check-flat-timing`` needs the top and was not
run.
