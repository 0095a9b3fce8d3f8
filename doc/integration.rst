punata-met integration notes
============================

punata-met is delivered as a hardened flat block on ASAP7 for the correlator chip's top level. This note gives what the top needs to place, connect, clock, time, power and test it. What is seen at the ports and registers is in the interface note, and the figures below come from the release runs recorded in ``runs/16-release.rst`` unless they name another run. The views in ``handoff/`` are those of release 3.0, the signed-off release, whose figures name run 31. The views and notes of 2.1 are those of commit c4485a3.

Views
-----

``make handoff`` writes the views from the final layout into ``build/handoff/``. ``make handoff-commit`` copies the text views into ``handoff/``, where they are committed, and sign-off holds each committed view equal to the one just built (Liberty figures within 1%). ``make signoff`` builds the views before sign-off runs.

One layout serves two speed grades of the core clock, the specification's 1.0625 GHz (941 ps) and 1.125 GHz (889 ps). The layout views below serve both. The SDC of each mode and the power reports depend on the clock, so there is a set for each grade. The specification's set keeps the names of earlier releases (``punata_met_func.sdc``), and the 1.125 GHz set carries the name of that grade's sign-off configuration (``punata_met_1125_func.sdc``, ``punata_met_1125_power_idle.rpt``). The Liberty views are written once, from the 1.125 GHz constraints, because their arcs count from the clock pin and do not depend on the period.

.. list-table::
   :header-rows: 1

   * - view
     - contents
     - committed
   * - GDS
     - the merged layout, with the SRAMs as references to the kit's macro
     - no
   * - LEF
     - the abstract, with signal pins on their layers, power pins on M9, and obstructions over the whole die on M1 to M9
     - yes
   * - Liberty
     - timing views at the SS, TT and FF corners, each written in a session of its own from constraints without a driving cell on the ports, with the inputs of a gate that share one net timed one by one, as the sign-off timer times them
     - yes
   * - netlist
     - the final Verilog netlist, with the scan ports
     - no
   * - SPEF
     - parasitics extracted from the final layout for each corner
     - no
   * - SDC
     - the constraints of the functional and shift modes
     - yes
   * - scan description
     - every chain with its clock, scan ports, length and elements in shift order, and the shift and capture protocol
     - yes
   * - power reports
     - the sustained, quarter-occupancy and idle runs at SS with their power groups and the 30 instances that draw most, and the ratio table
     - yes
   * - spare list
     - every spare cell with its master, place, orientation, tie cell and state, and the nets of a used one
     - yes
   * - manifest
     - the commit and any uncommitted changes, and the SHA-256 of every view and of the layout files they came from
     - yes, but not compared by sign-off

The power reports come from ``make power-check`` at each grade (``SPEED_GRADE=1125`` or ``1062``), which runs for about 20 minutes and is never started by the hand-off. The hand-off stops when those results are missing or were made from another netlist or other parasitics than the final ones. The power groups and the thirty instances that draw most come from the check's own reports and instance tables, and the breakdown by unit and clock-tree level (``punata_met_power_breakdown.txt``) from the same tables.

The manifest names the commit that the views were built from. That is never the commit that holds them, so sign-off does not compare it.

Release 1.1 is an ECO on the 1.0 layout (run 17), and its views come from the ECO's database. At commit 4132c8e, ``make handoff VARIANT=eco1`` writes them into ``build/eco1/handoff/``. The main line now keeps them in ``handoff/`` until release 2.0 replaces them. The ECO moved no cell, clock tree cell or pin and left M8 and M9 alone, so its LEF and scan description are those of 1.0. Its Liberty views and the constraints as the timer reads them differ from 1.0's where the new counter and read-data logic changes the timing. The clock tree is that of 1.0, and the port registers lie within 21.9 ps of their mean arrival, against 22.0 ps in 1.0. The block's outline, pins, clocks, budgets, resets, scan and supply below hold for both releases.

