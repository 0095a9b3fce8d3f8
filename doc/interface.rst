punata-met interface
====================

punata-met takes one event as a frame of 128 core cycles on two lanes of tracks and clusters, links every track to the nearest cluster, sends the unlinked energy of each cluster to the pileup stage as a neutral, and returns one MET word per event at a fixed cycle. This note gives everything that can be seen at the ports and registers. It is the reference for the testbench and the reference model.

Cycles
------

All core-side timing is counted in cycles of ``clk``. A signal is "in cycle n" when it is sampled by the rising edge that ends cycle n. The frame opens in cycle S, the cycle in which an accepted ``in_start`` is high, and frame cycle c is cycle S + c.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - edge
     - clock
     - meaning
   * - ``in_start``
     - in
     - west
     - ``clk``
     - opens a frame (frame cycle 0)
   * - ``in_tag[11:0]``
     - in
     - west
     - ``clk``
     - event tag, sampled with ``in_start``
   * - ``in_trk0_valid``, ``in_trk0_data[63:0]``
     - in
     - west
     - ``clk``
     - track word of lane 0
   * - ``in_trk1_valid``, ``in_trk1_data[63:0]``
     - in
     - west
     - ``clk``
     - track word of lane 1
   * - ``in_clu0_valid``, ``in_clu0_data[63:0]``
     - in
     - west
     - ``clk``
     - cluster word of lane 0
   * - ``in_clu1_valid``, ``in_clu1_data[63:0]``
     - in
     - west
     - ``clk``
     - cluster word of lane 1
   * - ``pu_neutral_valid``, ``pu_neutral_data[35:0]``
     - out
     - north
     - ``clk``
     - one neutral
   * - ``pu_weight_valid``, ``pu_weight[8:0]``
     - in
     - north
     - ``clk``
     - the neutral's weight, six cycles later
   * - ``met_valid``
     - out
     - east
     - ``clk``
     - one cycle per event
   * - ``met_x[31:0]``, ``met_y[31:0]``
     - out
     - east
     - ``clk``
     - signed x and y sums
   * - ``met_sum[31:0]``
     - out
     - east
     - ``clk``
     - unsigned scalar sum
   * - ``met_tag[11:0]``
     - out
     - east
     - ``clk``
     - the event's ``in_tag``
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     - south
     - ``hclk``
     - AHB-Lite slave
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     - south
     - ``hclk``
     - AHB-Lite slave
   * - ``hresetn``
     - in
     - south
     - ``hclk``
     - bus reset, active low, synchronous to ``hclk``
   * - ``rst_n``
     - in
     - south
     - none
     - core reset, active low, asynchronous
   * - ``clk``, ``hclk``
     - in
     - south
     -
     - core clock (941 ps), fabric clock (4 ns, asynchronous)
   * - ``scan_en``, ``test_mode``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - in, out
     - south
     -
     - scan; ``scan_en`` and ``test_mode`` are 0 in functional operation

Either clock may stop and start again. While ``hclk`` is stopped the core goes on with the set it holds, and a counter access waits while ``clk`` is stopped; the bounds in ``hclk`` cycles hold while both run.

Word formats
------------

Bits that are not listed are ignored on input and zero on output. pT and ET are unsigned with an LSB of 0.25 GeV. eta and phi are signed with an LSB of 2 pi / 1024. A weight of 256 is 1.0.

.. list-table::
   :header-rows: 1

   * - word
     - bits 15:0
     - bits 25:16
     - bits 35:26
     - bits 44:36
   * - track (``in_trk*_data``)
     - pT
     - eta
     - phi
     - weight
   * - cluster (``in_clu*_data``)
     - ET
     - eta
     - phi
     -
   * - neutral (``pu_neutral_data``)
     - pT
     - eta
     - phi
     -

Frames
------

