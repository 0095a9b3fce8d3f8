Scan chains in clock-tree order
===============================

The routed layout of commit 044d04e (run 10's layout, 57,242 cells) held 10,349 hold buffers, most of them on the scan chains. The chains were stitched by location, as eight west-to-east stripes of ``clk`` flops, so neighbours in a chain often hung on different clock gates, group buffers and taps.

Cause
-----

``make report-scan`` (``scripts/report_scan_links.tcl``) times the hold check of every scan link at FF and sorts the links by where their two flops hang on the tree: on one leaf net, on one gate's branch, under one group buffer, on one tap or on two taps. The skew is the capture clock's late arrival less the launch clock's early one, after pessimism removal, so it includes the 5% derates on the part of the two paths that is not shared. The bare slack leaves out what the buffers on the link add. A hold buffer counts for a link when it lies between the flop's QN and the next stage's input, and for the scan inputs alone when everything it reaches is a scan input or a lockup latch. On the final database of commit 044d04e, with its extracted parasitics:

.. code-block:: text

   class               links buffered  buffers   skew, ps   bare, ps
   same leaf            3380      335      359        0.4       27.6
   one branch            428       93      119        3.5       28.0
   one group buffer     1858     1067     1168        8.6       16.9
   one tile             1545     1133     1341       11.4       13.5
   two tiles            3995     3423     4974       16.6        7.8
   Hold buffers: 10349, 5705 of them in front of scan inputs alone

We also ran the report on the database after the tree stage, as the hold repair there saw it (placement estimates, flops still LVT). It gave 9,046 hold buffers. A link on one leaf had 37.5 ps from clock to QN, less 6.2 ps of SI hold time and 8 ps of uncertainty, which left 23.0 ps of bare slack on average. Only 295 of the 3,380 such links fell below the 15 ps margin. Between taps the mean skew of 16.8 ps (26.6 ps at the ninth decile) took the bare slack down to 3.5 ps, and 3,318 of 3,995 links fell below the margin.

The margin is therefore not the main cause. Of the 7,961 hold buffers on the chain links (the specification gave 7,712 from another count), 7,483 (94%) sat on links between different gates or taps, and 478 on links within one gate's branch.

Fix
---

``flow/scan_stitch.tcl`` now orders each chain by clock branch.

- Each flop is given the branch that the tree will put it on: its gate, the gate's clone in its tile (the tree's rule of 100 um spread and eight registers a tile), or the ungated buffer of its tile. The tiles are the tree's 4 by 4 grid east of the SRAM groups.
- The ``clk`` branches are taken from west to east by their centre and cut into eight chains of 1,382 or 1,383 flops, so a branch is split only at a chain boundary. Each chain goes up its western branches and down its eastern ones, and takes a branch's flops in halves across the longer side down to groups of eight. On the way down each branch is taken in reverse, so that the chain leaves it at its south or west end.
- Where two neighbours lie on different branches, a DLLx1 is placed beside the launching flop and clocked from the flop's clock net. It closes on the rising edge, so the next flop takes the bit half a cycle after the latch opened, and the latch adds no shift cycle. The report lists it as ``CHAIN NAME lockup``.
- The chains are stitched after the first placement, which the pins and the global placement follow, and again before placement repair (``PRE_RESIZE_TCL``), on the global placement that the tree will see. The second stitching takes the first chains apart, with any buffers that the placement put on them, and keeps each chain's ends on the buffers of its ports.

``scripts/scan_chains.py`` reads the latches and leaves them out of the chain lengths. ``tests/scan_shift_tb.sv`` checks each latch after every checked shift edge. On the shifting clock the latch must still hold what the next flop took, and on the stopped clock it must pass the flop before it. A DHLx1 put in place of one latch passed every flop but failed that check (2 mismatches), and ``make scan-check-broken`` still fails (50,440 mismatches). ``scripts/check_floorplan.tcl`` follows the chains through the latches and fails on a latch that opens while its clock is high, or on another clock. It was seen to fail on both. Sign-off lists the latches as allowed latches (``scan_lockup_*``).

Two earlier layouts of this change took the flops of a branch in rows, and then halved them without the reversal on the way down. They gave 4,921 and 5,067 hold buffers, and the second ended chain 7 at 70 um from its pin. The reversal brought every chain end to within 36 um of its pin. In the layout of commit 044d04e the ends of chain 8 lay 91 and 97 um from their pins.

Results
-------

The layout was built with ``make final THREADS=4`` and measured with ``make report-scan``, the scan checks, the own targets, ``make power-check`` and ``signoff run signoff/punata_met.toml --only slack,clocks,electrical``:

