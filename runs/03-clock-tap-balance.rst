Taps out of balance
===================

With the builder starting from the port below the fixed H-tree (run ``make final``, second
layout), the builder reported 79 ps of skew and the timer 109 ps at SS with derates. Hold repair
after the tree inserted 8,352 buffers. The register latencies by tap, at SS on placement
estimates, showed where the skew came from:

.. code-block:: text

   clock_h4_10 g0   n=   51 min  188.5 max  192.4 depths 2
   clock_h4_12 g1   n=   88 min  195.6 max  206.2 depths 2
   clock_h4_2  g1   n= 1259 min  249.4 max  271.9 depths 5 6
   clock_h4_9  g1   n= 1702 min  244.5 max  267.7 depths 4 5

The H-tree brings the clock to every tap at the same time, but the builder balances the tree
below each tap on its own. A tap over the dense link arrays drives 1,000 to 1,700 registers
through five levels, and a tap at the east edge 90 registers through two, so the light taps came
out 60 ps early. Within a tap, gated and free registers lay within 20 to 35 ps.

The fix is in ``flow/clock_tree_repair.tcl``. After the tree it finds the registers of each tap
and inserts delay buffers behind the early taps until the middle of their arrivals is within
6 ps of the latest tap. The first buffer (BUFx12f) takes over the tap's load and each later one
(BUFx2) goes in ahead of the last. The SRAMs also got a leaf buffer of their own, beside the clock
pin, since hanging them on the nearest leaf net put up to 31 um of wire on it and made them the
latest sinks (294 ps).

=====================================  ============  ============
Figure at SS, placement estimates      Before        After
=====================================  ============  ============
tap middles, ps                        197 to 261    256 to 271
register latency with derates, ps      163 to 272    203 to 289
delay buffers                          0             22
hold buffers after the tree            8,352         8,023
=====================================  ============  ============

The skew left is that within a tap. Hold buffers fell little, because most of them serve the scan
chains, where each flop's output drives the next one's scan input directly and shift mode checks
hold at both corners.
