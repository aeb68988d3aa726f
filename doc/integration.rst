.. ============================================================================
.. integration.rst : Chengdu-WFS integration notes
.. ============================================================================

======================================
Chengdu-WFS renderer integration notes
======================================

1 Design
========

The Chengdu-WFS renderer mixes 32 moving sound objects into the 1,024 driver
channels of one loudspeaker wall at 96 kHz and 24 bits. It is built in ASAP7
and runs ``clk`` at 1.0625 GHz (941.18 ps). Object packets arrive on a 256-bit
valid/ready stream at the west edge, and driver beats leave on a 256-bit
valid/ready stream at the east edge. The function, packets and registers are
given in the Chengdu-WFS renderer specification and the Chengdu-WFS renderer
interface.

1.1 Levels
----------

The block has two levels, listed below. The partition is hardened once and
placed four times in the top, as ``u_part0`` to ``u_part3``.

============  ==============================================  ========  ===========  ============
Level         Contents                                        Macros    Signal       Supply pins
                                                                        layers
============  ==============================================  ========  ===========  ============
``wfs_top``   Packet decoder, object state and motion,        17        M1 to M7     M9
              memory field, frame timebase, output merge,
              TAP and MBIST controller
``wfs_part``  Pair pipeline of 256 drivers: geometry,         4         M1 to M6     M6
              interpolator, gain, accumulators, BIST engine
============  ==============================================  ========  ===========  ============

The top's M8 and M9 carry power alone. The top's GDS holds the partition's GDS
in all four places, and the top's netlist instantiates ``wfs_part`` four
times, so a flat netlist or flat timing needs the files of both levels.

1.2 Outline
-----------

Both levels are laid out on the outline of the Chengdu-WFS renderer
specification, section 8.3. The figures below are measured on the layouts of
R9.

======================================  ==================================  =====================  =====
Figure                                  Layout                              Goal                   Run
======================================  ==================================  =====================  =====
Top die                                 555.66 x 277.83 um, 154,379 um²     At most 156,000 um²    R9
Partition die                           85.914 x 121.500 um, 10,439 um²     At most 10,700 um²     R9
Alignment channels                      23.11 um                                                   R9
Plain channel, partition to field       10.04 um west, 10.22 um east        At most 12 um          R9
Field band                              51.0 um                                                    R9
Band between the partitions of a side   29.16 um                                                   R9
Core margin                             2.16 um a side                                             R9
======================================  ==================================  =====================  =====

Cells at synthesis are 20,734 in a partition and 33,125 in the top, whose
netlist builds the writer's merge select by field column from its RTL (R12).

2 Pins and edges
================

2.1 Top ports
-------------

The ports of ``wfs_top`` are listed below by edge. Pins on the east and west
edges are on M4, and pins on the north and south edges on M5.

====================  =====  =====  ============  ==================================================
Port                  Dir    Width  Edge          Description
====================  =====  =====  ============  ==================================================
``clk``               in     1      North         Clock, 1.0625 GHz, 100 MHz in ``shift``
``rst_n``             in     1      North         Reset of the ``clk`` domain, active low
``obj_valid``         in     1      West          Object stream valid
``obj_ready``         out    1      West          Object stream ready
``obj_data``          in     256    West          Object stream packet
``drv_valid``         out    1      East          Driver stream valid
``drv_ready``         in     1      East          Driver stream ready
``drv_data``          out    256    East          Driver beat
``tck``               in     1      South         Test clock, 25 MHz, asynchronous to ``clk``
``tms``               in     1      South         TAP mode select, sampled on the rising edge
``tdi``               in     1      South         TAP data in, sampled on the rising edge
``tdo``               out    1      South         TAP data out, launched on the falling edge
``trst_n``            in     1      South         TAP reset, active low
``scan_en``           in     1      South         Scan shift enable and clock-gate test enable
``test_mode``         in     1      South         Bypasses the reset synchroniser
``scan_in``           in     20     South         Scan chain inputs
``scan_out``          out    20     South         Scan chain outputs
====================  =====  =====  ============  ==================================================

``clk`` and ``rst_n`` stand on the north edge over the alignment channel of
field group 2. The TAP pins, ``scan_en``, ``test_mode`` and the scan pins of
the top's own chains (``scan_in`` and ``scan_out`` 16 to 19) stand on the
south edge under the alignment channel of group 5. The scan pins of the
chains through ``u_part<p>`` (4p to 4p + 3) stand on the south edge at the
foot of the plain channel on the partition's side, those of ``u_part0`` and
``u_part1`` at x 89.1 to 90.6 um and those of ``u_part2`` and ``u_part3`` at
x 464.8 to 466.2 um. The Chengdu-WFS renderer specification, section 8.4,
puts them under group 5, but from there the far partitions' scan inputs
missed the clock by 80 ps in ``func`` on global routes (R9). ``tdo`` has no
tri-state at this level, and the chip's pad adds it. The 38 reserved bits of
``obj_data`` (bits 192 to 223, 245 to 247 and 249 to 251) are not read.

2.2 Partition pins
------------------

The pins of ``wfs_part`` are listed below by edge, in the partition's own
frame, and their widths are given in the Chengdu-WFS renderer interface,
section 2. Every pin except ``clk`` is timed against ``clk`` and registered on
both sides of the boundary. ``win_rsp_data`` is 24 x ``TAPS`` bits wide, 96 as
built. The partition has 389 pins (R9), 129 on the east edge on M4 and 260 on
the south edge on M5.

=====  ======  ======================================================================
Edge   Dir     Pins
=====  ======  ======================================================================
East   out     ``win_req_valid``, ``win_req_obj``, ``win_req_delay``,
               ``win_req_frac``
