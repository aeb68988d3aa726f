.. ============================================================================
.. r17_clean_signoff.rst : make signoff from a clean clone and its output
.. ============================================================================

=====================================================================
R17 make signoff from a clean clone and its output
=====================================================================

Cause
=====

``make signoff`` in a clean checkout of commit 8b18ee4 ends with exit 2.
Its output also holds lines that read as failures of their own:

- ``FAIL  released wiring changed outside the new and listed nets``
- ``FAIL  the top's partition cell differs from the spared partition's GDS``
- ``build/wfs_part/final.def: FAILED``
- ``u_mbist.fail_in[8]$_SDFF_PP0_/SI  -  17.4``
- ``fix-check-bad: the untaken spare_g074_or2 off its tie net failed``
- ``BENCH FAIL dropped count after 256 drops: header reads 0, expected 255``
- ``Verdict: INCONCLUSIVE (exit 2) ...`` and ``equivalence: final of
  wfs_top, eqcheck exit 2``, then make's error on ``status-equiv-final``

Only the last is a failed target. The others come from passing targets:

=====================================  ==============================================
Line                                   Source
=====================================  ==============================================
released wiring changed                the expected message of the wiring check on
                                       its bad copies (``spare-nets-bad``,
                                       ``fix-nets-bad``, ``status-nets-bad``), each
                                       with one more segment on one net
partition cell differs                 the expected message of ``spare-merged-bad``,
                                       which gives the merge check release 1.2's top
                                       with the released partition; make echoed the
                                       command that looks for it
``final.def: FAILED``                  ``release-unchanged-bad``, which changes one
                                       hash in each release's list; make echoed the
                                       command that looks for it
``fail_in[8]`` with ``-``              ``spare-paths``, the hold endpoints of release
                                       1.2's top beside the spared top's: +17.4 ps in
                                       release 1.3, not among release 1.2's ten worst
                                       (R14 records the worst, +15.4 to +13.6 ps)
``fix-check-bad: ... failed``          the last line of ``fix-check-bad``, which
                                       passes when the spare check fails on its copy
``BENCH FAIL dropped count``           ``merge-sat-old``, which passes when the
                                       merge's bench fails on release 1.3's merge
=====================================  ==============================================

Without ``-k`` make stops at the first failed target, and the good wiring
and merge checks (``spare-nets``, ``fix-nets``, ``status-nets``,
``spare-merged``) come before ``status-equiv-final`` in ``own-checks``, so
they had passed.

Changes
=======

- The Makefile lists the bad cases in ``BAD_CASES`` under ``.SILENT``. Every
  grep of a bad case that matched an expected message is quiet, no log of a
  check that had to fail is printed, and each bad case ends with one line,
  ``NAME: PASS  ...``, that names what the check rejected. The checks and
  their expected messages are unchanged. The equivalence mutants print PASS
  with the mutant's cell on exit 1 and the log's tail with ``FAIL``
  otherwise.
- ``flow/worst_paths.py`` prints a first line that gives the unit and says
  that ``-`` marks an endpoint outside that layout's worst list.

Equivalence of the changed top
==============================

``make status-equiv-final`` gave no answer (exit 2) in the working tree
and in both clean clones: the search's share of the 900 s budget ended at
723 s, 788 s and 737 s with no relation between the registers. These jobs, on
the same netlist and reference in the working tree, gave no answer either:

=================================================================  ======  ======
Job                                                                Budget  Search
=================================================================  ======  ======
Release 1.4's synthesis stages as hints                            1,800   740 s
Resets named (``rst_n`` and ``trst_n`` low for 4 cycles)           1,800   1,319 s
Resets named, unset registers chosen after the reset               1,800   1,374 s
Reset mode, unset registers coupled                                1,800   1,370 s
Reset mode, unset registers chosen after the reset                 1,800   1,348 s
A copy of the reference whose status synchroniser has no tied bit  900     753 s
Registers beside both clocks judged best effort                    900     641 s
=================================================================  ======  ======

The first job's list of open goals shows the registers paired by name as
too weak a relation: the goals on the top's macros' enables, addresses and
write data fail in states that no run reaches. The reset mode with the
unset registers required to stay unseen ended with exit 1 in 36 s, because
the reference's registers that no reset sets, such as the beat register
``drv_data``, can show their power-up at the ports, which that setting
refuses. The change itself is checked by the plan's comparison of the 34
result registers' next state and by sign-off's ``equiv`` and ``rtl``. The
own check's outcome stays a miss, and ``make signoff`` ends with exit 2 on
it.

Clean clone
===========

``make -k signoff`` in a clean clone of commit 5157347 (the ``BAD_CASES``
change) ran for 187 min 33 s of wall time (904 min of user time):

- SIGNOFF PASS wfs_part_spare: 29 passed, not applicable: lock, antenna,
  rebuilt, levels, faults.
- SIGNOFF PASS wfs_top_eco_status: 30 passed, not applicable: lock, antenna,
  rebuilt, faults.
- Every own check passed, and each bad case printed one ``NAME: PASS`` line.
- ``status-equiv-final`` gave no answer: the search's share ended at 788 s
  of 900 s (exit 2). It is the one failed target, so make ended with exit 2.
- Flat IR drop at 1.25 times the virus power, bumps 36 VDD and 36 VSS at
  50 um: 15.57 mV on VDD and 14.27 mV on VSS, within 18.9 mV.
- ``flat-ir-before``, bumps 28 VDD and 27 VSS as before the change: 19.08 mV
  on VDD at (546.84, 209.18) um in ``u_part2`` and 17.31 mV on VSS, over the
  limit on VDD as the earlier bump grid must be. Its maps were written. In
  that commit the target still printed the check's table, its ``FAIL`` line
  and make's ignored error. Commit 9e1c64f keeps them in
  ``build/flat_ir_before.log`` and prints one line. The clone ran before that
  commit, and commits ea951a7 (the worst-path legend) and 9822c81 (the top's
  target check's bad copy) too.

``make -k signoff`` in a clean clone of commit 3066666, which holds all of
the changes above and this record's first text, ran for 221 min 8 s of wall
time, 26 min of it beside a CI run (``.ci/run`` with an empty HOME on
another clean clone, which passed in 26.0 min):

- SIGNOFF PASS wfs_part_spare: 29 passed, and SIGNOFF PASS
  wfs_top_eco_status: 30 passed, with the same checks not applicable.
- Every own check passed, and each bad case printed one ``PASS`` line. No
  line of the output reads ``FAIL`` but the commands that make echoes for
  the own checks, which hold the word in their messages.
- ``status-equiv-final`` gave no answer: the search's share ended at 737 s
  of 900 s (exit 2). It is the one failed target, and make ended with exit 2.
- Flat IR drop: 15.57 mV on VDD and 14.27 mV on VSS, within 18.9 mV.
  ``flat-ir-before`` printed one line: the maps drawn with the bumps inset,
  over the limit.
- The worst-path tables printed the legend line, and the ``fail_in[8]``
  hold endpoint reads ``-`` beside release 1.2's top and +17.4 ps in the
  spared top.

Not run
=======

- ``make handoff`` was not run.
- No fault simulation was run on the changed top.
