views-4 and chip-4: timing models that read every port as flat timing does
==========================================================================

``make views BUILD=build/flow11 THREADS=4 VIEWS=build/views4 -o eco-gds`` on commit f776558, on the database of
signoff-6 and release 1.0 (``build/flow11/10_eco.odb``, sha256 85e8c81b025d6d55), with sign-off's extraction of
it. It took 15 minutes, with the two corners side by side at four threads each. Then
``make chip VIEWS=build/views4 CHIP=build/chip4 THREADS=4``, ``make chip-fault``, ``make views-compare-fault``
(on commit 7671426) and ``make views-abstract-fault`` with the same folders. The layout is that of release 1.0.

Cause
-----

Run views-3 read 33 port figures better from the models than from flat timing, by up to 1.444 ns. The
timer's own ``write_timing_model`` leaves ``set_timing_derate`` out. A session that wrote it with the derates
split by side (``-late -data 1.05``, ``-late -clock 0.95`` and so on), with no derate, and with an early derate
of 0.5 gave the same arcs, the files differing only in the order of two bus bits. Its arcs are therefore
nominal:

* A setup arc is nominal data less the nominal clock tree, and a hold arc nominal clock less nominal data.
  Flat timing takes late data against the early clock for setup and early data against the late clock for
  hold, and the top does not derate a check arc, so the 5% spread over the clock tree (about 0.2 ns of a
  2 ns tree) was lost. That is the hold figure of every input group and the setup figure of ``out_ready``
  and ``ring_in_*``.
* An output arc is one table of the longest path. The top's derate makes it late and early, but the early
  side of the longest path is later than flat timing's shortest path, so output hold read up to 0.064 ns
  better.
* A reset pin is bounded by ``set_max_delay -ignore_clock_latency``, but its arc subtracts the clock tree
  (1.444 ns for ``rst_dclk_n``). In the shift mode, where ``test_mode`` takes a reset pin to every register of
  its domain, the functional model knew only the synchronizer, and ``rst_dclk_n`` read 6.885 ns better.
* ``write_timing_model`` gives an output pin the port net's capacitance (0.044 pF on ``ring_out_data[4]``),
  which the top adds to the load of a table that already holds the net.

Fix
---

``flow/timing_model.py`` now writes the arcs from flat timing of the routed block under the committed
constraints of each mode, in each corner's own session, and keeps only the pins, the clock insertion and
the output transitions of the timer's model.

* Setup arcs take late data against the early clock and hold arcs early data against the late clock, each
  from the worst path of each clock edge and data transition.
* Each output has a late model (``*_max.lib``, read with ``read_liberty -max``) from the longest path and an
  early one (``*_min.lib``, read with ``-min``) from the shortest. Their tables hold the arrival divided by the
  top's own derate, at eight loads from 0.001 to 0.6 pF, the committed 30 fF among them. The extraction is
  read again after each load, since the timer keeps the port net's reduction from the first load it saw.
* A reset arc holds the path to the synchronizer and its recovery time with the clock tree left out, as
  its bound does. The hand-off bound is unchanged.
* The delay of the hand-off driving cell into the model's pin, which a first draft of the model gives, is
  taken out of each arc, since flat timing counts the same cell into the port net.
* Models of the shift mode are written as well, from flat timing under the shift constraints.

No margin is added to any table. The comparison now fails a view that reads a port more than 0.005 ns
better or more than 0.1 ns worse than flat timing.

Models against flat timing
--------------------------

Each model alone under the standalone constraints of its mode, less the flat routed block under the
committed constraints. Each cell gives the largest difference of the group toward the model reading better,
setup / hold in ns, views-3 before and views-4 after. The views-3 shift figures come from its functional
models timed under its shift constraints, as chip-3 did, in two sessions run for this record.

==============================  =================  ===============  =================  ===============
functional mode                 slow, views-3      slow, views-4    fast, views-3      fast, views-4
==============================  =================  ===============  =================  ===============
``out_*`` stream outputs        -0.012 / +0.064    -0.000 / -0.000  -0.022 / +0.064    +0.000 / +0.000
``out_ready``                   +0.174 / +0.204    +0.000 / +0.000  +0.090 / +0.073    -0.000 / -0.000
``slot_strobe``                 +0.032 / +0.166    +0.000 / +0.000  +0.032 / +0.056    -0.000 / -0.000
``ring_in_*``                   +0.143 / +0.262    -0.000 / -0.000  +0.075 / +0.085    +0.000 / +0.000
``ring_out_*``                  +0.006 / +0.035    +0.000 / +0.000  -0.016 / +0.041    -0.000 / -0.000
``rx0_*``, ``rx1_*``            -0.009 / +0.088    +0.000 / +0.000  +0.002 / +0.027    +0.000 / +0.000
``scan_in``, ``scan_out``       +0.080 / +0.210    +0.000 / +0.000  +0.053 / +0.074    +0.000 / +0.000
``rst_dclk_n``                  +1.444 / none      +0.000 / none    +0.715 / none      +0.000 / none
``rst_rclk_n``, ``rst_rx*_n``   +0.821 / none      +0.000 / none    +0.389 / none      +0.000 / none
==============================  =================  ===============  =================  ===============

