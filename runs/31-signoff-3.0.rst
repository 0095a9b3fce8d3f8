Run 31: sign-off and release runs of 3.0 at both grades
========================================================

Commit ddbed40 holds the view timing change of run 29, the branch balance target of run 30 and the
hand-off views of run 30's layout. It was cloned with an empty build folder, and ``make signoff
SIGNOFF_ARGUMENTS=--record`` ran in it at eight threads, beside other runs for most of its time. The
call built the layout once at 1.125 GHz, ran the power checks of both grades side by side, wrote the
hand-off views, and ran sign-off, the view timing check and both trial tops for each grade, and the
own checks of the layout once. The final DEF and netlist are byte for byte those of run 30's layout,
built at four and at eight threads.

First pass
----------

In ``punata_met_1125`` the rebuilt check failed on one of 13 files. The committed 1.125 GHz power
table named the parasitics by the full path of the trial build (``/work/t85/build/...``), because
that table had been copied between two work trees of run 30 before ``make handoff``, which strips
only its own tree's path. Every other check passed in that configuration, and all of
``punata_met`` passed:

.. code-block:: text

   FAIL  rebuilt      12 of 13 items passed, 4 s
         fail handoff/punata_met_1125_power_table.txt: differs from build/handoff/punata_met_1125_power_table.txt
   SIGNOFF FAIL punata_met_1125 (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS punata_met: 30 passed; not applicable: frozen, antenna, levels, record

Commit 3981cbc takes that table and the manifest from this build; the table's figures were the
same. With the checkout brought to 3981cbc, ``make signoff-run SPEED_GRADE=1125
SIGNOFF_ARGUMENTS=--record`` ran sign-off of ``punata_met_1125`` again on the same build, while the
first call went on with the other grade. The checkout was moved before that call started its
``punata_met`` run, so both runs of record read commit 3981cbc. The first call took 124 minutes
and ended with::

   SIGN-OFF OF BOTH GRADES
   grade 1125 (punata_met_1125): failed signoff-run
   grade 1062 (punata_met): nothing failed
   checks of the layout alone: nothing failed

The failed item is the first ``punata_met_1125`` run above; its view timing check and both trial
tops passed.

Result
------

Both configurations passed, and the record of each went into ``runs/signoff.csv`` (commit 20a8498):

.. code-block:: text

   SIGNOFF PASS punata_met_1125: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS punata_met: 30 passed; not applicable: frozen, antenna, levels, record
   PASS  lock (3 of 3), rebuilt (13 of 13), placement, grid, macros, size, design, structure, bench (16 of 16)
   PASS  coverage, crossings, parasitics, electrical, slack (36 of 36), corners, lvs, equiv, routing, power
   PASS  mutants, drc, gatesim (24 of 24), ir, constrained, clocks, exceptions, sdc, rtl, goals, faults (14 of 14)
   1.125 GHz: setup +15.50 ps SS, +94.2 ps TT, +133.1 ps FF; hold +11.24 ps FF, +18.7 ps TT, +28.3 ps SS; shift setup +4.61 ns SS
   1.0625 GHz: setup +67.50 ps SS, +146.2 ps TT, +185.1 ps FF; hold as at 1.125 GHz; shift setup +4.61 ns SS
   1.125 GHz: drop/VDD 0.70086 %, drop/VSS 0.93043 % (goal below 1.335 and 1.395), at u_sram_banks.g_bank[0].u_sram
   1.0625 GHz: drop/VDD 0.67743 %, drop/VSS 0.89914 %, at the same SRAM
   port_skew/func/SS/clk 17.5 ps (at most 44.45 ps at 1.125 GHz, 47.05 ps at 1.0625 GHz); hclk 3.1 ps
   power at TT with the bench's workload: 47.50 mW at 1.125 GHz, 45.65 mW at 1.0625 GHz, SRAMs included
   drc: 0 violations in the judged rules, 26038 stock markers
   mutants all 93.333 % (28 of 30), control 100 % (20 of 20); coverage lines and branches 100 %
   cells 43914 logic, 52693 placed; synthesis 44082

The own checks at both grades, from the same call (the 1.125 GHz ones from its first pass, which the
second sign-off run does not touch):

.. code-block:: text

   POWER CHECK PASS (1.125 GHz): full load 14.479 mW (at most 15.000), quarter 41.2% (44.0), idle 13.7% (14.5), idle leakage 0.342 mW (0.425)
   POWER CHECK PASS (1.0625 GHz): full load 13.698 mW, quarter 41.3% (45.0), idle 13.9% (15.0)
   VIEW TIMING CHECK PASS: 1692 port arcs at SS and FF (both grades)
   TRIAL TOP PASS: routed 10371 um, 0 router violations, 846 port arcs at SS (both grades, own and 1.0 reference arrivals)
   VT CHECK PASSED: 3.1% of 52693 cells are SLVT
   GATING CHECK PASSED: 11179 of 11370 flops (98.3%) are behind clock gates
   INSERTION CHECK PASSED: clk reaches its last register after 283.5 ps at SS, 175.1 ps at FF
   Port registers at SS: 337, mean 236.9 ps, earliest 217.0, latest 246.9; at FF mean 144.5 ps, 132.8 to 152.3
   Synthesized area 9538.6 um2, 53.7% of the core; FLOORPLAN CHECK PASSED
   SCAN CHECK PASS: 9 chains shifted, all 11226 chained flops and 320 lockup latches checked, 144 spare flops on no chain
   FOUR-STATE CHECK PASS (RTL and synthesized netlist); BENCH SLOTS PASS: 6 and 7 own slots
   VIEW LEF CHECK PASS; PIN CHECK PASS: 539 pins as in flow/punata_met_pins.tsv
   CELL CHECK PASS: no barred cell among 52701, 34261 in admitted classes

``make report-hold`` and ``make north-paths`` at both grades, run afterwards on the same build:

========================================  ==================  ==================
hold-fix cells by what they protect       cells               endpoints
========================================  ==================  ==================
SRAM input pins                           376                 275
scan links alone                          271                 238
functional register D pins                2,038               1,626
register D and SI both                    1                   2
other                                     108                 12,308
all (delay cells among them)              2,794 (787)
========================================  ==================  ==================

========================================  ==================  ==================
north outputs, worst setup slack at SS    1.125 GHz           1.0625 GHz
========================================  ==================  ==================
at the block's pins, flat timing          72.8 ps             124.8 ps
trial top, own reference arrivals         59.8 ps             111.8 ps
trial top, 1.0's reference arrivals       58.2 ps             110.2 ps
========================================  ==================  ==================

Reference arrivals from the view timing check's flat runs, ps after the edge at the clock pin, late /
early, against 1.0's (run 16):

==========  ======  ===================  ===================  ==================
clock       corner  3.0 (run 31)         run 28's layout      1.0
==========  ======  ===================  ===================  ==================
``clk``     SS      241.0 / 203.1        243.5 / 206.4        242.8 / 201.4
``clk``     FF      149.8 / 128.4        153.0 / 128.2        150.3 / 127.8
``hclk``    SS      72.6 / 60.9          73.0 / 60.2          94.6 / 79.6
``hclk``    FF      45.5 / 38.4          45.5 / 38.4          59.8 / 50.8
==========  ======  ===================  ===================  ==================

Against 2.1 and run 28
----------------------

=============================================  =================  =================  =================  =================
figure                                         3.0 at 1.125 GHz   3.0 at 1.0625 GHz  run 28, 1.125 GHz  2.1 at 1.0625 GHz
=============================================  =================  =================  =================  =================
setup at SS, functional (sign-off)             +15.5 ps           +67.5 ps           +16.8 ps           +10.8 ps
hold at FF (sign-off)                          +11.2 ps           +11.2 ps           +12.1 ps           +13.9 ps
drop, VDD / VSS                                0.70% / 0.93%      0.68% / 0.90%      0.70% / 0.93%      1.33% / 1.39%
power at TT, bench workload, SRAMs included    47.50 mW           45.65 mW           47.50 mW           45.58 mW
standard-cell power at SS, full load           14.479 mW          13.698 mW          14.493 mW          13.589 mW
quarter / idle share of full load              41.2% / 13.7%      41.3% / 13.9%      41.2% / 13.7%      41.5% / 13.9%
standard-cell leakage at idle, SS              0.342 mW           0.342 mW           0.346 mW           0.305 mW
north outputs at the block's pins, SS          72.8 ps            124.8 ps           77.8 ps            38.9 ps
hold-fix cells (delay cells)                   2,794 (787)        the same layout    2,650 (754)        2,475 (590)
SLVT share                                     3.1%               the same layout    3.2%               2.6%
insertion at SS                                283.5 ps           the same layout    286.8 ps           281.9 ps
port registers' spread at SS (port skew)       17.5 ps            the same layout    13.0 ps            19.2 ps
standard-cell area without fill and taps       8,304.5 um2        the same layout    8,281.1 um2        8,211 um2
spare cells                                    1,296, 1.59%       the same layout    1,296, 1.60%       1,080, 1.3%
=============================================  =================  =================  =================  =================

Release runs
------------

On the same build, with the checkout brought to 20a8498, which adds only the record, ``signoff run
signoff/NAME.toml --release --out build/signoff/NAME-release`` ran for both configurations side by
side, in 74 minutes:

.. code-block:: text

   PASS  faults       15 of 15 items passed, 2290 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS punata_met_1125: 31 passed; not applicable: frozen, antenna, levels
   PASS  faults       15 of 15 items passed, 2256 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS punata_met: 31 passed; not applicable: frozen, antenna, levels

Release 3.0 is therefore signed off at both grades, at commit 20a8498. Every target of the release
is met: the ``clk`` reference arrivals, which run 28 missed, lie within 1.8 ps of 1.0's, and the
view timing check passes at both grades.
