punata-met specification
========================

punata-met forms the missing-momentum sums of a Level-1 correlator trigger. Six correlator chips take crossings in rotation, so the block receives one event every 150 ns and must finish with it in a fixed time. Each event comes as a frame of 128 core cycles on two lanes. We buffer the frame in SRAM, link every track to the nearest calorimeter cluster, send the unlinked energy of each cluster to the pileup stage as a neutral, and project the weighted charged and neutral momenta onto x and y. The block is hardened flat on ASAP7 with eight 128x64 SRAMs and about 50,000 placed cells. Its core clock runs at 941 ps (1.0625 GHz), the grade that this specification sets, and the same layout also serves a 1.125 GHz grade (889 ps), at which it is closed.

What is seen at the ports and registers is given in the interface note. This note is the plan behind it: units, pipeline, memories, budgets, clocking, floorplan and power.

The link rule is the minimum sum-of-absolute-differences search of template matching, cut to two coordinates. "A New Template Matching Algorithm and its ASIC Chip Implementation" (Seo and Sunwoo), section II.1, gives the SAD measure and section III its array of parallel difference units with a minimum search. "Architecture and VLSI Implementation of a Complete Chip Set for an MPEG2 MP@ML/HL Real-Time Encoder" (Kobayashi, Fujiwara and Nishi), section 3.2, shows the same full search over a fixed window as a motion-vector engine. We use the parallel form of both: every slot has its own difference unit, and the minimum is found in one stage.

Event timeline
--------------

Cycles count from S, the cycle of an accepted ``in_start``. The frame occupies cycles S to S + 127, and its last input word slot is frame cycle 127.

.. list-table::
   :header-rows: 1

   * - cycles
     - step
   * - S + 1 to S + 128
     - port registers hold frame cycles 0 to 127; ingest writes the banks of the frame's parity
   * - S + 129
     - processing starts: configuration and tag handed over, first track read
   * - S + 130 to S + 260
     - tracks leave the track register, one per lane per cycle, 16 cycles per region pair
   * - S + 151 + 16k
     - region results of pair k (regions 2k and 2k + 1) reach the residual units
   * - S + 162 to S + 289
     - neutral windows 0 to 7 on ``pu_neutral_*``
   * - S + 168 to S + 295
     - weights return on ``pu_weight_*``
   * - S + 303
     - MET word on ``met_*``

At the sustained period of 128 cycles, events N, N + 1 and N + 2 are in flight together (ingest of N + 2 starts at S + 256, while N is still in its neutral windows). The tag, the configuration set and the close time therefore travel with each event in a copy per stage, and parity selects only banks in units that hold at most two events.

Units
-----

Each lane has an ingest unit and a link array. One residual unit per lane, the neutral scheduler, three projection units and the MET close sit in the neutral path. Control holds the AHB-Lite slave and the crossings.

Ingest
  Registers the west streams, counts frame cycles and writes the banks. Tracks of a region are packed from word 0 of its 16-word block. A cluster within WIN_PHI of a region edge is copied to that neighbour, up to two per edge in frame order. Non-copied clusters fill own slots upward from word 0 and copied ones downward from word OWN_SLOTS - 1, so words 0 to OWN_SLOTS - 5 never hold a copy. Copies cross to the other lane's cluster bank through one register stage owned by the receiving lane, and are written in the second half of a block, when that bank has no own cluster writes (words 8 and 9 from the lower neighbour, 10 and 11 from the upper one). The lane's control registers (track index, decision stage, slot and copy counts, hold flags) load through one clock gate, which is open in reset and from S + 1 to S + 129 of each frame whose set enables the lane. In every other cycle the gate is closed and these registers hold their values.

Link array
  Twelve slots (OWN_SLOTS own clusters, then four copies). The pipeline is track broadcast register, distance and window, minimum, accumulate. A compare-select tree over twelve slots needs four dependent compare levels and does not fit 941 ps at SS, so the minimum is an all-pairs compare (66 comparators per lane). Slot i wins when it is a candidate and beats every other candidate, by less-or-equal against higher slots and strictly less against lower ones. The one-hot result enables the accumulators directly, and each slot accumulates in a one-cycle loop on a 21-bit adder. Slots are triple-buffered: the active set serves the current region, the shadow set is loaded from the cluster bank for the next region (12 reads in 16 cycles), and a preload set captures region 0 of the next event from the ingest writes, so that linking starts as soon as processing starts.

