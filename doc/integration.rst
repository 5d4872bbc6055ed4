churr_demod integration notes
=============================

churr_demod is delivered as a hard block for the modem top. These notes give what the top owner needs to place
it in the chip floorplan, feed its supplies, clock it and time the paths at its boundary. Every figure names
the run that measured it. The block is not signed off (the README and the list of open items give the
misses), and the figures will be renewed from the final run. Figures that rest on the LEF abstract or the
timing models, rather than on the block's own layout, are marked as estimates.

Views
-----

``make views`` writes the views of the signed-off database into one folder. The views that run chip-1 read
were built by the views flow from the first ECO round's database of signoff-4 (``10_eco``), with sign-off's
own extraction of it; the lane report was not built for that run. Run views-2 built every view, the lane
report included, from signoff-5's database; run chip-2 then stopped on its outline, 2,715.36 um wide against
the frozen slot of 2,711.04 um, so the chip-level figures below still come from chip-1 and the block figures
from signoff-4 where no later run is named. Port timing across the block's edge should be signed off flat,
with the netlist and SPEF: the models read hold up to 0.23 ns and the reset pins up to 1.5 ns better than
flat timing (runs/views-1.rst).

======================================  ========================================================================
view                                    contents
======================================  ========================================================================
``churr_demod.gds``                     layout, with the SRAM and cell layouts merged
``churr_demod.lef``                     abstract: outline 2,711.04 x 1,818.18 um, signal pins on Metal2 and
                                        Metal3 at the edges, supply pins on TopMetal1, obstructions on Metal1
                                        to TopMetal1 over the whole outline
``churr_demod_func_slow.lib``,          timing models of the functional mode at the slow and fast corners,
``churr_demod_func_fast.lib``           each written in a session of its own; they carry the scan ports too
                                        and serve both modes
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
unreached pin or supply, or a failing budget (run chip-1 below). ``make chip-fault`` shows it failing on an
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
or 126 um (north and south) away on Metal2 and Metal3, with 11,746 um of wire and no routing violation.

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

In run chip-1 TopMetal2 straps 10 um wide at a pitch of 75.6 um per net reached all 71 TopMetal1 stripes
through 1,704 via arrays.

The specification's limit of 3% static IR drop per rail holds for the block and the chip together, since
their drops add.

==============================  ==================  ====================================================
share of the 3% IR drop         VDD                 VSS
==============================  ==================  ====================================================
used by the block               0.050% (0.60 mV)    0.075% (0.89 mV)
left to the chip                2.950%              2.925%
==============================  ==================  ====================================================

The block's drop was measured in signoff-4 with the grid fed over all its TopMetal1 stripes, from those
stripes to the cells. The drop along the TopMetal1 stripes between the chip's vias therefore belongs to the
chip's share.

The block takes 62.2 mW on the workload at the typical corner (signoff-4), about 52 mA from ``VDD`` at 1.20 V:
49.6 mW internal, 12.6 mW switching and 0.02 mW leakage, of which 27.9 mW is in the clock network.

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

The block's ``dclk`` tree must reach every sink, SRAM clock pins included, within 2.7 ns of the pin. Measured
in signoff-4 on sign-off's extraction of the routed block:

====================================================  ======================  ======================
figure                                                slow corner             fast corner
====================================================  ======================  ======================
latest ``dclk`` sink                                  2.437 ns (limit 2.7)
``dclk`` skew over all sinks                          0.881 ns (limit 0.6,
                                                      open)
mean ``dclk`` arrival at the registers                1.816 ns                0.822 ns
mean ``rclk`` arrival at the registers                1.098 ns                0.478 ns
mean ``rxclk0`` / ``rxclk1`` arrival                  0.524 / 0.485 ns        0.226 / 0.212 ns
====================================================  ======================  ======================

The port budgets count from the mean arrival, so the chip tree is balanced when the block's ``dclk`` pin
is reached 1.816 ns (slow) and 0.822 ns (fast) ahead of the searcher's and decoder's registers.

The lane window is 5.0 ns before to 5.0 ns after each edge of the lane clock at the block's pins, for every
data and frame bit. Of the half period of 16.954 ns, the pad ring, the board and the transceiver therefore
take 6.954 ns for skew, jitter and the transitions. Measured in signoff-4, the block's own paths leave a setup
slack of at least 3.535 ns and a hold slack of at least 4.212 ns against that window (that is, the block
needs the data from 1.465 ns before to 0.788 ns after each edge). Lane 0's clock skew of 0.586 ns and data
spread of 0.518 ns miss the specification's 0.5 ns and are open; lane 1 has 0.086 and 0.097 ns.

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

Run chip-1 timed the chip-level paths, from stand-in pins through the chip's routed wires to the block's
timing models, under the hand-off constraints. Each mode and corner had one session. These figures are
estimates, since they rest on the abstract and the models.

=================  ==============================  ==============================
worst slack (ns)   functional, setup / hold        shift, setup / hold
=================  ==============================  ==============================
slow corner        0.887 (``out_ready``) /         7.896 (``rst_rx0_n``) /
                   0.538 (``ring_in_data[2]``)     0.312 (``rx1_frame``)
fast corner        3.316 (``out_ready``) /         8.330 (``rst_rx0_n``) /
                   0.135 (``ring_in_data[2]``)     0.082 (``rx1_frame``)
=================  ==============================  ==============================

The models read up to 0.2 ns more slack than flat timing of the block under the committed constraints: at
the slow corner ``out_ready`` has 0.690 ns of setup and 0.675 ns of hold there, and the ring inputs 0.353 ns of
hold. The top should keep that much in hand on these ports until the models follow the flat figures more
closely.

Resets
------

Each clock domain has its own active-low reset: ``rst_dclk_n``, ``rst_rx0_n``, ``rst_rx1_n`` and
``rst_rclk_n``. Each is asserted asynchronously and released through a synchronizer in the block, so the
top needs no synchronizer of its own, and the resets may be released in any order. With ``test_mode`` high
the synchronizers are bypassed. What each reset alone does is given in the interface specification, Resets.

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
0 to 6   ``dclk``    1,150 each  approximate count
7        ``rxclk0``  173         falling-edge flip-flops first
8        ``rxclk1``  173         falling-edge flip-flops first
9        ``rclk``    408
=======  ==========  ==========  ===================================================

In the shift mode ``scan_en`` and ``test_mode`` are held at 1 and all four clocks run at 25 MHz on their own
pins. In the functional mode both are held at 0. The clock gates take their test enable from ``scan_en``. In
signoff-4 all ten chains shifted through on the routed netlist.
