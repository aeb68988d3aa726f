.. ============================================================================
.. spec.rst : Chengdu-WFS renderer specification
.. ============================================================================

==================================
Chengdu-WFS renderer specification
==================================

This specification describes release 1.1 of the block, commit c482e9c, with
the phase ECO of release 1.2 (section 15.2), the spare cells of release 1.3
(section 16), the metal-only fix of release 1.4 (section 15.3) and the MBIST
result and ``scan_en`` timing of release 1.5 (section 15.4).

1 Design
========

The Chengdu-WFS renderer drives one wall of 1,024 loudspeaker drivers by wave
field synthesis. It mixes 32 moving sound objects into the 1,024 driver
channels at 96 kHz and 24 bits. It is built in ASAP7 and runs at 1.0625 GHz
(941.18 ps). Object audio and configuration arrive as 256-bit packets on a
valid/ready stream at the west edge, and driver samples leave as 256-bit beats
on a valid/ready stream at the east edge.

A frame is one output sample period. In every frame each of the 32,768
object-driver pairs gets a delay and a gain from the driving function, reads a
short window of its object's delay line at that delay, interpolates the window
to the fraction of a sample, and adds the weighted result into its driver's
sum. Four identical partitions of 256 drivers share the pairs, and each
computes one pair a cycle. The top holds the object stream decoder, the object
state and motion, the delay lines with their memory field, the frame timebase,
the output merge, the TAP and the MBIST controller.

The names below are fixed, because the constraints and the sign-off limits use
them.

=====================  =========================================================
Item                   Name
=====================  =========================================================
Top level              ``wfs_top``
Partition              ``wfs_part``, hardened once and placed as ``u_part0``
                       (north-west), ``u_part1`` (south-west), ``u_part2``
                       (north-east) and ``u_part3`` (south-east)
Clocks                 ``clk`` (1.0625 GHz, 100 MHz in scan shift) and ``tck``
                       (25 MHz, asynchronous to ``clk``)
Modes                  ``func``, ``shift``, ``mbist``
Sizing parameter       ``TAPS``, the interpolator taps, 4 as built, 2 to 6
                       allowed
=====================  =========================================================

1.1 Units
---------

The top contains the units below.

=====================  =========================================================
Unit                   Function
=====================  =========================================================
Packet decoder         Splits the object stream into audio beats, object state
                       updates, table writes and control packets.
Delay-line writer      Buffers audio beats and merges each into the two
                       delay-line rows that it touches.
Object state           One 64x256 macro, current state in words 0 to 31 and
                       pending state in words 32 to 63.
Motion unit            Promotes pending state and steps every object toward its
                       target within the speed clamp, once a frame.
Frame timebase         Frame and slot counters, the 24-frame pattern, the run
                       state and the frame strobes to the partitions.
Memory field           16 delay-line macros with the rotation, bank select,
                       row-alignment and response crossbar logic.
Output merge           Drains the four partitions' finished sums into driver
                       beats with a status header.
TAP and MBIST          IEEE 1149.1 TAP on ``tck`` and an MBIST controller on
                       ``clk``.
=====================  =========================================================

Each partition contains the pair pipeline below, in data-flow order.

=====================  =========================================================
Unit                   Function
=====================  =========================================================
Driver table           256x64 macro with each driver's position and taper, read
                       once per pair.
Geometry pipe          Distance, integer delay and fraction, and the pair gain
                       from the driving function.
Window port            Sends each pair's window request to the memory field and
                       receives the window.
Interpolator           ``TAPS``-tap fractional-delay filter whose coefficients
                       come from a 256x64 table indexed by the fraction.
Accumulators           Two 128x64 1R1W macros, used in alternate frames.
Drain port             Reads the bank that is not being accumulated.
BIST engine            March C- on the partition's four macros.
=====================  =========================================================

1.2 Memories
------------

The design holds 33 SRAM macros, 17 in the top and 4 in each partition. Their
sizes come from the kit's LEF views, and the power is what the IR analysis
assigns each at full activity.

====================  ======================  =====  ==============  ===========  ========
Role                  Cell                    Count  Size (um)       Area (um²)   mW each
====================  ======================  =====  ==============  ===========  ========
Delay line            ``fakeram7_256x256``       16  33.25 x 84.0       2,793.0       4.0
Object state          ``fakeram7_64x256``         1  33.25 x 46.8       1,556.1       1.5
Driver table          ``fakeram_256x64``          4  16.72 x 42.0         702.2       1.5
Coefficient table     ``fakeram_256x64``          4  16.72 x 42.0         702.2       1.5
Accumulators          ``fakeregfile_128x64``      8  8.36 x 33.6          280.9       2.0
====================  ======================  =====  ==============  ===========  ========

The macros take 46,244.1 um² in the top and 1,966.3 um² in each partition, and
draw 93.5 mW together at full activity. Every macro sits behind a wrapper with
a multiplexer for its BIST port. The kit has no usable simulation model for
``fakeram7_64x256`` and a wrong one for the register file, so the project
writes its own behavioural models. The macros' Liberty views are typical only,
so every figure that rests on them is an estimate, and timing derates those
instances by 10%.

The coefficient word holds up to four 16-bit taps. ``TAPS`` of 5 or 6 would
need the kit's ``fakeram_256x128`` in place of the 256x64 coefficient table,
which is the one memory change that the sizing parameter can cause.

1.3 Streams
-----------

The object stream carries the packet types below, one 256-bit packet a
transfer. Their bit fields are given in the Chengdu-WFS interface, section 3.

=========================  ==================================================  ==================================
Packet                     Carries                                             Takes effect
=========================  ==================================================  ==================================
Audio beat                 Eight samples of one object and the position of     Read from the next frame on
                           the first
Object state update        Position, velocity, gain and bulk delay of one      Next frame, or the one after
                           object
Driver table write         Position and taper of one driver                    Next frame, or the one after
Coefficient table write    ``TAPS`` coefficients of one fraction, for one or   Next frame, or the one after
                           all partitions
Control                    Run, frame number and phase                         Next frame, or 16 cycles after
                                                                               a start
=========================  ==================================================  ==================================

The driver stream carries the sums of one frame as 128 beats of eight drivers,
each with a header of frame number, beat index and status counts (Chengdu-WFS
interface, section 4).

2 Frame timing
==============

2.1 Frame pattern
-----------------

At 1.0625 GHz a 96 kHz sample period is 11,067.708 cycles. A frame must be a
whole number of cycles, and 24 frames take exactly 265,625 cycles, which is
24 x 11,067 + 17. The timebase therefore repeats a pattern of 24 frames, 17 of
them one cycle longer than the others, and the output rate is exactly 96 kHz.
Frame phase k (0 to 23) has the length

::

    L(k)    = 11067 + long(k)
    long(k) = 1 if floor((k+1)*17/24) > floor(k*17/24), else 0

which spreads the long frames as evenly as the pattern allows. The phases fall
as in the table below.

========================  ===================================================
Frame length (cycles)     Phases k
========================  ===================================================
11,067                    0, 3, 6, 10, 13, 17, 20
11,068                    1, 2, 4, 5, 7, 8, 9, 11, 12, 14, 15, 16, 18, 19, 21,
                          22, 23
========================  ===================================================

The phase advances by one (mod 24) every frame. The frame number F has 10 bits
and wraps at 1,024, the length of the delay line.

2.2 Windows of a frame
----------------------

Cycle n of a frame counts from 0 to L - 1. The frame is divided into the
windows below. The update and end windows apply only while the renderer runs.

==================  ======================  ====================================
Window              Cycles n                Use
==================  ======================  ====================================
Pair window         0 to 8,191              One pair per partition per cycle.
Update window       8,192 to 8,383          Promotion, motion, table writes and
                                            the preload of slot 0. ``obj_ready``
                                            is low.
Idle                8,384 to L - 65         The object stream is accepted.
End window          L - 64 to L - 1         ``obj_ready`` is low, so that every
                                            accepted beat is written before the
                                            next frame reads.
==================  ======================  ====================================

The pair window takes 8,192 cycles, the throughput that the requirements set,
and leaves 2,875 cycles of a short frame and 2,876 of a long one. A partition
puts the window request of the pair started in cycle n on its port in cycle
n + 30, reads the pair's coefficients in cycle n + 35 and writes its sum in
cycle n + 42. The last pair of a frame is therefore complete in cycle 8,233,
before the table writes of the update window, and each partition latches its
clamped-pair count in cycle 8,448.

2.3 Running, stopping and alignment
-----------------------------------

