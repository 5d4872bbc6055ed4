grt-2 and grt-3: the combiner's output stage, then spread paths
===============================================================

grt-2 is the global route of cts-8 (commit 4f10e8d, two-stage multipliers), ``flow/grt.tcl`` at 8 threads:

.. code-block:: text

   Total          2601589        645962           24.83%             0 /  0 /  0
   global route: setup WNS -3.121 ns, TNS -3331.7 ns; hold WNS -0.150 ns, TNS -1.7 ns
   global route after repair: setup WNS -0.847 ns, TNS -91.2 ns; hold WNS 0.048 ns, TNS 0.0 ns

Every one of the worst endpoints was in the combiner's output stage:

.. code-block:: text

   u_combiner/out_q[9]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    9.57   10.41   -0.83 (VIOLATED)
   u_combiner/skid[10]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    9.68   10.51   -0.83 (VIOLATED)

The path starts at ``u_combiner/product_im[27]`` and runs through about 50 gates: the sum of the four
product registers with the accumulator, the rounding shift, the saturation and the output multiplexer, in
one cycle. Commit 0b4153e moves the sum over the multipliers into the product stage as one carry-save tree
and register, so that the accumulate stage adds two terms; the latency is unchanged.

grt-3 is the global route of that RTL (cts-9, build folder ``build/flow2``, 6 threads):

.. code-block:: text

   global route: setup WNS -4.679 ns, TNS -3912.9 ns; hold WNS -0.167 ns, TNS -1.3 ns
   global route after repair: setup WNS -0.688 ns, TNS -10.3 ns; hold WNS 0.001 ns, TNS 0.0 ns

The overflow is zero. The combiner no longer leads: read again in a session of its own (global route
repeated, slightly different), the 135 failing dclk endpoints spread over the covariance estimator
(``product_ar``, ``bank_h1i``), the weight solver (``partial_low``, ``total``, ``divide_r``) and the skid
buffer, worst ``u_cov_estimator/product_ar[17]`` at -0.84 ns. Setup at global route reads worse than on
extracted wires, so detailed routing was started from this database and the rest is left to the ECO on
sign-off's extraction.

The detailed route of grt-2 (drt-2) ended with 0 violations in 25 minutes at 8 threads and one antenna
net after repair; it was not signed off, since the RTL had changed.
