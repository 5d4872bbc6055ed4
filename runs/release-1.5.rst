release-1.5: the configuration crossing's dclk reset mend, laid out and signed off (rel15a, signoff-12, views-8, chip-8)
=========================================================================================================================

The RTL of run pn-race-1 (commit 123769d, with the constraints and crossing entries of that commit and
f3a7f4d) was laid out by a new run of the flow: ``make eco-gds BUILD=build/rel15a THREADS=8`` on a clean
checkout of commit f31c04f, with the ECO stage and the skew stage run again on 529de42 (run rel15a). The
whole sign-off is ``make signoff BUILD=build/rel15a THREADS=8 SIGNOFF_ARGS=--record SIGNOFF_OUT=build/signoff12``
on a clean checkout of commit e486d64 (run signoff-12), which found every stage up to date by the content of
its inputs and ran the sign-off command and the own checks. The commits after e486d64 change the views'
scripts, the records, the pending list and the documents, none of which is an input of a flow stage.

Flow
----

Three changes to the flow came from reading release 1.4's worst paths and latest clock path
(runs/release-1.4.rst):

* Gated clock branches take ``sg13g2_buf_16`` group buffers (f31c04f). On rel14's routed database the path
  to the latest ``dclk`` register ran through a ``buf_8`` group buffer of a 384-register branch that drove
  442 fF at 0.35 ns of slew (0.50 ns), and then through a slew-repair buffer behind it (0.39 ns).
* Repair may size a scan flip-flop up to ``sg13g2_sdfrbpq_2`` (f31c04f): rel14's worst path began at a
  register that drove 88 fF, 0.73 ns to its output.
* The skew stage keeps each delayed clock no later than 2.6 ns (f31c04f), and first moves the leaf buffer
  of each ``dclk`` register later than 2.65 ns onto the nearest branch buffer of its gate with room, where
  that is at least 100 um nearer (529de42). The group buffers of a gated branch group their leaves by count
  alone, and on rel15a's ``9_final`` the latest register, ``u_combiner/held[65]``, sat behind a leaf 510 um
  from its group buffer and 119 um from another of the same gate.

=========================  ===========================================  ===========================================
stage                      rel14 (release 1.4)                          rel15a (release 1.5)
=========================  ===========================================  ===========================================
placed tree                setup -0.412 ns, hold 0.072 ns               setup 0.006 ns, hold 0.061 ns
global route registers     2.655 to 2.978 ns                            2.501 to 2.893 ns
global route, repaired     setup -0.373 ns, hold 0.019 ns               setup -0.061 ns, hold 0.075 ns
detailed route             no violation                                 no violation
=========================  ===========================================  ===========================================

The ECO rounds read sign-off's extraction of each result (``build/rel15a/reports/eco_rounds.txt``)::

    database   setup WNS (ns)  setup TNS (ns)  hold WNS (ns)  hold TNS (ns)  slew+cap pins  dclk skew (ns)  round
    9_final            -0.268          -0.634         -0.014         -0.039             10           0.528  input
    eco_1              -0.116          -0.204          0.070          0.000              0           0.527  kept
    eco_2              -0.002          -0.002          0.070          0.000              0           0.521  kept
    eco_3                      no figures: the run stopped, see logs/eco_3.log                              failed, dropped

These are OpenROAD's readings, about 0.2 ns worse at the slow corner than sign-off's. The third round's
repair_timing stopped on an OpenROAD error, ``RSZ-0074 Failed to build tree from global routes for pin
'u_combiner/_43267_/Y' ... found route to 1 pins, expected 2``, which at f31c04f stopped the whole ECO
stage. From 529de42 such a round is dropped as one that reads worse; the ECO stage ran again from the
routed database and gave the same first two rounds, and ``10_eco`` is ``eco_2``. The cause inside OpenROAD
was not read.

The skew stage on sign-off's extraction of ``10_eco`` repaired 11 nets for slew and capacitance, moved 9
leaf buffers (``held[65]``'s and eight of three symbol store entries, each 472 to 877 um from its group
buffer and 64 to 140 um from the one it moved to), delayed 11 weight solver capture registers by one
``buf_1`` each (``determinant[33..35]``, ``total[1..3][49..51]``), added 8 hold buffers and rerouted 47
nets, with no routing violation. A trial of the same stage on a copy of the first ECO run's ``eco_2`` at 4
threads (output ``skewtest15``) read setup 0.087 ns and hold 0.076 ns in OpenROAD on sign-off's extraction,
and the project's clock report passed on it at 2.684 ns.

