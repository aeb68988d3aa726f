.. ============================================================================
.. interface.rst : Chengdu-WFS ports, packets and registers
.. ============================================================================

==============================
Chengdu-WFS renderer interface
==============================

1 Top-level ports
=================

``wfs_top`` has the ports below. A stream transfer takes place at a rising
edge of ``clk`` at which both valid and ready are high.

===============  =====  =====  ===========  ==================================================
Port             Dir    Width  Clock        Description
===============  =====  =====  ===========  ==================================================
``clk``          in     1                   Clock, 1.0625 GHz (100 MHz in shift)
``rst_n``        in     1      async        Reset of the ``clk`` domain, active low, asserted
                                            asynchronously, at least 16 ``clk`` cycles
``obj_valid``    in     1      ``clk``      Object stream valid
``obj_ready``    out    1      ``clk``      Object stream ready (section 7.1)
``obj_data``     in     256    ``clk``      Object stream packet (section 3)
``drv_valid``    out    1      ``clk``      Driver stream valid
``drv_ready``    in     1      ``clk``      Driver stream ready
``drv_data``     out    256    ``clk``      Driver beat (section 4)
``tck``          in     1                   Test clock, 25 MHz, asynchronous to ``clk``
``tms``          in     1      ``tck`` r    TAP mode select
``tdi``          in     1      ``tck`` r    TAP data in
``tdo``          out    1      ``tck`` f    TAP data out, low outside Shift-IR and Shift-DR
``trst_n``       in     1      async        TAP reset, active low, at least one ``tck``
                                            period, asserted at power-up
``scan_en``      in     1      ``clk``      Scan shift enable and clock-gate test enable
``test_mode``    in     1      static       Bypasses the reset synchroniser
``scan_in``      in     20     ``clk``      Scan chain inputs
``scan_out``     out    20     ``clk``      Scan chain outputs
===============  =====  =====  ===========  ==================================================

In the clock column, r and f mark the rising and the falling edge. ``tdo`` has
no tri-state at this level, and the chip's pad adds it. Scan chains
4p to 4p + 3 run through partition ``u_part<p>``, and chains 16 to 19 through
the top.

2 Partition ports
=================

``wfs_part`` has the ports below. Every port except the clock is timed against
``clk``.

=====================  =====  ======  ===========================================================
Port                   Dir    Width   Description
=====================  =====  ======  ===========================================================
``clk``                in     1       Clock
``rst_n``              in     1       Synchronous reset from the top's reset pipeline, active low
``frm_start``          in     1       One-cycle pulse in cycle 0 of every frame
``frm_bank``           in     1       Accumulation bank of the frame, sampled with
                                      ``frm_start``, alternating every frame from 0
``src_valid``          in     1       One-cycle pulse, object parameters of the next slot
``src_obj``            in     5       Object
``src_pos_x``          in     19      Object x, p >>> 8, 1/16 sample
``src_pos_y``          in     19      Object y, p >>> 8, 1/16 sample
``src_pos_z``          in     19      Object z, p >>> 8, 1/16 sample
``src_gain``           in     16      Effective gain geff, Q1.15
``src_bulk``           in     16      Bulk delay, samples
``cfg_valid``          in     1       Table write
``cfg_table``          in     1       0 driver table, 1 coefficient table
``cfg_addr``           in     8       Table address
``cfg_data``           in     64      Table word
``win_req_valid``      out    1       Window request
``win_req_obj``        out    5       Object
``win_req_delay``      out    10      Integer delay D
``win_req_frac``       out    8       Fraction phi
``win_rsp_valid``      in     1       Window response, exactly 7 cycles after the request
``win_rsp_frac``       in     8       Fraction of the request, returned
``win_rsp_data``       in     24 x    Window, sample k at [24k+23:24k]
                              TAPS
``drn_en``             in     1       Drain read
``drn_addr``           in     7       Drain word w, drivers 2w and 2w + 1
``drn_data``           out    48      {sat24(acc[2w+1]), sat24(acc[2w])}, two cycles after
                                      ``drn_en``
``drn_clamped``        out    14      Clamped pairs of the last completed frame
``bist_active``        in     1       Holds the function and selects the BIST path
``bist_start``         in     1       One-cycle pulse, starts March C- on the four macros
``bist_done``          out    1       Level, high when the run has finished
``bist_fail``          out    4       Fail per macro: [0] driver table, [1] coefficient table,
                                      [2] accumulator bank 0, [3] accumulator bank 1
