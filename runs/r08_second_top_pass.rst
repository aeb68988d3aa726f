.. ============================================================================
.. r08_second_top_pass.rst : partition check arming, scan swap, crossings
.. ============================================================================

=======================================================
R8 Check arming, scan swap, crossings and a second top
=======================================================

RTL change after the freeze
===========================

``rtl/wfs_part.sv``, simulation-only checks (inside ``ifndef SYNTHESIS``).
Reason, from a failing test: the whole sign-off of the top (R7's later run)
failed gatesim, with the window assertion firing 2 ns into every run of seed 3
on the final netlist and of seeds 4 to 6 and 9 of ``review`` on the
synthesised one. With random power-up values the partition's reset register
can power up low for an edge and then rise before the reset from the pins has
reached it, which armed the checks while the window path still held power-up
values. The checks now arm only after a reset that has held for seven edges,
the window's length; the bench holds ``rst_n`` for 16. The synthesised
netlists of both levels are unchanged by it (compared byte for byte).

A gatesim-only run of the top's sign-off on the R7 layout
(``signoff run signoff/wfs_top.toml --only gatesim``) then passed all 24
simulations of both netlists at seeds 1 to 3 and all ones.

Scan swap
=========

``flow/scan.tcl`` looked the timer's names of the ``tck`` registers up among
odb's names, which keep a backslash before each bracket, so the six flops of
``u_tap.u_status_sync`` were swapped into chain 17 of the top and clocked by
``clk`` in shift. The lookup now drops the escapes, and the stage stops if
any ``tck`` register is not found in the layout.

Structure and crossings
=======================

The 38 reserved bits of ``obj_data`` are listed as unread inputs, and the
crossings as five entries: the reset synchroniser, the assertion of
``rst_n`` into the accept logic through the synchroniser's clear (taken on
its reason), ``trst_n`` into the TAP (taken on its reason), the MBIST
handshake and status synchronisers, and the fail map qualified by the
synchronised done level. A run of those two checks on the R7 layout passed
both.
