.. ============================================================================
.. r16_release_1_5.rst : MBIST result across rst_n and scan_en timing, release 1.5
.. ============================================================================

=====================================================================
R16 MBIST result across rst_n and scan_en timing, release 1.5
=====================================================================

Cause
=====

A capture of the MBIST register while ``rst_n`` acted could read done and
fail with an empty map. The controller cleared done, fail and the map in one
``clk`` cycle, three edges after ``rst_n`` fell, while the TAP sampled the
map under its synchronised done, which reaches ``tck`` through two stages. For
up to two ``tck`` edges a done that the ``clk`` side had cleared still
qualified a map that was already zero. Fail crossed through its own
synchroniser stage beside done, so on silicon the two could also resolve
apart. The second fault was in the constraints of both levels: ``scan_en``
was held by case analysis in every mode, so no path from the pin to the
scan enables or the clock gates' test enables was timed, and the switch
between shift and capture at 100 MHz was checked nowhere.

Release 1.5 mends both on release 1.4's routed top, and the partition's
layout does not change (specification, section 15.4).

Sources and tests
=================

The change is a third patch, ``eco/status.patch``, applied after the other
two in ``build/eco_status/tree`` with its own design description, synthesis
folder and layout folder (``build/wfs_top_eco_status``). The tree now holds
a copy of ``constraints/`` too, so that the patch carries both levels'
constraints. In the RTL the reset clears done and busy alone, fail and the
map are loaded only as a run ends, and the TAP reads fail under the
synchronised done as it reads the map. Busy and done keep bits 2 and 1 of
the status synchroniser, as in the routed netlist, and bit 0 is tied off,
which synthesis removes.

A bench of the TAP and the controller (``tests/unit/wfs_tap_status_tb.sv``,
``make status-bench``) mirrors the top's reset path, stands in for the 21
BIST engines with a map of 0x01e1e0000, and in 214 cases sweeps the fall
of ``rst_n`` from 0 to 200 ns before the capture edge, in steps of 1 ns,
and again over the values of the fault report at other ``clk`` phases. Each
capture must read the whole result or zero, and the capture after the
reset zero. On the patch it read the whole result 94 times and zero 120
times. On release 1.4's RTL (``make status-bench-old``, in CI) 90 captures
mixed, at every fall from 3 to 82 ns before the edge::

    BENCH FAIL capture at t=45 ns: busy 0 done 1 fail 1 map 0x000000000, expected the whole result or zero

A copy of the patch whose reset clears the map again fails alike (``make
status-bench-mut``). The simulation has no metastability, so the case of
done and fail resolving apart is covered by the structure alone: fail no
longer has a synchroniser, and sign-off's ``crossings`` takes it as held
data qualified by done.

The constraints no longer hold ``scan_en`` in ``shift``. It takes the
input delay of ``scan_in`` at each level: a quarter of the period at the
top and half of it at the partition's pins.

Change
======

In release 1.4's routed netlist the 33 map registers and the fail register
take their next state from two shared gates, the OR2 ``_35311_`` and the
NAND2 ``_35312_``, which combine the load select ``_20755_`` with the top's
reset on pins ``B``. The change moves both ``B`` pins to ``_20755_``, so each
gate passes the select alone. The TAP's capture gate ``remap49115`` took
the synchronised fail through the inverter ``remap49114``. Its pin ``C``
now takes ``net46097``, the buffer output that fed the first synchroniser
stage, which carries the fail flag in the same polarity. The two stages and
the inverters ``_34967_`` and ``remap49114`` then drive nothing and are
removed. ``flow/status_plan.py`` (``make status-plan``) checks every name,
traces both ``B`` pins through buffers to the reset register, and compares
the 34 registers' next state before and after the edit over every value of
their cones' inputs::

    next state           624 cases over the 34 registers: cleared by the reset as released, and after the edit equal to the released next state with the reset inactive, whatever the reset does
    capture pin          remap49115/C from net49079 (u_tap.u_status_sync.q[0]$_DFF_P_) to net46097 (the flag from u_mbist.mbist_fail$_SDFFE_PP0P_, same polarity)
    removed              4: remap49114 u_tap.u_status_sync.q[0]$_DFF_P_ _34967_ u_tap.u_status_sync.stage1[0]$_DFF_P_