``scan_en``            in     1       Scan shift enable
``test_mode``          in     1       Test mode
``scan_in``            in     4       Scan chain inputs
``scan_out``           out    4       Scan chain outputs
=====================  =====  ======  ===========================================================

2.1 Object parameters
---------------------

The partition holds the ``src_`` values of a ``src_valid`` pulse and uses them
from the next slot start, which is a cycle with n mod 256 = 0 and n < 8,192,
with n = 0 marked by ``frm_start``. The pulse must come at least 4 cycles
before that slot start. The top reads the object state for one partition at a
time. It sends partition p the parameters of slot s + 1 near cycle
256s + 64 + 32p, and those of slot 0 in the update window of the frame before,
or in the 16 cycles of a start.

2.2 Table writes
----------------

A ``cfg_valid`` cycle writes ``cfg_data`` into the table that ``cfg_table``
selects, at ``cfg_addr``, at once. The top sends table writes only in the
update window, after the partition's last table read of the frame, or while
the renderer is stopped.

2.3 Window request and response
-------------------------------

A request leaves a partition output register with ``win_req_valid`` high at
edge 0, and the partition's input register captures the response at edge 7,
with no handshake. The top reads the window at newest position
Q = (F - D) mod 1024, from its own frame number F, and sample k of
``win_rsp_data`` is the object's sample at position Q - k. ``win_rsp_frac``
returns the request's fraction.

2.4 Drain and clamped count
---------------------------

``drn_en`` with ``drn_addr`` = w reads word w of the bank that is not being
accumulated, and ``drn_data`` carries the two saturated sums two cycles later.
``drn_clamped`` is updated once a frame, at cycle 8,448, with the count of the
frame just completed, at most 8,192.

2.5 Memory BIST
---------------

While ``bist_active`` is high the partition's function is held and its macros
are connected to the BIST engine. A ``bist_start`` pulse runs March C- on the
four macros in parallel. ``bist_done`` rises when the run ends, and
``bist_fail`` holds a bit for each macro from then on. A new ``bist_start``
clears both.

3 Object stream packets
=======================

3.1 Packet types
----------------

The packet type is ``obj_data[255:252]``. Reserved bits are ignored.

=======  =========================  =========================================
Type     Packet                     Section
=======  =========================  =========================================
0        Audio beat                 3.2
1        Object state update        3.3
2        Driver table write         3.4
3        Coefficient table write    3.5
4        Control                    3.6
5 to 15  Decode error               Counted (section 5.5) and ignored
=======  =========================  =========================================

3.2 Audio beat
--------------

An audio beat carries eight consecutive 24-bit two's complement samples of one
object. Sample k (k = 0 to 7) is for position (P + k) mod 1024.

=============  ==========================================================
Bits           Field
=============  ==========================================================
[255:252]      Type, 0
[244:240]      Object, 0 to 31
[233:224]      First sample position P
[24k+23:24k]   Sample k, for k = 0 to 7 (bits [191:0])
=============  ==========================================================

3.3 Object state update
-----------------------

A state update carries the whole state of one object. Position and velocity
are in units of sound travel (Chengdu-WFS specification, section 5.1).

=============  ==============================================================
Bits           Field
=============  ==============================================================
[255:252]      Type, 1
[244:240]      Object, 0 to 31
[175:160]      Bulk delay, unsigned, whole samples
[159:144]      Gain, unsigned Q1.15
[143:128]      Velocity z, signed, 2^-12 sample per frame
[127:112]      Velocity y, signed, 2^-12 sample per frame
[111:96]       Velocity x, signed, 2^-12 sample per frame
[90:64]        Position z, signed Q15.12, 2^-12 sample
[58:32]        Position y, signed Q15.12, 2^-12 sample
[26:0]         Position x, signed Q15.12, 2^-12 sample
=============  ==============================================================

3.4 Driver table write
----------------------

A driver table write sets one driver's entry in one partition. Driver d of
partition p is output driver 256p + d.

=============  ==============================================================
Bits           Field
=============  ==============================================================
[255:252]      Type, 2
[241:240]      Partition p
[239:232]      Driver d, 0 to 255
[63:48]        Taper, unsigned Q1.15
[47:32]        Driver z, signed, 1/16 sample
[31:16]        Driver y, signed, 1/16 sample
[15:0]         Driver x, signed, 1/16 sample
=============  ==============================================================

