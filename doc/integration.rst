churr_demod integration notes
=============================

churr_demod is delivered as a hard block for the modem top. These notes give what the top owner needs to place
it in the chip floorplan, feed its supplies, clock it and time the paths at its boundary. Every figure names
the run that measured it. Release 1.5, the clock-gated design with the overrun check following the
specification's rule, the ring's status read ordered against a dclk reset and the configuration crossing
taking every dclk reset however short, hands over the views of run views-8 from the database of run rel15a
(``build/rel15a/11_skew``), which run signoff-12 judged: SIGNOFF OPEN, every sign-off check passing but the
mutant draw (the README gives what stays open). It is the release to take, since releases 1.1 to 1.4 carry
faults that it mends; their figures are in their run records (runs/pass-6.rst, runs/power-4.rst,
runs/release-1.3.rst and runs/release-1.4.rst). Figures that rest on the LEF abstract or the timing models, rather than on the block's
own layout, are marked as estimates.

Views
-----

``make views`` writes the views of the released database into one folder. The views of release 1.5 are
those of run views-8, built from run rel15a's database with sign-off's own extraction of it, and run chip-8
took them into the chip floorplan (runs/release-1.5.rst). Their abstract keeps release 1.1's outline and
every pin's name, layer and position (``make views-lef-compare``).

======================================  ========================================================================
view                                    contents
======================================  ========================================================================
``churr_demod.gds``                     layout, with the SRAM and cell layouts merged
``churr_demod.lef``                     abstract: outline 2,711.04 x 1,818.18 um, signal pins on Metal2 and
                                        Metal3 at the edges, supply pins on TopMetal1, obstructions on Metal1
                                        to TopMetal1 over the whole outline
``churr_demod_func_slow_max.lib``,      timing models of the functional mode at the slow and fast corners:
``churr_demod_func_slow_min.lib``,      the late model (``_max``), read with ``read_liberty -max``, and the
``churr_demod_func_fast_max.lib``,      early model (``_min``), read with ``read_liberty -min``
``churr_demod_func_fast_min.lib``
``churr_demod_shift_slow_max.lib``,     timing models of the shift mode, in the same pairs
``churr_demod_shift_slow_min.lib``,
``churr_demod_shift_fast_max.lib``,
``churr_demod_shift_fast_min.lib``
``churr_demod_func.sdc``,               constraints of both modes that read no other file; the port budgets
``churr_demod_shift.sdc``               count from the block's clock pins with the mean register arrival of
                                        each corner written in, and ``::churr_demod_corner`` (``slow`` or
                                        ``fast``, default ``slow``) selects the corner
``churr_demod.v``                       gate-level netlist
``churr_demod_slow.spef``,              parasitics of the routed block
``churr_demod_fast.spef``
``churr_demod_lanes.rpt``               per lane: skew, data spread and slack against the lane window
======================================  ========================================================================

``make chip`` takes these views into a chip floorplan as the top owner does, and fails on an overlap, an
unreached pin or supply, or a failing budget (run chip-5 below). ``make chip-fault`` shows it failing on an
abstract with a pin moved inside the outline and on constraints that name a port the block does not have.

Floorplan
---------

======  ==============================================================================================
edge    ports
======  ==============================================================================================
west    ``rxclk0``, ``rx0_data``, ``rx0_frame``, ``rst_rx0_n`` above ``rxclk1``, ``rx1_data``,
        ``rx1_frame``, ``rst_rx1_n``, towards the lane pads
east    ``out_valid``, ``out_i``, ``out_q``, ``out_carrier``, ``out_first``, ``out_ready``, towards the
        decoder
north   ``dclk``, ``rst_dclk_n``, ``slot_strobe`` in the gap between the north SRAMs; ``rclk``,
        ``rst_rclk_n`` and the ring ports in the west part
south   ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
======  ==============================================================================================