After reset and initialisation the renderer is stopped. It runs no frames and
sends no output. A table write is applied at once, an object state update
writes the current state directly (position and target both set to the
position, velocity, gain and bulk delay as given, hold zero, pending flags
cleared), and an audio beat is judged against the frame number of the last
frame that ran, or 1,023 after reset.

A control packet (its fields are in the Chengdu-WFS interface, section 3.6)
changes the run state as listed below.

======================  ======================================================
Packet and state        Effect
======================  ======================================================
run = 1, stopped        Start. ``obj_ready`` is low from the cycle after the
                        packet is accepted until the first frame starts. Cycle
                        0 of the first frame comes exactly 16 cycles after the
                        acceptance cycle. The first frame has number N and phase
                        K from the packet.
run = 1, running        Alignment. The next frame gets number N and phase K.
run = 0, running        Stop. Frames stop at the end of the current frame, whose
                        sums are never sent.
run = 0, stopped        No effect.
======================  ======================================================

In the 16 cycles of a start the top completes the table writes and state
updates in flight and sends the parameters of slot 0 to the partitions. A
phase K above 23 makes the packet a decode error, and it is ignored.

3 Pair schedule
===============

3.1 Slots and rotation
----------------------

The pair window has 32 slots of 256 cycles. In cycle n < 8,192 the slot is
s = n >> 8 and the driver is d = n & 255. Partition p renders object

::

    o = (s + 8p) mod 32,   whose group is   o >> 2 = ((s >> 2) + 2p) mod 8

so each partition renders every object exactly once a frame, for all of its
256 drivers in turn. The groups read in each block of four slots (1,024 cycles)
are listed below.

==========  ============  ============  ============  ============
Slots       ``u_part0``   ``u_part1``   ``u_part2``   ``u_part3``
==========  ============  ============  ============  ============
0 to 3      0             2             4             6
4 to 7      1             3             5             7
8 to 11     2             4             6             0
12 to 15    3             5             7             1
16 to 19    4             6             0             2
20 to 23    5             7             1             3
24 to 27    6             0             2             4
28 to 31    7             1             3             5
==========  ============  ============  ============  ============

