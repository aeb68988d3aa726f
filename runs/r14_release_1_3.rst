.. ============================================================================
.. r14_release_1_3.rst : spare cells in both levels, release 1.3
.. ============================================================================

============================================
R14 Spare cells in both levels, release 1.3
============================================

Cause
=====

Release 1.2's phase ECO needed 65 new cells, placed in fill sites, and so a
new set of base layers. Neither level held a spare cell, so any later fix,
however small, would need every mask again. Release 1.3 places groups of
spare cells in the fill of release 1.2's routed partition and ECO'd top,
without reopening placement or timing closure, so that a later fix can be
made in metal alone. The function does not change. The group, the naming,
the spare flip-flops, the placement rules and the change estimate are given
in the specification's section 16.

Trial
=====

Before the stage was written, one group was put into the partition by a
first version of the stage and signed off with ``signoff run --only
logic,timing`` in a folder of its own. The spare flip-flop hung on the
nearest clock leaf with D, SE and SI tied low. ``equiv`` (6 of 6), ``rtl``
(7 of 7), ``frozen`` (13 of 13, the clock tree's ``except`` taking the new
sink) and ``constrained`` (26 of 26) passed with no setting for the spares.
``structure`` failed only on an ``[[allow]]`` entry for ``constant_output``
of ``spare_*``, since it matched no finding, so neither configuration lists
the spares under ``[[allow]]`` and none declares them as inserted cells.

Stage
=====

``flow/spare_plan.py`` plans the groups from each level's released DEF and
``flow/spares.tcl`` (``make part-spare``, ``make top-spare``) places and
routes them on the released database, in the folders
``build/wfs_part_spare`` and ``build/wfs_top_spare``. Release 1.2's folders
and stamps are untouched. The partition's stage starts from
``build/wfs_part/final.odb`` and the top's from ``build/wfs_top_eco/final.odb``,
with the spared partition's views.

Three faults of the first versions shaped the stage. The router also moved
wires of nets made special for the run: with eleven groups in the
partition it rerouted three released nets, whose M2 wires ran over the new
flip-flops' and XOR gates' own M2 shapes. Each released net is now detached
from its wire for the run and, where it lies within 5 um of a net to be
routed, held by a copy of its shapes as fixed special wires, and the wire is
attached again afterwards. Groups are placed only in fill runs under no
released wire on M1 or M2. At the top the placement check then failed on 35
cells beside the grid's vias onto the M2 rails, which the top's M3 straps
put on every rail every 5.4 um, so rows are also cut at those vias. A clock
leaf that gains a flip-flop is routed again whole, after the tie nets, so
that its opens don't fail the tie nets' wiring check.

Each spare cell and tie net is marked dont_touch. The sweep of unloaded
cells is now one procedure (``flow/sweep.tcl``), which the ECO stage shares
and which keeps any cell named ``spare_``. ``make spare-protect`` shows it
keeping a spare inverter, whose dont_touch a fix would have cleared, and
removing a new inverter beside it, and the same sweep without its guard
removes the spare (``make spare-protect-bad``). Release 1.2's ECO stage,
run again with the shared procedure, wrote its DEF byte for byte as before.

The stage's reports give the figures below.

===============================  ===============  ===============
Figure                           Partition        Top
===============================  ===============  ===============
Groups, with a flip-flop         14, 14           115, 71
Spare cells added                182              1,451
Placed cells moved, resized,     0, 0, 0          0, 0, 0
removed
Tie nets routed, on M2 and M3    28               230
Clock leaves routed again, M2    13               59
to M4
Other released nets changed      0                0
Fill cells removed, added        393, 498         3,194, 3,900
Spare area                       20.82 um²        154.99 um²
Spare leakage, SS and TT         0.34, 0.03 uW    2.65, 0.20 uW
Greatest distance, logic cell    20.97 um         32.65 um
to a complete group (limit)      (25 um)          (35 um)
Greatest distance, register to   20.15 um         47.63 um
a group with a flip-flop
===============================  ===============  ===============

``make spare-nets`` compares every released net's wiring in the DEFs: at
both levels only the new tie nets and the listed leaves differ, and a copy
with one more segment on an ordinary net fails. The top's register farthest
from a spare flip-flop is a TAP data register on ``tck``, at the die's south
edge. Groups without a flip-flop stand in the channels between the macro
columns and at the die's edges, where the top has repeaters but no registers
within 15 um.

The pictures below mark each group: green with a flip-flop, blue without.
They are drawn by ``flow/spare_picture.py`` (``make spare-check``).

.. image:: ../doc/images/wfs_part_spares.png
   :width: 360
   :alt: spared partition with its 14 groups

.. image:: ../doc/images/wfs_top_spares.png
   :width: 640
   :alt: spared top with its 115 groups

Timing against release 1.2
==========================

