Release 1.0: sign-off from clean checkouts
==========================================

Commit 2356ae3 was cloned twice beside the locked folder, each clone with an empty build folder. Both clones built the same final DEF, byte for byte, as the worktree build that made the committed views.

- In the first, ``make signoff SIGNOFF_ARGUMENTS=--record`` rebuilt the layout from synthesis to GDS, ran the power check, built the hand-off views, ran the whole sign-off command with ``--record``, and then the own checks: SLVT share, gating, insertion delay, outline, scan shift, four-state reset, the bench at 6 and 7 own slots, and the view checks. It took 56 minutes.
- In the second, ``make final``, ``make power-check`` and ``make handoff`` built the same layout and views. Sign-off refused ``--release`` together with ``--record`` ("CI and releases compare figures with the record; write it in a run of your own"), so the release run waited for the record of the first clone.
- CI's test command (``.ci/run``) ran in a third clone with an empty environment. On 2356ae3 it failed in the flow check: the placed-design check read the synthesis libraries alone and found 684 endpoints unconstrained behind cells of the SRAM flavour, which the floorplan stage's repair had placed, and then the equivalence checker rejected the placed netlist for the same cells. Commits 63baf43 and 43ee7eb give both the layout's libraries, and CI then passed on 43ee7eb in about 8 minutes. Neither file takes part in building the layout.

Sign-off
--------

.. code-block:: text

   PASS  lock, rebuilt (12 of 12), placement, grid, macros, size, design, structure, bench, coverage
   PASS  crossings, parasitics, electrical, slack (36 of 36), corners, lvs, equiv, routing, drc, gatesim
   PASS  mutants, power, rtl, ir, clocks, constrained, exceptions, sdc, goals
   FAIL  faults       10 of 11 items passed
           fail slvt_logic: the command exited with 0 and did not print 'VT CHECK FAILED'
   N/A   frozen, antenna, levels; record: 18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL punata_met (not signed off): 29 passed; failed: faults

The faults check failed on the SLVT fault alone. Its script moved LVT and RVT logic to SLVT but left the SRAM flavour, which now holds most of the logic, and the damaged copy still had only 25.4% SLVT cells. Every other check and every own check passed. The script now moves the SRAM flavour too (commit 66490a8), and on a copy of this layout the check then failed as it should, at 77.7%. The figures that this run wrote were committed as the record (commit 1e122df).

The second clone was then brought to commit 1e122df, which changes no file that builds the layout or the views, and ``signoff run signoff/punata_met.toml --release`` ran on its build, with every check, the release bars and the faults planted only at a release. It took 62 minutes.

.. code-block:: text

   PASS  lock, rebuilt, placement, grid, macros, size, structure, design, bench, coverage
   PASS  crossings, parasitics, electrical, slack, corners, lvs, equiv, routing, mutants, gatesim
   PASS  drc, power, rtl, ir, exceptions, constrained, clocks, sdc, goals, faults
   PASS  record
   N/A   frozen, antenna, levels
   SIGNOFF PASS punata_met: 31 passed; not applicable: frozen, antenna, levels

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, functional, SS / TT / FF
     - +13.6 / +116.1 / +166.9 ps
   * - setup slack, shift, SS
     - +4.70 ns
   * - hold slack, FF / TT / SS
     - +13.3 / +19.0 / +27.0 ps
   * - port registers from their mean, ``clk`` (limit 47.05 ps)
     - 22.0 ps
   * - clock slew, insertion delay (SS, FF)
     - 39.4 ps; 283.3 ps and 171.9 ps
   * - static IR drop, VDD / VSS (limit 2%)
     - 1.33% / 1.39%, at SRAM bank 0
   * - DRC, LVS, routing
     - 0 judged markers (24,982 stock markers), LVS clean, 0 opens, shorts or router violations
   * - cells
     - 53,342 placed (43,996 synthesized), 5,104 hold buffers, 324 lockup latches
   * - area
     - 8,291.1 um2 of standard cells, 2,889.2 um2 of SRAM, die 18,520.3 um2
   * - power at TT, sustained workload, SRAMs included
     - 45.63 mW
   * - standard-cell power at SS: full load, quarter, idle
     - 13.612, 5.720 (42.0%), 2.008 mW (14.7%)
   * - timed endpoints, under exceptions
     - 47,487, 349 under 17 exceptions

Own checks
----------

