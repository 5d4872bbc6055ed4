churr_demod plan
================

churr_demod is the two-antenna MMSE-combining demodulator of an EV-DO Rev B handset modem, built in IHP
SG13G2 and signed off at 117.9648 MHz. It is one flat level, top module ``churr_demod``, with about 80,000
synthesized cells (``COMBINER_CMULS`` = 4; the Size section gives why) and eight SRAM macros. What is seen
at its ports and registers is specified in the interface specification; this plan gives the structure, the
clocking, the floorplan and the budgets behind it.

Clocks and modes
----------------

======  ========  =================  ===========================  ==========================================
clock   port      SDC period (ns)    setup / hold uncertainty     contents
======  ========  =================  ===========================  ==========================================
dclk    dclk      8.477              0.25 / 0.05                  core, FIFO read sides, all eight SRAMs
rxclk0  rxclk0    33.908             0.70 / 0.05                  lane 0 capture and FIFO write side
rxclk1  rxclk1    33.908             0.70 / 0.05                  lane 1 capture and FIFO write side
rclk    rclk      40.0               0.80 / 0.05                  register ring interface
======  ========  =================  ===========================  ==========================================

The mode ``func`` holds ``scan_en`` and ``test_mode`` at 0. The mode ``shift`` holds both at 1 and runs all
four clocks at 40 ns. The Q half of each lane is captured on the locally inverted lane clock. The four
clocks are mutually asynchronous and every crossing is a two-flop synchronizer (``sync_cell``), a Gray
pointer, a FIFO word or a held value qualified by a synchronized handshake.

Resets
------

Each reset pin is asserted asynchronously and released through a ``reset_sync`` in its own domain. A reset
also holds the sides of its crossings that lie in another domain. A dclk reset clears every dclk register
at once but the acknowledge and status_hold of the configuration crossing, and through a ``reset_sync`` in each lane clock it
clears both lane FIFO write sides.

A dclk reset leaves registers in rclk that must keep their state: the ring port, the register file and
``read_value``, which loads the status copy when a read's byte 1 comes in. The rclk side of the
configuration crossing (request, snapshot, pending events, acknowledge synchronizer and status copy)
therefore takes the dclk reset as data, through a ``sync_cell``, and clears at an rclk edge, two or three
cycles after the assertion, so a read takes the old status or zero. ``dclk_taken_n``, an rclk register that
the assertion clears, holds the copy's input low until the copy has asserted, so a reset that ends between
two rclk edges is taken at those edges too; it rises again only at an edge at which the copy is already
low. On the dclk side, the acknowledge and status_hold are held by the copy alone, so they stay still while
the rclk side may still load them. The request synchronizer and the configuration pulses are held by the
copy and ``dclk_taken_n`` together, so they stop at the assertion: no transfer made before the crossing has
cleared reaches the core or the shadows, and the pending events and the request are cleared by the copy
before the two release together. At that release every register of the dclk side has its reset value at
its input, since the rclk side's request stays low until an rclk edge later. A status taken into
status_hold in the cycle of the assertion, from core registers that the assertion is clearing, comes with an
acknowledge; a third rclk stage on the acknowledge makes it reach ``idle`` only after the copy has cleared
the rclk side, since the constraints keep the two arrivals within one rclk edge, so no read shows it. Every
register that reads one cleared at the assertion is cleared by the copy too.

A lane or rclk reset leaves registers in dclk that must keep their state: the frame error counts and the
sample registers of the sample store, the configuration shadows and ``cfg_valid``, and the core registers
that take the configuration pulses. These must never load in a cycle in which the reset is clearing
their inputs. The dclk side of the crossing therefore takes the lane or rclk reset as data, through a
``reset_sync`` with ``CLOCKED_ASSERTION`` set, and so enters reset at a dclk edge, two or three cycles after
the assertion. The other domain's registers clear only after that edge, because they are held by the OR of
their own reset and the dclk side's reset. Their release still follows their own reset, since the dclk side
releases later.

