release-1.3: the mended RTL laid out and signed off again (flow16, signoff-10, views-6, chip-6)
===============================================================================================

The RTL of run mend-1 was laid out once, by a new run of release 1.2's flow, since release 1.2's database
was not on this machine: ``make eco-gds BUILD=build/flow16 THREADS=8`` on the flow inputs of commit e0c778d
(design, constraints and flow). The flow's scripts are release 1.2's with two changes: the constraints
bound the reset round trip (e2bf5eb), and an electrical round follows the ECO rounds (f744e3e).

Flow
----

=======================  ===================================  ===================================
stage                    release 1.2's flow, this machine     flow16 (mended RTL)
=======================  ===================================  ===================================
synthesized cells        80,702                               81,403 (sign-off counts 81,395)
placement, after repair  setup -0.222 ns                      setup -0.025 ns
tree stage registers     (not read)                           2.269 to 2.619 ns
global route registers   (not read)                           2.493 to 2.874 ns
global route, repaired   setup -0.219 ns, hold 0.020 ns       setup -0.099 ns, hold 0.018 ns
=======================  ===================================  ===================================

The left column is ``make grt BUILD=build/base THREADS=8`` on the design and flow of release 1.2, which
was stopped there. Detailed routing ended with no violation after four iterations and the antenna rounds.

The ECO rounds read sign-off's extraction of each result (``build/flow16/reports/eco_rounds.txt``)::

    database   setup WNS (ns)  setup TNS (ns)  hold WNS (ns)  hold TNS (ns)  slew+cap pins  dclk skew (ns)  round
    9_final            -0.229          -0.562          0.010          0.000              6           0.628  input
    eco_1              -0.113          -0.113          0.068          0.000              1           0.559  kept
    eco_2              -0.006          -0.006          0.068          0.000              1           0.559  kept
    eco_3              -0.046          -0.046          0.069          0.000              1           0.559  dropped
    eco_electrical     -0.006          -0.006          0.069          0.000              0           0.559  kept

These are OpenROAD's readings, which run about 0.2 ns worse at the slow corner than sign-off's.

Sign-off runs
-------------

signoff-8 (``make signoff BUILD=build/flow16 SIGNOFF_ARGS=--record`` on e0c778d) was stopped at its
crossing check: after the ECO, lane 1's copy of its reset in the sample store had lost its net name, and its
169 crossings into the lane clock went unlisted. The crossing entry now names the synchronizer's output
register (fcb8763), and the check passed 12 of 12 on the same database.

signoff-9 (``signoff run signoff/churr_demod.toml -D build=build/flow16 -D stage=10_eco --record`` on
fcb8763) failed the electrical check::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_weight_solver/w_data[31]$_SDFF_PN0_/Q 312.3 fF (at most 300)

The weight solver's w_data[31] flop drives 575 um of wire to the combiner. repair_design can neither size a
scan flop nor keep a buffer on the net, because the setup repair of the same round takes it out again, so
all three rounds left it. The ECO now ends with an electrical round, run only while a pin is over its
limit, which puts a buffer halfway between such a driver and its loads and skips setup repair. It was run
by hand on eco_2 with the environment that ``flow/eco_rounds.py`` gives it (ECO_ELECTRICAL=1, margins 20
and 0.1, no clock edits), then sign-off's extraction and the measure, and its result was copied to
``10_eco`` with its GDS, as the script does; a clean ``make signoff`` on a later commit runs all four rounds
itself. signoff-9 was stopped before DRC.

