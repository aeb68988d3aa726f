.. ============================================================================
.. r04_partition_route.rst : partition clock tree, routing and GDS
.. ============================================================================

===================================
R4 Partition clock tree and routing
===================================

The partition was taken from detailed placement through the clock tree,
global routing, detailed routing, extraction, the GDS merge and the routed
timing views (commit 5f06910, ``make part-final``, about three minutes on
eight threads). Timing at each stage is listed below (SS is ``func`` at the
slow corner, FF the fast one; ``mbist`` equals ``func`` and ``shift`` keeps more
than 4.4 ns).

===================================  =========  =======  ========  =========  ========
Stage                                Setup SS   TNS SS   Hold SS   Setup FF   Hold FF
===================================  =========  =======  ========  =========  ========
detailed placement                   +51.8      0        +9.8      n/a        n/a
clock tree, after repair             +1.7       0        +17.4     +192.8     +10.0
global route, after repair           +13.7      0        +22.6     +184.6     +10.0
final, extracted                     +20.6      0        +21.6     +189.6     +9.5
===================================  =========  =======  ========  =========  ========

All figures are in ps.

Clock tree. The first tree hung each SRAM on a copy of a leaf buffer placed at
its clock pin, up to 108 um from that leaf. Only 54 registers are ungated, so
their leaves lie far from the memories, and the SRAMs were clocked 66 ps (TT)
and 92 ps (SS) late. Hold repair needed 1,040 buffers, and port registers sat
46.2 ps from the mean at SS against a bar of 47.1 ps. Each SRAM now gets its
own buffer, fed from the ungated branch at the point whose arrival matches the
registers at SS. The SRAMs came within 16 ps of the mean, the port registers
within 12.5 ps, and hold repair fell to 534 buffers after the tree and 269 at
global route. The final tree has 164 buffers, 210 ps of insertion at SS
(157 TT, 126 FF), 15.9 ps of skew and 56.2 ps of clock-pin slew at SS (40.0 at
TT, bar 60).

Routing. The first global routes overflowed 4,185 tracks on 677 edges, which
fell to none after one more iteration (16.7% of the tracks used, M3 24.1%).
The first detailed route stopped with 698 SRAM pins without an access point.
The SRAM pins sit 12 nm above multiples of 48 nm on the M4 tracks, and the
macro origins (y = 94.5, 56.43 and 18.63 um) were off that grid. The floorplan
now puts SRAM origins on multiples of 2.16 um in y and 0.432 um in x, and the
router closed in six iterations (1,712, 363, 133, 15, 7, 0 violations) with
106,311 um of wire and 204,614 vias. Port buffers were added in the repair
stage, since 349 of 389 ports had none.

Not done: IR-guided decap placement (the rows are filled with decap before
routing), and a separate RC corner for fast and slow timing, which ASAP7 does
not provide.
