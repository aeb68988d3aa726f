.. ============================================================================
.. r12_release_1_1.rst : merge select in the RTL, thresholds, release 1.1
.. ============================================================================

============================================================
R12 Merge select in the RTL, threshold recovery, release 1.1
============================================================

Cause
=====

Release 1.0 (R11) was read again as a chip's integrator would read its
hand-off, and four points stood out (design review, findings H1 to H4). The
column-first merge select existed only as a rewrite of the synthesized
netlist. The top's synthesized netlist held 3,570 BUFx2 cells that drove
nothing. The top's SLVT share had risen from 17.7% (R10) to 26.6% without
analysis. ``make handoff`` started both levels' whole sign-off again. Release
1.0 stays the reference, and every figure below is compared with R11's.

Merge select in the RTL
=======================

The writer now builds its read select through two instances of
``wfs_merge_half`` (columns 0 and 1, columns 2 and 3), each with two
instances of ``wfs_column_select`` (group c of row N with group c + 4 of row
S), and joins the two halves' results before the merge with the beat. Both
modules are kept through synthesis, and ``flow/merge_select.py`` is removed.
``make rtl-equiv`` proved the changed units equal to release 1.0's RTL with
registers matched, and its mutant (the wrong row of a column selected) was
found.

=================  =========================  ============  ===================
Unit               Registers (bits)           Output bits   Result
=================  =========================  ============  ===================
``wfs_dl_writer``  59 (2,235)                 421           7,592 of 7,592
                                                            proven, 14 s
``wfs_field``      262 (2,591)                3,532         57,097 of 57,097
                                                            proven, 18 s
Mutant (writer)    at_group[GROUP ^ 4]                      384 unproven, found
=================  =========================  ============  ===================

The top's equivalence check proves the netlist at ``9_repair`` (CI) and the
routed netlist (``make signoff``). Its mutant now turns the OR2 that joins the
west half's two columns for one bit into an AND2, and both checks report it
NOT-EQUIVALENT with exit 1.

Cells that drive nothing
========================

The field groups are kept modules, and their BIST engines wrote a 256-bit
background whose bits are all equal. Only group 0's output was read, so with
the ports held as written (``set_keep_hierarchy -in_place``) each of groups 1
to 7 kept 2 x 255 buffers that copied one bit to ports that nothing read. The
group's output is now one bit, which the field repeats into the write data,
and synthesis keeps the modules without holding their unread ports. With the
one-bit port alone, 14 gates of the engines' background logic were still left
in groups 1 to 7. The target check counts the cells whose outputs nothing
reads in both levels' synthesized netlists, and ``make targets-bad`` shows it
failing on a copy of the partition's netlist with one added buffer.

============================================  ============  ============
Synthesized netlist                           R11           R12
============================================  ============  ============
Top, cells from synthesis, with the macros    36,118        33,146
Top, cells that drive nothing                 3,570         0
Top, standard cells as sign-off counts them   34,657        33,125
                                              (rewritten)
Partition, standard cells                     20,734        20,734
Partition, cells that drive nothing           0             0
Block, standard cells                         117,593       116,061
============================================  ============  ============

Threshold mix
=============

The SLVT cells of each stage were counted on the stage's DEF
(``make vt-stages``). The first table gives the layouts of R11 and R12 at the
top, the second the partition, whose layout R12 keeps byte for byte.

============  ================  ================
Top           R11               R12
============  ================  ================
Synthesis     522 (1.5%)        635 (1.9%)
7_global      9,586 (14.0%)     8,274 (12.8%)
9_repair      11,423 (16.5%)    11,614 (17.7%)
10_cts        14,059 (20.0%)    11,637 (17.2%)
11_groute     20,008 (26.6%)    16,443 (22.8%)
12_vt         none              2,692 (3.7%)
Final         20,008 (26.6%)    2,692 (3.7%)
============  ================  ================

============  ================
Partition     R11 and R12
============  ================
Synthesis     1,774 (8.6%)
7_global      1,693 (7.9%)
9_repair      2,355 (10.8%)
10_cts        2,552 (11.3%)
11_groute     2,418 (10.6%)
Final         2,418 (10.6%)
============  ================

