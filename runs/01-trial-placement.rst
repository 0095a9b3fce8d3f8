Trial placement of the full netlist
===================================

The first full-size netlist (all units, OWN_SLOTS = 8) was synthesized at the slow corner and taken through scan insertion, global placement and detailed placement, with ideal clocks and placement parasitics. It decided the slot count and showed that no unit needs a pipeline change before the clock tree.

Cell count and OWN_SLOTS
------------------------

.. list-table::
   :header-rows: 1

   * - unit (both copies where two)
     - placed cells
   * - link arrays
     - 16,783
   * - ingest
     - 3,312
   * - projection, three units
     - 7,927
   * - neutral scheduler
     - 3,681
   * - residuals
     - 2,847
   * - MET close
     - 1,402
   * - neutral path glue and track registers
     - 2,977
   * - lane bank multiplexers
     - 468
   * - buffers at the SRAM pins
     - 372
   * - control, frame control and crossings
     - 1,587
   * - scan enable tree, taps and repair buffers
     - 3,188
   * - total placed
     - 44,544

Synthesis gave 42,074 cells. The clock tree, hold buffers and repair still to come add several thousand, so the placed count will land near the 50,000 of the estimate. OWN_SLOTS = 8 is the largest value the specification accepts and the one nearest 50,000, so it stays. A lane synthesized alone had 9,694, 10,575 and 11,421 cells at OWN_SLOTS of 6, 7 and 8.

Timing and floorplan
--------------------

- Setup WNS +18.9 ps and TNS 0 at SS with scan flops, clock gates, 5% derates and 30 ps uncertainty. A first synthesis at medium effort placed at -13.8 ps (TNS -35.1 ps), on a 20-bit carry chain in the projection units' fourth stage. High effort cleared it.
- The worst paths are inside the charged projection units (stage 2 to stage 3, 19 to 22 ps of slack). The link array's distance and minimum stages are not among the endpoints within 3% of the period (review row R8).
- Die 171.0 by 106.9 um (1.600:1), core 167.5 by 104.5 um. The synthesized 9,300 um2 fill 53.1% of the core, and 59% after scan, taps and repair.
- 10,453 of 11,090 flops (94.3%) sit behind clock gates. Cells by flavour: RVT 50.4%, LVT 40.3%, SLVT 9.3%.
- Global route trial: no overflow. The most crowded spot (96%) is just east of bank 1's pins.

Not checked in this run: clock tree, hold, routing, power and IR drop.
