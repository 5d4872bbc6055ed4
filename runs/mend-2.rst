mend-2: overrun cases of a dropped half-slot and a long idle stall
==================================================================

Release 1.3's RTL (commit 94b0b37) cut intact chips in two cases that the interface specification's
Overrun section allows. Its symbol store kept a record of only the two half-slots that each carrier wrote
last, and the combiner cut a read of a half-slot in neither record. It also cut a burst once the half-slot
count reached the burst's own half-slot plus 15. The mend of the overrun check (commit 3a34578) cuts a read
of chip *d* only when the word of chip *d* has been written again since. This record gives the cases that
show both faults and their results before and after the mend.

Model and cases
---------------

The reference model followed the two extra cuts as well as the rule, and now follows the rule alone. Three
cases are new, and ``stale_stall`` is written again with the rule:

==================  ==============================================================================
case                stimulus
==================  ==============================================================================
``dropped_regrid``  every offset 0; burst 2 of half-slot 0 stalls from its first chip until 1,000
                    cycles into half-slot 2, which a strobe off the grid starts 2,736 cycles into
                    half-slot 1
``dropped_reload``  as ``dropped_regrid``, with half-slot 1 dropped by a ``PN_PHASE`` write taken
                    about 2,300 cycles into it and half-slot 2 started by the locking strobe at its
                    natural start
``idle_stall``      every offset 0; ``FINGER_EN`` = 0 written 7,200 cycles into half-slot 0; burst 2
                    stalls from its first chip until 10,000 cycles into half-slot 15
``stale_stall``     the same stall at the workload's offsets, and half-slot 16 enabled again
==================  ==============================================================================

Half-slot 1 writes its first 20 to 30 chips on the words of chips 288 and on of half-slot 0, which burst 1
has sent. Chip *e* of half-slot 2 lands on the word of chip *e* + 576. So the dropped cases expect carrier
0 of burst 2 combined up to chip 575 and cut at chip 576 exactly, with carriers 1 and 2 dropped and
``STATUS.overrun`` set. In the idle cases no word of the burst is written again, so the burst is expected
whole with ``STATUS.overrun`` clear. The notes of ``python3 model/make_cases.py`` for the four cases
(chip positions count within the burst, so position 176 is data chip 576)::

    stale_stall    1716432 cycles   4 bursts   4800 chips     0 unchecked
        burst 1 stalled 1382332 cycles: read 86372 cycles or more before the overwrite of its tightest chip
    dropped_regrid  238872 cycles   4 bursts   4800 chips     0 unchecked
        burst 1 stalled 3824 cycles: cut by overwrite of chip 176, first zero chip at 176 to 176
    dropped_reload  337176 cycles   4 bursts   4800 chips     0 unchecked
        burst 1 stalled 99392 cycles: cut by overwrite of chip 176, first zero chip at 176 to 176
    idle_stall     1528824 cycles   2 bursts   2400 chips     0 unchecked
        burst 1 stalled 1386344 cycles: none of its chips is overwritten

``stale_stall`` expected the cut by the count from its first read after the stall (positions 2 to 13)
and a set ``STATUS.overrun`` 400 chips into half-slot 15. Both expectations changed. Every other case
file is written again byte for byte.

Results
-------

``make cases-extra-before`` builds the bench on 94b0b37's RTL (the files its ``design.json`` lists, taken
by ``git show``) and requires each of the four cases to end without BENCH PASS on the cut. On that RTL::

    BENCH FAIL dropped_regrid: burst 1 cut at chip 5, outside chips 176 to 176 where the overrun rules put it (dclk cycle 135331, rclk cycle 28680)
    BENCH FAIL dropped_reload: burst 1 cut at chip 5, outside chips 176 to 176 where the overrun rules put it (dclk cycle 230899, rclk cycle 48933)
    BENCH FAIL idle_stall: burst 1 chip 5 carrier 0: 0 0, expected -267 32 (dclk cycle 1517851, rclk cycle 321670)
    BENCH FAIL stale_stall: burst 1 chip 5 carrier 0: 0 0, expected -122 58 (dclk cycle 1517851, rclk cycle 321670)

``idle_stall`` and ``stale_stall`` end with 397 errors each. On the mended RTL (commit 297cd25's ``rtl/``),
``make cases-extra cases-extra-fault THREADS=3``::

    idle_resume: BENCH PASS in 9.3 s
    regrid_overrun: BENCH PASS in 2.1 s
    empty_stall: BENCH PASS in 2.9 s
    stale_stall: BENCH PASS in 18.8 s
    overrun_edge: BENCH PASS in 9.8 s
    dropped_regrid: BENCH PASS in 3.5 s
    dropped_reload: BENCH PASS in 3.4 s
    idle_stall: BENCH PASS in 12.7 s
    BENCH CASES PASS: idle_resume, regrid_overrun, empty_stall, stale_stall, overrun_edge, dropped_regrid, dropped_reload, idle_stall

==================  ===================================  ====================
case                release 1.3 RTL (94b0b37)            mended RTL
==================  ===================================  ====================
``dropped_regrid``  cut at position 5 (data chip 405)    cut at data chip 576
``dropped_reload``  cut at position 5 (data chip 405)    cut at data chip 576
``idle_stall``      cut at position 5 (data chip 405)    whole, overrun clear
``stale_stall``     cut at position 5 (data chip 405)    whole, overrun clear
==================  ===================================  ====================

``make cases-extra-before`` took 42 s from an empty build folder at 3 threads, the bench build about 10 s
of it, and the four runs 31 s. The extra cases took 62 s.

``signoff run signoff/churr_demod.toml --only lock,design,bench -j 3`` passes design (14 of 14) and bench
(18 of 18 items, the twelve locked runs among them) with ``combine_cycles`` 4,812 and ``solve_cycles`` 30.
Its bench check runs the locked runs only, so the extra bench that lists the new cases was not run by it.
The lock check was not applicable in the working copy where this was run, since its reference folder was
not there.

Two changes of the mended combiner, each built in a copy of the RTL and run by ``bench_cases.py --root``,
fail both dropped cases. With the mark never lowered by a write, carrier 0 goes on past chip 576 with the
words of half-slot 2, and with the mark set one chip late the cut comes at position 177::

    BENCH FAIL dropped_reload: burst 1 chip 177 carrier 0: -213 203, expected -3 -73 (dclk cycle 231243, rclk cycle 49006)
    BENCH FAIL dropped_reload: burst 1 cut at chip 177, outside chips 176 to 176 where the overrun rules put it (dclk cycle 231243, rclk cycle 49006)

With ``idle_stall_expect.hex`` moved aside, ``make cases-extra-before`` fails at the grep of its BENCH FAIL
line, since that run then fails on a burst that it does not expect.

Not covered
-----------

No case drops a half-slot after it has written words of chips that burst 2 has still to read, and no case
has a waiting burst (rather than a running one) across a dropped half-slot or 16 or more idle half-slots.
Three restarts within a few cycles, which gave a late write of a dropped half-slot a record of its own in
release 1.3, have no case.