===============  =====================  =============================  ===============================  ============================
reset            cleared at assertion   cleared at the dclk edge       cleared after the dclk edge      kept
===============  =====================  =============================  ===============================  ============================
``rst_rx0_n``,   nothing                lane FIFO read side (aligned,  lane capture, FIFO write side    frame error count, sample
``rst_rx1_n``                           read pointer, pointer          and entries                      register
                                        synchronizers)
``rst_rclk_n``   ``ring_out_valid``,    dclk side of the crossing      ring port, register file, rclk   shadows, ``cfg_valid``, PN
                 ``ring_out_data``      (request synchronizer,         side of the crossing             phase in use, status bits,
                                        configuration pulses,          (snapshot, request, pending      counters
                                        acknowledge, status copy)      events)
===============  =====================  =============================  ===============================  ============================

At that dclk edge the kept registers load their last inputs, which are still steady. From the next cycle
the read side is searching with no entry, so the lane writes zero and counts no error, and the dclk side of
the configuration crossing makes no transfer and no pulse. The FIFO entries, the write pointer, the
snapshot and the request are cleared after that, while nothing in dclk reads them. Only the two ring
outputs clear at the assertion, and no register reads them.

The order needs the dclk side's reset to reach the other domain while that domain's own reset is still
asserted. A lane reset stays asserted for at least one lane clock period (33.9 ns) after it reaches its
flip-flops, and an rclk reset for one rclk period (40 ns). The dclk side enters reset at most three dclk
periods (25.4 ns) after the reset reaches its synchronizer. The path from the domain's reset into that
synchronizer and the path from it back to the domain's flip-flops must therefore take less than 8.5 ns
together on a lane and 14.6 ns on the ring. A dclk reset clears the lane write sides at once, with the
read side. On the configuration crossing its order is the one above: transfers stop at the assertion, which
must reach the request synchronizer before the core's release, at least two dclk periods later (two legs of
7.0 ns through ``dclk_taken_n``), and the rclk side clears at its own edge however short the reset.

Units
-----

=====================  =================  ========  ==========================================================
instance               module             clock     function
=====================  =================  ========  ==========================================================
``u_rx_lane0``, ``1``  ``rx_lane``        rxclk     DDR capture, 17-bit sample, FIFO storage and write pointer
``u_sample_store``     ``sample_store``   dclk      FIFO read sides, lane alignment, port A writes
``u_smp0``, ``1``      ``sample_ram``     dclk      2P 512x32 sample history of antenna 0 and 1
``u_slot_timer``       ``slot_timer``     dclk      ticks, reference half-slot, PN generator and lock
``u_despreader``       ``despreader``     dclk      finger timelines, port B reads, PN stripping, routing
``u_cov_estimator``    ``cov_estimator``  dclk      pilot accumulation, one-cycle accumulate
``u_weight_solver``    ``weight_solver``  dclk      diagonal loading, 2x2 inverse, MMSE weights
``u_symbol_store``     ``symbol_store``   dclk      write queues, buffer addressing, read and write arbitration
``u_sym_c0a0`` ...     ``symbol_ram``     dclk      1P 512x64 symbol buffers, carrier c and antenna a
``u_combiner``         ``combiner``       dclk      weight registers, drain bursts, multipliers, output stage
``u_ring_if``          ``ring_if``        rclk      ring port, register file, configuration crossing
=====================  =================  ========  ==========================================================

Synchronizers, resets and clock gates sit behind ``sync_cell``, ``reset_sync`` and ``clock_gate``.
``sample_ram`` and ``symbol_ram`` tie the BIST inputs off and ``A_DLY``/``B_DLY`` to 1, and register the
read data in a flip-flop at the macro pins with no logic in between. Read data of a read enabled in cycle
*n* is therefore available in cycle *n* + 2.

Internal interfaces
-------------------

All signals below are in dclk unless stated. Finger number *i* = 4\ *c* + *f*. A field of finger *i* in a
packed vector of width *W* per finger is bits [*W*\ (*i*+1)-1 : *W*\ *i*].