3.5 Coefficient table write
---------------------------

A coefficient table write sets the taps of one fraction, in one partition or,
with the broadcast bit, in all four.

=============  ==============================================================
Bits           Field
=============  ==============================================================
[255:252]      Type, 3
[243]          Broadcast to all four partitions
[241:240]      Partition p, when not broadcast
[239:232]      Fraction phi, 0 to 255
[16k+15:16k]   Coefficient c_k, signed Q2.14, for k = 0 to 3 (bits [63:0])
=============  ==============================================================

Taps k >= ``TAPS`` are unused.

3.6 Control
-----------

A control packet starts, stops or aligns the timebase (Chengdu-WFS
specification, section 2.3).

=============  ==============================================================
Bits           Field
=============  ==============================================================
[255:252]      Type, 4
[248]          Run
[244:240]      Phase K, 0 to 23 (a larger value is a decode error)
[233:224]      Frame number N
=============  ==============================================================

4 Driver stream
===============

4.1 Driver beat
---------------

The sums of frame F leave during frame F + 1 as 128 beats. Beat i (0 to 127)
holds drivers 8i to 8i + 7, driver 8i + k in bits [24k+23:24k] as a 24-bit
two's complement sample, and a header in bits [255:192].

=============  ==============================================================
Bits           Field
=============  ==============================================================
[255]          First beat of the frame (beat 0)
[254:248]      Beat index i
[247:238]      Frame number F of the rendered frame
[237:222]      Clamped pairs of frame F over all partitions, saturating at
               65,535
[221:214]      Dropped output frames since reset, saturating at 255
               (releases 1.1 to 1.3 wrap at 256)
[213:206]      Late samples of the beats accepted in frame F, saturating at
               255
[205:198]      Decode errors in frame F, saturating at 255
[197]          Zero
[196:192]      Phase k of frame F, 0 to 23 (release 1.1 sends zero here)
[24k+23:24k]   Driver 8i + k, for k = 0 to 7 (bits [191:0])
=============  ==============================================================

Walls that are chained on one venue clock must run at the same phase of the
frame pattern (Chengdu-WFS specification, section 2.1), and the phase field
lets the amplifier links check this. Every beat of the bank of frame F carries
the phase at which the timebase ran frame F (section 5.1). The outcome in each
case is given below.

==========================  ======================================================
Case                        Phase field
==========================  ======================================================
Running                     Advances by one a frame and wraps from 23 to 0, on
                            frames of both lengths.
Start                       The first bank sent in the run, that of its first
                            frame, carries K from the control packet.
Alignment                   The bank of the last frame before it carries that
                            frame's phase, and the bank of the first frame after
                            it carries K.
Beat held at frame starts   The held beat keeps its whole header. The next bank
                            sent carries the phase of its own frame, and its
                            dropped-frame count follows section 4.2.
Stop, then a start          The bank of the stopped frame is never sent. A bank
                            still unfinished at the first frame start of the new
                            run is dropped there, a beat on offer keeps its
                            header, and the first bank of the new run carries the
                            new K.
Reset of ``clk``            A beat on offer is withdrawn as ``rst_n`` is asserted,
                            and the phase is cleared to 0. No beat is offered
                            after the release, including its first cycle, until
                            the second frame of the next run, whose first bank
                            carries that run's K.
==========================  ======================================================

4.2 Frames, back-pressure and dropped frames
--------------------------------------------

The first frame after a start sends nothing, and its sums leave in the second
frame. While ``drv_valid`` is high and ``drv_ready`` low, ``drv_valid`` never
falls and ``drv_data`` never changes.

With ``drv_ready`` high a bank is sent whole by cycle 900 of the frame, long
before the next frame starts. If a beat is offered and not yet taken at a
frame start, it stays on offer unchanged until ``drv_ready`` takes it. The
merge decides in cycle 0 of the frame: the beat on offer then is held, and no
later beat of its bank is offered. The rest of its bank is dropped, the
dropped-frame count increments, and the newest bank starts with beat 0, marked
as the first beat. Each frame whose bank is not sent whole increments the
count once, also when ``drv_ready`` stays low over several frame starts. A
bank whose last beat is the one held is sent whole. The bank of a stopped
frame is not counted. The header of each beat carries the count as it stands
when the beat is formed, so the held beat keeps its old value.

