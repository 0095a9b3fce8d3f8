Run 30: the branch balance target and the core clock's reference arrivals
=========================================================================

Run 28 left one target of 3.0 open: the early ``clk`` reference arrival at SS was 206.44 ps, 5.04 ps
after 1.0's 201.4 ps, against 5 ps. The budgets count from the register nearest the mean midpoint
arrival of the registers, so the figure moves with the mean. In run 28 the mean midpoint lay 2.9 ps
later than 1.0's, and the reference's spread from early to late was 37.1 ps against 1.0's 41.4 ps,
which put its early arrival another 2.15 ps later.

Cause and change
----------------

``flow/clock_tree_repair.tcl`` balances the branches below the tree's taps to a target, the ninth
decile of the branches' middle arrivals after placement, and puts delay buffers ahead of every
branch more than 6 ps below it. In run 28 the 328 branches' middles ran from 153.1 to 291.7 ps,
the target was 260.2 ps and 383 delay buffers went in. The eighth decile lay at 255 ps. The target
was moved to the 85th percentile, 257.1 ps, which lowers the balanced branches by about 3 ps and
with them the mean, and leaves the 15% of branches above it late. Nothing else changed: the
synthesis, floorplan and placement are those of run 28 up to the balance, whose branch deciles are
the same.

The layout was built twice from commit 3bc4858 with the change, at four and at eight threads. The two
final DEFs and netlists are equal byte for byte.

Result
------

Own checks and a sign-off subset (``signoff run signoff/punata_met_1125.toml --only
slack,electrical,corners``) on the layout at four threads, against run 28's layout:

==============================================  ======================  ======================
figure                                          run 28 (ninth decile)   run 30 (85th pct.)
==============================================  ======================  ======================
delay buffers of the branch balance             383                     346
``clk`` reference at SS, late/early             243.52/206.44 ps        241.02/203.08 ps
against 1.0's 242.8/201.4 ps                    +0.7/+5.04 ps           -1.8/+1.68 ps
``clk`` reference at FF, late/early             153.04/128.18 ps        149.79/128.37 ps
against 1.0's 150.3/127.8 ps                    +2.7/+0.4 ps            -0.5/+0.6 ps
``hclk`` reference at SS, late/early            73.00/60.24 ps          72.59/60.94 ps
functional setup at SS, 1.125 GHz (sign-off)    +16.81 ps               +15.50 ps
hold at FF (sign-off)                           +12.05 ps               +11.24 ps
electrical, corners (sign-off)                  pass                    pass
insertion of ``clk`` at SS / FF                 286.8 / 175.8 ps        283.5 / 175.1 ps
SLVT share                                      3.2% of 52,457          3.1% of 52,693
flops behind clock gates                        98.3%                   98.3%
hold-fix cells (delay cells)                    2,650 (754)             2,794 (787)
cells, standard-cell area without fill, taps    52,457, 8,281.1 um2     52,693, 8,304.5 um2
spare cells, share of that area                 1.60%                   1.59%
full-load standard-cell power, SS, 1.125 GHz    14.493 mW               14.479 mW
quarter / idle share                            41.2% / 13.7%           41.2% / 13.7%
leakage at idle, SS                             0.346 mW                0.342 mW
view timing check, 1.125 GHz                    pass (run 29)           pass
trial top with 1.0's arrivals at 889 ps         pass, 57.2 ps north     pass, 58.2 ps north
==============================================  ======================  ======================

The area is the sum of the masters' areas over the final database's cells, without the SRAMs and the
fill, tap and decap cells, as in runs 27 and 28. The reference arrivals are those of the view timing
check's flat timing, with the views' constraints and the hand-off SPEF.

Every ``clk`` reference arrival now lies within 1.8 ps of 1.0's. With the reference register
nearer the output registers in the tree, the outputs' pessimism in the view timing check at SS fell
from up to 37.35 ps to 7.14 ps. The cost is 0.8 to 1.3 ps of setup and hold slack at the worst
endpoints and 144 more hold-fix cells, within the limit of 2,900. The change was taken into the flow,
and the layout signed off as 3.0 (run 31).