East   in      ``win_rsp_valid``, ``win_rsp_frac``, ``win_rsp_data``
South  in      ``clk``, ``rst_n``, ``frm_start``, ``frm_bank``
South  in      ``src_valid``, ``src_obj``, ``src_pos_x``, ``src_pos_y``,
               ``src_pos_z``, ``src_gain``, ``src_bulk``
South  in      ``cfg_valid``, ``cfg_table``, ``cfg_addr``, ``cfg_data``
South  in      ``drn_en``, ``drn_addr``
South  out     ``drn_data``, ``drn_clamped``
South  in      ``bist_active``, ``bist_start``
South  out     ``bist_done``, ``bist_fail``
South  in      ``scan_en``, ``test_mode``, ``scan_in`` (4)
South  out     ``scan_out`` (4)
=====  ======  ======================================================================

2.3 Partitions at the top
-------------------------

The partitions are placed as listed below, so that the window pins face the
memory field and the other pins face the band between the two partitions of
a side.

===========  ==========  ===========  ================  =================
Instance     Corner      Orientation  Window pins face  Other pins face
===========  ==========  ===========  ================  =================
``u_part0``  North-west  R0           East              South
``u_part1``  South-west  MX           East              North
``u_part2``  North-east  MY           West              South
``u_part3``  South-east  R180         West              North
===========  ==========  ===========  ================  =================

3 Timing views
==============

3.1 Modes and corners
---------------------

Both levels are constrained in the three modes below.

==========  ==============  =========  ============  ===============
Mode        ``clk``         ``tck``    ``scan_en``   ``test_mode``
==========  ==============  =========  ============  ===============
``func``    941.176 ps      40 ns      0             0
``shift``   10 ns           40 ns      timed         1
``mbist``   941.176 ps      40 ns      0             0
==========  ==============  =========  ============  ===============

``test_mode`` is held by case analysis in each mode, and ``scan_en`` in
``func`` and ``mbist``. In ``shift`` ``scan_en`` switches between shift and
capture, and it is timed from its pin with the chains (section 5.2). The
corners are used as listed below. The run records state no voltage or
temperature for TT and FF, which are the kit's typical and fast libraries.

======  ===================  ============================================================
Corner  Conditions           Use
======  ===================  ============================================================
SS      0.63 V, 100 C        Setup and hold sign-off, layout, slow view
TT      Kit's typical        Clock-pin slew bar, typical view, supply of the flat IR
                             analysis
FF      Kit's fast           Hold sign-off, fast view, flat timing
======  ===================  ============================================================

3.2 Hand-off files
------------------

``make handoff`` writes the files below for each level, in
``build/handoff/wfs_part/`` and ``build/handoff/wfs_top/``, from the routed
layout. ``<design>`` stands for ``wfs_part`` or ``wfs_top``. From release
1.5 the files are those of the spared partition, with the views and mode
files written under release 1.5's constraints, and the changed top
(sections 3.7 and 3.10), and ``build/handoff/spares/`` holds each level's
table of spare cells (``wfs_part_spares.csv``, ``wfs_top_spares.csv``: name,
cell and place in um). The top's table has a column ``taken``, which marks
the spare that release 1.4's fix took.

===============================  ================================================================
File                             Content
===============================  ================================================================
``<design>.gds``                 Layout. The top's holds the four partitions.
``<design>.lef``                 Abstract, with the occupied layers blocked.
``<design>.v``                   Routed netlist.
``<design>.spef``                Extracted parasitics. The kit has one set of extraction rules,
                                 so one SPEF serves every corner.
``<design>_slow.lib``            Timing model at SS, library ``<design>_slow``.
``<design>_typical.lib``         Timing model at TT, library ``<design>_typical``.
``<design>_fast.lib``            Timing model at FF, library ``<design>_fast``.
``<design>_func.sdc``            Constraints of ``func``.
``<design>_shift.sdc``           Constraints of ``shift``.
``<design>_mbist.sdc``           Constraints of ``mbist``.
``manifest.txt``                 SHA-256 of every file above, with the commit, the sign-off run
                                 and the log of each file in its comment lines.
===============================  ================================================================

``make handoff`` also writes the power virus and the flat IR maps, listed
below. ``make handoff-virus`` takes the files of ``make virus-final`` (section
8.4), and ``make handoff-ir`` those of ``make flat-ir`` and ``make
flat-ir-before`` (section 8.3). The hand-off runs after ``make signoff`` and
starts no flow step or sign-off run. A missing file stops it with the make
target that writes it, and a level's file that differs from the one that its
sign-off checked stops it too (``make handoff-bad`` shows both).

==================================  ================================================================
File                                Content
==================================  ================================================================
``virus/stim.mem``                  Stimulus of the virus run, as run.
``virus/activity.saif``             Activity by cell pin over the virus window.
``virus/activity_nets.saif``        Activity by net, as simulated.
``virus/virus.txt``                 Test, seed, window, scope and SHA-256 of the netlists.
``ir/VDD.after.csv``, ``.png``      Flat static drop of VDD over the die, bumps to the die's edges.
``ir/VSS.after.csv``, ``.png``      Flat static drop of VSS over the die, bumps to the die's edges.
``ir/*.before.csv``, ``.png``       The same with the inset bump grid of R9.
``ir/flat_ir.after.rpt``            Verdict and worst drop of each rail; ``.before.rpt`` for R9's.
``ir/regions.tsv``                  Regions over which the report takes its worst drops.
``*/manifest.txt``                  SHA-256 of every file of its directory.
==================================  ================================================================

