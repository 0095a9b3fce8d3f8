RTL freeze and sign-off of the frozen design
=============================================

RTL freeze
----------

The RTL is frozen at commit 615d7ba (gated port data registers). No run since has called for an RTL change: the sign-off run below passes, and the one target still missed, idle power, is left with the clock network and leakage, which the RTL no longer sets. Later RTL changes need a reason from a report, a review or a failing test.

The outline is fixed with it (commit 6099864). The frozen RTL's synthesized cells and SRAMs take 9,425.6 um2, which at 53% of a core 1.6 times as wide as it is tall gives:

.. list-table::
   :header-rows: 1

   * - box
     - width, um
     - height, um
     - area, um2
   * - die
     - 172.141
     - 107.588
     - 18,520.3
   * - core
     - 168.642
     - 105.300
     - 17,758.0

The flow now takes both boxes as DIE_AREA and CORE_AREA, and ``make check-floorplan`` holds the settings and the die to them. Both checks were seen to fail on the outline of run 07 and on a changed DIE_AREA.

Last power step: LVT below the gates
------------------------------------

After run 09 the clock network leaked 0.31 mW at idle, most of it in the SLVT buffers below the gates, the gates and the first delay buffer of each branch. Those cells switch only while their gate is open but leak in every cycle. The tree builder now uses LVT buffers, the gates are reset to ICGx1 in LVT and the first delay buffer is LVT (commit b3a00f6). The trunk, H-tree, group and ungated buffers stay SLVT. Clock leakage at idle fell from 0.306 to 0.135 mW, insertion delay stayed at 284.5 ps at SS, and quarter occupancy came within its limit.

Sign-off
--------

The layout of commit 8365d73 was built with ``make final`` and read by a whole sign-off run, recorded with ``--record``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   SIGNOFF PASS punata_met: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup slack, functional, ps
     - +14.6
     - +140.5
     - +181.7
   * - setup slack, shift, ns
     - +7.29
     - +7.51
     - +7.63
   * - hold slack, both modes, ps
     - +32.9
     - +22.3
     - +12.9
   * - port registers from their mean, ``clk``, ps (limit 47.05)
     - 14.9
     - 11.5
     - 10.1

- 57,242 placed cells, 8,595.8 um2 of standard cells and 2,889.2 um2 of SRAM, 65.0% of the core. Synthesis gave 43,081 cells.
- Clock slew at most 39.0 ps at TT (limit 60). Insertion delay 284.5 ps at SS and 174.2 ps at FF (``make check-insertion``).
- Static IR drop 1.72% on VDD and 1.74% on VSS, worst at the clock buffer of SRAM bank 0.
- DRC: no marker in the judged rules. The deck ran on 40 of the die's 198 windows, and 24,473 markers lie in 13 rules that stock blocks break too.
- Mutants: 28 of 30 caught, and 20 of 20 in control logic. The survivors are those of run 07: the ingest control gate's enable held on outside frames, which changes only power, and bit 4 of the park window's count held at 1, whose extra words are never live.
- Power on the sustained workload at TT, as sign-off takes it: 52.2 mW, of which 36.0 mW are the SRAMs.

Own checks
----------

.. code-block:: text

   VT CHECK PASSED: 2.8% of 57242 cells are SLVT
   GATING CHECK PASSED: 11035 of 11215 flops (98.4%) are behind clock gates
   INSERTION CHECK PASSED: clk reaches its last register after 284.5 ps at SS
   FLOORPLAN CHECK PASSED
   POWER CHECK FAIL: idle 20.9% > 15.0%

Power of the three workloads at SS on the routed netlist, SRAMs left out (``make power-check``):

.. code-block:: text

   workload     internal  switching    leakage      total
   full load       8.444      5.937      0.340     14.722
   quarter         3.624      2.639      0.359      6.622
   idle            1.449      1.239      0.381      3.070

   ratio        measured      limit
   quarter         45.0%      45.0%
   idle            20.9%      15.0%

.. list-table:: Power by group at SS, mW
   :header-rows: 1

   * - group
     - full load
     - quarter
     - idle
   * - sequential
     - 5.30
     - 1.99
     - 0.47
   * - combinational
     - 6.03
     - 2.33
     - 0.81
   * - clock network
     - 3.39
     - 2.30
     - 1.79

Quarter occupancy is 44.98% of full load and meets its limit with almost nothing to spare. Idle misses by 5.9 points. Four attempts have now been made on the power ratios (runs 07 to 10): leaf gating of the park buffer and residual registers, the gates hung on the taps with the balancing moved below them, the gated port data registers, and leakage recovery with LVT below the gates. Together they took idle from 38.3% to 20.9% and quarter occupancy from 57.3% to 45.0%. What is left at idle is mostly the clock network that runs in every cycle: the trunk and H-tree, 52 group buffers, the trees of the ungated flops, and the clock pins of 363 gates. The idle ratio stays in ``signoff/pending`` with this figure.

Not checked: power at TT and FF for the ratios, and glitch power, since the activity comes from a simulation without cell delays.

Rebuild from a clean clone
--------------------------

``make signoff`` in a fresh clone of commit f8a3c6f, with an empty build folder and the locked folder beside it, rebuilt the design from synthesis to GDS in about 48 minutes and gave the same layout and figures:

.. code-block:: text

   PASS  record       20 of 20 items passed
   SIGNOFF PASS punata_met: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   VT CHECK PASSED: 2.8% of 57242 cells are SLVT
   GATING CHECK PASSED: 11035 of 11215 flops (98.4%) are behind clock gates
   INSERTION CHECK PASSED: clk reaches its last register after 284.5 ps at SS
   FLOORPLAN CHECK PASSED
   SCAN CHECK PASS: 9 chains shifted and every flop checked
   FOUR-STATE CHECK PASS: 426 samples, no unknown control output, data outputs 0
   BENCH SLOTS PASS: 6 and 7 own slots
   POWER CHECK FAIL: idle 20.9% > 15.0%

The target ends with an error because of the idle ratio alone, which stands in ``signoff/pending``. CI's test command (``.ci/run``) passed in the same commit's clone with an empty environment, in 10 minutes.