==============================  =================  ===============  =================  ===============
shift mode                      slow, views-3      slow, views-4    fast, views-3      fast, views-4
==============================  =================  ===============  =================  ===============
``out_*`` stream outputs        -0.012 / +0.063    -0.000 / -0.000  -0.022 / +0.064    +0.000 / +0.000
``out_ready``                   +0.174 / +0.204    +0.000 / +0.000  +0.090 / +0.073    -0.000 / -0.000
``slot_strobe``                 +0.032 / +0.166    +0.000 / +0.000  +0.032 / +0.056    -0.000 / -0.000
``ring_in_*``                   +0.143 / +0.262    -0.000 / -0.000  +0.075 / +0.085    +0.000 / +0.000
``ring_out_*``                  +0.006 / +0.035    +0.000 / +0.000  -0.016 / +0.041    -0.000 / -0.000
``rx0_*``, ``rx1_*``            -0.008 / +0.087    +0.000 / +0.000  +0.002 / +0.027    +0.000 / +0.000
``scan_in``, ``scan_out``       +0.080 / +0.210    +0.000 / +0.000  +0.053 / +0.074    +0.000 / +0.000
``rst_dclk_n``                  +6.885 / none      +0.000 / none    +2.910 / none      -0.000 / none
``rst_rclk_n``, ``rst_rx*_n``   +3.552 / none      +0.000 / none    +1.454 / none      +0.000 / none
==============================  =================  ===============  =================  ===============

Over all 176 figures of each mode and corner, the models of views-4 read between 0.0005 ns worse and
0.0005 ns better than flat timing, which is the rounding of the clock arrivals written into the standalone
constraints. The standalone constraints read the flat block within the same 0.0005 ns. ``scan_en`` and
``test_mode`` are held by case analysis in both modes, so neither flat timing nor the models time them.

.. code-block:: text

   model func         slow       92   +0.000 scan_out[9]               +0.000 out_ready
   model func         fast       92   +0.000 scan_out[8]               +0.000 scan_in[8]
   model shift        slow       92   +0.000 ring_out_valid            +0.000 out_ready
   model shift        fast       92   +0.000 scan_out[8]               +0.000 rx1_data[6]
   VIEWS COMPARE PASS: no figure over 0.005 ns better or 0.1 ns worse

``make views-compare-fault`` took the late functional model at the slow corner with ``out_ready``'s setup arc
0.05 ns short at both data transitions, timed it alone, and the comparison failed as it must. A first form
of the fault shortened only the rising transition, which is not the port's worst, and the comparison passed
it, so the fault now shortens both:

.. code-block:: text

   miss: model func slow: out_ready setup reads +0.050 ns better
   VIEWS COMPARE FAIL: model func slow: out_ready setup reads +0.050 ns better (and 0 more)
   VIEWS COMPARE FAIL: no record build/views4/logs/fault/work/flat_shift_fast.tsv

Run views-5 repeated ``make views`` from a clean checkout of commit a9a003d, with an empty home folder, on
the same database (``BUILD`` pointing at it, ``-o eco-gds``). It gave ``VIEWS COMPARE PASS`` and
``LANE REPORT PASS`` again, and all eight models equal those of views-4 but for the comment that names the
run.

Other views
-----------

``ABSTRACT PASS`` as in views-3: outline 2,711.04 x 1,818.18 um, 96 signal pins for the netlist's 96 ports,
VDD in 35 and VSS in 36 stripes on TopMetal1. The clock arrivals written into the standalone constraints
are those of views-3. ``LANE REPORT PASS`` with the figures of views-3 (skew 0.236 and 0.145 ns, spread
0.018 and 0.032 ns, setup slack at least 4.164 ns and hold slack at least 4.771 ns at the slow corner).

chip-4
------

.. code-block:: text

   CHIP PASS: 96 signal pins on the block's edges
   CHIP PASS: 71 TopMetal1 supply pins reached from TopMetal2 by 1704 via arrays
   CHIP PASS: 96 nets routed with no violation
   CHIP PASS: func slow: setup 1.216 ns, hold 0.440 ns
   CHIP PASS: func fast: setup 3.427 ns, hold 0.089 ns
   CHIP PASS: shift slow: setup 2.281 ns, hold 0.224 ns
   CHIP PASS: shift fast: setup 5.961 ns, hold 0.067 ns

