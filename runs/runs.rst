Runs
====

Each row is one layout. Slack is at the slow corner (setup) and the fast corner (hold), from the
flow's own timer unless the stage is a sign-off run. GR marks the flow's figures at global routing. Area is the standard-cell area without fill and taps,
with the SRAMs in brackets.

======================================  ===============  ============  ==========  =========  ===========  =========  =====================
Run                                     Stage reached    WNS, ps       TNS, ps     Hold, ps   Overflow     DRC        Area, um2
======================================  ===============  ============  ==========  =========  ===========  =========  =====================
:doc:`01-trial-placement`               placement        +18.9         0           not run    0 (trial)    not run    7,446 (+2,889)
:doc:`02-clock-tree-per-net`            clock tree       +27.4         0           +5.8       not run      not run    not measured
:doc:`03-clock-tap-balance`, first      GDS              +20.6 (GR)    0 (GR)      +15 (CTS)  0            0          8,462 (+2,889)
:doc:`03-clock-tap-balance`, second     GDS              +29.2 (GR)    0 (GR)      +15 (CTS)  0            0          8,438 (+2,889)
:doc:`04-first-signoff`                 sign-off         -1283.5 [#]_  -10,140     +3.9       0            0          8,438 (+2,889)
:doc:`04-first-signoff`, new SDC        sign-off slack   +37.7         0           +3.9       0            0          8,438 (+2,889)
:doc:`05-reset-bypass-layout`, second   sign-off subset  +36.0         0           +5.0       0            0          8,492 (+2,889)
:doc:`05-reset-bypass-layout`, third    sign-off subset  +37.3         0           +4.2       0            0          8,426 (+2,889)
:doc:`06-first-signoff-pass`            sign-off         +37.3         0           +4.2       0            0          8,426 (+2,889)
:doc:`07-idle-power`                    sign-off         +34.4         0           +8.3       0            0          8,630 (+2,889)
:doc:`08-clock-tree-above-gates`, tree  sign-off subset  +32.3         0           +0.3       0            not run    not recorded
:doc:`08-clock-tree-above-gates`, port  sign-off subset  +45.0         0           +0.1       0            not run    not recorded
:doc:`09-leakage-recovery`, margin 25   sign-off subset  +14.5         0           +11.4      0            not run    9,109 (+2,889) [#]_
:doc:`09-leakage-recovery`              sign-off subset  +13.5         0           +13.0      0            not run    8,603 (+2,889) [#]_
:doc:`10-rtl-freeze`                     sign-off         +14.6         0           +12.9      0            0          8,596 (+2,889)
:doc:`12-trial-top`                     trial top        +4.9 [#]_     0           not run    0            0          no cells
:doc:`13-exceptions`                    sign-off subset  +14.6         0           +12.9      not run      not run    not measured
:doc:`14-scan-order`                    sign-off subset  +13.1         0           +13.5      0            not run    8,175 (+2,889)
:doc:`15-unit-gates`, 8112981           sign-off subset  +11.5         0           +11.8      0            0          not recorded
:doc:`15-unit-gates`, ffb7932           sign-off subset  +13.6         0           +13.3      0            not run    not recorded
:doc:`16-release`                       sign-off         +13.6         0           +13.3      0            0          8,291 (+2,889)
:doc:`17-eco1`                          sign-off subset  +12.5         0           +13.3      0            0          8,311 (+2,889)
:doc:`18-release-1.1`, 1.0              sign-off         +13.6         0           +13.3      0            0          8,291 (+2,889)
:doc:`18-release-1.1`, ECO              sign-off         +12.5         0           +13.3      0            0          8,311 (+2,889)
:doc:`19-hold-cells`                    sign-off subset  +14.4         0           +12.6      0            not run    not measured [#]_
:doc:`20-layout-2.0`, third             sign-off subset  +12.6         0           +11.9      0            not run    not measured
:doc:`20-layout-2.0`, fifth             sign-off subset  +11.2         0           +11.9      0            0          8,225 (+2,889)
:doc:`20-layout-2.0`, seventh           GDS              +10.0         0           +14.2      0            not run    8,211 (+2,889)
:doc:`21-release-2.0`                   sign-off         +10.8         0           +13.9      0            0          8,211 (+2,889)
:doc:`22-eco2`                          sign-off subset  +10.8         0           +13.9      0            not run    8,211 (+2,889)
:doc:`24-release-2.1`                   sign-off         +10.8         0           +13.9      0            0          8,211 (+2,889)
:doc:`26-grid-near-srams`               floorplan        -16.7 [#]_    -61.6       not run    not run      not run    7,482 (+2,889)
:doc:`27-first-layouts-at-889`, first   sign-off subset  +13.5         0           +11.8      0            not run    8,279 (+2,889)
:doc:`27-first-layouts-at-889`, second  sign-off subset  +12.2         0           +11.4      0            not run    8,283 (+2,889)
:doc:`27-first-layouts-at-889`, third   sign-off subset  +13.2         0           +11.3      0            not run    8,283 (+2,889)
:doc:`27-first-layouts-at-889`, fourth  sign-off subset  +16.8         0           +12.1      0            not run    8,281 (+2,889)
:doc:`28-signoff-3.0`                   sign-off         +16.8         0           +12.1      0            0          8,281 (+2,889)
:doc:`30-clock-reference`               sign-off subset  +15.5         0           +11.2      0            not run    8,305 (+2,889)
:doc:`31-signoff-3.0`                   sign-off         +15.5         0           +11.2      0            0          8,305 (+2,889)
:doc:`32-core-reset-window`             sign-off subset  +14.6         0           +12.0      0            0          8,257 (+2,889)
:doc:`33-signoff-3.1`                   sign-off         +14.6         0           +12.0      0            0          8,257 (+2,889)
======================================  ===============  ============  ==========  =========  ===========  =========  =====================

.. [#] Only the eight paths from the core scan inputs, which the constraints now leave to shift mode.
.. [#] From the flow's final report, with the tap cells, so not quite the sign-off's figure.
.. [#] As above.
.. [#] Port slack at the trial top's pins at SS, with the block's SS view.
.. [#] The flow's final report gives 11,031 um2 with the tap cells, against 11,232 um2 for the layout of 16-release.
.. [#] The floorplan stage's own repair at 889 ps, before placement. The grid takes no part in it.

:doc:`11-power-breakdown` analyses the power of run 10's layout and builds none, so it has no row.

:doc:`23-north-outputs-and-power` compares the layouts of releases 1.0, 1.1 and 2.0 and builds no new one, so it has no row either.

:doc:`25-2.1-at-889` times the layout of 2.1 at 889 ps and builds none, so it has no row. :doc:`29-view-timing` writes run 28's views again, and its clean build repeats run 28's layout byte for byte, so it has no row either. Slack in the rows of :doc:`27-first-layouts-at-889` and later is at 889 ps.

The row of :doc:`26-grid-near-srams` is its floorplan with the new grid. Its trials laid grids over the routed 2.1 layout, which they left otherwise as it was, so they have no row of their own.

:doc:`34-bus-reset-overlap` simulates the RTL and builds no layout, so it has no row.