The block is placed unrotated (R0). The abstract obstructs Metal1 to TopMetal1 over its whole outline, so the
chip routes over it on TopMetal2 only. In run chip-1 every port reached a stand-in pin 120 um (west and east)
or 126 um (north and south) away on Metal2 and Metal3, with 11,746 um of wire and no routing violation. In
chip-3, chip-4 and chip-5 the 96 nets routed again with no violation.

The abstract carries no antenna values. The chip should therefore put an antenna diode (``sg13g2_antennanp``)
beside each block input and beside each gate that a block output drives, because long chip wires into the
block can break the antenna rule in the GDS while the router's own check passes.

Supplies and power grid
-----------------------

==========  ========================================================================================
item        value
==========  ========================================================================================
supplies    ``VDD`` (1.08 to 1.32 V over the corners, 1.20 V typical) and ``VSS``, one domain
block pins  TopMetal1 stripes 4.0 um wide from y = 11.12 to 1,807.06 um, ``VDD`` and ``VSS``
            alternating every 37.8 um (71 stripes)
block grid  Metal1 rails, Metal5 stripes over the SRAMs, TopMetal1 stripes; signals on Metal1 to Metal5
chip        TopMetal2 is left to the chip, which joins the TopMetal1 stripes from TopMetal2 straps
==========  ========================================================================================

In runs chip-1, chip-3, chip-4 and chip-5 TopMetal2 straps 10 um wide at a pitch of 75.6 um per net reached all 71 TopMetal1 stripes
through 1,704 via arrays.

The specification's limit of 3% static IR drop per rail holds for the block and the chip together, since
their drops add.

==============================  ==================  ====================================================
share of the 3% IR drop         VDD                 VSS
==============================  ==================  ====================================================
used by the block, worst rail    0.059% (0.71 mV)    0.059% (0.71 mV)
left to the chip                2.941%              2.941%
==============================  ==================  ====================================================

The block's drop was measured in signoff-12 (release 1.5), as the worst
of the two rails, with the grid fed over all its TopMetal1 stripes, from those
stripes to the cells. The drop along the TopMetal1 stripes between the chip's vias therefore belongs to the
chip's share.

The block takes 23.8 mW on the workload at the typical corner (release 1.5, signoff-12: 23.754 mW), about
20 mA from ``VDD`` at 1.20 V: 17.3 mW internal, 6.4 mW switching and 0.02 mW leakage, of which 10.0 mW is in
the clock network, 8.8 mW in the flip-flops, 3.7 mW in logic and 1.3 mW in the SRAMs. This is the figure
that the top may count on with release 1.5. It is sign-off's power check on the workload run, with activity
from a run without cell delays, so glitch power is left out. It holds only while the block idles as the
workload does: the clock gates close the estimator outside the pilot chips, the solver outside its solves
and the combiner's banks outside their passes, so a use that keeps the units busier draws more. Release 1.1
took 63.1 mW on the same workload (signoff-6; run power-1 measured it again at 63.138 mW).

Clocks
------

==========  ==============  ==================================================================================
clock       period          top owner's part
==========  ==============  ==================================================================================
``dclk``    8.477 ns        from the baseband PLL through the chip tree, balanced with the searcher and decoder
``rxclk0``  33.908 ns, DDR  forwarded by the RF transceiver with lane 0, routed with its data to the west pins
``rxclk1``  33.908 ns, DDR  as ``rxclk0`` for lane 1
``rclk``    40.0 ns         register ring clock
==========  ==============  ==================================================================================

All four are asynchronous to each other. In the shift mode all four run at 40 ns on their own pins.

The plan asks the block's ``dclk`` tree to reach every sink, SRAM clock pins included, within 2.7 ns of the
pin. Release 1.5 meets it. Measured on sign-off's extraction of the routed block in signoff-12:

====================================================  ======================  ======================
figure                                                slow corner             fast corner
====================================================  ======================  ======================
latest ``dclk`` sink                                  2.684 ns (plan: 2.7)
``dclk`` skew over all sinks                          0.472 ns (limit 0.6)
mean ``dclk`` arrival at the registers                2.352 ns                1.026 ns
mean ``rclk`` arrival at the registers                1.069 ns                0.463 ns
mean ``rxclk0`` / ``rxclk1`` arrival                  0.515 / 0.497 ns        0.224 / 0.216 ns
====================================================  ======================  ======================

The port budgets count from the mean arrival, so with release 1.5 the chip tree is balanced when the
block's ``dclk`` pin is reached 2.352 ns (slow) and 1.026 ns (fast) ahead of the searcher's and decoder's
registers. The hand-off constraints carry these figures.

The lane window is 5.0 ns before to 5.0 ns after each edge of the lane clock at the block's pins, for every
data and frame bit. Of the half period of 16.954 ns, the pad ring, the board and the transceiver therefore
take 6.954 ns for skew, jitter and the transitions. Measured in signoff-12 (release 1.5), the block's own
paths leave a setup slack of at least 4.168 ns and a hold slack of at least 4.771 ns against that window
(that is, the block needs the data from 0.832 ns before to 0.229 ns after each edge). Lane clock skew is
0.176 ns (lane 0) and 0.154 ns (lane 1), data spread 0.013 and 0.033 ns, against the specification's
0.5 ns.

Port budgets
------------

Every input is driven by ``sg13g2_buf_4`` and every output sees 30 fF. The delays are outside the block,
counted from the mean clock arrival at the registers, except the lanes of the functional mode, which count
from the lane clock at the pin.

==========================================  ==================================  ================================
ports                                       functional mode (ns)                shift mode (ns)
==========================================  ==================================  ================================
``rx*_data``, ``rx*_frame``                 input 5.0 min, 11.954 max after     input 0 min, 10.0 max on
                                            the other edge, both edges          ``rxclk*``
``out_valid``, ``out_i``, ``out_q``,        output 0 min, 3.4 max               output 0 min, 10.0 max
``out_carrier``, ``out_first``
``out_ready``                               input 0 min, 3.4 max                input 0 min, 10.0 max
``slot_strobe``                             input 0 min, 3.8 max                input 0 min, 10.0 max
``ring_in_valid``, ``ring_in_data``         input 0 min, 20.0 max               input 0 min, 10.0 max
``ring_out_valid``, ``ring_out_data``       output 0 min, 20.0 max              output 0 min, 10.0 max
``scan_in``, ``scan_out`` on ``dclk``       0 min, 2.119 max                    0 min, 10.0 max
``scan_in``, ``scan_out`` on ``rxclk*``     0 min, 8.477 max                    0 min, 10.0 max
``scan_in``, ``scan_out`` on ``rclk``       0 min, 10.0 max                     0 min, 10.0 max
``scan_en``, ``test_mode``                  input 0 min, 2.119 max on dclk      input 0 min, 10.0 max on dclk
``rst_*_n``                                 at most 8.477 to the registers,     as the functional mode
                                            no hold check
==========================================  ==================================  ================================

Run chip-8 timed the chip-level paths, from stand-in pins through the chip's routed wires to the block's
timing models of views-8 (release 1.5), under the hand-off constraints. Each mode and corner had one session
with the models of that mode. These figures are estimates, since they rest on the abstract and the models.

=================  ==============================  ==============================
worst slack (ns)   functional, setup / hold        shift, setup / hold
=================  ==============================  ==============================
slow corner        0.532 / 0.351                   0.542 / 0.227
fast corner        3.119 / 0.086                   5.409 / 0.068
=================  ==============================  ==============================

The least functional setup slack is at ``out_ready`` (slow corner), 0.532 ns, whose path into the
combiner's skid buffer carries a hold buffer: the chip should drive ``out_ready`` no later than its budget's
maximum. The least hold slack is at ``ring_in_data[0]`` in the functional mode (0.086 ns) and at
``rx1_frame`` in the shift mode (0.068 ns), both at the fast corner. The least shift setup slack is the
``rst_dclk_n`` bound.