The groups of two partitions in one slot differ by 2(p - p') mod 8, which is 2,
4 or 6 and never 0, so no two partitions ever read the same group. The four
partitions run in lockstep from the frame strobes and never stall.

3.2 Accumulation
----------------

The two accumulator banks alternate every frame, and the first frame of a run
uses bank 0. Bank b is register-file instance b in every partition. Word w of
a bank holds driver 2w in bits [31:0] and driver 2w + 1 in bits [63:32]. Slot 0 writes a driver's sum, and later slots read it,
add and write it back, with the write mask on the driver's half of the word.

Drivers 2w and 2w + 1 are rendered in consecutive cycles and share a word. The
write mask keeps each pair's write to its own half, so the second read needs no
forwarding from the first write. A driver comes back 256 cycles later, long
after its own write. During frame F the output merge reads the other bank,
which holds the sums of frame F - 1. The bank follows the frame sequence rather
than the frame number, so an alignment packet never puts two successive frames
in one bank.

4 Delay line and memory field
=============================

4.1 Addressing
--------------

Each object has 1,024 sample positions, one per frame number. Position q
(10 bits) lies in row q >> 3 (0 to 127) at lane q & 7, and lane l holds bits
[24l + 23 : 24l] of the 256-bit word, with bits [255:192] zero. Object o and
row r map to a macro and an address as follows.

::

    macro   = 2 * (o >> 2) + (r & 1)        group * 2 + parity
    address = {o & 3, r >> 1}               8 bits

The 16 macros of 256 words hold 8 samples a word, which is 32 objects of
1,024 samples. At 96 kHz the line spans 10.7 ms, or 3.66 m of sound travel.
Consecutive rows always have opposite parity, so a window that crosses a row
boundary reads one word from each macro of its group.

4.2 Window round trip
---------------------

A partition requests its window as object, integer delay D and fraction. The
top takes the frame number F of the request and reads the newest position
Q = (F - D) mod 1024 and the ``TAPS`` - 1 positions before it. Their rows are
Q >> 3 and the row before it, which lie in the group's even and odd macros, and
both macros are read for every request. The request and the window take
exactly 7 cycles, edge by edge as listed below.

=====  ==================================================  =======================
Edge   Register                                            Place
=====  ==================================================  =======================
0      Request leaves the partition's output register      Partition boundary
1      Request and rotation register                       Field centre band
2      Macro address and enable, after the bank select     Macro pins
3      Row-aligned window, after the macro read            Group's channel
4      Response crossbar register                          Field edge at the
                                                           partition
5      First movable stage                                 Along the wires
6      Second movable stage                                Along the wires
7      Window and fraction captured by the partition       Partition boundary
=====  ==================================================  =======================

The interpolator and accumulator schedule of the partition is built on 7, and
no handshake runs on this path. The stages at edges 5 and 6 exist so that
layout can move them along the wires without a change to the partition. An
assertion in the RTL checks that every window arrives exactly 7 cycles after
its request, and another that no two requests address one group in one cycle.

4.3 Field bandwidth and writer
------------------------------

In each pair cycle the four partitions read one even and one odd macro of four
different groups, so eight macros are read and the other eight are free. Group
g is read in the blocks of four slots whose index s >> 2 has the parity of g,
which is 4,096 cycles. It is free for the other 4,096 cycles of
the pair window and for the whole rest of the frame, at least 6,971 cycles a
frame. The macro reads run 32 cycles behind the frame's cycle count, 30 for
the partition's pipeline to its request and 2 to the macro pins, and the
writer follows the same shifted schedule.

A beat of eight samples starting at position P covers positions P to P + 7,
which lie in row r0 = P >> 3 and, unless P is a multiple of 8, in row
(r0 + 1) mod 128. The delay macro has no bit mask, so the writer reads both
rows in one free cycle of the group, merges the beat's samples by a per-sample
mask, and writes both rows back in a later free cycle. A beat thus costs 2
macro cycles of its group. The 32 objects together bring 4 beats a frame on
average, against at least 6,971 free cycles in each group, so the writer is
never a bottleneck. Window reads have priority, and the writer handles beats
in order, one at a time, a beat's write completing before the next beat's
read.

The writer buffers up to 8 beats. A beat takes three cycles (read, merge and
write) when its group is free, so a full buffer empties in 24 cycles. Every
group is free in the 64-cycle end window, and the first read of the next frame
comes 32 cycles after its start, so every beat accepted before the end window
is written in time.

4.4 Usable delay range
----------------------

A window in frame F reads positions F - D - k for k = 0 to ``TAPS`` - 1. A beat
accepted in frame F writes only positions F + 1 to F + 8 (Chengdu-WFS
interface, section 7.10). The delay line has 1,024 positions, so positions
F + 1 to F + 8 share their slots with F - 1,023 to F - 1,016, which the writer
may change at any point of frame F. A window must not read those slots, so the
oldest position read must satisfy F - D - (``TAPS`` - 1) >= F - 1,015, and

::

    0 <= D <= DMAX = 1016 - TAPS          (1,012 at TAPS = 4)

At ``TAPS`` = 4 the range is 10.54 ms, or 3.62 m of path difference across
the wall, beyond the bulk delay applied upstream. The lower bound keeps the
newest position at or before F, so a window never reads a position that frame
F is still writing. A pair outside the range is clamped and muted
(section 5.2) and counted.

5 Pair arithmetic
=================

5.1 Fixed-point formats
-----------------------

The unit of length is one sample of sound travel, c / fs = 343 / 96,000 m =
3.573 mm. The wall normal is +y, so a source behind the wall has a y below the
drivers' y. Every datapath quantity has the format below. Qm.n counts the sign
bit in m for signed values.

==========================  ======  ======  ============  ===================================
Quantity                    Symbol  Bits    Format        Unit and range
==========================  ======  ======  ============  ===================================
Object position, target     p, t    27 s    Q15.12        2^-12 sample, +-16,384 samples
                                                          (+-58.5 m)
Object velocity             v       16 s    Q4.12         2^-12 sample per frame
Object gain                 gain    16 u    Q1.15         0 to 2
Bulk delay                  bulk    16 u    integer       samples
Mute hold                   hold    10 u    integer       frames, 0 to 1,016
Object position to pairs    q       19 s    Q15.4         1/16 sample
Driver position             x y z   16 s    Q12.4         1/16 sample, +-2,048 samples
                                                          (+-7.32 m)
Driver taper                taper   16 u    Q1.15         0 to 2
Position difference         d       20 s    Q16.4         1/16 sample
Squared distance            s       40 u    Q32.8         1/256 sample²
Distance                    r8      24 u    Q16.8         1/256 sample
Delay less bulk             t       25 s    Q17.8         1/256 sample
Integer delay               D       10 u    integer       samples, 0 to DMAX
Fraction                    phi     8 u     Q0.8          1/256 sample
Driving function            f       16 u    Q1.15         0 to 2
Gain product                a       17 u    Q2.15         0 to 4
Pair gain                   G       16 u    Q1.15         0 to 2
Window sample               w_k     24 s    audio         full scale 2^23
Coefficient                 c_k     16 s    Q2.14         -2 to 2
Interpolated sample         y       24 s    audio
Weighted sample             z       25 s    audio
Driver sum                  acc     32 s    audio
Output sample                       24 s    audio
==========================  ======  ======  ============  ===================================

5.2 Delay and driving function
------------------------------

Every pair (object o, driver d) of frame F is computed bit-exactly as below.
The object values are those set in the update window of frame F - 1. ``>>>``
is an arithmetic shift, and ``isqrt`` the floor of the square root.

::

    q_i    = p_i >>> 8                         i = x, y, z
    geff   = (hold == 0) ? gain : 0
    d_i    = drv_i - q_i
    s      = dx*dx + dy*dy + dz*dz
    r8     = isqrt(s << 8)
    t      = r8 - (bulk << 8)
    D      = t >>> 8
    phi    = t & 255
    if D < 0:     clamped = 1, D = 0,    phi = 0
    if D > DMAX:  clamped = 1, D = DMAX, phi = 0
    f      = (dy <= 0) ? 0 : min(65535, floor((dy << 27) / s))
    a      = (geff * taper) >> 15
    G      = clamped ? 0 : min(65535, (a * f) >> 15)

The driving function of a planar array weights a source by max(0, cos theta) /
r, where theta is the angle between the wall normal and the line from the
source to the driver. With cos theta = dy / r this is dy / r². In the units
above dy / r² is 16 dy / s per sample, and scaling it to 1.0 at a reference
distance of 256 samples (0.915 m) in Q1.15 gives

::

    f = 256 * 16 * dy / s * 2^15 = (dy << 27) / s

A source on the axis reaches the limit of 65,535 (gain 2) at 128 samples from
the driver. Sources in front of the wall (dy <= 0) get no weight, and the
frequency pre-filter of the driving function is applied upstream.

The clamped-pair count of a frame is the number of its pairs with clamped = 1
and geff != 0.

5.3 Interpolation, gain and sums
--------------------------------

The window holds w_k, the object's sample at position (F - D - k) mod 1024,
for k = 0 to ``TAPS`` - 1. The coefficients c_k are lane k of coefficient
table word phi.

::

    y      = sat24((sum_k c_k * w_k) >>> 14)
    z      = (y * G) >>> 15
    acc    = sum of z over the 32 objects
    output = sat24(acc)

Here sat24 clamps to [-2^23, 2^23 - 1]. The magnitude of y is at most 2^23
and G is at most 65,535, so the product y * G stays below 2^39 in magnitude
and z below 2^24, which fits 25 bits. The sum of 32 such terms stays below
32 x 2^24 = 2^29 in magnitude, and a 32-bit accumulator cannot overflow
whatever the gains and signals. The output saturates, because 32 objects at
gain up to 2 can sum beyond full scale.

6 Object motion
===============

6.1 Update window
-----------------

Each object has a current state (position p, target t, velocity v, gain, bulk
delay and hold) and a pending copy (position, velocity, gain and bulk delay)
with two flags, pend and pend_bulk. Reset clears all of them. An update packet
writes the pending copy and sets both flags (the Chengdu-WFS interface,
section 7.2, gives when it takes effect). In the update window of every frame
the motion unit takes each object through the steps below, in this order.

1. old_geff = (hold == 0) ? gain : 0. If hold > 0, hold = hold - 1.
2. If pend, then t = p_pend, v = v_pend, gain = gain_pend and pend = 0.
   Otherwise t_i = sat27(t_i + v_i), with v sign-extended in the same unit.
3. If pend_bulk and bulk_pend == bulk, then pend_bulk = 0. Else if pend_bulk
   and old_geff == 0, then bulk = bulk_pend, hold = 1016 and pend_bulk = 0.
   Otherwise pend_bulk stays set, and the bulk delay is tried again next frame.
4. new_geff = (hold == 0) ? gain : 0.
5. If old_geff == 0 or new_geff == 0, then p = t. Otherwise
   p_i = p_i + clamp(t_i - p_i, -256, +256).

Here sat27 clamps to [-2^26, 2^26 - 1]. A received position is thus a target
that the object approaches within the speed clamp, and it takes effect at once
only while the object is muted.

6.2 Slew limit
--------------

A pair's delay may change by at most 1/8 sample per sample, the Doppler-safe
slew limit. Step 5 moves p by at most 256 units of 2^-12 sample, 1/16 sample,
per axis per frame. The pairs see q = p >>> 8, which then also moves by at most
one unit of 1/16 sample per axis, so the distance to any driver changes by at
most sqrt(3)/16 sample a frame. The distance is rounded down to 1/256 sample in
both frames, which adds at most 2/256, and

::

    |r(F) - r(F-1)| <= sqrt(3)/16 + 2/256 = 0.116 < 1/8

6.3 Bulk delay changes
----------------------

A change of bulk delay moves every pair of the object by the whole change in
one frame, which no slew limit allows. The motion unit therefore applies a new
bulk delay only in a frame that starts with the object muted (step 3), and then
holds the object muted for 1,016 frames. The hold covers the usable delay range
(D + ``TAPS`` <= 1,016), so the delay line has been refilled with audio
delivered under the new bulk delay before the object is heard again. An update
that mutes an audible object and changes its bulk delay mutes it at once, and
its bulk delay follows one frame later.

7 Output and latency
====================

7.1 Output frames
-----------------

The sums of frame F leave on the driver stream during frame F + 1 as 128
beats of eight drivers, with a header on every beat (Chengdu-WFS interface,
section 4). The merge needs 128 transfers a frame and offers a beat every 7
cycles, so with ``drv_ready`` high a bank is sent by cycle 900 of the frame.
The first frame after a start sends nothing, and its sums leave in the second
frame. If the receiver holds
``drv_ready`` low across a frame start, the rest of the old bank is dropped and
counted, as the interface specifies, because slot 0 of the new frame is about
to overwrite that bank in the partitions.

7.2 Latency
-----------

The audio latency from an object beat to its first sample at the drivers,
less the driving delay, is exactly two frames at any load. No step of the chain
below waits on traffic.

====================================  ==========================================
Step                                  When
====================================  ==========================================
Beat accepted with P = f + 1          Frame f, before the end window
Samples written to the delay line     Before the first window read of frame f + 1
Position f + 1 read at D = 0          Pairs of frame f + 1
Sums complete in the frame's bank     Before cycle 8,448 of frame f + 1
First sample leaves on the stream     Frame f + 2
====================================  ==========================================

8 Floorplan
===========

8.1 Partition size
------------------

The partition starts at 52% utilisation, counted as synthesized standard-cell
area plus macro area over core area. Its four macros take 1,966.3 um², so its
core area is

::

    A_core = (A_cells + 1966.3 um²) / 0.52

The cell area A_cells is taken from the first synthesis at ``TAPS`` = 4 and
recorded in the run records, with the partition's outline and the die that
follow from it.

The planned cell counts are those of the syntheses at ``TAPS`` = 4 (runs R1
and R6), listed below. The block's total is near the 119,000 of the
requirements, but the split between the levels differs from the first
planning estimates (about 26,000 in a partition and 15,000 in the top). The
top holds the block's storage outside the macros: about 6,900 registers, of
which the writer's 8-beat buffer alone holds 2,048 bits, the eight
row-alignment networks, the crossbar, the BIST engines of its 17 macros, and
the field groups kept apart so that their BIST data is not shared across the
field. The partition is smaller than planned because its geometry pipe takes
one digit of the square root and of the division a stage, with no wide
logic. No cell was added to reach a size and no function was cut.

=========  =======================  =====================  ================
Level      Cells at synthesis       First estimate         Sign-off bar
=========  =======================  =====================  ================
wfs_part   20,734 (x 4 = 82,936)    about 26,000           78,000
wfs_top    37,257                   about 15,000           45,000
Block      120,193                  about 119,000
=========  =======================  =====================  ================

The top's netlist holds 33,125 cells since its merge select is written by
field column and the field groups' BIST background is one bit (section 15.1,
run R12), so the block's total is 116,061. No cell of either level's
synthesized netlist drives a net that nothing reads.