The cells come from the layout tool's repairs, which take the fastest
threshold that closes a path. ``make vt-slack`` follows the cells that each
stage turned to SLVT to the final layout. A cell is turned at a stage when it
is SLVT in that stage's DEF and was another threshold, or absent, at the
stage before (the synthesized netlist before ``7_global``). The table counts
those cells, the buffers and inverters among them, and those still SLVT in
the final layout. Every one of them that is still in the final layout, at
any threshold, is timed on the final database with its extracted parasitics
at SS in mode func. Its slack is the worst setup slack over its pins other
than a register's clock, and the table gives the least and the median. Cells
on no timed path are left out (7 at ``9_repair`` on R11's top). The first
table is R11's routed top.

==========  ===========  ===========  =============  ============  ============
Stage       Turned SLVT  Buffers and  Still SLVT at  Least slack   Median slack
                         inverters    final          (ps)          (ps)
==========  ===========  ===========  =============  ============  ============
7_global    9,329        8,499        3,667          +63.2         +186.4
9_repair    8,557        7,631        5,460          +38.4         +193.8
10_cts      7,178        5,955        6,483          +38.4         +174.0
11_groute   6,971        4,817        6,971          +38.4         +173.3
==========  ===========  ===========  =============  ============  ============

All 20,008 SLVT cells of R11's top lay on paths with more than 30 ps of setup
slack, and 19,518 on paths with more than 100 ps. Most are the repairs' own
buffers. The rise from R10 came with R11's second repair on the full global
routes, in which LVT cells fell by 5,009 and SLVT cells rose by 5,949. The
repairs need the fast cells while the wires are estimated, so the recovery
runs once the layout is routed and extracted.

The same count on the partition is given below (slack at SS on its routed
layout). Its other 868 SLVT cells were already SLVT at the floorplan. Their
worst paths start mostly in the geometry pipe (46%) and the window registers
(21%), and end in the geometry pipe (48%) and the interpolator (30%).

==========  ===========  ===========  =============  ============  ============
Partition   Turned SLVT  Buffers and  Still SLVT at  Least slack   Median slack
                         inverters    final          (ps)          (ps)
==========  ===========  ===========  =============  ============  ============
7_global    649          165          479            +31.2         +94.2
9_repair    821          507          440            +31.2         +163.5
10_cts      668          273          668            +31.2         +74.3
11_groute   0            0            0
==========  ===========  ===========  =============  ============  ============

``flow/vt_recover.tcl`` (stage ``12_vt``, top only) reads the routed layout,
extracts it and swaps cells on paths with more than 30 ps of setup slack to
the next slower threshold, SLVT to LVT and LVT to RVT, in six passes. Each
pass gives a path half of its slack over 30 ps and charges each swap 35% of
the cell's delay. After each pass it times every scene again, and swaps back
the cells that now lie on a path under 30 ps or next to a new slew or load
violation. Clock-tree cells, clock gates and cells under ``dont_touch`` stay.
A scene keeps 30 ps of setup, or what it had less 1 ps, and hold as the
repair on global routes keeps it. The ECO stage then re-closes timing on the
extracted wires.

R12's recovery swapped 17,946 cells (14,677 buffers, 3,075 logic cells and
194 registers) in 55 s, and the top's SLVT share fell from 22.8% to 3.7%. Of
the 2,692 SLVT cells left, 229 lie on paths with less than 30 ps of slack,
mostly from the motion unit to the state macro (132) and from the decoder's
packet register to the delay macros (37), and 2,432 on paths with 30 ps or
more that the passes' budgets did not reach. The
tool's own power recovery (``repair_timing -recover_power``) changed no cell
on the routed partition, so the swaps are scripted. The partition keeps its
thresholds, since its share is within its target. A trial that recovered the
partition too (6.6%) slowed its ports: the top's placement and repairs then
reacted so that global routing of the top ended over capacity on 415 gcell
edges.

Leakage
=======

``make leakage`` reads each level's final layout at SS and at TT and reports
the leakage of its own cells, memories included. The partition's views carry
no leakage, so the flat block is the top plus four partitions.

=========================  ==========  ==========  ==========  ==========
Leakage (mW)               R11 SS      R12 SS      R11 TT      R12 TT
=========================  ==========  ==========  ==========  ==========
Partition                  0.737       0.737       0.546       0.546
Top                        5.579       2.767       2.688       2.259
Flat block                 8.527       5.715       4.872       4.443
=========================  ==========  ==========  ==========  ==========

