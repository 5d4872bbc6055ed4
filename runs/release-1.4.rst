release-1.4: the overrun check by marks and the ring's status race, laid out and signed off (rel14, signoff-11, views-7, chip-7)
==================================================================================================================================

The RTL of runs mend-2 and status-race-1 (commits 3a34578 and 36fc44c, with the constraints and crossing
entry of 297cd25) was laid out by a new run of the flow: ``make eco-gds BUILD=build/rel14 THREADS=8`` on a
clean checkout of commit f90b643 (run rel14). Its ECO rounds left a setup miss, so a scripted stage after
them (f1fc49a, ``flow/eco_skew.tcl``) writes the final database ``11_skew``. The whole sign-off is
``make signoff BUILD=build/rel14 THREADS=8 SIGNOFF_ARGS=--record SIGNOFF_OUT=build/signoff11`` on a clean
checkout of commit f1fc49a (run signoff-11), which found every stage up to ``eco`` up to date by the
content of its inputs and ran the skew stage, the GDS, the sign-off command and the own checks. The commits
after f1fc49a change the hand-off constraints' writer (1d296c3), the records, the pending list and the notes,
none of which is an input of a flow stage.

Flow
----

=========================  ===========================================  ===========================================
stage                      flow16 (release 1.3)                         rel14 (release 1.4)
=========================  ===========================================  ===========================================
placed tree                setup -0.010 ns, hold 0.038 ns               setup -0.412 ns, hold 0.072 ns
global route registers     2.493 to 2.874 ns                            2.655 to 2.978 ns
global route, repaired     setup -0.099 ns, hold 0.018 ns               setup -0.373 ns, hold 0.019 ns
detailed route             no violation                                 no violation
=========================  ===========================================  ===========================================

The ECO rounds read sign-off's extraction of each result (``build/rel14/reports/eco_rounds.txt``)::

    database   setup WNS (ns)  setup TNS (ns)  hold WNS (ns)  hold TNS (ns)  slew+cap pins  dclk skew (ns)  round
    9_final            -0.516          -2.355         -0.032         -0.064              3           0.633  input
    eco_1              -0.503          -1.768          0.057          0.000              3           0.509  kept
    eco_2              -0.570          -1.977          0.068          0.000              0           0.509  dropped
    eco_electrical     -0.501          -1.772          0.068          0.000              0           0.510  dropped

These are OpenROAD's readings, about 0.2 ns worse at the slow corner than sign-off's. Each round's
repair_timing read the worst path, the weight solver's ``partial_low[2]`` into ``channel_hold[2][33]``, as
fixed on its own estimates (+0.020 ns after round 1, +0.092 ns after round 2), and the extraction of the
rerouted result read it 0.50 to 0.57 ns short. On that path the launch register drives 88 fF (0.73 ns to
its output), two gates of single strength drive 55 and 35 fF, and the launch clock comes about 0.38 ns
later than the capture clock with the derates. The electrical round cleared the three slew pins but was
dropped, since its setup TNS read 0.004 ns worse.

Skew stage
----------

