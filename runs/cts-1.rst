cts-1: dclk tree depth, fanout limit and SRAM clock branches
=============================================================

Runs cts-2 to cts-7 built the clock trees on the place-4 database with ``flow/cts.tcl``. Figures are the
project's clock report on the stage's database (slow corner, placement parasitics, late arrivals).

With 200 um between buffers (cts-2) the register tree of dclk was 11 to 12 buffers deep, most of them
repeaters on the trunk at about 0.12 ns each, and the insertion delay was over the specification's limit:

.. code-block:: text

   [INFO CTS-0098] Clock net "dclk_regs"
   [INFO CTS-0102]  Path depth 11 - 12
   insertion delay 2.849 ns at u_combiner/weight[254]$_DFFE_PN0P_/CLK, limit 2.7

The clock wire of this kit is about 2.5 ohm and 0.145 fF per um, so a ``sg13g2_buf_16`` drives 400 um
with about 30 ps of wire delay. At 400 um (cts-3) the tree is 6 to 7 deep and the insertion delay 2.53 ns.

Both runs left the root net of each small tree (both lanes, four gated branches) with 32 cluster buffers,
and dummy loads on further nets, against the kit's fanout limit of 8 that sign-off applies to clocks too.
The dummy loads are now left out, and a net over 8 loads is split by location under buffers of its own.

The SRAM clock pins are taken off dclk before the tree is built. Hung directly on a tree net with room
under the fanout limit, they landed on level 3, 0.45 to 0.55 ns ahead of their capture registers. Each
SRAM now gets a branch of its own from the latest such net, with buffers added one at a time while the pin
stays 0.1 ns ahead of the earliest capture register:

=================  ============  ============  ============  ============
figure             cts-2         cts-3         cts-7         limit
=================  ============  ============  ============  ============
insertion (ns)     2.849         2.533         2.563         2.7
skew (ns)          0.723         0.759         0.803         0.6
SRAM lead (ns)     0.115-0.317   0.161-0.332   0.080-0.309   above 0
largest fanout     32            32            8             8
setup WNS (ns)     -0.269        -0.270        -0.510
=================  ============  ============  ============  ============

The skew stays over the limit. The registers alone spread from 1.98 to 2.53 ns. The late end is a group
of leaf buffers 400 to 870 um from the buffer that drives them (``clkbuf_7_91__f_dclk_regs`` at x 2084,
y 541 um drives leaves at y 1190 to 1250 um, north of ``u_sym_c2a0``). Moving those buffers to their loads
made the late end worse (2.55 to 2.7 ns), so it was not kept. The tree between level 4 and the leaves is the
next thing to work on.

Setup after repair was -0.165 ns in cts-7 and -0.510 ns once legalized. The worst path
(``u_combiner/out_i[2]``) carried eleven ``rebuffer`` cells in series that the repair had strung and then
failed on. Global route removes those chains (166 cells) before it routes. The sweep-free settings of every
run are in ``flow/settings.tcl``; the hold repair added 1,175 delay cells, most on SRAM inputs.
