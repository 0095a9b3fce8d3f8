Run 33: sign-off and release runs of 3.1 at both grades
========================================================

Commit 4aa89df holds the RTL with the held core reset level (run 32), the reset window check and
the hand-off views of run 32's layout. It was cloned with an empty build folder, and ``make signoff
SIGNOFF_ARGUMENTS=--record`` ran in it at eight threads, beside a CI run for its first part. The call
built the layout once at 1.125 GHz, ran the power checks of both grades side by side, wrote the
hand-off views, ran sign-off, the view timing check and both trial tops for each grade, and the own
checks of the layout once. The final DEF and netlist are byte for byte those of run 32's layout.
The call ended with::

   SIGN-OFF OF BOTH GRADES
   grade 1125 (punata_met_1125): nothing failed
   grade 1062 (punata_met): nothing failed

Result
------

Both configurations passed at the first attempt, and the record of each went into
``runs/signoff.csv`` (commit 3e87a6b):

.. code-block:: text

   SIGNOFF PASS punata_met_1125: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS punata_met: 30 passed; not applicable: frozen, antenna, levels, record
   PASS  lock (3 of 3), rebuilt (13 of 13), placement, grid, macros, size, design, structure, bench (16 of 16)
   PASS  crossings (9 of 9), parasitics, electrical, slack (36 of 36), corners, coverage, equiv, lvs, routing
   PASS  drc, power, mutants, ir, gatesim (24 of 24), constrained, clocks, exceptions, sdc, rtl, goals, faults (14 of 14)
   1.125 GHz: setup +14.65 ps SS, +92.6 ps TT, +130.8 ps FF; hold +12.0 ps FF, +17.9 ps TT, +27.3 ps SS; shift setup +4.64 ns SS
   1.0625 GHz: setup +66.65 ps SS, +144.6 ps TT, +182.8 ps FF; hold as at 1.125 GHz; shift setup +4.64 ns SS
   1.125 GHz: drop/VDD 0.701 %, drop/VSS 0.93057 % (goal below 1.335 and 1.395), at u_sram_banks.g_bank[0].u_sram
   1.0625 GHz: drop/VDD 0.67757 %, drop/VSS 0.89943 %, at the same SRAM
   port_skew/func/SS/clk 16.86 ps (at most 44.45 ps at 1.125 GHz, 47.05 ps at 1.0625 GHz); hclk 3.5 ps
   power at TT with the bench's workload: 47.47 mW at 1.125 GHz, 45.62 mW at 1.0625 GHz, SRAMs included
   drc: 0 violations in the judged rules, 25739 stock markers
   mutants all 93.333 % (28 of 30), control 100 % (20 of 20); coverage lines and branches 100 %
   cells 43835 logic, 52179 placed; synthesis 43985

The own checks at both grades, from the same call:

.. code-block:: text

   POWER CHECK PASS (1.125 GHz): full load 14.454 mW (at most 15.000), quarter 41.2% (44.0), idle 13.8% (14.5), idle leakage 0.338 mW (0.425)
   POWER CHECK PASS (1.0625 GHz): full load 13.675 mW, quarter 41.3% (45.0), idle 14.0% (15.0)
   VIEW TIMING CHECK PASS: 1688 port arcs at SS and FF (both grades)
   TRIAL TOP PASS: routed 10371 um, 0 router violations, 844 port arcs at SS (both grades, own and 1.0 reference arrivals)
   VT CHECK PASSED: 3.2% of 52179 cells are SLVT
   GATING CHECK PASSED: 11183 of 11374 flops (98.3%) are behind clock gates
   INSERTION CHECK PASSED: clk reaches its last register after 285.1 ps at SS, 172.2 ps at FF
   FLOORPLAN CHECK PASSED
   SCAN CHECK PASS: 9 chains shifted, all 11230 chained flops and 326 lockup latches checked, 144 spare flops on no chain
   FOUR-STATE CHECK PASS (RTL and synthesized netlist); RESET WINDOW CHECK PASS (889 and 941 ps)
   BENCH SLOTS PASS: 6 and 7 own slots
   VIEW LEF CHECK PASS; PIN CHECK PASS: 539 pins as in flow/punata_met_pins.tsv
   CELL CHECK PASS: no barred cell among 52187, 33288 in admitted classes

