Release 1.1: sign-off of 1.0 and the ECO from a clean checkout
================================================================

Commit a9eb6ac was cloned beside the locked folder with an empty build folder, and ``make signoff ECO_SIGNOFF_ARGUMENTS=--record`` ran in it. It rebuilt 1.0 from synthesis to GDS, ran 1.0's power check, hand-off views, sign-off run and own checks, then built the ECO from the 1.0 database (``make eco``) and ran the same on it, the sign-off run with ``--record``. It took 103 minutes and exited 0. Both layouts came out byte for byte as in the work tree: the 1.0 DEF as the one the committed 1.0 views come from, and the ECO's DEF as in the three runs of run 17.

Sign-off of 1.0
---------------

.. code-block:: text

   PASS  lock, rebuilt (12 of 12), placement, grid, macros, size, design, structure, bench, crossings
   PASS  coverage, parasitics, electrical, slack (36 of 36), corners, equiv, lvs, routing, mutants, drc
   PASS  gatesim, power, ir, rtl, constrained, clocks, exceptions, sdc, goals, faults (11 of 11)
   PASS  record       20 of 20 items passed
   N/A   frozen, antenna, levels
   SIGNOFF PASS punata_met: 31 passed; not applicable: frozen, antenna, levels

Every own check passed on the 1.0 layout, with the figures of run 16, and its power check gave 13.612, 5.720 (42.0%) and 2.008 mW (14.7%) again.

Sign-off of the ECO
-------------------

.. code-block:: text

   PASS  lock, rebuilt (12 of 12), placement, grid, macros, size, design, structure, bench
   PASS  parasitics, electrical, slack (36 of 36), coverage, crossings, corners, mutants, lvs, routing
   PASS  frozen       8 of 8 items passed
           note: placement: frozen.except allows 303 changes
   PASS  equiv, power, drc, gatesim, ir, exceptions, constrained, clocks, sdc, rtl
   PASS  goals        11 of 11 items passed
   PASS  faults       10 of 10 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   N/A   antenna, levels
   SIGNOFF PASS punata_met_eco1: 31 passed; not applicable: antenna, levels, record

.. code-block:: text

   figures: cells_added=613 cells_removed=303 cells_resized=0 cells_moved=0 nets_rerouted=1211
   setup/func/SS: 0.012532 ns, pu_weight[4] to u_neutral_met.u_neutral_scheduler.weight_port[4]$_DFF_P_/D
   hold/func/FF: 0.013266 ns, u_neutral_met.g_charged[1].u_projection.third_low[12]$_DFF_P_/QN to ...third_low[13]$_DFF_P_/SI
   drop/VDD 1.329 % (at most 2), drop/VSS 1.3933 % (at most 2), at u_sram_banks.g_bank[0].u_sram
   drc: 0 judged markers, 25177 stock markers; lvs clean; router_violations=0

.. list-table:: Figures of the ECO's run
   :header-rows: 1

   * - figure
     - value
   * - setup slack, functional, SS / TT / FF
     - +12.5 / +116.7 / +167.3 ps
   * - setup slack, shift, SS
     - +4.70 ns
   * - hold slack, FF / TT / SS
     - +13.3 / +19.0 / +27.0 ps
   * - port registers from their mean, clock slew
     - 21.9 ps, 39.4 ps
   * - static IR drop, VDD / VSS
     - 1.33% / 1.39%
   * - cells, area
     - 53,652 placed (43,951 synthesized), 8,310.6 um2 of standard cells
   * - ECO
     - 613 cells added, 303 removed, 0 moved, 0 resized, 1,211 nets rerouted
   * - power at TT, sustained workload, SRAMs included
     - 45.63 mW
   * - coverage, mutants
     - 100% of lines and branches; 28 of 30 and 20 of 20

The ECO's run wrote its figures into ``runs/signoff.csv`` under ``punata_met_eco1``, and they were committed as its record (commit 4132c8e).

Own checks on the ECO
---------------------

.. code-block:: text

   POWER CHECK PASS: quarter and idle within their shares of full load   (13.620, 5.724 = 42.0%, 2.011 mW = 14.8%)
   VT CHECK PASSED: 2.8% of 53652 cells are SLVT
   GATING CHECK PASSED: 11035 of 11226 flops (98.3%) are behind clock gates
   INSERTION CHECK PASSED: clk reaches its last register after 283.3 ps at SS
   FLOORPLAN CHECK PASSED
   SCAN CHECK PASS: 9 chains shifted and every flop and 324 lockup latches checked
   FOUR-STATE CHECK PASS: 426 samples, no unknown control output, data outputs 0   (patched RTL and netlist)
   BENCH SLOTS PASS: 6 and 7 own slots
   VIEW TIMING CHECK PASS: 1692 port arcs at SS and FF, no more than 0.5 ps optimistic
   VIEW LEF CHECK PASS: 541 pins as in the DEF, size 172.141 by 107.588 um as the die
   TRIAL TOP PASS: routed 10371 um, 0 router violations, 846 port arcs at SS, every slack at least 0.0 ps

Release run
-----------

The checkout was then brought to commit 4132c8e, which adds the record and changes no file that builds a layout or a view (documents, the run records and the scan link report aside), and ``signoff run signoff/punata_met_eco1.toml --release`` ran on its build, with every check, the release bars, the record compared and the fault planted only at a release. It took 60 minutes.

.. code-block:: text

   PASS  lock, rebuilt (12 of 12), placement, grid, macros, size, design, structure, bench, crossings
   PASS  coverage, parasitics, electrical, slack, corners, frozen, routing, equiv, mutants, lvs
   PASS  gatesim, power, drc, ir, rtl, exceptions, clocks, constrained, sdc, goals (11 of 11)
   PASS  faults       11 of 11 items passed
   PASS  record       20 of 20 items passed
   N/A   antenna, levels
   SIGNOFF PASS punata_met_eco1: 32 passed; not applicable: antenna, levels

Release 1.1 is commit 4132c8e.

CI
--

CI's test command (``.ci/run``) ran on commit 4132c8e in a fresh clone with an empty environment and passed in 14.3 minutes, with the ECO's lock, design and bench checks, while the release run shared the machine (9.5 minutes alone on commit 6f657b4).

Not checked
-----------

- The power ratios at TT and FF, glitch power, stuck-at coverage and flat timing of a whole chip remain unchecked, as for 1.0.
