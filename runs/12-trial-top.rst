Hand-off views against the layout, and a trial top
==================================================

The hand-off views had no check of their own. We took the final layout of commit 044d04e as built, wrote the views with ``make handoff`` (2 min 26 s) and ran the three new checks of ``make view-checks`` on them, each also on a damaged copy.

Liberty against flat timing
---------------------------

``make view-timing-check`` times the final netlist with its SPEF flat, from the SDC that the views were written from (no driving cells), and then a top that holds only the block, read from its Liberty, under the same budgets (``flow/trial_top/punata_met_top.sdc``). Every port gets its worst setup and hold slack on each side, at SS and FF.

Two things had to be right in the top's constraints before the two sides agreed:

- The Liberty arcs count from the clock pin, with the tree inside them, but the budgets count from the register nearest the mean port-register arrival. The top adds that register's late arrival where it launches into the block and its early one where it captures, and the reverse for hold. Without this, input setup and output hold read optimistic by the whole late arrival (237.8 ps on ``clk`` and 122.7 ps on ``hclk`` at SS).
- The clock-to-output arcs are written without the block's derates, while the setup and hold arcs carry them. The top repeats the block's cell derates on the instance. Without them the outputs read up to 29.0 ps optimistic in setup (``hrdata[1]``) and 19.4 ps in hold (``hrdata[30]``) at SS.

With both, the view's slack less the flat slack, by port class:

.. list-table:: Liberty against flat timing, ps (positive where the view is optimistic)
   :header-rows: 1

   * - ports
     - arcs
     - setup, SS
     - hold, SS
     - setup, FF
     - hold, FF
   * - west inputs
     - 179
     - -0.01 (mean 0.00)
     - +0.01 (0.00)
     - -0.01 (0.00)
     - -0.01 (0.00)
   * - north inputs
     - 10
     - 0.00 (0.00)
     - -0.01 (0.00)
     - -0.01 (0.00)
     - 0.00 (0.00)
   * - north outputs
     - 37
     - -7.13 (-5.06)
     - -6.99 (-5.10)
     - -8.29 (-5.76)
     - -8.31 (-5.85)
   * - east outputs
     - 109
     - -6.86 (-6.83)
     - -6.62 (-6.56)
     - -6.63 (-6.50)
     - -6.60 (-6.48)
   * - bus inputs
     - 45
     - -0.04 (-0.01)
     - +0.01 (0.00)
     - -0.06 (-0.01)
     - +0.01 (0.00)
   * - bus outputs
     - 29
     - -2.19 (-1.66)
     - -16.99 (-7.38)
     - -1.44 (-1.16)
     - -1.11 (-1.04)
   * - scan inputs
     - 9
     - 0.00 (0.00)
     - 0.00 (0.00)
     - 0.00 (0.00)
     - 0.00 (0.00)
   * - scan outputs
     - 9
     - -1.35 (-1.35)
     - -9.55 (-3.66)
     - -8.74 (-8.74)
     - -8.96 (-3.55)
   * - test controls
     - 4
     - -0.09 (-0.04)
     - 0.00 (0.00)
     - -0.06 (-0.02)
     - 0.00 (0.00)

Each cell gives the largest difference and, in brackets, the mean. The inputs agree to the tables' rounding. The outputs are pessimistic by the clock reconvergence credit that flat timing gives between the launching register and the reference register, which the view can't know. ``hrdata[18]`` shows it whole: its register shares the reference register's clock path, and flat timing credits 16.87 ps, the reference's whole spread from early to late.

The check therefore passes a view that is at most 0.5 ps optimistic, fifty times the largest seen and well under the least hold slack of any port (2.9 ps, ``scan_in[8]`` at FF), and at most as pessimistic as the reference register's spread (36.2 ps on ``clk`` and 16.9 on ``hclk`` at SS, 20.3 and 11.3 at FF). A port timed on one side only fails it.

.. code-block:: text

   VIEW TIMING CHECK PASS: 1692 port arcs at SS and FF, no more than 0.5 ps optimistic nor beyond the reference spread pessimistic

Three paths are not compared, because set_max_delay with -ignore_clock_latency holds them and no Liberty arc can carry that. The view folds the capture register's clock latency into its setup arc and reads the bound that much too loose:

.. list-table:: Paths under set_max_delay, setup slack in ps
   :header-rows: 1

   * - port
     - flat, SS
     - view, SS
     - flat, FF
     - view, FF
   * - ``rst_n``
     - 29.40
     - 178.41
     - 423.50
     - 540.22
   * - ``scan_en``, from ``hclk``
     - 109.97
     - 231.62
     - 506.81
     - 589.61
   * - ``test_mode``, from ``hclk``
     - 119.20
     - 273.77
     - 484.03
     - 600.75

Timed one corner at a time, the budgets name a different reference register at each corner: ``u_neutral_met.g_residual[1].u_residual.captured_rest[22]`` for ``clk`` and ``u_control.u_ahb_registers.win_phi[2]`` for ``hclk`` at SS, ``u_neutral_met.g_residual[1].u_residual.crossing_sum[13]`` and ``u_control.u_config_crossing.transfer_config[35]`` at FF. Their arrivals are in the integration notes.

