# churr-demod

churr-demod is the two-antenna MMSE-combining demodulator of an EV-DO Rev B handset modem. It takes DDR
samples of up to three carriers from two receive lanes, despreads four fingers per carrier, estimates each
finger's spatial covariance over the pilot burst, solves the MMSE weights and sends combined 12-bit I/Q chips
to the Walsh despreader. It is built in IHP SG13G2 at 117.9648 MHz with the project's own Yosys and OpenROAD
Tcl flow.

**Release 1.5: the release a top owner should take; not signed off.** Release 1.5 is release 1.4 with the
configuration crossing's dclk reset mended: the crossing now takes every dclk reset, however short, so a
PN_PHASE load written just before a dclk reset of a dclk period or two can no longer reach the core after
the reset and lock the code (design review T10; run pn-race-1). Its dclk side stops configuration transfers
at the reset's assertion, and its rclk side catches a reset that ends between two rclk edges and clears at
the second or third edge as before. Release 1.5 was laid out by a new run of the flow, rel15a (`make eco-gds
BUILD=build/rel15a THREADS=8` on commit f31c04f, its ECO and skew stages again on 529de42), with gated clock
branches on `buf_16` group buffers and a skew stage that first moves far leaf buffers of the latest registers
onto a nearer branch buffer, and signed off as run signoff-12 by `make signoff BUILD=build/rel15a THREADS=8
SIGNOFF_ARGS=--record SIGNOFF_OUT=build/signoff12` from a clean checkout of commit e486d64, whose flow stages
it found up to date: SIGNOFF OPEN, 27 checks pass in both modes at the three corners, DRC and LVS among
them, and the only one open is the mutant draw over all modules, 24 of 30 against 26, on its `tool:` row.
Setup in `func` at the slow corner is 0.312 ns, meeting the project's 0.2 ns target again, hold 0.082 ns at
worst, and the workload takes 23.754 mW at the typical corner. Every own check passes, the clock report
with a dclk insertion delay of 2.684 ns within the plan's 2.7 ns. The views of run views-8 read every port
within the comparison's bounds of flat timing and the abstract keeps release 1.1's outline and all 98 pins,
and run chip-8 passes both modes at both corners. runs/release-1.5.rst is the record, and the figures below
that are worse than release 1.4's are listed under Open items with their causes.

A top owner should take release 1.5. Releases 1.1 to 1.4 carry faults that it mends: in release 1.4 a
PN_PHASE write taken just before a short dclk reset locks the code at the next strobe; release 1.3's
overrun check sends intact chips as zero after a dropped half-slot and after a stall over fifteen idle
half-slots, and its status read racing a dclk reset can return a mix of old and cleared bits; releases 1.1
and 1.2 also lose a whole burst after a carrier is switched off for about 7 ms (run mend-1). Release 1.1 is
the only release signed off (run signoff-6, SIGNOFF PASS; runs/pass-6.rst); release 1.2 (runs/power-4.rst)
cut the power from 63.1 to 24.2 mW with 73 clock gates; releases 1.3 and 1.4 (runs/release-1.3.rst and
runs/release-1.4.rst) mended the overrun and reset faults before this one. Release 1.1's database is
rebuilt with `make eco-gds` at commit 2ed762d, release 1.2's at cbc1929, release 1.4's at f1fc49a and
release 1.5's at e486d64 or any later commit of this release; release 1.3's was made with one ECO round run
by hand (runs/release-1.3.rst).

![routed layout of release 1.5, Metal2 to Metal5](runs/release-1.5.png)

## Targets and results

The RTL was frozen at commit 0b4153e and changed after it from a global-route report (runs/rtl-2.rst), for
release 1.2's power measures (runs/power-2.rst) and for the mends of releases 1.3 to 1.5 (runs/mend-1.rst,
runs/mend-2.rst, runs/status-race-1.rst and runs/pn-race-1.rst). The release 1.1 column is signoff-6's
(`make signoff BUILD=build/flow11 THREADS=8` on 52832a3; runs/pass-6.rst), the release 1.4 column
signoff-11's (runs/release-1.4.rst) and the release 1.5 column signoff-12's (runs/release-1.5.rst), the own
checks among them run on each run's export of its database. Release 1.2's figures are in runs/power-4.rst
and release 1.3's in runs/release-1.3.rst. The RTL of release 1.5 also passes eleven overrun cases and the
reset race bench, six of those cases and the status read trials failing on release 1.3's RTL and the PN
trials on release 1.4's (runs mend-2, status-race-1 and pn-race-1).

