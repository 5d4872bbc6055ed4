chip-1: the hand-off views in a chip floorplan
==============================================

``make chip`` and ``make chip-fault`` with ``THREADS=1``, at commit ad0602e with ``flow/chip.tcl`` and
``flow/chip.mk`` added. ``make views`` was not run. The views were built instead, with one thread and in
3.5 minutes, from signoff-4's database (``10_eco`` of ``build/flow4``) through sign-off's own export and
extraction of it. The builder was the views flow as it stood uncommitted in the working tree (abstract,
netlist, flat timing for the clock arrivals, the stand-alone constraints of both modes and a functional timing
model at each corner). The figures below therefore rest on views that the final ``make views`` will replace.

The script reads the kit, the abstract and the models. It builds a chip top with the block's own port names
and keeps a slot of the frozen outline for the block, with channels of 120 um (west, east) and 126 um (north,
south) to stand-in pins on the die edge. It turns the block so that every pin faces its planned edge, runs
TopMetal2 straps joined to the block's TopMetal1 supply pins, and routes the ports on Metal2 to Metal5. Each
mode and corner is then timed in a session of its own under the hand-off constraints.

.. code-block:: text

   CHIP PASS: 96 signal pins on the block's edges
   CHIP PASS: block placed R0
   CHIP PASS: block outline within its slot
   CHIP PASS: stand-in pins
   CHIP PASS: 71 TopMetal1 supply pins reached from TopMetal2 by 1704 via arrays
   CHIP PASS: 96 nets routed with no violation
   CHIP PASS: layout
   CHIP PASS: func slow: setup 0.887 ns, hold 0.538 ns
   CHIP PASS: func fast: setup 3.316 ns, hold 0.135 ns
   CHIP PASS: shift slow: setup 7.896 ns, hold 0.312 ns
   CHIP PASS: shift fast: setup 8.330 ns, hold 0.082 ns

The die is 2,951.04 x 2,070.18 um. Routing took 11,746 um of wire (5,651 um on Metal2, 6,095 um on Metal3) and
left an empty violation report. ``make chip`` takes 3 seconds and ``make chip-fault`` under one.

Failures on bad inputs (``make chip-fault``):

.. code-block:: text

   CHIP FAIL: 95 signal pins on the block's edges: 1 misses, the first: pin rx0_frame is 40.00 um inside
   the block's outline, out of the chip's reach
   CHIP FAIL: constraints .../fault/sdc/churr_demod_func.sdc: [WARNING STA-0366] port 'slot_strobe_n' not found.

The first is the abstract with ``rx0_frame``'s pin moved 40 um east, and the second is the functional
constraints with ``slot_strobe`` renamed. An abstract widened to 2,760 um was also tried by hand, and it
failed on the 29 east pins that then lay 48.96 um inside the outline, before the slot check.

Chip-level slack against the block's flat port slack
----------------------------------------------------

Flat timing of the routed block under the committed constraints, on the same extraction (the views flow's
records), against the chip's paths through the models, in the functional mode (ns):

=====================  ======================  ======================  ======================  ======================
ports                  flat, slow              chip-1, slow            flat, fast              chip-1, fast
                       setup / hold            setup / hold            setup / hold            setup / hold
=====================  ======================  ======================  ======================  ======================
lanes                  3.535 / 4.212           3.49 / 4.35             4.075 / 4.688           4.07 / 4.73
stream                 0.690 / 0.586           0.89 / 0.75             3.222 / 0.137           3.32 / 0.21
slot strobe            3.250 / 0.476           3.29 / 0.65             3.949 / 0.130           3.98 / 0.19
ring                   7.835 / 0.353           8.64 / 0.54             8.239 / 0.079           8.63 / 0.14
scan                   4.063 / 0.616           4.01 / 0.79             5.341 / 0.172           5.30 / 0.23
=====================  ======================  ======================  ======================  ======================

The chip's wires add up to 0.06 ns, yet the models read up to 0.2 ns more slack than flat timing on the
ports that count from the mean ``dclk`` and ``rclk`` arrival, mostly in hold. The lanes, which are timed at
the pin, agree within 0.05 ns in setup and 0.14 ns in hold. Flat timing remains the block's sign-off, and the integration notes
tell the top to keep that much in hand.

Decisions on the way
--------------------

- The models that the committed ``flow/views.tcl`` wrote were made without wire parasitics (its session
  extracts and writes the SPEF but never reads it back). Their ``dclk`` clock-tree paths read 0.79 to 1.28 ns
  at the slow corner, against 1.26 to 2.08 ns from a model written after ``read_spef``. The views flow now
  in the working tree writes its models from sign-off's extraction.
- The first interim constraints sourced sign-off's SDC helper, which at the chip finds no register and falls
  back to ideal clocks. With ideal clocks the timer takes the model's registers as clocked at the edge, at
  whichever end of its clock-tree range favours each check, and read up to 0.72 ns more slack than flat
  timing on ``out_ready``. A balance on the block's clock pins cut that to 0.23 ns. The stand-alone
  constraints write the mean arrival in and propagate the clocks, so the script reads them as they are and
  sets only ``::churr_demod_corner``.
- The reset pins show as unconstrained endpoints of the model's checks. The script accepts them only where
  their path is bounded by a ``set_max_delay``.

Not checked: IR drop at the chip (the abstract carries no currents), antennas on the chip's wires (the
abstract carries no antenna values), DRC of the merged GDS, and any chip clock tree. The chip's wires are
extracted with the kit flow's rules at one nominal corner for both timing corners, and the shift mode is timed
with the functional model, which the views provide for both modes.
