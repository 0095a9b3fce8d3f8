Idle power: unit gates, clock distribution and the SRAM flavour
================================================================

The power check of run 10 left idle standard-cell power at 20.9% of full load against 15%, and quarter occupancy at 44.98% against 45%. The breakdown of run 11 showed where the idle power goes: 1.62 of 3.07 mW in the part of the clock tree that runs in every cycle, 0.66 mW of it in the 52 group buffers above the gates, and 0.33 mW in the gates' own clock pins, while the link arrays, residuals and projection units never open a gate in an empty frame. We made three changes, each measured with ``make power-check`` on a routed layout (SS, SRAMs left out, the specification's three workloads).

Attempts
--------

Clock distribution (commit 47e8c79)
  A gate clone costs about 2 uW in every cycle (its clock pin, its share of the group net and its internal power). Clones now need sixteen registers in their tile instead of eight, which left 19 of 63. The 16 taps drive only their tile and became BUFx6f instead of BUFx12f, which took 10 uW each at idle. On the frozen RTL this took idle from 3.070 to 2.868 mW and insertion from 284.5 to 300.4 ps.

SRAM flavour in leakage recovery (commit 53d0b73)
  A third recovery step moves cells with setup slack from RVT to the kit's SRAM flavour, which leaks about a sixth of RVT. On the frozen RTL and the old tree, 39,622 cells moved and standard-cell leakage at SS fell from 0.310 to 0.258 mW. It lowered full load as much as idle (14.722 to 14.271 mW), so the idle ratio moved only from 20.9% to 20.5%.

Unit gates and SRAM gates (commits 9766134 and 8112981)
  The RTL freeze was reopened for this change, which the breakdown calls for. Each of eleven units gets a gate ahead of its leaf gates, enabled by a busy flop that is high one cycle ahead of any leaf gate below it, and each SRAM's clock runs behind a gate on its chip enable. The change was reviewed against the requirements, the plan and the change alone before the RTL was written (findings R16 to R21 of the review table). In the layout, each unit gate is cloned into every tap tile that holds its leaf gates and stands where a group buffer stood.

  The first layout used ICGx2 LVT unit gates with up to ten leaf gates each. The branch balance then reported a target of 341.3 ps and 781 delay buffers, because the unit gate stage took 57.8 ps on average (up to 90 ps with ten loads) against 28.2 ps for a group buffer:

  .. code-block:: text

     unit ICGx2_ASAP7_75t_L   n=60 mean stage 57.8 ps
     group BUFx6f_ASAP7_75t_SL n=9 mean stage 28.2 ps
     Branch balance: deciles 162 233 257 269 278 286 297 323 335 341 355
     Branch balance: 781 delay buffers, middle arrivals now 335.3 to 362.9 ps

  That run was stopped before routing. ICGx5 SLVT with at most eight leaf gates (their clock pin is 2.2 fF at every size) brought the target to 269.5 ps with 440 delay buffers, against 253.9 ps and 489 in run 10.

Results
-------

.. list-table:: make power-check at SS, standard cells, mW
   :header-rows: 1

   * - layout
     - full load
     - quarter
     - idle
     - quarter ratio
     - idle ratio
     - insertion, SS
   * - run 10, frozen RTL (rebuilt at 044d04e)
     - 14.722
     - 6.622
     - 3.070
     - 44.98%
     - 20.9%
     - 284.5 ps
   * - clock distribution (47e8c79)
     - 14.537
     - 6.421
     - 2.868
     - 44.2%
     - 19.7%
     - 300.4 ps
   * - SRAM flavour alone (53d0b73 on the frozen RTL and old tree)
     - 14.271
     - 6.387
     - 2.928
     - 44.8%
     - 20.5%
     - not measured
   * - all three (8112981)
     - 14.073
     - 6.009
     - 2.177
     - 42.7%
     - 15.5%
     - 299.1 ps
   * - eight taps instead of sixteen (8112981 with CLOCK_TAPS_Y = 2)
     - 13.875
     - 5.816
     - 1.987
     - 41.9%
     - 14.3%
     - 301.4 ps
   * - BUFx8 in the H-tree above the taps (8112981, not kept)
     - 13.971
     - 5.946
     - 2.129
     - 42.6%
     - 15.2%
     - 319.5 ps
   * - eight taps with the scan chains in clock-tree order (66ef5ce, first-stage rule by structure alone)
     - 13.644
     - 5.747
     - 2.029
     - 42.1%
     - 14.9%
     - 297.8 ps
   * - final layout (ffb7932)
     - 13.612
     - 5.720
     - 2.008
     - 42.0%
     - 14.7%
     - 283.3 ps

