# churr-demod

churr-demod is the two-antenna MMSE-combining demodulator of an EV-DO Rev B handset modem. It takes DDR
samples of up to three carriers from two receive lanes, despreads four fingers per carrier, estimates each
finger's spatial covariance over the pilot burst, solves the MMSE weights and sends combined 12-bit I/Q chips
to the Walsh despreader. It is built in IHP SG13G2 at 117.9648 MHz with the project's own Yosys and OpenROAD
Tcl flow.

**Release 1.3: the mended design, not signed off; the release a top owner should take.** Release 1.3 is
release 1.2's clock-gated design with three faults of the RTL mended: a carrier that wrote nothing for 8 to
15 half-slots lost its next burst, the overrun check cut chips after a dropped or empty half-slot before
their words were written again, and a lane or rclk reset could add a frame error or cut a configuration
pulse (design review T1 to T6, run mend-1). Five new bench cases, a reset race bench and a proof cover the
mend. The mended RTL was laid out once by release 1.2's flow, with two additions: bounds on the reset round
trip and an ECO round for a driver left over its capacitance limit. Run signoff-10 (`signoff run
signoff/churr_demod.toml -D build=build/flow16 --record`, on commit f744e3e, database of run flow16) ends
SIGNOFF OPEN: 28 checks pass in both modes at the three corners, DRC and LVS among them, and the only one
open is the mutant draw over all modules, 25 of 30 against 26, on its `tool:` row. Setup in `func` at the
slow corner is 0.224 ns (release 1.2: 0.106 ns), hold 0.078 ns at worst (0.048 ns), and the workload takes
24.240 mW at the typical corner. Of the project's own checks only the clock report misses: the dclk
insertion delay is 2.724 ns against the plan's 2.7 ns (release 1.2: 2.902 ns). The views of run views-6
read every port within the comparison's bounds of flat timing, the abstract keeps release 1.1's outline and
all 98 pins, and run chip-6 passes both modes at both corners. Release 1.2's ECO scripts all run in
release 1.3's own ECO stage, so none is kept outside the build. runs/release-1.3.rst is the record.

A top owner should take release 1.3. Releases 1.1 and 1.2 carry the three faults, and a carrier switched
off for about 7 ms loses a whole burst in both. Release 1.3 meets every figure that release 1.2 met, with
more setup and hold margin, and comes 0.178 ns closer to the insertion delay limit; the chip tree is
balanced to its mean arrival (doc/integration.rst). Release 1.1 is the only release signed off, but its
function is wrong in the cases above.

![routed layout of release 1.3, Metal2 to Metal5](runs/release-1.3.png)

**Release 1.2: released with three items open, not signed off; carries the faults mended in 1.3.** Release
1.2 is the clock-gated design: the design and flow of commit cbc1929 and its database of run power-2
(`build/flow12/10_eco`). It cut the workload's power at the typical corner from release 1.1's 63.138 mW
(run power-1) to 24.239 mW, against the project's own target of at most 50.5 mW, with the same function,
outline and pins. 73 clock gates (55 of them new) put 7,839 of the 9,206 flip-flops behind a gate. Run
signoff-7 (`make signoff BUILD=build/flow12 SIGNOFF_ARGS=--record`, on commit e139550) ends SIGNOFF OPEN
on the mutant draw, and `signoff run --release` on the same database ends SIGNOFF FAIL on that draw alone
(run release-1.2). Its dclk insertion delay is 2.902 ns and its setup in `func` at slow 0.106 ns. It
handed over the views of run views-5, and run chip-5 passes both modes at both corners. runs/power-4.rst
holds these runs, runs/power-1.rst and runs/power-2.rst the power breakdowns, and the plan's Power section
the measures.

![routed layout of release 1.2, Metal2 to Metal5](runs/power-2.png)

