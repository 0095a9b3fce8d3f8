punata-met design review
========================

The plan was reviewed before design work against the requirements and the plan alone, in three passes that each hunted one class of failure (ordinary operation, limits and mode changes, budgets). Each finding below was shown with a failing case, and the plan was fixed before the RTL was written. The last column names the testbench run or flow run that covers the finding, with its latest result.

The plan was changed once since, when the power runs called for gating the port data registers (R11). The change was reviewed in the same way, against the requirements, the plan and the change alone, and rows R13 to R15 are its findings.

The plan was changed a second time for the unit gates, a second gating level ahead of the leaf gates of most units, with a clock gate on each SRAM. That change was reviewed in the same way, and rows R16 to R21 are its findings.

Release 2.0, a new layout of the 1.1 function with spare cells, only allowed cells and more idle power margin, was reviewed against the requirements and the plan before its layout work (R22 to R25). Its changes were then reviewed by one reviewer who read the specification and the changes, and worked cases on the databases of run 20 (R26 to R29).

Release 2.1, a metal-only ECO on the 2.0 layout for narrow register reads, was reviewed against the requirements, the plan, the 2.0 project and the 1.1 ECO before its work (R30 to R33). Its changes were then reviewed by one reviewer who read the specification, the plan and the changes, and worked cases on the ECO's databases of run 22 (R34 to R40). The ECO's targets and scripts that these rows name left the main line with the merge of 2.1's patches, and commit c4485a3 holds them.

Release 3.0, a new layout of the 2.1 function to be closed at 1.125 GHz and signed off at both grades, was reviewed against the requirements, the plan and the 2.0 and 2.1 records before its layout work (R41 to R45). A second review of its changes read the specification, the changes and the run records, and worked cases on the databases of run 27 (R46 to R51). Run 28 did not sign 3.0 off, since its faults item failed (R52). Run 31 signed it off at both grades, with the view change of run 29 and the clock tree change of run 30 (R52, R53).