The hand-off of release 1.5 was not written in R16; ``make handoff``
writes it from the layouts and reports of ``make signoff``.

3.3 Liberty views
-----------------

Each Liberty view is written in a session of its own corner, because a session
with several corners gives every view the slow corner's clock-to-output times.
Each is a model of the ``func`` mode, written from the routed design with its
extracted parasitics. The views carry no ``set_driving_cell``, because the
driver would count in every arc, so the integrating level gives the input
drivers. The top's views time the partitions through the partition's view of
the same corner.

In the views of R12 the top's ``drv_valid`` clock-to-output at the lightest
load reads 617 ps in the slow view and 355 ps in the fast view (rising). The
ECO'd top's views of R13 and the spared levels' views of R14 are written the
same way from their own layouts. The spared partition's LEF equals release
1.2's, and its Liberty views differ by the spares' area and by a few ps on
the arcs of registers whose clock leaves were routed again (R14).

3.4 Constraints
---------------

The mode files are written by the timer in the slow session, from the
constraints of section 5. Reference pins and port budgets are resolved to
numbers, and the input drivers are left out as in the views.

3.5 Sign-off results
--------------------

The spared partition under release 1.5's constraints and the changed top
gave SIGNOFF PASS in their whole sign-off of R16 on commit 440c9ce (release
1.5), run by ``make signoff`` in a clean clone in that order. Their main
figures, which release 1.5 hands off, are listed below. The timed endpoints
now count the paths from ``scan_en`` in ``shift``, and the other figures
equal release 1.4's of R15.

=========================================  ===============  ===============  ======  ==========
Figure                                     ``wfs_part``     ``wfs_top``      Bar     Run
=========================================  ===============  ===============  ======  ==========
Setup slack, SS, extracted                 +38.9 ps         +14.2 ps         0       R16
Hold slack, FF, extracted                  +3.0 ps          +12.3 ps         0       R16
``scan_en`` setup, SS, ``shift``           +4,175.1 ps      +6,007.7 ps      0       R16
``scan_en`` hold, FF, ``shift``            +35.2 ps         +57.1 ps         0       R16
Flat setup slack, SS                                        +5.9 ps          0       R16
Flat hold slack, FF                                         +9.1 ps          0       R16
Port register skew from the mean, SS       9.1 ps           21.0 ps          47.1    R16
Clock skew, SS, flow's report              12.8 ps          51.7 ps                  R16
Clock-pin slew, TT                         36.6 ps          40.0 ps          60      R16
Timed endpoints                            30,531           68,084                   R16
Mutants caught                             27 of 30         26 of 30         85%     R16
SLVT share of the routed netlist           10.5%            3.6%             32%     R16
Leakage, SS                                0.738 mW         2.770 mW                 R16
Leakage, TT                                0.546 mW         2.259 mW                 R16
=========================================  ===============  ===============  ======  ==========

In ``shift`` every scan flip-flop is a port register of ``scan_en``, and the
top's port register skew there is 28.8 ps against 500 ps (R16).

The top's flow gave +5.8 ps of setup slack at SS and +15.4 ps of hold slack
at FF, extracted after the ECO stage, which repaired a setup miss of 4.1 ps
left after detailed routing. Before that stage, the threshold recovery turned
17,946 of the top's cells to a slower threshold on paths with more than 30 ps
of setup slack, which took its SLVT share from 22.8% to 3.7%. The partition
keeps its thresholds. Flat timing (``make flat-timing``) takes the top with
its four partitions from both levels' routed netlists and parasitics. In R12
it met setup and hold in every mode; its worst setup path runs from the
motion unit to the state macro's write data. Its ports are timed against the
mean clock arrival of the whole block, which at FF lies about 40 ps before
the top's own, so the routed repair keeps 20 ps more hold on the top's
``clk`` inputs. The top's DRC in R12 ran on 314 of the die's 1,568 windows,
as sign-off draws them.

Leakage is that of each level's own cells, memories included, from its
final layout (``make leakage``). The partition's views carry no leakage, so
the flat block is the top with four partitions.

=========================  ==========  ==========  ==========  ==========
Leakage (mW)               R11 SS      R12 SS      R11 TT      R12 TT
=========================  ==========  ==========  ==========  ==========
Partition                  0.737       0.737       0.546       0.546
Top                        5.579       2.767       2.688       2.259
Flat block                 8.527       5.715       4.872       4.443
=========================  ==========  ==========  ==========  ==========

3.6 Release 1.2 ECO
-------------------

Release 1.2's top is release 1.1's routed top with the beat-header phase
ECO (Chengdu-WFS renderer specification, section 15.2). Its ports, pins,
outline, placed cells and clock tree are release 1.1's, as its sign-off
configuration (``signoff/wfs_top_eco_phase.toml``) checks, and the partition
is unchanged. The driver stream's bits [196:192] carry the phase of the
rendered frame, and bit 197 stays zero (interface, section 4.1). The cells
that the ECO adds are listed below.

==============================  =====  ==============================================
Cells                           Count  Place
==============================  =====  ==============================================
Phase registers                 10     Output merge, on its gated clock's leaves
Load multiplexers, inverters    25     Beside the registers that they feed
Buffers and repeaters           30     On the five 380 um branches from the frame
                                       timebase, and on two shorter ones
Removed                         5      The AND gates that held bits [196:192] at zero
==============================  =====  ==============================================