Slot timer to sample store:

==================  =====  ===========================================================================
signal              width  meaning
==================  =====  ===========================================================================
``tick_phase``      2      cycle within the tick, 0 in the tick cycle
``tick_carrier``    2      carrier of the current tick
``tick_sample``     10     running tick count mod 1024, the sample's place in the history
==================  =====  ===========================================================================

The sample store registers each antenna's sample in the tick cycle and writes it in cycle 1 of the same
tick at word ``tick_sample >> 1``, in bits 15:0 for an even ``tick_sample`` and 31:16 for an odd one. A
sample is ``{I[7:0], Q[7:0]}``.

``sample_ram`` (instances ``u_smp0``, ``u_smp1``): ``wr_en``, ``wr_addr[8:0]``, ``wr_data[31:0]``,
``wr_mask[31:0]`` on port A, ``rd_en``, ``rd_addr[8:0]``, ``rd_data[31:0]`` on port B. The despreader
drives port B of both at one address.

Lane FIFO between ``rx_lane`` (rxclk) and ``sample_store`` (dclk): ``fifo_words[135:0]`` (eight 17-bit
entries ``{frame, I, Q}``, rxclk flip-flops), ``wr_ptr_gray[3:0]`` (rxclk), ``rd_ptr_gray[3:0]`` (dclk),
each synchronized in the receiving domain by ``sync_cell``. Resets gives how each side is held in reset.

Configuration shadows from ``ring_if`` (dclk side of the crossing):

=======================  =====  ============================================================================
signal                   width  meaning
=======================  =====  ============================================================================
``cfg_valid``            1      the shadows hold register file values (low after dclk reset until reloaded)
``cfg_carrier_en``       3      ``CTRL.carrier_en``
``cfg_finger_en``        12     ``FINGER_EN``
``cfg_offset``           120    ``OFFSETi``, 10 bits signed per finger, not yet clamped
``cfg_load``             15     ``LOAD``
``cfg_pn_phase``         15     ``PN_PHASE``
``cfg_pn_load``          1      one-cycle pulse when a new ``PN_PHASE`` write arrives, never on a reload
``cfg_overrun_clear``    1      pulse, write of 1 to ``STATUS.overrun``
``cfg_frame_err_clear``  1      pulse, write to ``FRAME_ERR``
=======================  =====  ============================================================================

Status into ``ring_if``: ``stat_overrun`` (combiner), ``stat_pn_locked`` (slot timer),
``stat_lane_aligned[1:0]``, ``stat_frame_err0[7:0]``, ``stat_frame_err1[7:0]`` (sample store).

Despreader to covariance estimator, at most one chip per cycle:

==================  =====  ===========================================================================
signal              width  meaning
==================  =====  ===========================================================================
``pil_valid``       1      a pilot chip
``pil_finger``      4      finger number
``pil_first``       1      chip 464, the accumulators restart with it
``pil_last``        1      chip 559, the finger's solve may start after it
``pil_hs``          4      the finger's half-slot count *h*
``pil_y0i`` ...     9      ``pil_y0i``, ``pil_y0q``, ``pil_y1i``, ``pil_y1q``: stripped chips, signed
``fin_en``          12     each finger's latched enable for its current half-slot
==================  =====  ===========================================================================

Weight solver to combiner:

==================  =====  ===========================================================================
signal              width  meaning
==================  =====  ===========================================================================
``w_valid``         1      write one finger's weight pair at the end of this cycle
``w_finger``        4      finger number
``w_first``         1      first weight write of a half-slot
``w_data``          64     ``{w1q, w1i, w0q, w0i}``, 16 bits signed each, 8 fraction bits
``solve_done``      1      with ``w_valid``: the half-slot's last weight write
``solve_hs``        4      the half-slot's count *h*
``solve_en``        12     the fingers enabled in that half-slot
==================  =====  ===========================================================================

