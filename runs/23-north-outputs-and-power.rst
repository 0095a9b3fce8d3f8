North outputs and full-load power of 2.0 against earlier releases
=================================================================

Release 2.0 keeps the 1.1 function, pins and budgets, but its north outputs have less setup slack than in 1.0, and its logic draws more at full load than in 1.1. We traced both on the committed layouts and reports and built nothing new for 2.0.

Release 1.0 was rebuilt from commit 1e122df in a build folder of its own with ``make final THREADS=4`` (13 minutes). Its final DEF and netlist have the SHA-256 that the 1.0 hand-off manifest gives. Both releases' final databases, and the databases just before leakage recovery (``6_1_fill.odb``), were then timed with ``make north-paths REPORT_DB=...``, which extracts the database afresh and times every north output at SS from the views' constraints, as the view timing check's flat run does. It reproduces the 19.58 ps of ``pu_neutral_data[29]`` in 2.0. Every setup figure below comes from these four runs. Hold at FF, the leakage of the output cones and the metal what-if come from sessions of our own that load the same databases in the same way, and those scripts were not kept.

North outputs
-------------

Leakage recovery sets the final slack of the north outputs in both releases. Before it, they had 125.6 ps or more in 1.0 and 101.8 ps or more in 2.0. The recovery then moves the port register, the inverter after its QN and the buffers after that to slower flavours for as long as the worst slack of the whole block stays above its 10 ps limit, since the rounds judge each cell by the slack through it alone. It took 21 to 101 ps from the north outputs of 1.0 (median 86) and 20 to 96 ps from those of 2.0 (median 54). The loss on ``pu_neutral_data[29]`` comes from that step, once the 2.0 path had a hold buffer in it:

- The hold repair at global route put a ``BUFx2`` between the port buffer and the pin on 16 of the 37 north outputs in 2.0, and on none in 1.0. With the port registers 8.8 to 29.6 um from their pins in the 8 um region (median 11.2, against 2.6 to 19.6 and a median of 5.0 in 1.0), that buffer drives about 9.7 um of wire and the 5 fF load. Before recovery it cost those 16 outputs 17 to 36 ps against 1.0 (mean 26). The other 21 came out within 15 ps of 1.0, either side.
- Leakage recovery then took ``pu_neutral_data[29]`` from 115.71 to 19.58 ps. The register went from LVT to the SRAM flavour (57.4 ps more clock-to-output), and the inverter, the port buffer and the hold buffer to the SRAM flavour as well (15.4, 9.6 and 13.1 ps).
- In flat timing, 2.0 gains 8.1 ps of required time on this path: the reference register's early arrival is 3.05 ps later and the clock reconvergence credit is 5.1 ps larger. The trial top gets neither, because it uses 1.0's arrivals and the views carry no reconvergence credit. This is most of the gap between the 19.1 ps that the trial top lost (19.8 to 0.70) and the 12.2 ps that flat timing lost between the worst ports.
- The flop flavour step did not touch these registers. All 37 were LVT at the tree stage, at global route and before recovery, in both releases. The delay cells and the spare cells are on none of these paths.

``pu_neutral_data[29]`` at SS, flat timing at the block's pin, ps (fF and um where given):

==========================  ====================  ====================  ====================  ====================
stage                       1.0, before recovery  1.0, final            2.0, before recovery  2.0, final
==========================  ====================  ====================  ====================  ====================
clock at the register       244.85                244.58                243.54                243.26
register (``SDFHx1``)       LVT                   SRAM                  LVT                   SRAM
clock to QN                 65.53 (1.44 fF)       123.85 (1.35 fF)      66.47 (1.36 fF)       123.89 (1.24 fF)
inverter (``INVx1``)        17.57, RVT            26.62, SRAM           10.72, LVT            26.16, SRAM
port buffer (``BUFx2``)     43.89, RVT, 5.13 fF   59.51, SRAM, 5.13 fF  28.97, RVT, 0.57 fF   38.54, SRAM, 0.54 fF
hold buffer (``BUFx2``)     none                  none                  43.30, RVT, 5.85 fF   56.39, SRAM, 5.85 fF
wires, to the pin           0.73                  0.72                  2.21                  2.21
register to pin             3.3 um                3.3 um                9.2 um                9.2 um
arrival                     372.56                455.29                395.22                490.44
reference, early            204.46                201.36                205.31                204.41
reconvergence credit        1.52                  1.52                  6.62                  6.61
required                    504.98                501.88                510.93                510.02
slack                       132.42                46.59                 115.71                19.58
==========================  ====================  ====================  ====================  ====================

