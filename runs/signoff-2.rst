signoff-2: the whole sign-off on the first ECO round's database
================================================================

``make signoff BUILD=build/flow2 THREADS=8`` with the scripts of commit 186bc0d (RTL 0b4153e), database ``10_eco``
(eco-1 of 0b4153e's routed database), all checks, both modes, three corners, sign-off's own extraction. It
ran to the end in 44 minutes, most of it the DRC deck (2,649 s).

.. code-block:: text

   FAIL  slack        38 of 41 items passed
         fail setup/func/slow_1p08V_125C: -0.95105 ns (at least 0), pil_y0i[5]$_DFFE_PP_/Q to
              u_cov_estimator/partial_low[1][12]$_DFF_P_/D; 33 of 19203 endpoints miss, by 9.67 ns in all
   OPEN  electrical   7 of 19 items passed
         fail slew/func/slow_1p08V_125C: 51 pins over; worst u_combiner/_35445_/A 3.719 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 71 pins over; worst u_cov_estimator/partial_low[1][36]$_DFF_P_/Q 486.3 fF
   OPEN  clocks       26 of 28 items passed
         fail slew/func/typ_1p20V_25C: 423.62 ps (at most 150), u_cov_estimator/product_r00[3]$_DFF_P_/CLK; 13 of 9089 pins over
   OPEN  rtl          5 of 6 items passed
   PASS  drc, lvs, routing, antenna, placement, grid, ir, power, crossings, equiv, structure, gatesim,
         bench, coverage, mutants, sdc, constrained, exceptions, macros, corners, parasitics, goals
   SIGNOFF FAIL churr_demod (not signed off): 25 passed; failed: slack; open: rtl, clocks, electrical, record

Hold passes in both modes at all three corners (worst +0.078 ns, shift mode, fast corner), and setup in the
shift mode (+2.173 ns). Figures: 84,434 placed cells, cell area 1.338 mm2, utilization 53.2%, die
2,693.8 by 1,806.8 um, core 2,673.6 by 1,784.2 um, wire 4.95 m, power 61.6 mW on the workload at the typical
corner (27.5 mW of it in the clock network), static drop 0.086% on VDD and 0.080% on VSS with the grid fed
over all its top straps.

The project's own checks on the same database, with sign-off's parasitics:

.. code-block:: text

   SCAN SHIFT PASS: 10 chains of 1191, 1191, 1191, 1191, 1191, 1191, 1189, 173, 173, 408 flops ... 2327 cycles in all
   RESET X PASS: no control output unknown over 140000 dclk cycles, after the resets together and each alone
   SOLVE BOUND PASS: every solve_cycles figure of workload, one_offset within 96 cycles
   ACCUMULATE PASS: all 1944 covariance accumulator bits accumulate in one cycle
   UTILIZATION PASS: utilization 53.2% of the core
   insertion delay 2.407 ns at u_combiner/weight[471]$_DFFE_PN0P_/CLK, limit 2.7
   skew 0.842 ns between late arrivals, limit 0.6 (0.797 ns at the registers alone)
   miss: u_sym_c0a1/u_ram/A_CLK is clocked 0.044 ns after a capture register of its read data
   miss: u_sym_c2a0/u_ram/A_CLK is clocked 0.051 ns after a capture register of its read data
   CLOCK REPORT FAIL
   LANE REPORT PASS (skew 0.155 and 0.140 ns, spread 0.459 and 0.208 ns at the slow corner; window slack
                     at least 3.616 ns setup and 4.715 ns hold)
   SRAM HOLD PASS (worst 0.075 ns, u_smp1 A_DIN[16], fast corner)

The tree's figures on routed wires are worse than on the tree stage's estimate (cts-9: skew 0.668 ns,
every SRAM pin ahead): the leaf and branch wires that the tree builder sized with Metal4's model carry more
than that once routed, and two SRAM branches came out late. Both are open.