The new paths start at the timebase's phase register and at the merge's own
registers, and end in the merge. In R13 they have +146.9 ps of setup at SS
and +16.5 ps of hold at FF on the extracted wires (the flow's report), and
the top's worst paths are those of release 1.1.

3.7 Release 1.3 spare cells
---------------------------

Release 1.3 is release 1.2 with groups of spare cells in the fill of both
levels (Chengdu-WFS renderer specification, section 16). Placed cells,
ports, pins, outline, clock tree and every layer from V4 up are release
1.2's, as the sign-off configurations ``signoff/wfs_part_spare.toml`` and
``signoff/wfs_top_spare.toml`` check. The spared top holds four copies of
the spared partition, whose LEF equals release 1.2's. The groups of each
level are listed below (run R14), and each level's hand-off holds a table of
its spare cells (name, cell, place).

=====================  ==========  ==========  =================================
Figure                 Partition   Top         Note
=====================  ==========  ==========  =================================
Groups                 14          115         Top: 71 with a flip-flop
Spare cells            182         1,451
Greatest distance      20.97 um    32.65 um    From a logic cell to the nearest
                                               complete group
=====================  ==========  ==========  =================================

3.8 Metal-only fixes
--------------------

A fix on release 1.3 is made in metal and vias alone, from the routed
database of the level that it changes. It is a scripted stage in a build
folder of its own, whose start is the released layout. The steps are:

1. Take the spare cells that the fix needs from the groups nearest the
   logic that it changes. The table of spare cells gives each cell's name and
   place. A group's tie cells also serve as constants.
2. Clear dont_touch on each spare that the fix takes and on its tie nets.
   Disconnect the inputs that a signal replaces from the tie nets, and
   connect the fix's signals. Inputs that the fix leaves unused stay tied.
3. Destroy the wires of every net whose pins change, each tie net of a taken
   spare included, and route only those nets to their pins as they now
   stand, with every other net held, as the spare stage does. A tie net kept
   as routed would still land its wire on an input that now carries a
   signal, which is a short. Wires stay on M2 to M4 where they can, and the
   grid's straps stay as they are.
4. Leave every cell, its place and the fill as they are. Do not run the
   legalizer, repair or the sweep of unloaded cells on the spares. A spare
   flip-flop keeps the clock leaf that it has.
5. Sign the change off with a configuration whose ``[frozen]`` table starts
   at the released layout and keeps ``base_layers``, ``placement``, ports,
   pins, outline and the clock tree, with each layer above the fix's wiring.

A fix that needs a register takes a spare flip-flop on a clock leaf of the
register's own domain. A flip-flop that joins a function must also join a
scan chain, which a metal-only fix can do by rewiring one chain link, so the
scan-chain check's table changes with it.

Release 1.4's fix of the dropped-frame count is the first made this way
(specification, section 15.3, and R15). It took one AO22 of the group 4.7 um
from the count's registers and changed five nets, routed again on M2 to M4
with no router violation. No cell was added, moved, resized or removed, and
every other net kept its pins and wiring, the clock leaves included, so the
clock figures at every corner equal release 1.3's. The following points came
out of it:

- The routed netlist's names, not the synthesis's, decide the cut. Here the
  count's increment enable exists only inside two AND gates, so the cut is
  their ``bank_active`` input, and the fix reuses the released OR of bits 0
  to 6.
- A released net whose pins change may hold a jog above the fix's layers
  (here an M5 jog with its V4 vias), which sets the lowest layer that the
  fix's configuration can freeze.
- The project's own equivalence check proves the fixed top but gives no
  answer for a mutant in the fix's own gate, whose effect reaches a port
  only after a frame start. Sign-off's register-by-register ``equiv`` and
  ``rtl`` checks and the plan's next-state comparison cover the cone.

3.9 Release 1.4 dropped-count fix
---------------------------------

Release 1.4 is release 1.3 with the dropped-frame count of the driver beat
header saturating at 255 (interface, section 4.2), made in metal and vias
alone on the top (Chengdu-WFS renderer specification, section 15.3). The
partition is release 1.3's spared partition. Every cell of the top, its
place and the fill, the ports, pins, outline, clock tree and every layer
from V5 up are release 1.3's, as ``signoff/wfs_top_eco_dropped.toml``
checks. The change is listed below (run R15).

=========================  =================================================
Item                       Change
=========================  =================================================
Spare taken                ``spare_g074_ao22`` (AO22x1), 4.66 um from the
                           count's registers
New net                    ``fix_dropped_enable``, into ``_34649_/A`` and
                           ``_34651_/A``
Nets routed again          5, on M2 to M4
Cells added, removed,      0
moved or resized
Slack through the AO22     +334.9 ps setup at SS, +88.4 ps hold at FF
=========================  =================================================

A block that reads the count must expect it to stop at 255 until a reset
of ``clk``.

3.10 Release 1.5 MBIST result and scan_en
-----------------------------------------

Release 1.5 is release 1.4 with the MBIST result held across ``rst_n`` and
read under done alone (interface, section 6.3), and with ``scan_en`` timed
in ``shift`` at both levels (Chengdu-WFS renderer specification, section
15.4). The partition's layout is release 1.3's spared partition, and its
views are written again under the patched constraints. The Liberty views
and the abstract equal release 1.3's byte for byte (``make
part-status-views``), and only the mode files change. Every other cell of
the top and its place, the ports, pins, outline, clock tree and every layer
from V5 up are release 1.4's, as ``signoff/wfs_top_eco_status.toml``
checks. The change is listed below (run R16).

=========================  =================================================
Item                       Change
=========================  =================================================
Pins moved                 ``_35311_/B`` and ``_35312_/B`` from the reset
                           to the load select ``_20755_``,
                           ``remap49115/C`` to the fail flag's buffer
                           output ``net46097``
