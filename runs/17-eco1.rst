ECO 1: counter clear and ID revision on the routed 1.0 database
================================================================

Release 1.1 changes two behaviours of the signed-off block. A write to a counter now leaves that cycle's increment in the counter instead of zero, and ID reads 0x504D_0002. Both changes are a patch of the RTL (``eco/rtl.patch``) and of the testbench (``eco/tb.patch``), applied to a copy by ``make eco-sources``. The 1.0 sources, constraints and layout scripts are unchanged, and ``make final`` rebuilds the 1.0 database as before. The ECO is ``make eco``, a scripted stage on the routed 1.0 database (``eco/eco.mk``, ``flow/eco_cones.tcl``, ``flow/eco_cells.tcl``, ``flow/eco_fill.tcl``, ``flow/eco_final.tcl``). All figures below come from the work tree's build of commit 6f657b4 unless a line says otherwise.

Method
------

- The patched RTL is synthesized with the 1.0 script and settings. Its netlist has the same register names as 1.0's.
- The changed endpoints are the data pins of the 112 counter registers and the output ports ``hrdata[0]`` and ``hrdata[1]``, where the ID bits differ. The list is a setting of ``eco/eco.mk``, and sign-off's equivalence check of the ECO netlist against the patched RTL fails if it misses one.
- ``flow/eco_cones.tcl`` traces each endpoint's fan-in cone in the new netlist back to register outputs, input ports and kit cells that the RTL instantiates and the 1.0 layout kept (the reset select).
- ``flow/eco_cells.tcl`` reads the routed 1.0 database with both corners, takes out the fillers, starts an incremental global route, builds the cones as new cells, moves the endpoints onto them and sweeps the 1.0 gates that then drive nothing. Each leaf whose 1.0 net keeps loads of its own gets one buffer in front of the new gates. The new cells are placed at the mean of their pins and legalized with every 1.0 cell locked. Only new cells and nets may change in timing repair. The touched nets lose their wires and are routed globally again.
- The flow's variant ``eco1`` then runs the 1.0 detailed route step, ``flow/eco_fill.tcl`` puts back every 1.0 filler that no new cell covers under its own name and fills the rest, and the 1.0 final steps follow, with leakage recovery held to the ECO's cells. The stage takes under two minutes and gave the same DEF in three runs.

Cones
-----

.. list-table:: Cone sizes (cells shared by cones count in each)
   :header-rows: 1

   * - endpoint group
     - 1.0 cone
     - new cone
   * - DROPPED0 (``g_counter[0]``)
     - 67
     - 67
   * - FRAMING0 (``g_counter[1]``)
     - 64
     - 66
   * - DROPPED1 (``g_counter[2]``)
     - 68
     - 67
   * - FRAMING1 (``g_counter[3]``)
     - 64
     - 67
   * - OVERRUN (``g_counter[4]``)
     - 79
     - 67
   * - WEIGHT_MISSING (``g_counter[5]``)
     - 66
     - 64
   * - WEIGHT_UNEXPECTED (``g_counter[6]``)
     - 67
     - 64
   * - ``hrdata[0]``
     - 13
     - 13
   * - ``hrdata[1]``
     - 12
     - 9
   * - all, each cell once
     - 446
     - 453

The new cones have 152 leaves. From the ECO's cell report (``build/eco1/eco_cells.txt``):

.. code-block:: text

   cells_added 613
   cone_cells 453
   leaf_buffers 152
   repair_cells 12
   start_cone_cells 446
   cells_removed 303
   nets_rerouted 761

Repair removed 4 cone buffers and added 12 cells. The sweep removed 303 of the 446 cells of the 1.0 cones; the other 143 also drive logic outside the cones and stay. 761 nets had their pins changed and were routed again. Sign-off counts 1,211 rerouted nets, since the router also moved wires of neighbouring nets. 431 of 54,226 fillers were displaced by new cells, and 53,795 came back under their 1.0 names. The picture ``doc/eco1_changes.png`` shows the new cells beside the counters at the north edge of the control block.

Attempts
--------

First run
  The cone gates hung straight on the 1.0 nets, and the 1.0 cells were unlocked again after placement. Timing repair then moved six 1.0 inverters by 0.05 to 0.3 um, and a restored filler overlapped one of them. The 1.0 cells now stay locked until repair has ended.

Second run
  No cell moved, but the flow's timer gave setup -0.2 ps at SS after the final extraction, against +10.0 ps in 1.0. The worst path ran from ``u_control.u_config_crossing.config_loaded`` to an occupancy gate's enable, a 1.0 path whose first net had gained a cone gate and its wire:

  .. code-block:: text

     2    5.9  179.9  449.2 v u_control.u_config_crossing.config_loaded$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_SRAM)
     ...
     -0.2   slack (VIOLATED)

  The cones had also copied the reset select, whose copy put ``rst_n`` behind 12 new gates at 0.9 ps of slack against its maximum delay. The fix was a buffer at each leaf with 1.0 loads, and cones that stop at kit cells the RTL instantiates. In this run the fill step also restored only the FILLER cells, so the DECAP cells that ``remove_fillers`` takes out too came back under new names. The list now holds every fill cell of the flow, and the number of cells removed is checked against it.

Third run
  This is the layout that was kept. The flow's timer gives setup +6.7 ps at SS before leakage recovery and +7.0 ps after it, against +10.0 ps in 1.0. The worst path is a 1.0 path from ``u_frame_control.active``, whose net now also drives a leaf buffer. The worst new path is 8.9 ps, into ``g_counter[6].value[3]``.

