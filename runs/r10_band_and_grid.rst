.. ============================================================================
.. r10_band_and_grid.rst : field band demand, accumulator grid, routed repair
.. ============================================================================

====================================================================
R10 The field band's demand, the accumulator grid and routed repair
====================================================================

Demand across the field band
============================

The top's global routing of R9 overflowed in the middle of the field band and
over the row-S macros below it, almost all of it horizontal (23,184 of 29,916
tracks). The nets that cross a vertical cut through the band's middle were
counted on R9's global-route layout, each traced back through buffers to the
register, macro or port that drives it.

============================================  ========  ========  ========
Nets crossing a cut at x =                    250 um    275 um    300 um
============================================  ========  ========  ========
Delay macros' read outputs (``rd_out``)       1,478     1,473     1,432
Unnamed logic (write data, selects)           569       554       597
Field group registers (windows)               297       299       299
Others (drain, decoder, state, responses)     580       574       540
All                                           2,924     2,900     2,868
============================================  ========  ========  ========

The read outputs are the writer's read-modify-write. Each of the 384 merge
registers selects one of eight macros' bits, and those eight macros stand in
the four group channels, two in each. Wherever the select stands, a cut between
the channels of groups 1 and 2 carries at least four of its eight sources, so
1,536 read wires cross the middle of the field in any placement. Horizontal
capacity at that cut, after the router's 25% reserve, is about 2,000 tracks on
M2, M4 and M6 in the band and about 1,700 on M6 alone over the two macro rows,
while the state macro stands in the north region at the same x. The demand
is about 80% of that capacity, in a strip where the band's own cells also need
their pins reached. Timing-driven placement also doubled the top's cell area
with buffers (GPL, +97%), and in the hottest 89 x 50 um they made up half of
the cell area.

The router counts overflow against the capacity left after its reserve. It
stops once no gcell edge is short of real tracks, which every run below and
R9's reached ("all have free tracks"). R9's detailed routing began with
30,514 violations and ended with none.

Trials at global routing
========================

Each trial started from R9's power grid stage and changed one thing, judged
at global routing on the partition views of R9. Overflow is in tracks over the
adjusted capacity before and after the stage's repair, setup the worst slack
at SS in ``func`` after that repair (the gate was then -113 ps).

=====  ================================================  ================  ==========  ===========================================
Trial  Change                                            Overflow          Setup (ps)  Outcome
=====  ================================================  ================  ==========  ===========================================
R9     none                                              42,058 / 39,007   -96.5       routed clean, +3.5 ps extracted after ECO
a      delay macros' read outputs held to M5-M7 and      23,426 / 22,897   -145.9      missed the gate
       left unbuffered
b      a, and the macros' write data on M5-M7            22,051 / 21,433   -105.0      not routed
c      a, and routability-driven placement               6,168 / 7,709     -41.9       detailed routing left 179,093 violations
d      b on M4-M7                                        23,167            not run     stopped
e      c, and the writer with its merge logic fenced     20,767            -360.6      stopped, M6 at 65%
       north of row N                                                      before
i      b, and routability-driven placement aimed at      14,289            -197.8      stopped
       90% of capacity                                                     before
l      routability-driven placement alone                9,649             -140.1      missed the gate
=====  ================================================  ================  ==========  ===========================================

Holding the read outputs to M5-M7 without buffers let them run over the macro
rows on M6 instead of through the band, and with routability-driven placement
(trial c) the overflow fell to 6,168 tracks, 1 to 2 over in each place. The map
below shows what was left, over the row-S macros of groups 5 and 6 and in
the band between them (``doc/images/top_congestion_r10_trial_c.png``, drawn by
``flow/congestion_picture.py`` from the trial's report). Detailed routing of
that trial, however, began with 750,371 violations and ended with 179,093,
124,421 of them on M6 in the middle of the field: the layer range put the read
wires and their pins' ways onto M6, which the router could not share out. The
writer fenced north of row N (trial e) met the state macro at the same x and
overloaded M6 there. Routability-driven placement alone (trial l) spread the
band's cells, but the paths across the field then missed by 140 ps, as in R9.

.. image:: ../doc/images/top_congestion_r10_trial_c.png
   :width: 640
   :alt: global-route overflow of trial c

None of these changes is kept. The overflow stays open in
``signoff/pending``. Its cause is the writer's merge select, which gathers
1,536 read wires across the field's middle. A select built as a chain along the
band (an RTL change, and the RTL is frozen) or a taller band would remove it.

Accumulator banks' grid
=======================

The partition's own static drop peaked at its accumulator banks in R9 (2.78
mV on VSS at ``accumulator[0]``), as did the flat drop of the whole block. The
banks' M5 straps and their vias now stand at 1.35 um, half the pitch of the
other memories' (``flow/power.tcl``; ``ACCUMULATOR_STRAP_PITCH=2.7`` draws
R9's grid).