A frame is accepted when ``in_start`` is high, the core is out of reset, the core has received a configuration set since its reset, and no frame is open. A frame is open from its cycle S to S + 127, so the next frame can open in cycle S + 128. An ``in_start`` that is not accepted is ignored and counted in OVERRUN.

The configuration set that the core holds in cycle S applies to the whole event (ingest, linking, residual and neutrals). ``in_tag`` is sampled in cycle S.

Lane 0 carries the even regions and lane 1 the odd ones. Frame cycles 16k to 16k + 15 are the block of lane-local region k (k = 0 to 7), so lane 0 carries region 2k and lane 1 region 2k + 1 in block k. Region r covers the phi codes -512 + 64r to -449 + 64r. A word may carry any phi code, and the rules below apply to it as written. Its neighbours are r - 1 and r + 1 modulo 16.

- A track word may be valid in any cycle of its block. Up to 16 tracks per region.
- A cluster word may be valid in the first 8 cycles of its block. A valid cluster word in cycles 8 to 15 of a block is dropped and counted in the lane's FRAMING counter.
- A valid word in a cycle when no frame is open is dropped. It is counted in its lane's FRAMING counter when the lane is enabled in the set that the core has most recently received. A track word and a cluster word of one lane in one such cycle count 2.
- A lane that the frame's set disables ignores all its words for that frame, counts nothing, and contributes nothing to the event.

An event's last input word is the word slot of frame cycle 127, whether or not a word is valid there. The block cannot know earlier that a word was the last, so latency is counted from that slot at every occupancy.

Copies
------

A cluster that lies close to a region edge is copied to the neighbour on that side, so that the neighbour's tracks can link to it. Let lo = -512 + 64r and hi = lo + 63 be the edges of the cluster's home region r, and take the differences below as 10-bit unsigned values (modulo 1024).

- It is a candidate for the lower neighbour r - 1 when (phi - lo) mod 1024 < WIN_PHI.
- It is a candidate for the upper neighbour r + 1 when (hi - phi) mod 1024 < WIN_PHI.

A cluster can be a candidate on both sides. On each side the first two candidates of the region in frame order are copied. Later candidates on that side are not copied, and each counts once in the DROPPED counter of the home lane, so a cluster that is a later candidate on both sides counts twice. They stay in their home region.

Each region has OWN_SLOTS own cluster slots (OWN_SLOTS = 8 in this build; 6 and 7 are also supported). Clusters that are copied to at least one side are stored from slot OWN_SLOTS - 1 downward, the others from slot 0 upward, each in frame order. A cluster that arrives when all OWN_SLOTS slots of its region are taken is dropped, counts once in the home lane's DROPPED counter, and is not copied. Slots 0 to OWN_SLOTS - 5 therefore never hold a copied cluster.

A region's link array has OWN_SLOTS + 4 slots. Slots OWN_SLOTS and OWN_SLOTS + 1 hold the copies from the lower neighbour r - 1 in the order they were copied, and slots OWN_SLOTS + 2 and OWN_SLOTS + 3 the copies from the upper neighbour r + 1. A copy exists only if the home lane is enabled in the frame's set, and it is dropped at the neighbour when the neighbour's lane is disabled, with no count in DROPPED. Whether a cluster counts as copied, for its slot and for the limit of two per edge, depends on its home region alone.

Linking
-------

Each valid track of an enabled lane with pT >= LINK_MIN_PT is compared with every filled slot of its region.

- ``d_eta = |eta_track - eta_cluster|``, from 0 to 1023.
- ``d_phi = |(phi_track - phi_cluster) mod 1024|`` with the difference taken as a signed 10-bit value, from 0 to 512.
- A slot is a candidate when d_eta <= WIN_ETA and d_phi <= WIN_PHI.
- The track links to the candidate with the least d_eta + d_phi. On a tie the lower slot wins.

The track's pT is added to the linked slot's sum. A track with no candidate, or with pT below LINK_MIN_PT, links to nothing. Every valid track of an enabled lane enters the charged sums whether or not it links.

Residual and neutrals
---------------------