8.2 Placement
-------------

The die is 2:1 with its long side east-west. The memory field fills the
centre, and the partitions sit at the four corners, each oriented so that its
window pins face the field. The plan is sketched below.

::

                                         north: clk, rst_n (over group 2)
      +-----------+------------------------------------------+-----------+
      | u_part0   |            state macro, motion unit      | u_part2   |
      | R0   win >| groups 0  1  2  3   (even | odd)         |< win   MY |
      |           |                                          |           |
    W +--south----+ rotation and crossbar band, MBIST, trunk +--south----+ E
    obj  decoder  |                                          |   merge   drv
      +--south----+                                          +--south----+
      |           | groups 4  5  6  7   (even | odd)         |           |
      | MX   win >|        TAP (south end of group 5)        |< win R180 |
      | u_part1   |                                          | u_part3   |
      +-----------+------------------------------------------+-----------+
                   south: tck tms tdi tdo trst_n, scan (under group 5)

Each group's even macro is mirrored to face its odd macro across a channel that
holds the group's row-alignment multiplexer and its edge-3 register.
Neighbouring groups stand back to back. The macro pins are on one long side.
The south row is also mirrored about x, so that its pins line up with those of
the north row. The rotation and crossbar band, 50 um high, runs east-west
between the two rows, where it reaches every group. The state macro tops the
field column above row N, with the motion unit and the writer beside it.

The decoder is placed west between ``u_part0`` and ``u_part1`` at the object
pins, and the output merge east between ``u_part2`` and ``u_part3`` at the
driver pins. Plain channels, which hold no logic, are at most 12 um wide, and
the channel between a partition and the field is 10 um. The alignment
channels and the middle band hold logic.

The writer's merge select (section 4.3) is built by field column. Each merge
register takes the read bit of one of the eight macros on its side, chosen by
the head beat's group. The two macros of a column, group g in row N and group
g + 4 in row S, are joined first, in the band at the mouth of their channel,
then the two columns of each half, and only the two halves' results reach the
register. One read wire a bit therefore crosses the field's middle, against
at least four for a select that ignores the columns. The RTL states this
order: ``wfs_column_select`` joins a column's two groups and
``wfs_merge_half`` the two columns of a half, and synthesis keeps both as
modules, because it would otherwise build the select without regard to place.

The field column fills the core's height, so no strip is left along the south
edge. The TAP and the ``tck`` tree are held to the south end of the alignment
channel of group 5, above the test pins, and the MBIST controller to the
field band. The die's centre lies on the delay macros of row N, so ``clk``
enters on the north edge above the alignment channel of group 2, runs down
that channel through two buffers, and drives the tree from a third buffer in
the middle of the field band. The tree below it is balanced for the partitions'
clock pins, which lie at different heights above and below the band.

8.3 Outline
-----------

The outline follows from the field column and the partition's area. The
field column holds row S, the field band, row N and the state macro, with
the state macro's margins. Each macro's origin is snapped to the rows and to
the M4 tracks of its pins, which costs about 3 um of column height. The
partitions and the band between them fill the same height, and the partition's
width follows from its core area at 52%.

==========================================================  ================
Quantity                                                    Value (um)
==========================================================  ================
Delay macro (33.25 x 84) rows S and N                       2 x 84
Field band between the rows, snapped                        51.0
State macro (33.25 x 46.8) with margins below and above     46.8 + 2.4 + 4.23
Row S above the core's south edge, snapped                  1.08
Core height (field column)                                  273.51
Band between the two partitions of a side                   29.16
Partition die (core 117.18 um high at 52%)                  85.914 x 121.500
Field row, four groups with 23.112 um alignment channels    358.92
Plain channel, partition to field (west, east)              10.04, 10.22
Core margin                                                 2.16 a side
Die                                                         555.66 x 277.83
==========================================================  ================

The die is 154,379 um², within the outline goal of at most 156,000 um², and
the partition's die is 10,439 um², within its goal of at most 10,700 um². The
2:1 die leaves about 12 um of width beyond two partitions, the field row with
20 um alignment channels and two plain channels of 10 um, and that width
widens the four alignment channels from 20 to 23.1 um, since they hold logic.
flow/floorplan.py derives every figure of this table from the macros' LEF
views and the first synthesis, and the project's target check measures the
layout itself.

8.4 Pins and layers
-------------------

The top's pins are on the edges below.

=====================================================  ============
Pins                                                   Edge
=====================================================  ============
``clk``, ``rst_n``                                     North, over group 2
``obj_valid``, ``obj_ready``, ``obj_data``             West
``drv_valid``, ``drv_ready``, ``drv_data``             East
``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``         South, under group 5
``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``  South, under group 5
=====================================================  ============

The partition's ``win_req_`` and ``win_rsp_`` pins are on its east edge and
all its other pins on its south edge. The partitions are oriented as listed
below, so the window pins always face the field and the other pins face the
band between the two partitions of a side, where the decoder and the merge
sit.

===========  ==========  ===========  ======================  ===================
Instance     Corner      Orientation  Window pins face        Other pins face
===========  ==========  ===========  ======================  ===================
``u_part0``  North-west  R0           East                    South
``u_part1``  South-west  MX           East                    North
``u_part2``  North-east  MY           West                    South
``u_part3``  South-east  R180         West                    North
===========  ==========  ===========  ======================  ===================

The partition routes on M1 to M6 and has its power pins on M6. The top routes
signals up to M7. M8 and M9 carry power alone.

9 Power grid and IR drop
========================

M8 and M9 are fed from VDD and VSS bumps that alternate at a 50 um pitch over
the whole block. The bump grid is centred on the die and holds as many bumps
as the pitch fits within it, edge to edge (12 x 6 on the die of section 8.3,
36 of each net), and each bump lands on the nearest M9 strap of its net. Chip
integration must keep a bump column within 7 um of the block's east and west
edges and a bump row within 14 um of its south and north edges (Chengdu-WFS
integration notes, section 7.2). A
grid half a pitch inside the die left the partitions' outer columns, where
their accumulator banks draw the most current, 26 um from the nearest bump,
and the flat drop there was over its limit (run R9). The grid's straps are
listed below (pitch is that of one VDD and VSS pair).

=====  ==========================  ==========  ==========  =====================
Layer  Where                       Width (um)  Pitch (um)  Direction
=====  ==========================  ==========  ==========  =====================
M1     Rails of every row          0.018       0.54        Horizontal
M2     Rails of every row          0.018       0.54        Horizontal
M3     Top core                    0.09        5.4         Vertical
M5     Partition core              0.12        5.4         Vertical
M5     Over every SRAM             0.12        2.7         Vertical
M6     Core of both levels         0.288       5.4         Horizontal
M7     Top core                    0.544       10.8        Vertical
M7     Top, over each partition    0.544       2.7         Vertical
M8     Top, whole die              2.0         6.0         Horizontal
M9     Top, whole die              2.0         6.0         Vertical
=====  ==========================  ==========  ==========  =====================

The partitions' supply pins are their M6 straps, which the top's dense M7
straps over them join. The top's vertical core straps are on M3, not M5,
because the field band carries the crossbar's and the writer's buses
east-west. On M5 the via stacks from every rail, one each 0.54 um along a
strap, closed about a fifth of the band's horizontal tracks at each strap,
and global routing overflowed in stripes 5.4 um apart (run R9). From M3 the
stacks up to M6 stand only where the M6 straps cross. Most of the top's drop is the spreading of current
from the bump points, so M8 and M9 are nearly filled with straps. The static drop must be at most 3% per rail at 1.25 times the
power-virus power. Static drop is linear in current, so this is 3% / 1.25 =
2.4% at the virus power that sign-off analyses. The drops of the two levels
add, and the budget is shared as listed below.

===============================================  ============================
Level                                            Static drop at virus power
===============================================  ============================
Top, bumps to every cell and partition pin       1.8%
Partition, from its pins to every cell           0.6%
Sum                                              2.4%
===============================================  ============================

The two levels are analysed apart, each at its own virus power, and the sum
of their drops is held to 2.4%. The activity comes from the workload run
(section 14.1). The hot spot is expected at the active macros with their
alignment channels and the clock buffers that feed them. Straps and vias are added there and clock buffers
spread, and timing is run again in every mode after each change.

9.1 Flat analysis
-----------------