**Release 1.1: signed off; carries the faults mended in 1.3.** signoff-6, `make signoff BUILD=build/flow11` on commit 52832a3, ends SIGNOFF
PASS with 29 checks passed, in both modes at all three corners, and every own check passes. Release 1.0 was
the design and flow of 52832a3 with the views of run views-3. Release 1.1 keeps that database and hands over
the views of run views-4 (`make views` on commit f776558; the later commits up to 2ed762d change only a
fault case, the records and these notes): timing models of both modes at both corners, in late and early
pairs, that read every port's setup and hold slack within 0.0005 ns of flat timing, where views-3 read 33
port figures more than 0.1 ns better. Run chip-4 took them into a chip floorplan and passes both modes at
both corners. `signoff run --release` on the same database gives SIGNOFF PASS. Check out commit 2ed762d to
rebuild it (`make eco-gds` rebuilds its database to the same sha256, run power-1).

![routed layout of release 1.1, Metal2 to Metal5](runs/layout.png)

## Targets and results

The RTL was frozen at commit 0b4153e and changed once after, in a2ecbae, from a global-route report
(runs/rtl-2.rst), and again for release 1.2's power measures (runs/power-2.rst) and for release 1.3's mend (runs/mend-1.rst). signoff-6 is
`make signoff BUILD=build/flow11 THREADS=8` on 52832a3, and runs/pass-6.rst is its record;
runs/closure-2.rst gives the flow and ECO figures of flow11, runs/views-4.rst the views of release 1.1, the
chip floorplan and sign-off's worst paths, and runs/proofs-1.rst the mutant proofs. signoff-7 is
`make signoff BUILD=build/flow12 SIGNOFF_ARGS=--record` on commit e139550, on the database of run power-2
(commit cbc1929), and runs/power-4.rst is its record; runs/power-2.rst gives sign-off's worst paths of that
database. signoff-10 is `signoff run signoff/churr_demod.toml -D build=build/flow16 -D stage=10_eco --record`
on commit f744e3e, on the database of run flow16, with `make own-checks` on its export, and
runs/release-1.3.rst is its record. The release 1.1 column is signoff-6's, the release 1.2 column
signoff-7's and the release 1.3 column signoff-10's, the own checks among them run on each run's export of
its database. The mended RTL also passes four overrun cases and the reset race bench, which fail on the RTL
of releases 1.1 and 1.2 (run mend-1).