Cells removed              ``u_tap.u_status_sync.stage1[0]``,
                           ``u_tap.u_status_sync.q[0]``, ``_34967_``,
                           ``remap49114``, their sites filled
Nets routed again          5, on M2 to M4
Cells added, moved or      0
resized
=========================  =================================================

A tester that applies ``rst_n`` while it reads the MBIST register gets the
whole result or zero. The tester must change ``scan_en`` within 2.5 ns after
a rising edge of ``clk`` (section 5.2).

4 Clock latency
===============

``clk`` enters at the north pin over the alignment channel of group 2, runs
down that channel through two buffers and reaches the trunk buffer in the
middle of the field band, at about (277.8, 112.7) um. The port budgets of
both levels count from the mean clock arrival of the registers once the tree
is built, and the hand-off constraints hold that reference as numbers. The
top's tree treats each partition as a sink and balances it by the clock
latency of the partition's timing view, so that a register in the top and one
in a partition see the same arrival. The SRAM clock pins are fed from the
register tree.

The latencies of R12 are listed below, from the clock reports of the final
layouts. Insertion is given as the minimum, mean and maximum over the
registers, and every figure is in ps.

====================================================  ===================  ===================  ===================
Point                                                 SS                   TT                   FF
====================================================  ===================  ===================  ===================
Partition, ``clk`` pin to its registers, insertion    202.5, 206.2, 215.3  145.8, 149.5, 156.1  112.9, 117.9, 122.5
Partition, skew                                       12.8                 10.4                 9.6
Top, ``clk`` pin to its registers, insertion          414.4, 444.2, 466.9  312.7, 334.8, 355.2  256.0, 273.8, 293.1
Top, skew                                             52.4                 42.5                 37.1
Top, port registers from the mean, at most            23.3                 16.1                 11.5
Top, macro clock pin farthest from the mean           -197.8               -145.5               -116.5
====================================================  ===================  ===================  ===================

The farthest macro clock pins are the partitions' ``clk`` pins, which arrive
early by about the partition's own insertion. The top's clock-pin slew is
38.3 ps at TT in the flow's report and 38.1 ps in sign-off.

5 Port budgets
==============

5.1 Clocks
----------

The clocks are listed below. Every cell and net has a 5% derate, early and
late.

==========  ================  ============  ========================
Clock       Modes             Period        Uncertainty
==========  ================  ============  ========================
``clk``     func, mbist       941.176 ps    28 ps setup, 8 ps hold
``clk``     shift             10 ns         28 ps setup, 8 ps hold
``tck``     all               40 ns         28 ps setup, 8 ps hold
==========  ================  ============  ========================

5.2 Top ports
-------------

The external delays of the top's ports are listed below. Each is a maximum
delay outside the block, with a minimum of 0, counted from the mean register
arrival of its clock. The inside figure is what the top keeps after the
outside delay and the uncertainty (Chengdu-WFS renderer specification, section
13.2).

=============================  =====  ======  ==============  ==========  ==========
Ports                          Dir    Clock   Modes           Outside     Inside
=============================  =====  ======  ==============  ==========  ==========
``obj_valid``, ``obj_data``    in     clk     all             375 ps      538 ps
``obj_ready``                  out    clk     all             375 ps      538 ps
``drv_valid``, ``drv_data``    out    clk     all             425 ps      488 ps
``drv_ready``                  in     clk     all             425 ps      488 ps
``scan_in``, ``scan_en``       in     clk     shift           2.5 ns      7.5 ns
``scan_out``                   out    clk     shift           2.5 ns      7.5 ns
``scan_in``, ``scan_out``      both   clk     func, mbist     235.3 ps
``tms``, ``tdi``               in     tck     all             10 ns       30 ns
``tdo``                        out    tck     all             10 ns       10 ns
=============================  =====  ======  ==============  ==========  ==========

The streams keep their budgets in ``shift``, where ``clk`` runs at 10 ns.
The tester must change ``scan_en`` within 2.5 ns after a rising edge of
``clk`` at the pins, as it does ``scan_in``. The next rising edge then shifts
or captures with the new value.
Every stream output comes from a register, gated only by the reset for
``obj_ready`` and ``drv_valid``. The scan and TAP pads take a quarter of their
clock period on each side, and ``tdo`` has half a ``tck`` period because it is
launched on the falling edge.

5.3 Resets and crossings
------------------------

The resets and the crossings between ``clk`` and ``tck`` are bounded as listed
below. Each bound ignores clock latency, and none of these paths has a hold
check.

===============================  ===================================  ================================
Path                             Bound                                Reason
===============================  ===================================  ================================
``rst_n`` to ``clk`` registers   One ``clk`` period, from a zero      Asserted at once, released
                                 input delay on the ideal edge        through the synchroniser
``trst_n`` to ``tck`` registers  10 ns, from a zero input delay       Released while ``tms`` is high
``tck`` to ``clk``               941.176 ps                           MBIST start synchroniser
``clk`` to ``tck``               941.176 ps                           Done and busy
                                                                      synchronisers, fail and
                                                                      fail map under done
===============================  ===================================  ================================

5.4 Partition ports
-------------------

The cycle is split in half at every partition port. The top's register and
its wire to the pin take the outside share, as listed below.

==========================  ==============  ==========  ============================
Ports                       Modes           Outside     Inside after uncertainty
==========================  ==============  ==========  ============================
All but ``clk``             func, mbist     470.6 ps    442.6 ps
All but ``clk``             shift           5 ns
==========================  ==============  ==========  ============================

5.5 Loads and drivers
---------------------

The sign-off constraints and limits give the loads and drivers below. The
hand-off views and constraints leave the drivers out.

