Clock tree built net by net
===========================

The first clock tree kept the plan's trunk and H-tree by hand and gave the tree builder the 16
tap nets, the fabric clock and the 268 gated nets as separate nets to build on. This was run on
the placed database of the flow with one corner, outside make, as a trial of the hook.

Each listed net got a tree of its own, balanced only within itself, so nothing lined the gated
branches up with the free ones. The builder's report for two nets and the timer's view after
the tree:

.. code-block:: text

   Clock net "clock_h4_3" has 13 sinks.          Latency 24.0 - 24.0 ps
   Clock net "g_lane\[0\].u_lane.u_ingest._0378_" has 42 sinks.   Latency 102.2 - 103.7 ps
   By the timer the registers of clk lie 164.1 ps apart

   WC  network latency  131.1 (u_frame_control.process_config[46])  295.2 (neutral_scheduler.park_word[34])

Hold repair then needed 9,501 buffers (7.4% of the area). ``repair_clock_tree`` changed no cell.
Listing the gated nets before the taps changed nothing either, since the builder orders the nets
itself.

The fix is to mark the hand-built buffers and the nets between them dont_touch and to let the
builder start from the clock port. It then walks through the H-tree, builds below each tap and
behind each clock gate, and balances gated and free branches of one tap together.

========================  ==================  ==================
Figure at SS, estimated   Tree per net        Tree from the port
========================  ==================  ==================
register latency, ps      131 to 295          185 to 267
skew with derates, ps     164                 82
port registers, ps        not measured        206.8 to 239.7
========================  ==================  ==================

Skew between taps was still left, which :doc:`03-clock-tap-balance` takes up.
