drt-3 and eco-1: the routed database of 0b4153e and the first ECO round
=======================================================================

drt-3 is the detailed route of grt-3 (``build/flow2``, 8 threads): 0 violations after the router's passes
(22,148 at the first), 29 antenna pins repaired to 0, in about 30 minutes. Sign-off's extraction of the
final database (``-D stage=9_final``, checks slack, clocks and electrical) then read:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -1.974 ns (at least 0), u_combiner/tag_carrier[2]$_DFF_PN0_/Q to
        u_combiner/g_cmul[0].w_i[14]$_DFFE_PN0P_/D; 71 of 19203 endpoints miss, by 43.46 ns in all
   fail recovery/func/slow_1p08V_125C: -1.9305 ns, u_dclk_reset/synced_n$_DFF_PN0_/Q to
        smp_rd_addr[7]$_DFFE_PN0P_/RESET_B; 1481 of 3674 endpoints miss
   fail capacitance/func/slow_1p08V_125C: 101 pins over; worst _23179_/Y 534.2 fF (at most 300)

Global route had read -0.688 ns. The difference is in the wires, not the logic: the same net, ``_05084_``
(``_23179_``, an ``sg13g2_inv_1`` driving seven loads over 645 by 321 um), carries 0.20 pF of wire at
global route and 0.51 pF in sign-off's extraction; ``u_combiner/tag_carrier[2]`` drives a 0.18 pF net
through an ``inv_1`` and a ``nand2_1``. Nets that were under the capacitance limit of 300 fF by the
estimate came out over it once routed, and repair before routing never saw them.

eco-1 (``flow/eco.tcl``, round 1, 8 threads) read sign-off's SPEF of both corners, repaired slew and
capacitance (32 slew, 18 fanout and 103 capacitance violations: 10 cells resized and 47 buffers in 149
nets), setup (95 cells resized, 68 pin swaps; -2.065 to -0.275 ns by its own estimate) and hold (389
buffers), rerouted 1,158 nets to 0 violations and 0 antenna violations.

=====================================  ==============  ==============
sign-off, slow corner unless named     9_final         10_eco
=====================================  ==============  ==============
setup WNS, func (ns)                   -1.974          -0.951
setup failing endpoints, func          71              33
recovery, func (ns)                    -1.931          met
recovery, shift (ns)                   -0.173          met
hold WNS, worst mode and corner (ns)   -0.071          met
slew pins over                         101             51
capacitance pins over                  101             71
clock-pin slew at typical (ps)         427.3           423.6
=====================================  ==============  ==============

The first round's estimate of its own result (-0.275 ns) was again 0.7 ns better than sign-off's, since the
rerouted nets are timed with global-route parasitics until they are extracted. A second round therefore
starts from sign-off's extraction of 10_eco, with 20% margins on slew and capacitance and 0.1 ns on setup.