A cluster in slot j of its home region has a linked pT of its own slot's sum plus the sums of its copies in the neighbours' copy slots. Its residual is ET minus the linked pT, as a signed value. When the residual is greater than NEUTRAL_THRESHOLD, the cluster is sent as a neutral with pT equal to the residual and the cluster's own eta and phi. Otherwise its position in the schedule below stays empty.

Let E = OWN_SLOTS - 4. Slots 0 to E - 1 of a region are its early slots and slots E to OWN_SLOTS - 1 its late slots. The neutral positions of an event follow a fixed schedule, one position per cycle, each in the slot order given:

.. list-table::
   :header-rows: 1

   * - window
     - first cycle
     - positions in order
   * - 0
     - S + 162
     - early slots of region 0, early slots of region 1
   * - k = 1 to 6
     - S + 154 + 16k
     - early slots of region 2k, early slots of region 2k + 1, late slots of region 2k - 1, late slots of region 2k
   * - 7
     - S + 266
     - late slots of region 15, late slots of region 0, early slots of region 14, early slots of region 15, late slots of region 13, late slots of region 14

With OWN_SLOTS = 8 the windows fill cycles S + 162 to S + 289 with no gap, and back-to-back events at a period of 128 cycles fill the port exactly. With fewer own slots each window is shorter and keeps its first cycle. ``pu_neutral_valid`` is low in every other cycle, and ``pu_neutral_data`` is zero whenever ``pu_neutral_valid`` is low. An empty position leaves ``pu_neutral_valid`` low in its cycle.

Weights
-------

The pileup stage returns the weight of a neutral sent in cycle t on ``pu_weight_valid`` and ``pu_weight`` in cycle t + 6.

- A neutral with ``pu_weight_valid`` low in cycle t + 6 takes weight 0, and counts once in WEIGHT_MISSING.
- ``pu_weight_valid`` high in a cycle t + 6 without a neutral in cycle t is ignored and counts once in WEIGHT_UNEXPECTED.

Sums
----

Each valid track of an enabled lane and each neutral gives a weighted pT and its projections:

- pw = (pT x w) >> 8, an unsigned 17-bit value, where w is the track's weight field or the neutral's returned weight.
- i = phi[9:2], taken as an unsigned index from 0 to 255 of the two's complement phi code.
- C(i) = round(2047 cos(2 pi i / 256)) and S(i) = round(2047 sin(2 pi i / 256)), rounded half away from zero, 12-bit signed.
- px = (pw x C(i)) >>> 11 and py = (pw x S(i)) >>> 11, arithmetic shifts of the signed products, so they round toward minus infinity.

For each event, ``met_x`` is the sum of px, ``met_y`` the sum of py and ``met_sum`` the sum of pw, over both lanes' tracks and all neutrals, each in 32 bits with two's complement wrap. The missing momentum is the negative of (``met_x``, ``met_y``). A frame with both lanes disabled still gives a MET word, of zeros.

MET word
--------

The MET word of the frame opened in cycle S is driven in cycle S + 303, that is 176 cycles after the last input word slot (frame cycle 127), at every occupancy. ``met_valid`` is high for that one cycle. ``met_x``, ``met_y``, ``met_sum`` and ``met_tag`` hold their values until the next MET word and are zero after a core reset.

Back-to-back frames at a period of 128 cycles give one MET word every 128 cycles.

Registers
---------

