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
f: run power-2's tree (no trunk) with d's       2.794                  90 slew-split buffers; free registers
span-bounded branch groups                                             to 2.512 ns once 33 gates were
                                                                       raised; the despreader's pilot gate,
                                                                       left at a leaf at 2.03 ns, came last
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

Form f put d's branch groups into run power-2's own tree, to see whether the shorter branches alone
let the gates hang lower: they did not, since the gates that set run power-2's figure sit at the leaves
where no earlier net is within reach, and the latest register came 0.08 ns later than run power-2's.

Form d's latest register, 2.680 ns, is 0.03 ns ahead of run power-2's at the same stage. Run power-2's latest
register went from 2.707 ns at the tree stage to 3.012 ns on the first global routes and to 2.902 ns at
sign-off, so a gain of that size does not reach the plan's 2.7 ns, and the form was not built further. Commit
20eaa81 took the tree back to run power-2's form; forms d, e and f were scratch copies and are not in the
repository.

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

Release 1.2
-----------

Release 1.2 is run power-2's database (``build/flow12/10_eco.odb``, sha256 a3b94efe166f0e29): the design
and flow of commit cbc1929, which every later commit builds unchanged (``git diff cbc1929`` touches no
stage's input; it adds the LEF comparison, the power scripts, the proofs and the power goal). The runs
below read that database from a checkout of commit e139550, each into its own folder.

Sign-off: run signoff-7
~~~~~~~~~~~~~~~~~~~~~~~

``make signoff BUILD=build/flow12 SIGNOFF_ARGS=--record SIGNOFF_OUT=build/sig14 THREADS=8`` found every
stage up to date and ran sign-off and the project's own checks on the database. It ends SIGNOFF OPEN:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  clocks       28 of 28 items passed
   PASS  electrical   19 of 19 items passed
   PASS  power        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   PASS  drc          3 of 3 items passed, 2498 s
   PASS  goals        5 of 5 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=24.239 period_ns=8.477 setup_slack_ns=0.10556 hold_slack_ns=0.048351 ...
   SIGNOFF OPEN churr_demod (not signed off): 27 passed; open: mutants; not applicable: lock, frozen,
   rebuilt, levels, faults, record

Every check passed but the mutant draw over all modules, which stays one under its bar for the reason of
its ``tool:`` row in ``signoff/pending`` (sign-off's proof of two power-saving mutants; the project's
proofs show both equivalent). The figures are run power-2's, since the database is the same: 24.239 mW on
the workload at the typical corner, setup 0.106 ns and hold 0.048 ns. ``runs/signoff.csv`` now holds this
run's figures in place of release 1.1's. The lock check had nothing to compare, since the checkout had no
locked copy beside it; ``.ci/run`` compares the lock.

The own checks on sign-off's export: scan shift (10 chains, 1,208 flip-flops in six of the seven ``dclk``
chains), the four-state reset run, the solve bound, the one-cycle accumulate, utilization (54.7%), the lane
report, the routed SRAM hold and the gate enables pass. The clock report fails, as listed:

.. code-block:: text

   insertion delay 2.902 ns at u_symbol_store/g_carrier[1].g_entry[2].finger[0]$_DFFE_PP_/CLK, limit 2.7
   skew 0.563 ns between late arrivals, limit 0.6; 0.816 ns from the earliest early arrival, with the derates
   CLOCK REPORT FAIL: insertion delay 2.902 ns over 2.7

Every SRAM clock leads its capture registers, by 0.197 ns (``u_smp0``) to 0.261 ns (``u_sym_c0a1``);
``u_sym_c1a1``, 0.024 ns ahead in release 1.1, is 0.244 ns ahead.