Residual
  Keeps each region's own clusters with their own-slot sums until the credits of their copies are in. A cluster's linked pT is its own sum plus the sums of its copies in the two neighbours, and a residual above NEUTRAL_THRESHOLD becomes a neutral. The credits cross from the other lane through one register stage owned by the receiving residual.

Neutral scheduler
  Emits at most one neutral per cycle in a static 128-cycle schedule per event, and meets each returned weight with a 6-deep delay line of pT, phi and event identity.

Projection
  Three identical units (charged lane 0, charged lane 1, neutral) form (pT x w) >> 8 in two stages, multiply by the cosine and sine of phi[9:2] in two more stages, shift right by 11 and accumulate x, y and the scalar sum in 32-bit registers. Each unit has two banks selected by event parity, since the tail of one event overlaps the start of the next.

MET close
  Adds the three units' banks of an event at a fixed cycle, clears them and drives the MET word for one cycle with the event's tag.

Control
  The AHB-Lite slave on ``hclk``, the configuration registers, the configuration and counter crossings, and the counters on the core side.

Memories
--------

Eight ``fakeram7_128x64`` macros (16.72 by 21.6 um, single port, pins on the west edge on M4, typical Liberty only). Each lane has a track pair and a cluster pair, used ping-pong by frame parity. Ingest writes one bank of each pair while processing reads the other, so no bank is read and written in one cycle.

.. list-table::
   :header-rows: 1

   * - bank
     - address
     - word
   * - track
     - {region k, index 0 to 15}
     - track word bits 44:0
   * - cluster
     - {region k, word 0 to 15}
     - cluster word bits 35:0; words 8 to 11 (copies) add the home slot in bits 38:36

A cluster bank holds per region 8 own words, 4 copy words and 4 spare. Every timing figure that rests on the typical-only SRAM model is an estimate, and the sign-off constraints derate the macro by 10%.

Latency budget
--------------

Counted from the last input word slot (frame cycle 127, cycle S + 127):

.. list-table::
   :header-rows: 1

   * - step
     - cycles
     - ends at
   * - input register, last bank write
     - 2
     - 2
   * - 128 tracks per lane through the read, the track register and the link pipeline, to the region results of pair 7 (S + 263)
     - 134
     - 136
   * - credit crossing, residual and scheduler register, to window 7 (S + 266)
     - 3
     - 139
   * - last 24 neutrals of window 7
     - 23
     - 162
   * - pileup round trip
     - 6
     - 168
   * - weight register
     - 1
     - 169
   * - (pT x w) >> 8, two stages
     - 2
     - 171
   * - multiply by cos and sin, two stages
     - 2
     - 173
   * - accumulate
     - 1
     - 174
   * - close (three-way sum) and output register
     - 2
     - 176

The MET word leaves 176 cycles after the last input word slot, 8 cycles inside the limit of 184, and at the same cycle for every occupancy. Without the preload set the first region would wait 12 cycles for its slots and the margin would be gone.

Neutral schedule
----------------

Pair k (regions 2k and 2k + 1) is linked in the k-th 16-cycle slot of processing. After pair k the early slots (0 to OWN_SLOTS - 5) of regions 2k and 2k + 1 are final, since they never hold a copied cluster and need no credits. The late slots of region 2k - 1 and 2k become final too, because both of their neighbours have then been linked. Window k therefore carries the early slots of 2k and 2k + 1 and the late slots of 2k - 1 and 2k. Region 0's late slots wait for region 15, so window 0 carries 8 positions and window 7 carries 24 (with OWN_SLOTS = 8). Window 0 sits in the second half of its 16-cycle slot, so that back-to-back events tile the port exactly: 8 + 6 x 16 + 24 = 128 positions in 128 cycles.

Window 0 has 2 x (OWN_SLOTS - 4) positions, windows 1 to 6 have 8 more and window 7 has 16 more. The scheduler loads a count with the window's length together with its words and lowers it by one in every cycle until it reaches zero, so the count never exceeds 2 x OWN_SLOTS + 8 (24 with OWN_SLOTS = 8).