==========  ======================================  =====================  ==========
Level       Pins                                    Driver                 Load
==========  ======================================  =====================  ==========
wfs_top     Every input                             BUFx2_ASAP7_75t_R
wfs_top     ``drv_valid``, ``drv_data``                                    10 fF
wfs_top     Other outputs                                                  4 fF
wfs_part    Every input                             BUFx2_ASAP7_75t_R
wfs_part    Every output                                                   4 fF
==========  ======================================  =====================  ==========

6 Supply pins
=============

The supply pins of both levels are listed below. Both levels have one supply,
``VDD``, and one ground, ``VSS``. The pitch is that of one VDD and VSS pair.

==========  ===========  =====  ==========  ==========  ===========  ================================
Level       Nets         Layer  Width (um)  Pitch (um)  Direction    Joined by
==========  ===========  =====  ==========  ==========  ===========  ================================
wfs_part    VDD, VSS     M6     0.288       5.4         Horizontal   Top's M7 straps over the
                                                                     partition, 0.544 um at 2.7 um
wfs_top     VDD, VSS     M9     2.0         6.0         Vertical     Supply bumps (section 7.2)
==========  ===========  =====  ==========  ==========  ===========  ================================

Each partition draws about a sixth of the top's current through its M6 pins,
so the top's M7 straps over a partition stand four times as dense as those
over its core.

7 Power grid and bumps
======================

7.1 Grid
--------

The grid's straps are listed below (Chengdu-WFS renderer specification,
section 9). The pitch is that of one VDD and VSS pair.

=====  ==========================  ==========  ==========  ===========
Layer  Where                       Width (um)  Pitch (um)  Direction
=====  ==========================  ==========  ==========  ===========
M1     Rails of every row          0.018       0.54        Horizontal
M2     Rails of every row          0.018       0.54        Horizontal
M3     Top core                    0.09        5.4         Vertical
M5     Partition core              0.12        5.4         Vertical
M5     Over every SRAM but the     0.12        2.7         Vertical
       accumulator banks
M5     Over the accumulator banks  0.12        1.35        Vertical
M6     Core of both levels         0.288       5.4         Horizontal
M7     Top core                    0.544       10.8        Vertical
M7     Top, over each partition    0.544       2.7         Vertical
M8     Top, whole die              2.0         6.0         Horizontal
M9     Top, whole die              2.0         6.0         Vertical
=====  ==========================  ==========  ==========  ===========

The top's vertical core straps are on M3 rather than M5, because the field
band carries the crossbar's and the writer's buses east-west. On M5 the via
stacks from the rails closed about a fifth of the band's horizontal tracks at
each strap, and in R9 moving the straps to M3 took 23% off the top's global
routing overflow. The partition's accumulator banks draw the most current for
their area of any macro, and their straps and vias stand at half the pitch of
the other memories' (R10), which took the partition's drop at the banks from
2.78 to 1.78 mV. Most of the top's drop is the spreading of current from the
bump points, so M8 and M9 are nearly filled with straps.

7.2 Bumps
---------

VDD and VSS bumps alternate along rows and columns at a 50 um pitch over the
whole die. The grid of bumps is centred on the die and holds as many bumps as
the pitch fits within it, edge to edge, and each bump lands on the nearest M9
strap of its own net.

Chip integration must place the block so that a bump column of the chip's
array lies within 7 um of each of its east and west edges, and a bump row
within 14 um of each of its south and north edges. The flat IR result of
section 8.3 rests on that alignment, with the outer columns 4 to 7 um inside
the west edge and 2.5 to 5.5 um inside the east edge and the rows 13.9 um
inside the south and north edges. With the array half a pitch inside the die
the same grid dropped 19.07 mV on VDD (R10), over the 18.9 mV limit, at the
accumulator banks beside the east and west edges.

Sign-off feeds the top's grid at these bumps. Their list,
``signoff/wfs_top.bumps.toml``, is generated by ``flow/bumps.py`` from the
top's grid after the power stage, and ``make top-final`` writes it again
whenever that grid changes. The list was regenerated for the die of R9 and
holds 72 bumps on the top's M9, 36 VDD and 36 VSS, in 12 columns and 6 rows.

8 IR drop
=========

8.1 Budget
----------

The static drop must be at most 3% of the supply on each rail at 1.25 times
the power-virus power. Static drop is linear in current, so this is 2.4% at
the virus power that sign-off analyses. The levels are analysed apart, each
at its own virus power, and their drops add. The budget is shared as listed
below.

===============================================  ==========================
Level                                            Static drop at virus power
===============================================  ==========================
Top, bumps to every cell and partition pin       1.8%
Partition, from its pins to every cell           0.6%
Sum                                              2.4%
===============================================  ==========================

The activity is that of the ``workload`` run, the power virus, over the
frames in which the testbench saw the virus held. The partition's activity is
that of ``u_part0``.

8.2 Results
-----------

The results of the levels' sign-off are listed below.

===============================  ============  ============  ============  ==========
Figure                           wfs_part      wfs_top       Sum           Run
===============================  ============  ============  ============  ==========
Static drop, worst rail          0.38%         1.68%         2.06%         R12
Budget                           0.6%          1.8%          2.4%
Power, workload, SS period       33.15 mW      256.1 mW                    R12
===============================  ============  ============  ============  ==========

The partition's worst drop is 2.64 mV, by the driver table's clock buffer,
and the top's 11.79 mV (VDD, inside ``u_part1``), as in R10. The partition's drop at its
accumulator banks fell from 2.78 to 1.78 mV with their denser straps (R10). The top's power counts each partition with the 33.15 mW of its
own run, which sign-off takes only once that run has ended. The power figures
are estimates (section 11).

