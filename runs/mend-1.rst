mend-1: the overrun check and the lane and rclk reset order
===========================================================

Release 1.2's RTL (the design of commit cbc1929, unchanged up to 42c69fa) had three faults that inputs
allowed by the interface specification reach. The mend is in commits bba077f to 6c8ea37 (overrun check)
and 87a1b5b to 8ed0827 (resets), with the constraints and crossing entry of e2bf5eb. This record gives the
tests that show each fault and the figures of the RTL; the layout is run signoff-8.

Idle carrier, strobe off the grid and empty half-slot
-----------------------------------------------------

The symbol store kept each carrier's newest written chip as 800\ *h* + *d* modulo 12,800 and took a write
as newer only when it lay less than 6,400 chips ahead. After 8 to 15 half-slots without a write every chip
of the next half-slot compared as older, and the combiner read the stale index as 512 chips ahead and cut
the burst. The combiner's test, newest chip at or past *d* + 512, also means "the word of chip *d* was
written again" only while every half-slot writes the carrier in order, so a dropped or empty half-slot
moved the cut early.

The store now keeps a record of each carrier's two newest written half-slots (count and newest chip), and
the combiner asks whether the read's word was written again by chip *d* + 512 of its own half-slot or by the
newer record's first chip on that word. A burst still reading or waiting when the half-slot count reaches
its own half-slot plus 15 is cut, because a half-slot 16 later has the same 4-bit count. The plan's Overrun
check section gives the records and the cases in which the hardware departs from the rule.

The model follows the rule and the two departures seen at the ports, and writes four new cases beside the
locked ones, run by ``make cases-extra`` and declared as an extra bench of sign-off. On release 1.2's RTL
(42c69fa's ``rtl/`` under today's bench and cases) all four fail::

    BENCH FAIL idle_resume: burst 4 chip 0 carrier 1: 0 0, expected 78 -42 (dclk cycle 975185, rclk cycle 206666)
    BENCH FAIL regrid_overrun: burst 0 cut at chip 126, outside chips 288 to 288 where the overrun rules put it
    BENCH FAIL empty_stall: burst 1 cut at chip 5, outside chips 176 to 176 where the overrun rules put it
    BENCH FAIL stale_stall: burst 1 not cut by chip 13 (dclk cycle 1517867, rclk cycle 321674)

On the mended RTL::

    idle_resume: BENCH PASS in 11.9 s
    regrid_overrun: BENCH PASS in 3.2 s
    empty_stall: BENCH PASS in 2.1 s
    stale_stall: BENCH PASS in 13.6 s
    BENCH CASES PASS: idle_resume, regrid_overrun, empty_stall, stale_stall

``empty_stall`` reports chip positions within burst 2, so 176 is data chip 576. ``stale_stall`` fails on
the combiner of commit e210e49, which has the records but not the count's cut, in the same way. The locked
cases are written again byte for byte by the new model (``python3 model/make_cases.py --check``), and the
twelve locked runs pass with ``combine_cycles`` 4,812 and ``solve_cycles`` 30 as before.

Not covered by a case: the read of a half-slot older than both records, a cut of a waiting burst by the
count, a flag set one half-slot early, 15 or 16 idle half-slots, and a PN reacquisition.

Lane and rclk resets
--------------------

A lane reset cleared the FIFO storage in the lane clock and the read side in dclk through separate trees.
A dclk edge between the two clears let the frame error count, which survives a lane reset, take an error
or part of one. An rclk reset cleared the configuration pulses and the shadow enable between dclk edges,
under registers that keep their state. The dclk side now takes a lane or rclk reset as data, through a
``reset_sync`` with clocked assertion, and the lane write side and the rclk logic are held by the OR of
their own reset and that copy, so they clear only after the dclk side. The plan's Resets section gives the
order and the budget of the round trip, which the constraints bound at 4.0 ns a leg on a lane and 7.0 ns on
the ring.