Told of one reset gate alone, the plan fails (``make status-plan-bad``)::

    FAIL  u_mbist.mbist_fail_map[0]$_SDFFE_PP0P_: the reset does not clear it

``flow/metal_fix.tcl`` (``make status-final``), which release 1.4's fix also
runs, now removes cells that a plan names and fills their sites. Its report:

::

    cells added          0
    cells removed        4
    cells resized        0
    cells moved          0
    cells fill_added     9
    cells fill_removed   0
    nets routed          5
    nets others changed  0
    routed          _20755_ clknet_leaf_2_tck net29516 net29744 net46097
    dropped         net49079 _03442_ _20601_ _03439_

The router ended with 0 violations, on M2 to M4. ``clknet_leaf_2_tck`` and
the reset leaf ``net29744`` had held M5 wiring with V4 vias, which their new
wiring no longer has. ``make status-nets`` compares every net's pins and
wiring in the DEFs: only the five routed nets differ and the four dropped
nets are gone, and a copy with one more segment on a ``clk`` leaf fails
(``make status-nets-bad``). The ``clk`` figures at SS, TT and FF equal release
1.4's. The spare check (``make status-check``) is release 1.4's: 114 complete
groups, greatest distance 32.65 um. The picture below shows the change: the
rewired gates red, the result registers orange, the spare groups green and
the routed wires by layer. The registers lie near the top of the window,
the TAP near the south edge.

.. image:: ../doc/images/wfs_top_status_r16.png
   :width: 320
   :alt: the rewired gates, the result registers and the five routed nets

Timing
======

The flow's timer read the changed top at SS and at FF, each corner in a run
of its own (``make status-timing``).

=====  ======  ======  ============  ============  ============  ==========================
Check  Corner  Mode    ``_35311_``   ``_35312_``   Capture       Worst, release 1.4 / 1.5
=====  ======  ======  ============  ============  ============  ==========================
Setup  SS      func    +102.8 ps     +146.9 ps     +554.7 ps     -0.6 / -0.6 ps
Setup  SS      shift   +9,161.7 ps   +9,205.7 ps   +554.7 ps     +588.9 / +554.7 ps
Setup  SS      mbist   +102.8 ps     +146.9 ps     +554.7 ps     -0.6 / -0.6 ps
Hold   FF      func    +76.4 ps      +107.1 ps     +98.3 ps      +13.6 / +13.6 ps
Hold   FF      shift   +76.4 ps      +107.1 ps     +98.3 ps      +13.6 / +13.6 ps
Hold   FF      mbist   +76.4 ps      +107.1 ps     +98.3 ps      +13.6 / +13.6 ps
=====  ======  ======  ============  ============  ============  ==========================

The capture path is the crossing from ``u_mbist.mbist_fail`` to
``u_tap.dr[1]``, bounded to one functional ``clk`` period, and it is now
the worst in ``shift``. The -0.6 ps in ``func`` and ``mbist`` is the
decoder's input path of R15, which sign-off reads with its port budgets as
met. The ten worst setup and hold endpoints of the flow's two-corner report
(``make status-paths``) are release 1.4's at the same slack.

``flow/scan_en_timing.tcl`` (``make scan-en-timing``) times the paths from
``scan_en`` in ``shift`` under the patched constraints:

=========  ======================  ======================  ===========
Level      Setup, SS               Hold, FF                Endpoints
=========  ======================  ======================  ===========
Partition  +4,175.1 ps             +35.2 ps                4,143
Top        +6,007.7 ps             +57.1 ps                7,152
=========  ======================  ======================  ===========

The endpoints are the scan enables of the scan flip-flops and the clock
gates' test enables. A check by hand of slew, capacitance and fanout at the
top in every mode at SS found no violator.

Equivalence
===========