8.3 Flat analysis
-----------------

The project's checks include a flat analysis of the whole block (``make
flat-ir``). It solves the top with its four partitions at once, from both
levels' routed layouts and the power tables of their sign-off runs, at 1.25
times the workload power, with the full-activity power of each SRAM added.
The bumps are placed on the top's M9 straps by the same generator as the bump
list. The check fails where either rail drops by more than 3% of the SS
supply, and ``make flat-ir-bad`` requires it to fail with the bumps at 200 um.

In R12 the check passes. Its inputs are the routed layouts of R12, 320.2 mW
(1.25 times the workload power with the SRAM additions) and the 36 VDD and 36
VSS bumps of section 7.2, in the alignment that section 7.2 requires of chip
integration. The grid as the outline work left it (R9) had its
bumps half a pitch inside the die and the accumulator banks' straps at the
pitch of the other memories. The worst drops of each step are listed below,
against the limit of 18.9 mV. ``make flat-ir-before`` analyses the present
layouts with the bumps inside the die, and ``ACCUMULATOR_STRAP_PITCH=2.7``
draws the partition's grid of R9.

==========================================  ==============  ==============  ==========
Grid                                        VDD (mV)        VSS (mV)        Run
==========================================  ==============  ==============  ==========
R9: bumps inside the die                    20.66           18.99           R9
R9: bumps edge to edge                      16.97           16.05           R9
R10: denser accumulator straps, bumps       19.07           17.31           R10
inside the die
R10: denser accumulator straps, bumps       15.56 (2.47%)   14.27 (2.26%)   R10
edge to edge
R11: merge select by column, bumps edge     15.57 (2.47%)   14.27 (2.27%)   R11
to edge
R12: merge select in the RTL, threshold     15.56 (2.47%)   14.27 (2.26%)   R12
recovery, bumps edge to edge
==========================================  ==============  ==============  ==========

The top's new layout left each partition's drop where it was, within 0.01 mV.

