.. ============================================================================
.. r07_top_route.rst : top clock tree, routing and GDS
.. ============================================================================

===================================
R7 Top clock tree, routing and GDS
===================================

The top was taken from placement through the clock tree, global and detailed
routing, extraction and the GDS merge with the partition's GDS (commit
e054ed4, ``make top-final``). The flow's own timing at each stage, in ps, is
listed below (SS is ``func`` at the slow corner, FF the fast one; ``mbist``
equals ``func``, and ``shift`` keeps more than 700 ps).

==========================  ========  =======  =======  ========  =======
Stage                       Setup SS  TNS SS   Hold SS  Setup FF  Hold FF
==========================  ========  =======  =======  ========  =======
clock tree, before repair   -412.2    -72,309  -424.9   -33.6     -275.6
clock tree, after repair    +28.0     0        +30.2    +230.2    +10.0
global route, after repair  -2.4      -2.4     +27.3    +197.7    +10.0
final, extracted            +36.2     0        +20.3    +240.3    +9.7
==========================  ========  =======  =======  ========  =======

The row before repair still carries the constraints of placement, so its hold
figures mean little.

Clock tree. The partitions' clock pins are fed early by their own insertion
delay, so the four macro pins arrive 235 ps before the mean at SS. Over the
top's 7,112 registers the tree has a mean insertion of 462 ps at SS (348 TT,
284 FF) and 80.4 ps of skew at SS, with 59.8 ps of clock-pin slew at SS and
41.1 ps at TT (bar 60). One port register, ``u_decoder.table_push``, lies
47.1 ps from the mean at SS, on the bar of 5% of the period, and the
project's clock report fails on it.

Routing. Global routing ended with 32,285 tracks over the adjusted capacity on
30,208 edges, all of which still had free tracks, with 3.7% of the die above
what detailed routing can fill and the tightest spot at (279.3, 110.6) um in
the field. Detailed routing then closed with no router violation, after the
router's hook mended one wiring fault. The top holds 49,567 routed nets and
about 1.9 m of wire.

Not run at this commit: the top's whole sign-off, flat timing on the routed
top, and the scan shift simulation on the routed top. The TAP's six ``tck``
synchroniser flops are still swapped into chain 17, which the scan shift
simulation showed on the placed top.

A later run built the top's tree from BUFx6f up, with a hold margin of 20 ps
and a setup gate of 5% at global route. The flow's extracted figures became
+46.8 ps setup at SS and +5.2 ps hold at FF, with the worst port register
22.1 ps from the mean and 62.7 ps of skew at SS, and the clock report passes.
The top's whole sign-off on that layout gave setup +63.4 ps at SS, hold
+5.3 ps at FF, IR 1.19% (limit 1.8%), 123.8 mW, and clean DRC and LVS. It
failed gatesim (the partition's window assertion from some random start
states), structure, crossings, mutants, levels and record.
