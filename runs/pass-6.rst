Sign-off run signoff-6
======================

``make signoff BUILD=build/flow11 THREADS=8 SIGNOFF_ARGS=--record`` on commit 52832a3. flow11 is a whole
run from an empty build folder at 8 threads (record closure-2); ``10_eco`` is its second ECO round.

Verdict: **SIGNOFF PASS**, 29 checks passed; not applicable: frozen, rebuilt, levels, faults, record.

=====================  ====================================================================================
check                  result
=====================  ====================================================================================
setup, func            0.242 / 2.740 / 3.531 ns at slow / typical / fast
hold, func             0.235 / 0.153 / 0.102 ns
setup, shift           2.332 / 4.702 / 6.000 ns
hold, shift            0.235 / 0.145 / 0.080 ns
antenna                pass
goals                  pass: die 2,711.04 x 1,818.18 um, 4,929,159 um2 against at most 4,930,000
electrical             pass
clocks                 pass: clock-pin slew at most 99.97 ps at typical, clock skew 0.326 ns as sign-off reads it
drc, lvs, routing      0 DRC markers, LVS clean, routing clean
ir, power              worst static drop 0.091% (1.10 mV); 63.14 mW on the workload at typical
rtl, equiv, gatesim    pass; mutants pass at their rates (27 of 30 and 18 of 20)
=====================  ====================================================================================

Own checks, on sign-off's export of the database with its extraction, read with the fixed checks (record
checks-1):

=====================  ====================================================================================
check                  result
=====================  ====================================================================================
clock report           PASS: dclk skew 0.500 ns over every sink (0.345 at the registers alone), insertion
                       2.175 ns; every SRAM clock ahead of its capture registers, by 0.024 (u_sym_c1a1) to
                       0.280 ns
lane report            PASS: skew 0.236 and 0.145 ns, spread 0.018 and 0.032 ns at the slow corner; window
                       slack at least 4.164 ns setup and 4.771 ns hold
SRAM hold              PASS
scan shift             PASS: 10 chains, 2,335 cycles
four-state reset       PASS
solve bound            PASS: 30 and 83 cycles against 96
accumulate             PASS: 1,944 bits
utilization            PASS: 53.9%
=====================  ====================================================================================

Before and after, on the figures of the closure classes:

==========================  =============================  =============================  =============================
class                       signoff-4                      signoff-5                      signoff-6
==========================  =============================  =============================  =============================
setup, func, slow           -0.586 ns, 14 endpoints        0.014 ns                       0.242 ns
dclk skew, every sink       0.881 ns                       0.652 ns (0.651 read right)    0.500 ns
lane 0 skew and spread      0.586 and 0.518 ns             0.139 and 0.024 ns             0.236 and 0.018 ns
clock-pin slew, typical     431.1 ps, 11 pins              228.06 ps, 37 pins             99.97 ps, none over
slew and capacitance        4 slew and 7 capacitance pins  1 capacitance pin              none
antenna                     pass                           2 nets                         pass
die area                    within                         4,937,010 um2                  4,929,159 um2
==========================  =============================  =============================  =============================

Left as listed: five surviving mutants, each with the argument why no port shows it (``signoff/pending``);
the u_sym_c1a1 SRAM clock leads its earliest capture register by only 0.024 ns.
