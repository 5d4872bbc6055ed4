power-2: the clock-gated design
===============================

Run power-2 is the first full build of the clock-gated design: ``make eco-gds BUILD=build/flow12
THREADS=8`` on the RTL and flow of commit cbc1929 (synthesis to placement ran on commit 092ca68, whose
inputs to those stages are the same). Sign-off's timing and power groups then ran on the routed database
``9_final`` (``signoff run signoff/churr_demod.toml --only power,timing -D build=build/flow12 -D
stage=9_final -j 6``, run sig12a), and the project's own checks on its export. The ECO rounds on it were
still running when this record was written, and no full sign-off, DRC or LVS of the gated design has run.

The routed database after its kept ECO round, Metal2 to Metal5 (``make layout-image BUILD=build/flow12``):

.. image:: power-2.png

What changed
------------

The RTL puts 55 new clock gates in front of the banks that run power-1 showed clocked in every cycle, and
gives the estimator's twelve bank gates a registered enable. Every gate takes its enable straight from a
register (``make gate-enables``: 71 of 73 gates; the ring interface's two release gates keep one gate of
logic) and its test enable from ``scan_en``. The enable of each gated bank's own hold multiplexer stays in
place, so a gate only stops loads that would not change the register. The sample store's sample register
now loads only in the tick cycle, and the symbol buffers' write pins show the entry written last while the
queue is empty, so the SRAMs' data and mask pins stay still between accesses.

=====================  =====  =========  ==========  ===============================================
unit                   gates  registers  clocked in  banks behind a gate
=====================  =====  =========  ==========  ===============================================
``u_cov_estimator``    14     2,346      0.23%       twelve accumulator banks (release gates, enable
                                                     now a register), partial products, products
``u_weight_solver``    9      1,981      0.06%       operands, products, tags, divider, back stages,
                                                     and the four release gates
``u_combiner``         18     1,630      1.82%       twelve weight banks, operands, held samples,
                                                     products, pass sums, accumulator, skid buffer
``u_symbol_store``     12     576        25.00%      each carrier's four queue entries
``u_sym_*``            6      384        3.65%       read data capture registers
``u_despreader``       6      352        2.08%       timelines, zero counts, half-slot counts,
                                                     samples, pilot and symbol outputs
``u_ring_if``          2      333        15.24%      the two release gates
``u_slot_timer``       4      173        7.50%       tick counts, PN history, PN index and window,
                                                     PN target
``u_smp0``, ``u_smp1``   2      64         10.33%      read data capture registers
=====================  =====  =========  ==========  ===============================================

The share of cycles in which a unit's gated registers are clocked is weighted by each gate's registers.
Of the 9,206 flip-flops, 7,839 sit behind the 73 gates and about 7,540 of them are stopped in an average
cycle; in release 1.1 about 2,600 of 9,141 were.

The workload's unit duties are unchanged (``make duty``): the combiner still works in 14,472 of the
337,154 cycles and the solver in 570. The gated registers are clocked in the cycles of the table's last
column but one.

