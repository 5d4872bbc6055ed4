churr_demod interface specification
=====================================

churr_demod takes DDR samples of up to three carriers from two receive lanes, despreads four fingers per
carrier, estimates each finger's spatial covariance and channel over the pilot burst, solves MMSE weights
and sends combined 12-bit I/Q chips to the Walsh despreader. This document gives everything that can be
seen at the ports and registers, to the cycle where the cycle matters. Internal structure is in the plan.

Notation
--------

Cycle *n* of a clock is the interval that begins at its rising edge *n*. An input "sampled at edge *n*" is
the value present just before that edge. Signed values are two's complement. ``x >> s`` on a signed value
is an arithmetic shift, that is, it rounds towards minus infinity. ``sat(v, b)`` limits *v* to the range of
a *b*-bit signed number. ``bitlen(v)`` is the number of bits of a positive integer without leading zeros.

Ports
-----

==================  =====  =====  ===========  ==================================================
port                dir    width  clock        function
==================  =====  =====  ===========  ==================================================
``dclk``            in     1                   core clock, 117.9648 MHz (96 times the chip rate)
``rst_dclk_n``      in     1      async        core reset, active low
``slot_strobe``     in     1      dclk         one-cycle pulse at the start of each slot
``rxclk0``          in     1                   lane 0 clock, 29.4912 MHz, forwarded with the data
``rst_rx0_n``       in     1      async        lane 0 reset, active low
``rx0_data``        in     8      rxclk0 DDR   I on the rising edge, Q on the falling edge
``rx0_frame``       in     1      rxclk0       marks the sample of carrier 0, rising edge
``rxclk1``          in     1                   lane 1 clock
``rst_rx1_n``       in     1      async        lane 1 reset, active low
``rx1_data``        in     8      rxclk1 DDR   as lane 0
``rx1_frame``       in     1      rxclk1       as lane 0
``rclk``            in     1                   register ring clock, 25 MHz
``rst_rclk_n``      in     1      async        ring reset, active low
``ring_in_valid``   in     1      rclk         a ring byte is present
``ring_in_data``    in     8      rclk         ring byte
``ring_out_valid``  out    1      rclk         forwarded ring byte is present
``ring_out_data``   out    8      rclk         forwarded ring byte
``out_valid``       out    1      dclk         a combined chip is present
``out_ready``       in     1      dclk         the decoder takes the chip
``out_i``           out    12     dclk         combined chip, in-phase
``out_q``           out    12     dclk         combined chip, quadrature
``out_carrier``     out    2      dclk         carrier of the chip, 0 to 2
``out_first``       out    1      dclk         first chip of a drain burst
``scan_en``         in     1                   scan shift enable, 0 in functional mode
``test_mode``       in     1                   bypasses the reset synchronizers, 0 in functional mode
``scan_in``         in     10     chain clock  scan chain inputs
``scan_out``        out    10     chain clock  scan chain outputs
==================  =====  =====  ===========  ==================================================

Chains 0 to 6 are clocked by ``dclk``, chain 7 by ``rxclk0``, chain 8 by ``rxclk1`` and chain 9 by
``rclk``. The chain map is in the scan section of the plan.

Resets and the first cycle after them
-------------------------------------

Every reset is asserted asynchronously and released through a two-flop synchronizer in its own domain.
The dclk logic takes a lane or rclk reset at a ``dclk`` edge instead, the second or third after its
assertion, and the lane's write side or the rclk logic other than the ring outputs clears after that edge.
In the same way the rclk side of the configuration crossing takes a dclk reset at an ``rclk`` edge, the
second or third after its assertion, also when the reset has ended before that edge, and the dclk side of the
crossing clears after that edge. The crossing makes no configuration transfer from the assertion until it
has cleared.
A pin release that is sampled at rising edge 1 of the domain's clock lets the logic take its first input at
rising edge 3. An access is "in the first cycle after the reset" when its input is sampled at edge 3. With
``test_mode`` high the synchronizers are bypassed. A lane FIFO side that is held by the reset of the other
domain takes that reset through a second synchronizer in its own clock, as Lanes gives.

