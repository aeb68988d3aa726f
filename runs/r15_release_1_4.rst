.. ============================================================================
.. r15_release_1_4.rst : dropped-count fix in metal, release 1.4
.. ============================================================================

===============================================
R15 Dropped-count fix in metal, release 1.4
===============================================

Cause
=====

The driver beat header's dropped-frame count, bits [221:214], wrapped at
256 in releases 1.1 to 1.3. The amplifier links read it as an alarm count,
and a wrap makes 256 dropped frames read as none. Release 1.4 makes it
saturate at 255 (interface, sections 4.1, 4.2 and 5.5), as the first fix
made in metal and vias alone on release 1.3's spared top. The partition
does not change. The cut, the spare and the estimate are given in the
specification's section 15.3.

Sources and tests
=================

The change is a second patch, ``eco/dropped.patch``, applied after the
phase patch in ``build/eco_dropped/tree`` with its own design description
(``build/eco_dropped/design.json``), synthesis folder and layout folder
(``build/wfs_top_eco_dropped``). It holds the RTL's compare, the model's
saturating count, the model's self-test brought to it (24 passed,
``make dropped-model-test``) and the top bench's expected count. Release
1.2's tree and release 1.3's configurations read what they read before.

No top-level case can reach 256 drops, so a bench of the patched merge alone
(``tests/unit/wfs_out_merge_sat_tb.sv``, ``make merge-sat``) pulses the frame
start every 40 cycles with ``drv_ready`` low, takes one beat after each frame
start and reads the count from the next beat's header. It checks 254, 255,
256 and 300 drops, a reset with the count saturated and a beat on offer, a
beat held across two frame starts and three frame starts while held. It
passes on the patched merge (308 beats, 12,609 cycles) and fails on release
1.3's merge (``make merge-sat-old``, in CI)::

    BENCH FAIL dropped count after 256 drops: header reads 0, expected 255

A copy of the patched merge that stops at 254 fails at 255 drops
(``make merge-sat-mut``).

The mutant draw of ``wfs_top_eco_dropped`` on the patched RTL is the one of
R14: 26 of 30 caught, with the same four survivors (R8). No drawn mutant
lies in the new compare. None of the four can be reached by a short test:
two change values that no output reads (a bit below the position's
quantisation, a reset value overwritten before use), one clears the delay
memory in another order, and one holds a BIST clock gate open.

Cut
===

The count's registers are ``u_merge.dropped[0..7]$_SDFFE_PP0P_``, which
have QN outputs only. In release 1.3's routed netlist the increment enable
exists as no single net: the AND gates ``_34649_`` and ``_34651_`` each form
it from ``bank_active`` (net ``_14214_``, the inverted QN of its register)
and the frame start, and their outputs feed the count's next-state logic
alone. The cut is those two gates' ``bank_active`` input. Its new net is::

    fix_dropped_enable = AO22(A1 = _14214_, A2 = _20262_, B1 = _14214_, B2 = _03362_)
                       = bank_active AND (bits 0 to 6 not all set OR bit 7 clear)

``_20262_`` is the released OR of the QN outputs of bits 0 to 6, and
``_03362_`` the QN output of bit 7. ``flow/fix_plan.py`` reads the cut from
``eco/dropped_fix.json``, checks every name against the routed netlist,
checks that ``_20262_`` is that OR over all 128 values and that the two
gates feed only the count's registers, and compares the registers' next
state before and after the edit over every count and every value of the
cone's three other inputs (2,048 cases): equal below 255, and at 255 held
where the released logic incremented and cleared where it cleared.
``make fix-plan-bad`` fails on a cut that leaves out bit 7::

    FAIL  count 127, increment: next state 127 after the fix, 128 expected

Five complete groups lie within 35 um of the registers, holding five
untaken cells of each logic kind and four spare flip-flops. The plan takes
the AO22 nearest to the pins that it joins.

======================  =====================  =======  ===========  ==========
Spare taken             Cell                   Group    Distance     Tie net
======================  =====================  =======  ===========  ==========
``spare_g074_ao22``     AO22x1_ASAP7_75t_R     g074     4.66 um      ``spare_g074_lo``
======================  =====================  =======  ===========  ==========

Stage
=====

``flow/metal_fix.tcl`` (``make fix-final``) starts from release 1.3's routed
top in ``build/wfs_top_eco_dropped``. It clears dont_touch on the AO22 and
on its tie net, moves the AO22's four inputs from the tie net to their
signals, connects its output and the two cut pins to the new net, destroys
the wires of the four released nets whose pins changed and routes those and
the new net on M2 to M4 with every other net held, as the spare stage does
(``flow/route_only.tcl``). No cell is added, removed, moved or resized, the
fill stays, and no legalizer, repair or sweep runs. The stage's report:

::

    cells added          0
    cells removed        0
    cells resized        0
    cells moved          0
    cells fill_added     0
    cells fill_removed   0
    nets routed          5
    nets others changed  0
    routed          fix_dropped_enable _14214_ _20262_ _03362_ spare_g074_lo
    taken           spare_g074_ao22 AO22x1_ASAP7_75t_R

The router ended with 0 violations. ``_14214_`` had held a short M5 jog
with its V4 vias, which its new wiring on M2 to M4 no longer has.
``make fix-nets`` compares every net's pins and wiring in the DEFs: only the
five routed nets differ, and a copy with one more segment on the count's
clock leaf fails (``make fix-nets-bad``). The clock figures at SS, TT and FF
equal release 1.3's line for line (``make fix-clock``), so the largest
clock-pin slew at SS stays 59.3 ps. The picture below shows the fix: the
taken AO22 red, the count registers orange, the spare groups green, the
routed wires by layer (M2 blue, M3 cyan, M4 violet).

.. image:: ../doc/images/wfs_top_fix_r15.png
   :width: 480
   :alt: the taken AO22 and the five routed nets beside the count registers

The spare check (``make fix-check``) accepts the taken AO22 by name and
measures distance over the 114 complete groups that remain: greatest
32.65 um, as in R14. A copy with the untaken OR2 of group g074 moved from
its tie net to the fix's net fails (``make fix-check-bad``)::

    FAIL  group g074             or2.A on fix_dropped_enable, not spare_g074_lo

The hand-off's spare table of the top marks the taken spare.

Timing
======

``flow/fix_timing.tcl`` reads the fixed top at SS and at FF, each corner in
a run of its own (``make fix-timing``), in every mode.

=====  ======  ======  ==========================  ==========================
Check  Corner  Mode    Through the AO22            Worst, release 1.3 / 1.4
=====  ======  ======  ==========================  ==========================
Setup  SS      func    +334.9 ps                   -0.6 / -0.6 ps
Setup  SS      shift   +9,393.8 ps                 +588.9 / +588.9 ps
Setup  SS      mbist   +334.9 ps                   -0.6 / -0.6 ps
Hold   FF      func    +88.4 ps                    +13.6 / +13.6 ps
Hold   FF      shift   +91.1 ps                    +13.6 / +13.6 ps
Hold   FF      mbist   +88.4 ps                    +13.6 / +13.6 ps
=====  ======  ======  ==========================  ==========================

The setup path through the AO22 runs from ``dropped[2]`` to ``dropped[3]``,
the hold path from ``dropped[7]`` to ``dropped[0]``. The -0.6 ps in the
flow's one-corner session is the decoder's ``error_seen`` input path from
``obj_valid``, unchanged from release 1.3, where the flow's port budget
counts from the SS clock arrival alone; sign-off, with the specification's
port budgets, reads the top's worst setup slack as +14.2 ps. The ten worst
setup and hold endpoints of the flow's two-corner report (``make
fix-paths``) are release 1.3's, at the same slack but one: the scan input
of ``u_merge.phase_now[2]``, beside the new wires, moves from +17.1 to
+17.2 ps of hold.

Equivalence
===========

Sign-off's ``equiv`` proves the fixed top against the patched synthesis
(``build/wfs_top_eco_dropped/synth.v``) and ``rtl`` against the patched
RTL, register by register. The project's own check (``make
fix-equiv-final``) proved the fixed top against the patched RTL, and found
the top's planted mutant (exit 1). The mutant in the fix's own gate, the
AO22 turned into an OA22, gave no answer (exit 2) after 619 s of search:
its effect reaches a port only after a frame start, thousands of cycles
from reset. It is listed as undecided, not as a pass (``make
fix-equiv-new-logic``).

Sign-off configuration
======================

``signoff/wfs_top_eco_dropped.toml`` includes the locked limits of its name,
the bumps and the top's shared settings. Its design description is the new
tree's, ``files.synth`` the patched synthesis, and its partition macro
release 1.3's spared partition with the ``wfs_part_spare`` run. The
``[frozen]`` table is this:

::

    start  = "build/wfs_top_spare/final.def"
    keep   = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
    layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

``logic`` and ``netlist`` are left out because the change is functional and
reconnects pins. M1 to M5 and V1 to V4 are left out because they carry the
fix's wiring and the removed M5 jog. Sign-off found no change on any kept
item or layer (``frozen``, 15 of 15). Its ECO figures and goals are these:

===============  ==========  ====
Figure           R15         Goal
===============  ==========  ====
cells_added      0           0
cells_removed    0           0
cells_resized    0           0
cells_moved      0           0
nets_rerouted    5           5
===============  ==========  ====

Sign-off
========

