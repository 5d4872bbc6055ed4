Closure, first round: capture placement, lane branches, rebuffer chains and the global-route wire model
=======================================================================================================

These runs start from signoff-4's flow (05edce3, RTL 0b4153e) and change the flow only. Each was judged at
placement, the tree stage or global route; none of them was routed to the end. Runs flow5 to flow7 reuse the
synthesis, scan, floorplan and power grid stages of flow4, whose inputs these changes leave alone.

Capture registers
-----------------

The lanes' capture registers and the SRAM read data registers were first moved beside their pins after global
placement (flow5). Global route then read -2.637 ns (TNS -2,883 ns) before repair, with nets such as
``_07383_`` in the sample store carrying 0.515 pF over 416 um: the moved registers had left their logic where
the placer put it for the old positions. Placed by script ahead of global placement and held there (flow6),
the same nets stayed short and global route read -2.373 ns (TNS -706 ns) before repair.

Clock non-default rule
----------------------

Clock nets at twice the spacing on Metal4 and Metal5 (flow5, probe on its tree database) made global route read
-5.003 ns (TNS -4,646 ns) against -2.637 ns without the rule, with the detours in the channel between the
lanes and the sample store SRAMs. The rule was dropped; the clock nets keep Metal4 and Metal5 and the tree's
own rule on its root.

Rebuffer chains
---------------

In flow6 the tree stage's setup repair reached -0.754 ns, and the placed tree read -1.972 ns:

::

    u_weight_solver/rebuffer40999/X (sg13g2_buf_2)   0.235   5.065
    ...                                   (43 buf_2 rebuffer cells in series, one load each)
    u_weight_solver/rebuffer40957/X (sg13g2_buf_2)   0.132  10.522
    u_weight_solver/total[2][3]$_DFF_P_/D                   11.635   slack -1.972

Chains of three or more rebuffer cells are now removed after each setup repair, which then runs again
without buffering, in the tree, global-route and ECO stages. In flow7 the longest chain was 49 cells, and
the placed tree read -0.643 ns (TNS -9.8 ns).

Global-route wire model
-----------------------

On flow4's databases global route read -1.482 ns after repair where sign-off's extraction of the routed
database read -0.372 ns. Read with the flow's settings, the same extraction gave -0.577 ns; the other
0.2 ns is OpenStA's reading of the same SPEF against sign-off's and was not explained. Over 39 worst paths
the global-route estimate was 0.79 ns pessimistic on average, all of it in gate delay from 17% more load
capacitance; wire delay and the clock (both edges about 0.3 ns later) matched. Net by net:

==================  ==============  =========================  ================================
routed length (um)  signal nets     routed / global length     extracted / estimated wire cap
==================  ==============  =========================  ================================
under 10            34,815          0.51                       0.54
10 to 25            24,018          0.57                       0.72
25 to 100           20,196          0.67 to 0.70               0.79 to 0.83
100 to 400          9,171           0.77 to 0.86               0.86 to 0.89
400 and more        1,736           0.91 to 0.93               0.90 to 0.93
==================  ==============  =========================  ================================

Global route's grid counts short nets twice as long as they are routed, and the kit's Metal2 and Metal3
figures sit about 20% above the extraction's. Capacitance factors of 0.65, 0.85, 0.95 and 1.0 on Metal2 to
Metal5 brought the 39 paths to within 0.16 ns on average (0.40 at worst, pessimistic) and read -0.901 ns on
the same database. They undercount a third of the nets of 100 um and more by over 10%, so slew and
capacitance repair on global routes keeps 25% in hand. Resistance was far off too (the extraction gives
0.45 ohm/um on Metal2 to Metal5 and 20 ohm a via) but moved setup by only 0.01 ns, and was left. The
repair stops with EST-0104 (inconsistent parasitics state) after the incremental routes of the clock
buffers that balance the tree, even after a full reroute, so the balancing on global routes became a stage
of its own.

Global route of flow7
---------------------

==============================  ============  ============  ==========
step (flow7)                    setup (ns)    TNS (ns)      hold (ns)
==============================  ============  ============  ==========
placed tree                     -0.643        -9.8          0.059
balance stage, global route     -1.037        -51.0         -0.033
global route after repair       -0.898        -14.4         0.063
==============================  ============  ============  ==========

All twenty worst endpoints were the weight solver's ``total`` registers. The worst path starts at
``tag_msb[15][3]``, decodes the rounding bit ``round_bit`` in six gates (1.1 ns) and adds it to the four
partial products in 40 gates of carry logic, with its capture register 0.38 ns earlier on the tree than its
launch register. It is a full cycle of logic that no placement closes, and the reason for the RTL change in
the record rtl-2.