| target | specification | release 1.1 (signoff-6) | release 1.4 (signoff-11) | release 1.5 (signoff-12) |
|---|---|---|---|---|
| bench, twelve runs | all pass | all pass | all pass | all pass |
| `combine_cycles` | at most 4,999 | 4,812 | 4,812 | 4,812 |
| `solve_cycles` | at most 96 | 30 (workload), 83 (one offset) | 30 (workload), 83 (one offset) | 30 (workload), 83 (one offset) |
| line and branch coverage | 90% | 99.8% and 98.4% | 99.5% and 95.9% | 99.5% and 95.7% |
| mutants, all modules | 26 of 30 | 27 of 30 (3 survivors listed) | 25 of 30, also by the locked bench alone: **open**, a `tool:` row (5 survivors listed) | 24 of 30, also by the locked bench alone: **open**, a `tool:` row (6 survivors listed; the new one caught by the reset race bench's test-mode trials) |
| mutants, control logic | 14 of 20 | 18 of 20 (2 survivors listed) | 17 of 20 (3 survivors listed) | 17 of 20 (3 survivors listed) |
| netlist against the RTL (`rtl`) | every register paired and equal | 7 of 7 items | 7 of 7 items | 7 of 7 items |
| crossings | every crossing listed | 11 of 11 | 13 of 13 | 14 of 14 |
| cells | about 80,000 synthesized with `COMBINER_CMULS` = 4 (estimate; the plan's Size section) | 81,672 synthesized, 90,369 placed | 87,165 synthesized (69,656 logic), 95,261 placed | 87,085 synthesized (69,609 logic), 94,387 placed |
| utilization | 53% (reported; the outline binds) | 53.9% | 54.9% | 54.8% |
| die and core | 3:2, long side east-west | die 2,711.04 x 1,818.18 um, core 2,690.88 x 1,795.5 um | the same | the same |
| die area | at most 4,930,000 um2 (goal at RTL freeze) | 4,929,159 um2 | 4,929,159 um2 | 4,929,159 um2 |
| setup, `func`, slow / typical / fast | no violation; from release 1.2: at least 0.2 ns at slow (project target) | 0.242 / 2.740 / 3.531 ns | 0.014 / 1.925 / 2.728 ns: **under the 0.2 ns target** | 0.312 / 1.866 / 2.689 ns |
| hold, `func`, slow / typical / fast | no violation | 0.235 / 0.153 / 0.102 ns | 0.192 / 0.133 / 0.050 ns | 0.274 / 0.182 / 0.095 ns |
| setup, `shift`, slow / typical / fast | no violation | 2.332 / 4.702 / 6.000 ns | 0.931 / 3.946 / 5.609 ns | 0.598 / 3.710 / 5.445 ns |
| hold, `shift`, slow / typical / fast | no violation | 0.235 / 0.145 / 0.080 ns | 0.192 / 0.133 / 0.050 ns | 0.252 / 0.147 / 0.082 ns |
| slew and capacitance | within Liberty's limits | none over | none over | none over |
| clock-pin slew at typical | at most 150 ps | 99.97 ps | 54.37 ps | 54.76 ps |
| dclk insertion delay | at most 2.7 ns to every sink | 2.175 ns | 2.947 ns: **over** | 2.684 ns |
| dclk skew | at most 0.6 ns | 0.500 ns over every sink (0.345 at the registers alone) | 0.533 ns over every sink | 0.472 ns over every sink (0.365 at the registers alone) |
| SRAM clock ahead of its capture registers | every SRAM | 8 of 8 ahead, by 0.024 to 0.280 ns | 8 of 8 ahead, by 0.089 to 0.215 ns | 8 of 8 ahead, by 0.196 to 0.256 ns |
| lane skew, spread, window slack | 0.5 ns, 0.5 ns, positive | lane 0 0.236 and 0.018 ns, lane 1 0.145 and 0.032 ns; setup slack at least 4.164 ns, hold at least 4.771 ns | lane 0 0.145 and 0.017 ns, lane 1 0.148 and 0.033 ns; setup slack at least 4.167 ns, hold at least 4.764 ns | lane 0 0.176 and 0.013 ns, lane 1 0.154 and 0.033 ns; setup slack at least 4.168 ns, hold at least 4.771 ns |
| routed hold at the SRAM inputs | positive | met at every pin | met at every pin | met at every pin |
| scan shift through every chain | all chains | 10 of 10 | 10 of 10 | 10 of 10 |
| no control output unknown after reset | none | none | none | none |
| static IR drop | 3% | 0.091% worst (1.10 mV; grid fed over all its top straps) | 0.109% worst (1.30 mV) | 0.059% worst (0.71 mV) |
| DRC, LVS and antenna | clean | 0 DRC violations, LVS clean, no antenna net over | 0 DRC violations, LVS clean, no antenna net over | 0 DRC violations, LVS clean, no antenna net over |
| power on the workload, typical corner | release 1.2: at most 50.5 mW (project target) | 63.1 mW | 24.744 mW | 23.754 mW |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF OPEN (the mutant draw) | SIGNOFF OPEN (the mutant draw) |

The cell count is far above the 32,000 placed cells first estimated. SG13G2 has no full-adder cell, so the sixteen combiner
multipliers, the four solver multipliers and the covariance products take several gates per adder bit. The
plan's Size section gives the breakdown and the choice of four combiner multipliers.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `churr_demod` |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and the case generator |
| `tests/cases/` | stimulus and expected output written by `model/make_cases.py` |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the specification's limits and the list of open items |
| `doc/` | plan, interface specification, integration notes, design review |
| `runs/` | run table, run records and the layout pictures |

## Tools

The project needs these installed tools and builds from its own checkout with them:

- `signoff`, the machine's sign-off command, which is the project's sign-off. Only SIGNOFF PASS is signed off.
- Yosys with `read_slang`, SymbiYosys with z3, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3.
- The IHP SG13G2 kit under `$PDK_ROOT/ihp-sg13g2`, read at run time and never copied.

## Use

`make signoff` rebuilds everything from the checkout: synthesis, scan insertion, floorplan, power grid,
placement, clock tree, clock balancing on global routes, global and detailed routing, fill, ECO rounds on
sign-off's own extraction (each kept only when sign-off's extraction of its result reads better, a round
whose OpenROAD run stops dropped, and an electrical round while a pin is still over its limit), a skew stage
on sign-off's extraction of the kept round (slew repair, the leaf buffers of the latest dclk registers moved
onto a nearer branch buffer of their clock gate, and the clocks of dclk registers short of setup delayed by
small buffers within what each register allows) and the GDS,
then runs `signoff run signoff/churr_demod.toml` (both modes, three corners) and the project's own checks
(scan shift, four-state reset, the reset race bench, solve bound, one-cycle accumulate, utilization, dclk
insertion and skew with the SRAM clock order, the lane report, routed SRAM hold and the gate enables) on
sign-off's export of the database. Each stage
is redone only when the content of its inputs changes; the flow runs at 8 threads, and a stage's digest
includes that count. A whole run takes about three and a half hours, the DRC deck alone about 40 minutes.
`make own-checks-fault` runs each own check on a bad input, where it must fail.

