Power breakdown of the frozen design
====================================

The power check of run 10 gives the ratios alone: idle 20.9% of full load against 15%, quarter occupancy 44.98% against 45%. Before any further change we broke the three workloads down by unit and by clock tree level on the same routed layout, rebuilt from commit 044d04e (the flow and RTL of 8365d73, 57,242 placed cells). The bench runs ``workload``, ``quarter`` and ``idle`` were traced on the final netlist and analysed at SS with its parasitics, as ``make power-check`` does. ``scripts/power_breakdown.py`` then sorts every instance's power (the timer's per-instance report) into a unit, from its hierarchical name or for cells added in the layout from the cells on its nets, and into a class, by walking the clock tree from ``clk`` and ``hclk``. The tables are in ``build/power/breakdown.txt`` after each power check. Figures are in mW at SS with the SRAMs left out, so each total is the standard-cell figure of the ratio table. Each group gives total, switching and leakage power, and internal power is the rest.

Standard-cell totals: full load 14.722, quarter 6.622, idle 3.070 mW.

By clock tree level and class
-----------------------------

.. code-block:: text

                                           full    switch      leak   quarter    switch      leak      idle    switch      leak
   gate group buffers                    0.6584    0.4857    0.0064    0.6584    0.4857    0.0064    0.6584    0.4857    0.0064
   logic                                 5.1023    2.9796    0.1359    1.8070    1.0588    0.1460    0.5102    0.2760    0.1587
   trunk and H-tree                      0.3271    0.1176    0.0076    0.3271    0.1176    0.0076    0.3271    0.1176    0.0076
   leaf clock gates                      0.5317    0.0965    0.0785    0.4094    0.0387    0.0810    0.3268    0.0100    0.0820
   gated flops                           5.1131    0.7911    0.0622    1.7940    0.2290    0.0629    0.2893    0.0081    0.0619
   hold buffers                          0.7957    0.2248    0.0142    0.4019    0.1012    0.0159    0.2018    0.0366    0.0237
   ungated tree                          0.2010    0.0860    0.0014    0.2010    0.0860    0.0014    0.2010    0.0860    0.0014
   ungated flops                         0.1906    0.0115    0.0013    0.1946    0.0147    0.0012    0.1814    0.0086    0.0012
   tree below gates                      1.5306    0.9643    0.0284    0.5693    0.3408    0.0317    0.1337    0.0598    0.0340
   SRAM clock buffers                    0.1079    0.0889    0.0006    0.1079    0.0889    0.0006    0.1079    0.0889    0.0006
   port buffers                          0.1322    0.0838    0.0007    0.1206    0.0704    0.0007    0.1009    0.0537    0.0008
   bus clock tree                        0.0284    0.0076    0.0013    0.0284    0.0076    0.0013    0.0284    0.0076    0.0013
   bus clock gates                       0.0027    0.0000    0.0017    0.0027    0.0000    0.0017    0.0027    0.0000    0.0017
   total                                14.7215    5.9374    0.3403    6.6222    2.6394    0.3585    3.0695    1.2386    0.3815

The part of the tree that runs in every cycle draws 1.62 mW at idle: the group buffers (0.66), trunk and H-tree (0.33), the leaf gates' own power (0.33), the ungated flops' tree (0.20) and the SRAM clock buffers (0.11). The 52 group buffers cost most because each drives up to ten gate clock pins of 2.14 fF, about 4.6 flop clock pins each, and that load switches in every cycle. A closed ICGx1 still draws about 0.72 uW of internal power, so with its share of the group net a gate costs about 2 uW per cycle whether it opens or not. Of the 363 gates, 63 are clones in further tiles, 44 of them with fewer than 16 flops.

By unit
-------

.. code-block:: text

                                           full    switch      leak   quarter    switch      leak      idle    switch      leak
   clock distribution                    1.1414    0.7004    0.0156    1.1414    0.7004    0.0156    1.1414    0.7004    0.0156
   neutral scheduler                     1.7574    0.5126    0.0365    0.9069    0.2648    0.0425    0.3216    0.0906    0.0482
   layout, no unit                       0.5086    0.2618    0.0026    0.3747    0.1730    0.0026    0.3053    0.1266    0.0032
   lane 0 ingest                         0.9306    0.3210    0.0166    0.5241    0.1933    0.0172    0.2620    0.0943    0.0183
   lane 0 link array                     2.4638    1.0618    0.0730    0.8191    0.3007    0.0756    0.2570    0.0504    0.0775
   lane 1 ingest                         0.8534    0.2712    0.0137    0.4577    0.1587    0.0143    0.2209    0.0761    0.0152
   lane 1 link array                     2.3844    0.9934    0.0642    0.7905    0.2829    0.0659    0.2196    0.0377    0.0660
   control and crossings                 0.0610    0.0067    0.0097    0.0487    0.0039    0.0098    0.0484    0.0038    0.0098
   frame control                         0.0475    0.0166    0.0030    0.0470    0.0165    0.0030    0.0464    0.0162    0.0030
   neutral projection                    1.1996    0.4637    0.0179    0.3887    0.1436    0.0189    0.0416    0.0034    0.0274
   SRAM wrapper                          0.1594    0.1233    0.0004    0.0863    0.0659    0.0004    0.0407    0.0308    0.0006
   lane 0 charged projection             1.4185    0.5388    0.0178    0.3837    0.1359    0.0188    0.0351    0.0031    0.0190
   lane 1 charged projection             1.4097    0.5447    0.0166    0.3848    0.1379    0.0175    0.0348    0.0016    0.0174
   neutral and MET other                 0.0744    0.0390    0.0203    0.0450    0.0146    0.0236    0.0284    0.0007    0.0272
   lane 0 residual                       0.1255    0.0311    0.0124    0.0914    0.0186    0.0125    0.0228    0.0004    0.0119
   lane 1 residual                       0.1327    0.0325    0.0127    0.0972    0.0194    0.0131    0.0222    0.0004    0.0118
   MET close                             0.0495    0.0179    0.0066    0.0318    0.0091    0.0066    0.0187    0.0019    0.0086
   reset synchronizer                    0.0026    0.0000    0.0004    0.0026    0.0000    0.0004    0.0026    0.0000    0.0004
   lane 1 other                          0.0014    0.0010    0.0001    0.0006    0.0003    0.0002    0.0003    0.0000    0.0003
   total                                14.7215    5.9374    0.3403    6.6222    2.6394    0.3585    3.0695    1.2386    0.3815