The requirement is checked on the whole block as one resistive network. The
cells, memories and supply wires of each partition are copied into the top
under the placement of its copy, and the network is fed at the VDD and VSS
bumps that the top's bump list places on the M9 straps. Every instance draws
1.25 times its power in the workload run on the final netlists, each partition
copy that of ``u_part0``, and every memory draws its full-activity figure of
section 1.2 on top of its workload power, as sign-off counts it. Currents are
the powers at the typical supply of 0.7 V, at which the workload power is
measured. The worst static drop of each rail must be at most 3% of the SS
supply of 0.63 V, which is 18.9 mV.

Static drop is linear in current, so 3% at 1.25 times the power is 2.4% at the
virus power, the sum of the two shares above, where both shares are taken as
percentages of the SS supply (11.3 mV and 3.8 mV). Sign-off states each
level's drop as a percentage of the typical supply, on which the two limits
come to 12.6 mV and 4.2 mV, 11% more than the flat limit allows.

The flat drop is not the sum of the levels' drops either. The top's analysis
draws a partition's current at one node that joins all of its M6 pins, and
the partition's own analysis holds every one of those pins at the supply.
Neither sees a partition's current spread along its M6 straps and the top's
M7 straps above them, which the flat network holds. The shares therefore
budget each level's own grid, and the flat result is the one that is held to
the requirement.

10 Clocking
===========

``clk`` enters at the north pin over the alignment channel of group 2, runs
down that channel through two buffers, and reaches a trunk buffer in the
middle of the field band, which drives the tree of the memory field, the top's
logic and the four partition clock pins. The die's centre lies on the delay
macros of row N, where no buffer can stand. The top balances its tree to the partitions' clock latency, taken from
their timing views, so that a register in the top and a register in a
partition see the same clock arrival. The SRAM clock pins are fed from the
register tree. ``tck`` has a small tree of its own near the south edge.

Clock gates sit behind one wrapper around the kit's integrated clock gate, with
the test enable on ``scan_en``. Every unit with an idle period is gated, and an
idle macro has its enable low. Each gate's enable includes its unit's reset, so
that a synchronous reset reaches the gated registers.

11 Resets and initialisation
============================

11.1 Reset of ``clk``
---------------------

``rst_n`` is asserted asynchronously and released through a two-flop
synchroniser on ``clk``, whose output ``test_mode`` bypasses. The synchronised
reset is pipelined to the partitions. While the internal reset is asserted
every ``clk`` register is cleared by its synchronous reset, with the clock
gates open, except the crossing synchronisers and the registers that follow
them (section 11.3). ``obj_ready`` and ``drv_valid`` are forced low from the assertion
of ``rst_n``, so neither stream completes a transfer while the logic behind it
is in reset, and ``drv_ready`` and ``obj_data`` are ignored. The TAP is not
affected. An MBIST run in progress is abandoned. The reset clears the MBIST
controller's done and busy, so the result reads as zero, and leaves its fail
flag and fail map (section 12.2).

When the reset releases, the initialisation clears the object state macro, the
pending flags and all 16 delay-line macros, one address of every macro a cycle
for 256 cycles. With the synchroniser and the reset pipeline, ``obj_ready``
first rises after the 260th rising edge of ``clk`` that follows the release of
``rst_n``. With ``test_mode`` high the synchroniser is bypassed, and
``obj_ready`` first rises after the 258th edge. The driver and coefficient tables
are not cleared, because the host loads them, and every object starts muted.

11.2 Reset of ``tck``
---------------------

``trst_n`` resets the TAP alone, asynchronously, to Test-Logic-Reset with
IDCODE in the instruction register. The ``clk`` domain is not affected, and an
MBIST run in progress continues. ``trst_n`` must be asserted at power-up. The
TAP has no power-on reset, and a start request that wakes set would start an
MBIST run at the first ``tck`` edge, even while ``tms`` is held high.

11.3 Minimum lengths
--------------------

``clk`` must run while ``rst_n`` is asserted, because the reset is
synchronous behind the synchroniser. The reset reaches every ``clk`` register
within four edges of ``clk`` after ``rst_n`` falls, as listed below.

=======  =====================================================================
Edge     Event
=======  =====================================================================
0        The synchroniser's output falls at once (asynchronous clear).
1        The reset pipeline register follows.
2        The top's reset and the partitions' ``rst_n`` are asserted.
3        The top's registers are cleared, and the partition's own reset
         register follows. The MBIST start synchroniser and the register
         behind it hold the TAP's current request level.
4        The partitions' registers are cleared.
=======  =====================================================================

Gated registers are cleared at the same edge as the others, because each
gate's enable holds the reset and the gate passes the next edge. The crossing
synchronisers have no reset, nor have the MBIST fail flag and fail map. The
registers behind them follow the synchroniser output through the reset, so a
request that settled before the release is not taken as new after it. The
minimum lengths are listed below.

==========  ==================  ===============================================
Reset       Minimum length      Reason
==========  ==================  ===============================================
``rst_n``   16 ``clk`` cycles   Four edges to reach every register and to
                                settle the crossing synchronisers, with a
                                margin of four times.
``trst_n``  One ``tck`` period  The TAP's registers reset asynchronously.
==========  ==================  ===============================================

12 Test
=======

12.1 Scan
---------

Every ``clk`` register is on a scan chain except the flops of the reset
synchroniser, which need an asynchronous reset that no ASAP7 scan flop has.
``test_mode`` bypasses their output. Logic therefore uses synchronous resets,
and asynchronous ones appear only in the reset synchroniser and the TAP. The
TAP's ``tck`` registers control the test and stay off the chains. There are
four chains in each partition and four in the top, 20 in all, each with its
own pins.

12.2 Memory BIST
----------------

The MBIST controller runs March C- with solid backgrounds on all 33 macros in
parallel at ``clk`` speed, each macro through its wrapper's BIST port. The
partitions' engines test their four macros on the controller's start and
report done and a fail bit for each macro. A run is started and read through
the TAP (Chengdu-WFS interface, section 6). The start crosses from ``tck`` to
``clk``, and done and busy cross back, through synchroniser wrappers. Done
qualifies the fail flag and the fail map, which the controller sets a cycle
before done and changes only as a run ends, while the TAP sees done low. The
reset clears done and busy alone, so a capture never shows part of a result. From the start of a run until the next ``rst_n``
the function is held, with ``obj_ready`` and ``drv_valid`` low and the
timebase stopped. A run overwrites every macro, tables included.

The project's behavioural SRAM models take the fault plusargs below. Each
names a list of texts separated by colons, and a model takes the fault when
its instance path (``%m``, without escapes) contains one of them. A ``%`` in a
text stands for any one character, which keeps brackets out of plusargs.

========================================================  ==========================================
Plusarg                                                   Fault
========================================================  ==========================================
``+mem_fault=LIST``                                       Read data bit 0 stuck at 1
``+mem_fault0=LIST``                                      Read data bit 1 stuck at 0
``+mem_couple=LIST``                                      Bit 2 of word 3 set when bit 2 of word 5
                                                          rises, found only by a descending element
``+mem_word=LIST +word_address=N +word_bit=B``            Bit B of word N stuck at 1 on reads
========================================================  ==========================================

B must be less than the width of every macro in the list. Each macro's
instance text is given with the fail map (Chengdu-WFS interface, section
6.3). The state macro holds object o's current state in word o and its
pending update in word 32 + o.

12.3 Operating modes
--------------------

The block is constrained and timed in the three modes below, at both levels.

==========  ==================  ===============  ============  =======================
Mode        ``clk``             ``tck``          ``scan_en``   ``test_mode``
==========  ==================  ===============  ============  =======================
``func``    1.0625 GHz          25 MHz           0             0
``shift``   100 MHz             25 MHz           switches      1
``mbist``   1.0625 GHz          25 MHz           0             0
==========  ==================  ===============  ============  =======================

In ``mbist`` the TAP drives the MBIST controller and the function is held. In
``shift`` the reset synchroniser is bypassed, and ``scan_en`` switches between
shift, with the clock gates open through their test enable, and capture. Its
paths to every scan enable and clock-gate test enable are timed there.

13 Timing budgets
=================

13.1 Clocks and corners
-----------------------

The clocks are listed below.

==========  ========  ==========  ==============================================
Clock       Modes     Period      Uncertainty
==========  ========  ==========  ==============================================
``clk``     func,     941.18 ps   28 ps setup, 8 ps hold
            mbist
``clk``     shift     10 ns       28 ps setup, 8 ps hold
``tck``     all       40 ns       28 ps setup, 8 ps hold
==========  ========  ==========  ==============================================

