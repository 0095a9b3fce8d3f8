Clock tree above the gates and port data registers
==================================================

Run 07 left idle standard-cell power at 32.8% of full load and quarter occupancy at 53.3%. A breakdown of its clock network by position in the tree, from the idle trace on the routed layout, showed where the idle power went:

.. code-block:: text

   group                          cells   idle, mW
   buffers above the leaf gates     399      2.730
   buffers below the gates          581      0.212
   ungated flops                    601      0.838
   gated flops                   10,458      0.469
   clock gates                      290      0.311

The 399 buffers above the gates ran in every cycle and drew 16% of full load on their own, more than the idle limit. 132 of them had a fanout of one: the tree builder had balanced gates with shallow branches against deep ones by delay buffers above the gate. Placement repair had also sized most gates up to ICGx5 to ICGx8DC, whose clock pin (5.9 fF for the DC gates) loads the tree in every cycle.

Fix, commit d20abff
-------------------

- Each tap drives one BUFx6f for every group of up to ten gates of its tile (the tile's gates are halved across the longer side until ten or fewer are left) and one BUFx4 for the tile's ungated flops. The tap nets and group nets are fixed before the tree builder runs, so it builds only below the gates and the ungated buffers.
- A gate whose registers spread over more than 100 um is cloned into each further tile holding eight or more of them (77 clones). Without clones the widest branches (the residual capture gate, 389 registers over 115 by 69 um) arrived 30 ps after the rest.
- Branches are then balanced to the ninth decile of their middle arrivals by delay buffers right below the gate, the first BUFx4 in SLVT and the rest BUFx2 in RVT, so that they run only while the gate is open.
- Gates go back to ICGx1 in SLVT before the tree, and the DC gates are no longer used.
- The frame control's set, tag and parity registers (129 flops) moved behind two gates (commit 6b0e295).

The tree builder's figures at the tree stage moved from 919 buffers and a latency of 150 to 246 ps to 526 buffers and 148 to 261 ps. The branch balance put in 471 delay buffers.

Port data registers, commit 615d7ba
-----------------------------------

After that fix, 472 flops still ran in every cycle (0.69 mW at idle), most of them port registers, and the west data registers took the bench's noise on idle pins into the lanes. The data registers of every port now load through gates (the west data by their valid pin, the tag by ``in_start``, the weight when a neutral falls due, the neutral word when due or clearing, the MET word with a new word). This changed the plan, so it was reviewed first (rows R13 to R15 of the design review). The first version enabled the weight register from ``pu_weight_valid``, which the review showed took about 110 ps of the north budget. That version gave 22.2% and 46.0%. The weight gate now takes its enable from the scheduler's delay line.

Results
-------

Both layouts were routed to GDS and measured with ``make power-check`` and ``signoff run --only slack,clocks,electrical``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 07
     - tree, d20abff
     - port registers, 615d7ba
   * - idle, % of full load (limit 15)
     - 32.8
     - 27.3
     - 22.9
   * - quarter occupancy, % of full load (limit 45)
     - 53.3
     - 49.3
     - 46.4
   * - full load, mW at SS
     - 17.152
     - 16.366
     - 15.847
   * - idle, mW at SS
     - 5.625
     - 4.461
     - 3.626
   * - clock network at idle, mW
     - 3.29
     - 2.14
     - 1.98
   * - leakage at idle, mW
     - 0.840
     - 0.975
     - 0.975
   * - setup slack, SS, ps
     - +34.4
     - +32.3
     - +45.0
   * - hold slack, FF, ps
     - +8.3
     - +0.3
     - +0.1
   * - port registers from their mean, largest over modes and corners, ps
     - 17.5
     - 13.0
     - 16.0
   * - insertion delay at SS, ps
     - 295.7
     - 281.4
     - 285.6
   * - flops behind gates
     - 94.3%
     - 95.5%
     - 98.4%
   * - SLVT cells
     - 8.5%
     - 11.6%
     - 10.8%

The review's estimate for the port change alone (at best 23.2% and 45.5%) held. Both limits are still missed. At idle the clock network above the gates (taps, group buffers, the ungated trees and the gates' own clock pins) and the leakage are now most of what is left, and leakage grew with the delay buffers.

Hold at FF fell to almost nothing on the west data inputs. The sign-off's budget counts from the mean arrival of all registers, and at FF those port registers come about 14 ps after it, while the flow repaired hold against its own estimate of that mean at the tree stage. This is taken up in the next run.

Not checked here: the whole sign-off run (only slack, clocks and electrical ran on these layouts), and the power ratios at TT and FF.
