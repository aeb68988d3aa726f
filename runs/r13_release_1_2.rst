.. ============================================================================
.. r13_release_1_2.rst : beat-header phase ECO, release 1.2
.. ============================================================================

============================================
R13 Beat-header phase ECO, release 1.2
============================================

Cause
=====

Chips that render the walls of one venue run from the same venue clock, and
the amplifier links must check that every wall is on the same phase of the
24-frame pattern. From release 1.2 the driver beat header carries the phase
of its rendered frame in bits [196:192] (interface, section 4.1). The change
came after release 1.1, so it is made as a functional ECO on release 1.1's
routed top, and the partition does not change. The frozen tree's ``rtl/``,
``model/`` and ``tb/`` are release 1.1's, and make rebuilds release 1.1's
database from them before the ECO runs.

Change and its tests
====================

``eco/phase.patch`` holds the RTL, model and testbench changes, and
``make eco-tree`` applies it to a copy of the frozen sources
(``build/eco/tree``), writes the copy's cases with the patched model and a
design description for the ECO's sign-off configuration. The timebase's
phase is taken to the output merge, which keeps it for the frame in progress
and moves it to the bank's phase at the next frame start, like the frame
number. The testbench patch only adds checks: every beat offered must carry
zero in bit 197 and, in bits [196:192], the phase at which the testbench's own
timebase ran the beat's frame. The back-pressure case now also stops and
restarts the run with a beat held and a bank unfinished.

``make eco-bench-old`` builds the patched testbench with release 1.1's RTL.
Its pattern run fails with "frame 0 beat 0 carries phase 0, the frame ran at
phase 5", and its ``clk`` reset run at frame 1, as they must. The patched
bench passes on the patched RTL (12 runs, 12.9 s together). The cases
exercise every case of the interface's table, and none of them found a
fault in the specification or the RTL.

ECO on the routed top
=====================

The ECO starts from ``build/wfs_top/final.odb``, release 1.1's routed top as
make rebuilds it from the frozen tree. The patched RTL is synthesized apart
with the top's settings, and ``flow/eco_patch.py`` compares the two
synthesized netlists. It simulates both with the same random values at the
registers, ports and macro outputs that they share by name, and takes a
register whose next state differs, or which only the new netlist has, as
changed. The fan-in cone of each changed register is copied from the new
netlist up to nets whose values an old net already has, and that old net is
named by the synthesized cell and pin that drive it, since the layout keeps
the synthesized names. The comparison found the ten new registers, the five
header registers [196:192] with a new data input, and 25 gates to add (ten
inverters and fifteen AO32 load multiplexers), and no other change.

``flow/eco_phase.tcl`` (make target ``eco-final``) then works on the routed
database as a script:

- It adds the patch's cells, the registers as scan flip-flops under their RTL
  names, and places each at the median of the cells that drive its inputs and
  load its output, legalized into fill sites with every other cell locked.
- The phase comes from five small inverters of the frame timebase, about
  380 um west of the output merge. Each branch longer than 20 um gets a
  buffer beside its driver and a repeater every 80 um (30 buffers), so the
  old drivers keep their own wires.
- Each new register hangs on the leaf of the merge's gated clock nearest to
  it, takes that neighbour's scan enable, and the ten join one scan chain
  ahead of ``u_merge.drv_data[198]``, so the scan flush still passes through
  all 20 chains (chain 19 now has 1,788 flip-flops).
- The five AND gates that held bits [196:192] at zero fed nothing after the
  change and are removed (``_34498_`` to ``_34502_``).
- It destroys the wires of the nets whose pins changed, routes them with the
  incremental global router and the detailed router, fills the rows, and
  extracts the wires. No timing repair was needed, so none ran.

The stage's report (``build/wfs_top_eco/eco.rpt``) and log give:

::

    cells added          65
    cells removed        5
    cells resized        0
    cells moved          0
    nets rerouted        91
    removed logic   _34498_ _34499_ _34500_ _34501_ _34502_
    eco: 0 router violations, 0 wiring faults
    eco: through the new cells, func         setup    146.9 ps  hold     52.0 ps
    eco: through the new cells, func_fast    setup    501.1 ps  hold     16.5 ps

A first comparison simulated 512 vectors with a chance of one half at each
free value, and took the hold enable of the new phase registers from an old
net that differs from it only when several registers are one at once. The
ECO'd layout then met timing, but sign-off's ``equiv`` check found the ten
new registers' next states different from the synthesized netlist, and
gatesim failed every run with headers that lost their phase at beat 32. The
values are now drawn in twelve blocks of 512 vectors whose chance of a one
ranges from 1/32 to 31/32, which took the hold enable from the right gate.
A second draw with another seed, made with a scratch script outside the
repository, agreed with every match. The comparison is a search, and the
checks below are the proof.

The placement and buffering were settled in four trials of the stage, each
about a minute, judged on the extracted wires of the routed result.

============================================  ============  ============  ==========
Trial                                         Setup, new    Slew and      Design
                                              cells, SS     load misses   WNS, SS