| target | specification | release 1.1 (signoff-6) | release 1.2 (signoff-7) | release 1.3 (signoff-10) |
|---|---|---|---|---|
| bench, twelve runs | all pass | all pass | all pass | all pass |
| `combine_cycles` | at most 4,999 | 4,812 | 4,812 | 4,812 |
| `solve_cycles` | at most 96 | 30 (workload), 83 (one offset) | 30 (workload), 83 (one offset) | 30 (workload), 83 (one offset) |
| line and branch coverage | 90% | 99.8% and 98.4% | 99.5% and 95.9% | 99.4% and 95.6% |
| mutants, all modules | 26 of 30 | 27 of 30 (3 survivors listed) | 25 of 30: **open**, a `tool:` row (5 survivors listed) | 25 of 30 with the overrun cases (22 by the locked bench alone): **open**, a `tool:` row (5 survivors listed) |
| mutants, control logic | 14 of 20 | 18 of 20 (2 survivors listed) | 17 of 20 (3 survivors listed) | 17 of 20 (3 survivors listed) |
| netlist against the RTL (`rtl`) | every register paired and equal | 7 of 7 items | 7 of 7 items | 7 of 7 items |
| crossings | every crossing listed | 11 of 11 | 11 of 11 | 12 of 12 |
| cells | about 80,000 synthesized with `COMBINER_CMULS` = 4 (estimate; the plan's Size section) | 81,672 synthesized, 90,369 placed | 80,694 synthesized, 94,055 placed | 81,395 synthesized, 94,895 placed |
| utilization | 53% (reported; the outline binds) | 53.9% | 54.7% | 54.9% |
| die and core | 3:2, long side east-west | die 2,711.04 x 1,818.18 um, core 2,690.88 x 1,795.5 um | the same | the same |
| die area | at most 4,930,000 um2 (goal at RTL freeze) | 4,929,159 um2 | 4,929,159 um2 | 4,929,159 um2 |
| setup, `func`, slow / typical / fast | no violation; release 1.2: at least 0.2 ns at slow (project target) | 0.242 / 2.740 / 3.531 ns | 0.106 / 2.152 / 3.108 ns: **under the 0.2 ns target** | 0.224 / 1.775 / 2.647 ns |
| hold, `func`, slow / typical / fast | no violation | 0.235 / 0.153 / 0.102 ns | 0.224 / 0.126 / 0.048 ns | 0.248 / 0.175 / 0.097 ns |
| setup, `shift`, slow / typical / fast | no violation | 2.332 / 4.702 / 6.000 ns | 2.747 / 5.073 / 6.356 ns | 1.924 / 4.605 / 6.093 ns |
| hold, `shift`, slow / typical / fast | no violation | 0.235 / 0.145 / 0.080 ns | 0.225 / 0.126 / 0.048 ns | 0.248 / 0.144 / 0.078 ns |
| slew and capacitance | within Liberty's limits | none over | none over | none over |
| clock-pin slew at typical | at most 150 ps | 99.97 ps | 58.44 ps | 55.98 ps |
| dclk insertion delay | at most 2.7 ns to every sink | 2.175 ns | 2.902 ns: **over** | 2.724 ns: **over** |
| dclk skew | at most 0.6 ns | 0.500 ns over every sink (0.345 at the registers alone) | 0.563 ns over every sink (0.428 at the registers alone) | 0.559 ns over every sink (0.431 at the registers alone) |
| SRAM clock ahead of its capture registers | every SRAM | 8 of 8 ahead, by 0.024 to 0.280 ns | 8 of 8 ahead, by 0.197 to 0.261 ns | 8 of 8 ahead, by 0.107 to 0.272 ns |
| lane skew, spread, window slack | 0.5 ns, 0.5 ns, positive | lane 0 0.236 and 0.018 ns, lane 1 0.145 and 0.032 ns; setup slack at least 4.164 ns, hold at least 4.771 ns | lane 0 0.147 and 0.018 ns, lane 1 0.167 and 0.035 ns; setup slack at least 4.163 ns, hold at least 4.749 ns | lane 0 0.177 and 0.024 ns, lane 1 0.152 and 0.038 ns; setup slack at least 4.157 ns, hold at least 4.767 ns |
| routed hold at the SRAM inputs | positive | met at every pin | met at every pin | met at every pin |
| scan shift through every chain | all chains | 10 of 10 | 10 of 10 | 10 of 10 |
| no control output unknown after reset | none | none | none | none |
| static IR drop | 3% | 0.091% worst (1.10 mV; grid fed over all its top straps) | 0.076% worst (0.91 mV) | 0.064% worst (0.77 mV) |
| DRC, LVS and antenna | clean | 0 DRC violations, LVS clean, no antenna net over | 0 DRC violations, LVS clean, no antenna net over | 0 DRC violations, LVS clean, no antenna net over |
| power on the workload, typical corner | release 1.2: at most 50.5 mW (project target) | 63.1 mW | 24.239 mW | 24.240 mW |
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
sign-off's own extraction (each kept only when sign-off's extraction of its result reads better, and an
electrical round while a pin is still over its limit) and the GDS,
then runs `signoff run signoff/churr_demod.toml` (both modes, three corners) and the project's own checks
(scan shift, four-state reset, the reset race bench, solve bound, one-cycle accumulate, utilization, dclk
insertion and skew with the SRAM clock order, the lane report, routed SRAM hold and the gate enables) on
sign-off's export of the database. Each stage
is redone only when the content of its inputs changes; the flow runs at 8 threads, and a stage's digest
includes that count. A whole run takes about three hours, the DRC deck alone about 45 minutes.
`make own-checks-fault` runs each own check on a bad input, where it must fail.

