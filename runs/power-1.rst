power-1: release 1.1 on the workload
====================================

Run power-1 is sign-off's power check on the release 1.1 database, measured before any change for power.
The database was rebuilt from the committed files with ``make eco-gds BUILD=build/flow11 THREADS=8`` on
commit 2ed762d; its ``10_eco.odb`` has sha256 85e8c81b025d6d55, the same as signoff-6's. The check was
``signoff run signoff/churr_demod.toml --only power -D build=build/flow11 -j 4``, which ran the bench's
workload on the final netlist and took 224 s. Its note says that the activity comes from a run without
cell delays, so glitch power is left out. The tables are printed by ``python3 scripts/power_breakdown.py
power-1=FOLDER``.

Power by class
--------------

The workload's power at the typical corner is 63.138 mW, signoff-6's figure.

======================  =======
class (mW)              power-1
======================  =======
power_mw                63.138
clock_power_mw          28.417
sequential_power_mw     29.463
combinational_power_mw  3.768
macro_power_mw          1.490
internal_power_mw       50.268
switching_power_mw      12.848
leakage_power_mw        0.023
======================  =======

The clock tree and the flip-flops take 57.9 mW of the 63.1. Sign-off counts a flip-flop's clock pin in
``sequential_power_mw``, and almost all of that class is clock-pin power, since most registers hold their
value in most cycles. Logic takes 3.8 mW and the eight SRAMs 1.5 mW.

Power by unit
-------------

A unit is the top-level instance in the cell's name. The clock tree is every buffer that the tree steps
placed (``clkbuf_*``, ``delaybuf_*``). The line of top-level logic holds the cells that synthesis left
without a unit's name, the placement and hold buffers and the SRAM input buffers. The SRAM wrappers
(``u_smp*``, ``u_sym_*``) hold the macro and its read data capture registers.

===========================  =============  ==========
unit                         power-1 cells  power-1 mW
===========================  =============  ==========
clock tree                   1,878          28.344
u_combiner                   23,978         8.728
u_weight_solver              28,304         7.289
u_cov_estimator              4,738          4.416
top-level logic and buffers  201,186        3.281
u_despreader                 632            2.792
u_symbol_store               1,236          2.666
u_slot_timer                 178            0.750
u_smp0                       289            0.671
u_smp1                       289            0.670
u_ring_if                    608            0.522
u_sample_store               96             0.514
u_sym_c2a1                   272            0.340
u_sym_c1a0                   272            0.336
u_sym_c0a1                   272            0.334
u_sym_c1a1                   272            0.332
u_sym_c0a0                   272            0.331
u_sym_c2a0                   272            0.331
u_rx_lane0                   173            0.238
u_rx_lane1                   173            0.234
u_dclk_reset                 3              0.010
u_rx0_reset                  3              0.003
u_rx1_reset                  3              0.003
u_rclk_reset                 3              0.002
===========================  =============  ==========

The clock tree splits into its 910 leaf buffers (19.12 mW), 865 trunk buffers (7.94 mW) and 103 buffers of
the balancing, slew and SRAM branch steps (1.29 mW). Every one of the tree builder's buffers is an
``sg13g2_buf_16``.

Duty of each unit
-----------------

``make duty`` (scripts/duty.py) runs the workload on the RTL of commit 2ed762d with counters bound into
the design and counts the ``dclk`` cycles in which each unit works, out of the 337,154 cycles after the
reset. The definition of work comes from each unit's RTL.

=================  ============  ======  ==============================================================
unit               work          duty    work is
=================  ============  ======  ==============================================================
u_combiner         14,472        4.29%   busy, a valid tag, a skid entry, ``out_valid`` or ``w_valid``
u_weight_solver    570           0.17%   a valid stage or a pending solve
u_cov_estimator    6,912         2.05%   a valid partial or product
u_despreader       175,641       52.10%  an evaluation, a job, a read, a boundary or zero write, an output
u_symbol_store     65,902        19.55%  a symbol write or an SRAM access
u_sample_store     168,578       50.00%  a tick or a sample write
u_slot_timer       89,314        26.49%  a strobe, a tick end, a PN step or a PN load
u_ring_if (dclk)   71,452        21.19%  a transfer or its acknowledge
u_smp0, u_smp1     119,111       35.33%  ``A_MEN`` or ``B_MEN``
u_sym_* (each)     about 12,300  3.65%   ``A_MEN``
=================  ============  ======  ==============================================================

Of the release's 9,141 flip-flops, 2,891 sit behind its 18 clock gates (the covariance estimator's twelve
banks, four in the weight solver and two in the ring interface; ``scripts/gate_enables.py``). The other
6,250 are clocked in every ``dclk`` cycle, although the combiner works in 4% of them and the solver in
0.2%. The estimator's twelve gates are open in 0.09% of cycles each and the solver's four in 0.01%.

The SRAM pins move in idle cycles: each sample buffer's port A write data changes in a third of its idle
cycles (the sample register returns to zero after each take), and each symbol buffer's address, data and
mask in about 3.7% (they follow a stale queue entry).

