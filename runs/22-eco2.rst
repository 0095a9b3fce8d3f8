Run 22: the 2.1 ECO on the routed 2.0 layout
============================================

Release 2.1 answers byte and halfword reads of the registers and reads 0x504D_0003 in ID. We made it on the final database of release 2.0 (run 20, seventh layout) with ``make eco``, in metal alone: the same cells in the same places, fill included, with eight spare gates joined to the logic and 52 nets wired anew. The stage takes about two minutes from 2.0's database. Every figure below comes from the main build at commits 5b53b4a to f5045f0, whose ECO layout the clean sign-off run of the release rebuilds.

The cone
--------

``make eco-cone`` synthesizes the patched RTL with 2.0's script and settings and compares the two syntheses register by register, with the registers paired by name. Of 24,208 compare points, six differ and none is left undecided:

.. code-block:: text

   # 6 of 24208 compare points differ
   hrdata[0]
   u_control.u_ahb_registers.read_select[0]$_SDFFE_PP0P_ next state
   u_control.u_ahb_registers.read_select[1]$_SDFFE_PP0P_ next state
   u_control.u_ahb_registers.read_select[2]$_SDFFE_PP0P_ next state
   u_control.u_ahb_registers.response[0]$_SDFFE_PP0P_ next state
   u_control.u_ahb_registers.response[1]$_SDFFE_PP0P_ next state
   cone of 6 changed points: 49 cells before, 55 after

The size check of the address phase feeds the read select and the response state, and the ID adds a term to the OR of ``hrdata[0]``. The write selects keep their function, since a narrow write stays unmapped.

Mapping on the spares
---------------------

In 2.0's netlist the unmapped decode is an OR tree: ``_110_`` (OR5) joins ``haddr[11:6]`` with ``haddr[1:0]``, and ``_118_`` (OR5) adds the word range, ``~hsize[1]``, ``hsize[0]`` and ``hsize[2]``. The patch replaces the size and offset terms with one signal, size_bad, which is 1 unless the access is an aligned word or an aligned narrow read. ``hsize[2]`` stays on its pin, so every transfer larger than a word (``hsize`` 3 has ``hsize[1]`` and ``hsize[0]`` set) stays unmapped.

