Closure, second round: frozen outline, antenna rounds and the ECO's clock edits
===============================================================================

flow11 is a whole run from an empty build folder at 8 threads: synthesis to the final route on commit
13509fe with the routing stage of daafac4, and the ECO of cf1965e. Its stages ran in one ``make eco``; a
session stop ended its first detailed route, which was run again from global route's database.

Flow figures
------------

=====================================  ==================================================================
stage                                  flow11
=====================================  ==================================================================
floorplan                              die 2,711.04 x 1,818.18 um (4,929,117 um2), the frozen outline
tree, after repair                     setup 0.001 ns, hold 0.080 ns; placed tree -0.043 ns
balance on global routes               registers 1.918 to 2.383 ns before, 2.048 to 2.389 ns after three
                                       rounds (14 subtrees delayed)
global route, after repair             setup -0.055 ns (TNS -0.1 ns), hold 0.066 ns
detailed route, antenna rounds         OpenROAD's check: 14, then 2, then 0 nets over the ratio
=====================================  ==================================================================

ECO rounds
----------

OpenROAD's timing on sign-off's extraction of each database, both modes with ``scan_en`` and ``test_mode``
held (``reports/eco_rounds.txt``). OpenROAD reads the slow corner's setup about 0.15 ns worse than sign-off
does on the same extraction (signoff-5: -0.144 ns against 0.014 ns on flow8's routed database).

========  =========  =========  ========  ==========  =========  ===========  =======
database  setup WNS  setup TNS  hold WNS  slew, cap   dclk skew  clock pins   round
========  =========  =========  ========  ==========  =========  ===========  =======
9_final   -0.252     -0.485     0.027     3           0.501      26           input
eco_1     -0.023     -0.046     0.067     0           0.500      0            kept
eco_2     0.015      0.000      0.067     0           0.500      0            kept
eco_3     0.049      0.000      0.067     0           0.499      0            dropped
========  =========  =========  ========  ==========  =========  ===========  =======

Times in ns; clock pins are dclk register and SRAM clock pins over 0.15 ns of slew at the slow corner.

eco_3 was dropped because no figure that the rule counts improved: setup TNS was already zero and the skew
within the limit. ``10_eco`` is eco_2.

Round 1's clock edits: six leaves of the weight solver's output clock had their four or five registers
several hundred um from their buffer (26 register clock pins over 0.15 ns at the slow corner); each group of
loads got a ``buf_8`` at its centre, seven in all. No SRAM clock of flow11 was earlier than the latest register
less 0.56 ns, so none was delayed; on flow8's database (the trial of cf1965e) four were. Repair then added 148
hold buffers in round 1 and 12 in round 2.

A trial sign-off of eco_1 (``signoff run`` with ``-D stage=eco_1`` and its own ``--out``, on commit cf1965e
with the pending rows of signoff-5) failed only on those pending rows, each with nothing left under it
(antenna, electrical, clock-pin slew, die area), and on the run record's count of excepted endpoints (9,034
against 9,032 recorded); every other check passed. The project's clock report on it read dclk skew 0.500 ns,
insertion 2.175 ns, registers alone 0.341 ns, and every SRAM clock ahead of its capture registers.
