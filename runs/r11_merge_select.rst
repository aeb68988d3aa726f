.. ============================================================================
.. r11_merge_select.rst : merge select by column, the top's global routing
.. ============================================================================

===================================================
R11 The merge select built by column at the top
===================================================

Cause
=====

R10 traced the top's global-routing overflow to the writer's read-modify-write
select (R10, demand across the field band). Each of the 384 merge registers
takes one read bit from the eight delay macros on its side, chosen by the head
beat's group. The netlist from synthesis builds that select from AO332, AO222
and OA332 gates whose first level joins macros from opposite ends of the
field. For ``wr_data_even[0]`` the first gates took groups 0 and 7, groups
1, 4 and 6, and groups 2, 3 and 5, so every bit pulled read wires from the
west columns to the east ones and back. No placement or layer setting could
undo that (R10, trials a to l).

The select does not need that shape. Groups g and g + 4 stand in the same
column, one in row N and one in row S, and the column's channel opens onto the
band between them. Built from the columns outward, the select needs one read
wire a bit across the field's middle instead of at least four.

Netlist change
==============

``flow/merge_select.py`` rebuilds the select after synthesis, as part of the
top's synthesis step in the Makefile. The registers, the macros and all other
logic stay as synthesis left them. For each merge register it builds:

* one AO22 a column, with the column's two macros and their decoded groups,
* an OR2 for the west pair of columns and one for the east pair, and one OR2
  of the two,
* the merge itself (mask ? beat lane : old data) as an AO22, and the
  synchronous reset as an AND2 with the reset register's output.

The head beat's fields (group, masks and lanes) are selected from the eight
buffer entries by the read pointer once and shared by both sides. The script
refuses a register whose cone does not read exactly one macro of each group on
its side, together with its lane and mask bits. The gates that no longer drive
anything are removed, and so are the 3,611 that synthesis had already left
unread (3,570 of them BUFx2 copies in the field groups that drive nothing).
R10's layout had removed all but 38 of those 3,611 on its own.

The counts are listed below. The added gates are 2,764 AO22, 1,152 OR2, 384
AND2, 214 INV, 211 OR4 and 16 AND3.

===========================================  ============
Netlist of the top                           Cells
===========================================  ============
After synthesis                              36,118
Gates added                                  4,741
Gates that the rewiring left unread          2,570
Gates that synthesis left unread             3,611
After the rebuild                            34,678
===========================================  ============

The top's equivalence check (``make top-equiv`` on the placed netlist in CI,
``make top-equiv-final`` on the routed one in ``make signoff``) proves the
result equal to the frozen RTL, with the partitions and macros compared at
their pins, ``scan_en`` held low and the scan outputs left off. It took under
a minute on the routed netlist. With the AND2 of ``wr_data_even[5]`` changed to
an OR2 the check ends NOT-EQUIVALENT with exit 1, as the mutant targets require.

Nets across the middle
======================