LEF against the layout
----------------------

``make view-lef-check`` reads the LEF, the final DEF and the GDS. All 541 pins (539 signal pins on M5 and M6, VDD and VSS as eight M9 straps each) have the DEF's name, direction, use, layer and shape. The size is the die's, 172.141 by 107.588 um. The LEF obstructs the whole die on every layer from M1 to M9, which covers everything drawn in the GDS, the eight SRAMs counted with their outline since the kit's GDS holds no shapes for them.

.. code-block:: text

   VIEW LEF CHECK PASS: 541 pins as in the DEF, size 172.141 by 107.588 um as the die, obstructions cover all that is drawn on M1 to M9

Trial top
---------

``make trial-top`` reads the ASAP7 technology and cell LEFs, the block's LEF and its SS Liberty, and the top netlist ``flow/trial_top/punata_met_top.v``. The die is 212.173 by 142.148 um, with the block fixed at (20.016, 17.280), a multiple of every track pitch and of the row height so that its pins stay on the top's tracks. The 539 top pins were placed on M5 and M6, and every net was routed on M2 to M7, leaving M8 and M9 to power. The top was then extracted and timed with the block's SS view and the budgets at the top's pins.

.. code-block:: text

   Unrouted signal nets: 0
   Wiring faults: 0
   TRIAL TOP PASS: routed 10364 um, 0 router violations, 846 port arcs at SS, every slack at least 0.0 ps

The router drew 10,364 um of wire and 1,160 vias. It left 7 violations after its first pass and none after the sixth, and the wiring check found no open. Most wire lies on M6 (4,976 um) and M5 (2,635 um), straight from the block's pins to the edges. Two runs gave the same wire length and slacks.

.. list-table:: Worst port slack at SS, ps
   :header-rows: 1

   * - ports
     - check
     - flat, at the block's pins
     - view, at the block's pins
     - trial top, at its pins
   * - west inputs
     - setup
     - +74.49
     - +74.49
     - +74.10
   * - west inputs
     - hold
     - +27.08
     - +27.08
     - +29.36
   * - north inputs
     - setup
     - +76.14
     - +76.14
     - +76.18
   * - north outputs
     - setup
     - +18.16
     - +15.84
     - +4.86
   * - east outputs
     - setup
     - +309.64
     - +302.80
     - +294.12
   * - east outputs
     - hold
     - +63.50
     - +56.94
     - +64.14
   * - bus inputs
     - hold
     - +26.70
     - +26.70
     - +28.66
   * - scan inputs
     - hold
     - +8.80
     - +8.80
     - +15.37
   * - scan outputs
     - hold
     - +61.76
     - +55.14
     - +60.15

The top's own wires, about 20 um to each edge, cost up to 26 ps of setup on the east outputs (``met_tag[1]``) and 17.5 ps on the north outputs, where ``pu_neutral_data[20]`` keeps 4.9 ps. On the inputs they add up to 11 ps of hold slack.

Broken views
------------

Each check was seen to fail on a damaged copy of its view:

.. code-block:: text

   make view-timing-check-broken   setup arc of in_clu1_data[32] 20 ps shorter in the SS view
   VIEW TIMING CHECK FAIL: SS in_clu1_data[32] setup against clk: the view is 20.00 ps optimistic (1 findings in all, ...)
   make view-lef-check-broken      met_x[3] one track higher, and the M3 obstruction over the west half only
   VIEW LEF CHECK FAIL: met_x[3] has shapes [('M6', 172072, 69312, 172141, 69344)] in the LEF and [('M6', 172072, 69248, 172141, 69280)] in the DEF (1 findings in all)
   VIEW LEF CHECK FAIL: 77642 shapes on M3 lie outside the obstructions and pins, within (86.076,0.043;172.098,107.549) um (1 findings in all)
   make trial-top-broken           met_x[3] 10 um inside the block
   TRIAL TOP FAIL: the layout run stopped, log build/checks/trial-top-broken/top/trial_top.log

The trial top stops in global routing with congestion at the moved pin, which lies under the obstructions. The four damaged builds are listed as sign-off faults in ``signoff/view_faults.toml.part``, and each was seen to fail its check in a copy of the project and build, while the clean copy passed all three.

Not checked
-----------

- The TT view, the shift mode, and the clock pins' own arcs (insertion delay, minimum period, pulse width).
- The trial top at FF, with a power grid, DRC or LVS beyond the router's own count, and antennas at the block's pins, since the abstract has no antenna values.
- The block's input capacitances and output drive against flat timing with a real driver and load: both sides used ideal inputs and 5 fF.
- Whether a top can join the M9 straps. The LEF obstructs M8 and M9 over the whole die, pins included.
- The fault entries through the sign-off command itself, since they are not yet part of its configuration.
