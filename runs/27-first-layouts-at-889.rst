First layouts at 889 ps
=======================

Run 25 found 153 endpoints of 2.1 short of +10 ps at 889 ps before leakage recovery, by at most 41 ps, all between gated branches of one unit that arrive within 15 ps of each other. We therefore built the first layout with the flow unchanged but for the period, and judged it at the tree stage, at global route and by sign-off's timing, before spending anything on the clock or the RTL.

Three layouts were built with ``make final THREADS=4`` in build folders of their own, about 16 minutes each:

- first: the 2.0 RTL and flow with ``clk`` at 889 ps (the RTL of 2.1 was merged only afterwards).
- second: the 2.1 RTL; each stage that swaps thresholds logs the standard cells' leakage at SS; the output registers stay out of the flop flavour step, and the cells from each output register to its pin (695 cells) stay out of leakage recovery; spare groups every 11 um (the script's bins came out 11.2 by 10.5 um).
- third: the second with leakage recovery's setup margin at 12 ps instead of 10.
- fourth: the third with the grid of run 26 near the SRAM banks, spare groups every 10.8 um (bins of 10.5 by 10.5 um, 144 groups of nine cells), and a leakage line before the tree (``THREADS=8``, 12 minutes).

Each was then timed by ``signoff run --only timing`` with the functional constraints at 889 ps. ``make report-hold targets`` gave the hold-fix cells, the SLVT share, gating, insertion and the outline, and ``make power-check`` ran on the second at both clocks.

Timing
------

Synthesis at 889 ps gave 44,067 cells and 9,396.5 um2 (2.0 at 941 ps: 43,959 cells, 9,363.5 um2), and the outline check finds the synthesized cells and SRAMs at 53.7% of the core, inside its band. The tree stage's repair took the first layout from -83.8 ps after the flop flavour step to +14.1 ps, with 659 buffers and 891 hold buffers, and global route added 941 hold buffers. Before leakage recovery the routed layout had +25.4 ps of setup at SS in the flow's timer, and recovery brought it to its 10 ps margin.

In the second layout the output registers kept their flavour, and the worst slack after the flop flavour step was -45.9 ps instead of -83.8 ps: the worst paths after that step had been the output paths, whose registers the step had put in the slow flavour.

==========================================  ==============  ==============  ==============  ==============
at 889 ps                                   first           second          third           fourth
==========================================  ==============  ==============  ==============  ==============
flow, tree stage after repair, setup        +14.1 ps        +17.5 ps        +17.5 ps        +19.8 ps
flow, before recovery, setup SS / hold FF   +25.4 / +5.6    +20.8 / +10.6   +20.8 / +10.6   +21.6 / +9.7
flow, after recovery, setup SS / hold FF    +10.0 / +5.5    +10.0 / +11.8   +12.0 / +11.9   +12.0 / +12.2
sign-off setup at SS, functional            +13.5 ps        +12.2 ps        +13.2 ps        +16.8 ps
sign-off hold at FF, functional             +11.8 ps        +11.4 ps        +11.3 ps        +12.1 ps
global route overflow after its iterations  0               0               0               0
hold-fix cells (delay cells among them)     2,240 (408)     2,652 (753)     2,652 (753)     2,650 (754)
SLVT share                                  3.1%            3.1%            3.1%            3.2%
flops behind clock gates                    98.3%           98.3%           98.3%           98.3%
insertion at SS                             287.3 ps        283.1 ps        283.1 ps        286.8 ps
standard-cell area without fill and taps    8,279.2 um2     8,282.5 um2     8,282.5 um2     8,281.1 um2
spare cells, share of that area             1.36%           1.49%           1.49%           1.60%
standard-cell leakage after recovery, flow  0.2735 mW       0.2808 mW       0.2816 mW       0.2824 mW
==========================================  ==============  ==============  ==============  ==============

The flow's figures up to routing are the same in the second and third layouts, which differ only in the recovery. The hold-fix count rose by 412 from the first to the second. Nearly all of the rise is in the active slot registers of the link arrays (285 to 769 cells), whose delay cells the tree stage sizes from the hold slack at placement, and the other classes moved by up to 80 cells either way. Sign-off's setup slack came out 3.5, 2.2 and 1.2 ps above the flow's at recovery, so the third layout's 12 ps margin keeps about 2 ps over the +10 ps target for a spread of that size.

The register groups of run 25 in the second layout, sign-off's SS parasitics, ps:

