.. ============================================================================
.. r06_top_input_register.rst : top placement after the input register
.. ============================================================================

=====================================
R6 Top with the object input register
=====================================

R2 left the top at -29.9 ps, with the worst path from ``obj_data[224]``
through the decoder into the writer's buffer entries. The object stream is
now registered at the west pins before decoding, and the BIST select reaches
the field through a small register tree (commit 76382df). Port traces of all
twelve bench runs are identical before and after the change, so every cycle
count at the ports is unchanged.

The placed figures of both versions, from trees that differ only in the RTL,
are listed below.

==================  ===========  ===========
Figure              Before       After
==================  ===========  ===========
func/mbist WNS      -29.9 ps     +12.8 ps
func TNS            -2,955 ps    0
shift WNS           +773.6 ps    +772.9 ps
hold WNS            +29.2 ps     +29.6 ps
Synthesized cells   35,183       36,128
Registers           6,953        7,171
SLVT share          1.5%         1.8%
==================  ===========  ===========

The worst path is now a 28-bit subtract and compare in the motion unit
(``u_motion.work[30]`` to ``u_motion.dir[1][1]``, +12.8 ps). The stream paths
have more than 60 ps, and the input register's gate enable +8.3 ps with the
clock-tree allowance of repair, which the tree must keep. In the placed R2
netlist ``bist_active`` drove 1,281 loads through 74 buffers; it now drives
five registers.