Despreader to symbol store, at most one write per cycle, never held back:

==================  =====  ===========================================================================
signal              width  meaning
==================  =====  ===========================================================================
``sym_valid``       1      one finger's data chip of both antennas
``sym_carrier``     2      carrier
``sym_finger``      2      finger within the carrier, selects 16 bits of the 64-bit word
``sym_hs``          4      half-slot count *h*
``sym_d``           10     data chip *d*, 0 to 799
``sym_x0``          16     antenna 0 chip ``{I[7:0], Q[7:0]}``, rounded to 8 bits; zero for a skipped chip
``sym_x1``          16     antenna 1 chip
``data_done``       1      pulse after the last data chip write request of the half-slot's last
                           enabled finger
``data_hs``         4      that half-slot's count
==================  =====  ===========================================================================

The symbol store writes chip *d* of half-slot *h* at word (288\ *h* + *d*) mod 512 of buffers (*c*, 0)
and (*c*, 1) with the finger's 16-bit mask, and hands each buffer write, as its carrier and word, to the
combiner's overrun check. ``symbol_ram``: ``en``, ``we``, ``addr[8:0]``, ``wdata[63:0]``,
``wmask[63:0]``, ``rdata[63:0]``.

Output stage: the combiner drives the output ports from registers, with a skid buffer behind
``out_ready``.

Timing of one tick
------------------

========  ==================================================================================
cycle     work
========  ==================================================================================
0         lane decisions, both samples registered
1         port A write of both samples
2         port B read of the word of the sample just written, when a finger of that carrier
          is due
3         read data captured at the macro pins
0 to 3    the due fingers of the previous tick are stripped, one finger a cycle, into the
of next   covariance estimator or the symbol store
========  ==================================================================================

A finger is due at a tick when the tick's reference sample is 8\ *n* + *o* for one of its chips *n*. The
PN chip of a finger with offset *o* lags the reference by *o* div 8 chips, at most 41, so the slot timer
keeps the last 42 reference chips of the code and each finger reads its own lag from them.

The legal offset range, 0 to 335 samples, keeps that lag within the 42 chips of code history, which is
also the 1,024-sample history of the sample RAM less the write latency and the read schedule. Because each
read follows its sample's write by one cycle, the port B read is never of an unwritten word or of the word
that port A writes in the same cycle. The widest spread of 41 7/8 chips also fixes the drain margins
derived in the interface specification.

Weight solve budget
-------------------

With all twelve fingers at one offset, carrier 0's four fingers finish their pilot in the tick after their
last sample, and carriers 1 and 2 follow one and two ticks later. Counting from the write of the latest
finger's last pilot sample, the despread and accumulate take about 8 cycles and the solver has the rest of
the 96 cycles for twelve fingers, eight of which are already waiting. The solver must therefore start a
new finger at least every 6 cycles, with a latency short enough that the last finger ends within about 85
cycles of that write.

Combine budget
--------------

With ``COMBINER_CMULS`` = 4 the combiner reads a buffer pair every second cycle and forms one chip from
eight complex products in two cycles. A three-carrier burst is 1,200 chips, 2,400 cycles, plus the
seven-cycle pipeline, and two bursts are about 4,810 cycles against the bound of 4,999. Symbol writes take
the other cycles: a carrier gets at most four finger writes per chip, that is 96 cycles, so the queues
never fill. With 8 multipliers a pending write takes a read cycle, and with 2 a half-slot takes about
9,600 cycles and misses the bound, so the usable settings are 4 and 8.

Overrun check
-------------

The symbol store hands the combiner each buffer write, as the carrier and the word, in the cycle of the
write. Every waiting burst and the running one keeps a mark for each carrier: its first chip whose word has
been written again since the burst was requested, or 400 while there is none. A write of carrier *c* to word
*w* lowers the mark of a burst whose chip 0 is on word *b* to *p* = (*w* - *b*) mod 512 when *p* is below the
mark and that chip has not been read yet, that is from ``count`` on in the carrier being read and from chip 0
in a carrier still to come. A read of chip *d* is cut when *d* has reached the carrier's mark.