.. code-block:: text

   POWER CHECK PASS: quarter and idle within their shares of full load
   VT CHECK PASSED: 2.7% of 53342 cells are SLVT
   GATING CHECK PASSED: 11035 of 11226 flops (98.3%) are behind clock gates
   INSERTION CHECK PASSED: clk reaches its last register after 283.3 ps at SS
   FLOORPLAN CHECK PASSED
   SCAN CHECK PASS: 9 chains shifted and every flop and 324 lockup latches checked
   FOUR-STATE CHECK PASS: 426 samples, no unknown control output, data outputs 0   (RTL and netlist)
   BENCH SLOTS PASS: 6 and 7 own slots
   VIEW TIMING CHECK PASS: 1692 port arcs at SS and FF, no more than 0.5 ps optimistic
   VIEW LEF CHECK PASS: 541 pins as in the DEF, size 172.141 by 107.588 um as the die
   TRIAL TOP PASS: routed 10371 um, 0 router violations, 846 port arcs at SS, every slack at least 0.0 ps

Worst paths
-----------

From ``make worst-paths`` on the final database and the flow's SPEF (slack, then the clock arrival at launch and capture, cell and wire delay, and stages, in ps). The flow's SPEF gives setup 3.6 ps lower than the sign-off extraction.

.. code-block:: text

   WORST setup PATHS, MODE func, SS
        slack   launch  capture    cells    wires stages
         10.0    263.6    207.9    818.3      1.6     21  slot_set.g_slot[7].active[10] -> link_array.distance_candidate[7]
         10.0    259.1    217.6    861.3      2.6     22  neutral_projection.first_low[0] -> second_weighted[16]
         10.1    259.2    200.9    805.9     18.5     17  link_array.winner_first -> g_accumulator[9].total[20]
         10.1    262.3    206.3    822.8      3.1     19  lane 1 g_own_cluster[6].et[0] -> residual[1].captured_rest[98]
         10.1    238.3    200.7    861.3      6.6     26  neutral_projection.g_bank[1].y[0] -> y[27]
   WORST hold PATHS, MODE func and shift, FF
         13.5    132.8    156.5     29.9      0.1      1  charged[1] third_low[12] -> third_low[13]/SI
         13.6    131.8    154.8     31.9      0.1      1  charged[0] third_low[12] -> third_weighted[0]/SI
         13.9    136.4    159.6     30.3      0.1      1  lane 1 g_own_cluster[6].et[3] -> et[0]/SI
         14.0    139.0    163.0     30.2      0.1      1  charged[0] g_bank[0].y[1] -> y[2]/SI
         14.0    130.5    155.8     33.5      0.1      1  lane 0 g_slot[10].active[0] -> active[4]/SI
   WORST setup PATHS, MODE shift, SS
       4689.8    273.4    205.3    167.6      6.0      1  scan_lockup_2_22 -> g_slot[3].shadow[35]/SI

- Functional setup at SS is set by leakage recovery, which stops every swap at 10 ps of slack in the flow's timer. The five paths run 17 to 26 cells and 806 to 861 ps of cell delay, with little wire, through the distance and window stage, the first multiply, the accumulators and the residual capture. Their capture clock comes 40 to 60 ps ahead of the launch clock, since the launching registers sit behind two gate levels and a branch's delay buffers.
- Hold at FF is set by the flow's hold margin of 15 ps on scan links inside one branch: a flop's output straight into the next flop's scan input, with the capture clock 23 to 25 ps late.
- Shift setup is set by the lockup latches, whose half cycle leaves 4.69 ns of the 10 ns shift period.

Exceptions
----------

``make exception-report`` on the final database: 184 endpoints under exceptions in the functional mode and 165 in shift mode, 349 in all against 9,484 in run 10. The shift mode keeps one hold exception, from ``rst_n`` to the reset synchronizer's first stage (run 13).

Not checked
-----------

The power ratios at TT and FF, glitch power, stuck-at fault coverage (no ATPG tool here), flat timing of a whole chip with the block's netlist, and a top that joins the block's supply.

Verdict
-------

The release run gave SIGNOFF PASS with 31 checks, the record compared (20 of 20 figures within their bands) and the 12 faults of the project seen failing, the power fault planted only at a release among them. With the run of record, whose own checks all passed and whose sign-off failed only on the faulty SLVT fault script, this is release 1.0 at commit 1e122df.