The memories take 2.191 mW of the top's leakage and 0.516 mW of the
partition's at SS, and do not change.

Global routing and the field's middle
=====================================

The netlist from the RTL placed its column and half selects where R11's
rewrite had placed them, at the mouths of the columns' channels.

============================================  ============  ============
Top, global routing                           R11           R12
============================================  ============  ============
Congestion at the first route                 13            6
Edges over the adjusted capacity, final       116           16
Tracks over the adjusted capacity, final      116           16
Edges short of real tracks                    0             0
Router violations, first passes / final       1 / 0         6,169 / 0
============================================  ============  ============

The congestion map of R12's global route is below (R11's is in its record).

.. image:: ../doc/images/top_congestion_r12.png
   :width: 640
   :alt: global-route overflow of R12

The nets whose pins lie on both sides of x = 277.8 um were counted on each
global-route layout by ``flow/field_crossings.py``, each traced back through
buffers and inverters to its driver. The script puts the rewritten select's
head fields and its ``merge_at_*`` gates into the select's class, so R11's
split differs a little from the one in its record, whose total was 2,859.

============================================  ============  ============
Nets crossing x = 277.8 um                    R11           R12
============================================  ============  ============
Delay macros' read outputs                    0             0
Merge select and head fields                  303           282
Unnamed logic (write data, selects, repair)   1,504         1,232
Field groups, decoder, state, writer, rest    1,051         1,063
All                                           2,858         2,577
============================================  ============  ============

Two other trials at global routing were not kept. A setup margin of 30 ps in
the repairs on global routes (10 ps is kept) gave +41.4 ps of setup after
detailed routing, but 422 edges over capacity, and routing the repaired
layout once more in full still left 388.

Timing and clock
================

The figures below are the flow's own, extracted, before sign-off.

====================================  ================  ================
Top, extracted, flow's reports        R11               R12
====================================  ================  ================
Setup, SS, after detailed routing     +38.4 ps          -4.0 ps
Setup, SS, after the recovery         none              -4.1 ps
Setup, SS, final                      +38.4 ps          +5.8 ps
Hold, FF, final                       +12.1 ps          +15.4 ps
Clock skew, TT                        38.1 ps           42.5 ps
Port registers from the mean, TT      11.3 ps           16.1 ps
Clock-pin slew, TT                    42.4 ps           38.3 ps
====================================  ================  ================

The top's worst setup path runs from the motion unit's work register to the
state macro's write data, through three hold buffers that the memory's hold
time needs. The ECO stage repaired it from -4.1 to +5.8 ps on the extracted
wires.

Sign-off
========

Both levels were signed off from a clean clone of commit c482e9c with
``make -k signoff SIGNOFF_FLAGS=--record``. The run rebuilt both levels,
ran the partition's sign-off, then the top's, then the project's own checks,
the flat IR drop and the hand-off's bad cases, and every one passed. The
partition's layout and figures are R11's.

=====================================  ============  ============  ============  ==========
Figure                                 wfs_part      wfs_top R11   wfs_top R12   Bar
=====================================  ============  ============  ============  ==========
Verdict                                SIGNOFF PASS  SIGNOFF PASS  SIGNOFF PASS
Setup slack, SS                        +38.9 ps      +49.2 ps      +14.2 ps      0
Hold slack, FF                         +3.3 ps       +12.4 ps      +15.1 ps      0
Static IR drop, worst rail             0.38%         1.68%         1.68%         0.6%, 1.8%
Power, workload                        33.15 mW      256.73 mW     256.15 mW
Clock-pin slew, TT                     36.2 ps       39.7 ps       38.1 ps       60 ps
Port register skew from the mean, SS   9.2 ps        12.9 ps       21.1 ps       47.1 ps
Cell area                              3,493 um²     10,242 um²    9,770 um²
Wire length                            103,580 um    1,609,100 um  1,394,800 um
Synthesized cells                      20,734        34,657        33,125
Timed endpoints                        26,388        60,878        60,878
Mutants caught                         27 of 30      26 of 30      26 of 30      85%
Lines and branches covered             100%, 100%    not recorded  98.9%, 97.6%  90%
=====================================  ============  ============  ============  ==========

The project's own checks in the same run are compared with R11's below.