The view timing check and the trial tops now count 1688 and 844 port arcs, against 1692 and 846 on
3.0. The difference was not traced to its ports.

``make north-paths`` at both grades, run afterwards on the same build, and the trial tops' reports:

========================================  ==================  ==================  ==================
north outputs, worst setup slack at SS    3.1 at 1.125 GHz    3.1 at 1.0625 GHz   3.0 at 1.125 GHz
========================================  ==================  ==================  ==================
at the block's pins, flat timing          50.2 ps             102.2 ps            72.8 ps
trial top, own reference arrivals         36.8 ps             88.8 ps             59.8 ps
trial top, 1.0's reference arrivals       32.7 ps             84.7 ps             58.2 ps
========================================  ==================  ==================  ==================

The worst north output is now ``pu_neutral_valid``, which has three stages where every data output
has two: the repair at global route put a hold buffer (``hold7970``, BUFx2 RVT, 47.4 ps) between its
output buffer and the pin. The final timing does not need it. With it the port keeps 41.8 ps of hold
at FF, and the data outputs keep 32.3 ps and more without one. The next data output,
``pu_neutral_data[32]``, keeps 77.4 ps at the block's pins. The layout flow was not changed for this,
because every target holds with the buffer in place. It is listed with the release's limitations.

Reference arrivals from the view timing check's flat runs, ps after the edge at the clock pin, late /
early, against 1.0's (run 16):

==========  ======  ===================  ===================  ==================
clock       corner  3.1 (this run)       3.0 (run 31)         1.0
==========  ======  ===================  ===================  ==================
``clk``     SS      244.7 / 205.5        241.0 / 203.1        242.8 / 201.4
``clk``     FF      151.5 / 129.6        149.8 / 128.4        150.3 / 127.8
``hclk``    SS      79.0 / 65.7          72.6 / 60.9          94.6 / 79.6
``hclk``    FF      49.3 / 41.7          45.5 / 38.4          59.8 / 50.8
==========  ======  ===================  ===================  ==================

Every ``clk`` reference arrival lies within 5 ps of 1.0's, the early one at SS by 4.1 ps, where
3.0 kept 1.7 ps. The new layout places the reference registers differently, and the branch
balance target is 3.0's.

Release runs
------------

The same build, with its checkout brought to 3e87a6b, which adds only the record, ran
``signoff run --release`` in each configuration, the two side by side:

.. code-block:: text

   PASS  faults       15 of 15 items passed, 1140 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS punata_met: 31 passed; not applicable: frozen, antenna, levels
   PASS  faults       15 of 15 items passed, 1129 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS punata_met_1125: 31 passed; not applicable: frozen, antenna, levels

Both passed, and 3.1 is the signed-off release.

Commit 5399693 then changed a comment in ``control.sv`` and the crossing's reason in the sign-off
configuration (design review, R55). Synthesis of that RTL gives the signed-off netlist byte for
byte, and ``make final`` redoes no stage. On the same build at that commit, ``signoff run --only
lock,design,crossings,equiv,rtl,rebuilt`` passed in both configurations. The record check, asked
for in the same run, failed there because a run of a few groups has no figure to compare. The
release runs were therefore repeated on the same build at 267ada9, side by side with a CI run:

.. code-block:: text

   PASS  faults       15 of 15 items passed, 1350 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS punata_met: 31 passed; not applicable: frozen, antenna, levels
   PASS  faults       15 of 15 items passed, 1358 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS punata_met_1125: 31 passed; not applicable: frozen, antenna, levels

Not checked: power ratios at TT and FF, glitch power, stuck-at coverage and flat timing of a whole
chip, as in 3.0.