Release 2.1 is a metal-only ECO on the 2.0 layout (run 22). Its views are committed under ``handoff/eco2/`` at commit c4485a3, which also holds the ECO stage and rebuilds them (``make eco``, then ``make handoff VARIANT=eco2``). No cell, pin, clock tree cell or fill cell moved, and M6 to M9 with their vias are those of 2.0, so the LEF is 2.0's (``handoff/punata_met.lef``) and sign-off holds the ECO's rebuilt LEF equal to it. The scan description is 2.0's as well. The Liberty views, the constraints as the timer reads them, the netlist, the SPEF, the GDS, the power reports and the spare list are new. A top built on 2.0's views takes 2.1's without change: the core clock's reference arrivals are those of 2.0 to the picosecond, and the bus clock's moved by 0.5 ps at SS and 0.3 ps at FF.

Release 3.0 is a new layout on all layers of the 2.1 function, on the same outline, pins and floorplan (run 31). Every view is new, the LEF among them, whose pins are those of 1.0 (``make check-pins``). One set of layout views serves both grades, and the SDC and power reports come in a set for each. ``make signoff`` writes them from a clean checkout and judges them at both grades.

Release 3.1 is a new layout of the same kind, with one repair on the bus side: a core reset of any length now shows in STATUS[1] and ends with ERROR every counter access that it meets (run 32). Its views replace 3.0's, the LEF's pins and outline are unchanged, and it is signed off at both grades in run 33. Commit 01ad32c still rebuilds 3.0's views.

``make view-checks`` reads the views back against the layout they came from: the Liberty against flat timing of the final netlist and its SPEF, the LEF against the final DEF and GDS, and a trial top that places the block from its LEF, routes its pins to the top's edges and times them with the SS view. All three passed on the layout of commit 044d04e, as recorded in run 12, and on the final layout (run 16). On the 3.1 layout all three pass at both grades, and the trial top with 1.0's reference arrivals too (run 33).

Outline and pins
----------------

- Die 172.141 by 107.588 um, core 168.642 by 105.300 um, fixed at RTL freeze. The outline is a rectangle and has no keep-out of its own.
- West edge: ``in_*`` on M6, over the SRAM groups. North edge: ``pu_*`` over the neutral scheduler. East edge: ``met_*``. South edge: the AHB-Lite port, ``rst_n``, the scan ports, ``clk`` at the middle and ``hclk``.
- Signals use M1 to M7. M8 and M9 carry only the power grid, and the block's VDD and VSS pins are straps on M9.
- Every signal pin keeps the layer, centre and shape that release 1.0 gave it, so a top wired to the 1.0 LEF fits every later layout. The pins are listed in ``flow/punata_met_pins.tsv``, which was taken from the 1.0 LEF, and placement fixes each pin from that table before global placement. ``make check-pins`` compares the pins of a LEF with the table.

.. image:: layout.png
   :width: 800

The picture is the final routed layout (run 15), drawn by ``make images`` from the final DEF. It shows the signal wires on M2 to M7, the eight SRAMs framed at the west end and the signal pins on the edges, and leaves out the power grid.

Clocks
------

- ``clk`` runs at 941 ps in the specification's grade or 889 ps in the 1.125 GHz grade, and ``hclk`` at 4 ns, asynchronous to each other. In the shift mode both run at 10 ns.
- The clock tree is inside the block, with two gating levels in most units (unit gates ahead of the leaf gates) and a gate on each SRAM clock. In the 3.1 layout the insertion delay from the ``clk`` pin to the last register is 285.1 ps at SS and 172.2 ps at FF, and the port registers see ``clk`` at 245.2 ps on average at SS (229.6 to 252.6 ps) and 150.0 ps at FF (138.5 to 154.3 ps, ``make check-insertion``, run 33). The tree does not depend on the grade.
- Port budgets count from that mean arrival. The top must therefore launch and capture against the block's mean port-register arrival, and not against the clock pin. The Liberty views count from the clock pin, so a top that times the block from them adds the reference arrivals given under Timing from the views.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - ``in_*``
     - ``clk``
     - 424 ps
     -
   * - ``pu_*``
     - ``clk``
     - 612 ps
     - 612 ps
   * - ``met_*``
     - ``clk``
     -
     - 376 ps
   * - AHB-Lite
     - ``hclk``
     - 2.0 ns
     - 2.0 ns
   * - ``scan_in``, ``scan_out``
     - ``clk`` (chains 0 to 7), ``hclk`` (chain 8)
     - 2.0 ns
     - 2.0 ns
   * - ``rst_n`` in test mode
     - ``clk``
     - 2.0 ns
     -