`make views` builds the hand-off views from the signed-off database into `build/views` (GDS, LEF abstract,
late and early timing models of both modes at the slow and fast corners, netlist, SPEF, standalone SDC of
both modes and the lane report) and compares the models and the standalone SDC with flat timing; a view may
read a port at most 0.005 ns better and 0.1 ns worse. `make views-compare-fault` shows the comparison
failing on a model with one optimistic arc. `make chip` takes the abstract and the models into a chip
floorplan and times the chip-level paths; `make chip-fault` shows it failing on a moved pin and on a
constraint naming a missing port. The integration notes (doc/integration.rst) describe both.

`make cases-extra` runs eleven overrun cases on the locked testbench by name, beside its twelve locked
runs: `idle_resume`, `regrid_overrun`, `empty_stall`, `stale_stall`, `overrun_edge`, `dropped_regrid`,
`dropped_reload`, `idle_stall`, `waiting_cut`, `waiting_idle` and `dropped_later`. Sign-off counts the
first eight as an extra bench for coverage and the mutant draw, but not at a release. `make
cases-extra-fault` requires six of them to fail on release 1.3's RTL (commit 94b0b37) and every run to fail
without its case files. The extra bench `tests/skid_drain_tb.sv` stalls the workload's first half-slot for 1
to 8 cycles at a time so that results reach the combiner's skid buffer while it drains from one, two or
three chips; it also does not count at a release. `make reset-race` runs lane and rclk resets whose two
clears come a fraction of a cycle apart, in either order, STATUS and FRAME_ERR reads whose byte 1 is taken
0.3 to 15 ns from a dclk reset's fall, and PN trials: a PN_PHASE write followed within a few rclk cycles by a
dclk reset of one to two dclk periods, between rclk edges or across one, after which the next strobe must
not lock, with a control trial that writes PN_PHASE again and must lock, and test-mode trials: with
`test_mode` high, STATUS and FRAME_ERR reads across a dclk reset must return zero. `make reset-race-fault`
shows the first failing on the RTL before the reset mend (commit 42c69fa), the reads failing on release
1.3's RTL, the PN trials failing on release 1.4's (136ed33) and the test-mode trials failing on a copy of
the RTL without the crossing's test bypass of the dclk reset.