The registers sit on the AHB-Lite slave at ``haddr[11:0]``, one 32-bit word each at the address in the table. A write is a word (``hsize`` = 2) at that address. A read can be a word at that address, a halfword (``hsize`` = 1) at the address or the address + 2, or a byte (``hsize`` = 0) at any of the four addresses of the word. A read of every size returns the whole word on ``hrdata[31:0]``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - read
     - 0x504D_0003
     - block identity and release (2.1)
   * - 0x004
     - CTRL
     - read, write
     - 0x0000_0003
     - [1:0] lane enables (bit 0 lane 0, bit 1 lane 1)
   * - 0x008
     - WINDOW
     - read, write
     - 0x0020_0020
     - [8:0] WIN_ETA, [24:16] WIN_PHI
   * - 0x00C
     - NEUTRAL_THRESHOLD
     - read, write
     - 0x0000_0000
     - [15:0] threshold
   * - 0x010
     - LINK_MIN_PT
     - read, write
     - 0x0000_0000
     - [15:0] least pT that links
   * - 0x014
     - STATUS
     - read
     - 0x0000_0001
     - [0] configuration pending, [1] core in reset
   * - 0x020
     - DROPPED0
     - read, write clears
     - 0
     - [15:0] lane 0 copies and clusters dropped
   * - 0x024
     - FRAMING0
     - read, write clears
     - 0
     - [15:0] lane 0 framing errors
   * - 0x028
     - DROPPED1
     - read, write clears
     - 0
     - [15:0] lane 1 copies and clusters dropped
   * - 0x02C
     - FRAMING1
     - read, write clears
     - 0
     - [15:0] lane 1 framing errors
   * - 0x030
     - OVERRUN
     - read, write clears
     - 0
     - [15:0] ignored ``in_start``
   * - 0x034
     - WEIGHT_MISSING
     - read, write clears
     - 0
     - [15:0] neutrals without a weight
   * - 0x038
     - WEIGHT_UNEXPECTED
     - read, write clears
     - 0
     - [15:0] weights without a neutral

A transfer is taken when ``hsel``, ``hready`` and ``htrans[1]`` are high, so NONSEQ and SEQ are treated alike, and IDLE and BUSY get an OKAY response with no effect. A read in the cycle after a write to the same register returns the new value. ``hrdata`` is zero outside the data phase of a read and during the ERROR response to a decode error, and undefined during the wait states and the ERROR response of a counter access.

Fields that are not listed read as zero, and writes to them are ignored. Counters are 16 bits and saturate at 0xFFFF. A write of any value to a counter clears it.

Each read of a counter takes a snapshot of its own, as described under Counters. A counter is therefore read whole only by one access of 16 bits or more, that is a word or a halfword at its address. Byte reads of one counter are separate snapshots, and an increment or a clear between them tears the value. For example, when DROPPED0 steps from 0x00FF to 0x0100 between a byte read at 0x020 and a byte read at 0x021, the first returns 0x0000_00FF and the second 0x0000_0100. Software that joins byte 0 of the first with byte 1 of the second sees 0x01FF.

Responses
---------

- An access to an address that is not in the table gets a two-cycle ERROR response and has no effect. So do a write of a byte or a halfword, a transfer larger than a word (``hsize`` 3 and above) and a misaligned transfer (a halfword at an odd address, or a word at an address with ``haddr[1:0]`` other than 0). Word writes to ID and STATUS are ignored with an OKAY response.
- Reads of every size and writes of ID, CTRL, WINDOW, NEUTRAL_THRESHOLD, LINK_MIN_PT and STATUS complete with no wait state.
- A counter read or clear needs the core. It inserts wait states (``hreadyout`` low) until the core has answered, at most 16 ``hclk`` cycles with both clocks running. While the core is in reset, and after a core reset until the core has received its set, a counter access gets an ERROR response. A clear that ends with ERROR after wait states may have cleared its counter; one refused without a wait state has no effect. A byte or halfword read of a counter is a counter read like a word read, with the same request, wait states and ERROR cases.
- ``hreadyout`` is high while no transfer is waiting and during ``hresetn``.

Configuration
-------------

CTRL, WINDOW, NEUTRAL_THRESHOLD and LINK_MIN_PT form the configuration set. The core copies the whole set after each write, and applies it at the next accepted frame start. An event never sees a mix of two sets.

