Run 32: a short core reset that the bus side missed, and the 3.1 layout
=======================================================================

The locked bench gained a case in its resets run: a core reset of two ``clk`` cycles whose first
cycle in reset begins on the ``hclk`` edge that raises a configuration request and a counter
request together. On 3.0's RTL the counter read ended OKAY with the count from after the reset,
where the interface requires ERROR, at 941 and at 889 ps:

.. code-block:: text

   BENCH FAIL cycle 4441 at 4179.337 ns:  read 0x024 size 2: response  OKAY, expected ERROR
   BENCH FAIL 1 errors

Cause
-----

The bus side learned of a core reset from two levels. The reset itself crossed straight from the
reset synchronizer's output, so it was high for two cycles (1.88 ns at 941 ps). The "configuration
loaded" flag is cleared by the reset, but the set already on its way was captured in the first
cycle out of reset, so the flag was low for two cycles as well. Both pulses fell between two
``hclk`` edges 4 ns apart, and the edge at the start of the reset still sampled the levels from
before it. The counter request reached the core in that first cycle out of reset, after the reset,
so the core did not mark its answer as failed either. The design had relied on the loaded flag to
make every reset visible, which does not hold when a set is already on its way.

Fix
---

The core now drives the crossing from a register of its own, ``u_control.reset_level``, which is
high from the cycle after the reset starts to the fifth cycle after it ends (cycles F + 3 to R + 6),
four cycles longer than the reset. A gated three-bit count holds it. The shortest reset thus gives a level of six cycles, 5.33 ns at 889 ps and 5.65 ns at
941 ps, so some ``hclk`` edge always samples it cleanly. The level rises before any answer that the
core gives after the reset starts, and both go through two-flop synchronizers on ``hclk``, so the
bus side sees the reset no later than such an answer and ends the access with ERROR. The frame and
input rules after a reset are unchanged. The cost is four flops and a clock gate.

The resets run passes at both periods, as do the other eleven runs, and sign-off's design, bench,
mutant (28 of 30, the two survivors of 2.1) and gate runs pass.

Reset window
------------

A new own check, ``make reset-window-check``, measures the edges that the interface now gives. It
puts the ``clk`` edge that starts cycle F + 2 at 82 phases of ``hclk`` (every 50 ps, and exact
coincidence), with resets of 2, 3 and 40 cycles, with and without a set on its way, and reads STATUS
on every edge and a counter at each edge from 1 to 12 after the start of F + 2 and of R + 2, 12,300
episodes at each period. Edges count from the start of F + 2 for the first STATUS[1] and from the
start of R + 2 for the others:

=====  =========  ===================  ==================  =========================
reset  set        first STATUS[1]      last STATUS[1]      last ERROR without wait
=====  =========  ===================  ==================  =========================
2      none       3 to 4               3 to 4              4 to 5
2      on its way 3 to 4               3 to 4              7 to 8
3      none       3 to 4               3 to 4              4 to 5
3      on its way 3 to 4               3 to 4              7 to 8
40     none       3 to 4               3 to 4              3 to 8
40     on its way 3 to 4               3 to 4              5 to 6
=====  =========  ===================  ==================  =========================

The figures are the same at 889 and 941 ps. Counter reads at the first and second edge after the
start of F + 2 wait and end with ERROR, and from the ninth edge after the start of R + 2 every read
ends OKAY with a count of zero. A ninth edge of ERROR needs a synchronizer capture that goes
metastable when an ``hclk`` edge falls just after the start of R + 2, which the simulation never
has, so the interface gives the eighth, or the ninth in that case. The same check on a copy without
the hold fails with 6,502 violations at 889 ps and 6,698 at 941 ps.

Layout
------

The RTL change is a new all-layer layout, built by ``make final`` at eight threads from the
committed scripts, since an ECO on 3.0's routed database would have needed four new flops and a
clock gate among the spare cells and a new clock leaf. The floorplan, pins, grid and clock
structure are 3.0's. The sign-off subsets on this build (slack, electrical and clocks, in both
configurations) and the own checks below passed:

=============================================  ======================  ======================
figure                                         3.0 (run 31)            3.1 (this run)
=============================================  ======================  ======================
functional setup at SS, 1.125 GHz (sign-off)   +15.50 ps               +14.65 ps
functional setup at SS, 1.0625 GHz (sign-off)  +67.50 ps               +66.65 ps
hold at FF (sign-off)                          +11.24 ps               +12.00 ps
flow's worst setup, final report               not recorded            +12.01 ps
global route overflow, DRC of the router       0, 0                    0, 0
insertion of ``clk`` at SS / FF                283.5 / 175.1 ps        285.1 / 172.2 ps
SLVT share                                     3.1% of 52,693          3.2% of 52,179
flops behind clock gates                       98.3%                   98.3% (11,183 of 11,374)
hold-fix cells (delay cells)                   2,794 (787)             2,303 (542)
cells, standard-cell area without fill, taps   52,693, 8,304.5 um2     52,179, 8,257.4 um2
spare cells, share of that area                1.59%                   1.60%
full-load standard-cell power, SS, 1.125 GHz   14.479 mW               14.454 mW
quarter / idle share, 1.125 GHz                41.2% / 13.7%           41.2% / 13.8%
full load, quarter / idle, 1.0625 GHz          13.698 mW, 41.3/13.9%   13.675 mW, 41.3/14.0%
leakage at idle, SS                            0.342 mW                0.338 mW
=============================================  ======================  ======================

The hold-fix count fell by 491 cells, mostly on functional D pins (1,652 against 2,038), with no
change to the hold repair; it moves between layouts that differ in little, as 3.0's release notes
say. The LEF is unchanged, so the pins and outline are 1.0's. Run 33 gives the sign-off of this
layout.

Not checked here: the run does not compare the reference arrivals with 1.0's (the sign-off run's
view timing check and trial tops do), and the reset window rests on RTL simulation, with no
metastable capture modelled.
