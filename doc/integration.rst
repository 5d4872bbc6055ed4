Integration notes
=================

These notes are for the owner of the modem top who places churr_demod in the chip floorplan.

Views
-----

The block is handed over as GDS, a LEF abstract, Liberty timing models at the slow and fast corners, the
gate-level netlist, SPEF and the SDC of both modes. ``make views`` builds them from a clean checkout. The
LEF carries the supply pins on TopMetal1 and leaves TopMetal2 to the chip.

Clocks
------

``dclk`` comes from the baseband PLL through the chip tree. The block's own tree holds the insertion delay
to every sink, the SRAM clock pins included, at 2.7 ns or less so that it balances with the searcher and
decoder neighbours. ``rxclk0`` and ``rxclk1`` are forwarded by the RF transceiver with their lanes and must
reach the west pins with their data; the block meets the lane window of 5.0 ns before to 5.0 ns after each
edge at its pins and leaves the rest to the pad ring and board. ``rclk`` is the register ring clock. All
four are asynchronous to each other.

Ports
-----

The lanes enter on the west edge, lane 0 above lane 1. The output stream to the decoder leaves on the east
edge with 3.4 ns of output delay, and ``out_ready`` has 3.4 ns of input delay. The slot strobe and the ring
ports are on the north edge, the scan ports on the south edge. Every input is expected to be driven by a
cell as strong as ``sg13g2_buf_4`` and every output may see 30 fF.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and released through a synchronizer in
the block. The resets may be released in any order. After ``rst_dclk_n`` the register file's values are
reloaded into the core automatically, but ``PN_PHASE`` must be written again before despreading restarts.

Scan
----

Ten chains: seven on ``dclk``, one each on ``rxclk0``, ``rxclk1`` and ``rclk``. In shift mode ``scan_en``
and ``test_mode`` are high and all four clocks run at 25 MHz on their own pins.

Power
-----

VDD and VSS are TopMetal1 stripes. The static IR drop limit of 3% applies to the block alone. The chip's own
grid adds its drop on top, so the top owner must keep the block's share in the chip budget.
