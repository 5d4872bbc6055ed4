place-2: lane fences and global placement
=========================================

With the new synthesis the setup slack after repair at placement was -0.54 ns before legalization, but
-7.25 ns in the placed database:

.. code-block:: text

   u_cov_estimator/product_ar[18]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.82   15.08   -7.25 (VIOLATED)

The cells of that path zigzagged between x = 10 and 200 um at the west edge. Global placement runs without the
lane fences, because the placer diverges with them (GPL-0305, the macro keep-outs counted as fixed area inside
each fence). It had put covariance estimator logic where the fences are, and the legalizer then pushed it out
of the exclusive regions, by up to 198 um.

The fences now stand as plain placement blockages during global placement, so that other cells stay out of
them, and become exclusive regions again, with the lane cells moved inside, before legalization.

=================  ===========  ===========
figure             place-2      place-3
=================  ===========  ===========
setup WNS (slow)   -7.253 ns    -0.346 ns
setup TNS (slow)   -125.5 ns    -6.60 ns
hold WNS           -0.502 ns    -0.416 ns
overflow           1,441        0
largest move       197.6 um     130.9 um
cells              80,277       81,168
=================  ===========  ===========

Place-3 also carries the covariance estimator's new partial-product stage (commit 363263d), which split the
9x9 products of that path over two cycles, so the gain is not the fences' alone.

Both runs time the functional mode with ideal clocks and placement parasitics. Hold is repaired after the
clock tree, which this flow does not build yet. The remaining setup misses are in the combiner's multipliers
and output stage (-0.35 ns) and the weight solver (-0.17 ns). The SRAM read paths have 0.72 to 0.92 ns of
slack with ideal clocks.