The nets whose pins lie on both sides of x = 277.8 um were counted on the
global-route layouts, each traced back through buffers and inverters to the
gate, register, macro or port that drives it (the same count over the whole
die height, so it is larger than R10's count in the band).

============================================  ============  ============
Nets crossing x = 277.8 um                    R10           R11
============================================  ============  ============
Delay macros' read outputs                    1,476         0
Merge select, half results and head fields    0             231
Unnamed logic (write data, selects, repair)   1,450         1,513
Field groups, decoder, state, writer, rest    1,011         1,115
All                                           3,937         2,859
============================================  ============  ============

Trials at global routing
========================

Each trial started from the netlist with the rebuilt select and ran from the
floorplan, or from the clock tree for the routing trials. Overflow is in
tracks over the router's adjusted capacity (25% reserve), after the first
route and after the stage's repair. Setup and hold are the worst slacks after
that repair, setup at SS and hold at FF.

=====  ============================================  ================  ===========  ==========
Trial  Change                                        Overflow          Setup (ps)   Hold (ps)
=====  ============================================  ================  ===========  ==========
R10    none (select from synthesis)                  37,182 / 32,618   -140.1       n/a
a      rebuilt select                                45 / 266          +24.9        +20.0
b      a, and routability-driven placement           14 / 184          +38.1        +19.6
c      a, routed again in full after the repair      82                +7.6         +7.4
d      b, routed again in full after the repair      35                +31.2        -34.7
e      d, repaired once more on the full routes,     35 / 116          +33.1        +15.7
       and only that repair routed incrementally
=====  ============================================  ================  ===========  ==========

Trial a alone removed more than 99% of the overflow. What was left lay in the
band around the writer's buffer, the decoder and the state logic, where the
stage's repair put its buffers and the incremental route of the changed nets
could not share the tracks out again. Routability-driven placement spread that
logic (b), and a full new route of the repaired placement left 35 to 82 tracks
where the incremental one left 184 to 266 (c, d). The full route moved enough
wire to open hold by 35 ps at FF (d), so the repair runs once more on the new
routes and only its few changes are routed incrementally (e). Trial e is
kept: ``flow/global_place.tcl`` turns on routability-driven placement at the
top, and ``flow/global_route.tcl`` routes the top again in full after its
first repair.

Global routing of the kept layout ends with 116 tracks over the adjusted
capacity on 116 gcell edges of 0.57 um, 109 of them over by one track, 2 by
two and 1 by three, none short of real tracks ("all have free tracks"). They
lie in the field band and at the mouths of the alignment channels, between
x = 172 and 523 um and y = 95 and 177 um. The first lines of the router's
report read:

::

    violation type: Horizontal congestion
        comment: capacity:12 usage:15 congestion:3
        bbox = (243.3900, 137.9400) - (243.9600, 138.5100) on Layer -

Detailed routing started from that route with 1 violation after its first
passes and ended with none, in about a minute, where R10's began with 30,514.
The congestion map before (R10) and after (R11) is below.

.. image:: ../doc/images/top_congestion_r10.png
   :width: 640
   :alt: global-route overflow of R10

.. image:: ../doc/images/top_congestion_r11.png
   :width: 640
   :alt: global-route overflow of R11

Timing and clock
================

The gate to detailed routing is now 5% of the period at the top (it was 16%
for R9 and R10), since the repair at global routing ends with setup met. The
extracted figures below are the flow's own, before sign-off.

====================================  ================  ================
Top, extracted, flow's reports        R10               R11
====================================  ================  ================
Setup, SS, first ECO pass             -76.1 ps          +38.4 ps
Setup, SS, final                      +7.6 ps           +38.4 ps
Hold, FF, final                       +5.8 ps           +12.1 ps
Clock skew, TT                        73.4 ps           38.1 ps
Port registers from the mean, TT      23.4 ps           11.3 ps
Clock-pin slew, TT                    52.1 ps           42.4 ps
====================================  ================  ================

The ECO stage found no setup or hold miss to repair on the routed wires,
only a few slew and load misses.

The top's flow from synthesis to GDS took 9 minutes on 8 threads. The
partition is unchanged: its stages were rerun for the new scripts and gave
byte-identical final DEF, GDS, netlists, SPEF, LEF and views.

Sign-off
========

A whole sign-off of the first layout of trial a (not recorded, from the working
tree on commit 2e4e70e) passed every check but the record, which compared its
figures with R10's (setup +37.3 ps against +15.3, wire length 1,479,800 um
against 1,842,400, synthesized cells 34,657 against 36,097).

The kept layout was then signed off from a clean clone of commit 028efe0 with
``make -k signoff SIGNOFF_FLAGS=--record``. A first call with ``--record
--release`` built both levels and stopped, since sign-off refuses to record
and release in one run. The second call ran the partition's sign-off, then
the top's, then the project's own checks and the flat IR drop, and every one
passed. The clone's final DEF, GDS, netlists and SPEF equal those of the
working tree byte for byte. The partition's layout is R10's, and its figures
are R10's.

=====================================  ============  ============  ==========
Figure                                 wfs_part      wfs_top       Bar
=====================================  ============  ============  ==========
Verdict                                SIGNOFF PASS  SIGNOFF PASS
Setup slack, SS                        +38.9 ps      +49.2 ps      0
Hold slack, FF                         +3.3 ps       +12.4 ps      0
Static IR drop, worst rail             0.38%         1.68%         0.6%, 1.8%
Power, workload                        33.15 mW      256.73 mW
Clock-pin slew, TT                     36.2 ps       39.7 ps       60 ps
Port register skew from the mean, SS   9.2 ps        12.9 ps       47.1 ps
Cell area                              3,493 um²     10,242 um²
Wire length                            103,580 um    1,609,100 um
Synthesized cells                      20,734        34,657
Mutants caught                         27 of 30      26 of 30      85%
=====================================  ============  ============  ==========

The top's worst setup path runs from the motion unit's work register to the
state macro's write data, and its worst hold path is a scan shift into a
window register of group 0. The project's own checks in the same run gave
flat timing of +31.2 ps setup at SS and +9.4 ps hold at FF in every mode, an
SLVT share of 10.6% in the partition and 26.6% in the top (17.7% in R10 and
23.7% in trial a; the rise was not analysed, and the limit is 32%), 163.7 mW of flat
power at the typical corner on the virus activity, and a flat static drop at
1.25 times the virus power of 15.57 mV on VDD and 14.27 mV on VSS, within
18.9 mV.

Release 1.0
===========

With ``signoff/pending`` empty, ``signoff run --release`` of the partition
and then of the top ran in the working tree on commit 028efe0, on the layouts
that the clean clone had rebuilt byte for byte and with its record, and both
gave SIGNOFF PASS (the record check passed 20 of 20 figures at the partition
and 21 of 21 at the top). Release 1.0 is declared on commit 028efe0.

The hand-off of R11 was written in the clean clone with ``make -o signoff-top
-o signoff-part handoff``, since ``make handoff`` runs both levels' whole
sign-off again before the flat IR maps. A first call without those options
started that second sign-off while the top's release run was still going, so
sign-off runs of the clone ran beside it for about 28 minutes, until the
clone's was stopped.
The release run's verdict and figures are those of its own files.

Not done
========

The memory clock buffers were not moved (R10). Global routing ends with the
116 single edges listed above rather than with none.