Each mode is timed with its own model pair. Against chip-3 every figure is lower, since the models no longer
read the ports better than the block: the least hold is now 0.067 ns (shift, fast, a lane 1 input) where
chip-3 read 0.091 ns, and shift setup at the slow corner is 2.281 ns where chip-3 read 8.308 ns, being the
reset bound of ``rst_dclk_n`` to every register of its domain. ``make chip-fault`` failed as it must on the
moved pin and on the missing port, with the messages of chip-3.

The chip-level figures rest on the abstract and the models, so they are estimates. IR drop, antennas on the
chip's wires, DRC of a merged GDS and any chip clock tree are not checked at the chip.

Sign-off's worst paths
----------------------

The five worst setup and hold paths of each mode at the slow and fast corners on the release database,
from signoff-6's reports by ``python3 scripts/worst_paths.py``. The unit is the top-level instance of the
endpoint. The ``path`` group holds the bounded reset paths.

.. code-block:: text

   mode   corner           check  slack (ns)  group        unit               startpoint -> endpoint
   func   slow_1p08V_125C  setup      0.2422  dclk         u_cov_estimator    u_cov_estimator/product_finger[0]$_DFF_P_ -> u_cov_estimator/g_bank[7].r11[21]$_DFF_P_
   func   slow_1p08V_125C  setup      0.2428  dclk         u_cov_estimator    u_cov_estimator/product_finger[0]$_DFF_P_ -> u_cov_estimator/g_bank[7].r11[23]$_DFF_P_
   func   slow_1p08V_125C  setup      0.2796  dclk         u_cov_estimator    u_cov_estimator/product_finger[0]$_DFF_P_ -> u_cov_estimator/g_bank[0].r11[23]$_DFF_P_
   func   slow_1p08V_125C  setup      0.2850  dclk         u_despreader       u_despreader/job_pipe[49]$_DFF_PN0_ -> u_despreader/sym_x1[3]$_SDFFCE_PN0P_
   func   slow_1p08V_125C  setup      0.2868  dclk         u_cov_estimator    u_cov_estimator/product_finger[0]$_DFF_P_ -> u_cov_estimator/g_bank[2].r11[23]$_DFF_P_
   func   slow_1p08V_125C  hold       0.2352  dclk         u_smp0             u_sample_store/g_lane[0].value[13]$_DFF_PN0_ -> u_smp0/u_ram
   func   slow_1p08V_125C  hold       0.2901  dclk         u_smp1             u_sample_store/g_lane[1].value[3]$_DFF_PN0_ -> u_smp1/u_ram
   func   slow_1p08V_125C  hold       0.2995  dclk         u_smp1             u_sample_store/g_lane[1].value[7]$_DFF_PN0_ -> u_smp1/u_ram
   func   slow_1p08V_125C  hold       0.3017  dclk         u_smp1             u_sample_store/g_lane[1].value[6]$_DFF_PN0_ -> u_smp1/u_ram
   func   slow_1p08V_125C  hold       0.3078  dclk         u_smp0             u_sample_store/g_lane[0].value[12]$_DFF_PN0_ -> u_smp0/u_ram
   func   fast_1p32V_m40C  setup      3.5307  dclk         u_combiner         out_ready -> u_combiner/skid[98]$_DFFE_PN0P_
   func   fast_1p32V_m40C  setup      3.5339  dclk         u_combiner         out_ready -> u_combiner/skid[101]$_DFFE_PN0P_
   func   fast_1p32V_m40C  setup      3.5378  dclk         u_combiner         out_ready -> u_combiner/skid[97]$_DFFE_PN0P_
   func   fast_1p32V_m40C  setup      3.5397  dclk         u_combiner         out_ready -> u_combiner/skid[102]$_DFFE_PN0P_
   func   fast_1p32V_m40C  setup      3.5498  dclk         u_combiner         out_ready -> u_combiner/skid[38]$_DFFE_PN0P_
   func   fast_1p32V_m40C  hold       0.1021  dclk         u_despreader       u_despreader/job_pipe[34]$_DFF_PN0_ -> u_despreader/job_pipe[50]$_DFF_PN0_
   func   fast_1p32V_m40C  hold       0.1034  dclk         u_cov_estimator    u_cov_estimator/g_bank[0].h1i[10]$_DFF_P_ -> u_cov_estimator/g_bank[3].h1i[10]$_DFF_P_
   func   fast_1p32V_m40C  hold       0.1034  dclk         u_sym_c0a0         u_symbol_store/g_carrier[0].entry_x0[10]$_DFFE_PP_ -> u_sym_c0a0/u_ram
   func   fast_1p32V_m40C  hold       0.1036  rxclk0       u_rx_lane0         u_rx_lane0/g_rd_sync[0].u_sync/stage$_DFF_PN0_ -> u_rx_lane0/entry_word[123]$_DFFE_PN0P_
   func   fast_1p32V_m40C  hold       0.1048  dclk         u_smp1             u_sample_store/g_lane[1].value[3]$_DFF_PN0_ -> u_smp1/u_ram
   shift  slow_1p08V_125C  setup      2.3325  path         u_slot_timer       rst_dclk_n -> u_slot_timer/pn_history_q[15]$_DFFE_PN0P_
   shift  slow_1p08V_125C  setup      2.3326  path         u_slot_timer       rst_dclk_n -> u_slot_timer/pn_history_i[23]$_DFFE_PN0P_
   shift  slow_1p08V_125C  setup      2.3327  path         u_slot_timer       rst_dclk_n -> u_slot_timer/pn_history_i[19]$_DFFE_PN0P_
   shift  slow_1p08V_125C  setup      2.3328  path         u_slot_timer       rst_dclk_n -> u_slot_timer/pn_history_i[22]$_DFFE_PN0P_
   shift  slow_1p08V_125C  setup      2.3336  path         u_slot_timer       rst_dclk_n -> u_slot_timer/pn_history_i[18]$_DFFE_PN0P_
   shift  slow_1p08V_125C  hold       0.2354  dclk         u_smp0             u_sample_store/g_lane[0].value[13]$_DFF_PN0_ -> u_smp0/u_ram
   shift  slow_1p08V_125C  hold       0.2481  rxclk1       u_rx_lane1         rx1_frame -> u_rx_lane1/frame_rise$_DFF_PN0_
   shift  slow_1p08V_125C  hold       0.2690  rxclk1       u_rx_lane1         rx1_data[7] -> u_rx_lane1/i_rise[7]$_DFF_PN0_
   shift  slow_1p08V_125C  hold       0.2705  rxclk1       u_rx_lane1         rx1_data[6] -> u_rx_lane1/i_rise[6]$_DFF_PN0_
   shift  slow_1p08V_125C  hold       0.2756  rxclk1       u_rx_lane1         rx1_data[5] -> u_rx_lane1/i_rise[5]$_DFF_PN0_
   shift  fast_1p32V_m40C  setup      5.9995  path         u_combiner         rst_dclk_n -> u_combiner/weight[273]$_DFFE_PN0P_
   shift  fast_1p32V_m40C  setup      5.9997  path         u_combiner         rst_dclk_n -> u_combiner/weight[560]$_DFFE_PN0P_
   shift  fast_1p32V_m40C  setup      5.9999  path         u_combiner         rst_dclk_n -> u_combiner/weight[529]$_DFFE_PN0P_
   shift  fast_1p32V_m40C  setup      5.9999  path         u_combiner         rst_dclk_n -> u_combiner/weight[690]$_DFFE_PN0P_
   shift  fast_1p32V_m40C  setup      6.0019  path         u_combiner         rst_dclk_n -> u_combiner/weight[528]$_DFFE_PN0P_
   shift  fast_1p32V_m40C  hold       0.0801  rxclk1       u_rx_lane1         rx1_frame -> u_rx_lane1/frame_rise$_DFF_PN0_
   shift  fast_1p32V_m40C  hold       0.0875  rxclk1       u_rx_lane1         rx1_data[7] -> u_rx_lane1/i_rise[7]$_DFF_PN0_
   shift  fast_1p32V_m40C  hold       0.0879  rxclk1       u_rx_lane1         rx1_data[6] -> u_rx_lane1/i_rise[6]$_DFF_PN0_
   shift  fast_1p32V_m40C  hold       0.0895  rxclk1       u_rx_lane1         rx1_data[5] -> u_rx_lane1/i_rise[5]$_DFF_PN0_
   shift  fast_1p32V_m40C  hold       0.0918  rxclk1       u_rx_lane1         rx1_data[4] -> u_rx_lane1/i_rise[4]$_DFF_PN0_

Sign-off's reports hold five paths a path group, so this list can leave out a group's sixth path where it
is worse than another group's fifth. The first line of each check is the worst path of all groups, and
matches signoff-6's figures.

Not checked
-----------

The input check arcs are scalars at the transition of the hand-off driving cell (``sg13g2_buf_4``). A top
that drives a port with a much slower edge times it with the arcs of that cell's edge. The models carry no
power and no noise figures.
