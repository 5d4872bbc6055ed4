proofs-1: k-induction proofs of the two surviving mutants
=========================================================

Two of the five mutants that survive the testbench were argued equivalent from the RTL alone: the weight
solver's ``output_mask`` without its reset, and the symbol store's ``ram_en[4]`` stuck at 1. Each is now
checked in SymbiYosys by a miter of the original module and a mutant copy. ``formal/mutate.py`` makes the
copy in ``build/formal/mutants`` by replacing one exact line of the RTL and renaming the module, and it stops
if that line is not found exactly once. Both copies get the same inputs and the same reset, and the
miter asserts that no output differs. Both proofs run ``mode prove`` with the ``smtbmc z3`` engine.

.. code-block:: text

   make proofs proofs-fault

The log lines below come from the first run of these targets. ``.ci/run`` runs them on every landing.

Proofs
------

=======================  ===============================  =====  ======  ==============================
proof                    mutant                           depth  result  wall time (sby elapsed, make)
=======================  ===============================  =====  ======  ==============================
weight_solver_mask       weight_solver.sv:440 removed     4      PASS    3 s
symbol_store_en          symbol_store.sv:129, bit 4 is 1  3      PASS    14 s
=======================  ===============================  =====  ======  ==============================

The two proofs took 20.8 s of wall time under ``make proofs``, run one after the other.

**weight_solver_mask.** Every output of ``weight_solver`` (``cov_finger``, ``w_valid``, ``w_finger``,
``w_first``, ``w_data``, ``solve_done``, ``solve_hs``, ``solve_en``) is equal in both copies in every cycle.
The invariants asserted are that every register except ``output_mask`` is equal in both copies, that the
two ``output_mask`` values are equal whenever ``output_open`` is high, that ``cov_finger`` stays below 12,
and that ``tag_finger[k]`` stays below 12 while ``stage_valid[k]`` is set. The last two were needed
because an induction run without them failed on finger 12. An index past the mask's top bit read an
undefined bit, and that bit could differ between the copies. Such a finger cannot occur after reset.