Sign-off
--------

signoff-12 on ``build/rel15a/11_skew`` (sha256 a98ec352fa19b515, GDS 8cd926d7304f5dd5)::

    PASS  crossings    14 of 14 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  drc          3 of 3 items passed, 2683 s
    PASS  lvs          11 of 11 items passed
    OPEN  mutants      1 of 2 items passed
    SIGNOFF OPEN churr_demod (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check is not applicable in a checkout outside the project's folder; ``signoff lock`` passes in the
project's checkout and in CI. The mutant draw over all modules is 24 of 30 (release 1.4: 25), 17 of 20 in
control logic; its one new survivor is the configuration crossing's new test bypass
(``rtl/ring_if.sv:208``, ``test_mode`` stuck at 0 in ``dclk_synced_n``), which changes test mode only and
which no bench of the sign-off configuration runs. The reset race bench's test-mode trials (commit
7c32557) catch it: with that line taken out, the six STATUS and FRAME_ERR reads across a dclk reset with
``test_mode`` high return the old value (``miss: STATUS read, dclk reset 15.0 ns before the rclk edge that
takes byte 1, test_mode high: bytes 2 and 3 read 000c, not zero with the crossing in reset from the
assertion``), and ``make reset-race-fault`` runs that copy. The ``tool:`` row stands. The own checks on the
export all pass::

    SCAN SHIFT PASS: 10 chains of 1201, 1201, 1201, 1201, 1201, 1201, 1196, 173, 173, 410 flops traced ... and shifted, 2339 cycles in all
    RESET X PASS: no control output unknown over 140000 dclk cycles, after the resets together and each alone
    RESET RACE PASS: lane and ring resets with their clears apart in either order ...
    SOLVE BOUND PASS: every solve_cycles figure of workload, one_offset within 96 cycles
    ACCUMULATE PASS: all 1944 covariance accumulator bits accumulate in one cycle in build/rel15a/1_synth.v
    UTILIZATION PASS: utilization 54.8% of the core in build/signoff12/layout/final.odb
    insertion delay 2.684 ns at u_symbol_store/g_carrier[1].g_entry[3].finger[1]$_DFFE_PP_/CLK, limit 2.7
    skew 0.472 ns between late arrivals, limit 0.6
    CLOCK REPORT PASS: build/signoff12/layout/final.odb
    LANE REPORT PASS: build/signoff12/layout/final.odb
    SRAM HOLD PASS: build/signoff12/layout/final.odb
    GATE ENABLE PASS: 71 of 73 gates take their enable from a flip-flop through buffers or inverters only ...

The reset race bench in this sign-off is that of e486d64, without the test-mode trials; ``make reset-race``
with them passes (run by hand on 7c32557: ``test-mode trials: 0 of 7 failed``).

=====================================  ==========================  ==========================
figure                                 release 1.4 (signoff-11)    release 1.5 (signoff-12)
=====================================  ==========================  ==========================
setup, func, slow / typ / fast (ns)    0.014 / 1.925 / 2.728       0.312 / 1.866 / 2.689
hold, func, slow / typ / fast (ns)     0.192 / 0.133 / 0.050       0.274 / 0.182 / 0.095
setup, shift, slow / typ / fast (ns)   0.931 / 3.946 / 5.609       0.598 / 3.710 / 5.445
hold, shift, slow / typ / fast (ns)    0.192 / 0.133 / 0.050       0.252 / 0.147 / 0.082
dclk insertion delay (ns)              2.947                       2.684
dclk skew, all sinks (ns)              0.533                       0.472
clock-pin slew at typical (ps)         54.37                       54.76
SRAM clock leads (ns)                  0.089 to 0.215              0.196 to 0.256
power on the workload (mW)             24.744                      23.754
static IR drop                         0.109% (1.30 mV)            0.059% (0.71 mV)
synthesized cells, logic cells         87,165, 69,656              87,085, 69,609
placed cells, utilization              95,261, 54.9%               94,387, 54.8%
registers, longest dclk chain          9,157, 1,201                9,158, 1,201
line and branch coverage               99.5% and 95.9%             99.5% and 95.7%
lane clock skew, lane 0 / 1 (ns)       0.145 / 0.148               0.176 / 0.154
lane setup / hold slack at least (ns)  4.167 / 4.764               4.168 / 4.771
mutants, all modules / control         25 of 30 / 17 of 20         24 of 30 / 17 of 20
=====================================  ==========================  ==========================

