power-2: the clock-gated design
===============================

Run power-2 is the first full build of the clock-gated design: ``make eco-gds BUILD=build/flow12
THREADS=8`` on the RTL and flow of commit cbc1929 (synthesis to placement ran on commit 092ca68, whose
inputs to those stages are the same). Its ECO rounds kept round 1 (round 2 read setup TNS worse and was dropped), so ``10_eco`` is round 1's
database. Sign-off then ran every check but the decks and the mutants on it (``signoff run
signoff/churr_demod.toml -D build=build/flow12 -D stage=10_eco --only ...``, run sig12b, 25 checks), the
decks in a run of their own (sig12c), and the project's own checks on its export. The mutants ran on the
RTL (run sig-mut, below). Sign-off's timing and power groups had also read the routed database before the
ECO (run sig12a).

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

========================  =====  =========  ==========  ===============================================
unit                      gates  registers  clocked in  banks behind a gate
========================  =====  =========  ==========  ===============================================
``u_cov_estimator``       14     2,346      0.23%       twelve accumulator banks (release gates, enable
                                                        now a register), partial products, products
``u_weight_solver``       9      1,981      0.06%       operands, products, tags, divider, back stages,
                                                        and the four release gates
``u_combiner``            18     1,630      1.82%       twelve weight banks, operands, held samples,
                                                        products, pass sums, accumulator, skid buffer
``u_symbol_store``        12     576        25.00%      each carrier's four queue entries
``u_sym_*``               6      384        3.65%       read data capture registers
``u_despreader``          6      352        2.08%       timelines, zero counts, half-slot counts,
                                                        samples, pilot and symbol outputs
``u_ring_if``             2      333        15.24%      the two release gates
``u_slot_timer``          4      173        7.50%       tick counts, PN history, PN index and window,
                                                        PN target
``u_smp0``, ``u_smp1``    2      64         10.33%      read data capture registers
========================  =====  =========  ==========  ===============================================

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

Sign-off's power check reads 24.239 mW on the workload at the typical corner (run sig12b), against
63.138 mW in run power-1 and the target of 50.5 mW; before the ECO it read 24.173 mW. Both tables are
printed by ``python3 scripts/power_breakdown.py power-1=FOLDER power-2=FOLDER``.

======================  =======  =======  =======
class (mW)              power-1  power-2  change 
======================  =======  =======  =======
power_mw                63.138   24.239   -38.899
clock_power_mw          28.417   10.405   -18.012
sequential_power_mw     29.463   8.812    -20.651
combinational_power_mw  3.768    3.719    -0.049 
macro_power_mw          1.490    1.303    -0.187 
internal_power_mw       50.268   17.665   -32.602
switching_power_mw      12.848   6.551    -6.297 
leakage_power_mw        0.023    0.023    +0.001 
======================  =======  =======  =======

===========================  =============  ==========  =============  ==========  =======
unit                         power-1 cells  power-1 mW  power-2 cells  power-2 mW  change 
===========================  =============  ==========  =============  ==========  =======
clock tree                   1,878          28.344      5,018          10.125      -18.219
u_combiner                   23,978         8.728       23,090         1.924       -6.804 
u_weight_solver              28,304         7.289       28,556         0.556       -6.733 
u_cov_estimator              4,738          4.416       4,752          2.979       -1.438 
top-level logic and buffers  201,186        3.281       200,080        3.224       -0.057 
u_despreader                 632            2.792       644            1.245       -1.547 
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

The gates took 18.0 mW out of the clock tree and 20.7 mW out of the flip-flops. The tree has about 5,000
buffers against 1,878, most of them in the gated branches, which stand still while their gate is closed.
The combiner's and the solver's own cells fell from 8.7 and 7.3 mW to about 1.9 and 0.6 mW; their branches
of the tree, which stop with them, are counted in the tree's line. The estimator keeps 3.0 mW in its own
cells, which this run does not break down further. Logic power is unchanged at 3.7 mW: the multipliers'
operands were already held, so operand isolation saved nothing measurable, and the SRAMs saved 0.19 mW.
The power recovery by downsizing on the routed database, which the plan judged at 0.3 mW at most, was not
run.