The required time is the 941 ps edge, plus the reference's early arrival and the credit, less 30 ps of uncertainty and the 612 ps budget. The port load is the 5 fF of the constraints and the wire to the pin.

The worst north outputs of either release, flat at SS, ps:

========================  ===========  ===========  ===========  ===========  ===========================
port                      1.0, before  1.0, final   2.0, before  2.0, final   2.0 register, hold buffer
========================  ===========  ===========  ===========  ===========  ===========================
``pu_neutral_data[29]``   132.42       46.59        115.71       19.58        SRAM, yes
``pu_neutral_data[9]``    137.01       40.16        101.77       33.36        RVT, yes
``pu_neutral_data[34]``   138.24       40.32        102.03       34.69        RVT, yes
``pu_neutral_data[33]``   134.52       50.57        102.15       34.97        RVT, yes
``pu_neutral_data[28]``   137.79       40.61        102.62       35.30        RVT, yes
``pu_neutral_data[35]``   130.36       68.95        134.95       38.98        SRAM, no
``pu_neutral_data[8]``    132.85       31.81        103.84       74.80        RVT, yes
``pu_neutral_valid``      130.23       32.22        115.69       56.87        RVT, no
``pu_neutral_data[2]``    133.39       33.77        138.42       84.68        RVT, no
========================  ===========  ===========  ===========  ===========  ===========================

In 1.0 the recovery left 24 of the 37 registers in the SRAM flavour, and in 2.0 two. In 2.0 the hold buffers took the room, and the recovery slowed the cells after the registers instead. Run 16 gave 30.0 ps as 1.0's flat figure. The rebuilt 1.0, with the same DEF and today's timer, gives 31.81 ps on ``pu_neutral_data[8]``, and we have not traced the 1.8 ps.

From the reports:

.. code-block:: text

   2.0 final:  pu_neutral_data[29]  19.58  243.26  123.89  121.09  2.21  490.44  510.02  3   9.2  yes  SDFHx1_ASAP7_75t_SRAM
   2.0 before: pu_neutral_data[29] 115.71  243.54   66.47   83.00  2.21  395.22  510.93  3   9.2  yes  SDFHx1_ASAP7_75t_L
   1.0 final:  pu_neutral_data[8]   31.81  246.41  132.95   89.76  0.94  470.07  501.88  2   7.6   no  SDFHx1_ASAP7_75t_SRAM
   1.0 before: pu_neutral_data[21] 125.63  246.32   79.68   51.49  1.87  379.35  504.98  2  19.6   no  SDFHx1_ASAP7_75t_L
               (port, slack, clock, clock to output, cells, wires, arrival, required, stages, pin distance, region, register)
   2.0 leakage recovery:  Setup slack at WC: 21.25 ps before, 10.00 ps after
                          Cells by flavour after: SL 1374 L 5975 R 8820 SRAM 35854
   1.0 leakage recovery:  Setup slack at WC: 28.73 ps before, 10.01 ps after
   2.0 hold repair at global route: Found 114 endpoints with hold violations. Inserted 880 hold buffers.

The hold buffers were not needed for sign-off. With routed wires and the sign-off constraints, 1.0's north outputs kept 26.8 ps of hold at FF or more before recovery and had no hold buffer. We have not reproduced the global route's own estimate that found the 2.0 ones short of the 15 ps margin.

Fix for the next layout
-----------------------

Cells on the paths from the output registers to the output pins should stay out of leakage recovery and out of the flop flavour step:

- ``flow/leakage_recovery.tcl``, at its candidates: skip every cell in ``get_fanin -to $outputs -flat -only_cells`` for the data outputs (``pu_*``, ``met_*`` and the AHB read port). That is the output registers and the inverters, port buffers and hold buffers after them: 661 cells in 2.0, 128 of them on the north outputs.
- ``flow/clock_tree_repair.tcl``, at the flop flavour: skip the registers of the same cones (``-startpoints_only``, 233 in 2.0). They took no part in this loss, but the step must not move a register that the recovery may no longer touch.

In 2.0 the rule would have left the north outputs at their slack before recovery, 101.8 ps or more at the pins in flat timing. The trial top with 1.0's arrivals read 18.9 ps less than flat timing on ``pu_neutral_data[29]``, so about 80 ps would remain there. At SS, those cells leak 1.79 uW before recovery and 0.49 uW after it in 2.0 (north outputs alone: 1.11 and 0.20 uW). The rule therefore costs about 1.3 uW, against the 0.15 mW that idle has to spare. Hold at FF on the north outputs was 35.8 ps or more before recovery. The hold buffers then cost setup but no longer decide it, and we would leave them to the repair.

In metal alone
--------------

The flavours can't be restored in metal, since a threshold swap is a resize. The hold buffers can be bypassed on their 16 outputs. The port nets of these outputs run on M1 to M5 up to the M5 pins, so the pin can be joined to the port buffer's output below M6. The hold buffer stays in place with its input on that net and its output open, and no cell is added, removed, moved or resized. We timed this as a what-if in one session, with the wire capacitance of each port net put on its pin and the wire's resistance left out (about 1.5 ps):

.. code-block:: text

   setup, SS:  pu_neutral_data[29]  19.58 -> 51.36   pu_neutral_data[9]  33.36 -> 81.25   worst now pu_neutral_data[35] 38.98 (no hold buffer)
   hold, FF:   bypassed outputs 34.6 ps or more, worst north output unchanged at 31.80 (pu_neutral_data[0])

The worst north output would then be ``pu_neutral_data[35]``, at 39.0 ps flat and 21.5 ps at the trial top with 1.0's arrivals, where 1.0 had 19.8 ps. Flavours and register places stay as they are. The bypass reroutes 32 nets, the port net and the port buffer's net of each output, none of them on M6. Release 2.1 made it in its ECO (run 22), where the north outputs came out at 38.94 ps flat at SS, worst ``pu_neutral_data[35]``, and 21.44 ps at the trial top with 1.0's arrivals.

Full-load power
---------------

Full load at SS is 13.589 mW in 2.0 and 13.620 mW in 1.1. The difference of -0.031 mW is the sum of -0.153 mW in hold cells, +0.022 mW in spare cells and +0.100 mW in the rest. The logic class alone rose by 0.070 mW. Run 20 gave 0.12 mW for its fifth layout, and the released seventh layout draws less.

We split the committed breakdowns by unit and class from their instance tables: those of 2.0's power check in ``build/power``, and those of 1.1's in the main build (``build/eco1/power``), whose breakdown equals the committed 1.1 one byte for byte. The power check was not run again.

By class at full load, SS, mW:

====================  ======  ======  =======
class                 1.1     2.0     change
====================  ======  ======  =======
logic                 4.7714  4.8409  +0.0695
gated flops           4.9850  5.0111  +0.0261
spare cells           none    0.0216  +0.0216
gate group buffers    0.0799  0.0970  +0.0171
ungated tree          0.1612  0.1669  +0.0057
bus clock tree        0.0202  0.0244  +0.0042
port buffers          0.1016  0.1051  +0.0035
trunk and H-tree      0.1952  0.1986  +0.0034
ungated flops         0.2044  0.2022  -0.0022
leaf clock gates      0.9591  0.9513  -0.0078
tree below gates      1.6619  1.6420  -0.0199
hold buffers          0.4780  0.3250  -0.1530
total                 13.620  13.589  -0.0311
====================  ======  ======  =======

The logic's rise by unit, mW: lane 0 charged projection +0.045, lane 0 ingest +0.027, lane 1 charged projection +0.025, neutral scheduler +0.022 and neutral projection +0.012. Against these stand repair buffers outside any unit at -0.039 and the two link arrays at -0.019. Of the 0.070 mW, 0.063 mW is switching. For each logic cell we divided its switching power by the capacitance that it drives (routed wire from the SPEF, pins from the SS Liberty), which gives its activity. With that, the switching change splits as follows:

