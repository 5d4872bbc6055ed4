RTL change after freeze: the weight solver's rounding bit registered
====================================================================

Reason: global route of flow7 (record closure-1) read -0.898 ns after repair, and all twenty worst endpoints
were ``u_weight_solver/total``. The worst path decodes ``round_bit = 1 << (tag_msb[15] + 7)`` from a
register in six gates and then adds it to four shifted partial products in one cycle, 46 gates in all.

Change: ``round_bit`` is a register, loaded from ``tag_msb[14]`` a cycle ahead. ``tag_msb`` moves down its
pipeline every cycle without an enable or a reset, so the register holds exactly what the decode of
``tag_msb[15]`` gave, in every cycle; the solve latency is unchanged.

Checks on the changed RTL, before the flow:

=====================  ====================================================================================
check                  result
=====================  ====================================================================================
bench, twelve runs     18 of 18 items pass; ``combine_cycles`` 4,812 and ``solve_cycles`` 30, as before
                       (``signoff run --only design,bench``)
``rtl`` and ``equiv``  pass on the synthesized netlist of flow8 (``signoff run --only rtl,equiv`` on its
                       tree database)
=====================  ====================================================================================

The same flow (27bf5a4) on the changed RTL, flow8, synthesis to global route at 4 threads:

==============================  ============  ============  ==========  ============
step                            flow7 (ns)    flow8 (ns)    flow8 TNS   flow8 hold
==============================  ============  ============  ==========  ============
placement                       -0.958        -0.468        -1.4
placed tree                     -0.643        -0.003        -0.0        0.073
global route after repair       -0.898        -0.023        -0.0        0.073
==============================  ============  ============  ==========  ============

flow8's worst endpoint at placement moved to the covariance estimator (``g_bank[3].r11[21]``).
