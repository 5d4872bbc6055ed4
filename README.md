# churr-demod

churr-demod is the two-antenna MMSE-combining demodulator of an EV-DO Rev B handset modem. It takes DDR
samples of up to three carriers from two receive lanes, despreads four fingers per carrier, estimates each
finger's spatial covariance over the pilot burst, solves the MMSE weights and sends combined 12-bit I/Q chips
to the Walsh despreader. It is built in IHP SG13G2 at 117.9648 MHz with the project's own Yosys and OpenROAD
Tcl flow.

**It is not signed off.** The flow reaches a routed, DRC- and LVS-clean GDS after one ECO round. The last
whole sign-off run (signoff-4) ends SIGNOFF OPEN: setup at the slow corner in the functional mode misses by
0.586 ns on 14 endpoints, and 4 slew and 7 capacitance pins at SRAM pins and clock-pin slew on the lanes'
falling-edge registers are open; the project's own dclk skew and lane 0 figures miss their targets. Every
open item is listed in `signoff/pending`.

![routed layout, Metal2 to Metal5](runs/layout.png)

## Targets and results

The RTL is frozen at commit 0b4153e. signoff-4 is `make signoff FINAL=10_eco` at commit 05edce3's flow on the RTL
of 0b4153e (the flow's database after one ECO round), and runs/pass-4.rst is its record.

| target | specification | measured | run |
|---|---|---|---|
| bench, twelve runs | all pass | all pass | signoff-4 |
| `combine_cycles` | at most 4,999 | 4,812 | signoff-4 |
| `solve_cycles` | at most 96 | 30 (workload), 83 (one offset) | signoff-4 |
| line and branch coverage | 90% | 99.8% and 98.4% | signoff-4 |
| mutants, all modules | 26 of 30 | 26 of 30 (4 survivors open) | signoff-4 |
| mutants, control logic | 14 of 20 | 18 of 20 (2 survivors open) | signoff-4 |
| netlist against the RTL (`rtl`) | every register paired and equal | 7 of 7 items | signoff-4 |
| crossings | every crossing listed | 11 of 11 | signoff-4 |
| cells | about 80,000 synthesized with `COMBINER_CMULS` = 4 (estimate; the plan's Size section) | 80,316 synthesized, 91,197 placed and routed | signoff-4 |
| utilization | 53% | 53.6% | signoff-4 |
| die and core | 3:2, long side east-west | die 2,711.0 x 1,818.2 um, core 2,690.9 x 1,795.5 um | signoff-4 |
| die area | at most 4,930,000 um2 (goal at RTL freeze) | 4,929,098 um2 | signoff-4 |
| setup, `func`, slow / typical / fast | no violation | -0.586 (14 endpoints, TNS -3.00) / 2.458 / 3.340 ns | signoff-4 |
| hold, `func`, slow / typical / fast | no violation | 0.232 / 0.153 / 0.096 ns | signoff-4 |
| setup, `shift`, slow / typical / fast | no violation | 2.049 / 4.583 / 5.995 ns | signoff-4 |
| hold, `shift`, slow / typical / fast | no violation | 0.232 / 0.146 / 0.073 ns | signoff-4 |
| slew and capacitance | within Liberty's limits | 4 slew and 7 capacitance pins over at the slow corner, all at SRAM pins (open) | signoff-4 |
| clock-pin slew at typical | at most 150 ps | 431.1 ps, 11 of 9,089 pins over (open) | signoff-4 |
| dclk insertion delay | at most 2.7 ns to every sink | 2.437 ns | own clock report, signoff-4 |
| dclk skew | at most 0.6 ns | 0.881 ns (0.792 at the registers alone) (open) | own clock report, signoff-4 |
| SRAM clock ahead of its capture registers | every SRAM | 8 of 8 ahead, the least by 0.009 ns (u_sym_c2a0) | own clock report, signoff-4 |
| lane skew, spread, window slack | 0.5 ns, 0.5 ns, positive | lane 0 skew 0.586 and spread 0.518 ns (open), lane 1 0.086 and 0.097 ns; setup slack at least 3.535 ns, hold at least 4.212 ns | own lane report, signoff-4 |
| routed hold at the SRAM inputs | positive | worst 0.083 ns (u_sym_c1a0 A_DIN[12], fast corner) | own SRAM hold report, signoff-4 |
| scan shift through every chain | all chains | 10 of 10 | own scan shift run, signoff-4 |
| no control output unknown after reset | none | none | own four-state run, signoff-4 |
| static IR drop | 3% | 0.050% on VDD, 0.075% on VSS (grid fed over all its top straps) | signoff-4 |
| DRC and LVS | clean | 0 DRC violations, LVS clean | signoff-4 |
| power on the workload, typical corner | (figure) | 62.2 mW | signoff-4 |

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
- Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3.
- The IHP SG13G2 kit under `$PDK_ROOT/ihp-sg13g2`, read at run time and never copied.

## Use

`make signoff` rebuilds everything from the checkout: synthesis, scan insertion, floorplan, power grid,
placement, clock tree, global and detailed routing, fill, two ECO rounds on sign-off's own extraction and the
GDS, then runs `signoff run signoff/churr_demod.toml` (both modes, three corners) and the project's own
checks (scan shift, four-state reset, solve bound, one-cycle accumulate, utilization, dclk insertion and skew
with the SRAM clock order, the lane report and routed SRAM hold). `make signoff FINAL=10_eco` stops after the
first ECO round and signs off its database, as signoff-4 did. Each stage is redone only when the content of
its inputs changes; the flow runs at 8 threads, and a stage's digest includes that count. A whole run takes
about three hours, the DRC deck alone about 45 minutes. `make own-checks-fault` runs each own check on a bad
input, where it must fail.

`.ci/run` is the test command: it checks the locked limits, runs the bench and the mutants through
`signoff`, the flow through placement, `signoff run --early` on the placed database, and the floorplan and
scan check with its fault run. `python3 model/make_cases.py` rewrites the bench's cases, and `--check`
compares them with the committed ones.

`build/` is best made a link to a folder outside the checkout, since the flow writes several gigabytes.

## Open items

Every open item stands in `signoff/pending` with its figure and reason. The largest: setup in the combiner
and the weight solver, on paths through weak repair buffers and a chain of 30 rebuffer cells that global
route's setup repair left behind; the dclk skew on routed wires, which the tree stage estimates at 0.514 ns
and routing makes 0.881 ns; the lanes' falling-edge clock inverters, behind the clock-pin slew and lane 0's
skew and spread; slew and capacitance at a few SRAM pins; and six surviving mutants without a better test.
The flow's wire model now follows sign-off's extraction (runs/wire-model-1.rst): where the old model had
read 1.3 ns too optimistic, the new one reads about 1.1 ns too pessimistic at global route.
