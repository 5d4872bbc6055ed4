rtl-1: sign-off's rtl check against the synthesized netlist
===========================================================

Sign-off's ``rtl`` check compares the final netlist with the RTL register by register. On a placed
database of 0b4153e's predecessor it failed, and a set of scratch runs on unplaced synthesis netlists of
0b4153e (``--only rtl`` on a database read from ``1_synth.v``) found the cause:

.. code-block:: text

   fail registers: 414 of 9044 registers' next states differ from the RTL: u_cov_estimator.partial_high[1][0] ...
   note: 236 registers of the RTL have no partner: u_sample_store.g_lane[1].rd_ptr[3], data_hs[3], ...
   note: 211 registers of the final netlist have no partner: data_hs[0], ..., u_cov_estimator.partial_high[0][14] ...

No difference is functional. Two things in ``flow/synth.tcl`` keep the check from pairing registers:

- The memory passes inside Yosys's ``synth`` widen register arrays (``Widening base width of memory
  partial_high ... by factor 4``): four 14-bit elements become one 56-bit word, so the netlist's
  ``partial_high[1][b]`` is the RTL's element 4. The same happens to ``divide_q``, ``divide_r``,
  ``divide_dn`` and the tag arrays of the weight solver.
- ``opt -purge`` runs before ``splitnets; rename -wire t:*DFF*``, so a flip-flop is named after whichever
  alias of its output net is kept, often a top-level net: ``u_sample_store.g_lane[0].value`` became
  ``smp0_wr_data``, and merged equal registers (``u_despreader.done_hs`` with ``pil_hs``,
  ``half_pipe[0]`` with ``u_sample_store.upper_half``) took unrelated names.

=====================================  =======  =========  =========  ======================
netlist                                differs  unmatched  undecided  without partner
=====================================  =======  =========  =========  ======================
current synthesis                      57       482        691        238 RTL / 211 netlist
purge after the renaming only          29       97         844        186 / 209
arrays mapped to flops first only      34       399        720        38 / 4
both                                   0        0          617        0 / 0
=====================================  =======  =========  =========  ======================

With both changes (``yosys proc; memory_collect; memory_map`` ahead of ``synth -run :fine``, and
``opt -purge`` after the renaming) 8,533 of 9,150 next states are proved, the 617 undecided points (mostly
multiplier partial products) pass 64 random runs of 20,000 cycles, and the flip-flop count is unchanged at
9,089 (cells +0.44%). The change is not in the flow yet: the routed run of this pass was already under
way, and three things read the old register names and must change with it, namely the accumulate check
(``u_cov_estimator/bank_ar`` becomes ``u_cov_estimator/g_bank[f].ar``), its fault run, and the
synchronizer and FIFO names of the crossing list in the sign-off configuration. The check stays open in
``signoff/pending`` until the flow is rebuilt with it.
