run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,note
place-1,9c69dea,placement,-8.84,,,63645,,,first full RTL; TNS and hold not kept
place-2,9c69dea+,placement,-7.253,-125.537,-0.502,1441,,1195855,Booth and Kogge-Stone synthesis; lane fences lifted during global placement
place-3,d62d4bf,placement,-0.346,-6.598,-0.416,0,,1214842,lane fences as blockages during global placement; 81168 cells
place-4,9a74ea4,placement,-0.346,-6.598,-0.416,0,,1214842,macro and supply stops added; same placement as place-3
bench-1,aee6e64,bench,,,,,,,first bench and mutant runs on the integrated RTL: strobe tick fixed; Yosys part-select fixed; 11 of 11 runs pass
cts-2,ee9de23-,clock tree,-0.269,-1.6,0.058,,,,buffer distance 200 um; dclk insertion 2.849 ns and skew 0.723 ns; root of small trees at fanout 32
cts-3,ee9de23-,clock tree,-0.270,-1.1,-0.012,,,,buffer distance 400 um; insertion 2.533 ns and skew 0.759 ns; fanout 32 still
cts-7,ee9de23,clock tree,-0.510,-10.1,-0.006,,,1328522,fanout split to 8 and SRAM branches; insertion 2.563 ns and skew 0.803 ns; -0.165 ns before legalization
grt-1,ee9de23,global route,-0.924,-83.6,-0.029,0,,1328522,166 rebuffer cells removed; 274 diodes and 121 jumpers; 0 antenna violations; utilization 53.6%
drt-1,c338f82,routed and signed off,-2.160,,-0.032,0,0,1328790,detailed route 0 violations and 0 antenna violations; DRC and LVS pass; setup from u_combiner/tag_carrier to w_q
place-5,36e04a8,placement,0.036,0.0,,0,,,two-stage combiner multipliers; test-mode reset bypass timed in the flow
cts-8,4f10e8d,clock tree,-0.010,0.0,0.070,,,,clock nets on Metal4 and Metal5; dclk insertion 2.062 ns and skew 0.590 ns; SRAM leads 0.039 to 0.256 ns
grt-2,4f10e8d,global route,-0.847,-91.2,0.048,0,,,worst path the combiner's five-term output sum (u_combiner/out_q)
drt-2,4f10e8d,detailed route,,,,0,0,,0 violations in 25 minutes at 8 threads; one antenna net left; not signed off since the RTL changed
place-6,0b4153e,placement,-0.164,-0.6,,0,,,pass sum registered in the product stage; worst u_weight_solver/operand_a
cts-9,0b4153e,clock tree,0.008,0.0,0.067,,,,dclk insertion 2.255 ns; skew 0.668 ns over all sinks and 0.516 ns over the registers
grt-3,0b4153e,global route,-0.688,-10.5,0.001,0,,,failing endpoints spread over the covariance estimator and the weight solver
drt-3,0b4153e,detailed route,,,,0,0,,0 violations and 0 antenna violations; sign-off extraction of 9_final: setup -1.974 ns and recovery -1.931 ns from nets 2.5 times heavier than estimated
eco-1,186bc0d,ECO round 1,-0.951,-9.67,0.078,0,0,1337659,sign-off figures of 10_eco: 33 setup endpoints; 51 slew and 71 capacitance pins over
signoff-2,186bc0d,whole sign-off,-0.951,-9.67,0.078,0,0,1337659,SIGNOFF FAIL: 25 passed; slack failed; rtl clocks electrical record open; DRC LVS IR routing pass
eco-2,ba10a7a,ECO round 2,-0.622,-2.71,0.079,0,0,1338880,20% slew and capacitance margins; 507 nets rerouted; 69 slew and 30 capacitance pins still over
signoff-3,ba10a7a,whole sign-off,-0.622,-2.71,0.079,0,0,1338880,SIGNOFF FAIL: 25 passed; slack failed; rtl clocks electrical open; record row stale; own clock report fails on skew 0.840 ns
place-7,a1c4285,placement,-0.157,-0.5,,0,,,RTL 0b4153e with the calibrated wire model and 10% repair margins; 79846 cells; build/flow3
grt-4,a1c4285-,global route,-0.743,-31.8,0.075,0,,,calibrated estimate of place-7 with the tree as before and five setup repair passes; -2.238 ns before repair
cts-11,65be105-,clock tree,,,,,,,dclk balance on whole early subtrees with buf_16; insertion 2.184 ns; skew 0.635 ns all and 0.469 ns registers
grt-5,65be105-,global route,-1.120,-273.3,0.077,0,,,cts-11's tree; delayed launch registers of the weight solver's multiplier paths
cts-12,65be105,clock tree,,,,,,,balance only where a subtree's latest register stays within the target; insertion 2.294 ns; skew 0.586 ns all and 0.439 ns registers
grt-6,65be105,global route,-1.348,-28.4,0.080,0,,,cts-12's tree; worst u_weight_solver/operand_b[0][11] launched at 2.359 ns and captured at 1.876 ns
place-8,3a5a808,placement,-0.231,-1.9,,0,,,ABC with its delay target; 85773 cells; build/flow4
cts-13,3a5a808,clock tree,-0.850,-5.7,0.072,,,,insertion 2.180 ns; skew 0.514 ns all and 0.396 ns registers (project's clock report at placement parasitics)
grt-7,3a5a808,global route,-1.482,-72.2,0.078,0,,,-3.254 ns before repair; worst path through 30 buf_1 rebuffer cells in series (u_weight_solver/total[2][13])
drt-4,3a5a808,detailed route,-0.372,-1.10,-0.005,0,0,,sign-off's extraction of 9_final: 8 setup endpoints; hold -0.005 ns at two SRAM mask inputs; 3 slew and 7 capacitance pins over; 11 clock pins over 150 ps
eco-3,05edce3,ECO round 1,-0.586,-3.00,0.073,0,0,1388366,sign-off figures of 10_eco: setup worse than 9_final on a path through a buf_1 repair buffer; hold met; 4 slew and 7 capacitance pins over
signoff-4,05edce3,whole sign-off,-0.586,-3.00,0.073,0,0,1388366,SIGNOFF OPEN: 26 passed; slack clocks electrical open; rtl passes; own clock report skew 0.881 ns and lane 0 skew 0.586 ns fail
place-9,27bf5a4,placement,-0.958,-9.9,,0,,,flow6: lane and SRAM read data registers placed by script ahead of global placement
cts-14,27bf5a4,clock tree,-0.643,-9.8,0.059,,,,flow7: rebuffer chains (longest 49) removed after setup repair; flow6 without it -1.972 ns through 43 chained buf_2
grt-8,27bf5a4,global route,-0.898,-14.4,0.063,0,,,flow7 with the global-route capacitance factors; all 20 worst endpoints u_weight_solver/total
grt-9,a2ecbae,global route,-0.023,-0.0,0.073,0,,,flow8 (rounding register in the weight solver), synthesis to global route at 4 threads
drt-5,a2ecbae,detailed route,-0.144,-0.22,0.004,0,0,,flow8 9_final read by OpenROAD with sign-off's extraction (func, scan held); 1 capacitance pin
eco-4,a2ecbae,ECO round 1,-0.414,-5.37,0.078,0,0,,flow8: dropped on a scan_en path that sign-off does not time; 10_eco is 9_final
signoff-5,a2ecbae,whole sign-off,0.014,0,0.056,0,0,1395892,SIGNOFF FAIL: 24 passed; antenna 2 nets; die area 4937010 um2 over 4930000; stale setup row; clock slew 37 pins and 1 capacitance pin open; own clock skew 0.652 ns
eco-5,13509fe,ECO rounds,-0.060,-0.12,0.069,0,0,,flow9 (ECO on flow8's 9_final judged in sign-off's modes): round 1 kept; round 2 met setup (+0.032) but hold -0.010 and was dropped; OpenROAD reading of sign-off's extraction; not signed off
signoff-6,52832a3,whole sign-off,0.242,0,0.080,0,0,1402384,SIGNOFF PASS: 29 passed; own checks pass; dclk skew 0.500 ns; flow11 10_eco = ECO round 2
eco-6,cf1965e,ECO rounds,0.015,0,0.067,0,0,,flow11: round 1 (clock edits) and 2 kept, round 3 dropped; OpenROAD reading of sign-off's extraction
views-3,52832a3,views and chip,,,,,,,views of signoff-6; 33 model port figures over 0.1 ns against flat; chip-3 passes both modes at both corners
views-4,f776558,views and chip,,,,,,,views of signoff-6 for release 1.1; late and early models of both modes; every port within 0.0005 ns of flat timing; chip-4 passes both modes at both corners
power-1,2ed762d,power,,,,,,,release 1.1's database rebuilt as flow11 (same sha256); sign-off's power check: 63.138 mW on the workload at typical; clock tree 28.4 mW and flip-flops 29.5
cts-15,cbc1929,clock tree,-0.070,-0.2,0.072,,,,flow12: gated design; gated branches rebuilt and gates raised; registers 1.91 to 2.71 ns after balancing
power-2,cbc1929,ECO round 1,0.106,0,0.048,0,,1439300,flow12 10_eco (round 1 kept; round 2 dropped on setup TNS) by sign-off (sig12b): 24.239 mW; 25 checks, DRC and LVS pass (sig12b, sig12c); dclk insertion 2.902 ns over 2.7; setup below the 0.2 ns target
cts-16,da15a9e,clock tree,0.003,0.0,0.056,,,,flow13: gate trunk (each dclk gate at the centre of its registers; gated nets built by the tree builder); registers 2.061 to 2.407 ns once placed against flow12's 2.146 to 2.707
grt-3,bfd58f9,global route,-0.841,-184.8,-0.101,656,,,flow13: latest register 2.717 ns on the first global routes against flow12's 3.012; route after repair ends congested (GRT-0116) over u_sym_c2a0 and u_sym_c2a1; flow back to power-2's form at 1625f74
cts-17,e567f90,clock tree,,,,,,,tree stage on flow12's placement (probe c): gated branches built by the flow on the gate trunk; latest register 3.187 ns before balancing against flow12's 2.711 (the solver's tag gate); with span-bounded branch groups (probe d) 2.680; setup -1.164 ns before repair
signoff-7,e139550,whole sign-off,0.106,0,0.048,0,0,1439315,release 1.2 = power-2's database (cbc1929): SIGNOFF OPEN: 27 passed; mutants open (tool: row); own checks pass but the clock report (dclk insertion 2.902 ns over 2.7); 24.239 mW; figures recorded
release-1.2,e139550,release bars,0.106,0,0.048,0,0,1439315,signoff run --release on signoff-7's database: SIGNOFF FAIL: 28 passed; failed: mutants only (a release admits no open item)
views-5,e139550,views and chip,,,,,,,views of signoff-7 for release 1.2; every port within 0.001 ns of flat timing; LEF outline and all 98 pins equal to release 1.1's; chip-5 passes both modes at both corners (least hold 0.010 ns at slot_strobe, fast)
crossings-1,9266b4d,crossings only,,,,,,,"lane FIFO synchroniser entry narrowed to rd_ptr[3]; crossings pass 11 of 11 on the placed database of release 1.2's design (build/base)"
flow16,e0c778d,ECO rounds,-0.006,-0.006,0.068,0,0,,"mended RTL laid out with release 1.2's flow: tree stage registers 2.269 to 2.619 ns, global route 2.493 to 2.874 ns and setup -0.099 ns after repair; ECO rounds 1 and 2 kept, 3 dropped; OpenROAD reading of sign-off's extraction; one pin over its capacitance limit"
signoff-8,e0c778d,whole sign-off,,,,,,,"stopped at the crossing check: after the ECO, lane 1's copy of its reset had lost its net name and 169 crossings went unlisted"
signoff-9,fcb8763,whole sign-off,,,,,,,"stopped before DRC once the electrical check had failed: u_weight_solver/w_data[31] drives 312.3 fF against 300 at slow; crossings 12 of 12"
signoff-10,f744e3e,whole sign-off,0.224,0,0.078,0,0,1451388,"release 1.3 = flow16 10_eco after the electrical round (f744e3e, run by hand on eco_2): SIGNOFF OPEN: 28 passed; mutants open (tool: row); own checks pass but the clock report (dclk insertion 2.724 ns over 2.7); 24.240 mW"
views-6,d2028ce,views and chip,,,,,,,"views of signoff-10 for release 1.3; every port within the compare's bounds of flat timing; LEF outline and all 98 pins equal to release 1.1's place-stage abstract rebuilt from 2ed762d; chip-6 passes both modes at both corners (least hold 0.066 ns, shift fast; slot_strobe 0.077 ns, func fast)"
rel14,f90b643,flow to 10_eco,-0.503,-1.768,0.057,0,0,,"make eco-gds BUILD=build/rel14 THREADS=8 on the mended RTL; OpenROAD on sign-off's extraction: ECO round 1 kept, round 2 and the electrical round dropped; weight solver channel_hold[2] 0.50 ns short"
signoff-11,f1fc49a,whole sign-off,0.014,0,0.050,0,0,1449444,"release 1.4 = rel14 11_skew (skew stage: 34 capture clocks delayed by 45 buffers); make signoff from a clean checkout: SIGNOFF OPEN: 27 passed (lock not applicable outside the project's folder); mutants open (tool: row); own checks pass but the clock report (dclk insertion 2.947 ns over 2.7); 24.744 mW"
views-7,1d296c3,views and chip,,,,,,,"views of signoff-11 for release 1.4; every port within 0.0005 ns of flat timing; LEF outline and all 98 pins equal to release 1.1's place-stage abstract; chip-7 passes both modes at both corners (least hold 0.010 ns at slot_strobe, fast)"
rel15a,529de42,flow to 11_skew (figures of eco_2),-0.002,-0.002,0.070,0,0,,"make eco-gds BUILD=build/rel15a THREADS=8 on f31c04f, the ECO and skew stages again on 529de42; OpenROAD on sign-off's extraction: ECO rounds 1 and 2 kept, round 3 stopped on RSZ-0074 and dropped; skew stage: 9 leaf buffers moved, 11 capture clocks delayed"
signoff-12,e486d64,whole sign-off,0.312,0,0.082,0,0,1444714,"release 1.5 = rel15a 11_skew; make signoff from a clean checkout: SIGNOFF OPEN: 27 passed (lock not applicable outside the project's folder); mutants open (tool: row, 24 of 30); every own check passes (dclk insertion 2.684 ns); 23.754 mW"
views-8,4024aa7,views and chip,,,,,,,"views of signoff-12 for release 1.5; every port within the compare's bounds of flat timing; LEF outline and all 98 pins equal to release 1.1's place-stage abstract; chip-8 passes both modes at both corners (least setup 0.532 ns at out_ready, func slow; least hold 0.068 ns, shift fast)"
