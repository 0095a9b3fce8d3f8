Run 28: sign-off of the 3.0 layout at both grades from a clean checkout
=======================================================================

Commit dd9819d was cloned with an empty build folder, and ``make signoff SIGNOFF_ARGUMENTS=--record`` ran in it at eight threads. The call builds the layout once at 1.125 GHz, runs the power checks of both grades side by side, writes the hand-off views, and then runs sign-off, the view timing check and both trial tops for each grade, and the own checks of the layout once. It took 97 minutes, about 20 of them from synthesis to GDS.

The layout is run 27's fourth, built again: sign-off's rebuilt check found the 13 committed views of commit 8b0edcb equal to the new ones in both configurations, and the hand-off manifest gives the same SHA-256 for the final DEF, netlist, SPEF and every view. Only the GDS differs, in its time stamps. The manifest of this build, which names a clean checkout of dd9819d, replaces the committed one. The stage checksums of synthesis, floorplan, tree stage, global route and final stage each hold the line ``SPEED_GRADE=1125`` (R51).

Result
------

Sign-off failed in both configurations on one item, the fault ``optimistic_liberty_arc``, whose command, ``make view-timing-check``, fails on the clean build before the fault is planted. Every other check passed. The view timing check fails at both grades on the same arc (below). The trial tops and every other own check passed.