The count saturates at 255: a frame start that drops a bank increments it
unless it is 255, and only a reset of ``clk`` clears it. The amplifier links
read the count as an alarm count, and a count that wrapped would make 256
dropped frames read as none. Releases 1.1 to 1.3 wrap at 256.

After a stop the merge finishes the last bank. A bank still unfinished when a
new run starts is treated at the first frame start of the run as at any frame
start.

5 Programmer-visible state
==========================

Nothing is read back on the object stream. The state below shows in the
output and in the header counts.

5.1 Run state
-------------

The timebase holds the registers below.

==================  ======  =============  =====================================
Register            Bits    After reset    Changed by
==================  ======  =============  =====================================
Run state           1       Stopped        Control packet
Frame number F      10      1,023          Control packet (N), then +1 a frame
Phase k             5       0              Control packet (K), then +1 mod 24
==================  ======  =============  =====================================

While the renderer is stopped, F is the number of the last frame that ran, or
1,023 after reset, and audio beats are judged against it (section 7.10).

5.2 Driver table
----------------

Each partition holds 256 driver entries of 64 bits, written by type 2 packets
in the layout of section 3.4 bits [63:0]. Entry d of partition p is output
driver 256p + d. Reset does not clear the table.

5.3 Coefficient table
---------------------

Each partition holds 256 coefficient words, one per fraction phi, written by
type 3 packets in the layout of section 3.5 bits [63:0]. Reset does not clear
the table, so the host loads both tables after power-up and after every MBIST
run.

5.4 Object state
----------------

Each of the 32 objects holds the state below. Reset and the initialisation
after it clear every field and flag, so every object starts muted.

====================  =========  ==================================================
Field                 Bits       Meaning
====================  =========  ==================================================
Position p            3 x 27     Current position, Q15.12
Target t              3 x 27     Position that p approaches
Velocity v            3 x 16     Added to t every frame
Gain                  16         Q1.15
Bulk delay            16         Whole samples
Hold                  10         Frames left muted after a bulk delay change
Pending position      3 x 27     From the last update
Pending velocity      3 x 16     From the last update
Pending gain          16         From the last update
Pending bulk delay    16         From the last update
pend                  1          Pending position, velocity and gain to promote
pend_bulk             1          Pending bulk delay to apply
====================  =========  ==================================================

The Chengdu-WFS specification, section 6, gives how the fields change each
frame.

5.5 Status counts
-----------------

The header of every beat of a frame carries the counts below (section 4.1).

=======================  ======  ==================================================
Count                    Bits    Counts
=======================  ======  ==================================================
Clamped pairs            16      Pairs of frame F with the delay out of range and a
                                 nonzero effective gain (at most 32,768)
Dropped output frames    8       Frames not sent whole since reset, saturating
                                 at 255 (section 4.2)
Late samples             8       Samples of beats accepted in frame F that were not
                                 written (section 7.10), saturating
Decode errors            8       Packets of types 5 to 15 and control packets with
                                 K > 23 accepted in frame F, saturating
=======================  ======  ==================================================

Late samples and decode errors accepted while the renderer is stopped belong
to no frame, and no header reports them.

6 Test access port
==================

6.1 Instructions
----------------

The TAP follows the IEEE 1149.1 state machine. Its instruction register has 4
bits and captures 0001. Test-Logic-Reset, reached by ``trst_n`` or by five
``tck`` cycles with ``tms`` high, selects IDCODE. The instructions are listed
below.

==========  ===========  ======================  ===============
Code        Instruction  Data register           Bits
==========  ===========  ======================  ===============
0001        IDCODE       Device identification   32
1000        MBIST        MBIST control/status    36
1111        BYPASS       Bypass                  1, captures 0
All others  BYPASS       Bypass                  1, captures 0
==========  ===========  ======================  ===============

Data registers shift from ``tdi`` toward ``tdo``, bit 0 first. ``tdo``
changes on the falling edge of ``tck`` and is low outside Shift-IR and
Shift-DR. ``trst_n`` takes ``tdo`` low at once.

6.2 IDCODE
----------

The IDCODE register captures 32'h1574_6001, in the fields below.