signoff-10 is the same command as signoff-9 on f744e3e, on that database (sha256 a00697923f3f698f, GDS
eba94f799c7342e1), followed by ``make own-checks`` on its export::

    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  crossings    12 of 12 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    OPEN  mutants      1 of 2 items passed
    SIGNOFF OPEN churr_demod (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

The mutant draw over all modules stands at 25 of 30, on its ``tool:`` row (mend-1 gives the draw). Of the
own checks, the accumulate and gate enable checks read the synthesized netlist from the build folder, which
the command above did not name, so they failed to find it; both were run again with ``BUILD=build/flow16``
and pass. The clock report fails::

    insertion delay 2.724 ns at u_slot_timer/tick_sample[3]$_DFFE_PN0P_/CLK, limit 2.7
    skew 0.559 ns between late arrivals, limit 0.6
    CLOCK REPORT FAIL: insertion delay 2.724 ns over 2.7

Every other own check passes: scan shift (chains of 1,215 flip-flops at most), four-state reset, the reset
race bench, solve bound, accumulate, utilization (54.9%), the lane report, SRAM hold and gate enables.

Sign-off's worst paths at the slow corner in ``func`` are the lane 0 reset leg bounded at 4.0 ns
(recovery, 0.224 ns, from the read side's copy of the reset to the FIFO entries) and the weight solver's
``round_bit`` to ``total`` (setup, 0.226 ns). The least hold is 0.078 ns, at ``rx1_frame`` in the shift
mode at the fast corner.

=====================================  ==========================  ==========================
figure                                 release 1.2 (signoff-7)     release 1.3 (signoff-10)
=====================================  ==========================  ==========================
setup, func, slow / typ / fast (ns)    0.106 / 2.152 / 3.108       0.224 / 1.775 / 2.647
hold, func, slow / typ / fast (ns)     0.224 / 0.126 / 0.048       0.248 / 0.175 / 0.097
setup, shift, slow / typ / fast (ns)   2.747 / 5.073 / 6.356       1.924 / 4.605 / 6.093
hold, shift, slow / typ / fast (ns)    0.225 / 0.126 / 0.048       0.248 / 0.144 / 0.078
dclk insertion delay (ns)              2.902                       2.724
dclk skew, all sinks / registers (ns)  0.563 / 0.428               0.559 / 0.431
SRAM clock leads (ns)                  0.197 to 0.261              0.107 to 0.272
power on the workload (mW)             24.239                      24.240
static IR drop                         0.076%                      0.064%
placed cells, utilization              94,055, 54.7%               94,895, 54.9%
line and branch coverage               99.5% and 95.9%             99.4% and 95.6%
=====================================  ==========================  ==========================

The typical and fast corners' setup figures of release 1.3 are the reset legs' recovery checks, bounded at
4.0 ns where release 1.2 had one dclk period. In the shift mode the worst setup path is a lane FIFO word
into the sample store (1.924 ns at slow); release 1.2's record does not name its own, so the cause of the
change was not read.

Views and chip
--------------

``make views BUILD=build/flow16 THREADS=4 VIEWS=build/views6 -o eco-gds`` (views-6) on f744e3e wrote the
views of signoff-10's database. The standalone constraints then still held the reset legs' bounds, which
name the block's own cells, and run chip-6 stopped on them::

    CHIP FAIL: constraints build/views6/churr_demod_shift.sdc: [WARNING STA-0349] instance 'u_rx0_reset/u_sync/q*' not found.

From d2028ce the writer leaves those bounds out; both files were written again with the same command, and
``make chip VIEWS=build/views6 CHIP=build/chip6 THREADS=4`` passes both modes at both corners::

    CHIP PASS: func slow: setup 0.569 ns, hold 0.320 ns
    CHIP PASS: func fast: setup 3.151 ns, hold 0.077 ns
    CHIP PASS: shift slow: setup 1.859 ns, hold 0.226 ns
    CHIP PASS: shift fast: setup 6.057 ns, hold 0.066 ns

The least functional setup slack is at ``out_ready`` (slow) and the least functional hold at
``slot_strobe`` (fast, 0.077 ns; 0.010 ns in chip-5). ``make views-compare`` gives ``VIEWS COMPARE PASS: no
figure over 0.005 ns better or 0.1 ns worse``, and the lane report in the views passes.

Release 1.1's abstract was not on this machine. Its place-stage database was rebuilt from commit 2ed762d
(``make place BUILD=build/r11 THREADS=4``; the pins are fixed from that stage on) and its abstract written
with ``write_abstract_lef -bloat_occupied_layers``, as the views do. ``make views-lef-compare
RELEASE_LEF=<that abstract>`` gives ``LEF COMPARE PASS: outline and all 98 pins (167 shapes) equal to the
released abstract``. The same abstract written from the pdn stage failed on ``dclk``, ``rst_dclk_n`` and
``slot_strobe``, which the place stage moves to the north gap, so only the place-stage comparison stands.

Not run: ``signoff run --release`` (a release admits no open item, and the mutant draw and the clock report
are open), ``make chip-fault`` and ``make views-compare-fault``, and a clean ``make signoff`` from a checkout
of the final commit.

.. image:: release-1.3.png
   :alt: routed layout of release 1.3, Metal2 to Metal5
