Design review
=============

The plan was checked against the requirements by working concrete cases through it, from three sides:
ordinary operation, limits and mode changes, and budgets. A second set of cases (S1 to S4) was added to the
plan afterwards, and S5 came up while the interface specification was settled against the RTL. T1 to T6
came up after release 1.2, T7 to T9 after release 1.3 and T10 after release 1.4, each from inputs that the
interface specification allows. Each finding below gives its failing case, its severity, the fix now in the
specification, and the testbench run or flow run that covers it. Run names are the testbench's ``+test=``
names; T1 to T4, T7 and T8 are cases of ``make cases-extra``.

=====  ==============================================  ==========  =====================================================  ==================================
id     failing case                                    severity    fix or reason                                          covered by
=====  ==============================================  ==========  =====================================================  ==================================
R1     Next half-slot's chip *k* lands on word *k*     serious     Buffers are rings addressed by a data chip count       ``widest_spread``, ``workload``
       while burst 2 still has to read chip 512+*k*.               that runs on across half-slots, (800\ *h* + *d*)
                                                                   mod 512.
R2     A finger on the newest sample pair reads the    serious     Each port B read follows its sample's write by one     ``offset_range``
       word before it is written; one near 42.5 chips              cycle; offsets are clamped to 0 to 335.
       reads the word port A writes in that cycle.
R3     Lanes have no common time base, so a lane       serious     One dclk tick and write address for both antennas;     ``reset_lane0``, ``reset_lane1``
       reset shifts one antenna against the other.                 samples are discarded after a lane reset until the
                                                                   frame bit aligns them; zeros fill the gap.
R4     Solve bound counted from the last accumulate    serious     ``solve_cycles`` counts from the sample store's        ``one_offset``, ``workload``
       hides up to 92 cycles of despreader wait.                   write of the latest finger's last pilot sample; the
                                                                   despreader serves a finger one tick after that write.
R5     Long backpressure lets the next half-slot       serious     Overrun check before every buffer read, sticky         ``stall``
       overwrite unread chips, sent with old weights.              ``STATUS.overrun``, margin given in the interface
                                                                   specification.
R6     After ``rst_dclk_n`` alone the shadows hold     serious     Crossing reset as a unit, value held from request to   ``reset_dclk``
       defaults while the register file is                         acknowledge, shadows reloaded after a dclk reset.
       programmed; a second write can mix bits.
R7     An offset or enable written mid-pilot mixes     serious     Offsets and enables take effect at the finger's own    ``config_change``
       two paths or gives a weight from a few chips.               half-slot boundary; skipped chips are zero-filled.   
R8     Edge rows of three macros exceed the core       serious     Two 1P macros per edge row; the sample pair and the    floorplan check in CI
       width.                                                      carrier 2 pair as facing pairs in the middle band.
R9     The 2P read path leaves 0.05 ns when the        minor       Each macro's clock pin is clocked ahead of its         routed slow-corner timing (run
       macro clock is 0.6 ns late.                                 capture flops, with a report of the arrivals.          signoff-6: setup met, 0.242 ns;
                                                                                                                          all eight pins ahead, the least
                                                                                                                          by 0.024 ns)
R10    Two 17-bit samples do not fit a 32-bit word.    minor       The frame bit is not stored; a misplaced frame bit is  ``lane_faults``
                                                                   counted and realigns the lane.
R11    The 9-bit stripped chip does not fit an 8-bit   minor       The covariance takes 9 bits, the buffers 8 after       ``workload`` (full-scale stretches)
       field.                                                      rounding, the model alike.
R12    Symbol writes during a drain take read cycles.  minor       With four multipliers reads take every second cycle    ``workload`` (``combine_cycles``)
                                                                   and writes the others.
R13    SRAM input hold delay cells were left out of    minor       The size estimate counts them.                         routed hold at both corners (run
                                                                                                                          signoff-6: met, worst 0.087 ns)
       the size.
R14    Eight multipliers would come nearer the cell    not         The setting is taken from the first synthesis; no      sizing record in runs/
       count.                                          adopted     logic is added to reach a size.
S1     One late lane sample makes a tick find the      serious     A lane starts only at a carrier 0 tick with its frame  ``lane_faults``
       FIFO empty and rotates the carriers until the               sample at the head and two samples stored; an empty
       next reset.                                                 read, a full FIFO or a frame mismatch writes zero,
                                                                   flushes and realigns.
S2     A one-bit strobe cannot tell slot 6 from        serious     ``PN_PHASE`` gives the code index for the next lock;   ``reset_dclk``, ``ring``
       slot 0 of the short code after a dclk reset.                the code then counts modulo 32,768; after a dclk
                                                                   reset despreading stays off until it is written.
S3     Enable changes at the boundary take effect      serious     Each finger latches its enables at its own boundary    ``config_change``
       before burst 2 of the previous half-slot.                   and the set goes with the half-slot to its solve and
                                                                   both bursts.