Sign-off's ``equiv`` proves the changed top against the patched synthesis
(``build/wfs_top_eco_status/synth.v``) and ``rtl`` against the patched RTL,
register by register. Busy and done keep their synchroniser bits so that
the routed registers and the synthesized ones share their names. The
project's own check (``make status-equiv-final``) gave no answer (exit 2)
within its 900 s budget, in the working tree under load and in the clean
clone: its search found no relation between the registers, and the 34
result registers, which now have no reset, were left undecided. Runs in the
working tree with the resets named, with the unset registers chosen after
the reset, and in the reset mode with those registers coupled, also gave
no answer. Release 1.4's fixed top, proved by the same job, took 20 s. The
outcome is listed as a miss, not as a pass. The top's planted mutant is
found (``make status-equiv-final-bad``, exit 1).

Sign-off configuration
======================

``signoff/wfs_top_eco_status.toml`` includes the locked limits of its name,
the bumps and the top's shared settings, and holds its own modes, which read
the patched constraints, and its own crossings. Busy and done pass through
synchronisers, and fail and the fail map are qualified by the synchronised
done, with the reason that they change only as a run ends and that the
reset leaves them. The earlier tops read their modes and crossings from
``signoff/wfs_top.modes.toml``. The partition's configuration reads the
patched constraints. The ``[frozen]`` table is this:

::

    start  = "build/wfs_top_eco_dropped/final.def"
    keep   = ["ports", "placement", "pins", "pin_order", "outline", "clock_tree"]
    layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
    except = ["u_tap.u_status_sync.stage1[0]$_DFF_P_", "u_tap.u_status_sync.q[0]$_DFF_P_", "_34967_", "remap49114"]

The base layers are left out, since four cells are removed and fill takes
their sites, and so are M1 to M5 with V1 to V4, which carry the new wiring
and the removed M5 segments. The first sign-off in the working tree failed
``frozen`` on the two inverters, which the first list left out; the list
above names all four. Sign-off found no other change (``frozen``, 15 of 15).
Its ECO figures and goals are these:

===============  ==========  ====
Figure           R16         Goal
===============  ==========  ====
cells_added      0           0
cells_removed    4           4
cells_resized    0           0
cells_moved      0           0
nets_rerouted    9           10
===============  ==========  ====

Sign-off counts the four nets that went with the removed cells among the
nets routed again.

Sign-off
========

Both configurations were signed off from a clean clone of commit 440c9ce
with ``make -k signoff SIGNOFF_FLAGS=--record``. The run rebuilt release
1.2's partition, release 1.1's top and the phase ECO, added the spares to
both levels, made release 1.4's fix and release 1.5's change with their
syntheses, ran the whole sign-off of the spared partition and then of the
changed top, and the project's own checks on the changed top with its four
spared partitions. Both sign-offs gave SIGNOFF PASS: ``wfs_part_spare`` (28
passed) and ``wfs_top_eco_status`` (29 passed, the lock not applicable in a
clone). The clone's final DEF, GDS, netlists and SPEF of every level, the
syntheses, the change's plan, report, views and picture, and the partition's
views under the patched constraints equal those of the working tree byte for
byte (45 files). Release 1.2's eleven, release 1.3's nine and release 1.4's
four files equal their hashes (``make release-unchanged``); release 1.4's
hashes are those of this rebuild, since no report of R15 was kept.

The run ended with exit 2 after 184 minutes, on three targets:

- ``status-equiv-final`` gave no answer (exit 2, see Equivalence above).
- ``flat-ir-before`` held back release 1.4's top sign-off in its inner make
  instead of the changed top's, so that make started the whole sign-off of
  ``wfs_top_eco_status`` again. That second run was stopped after 40
  minutes, beside the release run of the working tree, and it had emptied
  the clone's top report folder. The maps before the bump change were not
  drawn.
- ``flat-ir-bad`` then found no power table of the top.

Commit cab1674 names the changed top's sign-off in ``flat-ir-before``. Both
targets passed in the working tree on the files of the release runs. The
flat IR check itself (``make flat-ir``) had passed in the clone before: 15.57
mV on VDD and 14.27 mV on VSS at 1.25 times the virus power, against 18.9
mV. Every other own check passed in the clone.