On the layout of 8112981 the sign-off subset (slack, clocks, electrical, DRC, LVS, routing, equivalence) passed: setup +11.5 ps at SS, hold +11.8 ps at FF, port registers 29.5 ps from their mean (limit 47.05), clock slew 39.7 ps. The breakdown at idle (``build/power/breakdown.txt``):

.. code-block:: text

   class                                idle    switch      leak
   logic                              0.4457    0.2668    0.1178
   trunk and H-tree                   0.3164    0.1616    0.0057
   gated flops                        0.2658    0.0074    0.0463
   leaf clock gates                   0.2289    0.0313    0.0900
   ungated tree                       0.2008    0.0746    0.0014
   ungated flops                      0.1873    0.0095    0.0004
   hold buffers                       0.1718    0.0360    0.0059
   tree below gates                   0.1443    0.0642    0.0340
   port buffers                       0.1059    0.0647    0.0003
   gate group buffers                 0.0802    0.0501    0.0011
   total                              2.1767    0.7737    0.3059

The group buffers fell from 0.658 to 0.080 mW, and the leaf gate class, which now holds the 70 unit gate clones, from 0.327 to 0.229 mW. The trunk and H-tree rose from 0.256 to 0.316 mW, because the taps now drive the unit gate clones' clock pins straight.

Taps, H-tree and scan order
---------------------------

The breakdown of 8112981 put 0.316 mW of the idle power in the trunk and H-tree, which rose because the 16 taps now drive the unit gate clones straight, and the unit gates needed 70 clones to reach their leaf gates in 16 tiles. Two changes were tried side by side, each on a layout of its own from 8112981. Eight taps (four across, two up, three H-tree levels) cut the clones to 56 and took idle to 1.987 mW, 14.3%. BUFx8 instead of BUFx12f for the H-tree buffers above the taps gave 15.2% and 20 ps more insertion delay, and was dropped.

The scan chains in clock-tree order (run 14) then took about 5,900 hold buffers out (10,985 to 5,104), which lowered full load more than idle: with eight taps, idle went to 14.9% of full load. The first layout with both, which still stitched the chains a second time before placement repair, failed equivalence on 120 registers of lane 1's distance stage and failed the workload bench on its netlist:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed
           fail registers: 120 of 11604 registers' next states differ from the synthesised netlist:
           g_lane[1].u_lane.u_link_array.distance_candidate[0], ... and 115 more
   ERROR power        0 of 1 items passed
           error run: the workload test=workload fails on the final netlist: BENCH FAIL cycle 473 ...

The second stitching takes the first chains apart with the buffers that placement put on them, and on that layout it took more than the old links. The chains are now stitched once, after the first placement. The same layout also put a lockup latch after a synchronizer's first stage, which the crossing check rejects (``stage 1 of 2 ... must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_8_5``). No latch now follows a first stage, and first stages are known by the wrappers' names as well, since a buffer can stand between one and the other clock.

Final layout
------------

The layout of commit ffb7932 holds 53,342 cells, 5,104 of them hold buffers and 324 lockup latches, with 59 unit gates and clones on eight taps. ``make power-check`` gives idle 14.7% and quarter occupancy 42.0% of full load at SS, so both limits are met, idle with 0.3 points to spare, less than the point we aimed for. Insertion delay is 283.3 ps at SS, 2.7% of the cells are SLVT and 98.3% of the flops sit behind gates. The scan shift simulation passes through all nine chains with their 324 latches, and the four-state reset run passes on the RTL and the synthesized netlist. A sign-off subset on this layout passed structure, equivalence, crossings and slack.

Not measured: the power ratios at TT and FF, and glitch power, since the traces carry zero-delay activity.
