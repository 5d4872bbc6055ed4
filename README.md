# churr-demod

churr-demod is the two-antenna MMSE-combining demodulator of an EV-DO Rev B handset modem. It takes DDR
samples of up to three carriers from two receive lanes, despreads four fingers per carrier, estimates each
finger's spatial covariance over the pilot burst, solves the MMSE weights and sends combined 12-bit I/Q chips
to the Walsh despreader. It is built in IHP SG13G2 at 117.9648 MHz with the project's own Yosys and OpenROAD
Tcl flow.

**Release 1.2: released with three items open, not signed off.** Release 1.2 is the clock-gated design:
the design and flow of commit cbc1929, which every later commit builds unchanged, and its database of run
power-2 (`build/flow12/10_eco`). It cuts the workload's power at the typical corner from release 1.1's
63.138 mW (run power-1) to 24.239 mW, against the project's own target of at most 50.5 mW, with the same
function, outline and pins. 73 clock gates (55 of them new) put 7,839 of the 9,206 flip-flops behind a
gate, and each changed unit is proved equal to its release 1.1 copy at every output by k-induction
(`make power-equiv`). Run signoff-7 (`make signoff BUILD=build/flow12 SIGNOFF_ARGS=--record`, on commit
e139550) ends SIGNOFF OPEN: 27 checks pass in both modes at the three corners, DRC and LVS among them, and
the only one open is sign-off's mutant draw over all modules, one under its bar, listed as a `tool:` row of
`signoff/pending`. `signoff run --release` on the same database therefore ends SIGNOFF FAIL on that draw
alone (run release-1.2). The project's own checks pass but one: the dclk insertion delay is 2.902 ns
against the plan's 2.7 ns. Setup in `func` at the slow corner is 0.106 ns, met for sign-off but under the
project's own 0.2 ns target for this release. Three forms of the gated tree were tried on those two figures
(runs power-2, power-3 and power-4): the one fast enough did not route over the c2 symbol SRAMs, and the
others were no faster than run power-2's, so both stay listed in `signoff/pending`. Release 1.2 hands over
the views of run views-5, whose models read every port within 0.001 ns of flat timing; the abstract keeps
release 1.1's outline and all 98 pins (`make views-lef-compare`), and run chip-5 passes both modes at both
corners. runs/power-4.rst holds these runs, runs/power-1.rst and runs/power-2.rst the power breakdowns, and
the plan's Power section the measures.

![routed layout of release 1.2, Metal2 to Metal5](runs/power-2.png)

**Release 1.1: signed off.** signoff-6, `make signoff BUILD=build/flow11` on commit 52832a3, ends SIGNOFF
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
(runs/rtl-2.rst), and again for release 1.2's power measures (runs/power-2.rst). signoff-6 is
`make signoff BUILD=build/flow11 THREADS=8` on 52832a3, and runs/pass-6.rst is its record;
runs/closure-2.rst gives the flow and ECO figures of flow11, runs/views-4.rst the views of release 1.1, the
chip floorplan and sign-off's worst paths, and runs/proofs-1.rst the mutant proofs. signoff-7 is
`make signoff BUILD=build/flow12 SIGNOFF_ARGS=--record` on commit e139550, on the database of run power-2
(commit cbc1929), and runs/power-4.rst is its record; runs/power-2.rst gives sign-off's worst paths of that
database. The release 1.1 column is signoff-6's and the release 1.2 column signoff-7's, the own checks
among them run on each run's export of its database.