The top's figures are compared with R15's below. The partition's layout is
release 1.3's; its figures equal R15's but for 30,531 timed endpoints, of
which 4,143 are the enables that ``scan_en`` now reaches.

=====================================  ============  ============  ==========
Figure                                 R15 top       R16 top       Bar
=====================================  ============  ============  ==========
Verdict                                SIGNOFF PASS  SIGNOFF PASS
Setup slack, SS                        +14.2 ps      +14.2 ps      0
Hold slack, FF                         +12.3 ps      +12.3 ps      0
Setup slack in ``shift``, SS                         +564.4 ps     0
Static IR drop, worst rail             1.68%         1.68%         1.8%
Power, workload                        256.29 mW     256.29 mW
Leakage, sign-off's TT                 2.268 mW      2.268 mW
Clock-pin slew, TT                     40.0 ps       40.0 ps       60 ps
Port register skew, SS, func           21.0 ps       21.0 ps       47.1 ps
Port register skew, SS, ``shift``                    28.8 ps       500 ps
Placed cells                           73,809        73,805
Wire length                            1,398,630 um  1,398,569 um
Vias                                   823,441       823,425
Timed endpoints                        60,938        68,084
Synthesized cells                      33,295        32,165        1.5 times
Mutants caught                         26 of 30      26 of 30      85%
Lines, branches covered                99.1%, 97.8%  99.1%, 97.8%  90%
Cells added, removed, moved, resized   0, 0, 0, 0    0, 4, 0, 0
Nets routed again                      5             9
Flat setup, SS; hold, FF               +5.9, +9.1    +5.9, +9.1    0
                                       ps            ps
Flat IR, VDD and VSS, at 1.25 times    15.57, 14.27  15.57, 14.27  18.9 mV
the virus power                        mV            mV
Power virus, routed netlists, TT       163.2 mW      163.2 mW
Leakage flat, SS and TT                5.722, 4.443  5.722, 4.443
                                       mW            mW
SLVT share, routed                     3.6%          3.6%          32%
=====================================  ============  ============  ==========

In ``shift`` the top's port registers now include every scan flip-flop, as
``scan_en``'s. The synthesized count is that of the tree with all three
patches; R15's is that of the tree with two. In ``shift`` the flat run's
worst setup path is the crossing into ``u_tap.dr[1]`` (+554.7 ps).

Release runs
============

With ``signoff/pending`` empty and the clone's record committed,
``signoff run --release`` in the working tree, on files equal to the
clone's byte for byte, gave SIGNOFF PASS at ``wfs_part_spare`` (30 passed,
``record`` 20 of 20, 17 minutes beside the clone's own checks) and at
``wfs_top_eco_status`` (31 passed, ``record`` 21 of 21, 95 minutes with
four jobs, beside the clone's own checks and CI). ``make flat-ir-before
flat-ir-bad`` then passed in the working tree on the release runs' reports
(19.08 mV on VDD with the inset bumps, 124.61 mV with bumps at 200 um).
``make handoff`` was not run for release 1.5.

Not run
=======

- The project's equivalence check of the changed top gave no answer (a
  miss); sign-off's ``equiv`` and ``rtl`` prove it.
- The bench across ``rst_n`` models no metastability. That done and fail
  cannot resolve apart rests on the structure (fail has no synchroniser of
  its own) and on sign-off's ``crossings``.
- No fault simulation was run on the changed top.
- The slew, capacitance and fanout of the top in ``shift`` were read by
  hand once at SS before sign-off; sign-off's ``electrical`` covers every
  corner and mode.
- Flat timing's columns of each level's own slack read the first layout
  that a sign-off report lists, which for a configuration with a
  ``[frozen]`` table is its start. They fell back to the flow's figures; the
  flat slack itself is unaffected.
- The maps before the bump change and the flat IR bad case were not made in
  the clone (see Sign-off).
- ``make handoff`` was not run for release 1.5.