Timing, the clock tree and the other checks
-------------------------------------------

========================================  ==============  ===============  ==============================
figure                                    release 1.1     power-2          bar
========================================  ==============  ===============  ==============================
setup, ``func``, slow / typical / fast    0.242 / 2.740   0.106 / 2.152    at least 0.2 at slow (project
(ns)                                      / 3.531         / 3.108          target), else no violation
hold, ``func``, slow / typical / fast     0.235 / 0.153   0.224 / 0.126    no violation
(ns)                                      / 0.102         / 0.048
setup, ``shift``, slow / typical / fast   2.332 / 4.702   2.747 / 5.073    no violation
(ns), recovery included                   / 6.000         / 6.356
hold, ``shift``, slow / typical / fast    0.235 / 0.145   0.225 / 0.126    no violation
(ns)                                      / 0.080         / 0.048
clock-pin slew at typical (ps)            99.97           58.44            at most 150
dclk insertion (ns)                       2.175           2.902            at most 2.7
dclk skew over every sink (ns)            0.500           0.563            at most 0.6
smallest SRAM clock lead (ns)             0.024           0.197            ahead
static IR drop, worst rail                0.091%          0.076%           at most 3%
utilization                               53.9%           54.7%            reported
========================================  ==============  ===============  ==============================

The release 1.1 column is signoff-6's. Sign-off passed all 25 checks that it ran on ``10_eco``, among
them slack, clocks, electrical, crossings, equiv, rtl, gatesim (24 of 24 runs on the synthesized and the
final netlist) and goals (``power_mw`` within 50.5). The own checks pass but the clock report: scan shift
through all ten chains (1,208 flip-flops in six of the seven ``dclk`` chains), the four-state reset run,
the solve bound, the one-cycle accumulate, utilization, the lane report (lane skew at most 0.167 ns,
spread at most 0.035 ns, setup slack at least 4.163 ns and hold at least 4.749 ns), the routed SRAM hold
and the gate enable check. Every SRAM clock now leads its capture registers by 0.197 ns or more; u_sym_c1a1,
0.024 ns ahead in release 1.1, is 0.244 ns ahead.

The decks pass as well (run sig12c): DRC with the kit's deck, 3 of 3 items, in 43 minutes, with density
not checked and the SRAMs as black boxes, and LVS, 11 of 11 items.

Two figures miss. The latest registers are symbol store queue entries at 2.902 ns against the plan's 2.7 ns:
the gated branches built by the flow are 0.7 to 0.9 ns long, and no tree net early enough lies within
600 um of several gates (the solver's back stages among them), so the balancing pulled the whole tree up
to the latest branch. Setup in ``func`` at the slow corner is 0.106 ns against the project's 0.2 ns; the
worst paths run into the weight solver's gated determinant and channel sums, whose launch and capture
branches arrive apart. Both come from the tree. Three other forms of it were judged at the tree stage on
the same placement, and none was better (the section above); the next attempt needs gated branches that
start from the tree's upper levels. Utilization rose, not fell, by the gates, their enable registers and
the branch buffers.

Sign-off's five worst paths of each mode at the slow and fast corners (``python3 scripts/worst_paths.py
--signoff build/sig12b``):

