Hold cells and the flop flavour
===============================

The 1.0 layout holds 5,104 hold cells (instances ``hold<N>``), 4,105 from the repair after the clock tree and 999 from the one at global route. Release 2.0 aims at 2,550 or fewer, with the same clock tree and port register arrivals.

Cause
-----

We took the tree stage's database, removed its hold cells and timed hold at FF on placement estimates, with one corner loaded. 3,494 ends lay under the 15 ps margin. Their clock skew was small: 0.2 ps less at the capture clock than at the launch clock, on average, for the slot set's ``active`` registers, and 4 to 10 ps less for the other register groups and the scan links on one leaf or branch. The data paths were simply short. A flop's QN runs straight into the next scan input, ``shadow`` loads ``active`` through a multiplexer, and so on.

The flops were LVT at that point. Leakage recovery moved 8,827 of the 11,226 flops to the SRAM flavour after routing, and that flavour has a longer clock-to-output at FF. The hold repair had therefore padded against a clock-to-output that the final layout no longer has. On the same database, with every flop swapped, the ends under the margin fell to 688 (1,185 in RVT). Setup then lost up to 137 ps, so the swap has to be selective.

.. code-block:: text

   flops swapped at 150 ps or more through D, SI and QN: 8,738, ends under 15 ps 1,035, setup +7.4 ps
   flops swapped at 100 ps or more:                      9,888, ends under 15 ps   846, setup -18.3 ps

Fix
---

``flow/clock_tree_repair.tcl`` swaps each flop with at least 100 ps of setup slack through D, SI and QN at the slow corner into the SRAM flavour before the repair. The setup repair that follows takes the few flops that then fail back to a faster flavour. At global route 8,302 flops are in the SRAM flavour, and 9,571 after leakage recovery.

Results
-------

Hold cells by what their chains drive, from the flow's databases:

======================  =================  ============  ====================
Class                   1.0, global route  100 ps, tree  100 ps, global route
======================  =================  ============  ====================
scan inputs alone       1,291              214           250
slot set ``active``     910                210           415
ingest and input ports  621                400           528
residual                400                19            99
other D pins            371                112           223
own cluster             270                43            91
park value              264                39            103
snapshot                143                87            164
sequencer and frame     135                1             40
other gates             539                277           306
SRAM inputs             159                65            84
all                     5,104              1,467         2,304
======================  =================  ============  ====================

.. list-table:: Trials, from the flow's timer and single-corner estimates
   :header-rows: 1

   * - trial
     - hold cells, tree / global route
     - setup after the tree, ps
     - setup at global route, ps
   * - 1.0
     - 4,105 / 5,104
     - +21.5
     - +21.5
   * - swap at 150 ps
     - 1,721 / 2,581
     - +22.6
     - +21.5
   * - swap at 100 ps
     - 1,467 / 2,304
     - +26.3
     - +19.9
   * - swap at 100 ps, tree stage hold margin 18 ps
     - 1,851 / 2,447
     - +15.6
     - +21.0

The full route of the 100 ps trial has 2,304 hold cells, no global route overflow and no routing violation. Leakage recovery ended at +10.04 ps of setup at SS and +13.73 ps of hold at FF in the flow's timer (1.0: +10.01 and +9.34), with 0.2516 mW of standard-cell leakage (1.0: 0.2553 mW). The flow gives 11,031 um2 of cells with the taps (1.0: 11,232 um2).

``signoff run signoff/punata_met.toml --only corners,parasitics,slack,clocks`` passed all four checks, with ``setup_slack_ns=0.014381 hold_slack_ns=0.012603``. Its worst slacks, against those of the 1.0 sign-off run in the same form:

=========================  ==========  ==========
Check                      1.0         this run
=========================  ==========  ==========
functional setup, SS       +13.6 ps    +14.4 ps
functional hold, FF        +11.0 ps    +12.6 ps
functional hold, SS        +25.0 ps    +29.9 ps
shift setup, SS            +4.65 ns    +4.68 ns
=========================  ==========  ==========

The 1.0 figures are the smallest slack in sign-off's timing tables of that run. Its record gives +13.3 ps of hold, so the two are not read the same way. The worst hold is still a scan link inside one gate's branch of the slot set (``g_slot[8].active[12]/SI``).

The reference arrivals, from ``scripts/flat_port_timing.tcl`` on the final netlist and SPEF as the integration notes take them:

======  ==================  ==================
Corner  1.0, late / early   this run
======  ==================  ==================
SS      242.8 / 201.4 ps    242.9 / 202.1 ps
FF      150.3 / 127.8 ps    151.1 / 127.5 ps
======  ==================  ==================

What was tried and dropped
--------------------------

- A tree stage margin of 18 ps, 3 ps past global route's, for the roughly 200 ends that global route's repair took up. It gave more cells in all and less setup.
- The kit's HB delay cells, freed for a hold repair on the tree stage's database. They gave 1,284 cells against 1,590 with buffers, but setup fell to +7.1 ps, and the global route stage has no hook where they could be freed for its hold repair alone.

Not checked
-----------

The input port registers keep their long chains (528 cells), which come from the 15 ps of early input data that the flow assumes since run 09. The scan stitching and the branch balance were left as they are, since neither skew nor the scan links gave a large class any more. Power was not simulated.