`make power-equiv` proves each unit changed for power equal to its release 1.1 copy, read from the
repository's history at commit 2ed762d, and `make power-equiv-fault` shows each proof failing on a wrong
gate enable. It passes for the weight solver, covariance estimator, despreader, slot timer and both RAM
wrappers. It fails for the combiner and symbol store, whose ports the overrun mend changed, so that their
miters stop before any check, and for the sample store, whose lane reset asserts at a dclk edge since
release 1.3 (runs mend-1 and proofs-3); those three units are covered by the bench, the overrun cases and
the reset race bench instead. The ring interface, changed for the status race and the dclk reset mend, has no such proof. `make duty` measures each unit's duty, every clock gate's enable and the SRAM pins' idle
toggling over the workload run; `make gate-enables` checks in the synthesized netlist that every gate's
enable comes straight from a register; `python3 scripts/power_breakdown.py` prints sign-off's power by
class and by unit; `make views-lef-compare RELEASE_LEF=FILE` holds a new abstract to release 1.1's outline
and pins.

`.ci/run` is the test command: it checks the locked limits, runs the bench and the mutants through
`signoff`, the overrun cases and the reset race bench with their fault runs, the flow through placement,
`signoff run --early` on the placed database, the floorplan and scan check with its fault run, and the
mutant proofs (`make proofs`) with their fault runs. `python3 model/make_cases.py` rewrites the bench's
cases, and `--check` compares them with the committed ones.

`build/` is best made a link to a folder outside the checkout, since the flow writes several gigabytes.

## Open items

- Release 1.5 is not signed off. signoff-12 ends SIGNOFF OPEN on the mutant draw's `tool:` row, a row of
  `signoff/pending`. Every own check passes.
- `signoff run --release` was not run: a release admits no open item.
- The ECO rounds of run rel15a stopped at the third, whose repair_timing ended on an OpenROAD error
  (RSZ-0074: a global route that reached one of a net's two pins); the flow now drops such a round as one that
  reads worse, so the second round's result is `10_eco`. The cause inside OpenROAD was not read.
- The ECO rounds drop a round whose setup TNS reads worse by any amount, as the plan gives.
- The skew stage keeps its own copy of the ECO's legalize-and-reroute steps (`duplicates` lists it). It reads
  the arrival of a register whose leaf it has moved before the moved net is routed, so the arrival it prints
  for it is an estimate; sign-off's extraction of the result is the figure.
- The configuration crossing: the rclk side takes a dclk reset at the second or third rclk edge after its
  assertion, however short the reset, and with `rclk` stopped once it runs again; until then `STATUS` and
  `FRAME_ERR` keep their last values. `status_hold` may take the core's status in the cycle of the
  assertion from registers that the assertion clears; the crossing's copy clears it at every dclk
  reset, and the plan's Resets section gives why no read shows that value before (a third acknowledge stage
  and the bounded legs), but no bench shows it, since the reset race bench is a zero-delay simulation. The
  status trials never reach the zero branch, and lane 1, a fall exactly at the edge and an rclk reset during
  the dclk reset are not tried.
