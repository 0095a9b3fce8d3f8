Release 2.1 timed at 889 ps
===========================

Before any layout for the 1.125 GHz grade we timed the layout of 2.1 with ``clk`` at 889 ps, to see which paths fall short and where their registers take their clocks. The only path figures on record were 1.0's five worst (run 16), and a placed or ideal-clock report shows neither the tree's skew nor the slow flop flavour's clock-to-output.

Two databases were timed at SS in functional mode with the constraints at ``SPEED_GRADE=1125`` and propagated clocks:

- before leakage recovery: 2.0's routed database (``5_route.odb``) with the flow's extracted parasitics. 2.1 is a metal-only ECO on 2.0's final database that touches 52 nets of the bus read path, so 2.0's routed database stands for 2.1 before recovery.
- after leakage recovery: 2.1's final database with the SS parasitics of its sign-off run (run 24).

``make endpoint-groups`` (``scripts/endpoint_groups.tcl``) takes every endpoint under a slack limit, one path each, and groups them by register name without the bit index. For each group it gives the worst slack, the number of endpoints under the limit, the clock arrival at the launching and capturing register of the worst path, and the first clock gate above each of those registers. Each run took about two minutes.

Result
------

Before recovery 2.1 misses 889 ps by 30.8 ps, and after it by 41.6 ps. Recovery spends every picosecond above the flow's 10 ps margin at 941 ps, so after it nearly the whole block sits at the edge.

==========================================  ================  ================
at 889 ps, SS                               before recovery   after recovery
==========================================  ================  ================
worst setup slack                           -30.8 ps          -41.6 ps
endpoints under +10 ps                      153               3,044
register groups under +10 ps                28                330
register groups under 0 ps                  20                283
==========================================  ================  ================

The worst groups before recovery, with the clock gates of the worst path's registers:

=========  =====  ============================================================  ======================================  =============================
slack, ps  count  capturing registers                                           launched from                           launch / capture arrival, ps
=========  =====  ============================================================  ======================================  =============================
-30.8      15     ``u_neutral_projection.third_high`` (neutral multiply)        ``second_weighted``                     260.0 / 258.0
-30.7      46     lane 0 ``u_link_array.distance_value``                        ``u_slot_set.g_slot[2].active``         263.0 / 273.1
-29.2      45     lane 1 ``u_link_array.distance_value``                        ``broadcast_phi``                       267.2 / 258.3
-25.4      9      ``u_neutral_projection.fourth_projection``                    ``third_low``                           258.4 / 253.3
-22.0      1      ``u_neutral_scheduler.unit_busy``                             residual 0 ``crossing_valid``           260.0 / 246.7
-20.9      18     charged 0 ``third_high``                                      ``second_weighted``                     259.1 / 267.3
-18.4      13     charged 1 ``third_high``                                      ``second_weighted``                     256.7 / 262.1
-9.8       9      ``u_neutral_scheduler.weight_port``                           port ``pu_weight``                      none / 262.1
-8.7       4      charged 1 ``first_low``                                       ``operand_pt``                          261.3 / 252.6
=========  =====  ============================================================  ======================================  =============================

Every one of these paths runs between two gated branches of the same unit, 2 to 15 ps apart, except the neutral scheduler's ``unit_busy``, which is captured on the ungated tree. The projection paths are the multiplies by the cosine and sine and the add after them. The link array paths are the distance and window compare of the broadcast track against the slot registers.

The cases named in the review, after recovery:

- ``winner_first`` is ungated and launched from the tree itself. Its paths into the slot accumulators' ``total`` registers, behind each accumulator's gate, are at -35.5 ps (lane 1, accumulator 1). The worst accumulator path is -37.0 ps from ``winner_pt`` and -36.1 ps from ``winner_slots``, so ``winner_first`` is one of three equal sources there. Before recovery no slot accumulator path was under +60 ps.
- The ``y`` accumulate loop of the projection banks starts and ends on the same register behind one gate: -36.8 ps on charged 0, bank 1, with 31 endpoints under +60 ps. Before recovery the ``y`` loops had +13.3 ps or more (charged 0, bank 1: +37.1 ps), and the ``x`` loop of charged 0, bank 0 was the worst accumulate loop at -7.2 ps.
- ``first_low`` is at -40.0 ps (charged 1) and -39.6 ps (neutral), and the north port register ``weight_port`` at -39.4 ps. Before recovery they were at -8.7 and -9.8 ps. ``weight_port`` is captured 262 to 263 ps after the edge, near the port registers' mean, and its path from the pin is six to seven cells.

Reading
-------

Before recovery, 153 endpoints in 28 groups fall short, by at most 41 ps against the +10 ps target. That is within what the timing repair already does with faster flavours and sizes. The clock gives little here: launch and capture of each worst path arrive within 15 ps of each other, a shift of one group's branch moves its neighbours' paths with it, and the port registers may not move. The first layout at 889 ps is therefore the flow unchanged but for the period (run 27), judged at the tree stage, at global route and by sign-off's timing, with the leakage that each stage adds.

Not run here: hold at FF, which does not depend on the period, and shift mode.

From the reports:

.. code-block:: text

   ENDPOINT GROUPS, setup AT SS, SLACK UNDER 60.0 PS   (before recovery)
      -30.8     15   260.0   258.0     19  u_neutral_met.u_neutral_projection.third_high
                                           from u_neutral_met.u_neutral_projection.second_weighted
                                           launch u_neutral_met.u_neutral_projection.u_second_gate.u_icg (ICGx5_ASAP7_75t_L)
                                           capture u_neutral_met.u_neutral_projection.u_third_gate.u_icg (ICGx5_ASAP7_75t_SL)
   Endpoints under 60.0 ps: 498 in 68 groups

   ENDPOINT GROUPS, setup AT SS, SLACK UNDER 60.0 PS   (after recovery)
      -35.5     13   252.1   245.7     14  g_lane[1].u_lane.u_link_array.g_accumulator[1].u_accumulator.total
                                           from g_lane[1].u_lane.u_link_array.winner_first
                                           launch clk
                                           capture g_lane[1].u_lane.u_link_array.g_accumulator[1].u_accumulator.u_total_gate.u_icg (ICGx5_ASAP7_75t_SL)
   Endpoints under 60.0 ps: 7436 in 563 groups