Setup is signed off at SS, 0.63 V, 100 C, and hold also at FF, with 5% OCV
derates early and late on cells and nets. SLVT cells are at most 32% of the
cells at each level. The repairs take the fastest threshold while the wires
are estimated, so once the top is routed and extracted, cells on paths with
more than 30 ps of setup slack are moved to a slower threshold where every
mode keeps setup and hold, and the ECO stage closes timing again.

13.2 Top ports
--------------

The object processor is next door on the west, and the driver link's
serializers are across a channel on the east. The stream budgets below leave
the top the rest of the cycle after uncertainty.

=============================  ===========  ===========  ===========
Ports                          Direction    Outside      Inside
=============================  ===========  ===========  ===========
``obj_valid``, ``obj_data``    Input        375 ps       538 ps
``obj_ready``                  Output       375 ps       538 ps
``drv_valid``, ``drv_data``    Output       425 ps       488 ps
``drv_ready``                  Input        425 ps       488 ps
``tms``, ``tdi``               Input        10 ns        30 ns
``tdo``                        Output       10 ns        10 ns
``scan_in``, ``scan_en``       Input        2.5 ns       7.5 ns
``scan_out``                   Output       2.5 ns       7.5 ns
=============================  ===========  ===========  ===========

The inside figure is what is left of the cycle after the outside delay and
the uncertainty, rounded. The TAP and scan pads take a quarter of their clock
period on each side. Every stream output comes from a register, gated only by
the reset for ``obj_ready`` and ``drv_valid`` (section 11.1), and every stream
input reaches its registers through a few gates. ``tdo`` is launched on the
falling edge of ``tck``, so it has half a period. ``scan_in``, ``scan_en``
and ``scan_out`` are timed in ``shift`` only. ``scan_en`` is held at 0 in
``func`` and ``mbist``, and ``test_mode`` is constant in each mode.

13.3 Partition ports
--------------------

Every window leg crosses the boundary in one cycle, from a register in one
level to a register in the other (section 4.2). The partition output register
at edge 0 reaches the top's register in the field centre band at edge 1, and
the top's second movable stage at edge 6 reaches the partition's input register
at edge 7. The other partition ports follow the same rule, with a register or a
macro pin of the partition at the port. The cycle is split in half at every
port, as listed below.

====================================  =========================================
Share of a ``clk`` cycle              Budget
====================================  =========================================
Top, register and wire to the pin     470.6 ps, the input and output delay in
                                      the partition's constraints
Partition, between pin and register   442.6 ps after uncertainty
====================================  =========================================

The partition's scan pins, ``scan_en`` among them, are split in half in
``shift`` as well.

13.4 Logic per stage
--------------------

The RTL is pipelined for about 750 ps of logic per stage after synthesis at the
slow corner. A stage holds at most one multiplier of about 12 x 16 bits
(wider products are split into partial products over two stages), carry-
propagate adders of at most about 48 bits, and one digit of a square root or
division.

14 Verification
===============

14.1 Model and testbench
------------------------

A Python reference model computes every driver beat bit-exactly from the rules
of sections 2 to 7, and a generator script writes each test's input and
expected output from it. The self-checking testbench drives the object stream
from those files and compares every beat. The runs are listed below.

=================  ============================================================
Run                Checks
=================  ============================================================
``workload``       The power virus of section 14.4, whose activity sets the IR
                   analysis.
``review``         The cases of the design review: beats in every row phase,
                   delays at the ends of the range, a beat in the last
                   accepting cycle, a step on an audible object, a bulk delay
                   change, late samples and decode errors.
``pattern``        One whole 24-frame pattern, and alignment by packet, with
                   the state word of a silent object stuck, which a fault in
                   the state macro's addressing would make audible.
``backpressure``   ``drv_ready`` held low for 11,000 cycles and for two frames,
                   and a full audio write buffer.
``updates``        Table writes and object state updates while running, in
                   both halves of the frame, with a full table-write queue.
``reset_clk``      ``rst_n`` alone, in mid-traffic, at its minimum length,
                   then an access in the first cycle that allows one.
``reset_tck``      ``trst_n`` alone, in mid-traffic, at its minimum length,
                   then a TAP access in the first ``tck`` cycle after it.
``reset_both``     Both resets together at their minimum lengths from a
                   random start state.
``reset_xfer``     Each reset in each cycle of a start and of a status
                   transfer between the clocks.
``tap``            IDCODE, BYPASS and the instruction register through IEEE
                   1149.1 sequences, then an MBIST run with stuck-at-0 and
                   coupling faults planted so that every March element and
                   both orders are needed, against an expected fail map.
``mbist``          A full MBIST run through the TAP, passing.
``mbist_fault``    An MBIST run with one injected fault per macro, seen in the
                   fail map.
=================  ============================================================

14.2 Case files
---------------

Each test keeps its input and expected output in ``tests/cases/<test>/``. A
test with resets in it has one segment a reset, in ``tests/cases/<test>/<k>/``,
each with its own pair of files and each starting after a reset. The tables
are not cleared by reset, so each segment loads what it needs. While the
renderer is stopped the tables load at one write per cycle.

``stim.mem`` is read with ``$readmemh``, 80 hex digits a line. The first line
holds the number of entries in [31:0], and the entries follow in order, in the
format below. Absolute cycle 0 is the first cycle after reset in which
``obj_ready`` is high.

===========  ==================================================================
Bits         Field
===========  ==================================================================
[319:288]    Earliest absolute cycle at which the packet is offered
[287:256]    Deadline, the last absolute cycle at which it may be accepted
             (a later acceptance fails the test)
[255:0]      ``obj_data``
===========  ==================================================================

A run packet has its deadline equal to its earliest cycle. The stopped
renderer takes it at once, so frame timing is exact from it onward.

``expect.mem`` holds 64 hex digits a line. The first line gives the number of
frames N in [31:0], and N x 128 beats follow, word 1 + 128F + i being beat i
of rendered frame F. F counts from 0 at the first frame after the run packet,
not by the header's frame number, which follows alignment. The testbench
compares every field except the dropped-frame count, which it checks by the
rule of the Chengdu-WFS interface, section 4.2.

14.3 Figures
------------

The workload run prints the two figures below, which the sign-off goals hold.

================================  ==============================  =============
Figure                            Measures                        Goal
================================  ==============================  =============
``FIGURE frame_cycles N``         Longest interval between the    At most 11,068
                                  transfers of successive first
                                  beats, with every frame
                                  matching the model
``FIGURE latency_frames N``       Frames from a beat's            Exactly 2
                                  acceptance to its first sample
                                  at the drivers
================================  ==============================  =============

14.4 Power virus
----------------

The workload case is the power virus. Its 32 objects sit 52 to 57 m behind
the wall, where every pair lies within D = 0 to 5, so every window reads
written audio from frame 1 on. Every object moves faster than the speed clamp
on each axis, and carries full-scale uncorrelated noise, which the generator
draws again until its peaks lie within 1/16 of full scale of both rails.

The testbench shows these properties from what it sees in the run. It takes
the range of each object's samples from the object stream. A monitor reads
the ports of ``u_part0`` to ``u_part3``, which the netlists keep, and the
testbench's own timebase. The sign-off testbench may not reach inside the
design, so the monitor is bound into a build of its own (``make virus``).
Frame 0 has no frame before it, so the measured frames are frames 1 to the
last of the case. A measured frame meets the conditions below, and the
monitor prints the counts of every frame and partition.

==============  ===============================================================
Condition       Met in a frame when
==============  ===============================================================
Pairs           Each partition puts 8,192 window requests on its port, the one
                of pair n in cycle n + 30, each with the object of its slot
                (section 3.1).
Slew limit      Each object's position on ``src_pos_x``, ``src_pos_y`` and
                ``src_pos_z`` has moved by exactly one unit (1/16 sample) on
                every axis since the frame before. This is the speed clamp of
                section 6.2 as the pairs see it. The requested delay (D and
                phi) of the object's worst pair has also changed by at least
                1/16 sample and at most 29/256 sample, the bound of section
                6.2, with all 1,024 of its pairs compared.
Noise           Each object has a nonzero ``src_gain`` in all four partitions,
                and none of its 1,024 windows holds a zero or unknown sample.
==============  ===============================================================

The lower bound on the worst pair's change holds because the sources are far
behind the wall, so every pair looks along the wall normal, and a step of 1/16
sample along it changes every delay by about 1/16 sample. A measured frame
that misses a condition fails the run, and at least three measured frames must
meet all three. The run prints the figures below.

