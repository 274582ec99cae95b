Release 2.0 trial at 6.25 ns
============================

The first trial took the folded RTL with the flag's assertions (commit ``655db50``) through synthesis at 6.25 ns, placement
and the first global route, on an outline derived at 62% and 1.25:1 (core 2570.40 x 2056.32 um).
Synthesis gave 155,045 cells and 2,987,359 um2, and 2,493,617 um2 of cells after the scan swap.
Scan flops, clock gates, OCV and uncertainty were in. Placement ended at +0.096 ns, the tree at
-0.232 ns, the first global route at -0.795 ns (TNS -260 ns, 1,991 endpoints below +0.10 ns), and
the repair rounds on the global routes at -0.557 ns.

Classes
-------

Every endpoint below +0.10 ns on the repaired global routes was sorted by ``flow/endpoint_classes.py``
from ``global_repaired_paths.rpt``. Launch arrivals were about 2.76 ns and capture arrivals about
2.46 ns, with 0.1 ns of reconvergence credit: the clock's OCV below the trunk (about 1.8 ns of nine
levels, against 0.87 ns of common trunk) costs about 0.2 ns on every path.

==============================  =========  ==========  ==================================================
Class                           Endpoints  Worst (ns)  Cause and fix
==============================  =========  ==========  ==================================================
Farrow products                 208        -0.557      five stages too deep; six stages, +9 cycles a joint step
Bank multipliers                262        -0.489      two carry chains; radix-4 rows and one chain
Lane multipliers                393        -0.439      29 levels; radix-4 rows, Kogge-Stone adder
CORDIC stages                   159        -0.426      direction fan-out; directions registered a stage ahead
Vector updates                  193        -0.423      select and second chain; bank sum tree
Bank operands                   74         -0.337      decoded selects; one-hot selects a cycle ahead
Register file writes            1          -0.328      schedule decode; registered write address
Scalar path                     61         -0.319      selects from the counter; registered a cycle ahead
Phase accumulator               3          -0.314      octant fold; octant and offset registered
Register file reads             157        -0.236      read mux from the counter; registered read addresses
Lane feed tap corrections       400        -0.193      pre-add and fan-out; offered tap write registered
Lane feed sums                  14         -0.096      same change as the tap corrections
Sequencer                       8          -0.016      none needed after the above
SRAM read data                  65         +0.042      SRAM clock pins taken early by 0.16 to 0.34 ns
==============================  =========  ==========  ==================================================

Before and after
----------------

===============================================  ================  ================
Figure                                           Trial (655db50)   Frozen (11709d1)
===============================================  ================  ================
Cells after synthesis                            155,045           156,390
Cell area after the scan swap, um2               2,493,617         2,608,256
First global route, worst slack, ns              -0.795            -0.487
Repaired global routes, worst slack, ns          -0.557            -0.014
Route stage on its scaled extraction, ns         not reached       -0.093
Setup after the change stage, ns                 not reached       +0.142
===============================================  ================  ================

With the global-route rounds stopped at -0.10 ns the route stage ended at -0.120 ns, led by the
register file's read paths, where one ``nand4_1`` in the read multiplexer drove 0.088 pF with a
1.6 ns slew on the extracted wire. The rounds now go on to zero slack. The clock tree was not
rebuilt with the update unit and the read registers on shared branches, so that part of the
plan's clock-tree fix is not done, and the read class keeps the OCV below the trunk. The Gram
crossings on the trial's global routes were 703 north and 704 south, with 284 and 331 nets round a
row's end.
