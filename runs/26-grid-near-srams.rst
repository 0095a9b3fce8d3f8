Run 26: the power grid near the SRAM banks for the 1.125 GHz grade
===================================================================

Release 3.0 is laid out again at 1.125 GHz (889 ps) on the same die, pins and floorplan. The block's share of the chip's drop budget is held below 1.335% on VDD and 1.395% on VSS, and 2.1 measured 1.3287% and 1.3929% at 1.0625 GHz in its release run (run 24). We traced the worst drop on 2.1's sign-off reports, measured 2.1 with 1.125 GHz activity, tried four grids on 2.1's routed layout and put the last one into ``flow/pdn.tcl``. Only the floorplan stage was built with it.

Cause
-----

Both rails are worst at SRAM bank 0, the north-west corner of the lane 0 group, and bank 4 mirrors it in the south. In the current reports of run 24 bank 0 draws 6.0 mA on each net, and the solver puts an SRAM's current at the middle of each of its M4 rails. From the M9 pins the current takes this path:

- M8, one stripe of each net over or at the edge of each bank, out to the M7 straps, which stand at a pitch of 10.8 um, so two pairs cross a bank 16.72 um wide.
- M7 down the bank to the four M6 straps of each net over it (pitch 5.4 um), then up to 4.6 um along M6 to the SRAM's M5 straps.
- 24 vias of each net from M6 to those M5 straps per bank, each of two cuts at 11.8 ohm, so 5.9 ohm a via.
- Six M5 straps of each net per bank (pitch 2.7 um) and their vias to the M4 rails, then along the rails, 0.096 um wide at about 5.1 ohm/um, to their middle.

We rebuilt each node's drop from the current report of a run. Each segment's current times its resistance (the layer's sheet resistance over the strap width, or the cut resistance over the via's cuts) is summed along the path of least drop from the M9 pins. On run 24's reports this comes within -0.3 to +0.7 mV of the reported voltages at the standard cells (median under +0.1 mV). At bank 0 it gives 11.1 mV on VDD and 11.2 mV on VSS, against 9.62 and 10.1 mV reported, so the split below shows where the resistance sits rather than an exact account. With 1.125 GHz activity on 2.1, in mV along the worst path to bank 0:

====================  ====  ====  ====  ====  ====  ====  ====  =======
net                   M8    M7    M6    V5    M5    V4    M4    V6 to V8
====================  ====  ====  ====  ====  ====  ====  ====  =======
VDD                   2.6   0     3.1   2.4   0.5   0.3   1.5   0.7
VSS                   0.7   3.4   1.3   2.0   0     0.3   3.1   0.4
====================  ====  ====  ====  ====  ====  ====  ====  =======

Most of it lies in the sparse M6 and M7 straps over the banks, the few M6 to M5 vias and the long M4 rail runs between M5 straps. On VSS, the path of least drop runs 12 um up an M7 strap from the VSS M8 stripe over bank 2.

The second worst place is the row ends east of the SRAM groups. Those rows begin at x = 41.202 um. The core M5 strap at 39.828 um falls in the SRAMs' halo and is dropped, so the rails run 4 um from their first strap at 45.228 um and are fed from one end. With 1.125 GHz activity the cells at x = 41.445 um in the top rows see 8.87 mV on VDD and 8.47 mV on VSS, which would become the worst place once the banks improve.

Trials on 2.1
-------------

Each trial took the routed 2.1 DEF, removed its supply wiring and built the grid again with ``pdngen`` from a candidate grid script. With the unchanged ``flow/pdn.tcl`` this gives 2.1's supply wiring exactly. Sign-off then ran ``--only power,ir`` on each trial DEF, from a scratch configuration in the build folder like ``signoff/punata_met.toml``. It includes the 1.125 GHz limits, sets ``SPEED_GRADE = "1125"`` in both modes, takes the 2.1 netlist and GDS, and runs the workload with ``clk`` at 0.889 ns from a copy of the design file. The scratch configuration and the trial script were not committed. The straps added in the committed grid overlap 2.1's signal wires on 79 M5 segments of 69 nets and 4 M7 segments of 4 nets. These shorts are accepted here, since only the drop is judged. The row-end pair stood 26 nm further east in trials 1 and 3, at a fixed offset, than the rows give it in trials 2 and 4.

