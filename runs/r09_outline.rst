.. ============================================================================
.. r09_outline.rst : both levels on the derived outline
.. ============================================================================

=====================================================
R9 The derived outline and the field band's routing
=====================================================

Outline
=======

The outline of specification section 8.3 replaced the R8 die. The field
column (row S, the field band, row N and the state macro) fills the core's
height, the partitions are as tall as the column allows, and the width that
the 2:1 die leaves widens the alignment channels. ``flow/floorplan.py``
derives every figure from the macros' LEF views and the first synthesis.

===============================  ====================  ====================
Quantity                         R8                    R9
===============================  ====================  ====================
Die (um)                         623.70 x 311.85       555.66 x 277.83
Die area (um2)                   194,501               154,379
Partition die (um)               75.384 x 138.780      85.914 x 121.500
Partition die area (um2)         10,462                10,439
Alignment channels (um)          20.05                 23.11
Partition to field (um)          60.66                 10.04 and 10.22
Field band (um)                  51.0                  51.0
Band between partitions (um)     29.16                 29.16
===============================  ====================  ====================

The partition was hardened again at 52%. Its accumulator banks stand in the
west column below the driver table, the lower one on the core's south edge,
and its south pins start east of that column. Its layout routed with no
overflow (tightest spot 96% of what detailed routing can fill) and no router
violation, and the flow's extracted timing gave setup +31.4 ps at SS and hold
+3.3 ps at FF.

At the top, the TAP is fenced at the south end of the alignment channel of
group 5 above the test pins, the MBIST controller in the field band beside
the clock trunk, and each field group's logic in its own channel. The fences
guide global placement alone and are removed after it: kept through the
flow, they held the clock tree's leaf buffers out of the channels, which then
drove 84 um of channel each and broke the clock slew limit (94.0 ps at TT,
skew 100.8 ps at SS). ``clk`` enters over the channel of group 2, two buffers
carry it down that channel, and a third drives the tree from the middle of the
band.
The memory clock feed, which takes the nearest register's branch, first took
a TAP register on ``tck`` and stopped; it now takes ``clk`` branches only.
The partitions' scan pins stand at the foot of the plain channel on their
side, because from under the TAP's channel the far partitions' scan inputs
missed the clock by 80 ps in ``func`` on global routes.

Global routing of the top
=========================

The congestion maps below are drawn by ``flow/congestion_picture.py`` from
the router's report after the global-route stage's repair (yellow, orange and
red for 1 to 2, 3 to 4 and 5 or more tracks over capacity in a gcell).

.. image:: ../doc/images/top_congestion_r8.png
   :width: 640
   :alt: R8 global-route overflow over the placed top

R8's overflow lies in the field band's middle and over the row-S macros below
it, in stripes 5.4 um apart. The stripes sit on the core grid's M5 straps,
whose via stacks from every rail (one each 0.54 um along a strap) close about
a fifth of the band's horizontal M2 and M4 tracks at each strap. The cells
under the overflow are the writer's 8-beat buffer (1,158 of its flops in the
hottest 85 x 51 um), its two 192-bit write buses, which reach every group, the
crossbar, and the buffer trees that repair builds from there. 89% of the nets
through overflowing gcells join only buffers and unnamed logic. The band packs
to 48% there against about 21% along the rest of it.

The runs below were judged at global routing on the new outline, each against
the one before. Overflow is the router's total over the adjusted capacity,
timing the worst setup slack at SS in ``func`` before and after the stage's
repair.

====  ==============================================  ==========  ========  ===============
Run   Change                                          Overflow    Tightest  Setup (ps)
====  ==============================================  ==========  ========  ===============
a     Outline, group fences, fences lifted after      45,796      140%      -148.1 before
      global placement, M5 straps
b     a, top placed at density 0.45, routability      9,678       110%      -168.7, then
      driven                                                                 -373.6
c     a, top's vertical core straps on M3             35,396      129%      -155.2 before
d     c, writer and object state fenced north of      71,640      156%      not run
      row N
e     c, response registers fenced at the band's      48,534      140%      -319.9 before
      ends
f     c, routability driven at density 0.62           7,816       109%      -202.7, then
                                                                             -592.3
g     c, no electrical repair on global routes        35,264      128%      -184.2, then
                                                                             -100.6
h     f and g, scan pins at the plain channels         7,703       109%      -242.1, then
                                                                             -93.0
====  ==============================================  ==========  ========  ===============

