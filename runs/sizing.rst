sizing: the combiner's multiplier count
====================  ==============
module                cells
====================  ==============
weight_solver         about 28,600
combiner              about 21,900
rest of the top       about 22,600
whole design          73,973
====================  ==============

The whole design has 8,815 flip-flops.

A synthesis of the combiner alone with 8 multipliers gave about 33,000 cells against about 18,600 with 4, so
the design would grow by about 14,000 cells. With 2 multipliers a three-carrier half-slot takes about 9,610
busy cycles and misses the bound of 4,999. The setting nearest the planned 32,000 placed cells that meets
the throughput is therefore 4, and it is the one built. The bench measures 4,810 busy cycles with it.

The planned size itself is off by a factor of about 2.5. SG13G2 has no full-adder cell, so each adder bit of
the sixteen 16x8 combiner multipliers, the four 18x18 solver multipliers and the eight 9x9 covariance
products takes several simple gates. Booth encoding and Kogge-Stone carry chains in synthesis (place-2) were
chosen for speed and left the count about the same. Nothing is added or removed to reach a size.