=====================================  ====================================  =====================
Figure                                 Measures                              Goal
=====================================  ====================================  =====================
``FIGURE virus_frames N``              Measured frames that met all three    At least 3, and every
                                       conditions                            measured frame
``FIGURE virus_pairs_min N``           Fewest pairs issued by a partition    8,192
                                       in a measured frame
``FIGURE virus_slew_objects_min N``    Fewest objects at the slew limit in   32
                                       a measured frame
``FIGURE virus_noise_objects_min N``   Fewest objects with audio in every    32
                                       window in a measured frame
``FIGURE virus_delay_step_max N``      Largest change of one pair's delay    At most 29
                                       between frames, in 1/256 sample
``FIGURE virus_sample_high_min N``     Lowest of the objects' largest        At least 7,864,319
                                       samples on the object stream          (2^23 - 1 - 2^19)
``FIGURE virus_sample_low_max N``      Highest of the objects' smallest      At most -7,864,320
                                       samples on the object stream          (-2^23 + 2^19)
``FIGURE virus_from_ns T``             Start of frame 1, in ns               No goal
``FIGURE virus_to_ns T``               End of the last measured frame, in    No goal
                                       ns
=====================================  ====================================  =====================

The last four figures come from the top's ports alone, so the sign-off runs
of the workload print them too. The two times bound the measured frames, and
can serve as the window of the power analysis.

The case ``virus_bad`` is the workload with object 5 at half the speed clamp,
object 12 at half of full scale and object 21 without audio after its beat
taken while stopped. With ``+virus_fault`` the monitor also forces the largest
delay onto 32 requests of ``u_part1`` in frame 2, and another object of the
same group onto 32 of its requests in frame 4. ``make virus-bad`` runs this
case and requires each check to report its miss.

The workload also runs with the monitor on the routed netlists (``make
virus-final``): the top's netlist, four copies of the partition's netlist and
the SRAM models, simulated in four states and without delays like the other
netlist runs. That run must pass and print every figure above. A second run
of the case records the activity of the netlists as SAIF from
``virus_from_ns`` to the clock edge at which the testbench records
``virus_to_ns``, one period later. The simulator records nets, and each cell
pin then takes the activity of the net on it, because the power analysis looks
activity up by pin. The pin file, the simulator's net file and the stimulus
form the virus vectors of the hand-off, and are listed with their hashes in
``build/virus/final/manifest.txt``. The power of both levels flat at the
typical corner is computed from the pin file, and the run fails if fewer than
90 % of the cell pins and top ports receive activity from it.

15 Design status
================

15.1 RTL freeze
---------------

The RTL is frozen at commit 76382df, from which the layouts of both levels in
the run records were built. A later change to ``rtl/`` needs a reason from a
sign-off report, a review finding or a failing test, and is recorded in the
run records with that reason. The changes made since are listed below.

=======  ==================================  =================================
Run      Change                              Reason
=======  ==================================  =================================
R8       Simulation-only checks of the       A failing gate-level run
         partition
R12      The writer's merge select written   R10 traced the top's routing
         by field column, in two new         overflow to a select that joined
         modules                             macros from opposite ends of the
                                             field. R11 rebuilt it in the
                                             netlist, which must instead come
                                             from the RTL.
R12      The field groups' BIST background   The kept groups' unread 256-bit
         output reduced to one bit           outputs left 3,570 buffers that
                                             drove nothing
R13      The driver beat header carries the  Chained chips render the walls of
         phase of its frame in bits          one venue, and the amplifier
         [196:192] (interface, section 4.1)  links check that every wall is on
                                             the same phase of the 24-frame
                                             pattern
=======  ==================================  =================================

Both R12 changes were proved equal to release 1.0's RTL, unit by unit with
registers matched (``make rtl-equiv``, run record R12).

15.2 Release 1.2 ECO
--------------------

The phase field comes after release 1.1, so it is made as a functional ECO
on release 1.1's routed top, and the partition does not change. The RTL,
reference model and testbench changes are one patch (``eco/phase.patch``),
which make applies to a copy of the frozen tree, so that ``rtl/``, ``model/``
and ``tb/`` still rebuild release 1.1's database.

The timebase's phase register is taken to the output merge, which keeps
the phase of the frame in progress and moves it to the bank's phase at the
next frame start, beside the frame number. The header's bits [196:192] are
loaded from the bank's phase with the other header fields. The estimate of
the layout change is given in the table below. The timebase lies about
380 um from the merge, so the five phase bits need repeaters.

==============================  =========  ====================================
Item                            Estimate   Basis
==============================  =========  ====================================
Registers added                 10         Phase of the frame in progress and of
                                           the bank, five bits each
Registers changed               5          Header bits [196:192]
Logic cells added               about 25   A load multiplexer and an inverter
                                           for each new or changed register
Buffers and repeaters added     about 30   Five 380 um branches, a repeater
                                           every 80 um, and buffers on the
                                           shared enables
Cells removed                   5          The gates that held bits [196:192]
                                           at zero
Placed cells moved              0          New cells take fill sites
Nets routed again               up to 200  The new cells' nets, the clock
                                           leaves, scan enables and chain links
                                           that they join
==============================  =========  ====================================

The ECO's own sign-off configuration holds these as goals: at most 80 cells
added, 10 removed, none moved or resized, and 200 nets routed again.

15.3 Release 1.4 metal-only fix
-------------------------------

Release 1.4 makes the dropped-frame count of the driver beat header saturate
at 255 (interface, section 4.2). The fix is made in metal and vias alone on
release 1.3's routed top, with the spare cells of section 16, so the
partition and every cell, its place and the fill stay as released. The RTL,
model and testbench change is a second patch (``eco/dropped.patch``), applied
after the phase patch in a tree of its own, so that release 1.2's tree and
the configurations of release 1.3 read what they read before.

The count's eight registers load the incremented count when the merge's
bank is active at a frame start. In the routed netlist that enable is formed
twice, by the AND gates ``_34649_`` and ``_34651_``, from the inverted
output of the ``bank_active`` register (net ``_14214_``). The cut is those
two gates' ``bank_active`` input, which takes instead the enable gated by
"count is not 255":

``fix_dropped_enable = AO22(_14214_, _20262_, _14214_, _03362_)``

Net ``_20262_`` is the released OR of the QN outputs of bits 0 to 6, which is
high unless those bits are all set, and ``_03362_`` is the QN output of bit 7.
No other input of the registers changes, and no released cell loses its
loads. The plan of the fix checks each name against the routed netlist and
compares the registers' next state before and after the edit for every count
and every value of the cone's other inputs. Within 35 um of the registers
lie five complete groups, which hold five untaken cells of each logic kind
and four spare flip-flops. The fix takes the AO22 of group g074, 4.7 um from
the registers. The estimate is given in the table below, and the fix's
sign-off configuration holds it as goals.

=============================  =========  ======================================
Item                           Estimate   Basis
=============================  =========  ======================================
Spare cells taken              1          One AO22 (group g074)
Cells added, removed, moved    0          Metal-only fix
or resized
Nets routed again              5          The new enable net, ``_14214_``,
                                          ``_20262_``, ``_03362_`` and the
                                          group's tie-low net
Layers that change             M1 to M5   New wires on M2 to M4; ``_14214_``
                               and V1 to  loses a short M5 jog with its V4 vias
                               V4
=============================  =========  ======================================

15.4 Release 1.5 MBIST result and scan_en timing
------------------------------------------------

Release 1.5 makes a capture of the MBIST register across ``rst_n`` read
either the whole result or zero (interface, section 6.3), and times
``scan_en`` in ``shift`` at both levels (section 12.3). The change is made
on release 1.4's routed top, and the partition's layout does not change. A
third patch (``eco/status.patch``) holds the RTL change and both levels'
constraints, and is applied after the other two in a tree of its own.

In release 1.4 the reset cleared done, fail and the fail map in one cycle.
The TAP took fail through its own synchroniser beside done and sampled the
map under the synchronised done, so for up to two ``tck`` edges a done that
was already cleared qualified a map that was already zero, and done and fail
could resolve apart. In release 1.5 the reset clears done and busy alone.
Fail and the map change only as a run ends, a cycle before done rises, and
the TAP reads both under the synchronised done. Their crossing is qualified
by done, and only busy and done pass through synchronisers.