Minimum delays are 0. Every port is timed with a BUFx2_ASAP7_75t_R driver and a 5 fF load. In functional use ``rst_n`` is asynchronous and bounded by set_max_delay, and ``scan_en`` and ``test_mode`` are static.

Timing from the views
~~~~~~~~~~~~~~~~~~~~~

The Liberty arcs count from the block's clock pin, with the clock tree inside them, while the budgets count from the mean port-register arrival. A top that times the block from its views therefore adds to every budget the arrival of the register nearest that mean: the late arrival where the top launches into the block and the early one where it captures from it, and the reverse for hold. The clock-to-output arcs also come without the block's derates, while the setup and hold arcs carry them, so the top applies the block's cell derates (0.95 early, 1.05 late) to the instance and no check derate. ``flow/trial_top/punata_met_top.sdc`` does both. The arrivals of the release 3.1 layout (run 33), of 3.0 (run 31) and of 2.0 and 2.1 (run 21) are below, with those of 1.0 (run 16), against which a top may have been built. Such a top takes 3.1 without change at either grade: ``make trial-top-1.0`` times the trial top with the 1.0 arrivals on the 3.1 views, and every port keeps its budget, the north outputs with 32.7 ps at 1.125 GHz and 84.7 ps at 1.0625 GHz. Every ``clk`` arrival of 3.1 lies within 4.1 ps of 1.0's. A top built now takes the 3.1 arrivals.

.. list-table:: Reference arrivals, ps after the edge at the clock pin, late / early
   :header-rows: 1

   * - clock
     - corner
     - 3.1 (run 33)
     - 3.0 (run 31)
     - 2.0 and 2.1 (run 21)
     - 1.0 (run 16)
   * - ``clk``
     - SS
     - 244.7 / 205.5
     - 241.0 / 203.1
     - 244.6 / 204.4
     - 242.8 / 201.4
   * - ``clk``
     - FF
     - 151.5 / 129.6
     - 149.8 / 128.4
     - 152.7 / 127.8
     - 150.3 / 127.8
   * - ``hclk``
     - SS
     - 79.0 / 65.7
     - 72.6 / 60.9
     - 78.6 / 65.4
     - 94.6 / 79.6
   * - ``hclk``
     - FF
     - 49.3 / 41.7
     - 45.5 / 38.4
     - 48.5 / 41.1
     - 59.8 / 50.8

With these, the SS and FF views of the final layout gave the flat slack of every input within 0.1 ps, and of every output up to 3.2 ps lower, 19.1 ps on the core scan outputs, since flat timing credits the clock path that a port register shares with the reference register (run 16). The top needs no margin on the port arcs beyond 0.5 ps, which ``make view-timing-check`` holds the views to. Two kinds of path need the block's own figures instead. ``rst_n``, and ``scan_en`` and ``test_mode`` into ``clk`` registers from ``hclk``, are bounded by set_max_delay, which no Liberty arc carries, and on the layout of run 12 the views read 83 to 155 ps more slack than the block had. A top must not take the slack of these ports from the views. The north outputs leave little to the top's wires in 2.0: ``pu_neutral_data`` has 19.6 ps at the block's pins at SS in flat timing (1.0: 30.0 ps), and 3.7 ps at the trial top's edge, 0.70 ps with 1.0's arrivals (1.0: 19.8 ps, run 16). Release 2.1 joins 16 north output pins to their port buffers past the hold buffers that 2.0's repair had put there, and gives the north outputs 38.9 ps at the pins, 24.4 ps at the trial top's edge and 21.4 ps with 1.0's arrivals (runs 22 and 23). In 3.0 the output paths stay out of leakage recovery and the flop flavour step, and the north outputs have 72.8 ps at the pins at 1.125 GHz (124.8 ps at 1.0625 GHz), 59.8 ps at the trial top's edge and 58.2 ps with 1.0's arrivals (111.8 and 110.2 ps, run 31).

