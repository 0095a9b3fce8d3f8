Timing exceptions and worst paths
=================================

The sign-off run of run 10 counted 9,484 endpoints under 18 exceptions, of 46,767 timed endpoints. We listed every exception of both modes with the endpoints that it covers, narrowed the one that covered almost all of them, and reported the worst paths of each mode. All figures below come from the routed layout of commit 044d04e, which has the frozen RTL and outline of run 10, read by the layout tool from the final database and the flow's final SPEF, unless a line names the sign-off command. No layout was built for this run.

Exceptions
----------

``make exception-report`` (``scripts/exception_endpoints.tcl``) reads each mode's constraints with ``SIGNOFF_MODE`` set, so that ``scan_en`` and ``test_mode`` are held as sign-off holds them. It records every exception as the file sets it and counts the endpoints of the paths that it selects. A false path on one side is counted on the other, which reaches the same endpoints. Case analysis is not counted. Its sums equal the sign-off figures: 184 + 9,300 = 9,484 excepted and 23,376 + 23,391 = 46,767 timed, since sign-off counts an endpoint once for each exception that covers it. The before column of the table below is the same script on the constraints of commit 044d04e.

In shift mode ``rst_n`` was bounded by set_max_delay 10000 with no hold check, because ``test_mode`` takes the core reset straight from the pin. That pair covered 4,568 endpoints on each side: 4,134 flop D pins, 362 clock-gate enables and 72 SRAM pins (address, chip and write enable of every bank), all of them through the synchronous reset or the enables that reset forces on. We now time ``rst_n`` in shift mode as a tester input on ``clk``, with the scan ports' budget of 2.0 ns and a minimum of 0 against the mean clock arrival, and with hold checked:

.. list-table:: ``rst_n`` in shift mode, as a tester input
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - setup, worst of 4,568 endpoints
     - +7,199.2 ps (neutral port gate enable)
     - +7,564.5 ps (the same)
   * - hold, worst of the 4,566 that keep it
     - +101.6 ps (``core_config[50]``)
     - +53.8 ps (``config_loaded``)
   * - hold at ``u_reset_sync.stage1``, with its exception taken out
     - -30.4 ps
     - -20.2 ps

The first stage of the reset synchronizer takes ``rst_n`` through the input buffer alone (15.6 ps at SS), and neither the flow nor functional sign-off asks for hold there, because in functional use ``rst_n`` is asynchronous. Padding that path would need the flow to repair hold from ``rst_n`` and a new layout. We kept the layout and left hold out on that single path, for two reasons. The scan flop takes its D pin only at a capture edge, and the tester must hold ``rst_n`` for a whole ``clk`` cycle on each side of every capture edge. The integration notes (section Scan) now state this rule, and the scan shift testbench asserts it at every capture edge (below). The other endpoint without hold is the bus side's reset synchronizer, which is a crossing. Setup is checked everywhere.

The crossing bounds reach 21 endpoints from ``clk`` to ``hclk`` and 61 back, in each mode. All of them are registers named in the ``[[crossing]]`` entries: the first stages of the five handshake synchronizers and of the core-reset synchronizer, ``answer_value`` and ``answer_error`` on the bus side, and ``core_config`` and ``clear_select`` on the core side. They cover nothing that they need not, so they stay clock to clock. Their comments now give why one cycle is the bound. The functional exceptions on ``rst_n`` reach only the synchronizer's first stage and the bypass select's input, where case analysis stops the path. The scan ports' setup exceptions reach only the eight core scan inputs' first flops and the eight core scan outputs.

