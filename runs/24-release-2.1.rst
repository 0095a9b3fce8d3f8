Run 24: release 2.1, sign-off from a clean checkout
===================================================

Commit f5045f0 was cloned with an empty build folder, and ``make signoff SIGNOFF_ARGUMENTS=--record ECO_SIGNOFF_ARGUMENTS=--record`` ran in it at eight threads. The 2.0 half rebuilt the layout from synthesis to GDS, byte for byte as release 2.0's DEF, ran the power check, wrote the views, and gave SIGNOFF PASS for ``punata_met`` with 30 checks, every own check passing. Its record wrote the figures of run 21 again, so ``runs/signoff.csv`` did not change for 2.0.

The ECO half then stopped at its first stage: the spare stage writes its report into ``build/eco2``, which only the main build had, and the empty build folder did not. Power check, hand-off and the ECO's sign-off failed for want of the layout, and the run was stopped. Commit 17389ed makes that folder in the stage and moves the ECO's lines of ``make signoff`` into a target of their own, ``make signoff-eco``. The same checkout, brought to 17389ed, with the ECO's results of the failed half removed, then ran ``make signoff-eco ECO_SIGNOFF_ARGUMENTS=--record`` on the 2.0 layout of its build. No file that builds or checks 2.0 changed between the two commits.

``make eco`` rebuilt the ECO from 2.0's database in about three minutes. Its final DEF and netlist are byte for byte those of run 22 (the GDS differs in its time stamps only), and the proof before routing passed again, with the sweep at ``scan_en`` 1 added since run 22:

.. code-block:: text

   ECO: 8 spare gates used, 5 pins moved, 16 buffers bypassed, 52 nets to route
   # 6 of 47704 compare points differ            (scan_en at 0: the cone's six points)
   # 1 of 47704 compare points differ            (scan_en at 1: hrdata[0])
   cones: proved equal, register by register in mode strict
   ECO: routed with top layer M3

ECO sign-off run of record
--------------------------

.. code-block:: text

   PASS  lock, rebuilt (13 of 13), placement, grid, macros, size, structure, bench, design, crossings
   PASS  parasitics, electrical, frozen (12 of 12), slack (36 of 36), corners, coverage, mutants, lvs
   PASS  routing, equiv, drc, gatesim, power, rtl, ir, constrained, clocks, exceptions, sdc
   PASS  goals (10 of 10), faults (13 of 13)
   N/A   antenna, levels, record (18 figures written to runs/signoff.csv)
   SIGNOFF PASS punata_met_eco2: 31 passed; not applicable: antenna, levels, record
   goals: cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 52 (at most 52)
   drop/VDD 1.3287 % (at most 2), drop/VSS 1.3929 % (at most 2), at u_sram_banks.g_bank[0].u_sram
   setup +10.78 ps SS, +115.3 ps TT, +165.1 ps FF; hold +13.94 ps FF; shift setup +4.58 ns SS
   port_skew/shift/SS/clk 19.17 ps (at most 500); port_skew/func/SS/clk 14.34 ps (at most 47.05)
   drc: 0 violations, 25674 markers in 15 rules that stock blocks break too
   mutants all 93.333 % (at least 85), 28 of 30 caught; control 100 %, 20 of 20 caught
   coverage lines 100 %, 986 of 986; branches 100 %, 422 of 422
   rebuilt: handoff/punata_met.lef equals build/eco2/handoff/punata_met.lef

The IR drop is 2.0's on both rails to the fourth decimal, against the bound of 1.335% and 1.395% and 0.001 point of 2.0. The two surviving mutants are those of 1.1 and 2.0 (``slot_accumulator.sv:66`` and ``link_array.sv:442``), which the patched bench's bound checks catch in ``make eco-bench-broken``.

Own checks on the ECO's layout
------------------------------

.. code-block:: text

   VT CHECK PASSED: 2.6% of 52023 cells are SLVT
   GATING CHECK PASSED: 11155 of 11346 flops (98.3%) are behind clock gates
   INSERTION CHECK PASSED: clk reaches its last register after 281.9 ps at SS
   FLOORPLAN CHECK PASSED
   SCAN CHECK PASS: 9 chains shifted, all 11226 chained flops and 315 lockup latches checked, 120 spare flops on no chain
   FOUR-STATE CHECK PASS: 426 samples, no unknown control output, data outputs 0   (patched RTL and its netlist)
   POWER CHECK PASS: quarter and idle within their shares of full load
   BENCH SLOTS PASS: 6 and 7 own slots   (patched RTL and bench)
   VIEW TIMING CHECK PASS: 1692 port arcs at SS and FF
   VIEW LEF CHECK PASS: 541 pins as in the DEF, size 172.141 by 107.588 um as the die
   TRIAL TOP PASS: routed 10371 um, 0 router violations, 846 port arcs at SS (own and 1.0 reference arrivals)
   own reference:  SS north outputs setup clk 37 arcs, worst slack 24.45 ps (pu_neutral_data[35])
   1.0 reference:  SS north outputs setup clk 37 arcs, worst slack 21.44 ps (pu_neutral_data[35])
   PIN CHECK PASS: 539 pins of build/eco2/handoff/punata_met.lef as in flow/punata_met_pins.tsv
   CELL CHECK PASS: no barred cell among 52031, 35857 in admitted classes

Power at SS: full load 13.589 mW, quarter 5.638 mW (41.5%), idle 1.886 mW (13.9%), as 2.0. ``make signoff-eco`` took 44 minutes and exited 0.

Release run
-----------

The same checkout was brought to e597cee, which adds only the record of the ECO's rows, and ``signoff run signoff/punata_met_eco2.toml --release`` ran on its build. It took 47 minutes, 30 of them in the faults, where the release bars add the power check's fault:

.. code-block:: text

   PASS  lock (2 of 2), rebuilt (13 of 13), frozen (12 of 12), every check of the run of record with its figures again
   PASS  faults       14 of 14 items passed, 1806 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS punata_met_eco2: 32 passed; not applicable: antenna, levels

CI (``.ci/run`` in a fresh clone with an empty ``HOME``) passed on e597cee in 10.2 minutes, the ECO configuration's lock, design and bench on the patched copy among its steps.

Not checked
-----------

The ECO half ran on the 2.0 layout of the clean build at a later commit than its 2.0 half, as told above, rather than in one call of ``make signoff``. Power ratios at TT and FF, glitch power, stuck-at coverage and whole-chip flat timing were not checked, as in 2.0.
