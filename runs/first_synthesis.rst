First synthesis and the lane count
==================================

The plan sized the block at about 110,000 cells, and the specification's limit of 220,000 is a
ceiling at twice that estimate. Cells were counted at the first synthesis of the whole top, with
``LANES`` at 8, to set the lane count from the real figure.

Count by unit
-------------

The first synthesis of the top (slow corner, registers kept, the register file as its own
hierarchy) gave 190,273 cells, 16,551 registers and 2,496,789 um2 of standard cells. The units
were counted in a second run that keeps one level of hierarchy below the top, whose total is about
4% above the flat netlist's.

=====================================  ======  ======  ======
Unit                                   Plan    First   Now
=====================================  ======  ======  ======
Eight lanes                            64,000  57,400  39,785
Update unit                            10,000  60,323  50,545
Register file                          15,000  19,035  18,740
Front end (derotator and the rest)     10,000  27,693  26,870
Farrow, lane feed, sequencer, best     11,000  31,163  36,051
taps, result packer
=====================================  ======  ======  ======

"Now" is the unit run of the netlist that the placement in ``first_placement.rst`` used. The flat
netlist of that RTL has 164,815 cells, 16,413 registers and 2,993,783 um2 with the SRAMs (from the
synthesis report ``results.rpt``). The register file is 11% of the cell area, against the 30%
limit.

The lanes were cut by forming each complex product from three real multipliers, and the update
unit by moving the two wide multipliers of r'.r' q and the cost onto bank units that are idle in
the sweep. Both changes are bit-exact with the reference model and keep every cycle count. The
derotator lost its sign-extension rows. None of these changes removed a function.

Lane count
----------

The lane count stays at 8. The frame budget binds it: with four lanes a hypothesis takes
1,024 + 16 x 104 + 32 = 2,720 cycles, and 12 hypotheses need 32,640 cycles against the 24,960 of a
frame. The workload run measures 22,134 cycles with eight lanes.

The plan's estimate was low for the update unit, because the 40-cycle tail needs four register
file entries a cycle through eight multipliers and eight shifters, and the kit has no full-adder
cell. The count stays 50% above the plan's 110,000. It is inside the specification's ceiling of
220,000, but above the 150,000 cells at which a whole sign-off run is known to fit this machine,
so the whole run's memory is watched.
