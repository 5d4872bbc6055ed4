cts-10 to cts-13: clock slew and dclk balance after the tree
=============================================================

The routed database of 0b4153e missed dclk's skew limit (0.840 ns over all sinks, 0.794 ns at the registers)
and the clock-pin slew limit (423.2 ps at the typical corner), and its worst setup paths in the weight solver
launched from registers 0.65 ns later than their capture registers (2.446 against 1.799 ns at global route).
The tree stage's database of the calibrated placement (place-7, ``build/flow3``) showed both causes:

.. code-block:: text

   clknet_7_91__leaf_dclk_regs 6 loads, 441 um across, 0.772 ns slew at the slow corner
       driver clkbuf_7_91__f_dclk_regs (sg13g2_buf_16) at x 2,488 um; loads five leaf buffers near x 2,000 um
       and the register u_combiner/weight[213] at (2,015, 1,182) um, on a branch net, not a leaf
   insertion delay 2.445 ns, skew 0.886 ns over all sinks, 0.730 ns over the registers

Two steps now follow the tree builder in ``flow/cts.tcl``: every clock net whose loads see more than 0.2 ns
of slew at the slow corner is split into groups no wider than 100 um, each under a buf_8 at its centre; then
dclk subtrees with registers earlier than 0.35 ns before the latest register are delayed by a buf_16 at their
driver, on the highest such net, while the subtree's own latest register stays within the target after one
more stage of 0.15 ns. Figures are the project's clock report on each tree stage's database (slow corner,
placement parasitics); global route figures are the flow's own, after repair.

==========  ==========================================  ===========  =========  =========  ================
run         change                                      insertion    skew,      skew,      global route
                                                        (ns)         all (ns)   registers  WNS / TNS (ns)
==========  ==========================================  ===========  =========  =========  ================
cts-9+      calibrated placement, tree as before        2.445        0.886      0.730      -0.743 / -31.8
cts-10      balance with buf_4, target the latest of    latest went  (stopped)  (stopped)  (not run)
            each round                                  2.286 to
                                                        2.993
cts-11      buf_16, target fixed at the first round,    2.184        0.635      0.469      -1.120 / -273.3
            subtrees whose latest is early
cts-12      subtrees with an early register whose       2.294        0.586      0.439      -1.348 / -28.4
            latest stays within the target
cts-13      cts-12 on the ABC-targeted netlist          2.180        0.514      0.396      see pass-4
==========  ==========================================  ===========  =========  =========  ================

cts-10 chased its own target: a weak buffer at the root of a branch delayed and slowed the whole branch, so
the latest register moved later each round. cts-11 delayed 79 whole subtrees, among them launch registers
of the weight solver's long multiplier paths, and global route's TNS grew tenfold. cts-12 delays only what
stays within the target (15 subtrees) and keeps TNS where it was; its worst path is still launched late
(u_weight_solver/operand_b[0][11] at 2.359 ns, captured at 1.876 ns), since the tree's estimate and global
route's wires disagree for some branches. Balancing on global route's parasitics is not done yet.