**symbol_store_en.** The miter holds ``symbol_store`` and buffer ``u_sym_c2a0`` (``symbol_ram`` with a model
of the macro's ports) in each copy. Every output of ``symbol_store`` except ``ram_en[4]`` and ``read_data``
is equal in every cycle, and so are the write enable (``en & we``), address, data and mask of
``u_sym_c2a0``. ``read_data`` is equal in every cycle that follows a combiner read (``read_valid``) by two
cycles. The invariants asserted are that every register of ``symbol_store`` is equal in both copies, and
that the buffer's read register and ``symbol_ram``'s capture register are equal one and two cycles after a
read of carrier 2. The combiner itself is not in this proof.

Assumptions
-----------

* Both copies have reset asserted until the first clock edge. After that ``rst_n`` is free and can be
  asserted again in any cycle, in both copies at once.
* Registers without a reset start with equal values in both copies (the weight solver's datapath and
  finger tags, the symbol store's queue entries, and the buffer's read and capture registers). The
  mutant's ``output_mask`` starts with any value.
* No input is constrained. This includes ``scan_en`` and the combiner's read port.
* The flip-flops behind the weight solver's four clock gates are rewritten by ``formal/ungate.py`` into
  flip-flops on ``clk`` whose enable is the gate's ``GATE | SCE``. The gate cell is taken from the
  testbench's model, ``tb/sg13g2_slgcp_1.sv``. The rewrite holds because the enables come from dclk
  registers and a pin, and so are stable at the edge. With it, ``async2sync`` models the asynchronous
  resets and the proof runs on one clock. The log lists 23 flip-flops for each copy.
* The symbol store's own queue assertion (no push into a full queue) is removed from the miter, and the
  script checks that exactly six such assertions are removed. That assertion holds only for the traffic
  of the store's users. The copies' queues behave alike even past it.
* Buffer ``u_sym_c2a0`` is modelled as the kit's behavioural model behaves at its ports with BIST off, and
  the model asserts that ``A_BIST_EN`` is low. The word that a read returns is a free value of the miter,
  and it is the same for both copies in the same cycle. This holds because the proof shows that both
  copies write the buffer alike and address it alike. The read data of the other five buffers is one free
  input shared by both copies, which holds because their pins are proved equal.

Key log lines
-------------

.. code-block:: text

   SBY 17:48:23 [build/formal/weight_solver_mask_equivalent] summary: engine_0 (smtbmc z3) returned pass for basecase
   SBY 17:48:23 [build/formal/weight_solver_mask_equivalent] summary: engine_0 (smtbmc z3) returned pass for induction
   SBY 17:48:23 [build/formal/weight_solver_mask_equivalent] summary: successful proof by k-induction.
   SBY 17:48:23 [build/formal/weight_solver_mask_equivalent] DONE (PASS, rc=0)
   SBY 17:48:38 [build/formal/symbol_store_en_equivalent] summary: engine_0 (smtbmc z3) returned pass for basecase
   SBY 17:48:38 [build/formal/symbol_store_en_equivalent] summary: engine_0 (smtbmc z3) returned pass for induction
   SBY 17:48:38 [build/formal/symbol_store_en_equivalent] summary: successful proof by k-induction.
   SBY 17:48:38 [build/formal/symbol_store_en_equivalent] DONE (PASS, rc=0)

Fault cases
-----------

Each miter is run at its own depth on a mutant that is not equivalent. Each target passes only when sby
ends in FAIL with a base-case counterexample.

=======================  =========================================  ======================================
proof                    fault                                      result
=======================  =========================================  ======================================
weight_solver_mask       ``solve_done <= 1'b0`` removed from reset  FAIL at step 0, ``solve_done`` differs
symbol_store_en          ``ram_en[4]`` keeps writes, loses reads    FAIL at step 2, read register differs
=======================  =========================================  ======================================

.. code-block:: text

   SBY 17:48:39 [build/formal/weight_solver_mask_fault] summary:   failed assertion weight_solver_miter._witness_.check_1053 at weight_solver_miter.sv:156.5-156.45
   SBY 17:48:39 [build/formal/weight_solver_mask_fault] DONE (FAIL, rc=2)
   SBY 17:48:41 [build/formal/symbol_store_en_fault] summary:   failed assertion symbol_store_miter._witness_.check_966 at symbol_store_miter.sv:165.7-165.115 step 2
   SBY 17:48:41 [build/formal/symbol_store_en_fault] DONE (FAIL, rc=2)

The ``output_mask`` fault that first comes to mind, stuck at 0, needs two weight writes (over 20 cycles)
to show. It was run once outside the targets, with the equivalence settings and depth 4, and ended UNKNOWN
(rc=4). Its induction failed on the ``output_mask`` invariant, so ``make proofs`` would fail on it. A
base-case search to the depth it needs was stopped after step 12, when each step took over a minute.

What failed on the way
----------------------

* Run under ``clk2fflogic`` with yices, the weight solver proof did not close, and its base case stayed
  on step 1 until the 1,200 s time-out. With z3 it stayed on step 2 for minutes. A two-multiplier test
  design closes at once under z3 on one clock and hangs under ``clk2fflogic``. The clock gate rewrite
  replaced ``clk2fflogic``.
* With the kit's behavioural model of ``u_sym_c2a0`` (two 512x64 memories and an assertion that they are
  equal), the base case did not get past step 3 in about 5 minutes with the memories kept as SMT arrays.
  With the memories mapped to flip-flops, it did not get past step 2 in about 4 minutes. Both runs
  also held the combiner. The port model above replaced the kit's model.
* A larger miter that took in the combiner and compared the output stream (``out_valid``, ``out_first``,
  ``out_carrier`` and ``stat_overrun`` always, and ``out_i`` and ``out_q`` while ``out_valid`` is high) did
  not close. It had invariants on the combiner's chip pipeline (operands, products, sums and skid entries of
  chips that were read and not zeroed) and on its read spacing. Its base case passed at depth 3. At depth
  3, induction step 0 ran into the 1,200 s time-out under z3 and ran 5 minutes under yices before it was
  stopped. At depth 12 without the pipeline invariants, the time-out came at induction step 7. That part
  therefore stays an argument. It holds because the combiner takes ``read_data`` only in the cycle two
  after an issue (``tag_valid[2]``), and an issue without ``read_valid`` is a cut chip whose ``out_i`` and
  ``out_q`` are sent as zero (``tag_zero``). While ``out_valid`` is low the chip ports have no defined
  value (interface specification, Output stream and drain bursts), and they can differ there after a cut
  chip.