The release bars: run release-1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/churr_demod.toml -D build=build/flow12 -D stage=10_eco --release --out
build/release12b -j 7`` on the same checkout, with signoff-7's figures in ``runs/signoff.csv``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 703 s
   PASS  lvs          11 of 11 items passed, 705 s
   FAIL  mutants      1 of 2 items passed, 943 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL churr_demod (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen,
   rebuilt, levels, faults

A release admits no open item, so the mutant draw that signoff-7 left open fails here; every other check
passes. A first run of the release bars, started before signoff-7 had written its figures, also failed
the record check on the four figures that the gating changed (power, cell area, wire length and excepted
endpoints against release 1.1's), and is superseded by this one.

Views and chip: runs views-5 and chip-5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views BUILD=build/flow12 THREADS=4 VIEWS=build/views12 VIEW_RUN="make views (views-5)" -o eco-gds``
wrote the hand-off views of the database with sign-off's extraction of it, each corner in a session of its
own, in about 15 minutes. Every model and each mode's standalone constraints read every port within
0.001 ns of flat timing, in both modes at both corners (``churr_demod_models.rpt``):

.. code-block:: text

   comparison         corner  ports  most better, setup (ns)          most better, hold (ns)
   model func         slow       92   +0.000 scan_in[8]                +0.000 ring_in_data[2]
   model func         fast       92   +0.000 scan_out[8]               +0.000 scan_out[7]
   model shift        slow       92   +0.000 rx1_data[1]               +0.000 ring_in_data[2]
   model shift        fast       92   +0.000 scan_out[8]               +0.000 scan_out[7]
   func constraints   slow       92   +0.000 scan_in[8]                +0.000 scan_out[7]
   func constraints   fast       92   +0.000 scan_out[8]               +0.001 scan_out[7]
   shift constraints  slow       92   +0.000 rx1_frame                 +0.000 scan_out[7]
   shift constraints  fast       92   +0.000 scan_out[8]               +0.001 scan_out[7]
   VIEWS COMPARE PASS: no figure over 0.005 ns better or 0.1 ns worse

The lane report was written again (``churr_demod_lanes.rpt``):

.. code-block:: text

   corner  lane  clock skew (ns)  data spread (ns)  paths  setup slack (ns)           hold slack (ns)
   slow    0     0.147                       0.018     34    4.196 rx0_data[5]           4.749 rx0_frame
   slow    1     0.167                       0.035     34    4.163 rx1_data[1]           4.774 rx1_frame
   fast    0     0.075                       0.007     34    4.276 rx0_data[5]           4.856 rx0_frame
   fast    1     0.095                       0.013     34    4.261 rx1_data[1]           4.871 rx1_frame
   limits: skew 0.5 ns, spread 0.5 ns across the nine bits and both capture edges, slack above zero
   LANE REPORT PASS

The abstract keeps release 1.1's outline and every pin
(``make views-lef-compare RELEASE_LEF=build/views11/churr_demod.lef``, against the abstract of release 1.1
written by ``make views`` on the rebuilt release 1.1 database, run power-1):

.. code-block:: text

   outline: released 2711.04 x 1818.18 um, new 2711.04 x 1818.18 um
   pins: 96 signal pins and 2 supply pins (VDD, VSS) compared by name, direction, use, layer and rectangle
   LEF COMPARE PASS: outline and all 98 pins (167 shapes) equal to the released abstract

``make chip VIEWS=build/views12 CHIP=build/chip12 THREADS=4`` took the views into the chip floorplan, and
passes both modes at both corners (estimates, since they rest on the abstract and the models):

.. code-block:: text

   CHIP PASS: 71 TopMetal1 supply pins reached from TopMetal2 by 1704 via arrays
   CHIP PASS: 96 nets routed with no violation
   CHIP PASS: func slow: setup 0.331 ns, hold 0.169 ns
   CHIP PASS: func fast: setup 3.023 ns, hold 0.010 ns
   CHIP PASS: shift slow: setup 2.699 ns, hold 0.169 ns
   CHIP PASS: shift fast: setup 6.326 ns, hold 0.010 ns

Against chip-4 (release 1.1), the functional setup at the slow corner fell from 1.216 to 0.331 ns, at
``out_ready`` into the combiner's skid buffer, and the least hold at the fast corner from 0.089 to
0.010 ns, at ``slot_strobe``. Both follow the block's own flat figures (``out_ready`` setup 0.330 ns in the
model comparison; ``slot_strobe`` hold 0.048 ns at the fast corner in signoff-7). The port budgets count
from the mean ``dclk`` arrival at the registers, which the gated tree moved from 1.887 to 2.481 ns at the
slow corner and from 0.856 to 1.065 ns at the fast corner.
``make chip-fault``, ``make views-compare-fault``, ``make views-abstract-fault`` and
``make views-lef-compare-fault`` each failed on their bad input, as they must.
