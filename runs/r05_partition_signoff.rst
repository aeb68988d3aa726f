.. ============================================================================
.. r05_partition_signoff.rst : first whole sign-off of the partition
.. ============================================================================

=================================
R5 Partition whole sign-off
=================================

``signoff run signoff/wfs_part.toml -j 8`` ran on the routed partition (commit
5f06910, 670 s). Its main figures are listed below.

==========================  ===================  =====================
Figure                      Result               Bar
==========================  ===================  =====================
Setup slack, SS             +21.2 ps             0
Hold slack, FF              +9.2 ps              0
Clock skew                  16.4 ps              n/a
Clock-pin slew, TT          38.7 ps              60 ps
Port register skew          13.2 ps              5% or 30 ps
Router violations           0                    0
DRC beyond a stock block    0                    0
IR drop, worst rail         0.41% (2.88 mV)      0.6%
Power, workload             33.2 mW              n/a
Lines and branches covered  100% and 99.4%       90%
Mutants, all modules        22 of 30             26 of 30
==========================  ===================  =====================

The verdict was SIGNOFF FAIL. Timing, clocks, electrical rules, routing, DRC,
LVS, the grid, IR, equivalence with the synthesized netlist and with the RTL,
crossings, constraints, coverage and the bench passed. The misses were these:

- 18 checks failed only because their pending rows no longer had a failure
  under them. The rows were narrowed to the top.
- gatesim: the ``mbist_fault`` run found no fault on either netlist, because
  the fault text named ``u_part2.u_coef_table`` and the netlists hold the
  escaped flat name ``\u_coef_table.u_macro``. The SRAM models now drop
  backslashes before matching, and the run puts the fault into all four
  macros of ``u_part0``. A later ``--only mutants,gatesim`` run passed every
  gate-level run from three random starts and from all ones.
- structure: ``win_rsp_valid``, ``win_rsp_frac`` and ``test_mode`` are read by
  an assertion only. They are listed under ``[[allow]]`` with their reasons.
- mutants: 22 of 30, then 23 of 30 after the MBIST change. The survivors
  include gains of 1.0 and above, which no case reaches yet, reset values
  that the first slot overwrites, and BIST sequence steps that a stuck-at
  fault does not expose.
- record: ``runs/signoff.csv`` has no recorded run yet.