Every write of a burst's own chips comes before its request. Burst 1 is requested at the half-slot's last
weight write, which follows the latest enabled finger's last pilot chip and so its data chips 0 to 399; a
finger whose offset moved down writes its skipped chips in the first 2,000 cycles or so of the half-slot.
Burst 2 is requested once the writes queued up to ``data_done`` are made, and ``data_done`` follows the last
data chip of every finger that started the half-slot. So any write after the request to the word of a chip
not yet read writes it again, from whatever half-slot or count it comes, and the check follows the
specification's Overrun rule in every case, with no record of half-slots, no count and no limit on how long
a burst may wait.

A carrier's writes and reads never share a cycle, since a read takes the macro pins first, so a write is in
the mark before the next read of its carrier. A write in the cycle of a request or of a burst's start is in
the mark that the burst takes. The marks are 9 bits, three for each of the two waiting bursts and three for
the running one; each takes a 9-bit subtraction and two 9-bit comparisons, and the check at a read is one
9-bit comparison for each carrier with the carrier select last, which drives only ``cut_now``.

Size
----

The first synthesis of the full RTL with ``COMBINER_CMULS`` = 4 gave 73,973 cells, of which about 9,600 are
mapping buffers that the floorplan stage removes, and 8,815 flip-flops. With 8 the combiner alone grows from
about 18,600 to 33,000 cells. Both settings are far above the 32,000 placed cells that the plan first estimated, because SG13G2 has
no full-adder cell and every adder bit of the sixteen 16x8 combiner multipliers, the four 18x18 solver
multipliers and the eight 9x9 covariance products takes several simple gates. Two misses the throughput, so
4 is both the smallest usable setting and the one nearest the planned size, and it is the one built. No
logic is added or cut to reach a size. The placed design holds 81,168 cells (run place-3), of which 6,492
are tie cells for the reset pins of flip-flops without a reset and about 9,100 are repair buffers.

Floorplan
---------

The outline is derived from the synthesized area. With 1.057 mm2 of cells after buffer removal, 15% of room
for the clock tree, hold and repair buffers, and 1.202 mm2 of macros at 53% utilization, the core is
2,662.6 um by 1,776.6 um (3:2, long side east-west), with a margin of 21 sites and 3 rows to the die edge.
That is about 300 um wider than the plan's estimate, which assumed 0.7 to 0.8 mm2 of cells.

====================================  ==================================================================
place                                 contents
====================================  ==================================================================
north edge, east part                 ``u_sym_c0a0``, ``u_sym_c1a0``, R0, pins facing south, 120 um apart
south edge, east part                 ``u_sym_c0a1``, ``u_sym_c1a1``, MX, pins facing north
west of centre, 260 um from the edge  ``u_smp0`` (R0) over ``u_smp1`` (MX), 140 um channel
east of centre, 220 um from the edge  ``u_sym_c2a0`` (R0) over ``u_sym_c2a1`` (MX), 120 um channel
west edge, middle                     lane 0 and lane 1 capture regions beside their pins, lane 0 above
====================================  ==================================================================

Each edge row is two 1P macros, 1,568.96 um plus the 120 um gap, flush with the east edge of the core,
which leaves 974 um of the north and south edges west of the rows for the north and south pins. Each
macro keeps 40 um on its pin edge and 20 um elsewhere; the rows run under the 20 um halo and the rest of
the keep-out is a placement blockage. The floorplan stage stops when a macro or its keep-out leaves the
core or two keep-outs overlap.

Signals route on Metal1 to Metal5. The grid has Metal1 rails, Metal5 stripes that also cross the SRAMs'
Metal4 supply pins, and TopMetal1 stripes that are the block's supply pins. TopMetal2 is left to the chip.

Scan
----

