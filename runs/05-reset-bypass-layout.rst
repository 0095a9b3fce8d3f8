Layout of the kit-cell reset bypass
===================================

The RTL now builds the test bypass of the core reset from kit cells, so the layout was made again
from synthesis (``make final``). The first try stopped in the clock-tree hook:

.. code-block:: text

   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net clock_h3_0

The nearest ungated leaf of one SRAM was driven straight by a tap buffer, so the net above it was
part of the hand-built H-tree. The SRAM hook now passes over such leaves.

The second try routed with no marker, and ``signoff run --only
crossings,structure,slack,electrical,clocks`` passed all but one item:

.. code-block:: text

   PASS  crossings    9 of 9 items passed
   FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed

The placer buffers every input, but it passed over ``rst_n`` and ``test_mode`` once they met the
instantiated AO22 and inverter. ``flow/port_buffers.tcl`` (after global placement) now puts a
buffer at the pin of every read input that has none. A first version also buffered the unread
inputs and 126 others whose buffer the placer had taken out again, which was wrong. It now skips
inputs that drive nothing or already drive a buffer.

=====================================  ==============  ==============
Sign-off figure                        Run 04          This run
=====================================  ==============  ==============
setup slack, func SS, ns               +0.0377 [#]_    +0.0360
hold slack, func FF, ns                +0.0039         +0.0050
port register skew, clk, SS/TT/FF, ps  24.2/17.9/16.0  17.7/12.5/9.7
clock skew, ps                         51.2            41.1
mean clk arrival, SS/FF, ps            233/151         211/137
clock slew at TT, ps                   26.4            31.7
crossings                              1 fail          pass
=====================================  ==============  ==============

.. [#] With the constraints of run 04's fix, on run 04's layout.

The third layout, with the port buffers, gave:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  crossings    9 of 9 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   figures: period_ns=0.941 setup_slack_ns=0.037315 hold_slack_ns=0.004185

==========================  =========  =========  =========
Slack of the third layout   SS         TT         FF
==========================  =========  =========  =========
setup, func, ns             +0.0373    +0.1605    +0.1954
hold, func and shift, ns    +0.0139    +0.0141    +0.0042
setup, shift, ns            +7.175     +7.437     +7.581
==========================  =========  =========  =========

Global routing had no overflow and a setup WNS of +27 ps, hold repair added 7,804 buffers after
the tree and 1,364 at global routing, and the router ended with no marker. Clocks were not run
again on the third layout. The own checks on it gave 8.1% of 54,953 cells SLVT, 94.3% of flops
behind clock gates, clk insertion 262.4 ps at SS and 165.0 ps at FF, and port registers within
192.3 to 225.6 ps at SS (mean 211.4) and 126.4 to 146.3 ps at FF (mean 137.3), by the flow's own
extraction.

The own checks on the second layout: 12.3% of 55,800 cells SLVT, 94.3% of flops behind clock gates,
clk insertion 259.5 ps at SS and 163.0 ps at FF (extracted), outline 171.3 by 107.1 um with the
synthesized cells at 53.1% of the core.

Not run on the last layout: clocks, drc, lvs, power, ir, gatesim, mutants and the rest of a whole
run. The last whole run (:doc:`04-first-signoff`) is older than the reset bypass and the port
buffers.