``flow/eco_skew.tcl`` takes ``10_eco`` (eco_1) with sign-off's extraction of it. It repairs slew and
capacitance as the electrical round does (3 cells resized, 3 buffers, 18 nets), then delays the clock of
each dclk register whose setup slack at the slow corner is under 0.15 ns by buf_1 cells beside its clock
pin, as far as the register allows: no later than the latest register (2.923 ns in OpenROAD's reading), its
launched paths keeping 0.5 ns and the hold paths into it 0.1 ns at the fast corner. 34 registers took 45
buffers; ``channel_hold[2][30]`` to ``[33]`` took three each, about 0.28 ns, bounded by the latest register.
Hold repair, legalization with the other cells locked, the reroute of 126 nets and detailed routing ended
with no violation. The stage was first tried by hand on the same database (output ``skewtest``), and
sign-off's parasitics, slack, electrical and clocks checks on that result passed with setup 0.014 ns and
hold 0.050 ns; the stage in ``make`` gave the same figures.

Sign-off
--------

signoff-11 on ``build/rel14/11_skew`` (sha256 eafe6a4cca90d60b, GDS a5fc6cbc56f81982)::

    PASS  crossings    13 of 13 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  drc          3 of 3 items passed, 2419 s
    PASS  lvs          11 of 11 items passed
    OPEN  mutants      1 of 2 items passed
    SIGNOFF OPEN churr_demod (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check is not applicable in a checkout outside the project's folder; ``signoff lock`` passes in the
project's checkout and in CI. The mutant draw over all modules is 25 of 30, now by the locked bench alone as
well (release 1.3: 22 by the locked bench), with the same survivors as on release 1.3's RTL but the records'
compare, which is gone, in place of the weight solver's ``output_mask`` (proved by ``make proofs``); its
``tool:`` row stands. The own checks on the export pass but the clock report::

    SCAN SHIFT PASS: 10 chains of 1201, 1201, 1201, 1201, 1201, 1201, 1196, 173, 173, 409 flops traced ... and shifted
    RESET X PASS: no control output unknown over 140000 dclk cycles, after the resets together and each alone
    RESET RACE PASS: ... and status reads racing a dclk reset returned the old value or zero
    SOLVE BOUND PASS: every solve_cycles figure of workload, one_offset within 96 cycles
    ACCUMULATE PASS: all 1944 covariance accumulator bits accumulate in one cycle in build/rel14/1_synth.v
    UTILIZATION PASS: utilization 54.9% of the core in build/signoff11/layout/final.odb
    insertion delay 2.947 ns at u_weight_solver/channel_hold[2][32]$_DFF_P_/CLK, limit 2.7
    skew 0.533 ns between late arrivals, limit 0.6
    CLOCK REPORT FAIL: insertion delay 2.947 ns over 2.7
    LANE REPORT PASS: build/signoff11/layout/final.odb
    SRAM HOLD PASS: build/signoff11/layout/final.odb
    GATE ENABLE PASS: 71 of 73 gates take their enable from a flip-flop through buffers or inverters only ...

=====================================  ==========================  ==========================
figure                                 release 1.3 (signoff-10)    release 1.4 (signoff-11)
=====================================  ==========================  ==========================
setup, func, slow / typ / fast (ns)    0.224 / 1.775 / 2.647       0.014 / 1.925 / 2.728
hold, func, slow / typ / fast (ns)     0.248 / 0.175 / 0.097       0.192 / 0.133 / 0.050
setup, shift, slow / typ / fast (ns)   1.924 / 4.605 / 6.093       0.931 / 3.946 / 5.609
hold, shift, slow / typ / fast (ns)    0.248 / 0.144 / 0.078       0.192 / 0.133 / 0.050
dclk insertion delay (ns)              2.724                       2.947
dclk skew, all sinks (ns)              0.559                       0.533
clock-pin slew at typical (ps)         55.98                       54.37
SRAM clock leads (ns)                  0.107 to 0.272              0.089 to 0.215
power on the workload (mW)             24.240                      24.744
static IR drop                         0.064% (0.77 mV)            0.109% (1.30 mV)
synthesized cells, logic cells         81,395, 69,621              87,165, 69,656
placed cells, utilization              94,895, 54.9%               95,261, 54.9%
registers, longest dclk chain          9,257, 1,215                9,157, 1,201
line and branch coverage               99.4% and 95.6%             99.5% and 95.9%
lane setup / hold slack at least (ns)  4.157 / 4.767               4.167 / 4.764
=====================================  ==========================  ==========================

Where release 1.4 reads worse, the cause as far as it was read:

* Setup in ``func`` at slow: the weight solver path above, which the skew stage could move only 0.28 ns
  without making those registers the latest sink. At typical and fast the worst setup figures are the lane
  reset legs' recovery checks, which read better.
* Hold at all three corners: the least is ``slot_strobe`` into ``u_slot_timer/strobe`` (0.050 ns at fast,
  0.133 ns at typical), whose clock comes 0.13 ns after the registers' mean arrival that the input's budget
  counts from; hold repair stops at its margin. At slow the least is a symbol store entry into the SRAM
  u_sym_c1a1 (0.192 ns).
* Setup in ``shift`` (0.931 ns at slow): ``rst_dclk_n`` through the synchronizer's test bypass, whose gates
  (``nand2_1``, ``inv_1``, ``a21oi_1``) drive 60 to 70 fF each (1.9 ns), and a twelve-buffer tree to the
  combiner's weight banks (4.9 ns), against the one-period bound; release 1.3's worst shift path was the
  same pin into the sample store (1.924 ns).
* Insertion delay: the balanced tree of this placement reached 2.978 ns on global routes (2.874 ns in
  flow16), and the skew stage then delayed ``channel_hold[2]`` up to about the latest register.
* The least SRAM clock lead (u_sym_c1a1, 0.089 ns): the first ECO round delays an SRAM clock that is
  earlier than the latest register less the skew limit by one buffer, and u_sym_c1a1's capture registers
  are on an early branch (2.524 ns against its clock's 2.435 ns).
* Power (+0.50 mW): the clock network took 10.88 mW against 10.23 (mean dclk arrival 2.440 ns against
  2.306 ns, so a longer tree) and switching 0.34 mW more, while the flip-flops took 0.22 mW less with 100
  fewer registers.
* Static IR drop (0.109% against 0.064%): not read further; it stays far under the 3% limit.
* Synthesized cells (+5,770): the logic cells are within 35 of release 1.3's, so the difference is in the
  mapping buffers that the floorplan stage removes; the placed cells grew by 366.
* Lane hold slack (4.764 against 4.767 ns): within the variation of a new placement; not read further.

Views and chip
--------------

``make views BUILD=build/rel14 THREADS=4 VIEWS=build/views7 VIEW_RUN="make views (views-7)" -o eco-gds`` on
a checkout of f1fc49a stopped in the hand-off constraints' writer, whose check of any cell query left found
the new bounds of the dclk reset's round trip::

    views_sdc: constraints/churr_demod_func.sdc: line 73 still reads 'set_max_delay 7.0 -ignore_clock_latency -from [get_cells {u_dclk_reset/u_sync/q*}] ...'

From 1d296c3 the writer leaves those bounds out as it does the others. The same command on a checkout of
1d296c3 (run views-7) gives ``LANE REPORT PASS`` and ``VIEWS COMPARE PASS: no figure over 0.005 ns better or
0.1 ns worse`` (every port within 0.0005 ns). ``make views-lef-compare VIEWS=build/views7
RELEASE_LEF=<release 1.1's place-stage abstract>`` gives ``LEF COMPARE PASS: outline and all 98 pins (167
shapes) equal to the released abstract``. ``make chip VIEWS=build/views7 CHIP=build/chip7 THREADS=4``
(run chip-7)::

    CHIP PASS: func slow: setup 1.447 ns, hold 0.186 ns
    CHIP PASS: func fast: setup 3.513 ns, hold 0.010 ns
    CHIP PASS: shift slow: setup 0.865 ns, hold 0.186 ns
    CHIP PASS: shift fast: setup 5.570 ns, hold 0.010 ns

The least hold is at ``slot_strobe`` in both modes (chip-6: 0.077 ns), from the block's own hold there.

Not run: ``signoff run --release`` (a release admits no open item), ``make chip-fault`` and
``make views-compare-fault``.

.. image:: release-1.4.png
   :alt: routed layout of release 1.4, Metal2 to Metal5