At the sustained period, the next event's pair 0 results arrive at S + 279 and replace the entries of regions 0 and 1. Window 7 opens at S + 266 and therefore sends the late slots of regions 15 and 0 first, in cycles S + 266 to S + 273.

A region-by-region order instead of the split into early and late slots would cost 8 more cycles of latency.

Configuration and reset
-----------------------

A configuration write updates the bus-side register set. When no transfer is in flight, the bus side loads a transfer register from that set, holds it stable and raises a request through a two-flop synchronizer. A write during a transfer sets a dirty flag, which starts another transfer after the acknowledge. The core copies the transfer register on the synchronized request, acknowledges, and moves the set to the frame at the next accepted frame start. Counter reads take a snapshot through the same kind of handshake.

- ``hresetn`` returns the registers to their defaults, and the default set is then transferred. The transfer register is not reset, so a core capture that meets the bus reset still sees stable data.
- ``rst_n`` reaches the core through a two-flop reset synchronizer. The core sends its reset to the bus side as a level that follows the reset a cycle late and stays high four ``clk`` cycles longer than it, from cycle F + 3 to cycle R + 6. A reset of two cycles thus gives a level of six cycles (5.33 ns at 889 ps) against the 4 ns ``hclk`` period, so an ``hclk`` edge samples even the shortest reset. The reset also clears a "configuration loaded" flag, which crosses as a level as well. The bus side answers with a transfer of its current set, and the core accepts no frame until it has arrived. A counter access that meets either level ends with ERROR.
- Every clock-gate enable is forced on while its domain's reset is asserted, so that synchronous resets reach registers behind valid-driven gates. The exceptions are the gates of data held for a crossing (the transfer register, the counter snapshot and the bus-side answer), whose registers have no reset and must stay stable while the other side reads them.

Clocks, modes and scan
----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - ``func``, 1.0625 GHz
     - ``func``, 1.125 GHz
     - ``shift``
   * - core
     - ``clk``
     - 941 ps
     - 889 ps
     - 10 ns
   * - fabric
     - ``hclk``
     - 4 ns, asynchronous to ``clk``
     - 4 ns, asynchronous to ``clk``
     - 10 ns

From release 3.0 on, one layout serves both speed grades. The flow builds and closes it at 889 ps, and sign-off times the same build at each grade, in the configurations ``punata_met`` (941 ps) and ``punata_met_1125`` (889 ps). The functional constraints set the period of ``clk`` for each grade in one table, picked by SPEED_GRADE (1125 or 1062), and are otherwise the same. The clock uncertainty (30 ps for setup, 8 ps for hold) and the 5% on-chip variation derate do not change with the grade. Nor do the port budgets of the integration notes (Port budgets), which stay the same in picoseconds, so the block keeps 52 ps less of every ``clk`` port path at 1.125 GHz.

The layout is closed at 889 ps by the flow's own timing repair, which moves cells to faster flavours and larger sizes, with the flow otherwise as for 2.0 (run 27). It needed no clock skew and no RTL change. Timed at 889 ps before leakage recovery, the 2.1 layout had 153 endpoints short of the +10 ps target, by at most 41 ps, and the launch and capture clocks of each worst path arrived within 15 ps of each other, nearly all on gated branches of one unit (run 25). Skewing one branch would move its neighbours' paths with it, and the port registers may not move.