Both configurations were signed off from a clean clone of commit f8afe19
with ``make -k signoff SIGNOFF_FLAGS=--record``. The run rebuilt release
1.2's partition, release 1.1's top and the phase ECO, added the spares to
both levels, made the fix and its synthesis, ran the whole sign-off of the
spared partition and then of the fixed top, and the project's own checks on
the fixed top with its four spared partitions. The run took 132.0 minutes
and ended with exit 0: SIGNOFF PASS at ``wfs_part_spare`` (28 passed) and at
``wfs_top_eco_dropped`` (29 passed, the lock not applicable in a clone), and
every own check passed. The clone's final DEF, GDS, netlists and SPEF of
release 1.2's layouts, of both spared levels and of the fixed top, the
fixed top's synthesis, plan and views, the spared partition's views, the
spare tables and the fix's picture equal those of the working tree byte for
byte (38 files). Release 1.2's eleven and release 1.3's nine signed-off
files equal the hashes of their R13 and R14 sign-off reports after the fix
was built (``make release-unchanged``).

A first clean clone, of commit 0d0be86, failed ``gatesim``, ``size`` and
``equiv`` at the top, the target check, the fix's own equivalence runs and
the Vt counts: the fix starts from the spared top, so nothing in
``make signoff`` asked for the fix's synthesis, which the working tree held
from an earlier step. Commits d584032 and f8afe19 make the sign-off, the
checks and the equivalence runs wait for it. Its other own checks passed
and gave the figures of the second clone.

The top's figures are compared with R14's below. The partition is release
1.3's, and its figures equal R14's.

=====================================  ============  ============  ==========
Figure                                 R14 top       R15 top       Bar
=====================================  ============  ============  ==========
Verdict                                SIGNOFF PASS  SIGNOFF PASS
Setup slack, SS                        +14.2 ps      +14.2 ps      0
Hold slack, FF                         +12.3 ps      +12.3 ps      0
Static IR drop, worst rail             1.68%         1.68%         1.8%
Power, workload                        256.29 mW     256.29 mW
Leakage, sign-off's TT                 2.268 mW      2.268 mW
Clock-pin slew, TT                     40.0 ps       40.0 ps       60 ps
Port register skew from the mean, SS   21.0 ps       21.0 ps       47.1 ps
Placed cells                           73,809        73,809
Cell area                              9,935 um²     9,935 um²
Wire length                            1,398,606 um  1,398,630 um
Vias                                   823,422       823,441
Timed endpoints                        60,938        60,938
Synthesized cells                      32,210        33,295        1.5 times
Mutants caught                         26 of 30      26 of 30      85%
Lines, branches covered                99.1%, 97.8%  99.1%, 97.8%  90%
Cells added, removed, moved, resized   1,451, 0,     0, 0, 0, 0
                                       0, 0
Nets routed again                      289           5
Flat setup, SS; hold, FF               +5.9, +9.1    +5.9, +9.1    0
                                       ps            ps
Flat IR, VDD and VSS, at 1.25 times    15.57, 14.27  15.57, 14.27  18.9 mV
the virus power                        mV            mV
Power virus, routed netlists, TT       163.2 mW      163.2 mW
Leakage flat, SS and TT                5.722, 4.443  5.722, 4.443
                                       mW            mW
SLVT share, routed                     3.6%          3.6%          32%
=====================================  ============  ============  ==========

The synthesized count is that of the tree with both patches, with the
spared partition's views; R14's is release 1.2's synthesis, which release
1.3 was compared with. The layout is the same in both.

Release runs
============

With ``signoff/pending`` empty and the clone's record committed,
``signoff run --release`` in the working tree, on files equal to the
clone's byte for byte, gave SIGNOFF PASS at ``wfs_part_spare`` (30 passed,
``record`` 20 of 20, 11.2 minutes) and at ``wfs_top_eco_dropped`` (31
passed, ``record`` 21 of 21, 39.4 minutes), one after the other.

``make handoff`` in the clone wrote 42 files in 2.1 s: the spared partition
as ``wfs_part``, the fixed top as ``wfs_top``, both spare tables (the top's
with its ``taken`` column marking ``spare_g074_ao22``), the virus vectors and
the flat IR maps. Its manifests name commit f8afe19 and the runs
``wfs_part_spare`` and ``wfs_top_eco_dropped``; they note uncommitted
changes, which are the clone's record in ``runs/signoff.csv``.

Not run
=======

- No fault simulation was run on the fixed top.
- No top-level case reaches 255 drops. The saturation is shown by the
  merge's own bench and carried to the netlist by sign-off's
  register-by-register equivalence.
- The own equivalence check gave no answer for the mutant in the fix's gate
  (undecided).
- The flow's timing through the fix was read for setup at SS and hold at FF
  only; sign-off's timing covers every corner.
- The flow's one-corner SS session reads -0.6 ps on the decoder's
  ``error_seen`` input path, on release 1.3's top as on the fixed top; this
  is the flow's port budget, and sign-off reads +14.2 ps.