=================  ====================================================================================
reset alone        effect
=================  ====================================================================================
``rst_dclk_n``     Clears the sample store, slot timer, fingers, covariance accumulators, weights, symbol
                   store and combiner. ``out_valid`` is low during the reset and until the next burst.
                   Both lane FIFO write sides are held in reset, so both lanes realign afterwards. The
                   status bits and frame error counts clear. The ring port and its register file keep
                   working and keep their values. After the release every configuration shadow is
                   reloaded from the register file before the core uses it, except the PN phase:
                   despreading stays off until ``PN_PHASE`` is written again (see PN code).
``rst_rx0_n``      Clears lane 0's capture registers and FIFO write side. The FIFO read side is held in
                   reset while the synchronized lane reset is asserted, and writes zero samples for
                   antenna 0 until the lane has realigned. Antenna 1 and the rest of the core go on.
``rst_rx1_n``      As ``rst_rx0_n`` for lane 1 and antenna 1.
``rst_rclk_n``     Returns the register file to its defaults and stops the ring port: bytes are ignored
                   and ``ring_out_valid`` is low. The dclk side of the configuration crossing is held in
                   reset, its shadows keep their values, and the first transfer after the release, within
                   20 ``rclk`` cycles of it, loads the defaults. The PN phase in use, the status and the
                   counters are kept.
=================  ====================================================================================

``slot_strobe`` and ``out_ready`` are ignored while the dclk logic is in reset, lane samples while their
lane or the dclk logic is in reset, and ring bytes while the rclk logic is in reset.

Sample timing
-------------

The core divides ``dclk`` into ticks of four cycles. Cycle 0 of a tick is the tick cycle. Each tick belongs
to one carrier, in the order 0, 1, 2, and carries one sample of each antenna. A carrier therefore gets one
sample per antenna every 12 cycles, eight per chip.

``slot_strobe`` sampled high at edge *n* makes cycle *n* + 1 the tick cycle of tick 0 of a slot, which
belongs to carrier 0. The tick and carrier counters run freely from there and are only moved by the next
strobe. A strobe every 196,608 cycles (one slot of 2,048 chips) leaves them where they are.

After a dclk reset the ticks run without waiting for a strobe. The cycle that begins at edge 2 after the
release (see Resets) is the tick cycle of a carrier 0 tick, and the counters run freely from there until a
strobe moves them.

Within a slot the reference sample index *k* of a carrier counts that carrier's ticks from 0. A half-slot
is 8,192 reference samples (1,024 chips). Reference chip *m* of a half-slot covers samples 8\ *m* to
8\ *m* + 7. Each strobe starts a new reference half-slot, and the next one starts 8,192 samples later.
The core keeps a half-slot count *h* that advances by one at every reference half-slot start, strobe or
not, and runs on across strobes and PN phase loads. A strobe that comes while the code is locked but off the
half-slot grid, that is anywhere but at the natural end of a half-slot, restarts every finger as a lock
does. The half-slots in flight are dropped and send no bursts, bursts already requested still run, and the
code steps on once per reference chip, so chip 0 of the new half-slot has the index after that of the last
chip begun before it.

Lanes
-----

A lane carries one complex sample of one carrier per ``rxclk`` period. I and the frame bit are taken on
the rising edge, Q on the following falling edge. The frame bit is high on carrier 0's samples. Lanes are
frequency-locked to ``dclk``/4 with unknown phase.

The pair is written into the lane's eight-entry FIFO at the next rising edge of ``rxclk``. An entry
written at a rising edge of ``rxclk`` is visible to the core from the cycle that begins at the second
rising edge of ``dclk`` after it, provided the two edges are at least 1 ns apart. A full FIFO takes no new
entry, and the sample is lost. The write side sees the read pointer two to three lane cycles late, so an
overfull lane loses a sample before the core sees a count of 8. The lane then writes at most two samples on
the tick of the next carrier before the frame check finds the mismatch, flushes and realigns.

In every tick cycle the core decides, for each lane, which sample of that antenna the tick writes. It
does so from the first tick after a dclk reset, before any strobe. The lane is either searching or
aligned. *count* is the number of visible entries and *head* the oldest one. The first row that matches
applies.

=========  ====================================  ================================================
state      condition in the tick cycle           action
=========  ====================================  ================================================
searching  no entry                              write zero
searching  head frame bit low                    discard head, write zero
searching  head frame bit high, carrier 0 tick,  take head, become aligned
           count at least 2