The flow swaps every flip-flop for its scan twin after synthesis and stitches the chains by location after
placement. Chains stay within one clock: seven ``dclk`` chains of about 1,200 flip-flops, and one chain each
for ``rxclk0`` and ``rxclk1`` (173 flip-flops) and ``rclk`` (410). The lane chains start with their
falling-edge flip-flops, and no chain ends on a synchronizer's first stage. The clock gates take their test
enable from ``scan_en``.

Clock trees
-----------

Each clock gets a tree from the flow's tree stage: ``sg13g2_buf_4``, ``_8`` and ``_16``, leaf clusters of
at most 8 sinks within 60 um, repeaters every 400 um, and no dummy loads, since the kit's fanout limit of 8
binds clock nets too. A net that still drives more than 8 loads after the tree is built (the roots of the
lane trees and of the gated branches) is split by location under buffers of its own. Clock nets route on
Metal4 and Metal5, whose wires have a quarter of Metal2's resistance, and the tree is built and timed with
Metal4's wire model.

The SRAM clock pins are taken off ``dclk`` while the tree is built. Each SRAM then gets a branch of its own
from the latest tree net that has room under the fanout limit and is ahead of the SRAM's read data capture
registers; the branch moves up the tree until its pin leads the earliest capture register by 0.1 ns, and a
buffer is added while the pin stays that far ahead. This is the tree constraint of the SRAM read budget
below; the clock report prints each pin's lead.

Two steps follow the tree builder. A clock net whose loads see more than 0.2 ns of slew at the slow corner
is split into groups no wider than 100 um, each under a buffer of its own, since the builder hangs some
registers on long branch nets. dclk subtrees that hold a register earlier than 0.35 ns before the latest
register are then delayed by a buffer at their driver, on the highest such net, as long as the subtree's own
latest register stays within the target; only subtrees that can move without delaying the latest register
are moved, since delaying whole subtrees also delays launch registers of the weight solver's long paths.
Global routes move the arrivals (on signoff-4's database the registers spread over 0.79 ns routed against
0.4 ns estimated at placement), so the same balancing and the SRAM leads are redone in a stage of their own
on the first global routes, timed with the global-route wire model below.

Clock gates sit in the units, each a ``clock_gate`` (``sg13g2_slgcp_1``) in front of a bank of registers,
with its enable taken straight from a register and its test enable on ``scan_en``, so that shift clocks
every flip-flop. The tree builder clusters a gate with the registers around it and gives its branch an
H-tree of ``sg13g2_buf_16``, three or four levels for 48 registers. The flow therefore builds each gated
branch itself: its registers in clusters of at most 8 within 60 um under an ``sg13g2_buf_4``, the clusters
in groups of 8 under ``sg13g2_buf_16``, and one ``sg13g2_buf_16`` beside the gate, since the gate cell is
weak. Each gate then moves up the tree onto the latest net within 600 um that has room under the fanout
limit and leads the free registers by the branch's own delay, and the balancing that follows delays
whatever comes early. A closed gate so stops its whole branch.

========================  =====  =========  ==========================================================
unit                      gates  registers  banks behind a gate (enable register)
========================  =====  =========  ==========================================================
``u_combiner``            18     1,630      twelve weight banks (``w_enable``), operands, held samples,
                                            products, pass sums, accumulator, skid buffer
``u_weight_solver``       9      1,981      operands, products, tags, divider, back stages, and the four
                                            gates of release 1.0 (fingers, hold, high part, output)
``u_cov_estimator``       14     2,346      twelve accumulator banks (``bank_enable``), partial products
                                            (``pil_valid``), products (``partial_valid``)
``u_symbol_store``        12     576        each carrier's four queue entries (``tail_select``)
``u_sym_*``               6      384        read data capture registers (``accessed``)
``u_smp0``, ``u_smp1``    2      64         read data capture registers (``accessed``)
``u_despreader``          6      352        timelines, zero counts, half-slot counts, samples, pilot
                                            and symbol outputs
