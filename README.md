# churr-demod

churr-demod is the two-antenna MMSE-combining demodulator of an EV-DO Rev B handset modem. It takes DDR
samples of up to three carriers from two receive lanes, despreads four fingers per carrier, estimates each
finger's spatial covariance over the pilot burst, solves the MMSE weights and sends combined 12-bit I/Q chips
to the Walsh despreader. It is built in IHP SG13G2 at 117.9648 MHz with the project's own Yosys and OpenROAD
Tcl flow. **It is not signed off:** the flow reaches a routed database and GDS (DRC, LVS, routing and antennas clean); setup (-2.16 ns), electrical and clock slew misses of the first full
sign-off run are open (signoff/pending).

![placed layout](runs/place.png)

## Targets and results

| target | specification | measured | run | commit |
|---|---|---|---|---|
| bench, eleven runs | all pass | all pass | `signoff --only design,bench` | a65cc4a |
| `combine_cycles` | at most 4,999 | 4,810 | bench workload | a65cc4a |
| `solve_cycles` | at most 96 | 30 (workload) | bench workload | a65cc4a |
| line and branch coverage | 90% | 99.6% and 98.1% | `signoff --only coverage` | a65cc4a |
| mutants, all modules | 26 of 30 | 25 of 30 (open) | `signoff --only mutants` | a65cc4a |
| mutants, control logic | 14 of 20 | 17 of 20 | `signoff --only mutants` | a65cc4a |
| crossings | every crossing listed | 11 of 11 | `signoff --only crossings` on place-3 | see runs/ |
| placed cells | about 32,000 (estimate) | 81,168 | place-3 | d62d4bf |
| utilization | 53% | 51.1% | place-3 | d62d4bf |
| core outline | 3:2, long side east-west | 2,662.6 x 1,776.6 um | place-3 | d62d4bf |
| setup, slow corner, `func`, placed | within 5% of 8.477 ns | WNS -0.346 ns, TNS -6.60 ns | place-3 | d62d4bf |
| global-route overflow at placement | 0 | 0 | place-3 | d62d4bf |
| dclk insertion delay and skew | 2.7 ns and 0.6 ns | no clock tree yet | | |
| lane skew, spread, window slack | 0.5 ns, 0.5 ns, positive | no clock tree yet | | |
| setup and hold, both modes and corners | no violation | not routed yet | | |
| static IR drop | 3% | not run yet | | |
| DRC and LVS | clean | not run yet | | |

The placed cell count is far above the planned 32,000. SG13G2 has no full-adder cell, so the sixteen combiner
multipliers, the four solver multipliers and the covariance products take several gates per adder bit. The
plan's Size section gives the breakdown and the choice of four combiner multipliers.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `churr_demod` |
| `tb/` | the self-checking top-level testbench and its pending list |
| `model/` | the Python reference model and the case generator |
| `tests/cases/` | stimulus and expected output written by `model/make_cases.py` |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | plan, interface specification, integration notes, design review |
| `runs/` | run table, run records and the layout picture |

## Tools

The project needs these installed tools and builds from its own checkout with them:

- `signoff`, the machine's sign-off command, which is the project's sign-off. Only SIGNOFF PASS is signed off.
- Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3.
- The IHP SG13G2 kit under `$PDK_ROOT/ihp-sg13g2`, read at run time and never copied.

## Use

`make flow` runs synthesis, scan insertion, floorplan, power grid and placement into `build/flow/`, each stage
again only when the content of its inputs changes. `.ci/run` is the test command: it checks the locked limits,
runs the bench and the mutants through `signoff`, the flow through placement, `signoff run --early` on the
placed database, and the floorplan and scan check with its fault run. `python3 model/make_cases.py` rewrites
the bench's cases, and `--check` compares them with the committed ones.

`build/` is best made a link to a folder outside the checkout, since the flow writes several gigabytes.

## Open items

Every open item stands in `signoff/pending` with its figure and reason. The largest are the
clock tree, routing and the full sign-off run, and one mutant short of the bar over all modules.