The flow's ten worst endpoints of each level (``make spare-paths``) are
those of release 1.2. In the partition setup is unchanged (+31.2 ps at SS)
and hold at FF moved from +2.9 to +4.0 ps on its worst endpoint, whose leaf
was routed again. At the top setup moved from +5.8 to +5.9 ps and hold from
+15.4 to +13.6 ps, on a scan input of the decoder whose leaf gained a spare
flip-flop. The clock trees' mean arrival at SS rose by 0.1 ps in the
partition and 0.2 ps at the top, and the top's largest clock-pin slew at SS
from 55.2 to 59.3 ps.

The spared partition's LEF equals release 1.2's. Its Liberty views differ
in the cell area (+20.82 um², the spares) and in arcs of the registers
whose leaves were routed again (``make spare-views``). Within the slews
that the top drives, the largest changes are +2.9 ps on the hold
constraint of ``win_rsp_data[74]`` at SS and +8.4 ps on the fast view's
clock-to-output of ``drn_clamped[1]``. The latter is the view writer's: in
the spared partition's own timing at FF that path moves from 195.87 to
196.34 ps, and the released view, written again from release 1.2's
layout, equals the one that release 1.2 handed off.

Sign-off configurations
=======================

``signoff/wfs_part_spare.toml`` and ``signoff/wfs_top_spare.toml`` include
the locked limits of their own names and the levels' shared settings. The
spared top names the spared partition's views and GDS and the
``wfs_part_spare`` run as its partition macro, and release 1.2's
configurations keep release 1.2's partition. The ``[frozen]`` tables are
these:

::

    # wfs_part_spare
    start  = "build/wfs_part/final.def"
    keep   = ["ports", "placement", "pins", "pin_order", "outline", "clock_tree"]
    layers = ["V4", "M5", "V5", "M6"]
    except = ["spare_*"]

    # wfs_top_spare
    start  = "build/wfs_top_eco/final.def"
    keep   = ["ports", "placement", "pins", "pin_order", "outline", "clock_tree"]
    layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
    except = ["spare_*"]

``logic`` and ``netlist`` are left out because cells are added, and
``base_layers`` because the spares take fill sites. M1 to M4 and their vias
are left out because they carry the tie nets and the clock leaves that were
routed again. The clock tree's ``except`` takes the spare flip-flops, new
sinks of the leaves. Sign-off found no change on any kept item or layer. Its
ECO figures and goals are these:

===============  ===========  ===========  ===============
Figure           Partition    Top          Goal
===============  ===========  ===========  ===============
cells_added      182          1,451        200, 1,500
cells_removed    0            0            0
cells_resized    0            0            0
cells_moved      0            0            0
nets_rerouted    41           289          50, 320
===============  ===========  ===========  ===============

Sign-off
========

Both spared configurations were signed off from a clean clone of commit
1db7d63 with ``make -k signoff SIGNOFF_FLAGS=--record``. The run rebuilt
release 1.2's partition, release 1.1's top and the phase ECO, added the
spares to both levels, ran the whole sign-off of the spared partition and
then of the spared top, and the project's own checks on the spared top with
its four spared partitions. The run took 124.8 minutes and ended with exit 0. The clone's final DEF,
GDS, netlists and SPEF of release 1.2's layouts and of both spared levels,
the spared levels' views, the spare-cell tables and the spare pictures equal
those of the working tree byte for byte (36 files), and release 1.2's eleven
signed-off files equal the hashes of its R13 sign-off reports. The figures are compared with R13's
below.

=====================================  ============  ============  ============  ============  ==========
Figure                                 R13 part.     R14 part.     R13 top       R14 top       Bar
=====================================  ============  ============  ============  ============  ==========
Verdict                                SIGNOFF PASS  SIGNOFF PASS  SIGNOFF PASS  SIGNOFF PASS
Setup slack, SS                        +38.9 ps      +38.9 ps      +14.2 ps      +14.2 ps      0
Hold slack, FF                         +3.3 ps       +3.0 ps       +14.9 ps      +12.3 ps      0
Static IR drop, worst rail             0.38%         0.38%         1.68%         1.68%         0.6%, 1.8%
Power, workload                        33.15 mW      33.16 mW      256.15 mW     256.29 mW
Leakage, sign-off's TT                 0.550 mW      0.550 mW      2.268 mW      2.268 mW
Clock-pin slew, TT                     36.2 ps       36.6 ps       38.1 ps       40.0 ps       60 ps
Port register skew from the mean, SS   9.2 ps        9.1 ps        20.7 ps       21.0 ps       47.1 ps
Placed cells                           22,752        22,934        72,358        73,809
Cell area                              3,493 um²     3,514 um²     9,780 um²     9,935 um²
Wire length                            103,580 um    103,710 um    1,397,429 um  1,398,606 um
Vias                                   203,391       204,213       818,095       823,422
Timed endpoints                        26,388        26,388        60,938        60,938
Mutants caught                         27 of 30      27 of 30      26 of 30      26 of 30      85%
=====================================  ============  ============  ============  ============  ==========