============================================  ===================  ==========
group                                         2.1 before recovery  second
============================================  ===================  ==========
neutral ``third_high``                        -30.8                +13.8
lane 0 ``distance_value``                     -30.7                +14.6
lane 1 ``distance_value``                     -29.2                +16.8
neutral ``fourth_projection``                 -25.4                +15.3
neutral scheduler ``unit_busy``               -22.0                +18.3
charged 0 ``third_high``                      -20.9                +18.0
``weight_port`` (north pins)                  -9.8                 +17.4
charged 1 ``first_low``                       -8.7                 +17.1
neutral ``first_low``                         more than +60        +16.5
slot accumulator ``total``                    more than +60        +15.1
charged 0, bank 1, ``y`` loop                 +37.1                +16.0
============================================  ===================  ==========

After recovery every group is again near the margin, as in 2.1 at 941 ps. The worst of the second layout at SS by this script is +11.7 ps (``g_park[1].value`` of the neutral scheduler). The review's three cases, ``winner_first`` into the accumulators, the ``y`` loop and ``first_low`` with ``weight_port``, needed neither a clock change nor an RTL change: the repair closes them with faster flavours and sizes within the leakage budget below.

Leakage by stage
----------------

From the third layout's stage logs, standard cells at SS from the Liberty. The second layout's logs give the same figures up to routing, but have no line for the placement repair, which the third added:

=======================================  ============  ==========
step                                     leakage, mW   change
=======================================  ============  ==========
floorplan, before its repair             0.5996
floorplan, after its repair              0.3140        -0.2857
placement repair                         0.3486        none
tree stage, after the tree               0.4705
after the flop flavour step              0.3945        -0.0760
after the delay cells                    0.3947        +0.0002
after the timing repair                  0.4946        +0.1000
global route repair                      0.4960        +0.0014
leakage recovery                         0.2816        -0.2144
=======================================  ============  ==========

The figures between stages that log nothing (placement, the tree itself) come from the next stage's first line. The second layout's recovery ended at 0.2808 mW, 0.8 uW less than the third's 0.2816 mW for 2 ps less margin. Against 2.0's final layout (0.2470 mW in the same log), the second layout carries 0.034 mW more leakage.

Power at both clocks
--------------------

``make power-check`` on the second layout, standard cells at SS, SRAMs left out:

=========================  ====================  ====================  =====================
figure                     1.125 GHz             1.0625 GHz            2.1 at 1.0625 GHz
=========================  ====================  ====================  =====================
full load                  14.461 mW             13.681 mW             13.589 mW
quarter occupancy          41.1%                 41.2%                 41.5%
idle                       13.6% (1.964 mW)      13.7% (1.876 mW)      13.9% (1.886 mW)
leakage at idle            0.344 mW              0.344 mW              0.305 mW
=========================  ====================  ====================  =====================

All are within the aims at 1.125 GHz (idle 14.5%, quarter 44.0%, full load 15.0 mW, leakage at idle 0.425 mW) and within the specification's 15% and 45% at 1.0625 GHz.

The fourth layout
-----------------

The fourth layout takes the grid of run 26 into the floorplan. Global routing ended with no overflow, as before, and every figure of the flow moved by a few picoseconds or cells. Sign-off's ``power`` and ``ir`` checks, run on it with the bench's workload at 889 ps from a scratch configuration, give the drop at 1.125 GHz:

=====================  ======================  ======================
rail                   2.1 at 1.125 GHz        fourth layout
=====================  ======================  ======================
VDD                    1.3749% (run 26)        0.7009% (4.91 mV)
VSS                    1.4413% (run 26)        0.9303% (6.51 mV)
=====================  ======================  ======================

Both worst points lie at SRAM bank 0, as in 2.1. The block drew 47.50 mW at TT in that run, SRAMs included.

Its stage logs give 0.1209 mW for the tree itself, +0.0466 mW over the stage's start after the flop flavour step (which took 0.0744 mW off the tree), and 0.0828 mW for the tree stage's timing repair with its 911 hold buffers. Global route's repair added 0.0035 mW and recovery took 0.1994 mW off.

Not run here: DRC, LVS, shift-mode figures beyond the slack check's pass, the hand-off views, the trial tops, and the drop at 1.0625 GHz. The fourth layout is the one that the release build repeats (run 28).

From the reports:

.. code-block:: text

   Setup slack at WC: 20.78 ps before, 12.02 ps after
   Hold slack at BC: 10.57 ps before, 11.87 ps after
   Leakage at WC: 1.5272 mW before, 1.3128 mW after, standard cells 0.4960 mW before, 0.2816 mW after
   Cells kept for the output paths: 695

   ratio        measured      limit
   quarter         41.1%      45.0%
   idle            13.6%      15.0%
   POWER CHECK PASS: quarter and idle within their shares of full load