============================================  ============  ============  ==========
Mean of all connected cells, no buffers       -82.4 ps      141           -425.9 ps
Mean, one buffer beside each far driver       -59.4 ps      15            -59.4 ps
Mean, buffer and repeaters every 80 um        -46.8 ps      0             -46.8 ps
Median of drivers and loads, repeaters        +26.0 ps      0             +5.8 ps
The same with the right hold enable (kept)    +146.9 ps     0             +5.8 ps
============================================  ============  ============  ==========

The phase's small inverters in the timebase could not drive 380 um of wire
(1.29 ns of slew), and a mean of every connected cell, the loads of the
merge's enables among them, placed the new multiplexers between the two
units, so the hold enable's path (+5.8 ps in release 1.1) grew by a buffer
and a long wire. At the median of their drivers and loads the new cells sit
beside the merge's enables, and the timebase's branches carry the slack.

Sign-off configuration
======================

``signoff/wfs_top_eco_phase.toml`` includes the locked limits of its name,
which equal the top's, and the top's shared settings
(``signoff/wfs_top.common.toml``). Its design description is the patched
copy's, its ``files.synth`` the patched synthesis, and its ``[frozen]``
table starts from release 1.1's routed top (``build/wfs_top/final.def``, since
sign-off's timer cannot read the layout tool's database). It keeps ports,
placement, pins, pin order, outline and the clock tree, and the wires, vias
and fill of M8, V8 and M9. Logic and netlist are left out, since the change
is functional, and so are the base layers, since new cells are placed. The
five removed AND gates are excepted from placement and the ten new registers
from the clock tree, whose sinks they join. The specification's estimate
(section 15.2) stands as goals. The ``[frozen]`` lines and figures of the
ECO's sign-off are these:

::

    PASS  frozen       10 of 10 items passed
            note: placement: frozen.except allows 5 changes
            note: clock_tree: frozen.except allows 10 changes
    cells_added=65 cells_removed=5 cells_resized=0 cells_moved=0 nets_rerouted=149