| target | specification | release 1.1 (signoff-6) | release 1.2 (signoff-7) |
|---|---|---|---|
| bench, twelve runs | all pass | all pass | all pass |
| `combine_cycles` | at most 4,999 | 4,812 | 4,812 |
| `solve_cycles` | at most 96 | 30 (workload), 83 (one offset) | 30 (workload), 83 (one offset) |
| line and branch coverage | 90% | 99.8% and 98.4% | 99.5% and 95.9% |
| mutants, all modules | 26 of 30 | 27 of 30 (3 survivors listed) | 25 of 30: **open**, a `tool:` row (5 survivors listed) |
| mutants, control logic | 14 of 20 | 18 of 20 (2 survivors listed) | 17 of 20 (3 survivors listed) |
| netlist against the RTL (`rtl`) | every register paired and equal | 7 of 7 items | 7 of 7 items |
| crossings | every crossing listed | 11 of 11 | 11 of 11 |
| cells | about 80,000 synthesized with `COMBINER_CMULS` = 4 (estimate; the plan's Size section) | 81,672 synthesized, 90,369 placed | 80,694 synthesized, 94,055 placed |
| utilization | 53% (reported; the outline binds) | 53.9% | 54.7% |
| die and core | 3:2, long side east-west | die 2,711.04 x 1,818.18 um, core 2,690.88 x 1,795.5 um | the same |
| die area | at most 4,930,000 um2 (goal at RTL freeze) | 4,929,159 um2 | 4,929,159 um2 |
| setup, `func`, slow / typical / fast | no violation; release 1.2: at least 0.2 ns at slow (project target) | 0.242 / 2.740 / 3.531 ns | 0.106 / 2.152 / 3.108 ns: **under the 0.2 ns target** |
| hold, `func`, slow / typical / fast | no violation | 0.235 / 0.153 / 0.102 ns | 0.224 / 0.126 / 0.048 ns |
| setup, `shift`, slow / typical / fast | no violation | 2.332 / 4.702 / 6.000 ns | 2.747 / 5.073 / 6.356 ns |
| hold, `shift`, slow / typical / fast | no violation | 0.235 / 0.145 / 0.080 ns | 0.225 / 0.126 / 0.048 ns |
| slew and capacitance | within Liberty's limits | none over | none over |
| clock-pin slew at typical | at most 150 ps | 99.97 ps | 58.44 ps |
| dclk insertion delay | at most 2.7 ns to every sink | 2.175 ns | 2.902 ns: **over** |
| dclk skew | at most 0.6 ns | 0.500 ns over every sink (0.345 at the registers alone) | 0.563 ns over every sink (0.428 at the registers alone) |
| SRAM clock ahead of its capture registers | every SRAM | 8 of 8 ahead, by 0.024 to 0.280 ns | 8 of 8 ahead, by 0.197 to 0.261 ns |
| lane skew, spread, window slack | 0.5 ns, 0.5 ns, positive | lane 0 0.236 and 0.018 ns, lane 1 0.145 and 0.032 ns; setup slack at least 4.164 ns, hold at least 4.771 ns | lane 0 0.147 and 0.018 ns, lane 1 0.167 and 0.035 ns; setup slack at least 4.163 ns, hold at least 4.749 ns |
| routed hold at the SRAM inputs | positive | met at every pin | met at every pin |
| scan shift through every chain | all chains | 10 of 10 | 10 of 10 |
| no control output unknown after reset | none | none | none |
| static IR drop | 3% | 0.091% worst (1.10 mV; grid fed over all its top straps) | 0.076% worst (0.91 mV) |
| DRC, LVS and antenna | clean | 0 DRC violations, LVS clean, no antenna net over | 0 DRC violations, LVS clean, no antenna net over |
| power on the workload, typical corner | release 1.2: at most 50.5 mW (project target) | 63.1 mW | 24.239 mW |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF OPEN (the mutant draw) |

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
sign-off's own extraction (each kept only when sign-off's extraction of its result reads better) and the GDS,
then runs `signoff run signoff/churr_demod.toml` (both modes, three corners) and the project's own checks
(scan shift, four-state reset, solve bound, one-cycle accumulate, utilization, dclk insertion and skew with
the SRAM clock order, the lane report and routed SRAM hold) on sign-off's export of the database. Each stage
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

`make power-equiv` proves each unit changed for power equal to its release 1.1 copy, read from the
repository's history at commit 2ed762d, and `make power-equiv-fault` shows each proof failing on a wrong
gate enable. `make duty` measures each unit's duty, every clock gate's enable and the SRAM pins' idle
toggling over the workload run; `make gate-enables` checks in the synthesized netlist that every gate's
enable comes straight from a register; `python3 scripts/power_breakdown.py` prints sign-off's power by
class and by unit; `make views-lef-compare RELEASE_LEF=FILE` holds a new abstract to release 1.1's outline
and pins.

