Run 34: the counter ERROR after a core reset that ``hresetn`` overlaps
======================================================================

The interface note's Meeting requests gave the tenth ``hclk`` edge after the start of cycle R + 2
as the edge from which a counter access is answered after a core reset. Run 32 measured that bound
with ``hresetn`` high throughout. When ``hresetn`` is also low after the core reset has begun, the
bus side sends no set until the bus reset is over, and a counter access gets the ERROR that the
note's Responses section requires until a set arrives. The case is:

- ``rst_n`` low for two or three ``clk`` cycles,
- ``hresetn`` driven low 0 to 3 ``clk`` cycles after ``rst_n`` falls, for 1 to 18 ``hclk`` cycles,
- counter reads back to back from H, the first edge that samples ``hresetn`` high.

In the simulation below, 6,811 of its 12,096 scenarios at 941 ps (6,707 at 889 ps) gave the ERROR
at the tenth edge after the start of R + 2 or later, up to the 25th.

The design does what that section requires, and software is served by it, so the RTL stays as it is
and the sentence of the interface note was corrected. This run derives the bound from the RTL and
checks it in simulation.

Bound from the RTL
------------------

Edges count from H, the first ``hclk`` edge that samples ``hresetn`` high, and H + k is the k-th edge
after it. The core is assumed to be out of reset when the set reaches it.

=========  ====================================================================================
edge       what happens
=========  ====================================================================================
before H   Each edge that samples ``hresetn`` low clears the configuration request, sets the
           dirty flag and loads the handshake hold-off with 3.
H to H+2   The hold-off counts down to 0. A request cut short by the bus reset fell by the first
           low edge, the core's acknowledge follows it down within three ``clk`` periods
           (2.82 ns at 941 ps), and the synchronized acknowledge is low from H + 1.
H+3        The request rises and the transfer register loads, whatever the handshake's state was
           when ``hresetn`` fell.
           The core sets ``config_loaded`` at the third ``clk`` edge after the request rises, at
           most three ``clk`` periods later (2.82 ns at 941 ps, 2.67 ns at 889 ps), a metastable
           first synchronizer stage included.
H+4        The loaded synchronizer samples ``config_loaded`` high, with more than 1.1 ns to spare.
H+5        The loaded flag is high on the bus side after this edge. A counter access sampled at
           H + 5 still sees it low and gets the two-cycle ERROR without wait states.
H+6        A counter access is answered.
=========  ====================================================================================

The bound is thus the fifth edge after H at both periods, and no metastable capture moves it, since
the capture at H + 4 has over a nanosecond of margin. If the core is still in reset when the request reaches it, the core
acknowledges without a capture, the bus side sends the set again, and the chain is the one that
the eighth (or ninth) edge after the start of R + 2 already bounds. The two bounds therefore
combine as the later of the two. A set already on its way when ``hresetn`` falls can still reach
the core, which ends the ERROR sooner. A bus reset after the core has its set leaves the loaded flag
high and gives no ERROR at all.

Simulation
----------

A one-off testbench, built from ``tests/reset_window_tb.sv`` and not kept in the repository, ran
the RTL in the simulator at 941 and 889 ps. It put the ``clk`` edge that starts cycle F + 2 at 42
phases of ``hclk`` (every 100 ps, 1 ps and 3,999 ps), with core resets of 2, 3 and 40 cycles, with
and without a configuration write ending at the last edge before F + 2. ``hresetn`` fell 0 to 3
``clk`` cycles after ``rst_n`` for 1 to 18 ``hclk`` cycles, and in further episodes 8 to 110 cycles
after ``rst_n`` for 1, 3 or 8 cycles. Counter reads ran back to back from H and, in a second
episode, from H + 1, so that every edge was sampled. Each episode checked that no read ended with
ERROR past the later of the eighth edge after the start of R + 2 and the fifth edge after H, and
that the first answered read and the one after it ended OKAY:

.. code-block:: text

   SUMMARY 941 ps: 43848 episodes, 0 violations
   SUMMARY episodes whose ERROR goes past edge 8 after R+2: 19717, worst after H among them: 5
   SUMMARY 889 ps: 43848 episodes, 0 violations
   SUMMARY episodes whose ERROR goes past edge 8 after R+2: 19799, worst after H among them: 5

=====================================  ======================  ======================
episodes in which the H bound decides  941 ps                  889 ps
=====================================  ======================  ======================
reads from H, last ERROR at H + 4      9,432                   9,473
reads from H + 1, last ERROR at H + 5  10,285                  10,326
first answered read                    H + 6 or H + 7          H + 6 or H + 7
=====================================  ======================  ======================

Reads at H + 5 always got the ERROR and reads at H + 6 were always answered, at every phase, as
the derivation gives. The latest ERROR in all episodes was at the 25th edge after
the start of R + 2. Of the 7,560 episodes with the later bus resets at each period, the 3,024
whose first low edge came at the tenth edge after the start of R + 2 or later, when the core had
its set, gave no ERROR. At the first edge that sampled ``hresetn`` low, the bus side's request and
synchronized acknowledge were seen in all four of their states with the core out of reset, and in
two (both low, and the request high with the acknowledge low) with the core in reset.
The same testbench with a bound of H + 4 failed with 1,523 violations in 6,264 episodes at 941 ps.

Change
------

Meeting requests in the interface note now reads:

   With ``hresetn`` high from the start of cycle F + 2, a counter access whose address phase is
   sampled at the tenth edge or later is answered. Where ``hresetn`` is sampled low at an edge after
   the start of cycle F + 2, the ERROR goes on until the core has a set, at the latest up to the
   later of that eighth (or ninth) edge and the fifth edge after the first edge that samples
   ``hresetn`` high, and an access sampled after that is answered.

The sentence says "until the core has a set", because a set sent before the bus reset can also
end the ERROR, and a bus reset after the core has its set gives none. The next sentence, on
accesses that wait, named "an earlier edge", which would now read as earlier than the new bound.
It now names the edges before the first at which STATUS[1] reads 1, and run 32's check holds an
access at those edges to ERROR. The RTL, constraints, flow and layout are unchanged, and release
3.1's sign-off stands.

Not checked
-----------

The testbench is not kept and is not part of ``make signoff``, so no committed check measures the
bound. It simulates the RTL with no metastable capture, and with both clocks running. The two
handshake states with the synchronized acknowledge high and the core in reset did not occur at the
first low edge, so for them the bound rests on the derivation alone.

Found in reading, and left as it is: the core clears ``config_loaded`` and raises its reset level
at the same ``clk`` edge, and both cross through two-flop synchronizers. Where an ``hclk`` edge
falls within the setup and hold window of that ``clk`` edge, the loaded flag can be seen low one
edge before the reset level, and an access sampled at that edge then gets the two-cycle ERROR at
once, where the note says it waits and ends with ERROR. The response is ERROR either way. The
simulation has no metastable capture and can't show this.
Meeting requests was corrected after this run and now gives both responses for an access at the
third edge when STATUS[1] reads 1 only from the fourth.