.. code-block:: text

   SIGNOFF FAIL punata_met_1125 (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, levels, record
   SIGNOFF FAIL punata_met (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, levels, record
   ERROR faults  13 of 14 items passed
         error optimistic_liberty_arc: the command fails without the fault: [tools/checks.mk:393: view-timing-check] Error 1
   VIEW TIMING CHECK FAIL: FF hrdata[0] setup against hclk: the view is 9.03 ps pessimistic, beyond the 7.08 ps spread of the reference
   SIGN-OFF OF BOTH GRADES
   grade 1125 (punata_met_1125): failed signoff-run view-timing-check
   grade 1062 (punata_met): failed signoff-run view-timing-check
   checks of the layout alone: nothing failed

From the two reports (``build/signoff/punata_met_1125`` and ``build/signoff/punata_met``):

.. code-block:: text

   PASS  lock (3 of 3), rebuilt (13 of 13), placement, grid, macros, size, design, structure, bench (16 of 16)
   PASS  coverage, crossings, parasitics, electrical, slack (36 of 36), corners, lvs, equiv, routing, power
   PASS  mutants, drc, gatesim (24 of 24), ir, constrained, clocks, exceptions, sdc, rtl, goals (6 of 6)
   1.125 GHz: setup +16.81 ps SS, +91.9 ps TT, +132.7 ps FF; hold +12.05 ps FF, +17.9 ps TT, +27.2 ps SS; shift setup +4.61 ns SS
   1.0625 GHz: setup +68.81 ps SS, +143.9 ps TT, +184.7 ps FF; hold +12.05 ps FF, +17.9 ps TT, +27.2 ps SS; shift setup +4.61 ns SS
   1.125 GHz: drop/VDD 0.70086 %, drop/VSS 0.93029 % (goal at most 1.335), at u_sram_banks.g_bank[0].u_sram
   1.0625 GHz: drop/VDD 0.67729 %, drop/VSS 0.89914 %, at the same SRAM
   port_skew/func/SS/clk 13.0 ps (at most 44.45 ps at 1.125 GHz, 47.05 ps at 1.0625 GHz); hclk 3.1 ps
   power at TT with the bench's workload: 47.50 mW at 1.125 GHz, 45.65 mW at 1.0625 GHz, SRAMs included
   drc: 0 violations in the judged rules, 26149 markers in 14 rules that stock blocks break too
   mutants all 93.333 % (28 of 30), control 100 % (20 of 20); coverage lines 986 of 986, branches 422 of 422
   cells 43914 logic, 52457 placed; synthesis 44082

The two surviving mutants are those of 2.1 (``slot_accumulator.sv:66`` and ``link_array.sv:442``), which the project's bound checks catch in ``make bench-broken``. The record wrote 18 figures for each configuration into ``runs/signoff.csv``. Those of ``punata_met`` replace the 2.0 layout's, which stay in the record of commit c4485a3.

Against 2.1
-----------

=============================================  =================  =================  =================
figure                                         3.0 at 1.125 GHz   3.0 at 1.0625 GHz  2.1 at 1.0625 GHz
=============================================  =================  =================  =================
setup at SS, functional (sign-off)             +16.8 ps           +68.8 ps           +10.8 ps
hold at FF (sign-off)                          +12.1 ps           +12.1 ps           +13.9 ps
drop, VDD / VSS                                0.70% / 0.93%      0.68% / 0.90%      1.33% / 1.39%
power at TT, bench workload, SRAMs included    47.50 mW           45.65 mW           45.58 mW
standard-cell power at SS, full load           14.493 mW          13.711 mW          13.589 mW
quarter / idle share of full load              41.2% / 13.7%      41.3% / 13.8%      41.5% / 13.9%
standard-cell leakage at idle, SS              0.346 mW           0.346 mW           0.305 mW
north outputs at the block's pins, SS          77.8 ps            129.8 ps           38.9 ps
hold-fix cells (delay cells)                   2,650 (754)        the same layout    2,475 (590)
SLVT share                                     3.2%               the same layout    2.6%
insertion at SS                                286.8 ps           the same layout    281.9 ps
standard-cell area without fill and taps       8,281 um2          the same layout    8,211 um2
spare cells                                    1,296, 1.60%       the same layout    1,080, 1.3%
=============================================  =================  =================  =================

The 2.1 figures are those of runs 23 and 24.

The view timing check
---------------------

At FF the view gives ``hrdata[0]`` 9.03 ps less setup slack than flat timing of the final netlist, and the check allows the reference register's spread, 7.08 ps for ``hclk`` at FF, plus 0.5 ps. The view is pessimistic, so a top that times the block from it is safe, with 1,749 ps of slack against the 2 ns budget. Of the 9.03 ps, 4.38 ps is the clock reconvergence credit that flat timing gives between the launching register, ``read_select[1]``, and the reference register, which the check's bound is meant for. The other 4.6 ps lie in the view's arc itself:

- With derates, the SDC's output load and the clock pin's slew out of the comparison, the FF view's ``hclk`` to ``hrdata[0]`` fall arc reads 239.6 ps at no load and no clock slew, where flat timing of the same database and SPEF gives 235.0 ps. Its rise arc and both arcs of every other output are within 0.7 ps of flat timing, most of which is the arcs' first load point of 0.18 fF against no load in the flat run.
- The excess does not depend on the clock slew (the same 4.6 ps at 0 and 20 ps), the output load, the derates, the case analysis on ``scan_en`` and ``test_mode`` or the data inputs' slews, and is the same when the views are written with the output load at 0.
- Disabling single arcs in both the flat run and the writer's session finds the path. Without the ``C1`` input of ``_3073_`` (OA332x1), or of ``_3077_`` (OA331x1) further on, the arc reads within 0.8 ps of flat timing (221.7 against 220.9 ps, and 218.2 against 217.6 ps). The excess therefore lies on the path from ``read_select[1]`` through ``_3070_`` (INVx1) and ``_3071_`` (OR2x2) into ``_3073_`` at ``C1``, and on through ``_3076_`` (AO331x1) and ``_3077_``. Disabling any other input of these gates, among them those that share a net with another input of the same gate, leaves it at 4.2 to 4.6 ps.
- Disabling the clock-to-output arc of ``read_select[1]`` leaves 0.7 ps (218.5 against 217.8 ps), and disabling that of any of the ten other registers of the cone leaves the excess. Removing every set_false_path and set_max_delay from the constraints of the writer's session changes nothing either.
- The standalone timer's own model writer, run on the same netlist, SPEF and constraints, gives the same arc within 0.3 ps (244.2 ps at 2.88 fF, against 243.9 ps in the view), so the excess does not belong to the one writer that the flow uses.
- The slews along that path are 12 to 34 ps, rise and fall within 3 ps of each other. Its complex gates have state-dependent tables for every input, and two of them have two inputs on one net (``A1`` and ``B1`` of ``_3076_``, ``A2`` and ``A3`` of ``_3073_`` and ``_3076_``).
- The timers do not agree on that path either. With derates off and the constraints' 5 fF load, the flow's timer gives 242.4 ps and the timer that sign-off runs 240.0 ps, and most of the difference is the stage through ``_3076_`` (AO331x1): 27.5 ps against 25.2 ps. The cell's seven ``A1`` to ``Y`` rise tables range from 26.2 to 28.3 ps at one point. The view's arc, 246.8 ps at that load, lies above both.

So the view's writer and the two timers take different tables for the state-dependent arcs of these complex gates, and which table each takes was not found. The check was left as it is: its bound covers the clock reconvergence credit and nothing else, and widening it for this arc would also let a pessimistic view through on the north outputs, where the top's margin is thin. The fault entry needs the check to pass on a clean build, so sign-off fails on it. This is listed in ``signoff/pending`` and in the README's open list.

Own checks
----------

.. code-block:: text

   POWER CHECK PASS (1.125 GHz): full load 14.493 mW (at most 15.0), quarter 41.2% (44.0%), idle 13.7% (14.5%), idle leakage 0.346 mW (0.425)
   POWER CHECK PASS (1.0625 GHz): full load 13.711 mW, quarter 41.3% (45%), idle 13.8% (15%), idle leakage 0.346 mW
   VT CHECK PASSED: 3.2% of 52457 cells are SLVT
   GATING CHECK PASSED: 11179 of 11370 flops (98.3%) are behind clock gates
   INSERTION CHECK PASSED: clk reaches its last register after 286.8 ps at SS, 175.8 ps at FF
   FLOORPLAN CHECK PASSED
   SCAN CHECK PASS: 9 chains shifted, all 11226 chained flops and 320 lockup latches checked, 144 spare flops on no chain
   FOUR-STATE CHECK PASS: 426 samples, no unknown control output, data outputs 0
   BENCH SLOTS PASS: 6 and 7 own slots
   VIEW LEF CHECK PASS: 541 pins as in the DEF, size 172.141 by 107.588 um as the die
   PIN CHECK PASS: 539 pins of build/handoff/punata_met.lef as in flow/punata_met_pins.tsv
   CELL CHECK PASS: no barred cell among 52465, 33067 in admitted classes
   TRIAL TOP PASS: routed 10371 um, 0 router violations, 846 port arcs at SS (both grades, own and 1.0 reference arrivals)

========================================  ==================  ==================
north outputs, worst setup slack at SS    1.125 GHz           1.0625 GHz
========================================  ==================  ==================
at the block's pins, flat timing          77.8 ps             129.8 ps
trial top, own reference arrivals         62.2 ps             114.2 ps
trial top, 1.0's reference arrivals       57.2 ps             109.2 ps
========================================  ==================  ==================

2.1 had 38.9 ps at the pins and 21.4 ps at the trial top with 1.0's arrivals at 1.0625 GHz (run 23). The output paths now stay out of leakage recovery and the flop flavour step.

Reference arrivals
------------------

From the view timing check's flat runs, ps after the edge at the clock pin, late / early:

=========  ======  ===============  ===============  ===============
clock      corner  3.0              2.0 and 2.1      1.0
=========  ======  ===============  ===============  ===============
``clk``    SS      243.5 / 206.4    244.6 / 204.4    242.8 / 201.4
``clk``    FF      153.0 / 128.2    152.7 / 127.8    150.3 / 127.8
``hclk``   SS      73.0 / 60.2      78.6 / 65.4      94.6 / 79.6
``hclk``   FF      45.5 / 38.4      48.5 / 41.1      59.8 / 50.8
=========  ======  ===============  ===============  ===============

The early ``clk`` arrival at SS lies 5.04 ps after 1.0's recorded 201.4 ps, against the aim of 5 ps; every other ``clk`` figure is within 2.7 ps. The reference is the register whose midpoint between early and late arrival lies nearest the mean of all registers' midpoints, here ``holding`` of accumulator 2 in lane 1's link array. The mean is 2.9 ps later than 1.0's, and this register's spread from early to late is 37.1 ps against 41.4 ps for 1.0's reference, so its early arrival moves more than its late one. A top balanced to 1.0's arrivals closes at both grades (the trial top above). No second layout was tried for this figure: it depends on which register lies nearest the mean, and any attempt is a new layout of all layers and a new sign-off.

Hold-fix cells
--------------

``make report-hold`` on the final netlist: 2,650 cells, 754 of them delay cells (aim at most 2,900).

===========================================  =======  ================================================================
class                                        cells    cause
===========================================  =======  ================================================================
SRAM input pins                              319      the SRAMs' hold time on their address, data and enable pins, all on the banks' west edge
scan links (SI, lockup latches)              287      short register-to-register links of the chains in shift mode
functional register D pins                   1,968    the active slot registers (688) behind the shadow and preload registers of the same clock, the west port data registers (283) against the inputs' zero minimum delay, the neutral scheduler's park values (149), the residuals' captured coordinates (248) and 40 smaller groups
other                                        76       cells whose loads are gates other than registers and SRAMs, or of several classes at once
===========================================  =======  ================================================================

The tree stage's repair inserted 911 hold buffers and global route's 985.

Leakage by stage
----------------

Standard cells at SS from the Liberty's default states, from the stage logs of this build (R47):

=======================================  ============  ==========
step                                     leakage, mW   change
=======================================  ============  ==========
floorplan, before its repair             0.5996
floorplan, after its repair              0.3140        -0.2857
after the scan swap                      0.2781        -0.0359
global placement, at its start           0.2814        +0.0033
after global placement and its repair    0.3474        +0.0660
after the port buffers                   0.3474        0
after the spare cells                    0.3486        +0.0012
tree stage, before the tree              0.3487        +0.0001
after the tree                           0.4696        +0.1209
after the flop flavour step              0.3952        -0.0744
after the delay cells                    0.3955        +0.0003
after the timing repair                  0.4783        +0.0828
global route repair                      0.4818        +0.0035
leakage recovery                         0.2824        -0.1994
=======================================  ============  ==========

Leakage recovery kept 649 cells of the output paths out of its swaps (R48) and ended at +12.02 ps of setup and +12.24 ps of hold in the flow's timer. The power check gives 0.346 mW of standard-cell leakage at idle, since it reads the states of the idle run, against the budget of 0.425 mW.

Release runs
------------

The same build, with its checkout brought to 90200b0, which adds this run's record, the rows of ``signoff/pending`` and documents, and changes no file that builds or checks the layout, then ran ``signoff run signoff/punata_met_1125.toml --release`` and ``signoff run signoff/punata_met.toml --release`` side by side, in 82 and 87 minutes:

.. code-block:: text

   PASS  lock (3 of 3), rebuilt (13 of 13), every check of the run of record with the same figures
   ERROR faults  14 of 15 items passed   (both; the release adds the power check's fault, which passed)
         error optimistic_liberty_arc: the command fails without the fault ... [open: ...]
   PASS  record  20 of 20 items passed   (both)
   SIGNOFF FAIL punata_met_1125 (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, levels
   SIGNOFF FAIL punata_met (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, levels

A release run takes no item as open, so the row in ``signoff/pending`` does not help it, and 3.0 is not released.

Not checked
-----------

Power ratios at TT and FF, glitch power, stuck-at coverage and flat timing of a whole chip were not checked, as in 2.0.