Both hold slacks stay above zero. The partition's worst hold path runs from
``scan_in[3]``, whose budget counts from the tree's mean arrival, to a
register whose leaf was not routed again, and lost 0.25 ps as the tree's
arrivals moved. The top's ends at a decoder register (``u_decoder.packet[66]``,
scan input) on a leaf that gained a spare flip-flop and was routed again,
and lost 2.6 ps.
The project's own checks ran on the spared top with its four spared
partitions, and are compared with R13's below.

=============================================  ============  ============  ==========
Own check                                      R13           R14           Bar
=============================================  ============  ============  ==========
Flat setup slack, SS, every mode               +5.8 ps       +5.9 ps       0
Flat hold slack, FF, every mode                +9.4 ps       +9.1 ps       0
Flat power on the virus activity, TT           163.1 mW      163.2 mW      no rise
Flat IR drop at 1.25 times, VDD                15.56 mV      15.57 mV      18.9 mV
Flat IR drop at 1.25 times, VSS                14.27 mV      14.27 mV      18.9 mV
SLVT share, partition and top                  10.6%, 3.7%   10.5%, 3.6%   32%
Leakage of the partition, SS and TT            0.737, 0.546  0.738, 0.546  mW
Leakage of the top, SS and TT                  2.767, 2.259  2.770, 2.259  mW
Leakage of the flat block, SS and TT           5.715, 4.443  5.722, 4.443  mW
Scan flush, 20 chains                          passed        passed
Four-state reset, both levels                  passed        passed
MBIST through the TAP, good and faulty         passed        passed
Equivalence of the routed levels, with         top:          both levels:
mutants                                        EQUIVALENT,   EQUIVALENT,
                                               found         found
Spare check, partition and top                               20.97 um,     25, 35 um
                                                             32.65 um
=============================================  ============  ============  ==========

The target check passed at both levels, counting 14 and 71 spare
flip-flops off the chains and 1,221 spare cells at the top with open
outputs, each accepted by its prefix. Its bad cases failed as they must: an
ordinary flip-flop taken off its chain, the top's first group with a
flip-flop renamed, and a spare flip-flop's SE left open. The scan flush
traced the 14 spare flip-flops off the partition's chains, and its bad
copies (a flip-flop taken off its chain, a group renamed, a spare's SE on
``scan_en``) failed. The sweep of unloaded cells kept a spare inverter and
removed a new one beside it, and without its guard it removed the spare.
The spare check failed on the partition with three groups of its middle
taken out (33.82 um against 25 um).

Release 1.3
===========

With ``signoff/pending`` empty, ``signoff run --release`` ran in the
working tree on the layouts that the clean clone rebuilt byte for byte. The
spared partition's run was made while the clone was building the top, on
the working tree's record of the same figures, and gave SIGNOFF PASS with
the record check at 20 of 20 figures (13.9 minutes). The spared top's
followed the clone's record run and gave SIGNOFF PASS with 21 of 21 (41.0
minutes). The clone's record, equal to the working tree's, is committed
(e234771). Release 1.3 is declared on commit 1db7d63. The commits after it
add the record, CI's two-at-a-time make and these documents, and change no
design file. The last lines of the two release runs are these:

::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS wfs_part_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS wfs_top_spare: 31 passed; not applicable: antenna, rebuilt, faults

``make handoff`` in the clean clone, after its ``make signoff``, wrote the
spared partition as ``wfs_part`` and the spared top as ``wfs_top`` (GDS,
LEF, Liberty views, netlist, SPEF and constraints), the two spare-cell
tables (``build/handoff/spares/``), the virus vectors and the IR maps, 42
files, in 2.0 s, and started no flow step or sign-off run. The top's
manifest names the ``wfs_top_spare`` run (verdict PASS) and commit 1db7d63,
with uncommitted changes, which are the clone's record.

CI
==

``make ci`` adds the patched model's self-test and its end check on a
damaged case, the patched bench against a header fault, and the spared
configurations' lock and design checks (about a minute together). In a
clean clone of commit 1db7d63 with an empty HOME it passed in 31.2 minutes
one target at a time, beside the clean clone's flows, the partition's sign-off
and the flat IR runs. ``.ci/run`` now runs it two targets at a time (commit
ab1df93), which passed in 19.4 minutes beside the clean clone's whole
sign-off of the top. The first rehearsal failed on the spared
configurations' lock check alone, which judges nothing where no lock is at
hand. The design check now runs beside it.

Not run
=======

No fault simulation was run on the spared levels, so the coverage cost of
the spares rests on reasoning (their outputs are open). Release 1.2's
configurations were not signed off again in this run (``make
signoff-releases``), since release 1.2's files rebuilt unchanged against
its sign-off reports (``make release-unchanged``). The spare check measures
straight-line distance and does not count the macros in the way. At the top
44 of 115 groups have no flip-flop, and the register farthest from a spare
flip-flop lies 47.63 um away. No metal-only fix was made on release 1.3, so
the procedure of the integration notes (section 3.8) has not been tried. A
timing report of the top at FF was not compared path by path beyond the ten
worst endpoints of each check.
