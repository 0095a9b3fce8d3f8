Leakage recovery and input hold
===============================

After run 08 the standard cells leaked 0.975 mW at SS, 27% of the idle power, and more than in run 07 because of the SLVT group, delay and clone cells that the clock tree gained. The flops were all LVT, and about 11% of the cells SLVT.

Leakage recovery
----------------

``flow/leakage_recovery.tcl`` runs in the final stage, before the final report writes the database. It extracts the routed wires, reads the SPEF for each corner, and moves logic cells and flops to a higher threshold voltage where their setup slack allows: SLVT to LVT first, which saves about six times as much a cell, then LVT to RVT. Each round takes the cells with a given slack or more (300 ps down to 16 ps above the limit), in batches of 500 from the most slack down. A batch that takes setup below 10 ps at the slow corner, hold below 5 ps at the fast corner, or adds a slew or capacitance violation, is mended by putting back its cells that now lie on failing paths, or else undone and tried again in halves. Clock cells, gates, SRAMs, physical cells and fixed cells stay as they are.

.. code-block:: text

   Cells swapped SL to L: 3118
   Cells swapped L to R: 11619
   Setup slack at WC: 24.21 ps before, 10.02 ps after
   Hold slack at BC: 4.20 ps before, 5.76 ps after
   Leakage at WC: 1.7754 mW before, 1.4389 mW after, standard cells 0.7442 mW before, 0.4077 mW after
   Leakage recovery took 181 s

Input hold
----------

The sign-off runs of run 08 gave hold at FF of +0.3 and +0.1 ps, always from a west data pin to its port register. The budget counts from the mean clock arrival of the registers, which the flow sets when it reads the constraints after the tree, with estimated wires. After extraction the sign-off's mean came out about 14 ps earlier at FF than the latest port registers, while the flow had repaired against its own estimate. The tree stage now repairs the input ports' hold as if their data came 15 ps before the mean (``flow/clock_tree_repair.tcl``). That cost 67 cells. Raising the flow's hold margin from 15 to 25 ps everywhere was tried first, on the same RTL: it gave +11.4 ps at FF but added 6,158 cells (63,016 in all) and took utilization from 65% to 68%.

Results
-------

Layout of commit 561eab9, with ``make power-check`` and ``signoff run --only slack,clocks,electrical``:

.. list-table::
   :header-rows: 1

   * - figure
     - run 08, 615d7ba
     - this run
   * - idle, % of full load (limit 15)
     - 22.9
     - 21.7
   * - quarter occupancy, % of full load (limit 45)
     - 46.4
     - 45.6
   * - full load, mW at SS
     - 15.847
     - 14.951
   * - leakage at idle, mW at SS
     - 0.975
     - 0.563
   * - setup slack, SS, ps
     - +45.0
     - +13.5
   * - hold slack, FF, ps
     - +0.1
     - +13.0
   * - SLVT cells
     - 10.8%
     - 4.6%
   * - placed cells
     - 56,858
     - 56,925

Insertion delay is 286.0 ps at SS and the port registers lie within 16.1 ps of their mean (the largest figure over modes and corners). Of the leakage that is left at idle, 0.31 mW is in the clock network, whose buffers and gates are SLVT and are not swapped, because the tree was balanced with them.

Both power limits are still missed, quarter occupancy by 0.6 points. Not checked here: the whole sign-off run, and power at TT and FF.