`.ci/run` is the test command: it checks the locked limits, runs the bench and the mutants through
`signoff`, the flow through placement, `signoff run --early` on the placed database, the floorplan and
scan check with its fault run, and the mutant proofs (`make proofs`) with their fault runs. `python3 model/make_cases.py` rewrites the bench's cases, and `--check`
compares them with the committed ones.

`build/` is best made a link to a folder outside the checkout, since the flow writes several gigabytes.

## Open items

- Release 1.2 (run power-2's database, signoff-7): dclk insertion delay 2.902 ns over the plan's 2.7 ns
  and setup in `func` at the slow corner 0.106 ns under the project's 0.2 ns target, both listed in
  `signoff/pending`. The gated branches start from the tree's leaves where no earlier net lies within
  reach, which sets the insertion delay, and the worst setup paths run between gated banks of the weight
  solver whose branches arrive 0.35 ns apart. Three forms of the tree were tried. A trunk for the gates
  with the tree builder's own gated trees (run power-3) brought the latest register from 2.71 to 2.41 ns at
  the tree stage and from 3.01 to 2.72 ns on the first global routes, but its global route after repair
  ended congested over the c2 symbol SRAMs. The same trunk with the flow's own gated branches (run
  power-4) routes like run power-2's tree but read 2.680 ns at best at the tree stage, too small a gain
  to reach 2.7 ns at sign-off. A placement that keeps each gated bank's registers together would remove
  the trade between a fast tree and a route, and has not been tried.
- `signoff run --release` on release 1.2's database ends SIGNOFF FAIL on the mutant draw alone (run
  release-1.2), since a release admits no open item; the draw's `tool:` row is below.
- The comment on `cts_sink_buffer` in `flow/settings.tcl` still describes an earlier experiment (the buffer as
  leaf of the whole tree); the flow now uses it only for the leaves of the gated branches. It is left until
  the next full run, since every stage of the flow reads that file and a change rebuilds the whole design.
- Sign-off's mutant draw over all modules stands at 25 of 30 on the gated RTL, one under its bar, and is a
  `tool:` row of `signoff/pending`: sign-off's own proof reports a symbol store entry gate's test enable
  stuck at 1 as not equivalent and leaves a slot timer hold-path mutant undecided, while the project's proofs
  (`make proofs`) show both equivalent at every output. A new control survivor in the combiner's skid write
  needs a bench case, and the bench is locked for this release.
- The gating's 65 enable registers lengthen the seven dclk scan chains to about 1,208 flip-flops, since the
  scan ports are fixed by the abstract; the floorplan check allows 1,250.
- The ring interface's two release gates take their enable through one gate of logic (an `xor2` and a
  `nand2`); `make gate-enables` lists them by name.
- Eight mutants survive the bench on the gated RTL (five on release 1.1), each listed in `signoff/pending`
  with its proof or argument. The weight solver's unreset `output_mask`, the slot timer's history hold path
  and a symbol store entry gate's test enable stuck at 1 are proved equivalent by k-induction. For `ram_en[4]`
  stuck at 1 the proof covers the symbol store and its buffer, and the step into the combiner stays an
  argument. Two more rest on reading the RTL (runs/proofs-1.rst), and the combiner's skid write needs a
  bench case.
- The timing models' input arcs are scalars at the edge of the hand-off driving cell, and the models carry
  no power or noise figures.
- In release 1.1 the u_sym_c1a1 SRAM clock leads its earliest capture register by only 0.024 ns (required:
  ahead); in release 1.2 it leads by 0.244 ns.
- OpenROAD reads the slow corner's setup about 0.15 ns worse than sign-off on the same extraction, so the
  ECO over-repairs a little.
- Up to signoff-5 the own clock, lane and SRAM hold checks read sign-off's extraction with the wrong divider
  and timed over 2,000 nets without wires (runs/checks-1.rst); their figures in runs/pass-5.rst and earlier
  are read again there.
- `signoff run --release` on signoff-6's database (release 1.1; its own `--out`, 7 threads, started on
  commit 7671426): SIGNOFF PASS, 30 checks passed, with signoff-6's figures; not applicable: frozen,
  rebuilt, levels, faults. Release 1.0's run at commit 44718f9 gave the same.
