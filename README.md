# churr-demod

churr-demod is the two-antenna MMSE-combining demodulator of an EV-DO Rev B handset modem. It takes DDR
samples of up to three carriers from two receive lanes, despreads four fingers per carrier, estimates each
finger's spatial covariance over the pilot burst, solves the MMSE weights and sends combined 12-bit I/Q chips
to the Walsh despreader. It is built in IHP SG13G2 at 117.9648 MHz with the project's own Yosys and OpenROAD
Tcl flow.

**It is not signed off.** The last whole sign-off run, signoff-5 on commit a2ecbae, ends SIGNOFF FAIL
with 24 checks passed. Setup and hold are met in both modes at every corner (func setup 0.014 ns at the slow
corner), and DRC, LVS, IR drop and the lane report pass. Failed or open: two antenna nets, the die area
(4,937,010 um2 against 4,930,000, since the floorplan still followed the synthesized area), one capacitance
pin, clock-pin slew on 37 dclk pins at the typical corner and the dclk skew of 0.652 ns. The fixes for the
antenna nets and the die area are committed (13509fe, f156c5c) but have not been through a whole run. Every
open item is listed in `signoff/pending`.

![routed layout, Metal2 to Metal5](runs/layout.png)

## Targets and results

The RTL was frozen at commit 0b4153e and changed once after, in a2ecbae, from a global-route report
(runs/rtl-2.rst). signoff-5 is `make signoff BUILD=build/flow8` on a2ecbae, with the flow of 27bf5a4, and
runs/pass-5.rst is its record.

| target | specification | measured | run |
|---|---|---|---|
| bench, twelve runs | all pass | all pass | signoff-5 |
| `combine_cycles` | at most 4,999 | 4,812 | signoff-5 |
| `solve_cycles` | at most 96 | 30 (workload), 83 (one offset) | signoff-5 |
| line and branch coverage | 90% | 99.8% and 98.4% | signoff-5 |
| mutants, all modules | 26 of 30 | 27 of 30 (3 survivors listed) | signoff-5 |
| mutants, control logic | 14 of 20 | 18 of 20 (2 survivors listed) | signoff-5 |
| netlist against the RTL (`rtl`) | every register paired and equal | 7 of 7 items | signoff-5 |
| crossings | every crossing listed | 11 of 11 | signoff-5 |
| cells | about 80,000 synthesized with `COMBINER_CMULS` = 4 (estimate; the plan's Size section) | 81,672 synthesized | signoff-5 |
| utilization | 53% | 53.7% | signoff-5 |
| die and core | 3:2, long side east-west | die 2,715.36 x 1,818.18 um, core 2,695.2 x 1,795.5 um | signoff-5 |
| die area | at most 4,930,000 um2 (goal at RTL freeze) | 4,937,010 um2 (open; outline now frozen at 2,711.04 x 1,818.18 um, not yet run) | signoff-5 |
| setup, `func`, slow / typical / fast | no violation | 0.014 / 2.161 / 3.184 ns | signoff-5 |
| hold, `func`, slow / typical / fast | no violation | 0.233 / 0.153 / 0.056 ns | signoff-5 |
| setup, `shift`, slow / typical / fast | no violation | 2.885 / 5.214 / 6.491 ns | signoff-5 |
| hold, `shift`, slow / typical / fast | no violation | 0.233 / 0.142 / 0.056 ns | signoff-5 |
| slew and capacitance | within Liberty's limits | 1 capacitance pin over, u_sym_c2a1/rdata[22] Q 319.2 fF against 300 (open) | signoff-5 |
| clock-pin slew at typical | at most 150 ps | 228.06 ps, 37 of 9,141 pins over (open) | signoff-5 |
| dclk insertion delay | at most 2.7 ns to every sink | 2.341 ns | own clock report, signoff-5 |
| dclk skew | at most 0.6 ns | 0.652 ns (0.631 at the registers alone) (open) | own clock report, signoff-5 |
| SRAM clock ahead of its capture registers | every SRAM | 8 of 8 ahead, by 0.107 to 0.284 ns | own clock report, signoff-5 |
| lane skew, spread, window slack | 0.5 ns, 0.5 ns, positive | lane 0 0.139 and 0.024 ns, lane 1 0.141 and 0.021 ns; setup slack at least 4.182 ns, hold at least 4.760 ns | own lane report, signoff-5 |
| routed hold at the SRAM inputs | positive | met at every pin | own SRAM hold report, signoff-5 |
| scan shift through every chain | all chains | 10 of 10 | own scan shift run, signoff-5 |
| no control output unknown after reset | none | none | own four-state run, signoff-5 |
| static IR drop | 3% | 0.078% on VDD, 0.080% on VSS (grid fed over all its top straps) | signoff-5 |
| DRC and LVS | clean | 0 DRC violations, LVS clean; 2 antenna nets over (open) | signoff-5 |
| power on the workload, typical corner | (figure) | 63.4 mW | signoff-5 |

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
placement, clock tree, clock balancing on global routes, global and detailed routing, fill, ECO rounds on
sign-off's own extraction (each kept only when sign-off's extraction of its result reads better) and the GDS,
then runs `signoff run signoff/churr_demod.toml` (both modes, three corners) and the project's own checks
(scan shift, four-state reset, solve bound, one-cycle accumulate, utilization, dclk insertion and skew with
the SRAM clock order, the lane report and routed SRAM hold) on sign-off's export of the database. Each stage
is redone only when the content of its inputs changes; the flow runs at 8 threads, and a stage's digest
includes that count. A whole run takes about three hours, the DRC deck alone about 45 minutes.
`make own-checks-fault` runs each own check on a bad input, where it must fail.

`make views` builds the hand-off views from the signed-off database into `build/views` (GDS, LEF abstract,
func timing models at the slow and fast corners, netlist, SPEF, standalone SDC of both modes and the lane
report) and compares the models with flat timing. `make chip` takes the abstract and the models into a chip
floorplan and times the chip-level paths; `make chip-fault` shows it failing on a moved pin and on a
constraint naming a missing port. The integration notes (doc/integration.rst) describe both.

`.ci/run` is the test command: it checks the locked limits, runs the bench and the mutants through
`signoff`, the flow through placement, `signoff run --early` on the placed database, and the floorplan and
scan check with its fault run. `python3 model/make_cases.py` rewrites the bench's cases, and `--check`
compares them with the committed ones.

`build/` is best made a link to a folder outside the checkout, since the flow writes several gigabytes.

## Open items

Every open item stands in `signoff/pending` with its figure and reason. Two have committed fixes that no whole
run has yet been through: the ECO now judges its rounds in sign-off's modes and repairs antennas in up to
three rounds (on a copy of signoff-5's database the first round was kept, at -0.060 ns setup by OpenROAD's
reading, and the second was dropped for a hold miss of 0.010 ns), and the floorplan now keeps the frozen
outline. The dclk skew and the clock-pin slew both come from long routed branch nets that the tree stage
splits only on placement's estimate. Five mutants survive, each with the argument why no port shows it.