- A write whose data phase ends at least 16 ``hclk`` cycles before cycle S applies to the frame opened in S and to every later frame, unless a later write changes it.
- A write whose data phase ends after cycle S does not apply to the frame opened in S.
- Between these two bounds the frame takes either the set before the write or the set after it.
- Writes that come while an earlier set is still on its way are never lost. The core receives the set that the registers hold after the last of them.
- STATUS[0] is 1 from a write, already in a read whose address phase is sampled at the end of the write's data phase, from the end of ``hresetn`` and from a core reset, until the core has the set that the registers show. With both clocks running it is 0 again at most 20 ``hclk`` cycles after the last write or the end of ``hresetn``, and 20 ``hclk`` cycles after cycle R + 128 of a core reset.
- After ``hresetn`` the default set applies to every frame that starts 16 ``hclk`` cycles or more after ``hresetn`` rises, unless a later write changes it. STATUS[1] shows a core reset at the ``hclk`` edges given under Meeting requests.

Counters
--------

The counters sit in the core. Each adds the number of its events in a cycle, 0, 1 or 2, and OVERRUN, WEIGHT_MISSING and WEIGHT_UNEXPECTED never have more than one event in a cycle. An event reaches its counter a fixed number of cycles after it is seen at the ports.

.. list-table:: Cycle of the increment for an event in cycle n
   :header-rows: 1

   * - counter
     - event at the ports in cycle n
     - increment in cycle
   * - DROPPED0, DROPPED1
     - the cluster word that is dropped, or whose copy is not made
     - n + 3
   * - FRAMING0, FRAMING1
     - the track or cluster word that is counted
     - n + 2
   * - OVERRUN
     - the ignored ``in_start``
     - n + 1
   * - WEIGHT_MISSING
     - the neutral on ``pu_neutral_valid`` whose weight is missing in cycle n + 6
     - n + 8
   * - WEIGHT_UNEXPECTED
     - ``pu_weight_valid`` high with no neutral in cycle n - 6
     - n + 2

A counter read or clear reaches the core as a request from the bus side. The request is raised at the ``hclk`` edge that follows the edge sampling the access's address phase. It waits instead until the second edge after the end of the data phase of the previous counter access that ended with OKAY, and until the third edge after the first edge that samples ``hresetn`` high, if either comes later. The cycles of a request are counted from that ``hclk`` edge. Cycle 1 is the core cycle that ends at the first ``clk`` rising edge after it. When a ``clk`` edge coincides with the ``hclk`` edge, either that edge or the next one ends cycle 1.

- The core takes the request in cycle 3.
- A read returns the count at the end of cycle 2, which holds the increments of cycle 2 and all earlier cycles.
- A clear takes effect in cycle 4. The count at the end of cycle 4 is the increment of cycle 4 alone, and the earlier count and every earlier increment are lost. The clear wins over saturation.

A counter access whose address phase is sampled with the end of the previous counter access therefore raises its request one ``hclk`` cycle later.

Resets
------

``hresetn`` resets the bus side only. The registers return to their reset values, and the bus side then sends this default set to the core, which applies it at the next accepted frame start. Events in flight are not disturbed, and counters are kept. A transfer in the first cycle after ``hresetn`` rises is accepted.

``rst_n`` resets the core only and must be low for at least two ``clk`` cycles. Let F be the first cycle at whose end ``rst_n`` is low. The core runs normally up to cycle F + 1, is in reset from cycle F + 2, and from cycle F + 3 the outputs show it: frames in progress are dropped and give no further neutral or MET word, ``met_valid`` and ``pu_neutral_valid`` are low, the MET word outputs and the counters are zero, and inputs are ignored and not counted. A core reset forgets the neutrals already sent. From cycle R + 2 a weight in the slot of one of them counts in WEIGHT_UNEXPECTED, and a missing weight counts in nothing. The register values on the bus side are kept. Until the bus side's set has arrived, the core holds the reset set (both lanes enabled), which decides whether framing errors outside a frame are counted.

