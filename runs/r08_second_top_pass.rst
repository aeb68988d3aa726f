.. ============================================================================
.. r08_second_top_pass.rst : second pass of both levels to sign-off
.. ============================================================================

=========================================================
R8 Check arming, scan swap, crossings and the top's ECO
=========================================================

RTL change after the freeze
===========================

``rtl/wfs_part.sv``, simulation-only checks (inside ``ifndef SYNTHESIS``).
Reason, from a failing test: the whole sign-off of the top (R7's later run)
failed gatesim, with the window assertion firing 2 ns into every run of seed 3
on the final netlist and of seeds 4 to 6 and 9 of ``review`` on the
synthesised one. With random power-up values the partition's reset register
can power up low for an edge and then rise before the reset from the pins has
reached it, which armed the checks while the window path still held power-up
values. The checks now arm only after a reset that has held for seven edges,
the window's length; the bench holds ``rst_n`` for 16. The synthesised
netlists of both levels are unchanged by it (compared byte for byte).

A gatesim-only run of the top's sign-off on the R7 layout
(``signoff run signoff/wfs_top.toml --only gatesim``) then passed all 24
simulations of both netlists at seeds 1 to 3 and all ones.

Scan swap
=========

``flow/scan.tcl`` looked the timer's names of the ``tck`` registers up among
odb's names, which keep a backslash before each bracket, so the six flops of
``u_tap.u_status_sync`` were swapped into chain 17 of the top and clocked by
``clk`` in shift. The lookup now drops the escapes, and the stage stops if
any ``tck`` register is not found in the layout.

Structure and crossings
=======================

The 38 reserved bits of ``obj_data`` are listed as unread inputs, and the
crossings as five entries: the reset synchroniser, the assertion of
``rst_n`` into the accept logic through the synchroniser's clear (taken on
its reason), ``trst_n`` into the TAP (taken on its reason), the MBIST
handshake and status synchronisers, and the fail map qualified by the
synchronised done level. A run of those two checks on the R7 layout passed
both.

Mutants
=======

The planted-fault runs of the bench (``tap`` ends with an MBIST run against
an expected fail map, and ``pattern`` holds a state word of a silent object
stuck) catch the March sequencing, end-compare and descending-order mutants
and the inverted state-macro address bit. Mutant runs of the two levels
(``--only mutants``) then caught 27 of 30 at the partition and 26 of 30 at
the top, against a bar of 26. The survivors left are listed below with the
reason that no short run can see them.

=======  =========================================  ===============================================
Level    Survivor                                   Reason
=======  =========================================  ===============================================
top      ``u_motion.work[58]`` stuck at 0           Below the 1/16-sample quantisation of
                                                    every position that leaves the state
top      ``u_writer.init_count[6]`` inverted        The same 256 addresses are cleared in
                                                    another order, and nothing is read first
top      reset value of ``operand[17]``             Overwritten before any valid slot
top      BIST clock-gate enable stuck at 1          The engines only run with the gate open
part     reset values of ``object_x``,              Overwritten before any valid slot; the
         ``source_bulk``                            top always preloads slot 0
part     BIST clock-gate enable stuck at 1          As at the top
=======  =========================================  ===============================================

Slew of the test-control trees
==============================

The top's whole sign-off on the layout with the scan fix failed
``electrical``: 34 pins at SS over the 320 ps limit, the worst 548 ps, all
on the ``scan_en`` tree that the placement repair had built.

::

    fail slew/func/SS: 34 pins over; worst rebuffer8375/A 0.5481 ns (at most 0.32)

The tree is sized under case analysis, where the timer gives a constant net
no slew, so no later repair and no flow report saw it. Lifting the case
analysis for ``repair_design`` at placement and global route moved the top's
layout far enough that its global-route repair no longer met the gate of 5%
of the period: it ended between -65 and -322 ps over seven trials on the same
clock tree database, with the worst paths into the field's and the state
macro's inputs, against +10.6 ps before. The clock arrivals on global routes
spread to 572 ps against a mean of 435 ps at the tree, and re-evening the
tree there did not help. Those changes were taken back.

