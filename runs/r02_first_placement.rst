.. ============================================================================
.. r02_first_placement.rst : first placement of both levels
.. ============================================================================

=========================
R2 First placement
=========================

Both levels were taken from synthesis through floorplan, macro and pin
placement, taps, power grid, scan flop swap, global placement, chain
stitching, repair and detailed placement (commit be13052, ``make place``,
about two minutes on four threads). Timing is with ideal clocks.

The figures at each stage are listed below.

=========  ==================  ================  =========  ==========  =========
Level      Stage               func/mbist WNS    TNS        shift WNS   Hold WNS
=========  ==================  ================  =========  ==========  =========
wfs_part   global placement    +25.7 ps          0          +4,640 ps   +19.1 ps
wfs_part   after repair        +57.5 ps          0          +4,644 ps   -1.4 ps
wfs_part   detailed placement  +54.1 ps          0          +4,644 ps   -1.0 ps
wfs_top    global placement    -628.8 ps         -179.6 ns  +745 ps     +30.4 ps
wfs_top    after repair        -26.4 ps          -2.5 ns    +775 ps     +28.8 ps
wfs_top    detailed placement  -29.9 ps          -3.0 ns    +774 ps     +29.2 ps
=========  ==================  ================  =========  ==========  =========

The partition is 75.384 x 138.780 um, sized at 52.0% from its synthesized
area and 56.4% used after repair. The top is 623.70 x 311.85 um (2:1) with the
four partitions at the corners and 49.6% of its core used.

The top's worst path at global placement ended at ``u_field.addr_odd1[3][7]``
before the high-fanout nets were buffered. Synthesis had shared the BIST write
data of the eight field groups, because their registers are equal from reset,
so one group's registers drove the other groups' macro inputs across the
field (-227 ps). Keeping ``wfs_field_group`` in place brought the top to
-9 ps. Barring the platform's weakest cells in layout as well then gave
-29.9 ps at the top and +54.1 ps in the partition.

The remaining top path starts at ``obj_data[224]``, whose 375 ps input delay
leaves about 500 ps for the decoder and the writer's buffer entry. The fix is
an input register at the west pins, which goes into the RTL before the clock
tree. The partition's hold miss of 1.0 ps is at an input, with ideal clocks
and before hold repair.

Not run: clock trees, routing, extraction and the sign-off timing.