=============================================  ============  ============  ==========
Own check                                      R11           R12           Bar
=============================================  ============  ============  ==========
Flat setup slack, SS, every mode               +31.2 ps      +5.8 ps       0
Flat hold slack, FF, every mode                +9.4 ps       +9.4 ps       0
Flat power on the virus activity, TT           163.7 mW      163.1 mW      no rise
Flat IR drop at 1.25 times, VDD                15.57 mV      15.56 mV      18.9 mV
Flat IR drop at 1.25 times, VSS                14.27 mV      14.27 mV      18.9 mV
SLVT share, partition                          10.6%         10.6%         32%
SLVT share, top                                26.6%         3.7%          32%
Cells that drive nothing, both levels          3,570         0             0
Top's equivalence at 9_repair and routed       EQUIVALENT    EQUIVALENT
Its mutant                                     found         found
=============================================  ============  ============  ==========

The scan flush, the four-state reset runs, MBIST through the TAP, the target
check and the flat IR's bad case passed as in R11. Die areas, channels, the
frame interval and the latency are those of R9 and unchanged. The top's worst
setup path in sign-off runs from the decoder's packet register to a delay
macro of group 0 (+14.2 ps). Flat timing's worst setup path is the one that
the flow reports worst, from the motion unit's work register to the state
macro's write data (+5.8 ps).

Release 1.1
===========

With ``signoff/pending`` empty, ``signoff run --release`` of the partition
and then of the top ran in the working tree, on the layouts that the clean
clone had rebuilt byte for byte (final DEF, GDS, netlists and SPEF of both
levels, and the partition's views) and with its record. The partition's gave
SIGNOFF PASS with the record check at 20 of 20 figures, and the top's
SIGNOFF PASS with the record check at 21 of 21 (36.7 minutes). Release 1.1
is declared on commit c482e9c. The commits after it add the record, these
documents, and the top's views to ``make signoff``; they change no design
file.

The hand-off was written in the clean clone after its ``make signoff``. A
first ``make handoff`` wrote the partition's folder and stopped with
"build/wfs_top/wfs_top.lef is missing: 'make top-views' writes it", since
``make signoff`` on commit c482e9c did not yet write the top's views. After
``make top-views`` (three view sessions, 44 s), ``make handoff`` wrote all
four folders, 35 files, and started no flow step or sign-off run. Each
manifest names the commit, the sign-off run with its verdict and hash, and
the make target and log of each file, and ``sha256sum -c`` reads it.

``make ci`` in a clean clone of commit c482e9c, with an empty environment and
HOME, passed in 21.1 minutes, while the record run was going (R11: 22.4).
On commit 3832968, which adds the top's views to ``make signoff``, it passed
in 22.9 minutes beside the top's release run.

Not run
=======

The partition's layout was not changed, so its stages past global routing
were rerun only for the changed scripts, and gave byte-identical files. The
memory clock buffers were not moved (R10).

The two tables of SLVT cells by stage now come from ``make vt-slack``, run on
R11's top databases, which the flow of commit 4a645e4 wrote and which are
kept outside the repository (``VT_SLACK_LEVELS`` names their folder), and on
R12's partition. R11's top cannot be rebuilt from the repository at its
current commit, since its netlist held the rewritten merge select, whose
script R12 removed. The first tables were made with scripts outside the
repository. Their counts and least slacks are confirmed, except that R11's
top turned 5,955 buffers and inverters at ``10_cts`` (5,954 before). Their
medians lie near those of the cells still SLVT at the end, which give
+173.8, +179.6, +174.6 and +173.3 ps on R11's top and +96.6, +187.9 and
+74.3 ps on the partition, so the first tables most likely timed only those.
The tables now time every turned cell that is still in the final layout,
which moves the medians by up to 25.7 ps (the partition's ``9_repair``). The
shares of R11's SLVT cells above 30 ps and 100 ps, and the start and end
units of the partition's paths, are still from the earlier scripts.

No table is given for R12's top. The same target gives there a least slack
of -1.3 ps for the cells of ``7_global`` and ``9_repair``, against +5.8 ps in
the flow's final timing. The constraints take the port budgets' reference
register nearest the mean clock arrival over the corners that are loaded.
With the slow corner alone another register is chosen, and the path from
``obj_valid`` to the decoder's ``error_seen`` register loses 8.8 ps.