S4     After a long stall overwritten chips go out     serious     The rest of the cut carrier goes out as zeros, later   ``stall``
       as valid data.                                              carriers are dropped and the overrun bit is set.
S5     After a dclk reset the ticks run before the     minor       The specification tells software to clear              ``reset_dclk`` (both lanes are
       first strobe; a strobe that moves carrier 0                 ``FRAME_ERR`` after the first strobe; the RTL is       aligned at the first strobe after
       makes each aligned lane count one frame error               frozen and realigns the lane as S1 asks                the start-up reset, and
       and realign.                                                                                                       ``FRAME_ERR`` reads 0x0101)
T1     A carrier that writes nothing for 8 to 15       serious     A read is cut only when the word of its chip has been  ``idle_resume``
       half-slots (fingers or its carrier bit off, or              written again since the burst's request: each burst
       a slow PN reacquisition) loses its next burst:              keeps, per carrier, its first chip written again, so
       its newest chip index, kept modulo 12,800,                  no count or record of half-slots enters the check.
       compares as older than the stale one, which
       then reads as 512 chips ahead.
T2     A strobe off the grid during burst 1 cuts it    serious     As T1: a write lowers a burst's mark only on the word  ``regrid_overrun``
       at the first read after the new half-slot's                 of a chip not yet read, and chip 0 of the new          ``overrun_edge``
       chip 0 is written, though that chip lands on                half-slot lands on chip 288's word.
       chip 288's word.
T3     A stall across a half-slot with no enabled      serious     As T1; an empty half-slot makes no write, so it        ``empty_stall``
       finger cuts burst 2 from its first read after               lowers no mark.                                        ``overrun_edge``
       the stall, as if the empty half-slot had                                                                           ``waiting_cut``
       written.
T4     With records found by a 4-bit count, a burst    serious     As T1; no count enters the check, so a half-slot 16    ``stale_stall``
       stalled for 16 half-slot starts is checked                  later is one more write and a burst may wait for any
       against a half-slot 16 later as its own and                 time (T8).
       sends overwritten words.
T5     A lane reset clears the FIFO storage and the    serious     The read side takes the lane reset at a dclk edge and  ``make reset-race`` (lane trials);
       read side through separate trees, and a dclk                the write side clears after it; the constraints bound  sign-off timing of the bounded
       edge between the two counts a frame error, or               both legs of that round trip.                          legs
       part of one, that survives the reset.
T6     An rclk reset clears the configuration pulses   serious     As T5 for the dclk side of the configuration           ``make reset-race`` (ring trials);
       and the shadow enable between dclk edges,                   crossing; the snapshot, request and rclk logic clear   sign-off timing of the bounded
       while the shadows, slot timer and counters                  after it.                                              legs
       keep their state and can take part of a pulse.
T7     Burst 2 of *h* stalls from its first chip to    serious     A read of chip *d* is cut only when the word of chip   ``dropped_regrid``,
       1,000 cycles into *h* + 2, with *h* + 1                     *d* has been written again since, whatever the         ``dropped_reload``,
       dropped after its first chips by a strobe off               number of half-slots written after it. *h* + 1 wrote   ``dropped_later``
       the grid or by a ``PN_PHASE`` write. It is cut              only words that burst 1 had sent, so chips 405 to
       from chip 405, though no later write lands on               575 go out combined and the cut is at chip 576.
       a word of chips 405 to 575.
T8     Burst 2 of *h* stalls from its first chip to    serious     As T7, with no cut by the half-slot count. No word of  ``idle_stall``, ``stale_stall``,
       10,000 cycles into *h* + 15 while no finger is              the burst is written again, so it is sent whole and    ``waiting_idle``
       enabled in *h* + 1 to *h* + 15. It is cut from              ``STATUS.overrun`` stays clear.
       chip 405 by the count at *h* + 15, though none
       of its words is written again.
T9     A dclk reset cleared the ring's status copy at  serious     The rclk side of the configuration crossing takes the  ``make reset-race`` (status read
       the pin's fall, between rclk edges, so a                    dclk reset at an rclk edge, and the dclk side clears   trials)
       ``STATUS`` or ``FRAME_ERR`` read whose byte 1               only after it. A third rclk stage on the acknowledge
       is taken at an edge nearby can return a mix of              keeps a status taken as the reset asserts out of the
       old and cleared bits.                                       copy.
T10    A ``PN_PHASE`` load written just before a dclk  serious     The configuration crossing takes every dclk reset:     ``make reset-race`` (PN trials);
       reset of one to two dclk periods, between rclk              the dclk side stops transfers at the assertion, and    ``make reset-race-fault``
       edges or across one, locked the code at the                 the rclk side's copy catches a reset that ends
       next strobe.                                                between two rclk edges.
=====  ==============================================  ==========  =====================================================  ==================================
