Release 2.0: sign-off from a clean checkout
============================================

Commit 6ec6e99 was cloned beside the locked folder with an empty build folder, and ``make signoff SIGNOFF_ARGUMENTS=--record`` ran in it at eight threads. It rebuilt the layout from synthesis to GDS, ran the power check, wrote the hand-off views, ran the sign-off command with ``--record`` and then every own check. It took 63 minutes and exited 0. The final DEF came out byte for byte as that of run 20's seventh layout, from which the committed views were made, and sign-off's rebuilt check found all 13 committed views equal to the new ones.

Sign-off run of record
----------------------

.. code-block:: text

   PASS  lock, rebuilt (13 of 13), placement, grid, macros, size, design, structure, bench, coverage
   PASS  crossings, electrical, parasitics, slack (36 of 36), corners, equiv, lvs, routing, drc, mutants
   PASS  gatesim, power, rtl, ir, constrained, clocks, exceptions, sdc, goals, faults (14 of 14)
   N/A   frozen, antenna, levels, record (18 figures written to runs/signoff.csv)
   SIGNOFF PASS punata_met: 30 passed; not applicable: frozen, antenna, levels, record
   figures: setup_slack_ns=0.01078 hold_slack_ns=0.013935 cell_area_um2=8211.2 wire_length_um=2.9431e+05
   drop/VDD 1.3287 % (at most 2), drop/VSS 1.3929 % (at most 2), at u_sram_banks.g_bank[0].u_sram
   mutants all 93.333 % (at least 85), 28 of 30 caught; control 100 %, 20 of 20 caught
   coverage lines 100 %, 986 of 986; branches 100 %, 422 of 422

The two mutants that survive are those of 1.1: an accumulator's holding flag in its live flag (``slot_accumulator.sv:66``) and bit 1 of the link array's winner register in ``slots_live`` (``link_array.sv:442``). Both change only how often a unit gate opens. The locked testbench's bound check of the live flags catches both in ``make bench-broken``, with the three other broken copies, on the merged RTL. Sign-off's mutant runs can't carry bound checks.

The faults check planted all 14 faults, the new ones among them:

.. code-block:: text

   moved_pin                 'PIN CHECK FAIL: hrdata[7] has x 99.228, not 99.18'
   barred_cell               'CELL CHECK FAIL: 1 barred cell of 1 master: INVxp33_ASAP7_75t_R'
   delay_cell_as_hold_cell   'CELL CHECK FAIL: 1 barred cell of 1 master: HB4xp67_ASAP7_75t_R'

Own checks
----------

.. code-block:: text

   VT CHECK PASSED: 2.6% of 52023 cells are SLVT
   GATING CHECK PASSED: 11155 of 11346 flops (98.3%) are behind clock gates
   INSERTION CHECK PASSED: clk reaches its last register after 281.9 ps at SS
   SCAN CHECK PASS: 9 chains shifted and every flop and 315 lockup latches checked
   FOUR-STATE CHECK PASS: 426 samples, no unknown control output, data outputs 0
   POWER CHECK PASS: quarter and idle within their shares of full load
   VIEW TIMING CHECK PASS: 1692 port arcs at SS and FF
   TRIAL TOP PASS: routed 10371 um, 0 router violations, 846 port arcs at SS (own and 1.0 reference arrivals)
   PIN CHECK PASS: 539 pins of build/handoff/punata_met.lef as in flow/punata_met_pins.tsv
   CELL CHECK PASS: no barred cell among 52031, 35857 in admitted classes
   BENCH SLOTS PASS: 6 and 7 own slots

Power at SS: full load 13.589 mW, quarter 5.638 mW (41.5%), idle 1.886 mW (13.9%), against 13.620 mW, 42.0% and 14.8% in 1.1. Hold-fix cells 2,475, of which 590 delay cells (1.1: 5,104). The scan check counts the 120 spare flops apart, as flops on no chain.

Release run
-----------

The same checkout was brought to 03f1337, which adds only the record, and ``signoff run signoff/punata_met.toml --release`` ran on its build. It took 56 minutes, most of it in the faults, where the release bars add the power check's fault:

.. code-block:: text

   PASS  lock (3 of 3), rebuilt (13 of 13), every check of the run of record with its figures again
   PASS  faults       15 of 15 items passed, 2261 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS punata_met: 31 passed; not applicable: frozen, antenna, levels

Release 2.0 is commit 03f1337.

Not checked
-----------

Power ratios at TT and FF, glitch power, stuck-at coverage, flat timing of a whole chip and a top that joins the M9 supply, as in 1.1. The trial tops run at SS only.