Every run drew 47.43 mW at TT, of which 31.54 mW in the SRAMs (45.58 and 30.54 mW at 1.0625 GHz in run 24). From the reports:

.. code-block:: text

   total            47.43 mW on the run test=workload, mode func, corner TT
   period/clk       the workload test=workload runs clk at 0.889 ns, and the mode func signs it off at 0.889 ns
   2.1, run 24:     drop/VDD 1.3287 % (at most 2), 9.3 mV at u_sram_banks.g_bank[0].u_sram (10.088, 95.568)
   2.1, 1.125 GHz:  drop/VDD 1.3749 % (at most 2), 9.62 mV at u_sram_banks.g_bank[0].u_sram (10.088, 95.568)
                    drop/VSS 1.4413 % (at most 2), 10.1 mV at u_sram_banks.g_bank[0].u_sram (10.088, 95.184)
   trial 4:         drop/VDD 0.70114 % (at most 2), 4.91 mV at u_sram_banks.g_bank[0].u_sram (10.088, 95.568)
                    drop/VSS 0.93071 % (at most 2), 6.51 mV at u_sram_banks.g_bank[0].u_sram (10.088, 95.184)

Static drop, with the worst place and the worst standard cell beside the SRAM groups (build folder of each run under ``build/trial``):

===============  ==========================================================  ========  ========  ======  ===============  ==========
run              grid                                                        VDD       VSS       worst   row ends, mV     folder
===============  ==========================================================  ========  ========  ======  ===============  ==========
2.1, run 24      2.1, at 1.0625 GHz                                          1.3287%   1.3929%   bank 0  not traced       run 24
2.1              2.1                                                         1.3749%   1.4413%   bank 0  8.87, 8.47       so-base
trial 1          SRAM M5 at 1.35 um, M5 pair at the row ends                 1.2519%   1.3126%   bank 0  6.10, 6.82       so-candC
trial 2          M7 at 5.4 um in the SRAM grid, M5 pair at the row ends      0.9331%   1.1517%   bank 4  5.04, 6.06       so-candD
trial 3          trials 1 and 2 together                                     0.7847%   0.9856%   bank 4  4.56, 5.77       so-candB
trial 4          SRAM M5 at 1.35 um, core M7 at 5.4 um over the SRAM groups  0.7011%   0.9307%   bank 0  4.73, 5.68       so-candE
===============  ==========================================================  ========  ========  ======  ===============  ==========

- Trial 1 attacks the vias and rails over the banks. M5 straps at a quarter of the core pitch give twice as many M6 to M5 and M5 to M4 vias per bank, and bring the rail middles to 0.42 and 0.61 um from a strap (0.93 and 0.74 um in 2.1). It also feeds the row ends from both sides. The banks gain 0.12 and 0.13 points, too little for a layout that may draw more than 2.1.
- Trial 2 halves the M7 pitch over each bank instead, through an M7 layer in the SRAM grid, and gains 0.44 and 0.29 points. M7 and M6 were the larger share of the drop, and with M7 straps closer to the M9 stripes the M8 run shrinks too.
- Trial 3 takes both, and the dense M5 adds 0.15 and 0.17 points. An M7 layer in the SRAM grid removes the core M7 over each SRAM and its halo, however. The core M7 pieces of VSS left between the two SRAM groups then reach no M8 stripe of their own, and the channel repair of ``pdngen`` added a VSS M8 stripe 44 um long at y = 55.156 um to feed them, against the plan of a change below M8.
- Trial 4 keeps the core M7 and adds one pair midway between each two of the core's, from the core's west edge to the groups' east edge, so M7 runs at 5.4 um over all of the SRAM groups and their channels. M8 and M9 stay exactly as in 2.1, and the drop is the lowest of the four. We kept it.