On the 3.1 layout the views of both grades pass the check: every input arc lies within 0.2 ps of flat timing at SS and FF, and the outputs are pessimistic by no more than the reference register's spread, up to 15.3 ps on the core scan outputs' hold at SS (run 33). The views are written, and the check's flat timing is run, with the inputs of a gate that share one net timed one by one, as the sign-off timer times them. Written with laypnr's default, which times such inputs as switching together, run 28's FF view gave ``hrdata[0]`` a fall arc 4.6 ps slower than flat timing and failed the check (run 29).

Resets and start-up
-------------------

- ``rst_n`` must be low for at least two ``clk`` cycles with ``clk`` running. ``hresetn`` is synchronous to ``hclk``.
- Each reset may be applied alone. After ``rst_n`` the bus side sends its configuration set again, and the block accepts frames from 128 ``clk`` cycles after ``rst_n`` rises at the latest. An earlier ``in_start`` is ignored and counted in OVERRUN.
- Software sees a core reset of any length in STATUS[1], and a counter access that meets it ends with ERROR, at the ``hclk`` edges that the interface note gives (Meeting requests).
- The registers need no programming before the first frame. The reset set enables both lanes with windows of 32 codes.

Counters in release 1.1
-----------------------

Release 1.1 reads 0x504D_0002 in ID, against 0x504D_0001 in release 1.0, so software can tell the two apart. A write to a counter still clears it, but an event that reaches the counter in the cycle of the clear is now counted, where 1.0 lost it. No register moved and no other behaviour changed.

There is still no read-and-clear. A read returns the count some core cycles after its address phase, and a following clear acts a few cycles after its own, so events that arrive between the two are lost in both releases. Software that must see every event takes the difference of two reads instead, which holds until the counter saturates at 0xFFFF, and clears the counter only where a lost event does not matter. The exact cycles are given in the interface note (Counters).

Narrow reads in release 2.1
---------------------------

Release 2.1 reads 0x504D_0003 in ID, so software can tell it from 2.0 (0x504D_0002). A byte read at any address of a register's word, or a halfword read at an even address, returns the whole word on ``hrdata`` as a word read does, and a narrow read of a counter is a counter read with its wait states and ERROR cases. Writes stay word-only: a byte or halfword write, a transfer larger than a word and a misaligned transfer get the two-cycle ERROR as in 2.0. Each read of a counter is a snapshot of its own, so software reads a counter whole with one access of 16 bits or more. Two byte reads of one counter can tear it across an increment or a clear (interface note, Registers).

Scan
----

Full scan with nine chains, stitched by placement in the order of the clock tree:

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - length
   * - 0 to 7
     - ``clk``
     - 1,382 or 1,383 flops
   * - 8
     - ``hclk``
     - 156 flops

``scan_en`` selects shift, and ``test_mode`` takes the core reset straight from ``rst_n`` for capture. The scan flops of ASAP7 have only an inverted output, so every stage of a chain inverts the shifted data. Where a chain passes from one clock branch to another, a lockup latch (``scan_lockup_*``, open while the clock is low) holds the bit for half a cycle. The latches add no shift cycle and do not invert, so the lengths above are the shift counts. ``make scan-check`` shifts patterns through every chain of the final netlist and checks each flop and latch. The scan description among the views gives the protocol and the order of every chain.

In test mode the tester drives ``rst_n`` like a scan input, within the budget above, and every flop, clock-gate enable and SRAM pin that it reaches is timed for setup and hold. The tester must also keep ``rst_n`` at one value for a whole ``clk`` cycle on each side of every capture edge, so it changes ``rst_n`` only between two shift edges. We rely on this rule at one flop. ``rst_n`` reaches the first stage of the reset synchronizer through its input buffer alone, since in functional use that path needs no hold, and it misses hold there by 30.4 ps at SS against a tester edge at the mean arrival (run 13). The shift constraints leave that one hold check out. ``make scan-check`` applies one reset capture under the rule before the patterns, asserts the rule at every capture edge, and checks that the valid outputs are low after it.