- write_low = NOT hwrite, and wide = NAND(write_low, NOT hsize[1]), that is a write or a word size.
- narrow_ok = AOI21(hsize[0], haddr[0], wide): a byte read, or a halfword read at an even address.
- offset_low = NOR(haddr[0], haddr[1]), word_size = NOR(NOT hsize[1], hsize[0]).
- size_bad = AOI21(offset_low, word_size, narrow_ok), on pins C and D of ``_118_`` and B and E of ``_110_``.
- id_other = NAND of the inverted outputs of read_select[2] and [1], and id_bit = OAI21(id_other, read_select[0]'s inverted output, ``_2465_``), which drives the output buffer of ``hrdata[0]`` in place of the inverter ``_3122_``. read_select holds READ_ID as 3'b001.

``NOT hsize[1]`` is the net of 2.0's inverter ``_117_``. The ports' signals are taken behind their input buffers. Every input of the eight gates is used, so no input is left on a tie (R30). ``flow/eco_spares.tcl`` picks, for each gate, the free spare of its master nearest to the cells that it joins, in three passes:

=============  =========  ==============  ================  ===============
gate           master     spare           place, um         ends within, um
=============  =========  ==============  ================  ===============
write_low      INVx1      spare_8_inv_x1  100.035, 4.185    3.6
wide           NAND2x1    spare_8_nand2   100.278, 4.185    5.3
narrow_ok      AOI21x1    spare_8_aoi21   100.656, 3.645    13.4
offset_low     NOR2x1     spare_8_nor2    100.494, 3.915    13.4
word_size      NOR2x1     spare_10_nor2   106.758, 4.185    17.3
size_bad       AOI21x1    spare_10_aoi21  107.298, 4.185    51.5
id_other       NAND2x1    spare_10_nand2  106.272, 4.185    16.1
id_bit         OAI21x1    spare_8_oai21   100.656, 4.185    15.1
=============  =========  ==============  ================  ===============

The last column is the sum of Manhattan distances to the gate's driving cells, loads and joined gates. The stage clears dont_touch on the eight spares and the tie nets of groups 8 and 10, rewires them and sets it again (R32); the final database has dont_touch on all 960 spare gates and tie cells and on the 120 tie nets. The spare flops carry none, as in 2.0, where the tree builder clocks them.

The same stage joins 16 north output pins to their port buffers, past the hold buffers that 2.0's repair at global route put between them (run 23). Each bypassed buffer stays in place with its input on the port net and its output open. The stage names 52 nets whose pins change: 8 new nets, the 2 tie nets, 10 nets of 2.0 that lose or gain a pin, and the port net and inner net of each bypassed output.

.. code-block:: text

   ECO: 840 free spare gates
   ECO: 8 spare gates used, 5 pins moved, 16 buffers bypassed, 52 nets to route

Proof before routing
--------------------

``make eco-proof`` runs on the patched database before any wire is drawn. Register by register against 2.0's final netlist, with the registers paired by name, the patched netlist differs at the same six points and no others (6 of 47,704 compare points). The cones behind those six points, cut at registers, latches, clock gates, SRAMs and ports, were then written alone from the patched netlist and from the patched RTL's synthesis, and proved equal: 78 cells against 55, over the same 39 inputs. 2.0's sign-off proved 2.0's netlist equal to its synthesis at every other point, and the synthesis comparison above shows those points unchanged. With 2.0's own cones in place of the patched ones the cone proof fails, as it should.

Route
-----

``make eco-route`` writes the patched database as DEF and turns every other net into special wiring, shape for shape, in a scratch copy (``scripts/eco_def.py``), so that the router takes them as fixed metal. It routes the 52 nets there with the top layer at M3, then M4, then M5, and keeps the first that leaves no violation. M3 did, with no violation. The 35 nets with more than one pin got wires, which were then drawn into the patched database from the scratch DEF. The north outputs reach their M5 pins through M4 and M5, which pin access allows.

An earlier try routed the patch's nets in the patched database itself, with their layers limited to M2 and M3: 20 nets differed from 2.0's wiring where 19 were named, because the router moved one neighbour. Limiting the whole design to M5 moved 3,448 nets. The scratch copy moves none.

Wire of the nets wired anew, um (``build/eco2/wires.txt``): 312.5 in all, of which 110.2 on M2, 201.3 on M3, 0.1 on M4 and 0.8 on M5. By net:

============================  ======  ================================  ======
net                           um      net                               um
============================  ======  ================================  ======
eco2_write_low                0.4     ``_1540_`` (read_select[0])       5.9
eco2_wide                     0.8     ``_1541_`` (read_select[1])       20.8
eco2_narrow_ok                9.7     ``_1542_`` (read_select[2])       19.8
eco2_offset_low               11.1    ``_2465_``                        2.3
eco2_word_size                0.7     ``_041_`` (NOT hsize[1])          11.0
eco2_size_bad                 10.1    haddr[0], haddr[1] behind buffer  3.1, 3.2
eco2_id_other                 8.7     hsize[0], hwrite behind buffer    11.2, 17.0
eco2_id_bit                   4.7     tie nets of groups 8 and 10       3.0, 2.5
16 north port nets            9.7 to 12.0
============================  ======  ================================  ======

Seventeen nets have no wire: ``net629``, where the inverter ``_3122_`` now drives nothing, and the 16 open outputs of the bypassed buffers.

Before and after
----------------

Sign-off subset on the ECO's layout (frozen, goals, equivalence, structure, slack, routing, parasitics; ``build/signoff/eco2-try``), power check, view and trial top checks, and ``make north-paths``, against release 2.0 (runs 20 and 21):

===================================================  ===============================  ===============================
figure                                               2.0                              2.1
===================================================  ===============================  ===============================
cells added, removed, moved, resized                 (start)                          0, 0, 0, 0
nets rerouted                                        (start)                          52, on M2 to M5
setup, functional, SS / TT / FF                      +10.78 / +115.3 / +165.1 ps      +10.78 / +115.3 / +165.1 ps
hold, FF                                             +13.94 ps                        +13.94 ps
scan shift setup, SS                                 +4.58 ns                         +4.58 ns
power at SS: full load                               13.589 mW                        13.589 mW
quarter and idle, of full load                       41.5%, 13.9%                     41.5%, 13.9%
clk reference arrivals, SS late/early                244.6 / 204.4 ps                 244.6 / 204.4 ps
clk reference arrivals, FF late/early                152.7 / 127.8 ps                 152.7 / 127.8 ps
hclk reference arrivals, SS late/early               78.6 / 65.4 ps                   79.1 / 64.8 ps
hclk reference arrivals, FF late/early               48.5 / 41.1 ps                   48.8 / 40.9 ps
north outputs, flat at the pins, worst               19.58 ps, pu_neutral_data[29]    38.94 ps, pu_neutral_data[35]
trial top, north outputs, own / 1.0's arrivals       3.71 / 0.70 ps                   24.45 / 21.44 ps
SLVT, gating, insertion at SS                        2.6%, 98.3%, 281.9 ps            the same
===================================================  ===============================  ===============================

Power at full load moved by 0.06 uW (33.92910 to 33.92916 mW with the SRAMs: switching +0.15 uW, internal -0.11 uW). The bus clock's reference register arrives 0.5 ps later late and earlier early, from the new wires beside its leaf nets. The north outputs gain 20 ps flat, and 20.7 ps at the trial top with 1.0's arrivals, where 1.0 kept 19.8 ps.

``make eco-neighbours`` finds 275 nets with a wire within 0.15 um of a new wire, 72 of them on ``clk`` paths. Their worst setup slack at SS moved by -1.5 ps at most (``pu_neutral_data[2]``, 85.9 to 84.4 ps, beside a bypassed port's new wire), and the worst of them stays at 10.4 ps, a path of the charged projection that the new wires cross. The ``hclk`` nets on the patched paths lose up to 406 ps and keep over 1.1 ns.

Changed masks
-------------

``make eco-masks`` compares the two GDS files shape by shape. Nine of 45 layers differ, all of them wiring, and no base layer, no pin or text layer and nothing on M6 and above:

.. code-block:: text

   layer                    gds   shapes A   shapes B   only A   only B    XOR um2
   M1 drawing              19/0     969885     969876       49       40     0.0000
   M2 drawing              20/0     685693     685854      222      383     1.8030
   V1 drawing              21/0    1800419    1800410       49       40     0.0288
   V2 drawing              25/0     236644     236757       71      184     0.0826
   M3 drawing              30/0     466841     467017      153      329     5.7446
   V3 drawing              35/0      83985      83977       22       14     0.0156
   M4 drawing              40/0     166312     166308       54       50     0.6741
   V4 drawing              45/0      48352      48350        8        6     0.0081
   M5 drawing              50/0      73890      73890       16       16     0.4509
   MASK COMPARISON: 9 of 45 layers differ

The M1 shapes that differ add and remove no area (XOR 0): they lie on M1 that both layouts have, at the first vias of rewired pins. M4, V4 and M5 change only on the north port nets.

From the reports
----------------

.. code-block:: text

   PASS  frozen       12 of 12 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   cells_added 0  cells_removed 0  cells_moved 0  cells_resized 0  nets_rerouted 52  router_violations 0
   TRIAL TOP PASS: routed 10371 um, 0 router violations, 846 port arcs at SS, every slack at least 0.0 ps
   POWER CHECK PASS: quarter and idle within their shares of full load
   SCAN CHECK PASS: 9 chains shifted, all 11226 chained flops and 315 lockup latches checked, 120 spare flops on no chain

Not checked here
----------------

IR drop, DRC, LVS and the whole sign-off of both layouts are in the release run (run 24). The neighbour report times paths on the flow's own parasitics, not sign-off's. The cone proof leans on 2.0's sign-off for the unchanged points, as every later run does when it rebuilds 2.0.