=========  ==========  =============================
Bits       Value       Field
=========  ==========  =============================
[31:28]    4'h1        Version
[27:12]    16'h5746    Part number
[11:1]     11'h000     Manufacturer
[0]        1           Fixed
=========  ==========  =============================

6.3 MBIST register
------------------

The MBIST register starts a memory test and reads its result. It captures the
fields below.

=========  ====================================================================
Bits       Capture
=========  ====================================================================
[35]       Busy, a run in progress or a start not yet taken by the controller
[34:2]     Fail map, bit 2 + m for macro m (table below), zero unless done
[1]        Fail, any macro failed, zero unless done
[0]        Done, the last run has finished
=========  ====================================================================

Update-DR with bit 0 set starts a run, unless one is in progress. The start
crosses to ``clk`` at the next rising edge of ``tck`` after the one that leaves
Update-DR, so ``tck`` must give that edge (one cycle in Run-Test/Idle) before
it stops. The other bits are ignored on update. From that Update-DR to the
fourth rising edge of ``tck`` after the one that leaves it, the register reads
busy and not done, even if the run has ended or ``rst_n`` has abandoned it
meanwhile, so a capture never shows the result of the run before; give four
cycles in Run-Test/Idle before stopping ``tck`` if the first capture after is
to show the run's state. A run takes about 2,600
``clk`` cycles, and starting one clears the previous result. Busy falls one
``clk`` cycle after done rises, so one capture can show both; done then holds
the whole result. A reset of ``clk`` clears done and busy and leaves fail and
the map, which the register shows only with done, so a capture while ``rst_n``
acts reads either the whole result or zero. Releases 1.1 to 1.4 can read done
and fail with part or none of the map in a capture while ``rst_n`` acts.

The fail map counts the macros as below, with the instance text that the
simulation models' fault plusargs match (Chengdu-WFS specification, section
12.2).

=========  ==========  ======================================  ==========================================
Macro m    Bits        Macro                                   Instance
=========  ==========  ======================================  ==========================================
0 to 15    [17:2]      Delay line, macro 2 x group + parity    ``u_field.g_group[g].u_group.u_ram_even``,
                                                               or ``u_ram_odd`` for parity 1
16         [18]        Object state                            ``u_obj_state.u_ram``
17 + 4p    [19 + 4p]   Partition p driver table                ``u_part<p>.u_driver_table``
18 + 4p    [20 + 4p]   Partition p coefficient table           ``u_part<p>.u_coef_table``
19 + 4p    [21 + 4p]   Partition p accumulator bank 0          ``u_part<p>.accumulator[0].u_bank``
20 + 4p    [22 + 4p]   Partition p accumulator bank 1          ``u_part<p>.accumulator[1].u_bank``
=========  ==========  ======================================  ==========================================

7 Ordering and collisions
=========================

This section gives the outcome wherever two requests can meet on one address
or resource, or says that their order is free.

7.1 Object stream acceptance
----------------------------

``obj_ready`` is high unless one of the conditions below holds. A packet of
any type waits while it is low.

- ``rst_n`` is asserted, or the initialisation after it is running.
- An MBIST run has started, until the next ``rst_n``.
- A start packet has been accepted, from the next cycle until the first frame
  starts, 16 cycles after the acceptance.
- The renderer runs and the cycle is in the update window (cycles 8,192 to
  8,383) or in the end window (the last 64 cycles of the frame).
- The audio write buffer holds 8 beats, or the table-write queue 8 entries.
- Two state updates are waiting for the object state macro while a read of
  the slot parameters is due. ``obj_ready`` is then low for one cycle.

7.2 Object state updates
------------------------

An update accepted at cycle n of frame f is written to the object's pending
state. It takes effect in frame f + 1 if n < 8,192, and in frame f + 2 if
n >= 8,384. A later update of the same object before the promotion replaces
the earlier one, so the last one wins. A pending bulk delay waits while the
object is audible, and a newer update replaces it (Chengdu-WFS specification,
section 6.3). While the renderer is stopped an update writes the current state
at once and clears the pending flags. Updates of different objects are
independent.

7.3 Table writes against frames
-------------------------------