searching  head frame bit high, otherwise        keep head, write zero
aligned    no entry                              write zero, flush, search
aligned    count is 8                            write zero, flush, search
aligned    head frame bit differs from           write zero, count a frame error, flush, search
           (carrier is 0)
aligned    otherwise                             take head
=========  ====================================  ================================================

The decision is registered at the end of the tick cycle, and the taken sample or the zero is written in
cycle 1 of the tick. The tick in which a lane reset is asserted writes that lane's sample or zero, and so
does a later tick that begins before the read side takes the reset. A zero sample is I = Q = 0. A lane
therefore writes zero in exactly those ticks in which it takes no entry: every tick of a search but the one
that aligns it, and the tick in which an aligned lane finds no entry (an underrun), a count of 8 (an
overflow) or a frame mismatch. A lane whose FIFO read side is in reset is searching with no entry. Flush
discards every visible entry and keeps those that are written but not yet visible. A flushed lane searches
from its next tick.

A lane thus aligns at the first carrier 0 tick at which its frame sample is at the head and the sample
after it is visible as well. That is the shortest delay that the rule allows, so a realignment restores the
lane's earlier delay unless its phase to ``dclk`` has moved since. Once aligned, every later sample of the
lane lands on its own carrier's tick, so an outage leaves a gap in one antenna's history and no shift
between the antennas.

A strobe keeps the carrier order when the tick 0 that it starts is a carrier 0 tick cycle of the running
count or lies up to three cycles before one. Any other strobe changes the order, and each aligned lane then
fails its next frame check: it writes zero, counts a frame error, flushes and realigns on the new order. The
first strobe after a dclk reset changes the order unless it happens to fall on the ticks that started at
the release. A lane that aligned before that strobe then counts one frame error, so software clears
``FRAME_ERR`` after the first strobe.

The frame error counts saturate at 255, survive a lane reset, clear with a dclk reset, and a clear wins
over an increment in the same cycle. A frame bit on a wrong sample can make a searching lane start on it.
The next carrier 0 check then finds the mismatch, so one such fault can count two frame errors.

Both sides of a lane FIFO enter reset as soon as the dclk reset is asserted, and within three ``dclk``
cycles of a lane reset's assertion, as Resets gives. A lane leaving reset is searching with an empty FIFO. Each side leaves reset through its own reset
synchronizer and, for the reset of the other domain, a second one in its own clock. Edge 1 below is the
first edge of a clock that samples a released reset, as in Resets.

======================  =========================================  =========================================
step                    after ``rst_rx0_n`` or ``rst_rx1_n``       after ``rst_dclk_n``
======================  =========================================  =========================================
read side leaves reset  after the second ``dclk`` edge after       after ``dclk`` edge 2, 1 to 2 cycles after
                        ``rxclk`` edge 2, 5 to 10 ``dclk`` cycles  the pin release; its first decision is in
                        after the pin release                      the carrier 0 tick cycle that begins at
                                                                   that edge
write side leaves       after ``rxclk`` edge 2                     after ``rxclk`` edge 2, where ``rxclk``
reset                                                              edge 1 is the first ``rxclk`` edge after
                                                                   ``dclk`` edge 2
first sample captured   I and frame bit at ``rxclk`` edge 3, Q at  as after a lane reset, from that ``rxclk``
                        the falling edge after it                  edge 1
first entry written     ``rxclk`` edge 4                           ``rxclk`` edge 4
second entry written    ``rxclk`` edge 5                           ``rxclk`` edge 5
======================  =========================================  =========================================

The second entry is visible from the second ``dclk`` edge after ``rxclk`` edge 5, more than 17 ``dclk``
cycles after ``rxclk`` edge 1. That is the earliest that a lane can take a sample, since it needs two
visible entries, so the first sample is taken more than 17 ``dclk`` cycles after the release of a lane
reset and more than 18 after the release of a dclk reset. It is taken at the carrier 0 tick that the rules
above give, which depends on the lane's phase and on which of its first samples carries the frame bit.

PN code
-------

The I and Q short codes are the sequences *i* and *q* of period 32,768 given by

* *i*\ (*n*) = *i*\ (*n*-2) xor *i*\ (*n*-6) xor *i*\ (*n*-7) xor *i*\ (*n*-8) xor *i*\ (*n*-10) xor
  *i*\ (*n*-15)