Each changed unit is proved equal to its release 1.1 copy at every output in every cycle by k-induction
(``make power-equiv``; the release copy is read from the repository's history at commit 2ed762d), and each
proof fails on a wrong enable (``make power-equiv-fault``):

=====================  ======  ======  =========================================================
unit                   engine  time    fault case, which fails
=====================  ======  ======  =========================================================
``combiner``           yices   64 s    every weight bank on finger 0's enable; product gate a
                                       cycle late
``weight_solver``      yices   64 s    operand gate on the product load; product gate a cycle
                                       early
``cov_estimator``      z3      36 s    product gate opened by the pilot valid
``despreader``         z3      19 s    sample gate a cycle early; timeline gate shut on a clear
``symbol_store``       z3      15 s    each entry's gate one entry late
``slot_timer``         z3      <1 s    tick gate a cycle early; code gate shut on a late load
``symbol_ram``         z3      <1 s    capture gate a cycle early
``sample_ram``         z3      <1 s    capture gate a cycle early
``sample_store``       z3      <1 s    sample loaded a cycle late
=====================  ======  ======  =========================================================

The combiner's and the solver's proofs share each product between the two copies as one free value, read
by the gated copy only in cycles where the miter asserts the operands equal to the release copy's; without
that cut, neither closed within 20 minutes. The solver's proof holds ``scan_en`` low.

The clock tree
--------------

On the gated netlist the tree builder clustered the clock gates with the registers at the leaves and gave
each gated branch an H-tree of ``sg13g2_buf_16`` (37 buffers for 166 registers), so the gated registers
arrived 0.6 to 1.0 ns after the others, from 2.19 to 3.16 ns before balancing. The flow now builds each
gated branch itself and moves each gate up the tree (the plan's Clock trees section); on the same placement
the registers then spread from 1.91 to 2.66 ns. Two other forms were tried on that placement and dropped:
taking out the tree builder's delay buffers ahead of its register tree brought the free registers to 1.85 ns
but left 34 gates with no net early enough within reach (registers up to 3.66 ns), and placing each gate in
the middle of its registers gave 1.89 to 2.75 ns. ``sg13g2_buf_4`` leaves for the whole tree, tried first
on release 1.1's placement, cut the tree's share of OpenROAD's typical estimate from 30.0 to 17.2 mW but came
0.33 ns later; with most registers gated the tree builder keeps its own leaves.

Power
-----

Sign-off's power check reads 24.173 mW on the workload at the typical corner, against 63.138 mW in run
power-1 and the target of 50.5 mW. Both tables are printed by ``python3 scripts/power_breakdown.py
power-1=FOLDER power-2=FOLDER``.

======================  =======  =======  =======
class (mW)              power-1  power-2  change 
======================  =======  =======  =======
power_mw                63.138   24.173   -38.964
clock_power_mw          28.417   10.344   -18.073
sequential_power_mw     29.463   8.811    -20.651
combinational_power_mw  3.768    3.715    -0.053 
macro_power_mw          1.490    1.303    -0.187 
internal_power_mw       50.268   17.601   -32.667
switching_power_mw      12.848   6.549    -6.298 
leakage_power_mw        0.023    0.023    +0.001 
======================  =======  =======  =======

===========================  =============  ==========  =============  ==========  =======
unit                         power-1 cells  power-1 mW  power-2 cells  power-2 mW  change 
===========================  =============  ==========  =============  ==========  =======
clock tree                   1,878          28.344      5,011          10.064      -18.280
u_combiner                   23,978         8.728       23,089         1.924       -6.804 
u_weight_solver              28,304         7.289       28,553         0.556       -6.733 
u_cov_estimator              4,738          4.416       4,752          2.979       -1.437 
top-level logic and buffers  201,186        3.281       200,041        3.220       -0.061 
u_despreader                 632            2.792       644            1.244       -1.547 
u_symbol_store               1,236          2.666       1,266          1.073       -1.593 
u_slot_timer                 178            0.750       186            0.150       -0.600 
u_smp0                       289            0.671       290            0.534       -0.137 
u_smp1                       289            0.670       291            0.539       -0.131 
u_ring_if                    608            0.522       608            0.523       +0.002 
u_sample_store               96             0.514       96             0.452       -0.062 
u_sym_c2a1                   272            0.340       274            0.074       -0.266 
u_sym_c1a0                   272            0.336       273            0.066       -0.270 
u_sym_c0a1                   272            0.334       273            0.068       -0.266 
u_sym_c1a1                   272            0.332       274            0.071       -0.261 
u_sym_c0a0                   272            0.331       274            0.073       -0.259 
u_sym_c2a0                   272            0.331       273            0.066       -0.265 
u_rx_lane0                   173            0.238       173            0.240       +0.002 
u_rx_lane1                   173            0.234       173            0.239       +0.005 
u_dclk_reset                 3              0.010       3              0.010       -0.000 
u_rx0_reset                  3              0.003       3              0.003       -0.000 
u_rx1_reset                  3              0.003       3              0.003       +0.000 
u_rclk_reset                 3              0.002       3              0.002       -0.000 
===========================  =============  ==========  =============  ==========  =======

The gates took 18.1 mW out of the clock tree and 20.7 mW out of the flip-flops. The tree has 5,011 buffers
against 1,878, most of them in the gated branches, which stand still while their gate is closed. The
combiner's and the solver's own cells fell from 8.7 and 7.3 mW to 1.9 and 0.6 mW; their branches of the
tree, which stop with them, are counted in the tree's line. The estimator keeps 3.0 mW in its own cells,
which this run does not break down further. Logic power is unchanged at 3.7 mW: the
multipliers' operands were already held, so operand isolation saved nothing measurable, and the SRAMs saved
0.19 mW. The power recovery by downsizing on the routed database, which the plan judged at 0.3 mW at most,
was not run.

Timing and the clock tree
-------------------------

=================================  ==============  ==============  ==============================
figure                             power-1 design  power-2         bar
=================================  ==============  ==============  ==============================
setup, ``func``, slow (ns)         0.242           0.092           at least 0.2 (project target)
hold, worst mode and corner (ns)   0.080           0.013           met
clock-pin slew at typical (ps)     99.97           165.83 (1 pin)  at most 150
dclk insertion (ns)                2.175           2.896           at most 2.7
dclk skew over every sink (ns)     0.500           0.559           at most 0.6
smallest SRAM clock lead (ns)      0.024           0.200           ahead
utilization                        53.9%           54.6%           reported
=================================  ==============  ==============  ==============================

The power-1 column is signoff-6's. The lane report passes (lane skew at most 0.167 ns, spread at most
0.035 ns, setup slack at least 4.163 ns and hold at least 4.749 ns), and so do scan shift through all ten
chains (1,208 flip-flops in six of the seven ``dclk`` chains), the four-state reset run, the solve bound,
the one-cycle accumulate, the routed SRAM hold and the gate enable check.

Three figures miss. The latest registers are symbol store queue entries at 2.896 ns: the gated branches
built by the flow are 0.7 to 0.9 ns long, and no tree net early enough lies within 600 um of several gates
(the solver's back stages among them), so the balancing pulled the whole tree up to the latest branch. The
worst setup path runs from the estimator's gated product registers to its gated banks, whose branches
arrive apart. One despreader register's clock pin sees 165.83 ps of slew at the typical corner. The ECO
rounds' clock step splits such nets. The insertion delay needs another tree: branches that start from the
tree's upper levels rather than from its leaves, which the tree builder would have to build together with
the free registers. Utilization rose, not fell, by the gates, their enable registers and the branch
buffers.

Sign-off's five worst paths of each mode at the slow and fast corners (``python3 scripts/worst_paths.py
--signoff build/sig12a``):

.. code-block:: text

   mode   corner           check  slack (ns)  group        unit               startpoint -> endpoint
   func   slow_1p08V_125C  setup      0.0917  dclk         u_cov_estimator    u_cov_estimator/product_first$_DFF_P_ -> u_cov_estimator/g_bank[5].h1q[14]$_DFF_P_
   func   slow_1p08V_125C  setup      0.0992  dclk         u_cov_estimator    u_cov_estimator/product_first$_DFF_P_ -> u_cov_estimator/g_bank[10].h1q[14]$_DFF_P_
   func   slow_1p08V_125C  setup      0.1151  dclk         u_cov_estimator    u_cov_estimator/product_first$_DFF_P_ -> u_cov_estimator/g_bank[4].h1q[14]$_DFF_P_
   func   slow_1p08V_125C  setup      0.1265  dclk         u_cov_estimator    u_cov_estimator/product_first$_DFF_P_ -> u_cov_estimator/g_bank[6].h1q[14]$_DFF_P_
   func   slow_1p08V_125C  setup      0.1294  dclk         u_cov_estimator    u_cov_estimator/product_first$_DFF_P_ -> u_cov_estimator/g_bank[0].h1q[14]$_DFF_P_
   func   slow_1p08V_125C  hold       0.0851  dclk         u_sym_c0a1         u_symbol_store/g_carrier[0].g_entry[1].x1[9]$_DFFE_PP_ -> u_sym_c0a1/u_ram
   func   slow_1p08V_125C  hold       0.1327  dclk         u_symbol_store     u_symbol_store/g_carrier[1].g_entry[3].x1[11]$_DFFE_PP_ -> u_symbol_store/g_carrier[1].g_entry[1].x1[10]$_DFFE_PP_
   func   slow_1p08V_125C  hold       0.1359  dclk         u_sym_c0a1         u_symbol_store/g_carrier[0].g_entry[1].x1[9]$_DFFE_PP_ -> u_sym_c0a1/u_ram
   func   slow_1p08V_125C  hold       0.1364  dclk         u_symbol_store     u_symbol_store/g_carrier[1].g_entry[3].x1[9]$_DFFE_PP_ -> u_symbol_store/g_carrier[1].g_entry[1].x1[15]$_DFFE_PP_
   func   slow_1p08V_125C  hold       0.1441  dclk         u_symbol_store     u_symbol_store/g_carrier[1].g_entry[3].x1[6]$_DFFE_PP_ -> u_symbol_store/g_carrier[1].g_entry[1].x1[6]$_DFFE_PP_
   func   fast_1p32V_m40C  setup      3.1085  dclk         u_combiner         out_ready -> u_combiner/skid[102]$_DFFE_PN0P_
   func   fast_1p32V_m40C  setup      3.1154  dclk         u_combiner         out_ready -> u_combiner/skid[97]$_DFFE_PN0P_
   func   fast_1p32V_m40C  setup      3.1209  dclk         u_combiner         out_ready -> u_combiner/skid[100]$_DFFE_PN0P_
   func   fast_1p32V_m40C  setup      3.1213  dclk         u_combiner         out_ready -> u_combiner/skid[98]$_DFFE_PN0P_
   func   fast_1p32V_m40C  setup      3.1249  dclk         u_combiner         out_ready -> u_combiner/skid[94]$_DFFE_PN0P_
   func   fast_1p32V_m40C  hold       0.0133  dclk         u_symbol_store     u_symbol_store/g_carrier[1].g_entry[0].finger[0]$_DFFE_PP_ -> u_symbol_store/g_carrier[1].g_entry[2].finger[1]$_DFFE_PP_
   func   fast_1p32V_m40C  hold       0.0271  dclk         u_symbol_store     u_symbol_store/g_carrier[1].g_entry[3].x1[0]$_DFFE_PP_ -> u_symbol_store/g_carrier[1].g_entry[2].x1[0]$_DFFE_PP_
   func   fast_1p32V_m40C  hold       0.0315  dclk         u_symbol_store     u_symbol_store/g_carrier[1].g_entry[3].x1[11]$_DFFE_PP_ -> u_symbol_store/g_carrier[1].g_entry[1].x1[10]$_DFFE_PP_
   func   fast_1p32V_m40C  hold       0.0330  dclk         u_symbol_store     u_symbol_store/g_carrier[1].g_entry[3].x1[9]$_DFFE_PP_ -> u_symbol_store/g_carrier[1].g_entry[1].x1[15]$_DFFE_PP_
   func   fast_1p32V_m40C  hold       0.0340  dclk         u_symbol_store     u_symbol_store/g_carrier[1].g_entry[3].x1[6]$_DFFE_PP_ -> u_symbol_store/g_carrier[1].g_entry[1].x1[6]$_DFFE_PP_
   shift  slow_1p08V_125C  setup      2.7452  path         u_weight_solver    rst_dclk_n -> u_weight_solver/product_load$_DFF_PN0_
   shift  slow_1p08V_125C  setup      2.7454  path         u_weight_solver    rst_dclk_n -> u_weight_solver/tag_load$_DFF_PN0_
   shift  slow_1p08V_125C  setup      2.7464  path         u_weight_solver    rst_dclk_n -> u_weight_solver/back_load$_DFF_PN0_
   shift  slow_1p08V_125C  setup      2.7472  path         u_weight_solver    rst_dclk_n -> u_weight_solver/stage_valid[6]$_DFF_PN0_
   shift  slow_1p08V_125C  setup      2.7473  path         u_weight_solver    rst_dclk_n -> u_weight_solver/operand_load$_DFF_PN0_
   shift  slow_1p08V_125C  hold       0.0851  dclk         u_sym_c0a1         u_symbol_store/g_carrier[0].g_entry[1].x1[9]$_DFFE_PP_ -> u_sym_c0a1/u_ram
   shift  slow_1p08V_125C  hold       0.1328  dclk         u_symbol_store     u_symbol_store/g_carrier[1].g_entry[3].x1[11]$_DFFE_PP_ -> u_symbol_store/g_carrier[1].g_entry[1].x1[10]$_DFFE_PP_
   shift  slow_1p08V_125C  hold       0.1359  dclk         u_sym_c0a1         u_symbol_store/g_carrier[0].g_entry[1].x1[9]$_DFFE_PP_ -> u_sym_c0a1/u_ram
   shift  slow_1p08V_125C  hold       0.1365  dclk         u_symbol_store     u_symbol_store/g_carrier[1].g_entry[3].x1[9]$_DFFE_PP_ -> u_symbol_store/g_carrier[1].g_entry[1].x1[15]$_DFFE_PP_
   shift  slow_1p08V_125C  hold       0.1442  dclk         u_symbol_store     u_symbol_store/g_carrier[1].g_entry[3].x1[6]$_DFFE_PP_ -> u_symbol_store/g_carrier[1].g_entry[1].x1[6]$_DFFE_PP_
   shift  fast_1p32V_m40C  setup      6.3558  path         u_weight_solver    rst_dclk_n -> u_weight_solver/product_load$_DFF_PN0_
   shift  fast_1p32V_m40C  setup      6.3560  path         u_weight_solver    rst_dclk_n -> u_weight_solver/tag_load$_DFF_PN0_
   shift  fast_1p32V_m40C  setup      6.3566  path         u_weight_solver    rst_dclk_n -> u_weight_solver/stage_valid[0]$_DFF_PN0_
   shift  fast_1p32V_m40C  setup      6.3569  path         u_weight_solver    rst_dclk_n -> u_weight_solver/back_load$_DFF_PN0_
   shift  fast_1p32V_m40C  setup      6.3577  path         u_weight_solver    rst_dclk_n -> u_weight_solver/stage_valid[6]$_DFF_PN0_
   shift  fast_1p32V_m40C  hold       0.0133  dclk         u_symbol_store     u_symbol_store/g_carrier[1].g_entry[0].finger[0]$_DFFE_PP_ -> u_symbol_store/g_carrier[1].g_entry[2].finger[1]$_DFFE_PP_
   shift  fast_1p32V_m40C  hold       0.0271  dclk         u_symbol_store     u_symbol_store/g_carrier[1].g_entry[3].x1[0]$_DFFE_PP_ -> u_symbol_store/g_carrier[1].g_entry[2].x1[0]$_DFFE_PP_
   shift  fast_1p32V_m40C  hold       0.0315  dclk         u_symbol_store     u_symbol_store/g_carrier[1].g_entry[3].x1[11]$_DFFE_PP_ -> u_symbol_store/g_carrier[1].g_entry[1].x1[10]$_DFFE_PP_
   shift  fast_1p32V_m40C  hold       0.0330  dclk         u_symbol_store     u_symbol_store/g_carrier[1].g_entry[3].x1[9]$_DFFE_PP_ -> u_symbol_store/g_carrier[1].g_entry[1].x1[15]$_DFFE_PP_
   shift  fast_1p32V_m40C  hold       0.0340  dclk         u_symbol_store     u_symbol_store/g_carrier[1].g_entry[3].x1[6]$_DFFE_PP_ -> u_symbol_store/g_carrier[1].g_entry[1].x1[6]$_DFFE_PP_