Release 3.1 repairs the crossing of the core reset to the bus side (run 32). After its sign-off one reviewer, who had no part in the change, read the change, the interface note and the specification, and worked cases by hand and in a simulation of the RTL with resets of 2 to 45 cycles at every phase of ``hclk``, double resets, reads and clears, and sets on their way (R54, R55). The reviewer found the interface's edges and the ERROR rule to hold with both clocks running.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - row
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - At 128-cycle spacing, event N's region 0 late slots and the region 15 credits from region 0 are needed in window 7 (S + 266 to S + 289), but event N + 1's pair 0 replaces them at S + 279.
     - medium
     - Window 7 sends the late slots of regions 15 and 0 first.
     - bench run ``test=wrap`` (spacings 128, 139, 140): passes
   * - R2
     - Three events are in flight at 128-cycle spacing. Parity cannot tell N from N + 2, so tag, configuration or close time taken by parity come from the wrong event.
     - medium
     - Tag, configuration set and close time travel with each event, a copy per stage.
     - bench run ``test=inflight`` (spacings 128, 150, 159, 160): passes
   * - R3
     - WINDOW written, then NEUTRAL_THRESHOLD two cycles later during the first transfer: the threshold never reaches the core, or a frame gets a mix of old and new bits.
     - high
     - Transfer register loaded only when idle and held until the acknowledge, dirty flag for a further transfer, set applied at the next frame start.
     - bench run ``test=config`` (two writes at spacings 1 to 40 ``hclk`` cycles): passes. The stability of the transfer register is an assertion in the RTL.
   * - R4
     - ``rst_n`` at frame cycle 60 with every valid low: the gates stay closed and the projection banks keep a partial sum for the next event.
     - high
     - Every clock-gate enable is forced on during its domain's reset, and banks and slot sums reset to zero.
     - bench run ``test=resets``: passes. Four-state run from power-up with no unknown control output after reset: ``make four-state-check``, passes on the RTL and the synthesized netlist
   * - R5
     - After ``hresetn`` the registers read defaults while the core keeps the old set. A 3 ns ``rst_n`` pulse between two ``hclk`` edges is missed by the bus side, which never resends the set.
     - medium
     - The bus side transfers its defaults after ``hresetn``. The core's reset clears a "configuration loaded" level that the bus side answers with a transfer, and the core ignores and counts ``in_start`` until the set has arrived.
     - bench run ``test=resets`` (each reset alone, a two-cycle ``rst_n`` pulse, an access in the first cycle after each reset): passes after the counter fix of commit 1c60681
   * - R6
     - With OWN_SLOTS of 6 or 7, copied clusters written downward from word 7 land outside the own slots and are never linked or emitted.
     - medium
     - Copies go downward from word OWN_SLOTS - 1, words 0 to OWN_SLOTS - 5 are the early slots, and a cluster beyond OWN_SLOTS is dropped and counted.
     - bench run ``test=links`` and the other runs on builds with OWN_SLOTS of 6 and 7 (``make bench-own6 bench-own7``)
   * - R7
     - After CTRL = 01, lane 1's gated link array keeps its last copy sums, and lane 0 takes them as credits or links to stale copies.
     - medium
     - Every transfer between lanes is qualified by the sending lane's enable in the frame's set, and the receiving lane owns the crossing registers.
     - bench run ``test=lanes``: passes
   * - R8
     - A 12-way compare-select tree takes about 1,550 ps in RVT, 1,160 in LVT and 950 in SLVT at SS, against about 715 to 770 ps of usable logic time.
     - high
     - All-pairs compare (66 comparators per lane) giving a one-hot winner in one stage.
     - trial placement (runs/01): no link-array path within 3% of the period at SS; bench run ``test=links`` (ties, window edges): passes
   * - R9
     - At quarter occupancy a source sends the words of regions 14 and 15 early, the last valid word is frame cycle 115, and the MET word comes 186 cycles after it.
     - medium
     - The last input word is defined as the frame's last word slot (cycle 127), and latency is counted from it.
     - bench run ``test=quarter`` (block 7 words sent early, regions 14 and 15 empty): passes, latency 176 from frame cycle 127
   * - R10
     - From the middle of the south edge to the far corners is about 180 um, and an RVT-first default tree gives 480 to 530 ps of insertion delay against 350.
     - medium
     - Designed tree: trunk to the core centre, H-tree to 16 taps, SLVT clock cells, LVT flops, clock wire estimated on M5, SRAM clock pins on the register tree.
     - runs/02 to 05: insertion delay 262 ps at SS (``make check-insertion``), 8.1% SLVT cells. runs/10, with the gates hung on the taps and LVT below them: 284.5 ps at SS, 2.8% SLVT cells
   * - R11
     - One clock-gate stage is 37 to 57 ps at SS, and sign-off holds port registers within 30 ps of their mean arrival.
     - medium
     - Every ``clk`` port register is a plain flop with nothing between it and its pin. At first they were all ungated. Since run 08 the data registers sit behind gates, and the tree brings gated and ungated branches to one arrival by delay buffers below the gates.
     - runs/05: port registers within 17.7 ps of their mean at SS. runs/10: within 14.9 ps at SS, 11.5 at TT and 10.1 at FF in the sign-off clocks check, with the data registers gated
   * - R12
     - The 17 by 12 signed multiply takes about 1,010 ps in RVT and 750 ps in LVT at SS, and the 16 by 9 multiply 900 and 670 ps.
     - medium
     - Two stages for each multiply in all three projection units, with the table lookup in parallel, for a latency of 176 cycles.
     - trial placement (runs/01): projection stages at +19 to +22 ps, the worst paths of the design; routed setup slack +37 ps at SS
   * - R13
     - The weight register's gate enabled by ``pu_weight_valid``: the gate sees the clock at about 137 ps and needs 37 to 46 ps of enable setup at SS, which leaves about 141 ps from the pin to the gate, against 254 ps from the pin to the register. A power path takes about 110 ps of the north ports' 329 ps.
     - medium
     - The weight register's gate takes its enable from the last stage of the scheduler's delay line, which loads the due flag at the same edge. The weight is read only with that flag, and no north pin reaches a gate.
     - bench, all twelve runs: pass. Sign-off slack on the frozen layout (runs/10): +14.6 ps at SS, after leakage recovery
   * - R14
     - The neutral word's clear taken from ``pu_neutral_valid`` puts a second load on a north output register, whose path has about 151 ps to spare at SS.
     - low
     - The clear comes from the first stage of the delay line, which holds the same bit.
     - bench, all twelve runs: pass, with the check that ``pu_neutral_data`` is zero whenever ``pu_neutral_valid`` is low (seen to fail on RTL that leaves the word on the port)
   * - R15
     - The change alone cannot meet either power limit. At most 0.71 mW of idle power leaves (the 327 registers, the buffers that feed only them, and the lane logic behind the west data registers), for at best 23.2% at idle and 45.5% at quarter occupancy.
     - medium
     - The power ratios stay in ``signoff/pending`` with the measured figures, and leakage is recovered on the routed layout by moving cells with slack to spare to a higher threshold voltage.
     - ``make power-check``: 22.9% at idle and 46.4% at quarter occupancy on the layout of run 08, 20.9% and 45.0% after leakage recovery (runs/10). Idle stays in ``signoff/pending``
   * - R16
     - Quarter occupancy is 2.9 uW inside its limit (6.622 against 0.45 x 14.722 = 6.6249 mW). If quarter and full load rise by the same amount, the ratio passes 45% above 5.3 uW, and the eleven busy flops alone add about 11 uW.
     - high
     - Each busy signal is built from the next values of its own leaf enables, so that a unit closes in the empty cycles of a block. Leaf gates that are open through most of every event stay on the tap. The SRAM gates stay, because the SRAM clock buffers are standard cells (0.108 mW at idle) and count in the ratios.
     - ``make -f tb/bench.mk bench-duty``: each busy signal is high exactly when a leaf gate below it is enabled, bar one cycle per event in the residuals. At quarter load the ingest, link arrays and projections are open 49 to 69% of cycles, the residuals 12.5% and the scheduler 99%. At about 2.5 uW per leaf gate held still (0.658 mW of group buffers over 363 gate pins, 0.72 uW per closed gate), that is about 0.24 mW less at quarter and 0.02 mW less at full load, or about 43.4%, before the unit gates' own power.. Routed, with the other power steps of run 15 (commit 8112981): quarter 42.7% and idle 15.5% of full load (``make power-check``)
   * - R17
     - Units whose leaf gates open outside their processing window. (a) The preload set captures region 0 of the next event during ingest, and a closed link array loses it: after idle frames, a cluster of 20 GeV at frame cycle 0 and a matching track of 10 GeV become a neutral of 20 GeV. (b) A charged projection is closed when the close clears its banks, and event N + 2 adds onto event N.
     - medium
     - The link array's busy takes the ingest's next cluster write to region 0, and each projection's busy the next bank clear, which comes for every event, empty or not.
     - ``make -f tb/bench.mk bench-unit-broken``: without the region 0 write the workload run fails on the first preload gate, and without the clear the idle run fails on the first bank clear, both on the unit gate check. Bench, all twelve runs, with the check: pass
   * - R18
     - The next value of a register behind a gate taken from its D pin. The gate keeps the register while it is closed, so a held qualifier (the link threshold of the event) predicts the wrong value and the unit gate stays shut while a leaf enable is high.
     - medium
     - A register behind a gate enters the busy signal with its D input while its gate is open and with its own value while it is closed. Qualifiers held for the event are left out.
     - ``make -f tb/bench.mk bench-unit-broken``: with the residual's held flag replaced by its D input, the links run fails on the unit gate check. Config run (CTRL, WINDOW, THRESHOLD and LINK_MIN_PT written while frames flow) and lanes run, with the check: pass
   * - R19
     - With most gates two levels deep, the ninth decile of branch arrivals moves 40 to 55 ps later. The one-level branches, the ungated ones among them, then get delay buffers that run in every cycle, or the west port registers clock that much ahead of the ingest and cost hold.
     - medium
     - A unit gate clone stands in place of a group buffer, so a branch below two gate levels has one stage between the tap and its leaf gate, as a branch below one level does. The branch balance below the leaf gates evens out the rest, where its delay buffers run only while their gate is open.
     - Run 15: with ICGx2 LVT unit gates the balance target moved to 341 ps with 781 delay buffers, so the unit gates became ICGx5 SLVT with at most eight leaf gates, which gave 269.5 ps with 440 (run 10: 253.9 ps, 489). Sign-off subset on commit 8112981: port registers 29.5 ps from their mean at SS (limit 47.05), hold +11.8 ps at FF, insertion 299.1 ps at SS
   * - R20
     - In scan, a loaded state with a busy flop at 0 and a valid register at 1 enables a leaf gate under a closed unit gate. An assertion on the enable pins fires in shift, and in capture the registers under that leaf gate do not capture.
     - low
     - The check counts a gate as open when either of its enables is high, so shift opens both levels. Capture patterns must load the busy flops (specification, Clocks, modes and scan).
     - The check runs in every RTL testbench run. ``make scan-check`` on the final layout with unit gates (commit ffb7932): 9 chains shifted, every flop and 324 lockup latches checked. Not run: no capture patterns are made here
   * - R21
     - The first frame after idle. A word at frame cycle 0 is in its port register one cycle after its pin, and no register announces it, so a busy signal built from registered frame state opens one cycle late and the word is lost.
     - low
     - The ingest's busy flop takes the lane's west valid pins and ``in_start``, within the west input budget.
     - ``make -f tb/bench.mk bench-unit-broken``: without ``in_start`` the idle run fails on the first frame's occupancy clear, though every output is right. Synthesis: no path from a west pin among the twelve worst. Sign-off slack on the layout of commit 8112981 (run 15): pass, with the west inputs inside their budget
   * - R22
     - A new layout moves the pins. The pin script fixed only ``clk`` and gave every other pin an edge region, so the merged RTL and the dont-use fix move ``hrdata[*]`` and others, and a top wired to the 1.0 LEF has opens. No check compared a new LEF with the old one.
     - high
     - Every signal pin is placed and fixed before global placement from ``flow/punata_met_pins.tsv``, which ``make pin-table`` writes from the 1.0 LEF. ``make check-pins`` compares a LEF's pins (name, direction, layer, centre and size) with the table.
     - ``make check-pins`` on the hand-off LEF and, in CI, on a LEF of the global placement: 539 of 539 pins as in 1.0 (run 20). Fault ``moved_pin`` (``hrdata[7]`` 48 nm east) fails it
   * - R23
     - About 100 to 150 spare flops with tied clocks show in ``check_setup`` as unclocked registers and fail the placed-design check and sign-off's constrained check. On the ungated tree they would cost about 1 uW each at idle, up to a point of the idle ratio.
     - high
     - Each spare flop's clock pin joins the leaf net of a nearby clock gate that stays closed at idle, before the tree is built, with no dont_touch on it. Spare flops are on no scan chain, and the scan check names them.
     - Run 20: ``check_setup`` clean on the placed, tree and global route databases, and sign-off's constrained check passes. Power breakdown: spare cells 0.0013 mW at idle, 0.069 mW at full load while their gates opened with the load (third layout), less since R29. ``make scan-check`` lists the spare flops as the only flops on no chain; ``make scan-check-unchained`` fails on a dropped flop
   * - R24
     - The top times the block with 1.0's views and reference arrivals. A tree change for power moved insertion by 16 to 20 ps in earlier runs, and ``pu_neutral_data`` had 19.8 ps at the trial top's edge, so a later arrival fails the top while block sign-off passes.
     - medium
     - Trunk, H-tree and taps kept. The reference arrivals stay within 5 ps of 1.0's at SS and FF, the trial top timed with 1.0's reference arrivals closes on the new views, and static IR drop per rail stays at or below 1.0's.
     - Run 20, seventh layout: reference arrivals of ``clk`` within 3.0 ps of 1.0's at SS and FF, ``make trial-top-1.0`` passes with 0.70 ps on the north outputs, after a region kept the pileup port registers at the north edge (the fifth layout missed by 10.5 ps). IR drop at or below 1.0's in the fifth layout (1.3287% and 1.3930%); the release run's figures are in the README
   * - R25
     - The lock now holds 1.1's testbench, while the commits of 1.0 and 1.1 hold 1.0's ``tb/``, so sign-off at those commits fails its lock check.
     - medium
     - Those commits still rebuild their layouts and views, their sign-off stands on runs 16 and 18, and the README says so.
     - No test
   * - R26
     - One delay cell at each west data port register does not pad every one of them to the hold margin: on the global route database of run 20's second layout, 107 of 162 still had 1 to 4 hold buffers behind the delay cell, lane 1's nearly all, so the idle saving mostly fails.
     - medium
     - The delay step adds cells in rounds, each sized to the hold slack that a register still lacks at the fast corner, until none lacks any.
     - Run 20, third layout: 243 delay cells in two rounds, and 83 hold buffers left on those registers, which the global route repair adds
   * - R27
     - The hold-fix count leaves out the delay cells: the report counted instances ``hold<N>`` only, so 2,370 hold cells and 162 delay cells (2,532) read as 2,370 against the target of 2,550.
     - medium
     - The hold report counts the delay cells as hold-fix cells, shows them apart and follows chains through them.
     - ``make report-hold``: 2,475 hold-fix cells, of which 590 delay cells, in run 20's seventh layout
   * - R28
     - The cell check admitted HB4xp67 by master alone, so a delay cell placed by any other stage would pass, where only one named step may place it.
     - low
     - The check admits a class by master and instance name: the HB cells only as ``input_delay_*`` and ``active_delay_*``.
     - Fault ``delay_cell_as_hold_cell`` swaps one hold buffer to HB4xp67 and ``make check-cells`` fails on it
   * - R29
     - Spare flops were clocked from the nearest gate cell, up to 50 um away, and up to 13 on one small branch (lane 1's error counters: 13 spare flops, 4 registers). A metal-only ECO that needs a register there rewires its clock pin across that distance.
     - low
     - A spare flop takes the leaf whose nearest register is closest, four to a leaf at most, and prefers gates that stay closed at every load (the bus registers, the configuration and counter crossings, the error counters and the preload gates) unless a busier gate lies 25 um nearer.
     - Run 20, seventh layout: 120 spare flops on 48 leaf clocks after the tree, 88 of them on quiet gates, at most 35.4 um from a register of their leaf. An ECO that needs a spare flop on another clock still rewires its clock pin
   * - R30
     - Every spare input is on a TIELO, and 0 controls a NAND2 input, the AND pair of an AOI21 and the B input of an OAI21. A NAND2 used as an inverter in the OR for ``hrdata[0]`` drives a constant 1, and an OAI21 used as a NOR2 with B on the tie drives 1. Equivalence fails only in the full sign-off run.
     - medium
     - Only an input of a NOR2, the B input or the A1 and A2 pair of an AOI21, and one of A1 and A2 of an OAI21 may stay on the tie. Every other input takes a used input of its gate or a 1 made from a spare. The mapped patch is proved equal to the patched RTL before routing.
     - ``flow/eco_spares.tcl`` refuses any other input on the tie before it edits, and the patch leaves none there (run 22). ``make eco-proof``: the patched netlist differs from 2.0's at the six changed points alone, and the cones behind them equal those of the patched RTL's synthesis; the same proof with 2.0's cones in place of the patched ones fails. Sign-off's equivalence check passes on the routed ECO
   * - R31
     - The plan's IR bound, at or below 1.33% and 1.39%, fails 2.0 itself, which reads 1.3929% on VSS, and a metal-only ECO keeps every cell and the grid.
     - medium
     - The bound is below 1.335% on VDD and 1.395% on VSS (1.0's published 1.33% and 1.39%), and 2.1 stays within 0.001 point of 2.0's 1.3287% and 1.3929%.
     - Sign-off's drop figures of the ECO's layout in run 22 and the README
   * - R32
     - Spare gates and their tie nets carry dont_touch, and the database refuses to connect or disconnect a pin of such an instance or net, so the ECO stage stops at its first reconnection.
     - low
     - The stage clears dont_touch on the spares that it uses and on their tie nets before the edit, and sets it again afterwards. Unused spares keep it.
     - ``make eco-spares``: 8 spare gates of groups 8 and 10 rewired, dont_touch cleared and set again on them and on both tie nets (run 22). The spare list view of 2.1 gives those eight as used with their nets and the other 1,072 spares as free
   * - R33
     - Each narrow counter read is its own snapshot through the core, so DROPPED0 read as bytes at 0x020 and 0x021 while it steps from 0x00FF to 0x0100 gives 0x01FF, and a clear between the two tears it the same way. The interface did not say what software sees.
     - low
     - The interface states that a counter is read whole only by one access of 16 bits or more, and that byte reads are separate snapshots, with this example.
     - Patched bench, run ``registers``: the DROPPED0 byte pair across the step, checked against the model, and halfword reads at odd addresses answered with ERROR. A copy of the patched RTL that served the second byte from a held value failed it (a one-off run, not kept)
   * - R34
     - The scratch copy holds the clock nets as plain special wiring and drops their non-default rule (36 nm spacing on M1 to M3, 48 nm on M4 and M5), so the router keeps only the default 18 nm from them. ``eco2_id_bit`` runs 18 nm from an M3 segment of ``clknet_leaf_0_clock_bus_trunk`` for about 1.8 um, and six pairs of a clock net and a new wire near the spares stand closer than the rule, all on the bus clock. Sign-off does not see a rule that lives only in the DEF.
     - low
     - Not fixed in 2.1: the fix moves the patch's wires, and the release sign-off of the routed patch had started. The bus clock's leaves beside the new wires arrive at most 0.19 ps later (``make eco-neighbours``). For the next ECO, the scratch copy keeps the rule's spacing around the shapes of a net that has one, or gives the routed nets the same rule, and a check after the route measures the spacing.
     - ``make eco-neighbours`` on run 22's layout; the 2.1 known limitations
   * - R35
     - A routed net of two pins left without a wire passes the route stage: the extraction looked for missing wiring only in entries of more than one line, and an unrouted net is written on one line. The layer loop accepts a top layer on an empty violation report, and the router counts no open.
     - medium
     - The extraction counts the pins over the whole entry and fails on a net of two pins or more without a wire. Sign-off's routing check finds any partial open.
     - ``scripts/eco_def.py extract`` on a DEF with such a net fails; on run 22's route it takes all 52 nets as before
   * - R36
     - The proof holds ``scan_en`` at 0, so a patch line that moves a scan input (the SI pin of a register) passes it, and sign-off's equivalence check also holds ``scan_en`` at 0. Only the scan check catches it, late in sign-off.
     - low
     - ``make eco-proof`` adds a sweep with ``scan_en`` at 1, where every flop takes its scan input, which must differ from 2.0's netlist at the cone's ports alone.
     - Run 22's patch: ``hrdata[0]`` alone with ``scan_en`` at 1. The patch with the SI pin of ``response[2]`` or of ``read_select[1]`` also moved lists that register and fails
   * - R37
     - The neighbour report times paths through each net, which finds none through a clock net, so the clock nets beside the new wires showed no figure.
     - low
     - The report gives each clock net beside the new wires its latest arrival at the pins that it drives, before and after.
     - ``make eco-neighbours``: 19 clock nets, arrivals moved by -0.01 to +0.19 ps
   * - R38
     - The bypass of 16 north output hold buffers lies outside the plan's change, which names only the spare cells' connections, and it leaves 16 buffers and the inverter ``_3122_`` driving nothing.
     - low
     - The bypass stays, since it moves the north outputs from 19.6 to 38.9 ps at the pins (0.70 to 21.4 ps at the trial top with 1.0's arrivals) in metal alone (run 23). The goal on rerouted nets counts its 32 nets. A metal-only ECO may remove no cell, so the 17 cells stay in place, and the spare list and integration notes name them.
     - Run 22: frozen check 0 cells added, removed, moved or resized, 52 nets rerouted. Hold at FF on the north outputs at least 30.8 ps in the views' flat timing, as in 2.0, on an output without a bypass (``pu_neutral_data[0]``)
   * - R39
     - The interface answered a byte write to ID with ERROR in one sentence and OKAY in the next (writes to ID and STATUS are ignored with OKAY).
     - low
     - Only word writes to ID and STATUS are answered OKAY; the RTL and the bench give ERROR for a narrow write to any register.
     - Patched bench, run ``registers``: narrow writes to every register answered ERROR
   * - R40
     - The stage refused a NAND2 with both inputs on the tie, which the plan names as the way to a constant 1.
     - low
     - The tie rule admits a NAND2 with both inputs on the tie, and still refuses a NAND2 with one.
     - ``make eco-spares-broken``: a NAND2 used as an inverter stops the stage before any edit
   * - R41
     - At SS one cell moved from LVT to SLVT adds about 68 nW of leakage. Scaled to 1.125 GHz, 2.0 idles at 13.77%, so the 14.5% aim leaves 0.123 mW, about 1,800 SLVT cells, while the specification's 28% SLVT limit would allow 13,190 more and an idle ratio near 19%.
     - high
     - A leakage budget: standard-cell leakage at idle at SS at most 0.425 mW. Each stage that swaps thresholds or adds cells logs the standard cells' leakage at its start and after each step, and a cone that would need more than a few hundred faster cells is restructured instead.
     - Runs 27 and 28: leakage by stage from the logs; leakage at idle and the idle ratio at both clocks from ``make power-check``
   * - R42
     - The five path figures behind the clock step are 1.0's. ``winner_first`` is ungated with about 250 loads, the ``y`` path starts and ends on one register, and ``first_low`` comes from the north port register ``weight_port``, so skew cannot give the 52 ps needed.
     - medium
     - 2.1's layout timed at 889 ps before and after leakage recovery, each short path worked from its registers' clock gates, and the cheapest step taken first.
     - Run 25: 153 endpoints short before recovery, worst -30.8 ps, launch and capture within 15 ps. Run 27: the flow's own repair closes every group, the three named cases included, with no clock or RTL change (figures before and after in its table)
   * - R43
     - Clocks are ideal until the tree stage, so a placed report shows neither the early capture nor the slow flop flavour's clock-to-output. A path at +13.7 ps placed reads about -42 ps after the tree.
     - medium
     - The clock step is decided after the tree, and the threshold and RTL steps from the tree-stage and global-route reports, from 2.1's layout timed at 889 ps before and after recovery.
     - Runs 25 and 27: 2.1 at 889 ps before and after recovery; each trial judged at the tree stage, before recovery and by sign-off's timing
   * - R44
     - The hold-fix aim of 2,550 fails at 889 ps, since fewer flops qualify for the slow flavour: run 19's trial points to about 2,750 hold cells.
     - medium
     - The aim is at most 2,900 hold-fix cells, each class named with its cause, their leakage counted in the budget of R41.
     - ``make report-hold`` on each trial of run 27 and on the final netlist (run 28)
   * - R45
     - A 3 to 10% rise in standard-cell power takes the drop on 2.0's grid to about 1.37 to 1.39% on VDD and 1.43 to 1.46% on VSS, above the block's share of 1.335% and 1.395%.
     - medium
     - The grid is strengthened near the SRAM banks below M8, tried first on 2.1's layout with 1.125 GHz activity. The integration notes give the block's supply current at both clocks.
     - Run 26: 2.1 at 1.125 GHz 1.3749% and 1.4413%, with the new grid 0.7011% and 0.9307%. Sign-off's drop at both grades (run 28)
   * - R46
     - The bounds that the plan sets at 1.125 GHz were checked nowhere: the power check held both grades to 15% and 45%, nothing read full-load power, leakage at idle or the drop share, and the 1.125 GHz configuration kept the locked 2% drop limit. Idle at 14.9% or a drop of 1.9% would have passed.
     - medium
     - The power check holds 1.125 GHz to 14.5% idle, 44.0% quarter, 15.0 mW at full load and 0.425 mW of leakage at idle, and 1.0625 GHz to 15% and 45%. The 1.125 GHz configuration holds the drop figure, the worse rail's, below 1.335% as a goal, since a [limits] entry can't tighten a limit that an included file sets. The stage logs read leakage from the Liberty's default states (0.2808 mW on run 27's second layout, against 0.344 mW at idle from the power check), so the budget is judged by the power check and the logs show each stage's change.
     - ``make power-check-broken``: the tight bounds fail. ``make power-check`` at both grades and the goals check in run 28
   * - R47
     - The leakage logs missed the scan swap (-0.036 mW) and global placement with its repair, port buffers and spare cells (+0.071 mW), so run 27's table jumped from 0.3140 to 0.3486 mW with nothing between.
     - medium
     - The floorplan logs after the scan swap, and global placement at its start, after its repair, after the port buffers and after the spare cells.
     - The stage logs of run 28
   * - R48
     - The output-path exclusions take in the bus read path (194 cells) and the scan outputs (20 cells) besides the ``clk`` outputs, and counted the top instance as a cell.
     - low
     - The plan keeps every output register's path to its pin out of the two steps, and the bus and scan outputs are output pins with budgets too, so they stay. They cost about 0.8 uW. The top instance is no longer counted.
     - Run 28's recovery log
   * - R49
     - ``make signoff`` recorded by default, so every rebuild renewed ``runs/signoff.csv`` before anything compared with it, and a rebuild that did not repeat the record passed.
     - low
     - By default each sign-off run is compared with the record, and ``SIGNOFF_ARGUMENTS=--record`` asks for the run of record.
     - ``make signoff SIGNOFF_ARGUMENTS=--record`` for run 28, and the release runs compared with it: the record check passed 20 of 20 in both
   * - R50
     - Run 27 gave the spare cells as 1.52% of the fourth layout's cells, counting neither the tie cells among the spares nor among the cells. They are 1.60%.
     - low
     - Run 27 gives the share with the tie cells, 1.36% to 1.60% across its layouts.
     - Run 27's table
   * - R51
     - No stage checksum holds the speed grade, so a change of the flow's grade in the Makefile would leave synthesis, floorplan and the tree stage up to date at the old period.
     - low
     - ``SPEED_GRADE`` is a checksum input of the synthesis, floorplan, tree, global route and final stages.
     - The stage checksums of run 28
   * - R52
     - The hand-off views were written with laypnr's default of timing the inputs of a gate that carry one net as switching together, which the sign-off timer does not do. The FF view's ``hrdata[0]`` arc came out 4.6 ps slower than flat timing, the view timing check failed on it, and 21 pins of each view carried an attribute that no other Liberty reader knows (``behind_joint_inputs``).
     - medium
     - The views, and the flat timing that checks them, take each input on its own (``tools/timer_settings.tcl``). laypnr then equals openroad's path to 0.01 ps on ``hrdata[0]``, and the check's bounds stay as they were.
     - Run 29: the view timing check on run 28's build and the same comparison in openroad; run 31: the check and the fault on the clean build
   * - R53
     - Run 28's early ``clk`` reference arrival at SS was 5.04 ps after 1.0's, against 5 ps: the branch balance's target, the ninth decile of the branch middles, set the registers' mean arrival 2.9 ps later than 1.0's.
     - low
     - The target is the 85th percentile. It lowers the balanced branches by about 3 ps and leaves 15% of them above it.
     - Run 30, and the view timing check's reference arrivals in run 31
   * - R54
     - A two-cycle core reset, with ``clk`` stopped after the edge that starts cycle R + 5: the reset level stays high while ``clk`` is stopped, so STATUS[1] reads 1 and a counter read gets the two-cycle ERROR with the core out of reset and holding its set, where the interface had the access wait while ``clk`` is stopped.
     - low
     - No design change, since it clears after ``clk`` has run five cycles and never returns wrong data. The interface note (Meeting requests) states it: if ``clk`` stops before cycle R + 7, STATUS[1] stays 1 and a counter access gets the ERROR until ``clk`` has run to that cycle.
     - The reviewer's simulation only; no project test stops ``clk``
   * - R55
     - The specification said that the reset level stays high four ``clk`` cycles after the reset ends, and the RTL comment that it does so for four cycles after the reset. It is high from cycle F + 3 to cycle R + 6, five cycles after the last cycle in reset.
     - low
     - The specification, the comment in ``control.sv``, run 32 and the crossing's reason say that the level follows the reset a cycle late and stays high four cycles longer than it. The design is unchanged.
     - ``make reset-window-check``, whose last STATUS[1] edges follow from the level's end
