place-1: first placement of the full RTL
=========================================

The first run of the flow on the complete RTL reached placement with a dclk setup slack of -8.84 ns at the
slow corner. The worst paths ran through the covariance estimator's multipliers, built by Yosys as arrays
with ripple carries:

.. code-block:: text

   u_cov_estimator/product_r11[17]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.85   16.68   -8.84 (VIOLATED)
   u_weight_solver/shifted[103]$_DFF_P_/D (sg13g2_sdfrbpq_1)       7.86   11.50   -3.64 (VIOLATED)

A chain of six ``sg13g2_xnor2_1`` at about 1 ns each sat on the worst path. Synthesizing the three large
modules alone and timing them without wires gave:

=================  ==================  =================  ==========================
module             default mapping     Booth              Booth and Kogge-Stone
=================  ==================  =================  ==========================
cov_estimator      +2.55 ns            +2.20 ns           +3.38 ns
weight_solver      -4.34 ns            -1.68 ns           +1.51 ns
combiner           reset fanout only   reset fanout only  reset fanout only
=================  ==================  =================  ==========================

Synthesis now maps multipliers as Booth arrays and carry chains as Kogge-Stone trees. The second worst group
was a recovery path from ``test_mode`` through the reset multiplexers (-4.03 ns). Test mode only changes with
the clocks stopped, so the flow now times with test mode held off and only the scan enable left free.

The global route at placement reported a total overflow of 63,645. TNS and hold of this run were not kept.
