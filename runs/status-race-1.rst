status-race-1: STATUS and FRAME_ERR reads against a dclk reset
==============================================================

On release 1.3's RTL (commit 94b0b37) the rclk side of the configuration crossing took a dclk reset through
a ``reset_sync`` with asynchronous assertion, so the ring's status copy cleared at the fall of
``rst_dclk_n``. The read value, which keeps its state over a dclk reset, loads that copy at the rclk edge
that samples byte 1 of a read frame. Where the fall came within a setup window of that edge, a read of
``STATUS`` or ``FRAME_ERR`` could take some bits of the old value and some cleared ones. The interface
specification's Register ring section asks for the value as it was when byte 1 came in, and its Registers
section for zero only once the crossing is in reset.

Commit 36fc44c has the rclk side take the dclk reset at an rclk edge, holds the dclk side of the crossing
with that copy, and adds a third rclk stage on the acknowledge. The reset race bench gains 20 status read
trials for it. Each one counts frame errors on both lanes, reads the register twice to have its value, then
starts a read frame of ``STATUS`` (0x000C, both lanes aligned) or ``FRAME_ERR`` (0x0203, two errors on lane
1 and three on lane 0) and lets ``rst_dclk_n`` fall 0.3, 1, 3, 7 or 15 ns before or after the edge that
samples byte 1. Bytes 2 and 3 must together be the old value or zero. Because a zero-delay simulation cannot
mix bits at one edge, the bench also checks the cause, that the status copy changes only in the time step of
a rising rclk edge.

On release 1.3's RTL (``make reset-race-fault``, second build)::

    miss: STATUS read, dclk reset 15.0 ns before the rclk edge that takes byte 1: the status copy went 00000 15.000 ns before an rclk edge
    miss: STATUS read, dclk reset 0.3 ns after the rclk edge that takes byte 1: the status copy went 00000 0.300 ns after an rclk edge
    miss: FRAME_ERR read, dclk reset 0.3 ns after the rclk edge that takes byte 1: the status copy went 00000 0.300 ns after an rclk edge
    status read trials: 20 of 20 failed
    RESET RACE FAIL: 20 of 21 trials, 20 misses

On the mended RTL (``make reset-race``)::

    lane trials: 0 of 150 failed
    ring trials: 0 of 416 failed
    status read trials: 0 of 20 failed
    587 trials over 419785 dclk cycles, 102080 antenna 0 samples written
    RESET RACE PASS: lane and ring resets with their clears apart in either order left the counts, samples, pulses and shadows undisturbed, and status reads racing a dclk reset returned the old value or zero

==========================================  ====================  ===========
run                                         release 1.3 RTL       mended RTL
==========================================  ====================  ===========
status read trials failed                   20 of 20              0 of 20
bytes 2 and 3 neither old nor zero          0                     0
status copy changed between rclk edges      20                    0
lane and ring trials failed                 not run               0 of 566
==========================================  ====================  ===========

The second build of ``make reset-race-fault`` runs the status read trials alone (``--part status``). On
release 1.3's RTL the reads with the fall before the edge return zero and those after it the old value, so
the byte check alone passes there. It was seen to fail once by hand, with the read value forced to 0x0008
for ``STATUS`` and 0x0003 for ``FRAME_ERR`` after the edge that takes byte 1 (bytes 2 and 3 read 0008,
neither the value before the reset 000c nor zero). On release 1.2's RTL (42c69fa) the first build of ``make
reset-race-fault`` now also fails the 20 status read trials, with 81 misses in all against 61 before. On the
mended RTL the status copy clears at the second rclk edge after the fall, 40 ns after byte 1 was taken when
the fall comes just before that edge, and the read returns the old value in all 20 trials.

``make reset-race reset-race-fault`` took 198 s on one thread, and ``make reset-x`` 50 s beside it. The
status read trials add 43,415 dclk cycles to the 376,370 of the full bench, and the second build of the
fault run, which simulates them alone, takes about 14 s. ``make reset-x`` passes on the mended RTL::

    RESET X PASS: no control output unknown over 140000 dclk cycles, after the resets together and each alone

Not covered: a fall at the same instant as the edge, since zero-delay ordering decides it there, the read
during the reset and after its release, ``STATUS.pn_locked`` and ``STATUS.overrun`` set before the reset,
and an rclk reset during the dclk reset. The status copy is checked only during these trials, since an rclk
reset clears it at a dclk edge together with the read value.