- Wire capacitance, +0.073 mW. The wire that each toggle drives grew by 4.5%, and most in lane 0 ingest (+36%), the neutral scheduler and lane 0 charged projection (+22%) and the SRAM wrapper (+20%). Sign-off measured 294,305 um of wire in 2.0 against 286,202 um in 1.1. We did not separate the placement's changes (spare cells, fixed pins, the north region, the new netlist).
- Pin capacitance, +0.030 mW. The floorplan repair of 1.0 had made 3,058 inverters ``INVxp33`` (1,016 fF less input capacitance at SS), and 2.0 keeps them ``INVx1``. At 1.1's activity that accounts for about 0.013 mW in logic and 0.004 mW in flops. The rest comes with sizing: the tree stage's repair sized 2,015 cells up in 2.0 against 1,947 in 1.0.
- Activity, -0.040 mW. Repair buffers outside the units carry less (-0.044 mW), as does lane 1's link array (-0.019 mW). Lane 0's charged projection carries 7% more (+0.024 mW). Its RTL is unchanged, but synthesis of the merged RTL gave it 2,886 cells against 2,792 in 1.0's netlist, and every unit's cell count moved by up to 94.

The gated flops rose by 0.026 mW through flop sizes. Flops that 2.0 has in another size than 1.1 add 0.062 mW, and 421 scan flops are x2 or larger against 254. Threshold changes alone save 0.031 mW. After the flop flavour step the tree stage's setup repair began at -179.3 ps on 226 ends, against -117.0 ps on 57 ends in 1.0, and sized more flops and logic up. The clock levels together add 0.003 mW. Two more gate group buffers add 0.017 mW, and the tree below the gates and the leaf gates draw 0.028 mW less. The spare cells draw 0.022 mW of their own, most of it in the flops' internal power.

.. code-block:: text

   1.1, by class:  logic 4.7714   gated flops 4.9850   hold buffers 0.4780   total 13.6201
   2.0, by class:  logic 4.8409   gated flops 5.0111   hold buffers 0.3250   spare cells 0.0216   total 13.5890
   2.0 tree stage: Flop flavour: 9208 flops to the SRAM flavour
                   worst slack max -179.3
                   Resized 18872 instances: 2015 up, 0 up match, 1070 down, 15787 VT
   1.0 tree stage: Found 57 endpoints with setup violations.
                           0 |       0 |       0 |        0 |      0 |     0 |    +0.0% | -117.044 |    -1276.0 |     57 |
                   Resized 18757 instances: 1947 up, 0 up match, 907 down, 15903 VT

The 0.100 mW therefore splits into logic switching (+0.063 mW: wire +0.073, pins +0.030, activity -0.040), the logic's internal power and leakage (+0.006 mW), gated flops (+0.026 mW), clock levels (+0.003 mW), port buffers (+0.004 mW) and ungated flops (-0.002 mW). Of the causes named for it, the new layout's wires weigh most. Sizing after the flop flavour step comes next, with the inverters that 2.0 no longer shrinks, and then the resynthesized netlist of lane 0's charged projection. The flavour swaps themselves save power.

Not checked
-----------

- No layout was built with the rule above. Its figures are those of the 2.0 database before recovery, and the trial top figure is estimated from the offset on one port.
- The trial top was not run for 1.0 or for the what-ifs. 1.0's 19.8 ps is that of run 16.
- Why the hold repair at global route buffered 16 north outputs in 2.0 and none in 1.0, and the 1.8 ps between run 16's flat figure for 1.0 and today's.
- The metal bypass was later made as part of the 2.1 ECO and signed off with it (runs 22 and 24); the figures above are those of the what-if.
- Setup at TT and FF, and the north inputs, which keep 28.6 ps at the trial top.
- Which placement change made the longer wires. The power split uses the zero-delay activity of the power check's traces, and the pins' capacitance attribute in the SS Liberty.