At idle the link arrays, residuals and projection units draw almost nothing but leakage and their gates' clock pins, so their leaf gates never open in an empty frame. Ingest and the neutral scheduler stay active, because the frame counters, the control gate of each lane and the scheduler's window timers and park entries run in every frame. "Clock distribution" holds the trunk, H-tree, group, ungated and SRAM clock buffers, and "layout, no unit" the hold and port buffers whose nets reach no named unit.

Twenty largest groups at idle
-----------------------------

.. code-block:: text

                                           full    switch      leak   quarter    switch      leak      idle    switch      leak
   clock distribution / gate group bu    0.6584    0.4857    0.0064    0.6584    0.4857    0.0064    0.6584    0.4857    0.0064
   clock distribution / trunk and H-t    0.3271    0.1176    0.0076    0.3271    0.1176    0.0076    0.3271    0.1176    0.0076
   layout, no unit / hold buffers        0.2272    0.0784    0.0011    0.1468    0.0396    0.0010    0.1113    0.0221    0.0015
   clock distribution / SRAM clock bu    0.1079    0.0889    0.0006    0.1079    0.0889    0.0006    0.1079    0.0889    0.0006
   layout, no unit / port buffers        0.1235    0.0796    0.0005    0.1112    0.0662    0.0005    0.0943    0.0517    0.0006
   neutral scheduler / gated flops       0.9032    0.0951    0.0051    0.4115    0.0409    0.0052    0.0923    0.0035    0.0050
   neutral scheduler / logic             0.2397    0.1293    0.0135    0.1659    0.0917    0.0179    0.0834    0.0483    0.0219
   lane 0 link array / leaf clock gat    0.1120    0.0148    0.0212    0.0886    0.0035    0.0214    0.0792    0.0001    0.0215
   lane 0 ingest / logic                 0.1594    0.1183    0.0020    0.1367    0.0971    0.0021    0.0738    0.0524    0.0023
   lane 1 ingest / logic                 0.1172    0.0819    0.0013    0.1156    0.0810    0.0013    0.0729    0.0536    0.0015
   lane 1 link array / leaf clock gat    0.0866    0.0051    0.0169    0.0728    0.0016    0.0172    0.0655    0.0001    0.0172
   lane 1 ingest / gated flops           0.4187    0.0467    0.0030    0.1822    0.0177    0.0029    0.0653    0.0023    0.0028
   neutral scheduler / leaf clock gat    0.1319    0.0462    0.0121    0.0940    0.0231    0.0130    0.0644    0.0086    0.0133
   lane 0 ingest / gated flops           0.4218    0.0516    0.0030    0.1845    0.0194    0.0029    0.0639    0.0020    0.0028
   lane 0 link array / logic             1.2968    0.7576    0.0274    0.3471    0.2030    0.0285    0.0586    0.0245    0.0281
   layout, no unit / ungated tree        0.0575    0.0224    0.0001    0.0575    0.0224    0.0001    0.0575    0.0224    0.0001
   neutral scheduler / tree below gat    0.3376    0.2097    0.0036    0.1579    0.0940    0.0042    0.0560    0.0291    0.0048
   lane 0 link array / ungated flops     0.0540    0.0041    0.0005    0.0538    0.0044    0.0005    0.0523    0.0036    0.0005
   lane 1 link array / ungated flops     0.0528    0.0038    0.0002    0.0525    0.0041    0.0002    0.0511    0.0035    0.0002
   lane 1 link array / logic             1.2404    0.7089    0.0246    0.3418    0.1955    0.0249    0.0506    0.0231    0.0225
   clock distribution / ungated tree     0.0481    0.0082    0.0010    0.0481    0.0082    0.0010    0.0481    0.0082    0.0010

Cells by class: SRAM 8, SRAM clock buffers 8, bus clock gates 6, bus clock tree 39, gate group buffers 52, gated flops 11035, hold buffers 10349, leaf clock gates 363, logic 33698, port buffers 426, tree below gates 991, trunk and H-tree 31, ungated flops 180, ungated tree 64.

What follows
------------

About 60% of the leaf gates belong to units that stay idle in an empty frame (link arrays 173, residuals 26, projection units 20, MET close 3), and the group buffers and gate clock pins above them run anyway. This is the case for a second gating level: one gate per unit and tap tile, enabled by a registered unit-busy signal, in place of the group buffers. The breakdown also points at the 44 small gate clones, the 16 tap buffers (BUFx12f, 0.17 mW at idle) and the SRAM clock pins, which run in every cycle although an SRAM is accessed in few of them.

Not measured here: the power at TT and FF, and glitch power, since the trace carries zero-delay activity.
