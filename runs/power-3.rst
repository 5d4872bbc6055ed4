power-3: the gate trunk
=======================

Run power-2 met the power target but left two figures of the release rules short: the latest ``dclk``
register at 2.902 ns against 2.7 ns, and setup in ``func`` at the slow corner at 0.106 ns against 0.2 ns.
Both came from the tree. This record holds the second form of the gated tree: the probes that judged it
at the tree stage, and the full run built with it (flow13).

The probes
----------

Each probe ran a copy of the tree stage (``flow/cts.tcl`` up to the balancing and the SRAM branches, before
timing repair) on flow12's placement (``build/flow12/5_place.odb``, commit cbc1929) with four threads, and
read the registers' arrivals with the placement's wire estimate at the slow corner. The question was why
the gated registers came late. flow12's log shows it: the tree builder clustered each gate with the
registers around it, so that every gated branch started at a leaf, then delayed the free registers by
0.73 ns of delay buffers at the root of their tree to match its own gated H-trees. The flow then rebuilt
the gated branches under the gates (0.7 to 1.3 ns long, since several banks spread over a millimetre:
the 166 registers of one estimator bank span 968 x 806 um) and moved 34 gates up the tree; three, the
solver's back stages among them, found no early net within 600 um.

The form that followed takes each gate off the leaves: the gate hangs on a trunk of its own from the port,
and the tree builder builds the free registers' tree, the trunk and each gated net as separate roots
(``clock_tree_synthesis -clk_nets``), so that each gated net gets its own tree from the gate.

=====================================================  ==================  ====================================
probe                                                  registers (ns)      note
=====================================================  ==================  ====================================
flow12's tree stage (reference)                        2.146 to 2.707      balanced to a target of 2.711
1: trunk of ``sg13g2_buf_16`` built by the flow in     2.945 to 3.308      the port's net, with eight trunk
groups under the port, gates where placed                                  buffers across the die, reached
                                                                           them only at 1.06 to 1.16 ns, and
                                                                           the gates at 2.07 to 2.50 ns
2: trunk built by the tree builder from a buffer       2.187 to 2.559      balanced to 2.459; before the
beside the port, gates where placed                                        slew split and the balancing, the
                                                                           solver's tag gate's registers
                                                                           came last (2.545)
3: as 2, each gate moved to the centre of its          2.061 to 2.407      balanced to 2.406; the latest
registers                                                                  are symbol store queue entries
=====================================================  ==================  ====================================

Probe 1 showed that a trunk of long wires without repeaters costs more than it saves. Probe 2 brought the
gates to 1.28 to 1.38 ns and their registers to 0.5 to 0.9 ns after the gate. Probe 3 moved each gate to
the centre of its registers, where the tree builder's own tree for the gated net starts, so that no gate
drives a long wire to its tree. Probe 3's form went into the flow at commit da15a9e (``gate_trunk`` in ``flow/gates.tcl``, with the
gates that still came late moved up the tree as before, and the flow's own gated branches dropped), and
came out again at commit 1625f74 for the reason below.

The full run
------------

Run flow13 was ``make eco-gds BUILD=build/flow12 THREADS=8`` on commit da15a9e, in a copy of flow12's
folder: synthesis to placement were up to date (the same inputs as flow12's), so it began at the tree
stage. The tree stage gave the same figures as probe 3 (registers 2.061 to 2.407 ns once placed; setup
WNS 0.003 ns and hold 0.056 ns on the placement's estimate after repair, flow12's -0.070 and 0.072 ns).
The balancing on the first global routes read the latest register at 2.717 ns, against flow12's 3.012 ns,
and balanced the others to within 0.35 ns of it; setup on the global routes read -0.793 ns before repair
against flow12's -3.809 ns.

The global-route stage then failed, three times:

* The incremental route of the nets that repair and the SRAM input buffers had touched spent over an hour
  in congestion rounds, each taking the non-default rule off one more gated root net around the symbol
  store (GRT-0273); the run was stopped. The tree builder had given 176 clock nets that rule, against 98 on
  flow12's tree.
* With the rule taken off the gated trees and the trunk (150 nets; commit f6a2d9b), the same incremental
  route did the same, now on ``dclk``'s own root net; the run was stopped.
* With the repairs routed again from scratch (commit bfd58f9), the first full route took 4 minutes and
  the second ended congested (GRT-0116): 656 gcells over their capacity, 394 of them taken by clock nets
  alone where Metal4 and Metal5 had no room left, all over ``u_sym_c2a0`` and ``u_sym_c2a1`` and in the
  120 um channel between them (x 1,600 to 2,600 um, y 600 to 1,200 um). Clock nets route only on Metal4
  and Metal5, and the gated trees of the symbol store's queue entries and of the solver, whose registers
  lie on both sides of that pair, and the trunk that reaches their gates cross it.

Setup repair on the global routes ended at -0.110 and -0.129 ns in the first two tries (the flow's own estimate;
on flow12's ECO database the flow's timing with sign-off's extraction read -0.100 ns on the paths where
sign-off read 0.106 ns), against flow12's -0.217 ns, so the trunk also helped the
setup target; no try reached detailed routing. Commit 1625f74 took the flow back to
run power-2's form, which routes, so that the head builds.

Next
----

The trunk's gain is at the tree stage and holds on the first global routes; what it lacks is a route over
the c2 symbol SRAMs. Two probes ran the tree, balance and global-route stages of commit bfd58f9's flow on
flow12's placement (eight and six threads, scripts run directly in scratch folders, not
through make), each with one change:

=============================================  ================  ==============================================
probe                                          latest register   route after repair
                                               on global routes
=============================================  ================  ==============================================
4: each gate left where placement put it,      2.938 ns          congested (GRT-0116): 4,464 gcells over, 619
beside its enable register (probe 2's form)                      with clock nets alone, around the c2 pair
5: clock nets allowed on Metal3 to Metal5      2.818 ns          congested (GRT-0116): 1,218 gcells over, 582
(gates at the centre of their registers)                         with clock nets alone, around the c2 pair
=============================================  ================  ==============================================

Neither the gates' place nor a third clock layer clears the route, and both read the latest register later
than flow13 did (2.717 ns), Metal3's wires being slower. What the three routes share is the tree builder's
own trees for the gated nets. A likely cause, read from the tree builder's log but not shown by a run, is
that it places their buffers at the taps of an H-tree drawn over each net's whole register region, the c2
pair and its channel included, where the SRAM input buffers already sit. The next attempt therefore keeps the trunk and builds the gated branches by the flow's own clustering (run power-2's
branches, which routed), hung on the trunk from the gates at the centre of their registers; that has not
been run.
