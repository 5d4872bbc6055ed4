grt-1: global route of cts-7
============================

``flow/grt.tcl`` removed 166 ``rebuffer`` cells, routed with adjustments of 0.65, 0.5, 0.15 and 0.15 on
Metal2 to Metal5, repaired on the routed wires and then repaired antennas.

.. code-block:: text

   Metal2          304743        130193           42.72%             0 /  0 /  0
   Metal3          562654        247475           43.98%             0 /  0 /  0
   Total          2566194        638518           24.88%             0 /  0 /  0
   global route: setup WNS -2.314 ns, TNS -864.3 ns; hold WNS -0.363 ns, TNS -38.3 ns
   global route after repair: setup WNS -0.924 ns, TNS -83.3 ns; hold WNS 0.012 ns, TNS 0.0 ns
   [INFO ANT-0002] Found 0 net violations.

The overflow is zero. Setup at global route is read with global-route parasitics and the adjusted layers,
which read worse than the extracted wires; the worst path is still ``u_combiner/product_im[71]``. Detailed
routing was started from this database with setup not met, because of the time left; its extracted
figures decide whether the ECO stage or a new tree is the next step. Antenna repair took two rounds of
jumpers and diodes (121 jumpers, 274 diodes) to reach zero violations.