Timing models
-------------

The models are written from flat timing of the routed block with sign-off's extraction, under the
committed constraints of their mode and at their corner. A setup arc takes late data against the early
clock, and a hold arc early data against the late clock, with the 5% derates of the constraints. The
output tables of the late model hold the longest path and those of the early model the shortest, at eight
loads from 0.001 to 0.6 pF. They are divided by the derate that the hand-off constraints put on cell delays
(1.05 late, 0.95 early), so the top must set that derate on the block as well, and no ``-cell_check``
derate. Input arcs are scalars at the edge of the hand-off driving cell (``sg13g2_buf_4``). In views-8 every
port's setup and hold slack under the models is within the comparison's bounds of flat timing (at most
0.005 ns better and 0.1 ns worse), in both modes at both corners, and no margin is added to any arc. The
hand-off constraints leave out the block's internal bounds on its reset round trips, which its own
sign-off times.

Resets
------

Each clock domain has its own active-low reset: ``rst_dclk_n``, ``rst_rx0_n``, ``rst_rx1_n`` and
``rst_rclk_n``. Each is asserted asynchronously and released through a synchronizer in the block, so the
top needs no synchronizer of its own, and the resets may be released in any order. With ``test_mode`` high
the synchronizers are bypassed. What each reset alone does is given in the interface specification, Resets.
A lane or rclk reset reaches the lane's write side or the rclk logic only after the block's dclk side has
taken it at a ``dclk`` edge, so ``dclk`` must run while such a reset is asserted. A dclk reset stops the
configuration crossing's transfers at once, and its rclk side clears at the second or third ``rclk`` edge
after the assertion, however short the reset; with ``rclk`` stopped, at the second or third edge once it
runs again, and ``STATUS`` and ``FRAME_ERR`` keep their last values until then.

The top constrains each reset pin as the block does, from the pin with the clock latency ignored and with
no hold check:

.. code-block:: tcl

   set_max_delay 8.477 -ignore_clock_latency -from [get_ports rst_dclk_n]
   set_false_path -hold -from [get_ports rst_dclk_n]

The model's reset arc is a setup arc to the domain's clock pin that holds the path to the synchronizer (in
the shift mode, to every register of the domain) and its recovery time, with the block's clock tree left
out. Under the bound above the top then reads the block's own slack. A reset pin timed against its clock
with the latency counted reads worse by the block's clock insertion.

For the first start-up:

#. Assert all four resets.
#. Release them in any order, with their clocks running. A lane takes its first sample more than 18
   ``dclk`` cycles after the release of ``rst_dclk_n``.
#. Program the registers over the ring, and write ``PN_PHASE`` last, more than 4 ``rclk`` cycles after the
   release of ``rst_dclk_n`` and at least 33,000 ``dclk`` cycles before the slot strobe that is to lock it.
#. After the first ``slot_strobe``, clear ``FRAME_ERR``.

After a later ``rst_dclk_n`` alone, the block reloads its configuration from the register file, but
``PN_PHASE`` must be written again before despreading restarts.

Scan
----

=======  ==========  ==========  ===================================================
chain    clock       flip-flops  note
=======  ==========  ==========  ===================================================
0 to 5   ``dclk``    1,201 each
6        ``dclk``    1,196
7        ``rxclk0``  173         8 falling-edge flip-flops first
8        ``rxclk1``  173         8 falling-edge flip-flops first
9        ``rclk``    410
=======  ==========  ==========  ===================================================

The counts are traced from ``scan_in`` to ``scan_out`` in the netlist of signoff-12's database (release 1.5;
``make scan-shift``), 9,158 flip-flops in all.

In the shift mode ``scan_en`` and ``test_mode`` are held at 1 and all four clocks run at 25 MHz on their own
pins. In the functional mode both are held at 0. The clock gates take their test enable from ``scan_en``. In
signoff-12 all ten chains shifted through on the routed netlist.