Spare cells
-----------

The layout holds spare cells so that a later ECO can be made in the metal layers alone. In the 3.0 and 3.1 layouts there are 144 groups of nine cells, 1,296 cells of 132.3 um2, 1.60% of the standard-cell area (run 27; 2.0 and 2.1: 120 groups, 1.3%). Each group stands in one row and contains:

- INVx1, INVx2 and BUFx2,
- NAND2x1, NOR2x1, AOI21x1 and OAI21x1,
- a DFFHQNx1 flop, which has no scan input,
- a TIELOx1 that holds every input of the gates and the flop's D low.

All are RVT, because a group leaks about 6.6 nW at SS in RVT against 45 nW in LVT, and the idle power has little margin. The outputs are open. The groups lie on a grid of 10.5 by 10.5 um over the rows (12.0 by 11.7 um in 2.0), one in each bin and four in a bin where the control logic and the AHB port buffers make a twentieth of the cells or more. That puts the densest groups around the AHB slave and the crossings in the south half and around the event counters at the north edge. No group lies over an SRAM or its halo.

The spare cells are fixed where detailed placement put them, and the gates and tie cells are also dont_touch, so that no later stage moves, sizes or removes them. Leakage recovery leaves them in RVT. Each flop is clocked from the leaf clock of a gate that stays closed at idle, the leaf with the nearest register, four flops to a leaf at most. Gates that stay closed at every load come first: the bus registers and the configuration and counter crossings, which open only for a bus access, the counters of framing errors, overruns and weights, and the link arrays' preload gates. A leaf below the ingest, charged projection or neutral projection unit gates, which open in one cycle of each event at idle but with the load at full load, is taken only where it lies 25 um nearer. In run 20, 88 of the 120 flops sit on the first kind, and every flop lies within 35.4 um of a register of its leaf. The flops are on no scan chain. ``make scan-check`` lists them as the only flops on no chain, and the scan description counts them apart.

The spare list (``punata_met_spares.txt``) has one row for each spare cell, written from the final database. Its first line counts the groups, the cells and the used cells:

.. list-table::
   :header-rows: 1

   * - column
     - contents
   * - instance
     - ``spare_<group>_<cell>``, for example ``spare_17_nand2``
   * - master
     - the ASAP7 cell
   * - x_um, y_um
     - the origin of the cell in um, as in the DEF
   * - orient
     - the orientation, as in the DEF
   * - tie
     - the tie cell of the group, which drives the cell's inputs, or ``-`` for the tie cell itself
   * - state
     - ``used`` when an input other than the flop's clock has left the group's tie net or the output drives a load, else ``free``; a tie cell is ``used`` when its net holds an input of a used cell or of a cell of another group
   * - nets
     - for a used cell, each signal pin with its net (``A=hwrite B=spare_5_low Y=-``), ``-`` for an open pin; ``-`` for a free cell

Every spare cell of the 3.1 layout is free, as in 3.0 and 2.0. Release 2.1 used eight spare gates, five of group 8 and three of group 10 beside the AHB slave at the south edge (an INVx1, two NAND2x1, two NOR2x1, two AOI21x1 and an OAI21x1), and 1,072 spare cells stayed free, the 120 flops among them. The spare list of 2.1 gave the used gates with their nets. The same ECO left 17 cells driving nothing: the 16 hold buffers that it bypassed on north outputs, whose inputs hang on the port nets, and the inverter that fed ``hrdata[0]`` before the ID changed. A metal-only ECO removes no cell. An ECO takes the cell of the right function nearest the logic that it changes, takes the pins that it uses off the tie net, and connects them and the output in metal. The flop's clock pin must move to the clock of the logic that the flop joins, and the pins left on the tie net stay there. The spares of a used group keep their tie cell. For the top the spares are part of the block like any other cell. They have no port, sit under the LEF's obstructions and add nothing to the timing views. Their leakage is about 0.9 uW at SS by the Liberty tables, and the power breakdown gives them a row of their own: 0.021, 0.006 and 0.001 mW at full load, quarter and idle in run 20.

