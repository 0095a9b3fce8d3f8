Release 2.0 layout: fixed pins, allowed cells, spare cells, hold cells and idle power
=====================================================================================

Release 2.0 is a new layout of the 1.1 function, built here in seven layouts. The first took the merged 1.1 RTL, every pin fixed from the 1.0 pin table, the dont-use list at the floorplan stage and the spare cells. Each later layout changed one thing, judged from the flow's global route and final databases, ``make report-hold``, ``make check-cells`` and, from the second on, ``make power-check`` and sign-off subsets. All ran at eight threads from the committed scripts of their time.

Before the first layout, the merged RTL and fixed pins alone, with the 1.0 scripts otherwise, gave 4,896 hold-fix cells and 2,772 barred cells, so neither comes from the RTL change.

Causes and fixes
----------------

- Barred cells. The stock floorplan stage repairs timing before any stage sets the dont-use list, and left 3,057 INVxp33 of the SRAM flavour among 3,069 barred cells in 1.1. ``flow/dont_use.tcl`` sets the list as that stage's first hook. From the first layout on, ``make check-cells`` passes.
- Hold cells. Hold repair after the tree ran against LVT flops that leakage recovery later moved to the SRAM flavour, whose clock-to-output at FF is longer (run 19). Flops with 100 ps of setup slack now take that flavour before the repair (second layout).
- Idle power. The breakdown of 1.1 gave the hold buffers 0.227 mW of 2.011 mW at idle, and 0.18 mW of that lay on the chains of two to five buffers in front of the west data port registers, whose pins change in idle frames too. The tree stage now puts delay cells there, sized in rounds to the hold slack that each register lacks (second and third layouts). The fifth layout does the same for the active slot registers, the largest group of hold cells, which load from the shadow and preload registers through a multiplexer alone.
- Spare flops. On leaf gates below the ingest and projection unit gates, which open with the load, the spare flops drew 0.069 mW at full load in the third layout. From the fourth layout on, they prefer gates that stay closed at every load. The sixth layout let a spare flop take a busy gate only 60 um nearer, in place of 25, to cut full load further: 109 of 123 flops on quiet gates, at most 60.9 um from their leaf, but 2,613 hold-fix cells (907 and 965 from the two repairs, 741 delay cells). We stopped it in its final stage and kept 25 um.
- North outputs. The trial top of the fifth layout missed setup on eight north outputs by up to 10.5 ps. The pileup port registers lay 18 to 83 um south of their pins (1.1: within 17 um), because the first placement runs before the pins are read, and the scan chain stitched after it held them by the scheduler's logic. The seventh layout puts them in a region 8 um deep along the north edge over the north pins (``flow/pins.tcl``).

.. code-block:: text

   floorplan, first layout:  barred cells 0 in 2_floorplan.odb (1.0: 5,110)
   tree stage, third layout: Delay cells, round 1: 162 / round 2: 81 / round 3: 0
   tree stage, fifth layout: Delay cells: 687 on 922 west data and active slot registers
                             Flop flavour: 9255 flops to the SRAM flavour
                             Spare flops: 123 on 49 leaf clocks of 105 that stay closed at idle, 92 on quiet gates,
                             at most 34.4 um from a register of their leaf

Results
-------

Hold-fix cells by what they protect (``make report-hold``; delay cells count with the hold buffers):

=====================  ======  ======  ======  ======  ======  ======  =======
class                  1.1     first   second  third   fourth  fifth   seventh
=====================  ======  ======  ======  ======  ======  ======  =======
SRAM input pins        361     441     372     317     325     291     340
scan links alone       1,291   696     199     216     228     234     223
functional D pins      3,185   3,239   1,758   1,741   1,826   1,763   1,750
D and SI both          171     229     52      40      52      0       0
other                  96      323     151     124     184     189     162
all                    5,104   4,928   2,532   2,438   2,615   2,477   2,475
of which delay cells   0       0       162     243     249     687     590
=====================  ======  ======  ======  ======  ======  ======  =======

The SRAM input pins keep 340 cells in the seventh layout (1.1: 361). The SRAM's typical-only model asks about 50 ps of hold at each input at every corner, and we left those pins to the repair. The scan links alone fell from 1,291 to 223 with the flop flavour, and the functional D pins from 3,185 to 1,750, of which 590 are delay cells.

