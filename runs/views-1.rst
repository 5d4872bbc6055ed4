views-1: hand-off views of the first ECO round's database
=========================================================

``make views`` was run on the routed database of signoff-4 (``build/flow4/10_eco.odb``, sha256 da8dd3fb...,
the flow of commit 05edce3 on the RTL of 0b4153e) with ``BUILD=build/flow4 FINAL=10_eco THREADS=2`` and the
flow stages taken as made (``make -o eco-gds``). It took 13.5 minutes, and 15.0 in a second run with the same
results: about 4.5 for sign-off's export and extraction, 7 for the thirteen openroad sessions and 2 for the
lane report. The views are GDS, LEF, the netlist, SPEF and Liberty of the functional mode at the slow and fast
corners, standalone constraints of both modes, the lane report and the comparison below.

Sign-off's extraction follows the names of its own export of the database, in which escaped slashes are plain.
Read against the flow's database, its SPEF finds no pins of four clock gates in the weight solver (52
warnings, as in the own checks of signoff-4), and over 2,000 names go unmatched once the SPEF's divider is
set. The views are therefore timed on the export, where every name matches. The own lane report read the
flow's database in signoff-4; on the export it reads lane 0 at 0.517 ns of skew (0.586 in signoff-4) and 0.477
ns of data spread (0.518), so the spread now meets its target and the skew still misses it by 17 ps.

Abstract
--------

``scripts/check_abstract.py`` passed on the abstract: outline 2,711.04 x 1,818.18 um as the layout's, 96
signal pins for the netlist's 96 ports, each on the edge and layer of the floorplan's pin plan, VDD in 35
and VSS in 36 stripes on TopMetal1, obstructions on Metal1 to Metal5 and TopMetal1, nothing on TopMetal2.
Its fault run, a pin moved onto TopMetal2, fails as it must.

Constraints
-----------

The committed mode files count the port budgets from the clock arrival at a register near the mean, which
the sign-off helper finds on the layout. The first standalone files wrote the mean arrival in its place, and
every dclk port's slack then differed from the committed files' by 0.113 ns at the slow corner. The timer takes the
reference register's late arrival for a ``-max`` delay and its early arrival for a ``-min`` delay, derates
included, so the files now carry both figures of each clock at each corner:

======  ======  ===========  ==========  =============================================
corner  clock   early (ns)   late (ns)   register
======  ======  ===========  ==========  =============================================
slow    dclk    1.701        1.928       ``u_combiner/weight[678]$_DFFE_PN0P_``
slow    rclk    1.048        1.192       ``u_ring_if/load[0]$_DFFE_PN0P_``
slow    rxclk0  0.486        0.561       ``u_rx_lane0/entry_word[113]$_DFFE_PN0P_``
slow    rxclk1  0.450        0.519       ``u_rx_lane1/entry_word[111]$_DFFE_PN0P_``
fast    dclk    0.763        0.879       ``u_combiner/weight[30]$_DFFE_PN0P_``
fast    rclk    0.453        0.523       ``u_ring_if/load[0]$_DFFE_PN0P_``
fast    rxclk0  0.207        0.243       ``u_rx_lane0/entry_word[79]$_DFFE_PN0P_``
fast    rxclk1  0.194        0.228       ``u_rx_lane1/entry_word[18]$_DFFE_PN0P_``
======  ======  ===========  ==========  =============================================

The mean arrivals are 1.815 ns for dclk at the slow corner and 0.821 ns at the fast one, as sign-off's own
figures give them (1.816 and 0.822). With these figures the flat database under the standalone files reads
every port's setup and hold slack as under the committed files, within 0.0005 ns, in both modes at both
corners (184 figures each).

Timing models
-------------

Each model was written in a session of its own corner, with the clock ports undriven and the data inputs
driven by ``sg13g2_buf_4``. It was then timed alone in a top of its own under the standalone functional
constraints, derates included, and its worst slack at each port compared with the flat database under the
committed constraints. A positive difference means that the model reads the port better than flat timing.

==============================  ===================  ===================  ==================  ==================
port group                      setup, slow (ns)     hold, slow (ns)      setup, fast (ns)    hold, fast (ns)
==============================  ===================  ===================  ==================  ==================
``out_*`` stream outputs        -0.084 to -0.080     +0.112 to +0.115     -0.050              +0.082
``out_ready``                   +0.195               +0.201               +0.093              +0.072
``slot_strobe``                 +0.045               +0.174               +0.036              +0.059
``ring_in_*``                   +0.170               +0.231               +0.083              +0.072
``ring_out_*``                  -0.069               +0.082               -0.045              +0.058
``rx0_*``, ``rx1_*``            -0.063               +0.157               -0.014              +0.052
``scan_in``, ``scan_out``       -0.129               +0.212               +0.053              +0.075
``rst_dclk_n``                  +1.524               none                 +0.700              none
``rst_rclk_n``, ``rst_rx*_n``   +0.374 to +0.818     none                 +0.176 to +0.394    none
==============================  ===================  ===================  ==================  ==================

Each figure is the largest difference in its group. The model holds one table for each arc, so a
clock-to-output delay serves both the late and the early side, and a hold constraint does not carry the
5% spread between the data path and the clock path that flat timing applies. Hold at the ports therefore
reads up to 0.231 ns better than flat at the slow corner and 0.083 ns at the fast corner. The reset pins
are bounded in the constraints by one dclk period from the pin that ignores clock latency, while the model
gives them a setup arc that already subtracts the clock tree, so the model reads them better by about the
capture register's clock arrival. Against the tolerance of 0.1 ns, 69 port figures of the models miss, and
``make views-compare`` fails on them. No port's hold slack changes sign: the least flat hold slack at a port
is 0.104 ns (``ring_in_data``, fast corner).

The clock ports are left undriven because the model would count the driver's delay into every arc, which
the top adds again with its own driver. Timing the model with its derates set to 1 read the outputs' hold
0.25 ns better than flat at the slow corner, against 0.11 ns with the constraints' derates, so the model
takes the derates as any cell does.

What stays open
---------------

- The models read port hold up to 0.231 ns (slow) and 0.083 ns (fast) better than flat timing, and the
  reset pins up to 1.524 ns better. Sign-off across the block's boundary needs flat timing with the
  netlist and SPEF.
- No model of the shift mode was written; the integration notes do not name one.
- OpenROAD's abstract carries no antenna figures for the block's pins.
- The models and the flat timing read the kit's Liberty under ``$PDK_ROOT``; sign-off reads the flow
  platform's copies (revision 0.1.3 against 0.1.4, with narrower capacitance ranges at the fast corner).
