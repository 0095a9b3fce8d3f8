First routed layout and sign-off
================================

The flow ran from synthesis to GDS under ``make final`` with the hand-built trunk and H-tree, the
tap balance of :doc:`03-clock-tap-balance`, repair at the slow and fast corners, global and
detailed routing on M2 to M7, filler cells and the GDS merge. A whole ``signoff run`` then read
``build/punata_met_final.def``.

Global routing had no overflow (0 on every layer after the congestion passes, tightest spot 94%
just east of bank 1's pins) and a setup WNS of +29 ps against a 10 ps margin. The detailed router
cleared its last 17 markers in the fifth pass and ended with none.

The first ``--only crossings`` run failed before it started:

.. code-block:: text

   ERROR: Cannot add cell `\clock_bus_trunk' because a signal with the same name was already created

The hand-built buffers had the names of the nets they drive. They now end in ``_buffer``.

The whole run failed four checks:

.. code-block:: text

   FAIL  structure    fail unread_input: 102 unread inputs ... htrans[0], hwdata[25] ...
   FAIL  crossings    fail reset/rst_n: rst_n reaches g_lane[0].u_lane.u_ingest.g_hold[0].u_hold_gate.u_icg.ENA ...
   FAIL  slack        fail setup/func/SS: -1.2835 ns, scan_in[3] to g_lane[1].u_lane.u_ingest.next_up[2]$_DFFE_PP_/SI
   ERROR record       runs/signoff.csv has no row for punata_met

- structure: the unused upper bits of the stream words, ``htrans[0]``, ``hwdata[31:25]`` and five
  ``hrdata`` bits that are always 0. They are listed under ``[[allow]]`` with their reasons.
- crossings: synthesis built the reset bypass of ``reset_sync`` as an AO222 with a consensus term
  (``rst_n`` and the second stage), which case analysis on ``test_mode`` can't cut. The RTL now
  builds the bypass from kit cells, and the layout must be rebuilt to show it.
- slack: in functional mode the scan inputs reach the flops' SI pins, whose setup check stands with
  ``scan_en`` at 0. The constraints now leave their setup to shift mode, as for the scan outputs.
  ``--only slack`` on the same layout then passed, with setup at +37.7 ps and hold at +3.9 ps.
- record: no row of figures has been recorded yet.

=============================  ===================  ==================
Figure                         Whole run            After the fixes
=============================  ===================  ==================
setup slack, worst, ns         -1.2835 (scan_in)    +0.0377
hold slack, worst, ns          +0.0039 (FF)         +0.0039
port register skew, SS, ps     24.2 (limit 47.05)   unchanged
clock skew, ps                 51.2                 unchanged
IR drop                        1.80%                unchanged
DRC, router markers            0, 0                 unchanged
=============================  ===================  ==================

Not checked after the fixes: crossings, which needs the layout of the new RTL.
