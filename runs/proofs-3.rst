proofs-3: the mutant proofs on the mended symbol store
======================================================

The overrun mend changed the ports of ``symbol_store``. The records of the two half-slots that each carrier
wrote last (``record_hs``, ``record_newest``, ``record_valid``), the ``half_count`` input and the half-slot
bits of the queue entries are gone, and each buffer write is handed to the combiner on the new outputs
``write_valid`` and ``write_word``. The miters of proofs ``symbol_store_en`` and ``symbol_store_entry_gate``
and the ``symbol_path`` harness were written for release 1.3's ports, so they no longer elaborated.

Both miters and the harness now connect the new ports. Every output of both copies is compared as before,
with ``write_valid`` and ``write_word`` added, and the invariants drop the record registers and
``half_seen``. The entries' ``entry_chip`` is now ``entry_word``. Proof ``symbol_store_en`` still leaves out
``ram_en[4]`` itself and compares ``read_data`` only two cycles after a combiner read, as its comment says.

.. code-block:: text

   make proofs proofs-fault

Removed
-------

Proof ``symbol_store_newest`` (``formal/symbol_store_newest.sby``, ``formal/symbol_store_newest_check.sv``),
its targets ``proof-newest`` and ``proof-newest-fault`` and the mutation ``newest_c0_d2_stuck_0`` of
``formal/mutate.py`` are removed. The proof held every record's newest chip to the largest chip written to
it (run proofs-2), and it answered the surviving mutant that held bit 2 of carrier 0's chip at 0 in the
current record's compare. That compare and the records are gone from the RTL, so the mutant is of code that
no longer exists and the property has nothing to check. On the current RTL ``mutate.py`` refuses the
mutation, as it should:

.. code-block:: text

   MUTATE FAIL: rtl/symbol_store.sv: 0 lines read 'if (head_d > current_newest) begin', expected exactly one

Mutations
---------

Each of the eight remaining mutations was made from the current RTL and compared with ``diff``. Each
changes exactly the line that its name describes, and renames the module. ``mutate.py`` needs exactly one
line to match. It was also run on two altered copies of ``rtl/symbol_store.sv`` in the build folder, one
with the ``ram_en`` line doubled and one with it reworded, and it failed on both (``2 lines read`` and
``0 lines read``, exit code 1). Since ``make`` stops at that step, a stale mutant in the build folder is
never proved.

Results
-------

=====================================  ===============================================  =======
task                                   result                                           sby
=====================================  ===============================================  =======
weight_solver_mask equivalent          PASS, successful proof by k-induction            30 s
symbol_store_en equivalent             PASS, successful proof by k-induction            3 s
symbol_store_entry_gate equivalent     PASS, successful proof by k-induction            5 s
slot_timer_history unit (must fail)    FAIL at step 3, ``pn_history_q`` differs         0 s
slot_timer_history equivalent          PASS, successful proof by k-induction            17 s
weight_solver_mask fault               FAIL at step 0, ``solve_done`` differs           1 s
symbol_store_en fault                  FAIL at step 2, c2a0's read register differs     1 s
symbol_store_entry_gate fault          FAIL at step 5, ``ram_wdata`` differs            8 s
slot_timer_history fault               FAIL at step 9, ``sym_x0`` differs               5 s
=====================================  ===============================================  =======

``make proofs proofs-fault`` passed (exit code 0) in 79.0 s of wall time, against 89 s in run proofs-2 with
the newest-chip proof. A second run from an empty build folder on the committed tree passed in 90.4 s, on a
machine shared with other jobs. Each fault run fails for the reason its target names. A dropped read of buffer c2a0
leaves its read register unlike the original's after a read of carrier 2, as in run proofs-1. Entry 3 of
carrier 2 is never loaded, so the write data differs at an output (its miter keeps only the outputs). An
inverted shift bit changes a despread chip, and a ``solve_done`` without reset differs at once.

.. code-block:: text

   SBY  5:25:32 [build/formal/symbol_store_en_equivalent] summary: successful proof by k-induction.
   SBY  5:25:32 [build/formal/symbol_store_en_equivalent] DONE (PASS, rc=0)
   SBY  5:25:38 [build/formal/symbol_store_entry_gate_equivalent] summary: successful proof by k-induction.
   SBY  5:25:38 [build/formal/symbol_store_entry_gate_equivalent] DONE (PASS, rc=0)
   SBY  5:26:01 [build/formal/symbol_store_en_fault] summary:   failed assertion symbol_store_miter._witness_.check_1676 at symbol_store_miter.sv:167.7-167.115 step 2
   SBY  5:26:01 [build/formal/symbol_store_en_fault] DONE (FAIL, rc=2)
   SBY  5:26:10 [build/formal/symbol_store_entry_gate_fault] summary:   failed assertion symbol_store_entry_gate_miter._witness_.check_1392 at symbol_store_entry_gate_miter.sv:124.5-124.43 step 5
   SBY  5:26:10 [build/formal/symbol_store_entry_gate_fault] DONE (FAIL, rc=2)

Power proofs
------------

``make -k power-equiv`` was run once (183 s, exit code 2). ``-k`` lets every unit run past the first
failure.

=================  ======================================================================
unit               result
=================  ======================================================================
weight_solver      PASS, successful proof by k-induction (114 s)
cov_estimator      PASS, successful proof by k-induction (40 s)
despreader         PASS, successful proof by k-induction (24 s)
slot_timer         PASS, successful proof by k-induction
symbol_ram         PASS, successful proof by k-induction
sample_ram         PASS, successful proof by k-induction
combiner           ERROR at elaboration, port ``written_chip`` does not exist
symbol_store       ERROR at elaboration, ports ``written_chip`` and ``written_valid`` and
                   the registers ``newest``, ``newest_valid`` and ``entry_chip`` do not exist
sample_store       FAIL in the base case, ``sample_store_miter.sv`` lines 113 and 114
=================  ======================================================================

The same three units failed on release 1.3, because their function changed. The combiner and symbol
store miters still name release 1.1's ports, so they stop before any check is made. ``ring_if``,
which the mend also changed, has no target in ``make power-equiv``, so its two clock gates are not proved
by it either before or after the mend.

Not checked
-----------

* No proof covers the combiner's use of ``write_valid`` and ``write_word``. The overrun check rests on the
  bench cases of the overrun check.
* ``make power-equiv-fault`` was not run.