`make views` builds the hand-off views from the signed-off database into `build/views` (GDS, LEF abstract,
late and early timing models of both modes at the slow and fast corners, netlist, SPEF, standalone SDC of
both modes and the lane report) and compares the models and the standalone SDC with flat timing; a view may
read a port at most 0.005 ns better and 0.1 ns worse. `make views-compare-fault` shows the comparison
failing on a model with one optimistic arc. `make chip` takes the abstract and the models into a chip
floorplan and times the chip-level paths; `make chip-fault` shows it failing on a moved pin and on a
constraint naming a missing port. The integration notes (doc/integration.rst) describe both.

`make cases-extra` runs the overrun cases `idle_resume`, `regrid_overrun`, `empty_stall`, `stale_stall` and
`overrun_edge` on the locked testbench by name, beside its twelve locked runs; sign-off counts them as an
extra bench for coverage and the mutant draw, but not at a release. The extra bench `tests/skid_drain_tb.sv`
stalls the workload's first half-slot for 1 to 8 cycles at a time so that results reach the combiner's skid
buffer while it drains from one, two or three chips; it also does not count at a release. `make reset-race`
runs lane and rclk resets whose two clears come a fraction of a cycle apart, in either order, and
`make reset-race-fault` shows it failing on release 1.2's RTL.

`make power-equiv` proves each unit changed for power equal to its release 1.1 copy, read from the
repository's history at commit 2ed762d, and `make power-equiv-fault` shows each proof failing on a wrong
gate enable. Since the mend it passes for the weight solver, covariance estimator, despreader, slot timer
and both RAM wrappers, and fails for the combiner and symbol store, whose ports changed, and the sample
store, whose lane reset now asserts at a dclk edge (run mend-1); those three units are covered by the bench,
the overrun cases and the reset race bench instead. `make duty` measures each unit's duty, every clock gate's enable and the SRAM pins' idle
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