The worst drop of each region in R12 is listed below (the partition's
regions are its four copies, the channels the field's alignment channels).

==========  ============  ============
Region      VDD (mV)      VSS (mV)
==========  ============  ============
u_part0     15.56         14.27
u_part1     14.18         14.01
u_part2     15.15         12.94
u_part3     14.78         13.46
Field       8.73          7.83
Channels    11.15         8.61
Band        9.67          7.78
Top logic   9.61          9.77
==========  ============  ============

The channels' VSS drop, which had risen from 8.85 (R10) to 11.28 mV (R11) at
the south ends of the channels of groups 6 and 7, is 8.61 mV on R12's
placement. The cause of either change was not analysed.

Each partition's worst drop still lies at its accumulator banks, in its outer
column near the die's west or east edge. The maps of both rails before (R9)
and after (R10; R11 and R12 differ by at most 0.01 mV at the worst points) are in ``doc/images``, and the hand-off holds the maps of the
present layouts with both bump grids (``make handoff-ir``).

8.4 Power virus on the routed netlists
--------------------------------------

``make virus-final`` runs the power virus on the routed netlists of both
levels and computes the flat power of the block at the typical corner from
its activity. Its figures in R11 and R12 are listed below.

==================================================  ============  ============
Figure                                              R11           R12
==================================================  ============  ============
Frames with the virus held                          5             5
Pairs per partition per frame                       8,192         8,192
Objects at the slew limit                           32            32
Objects with audio in every window                  32            32
Flat power of both levels, typical corner           163.7 mW      163.1 mW
Memory macros' share of that power                  121.6 mW      121.6 mW
Leakage in that power                                             4.47 mW
==================================================  ============  ============

9 Test modes
============

9.1 Scan
--------

Every ``clk`` register is on a scan chain except the two flops of the reset
synchroniser. The TAP's ``tck`` registers stay off the chains. There are 20
chains, each with its own pins, shifted at 100 MHz with ``scan_en`` and
``test_mode`` high. ``scan_en`` also opens every clock gate through its test
enable, and ``test_mode`` bypasses the reset synchroniser. The chains are
listed below.

==============  ===============  =====================================  ===========
Chains          Through          Flops                                  Run
==============  ===============  =====================================  ===========
4p to 4p + 3    ``u_part<p>``    4,137 a partition, 1,034 and 1,035     R9
                                 a chain
16 to 19        ``wfs_top``      7,120 in all, 1,777 and 1,778 a        R13
                                 chain, and 1,788 in chain 19
==============  ===============  =====================================  ===========

The lengths are those of the routed netlists. The target check prints the
length of every chain and holds their spread to 10%. The phase ECO put its
ten registers into chain 19, ahead of ``u_merge.drv_data[198]``, and the scan
flush passed through all 20 chains on the ECO'd netlist (R13).

9.2 TAP
-------

The TAP follows the IEEE 1149.1 state machine. Its instruction register has 4
bits and captures 0001. Test-Logic-Reset, reached by ``trst_n`` or by five
``tck`` cycles with ``tms`` high, selects IDCODE. The instructions are listed
below (Chengdu-WFS renderer interface, section 6).

==========  ===========  ======================  ===============
Code        Instruction  Data register           Bits
==========  ===========  ======================  ===============
0001        IDCODE       Device identification   32
1000        MBIST        MBIST control/status    36
1111        BYPASS       Bypass                  1, captures 0
All others  BYPASS       Bypass                  1, captures 0
==========  ===========  ======================  ===============

The IDCODE register captures 32'h1574_6001. Data registers shift from ``tdi``
toward ``tdo``, bit 0 first, and ``tdo`` is low outside Shift-IR and Shift-DR.
``trst_n`` takes ``tdo`` low at once.

9.3 Memory BIST
---------------

The MBIST controller runs March C- on all 33 macros in parallel at ``clk``
speed. A run is started and read through the TAP with the MBIST instruction,
whose register holds the fields below.

=========  ====================================================================
Bits       Capture
=========  ====================================================================
[35]       Busy, a run in progress or a start not yet taken
[34:2]     Fail map, bit 2 + m for macro m, zero unless done
[1]        Fail, any macro failed, zero unless done
[0]        Done, the last run has finished
=========  ====================================================================

Update-DR with bit 0 set starts a run. The start crosses to ``clk`` at the
next rising edge of ``tck`` after the one that leaves Update-DR, so ``tck``
must give that edge (one cycle in Run-Test/Idle) before it stops. From that
Update-DR to the fourth rising edge of ``tck`` after the one that leaves it,
the register reads busy and not done, even if the run has ended or ``rst_n``
has abandoned it meanwhile; give four cycles in Run-Test/Idle before stopping
``tck`` if the first capture after is to show the run's state. Busy falls one
``clk`` cycle after done rises, so one capture can show both; done then holds
the whole result. A run takes about 2,600 ``clk`` cycles and overwrites every
macro, tables included. From its start until the next
``rst_n`` the function is held, with ``obj_ready`` and ``drv_valid`` low, so
the host must reload both tables after the reset. In R9 MBIST through the TAP
passed on the final netlists with good memories and failed with an injected
fault.

10 Reset
========

10.1 Reset of ``clk``
---------------------

``rst_n`` is asserted asynchronously and released through a two-flop
synchroniser on ``clk``. ``clk`` must run while ``rst_n`` is asserted, because
the reset behind the synchroniser is synchronous. ``obj_ready`` and
``drv_valid`` are forced low from the assertion of ``rst_n``. The reset
reaches every ``clk`` register of both levels within four ``clk`` edges after
``rst_n`` falls. The TAP is not affected, and an MBIST run in progress is
abandoned. The reset clears MBIST done and busy and leaves the fail flag and
map, which the register shows only with done. Releases 1.1 to 1.4 can read
done and fail with part or none of the map in a capture while ``rst_n`` acts.

After the release the block clears the object state and all 16 delay-line
macros, one address of every macro a cycle for 256 cycles. ``obj_ready``
first rises after the 260th rising edge of ``clk`` that follows the release,
or after the 258th with ``test_mode`` high. The driver and coefficient tables
are not cleared, and the host loads them.

10.2 Reset of ``tck``
---------------------

``trst_n`` resets the TAP alone, asynchronously, to Test-Logic-Reset with
IDCODE in the instruction register. ``tms`` must be held high across its
release. The ``clk`` domain is not affected, and an MBIST run in progress
continues. ``trst_n`` must be asserted at power-up, because the TAP has no
power-on reset and a start request that wakes set would start an MBIST run.

10.3 Minimum lengths
--------------------

The minimum length of each reset is listed below (Chengdu-WFS renderer
specification, section 11.3).

==========  ==================  ===============================================
Reset       Minimum length      Reason
==========  ==================  ===============================================
``rst_n``   16 ``clk`` cycles   Four edges to reach every register and settle
                                the crossing synchronisers, with a margin of
                                four times.
``trst_n``  One ``tck`` period  The TAP's registers reset asynchronously.
==========  ==================  ===============================================

11 SRAM views
=============

The kit's SRAM macros have typical Liberty views only, and the same view
serves every corner. The macros are listed below with the power that the IR
analysis assigns each at full activity.

====================  ======================  =====  ============  ========
Role                  Cell                    Count  Level         mW each
====================  ======================  =====  ============  ========
Delay line            ``fakeram7_256x256``       16  ``wfs_top``      4.0
Object state          ``fakeram7_64x256``         1  ``wfs_top``      1.5
Driver table          ``fakeram_256x64``          4  ``wfs_part``     1.5
Coefficient table     ``fakeram_256x64``          4  ``wfs_part``     1.5
Accumulators          ``fakeregfile_128x64``      8  ``wfs_part``     2.0
====================  ======================  =====  ============  ========

The following rest on those views.

- Timing derates the macros' cell delays by 10% early and late, twice the
  cells' derate. The slow and fast hand-off views hold the macro arcs of the
  typical view under that derate.
- Power and the IR drop are estimates. Sign-off marks every path and power
  figure that touches the delay and state macros as an estimate.
- Placement figures in the run records are estimates.

The kit has no usable simulation model for ``fakeram7_64x256`` and a wrong one
for the register file. The project writes its own behavioural models, which
the hand-off does not include.

12 Open items
=============

Release 1.1 is declared on commit c482e9c (R12), and nothing stands in
``signoff/pending``. Release 1.0 (commit 028efe0, R11) stays the reference
for its figures. The items below are open.

==================================  ======================================================================
Item                                State
==================================  ======================================================================
Clock buffers at the IR hot spots   The memory clock buffers stand beside the memories' clock pins. A
                                    trial that moved them one strap pitch inside the core's edges left
                                    the partition's worst drop where it was (R10).
Top's setup margin                  +14.2 ps in sign-off and +5.8 ps flat, against +49.2 and +31.2 ps
                                    in R11. A 30 ps margin in the repairs on global routes gave more,
                                    but 422 gcell edges over capacity (R12).
Partition's thresholds              Not recovered. A recovery slowed its ports and moved the top's
                                    placement into 415 gcell edges over capacity (R12).
Surviving mutants                   Three in the partition and four at the top (R9).
==================================  ======================================================================