The count moves by up to 180 cells between layouts that differ only in the spare flops' clocks, because the repair at global route adds 870 to 930 cells, about four for each end that it finds short by under a picosecond. That repair can't be reached from a hook.

Power at SS from ``make power-check``, standard cells, mW and share of full load:

=========================  ==================  ==================  ==================  ==================
load                       1.1                 second              third               fifth
=========================  ==================  ==================  ==================  ==================
full                       13.620              13.800              13.744              13.628
quarter                    5.724 (42.0%)       5.684 (41.2%)       5.654 (41.1%)       5.642 (41.4%)
idle                       2.011 (14.8%)       1.895 (13.7%)       1.861 (13.5%)       1.894 (13.9%)
hold cells at full / idle  0.478 / 0.227       0.353 / 0.096       0.307, not split    0.334 / 0.123
spare cells at full        none                0.083               0.069               0.021
=========================  ==================  ==================  ==================  ==================

The second layout's hold row leaves out its west delay cells, which the breakdown then counted as port buffers, and the third layout's was not split. Full load lies above 1.1's by 0.18, 0.12 and 0.008 mW. Against 1.1 the fifth layout draws 0.14 mW less in hold cells and 0.12 mW more in logic. The inverters after the flops' QN outputs, which are INVx1 now where the floorplan repair had made 2,045 of them INVxp33, draw 0.597 mW against 0.605, so the logic's rise lies elsewhere, and we have not traced it.

Sign-off subsets on the third and fifth layouts (``signoff run --only``, all items passing):

.. code-block:: text

   third: setup_slack_func_SS 0.012574 ns, hold_slack_func_FF 0.011935 ns, port skew 21.5 ps
          drop/VDD 1.3283 % (at most 2), drop/VSS 1.3924 % (at most 2), at u_sram_banks.g_bank[0].u_sram
   fifth: 21 checks passed, drc, lvs, equiv, rtl, gatesim, power and ir among them
          setup_slack_ns=0.011169 hold_slack_ns=0.011851 cell_area_um2=8224.7 wire_length_um=2.9344e+05

In the fifth layout, every own target check passes: SLVT 2.7% of 52,053 cells, 98.3% of flops behind gates, insertion 285.9 ps at SS and 175.4 ps at FF, the outline, scan shift through nine chains with 315 lockup latches, the four-state reset run and the cell check. The port registers' mean clock arrival is 244.1 ps at SS and 148.1 ps at FF (1.1: 238.2 and 146.7). Spare cells: 123 groups, 1,107 cells, 113.0 um2, 1.37% of the standard-cell area.

The seventh layout
------------------

Its views pass the view timing, LEF and pin checks, and both trial tops. The north outputs keep little at the trial top's edge, where 1.0 kept 19.8 ps:

.. code-block:: text

   TRIAL TOP PASS: routed 10371 um, 0 router violations, 846 port arcs at SS, every slack at least 0.0 ps
   own reference:  SS north outputs setup clk 37 arcs, worst slack 3.71 ps (pu_neutral_data[29])
   1.0 reference:  SS north outputs setup clk 37 arcs, worst slack 0.70 ps (pu_neutral_data[29])
   flat, block pins: pu_neutral_data[29] output setup clk 19.579 ps (1.0: 30.0)

Reference arrivals, ps after the clock pin's edge (``make view-timing-check``):

===========  =============  =============
clock        SS late/early  FF late/early
===========  =============  =============
clk, 1.0     242.8 / 201.4  150.3 / 127.8
clk, 2.0     244.6 / 204.4  152.7 / 127.8
hclk, 1.0    94.6 / 79.6    59.8 / 50.8
hclk, 2.0    78.6 / 65.4    48.5 / 41.1
===========  =============  =============

The core clock's arrivals lie within 3.0 ps of 1.0's. The bus clock's lie 9.7 to 16.0 ps earlier, against budgets of 2 ns, and the trial top with 1.0's arrivals for both clocks closes. Spare cells: 120 groups, 1,080 cells, 110.2 um2, 1.34% of the standard-cell area; 120 spare flops on 48 leaf clocks, 88 on quiet gates, at most 35.4 um from a register of their leaf. Setup and hold from the flow's final report: +10.00 and +14.19 ps.

Not checked here
----------------

The seventh layout's power and a whole sign-off run were left to the release run.