* *q*\ (*n*) = *q*\ (*n*-3) xor *q*\ (*n*-4) xor *q*\ (*n*-5) xor *q*\ (*n*-9) xor *q*\ (*n*-10) xor
  *q*\ (*n*-11) xor *q*\ (*n*-12) xor *q*\ (*n*-15)

for *n* = 0 to 32,766, started from *x*\ (-15) = 1 and *x*\ (-14) to *x*\ (-1) = 0, with one extra zero
at index 32,767. Index 0 is thus the first one after the run of fifteen zeros. Chip bit 0 is +1 and bit 1
is -1.

Writing ``PN_PHASE`` with *P* stops despreading at once. The core then steps its code generator to index
*P*, one step per ``dclk`` cycle, and the first slot strobe after that locks the code: reference chip *m*
after that strobe uses index (*P* + *m*) mod 32,768 and the code steps on by one per reference chip from
then on. A value written at least 33,000 ``dclk`` cycles before a strobe is in use from that strobe.
``STATUS.pn_locked`` shows the lock. After ``rst_dclk_n`` the code stays unlocked until the next write.
A ``PN_PHASE`` write that is taken while the dclk logic is in reset starts no load, and one taken within 4
``rclk`` cycles of its release may start none. The register file keeps the value either way, so software
writes the phase after that.

Fingers
-------

Finger *f* (0 to 3) of carrier *c* is finger number 4\ *c* + *f*. Its offset *o* (``OFFSET``, clamped to
0 to 335) delays its own timeline by *o* reference samples. Chip *n* of the finger's half-slot *h* uses the
antenna samples of reference sample 8\ *n* + *o* of reference half-slot *h*, counted on from the half-slot
start into the next one where 8\ *n* + *o* passes 8,191. Its PN index is that of reference chip *n*.

========  ===========  ===============================================
chips     kind         use
========  ===========  ===============================================
0-399     data         data chips *d* = 0 to 399
400-463   MAC          not used
464-559   pilot        covariance and channel estimate
560-623   MAC          not used
624-1023  data         data chips *d* = 400 to 799
========  ===========  ===============================================

Offsets, finger enables and carrier enables take effect only at the finger's own half-slot boundary, the
sample of its chip 0. At that sample the finger latches its new offset and its enable, ``FINGER_EN`` and
``CTRL.carrier_en`` together, for the whole half-slot. The set of latched enables goes with the half-slot's
data through the writes, the solve and both drain bursts.