``u_slot_timer``          4      173        tick counts, PN history, PN index and window, PN target
``u_ring_if``             2      333        configuration snapshot (``rclk``) and shadows
========================  =====  =========  ==========================================================

Of the 9,206 flip-flops, 7,839 sit behind the 73 gates. Only the ring interface's two gates of release 1.0
take an enable through one gate of logic (an ``xor2`` and a ``nand2``); ``make gate-enables`` checks the
others in the synthesized netlist.

Each lane's capture registers are kept off the lane tree while it is built. The lane then gets a branch of its
own on the tree, about two stages ahead of its other registers: an ``sg13g2_buf_8``, two ``sg13g2_buf_4``
for the nine rising-edge registers and one ``sg13g2_inv_4`` for the eight falling-edge ones, so that both
edges pass two matched stages. The inverter that synthesis puts on the lane clock is this inverter, sized
up; it is not cloned per register.

Implementation flow
-------------------

Synthesis, scan, floorplan, power grid, placement, clock tree, clock balancing, global route, detailed route
and the final database are stages of the Makefile, each redone only when the content of its inputs changes,
at a fixed count of 8 threads. ABC maps the logic against the period less 1.8 ns for clock-to-output, setup,
uncertainty, skew and wires.

Each lane bit's input buffer and capture registers are placed in the row of its pin before global placement,
and so is each SRAM read data register beside its pin, just outside the keep-out; the placer then places
their logic around them. After global route's repair every SRAM input that logic drives gets an
``sg13g2_buf_4`` beside its pin, so that the pins' own slew limit holds whatever repair does upstream.
Repair never uses ``sg13g2_buf_1``, and chains of three or more rebuffer cells in series, which setup repair
leaves on the worst paths, are removed after each setup repair, which then runs again without buffering.

The flow's wire model follows sign-off's extraction: Metal5 carries Metal4's capacitance per micrometre, as
the extraction rules give it, and every layer is scaled by the corner's spread (1.12 slow, 0.88 fast);
repair before routing keeps 10% of slew and capacitance in hand. On global routes the capacitance is scaled
further, by 0.65 on Metal2, 0.85 on Metal3 and 0.95 on Metal4, since global route's grid counts short nets
about twice as long as they are routed and the kit's Metal2 and Metal3 figures sit about 20% above the
extraction's; slew and capacitance repair there keeps 25% in hand, since these factors undercount long
nets. The flow times the functional mode with ``scan_en`` and ``test_mode`` left free, so that shift paths
get hold repair and the reset pins' paths through the synchronizers' test bypass are repaired against their
bound of one ``dclk`` period, as the shift mode times them; paths from ``test_mode`` itself are not timed,
since it is constant in both modes.

Sign-off's own extraction of the routed database (at the slow and fast corners) is a stage too, and the ECO
stage reads it. An ECO round repairs slew and capacitance, then setup and hold, and reroutes every net on a
changed cell. Sign-off extracts the result, and the round is kept only when that extraction reads no figure
worse and one better (setup WNS and TNS at the slow corner, hold at both corners, slew and capacitance pins);
the rounds stop at the first that is not kept, or whose OpenROAD run stops on an error, after three at
most, and an electrical round follows while a pin is still over its limit. The last round kept is
``10_eco``. A skew stage then reads sign-off's extraction of ``10_eco``: it repairs slew and capacitance as
the electrical round does, moves the leaf buffer of each ``dclk`` register later than 2.65 ns onto the
nearest branch buffer of its clock gate with room, where that is at least 100 um nearer than its own, and
puts the clock pin of each ``dclk`` register whose setup slack at the slow corner is under 0.15 ns behind
``buf_1`` cells beside it, as far as the register can give (no later than the latest register or 2.6 ns,
0.5 ns kept on the paths it launches and 0.1 ns of hold at the fast corner on the paths into it). Its
result, ``11_skew``, is the database signed off. Delaying a capture clock is setup repair that does not rest on the estimate of a
rerouted net, which on release 1.4's database read the ECO rounds' repair of the weight solver fixed while
sign-off's extraction read it 0.5 ns short.