The fix is a scripted ECO stage on the routed database (``flow/eco.tcl``,
``13_eco``). It extracts the routed wires, reports slew and load with the
case analysis of ``scan_en`` and ``test_mode`` lifted, resizes the inverters
and buffers that drive the nets that miss, locks every other cell through
legalisation, and reroutes only the nets of changed or moved cells. On the
top one round resized 7 drivers and rerouted 12 nets, with no router
violation, and left no miss. The partition had none. ``flow/final.tcl``
reports the same lifted count, which is 0 at both levels.

The flow's figures, in ps, are listed below.

==================================  ========  =======  ========  =======
Stage                               Setup SS  Hold SS  Setup FF  Hold FF
==================================  ========  =======  ========  =======
Top, routed (12_route, extracted)   +65.5     +38.7    +238.2    +14.3
Top, after the ECO stage            +64.8     +38.7    +238.2    +14.3
Partition, final                    +20.6     +21.6    +189.6    +9.5
==================================  ========  =======  ========  =======

Each level's thread count is now pinned in the Makefile (4 for the
partition, 8 for the top), since a partition built with 8 threads gave other
views and the top's layout then moved as above.

Project checks on the routed netlists
=====================================

``make netlist-checks`` passed on the netlists after the ECO stage: the scan
flush through all 20 chains (7,110 flops at the top, 4,137 in each
partition), the four-state reset runs of both levels, and MBIST through the
TAP passing on good memories and failing on an injected fault, with each
check's bad input seen to fail. ``make flat-timing`` on the routed top with
its four partitions passed at SS and FF in every mode.

Hand-off views
==============

``make handoff`` writes each level's GDS, LEF, Liberty at each corner (one
session a corner, without the input drivers), netlist, SPEF and each mode's
constraints as resolved by the timer, with a manifest of their hashes. The
top's ``drv_valid`` clock-to-output at the lightest load reads 558 ps in the
slow view and 329 ps in the fast one.

Fault names in the netlists
===========================

The partition's first whole run after the planted-fault runs failed gatesim
in ``tap`` on both netlists: the fail map read 000008000 against 010128000.
The partition's flattened netlist names its macros ``u_u_driver_table`` and
``u_accumulator[k]``, which the fault lists did not name, so only the top's
macro took its fault. The lists now give both forms, and a gatesim run of
the partition then passed all 24 simulations.

Whole sign-off
==============

Both whole runs were made with ``--record`` on commit 7e86cf5, one after the
other, and both gave ``SIGNOFF PASS``. Their main figures are listed below.

====================================  =============  =============
Figure                                ``wfs_part``   ``wfs_top``
====================================  =============  =============
Setup slack, SS (ps)                  +21.2          +71.2
Hold slack, FF (ps)                   +9.2           +12.6
Static IR drop, worst rail            0.41%          1.57%
Power, workload (mW)                  33.2           256.7
Port register skew, SS (ps)           13.2           27.0
Clock-pin slew, TT (ps)               38.7           38.0
Mutants caught                        27 of 30       26 of 30
Timed endpoints                       26,388         60,878
====================================  =============  =============

The top's power counts each partition with the 33.17 mW of its own run.
Its DRC ran on 404 of the die's 2,016 windows, as sign-off draws them, and
paths and power that touch the delay and state macros are estimates on their
typical-only views. Flat timing across the hierarchy then read the levels'
own figures from these runs: setup +28.1 ps at SS and hold +9.5 ps at FF,
both inside a partition.

The project's target check on the routed layouts (``make targets-final``)
passes at the partition. At the top it fails on plain channels, as it does on
the placed top: the alignment channels of groups 0 and 3 are 20.05 um wide
with 2% logic, and the gap east of group 3's odd macro is 60.66 um with 1%,
against 12 um. The partitions' height is held at its minimum of 138.78 um by
the field's macro rows, and the 2:1 die is then about 107 um wider than the
partitions, the field and their channels need, so the floorplan leaves that
width in the gaps between the field and the partitions. Closing them means
moving that width into the partitions or the alignment channels, at both
levels. This stays open.

The fill and routed-wiring code was then shared between the routing, ECO and
final stages (commit eebb3c5). A full rebuild of both levels from that commit
gave GDS and DEF equal byte for byte to those signed off above, and a
clean-clone run of ``make ci`` passed in about 19 minutes.