``make reset-race`` holds one clear back 1 to 8 ns after the other, in either order, over the phase of
the dclk edge. On release 1.2's RTL (``make reset-race-fault``)::

    miss: lane 0 reset 7.5 ns before a carrier 0 tick edge, FIFO storage cleared 8.0 ns ahead: FRAME_ERR 0006 after the reset, 0005 before
    miss: ring reset 18.5 ns after the snapshot of the configuration, rclk side cleared 7.0 ns ahead: shadows changed under the ring reset
    miss: ring reset 24.5 ns after the snapshot of a PN_PHASE write, rclk side cleared 1.0 ns ahead: cfg_pn_load went 0 0.016 ns before a dclk edge
    lane trials: 15 of 150 failed
    ring trials: 46 of 416 failed
    RESET RACE FAIL: 61 of 567 trials, 61 misses

On the mended RTL::

    lane trials: 0 of 150 failed
    ring trials: 0 of 416 failed
    RESET RACE PASS: lane and ring resets with their clears apart in either order left the counts, samples, pulses and shadows undisturbed

The bench is a zero-delay simulation: it sees a whole extra count or a change within 1 ns of an edge, not
a part increment. Lane 1 and reset pulses shorter than the synchronizer's three dclk periods are not
tried. On a dclk reset the ring's read value can still load a part-cleared status, since no rclk reader can
be stopped before an asynchronous clear; a STATUS or FRAME_ERR read that races a dclk reset can return a
mix of old and cleared bits. ``make reset-x`` passes on the mended RTL.

Synthesis
---------

==========================  ================  ================
figure                      release 1.2 RTL   mended RTL
==========================  ================  ================
cells                       80,702            81,403
area (um2)                  2,313,872         2,320,987
flip-flops                  9,206             9,257
==========================  ================  ================

Both are ``make synth`` at 8 threads (``build/base`` and ``build/flow16``). The flip-flops added are the
symbol store's records and the combiner's burst counts and flags, less the upper bits of the combiner's
chip limits, which the check no longer reads. The reset mend adds none.

Unit proofs against release 1.1
-------------------------------

``make -k power-equiv`` proves the gated units equal to their release 1.1 copies. After the mend it passes
for the weight solver, covariance estimator, despreader, slot timer, symbol RAM and sample RAM. The
combiner and symbol store proofs fail to elaborate, since the mend changed their ports, and the sample
store proof fails in its base case, since its lane reset now asserts at a dclk edge. These three units are
covered by the bench, the extra cases and the reset race bench instead.

Mutant draw
-----------

Sign-off's mutant check (``signoff run signoff/churr_demod.toml --only lock,design,bench,coverage,mutants -j
4``) on the mended RTL drew new mutants in the records and the check, which the locked bench does not
reach:

===========================================================  ================  ==============
bench                                                        all modules       control logic
===========================================================  ================  ==============
locked bench and ``skid_drain_tb`` (run sig-mut, b4f9f53)    22 of 30          16 of 20
with the four overrun cases as an extra bench (sig-mut2)     23 of 30          16 of 20
with ``overrun_edge`` as well (mut3, on e0c778d's bench)     25 of 30          17 of 20
===========================================================  ================  ==============

``overrun_edge`` ends stalls of burst 1 and burst 2 just before and just after the write that overwrites
the first chip read, on all three carriers. It catches the newer record's compare with bit 3 of the place
held at 0, carrier 0's newest chip stored with bit 2 inverted and carrier 1's record that never advances,
for example::

    BENCH FAIL overrun_edge: burst 9 chip 409 carrier 1: 0 0, expected 1 -1 (dclk cycle 536538, rclk cycle 113706)

Carrier 0's compare of a written chip against the newest one with bit 2 of the chip held at 0 survives.
It makes the newest chip lag by up to three chips when the chip is 4 to 7 modulo 8, and the specification
does not bound how far reads run ahead of the output while ``out_ready`` is low, so no case can pin a cut
to within three chips of the overwrite except at chips that are multiples of 32. The proof
symbol_store_newest (``make proofs``, run proofs-2) holds every record's newest chip to the largest chip
written to it and fails on that mutant, which sign-off's draw does not count. The draw over all modules
stays one under its bar of 26, with the two mutants of the ``tool:`` row among its five survivors.
