cts-8: clock nets on Metal4 and Metal5
======================================

Commit 4f10e8d, database of the two-stage multipliers (36e04a8), ``flow/cts.tcl`` at 8 threads. Figures
are the project's clock report on the tree stage's database (slow corner, placement parasitics, late
arrivals), run on the tree before and after the change.

The first routed run's tree missed the skew limit. On its database the latest register sat behind a leaf
buffer whose input wire alone took 0.6 ns:

.. code-block:: text

   7    0.297    0.049    0.144    1.761 ^ clkbuf_7_90__f_dclk_regs/X (sg13g2_buf_16)
   8    0.035    0.066    0.600    2.360 ^ clkbuf_leaf_318_dclk_regs/X (sg13g2_buf_16)
   insertion delay 2.692 ns at u_combiner/weight[743]$_DFFE_PN0P_/CLK, limit 2.7
   skew 0.857 ns between late arrivals, limit 0.6

The kit's clock wire model is Metal2's, about 2.5 ohm per um; Metal4 has a quarter of that. The same
tree timed with Metal4's model put the latest register at 2.116 ns instead of 2.692. Global and detailed
routing now keep clock nets on Metal4 and Metal5, and the tree is built and timed with Metal4's model.

The first SRAM branch of u_sym_c0a0 came 0.023 ns after one of its capture registers, since its buffer
stage took 0.41 ns against the 0.2 ns allowed for. A branch now moves up the tree, one net at a time,
until its pin is the lead ahead.

=================  ===============  ===============  ===============
figure             before (cts-7)   cts-8            limit
=================  ===============  ===============  ===============
insertion (ns)     2.692            2.062            2.7
skew, all (ns)     0.857            0.590            0.6
skew, registers    0.790            0.454
SRAM lead (ns)     -0.023 to 0.367  0.039 to 0.256   above 0
setup WNS (ns)     -0.013           -0.010
hold WNS (ns)      -0.004           0.070
=================  ===============  ===============  ===============

The rebuilt tree of the next RTL revision (0b4153e, run cts-9) reads insertion 2.255 ns, skew 0.668 ns
over all sinks and 0.516 ns over the registers; the earliest sink is the SRAM clock pin
u_smp0/u_ram/B_CLK at 1.587 ns, 0.217 ns ahead of its capture registers. The skew over all sinks is over
the limit there and is listed as open.
