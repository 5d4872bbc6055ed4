Own timing checks: names of sign-off's extraction
=================================================

Found while reading the clock tree of flow8's routed database (signoff-5) net by net: the project's clock,
lane and SRAM hold checks read sign-off's extraction into sign-off's export of the database with ``read_spef``
at its default divider, ``/``. The extraction's header gives ``|``, and its names are flat with the netlist's
slashes kept (``u_despreader/fetch\[31\]\$_DFF_PN0_``, ``clknet_4_9__leaf_u_weight_solver/output_clk``). Read
with ``/`` as the divider, over 2,000 of its names matched nothing in the export (the log stops counting at
1,000 of each kind), and those nets were timed with no wires. OpenSTA only warns (STA-1648, STA-1650), and
the checks did not look at the warnings.

The flow's own database matches the same names with ``/`` as the divider, except four clock gate cells whose
names mix a plain and an escaped slash (``u_weight_solver/u_hold_gate\/u_cell``), and with them the gated
clock roots of the weight solver. The ECO and its measure read the flow's database, so their timing missed
those four cells' nets.

Fix (b39031a, cf1965e):

- The checks set the divider from the extraction's header while reading it, as the views already did, and
  stop on any STA-16xx warning: "N names of the extraction not found", which fails the check.
- ``clock-report-fault`` feeds the clock report an extraction with one name changed, and expects it to fail
  on that line; run on signoff-5's export: "11 names of the extraction not found ... net
  no_such_net__00000_ not found" and a failing check.
- The ECO and its measure look the four mixed names up with every slash escaped and give them their names
  back once read (``read_extraction``), and stop on any name still unmatched; on flow8's routed database it
  reads with no warning.

Figures of signoff-5's export read both ways (slow corner unless named):

==================================  ==========================  ==========================
figure                              as signoff-5 printed        read with the fixed check
==================================  ==========================  ==========================
dclk skew, every sink               0.652 ns                    0.651 ns
dclk skew, registers alone          0.631 ns                    0.492 ns
dclk insertion                      2.341 ns                    2.351 ns
earliest sink                       u_sym_c1a0 clock, 1.688 ns  u_sym_c1a0 clock, 1.700 ns
SRAM leads over capture registers   0.107 to 0.284 ns           0.110 to 0.274 ns
lane 0 skew and spread              0.139 and 0.024 ns          0.141 and 0.021 ns
lane 1 skew and spread              0.141 and 0.021 ns          0.143 and 0.039 ns
SRAM hold                           pass                        pass, worst 0.096 ns (u_smp1 A_DIN[4])
==================================  ==========================  ==========================

Read right, the registers of dclk lie within 0.492 ns; the SRAM clocks of u_smp0, u_smp1 and u_sym_c1a0,
0.03 to 0.05 ns earlier than the latest register less 0.6 ns, set the skew. The ECO's first round now delays
them (record pass-6).
