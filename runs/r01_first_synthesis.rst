.. ============================================================================
.. r01_first_synthesis.rst : first synthesis of both levels
.. ============================================================================

==========================
R1 First synthesis
==========================

Both levels were synthesized at the slow corner with ``TAPS`` = 4, on RVT,
LVT and SLVT cells, with registers and instantiated clock gates kept (commit
be13052, ``make part-synth top-synth``).

The cell counts are compared below with the specification's estimates.

=========  ===========  ==========  ==============  ===========
Level      Cells        Registers   Estimate        Locked bar
=========  ===========  ==========  ==============  ===========
wfs_part   20,738       4,137       about 26,000    78,000
wfs_top    35,183       6,953       about 15,000    45,000
=========  ===========  ==========  ==============  ===========

The partition is 20% under its estimate. The geometry pipe carries one digit
of the square root and one of the division a stage, which costs registers but
no wide logic, and the interpolator's products are split in two stages.

The top is more than twice its estimate. Black-boxing one unit at a time
during the RTL work gave the memory field (with its wrappers) about 11,600
cells, the delay-line writer 6,600, object state and motion 4,400, the BIST
engines, TAP and MBIST controller 6,600, the decoder 1,200 and the merge 1,100.
Most of it is storage that the plan requires (about 6,900 registers: the
8-beat write buffer alone holds 2,048 bits), the eight row-alignment networks
and the crossbar. A later synthesis setting keeps each field group in place
so that its BIST write data is not shared across the field, which costs
about 4,800 cells and removed a 227 ps miss. The plan gives no breakdown of
its estimate to compare these with. No logic was added
to reach a size, and ``TAPS`` stays 4: the count gives no reason to change it.

The SLVT share at synthesis is 8.6% in the partition and 1.5% in the top,
against at most 32%.