Fix
---

``flow/pdn.tcl`` now builds the grid of trial 4:

- The SRAM grid has M5 straps at a pitch of 1.35 um in place of 2.7 um, twelve of each net over each bank.
- The core grid has one more M7 pair at each half pitch over the SRAM groups. Their number comes from the SRAMs' east edge, three pairs in this floorplan, at x = 9.128, 19.928 and 30.728 um for VSS.
- The core grid has one more M5 pair 0.2 um inside the west end of the rows beside the SRAM groups, found from the rows and the SRAMs. The script stops when no row starts east of the SRAMs, which we saw it do on a copy with bank 1 moved near the east edge.
- M6, M8, M9 and the cut pitches of V6, V7 and V8 stay as they were.

``make floorplan THREADS=4`` in a build folder of its own (synthesis and the floorplan stage) built the new grid with no warning from ``pdngen``, and ``check_power_grid`` found every shape of VDD and VSS connected. Its supply wiring equals the trial 4 DEF's shape for shape, since the SRAMs and rows stand as in 2.1. Against 2.1's wiring it adds 98 M5 straps (96 over the SRAMs and the pair at the row ends), six M7 straps, 2,688 V4 vias onto the SRAMs' rails, 424 V5, 120 V6 and 30 V7 arrays, and 391 via stacks from M2 to M5 on the row-end pair. M8, M9 and V8 are unchanged.

The new layout may draw up to 15.0 mW of standard-cell power at full load, 10.4% above 2.0's 13.589 mW. Scaling all of trial 4's drop by that share, on top of the 1.125 GHz activity already in it and with the SRAMs' fixed 1.5 mW included, gives 0.77% on VDD and 1.03% on VSS. That is an estimate, not a measurement.

Routing tracks
--------------

Share of each layer left to signals after the straps, from the supply wiring of 2.1 and of the new floorplan, over the core, over the strip of the SRAM groups (x below 39.168 um) and east of it. The last column is the share of the strip's tracks that 2.1's signal wires use.

=====  ==========  ==========  ===========  ===========  ===========  ===========  ================
layer  core, 2.1   core, new   strip, 2.1   strip, new   east, 2.1    east, new    signals in strip
=====  ==========  ==========  ===========  ===========  ===========  ===========  ================
M5     95.2%       93.7%       93.6%        87.6%        95.6%        95.4%        2.8%
M6     89.2%       89.2%       89.4%        89.4%        89.1%        89.1%        16.6%
M7     89.9%       88.0%       88.6%        80.1%        90.3%        90.3%        0.6%
=====  ==========  ==========  ===========  ===========  ===========  ===========  ================

Over the bank outlines alone, the straps take 16.6% of M5 (8.3% before) and 19.0% of M7 (12.7%). The west inputs cross the banks on M6, which is why that layer was left alone. Over the whole core M7 now keeps 88.0% for signals, below the 89% of the earlier grid. The loss lies in the strip of the SRAM groups, where signals used 0.6% of M7 in 2.1. East of the strip every layer keeps at least 89%.

Not checked
-----------

- No layout past the floorplan was built with the new grid. Placement, routing around the SRAM pins and the channel between the bank columns, the router's checks, DRC and timing are open, and so is sign-off's grid check, which needs a placed DEF.
- The drop figures are those of 2.1's cells, placement and activity with the new grid laid over its routed wires. The new layout's power and placement will differ, and the 15.0 mW case above is scaled, not run.
- The trial DEFs short the added straps to some of 2.1's signal wires, and the power check extracted its parasitics from them. Its total moved by 2 uW (47.429 to 47.431 mW).
- Current density is not judged by sign-off, and we did not check it.
- The split of the drop by layer comes from our rebuild of the current reports, which runs up to 1.5 mV above the reported drop at the banks. The script stayed in the build folder.
