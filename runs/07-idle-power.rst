Idle and quarter-occupancy power
================================

The power check (``make power-check``) simulates the routed netlist on the three bench workloads at the sustained period of 128 cycles, takes the activity of the window that the bench prints, and reports standard-cell power at SS with the SRAMs left out. On the layout of run 06 it failed both ratios:

.. code-block:: text

   workload     internal  switching    leakage      total
   full load      10.572      6.392      0.730     17.695
   quarter         6.044      3.331      0.760     10.135
   idle            3.968      2.016      0.786      6.770
   POWER CHECK FAIL: quarter 57.3% > 45.0%, idle 38.3% > 15.0%

In the idle trace 2,907 of 11,454 clock pins still toggled. The largest group was the neutral scheduler's park buffer (869 flops), whose gate opened in every cycle, and the residual units' capture, held and pending registers, which loaded on every region result whether or not a slot was valid. Commit 343e76b gives each park word its own gate and a live bit, and clocks the residual registers only when a slot or credit is valid or the old contents must be cleared. In RTL simulation the flop clock edges fell from 43% to 23% of full load at idle and from 58% to 47% at quarter occupancy. The ports see no change, and all twelve bench runs pass.

The layout was rebuilt and signed off again (SIGNOFF PASS, 27 checks, commit 343e76b). The power check then gave:

.. code-block:: text

   workload     internal  switching    leakage      total
   full load      10.019      6.360      0.773     17.152
   quarter         5.165      3.166      0.808      9.138
   idle            2.965      1.820      0.840      5.625
   POWER CHECK FAIL: quarter 53.3% > 45.0%, idle 32.8% > 15.0%

.. list-table:: Power by group at SS, mW
   :header-rows: 1

   * - group
     - full load
     - quarter
     - idle
   * - sequential
     - 6.10
     - 2.83
     - 1.32
   * - combinational
     - 6.27
     - 2.53
     - 1.01
   * - clock network
     - 4.78
     - 3.78
     - 3.29

The clock network now carries 58% of the idle power, and on its own it is 19% of full load, above the idle limit of 15%. The gates are all at the leaves, so the trunk, the H-tree and the roughly 1,450 clock buffers between the taps and the 270 gates toggle in every cycle, busy or not. The 601 flops that no gate holds (the port registers and the frame counters) add the rest of the idle flop power. Both limits therefore need gating higher in the tree: unit-level gates whose enable is the OR of their leaf gates' enables, placed at the taps, so that the tree below them stops when a whole unit is idle. That change touches the RTL of the link arrays, residuals, scheduler and projection units and the clock-tree hooks, and is the next work. The RTL is not frozen until it is done.

Gating alone will not reach the idle limit. At SS the standard cells leak 0.84 mW at idle (4.9% of full load), and the 601 flops that no gate may hold (the port registers, which the plan keeps ungated for the port-register skew, and the frame counters) draw about 1.0 mW of clock power in every cycle (5.8%). With the tree that feeds them, that floor is about 13% before any other logic runs. The further steps are therefore, in order: unit-level gates high in the tree, threshold-voltage swaps by slack on the routed layout to cut leakage (the flops are all LVT today), and a reviewed change of the plan for the port registers if those two leave the idle ratio above 15%.

Sign-off figures of the rebuilt layout (commit 343e76b):

- Setup slack +34.4 ps at SS, +156.7 at TT, +196.7 at FF (functional), +7.39 ns in shift mode. Hold +26.3, +18.1 and +8.3 ps.
- 56,593 placed cells, 8,630 um2 of standard cells, 64.9% utilization. Synthesis gave 43,220 cells on 9,456 um2, and the outline follows it: die 172.413 by 107.758 um (18,579 um2), core 168.912 by 105.570 um (17,832 um2).
- Insertion delay 295.7 ps at SS to the last register, port registers within 17.5 ps of their mean, IR drop 1.70% on VDD and 1.86% on VSS.
- Mutants 28 of 30 and 20 of 20 in control logic. The new survivor holds bit 4 of the park window's count at 1, which turns window 0's count of 8 into 24; words past the eighth are never live, so no port shows it. The other survivor, from run 06, holds the ingest control gate open outside frames and changes only power.

Not checked: power at TT and FF for the ratios (the check uses SS), and glitch power, since the activity comes from a simulation without cell delays.

Rebuild from a clean clone
--------------------------

``make signoff`` in a fresh clone of commit add9ebe, with an empty build folder, rebuilt the design from synthesis to GDS and ran the sign-off command and the project's checks. The layout and its figures were the same as above, and with the locked folder beside the clone the lock and record checks ran too:

.. code-block:: text

   SIGNOFF PASS punata_met: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   VT CHECK PASSED: 8.5% of 56593 cells are SLVT
   GATING CHECK PASSED: 10579 of 11215 flops (94.3%) are behind clock gates
   INSERTION CHECK PASSED: clk reaches its last register after 295.7 ps at SS
   FLOORPLAN CHECK PASSED
   SCAN CHECK PASS: 9 chains shifted and every flop checked
   FOUR-STATE CHECK PASS: 426 samples, no unknown control output, data outputs 0