Moving the straps to M3 (run c) took 23% off the overflow and is kept. The
routability-driven placement (runs b, f and h) took it to about 7,700, but
spread the writer and the crossbar, and the long paths across the field (the
bank select to the macro addresses of groups 4 and 7, the write data to the
west groups, the merge's inputs from the west partitions) then missed the
clock by 93 to 160 ps after repair, so it is not kept. The writer's fence
(run d) left its unnamed logic in the band and doubled the overflow, and the
response registers at the band's ends (run e) did not move the crossbar's
logic. In run f the layout tool's electrical repair on the global routes
buffered 39,260 nets for wire length and for wires over the blocks (it found
one slew miss) and cost 2 ns of setup, so the top no longer runs it there; its
last slew and load misses are mended by the ECO stage.

The top is therefore placed for timing alone, with the straps on M3, the
group fences lifted after global placement, and the partitions' scan pins at
the plain channels. Its repair before the clock tree works to an 80 ps margin,
because its long paths read 150 to 180 ps slower on global routes than on the
placement estimates. Global routing ends with 29,916 tracks over the adjusted
capacity in 15,034 gcells after its repair, and the map below shows where.
Detailed routing then closed with no router violation. The overflow is left
open (``signoff/pending``, ``top_groute_overflow``).

.. image:: ../doc/images/top_congestion_r9.png
   :width: 640
   :alt: R9 global-route overflow over the placed top

Setup on the global routes
==========================

After its repair the top's worst setup slack on global routes was -93 to
-105 ps in every run on this outline, on the merge's inputs from the far
partitions, ``obj_ready``, the bank select to the far macros' addresses and
the write data to the west groups. Extracted, the same layout gave +3.5 ps, so
the gate before detailed routing is 12% of the period at the top. The worst
paths once extracted are listed below (``build/wfs_top/logs/eco.log``).

::

    timing eco     func       setup WNS      3.5 ps  TNS        0.0 ps  hold WNS     25.8 ps
    timing eco     func_fast  setup WNS    217.4 ps  TNS        0.0 ps  hold WNS      5.8 ps

Slew on the routed top
======================

The extracted top had 45 slew and load misses over the modes with the test
controls' case analysis lifted, most of them on ``test_mode``, which an input
buffer drives across the die to the four partitions (1,698 ps at
``u_part2/test_mode`` against 320 ps). The ECO stage resizes drivers two sizes
up on the extracted wires, and where no larger driver serves it now puts a
repeater halfway between the driver and each missing pin. Three passes left
no miss::

    eco: pass 3, 6 misses without a larger driver, 0 port buffers, 6 repeaters
    slew repaired, pass 3: 0 slew and load violations over the modes, test controls free

A placement-stage repair with half of each slew limit in hand was tried
first. It moved the whole layout, and global routing then ended 145 ps short,
so it was taken back.

Flat IR drop
============

The flat analysis of the whole block (``make flat-ir``), at 1.25 times the
workload power of both levels' sign-off runs, failed on the first bump grid,
which stood half a pitch inside the die (11 x 5 bumps). Its worst drops lay in
the partitions' outer columns, at the accumulator banks, 26 um from the
nearest bump column, and the top's own analysis in sign-off read 1.84% at
``u_part2`` against its share of 1.8%. The grid now holds as many bumps as the
pitch fits within the die, edge to edge (12 x 6). The maps before and after
are drawn by ``flow/flat_ir.py``, the one before with ``make flat-ir-before``.

=========================  ====================  ====================
Flat drop at 1.25 times    Grid inside the die   Grid edge to edge
=========================  ====================  ====================
VDD, worst                 20.66 mV (u_part2)    16.97 mV (u_part0)
VSS, worst                 18.99 mV (u_part0)    16.05 mV (u_part0)
Memory field               8.74 / 8.96 mV        8.73 / 7.84 mV
Alignment channels         12.05 / 11.02 mV      11.31 / 9.71 mV
Field band                 8.81 / 8.92 mV        8.73 / 8.35 mV
Top logic                  10.82 / 12.00 mV      9.59 / 9.85 mV
=========================  ====================  ====================

The limit is 18.9 mV (3% of the SS supply). The maps of VDD before and after
are below (``doc/images/flat_ir_vdd_before.png`` and
``doc/images/flat_ir_vdd_after_r9.png``). The VSS map after the change now shows R10 (``doc/images/flat_ir_vss_after.png``).

.. image:: ../doc/images/flat_ir_vdd_before.png
   :width: 480
   :alt: flat VDD drop, bump grid inside the die

.. image:: ../doc/images/flat_ir_vdd_after_r9.png
   :width: 480
   :alt: flat VDD drop, bump grid edge to edge

The drop inside the partitions is most of the flat figure, and no strap or via was added at the partitions'
edges or at the field's hot spots in this run.

Sign-off
========

Both levels first ran the whole sign-off with ``--record`` on commit dae205a.
The partition gave SIGNOFF PASS. The top's run passed 28 checks and failed
``levels``, because the partition's own run went at the same time and the
top's check did not find the partition's verdict on its GDS. Both runs were
made again on commit b13a745 from the same layouts, the partition's first and
the top's after it, and both gave SIGNOFF PASS
(``build/signoff/wfs_part/report.json``, ``build/signoff/wfs_top/report.json``).
With the partition's run ended, the top's power and static drop count the four
partitions at the 33.15 mW of that run.

==============================  ================  ================
Figure                          wfs_part          wfs_top
==============================  ================  ================
Setup slack, SS                 +39.2 ps          +13.8 ps
Hold slack, FF                  +3.3 ps           +9.1 ps
Static IR drop, virus power     0.40%             1.68% (1.27% at dae205a)
Power, virus frames             33.15 mW          257.1 mW (124.5 mW at dae205a)
Clock-pin slew, TT              36.3 ps           44.1 ps
Port register skew, SS          9.1 ps            18.8 ps
Mutants caught                  27 of 30          26 of 30
DRC windows run                 36 of 117         314 of 1,568
==============================  ================  ================

Before the bump grid reached the die's edges, an earlier whole run of the top
failed ``ir`` (1.84% at ``u_part2``), ``lvs`` (the top's GDS merge had
replaced five of the partition's vias by the top's of the same names) and
``gatesim`` and ``parasitics`` (the clock root's buffers and nets shared their
names, which the netlist cannot hold). Each is fixed in the flow.
