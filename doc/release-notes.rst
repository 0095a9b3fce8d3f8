punata-met release notes
========================

Release 3.1
-----------

Release 3.1 is a new layout of 3.0's function with one repair on the bus side, on the same outline, pins, floorplan, grid and clock structure, signed off at both grades (run 33). A core reset of two ``clk`` cycles that began on the ``hclk`` edge raising a configuration request and a counter request together went unseen on the bus side: STATUS[1] never read 1, and the counter read waiting across the reset ended OKAY with the count from after it, where the interface requires ERROR. The core now sends its reset to the bus side as a level that stays high four ``clk`` cycles longer than the reset, so that every reset shows in STATUS[1] and ends every counter access that it meets with ERROR (run 32). The interface note (Meeting requests) gives the ``hclk`` edges at which STATUS[1] is 1 and a counter access gets ERROR, in place of an estimate. Everything else is 3.0's cycle for cycle, ID still reads 0x504D_0003, and the hand-off manifest names the layout revision 3.1.

.. list-table:: Release 3.1 against 3.0
   :header-rows: 1

   * - figure
     - 3.1 at 1.125 GHz
     - 3.1 at 1.0625 GHz
     - 3.0 at 1.125 GHz
   * - functional setup at SS, hold at FF
     - +14.65 ps, +12.0 ps
     - +66.65 ps, +12.0 ps
     - +15.50 ps, +11.24 ps
   * - full load, standard cells at SS
     - 14.454 mW (aim 15.0 mW)
     - 13.675 mW
     - 14.479 mW
   * - quarter occupancy, idle
     - 41.2%, 13.8% (aims 44.0%, 14.5%)
     - 41.3%, 14.0% (limits 45%, 15%)
     - 41.2%, 13.7%
   * - leakage at idle, SS
     - 0.338 mW (budget 0.425 mW)
     - 0.338 mW
     - 0.342 mW
   * - static drop, VDD and VSS
     - 0.70%, 0.93%
     - 0.68%, 0.90%
     - 0.70%, 0.93%
   * - hold-fix cells (delay cells)
     - 2,303 (542)
     - the same layout
     - 2,794 (787)
   * - ``clk`` reference arrivals at SS, late/early
     - 244.7/205.5 ps (1.0: 242.8/201.4 ps)
     - the same layout
     - 241.0/203.1 ps

Sign-off of 3.1 (run 33) built the layout from a clean checkout of commit 4aa89df in one call of ``make signoff`` and judged it at both grades. Both configurations passed with 30 checks at the first attempt, and every own check passed at both grades, the new reset window check among them. The release runs on the same build, with the checkout at 3e87a6b, which adds only the record, gave SIGNOFF PASS in both configurations with 31 checks, the record and every fault included, and 3.1 is the signed-off release.

A chip built on 3.0's views takes 3.1 as it took 3.0: the LEF is unchanged, and the top reads the new Liberty views, netlist, SPEF, GDS and constraints of its grade. The ``clk`` reference arrivals at SS move to 244.7/205.5 ps (late/early) and those of ``hclk`` to 79.0/65.7 ps, and a top balanced to 1.0's arrivals closes at both grades, with 32.7 ps on the north outputs at 1.125 GHz and 84.7 ps at 1.0625 GHz. Software sees the repair alone. The commit of 3.0's records, 01ad32c, still rebuilds 3.0, whose sign-off stands on run 31.

Known limitations of 3.1
~~~~~~~~~~~~~~~~~~~~~~~~

- The reset level is held for a fixed count of ``clk`` cycles, which covers an ``hclk`` period only while both clocks run. If ``hclk`` stops within one period after the edge that raises a configuration request and a counter request together, a short core reset in that period can still end the counter access OKAY with the count from after the reset once ``hclk`` runs again. The interface note states this case.
- The repair at global route put a hold buffer between ``pu_neutral_valid``'s output buffer and its pin, which the final timing does not need (41.8 ps of hold at FF with it, where the data outputs keep 32.3 ps and more without). It costs the north outputs about 25 ps: 32.7 ps at the trial top's edge with 1.0's reference arrivals at 1.125 GHz, where 3.0 kept 58.2 ps (run 33).
- If ``clk`` stops within five cycles after a core reset ends, STATUS[1] stays 1 and counter accesses get the two-cycle ERROR until ``clk`` runs again, though the core is out of reset (design review, R54). The interface note states this case.
- The reset window check simulates the RTL, where no synchronizer capture goes metastable, so the ninth edge of ERROR that the interface allows is derived and not seen.
- Those of 3.0 below.

