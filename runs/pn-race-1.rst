pn-race-1: a PN_PHASE load against a short dclk reset
=====================================================

On release 1.4's RTL (commit 136ed33) the rclk side of the configuration crossing took a dclk reset only as
data at rclk edges, and the dclk side of the crossing was held by that copy alone. A dclk reset that fell and
rose between two rclk edges was never taken, and one across a single edge was taken only after the core had
left reset. A PN_PHASE write taken just before such a reset was still pending in the crossing, reached the
core after its release as a load pulse, and the next strobe locked the code, which the interface
specification's PN code and Resets sections forbid until PN_PHASE is written again.

Commit 123769d adds ``dclk_taken_n``, an rclk register that the dclk reset clears at its assertion. It holds
the input of the rclk side's copy low until the copy has asserted, so the copy asserts at the second or
third rclk edge after the assertion however short the reset, and rises again only at an edge at which the
copy is already low. The dclk side's request synchronizer and configuration pulses are held by the copy and
``dclk_taken_n`` together, so they stop at the assertion and no transfer reaches the core or the shadows
until the crossing has cleared and released; the acknowledge and ``status_hold`` stay on the copy alone, so
the status read race of release 1.3 stays mended. For a reset that two or more rclk edges sample, the copy
releases at the same edge as before; a shorter one holds it an edge longer. The constraints bound the two new legs to 7.0 ns, so the stop reaches the
request synchronizer within 14 ns of the assertion, before the core's release at least two dclk periods
later.

The reset race bench gains PN trials (commit 1738244). One start-up writes CTRL = 7, FINGER_EN = 0xFFF and
OFFSET0 = 0. Each trial writes PN_PHASE, calls the rclk edge that samples byte 3 *r0*, and pulls
``rst_dclk_n`` low at a set time after *r0*; the strobe comes on a carrier 0 tick at least 33,000 dclk cycles
after the release, STATUS is read over the ring 21 rclk cycles after it, and ``out_valid`` is watched for
54,012 cycles, the window of burst 1 with all offsets at 0. A control trial, run first, writes PN_PHASE again
after the reset and must lock and send burst 1.

=====================  ===============================  ======================
shape                  fall after *r0* / length (ns)    lock on 136ed33
=====================  ===============================  ======================
between rclk edges     4.4 / 10.6                       yes
between rclk edges     4.4 / 16.9                       yes
between rclk edges     12 / 8.6                         yes
between rclk edges     92 / 12.7                        yes
between rclk edges     172 / 10.6                       no (the load came first)
across an rclk edge    86 / 46.7                        yes
across an rclk edge    30 / 12.7                        yes
across an rclk edge    34 / 8.6                         yes
=====================  ===============================  ======================

On release 1.4's RTL (``scripts/reset_race.py --part pn``, the third build of ``make reset-race-fault``)::

    miss: PN_PHASE write taken 0.0 ns after a dclk edge, dclk reset 4.4 ns after it for 10.6 ns, between rclk edges: STATUS.pn_locked reads 1 after the strobe, with no PN_PHASE write since the reset (STATUS 000e)
    miss: PN_PHASE write taken 0.0 ns after a dclk edge, dclk reset 4.4 ns after it for 10.6 ns, between rclk edges: out_valid 53765 cycles after the strobe, with no PN_PHASE write since the reset
    miss: PN_PHASE write taken 7.5 ns after a dclk edge, dclk reset 86.0 ns after it for 46.7 ns, 7 rclk cycles after a request, across an rclk edge: STATUS.pn_locked reads 1 after the strobe, with no PN_PHASE write since the reset (STATUS 000e)
    PN trials: 7 of 9 failed
    RESET RACE FAIL: 7 of 10 trials, 14 misses

On the mended RTL (``make reset-race``, all parts)::

    lane 0 of 150, ring 0 of 416, status 0 of 20 and PN 0 of 9 trials failed
    RESET RACE PASS

The control trial prints its first ``out_valid`` 53,765 cycles after the locking strobe on both RTLs, about
246 cycles inside the window. ``make reset-race`` now takes about 4.5 minutes and ``make reset-race-fault``
about 9, since each PN trial runs about 87,000 dclk cycles and the fault run's first build also runs them on
42c69fa (2 of 9 fail there). On the mended RTL ``make reset-x`` passes (RESET X PASS over 140,000 dclk cycles)
and ``make cases-extra`` passes all eleven cases; the locked bench passes its twelve runs
(``signoff run --only lock,design,bench``: 18 of 18 items). The crossings check on run rel15a's 4_pdn
database passes 14 of 14, with the new register's crossing listed as scheme ``other``: its two-stage rule
for a reset does not fit a register whose input waits for the copy.

Weaknesses of the trials, as found while writing them: the simulation has zero delay and ideal reset edges;
the across-edge trials place *r0* 7 or 9 rclk cycles after the crossing's last request by the bench's
``REQUEST`` define, a name inside the RTL, since without that aim a reset across an edge locked release 1.4
in only 5 of 24 tried combinations; the 86 / 46.7 ns shape is 5.5 dclk periods long; only burst 1 of the
half-slot is watched, and its window assumes all offsets at 0; and the trials run in a fixed order after one
start-up, so only the first fault trial starts from a locked block.
