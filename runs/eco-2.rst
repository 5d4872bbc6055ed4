eco-2 and signoff-3: the second ECO round and the whole sign-off on it
======================================================================

eco-2 (``flow/eco.tcl``, round 2, 8 threads, commit ba10a7a) started from ``10_eco`` with sign-off's own
extraction of it, 20% slew and capacitance margins and 0.1 ns of setup margin:

.. code-block:: text

   routed: setup WNS -1.176 ns, TNS -59.7 ns; hold WNS 0.067 ns, TNS 0.0 ns
   [INFO RSZ-0034] Found 112 slew violations.
   [INFO RSZ-0036] Found 220 capacitance violations.
   [INFO RSZ-0038] Inserted 76 buffers in 297 nets.
   final |  0 | 85 | 0 | 0 | 64 | +0.0% | -0.400 | -1.7 | -0.9 | 10 | u_cov_estimator\/partial_high\[1\]\[41\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 10 hold buffers.
   507 nets rerouted

The router ended at 0 violations and 0 antenna violations. OpenROAD reads sign-off's SPEF of 10_eco at
-1.176 ns where sign-off reads -0.951 ns; 428 nets of the weight solver's clock-gate enables are not found
in the SPEF under their names (STA-1650) and stay unannotated in the ECO. The repair also printed 601
``RSZ-0075 makeBufferedNet failed`` warnings, on drivers such as ``u_dclk_reset/synced_n`` and
``u_cov_estimator/partial_high[1][2]``: those long nets were left as they were.

=====================================  ==============  ==============  ==============
sign-off, slow corner unless named     9_final         10_eco          11_eco
=====================================  ==============  ==============  ==============
setup WNS, func (ns)                   -1.974          -0.951          -0.622
setup failing endpoints, func          71              33              15
setup TNS, func (ns)                   -43.46          -9.67           -2.71
hold WNS, all modes and corners (ns)   -0.071          0.078           met
slew pins over                         101             51              69
capacitance pins over                  101             71              30
clock-pin slew at typical (ps)         427.3           423.6           423.2
=====================================  ==============  ==============  ==============

The rounds converge slowly: each fixes the nets it sees, and the nets it reroutes come out heavier than
estimated. What remains are millimetre-long nets from single-drive cells in the covariance estimator, the
weight solver and the reset tree (``u_dclk_reset/synced_n`` drives 424 fF). The layout picture shows the
cause: the logic sits in two bands along the macro channels and crosses the die on Metal5, while the west
quarter holds little. The next step is at placement, not in a third round: keep each unit's registers
and arithmetic together (regions or placement weights for the covariance estimator and the weight solver),
buffer the reset tree as a tree, and calibrate the flow's wire model to sign-off's extraction so that
repair before routing sees these nets.

signoff-3 is ``make signoff BUILD=build/flow2 THREADS=8 SIGNOFF_ARGS=--record`` at commit ba10a7a, on
``11_eco``, all checks, in 52 minutes (DRC 2,765 s):

.. code-block:: text

   FAIL  slack        38 of 41 items passed
         fail setup/func/slow_1p08V_125C: -0.6219 ns (at least 0), u_cov_estimator/partial_high[1][2]$_DFF_P_/Q to
              u_cov_estimator/product_ar[17]$_DFF_P_/D; 15 of 19203 endpoints miss, by 2.709 ns in all
   OPEN  electrical   7 of 19 items passed
   OPEN  clocks       26 of 28 items passed (clock-pin slew at typical 423.18 ps, 21 of 9089 pins over)
   OPEN  rtl          5 of 6 items passed
   FAIL  record       nothing fails under the pending row churr_demod:record (the run wrote runs/signoff.csv)
   PASS  drc, lvs, routing, antenna, placement, grid, ir, power, crossings, equiv, structure, gatesim, bench,
         coverage, mutants, sdc, constrained, exceptions, macros, corners, parasitics, goals
   SIGNOFF FAIL churr_demod (not signed off): 25 passed; failed: slack, record; open: rtl, clocks, electrical

Setup, func: -0.622 / +2.084 / +3.081 ns at the slow, typical and fast corners; hold, func: +0.191 / +0.118
/ +0.084 ns; setup, shift: +2.195 / +4.675 / +6.076 ns; hold, shift: +0.191 / +0.118 / +0.079 ns. 84,529
placed cells, utilization 53.3%, die 2,693.8 by 1,806.8 um (4.867 mm2), core 2,673.6 by 1,784.2 um
(4.770 mm2), power 61.6 mW, static drop 0.087%. Own checks on 11_eco with sign-off's parasitics: scan
shift, reset-x, solve bound, accumulate, utilization, lane report and SRAM hold pass (worst SRAM input hold
0.066 ns); the clock report fails (insertion 2.403 ns, skew 0.840 ns, two SRAM clock pins 0.043 and
0.053 ns late).
