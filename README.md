# churr-demod

churr-demod is the two-antenna MMSE-combining demodulator of an EV-DO Rev B handset modem. It takes DDR
samples of up to three carriers from two receive lanes, despreads four fingers per carrier, estimates each
finger's spatial covariance over the pilot burst, solves the MMSE weights and sends combined 12-bit I/Q chips
to the Walsh despreader. It is built in IHP SG13G2 at 117.9648 MHz with the project's own Yosys and OpenROAD
Tcl flow.

**It is not signed off.** The flow reaches a routed, DRC- and LVS-clean GDS after two ECO rounds. The last
whole sign-off run (signoff-3) ends SIGNOFF FAIL: setup at the slow corner in the functional mode misses by
0.622 ns on 15 endpoints, and slew, capacitance, clock-pin slew, the dclk skew and the register
pairing of the `rtl` check are open. Every open item is listed in `signoff/pending`.

![routed layout, Metal2 to Metal5](runs/layout.png)

## Targets and results

The RTL is frozen at commit 0b4153e. signoff-3 is `make signoff` at commit ba10a7a on the RTL of 0b4153e, and runs/ has a
record of each.

| target | specification | measured | run |
|---|---|---|---|
| bench, twelve runs | all pass | all pass | signoff-3 |
| `combine_cycles` | at most 4,999 | 4,812 | signoff-3 |
| `solve_cycles` | at most 96 | 30 (workload), 83 (one offset) | signoff-3 |
| line and branch coverage | 90% | 99.8% and 98.4% | signoff-3 |
| mutants, all modules | 26 of 30 | 26 of 30 | signoff-3 |
| mutants, control logic | 14 of 20 | 18 of 20 | signoff-3 |
| crossings | every crossing listed | 11 of 11 | signoff-3 |
| placed cells | about 32,000 (estimate) | 84,529 | signoff-3 |
| utilization | 53% | 53.3% | signoff-3 |
| die and core | 3:2, long side east-west | die 2,693.8 x 1,806.8 um, core 2,673.6 x 1,784.2 um | signoff-3 |
| setup, `func`, slow / typical / fast | no violation | -0.622 (15 endpoints, TNS -2.71) / 2.084 / 3.081 ns | signoff-3 |
| hold, `func`, slow / typical / fast | no violation | 0.191 / 0.118 / 0.084 ns | signoff-3 |
| setup, `shift`, slow / typical / fast | no violation | 2.195 / 4.675 / 6.076 ns | signoff-3 |
| hold, `shift`, slow / typical / fast | no violation | 0.191 / 0.118 / 0.079 ns | signoff-3 |
| slew and capacitance | within Liberty's limits | 69 slew and 30 capacitance pins over at the slow corner (open) | signoff-3 |
| clock-pin slew at typical | at most 150 ps | 423.2 ps, 21 of 9,089 pins over (open) | signoff-3 |
| dclk insertion delay | at most 2.7 ns to every sink | 2.403 ns | own clock report, signoff-3 |
| dclk skew | at most 0.6 ns | 0.840 (open) ns (0.794 at the registers alone) | own clock report, signoff-3 |
| SRAM clock ahead of its capture registers | every SRAM | 6 of 8 ahead; u_sym_c0a1 and u_sym_c2a0 0.043 and 0.053 ns late (open) | own clock report, signoff-3 |
| lane skew, spread, window slack | 0.5 ns, 0.5 ns, positive | skew 0.155 / 0.138 ns, spread 0.459 / 0.207 ns, setup slack at least 3.616 ns, hold at least 4.715 ns | own lane report, signoff-3 |
| routed hold at the SRAM inputs | positive | worst 0.066 ns (u_smp1 A_BM[15], fast corner) | own SRAM hold report, signoff-3 |
| scan shift through every chain | all chains | 10 of 10 | own scan shift run, signoff-3 |
| no control output unknown after reset | none | none | own four-state run, signoff-3 |
| static IR drop | 3% | 0.087% on VDD, 0.080% on VSS (grid fed over all its top straps) | signoff-3 |
| DRC and LVS | clean | 0 DRC violations, LVS clean | signoff-3 |
| power on the workload, typical corner | (figure) | 61.6 mW | signoff-3 |

The placed cell count is far above the planned 32,000. SG13G2 has no full-adder cell, so the sixteen combiner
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
with the SRAM clock order, the lane report and routed SRAM hold). Each stage is redone only when the content
of its inputs changes; the flow runs at 8 threads, and a stage's digest includes that count. A whole run
takes about three hours, the DRC deck alone about 45 minutes. `make own-checks-fault` runs each own check on
a bad input, where it must fail.

`.ci/run` is the test command: it checks the locked limits, runs the bench and the mutants through
`signoff`, the flow through placement, `signoff run --early` on the placed database, and the floorplan and
scan check with its fault run. `python3 model/make_cases.py` rewrites the bench's cases, and `--check`
compares them with the committed ones.

`build/` is best made a link to a folder outside the checkout, since the flow writes several gigabytes.

## Open items

Every open item stands in `signoff/pending` with its figure and reason. The largest: setup in the covariance
estimator and the weight solver, where routed nets carry up to 2.5 times the wire capacitance that global
routing estimated, so that repair before routing does not see them; the dclk skew and two SRAM clock
branches on routed wires; clock-pin slew on a few leaves; and the `rtl` check, whose cause (register arrays
widened and flip-flops named after top-level nets in synthesis) is found and whose fix waits for the next
rebuild (runs/rtl-1.rst).
