# churr-demod

churr-demod is the two-antenna MMSE-combining demodulator of an EV-DO Rev B handset modem. It takes DDR
samples of up to three carriers from two receive lanes, despreads four fingers per carrier, estimates each
finger's spatial covariance over the pilot burst, solves the MMSE weights and sends combined 12-bit I/Q chips
to the Walsh despreader. It is built in IHP SG13G2 at 117.9648 MHz with the project's own Yosys and OpenROAD
Tcl flow.

**Release 1.1: signed off.** signoff-6, `make signoff BUILD=build/flow11` on commit 52832a3, ends SIGNOFF
PASS with 29 checks passed, in both modes at all three corners, and every own check passes. Release 1.0 was
the design and flow of 52832a3 with the views of run views-3. Release 1.1 keeps that database and hands over
the views of run views-4 (`make views` on commit f776558; the later commits change only a fault case, the
records and these notes): timing models of both modes at both corners, in late and early pairs, that read
every port's setup and hold slack within 0.0005 ns of flat timing, where views-3 read 33 port figures more
than 0.1 ns better. Run chip-4 took them into a chip floorplan and passes both modes at both corners.
`signoff run --release` on the same database gives SIGNOFF PASS. Five surviving mutants stay listed in
`signoff/pending`; two of them are now proved by k-induction, one of those in part.

![routed layout, Metal2 to Metal5](runs/layout.png)

**Release 1.2: in progress, not signed off.** Release 1.2 cuts the workload's power at the typical corner
to at most 50.5 mW, the project's own target, with the same function, outline, pins and timing margins.
Release 1.1 stays the released design: check out commit 2ed762d to rebuild it (`make eco-gds` rebuilds its
database to the same sha256, run power-1). The head of the repository holds the clock-gated design:
73 clock gates (55 of them new, and 71 with an enable straight from a register) put 7,839 of the 9,206
flip-flops behind a gate,
each changed unit is proved equal to its release 1.1 copy at every output by k-induction, and the flow
builds the gated branches of the tree itself. Its first routed database (run power-2, commit cbc1929,
after its ECO round) reads 24.239 mW against release 1.1's 63.138 mW (run power-1), and passes every
sign-off check that has run on it (25 checks, DRC and LVS), but misses the dclk insertion delay
(2.902 ns against 2.7) and the project's setup target (0.106 ns against 0.2), and sign-off's mutant draw
stands one under its bar for a reason listed as a `tool:` row. The views and the chip have not been rerun.
runs/power-1.rst and runs/power-2.rst give the breakdowns, and the plan's Power section the measures.
A second form of the gated tree (runs/power-3.rst) improved both timing figures at the tree stage and on
the first global routes but did not route, and the head builds run power-2's design again.

## Targets and results

The RTL was frozen at commit 0b4153e and changed once after, in a2ecbae, from a global-route report
(runs/rtl-2.rst). signoff-6 is `make signoff BUILD=build/flow11 THREADS=8` on 52832a3, and runs/pass-6.rst is
its record; runs/closure-2.rst gives the flow and ECO figures of flow11, runs/views-4.rst the views of
release 1.1, the chip floorplan and sign-off's worst paths, and runs/proofs-1.rst the mutant proofs. Every figure below is from signoff-6 unless another run is named.