Sign-off and checks
-------------------

``signoff run signoff/punata_met_eco1.toml --only`` on this layout, in three runs:

.. code-block:: text

   PASS  frozen       8 of 8 items passed
           note: placement: frozen.except allows 303 changes
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  placement, structure, crossings, electrical, routing, clocks, bench, lvs, drc
   figures: cells_added=613 cells_removed=303 cells_resized=0 cells_moved=0 nets_rerouted=1211

The frozen check compares the ECO's DEF with the 1.0 DEF. Placement, clock tree, pins, pin order, outline and the M8 and M9 layers pass, and the 303 removed cells are its exceptions (``signoff/punata_met_eco1.removed.toml``, written by ``make eco-frozen``). The goals on cells_added (453 to 650), cells_removed (at most 446), cells_moved (0) and nets_rerouted (at most 1,522) are met.

.. list-table:: 1.0 against 1.1
   :header-rows: 1

   * - figure
     - 1.0 (run 16)
     - 1.1 (this run)
   * - setup, functional, SS / TT / FF
     - +13.6 / +116.1 / +166.9 ps
     - +12.5 / +116.7 / +167.3 ps
   * - setup, shift, SS
     - +4.70 ns
     - +4.70 ns
   * - hold, FF / TT / SS
     - +13.3 / +19.0 / +27.0 ps
     - +13.3 / +19.0 / +27.0 ps
   * - port registers from their mean, clock slew
     - 22.0 ps, 39.4 ps
     - 21.9 ps, 39.4 ps
   * - insertion delay, SS and FF
     - 283.3 and 171.9 ps
     - 283.3 and 171.9 ps
   * - placed cells, standard-cell area
     - 53,342, 8,291.1 um2
     - 53,652, 8,310.6 um2
   * - SLVT share, flops behind gates
     - 2.7%, 98.3%
     - 2.8%, 98.3%
   * - standard-cell power at SS: full, quarter, idle
     - 13.612, 5.720 (42.0%), 2.008 mW (14.7%)
     - 13.620, 5.724 (42.0%), 2.011 mW (14.8%)

The worst functional setup path at SS is unchanged in kind, from ``pu_weight[4]`` to the scheduler's weight port register. The ECO's own paths (the counters and ``hrdata``) are not among the worst.

.. code-block:: text

   pass setup/func/SS: 0.012532 ns (at least 0), pu_weight[4] to u_neutral_met.u_neutral_scheduler.weight_port[4]$_DFF_P_/D
   pass hold/func/FF: 0.013266 ns (at least 0), u_neutral_met.g_charged[1].u_projection.third_low[12]$_DFF_P_/QN to u_neutral_met.g_charged[1].u_projection.third_low[13]$_DFF_P_/SI

The own checks on the ECO layout (``VARIANT=eco1``): SLVT share, gating, insertion, outline, scan shift through all nine chains, four-state reset on the patched RTL and netlist, the power check, and the view checks pass. The LEF and scan description equal 1.0's, and the Liberty and SDC views differ from 1.0's by the new cells' timing.

Testbench
---------

The patched bench passes on the patched RTL (sign-off's lock, design and bench checks), with coverage of 100% of lines and branches. Sign-off's mutant run catches 28 of 30 and 20 of 20. The two survivors are unit gate busy terms, which the installed sign-off also draws on 1.0: an accumulator's ``holding`` inverted in its live flag, and bit 1 of the link array's winner register inverted in ``slots_live``. Both change only how often the link array's unit gate opens (13.3% of the idle run's cycles against 7.0%), which no port shows. The patched bench therefore gains a bound check that rebuilds the live flags, and ``make eco-bench-broken`` runs copies of the patched RTL with each survivor's edit, and with the winner bit lost, and sees each fail on that check. Sign-off's mutant runs can't carry bound checks, so its score stays 28 of 30.

The patched bench ran once against the 1.0 RTL (``make -f tb/bench.mk bench BENCH_TB_DIR=build/eco1/src/tb``). Every run fails on the ID read alone, and the registers run also on the 18 clears with an increment, each short by exactly that increment. The clears without an increment pass, and no other check fails:

.. code-block:: text

   workload: FAIL (BENCH FAIL 1 errors)         ... and the same in the other ten runs
   registers: FAIL (BENCH FAIL 21 errors)
   BENCH FAIL :  read 0x000 size 2: read 0x504d0001, expected 0x504d0002          (3 times in registers)
   BENCH FAIL : FRAMING0 cleared in cycle 3605 (increment 2 there) and read in cycle 3645 gives 60, expected 62
   BENCH FAIL : FRAMING0 cleared in cycle 3720 (increment 1 there) and read in cycle 3760 gives 60, expected 61
   BENCH FAIL : DROPPED1 cleared in cycle 163443 (increment 2 there) and read in cycle 163484 gives 32, expected 34
   BENCH FAIL : WEIGHT_MISSING cleared in cycle 7048 (increment 1 there) and read in cycle 7093 gives 45, expected 46

The first version of the patch assumed the 8-slot schedule, and its registers run failed at 6 and 7 own slots (``make bench-slots VARIANT=eco1``). The saturation phase now runs enough frames for the slot count, and the WEIGHT_MISSING clears take a neutral position that the schedule fills at every count.

Not checked here
----------------

The whole sign-off run with ``--record``, the faults and the release run are the runs of ``make signoff`` from a clean checkout (below). The incremental router finished at the first try, so the narrower route of the touched nets alone was not needed.
