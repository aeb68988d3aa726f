.. ============================================================================
.. r03_bench_and_mutants.rst : first bench and mutant runs
.. ============================================================================

============================
R3 Bench and mutants
============================

The self-checking testbench ran under the sign-off command with
``--only design,bench`` on both levels (commit bfaa54c). All twelve runs
passed at the top (16 of 16 items) and at the partition, which is tested
through the top's bench in all four copies. The workload printed the two
figures that the specification's goals bound.

==========================  ===========  =========
Figure                      Measured     Goal
==========================  ===========  =========
bench_frame_cycles          11,068       at most 11,068
bench_latency_frames        2            exactly 2
==========================  ===========  =========

The first mutant run failed before drawing: with no mutant on, the workload
failed on the netlist that the check builds from the RTL, with every driver
sample but the first two of each beat at zero. Swapping one unit at a time
into the RTL bench located it in the output merge, whose variable part-select
write became a negative-offset shift that the simulator read wrongly. The
write now uses four constant slices, with no change of behaviour.

The second run drew its mutants and caught 23 of 30 over all modules (76.7%,
at least 85% required) and 18 of 20 in control logic (90%, at least 70%).
The survivors point at tests that the bench lacks: motion clamped in the
negative direction, the reset bypass in test mode, the exact initialisation
length, and the length of an MBIST run. Three survivors change nothing that
the ports show: an inverted address bit of the state macro (reads and writes
move alike), a clock-gate enable held open, and a reset value of a pipeline
register that the first pair overwrites.
