pass-4: rebuild with the calibrated wire model, the balanced tree and the register-pairing synthesis
=====================================================================================================

``make signoff BUILD=build/flow4 THREADS=8 FINAL=10_eco SIGNOFF_ARGS=--record`` from synthesis, at commit
3a5a808's flow (RTL of 0b4153e), 8 threads. One ECO round only: the second would not have left time for a
whole sign-off run of its database in this session, so the first round's database is the one signed off.

Stages, with the flow's own estimates unless said otherwise:

==========  ============================================================================================
run         result
==========  ============================================================================================
synth-2     2.305 mm2 with the macros (2.269 before ABC had its delay target); 80,316 cells after
            synthesis; sign-off's rtl check passes 7 of 7 on the placed database (8,556 next states
            proved, 0 differences in 64 random runs), crossings 11 of 11
place-8     85,773 cells; setup WNS -0.231 ns, TNS -1.9 ns
cts-13      insertion 2.180 ns, skew 0.514 ns over all sinks and 0.396 ns over the registers (project's
            clock report, placement parasitics); 17 slew buffers, 14 delay buffers
grt-7       -3.254 ns before repair, -1.482 ns (TNS -72.2 ns) after; 0 overflow
drt-4       0 violations and 0 antenna violations
==========  ============================================================================================

Sign-off's extraction of the routed database (``--only slack,clocks,electrical -D stage=9_final``) read far
less than the flow had estimated, where the old wire model had read far more:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.3717 ns (at least 0), u_weight_solver/tag_msb[15][2]$_DFF_P_/Q to
        u_weight_solver/total[2][13]$_DFF_P_/D; 8 of 19201 endpoints miss, by 1.098 ns in all
   fail hold/func/slow_1p08V_125C: -0.005294 ns, u_despreader/half_pipe[0]$_DFF_PN0_/Q to u_smp1/u_ram/A_BM[14]
   fail slew/func/slow_1p08V_125C: 3 pins over; worst u_combiner/partial_qq[2]$_DFF_PN0_/D 2.604 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 7 pins over; worst u_sym_c0a1/u_ram/A_DOUT[15] 70.71 fF (at most 64)
   fail slew/func/typ_1p20V_25C: 431.09 ps (at most 150), u_rx_lane0/q_fall[3]$_DFF_NN0_/CLK; 11 of 9089 pins over

=====================================  ====================  ====================
sign-off on 9_final, slow corner       drt-3 (0b4153e flow)  drt-4 (this pass)
=====================================  ====================  ====================
flow's global route estimate (ns)      -0.688                -1.482
setup WNS, func (ns)                   -1.974                -0.372
setup failing endpoints                71                    8
slew pins over                         101                   3
capacitance pins over                  101                   7
clock-pin slew at typical (ps)         427.3, 21 pins        431.1, 11 pins
=====================================  ====================  ====================

The calibrated model now errs on the safe side, by about 1.1 ns on the worst path, where the old one erred
1.3 ns the other way.

The worst path runs through 30 ``buf_1`` cells in series named ``rebuffer*`` (3.9 ns), left by global route's
setup repair on the weight solver's ``tag_msb`` to ``total`` path; the ECO's rebuffering fails on the same
drivers (``RSZ-0075 makeBufferedNet failed``) and only resizes around them. The chain is pure delay on a net of
one load, and removing such chains after global route's repair (or in the ECO) is the next step.

The clock-pin slew misses are the lanes' falling-edge registers: each has its own ``sg13g2_inv_1`` clock
inverter, cloned by ``repair_clock_inverters`` ahead of the tree builder, and that inverter drives the
register's clock pin. Why the tree's slew step (loads over 0.2 ns at the slow corner with placement
parasitics) did not split or strengthen these nets was not found in this session; sizing the clock inverters
up in the tree stage is the next step.

eco-3 (``flow/eco.tcl``, round 1, on sign-off's extraction of 9_final): routed -0.577 ns by OpenROAD's
reading of the SPEF; 29 buffers in 23 nets for slew, fanout and capacitance; setup repair resized 8 cells
and swapped pins on 52 to -0.344 ns by its own count; 276 hold buffers; 716 nets rerouted to 0 violations and
0 antenna violations.

signoff-4 is ``make signoff BUILD=build/flow4 THREADS=8 FINAL=10_eco SIGNOFF_ARGS=--record`` on ``10_eco``, all
checks, in 53 minutes (DRC 2,679 s):

.. code-block:: text

   OPEN  slack        38 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.5864 ns (at least 0), u_combiner/operand_w[77]$_DFFE_PN0P_/Q to
              u_combiner/partial_ii[46]$_DFF_PN0_/D; 14 of 19201 endpoints miss, by 3.003 ns in all
   OPEN  electrical   13 of 19 items passed (4 slew, 7 capacitance pins over at the slow corner, all at SRAM pins)
   OPEN  clocks       26 of 28 items passed (clock-pin slew at typical 431.12 ps, 11 of 9089 pins over)
   PASS  rtl          7 of 7 items passed
   PASS  lock, design, size, bench, structure, placement, crossings, equiv, coverage, antenna, parasitics,
         corners, grid, constrained, exceptions, sdc, power, routing, macros, ir, lvs, gatesim, mutants, drc
   SIGNOFF OPEN churr_demod (not signed off): 26 passed; open: slack, clocks, electrical

The ECO round made setup worse (-0.372 to -0.586 ns): the new worst path starts with ``fanout47417``, a
``buf_1`` that global route's repair hung on 302 fF (1.58 ns, 1.90 ns of slew), on a net the ECO rerouted.
Hold is met in both modes at every corner (worst 0.073 ns, shift mode, fast corner).

==========================================  ====================  ====================
figure                                      signoff-3 (0b4153e    signoff-4
                                            flow, 11_eco)         (10_eco)
==========================================  ====================  ====================
setup WNS, func, slow (ns)                  -0.622                -0.586
setup failing endpoints / TNS (ns)          15 / -2.71            14 / -3.00
hold WNS, all modes and corners (ns)        0.079                 0.073
slew / capacitance pins over, slow          69 / 30               4 / 7
clock pins over 150 ps at typical           21                    11
rtl check                                   open                  passes
dclk insertion / skew, all sinks (ns)       2.403 / 0.840         2.437 / 0.881
lane 0 / lane 1 skew (ns)                   0.155 / 0.138         0.586 / 0.086
placed cells                                84,529                91,197
power, workload, typical (mW)               61.6                  62.2
==========================================  ====================  ====================

Own checks on 10_eco with sign-off's parasitics: scan shift, four-state reset, solve bound, accumulate,
utilization (53.6%) and SRAM hold pass; the clock report fails on skew (0.881 ns) and the lane report on
lane 0's skew (0.586 ns) and spread (0.518 ns), both at the slow corner. The tree stage had estimated 0.514 ns
of dclk skew; the routed tree is later by 0.26 ns and less even by 0.37 ns, so the balance step works on an
estimate that routing does not keep, and balancing on global route's or the routed tree's parasitics is the
next step for the skew.

The project's clock report also prints a dclk net with 15 loads on the routed database ("largest fanout 15"),
while sign-off's fanout items pass; which net it is was not looked at in this session.
