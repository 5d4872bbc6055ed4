bench-1: first bench runs on the integrated RTL
===============================================

The first build of the testbench against the whole RTL failed every run. The testbench reported, in the
workload run at dclk cycle 90,984, burst 0 chip 0:

.. code-block:: text

   seen -12 -138, expected 8 -173

The slot timer loaded its tick counters from the ``slot_strobe`` pin at the edge that sampled it, which made
that cycle tick 0. The interface specification's sample timing makes the following cycle tick 0. Lane 1,
whose clock phase put its frame sample close to a tick, then aligned three ticks late, so antenna 1 ran one
sample behind the model. The strobe now passes a register first (commit af03408), which also takes the pin
off the clear of about 300 finger-timeline registers. All nine runs of the time then passed under
``signoff run --only design,bench``.

The first mutant run then stopped before drawing any mutant:

.. code-block:: text

   error run: with no mutant on, run test=workload of churr_demod_tb does not pass on the RTL as Yosys reads it:
   BENCH FAIL workload: ring byte 0x02, expected 0x0e under mask 0x0f (dclk cycle 47688, rclk cycle 10106)

``rx_lane`` wrote its FIFO entry as ``fifo_words[17*wr_ptr[2:0] +: 17]``. Yosys wrote that out as a
part-select at a negative offset, which the simulator of the mutant check reads as zero, so only entry 0 was
ever written and no lane aligned in the netlist as read. The entries are now written through a loop with an
equality enable (commit aee6e64), and the same runs pass on the RTL as Yosys reads it, on the synthesized
netlist and on the placed netlist (``gatesim``, 22 of 22, and ``equiv``, 6 of 6, on place-3).

=====================  ===============  ===============
figure                 before           after
=====================  ===============  ===============
bench runs passing     0 of 9           11 of 11
mutants, all modules   not drawn        25 of 30
mutants, control       not drawn        17 of 20
line coverage          not measured     99.6%
branch coverage        not measured     98.1%
=====================  ===============  ===============

The mutant score over all modules stays one short of the bar of 26. The five survivors were each traced to
logic that no input the specification allows can reach, and they are listed in ``signoff/pending``.