Let R be the first cycle at whose end ``rst_n`` is high again. The core leaves reset in cycle R + 2. The bus side then sends its current set, and the core accepts no frame until that set has arrived. An ``in_start`` from cycle R + 2 until then is ignored and counted in OVERRUN. From cycle R + 128, with ``hclk`` running, a frame is always accepted. When both resets overlap, frames are accepted from the later of cycle R + 128 and 16 ``hclk`` cycles after ``hresetn`` rises. The bus side sees a core reset of any length, however short.

Meeting requests
----------------

- A configuration write while a set is on its way: the new set follows once the first has arrived. No write is lost.
- A configuration write and a frame start in one cycle: the bounds above decide. Between them the order is free.
- A counter increment and a clear of that counter in one core cycle: the counter takes the increment in place of zero.
- A counter access while the core is in reset: ERROR. With both clocks running, a read of STATUS whose data phase ends at an ``hclk`` edge from the third or the fourth after the start of cycle F + 2 up to the third or the fourth after the start of cycle R + 2 returns STATUS[1] = 1, counting the edges that come strictly after each start, and a read at any other edge returns 0. A counter access whose address phase is sampled at one of the same edges gets the two-cycle ERROR without wait states. After the core has left reset, that ERROR goes on while the core waits for its set, at the latest up to the eighth edge after the start of cycle R + 2, or the ninth when the first of these edges falls within the setup and hold window of that ``clk`` edge. With ``hresetn`` high from the start of cycle F + 2, a counter access whose address phase is sampled at the tenth edge or later is answered. Where ``hresetn`` is sampled low at an edge after the start of cycle F + 2, the ERROR goes on until the core has a set, at the latest up to the later of that eighth (or ninth) edge and the fifth edge after the first edge that samples ``hresetn`` high, and an access sampled after that is answered. A counter access whose address phase is sampled at the first or the second edge after the start of cycle F + 2 waits and ends with ERROR. One sampled at the third edge, where STATUS[1] reads 1 only from the fourth, either waits and ends with ERROR or gets the two-cycle ERROR without wait states. An access whose wait is in progress when the core enters reset ends with ERROR, or, if the core had answered before the reset, with either ERROR or OKAY and the counters as they were before the reset. If ``hclk`` stops within one period after the edge that raises a counter request, a core reset in that period can end the access OKAY with the counters as they were after the reset. If ``clk`` stops before cycle R + 7, STATUS[1] stays 1 and a counter access gets the two-cycle ERROR until ``clk`` has run to that cycle.
- ``in_start`` during an open frame: ignored and counted in OVERRUN. The open frame goes on.
- A cluster candidate for both edges of its region: it is copied to both sides if each side has room, and stored once at home.

Changes from release 3.0
------------------------

Release 3.1 differs from 3.0 in one point. Every core reset shows in STATUS[1] and ends with ERROR every counter access that it meets, at the edges given under Meeting requests. In 3.0 a reset of a few cycles that began on the ``hclk`` edge raising a configuration request and a counter request together could pass unseen, and a counter read waiting across it ended OKAY with the count from after the reset. Releases 3.0 and 2.1 have the same function, so the changes from 2.0 below hold for 3.0 as well.

Changes from release 2.0
------------------------

Release 2.1 differs from 2.0 in two points. ID reads 0x504D_0003, where 2.0 gave 0x504D_0002. A byte read, or a halfword read at an even address, inside the word of a register is answered like a word read of that word, where 2.0 gave it a two-cycle ERROR. Writes of a byte or a halfword, transfers larger than a word and misaligned transfers still get the ERROR, and every other response is as in 2.0, cycle for cycle.

Changes from release 1.0
------------------------

Release 1.1 differs from 1.0 in two points. ID reads 0x504D_0002, where 1.0 gave 0x504D_0001. A clear leaves the increment of its own cycle in the counter, where 1.0 set the counter to zero and lost that increment. The cycles of counter requests and increments given under Counters hold for both releases, and 1.0 specified them only as bounds.