- PN trials of the reset race bench: the across-edge trials place the PN_PHASE write 7 or 9 rclk cycles after
  the crossing's last request through the bench's `REQUEST` define, a name inside the RTL, since without that
  aim a reset across an edge locked release 1.4's RTL in only 5 of 24 tried placements; one across-edge shape
  (86 / 46.7 ns) is 5.5 dclk periods long; only burst 1 of the half-slot is watched, within a window that
  assumes all offsets at 0; the trials run in a fixed order after one start-up; and the 172 ns trial does not
  fail on release 1.4's RTL, whose load reached the core before that reset. `make reset-race` takes about 4.5
  minutes and `make reset-race-fault` about 9, so `.ci/run` takes about 28 minutes (1,677 s on a clean checkout of a52ae20), over the 20 aimed at.
- Overrun cases: `waiting_cut` passes on release 1.3's RTL too, and two of the four pinned cuts fall on a
  carrier boundary. No case has a waiting burst across a dropped half-slot.
- `make power-equiv` fails for the combiner and symbol store, whose miters stop at their changed ports, and
  for the sample store, whose lane reset asserts at a dclk edge; the ring interface has no such proof (see
  Use).
- Sign-off's mutant draw over all modules stands at 24 of 30, two under its bar, and is a `tool:` row of
  `signoff/pending`: sign-off's own proof reports a symbol store entry gate's test enable stuck at 1 as not
  equivalent and leaves a slot timer hold-path mutant undecided, while the project's proofs (`make proofs`)
  show both equivalent at every output; and the new survivor, the configuration crossing's test bypass stuck
  off, changes test mode only, like the mutants sign-off sets aside for changing scan mode only, and no
  bench of the sign-off configuration runs test mode. The reset race bench's test-mode trials catch it, and
  its run in sign-off (`make signoff` at e486d64) predates them. Nine mutants survive, each listed in
  `signoff/pending` with its proof, test or argument; the pending count, the despreader's zero writes, the
  skid write's fourth slot and the step from `ram_en[4]` into the combiner rest on reading the RTL.
- The gating's enable registers lengthen the seven dclk scan chains to 1,201 flip-flops, since the scan
  ports are fixed by the abstract; the floorplan check allows 1,250.
- The ring interface's two release gates take their enable through one gate of logic (an `xor2` and a
  `nand2`); `make gate-enables` lists them by name.
- The timing models' input arcs are scalars at the edge of the hand-off driving cell, and the models carry
  no power or noise figures.
- OpenROAD reads the slow corner's setup 0.15 to 0.23 ns worse than sign-off on the same extraction.
- `tests/reset_race_tb.sv` drives the two lanes with two copies of the same lines (`duplicates`).
- Figures of release 1.5 that are worse than release 1.4's, each with its cause as far as it was read
  (runs/release-1.5.rst): setup in `func` at typical and fast (1.866 / 2.689 against 1.925 / 2.728 ns), the
  lane reset legs' recovery checks, not read further; setup in `shift` (0.598 / 3.710 / 5.445 against 0.931
  / 3.946 / 5.609 ns), `rst_dclk_n` through the synchronizer's test bypass, whose five gates and first buffer
  drive 160 to 303 fF each in this placement, then a `buf_2` tree to the combiner's weight banks; clock-pin
  slew at typical (54.76 against 54.37 ps), the `buf_16` group buffers; branch coverage (95.7 against
  95.9%), the crossing's new branches, not read further; lane clock skew (0.176 / 0.154 against 0.145 /
  0.148 ns), the lane capture registers of a new placement, not read further; the mutant draw (24 against
  25, above); and at the chip, setup at `out_ready` (chip-8: 0.532 ns against chip-7's 1.447 ns; the block's
  own 0.530 against 1.446 ns in the views), whose path into the combiner's skid buffer took a 0.62 ns hold
  buffer from hold repair and runs through `nor2_1` and `inv_1` gates with fanouts of 6 and 7.
- The flow's scripts that make release 1.5's database all run in `make`; no ECO script or patch is kept
  outside the build.