- Full scan with synchronous resets. Nine chains, eight on ``clk`` and one on ``hclk``, so that no chain mixes clocks. Flops are swapped for scan flops after the floorplan. No chain ends on a synchronizer's first stage.
- Chains follow the clock tree. A shift link within one leaf keeps about 23 ps of hold slack at FF before repair (37 ps clock-to-QN, less 6 ps of SI hold time and 8 ps of uncertainty), enough for the flow's 15 ps margin. Between tap tiles the capture clock arrives 17 ps after the launch clock on average (27 ps at the ninth decile, derates included), and almost every such link needs hold buffers.
- Each flop is given the branch that will clock it: its gate, the gate's clone in its tile, or its tile's ungated buffer. The ``clk`` branches are cut into eight chains of equal length from west to east. A chain goes up its western branches and down its eastern ones, so that it starts and ends near the scan pins, and takes the flops of a branch in halves across the longer side, as the tree builder splits its sinks. Where it passes to another branch, a lockup latch (DLLx1, open while the clock is low), clocked with the launching flop and placed beside it, moves the skew between the branches onto a half-cycle path. The latch takes no shift cycle.
- The chains are stitched after the first placement, so that the pins and the placement follow them, and again on the global placement that the tree is built on.
- Every crossing goes through a synchronizer wrapper. Crossing paths are bounded by set_max_delay with a false path for hold.
- Clock gates are a wrapper around the kit's integrated clock gate, with the test enable on ``scan_en``. ``test_mode`` takes the core reset straight from ``rst_n`` for scan capture.
- Gating has two levels in most units (Unit gates, below). ``scan_en`` opens both levels in shift. In capture a unit gate passes the clock only if its busy flop was loaded with 1, and test patterns must allow for that.
- Each SRAM's clock pin runs behind a clock gate in the SRAM wrapper, enabled by the bank's chip enable or the reset, with the test enable on ``scan_en``. A bank that is neither read nor written in a cycle gets no edge, and its read data hold.
- Every ``clk`` port register (west inputs, north pileup, east MET) is a flop with nothing between it and its pin. The valid and start registers are ungated. The data registers behind them load through a clock gate: the west data by their own valid pin, the tag by ``in_start``, the weight when a neutral falls due (from the scheduler's delay line, so that no north pin reaches a gate), the neutral word when a word is due or was sent in the cycle before, and the MET word when a new word is ready. Each of these enables is forced on in reset, as every other. Sign-off holds port registers within 5% of the period (47.05 ps, and 44.45 ps at 1.125 GHz) of their mean clock arrival, and the tree balances gated and ungated branches to one arrival (below), so a gate stage does not open that window. The pileup ports keep only 329 ps (941 - 612) inside the block at 1.0625 GHz and 277 ps (889 - 612) at 1.125 GHz, and the gates add nothing to those paths.

Unit gates
  In the units of the table below, the leaf gates take their clock from one gate of the unit, ``u_unit_gate`` (the layout flow finds the unit gates by this name), enabled by ``unit_busy | rst`` with the test enable on ``scan_en``. ``unit_busy`` is a flop of the unit on the ungated clock, reset to 0. Its D input is high whenever a leaf gate below the unit gate can be enabled in the next cycle, and it is the OR of the next values of the leaf enables or of the registers that form them. For an ungated register that is its D input. A register behind a gate keeps its value while the gate is closed, so it enters with its D input while the gate is open and with its own value while it is closed. Qualifiers held for the whole event (thresholds, lane enables, filled bits, the residual's pair roles) are left out, which only widens the set. The testbench checks at every clock edge that no leaf gate below a unit gate is enabled while the unit gate's enable is low.

  A leaf gate stays on the tap, with one gating level as before, when it loads a port register, so that the port registers keep a single gate stage and nothing is added to the north port paths. It also stays on the tap when it is open through most of every event, whether the event holds data or not, because it would then hold its unit gate open at idle. Ungated registers stay ungated, the busy flops among them. Frame control, control and the crossings have no unit gate, since their few gates are busy in every frame.

  .. list-table::
     :header-rows: 1

     * - unit
       - leaf gates below the unit gate
       - leaf gates on the tap
       - busy one cycle ahead of
     * - ingest, one per lane
       - 25: track, cluster decision, crossing, 4 hold words, cluster write, counts, 16 occupancy
       - west track and cluster data, control (open in every frame cycle)
       - a word on the lane's west valid pins or ``in_start``, a framing error or dropped cluster, an accepted cluster, a copy accepted here or sent by the other lane, the write turn of a held copy
     * - link array, one per lane
       - 80: sequencer (2), slot sets (37), broadcast, distance, winner (2), region index, region clusters (12), accumulators (24)
       - none
       - a process or region start, a cluster write to region 0, a track or cluster read, a track in the broadcast or distance stage, a link, a region's last track, a region start or result while a slot holds a sum
     * - residual, one per lane
       - 4: index, capture, held and pending words
       - none
       - a region result, and the cycle after it while a cluster, a credit or a held capture is live
     * - projection, three
       - 6: four stages and two banks
       - none (the charged operand registers in front of the unit keep their gates on the tap)
       - an operand in this or the next cycle, stages 1 to 3, a bank clear at the close of every event
     * - neutral scheduler
       - 36: event fields (2), window, live flags, 24 park words, 7 delay-line stages, due word
       - front and back timers and window count (open through most of every event), neutral word, weight
       - a process start, a hand-over, a window load, a load with a live word, live words above the head, a due head, a neutral in the delay line
     * - MET close
       - 2: request and sum
       - MET word
       - a close request in this or the next cycle

  A word at frame cycle 0 is in the port register one cycle after its pin, and no register announces it earlier, so the ingest's busy flop takes the lane's west valid pins and ``in_start``. It is the only busy flop fed from pins, and these paths are timed within the west input budget. The link array's preload set captures region 0 of the next event during ingest, so the ingest also passes the next cycle's cluster write to region 0 to the link array.

Clock tree
  ``clk`` enters at the middle of the south edge and runs up a trunk to the core centre, where an H-tree of three levels feeds eight tap points, four across and two up. The first layouts had sixteen taps, and the taps with the unit gate clones that each of their tiles needs drew 0.19 mW more at idle (run 15). At each tap tile, every unit with leaf gates in the tile gets a clone of its unit gate, and the clones of a unit share its enable net. A clone drives up to eight of the unit's leaf gates in the tile, and more than eight take a further clone. The tap drives these clones, one buffer for every group of up to ten leaf gates that stay on the tap, the SRAM gates and one buffer for the tile's ungated flops, and nothing else, so that the clock stops at a closed gate one stage below the tap. A leaf gate whose registers spread over more than 100 um is cloned into each further tile that holds sixteen or more of them, since a clone costs about 2 uW in every cycle, about what the longer branch to fewer registers costs while its gate is open. The tree builder fills in below each gate and below the ungated buffers, and each branch that comes out early is then brought to the 85th percentile of the branch arrivals by delay buffers right below its gate, where they run only while the gate is open. The target sets the registers' mean arrival, from which the port budgets count: at the ninth decile, as up to run 28, the early reference arrival at SS came out 5.04 ps after 1.0's (run 30). Unit gates and their clones are ICGx5 SLVT. A clone stands where a group buffer would and has to be about as fast: ICGx2 LVT took 58 ps on average and up to 90 ps with ten gate pins, against 28 ps for a group buffer, while ICGx5 SLVT with at most eight takes about 40 ps. Their clock pin costs the same (2.2 fF) at every size. A branch below two gate levels thus has one stage between the tap and its leaf gate, as a branch below one level does, and the branch balance below the gates evens out the rest. The trunk, H-tree, group and ungated buffers, which run in every cycle, are SLVT, and the taps, which drive only their tile, are BUFx6f against BUFx12f above them. The gates, the trees below them and the first delay buffer of each branch are LVT and the further delay buffers RVT, because they leak in every cycle but switch only while their gate is open. Flops are LVT before leakage recovery, the clock wire is estimated on M5, and the SRAM clock pins are gated branches balanced like the others. The insertion budget is about 140 ps of trunk and H-tree, 40 ps of group buffer, 30 ps of clock gate and 70 ps of branch, 280 ps in all. The insertion delay of the built tree is given under Power, with the run that measured it.

.. image:: clock_tree.png
   :width: 800

The picture shows the clock tree of the final layout (run 15), drawn by ``make images`` from its DEF with the wires as routed. The trunk runs from the ``clk`` pin to the H-tree, whose eight taps feed 59 unit gates and their clones, 7 group buffers for the gates that stay on the taps, and 8 buffers for the ungated flops. Below them hang the 318 clock gates of ``clk`` that the picture marks. The trees that the builder grows below the gates and below the ungated buffers are left out.

Floorplan
---------

The die is a rectangle 1.6 times as wide as it is tall, from the synthesized area at 53% utilization (standard cells and macros over the core), fixed at RTL freeze. The first estimate was 5,500 um2 of cells and 2,889 um2 of SRAM (8 x 16.72 x 21.6), so a core of about 15,830 um2, 159 by 100 um. Synthesis of the frozen RTL gave 9,426 um2 of cells and SRAMs (43,089 cells), so the core is 168.642 by 105.300 um (17,758 um2) and the die 172.141 by 107.588 um (18,520 um2), with the SRAM groups' halos and the rows' margins on each side. The flow now takes these two boxes as they are, so that later RTL changes do not move the outline. The second grade does not move it either. Synthesis at 889 ps gave 44,067 cells, and the synthesized cells and SRAMs fill 53.7% of the core (run 27), inside the band of the outline check, which ends at 54.06%.

- Lane 0 takes the north half and lane 1 the south half, mirrored about the horizontal centre line. Copies and credits cross at that line through their single register stage.
- Each lane's four SRAMs stand as a 2 by 2 group at the west end of its half, upright (R0 or MY only, since the M4 pins need horizontal access), with pins facing the lane's logic and a routing channel between the columns. Two stacked SRAMs take 43.2 um of the 50 um half-height, so halos of about 2 um fit with about 4 um to spare, and the platform's default 10 um halo does not.
- From west to east: ingest, link array with its slot registers, residual and charged projection, then the MET close against the east edge.
- The neutral scheduler sits at the centre line in the east half, the neutral projection unit and the pileup port registers at the north edge above it.
- The AHB slave, the bus-side registers and the crossings sit at the south edge, where ``clk`` enters at the middle.
- Signals use M1 to M7. M8 and M9 carry only the power grid, with block power pins on M9, and the SRAMs' M4 rails are strapped by M5 over the macros. Below M8 the grid has straps added over and around the SRAM banks, and run 26 records them.
- From release 2.0 on, every signal pin stands where release 1.0 put it, fixed from a table taken from the 1.0 LEF before global placement, so that a top wired to 1.0 takes any later layout. The pileup port registers stay in a region 8 um deep along the north edge over their pins, since with fixed pins the first placement no longer pulls them there.
- Spare cells for metal-only ECOs lie on a grid of about 10.8 um over the rows (16 by 10 bins of 10.5 um), one group of seven gates, a flop and a tie cell in each bin and four where control cells are a twentieth of the cells or more. They take about 1.5% of the standard-cell area (1.60% in the fourth layout of run 27), against 1.3% on the 12 um grid of 2.0 (run 20). The integration notes describe them and their list.

Power
-----

- Three workloads give the power figures, all at the sustained period of 128 cycles per event: full occupancy, quarter occupancy (4 tracks and 2 clusters per region) and idle (empty frames). Standard-cell power at idle must be at most 15% of full load, and at quarter occupancy at most 45%. The SRAMs are left out of these ratios and counted at 1.5 mW each for IR drop. The ratios are limits at 1.0625 GHz, and the layout is checked against them at that clock. At 1.125 GHz, at SS, we aim at no more than 14.5% at idle and 44.0% at quarter occupancy, and at no more than 15.0 mW of standard-cell power at full load.
- At least 85% of the flops sit behind clock gates. Gating is fine-grained and driven by valid signals, and multiplier and distance inputs come from enabled registers, so an idle frame stops the datapath clocks and its operands.
- The unit gates stop a unit's leaf gates and the clock nets that feed them in every cycle in which none of its leaf gates is enabled, and the SRAM gates stop a bank's clock pin when it is not accessed. The table gives the share of cycles in which each of these gates is open, over the activity window of the testbench's sustained, quarter and idle runs (``make -f tb/bench.mk bench-duty``). In these runs each busy signal is high exactly when some leaf gate below it is enabled, except for one cycle per event in the residuals, where the pair roles are left out.

  .. list-table::
     :header-rows: 1

     * - gate
       - full load
       - quarter
       - idle
     * - ingest, lanes 0 and 1
       - 100%
       - 62.0%, 60.1%
       - 0.8%
     * - link array, each lane
       - 100%
       - 63.3%
       - 7.0%
     * - residual, each lane
       - 12.5%
       - 12.5%
       - 6.2%
     * - charged projection, each lane
       - 100%
       - 49.2%
       - 0.8%
     * - neutral projection
       - 100%
       - 69.1%
       - 0.8%
     * - neutral scheduler
       - 100%
       - 99.0%
       - 7.8%
     * - MET close
       - 1.6%
       - 1.6%
       - 1.6%
     * - SRAM, track and cluster banks
       - 100%, 68.4 to 68.9%
       - 23.2 to 25.0%
       - 0%

  At idle the unit gates open only in the cycles that every event needs: 1 of 128 for the ingest and projections, 2 for the MET close, 8 for the residuals, 9 for the link arrays and 10 for the scheduler. At full load almost every unit is busy in every cycle, so the unit gates save little there.
- The built tree of the final layout (run 15) reaches its last register 283.3 ps after the ``clk`` pin at SS, and the port registers at 238.1 ps on average (225.3 to 248.7 ps).
- At most 28% of the cells are SLVT, kept for the clock tree and for paths that need it after placement. That limit is far from binding (3.1% in run 27), and the bound that the layout works to is a leakage budget. Standard-cell leakage at idle at SS must stay at or below 0.425 mW, against 0.305 mW in 2.1 (run 27). A cone that would need more than a few hundred faster cells is restructured instead of swapped.
- Each stage that swaps thresholds or adds cells logs the leakage of the standard cells at SS, from the Liberty, at its start and after each of these steps: the floorplan repair, the placement repair, the tree, the flop flavour step, the delay cells, the tree stage's repair, the global route repair and leakage recovery.
- Hold padding is built for the layout's final thresholds and with few cells. Before the tree stage's hold repair, flops with 100 ps of setup slack take the SRAM flavour that leakage recovery would give them later. Delay cells sized to the missing hold slack stand at the D pins of the west data port registers and the active slot registers, which load straight from a pin or through a multiplexer alone. The west pins change in idle frames, where a delay cell draws about a fifth of the internal power of the chain of buffers that it replaces. These are the only cells of the dont-use list in the layout, besides the SRAM flavour of the threshold swaps. We aim at 2,900 hold-fix cells or fewer, and the run record names each class of them with its cause.
- Leakage is recovered on the routed layout. Logic cells and flops with setup slack to spare move from SLVT to LVT, from LVT to RVT and from RVT to the kit's SRAM flavour, its highest threshold, in batches from the most slack down, as long as the flow's timer keeps 12 ps of setup slack at the slow corner and 5 ps of hold at the fast one. The target in sign-off is +10 ps. Sign-off's setup slack came out 0.8 to 3.5 ps above the flow's figure at recovery (runs 20, 21 and 27), and the 12 ps keep about 2 ps over the target for a spread of that size. The flavours share footprint and pins, so the wiring stays as it is. Clock cells, gates and SRAMs are left alone.
- Neither threshold step slows the output paths. The flop flavour step leaves out the output registers (those that drive output pins), and leakage recovery the cells from each output register to its pin (695 in run 27), because their delay counts against the port budgets. Hold buffers and slower flavours on these paths cost 2.0's north outputs 19 ps against 1.0 at the trial top (run 23).
- The grid feeds every rail from M9 block pins through M8, M7, M6 and M5 straps to the M1 and M2 rails. The static drop must stay within 2% per rail. The block's share of the chip's budget is the drop that 1.0 published, 1.33% on VDD and 1.39% on VSS (run 16), and we hold it below 1.335% and 1.395% at 1.125 GHz.

Size
----

.. list-table::
   :header-rows: 1

   * - unit
     - cells before scan and repair (estimate)
   * - link arrays, 2 x (12 distance units, all-pairs minimum, 12 accumulators, 3 slot sets)
     - 17,500
   * - ingest, 2
     - 3,000
   * - residual and park buffers, 2
     - 5,000
   * - projection, 3
     - 9,000
   * - neutral scheduler, MET close, control and crossings
     - 5,000

That is about 39,500 cells. The clock tree, hold and repair buffers bring it to about 51,000 placed. Synthesis of the frozen RTL gave 43,081 cells. With the unit and SRAM gates, ``make synth`` gives 44,004 cells and an area of 9,360.9 um2, against 43,089 cells and 9,288.3 um2 for the frozen RTL with the same script (0.8% more area). Ordering the scan chains by clock branch with lockup latches took the hold buffers of the frozen RTL's layout from 10,349 to 4,468 and its placed cells from 57,242 to 51,696 (run 14). The final layout, with the unit gates and eight clock taps, holds 53,342 cells, 5,104 of them hold buffers and 324 lockup latches (run 15). OWN_SLOTS (6 to 8, planned 8) moves the link array and residual size most. It is set at the first synthesis to come nearest 50,000 placed cells, and the event period stays 128 cycles across its range.