.. list-table:: Endpoints under each exception
   :header-rows: 1

   * - mode
     - exception
     - check
     - before
     - after
   * - func
     - false path to the core scan outputs
     - setup
     - 8
     - 8
   * - func
     - false path from the core scan inputs
     - setup
     - 8
     - 8
   * - func
     - max delay 941 ps from ``rst_n``
     - setup
     - 2
     - 2
   * - func
     - false path from ``rst_n``
     - hold
     - 2
     - 2
   * - func
     - max delay 941 ps, ``clk`` to ``hclk`` and back
     - setup
     - 21, 61
     - 21, 61
   * - func
     - false path, ``clk`` to ``hclk`` and back
     - hold
     - 21, 61
     - 21, 61
   * - shift
     - max delay 10 ns from ``rst_n``
     - setup
     - 4,568
     - removed
   * - shift
     - false path from ``rst_n``
     - hold
     - 4,568
     - 1 (to ``u_reset_sync.stage1``)
   * - shift
     - max delay 10 ns, ``clk`` to ``hclk`` and back
     - setup
     - 21, 61
     - 21, 61
   * - shift
     - false path, ``clk`` to ``hclk`` and back
     - hold
     - 21, 61
     - 21, 61
   * - both
     - all rows (sign-off's ``excepted_endpoints``)
     -
     - 9,484
     - 349
   * - shift
     - distinct endpoints, setup and hold
     -
     - 4,597 and 4,597
     - 82 and 83

Sign-off
--------

``signoff run --only crossings,slack,constrained,exceptions,sdc`` on the DEF of the same layout, with the new constraints, failed one item:

.. code-block:: text

   PASS  crossings    9 of 9 items passed, 173 s
   PASS  slack        36 of 36 items passed, 333 s
   PASS  exceptions   3 of 3 items passed, 1078 s
   PASS  constrained  19 of 19 items passed, 1079 s
   FAIL  sdc          20 of 21 items passed, 1079 s
           fail input_delay/shift: rst_n: no [[timing.port]] gives input_ns (the SDC has [0, 2] ns against the mean clock arrival at SS)
   figures: period_ns=0.941 setup_slack_ns=0.014587 hold_slack_ns=0.012892 timed_endpoints=46767 exceptions=17 excepted_endpoints=349 max_delays_ns=10.941

A clocked input needs a budget in the configuration, and ``signoff/punata_met.toml`` now gives ``rst_n`` the scan ports' budget in shift mode. The same run again, with ``--record``, passed all five checks and wrote the two changed figures (``excepted_endpoints`` 349, ``exceptions`` 17) into ``runs/signoff.csv``:

.. code-block:: text

   PASS  crossings    9 of 9 items passed, 168 s
   PASS  slack        36 of 36 items passed, 368 s
   PASS  exceptions   3 of 3 items passed, 1149 s
   PASS  constrained  19 of 19 items passed, 1150 s
   PASS  sdc          21 of 21 items passed, 1151 s
   N/A   record       7 figures were written to runs/signoff.csv, not compared

Slack is that of run 10 but for shift setup, which ``rst_n`` now sets: +7.221 ns at SS, +7.450 ns at TT and +7.573 ns at FF, against +7.29 ns at SS before. Hold in shift mode stays at +32.9, +22.3 and +12.9 ps.

The flow reads only the functional constraints, whose exceptions changed in their comments alone. ``make ci-flow THREADS=4`` passed from synthesis through global placement (``PLACED CHECK PASSED``, ``FLOORPLAN CHECK PASSED``, no constraint that matches nothing, worst setup slack +23.7 ps). Its synthesized netlist and its placed database are byte for byte those of the layout above, so the constraint change leaves the flow as it was. ``make early`` on that placement passed lock, placement, exceptions, constrained and sdc with ``excepted_endpoints=349``.

Tester protocol
---------------

``tests/scan_shift_tb.sv`` now starts with one reset capture: ``rst_n`` falls in a shift cycle, one capture edge follows with ``scan_en`` low, and ``rst_n`` rises again in a later shift cycle. A concurrent assertion holds ``rst_n`` unchanged over the clock cycle before and after every capture edge, and the bench checks that ``met_valid`` and ``pu_neutral_valid`` are low after the capture, which they are only if ``test_mode`` takes the reset from the pin. ``make scan-check`` on the final netlist passed with the capture in front of the patterns:

.. code-block:: text

   reset capture: met_valid 0, pu_neutral_valid 0
   SCAN CHECK PASS: 9 chains shifted and every flop checked

``make scan-reset-broken`` runs the bench once with ``rst_n`` lowered in the capture cycle and once on a copy that holds ``test_mode`` low for the capture. Both failed as they should:

.. code-block:: text

   ERROR: tests/scan_shift_tb.sv:129: rst_n changed within a clk cycle of a capture edge
   ERROR: build/checks/scan-reset-broken/scan_shift_tb.sv:206: after the reset capture met_valid is x and pu_neutral_valid x, expected 0

Worst paths
-----------

``make worst-paths`` (``scripts/worst_paths.tcl``) reports the five worst setup paths at SS and hold paths at FF of each mode. Clock arrivals count from the clock edge, the port column is an input or output delay, and cell delay includes the register's clock-to-output and the input driver. The script stops when the parts of a path do not add up to the arrival that the timer reports, which caught two faults of its own reading while it was written. Both reports also stop on a missing database or SPEF, on a mode without constraints and on a table that is missing from the output, and each of these was seen once.

.. code-block:: text

   WORST setup PATHS, MODE func, SS
        slack   launch  capture     port    cells    wires stages  group
         10.0    247.6    211.9        -    846.6      8.9     22  clk
         from u_neutral_met.g_residual[1].u_residual.crossing_word[0]$_DFF_P_
         to   u_neutral_met.u_neutral_scheduler.park_live[9]$_SDFF_PP0_/D
         10.0    235.1    212.3        -    862.3      4.9     23  clk
         from u_neutral_met.g_residual[1].u_residual.crossing_valid[3]$_DFF_P_
         to   u_neutral_met.u_neutral_scheduler.park_live[1]$_SDFF_PP0_/D
         10.0    255.7    201.7        -    825.3      3.0     23  clk
         from g_lane[1].u_lane.u_link_array.broadcast_eta[3]$_DFF_P_
         to   g_lane[1].u_lane.u_link_array.distance_value[88]$_DFF_P_/D
         10.0    249.2    211.8        -    830.5      9.3     25  clk
         from u_neutral_met.g_residual[1].u_residual.crossing_valid[1]$_DFF_P_
         to   u_neutral_met.u_neutral_scheduler.park_live[19]$_SDFF_PP0_/D
         10.1    235.1    212.0        -    861.3      7.9     22  clk
         from u_neutral_met.g_residual[1].u_residual.crossing_valid[3]$_DFF_P_
         to   u_neutral_met.u_neutral_scheduler.park_live[3]$_SDFF_PP0_/D
   WORST hold PATHS, MODE func, FF
        slack   launch  capture     port    cells    wires stages  group
         13.1    132.6    163.8        -     42.9      0.1      1  clk
         from g_lane[0].u_lane.u_link_array.u_sequencer.event_filled[44]$_SDFF_PP0_
         to   g_lane[0].u_lane.u_ingest.g_parity[1].g_region[4].own_filled[7]$_SDFFE_PP0P_/SI
         13.3    130.8    155.8        -     44.8      0.3      1  clk
         from g_lane[1].u_lane.u_link_array.u_sequencer.event_tracks[5]$_SDFF_PP0_
         to   g_lane[1].u_lane.u_ingest.g_parity[1].g_region[5].tracks[4]$_SDFFE_PP0P_/SI
         13.6    130.4    150.5        -     41.0      0.2      1  clk
         from g_lane[1].u_lane.u_link_array.u_sequencer.event_tracks[34]$_SDFF_PP0_
         to   g_lane[1].u_lane.u_ingest.g_parity[1].g_region[4].tracks[0]$_SDFFE_PP0P_/SI
         13.6    134.7    156.3        -     39.5      0.1      1  clk
         from g_lane[0].u_lane.u_link_array.u_sequencer.event_tracks[30]$_SDFF_PP0_
         to   g_lane[0].u_lane.u_ingest.g_parity[0].g_region[6].tracks[4]$_SDFFE_PP0P_/SI
         13.7    134.1    158.4        -     38.3      0.1      1  clk
         from g_lane[0].u_lane.u_link_array.u_sequencer.event_tracks[24]$_SDFF_PP0_
         to   g_lane[0].u_lane.u_ingest.g_parity[0].g_region[2].tracks[4]$_SDFFE_PP0P_/SI
   WORST setup PATHS, MODE shift, SS
        slack   launch  capture     port    cells    wires stages  group
       7199.2    251.7    133.1   2000.0    561.7     48.8     12  clk
         from rst_n
         to   u_neutral_met.u_neutral_scheduler.u_neutral_port_gate.u_icg_0_1/ENA
       7234.9    251.7    133.3   2000.0    528.6     34.7     13  clk
         from rst_n
         to   u_neutral_met.g_residual[1].u_residual.u_capture_gate.u_icg_0_1/ENA
       (three more from rst_n to the residual capture gates, +7234.9 to +7238.6)

The five worst hold paths of shift mode are those of functional mode, with the same figures.

What limits each group:

- Functional setup at SS: all five paths end at +10.0 ps, the setup slack that leakage recovery keeps in the flow's timer at the slow corner, so recovery and not the logic sets the figure. The paths themselves are logic, 22 to 25 cells and 825 to 862 ps of cell delay against 3 to 9 ps of wire, from the residual's crossing registers into the neutral scheduler's park count and inside the link array's distance units. The capturing registers get the clock 23 to 54 ps before the launching ones, which the paths pay as well. Sign-off's own extraction of the same layout gives +14.6 ps.
- Functional hold at FF: every one is a scan link, a flop's QN straight into the next flop's SI with 38 to 45 ps of clock-to-output and no logic. The capturing flop gets the clock 20 to 31 ps after the launching one, because stitching by location joins flops on different gated branches. The flow repairs these to its hold margin of 15 ps on its own estimate, and sign-off gives +12.9 ps.
- Shift setup at SS: ``rst_n`` at the tester's 2.0 ns, then 563 to 611 ps through the reset fanout into the clock-gate enables, against the 10 ns shift cycle. Before the change the worst shift setup path was on the AHB-Lite port, at +7.28 ns.
- Shift hold at FF: the same scan links, since hold does not depend on the period and the clocks arrive as in functional mode.

Not checked
-----------

- No layout was built for this run. The flow still times ``rst_n`` as asynchronous, so a new layout gets no hold repair on the path into ``u_reset_sync.stage1``, and the one exception stays needed.
- Capture with ``test_mode`` high and ``scan_en`` low is not a mode of its own. Shift mode times the D pins at the 10 ns period with ``scan_en`` held at 1, which stands in for a slow capture. An at-speed capture is not timed.
- The protocol assertion covers the one reset capture of the scan bench. The patterns of a real tester are not simulated.
- The whole sign-off run was not repeated. The five checks above ran on the layout of commit 044d04e with the new constraints.
- Of ``make ci``, the function checks and the equivalence proof were not run. The RTL and the bench are unchanged, and so is the netlist.
- The exception counts and worst paths come from the timer of the layout tool with the flow's final SPEF, and the worst setup slack there (+10.0 ps) differs from sign-off's (+14.6 ps) by the extraction.