| target | specification | measured | run |
|---|---|---|---|
| bench, twelve runs | all pass | all pass | signoff-6 |
| `combine_cycles` | at most 4,999 | 4,812 | signoff-6 |
| `solve_cycles` | at most 96 | 30 (workload), 83 (one offset) | signoff-6 |
| line and branch coverage | 90% | 99.8% and 98.4% | signoff-6 |
| mutants, all modules | 26 of 30 | 27 of 30 (3 survivors listed) | signoff-6 |
| mutants, control logic | 14 of 20 | 18 of 20 (2 survivors listed) | signoff-6 |
| netlist against the RTL (`rtl`) | every register paired and equal | 7 of 7 items | signoff-6 |
| crossings | every crossing listed | 11 of 11 | signoff-6 |
| cells | about 80,000 synthesized with `COMBINER_CMULS` = 4 (estimate; the plan's Size section) | 81,672 synthesized, 90,369 placed | signoff-6 |
| utilization | 53% | 53.9% | signoff-6 |
| die and core | 3:2, long side east-west | die 2,711.04 x 1,818.18 um, core 2,690.88 x 1,795.5 um | signoff-6 |
| die area | at most 4,930,000 um2 (goal at RTL freeze) | 4,929,159 um2 | signoff-6 |
| setup, `func`, slow / typical / fast | no violation | 0.242 / 2.740 / 3.531 ns | signoff-6 |
| hold, `func`, slow / typical / fast | no violation | 0.235 / 0.153 / 0.102 ns | signoff-6 |
| setup, `shift`, slow / typical / fast | no violation | 2.332 / 4.702 / 6.000 ns | signoff-6 |
| hold, `shift`, slow / typical / fast | no violation | 0.235 / 0.145 / 0.080 ns | signoff-6 |
| slew and capacitance | within Liberty's limits | none over | signoff-6 |
| clock-pin slew at typical | at most 150 ps | 99.97 ps | signoff-6 |
| dclk insertion delay | at most 2.7 ns to every sink | 2.175 ns | own clock report, signoff-6 |
| dclk skew | at most 0.6 ns | 0.500 ns over every sink (0.345 at the registers alone) | own clock report, signoff-6 |
| SRAM clock ahead of its capture registers | every SRAM | 8 of 8 ahead, by 0.024 to 0.280 ns | own clock report, signoff-6 |
| lane skew, spread, window slack | 0.5 ns, 0.5 ns, positive | lane 0 0.236 and 0.018 ns, lane 1 0.145 and 0.032 ns; setup slack at least 4.164 ns, hold at least 4.771 ns | own lane report, signoff-6 |
| routed hold at the SRAM inputs | positive | met at every pin | own SRAM hold report, signoff-6 |
| scan shift through every chain | all chains | 10 of 10 | own scan shift run, signoff-6 |
| no control output unknown after reset | none | none | own four-state run, signoff-6 |
| static IR drop | 3% | 0.091% worst (1.10 mV; grid fed over all its top straps) | signoff-6 |
| DRC, LVS and antenna | clean | 0 DRC violations, LVS clean, no antenna net over | signoff-6 |
| power on the workload, typical corner | (figure) | 63.1 mW | signoff-6 |
| power on the workload, typical corner (release 1.2) | at most 50.5 mW (project target) | 24.239 mW, not signed off | power-2 |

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

- Release 1.2 (head of the repository, run power-2): dclk insertion delay 2.902 ns over the plan's 2.7 ns
  and setup in `func` at the slow corner 0.106 ns under the project's 0.2 ns target, both listed in
  `signoff/pending`. The gated branches start from the tree's leaves where no earlier net lies within
  reach, which sets the insertion delay. A second form of the tree, each gate at the centre of its
  registers on a trunk of its own (run power-3), brought the latest register from 2.71 to 2.41 ns at the
  tree stage and from 3.01 to 2.72 ns on the first global routes, but its global route after repair ended
  congested over the c2 symbol SRAMs, so the flow went back to run power-2's form. The views, the chip,
  the abstract comparison and `signoff run --release` have not been run on the gated design.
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
- The u_sym_c1a1 SRAM clock leads its earliest capture register by only 0.024 ns (required: ahead).
- OpenROAD reads the slow corner's setup about 0.15 ns worse than sign-off on the same extraction, so the
  ECO over-repairs a little.
- Up to signoff-5 the own clock, lane and SRAM hold checks read sign-off's extraction with the wrong divider
  and timed over 2,000 nets without wires (runs/checks-1.rst); their figures in runs/pass-5.rst and earlier
  are read again there.
- `signoff run --release` on signoff-6's database (its own `--out`, 7 threads, started on commit 7671426, and
  no file that sign-off reads has changed since): SIGNOFF PASS, 30 checks passed, with signoff-6's figures;
  not applicable: frozen, rebuilt, levels, faults. Release 1.0's run at commit 44718f9 gave the same.
