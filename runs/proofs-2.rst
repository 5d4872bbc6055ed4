proofs-2: the symbol store's newest-chip records
================================================

Sign-off's mutant draw on the mended symbol store left one survivor that no bench case can reach. It holds
carrier 0's ``head_d[2]`` at 0 in the current record's compare ``head_d > current_newest``
(``rtl/symbol_store.sv`` line 210), so that the record's newest chip can lag the largest chip written by a
few chips. The interface specification does not bound how far reads run ahead while ``out_ready`` is low,
so the bench cannot tell such a lag from a legal stall. The mutant is answered by a property instead.

Proof ``symbol_store_newest`` holds one ``symbol_store`` and, for each carrier, the largest chip written to
each of its two records. A write is a buffer write (``ram_we``). Its chip *d* is taken back from the head
entry's word and half-slot by the harness's own subtraction of 288*h* mod 512, not by the store's decode.
The record that a write joins (current, previous or a new current record) is taken from the store's own
``join_current`` and ``join_previous``. The harness asserts, for every carrier, that a valid record's
``record_newest`` equals the largest *d* written to it.

.. code-block:: text

   make proofs proofs-fault

Results
-------

=======================  ==========  =====  ======================================  ================
task                     mode        depth  result                                  sby elapsed
=======================  ==========  =====  ======================================  ================
proof (``make proofs``)  prove       3      PASS, successful proof by k-induction   under 1 s
fault (mutant above)     prove       8      FAIL at step 4, base-case trace         1 s
=======================  ==========  =====  ======================================  ================

The whole of ``make proofs proofs-fault`` took 89 s of wall time, of which the two new tasks take about 2 s.

.. code-block:: text

   SBY  0:31:21 [build/formal/symbol_store_newest_proof] summary: successful proof by k-induction.
   SBY  0:31:21 [build/formal/symbol_store_newest_proof] DONE (PASS, rc=0)
   SBY  0:31:45 [build/formal/symbol_store_newest_fault] summary:   failed assertion symbol_store_newest_check._witness_.check_900 at symbol_store_newest_check.sv:134.9-134.63 step 4
   SBY  0:31:45 [build/formal/symbol_store_newest_fault] DONE (FAIL, rc=2)

In the fault trace carrier 0 writes chip 564 of half-slot 13 and then chip 566. The mutant compares 562
with 564, so the record stays at 564 while the harness holds 566.

The same harness was also run once by hand on three other changes, each made in the build folder: the
compare mutant moved to carrier 1 and to carrier 2, bit 2 held at 0 in the previous record's compare, and
the store's decode with ``head_base = head_hs``. Each failed with a base-case counterexample (steps 4, 4, 5
and 3), so the assertions of every carrier and both records, and the decode, are live.

Assumptions and limits
----------------------

* Reset is asserted in the first cycle and free after it. No other input is constrained, and the store's
  three queue overflow assertions are removed, so pushes into a full queue are covered too.
* The entry clock gates are rewritten by ``formal/ungate.py`` as in the other symbol store proofs, and
  ``clk`` is held low.
* The proof checks the value of each record, not which record a write joins. A fault in
  ``join_current``, ``join_previous``, the record ages or the record shift would not be caught by it.
* The proof covers the store alone. That the combiner's overrun check reads the records correctly rests
  on the bench cases of the overrun check.
