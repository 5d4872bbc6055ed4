power-4: the third form of the gated tree, and release 1.2
============================================================

Run power-2 met the power target (24.239 mW against 50.5 mW) but left two figures of the release rules
short: the latest ``dclk`` register at 2.902 ns against the plan's 2.7 ns, and setup in ``func`` at the
slow corner at 0.106 ns against the project's 0.2 ns. Run power-3 held the second form of the gated tree,
a trunk for the gates with the tree builder's own gated trees, which improved both figures but did not
route. This record holds the third form, judged at the tree stage, and the runs that release run power-2's
database as release 1.2 with both figures listed as misses.

The third form: the flow's own gated branches on the gates' trunk
-------------------------------------------------------------------

Run power-3 read the trunk's gain at the tree stage and on the first global routes, and its failure in the
global route after repair, over the c2 symbol SRAMs, where the tree builder's trees for the gated nets of
the symbol store's queue entries and of the solver cross the pair. Run power-2's gated branches, built by
the flow (``rebuild_gated_tree``: ``sg13g2_buf_4`` clusters of at most eight registers within 60 um,
``sg13g2_buf_8`` groups of eight, one ``sg13g2_buf_16`` beside the gate), had routed. The third form keeps
the trunk (each ``dclk`` gate at the centre of its registers, on a net of its own from a buffer beside the
port) and hangs the flow's own branches below the gates. The tree builder builds only each port's tree
and the trunk (``clock_tree_synthesis -clk_nets``).

Each run below ran ``flow/cts.tcl`` of the form named on flow12's placement (``build/flow12/5_place.odb``,
commit cbc1929), up to the timing repair or up to the balancing, and read the registers' arrivals with the
placement's wire estimate at the slow corner, as the probes of run power-3 did. The first ran through
``make`` at eight threads; the others were scratch copies of the flow run directly, at four or six threads.

==============================================  =====================  ======================================
form                                            latest register        note
                                                before balancing (ns)
==============================================  =====================  ======================================
run power-2's tree (flow12's log, reference)    2.711                  free registers to 2.512 once 34 gates
                                                                       were raised
a: gated nets left bare while the tree builder  7.207                  the tree builder took the trunk's
runs, the flow's branches built after it                               buffer for a macro pin and read its
(stopped in the repair)                                                delay through the bare gated nets, so
                                                                       it delayed the free registers' tree by
                                                                       58 buffers, to 5.9 ns at its root
b: as a, with ``-no_insertion_delay``           4.253                  no delay buffers, but a tree of
                                                                       2,438 um average sink wire for the
                                                                       free registers; stopped after the
                                                                       balancing
c: the flow's branches built ahead of the tree  3.187                  the tree builder then read each gate's
builder (commit e567f90)                                               real branch: 12 delay buffers; free
                                                                       registers to 2.411 ns once 19 gates
                                                                       were raised
d: as c, each level of a branch grouping loads  2.680                  84 slew-split buffers against c's 224;
within four times the span of the level below                          free registers to 2.411 ns; 20 gates
                                                                       raised
e: as d, the trunk's buffer off the port while  2.984                  the gates reached the trunk at 1.53 to
the tree builder runs                                                  1.60 ns, later than in d, and none of
                                                                       40 gates found an earlier net
==============================================  =====================  ======================================

Form c is the one committed as e567f90. Its gates reached the trunk at 0.80 to 1.46 ns and its branches
took 0.3 to 1.1 ns, about as in run power-3, with one exception that set the figure: the solver's tag gate,
whose 226 registers lie between x 1,316 and 2,165 um and y 249 and 1,263 um. The flow's clusters are
bounded to 60 um, but its groups above them were bounded by count alone, so one ``sg13g2_buf_8`` group
buffer drove clusters 800 um apart; the slew split then put a buffer before each, and the branch's last
registers came 1.6 ns after the gate. Form d bounds each level's groups to four times the span of the
level below. That removed the tag gate's outlier (its branch then took 0.65 to 1.24 ns) and most of the
slew splits, and left the covariance estimator's partial-sum gate last, at 2.680 ns: its 242 registers
come 0.78 to 0.95 ns after the gate, the gate reaches the trunk at 1.48 ns, and no tree net within 600 um
is early enough to raise it. Form e tried to save the two buffers that the tree builder puts ahead of the
trunk's buffer, and made the trunk later instead.

Form d's latest register, 2.680 ns, is 0.03 ns ahead of run power-2's at the same stage. Run power-2's
latest register went from 2.707 ns at the tree stage to 3.012 ns on the first global routes and to
2.902 ns at sign-off, so a gain of that size does not reach the plan's 2.7 ns, and the form was not built
further. Commit 8aed112 took the tree back to run power-2's form; forms d and e were scratch copies and
are not in the repository.

What limits the two figures
---------------------------

The three forms bound the trade. A gated tree fast enough for the plan's 2.7 ns (the tree builder's, 0.5 to
0.9 ns per branch) crosses the c2 symbol SRAMs and their channel with clock wires on Metal4 and Metal5, where
the route has no room left once timing repair and the SRAM input buffers are in (run power-3, three tries and
two probes). A tree that routes (run power-2's) takes 0.7 to 0.9 ns per branch over banks whose registers
placement spreads over a millimetre, hangs its gates where the tree has room, and lifts the whole tree to its
latest branch; this attempt's trunk with such branches gave 2.680 ns at best, 0.03 ns ahead of it. Neither was
shown to meet both the insertion delay and a route; a placement that keeps each gated bank's registers
together is the change that would remove the trade, and it has not been tried. The setup target follows the
tree: the worst paths run between gated banks of the weight solver whose branches arrive 0.35 ns apart.

After three forms, the project releases run power-2's database as release 1.2, with the power target met,
every sign-off check but the mutant draw passing, and the two figures listed as misses in
``signoff/pending`` and the README.