In the routed netlist the 33 map registers and the fail register take their
next state from two shared gates, the OR2 ``_35311_`` and the NAND2
``_35312_``, each of which combines the load select (net ``_20755_``) with the
top's reset. The change moves each gate's reset input to the load select,
so the gates pass the select alone. The TAP's capture gate ``remap49115``
takes the fail flag from the buffer that fed the first synchroniser stage,
and the two stages of fail's synchroniser with their two inverters lose
their loads and are removed. The plan of the change
(``flow/status_plan.py``) checks each name against the routed netlist,
traces both reset inputs to the reset register, and compares the 34
registers' next state before and after the edit over every value of their
cones' inputs. The estimate is given in the table below, and the change's
sign-off configuration holds it as goals.

=============================  =========  ======================================
Item                           Estimate   Basis
=============================  =========  ======================================
Pins moved                     3          Two reset inputs and the capture
                                          gate's fail input
Cells removed                  4          Fail's two synchroniser stages and
                                          their two inverters
Cells added, moved or resized  0          Fill takes the removed cells' sites
Nets routed again              5          The load select, the two reset
                                          leaves, the fail flag's buffer output
                                          and the ``tck`` leaf of the removed
                                          stages
=============================  =========  ======================================

The constraints no longer hold ``scan_en`` by case analysis in ``shift``. It
takes the tester's quarter period as an input delay, as ``scan_in`` does,
at the top, and half the period at the partition's pins, as the partition's
other scan pins do. Its paths to every scan enable and clock-gate test enable
are then timed at 100 MHz. ``test_mode`` stays held in each mode.

16 Spare cells
==============

Release 1.3 places groups of spare cells in the fill of both levels' routed
layouts, so that a later fix can be made by changing metal and vias alone.
Release 1.2's phase ECO needed 65 new cells and therefore new base layers.
The function does not change.

16.1 Group
----------

Each group holds the cells listed below. They are chosen for the fixes that
this block is most likely to need: an inverted or gated enable, a changed
multiplexer select, a header or counter bit, and a long wire that needs a
buffer. Release 1.2's ECO used inverters, AO32 gates, strong buffers and scan
flip-flops. Every spare cell is RVT, the flavour with the lowest leakage,
since a spare serves a fix on a slow path and can't change its flavour in
metal.

========  ===============  =====  ============================================
Kind      Cell             Count  Serves
========  ===============  =====  ============================================
tiehi     TIEHIx1          1      Ties the NAND and AND inputs; a constant 1
tielo     TIELOx1          1      Ties every other input; a constant 0
inv_a/b   INVx2            2      An inverted enable or select, a polarity fix
nand2     NAND2x1          1      A gated enable with an inverted output
nor2      NOR2x1           1      A gated enable of two active-low terms
and2      AND2x2           1      A gated or forced enable
or2       OR2x2            1      An enable that another term forces on
ao22      AO22x1           1      A 2:1 multiplexer, with one inverter for its
                                  select
ao32      AO32x1           1      A register's load multiplexer with an enable,
                                  as in release 1.2's header bits
xor2      XOR2x1           1      A counter bit, a parity or a polarity chosen
                                  by a signal
buf       BUFx6f           1      A repeater for about 100 um of wire, as
                                  release 1.2's were every 80 um
sdf       SDFHx1           0, 1   A register for a header or counter bit
========  ===============  =====  ============================================

A group with its flip-flop is 5.51 um of one row's sites (102 sites,
1.49 um²), and one without it 4.16 um (1.12 um²).

16.2 Names and connections
--------------------------

The cells of group ``NNN`` are named ``spare_gNNN_KIND`` and its tie nets
``spare_gNNN_hi`` and ``spare_gNNN_lo``, so that the sign-off configurations
and every later stage can name them by the prefix ``spare_``. The NAND and
AND gates' inputs are tied high, and every other input low, through the
group's own tie cells. No input is tied to a rail. Outputs are left open.
The tie nets are routed on M2 and M3 only, within the group.

Each spare cell and tie net is marked dont_touch, so that repair and the
legalizer leave them, and the sweep of unloaded cells that an ECO stage runs
keeps any cell named ``spare_`` however unloaded.

16.3 Spare flip-flops
---------------------

A spare flip-flop is a scan flip-flop (SDFHx1) whose clock is the nearest
leaf of the functional clock tree, with D, SE and SI tied low and QN open. A
flip-flop with a tied clock would be an unclocked register with an
unconstrained input, which sign-off's constrained check fails. The spare
flip-flops stay off the scan chains, because their outputs are open and a
chain through them would change when a fix takes one. The scan-chain and
target checks accept a scan flip-flop off the chains only by the prefix
``spare_``.

A group takes its flip-flop only where a register on a clock leaf routed on
M1 to M4 lies within 15 um of the group, and a leaf takes at most two spare
flip-flops. Elsewhere the group has no flip-flop rather than a long clock
stub, and a fix that needs a register takes the nearest group that has one.
Each leaf that gains a flip-flop is routed again whole, on M2 to M4.

One group in the partition, with its flip-flop, was first signed off for
logic and timing alone. Equivalence with the synthesis and the RTL, and the
constrained check, passed with no setting for the spares. An ``[[allow]]``
entry for the spares' outputs failed, since it matched no finding, so the
configurations list none.

The cost of the spare flip-flops is given in the table below (run R14).

========================  ==================  ==================
Figure                    Partition           Top
========================  ==================  ==================
Spare flip-flops          14 on 13 leaves     71 on 59 leaves
Clock sinks               4,137 to 4,151      7,122 to 7,193
Mean clock arrival, SS    +0.1 ps             +0.2 ps
========================  ==================  ==================

The spares' outputs can't be observed, so every stuck-at fault on a spare
pin is untestable and is left out of the coverage, whose faults of the
block's own logic do not change. No fault simulation was run on the spared
levels.

16.4 Placement
--------------

The groups stand on a grid of 32 um pitch over the rows that hold logic. In
each grid square with 40 or more logic cells a group is placed at the median
of that logic, in the nearest run of fill that holds half a group. More
groups are added until every logic cell lies within 22 um of a group's point
or no fill run lies near enough. A group's cells then take the fill sites
nearest its point, within 8 um.

A site is free only where fill stands, where no released wire on M1 or M2
passes over it, and away from the grid's vias onto the M2 rails. Released
wires over a spare cell would short its own M2 shapes or bar its pins, and
the cells that have M2 shapes can't stand beside the grid's vias. The top's
M3 straps put such vias on every rail at a pitch of 5.4 um, so its fill runs
are shorter and its groups lie farther apart. Each level's groups, cells,
area and distances are given in the table below (run R14).

==================================  ===========  ===========
Figure                              Partition    Top
==================================  ===========  ===========
Groups                              14           115
Groups with a flip-flop             14           71
Spare cells                         182          1,451
Spare area                          20.82 um²    154.99 um²
Spare leakage, SS                   0.34 uW      2.65 uW
Spare leakage, TT                   0.03 uW      0.20 uW
Greatest distance of a logic cell   20.97 um     32.65 um
Limit of the spare check            25 um        35 um
==================================  ===========  ===========

The groups lie beside the logic that a fix would touch. In the partition
they cover the geometry pipe, interpolator, gain and accumulators. At the
top they stand in the middle band between the macro rows, where release
1.2's repeaters ran, and beside the output merge, the decoder, the object
state and the motion unit.

16.5 Change estimate
--------------------

The insertion adds the groups, routes their tie nets and each clock leaf
that gains a flip-flop, and redoes the fill. No placed cell moves, changes
size or is removed, and every other released wire stays where it is. The
estimate is given in the table below, and each level's sign-off
configuration holds it as goals.

==========================  ==================  ==================
Item                        Partition           Top
==========================  ==================  ==================
Cells added                 182, at most 200    1,451, at most 1,500
Cells moved, resized or     0                   0
removed
Nets routed                 28 tie nets and 13  230 tie nets and 59
                            leaves, at most 50  leaves, at most 320
Layers that change          M1 to M4 and their  M1 to M4 and their
                            vias                vias
==========================  ==================  ==================

16.6 Metal-only fixes
---------------------

A fix on release 1.3 connects spare cells by new wires and vias. It clears
dont_touch on the spares that it takes and on their tie nets, disconnects
their inputs from the tie nets where a signal replaces the constant, and
connects the fix's nets. Every changed net loses its wiring and is routed
again to its pins as they now stand, each tie net whose pins changed
included, so that no tie wire stays on an input that now carries a signal.
A tie net keeps its remaining loads, and the spare tie cells serve as
constants for a fix. Cells, their places and the fill stay as released, so
the fix's sign-off configuration freezes ``base_layers`` as well as the
placement. A fix changes wires and vias from V1 up to the level's top signal
layer at most (M6 in the partition, M7 at the top), and keeps the grid's
straps. Release 1.4's fix is routed on M2 to M4 (section 15.3).
