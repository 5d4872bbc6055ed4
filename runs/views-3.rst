views-3 and chip-3: hand-off views of signoff-6's database in a chip floorplan
==============================================================================

``make views BUILD=build/flow11 THREADS=4 VIEWS=build/views3 -o eco-gds`` on commit 52832a3, on the
database that signoff-6 signed off (``build/flow11/10_eco.odb``, sha256 85e8c81b025d6d55), while signoff-6
ran. It took about 17 minutes. Then ``make chip VIEWS=build/views3 CHIP=build/chip3 THREADS=2`` and
``make chip-fault`` with the same folders.

Views built: GDS, LEF abstract, netlist, SPEF at the slow and fast corners, Liberty models of the functional
mode at the slow and fast corners (each written in an openroad session of its own corner), standalone SDC of
``func`` and ``shift``, the lane report and the model comparison.

Abstract
--------

``ABSTRACT PASS``: outline 2,711.04 x 1,818.18 um as the layout's, 96 signal pins for the netlist's 96 ports
on their planned edges and layers, VDD in 35 and VSS in 36 stripes on TopMetal1, obstructions on Metal1 to
Metal5 and TopMetal1, nothing on TopMetal2.

Clock arrivals written into the standalone constraints
------------------------------------------------------

The early and late arrival at the register nearest the mean, derates included (ns):

======  ======  ======  ======  ======  ======  ======  ======  ======
corner  dclk            rclk            rxclk0          rxclk1
------  --------------  --------------  --------------  --------------
\       early   late    early   late    early   late    early   late
======  ======  ======  ======  ======  ======  ======  ======  ======
slow    1.766   2.006   1.050   1.195   0.494   0.570   0.455   0.525
fast    0.792   0.917   0.453   0.522   0.215   0.252   0.198   0.232
======  ======  ======  ======  ======  ======  ======  ======  ======

The standalone files read every port's slack as the committed files do, within 0.0005 ns, in both modes at
both corners.

Models against flat timing
--------------------------

Each model timed alone under the standalone functional constraints, less the flat routed block under the
committed constraints, the largest difference in each group (a positive figure reads the model better):

==============================  ================  ================  ================  ================
port group                      setup, slow (ns)  hold, slow (ns)   setup, fast (ns)  hold, fast (ns)
==============================  ================  ================  ================  ================
``out_*`` stream outputs        -0.014            +0.064            -0.023            +0.064
``out_ready``                   +0.174            +0.204            +0.090            +0.073
``slot_strobe``                 +0.032            +0.166            +0.032            +0.056
``ring_in_*``                   +0.143            +0.262            +0.075            +0.085
``ring_out_*``                  +0.006            +0.035            -0.019            +0.041
``rx0_*``, ``rx1_*``            -0.025            +0.088            +0.002            +0.027
``scan_in``, ``scan_out``       -0.128            +0.210            +0.053            +0.074
``rst_dclk_n``                  +1.444            none              +0.715            none
``rst_rclk_n``, ``rst_rx*_n``   +0.397 to +0.821  none              +0.176 to +0.389  none
==============================  ================  ================  ================  ================

33 port figures differ by more than the tolerance of 0.1 ns (``VIEWS COMPARE OPEN``), against 69 in views-1.
The causes are those of views-1: the model has one table an arc, with no data-to-clock spread on hold, and
the reset pins are bounded in the constraints from the pin while the model subtracts the clock tree. No
port's hold slack changes sign; the least flat hold slack at a port is 0.091 ns (``out_ready``, fast).
Port timing across the block's edge is to be signed off flat, with the netlist and SPEF.

Lane report
-----------

========  ====  ===============  ================  =======================  =======================
corner    lane  clock skew (ns)  data spread (ns)  least setup slack (ns)   least hold slack (ns)
========  ====  ===============  ================  =======================  =======================
slow      0     0.236            0.018             4.181 (``rx0_data[7]``)  4.771 (``rx0_frame``)
slow      1     0.145            0.032             4.164 (``rx1_data[4]``)  4.772 (``rx1_frame``)
fast      0     0.145            0.006             4.268 (``rx0_data[7]``)  4.869 (``rx0_frame``)
fast      1     0.076            0.012             4.261 (``rx1_data[4]``)  4.871 (``rx1_frame``)
========  ====  ===============  ================  =======================  =======================

Limits: skew 0.5 ns, spread 0.5 ns over the nine bits and both edges, slack above zero. ``LANE REPORT PASS``.

chip-3
------

.. code-block:: text

   CHIP PASS: 96 signal pins on the block's edges
   CHIP PASS: block placed R0
   CHIP PASS: block outline within its slot
   CHIP PASS: stand-in pins
   CHIP PASS: 71 TopMetal1 supply pins reached from TopMetal2 by 1704 via arrays
   CHIP PASS: 96 nets routed with no violation
   CHIP PASS: layout
   CHIP PASS: func slow: setup 1.389 ns, hold 0.576 ns
   CHIP PASS: func fast: setup 3.517 ns, hold 0.153 ns
   CHIP PASS: shift slow: setup 8.308 ns, hold 0.298 ns
   CHIP PASS: shift fast: setup 8.462 ns, hold 0.091 ns

The block's outline of signoff-6 fits the frozen slot, which chip-2 on signoff-5's wider outline did not.
``make chip-fault`` failed as it must on both bad inputs:

.. code-block:: text

   CHIP FAIL: 95 signal pins on the block's edges: 1 misses, the first: pin rx0_frame is 40.00 um inside
   the block's outline, out of the chip's reach
   CHIP FAIL: constraints build/chip3/fault/sdc/churr_demod_func.sdc: [WARNING STA-0366] port 'slot_strobe_n' not found.

The chip-level figures rest on the abstract and the models, so they are estimates. Not checked at the chip,
as in chip-1: IR drop (the abstract carries no currents), antennas on the chip's wires, DRC of a merged GDS
and any chip clock tree. The shift mode is timed with the functional model.
