First sign-off pass
===================

The layout of run 05 was built again with the port buffers renamed (commit 197b338), and a whole sign-off run read it. The run before it had failed on parasitics, power and IR drop:

.. code-block:: text

   FAIL  parasitics   fail SS: 54 of 58351 loaded nets have no or partial parasitics (unrouted or open?):
                      in_clu0_data[11], in_clu0_data[32], in_clu1_data[11], ...
   ERROR power        error run: the parasitics do not fit the layout
                      (instance input_in_clu0_data\[11\]3474:A not found)

The buffers that ``flow/port_buffers.tcl`` puts at unbuffered inputs were named after their port, bus brackets included, and the extracted parasitics could not be matched to those instances. They now take names without brackets. The whole run then passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS punata_met: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The run was made from a clean copy of that commit outside the working tree, so the lock check had no locked folder beside it and was not applicable. It passes in the working tree. The figures were recorded with ``--record``.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup slack, functional, ps
     - +37.3
     - +160.5
     - +195.4
   * - hold slack, both modes, ps
     - +13.9
     - +14.1
     - +4.2
   * - port register skew, ``clk``, ps (limit 47.05)
     - 19.5
     - 13.7
     - 10.9

- 54,953 placed cells, 8,426 um2 of standard cells and 2,889 um2 of SRAM, 64.6% utilization of a 167.8 by 104.8 um core.
- Mean clock arrival at the port registers 213 ps at SS, clock skew 41.8 ps, clock slew 31.5 ps at TT.
- Static IR drop 1.73% on VDD and 1.71% on VSS, worst beside the clock buffer of SRAM bank 0.
- Power on the sustained workload at TT: 55.0 mW, of which 36.0 mW are the SRAMs as the sign-off takes them.
- Coverage 100% of lines and branches, mutants 29 of 30 and 20 of 20 in control logic. The survivor holds the ingest control gate's enable on outside frames, which changes only power.
- No DRC marker beyond the rules that stock blocks break, no router marker, and LVS clean.

Not covered by this run: the idle and quarter-occupancy power ratios, which the project's own check measures (run 07).