.. code-block:: text

   class               links buffered  buffers   skew, ps   bare, ps
   same leaf            9697      287      290        0.3       27.7
   one branch           1495      429      479        3.0       26.2
   one group buffer      126        0        0       14.2      555.2
   one tile               85        0        0       15.2      481.7
   two tiles             143        6        6       18.0      435.8
   Hold buffers: 4468, 617 of them in front of scan inputs alone

   Scan chain 0: 1382 flops, 46 lockup latches
   Scan chain 1: 1382 flops, 53 lockup latches
   Scan chain 2: 1383 flops, 27 lockup latches
   Scan chain 3: 1382 flops, 43 lockup latches
   Scan chain 4: 1382 flops, 40 lockup latches
   Scan chain 5: 1383 flops, 55 lockup latches
   Scan chain 6: 1382 flops, 54 lockup latches
   Scan chain 7: 1383 flops, 16 lockup latches
   Scan chain 8: 156 flops, 6 lockup latches
   SCAN CHECK PASS: 9 chains shifted and every flop and 340 lockup latches checked

   PASS  electrical   13 of 13 items passed, 247 s
   PASS  slack        36 of 36 items passed, 248 s
   PASS  clocks       16 of 16 items passed, 958 s
   figures: period_ns=0.941 setup_slack_ns=0.013059 hold_slack_ns=0.013465

The 340 links from a latch to the next flop have a bare slack of 452 ps or more. The 340 links from a flop to its latch are on one leaf or one branch but for 4, and 22 hold buffers sit on them. Of the flop-to-flop links, 10 still cross taps, where the second stitching's branches missed the tree's.

.. list-table::
   :header-rows: 1

   * - figure
     - commit 044d04e
     - this change
   * - placed cells
     - 57,242
     - 51,696
   * - hold buffers
     - 10,349
     - 4,468
   * - hold buffers on scan links
     - 7,961
     - 775
   * - hold buffers that feed scan inputs or latches alone
     - 5,705
     - 617
   * - lockup latches
     - 0
     - 340
   * - standard-cell area, um2
     - 8,595.8
     - 8,175.2
   * - leakage at SS after recovery, standard cells, mW
     - 0.3057
     - 0.3049
   * - setup slack, functional, SS, ps
     - +14.6
     - +13.1
   * - setup slack, shift, SS, ns
     - +7.29
     - +4.73
   * - hold slack, both modes, FF, ps
     - +12.9
     - +13.5
   * - standard-cell power at SS, full load, mW
     - 14.722
     - 14.169
   * - quarter occupancy, % of full load (limit 45)
     - 44.98
     - 44.3
   * - idle, % of full load (limit 15)
     - 20.9
     - 20.2
   * - gate clones
     - 63
     - 20
   * - delay buffers below the gates
     - 489
     - 404
   * - insertion delay at SS, ps
     - 284.5
     - 274.1
   * - clock slew at TT, ps (limit 60)
     - 39.0
     - 40.6
   * - port registers from their mean, SS, ps (limit 47.05)
     - 14.9
     - 15.5

The slack, clock and power figures of commit 044d04e are those of run 10's sign-off and power check on the same layout. The power figures of this change come from ``make power-check``, which still fails on idle power (20.2% against 15%), the open item of run 10. The cell counts, area and leakage come from the flow's final report (leakage recovery), the hold buffers from ``make report-scan``. The flow's own timer ended at +10.00 and +10.04 ps of setup at SS, where leakage recovery stops, and at +7.97 and +7.66 ps of hold at FF. Shift setup is now set by the latches' half cycle (from ``scan_lockup_4_25``), which still leaves 4.7 ns. The worst hold path at FF is now a scan link in the MET close (``met_x[17]`` to ``met_x[18]``), at +13.5 ps. The worst clock slew is at a latch's clock pin. Gate clones fell from 63 to 20, which we take to be the chains pulling each gate's flops together in the global placement. Leakage after recovery stayed about the same. Most of the hold buffers that went were RVT BUFx2 (7,793 of the 10,349 in commit 044d04e), which leak little.

``make check-insertion``, ``check-vt`` (2.9% of 51,696 cells SLVT), ``check-gating`` (98.4%) and ``check-outline`` passed, and so did ``make ci-flow`` and ``make equivalence`` on the global placement, whose netlist holds the latches of the first stitching. The latches were first created without supply connections, which the placed check of ``make ci-flow`` caught (722 open supply pins). The stitching now applies the floorplan's global connections, and the layout above was built after that fix. ``signoff run --only structure`` passed with the 340 latches listed.

Not checked
-----------

- The whole sign-off run, so DRC, LVS, the equivalence and RTL checks of the final netlist, gate-level simulation and IR drop. Cell area moved by 4.9%, so ``runs/signoff.csv`` must be recorded again at the next whole run.
- The functional bench on the final netlist with the latches.