Sign-off counts 149 nets routed again, the stage's 91 and the neighbours
that the detailed router moved. The equivalence checks compare the ECO'd
netlist with the patched synthesis (``equiv``) and with the patched RTL
(``rtl``), register by register. The project's own equivalence check (make
target ``eco-equiv-final``) proved the routed netlist equal to the patched RTL
with the patched synthesis's stages as hints, and found the top's mutant
(exit 1). With release 1.1's stages as hints it gave no answer within its
budget. A mutant in the new phase logic (the inverter on the first new phase
register's output made a buffer) also gave no answer (exit 2), since its
effect reaches a port only after a bank has been drained. It is listed here
and is not the check's mutant; sign-off's ``equiv`` found the same kind of
fault at once in the first comparison's layout.

The picture below shows the cells that the ECO added (red, drawn at least
2.5 um wide) and removed (blue) over release 1.1's routed top. It is drawn
by ``flow/eco_picture.py`` (make target ``build/wfs_top_eco/eco.png``) from
the two final DEFs. The repeaters run east along the field's middle band
from the frame timebase to the output merge at the east edge.

.. image:: ../doc/images/top_eco_r13.png
   :width: 640
   :alt: cells added and removed by the phase ECO

Sign-off
========

All three configurations were signed off from a clean clone of commit
f2cb486 with ``make -k signoff SIGNOFF_FLAGS=--record``. The run rebuilt the
partition and release 1.1's top, ran the ECO on the top, and ran the whole
sign-off of the partition, of release 1.1's top and of the ECO'd top, in that
order, then the project's own checks on the ECO'd top, the flat IR drop and
the hand-off's bad cases. The clone's final DEF, GDS, netlists and SPEF of
all three layouts, the partition's views and the ECO's patch equal those of
the working tree byte for byte. The partition's and release 1.1's top's
figures are R12's.

=====================================  ============  ============  ============  ==========
Figure                                 wfs_part      wfs_top       ECO'd top     Bar
=====================================  ============  ============  ============  ==========
Verdict                                SIGNOFF PASS  SIGNOFF PASS  SIGNOFF PASS
Setup slack, SS                        +38.9 ps      +14.2 ps      +14.2 ps      0
Hold slack, FF                         +3.3 ps       +15.1 ps      +14.9 ps      0
Static IR drop, worst rail             0.38%         1.68%         1.68%         0.6%, 1.8%
Power, workload                        33.15 mW      256.15 mW     256.15 mW
Clock-pin slew, TT                     36.2 ps       38.1 ps       38.1 ps       60 ps
Port register skew from the mean, SS   9.2 ps        21.1 ps       20.7 ps       47.1 ps
Cell area                              3,493 um²     9,770 um²     9,780 um²
Wire length                            103,580 um    1,394,800 um  1,397,400 um
Synthesized cells                      20,734        33,125        32,210
Timed endpoints                        26,388        60,878        60,938
Mutants caught                         27 of 30      26 of 30      26 of 30      85%
Lines and branches covered             100%, 100%    98.9%, 97.6%  99.1%, 97.8%  90%
Cells added, removed, moved                                        65, 5, 0      80, 10, 0
Nets routed again                                                  149           200
=====================================  ============  ============  ============  ==========

The ECO'd top's synthesized cells are those of the patched synthesis, which
sign-off compares with the layout; the layout itself keeps release 1.1's
cells with the ECO's. The project's own checks ran on the ECO'd top with its
four partitions, and are compared with R12's below.

=============================================  ============  ============  ==========
Own check                                      R12           R13           Bar
=============================================  ============  ============  ==========
Flat setup slack, SS, every mode               +5.8 ps       +5.8 ps       0
Flat hold slack, FF, every mode                +9.4 ps       +9.4 ps       0
Flat power on the virus activity, TT           163.1 mW      163.1 mW      no rise
Flat IR drop at 1.25 times, VDD                15.56 mV      15.56 mV      18.9 mV
Flat IR drop at 1.25 times, VSS                14.27 mV      14.27 mV      18.9 mV
SLVT share, top                                3.7%          3.7%          32%
Leakage of the top, SS and TT                  2.767, 2.259  2.767, 2.259  mW
Scan flush, 20 chains                          passed        passed
Four-state reset, both levels                  passed        passed
MBIST through the TAP, good and faulty         passed        passed
Top's equivalence, routed, with its mutant     EQUIVALENT,   EQUIVALENT,
                                               found         found
=============================================  ============  ============  ==========

Flat timing's worst paths are release 1.1's: setup from the motion unit's
work register to the state macro's write data (+5.8 ps at SS), and hold at
FF inside the partitions (+9.4 ps). The target check, the scan flush through
all 20 chains (chain 19 with 1,788 flip-flops), the four-state reset runs,
MBIST through the TAP on good and faulty memories, the virus on the routed
netlists and the flat IR's bad case passed on the ECO'd netlist. Die areas,
channels, the frame interval (11,068 cycles) and the latency (2 frames) are
unchanged.

Correction to R12
=================

In R12's clean clone the scan flush, the four-state reset runs and MBIST
through the TAP ran on the netlists written from the placed databases, not
on the routed netlists. The netlist rules chose their source when make read
its files, before ``make signoff`` had written the routed netlists, and the
clone's log shows ``NETLIST_STAGE=place``. In R12's working tree, where the
routed netlists already stood, the same checks ran on them. The rules now
choose the source when a run starts, and ``netlist-checks`` waits for both
levels' routed layouts, so in R13's clean clone these checks ran on the
routed netlists, the ECO'd top's among them.

Release 1.2
===========

With ``signoff/pending`` empty, ``signoff run --release`` ran in the working
tree on the layouts that the clean clone had rebuilt byte for byte, with the
clone's record committed (89168f0): the partition's gave SIGNOFF PASS with
the record check at 20 of 20 figures (15.2 minutes), the ECO'd top's
SIGNOFF PASS with 21 of 21 (41.0 minutes), and release 1.1's top's
SIGNOFF PASS with 21 of 21 (35.2 minutes). The partition's release run was made first, while the clean
clone was still building its layouts, since its layout and record are those
of R12; the other two followed the clone's record run. Release 1.2 is
declared on commit f2cb486. The commits after it add the record, a picture
target and these documents, and change no design file. The last lines of
the three release runs are these:

::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS wfs_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS wfs_top_eco_phase: 31 passed; not applicable: antenna, rebuilt, faults
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS wfs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` in the clean clone, after its ``make signoff``, wrote the
partition's folder with its views unchanged, the ECO'd top as ``wfs_top``
(its GDS, LEF, Liberty views, netlist, SPEF and constraints), the virus
vectors and the IR maps, 35 files, in 1.9 s, and started no flow step or
sign-off run. The top's manifest names the ECO's sign-off run
(``wfs_top_eco_phase``, verdict PASS) and commit f2cb486, with uncommitted
changes, which are the clone's record.

``make ci`` in a clean clone of commit f2cb486, with an empty environment
and HOME, passed in 28.3 minutes, beside the clone's flows and the
partition's release run (R12: 21.1 and 22.9 minutes beside other runs).
Its ECO part adds the patched copy, the ECO configuration's lock, design and
bench (the bench check took 31 s), and the patched bench against release
1.1's RTL, which failed on the phase as it must.

Not run
=======

The partition's and release 1.1's top's layouts were rebuilt by the clean
clone and are those of R12. The patched model's own self-test
(``tests/model/test_model.py``) still asserts that bits [197:192] are zero
and fails on the patched model in one test; it runs only on the frozen
model, and the patched model is checked through the cases and the bench.
The testbench's check that bit 197 is zero has not been seen to fail, since
both RTLs drive it to zero; its check of the phase bits was seen to fail on
release 1.1's RTL. No mutant in the new phase logic was found by the
project's equivalence check within its budget (section above).