Where release 1.5 reads worse, the cause as far as it was read:

* Setup in ``func`` at typical and fast (1.866 / 2.689 ns against 1.925 / 2.728): the worst paths there are
  the lane reset legs' recovery checks as before; not read further.
* Setup in ``shift`` (0.598 ns at slow): ``rst_dclk_n`` through the synchronizer's test bypass, whose five
  gates and first buffer (``nand2_2``, ``inv_4``, ``a21oi_2``, ``buf_2``, ``inv_2``) drive 160 to 303 fF each
  (4.3 ns to the buffer tree, against 1.9 ns in release 1.4), then a tree of ``buf_2`` cells to the
  combiner's weight banks (3.1 ns), against the one-period bound. The bypass gates sit where this placement
  put them; the bound is met.
* Clock-pin slew at typical (54.76 against 54.37 ps): the ``buf_16`` group buffers of the gated branches;
  within the 150 ps limit.
* Branch coverage (95.7% against 95.9%): the crossing's new branches; not read further.
* Lane clock skew (0.176 / 0.154 ns against 0.145 / 0.148): lane capture registers of a new placement; not
  read further, within the 0.5 ns limit.
* Mutants over all modules (24 against 25): the new survivor above.
* The views' ``out_ready`` setup at slow (0.530 ns in views-8 against 1.446 ns in views-7, 0.532 ns at the
  chip in chip-8 against 1.447): its path into the combiner's skid buffer took a hold buffer
  (``dlygate4sd3_1``, 0.62 ns at slow) from hold repair, and runs through ``nor2_1`` and ``inv_1`` gates with
  fanouts of 6 and 7; its hold at fast rose from 0.114 to 0.321 ns.

Views and chip
--------------

``make views BUILD=build/rel15a THREADS=4 VIEWS=build/views8 VIEW_RUN="make views (views-8)" -o eco-gds``
on a checkout of ac1f422 and then 4024aa7 (run views-8). On the first checkout the model writer stopped at
the fast corner (``FLW-0044 rst_dclk_n is bounded to registers of 0 clocks``): the ``set_max_delay`` from
``rst_dclk_n`` also ends paths at the test bypass's gate, where ``test_mode`` is held, and on this database
that end (slack 8.116 ns) came before the reset synchronizer's (8.127 ns). ac1f422 has the model writer read
only ends at a register or port; the compare then read the model 0.012 ns better than flat timing, which
still took the gate's end, and 4024aa7 has flat timing do the same. The views then give ``LANE REPORT PASS``
and ``VIEWS COMPARE PASS: no figure over 0.005 ns better or 0.1 ns worse``. ``make views-lef-compare
VIEWS=build/views8 RELEASE_LEF=<release 1.1's place-stage abstract>`` gives ``LEF COMPARE PASS: outline and
all 98 pins (167 shapes) equal to the released abstract``. ``make chip VIEWS=build/views8 CHIP=build/chip8
THREADS=4`` (run chip-8)::

    CHIP PASS: func slow: setup 0.532 ns, hold 0.351 ns
    CHIP PASS: func fast: setup 3.119 ns, hold 0.086 ns
    CHIP PASS: shift slow: setup 0.542 ns, hold 0.227 ns
    CHIP PASS: shift fast: setup 5.409 ns, hold 0.068 ns

The least setup is at ``out_ready`` (above); the least hold in ``func`` is 0.086 ns (chip-7: 0.010 ns at
``slot_strobe``).

Not run: ``signoff run --release`` (a release admits no open item), ``make chip-fault`` and
``make views-compare-fault``.

.. image:: release-1.5.png
   :alt: routed layout of release 1.5, Metal2 to Metal5