Budgets
-------

=============================  ==========================================================================
path                           budget
=============================  ==========================================================================
SRAM read to capture flop      8.477 - 0.25 uncertainty - about 7.0 derated 2P access - 0.34 scan flop
                               setup leaves about 0.9 ns for wire, clock OCV and skew; each macro's clock
                               pin is clocked ahead of its capture flops
lane pin to capture flop       setup 5.0 - 0.7 = 4.3 ns less flop setup for data delay minus clock delay;
                               hold 5.0 - 0.05 ns plus the same difference; the nine bits of a lane
                               within 0.5 ns of each other
dclk tree                      insertion at most 2.7 ns to every sink, SRAM clock pins included; skew
                               at most 0.6 ns
lane clock tree                skew at most 0.5 ns across the lane's flip-flops
weight solve                   at most 96 cycles from the latest finger's last pilot sample write
combine                        under 5,000 busy cycles for a three-carrier half-slot
static IR drop                 at most 3% on VDD and on VSS
workload power                 at most 50.5 mW at the typical corner (the project's own target, a fifth
                               below release 1.1's 63.1 mW)
=============================  ==========================================================================

Power
-----

Run power-1 measured release 1.1 on the workload at the typical corner: 63.1 mW, of which the clock tree
takes 28.4 mW (19.1 in its 910 ``sg13g2_buf_16`` leaf buffers) and the flip-flops 29.5, almost all of it
clock-pin power. Logic takes 3.8 mW and the SRAMs 1.5 mW. 6,250 of the 9,141 flip-flops were clocked in
every cycle, while the combiner works in 4% of the cycles and the weight solver in 0.2%. A flip-flop that
stops costs about 5.3 uW less: its own 3.2 uW (29.5 mW over 9,141) and its share of the leaf buffers,
2.1 uW. The measures below are ordered by the saving expected from that figure, the registers they stop
and the duty measured by ``make duty``.

=================================  ========  ================================================================
measure                            expected  reason
=================================  ========  ================================================================
combiner gates                     8.6 mW    1,696 registers stop in 96% of the cycles
weight solver gates                7.6 mW    1,430 registers stop in 99.8% of the cycles
symbol store and SRAM capture      4.6 mW    576 queue registers stop in 75% of the cycles and 448 capture
gates                                        registers in 90 to 96%
despreader and slot timer gates    2.3 mW    about 490 registers stop in 75 to 99.9% of the cycles
covariance estimator gates         2.0 mW    374 partial and product registers stop in 99% of the cycles
gated branches built by the flow   1.0 mW    buf_4 leaves and one buffer per gate in place of the tree
                                             builder's buf_16 H-trees under the existing gates; the trunk
                                             above a gate still toggles
SRAM enables and still pins        0.3 mW    the enables were already per access; about 20 pin changes per
                                             idle cycle stop, against 1.5 mW for all eight macros
operand isolation                  0.3 mW    the operands of the multipliers were already held by their
                                             enables; the gated operand and product registers hold the rest
power recovery on the routed       0.3 mW    not done: logic takes 3.8 mW, and downsizing on paths with
database                                     slack would save a tenth of it at most
=================================  ========  ================================================================

The gates and their enable registers cost about 0.3 mW, so about 26 mW is expected in all, well below the
target. The gated branches lengthen the tree, and the budget of 2.7 ns of insertion delay binds them:
with ``sg13g2_buf_4`` leaves everywhere the ungated tree came 0.33 ns later on release 1.1's placement, so
the tree builder keeps its own leaves for the free registers.

Release 1.2 measured 24.2 mW on its routed database (runs power-2 and signoff-7), against the 26 mW
expected. The budget of insertion delay did bind: the gated tree reached 2.902 ns, and three forms of it
(runs power-2, power-3 and power-4) found no tree that was both faster and routable on this placement, so
release 1.2 lists the miss.