Table writes pass through an 8-entry queue in order, which the top drains into
the partitions one a cycle from cycle 8,319 of the update window, after the
frame's last table reads. A write accepted at n < 8,192 of frame f is used
from frame f + 1, and one accepted at n >= 8,384 from frame f + 2. No frame
sees a table half written. Two writes to one entry take effect in the order of
acceptance, so the last one wins, and this holds between a broadcast and a
single-partition coefficient write too. While the renderer is stopped each
write is applied at once, one a cycle, and writes still queued when it stops
are applied then. Writes still queued at the third ``clk`` edge after
``rst_n`` falls are lost (with ``test_mode`` low), since the reset clears the
queue at that edge (Chengdu-WFS specification, section 11.3). A write drained
in cycle n leaves the queue at the edge that ends cycle n. While the renderer
is stopped and no write that the stop left is still queued, no accepted write
is lost: the last write accepted before ``rst_n`` falls reaches its table at
the fourth ``clk`` edge after the fall, the edge at which the reset clears the
partitions (with ``test_mode`` low).

7.4 A beat and its object's update
----------------------------------

An audio beat goes to the delay line and a state update to the object's
pending state, so they meet on no resource, and their order within a frame is
free. A beat with P = f + 1 and an update both accepted in frame f before
cycle 8,192 meet in frame f + 1, whose pairs play position f + 1 with the new
state.

7.5 A beat at the end of a frame
--------------------------------

A beat offered while ``obj_ready`` is low in the end window of frame f is
accepted in frame f + 1 at the earliest, and judged by the rule of section 7.10
against f + 1. Its sample for position f + 1 is then late. The host must have
a beat for position f + 1 accepted before cycle L - 64 of frame f.

7.6 Control packets
-------------------

While the renderer runs, the last control packet accepted in a frame decides
at the end of that frame whether the next frame starts, and with which number
and phase. A stop and a later start in one frame therefore act as an
alignment. A start while stopped acts at once, and no packet is accepted
during its 16 cycles.

7.7 Back-pressure at a frame start
----------------------------------

A beat held on the driver stream at a frame start is sent unchanged before
anything else, and the rest of its bank is dropped (section 4.2).

7.8 MBIST against the function
------------------------------

A run starts as soon as the start crosses to ``clk`` (section 6.3), whatever
the function is doing. ``obj_ready`` and
``drv_valid`` fall, the timebase stops, and the function stays held after the
run until the next ``rst_n``. A driver beat on offer is withdrawn without
being taken, which a receiver must accept in a memory test. The run overwrites
every macro. After ``rst_n`` the initialisation clears the object state and
the delay lines, and the host must reload both tables.

7.9 TAP against the ``clk`` reset
---------------------------------

``rst_n`` does not touch the TAP, and ``trst_n`` does not touch the ``clk``
domain. The cases below follow.

=====================================  ========================================
Case                                   Outcome
=====================================  ========================================
``rst_n`` during a run                 The run is abandoned, and the register
                                       then captures busy, done and fail as
                                       zero, but not before the fourth rising
                                       edge of ``tck`` after the one that
                                       leaves the start's Update-DR (section
                                       6.3).
``rst_n`` after a run                  A capture reads the whole result until
                                       the cleared done reaches ``tck``, two
                                       ``tck`` edges at most, and zero after
                                       it, never part of the result.
Start while ``rst_n`` is asserted      The controller follows the request
                                       through its reset without taking it,
                                       so no run starts, and the register
                                       reads neither busy nor done. A
                                       request that reaches the controller's
                                       synchroniser in the last two cycles
                                       of the reset may be taken after the
                                       release instead. A request that
                                       reaches the synchroniser in the first
                                       two cycles after the release may be
                                       lost in the same way.
``trst_n`` during a run                The run continues. Its result can be
                                       read after MBIST is selected again.
``trst_n`` while a start is pending    The start is withdrawn, unless the
                                       controller has already taken it, in
                                       which case the run continues. Busy or
                                       done tells which.
Both resets together                   Both domains reset, and no run starts.
=====================================  ========================================

7.10 Late samples
-----------------

An audio beat accepted in frame f writes its sample for position q if and
only if

::

    1 <= (q - f) mod 1024 <= 8

Every other sample of the beat is dropped and counted as late in the header of
frame f. The written samples are visible to every window read of frame f + 1
and later, which the ``obj_ready`` windows guarantee. Each sample is judged on
its own, so a beat that starts at P = f + 5 writes its first four samples and
drops the last four. A later beat that writes the same position of the same
object replaces the earlier sample.