=====================================  ============  ============
Partition's static drop, sign-off      R9            R10
=====================================  ============  ============
At the accumulator banks, VDD / VSS    2.66 / 2.78   1.78 / 1.75
Worst, VDD / VSS                       2.66 / 2.78   2.64 / 2.34
Worst, share of the supply             0.40%         0.38%
=====================================  ============  ============

The worst drop now lies by the driver table's clock buffer, in the corner of
rows beside the driver table at the partition's north edge. A trial that kept
every memory clock buffer one strap pitch (5.4 um) inside the core's edges
left it there (2.69 mV on VDD, 2.52 mV on VSS), because the drop is that of
the corner rows and not of the buffer. That move was not kept, and no other
clock buffer was moved.

The top rebuilt on the new views
================================

The partition's timing views were written again from its new layout, and the
top was synthesised (36,097 cells, against 37,068 in R9) and laid out again on
them. Global routing then ended with setup
at -140.1 ps after its repair (R9's layouts: -96.5 ps). The worst paths ran
from the decoder's packet register at the west edge, through the writer's
address bypass, to the address pins of the east groups' macros, whose clock
comes about 110 ps before the decoder's. Extracted after detailed routing the
same layout read -76.1 ps.

The ECO stage now repairs setup and hold on the routed design after its slew
passes, with the wires extracted after each round and the layout tool's own
slew repair left out (it had buffered 3,819 nets for wire length). In the
trial, two rounds took setup to +7.0 ps at SS and hold to +5.7 ps at FF, with
no router violation and no slew or load miss. The top's gate to detailed
routing is 16% of the period to let such a layout through.

Flat hold at the top's inputs
=============================

The first layout with the routed repair passed the top's own timing, but the
flat check (``make flat-timing``) read hold at FF 12.9 ps short, from
``obj_data[31]`` to the decoder's packet register. The flat check times the
ports against the mean clock arrival of the whole block, the partitions'
registers included, which at FF lies about 40 ps before the mean of the top's
own registers that the top's timing takes, so the top's inputs have less hold
there. The routed repair now takes the budget of the ``clk`` inputs 20 ps
earlier for hold, and sets it back after the repair.

Flat IR drop
============

The flat analysis of the whole block (``make flat-ir``) at 1.25 times the
virus power, on the layouts of R10, is listed below with R9's. The limit is
18.9 mV.

==========================================  ============  ============
Grid                                        VDD (mV)      VSS (mV)
==========================================  ============  ============
R9, bumps inside the die                    20.66         18.99
R9, bumps edge to edge                      16.97         16.05
R10, bumps inside the die                   19.07         17.31
R10, bumps edge to edge                     15.56         14.27
==========================================  ============  ============

The denser straps took 1.4 to 2.8 mV off at the partitions' accumulator banks,
which still hold the worst drop of each rail. The VDD map after the change is
below (``doc/images/flat_ir_vdd_after.png``, VSS beside it).

.. image:: ../doc/images/flat_ir_vdd_after.png
   :width: 480
   :alt: flat VDD drop of R10, bump grid edge to edge

Sign-off
========

Both levels ran the whole sign-off with ``--record`` on commit 06a2f5d, the
partition's run first and the top's after it, and both gave SIGNOFF PASS. The
project's own checks passed on the same layouts (``make own-checks``, ``make
flat-ir``), and ``make flat-ir-before`` and ``make flat-ir-bad`` failed as
they must.

==============================  ================  ================
Figure                          wfs_part          wfs_top
==============================  ================  ================
Setup slack, SS                 +38.9 ps          +15.3 ps
Hold slack, FF                  +3.3 ps           +5.1 ps
Flat setup, SS / hold, FF                         +7.6 / +4.3 ps
Static IR drop, virus power     0.38%             1.68%
Power, virus frames             33.15 mW          256.7 mW
Clock-pin slew, TT              36.2 ps           49.9 ps
Port register skew, SS          9.2 ps            22.5 ps
Mutants caught                  27 of 30          26 of 30
SLVT share                      10.6%             17.7%
DRC windows run                 36 of 117         314 of 1,568
==============================  ================  ================

The global routing of the top ended with 32,618 tracks over the adjusted
capacity after its repair (37,182 before it), and detailed routing closed
with no violation. The congestion map of the signed-off layout is
``doc/images/top_congestion_r10.png``.

A clean clone at commit a55c0ae rebuilt both levels from synthesis with
``make part-final part-views top-final`` in 21 minutes on 8 threads. Its
synthesised netlists, final DEF, GDS, netlists, SPEF and the partition's views
and LEF equal those signed off byte for byte. The whole ``make signoff`` was
not run in that clone.