- Release 1.3 (run flow16's database, signoff-10): dclk insertion delay 2.724 ns over the plan's 2.7 ns,
  listed in `signoff/pending`. The gated branches start from the tree's leaves where no earlier net lies
  within reach, so the balancing lifts the tree to the latest branch (2.874 ns on run flow16's global
  routes). Three forms of the gated tree were tried for release 1.2 (runs power-2, power-3 and power-4), and
  release 1.3 keeps run power-2's. Setup in `func` at slow is 0.224 ns, which meets the project's 0.2 ns
  target that release 1.2 missed (0.106 ns). A placement that keeps each gated bank's registers together
  has not been tried.
- `signoff run --release` was not run on release 1.3's database: a release admits no open item, and the
  mutant draw (by the locked bench alone 22 of 30) and the clock report are open. On release 1.2's database
  it ended SIGNOFF FAIL on the mutant draw alone (run release-1.2).
- Release 1.3's database was made with the electrical ECO round run by hand on the kept round, with the
  environment that `flow/eco_rounds.py` gives it (runs/release-1.3.rst); a clean `make signoff` of the final
  commit, which runs that round itself, has not been run. signoff-10 ran on commit f744e3e; later commits
  change the hand-off constraints' writer, the records and these notes.
- The overrun check keeps records of each carrier's two newest written half-slots and departs from the
  specification's overwrite rule where the plan's Overrun check section says: a read of an older half-slot
  and a burst still waiting when the count reaches its half-slot plus 15 are cut, a finger whose offset
  moves down can make a cut come up to about 2,000 cycles early, and three restarts within a few cycles can
  split a dropped half-slot's writes. Only the first two are stated in the interface specification, and
  only the count's cut of a running burst has a case (`stale_stall`).
- The reset mend needs `dclk` running while a lane or rclk reset is asserted. A STATUS or FRAME_ERR read
  over the ring that races a dclk reset can still return a mix of old and cleared bits. The reset race bench
  is a zero-delay simulation of lane 0 and the ring; lane 1 and reset pulses shorter than three dclk
  periods are not tried.
- `make power-equiv` fails for the combiner, symbol store and sample store, which the mend changed (see Use).
- Figures of release 1.3 that are worse than release 1.2's, each with its cause where it was read: setup in
  `func` at the typical and fast corners (1.775 and 2.647 ns against 2.152 and 3.108), which are now the
  recovery checks of the lane reset legs bounded at 4.0 ns; setup in `shift` (1.924 / 4.605 / 6.093 ns
  against 2.747 / 5.073 / 6.356), whose worst path is a lane FIFO word into the sample store, a cause not
  read further; the least SRAM clock lead (0.107 ns at u_sym_c0a0 against 0.197 ns), not read further; line
  and branch coverage (99.4% and 95.6% against 99.5% and 95.9%), from branches of the new records that no run
  takes; the mutant draw by the locked bench alone (22 against 25 of 30), from mutants drawn in the new
  records, which the overrun cases catch but which do not count at a release; the cells and utilization
  (94,895 placed and 54.9% against 94,055 and 54.7%), from the records and the larger design's repair; and
  power by 0.001 mW.
- The comment on `cts_sink_buffer` in `flow/settings.tcl` still describes an earlier experiment (the buffer as
  leaf of the whole tree); the flow now uses it only for the leaves of the gated branches. It is left until
  the next full run, since every stage of the flow reads that file and a change rebuilds the whole design.
- Sign-off's mutant draw over all modules stands at 25 of 30 on the mended RTL, one under its bar, and is a
  `tool:` row of `signoff/pending`: sign-off's own proof reports a symbol store entry gate's test enable
  stuck at 1 as not equivalent and leaves a slot timer hold-path mutant undecided, while the project's proofs
  (`make proofs`) show both equivalent at every output. By the locked bench alone, which binds at a
  release, the draw is 22 of 30.
- The gating's 65 enable registers and the mend's records lengthen the seven dclk scan chains to 1,215
  flip-flops (signoff-10), since the scan ports are fixed by the abstract; the floorplan check allows 1,250.
- The ring interface's two release gates take their enable through one gate of logic (an `xor2` and a
  `nand2`); `make gate-enables` lists them by name.
- Eight mutants survive on the mended RTL (five on release 1.1), each listed in `signoff/pending` with its
  proof or argument. The slot timer's history hold path and a symbol store entry gate's test enable stuck at
  1 are proved equivalent by k-induction. A record compare in the symbol store that lets the newest chip lag
  by up to three chips fails the proof symbol_store_newest (runs/proofs-2.rst), since no case can pin a cut
  that closely. For `ram_en[4]` stuck at 1 the proof covers the symbol store and its buffer, and the step
  into the combiner stays an argument. The pending count, the despreader's zero writes and the skid write's
  fourth slot rest on reading the RTL; `skid_drain_tb` catches the skid write at the first three slots.
- The timing models' input arcs are scalars at the edge of the hand-off driving cell, and the models carry
  no power or noise figures.
- In release 1.1 the u_sym_c1a1 SRAM clock leads its earliest capture register by only 0.024 ns (required:
  ahead); in release 1.3 the least lead is 0.107 ns, at u_sym_c0a0.
- OpenROAD reads the slow corner's setup 0.15 to 0.23 ns worse than sign-off on the same extraction, so the
  ECO over-repairs a little.
- Up to signoff-5 the own clock, lane and SRAM hold checks read sign-off's extraction with the wrong divider
  and timed over 2,000 nets without wires (runs/checks-1.rst); their figures in runs/pass-5.rst and earlier
  are read again there.
- `signoff run --release` on signoff-6's database (release 1.1; its own `--out`, 7 threads, started on
  commit 7671426): SIGNOFF PASS, 30 checks passed, with signoff-6's figures; not applicable: frozen,
  rebuilt, levels, faults. Release 1.0's run at commit 44718f9 gave the same.