Release 3.0
-----------

Release 3.0 is a new layout of the 2.1 function on all layers, on the same outline, pins and floorplan, closed at 1.125 GHz (889 ps) and signed off at both grades (run 31). The one layout is judged twice: at the specification's 1.0625 GHz in the configuration ``punata_met``, and in the 1.125 GHz speed grade in ``punata_met_1125``, whose locked limits differ only in the core clock's period. The function is 2.1's cycle for cycle, with the latency of 176 cycles, and ID reads 0x504D_0003 as in 2.1. The hand-off manifest names the layout revision 3.0. The RTL and testbench patches of 2.1 are merged into the sources, and the ECO stage of 2.1 left the main line with them. Against 2.1 it changes:

- Speed grade. The constraints set the core clock's period in one table, 889 ps at 1.125 GHz and 941 ps at 1.0625 GHz (``SPEED_GRADE``), and are otherwise the same at both grades. Every port budget is the same in picoseconds, so at 1.125 GHz each ``clk`` port path has 52 ps less inside the block, and the north ports keep 277 ps instead of 329.
- Closure. The flow's own repair closed 889 ps with faster flavours and sizes (run 27), after 2.1's layout timed at 889 ps had shown 153 endpoints short of +10 ps before leakage recovery, by at most 41 ps (run 25). No clock skew and no RTL change was needed.
- Clock tree. The branches below the clock gates are balanced to the 85th percentile of the branch arrivals instead of the ninth decile, so that the registers' mean arrival, from which the port budgets count, stays within 1.8 ps of 1.0's at SS and FF (run 30).
- Views. The Liberty views are written, and checked against flat timing, with the inputs of a gate that share one net timed one by one, as the sign-off timer times them. Written as switching together, the FF view's ``hrdata[0]`` arc came out 4.6 ps slower than flat timing, and the views carried an attribute of the writer's own (run 29).
- Output paths. The output registers keep their flavour in the flop flavour step, and leakage recovery leaves the cells from each output register to its pin alone, since their delay counts against the port budgets (2.0 lost the north outputs' margin that way, run 23). Recovery keeps 12 ps of setup margin instead of 10.
- Leakage. Each stage that swaps thresholds or adds cells logs the standard cells' leakage. The budget of 0.425 mW at idle at SS holds with 0.342 mW (2.1: 0.305 mW).
- Grid. M5 over each SRAM at a quarter of the core pitch, an M7 pair between each two of the core's over the SRAM groups, and an M5 pair at the west end of the rows beside them, below M8 (run 26).
- Spare cells. 144 groups on a grid of about 10.8 um, 1,296 cells, 1.59% of the standard-cell area (2.1: 1.3%).

.. list-table:: Release 3.0 at both grades, standard-cell power at SS from ``make power-check``
   :header-rows: 1

   * - figure
     - 1.125 GHz
     - 1.0625 GHz
     - 2.1 at 1.0625 GHz
   * - full load
     - 14.479 mW (aim 15.0 mW)
     - 13.698 mW
     - 13.589 mW
   * - quarter occupancy
     - 41.2% (aim 44.0%)
     - 41.3% (limit 45%)
     - 41.5%
   * - idle
     - 13.7% (aim 14.5%)
     - 13.9% (limit 15%)
     - 13.9%
   * - leakage at idle
     - 0.342 mW (budget 0.425 mW)
     - 0.342 mW
     - 0.305 mW

Sign-off of 3.0 (run 31) built the layout from a clean checkout in one call of ``make signoff`` and judged it at both grades. Functional setup at SS is +15.5 ps at 1.125 GHz and +67.5 ps at 1.0625 GHz, hold at FF +11.2 ps, and the static drop at 1.125 GHz 0.70% on VDD and 0.93% on VSS. Both configurations passed with 30 checks, ``punata_met_1125`` in a second sign-off run on the same build after a committed power table that named a trial build's path was replaced, and every own check passed at both grades. The release runs on the same build, with the checkout at 20a8498, which adds only the record, gave SIGNOFF PASS in both configurations with 31 checks, the record and every fault included, and 3.0 is the signed-off release. Run 28's layout had failed sign-off on the view timing check's fault (run 29 gives the cause), and its early ``clk`` reference arrival at SS was 5.04 ps after 1.0's.

What a chip on 2.1 does to take 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- At 1.0625 GHz nothing changes for the top: the LEF's outline and pins are those of 1.0, and the top reads the new Liberty views, netlist, SPEF and the constraints ``punata_met_func.sdc`` and ``punata_met_shift.sdc`` in place of 2.1's. The GDS is new on every layer.
- At 1.125 GHz the top sets its own core clock to 889 ps and reads ``punata_met_1125_func.sdc`` and ``punata_met_1125_shift.sdc``. The Liberty views serve both grades. The port budgets in picoseconds are those of 1.0625 GHz, so the top's side of every ``clk`` port keeps its time, and the block's side is 52 ps shorter.
- The reference arrivals of ``clk`` at SS move from 2.1's 244.6/204.4 ps (late/early) to 241.0/203.1 ps, and those of ``hclk`` from 78.6/65.4 ps to 72.6/60.9 ps. A top balanced to 1.0's arrivals closes at both grades (``make trial-top-1.0``), with 58.2 ps on the north outputs at 1.125 GHz and 110.2 ps at 1.0625 GHz.
- The supply current rises with the clock (Power in the integration notes), and the block's share of the drop stays below 1.335% on VDD and 1.395% on VSS.
- Register software is unchanged. ID reads 0x504D_0003 at either grade, and the layout revision is in the hand-off manifest.

Known limitations of 3.0
~~~~~~~~~~~~~~~~~~~~~~~~

- The hold-fix count moves between layouts that differ in little, because the repair at global route adds 900 to 1,000 cells and the tree stage sizes the delay cells of the active slot registers from their placed slack (2,240 to 2,794 cells across runs 27 and 30).
- The leakage logs read the Liberty's default states, which give 0.2795 mW after recovery where the power check gives 0.342 mW at idle, so the budget is judged by the power check.
- The layout flow times the inputs of a gate that share one net as switching together, which the sign-off timer does not do. On run 28's layout that read up to 9.0 ps less slack on 68 ports at SS, so the flow closes with some margin that sign-off does not need (run 29).
- The view timing check times both sides in laypnr. The same comparison in openroad, run once on run 28's layout, finds every input within 0.21 ps and the outputs pessimistic by up to 0.79 ps beyond the reference register's spread, where the check allows 0.5 ps (run 29).
- Those of 2.1 and 2.0 below, except the thin north outputs, the ECO's wire spacing and the 17 cells that drive nothing, which an all-layer layout leaves behind.

Release 2.1
-----------

Release 2.1 is commit e597cee, a metal-only ECO on the routed 2.0 layout. Its function differs from 2.0 in two things that software sees and is otherwise that of 2.0, cycle for cycle. A byte read at any address of a register's word, or a halfword read at an even address, is answered as a word read of that word: OKAY, the whole word on ``hrdata``, and for a counter the same request to the core with its wait states and ERROR cases. Each narrow read of a counter is a snapshot of its own, so a counter is read whole only by one access of 16 bits or more. Writes of a byte or a halfword, transfers larger than a word and misaligned transfers keep the two-cycle ERROR. ID reads 0x504D_0003, where 2.0 gave 0x504D_0002. The hand-off manifest names the layout revision 2.1.

At that commit the RTL and testbench changes are patches in ``eco/``, which ``make eco-sources`` applies to a copy, and ``make eco`` builds the layout from 2.0's final database (run 22). The main line has since merged the patches into its sources and left the ECO stage out, and commit c4485a3 is the last that rebuilds 2.1. The ECO in detail:

- The change. Six of 24,208 compare points of the synthesized netlist change: ``hrdata[0]`` and the next state of ``read_select[2:0]`` and ``response[1:0]``. The patch puts eight spare gates into 2.0's decode and read-data logic and moves five pins of 2.0's cells onto their outputs, and it is proved equal to the patched RTL before routing.
- Spares used. An INVx1, two NAND2x1, two NOR2x1, two AOI21x1 and an OAI21x1, from groups 8 and 10 beside the AHB slave at the south edge. Left free: 119 INVx1, 120 INVx2, 120 BUFx2, 118 NAND2x1, 118 NOR2x1, 118 AOI21x1, 119 OAI21x1, the 120 flops and the 120 tie cells. By quarter of the die, 401 of 409 spare gates and flops stay free in the south-east, where the control logic lies, and all 161, 151 and 239 in the south-west, north-west and north-east.
- North outputs. The ECO also joins 16 north output pins to their port buffers, past the hold buffers that 2.0's repair at global route had put there, and leaves those buffers in place with their outputs open. The north outputs then keep 38.9 ps at the block's pins at SS (2.0: 19.6 ps) and 21.4 ps at the trial top's edge with 1.0's reference arrivals (2.0: 0.70 ps, 1.0: 19.8 ps).
- Layout. No cell added, removed, moved or resized, fill included. 52 nets wired anew, 312.5 um of wire on M2 and M3, and on M4 and M5 where the north ports reach their pins. M6 to M9 and their vias are 2.0's.
- Masks changed. Nine of the 45 GDS layers, all of them wiring (``make eco-masks``): shapes only in 2.0 and only in 2.1 on M1 49/40, V1 49/40, M2 222/383, V2 71/184, M3 153/329, V3 22/14, M4 54/50, V4 8/6 and M5 16/16. No base layer and nothing on M6 and above.
- Sign-off. Setup +10.8 ps at SS and hold +13.9 ps at FF, IR drop 1.3287% on VDD and 1.3929% on VSS, and power at SS (full load 13.589 mW, quarter 41.5%, idle 13.9%) as in 2.0. The ECO's configuration ``punata_met_eco2`` includes the locked limits, freezes 2.0's base layers, clock tree, pins, outline and M6 to M9, and gave SIGNOFF PASS with 31 checks on the clean build of run 24. Its release run on that build at e597cee gave SIGNOFF PASS with 32 checks, the record (20 of 20) and every fault (14 of 14) included.

A top built on 2.0's views takes 2.1's without change: the LEF is 2.0's, the core clock's reference arrivals are those of 2.0, and the bus clock's moved by 0.5 ps. The Liberty views, netlist, SPEF and GDS are new, and the spare list gives the eight used gates with their nets.

Known limitations of 2.1
~~~~~~~~~~~~~~~~~~~~~~~~

- The new wires keep the default spacing from the bus clock's nets, where those nets' non-default rule asks for double. Six such pairs lie beside the spare gates, and the bus clock's leaves there arrive at most 0.19 ps later. The next ECO should keep the rule's spacing in its scratch route (design review, R34).
- 17 cells drive nothing: the 16 bypassed hold buffers and the inverter that fed ``hrdata[0]``. A metal-only ECO removes no cell.
- The fixes that run 23 gives for the north outputs in an all-layer layout (no leakage recovery and no flop flavour on the output cones) are for the next layout. 2.1 keeps 2.0's flavours there.
- Those of 2.0 below, except the thin north outputs.

Release 2.0
-----------

Release 2.0 is commit 03f1337, a new layout of the 1.1 function on the same outline and pins. The function, the RTL and the ID (0x504D_0002) are those of 1.1, and the hand-off manifest names the layout revision 2.0. ``make signoff SIGNOFF_ARGUMENTS=--record`` on a clean checkout of commit 6ec6e99 passed 30 checks and every own check, and the release run on that checkout brought to this commit gave SIGNOFF PASS (``runs/21-release-2.0.rst``). Against 1.1 it changes:

- Pins. Every signal pin is fixed before placement from a table taken from the 1.0 LEF (``flow/punata_met_pins.tsv``), and ``make check-pins`` holds the LEF to it. The pileup port registers stay at the north edge in a region over their pins.
- Cells. The floorplan stage's repair reads the dont-use list, so the layout holds no barred cell (1.1: 3,069, mostly INVxp33 of the SRAM flavour), and ``make check-cells`` fails on any. Two classes of the list stay, each placed by one step: the SRAM flavour, by the threshold swaps, and delay cells at the west data port registers and the active slot registers, by the tree stage.
- Spare cells. 120 groups of seven gates and a flop with a tie cell (1,080 cells, 1.3% of the standard-cell area), fixed and kept by every stage, their flops clocked behind gates that stay closed at idle. Their list is a new hand-off view.
- Hold. Flops with setup slack take the SRAM flavour before hold repair, and delay cells pad the two groups of registers that load straight from a pin or a multiplexer. Hold-fix cells fell from 5,104 to 2,475, and the hold cells' power at idle from 0.227 to about 0.12 mW.
- Power. At SS, full load 13.589 mW (1.1: 13.620), quarter 41.5% (42.0%) and idle 13.9% (14.8%) of full load, against limits of 45% and 15%.
- Timing. Setup +10.8 ps at SS and hold +13.9 ps at FF in sign-off (1.1: +12.5 and +13.3 ps).

A top built and timed against 1.0's or 1.1's views takes 2.0 without change: the LEF's pins and size are the same, and the trial top timed with 1.0's reference arrivals closes. The Liberty views, the SPEF and the netlist are new, and the spare list comes in addition. The core clock's reference arrivals lie within 3.0 ps of 1.0's at SS and FF. The bus clock's lie 9.7 to 16.0 ps earlier, against its 2 ns budgets.

Known limitations of 2.0
~~~~~~~~~~~~~~~~~~~~~~~~

- The north outputs keep 0.70 ps at the trial top's edge when timed with 1.0's reference arrivals, and 19.6 ps at the block's pins in flat timing, where 1.0 kept 19.8 and 30.0 ps. Their port registers and output buffers take the SRAM flavour where setup slack allows, in the threshold swaps.
- The hold-fix count moves by up to 180 cells between layouts that differ in little, because the repair at global route adds 870 to 970 cells, about four for each end that it finds short by under a picosecond, and no hook reaches it.
- The spare flops sit on gates chosen for power. An ECO that needs a spare flop on another clock, or on a free-running clock, moves its clock pin in metal.
- Those of 1.1 and 1.0 below, except the barred cells and the thin idle margin.

Release 1.1
-----------

Release 1.1 is commit 4132c8e. It changes two behaviours of release 1.0 and nothing else. A write to a counter (DROPPED0, FRAMING0, DROPPED1, FRAMING1, OVERRUN, WEIGHT_MISSING, WEIGHT_UNEXPECTED) leaves the increment of its own core cycle in the counter, 0, 1 or 2, where 1.0 set it to zero and lost that increment. A clear still wins over the old value and over saturation, and ``rst_n`` still zeroes every counter. ID reads 0x504D_0002, where 1.0 gave 0x504D_0001. The interface note gives the exact cycles of counter requests and increments, which hold for both releases.

The change is an ECO on the routed 1.0 database (run 17). At that commit the RTL and testbench changes are patches in ``eco/`` that ``make eco-sources`` applies to a copy, and ``make eco`` builds the ECO's layout from the 1.0 database: 613 cells added (the new cones of the seven counters and of ``hrdata[1:0]``, a buffer at each cone leaf that keeps 1.0 loads, and 12 repair cells), 303 cells of the old cones removed, no cell moved, and the clock tree, pins, outline and the M8 and M9 supply unchanged. Its sign-off configuration is ``signoff/punata_met_eco1.toml``, with the locked limits, a ``[frozen]`` table against the 1.0 layout and goals on the cells added, removed and moved and the nets rerouted. Its views were under ``handoff/eco1/`` at that commit, and the main line keeps them in ``handoff/`` until release 2.0.

.. list-table::
   :header-rows: 1

   * - target
     - 1.1
     - 1.0
   * - setup and hold, both clocks, both modes, SS/TT/FF
     - setup +12.5 ps at SS (functional), hold +13.3 ps at FF
     - +13.6 ps, +13.3 ps
   * - SLVT share
     - 2.8% of 53,652 cells
     - 2.7% of 53,342
   * - idle and quarter-occupancy power
     - 14.8% and 42.0% of full load at SS
     - 14.7% and 42.0%
   * - flops behind clock gates, insertion delay
     - 98.3%, 283.3 ps at SS
     - the same

Every other target of 1.0 holds unchanged in 1.1 (run 17). ``make signoff ECO_SIGNOFF_ARGUMENTS=--record`` on a clean checkout of commit a9eb6ac, whose layouts and views this commit builds unchanged, rebuilt 1.0 and the ECO and passed both configurations (31 checks each) and every own check on both layouts. The release run on the same checkout brought to this commit gave SIGNOFF PASS with 32 checks, the record and every fault included (``runs/18-release-1.1.rst``).

Known limitations of 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

- Those of 1.0 below, except that idle power now meets its limit by 0.2 points.
- The ECO's paths are not the block's worst, but the leaf buffers load 1.0 nets: the flow's timer gives setup +7.0 ps at SS after the ECO against +10.0 ps in 1.0, on a 1.0 path whose first net also drives a leaf buffer. Sign-off gives +12.5 ps against +13.6 ps.
- Sign-off's mutant run on the patched RTL leaves two survivors, an accumulator's holding flag and bit 1 of the link array's winner register in the unit gate's busy signal, which change only how often that gate opens. The installed sign-off draws the same two on 1.0, whose bench does not catch them. The patched bench's bound check of the live flags catches both in ``make eco-bench-broken``, but sign-off's mutant runs can't carry bound checks.
- There is still no read-and-clear of a counter. Events between a read and the following clear are lost, so software that must count every event takes the difference of two reads (integration notes, Counters in release 1.1).

Release 1.0
-----------

Release 1.0 is commit 1e122df. It holds the full-size block at OWN_SLOTS = 8: the RTL with unit and leaf clock gates and a gate on each SRAM clock, the testbench and reference model, the constraints of the functional and shift modes, the layout scripts from synthesis to GDS, the sign-off configuration, and the hand-off views under ``handoff/``. ``make signoff SIGNOFF_ARGUMENTS=--record`` on a clean checkout of commit 2356ae3, whose layout and views this commit builds unchanged, passed every own check and 29 of the sign-off command's 30 checks, the faults check failing on a fault script that missed the SRAM flavour (fixed in 66490a8). The release run on a clean checkout brought to this commit gave SIGNOFF PASS with 31 checks (``runs/16-release.rst``).

Closed
------

.. list-table::
   :header-rows: 1

   * - target
     - result
     - run
   * - setup and hold, both clocks, both modes, SS/TT/FF
     - setup +13.6 ps at SS (functional), hold +13.3 ps at FF
     - 16
   * - latency and event period
     - 176 cycles from the last input word slot at every occupancy, 128 cycles a sustained event
     - 16
   * - outline
     - die 172.141 by 107.588 um, 1.6:1, fixed since RTL freeze
     - 16
   * - SLVT share
     - 2.7% of 53,342 cells
     - 16
   * - core clock insertion delay
     - 283.3 ps at SS
     - 16
   * - idle and quarter-occupancy power
     - 14.7% and 42.0% of full load at SS
     - 15, 16
   * - flops behind clock gates
     - 98.3%
     - 16
   * - static IR drop
     - 1.33% VDD, 1.39% VSS
     - 16
   * - DRC, LVS
     - 0 judged markers, LVS clean, routing clean
     - 16

Since the last sign-off run (run 10) the block gained a second clock-gating level (one gate per unit ahead of its leaf gates, enabled one cycle ahead by a busy flop) and a gate on each SRAM clock, eight clock taps in place of sixteen, leakage recovery into the kit's SRAM flavour, scan chains in clock-tree order with lockup latches, rst_n timed as a tester input in shift mode, and checks of the hand-off views against the layout with a trial top. The RTL freeze was reopened for the gates at commit 9766134 and closed with it.

Open
----

Nothing stands in ``signoff/pending``. The targets are all met, idle power with less margin than we aimed for (below).

Known limitations
-----------------

- Idle power is within its limit by 0.3 points, less than the point we aimed for. A change to the layout can tip it, so every layout change needs ``make power-check``.
- The SRAM model is typical-only, so every figure that touches an SRAM is an estimate.
- Stuck-at fault coverage is not measured, since no ATPG tool is installed. Capture patterns must load the unit gates' busy flops.
- Two mutants of sign-off's mutation run survive (the ingest control gate held open outside frames, bit 4 of the park window count held at 1). The testbench's bound checks catch both (``make bench-broken``), but sign-off's mutant runs see a flat netlist and can't carry those checks.
- The floorplan stage's repair reads no dont-use list. With the SRAM flavour loaded for leakage recovery, it placed about 5,000 cells of that flavour, and the final layout holds 3,063 INVxp33 cells of it, which the dont-use list keeps out of the later stages because small cells crowd the pins. The layout routes with no violation and passes DRC, and the placed-design checks read that flavour's Liberty since commit 63baf43.
- One hold exception stays in shift mode, from ``rst_n`` to the reset synchronizer's first stage, covered by the tester rule in the integration notes and an assertion in the scan shift simulation.
- Not checked: the power ratios at TT and FF, glitch power, flat timing of a whole chip with the block's netlist, and a top that joins the block's supply on M9.