Power
-----

- VDD and VSS enter on the M9 straps. In the 3.1 layout the block's own static drop, with every M9 pin taken as an ideal source and 1.5 mW in each SRAM, is 0.70% on VDD and 0.93% on VSS at 1.125 GHz and 0.68% and 0.90% at 1.0625 GHz, worst at SRAM bank 0 (run 33, as 3.0 in run 31; 2.0 and 2.1 at 1.0625 GHz: 1.33% and 1.39%). M5 runs over each SRAM at a quarter of the core's pitch, and extra M7 pairs lie over the SRAM groups (run 26). The top's drop to the pins adds to the block's, so the chip budget must leave the top what remains of its per-rail limit after the block's share.
- Power on the sustained workload at TT, as sign-off takes it with the SRAMs included, is 47.47 mW at 1.125 GHz and 45.62 mW at 1.0625 GHz, a supply current of 67.8 mA and 65.2 mA at 0.7 V (run 33; 3.0: 47.50 and 45.65 mW, run 31).
- Standard-cell power at SS (``make power-check``, run 33) is 14.454 mW at full load at 1.125 GHz, 5.961 mW at quarter occupancy (41.2%) and 1.999 mW at idle (13.8%), and at 1.0625 GHz 13.675 mW, 5.651 mW (41.3%) and 1.910 mW (14.0%), against 45% and 15% (44.0% and 14.5% aimed at at 1.125 GHz). Standard-cell leakage at idle is 0.338 mW. The committed power reports of each grade give the groups, the largest instances and a breakdown by unit and clock-tree level. The ratios were not measured at TT or FF, and glitch power is not in them, since the traces carry zero-delay activity.

Caveats
-------

- The SRAM model is typical-only. Every path and power figure that touches an SRAM is an estimate, and the constraints derate the macro by 10%.
- The mode SDCs name an internal register pin as the ``-reference_pin`` of the port budgets. They serve flat timing with the netlist and SPEF. The Liberty views count from the clock pin instead, and a top that reads them adds the reference arrivals given under port budgets.
- The Liberty views are written with an ideal driver on the inputs, so some inputs carry a small hold requirement that the sign-off driver (BUFx2_ASAP7_75t_R) covers inside the block. In the SS view of the layout of run 12, ``in_clu1_data[32]`` asked for 11.5 ps.
- In shift mode the kit's clock-gate view stops the clock when its test enable is held at 1 by case analysis. A top that times the shift mode with the kit's libraries must drop that condition, as the sign-off timing does.
- Releases up to 3.1 were signed off flat. The views were compared with flat timing of the block alone, and flat timing of a whole chip, with the block's netlist inside, was not run.
- The LEF obstructs M8 and M9 over the whole die, the power pins included, and no top has joined the block's supply yet.
- Stuck-at fault coverage is not measured: no ATPG tool is installed here, and the scan shift simulation checks the chains only. Capture patterns must load the unit gates' busy flops, since a unit gate passes the capture edge only when its busy flop holds 1.
- The power ratios were measured at SS only, not at TT or FF, and without glitch power, since the traces carry zero-delay activity.

What the top provides
---------------------

- ``clk`` at the period of the chip's grade, 941 ps or 889 ps, and ``hclk`` at 4 ns at the pins in the middle of the south edge, with the port budgets above counted from the block's mean port-register arrival.
- ``rst_n`` asynchronous in functional use; in test mode a tester input within the scan budget, steady for a whole ``clk`` cycle on each side of every capture edge.
- ``scan_en`` and ``test_mode`` held at 0 in functional use.
- VDD and VSS on the M9 straps, with the drop to them inside what the chip's per-rail budget leaves after the block's share, and signals to the pins on M1 to M7 only.
- Drivers no weaker than BUFx2_ASAP7_75t_R and loads of about 5 fF at each port, as the block was timed.

