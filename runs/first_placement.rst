First placements of the block
=============================

The whole block was placed as soon as its top module was synthesized, and the netlist changed
five times while the flow was tuned. A netlist is named here by the start of its SHA-256. Runs G
to I used ``77b398d59b89``: 2,499,278 µm² of cells and 757,037 µm² of macros, 16,886 registers.
Run J used ``d1f7fcb4fb50``, with a smaller update unit: 164,262 cells, 2,226,160 µm² of cells,
16,349 registers. The picture is of run J.

.. image:: place.png

In the picture the SRAMs are dark grey, the register file's registers red, the lanes' blue, the
front end's green, the pilot reference and Farrow resampler's purple, the Gram read registers
cyan and the other estimator registers yellow. Unnamed logic is light grey.

Floorplan
---------

From ``plan.rpt``::

    core at 62%               5252121 um2 -> 2562.72 x 2052.54 um (1.249:1, 61.9%)
    cells with scan           2744382 um2, even density 62.7%
    band heights         N 64.26  C 1288.98  S 170.10 um, macro slabs 529.20 um

The update unit is the largest unit, 55,958 cells and 679,712 µm². Band N is close to its least
height of 60 µm, because the pilot reference and the Farrow resampler fill only 240,000 µm²
with scan.

Timing
------

All figures are slow-corner setup in ``func`` with ideal clocks, seed 1 unless noted.

===  ================  =========================================================  ========  ========
Run  Netlist           Change                                                     WNS (ns)  TNS (ns)
===  ================  =========================================================  ========  ========
A    first             Placement with design and setup repair                     -3.225    -215.5
B    first             SRAM output registers held at their pins, chain ends next  -0.668    -104.2
                       to their ``scan_out`` pins
C    first             Setup repair aims 0.2 ns past zero                         -0.572    -43.3
D    ``5cefc9b03292``  Same flow                                                  -0.433    -15.8
E    ``77b398d59b89``  Same flow                                                  -0.524    -12.3
F    ``77b398d59b89``  No provisional chains before global placement              -2.787    -52.9
G    ``77b398d59b89``  Provisional chains by name, kept off the scan pins         0.119     0
                       (seeds 2 and 3: -1.330 and -0.280)
H    ``77b398d59b89``  Long wires buffered at 400 µm                              0.064     0
                       (seeds 2 and 3: 0.044 and -0.484)
I    ``77b398d59b89``  Second setup repair after legalization                     0.065     0
                       (seeds 2 and 3: 0.042 and -0.028)
J    ``d1f7fcb4fb50``  Same flow                                                  0.218     0
===  ================  =========================================================  ========  ========

In run A the worst path started at a chain's last register, ``u_sequencer.window[2][17]``, which
also drove ``scan_out[6]`` across the die, and the Gram read paths from ``A_DOUT`` missed by up to
0.274 ns. Run B put the 512 SRAM output registers into the two rows in front of their pins before
global placement and ended every chain on the register nearest its ``scan_out`` pin.

Run D still missed in the update unit, from the lane accumulators to ``curvature`` through 49
cells. The later netlists register the lane values there, and run E missed by 0.524 ns in the
Farrow resampler instead. With no chains at all during global placement (run F) the Farrow resampler spread out and missed by 2.8 ns. With
chains by name that stay off the scan pins (run G) each unit's registers kept together, but
seed 2 left nets of 0.15 pF on ``a21oi_2`` cells in ``u_sequencer``. Buffering wires over 400 µm
(run H) and a second setup repair on legal places (run I) brought all three seeds within 0.03 ns.

Run I, seed 1, from the place log::

    place: setup slow corner WNS 0.065 ns TNS 0.000 ns
    place: hold fast corner WNS -0.232 ns TNS -22.067 ns
    place: hold slow corner WNS -0.556 ns TNS -49.844 ns
    place: register file read paths to 408 endpoints, slow corner WNS 0.240 ns TNS 0.000 ns
    place: register file 310656 um2 of 2882416 um2 cells, 10.8% (limit 30%)
    place: scan enable tree of 3053 repeaters, 62 levels, at most 8 loads a net

The hold misses are into the SRAM data and address pins, before the clock tree. Run J gave::

    place: setup slow corner WNS 0.218 ns TNS 0.000 ns
    place: hold fast corner WNS -0.226 ns TNS -19.693 ns
    place: hold slow corner WNS -0.549 ns TNS -44.699 ns
    place: register file read paths to 408 endpoints, slow corner WNS 0.355 ns TNS 0.000 ns
    place: register file 313028 um2 of 2589593 um2 cells, 12.1% (limit 30%)
    place: region N cells 287787 um2 rows 427001 um2 density 67.4%
    place: region C cells 1892539 um2 rows 2846950 um2 density 66.5%
    place: region S cells 409267 um2 rows 631230 um2 density 64.8%
    [INFO GRT-9011] Tightest area (1195.2, 374.4) (1224.0, 403.2) um: 138% of what detailed
    routing can fill; 5.4% of the die is above 100%.

Density and congestion
----------------------

::

    place: region N cells 258289 um2 rows 416791 um2 density 62.0%
    place: region C cells 2175887 um2 rows 3266782 um2 density 66.6%
    place: region S cells 448240 um2 rows 669740 um2 density 66.9%
    Total          5762817       1526819           26.49%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (590.4, 1915.2) (619.2, 1944.0) um: 126% of what detailed
    routing can fill; 2.3% of the die is above 100%.

Bands C and S are above the 65% limit in every run of this netlist. The scan swap alone fills
62.7% of the rows at 62% starting utilization, and placement and repair add 5% of cell area. The
floorplan check fails on these two densities and passes its other 110 checks.

A trial at 59% starting utilization, with everything else as in run I, gave a core of
2,627 x 2,102 µm, densities of 59.3, 62.3 and 62.7% in bands N, C and S, and a setup WNS of
0.191 ns. The flow keeps 62%, the planned figure, until that is changed in the specification.

Not checked
-----------

The units are not where the floorplan intends them, because no placement region holds them. The
register file sat in the northwest corner in run I and in the southwest corner, where the front
end belongs, in run J. A trial on run J's netlist held the register file in a square at the
centre of band C, sized for 60% density. It met setup with 0.136 ns to spare, but the cells it
pushed out raised bands N and S to 72.3% and 70.9%, and 7.8% of the die rose above 100% of the
routing capacity, against 5.4%. The flow leaves the register file free for now. The
scan enable tree is 62 levels deep after wire buffering. No clock tree, routing or sign-off was
run.
