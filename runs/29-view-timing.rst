Run 29: hand-off views timed as the sign-off timer times them
=============================================================

Run 28 left sign-off of 3.0 failing on one item in both configurations: the fault
``optimistic_liberty_arc`` needs ``make view-timing-check`` to pass on the clean build, and at FF the
view gave ``hrdata[0]`` 9.03 ps less setup slack than flat timing, against 7.58 ps allowed. 4.6 ps of it
lay in the view's ``hclk`` to ``hrdata[0]`` fall arc itself, on the path from ``read_select[1]``
through the complex gates ``_3073_`` (OA332x1), ``_3076_`` (AO331x1) and ``_3077_`` (OA331x1). This run
finds the cause and changes how the views are written and checked. The layout is not rebuilt; run 31
signs 3.0 off with the change.

Cause
-----

laypnr times the inputs of a gate that carry one net as switching together, unless
``set_joint_inputs 0`` is given, and marks a pin of a written view whose arcs pass such a gate with an
attribute of its own, ``behind_joint_inputs``. ``_3076_`` has ``A1`` and ``B1`` on one net. The
sign-off timer, openroad, times each input's arc on its own. All figures below were taken on run 28's
database and FF parasitics (``build/handoff/punata_met_FF.spef``), with the views' constraints at
1.125 GHz, derates at 1 and a clock slew of 0:

=====================================================  =====================  =====================
``hclk`` to ``hrdata[0]``, fall                        no load                5 fF (the constraints')
=====================================================  =====================  =====================
laypnr flat, inputs switching together (its default)   234.99 ps              242.39 ps
laypnr flat, each input on its own                     232.64 ps              240.04 ps
openroad flat (the sign-off timer)                     not run                240.03 ps
view written with inputs switching together (run 28)   239.60 ps at 0.18 fF   246.59 ps
view written with each input on its own                233.08 ps at 0.18 fF   240.06 ps
=====================================================  =====================  =====================

With each input on its own, laypnr's path report equals openroad's stage for stage to 0.01 ps: the
stage through ``_3076_`` is 25.25 ps in both, against 27.49 ps with the inputs switching together.
The view written that way lies within 0.03 ps of both timers at 5 fF, and within 0.44 ps of flat
timing at its first load point, which is 0.18 fF and not 0. The view written with the inputs
switching together lies 4.6 ps above laypnr's own flat timing of the same setting, and 6.6 ps above
the sign-off timer.

Across all 849 port slacks of flat timing at 1.125 GHz, the two settings differ on 68 ports at SS and
69 at FF, the bus ports, the ``*_valid`` and ``in_start`` inputs, ``rst_n`` and ``test_mode``. On each
of them the inputs switching together read less slack, by up to 8.96 ps (``hrdata[14]`` setup at SS).
openroad's flat timing of the same files, run with the same script, lies within each port class's
offset of laypnr's flat timing with each input on its own (that offset comes from the budgets'
reference register, which the two timers pick differently: at SS ``clk`` openroad takes
``second_weighted[12]`` at 244.03/206.18 ps and laypnr ``met_x[26]`` at 243.52/206.44 ps).

Change
------

``tools/timer_settings.tcl`` holds ``set_joint_inputs 0``, and ``tools/tools.mk`` gives its path as
``LAYOUT_TIMER_TCL``. ``flow/handoff.tcl`` sources it before it writes each corner's view, and
``scripts/flat_port_timing.tcl`` and ``scripts/view_port_timing.tcl`` source it, so that the views
and the flat timing that the view timing check compares them with read the design as the sign-off
timer does. The layout flow keeps laypnr's default, which is the more pessimistic reading on the
ports above. The check itself and its bounds are unchanged. The three Liberty views of 3.0 were
written again on run 28's database and committed; they no longer carry ``behind_joint_inputs``
(21 pins in each of run 28's views). 47 pins at SS and 48 at FF changed by more than 0.005 ps.

Checks on run 28's build
------------------------

- ``make view-timing-check`` at both grades: ``VIEW TIMING CHECK PASS: 1692 port arcs at SS and FF,
  no more than 0.5 ps optimistic nor beyond the reference spread pessimistic``. The bus outputs are
  now at most 5.20 ps pessimistic at FF (setup, ``hrdata[12]``) against the ``hclk`` reference's
  7.08 ps spread, where ``hrdata[0]`` was 9.03 ps. The closest class is the east outputs at SS,
  37.35 ps against 37.08 + 0.5 ps, as in run 28, since no joint input lies on their paths.
- ``signoff run signoff/punata_met_1125.toml --only faults`` with run 28's pending row still in
  place: 14 of 15 items passed, and the last failed with "nothing fails under the pending row
  ``punata_met*:faults:optimistic_liberty_arc``: remove the row". The row and the row of the view
  timing check were removed.
- The same comparison in openroad, not part of the check: its flat timing and a top that reads the
  views, with the same scripts and openroad's own reference arrivals. With run 28's views the bus
  inputs' setup was up to 9.65 ps pessimistic at SS and 4.18 ps at FF, and the west inputs' up to
  3.92 ps. With the new views every input lies within 0.21 ps of flat timing, and no arc is more than
  0.15 ps optimistic. The outputs are pessimistic by openroad's whole clock reconvergence credit,
  which there runs up to 0.79 ps past the reference register's spread (``hrdata[14]``, 12.42 ps at
  SS against 11.63 ps; ``pu_neutral_data[14]``, 38.50 ps against 37.85 ps). Run in openroad, the
  check would fail on 48 output setup arcs at SS, each pessimistic.

The clean build
---------------

Commit 3bc4858, which holds the change and the views written again, was cloned with an empty build
folder, and ``make signoff SIGNOFF_ARGUMENTS=--record`` ran in it at eight threads, beside other runs,
in 106 minutes. It built run 28's layout again and gave:

.. code-block:: text

   SIGNOFF PASS punata_met_1125: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS punata_met: 30 passed; not applicable: frozen, antenna, levels, record
   VIEW TIMING CHECK PASS: 1692 port arcs at SS and FF, no more than 0.5 ps optimistic nor beyond the reference spread pessimistic
   TRIAL TOP PASS: routed 10371 um, 0 router violations, 846 port arcs at SS, every slack at least 0.0 ps
   grade 1125 (punata_met_1125): nothing failed
   grade 1062 (punata_met): nothing failed
   checks of the layout alone: nothing failed

The faults check passed 14 of 14 in each configuration, ``optimistic_liberty_arc`` among them (one more is planted only at a release), and the
figures were those of run 28 (setup at SS +16.81 ps at 1.125 GHz and +68.81 ps at 1.0625 GHz, hold at
FF +12.05 ps). Its record was not committed, since 3.0 takes run 30's layout (run 31).
