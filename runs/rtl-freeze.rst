RTL freeze
==========

The RTL is frozen at commit 0b4153e. The first full pass to a routed database called for two RTL changes,
each from a report line:

- 36e04a8: the combiner's complex multipliers in two stages, from the first routed run's setup miss at the
  multiplier registers (``u_combiner/product_im[71]``, -0.92 ns at global route, -2.16 ns in sign-off).
- 0b4153e: the pass sum over all multipliers registered in the product stage, from global route grt-2
  (``u_combiner/out_q[9]``, -0.83 ns: a five-term sum, rounding and saturation in one cycle).

The setup misses that remain on the routed database after it (signoff-2, eco-2) are spread over the
covariance estimator and the weight solver and come from routed wires heavier than their estimate, not
from logic depth at the clock: the same paths meet timing at placement and the tree stage. Later RTL changes
need a reason from a report, a review finding or a failing test, and name it in their commit.
