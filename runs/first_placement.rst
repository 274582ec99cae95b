First placement of the block
============================

The first netlist of the whole block was placed as soon as the top module was synthesized. The
final run below used the netlist whose SHA-256 starts with ``5cefc9b03292`` (190,273 cells,
2,497,832 µm² of cells and 757,037 µm² of macros). Runs A to C used the one synthesized a few
minutes earlier (190,975 cells, 2,507,450 µm²).

.. image:: place.png

In the picture the SRAMs are dark grey, the register file's registers red, the lanes' blue, the
front end's green, the pilot reference and Farrow resampler's purple, the Gram read registers
cyan and the other estimator registers yellow. Unnamed logic is light grey.

Floorplan
---------

From ``plan.rpt``::

    core at 62%               5249789 um2 -> 2561.76 x 2052.54 um (1.248:1, 61.9%)
    cells with scan           2738073 um2, even density 62.6%
    band heights         N 60.48  C 1292.76  S 170.10 um, macro slabs 529.20 um

Band N is at its least height, 60 µm, because the pilot reference and the Farrow resampler fill
only 231,000 µm² with scan. The update unit is the largest unit at 56,339 cells and 672,161 µm².

Timing
------

=====  =====================================================  ===========  ===========
Run    Change                                                 Setup WNS    Setup TNS
=====  =====================================================  ===========  ===========
A      Placement, design and setup repair                     -3.225 ns    -215.5 ns
B      SRAM output registers held at the pins, chain ends     -0.668 ns    -104.2 ns
       next to their ``scan_out`` pins
C      Setup repair aims 0.2 ns past zero                     -0.572 ns    -43.3 ns
D      Newer netlist, units counted two levels deep           -0.433 ns    -15.8 ns
=====  =====================================================  ===========  ===========

In run A the worst path ran from a chain's last register, ``u_sequencer.window[2][17]``, through
the Farrow resampler. That register also drove ``scan_out[6]`` across the die, and the Gram read
paths from ``A_DOUT`` missed by up to 0.274 ns. Run B placed the 512 SRAM output registers in the two
rows in front of their pins before global placement and ended every chain on the register
nearest its ``scan_out`` pin. Run D's gain over C comes from a new netlist and new band heights,
not from a change made for timing.

Failing endpoints of run D at the slow corner, from ``failing.rpt``:

==============================  =========  ===========  ========  ============================================================
Unit                            Failing    Beyond       Worst     Worst path
                                endpoints  -0.333 ns    (ns)
==============================  =========  ===========  ========  ============================================================
``u_estimator.u_update_unit``   106        7            -0.433    ``g_lane[6].u_lane.g_accumulator[0].value_i[23]`` to
                                                                  ``u_update_unit.curvature[43]``
``u_estimator.u_farrow``        35         0            -0.273    ``u_farrow.u_i.mu_stage2[3]`` to ``u_farrow.u_i.d1_stage3[25]``
``u_estimator.g_lane[4]``       2          0            -0.088    ``u_lane_feed.lane_b[100]`` to ``g_lane[4].u_lane.low_iq[24]``
==============================  =========  ===========  ========  ============================================================

Five more lanes and the derotator fail by 20 to 51 ps. The update unit's worst path runs through
49 cells from a lane accumulator, with no net above 0.08 pF, so placement cannot close it. The register file's read paths
met with 0.008 ns to spare, and the register file is 10.3% of the cell area.

Hold, before the clock tree, was -0.246 ns at the fast corner and -0.593 ns at the slow one, into
the SRAM data and address pins.

Density and congestion
----------------------

::

    place: region N cells 271251 um2 rows 406792 um2 density 66.7%
    place: region C cells 2197576 um2 rows 3275228 um2 density 67.1%
    place: region S cells 444931 um2 rows 669323 um2 density 66.5%
    Total          5565409       1513555           27.20%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (1296.0, 345.6) (1324.8, 374.4) um: 121% of what detailed
    routing can fill; 1.7% of the die is above 100%.

Every region is above the 65% limit. The swapped cells alone fill 62.6% of the rows at 62%
starting utilization, and placement and repair add 6% of cell area. The floorplan check fails on
the three densities and passes its other 109 checks.

Not checked
-----------

The lanes were placed along the west edge rather than under Gram 0 and 1 and over Gram 2 and 3,
because no placement region holds them there. No clock tree, routing or sign-off was run.