.. code-block:: text

   mode   corner           check  slack (ns)  group        unit               startpoint -> endpoint
   func   slow_1p08V_125C  setup      0.1056  dclk         u_weight_solver    u_weight_solver/partial_low[0][2]$_DFF_P_ -> u_weight_solver/determinant[30]$_DFF_P_
   func   slow_1p08V_125C  setup      0.1242  dclk         u_weight_solver    u_weight_solver/partial_low[3][2]$_DFF_P_ -> u_weight_solver/channel_sum[3][32]$_DFF_P_
   func   slow_1p08V_125C  setup      0.1413  dclk         u_weight_solver    u_weight_solver/partial_low[0][2]$_DFF_P_ -> u_weight_solver/determinant[32]$_DFF_P_
   func   slow_1p08V_125C  setup      0.1794  dclk         u_weight_solver    u_weight_solver/partial_low[0][2]$_DFF_P_ -> u_weight_solver/determinant[31]$_DFF_P_
   func   slow_1p08V_125C  setup      0.1955  dclk         u_weight_solver    u_weight_solver/round_bit[1]$_SDFF_PP0_ -> u_weight_solver/total[0][50]$_DFF_P_
   func   slow_1p08V_125C  hold       0.2245  dclk         u_sym_c1a1         u_symbol_store/g_carrier[1].g_entry[3].x1[15]$_DFFE_PP_ -> u_sym_c1a1/u_ram
   func   slow_1p08V_125C  hold       0.2275  dclk         u_weight_solver    u_weight_solver/channel_hold[2][9]$_DFF_P_ -> u_weight_solver/channel_late[2][9]$_DFF_P_
   func   slow_1p08V_125C  hold       0.2302  dclk         u_weight_solver    u_weight_solver/channel_hold[2][4]$_DFF_P_ -> u_weight_solver/channel_late[2][4]$_DFF_P_
   func   slow_1p08V_125C  hold       0.2317  dclk         u_slot_timer       slot_strobe -> u_slot_timer/strobe$_DFF_PN0_
   func   slow_1p08V_125C  hold       0.2337  dclk         u_weight_solver    u_weight_solver/channel_hold[3][4]$_DFF_P_ -> u_weight_solver/channel_late[3][4]$_DFF_P_
   func   fast_1p32V_m40C  setup      3.1079  dclk         u_combiner         out_ready -> u_combiner/skid[102]$_DFFE_PN0P_
   func   fast_1p32V_m40C  setup      3.1148  dclk         u_combiner         out_ready -> u_combiner/skid[97]$_DFFE_PN0P_
   func   fast_1p32V_m40C  setup      3.1203  dclk         u_combiner         out_ready -> u_combiner/skid[100]$_DFFE_PN0P_
   func   fast_1p32V_m40C  setup      3.1208  dclk         u_combiner         out_ready -> u_combiner/skid[98]$_DFFE_PN0P_
   func   fast_1p32V_m40C  setup      3.1244  dclk         u_combiner         out_ready -> u_combiner/skid[94]$_DFFE_PN0P_
   func   fast_1p32V_m40C  hold       0.0484  dclk         u_slot_timer       slot_strobe -> u_slot_timer/strobe$_DFF_PN0_
   func   fast_1p32V_m40C  hold       0.0825  rclk         u_ring_if          ring_in_data[2] -> u_ring_if/in_data[2]$_DFF_PN0_
   func   fast_1p32V_m40C  hold       0.0939  dclk         u_symbol_store     u_symbol_store/g_carrier[0].g_entry[3].x1[15]$_DFFE_PP_ -> u_symbol_store/g_carrier[0].g_entry[3].x1[13]$_DFFE_PP_
   func   fast_1p32V_m40C  hold       0.0940  dclk         u_symbol_store     u_symbol_store/g_carrier[2].newest[6]$_DFFE_PN0P_ -> u_symbol_store/g_carrier[2].newest[5]$_DFFE_PN0P_
   func   fast_1p32V_m40C  hold       0.0942  dclk         u_despreader       u_slot_timer/ref_sample[9]$_DFFE_PN0P_ -> u_despreader/fetch[34]$_DFF_PN0_
   shift  slow_1p08V_125C  setup      2.7469  path         u_weight_solver    rst_dclk_n -> u_weight_solver/product_load$_DFF_PN0_
   shift  slow_1p08V_125C  setup      2.7471  path         u_weight_solver    rst_dclk_n -> u_weight_solver/tag_load$_DFF_PN0_
   shift  slow_1p08V_125C  setup      2.7481  path         u_weight_solver    rst_dclk_n -> u_weight_solver/back_load$_DFF_PN0_
   shift  slow_1p08V_125C  setup      2.7490  path         u_weight_solver    rst_dclk_n -> u_weight_solver/operand_load$_DFF_PN0_
   shift  slow_1p08V_125C  setup      2.7490  path         u_weight_solver    rst_dclk_n -> u_weight_solver/stage_valid[6]$_DFF_PN0_
   shift  slow_1p08V_125C  hold       0.2246  dclk         u_sym_c1a1         u_symbol_store/g_carrier[1].g_entry[3].x1[15]$_DFFE_PP_ -> u_sym_c1a1/u_ram
   shift  slow_1p08V_125C  hold       0.2276  dclk         u_weight_solver    u_weight_solver/channel_hold[2][9]$_DFF_P_ -> u_weight_solver/channel_late[2][9]$_DFF_P_
   shift  slow_1p08V_125C  hold       0.2303  dclk         u_weight_solver    u_weight_solver/channel_hold[2][4]$_DFF_P_ -> u_weight_solver/channel_late[2][4]$_DFF_P_
   shift  slow_1p08V_125C  hold       0.2317  dclk         u_slot_timer       slot_strobe -> u_slot_timer/strobe$_DFF_PN0_
   shift  slow_1p08V_125C  hold       0.2337  dclk         u_weight_solver    u_weight_solver/channel_hold[3][4]$_DFF_P_ -> u_weight_solver/channel_late[3][4]$_DFF_P_
   shift  fast_1p32V_m40C  setup      6.3564  path         u_weight_solver    rst_dclk_n -> u_weight_solver/product_load$_DFF_PN0_
   shift  fast_1p32V_m40C  setup      6.3566  path         u_weight_solver    rst_dclk_n -> u_weight_solver/tag_load$_DFF_PN0_
   shift  fast_1p32V_m40C  setup      6.3572  path         u_weight_solver    rst_dclk_n -> u_weight_solver/stage_valid[0]$_DFF_PN0_
   shift  fast_1p32V_m40C  setup      6.3575  path         u_weight_solver    rst_dclk_n -> u_weight_solver/back_load$_DFF_PN0_
   shift  fast_1p32V_m40C  setup      6.3582  path         u_weight_solver    rst_dclk_n -> u_weight_solver/stage_valid[6]$_DFF_PN0_
   shift  fast_1p32V_m40C  hold       0.0484  dclk         u_slot_timer       slot_strobe -> u_slot_timer/strobe$_DFF_PN0_
   shift  fast_1p32V_m40C  hold       0.0825  rclk         u_ring_if          ring_in_data[2] -> u_ring_if/in_data[2]$_DFF_PN0_
   shift  fast_1p32V_m40C  hold       0.0829  rxclk0       u_rx_lane0         rx0_frame -> u_rx_lane0/frame_rise$_DFF_PN0_
   shift  fast_1p32V_m40C  hold       0.0865  rxclk0       u_rx_lane0         rx0_data[6] -> u_rx_lane0/i_rise[6]$_DFF_PN0_
   shift  fast_1p32V_m40C  hold       0.0871  rxclk0       u_rx_lane0         rx0_data[4] -> u_rx_lane0/i_rise[4]$_DFF_PN0_

Mutants
-------

Sign-off's mutant check on the gated RTL (run sig-mut, ``--only coverage,mutants``) caught 25 of 30 over
all modules, one under the bar of 26, and 17 of 20 in control logic. Two of the new survivors only cost
power: a symbol store entry gate's test enable stuck at 1 (sign-off's proof reports it not equivalent at
frame 0 with clock gates set aside) and the slot timer's history hold path (undecided after 8 frames).
Proofs symbol_store_entry_gate and slot_timer_history (``make proofs``) show both equivalent at every
output by k-induction, and the pending list carries the bar as a ``tool:`` row. A third new survivor, in
the combiner's skid write, needs a bench case, and the bench is locked in this job.