When a finger's new offset *o'* is smaller than the old *o*, the first ``ceil((o - o')/8)`` chips of the
new half-slot lie in the past. They are skipped and their data chips are written as zero. When *o'* is
larger, the finger waits for its new chip 0. A finger that is disabled for a half-slot writes nothing and
takes no part in its solve or combining.

Despreading starts with the reference half-slot that the locking strobe starts. Each finger's first
half-slot is the one whose chip 0 falls at or after that start. A lock starts every finger from offset 0,
so each latches its offset and enables at reference sample 0 of its carrier.

Arithmetic
----------

Each antenna sample is ``xi``, ``xq`` (8-bit signed) and each PN chip ``pi``, ``pq`` (+1 or -1). The
stripped chip is

* ``yi = sat(xi*pi + xq*pq, 9)``
* ``yq = sat(xq*pi - xi*pq, 9)``

The sums lie in -256 to +256, and only two samples of -128 against chips of -1 reach +256, which is held
to +255 so that the chip fits nine bits. Data chips are stored as ``sat((yi + 1) >> 1, 8)`` and
``sat((yq + 1) >> 1, 8)``.

Over the 96 pilot chips of a finger's half-slot, with antenna chips ``y0`` and ``y1``:

* ``R00 = sum(y0i^2 + y0q^2)``, ``R11 = sum(y1i^2 + y1q^2)`` (24 bits, unsigned)
* ``Ar = sum(y0i*y1i + y0q*y1q)``, ``Ai = sum(y0q*y1i - y0i*y1q)`` (25 bits, signed)
* ``h0 = sum(y0)``, ``h1 = sum(y1)``, each part 16 bits, signed

The solve, with the diagonal load ``L`` from ``LOAD``:

* ``r00 = (R00 >> 8) + L``, ``r11 = (R11 >> 8) + L``, ``a = Ar >> 8``, ``b = Ai >> 8``
* ``det = r00*r11 - a*a - b*b``. If ``det <= 0`` both weights are zero.
* ``g0 = r11*h0 - (a + jb)*h1`` and ``g1 = r00*h1 - (a - jb)*h0``
* ``p = bitlen(det)``, ``dn = det >> (p - 16)`` for *p* of 16 or more, else ``det << (16 - p)``
* ``rec = floor(2^31 / dn)``
* each part of ``w0`` and ``w1`` is ``sat((g*rec + 2^(p+6)) >> (p + 7), 16)``

Weights have 8 fraction bits. ``LOAD`` is sampled when the solver starts the finger.

A combined chip of carrier *c* and data chip *d* of half-slot *h* is, over the fingers of *c* enabled in
*h* and both antennas *a*, with the stored chips ``x``:

* ``S = sum(wr*xr + wi*xi) + j sum(wr*xi - wi*xr)``, the product of conj(w) and x
* ``out_i = sat((Re S + 128) >> 8, 12)``, ``out_q = sat((Im S + 128) >> 8, 12)``

Weight solve
------------

A finger's solve starts once its last pilot chip (chip 559) is accumulated. All weight pairs of a half-slot
are written within 96 cycles of the sample store's write of the latest enabled finger's last pilot sample,
also with all twelve fingers at one offset. That write is at the rising edge that ends cycle 1 of the
sample's tick. A sample of reference sample *k* of carrier *c* in a half-slot that starts at tick cycle *t0*
is in the tick whose tick cycle is *t0* + 4(3\ *k* + *c*).

Output stream and drain bursts
------------------------------

The combiner sends two drain bursts per half-slot. Burst 1 carries data chips 0 to 399 and starts in the
cycle that begins with the edge of the half-slot's last weight write. Burst 2 carries data chips 400 to
799 and starts once every enabled finger's last data chip of the half-slot is in the buffers. When no other
burst runs or waits, it starts within 16 cycles of the sample store's write of the latest enabled finger's
last data sample. A burst sends, for each carrier 0, 1, 2 that has an enabled finger in the half-slot, its
chips in order of *d*. ``out_carrier`` gives the carrier, and ``out_first`` is high on the burst's first
chip only.

The burst's first buffer read is in its start cycle, and its first chip is on ``out_valid`` seven cycles
later. With ``out_ready`` high and the default four multipliers a chip leaves every second cycle. A burst
that is requested while another runs starts after that one's last buffer read. At most two bursts wait,
and a third request is dropped and sets ``STATUS.overrun``. A half-slot without a finished solve sends
neither burst.

``out_valid``, ``out_i``, ``out_q``, ``out_carrier`` and ``out_first`` hold while ``out_valid`` is high
and ``out_ready`` low. While ``out_valid`` is low the other four ports carry no chip and have no defined
value. They are neither held from the last transfer nor zero, ``out_first`` can be high, and the decoder
must ignore all four. During a dclk reset all five ports are zero.

The figure ``combine_cycles`` counts, for each burst, the cycles from its first buffer read to its last
output transfer, inclusive, summed over the two bursts of a three-carrier half-slot. The figure
``solve_cycles`` is the number of edges from the write of the latest finger's last pilot sample to the last
weight write.

Overrun
-------

Each carrier's buffers hold 512 data chips, addressed as (800\ *h* + *d*) mod 512, so a half-slot's chip
*d* + 512 overwrites its chip *d*, and the next half-slot's chip *d* overwrites this one's chip *d* + 288.
Before each buffer read of chip *d* the combiner checks that the word of chip *d* has not been written again
since, by chip *d* + 512 or, where the carrier wrote nothing in a half-slot, a later chip. If it has, the
read's data is not used: the rest of that carrier's chips in the burst are sent as zero, the later carriers
of the burst are dropped, and ``STATUS.overrun`` is set. A burst still reading when the solver writes the
first weight of the next half-slot is cut in the same way at that write, and chips whose products are not
complete by then are also sent as zero, because they would mix two half-slots' weights. A burst still
waiting at that write sends its first carrier as zeros, drops the later ones and sets ``STATUS.overrun``.
The next burst starts with ``out_first`` as usual. When the core sets ``STATUS.overrun`` in the cycle that a
clear arrives, the bit stays set.

For burst 2 of a three-carrier half-slot with ``out_ready`` low from its first chip, and a spread of *D*
chips between the earliest and latest finger offsets, the earliest finger writes chip 112 of the next
half-slot about (112 - *D*) x 96 cycles after the burst starts, and carrier 2 is read from 1,600 cycles
in. The longest stall that is absorbed is therefore about (112 - *D*) x 96 - 1,600 cycles, 5,216 cycles
at *D* = 41.

Register ring
-------------

The ring is byte-wide on ``rclk``. A frame is four consecutive bytes with ``ring_in_valid`` high. The
byte count restarts whenever ``ring_in_valid`` is low, and frames may follow each other with no gap.

====  ======================================================
byte  contents
====  ======================================================
0     bit 7: 1 for a write, 0 for a read; bits 6 to 0: address
1     node number; this block answers to 0x21
2     data bits 15 to 8
3     data bits 7 to 0
====  ======================================================

Every byte comes out on ``ring_out_valid`` and ``ring_out_data`` exactly two ``rclk`` cycles after it came
in. A frame for another node passes unchanged. A read frame for this node leaves with bytes 2 and 3 replaced
by the register's value as it was when byte 1 came in. Byte 2 is replaced also when the frame is cut short
after it. A write frame for this node is taken at the edge that samples byte 3 and passes unchanged. A
written value reaches the core within 20 ``rclk`` cycles of that edge.

Registers
---------

All registers are 16 bits. Unlisted addresses and bits read as zero and ignore writes.

=========  ==============  =====  =======  =======================================================
address    name            bits   reset    function
=========  ==============  =====  =======  =======================================================
0x00       ``ID``          15:0   0xCD01   read only
0x01       ``CTRL``        2:0    0        ``carrier_en``, one bit per carrier
0x02       ``FINGER_EN``   11:0   0        one bit per finger number
0x03       ``LOAD``        14:0   0x0040   diagonal load ``L``
0x04       ``PN_PHASE``    14:0   0        code index for the next lock; each write starts a load
0x05       ``STATUS``      0      0        ``overrun``, sticky, write 1 to clear
                           1      0        ``pn_locked``, read only
                           2      0        lane 0 aligned, read only
                           3      0        lane 1 aligned, read only
0x06       ``FRAME_ERR``   7:0    0        lane 0 frame errors; any write clears both counts
                           15:8   0        lane 1 frame errors
0x10-0x1B  ``OFFSET0-11``  9:0    0        finger offset, signed, read back as written. Below 0
                                           it is used as 0 and above 335 as 335.
=========  ==============  =====  =======  =======================================================

Status bits and counts reach the register file within 20 ``rclk`` cycles of changing in the core.
``STATUS`` and ``FRAME_ERR`` read as zero while the configuration crossing is in reset, that is from the
second or third ``rclk`` edge after a dclk reset's assertion, as Resets gives, until up to 4 ``rclk`` cycles
after the release of either reset, and show the core's values
again within 20 ``rclk`` cycles of the release.

Where requests meet
-------------------

==========================================  ==============================================================
case                                        outcome
==========================================  ==============================================================
sample write and finger read of one word    The write of a tick's sample is in cycle 1 of the tick, the
                                            finger reads are in later cycles, and every read is of a
                                            sample written at least one cycle earlier. Port B never reads
                                            the word that port A writes in the same cycle.
finger writes against combiner reads        The combiner has priority. With four multipliers it reads a
                                            buffer pair on every second cycle and the writes take the
                                            others. Writes wait in a queue and are never lost.
combiner read against a later overwrite     Checked before the read; see Overrun.
two ring writes back to back                Both are taken into the register file. The value in transfer
                                            to the core is held until acknowledged, and the later write
                                            follows in the next transfer. Two writes to one register can
                                            reach the core as the last value only.
configuration change during a half-slot     Takes effect at each finger's next half-slot boundary.
``LOAD`` change during a solve              Each finger uses the value at the start of its own solve.
``PN_PHASE`` write while locked             Despreading stops at once. Half-slots without a finished
                                            solve are dropped. Bursts already requested still run.
burst requested while another runs          Waits for the running burst to end.
stall past the buffer margin                See Overrun.
==========================================  ==============================================================
