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

Waiting bursts and later drops
------------------------------

The mended combiner keeps the marks of each waiting burst as well as of the running one. Three cases test
that from the specification. Every offset is 0 and ``out_ready`` is high outside the stalls.

=================  ===============================================================================
case               stimulus
=================  ===============================================================================
``waiting_cut``    burst 1 of half-slot 0 stalls until 20,000 cycles into half-slot 1, which has
                   carrier 0 off, and burst 2 waits behind it; then burst 1 of half-slot 1 stalls
                   until 3,000 cycles into half-slot 3, over half-slot 2 with no carrier, and burst 2
                   of half-slot 1 waits
``waiting_idle``   ``FINGER_EN`` = 0 written 7,200 cycles into half-slot 0; burst 1 stalls from
                   carrier 2's chip 320 until 10,000 cycles into half-slot 16, and burst 2 waits
                   behind it all that time
``dropped_later``  burst 2 of half-slot 0 stalls until 30,000 cycles into half-slot 1, which has
                   carrier 0 off and is dropped by a ``PN_PHASE`` write taken about 25,000 cycles into
                   it; then burst 2 of half-slot 2 stalls until 1,000 cycles into half-slot 5, over
                   half-slot 3 with no finger and half-slot 4, which a strobe off the grid drops
                   14,928 cycles into it
=================  ===============================================================================

In ``waiting_cut`` half-slot 1 writes carrier 1's chips 112 and on during the wait, on the words of
chips 400 and on, so the first waiting burst sends carrier 0 whole and is cut at carrier 1's chip 400
(position 400). Half-slot 3's chip 0 lands on the word of chip 576 during the second wait, so that burst
is cut at position 176. In ``waiting_idle`` the reads left after the stall are of carrier 2's chips 288
and on, which only half-slot 1 would write again, so both bursts are expected whole and
``STATUS.overrun`` clear. In ``dropped_later`` half-slot 1 has written carriers 1 and 2 up to about chip
260 when it is dropped, and half-slot 4 chips 0 to about 155, on the words of chips 576 to 731 of
half-slot 2. The stalled bursts are therefore expected cut at carrier 1's chip 400 and at chip 576 exactly.
The notes of ``python3 model/make_cases.py``::

    waiting_cut     435480 cycles   6 bursts   5600 chips     0 unchecked
        burst 0 stalled 64632 cycles: cut by overwrite of chip 13, first zero chip at 2 to 13
        burst 1 cut by overwrite of chip 400, first zero chip at 400 to 400
        burst 2 stalled 145936 cycles: cut by overwrite of chip 13, first zero chip at 2 to 13
        burst 3 cut by overwrite of chip 176, first zero chip at 176 to 176
    waiting_idle   1627128 cycles   2 bursts   2400 chips     0 unchecked
        burst 0 stalled 1526952 cycles: none of its chips is overwritten
    dropped_later   471408 cycles   4 bursts   4800 chips     0 unchecked
        burst 1 stalled 30088 cycles: cut by overwrite of chip 400, first zero chip at 400 to 400
        burst 3 stalled 114320 cycles: cut by overwrite of chip 176, first zero chip at 176 to 176

``python3 model/make_cases.py --check``, run on a copy of the tree without the six new files, reports
those six as differing and no other. With them in place it reports none.

``make cases-extra cases-extra-fault THREADS=3`` from an empty ``build/checks`` passes in 2 min 10 s::

    waiting_cut: BENCH PASS in 2.7 s
    waiting_idle: BENCH PASS in 10.8 s
    dropped_later: BENCH PASS in 5.0 s
    BENCH CASES PASS: idle_resume, regrid_overrun, empty_stall, stale_stall, overrun_edge, dropped_regrid, dropped_reload, idle_stall, waiting_cut, waiting_idle, dropped_later

On release 1.3's RTL ``make cases-extra-before`` now also requires ``waiting_idle`` and ``dropped_later``
to fail::

    BENCH FAIL waiting_idle: burst 0 chip 1125 carrier 2: 0 0, expected -18 -76 (dclk cycle 1616228, rclk cycle 342519)
    BENCH FAIL dropped_later: burst 3 cut at chip 5, outside chips 176 to 176 where the overrun rules put it (dclk cycle 442435, rclk cycle 93763)

``waiting_idle`` ends with 477 errors there. The count cuts the stalled burst at its first read after the
stall, which leaves 75 chips, so the waiting burst fails as well (the bench prints only the first 20
failures). In ``dropped_later`` only the second stall fails on that RTL. Half-slot 5 has written its first
chips when the stall ends, so the records of half-slots 4 and 5 have pushed out that of half-slot 2. ``waiting_cut`` passes on that RTL,
whose records took the writes while a burst waited, so it is in ``EXTRA_CASES`` only and not in
``CASES_BEFORE_RUNS``.

=================  ==============================================  ===============================
case               release 1.3 RTL (94b0b37)                       mended RTL
=================  ==============================================  ===============================
``waiting_cut``    passes                                          passes
``waiting_idle``   burst 1 cut at position 1125 by the count       both bursts whole
``dropped_later``  second stall cut at position 5                  cut at positions 400 and 176
=================  ==============================================  ===============================

A copy of the mended RTL whose waiting bursts take no writes into their marks (the marks set at the start
only), built and run by ``bench_cases.py --root``, fails ``waiting_cut`` with 296 errors, and the locked
case ``burst_queue`` too. ``dropped_later``, ``waiting_idle``, ``dropped_regrid``, ``dropped_reload``,
``empty_stall`` and ``stall`` pass on it::

    BENCH FAIL waiting_cut: burst 1 chip 400 carrier 1: -62 39, expected 37 -61 (dclk cycle 153258, rclk cycle 32479)
    BENCH FAIL burst_queue: burst 2 chip 0 carrier 0: -328 -619, expected -417 409 (dclk cycle 242585, rclk cycle 51410)

``burst_queue`` already cut a waiting burst at its chip 0, and ``waiting_cut`` adds the cut at a later
chip of a waiting burst.

Not covered
-----------

No case has a waiting burst across a dropped half-slot. Three restarts within a few cycles, which gave a
late write of a dropped half-slot a record of its own in release 1.3, have no case.
