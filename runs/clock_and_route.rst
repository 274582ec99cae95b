Clock tree and first routes
===========================

The block was taken from placement to a routed, merged GDS on netlist ``22f573d8c40d`` (164,805
cells, 2,237,670 µm² of cells and 2,475,908 µm² after the scan swap). Each stage runs on 8
threads. Run N is the current layout, and the picture is of it.

.. image:: route.png

The colours are those of *First placements of the block*, with the clock tree's cells in black.

Floorplan
---------

The core was sized from the synthesized cell area at 62% and came out 2,453 x 1,962 µm, so the
scan swap and the placement repairs put every region over the 65% limit. The core is now sized
from the cell area after the scan swap. From ``plan.rpt``::

    cells with scan           2475908 um2
    core at 62%               5214429 um2 -> 2553.12 x 2044.98 um (1.248:1, 61.9%)

The placed densities of regions N, C and S fell from 67.4, 66.5 and 64.8% (run 4) to 61.3, 60.2
and 59.4%, and the tightest spot of the global-route estimate from 138% to 118%.

Clock tree
----------

The first tree (run A) was built with ``-clk_nets`` on the trunk's tap net and the 115 clock-gate
outputs. Each gated branch got its own tree, started at its gate, and the latest register was
clocked 2.1 ns after the earliest SRAM::

    2.042   4.155 latency         (slow corner, early and late, derates included)
            2.113 skew

Without the list the tree builder keeps the ``dont_touch`` trunk and balances the gated branches
against the rest. The clock tree stage of run K, after its timing repair::

    cts: core_clk 15848 sinks, insertion delay 2.312 to 2.645 ns, skew 0.333 ns
    cts: core_clk 10 SRAM clock pins from 2.312 to 2.465 ns

The trunk has five ``sg13g2_buf_16`` 500 µm apart, and the tree below it has at most 8 sinks to a
cluster. Right after the tree, four clock-gate enables missed setup by up to 2.58 ns, because a
gate is clocked up to 1.1 ns before its registers. Setup repair closed them.

Routing
-------

Global routing found room everywhere, but the Gram rows block Metal1 to Metal4, and each row's
only crossing near the centre is its 40 µm gap. On run K's routes, 579 nets crossed the north Gram
row and 582 the south one. Of these, 277 and 282 went round the row's end instead, with 408 mm
and 348 mm of extra wire. The worst, from ``u_lane_feed.delayed_line[0][23]`` in band N to its
adder in band C, had 2,748 µm of wire for a span of 200 µm::

    route: global: setup slow corner WNS -7.034 ns TNS -258.810 ns

Setting the gaps' capacity to full on Metal2 to Metal5 only took this to -5.533 ns. Repair on
the global routes, with the moved cells routed again, took it to -0.680 ns in two rounds, and
detailed routing finished with no violation. The tie-high net was one cell with a buffer tree
that crossed the north row 39 times and the south row 18 times. Run L gives every tie load its own
tie cell, and its placement repair added 1,676 tie cells and removed 419 buffers behind them.

Sign-off (``--only slack,electrical,clocks``) on run K found four more faults: 33 ports without a
buffer, two nets over the 300 fF limit, a recovery path of -0.167 ns through a chain of about 30
repair buffers on the core reset, and 9 register clock pins with a slew of up to 719 ps at the
typical corner (limit 150 ps). Run M buffered the ports before global placement. That moved the
placement, and repair on the global routes went from -1.09 to -2.00 ns in four rounds, so the
stage stopped before detailed routing. Run N buffers the ports on the global routes instead, and
both hold loads 10% under their limits.

======  =====================================  ========  ========  ========  =========  ====  ========
Run     Change                                 WNS, GR   WNS       TNS       Hold WNS   DRC   Cells
                                               (ns)      (ns)      (ns)      (ns)             (mm²)
======  =====================================  ========  ========  ========  =========  ====  ========
K       Trunk and tree, repair on the routes   -0.680    -0.701    -42.757   0.080      0     2.676
L       Own tie cell for each tie load         -0.508    -0.248    -6.034    0.085      0     n/a
M       Ports buffered before placement        -2.003    not run   not run   not run    n/a   n/a
N       Ports buffered on the global routes    -0.439    -0.253    -0.521    0.086      0     2.706
======  =====================================  ========  ========  ========  =========  ====  ========

No global route reported overflow, but its table counts demand above the reduced layer capacities
(run N: 6 horizontal and 13 vertical at worst, 2,875 in all), and 0.3% of the die is above 100%,
at the west edge of the north Gram gap::

    [INFO GRT-9011] Tightest area (1252.8, 1785.6) (1281.6, 1814.4) um: 135% of what detailed
    routing can fill; 0.3% of the die is above 100%.

WNS and TNS are slow-corner setup in ``func``, after repair on the global routes and then on
extracted wires. Hold is the fast corner's, on extracted wires. Cells is the design area less the
757,037 µm² of SRAMs. From run N's log::

    route: detailed route done, 0 violations
    route: 0 antenna violations
    route: setup slow corner WNS -0.253 ns TNS -0.521 ns
    route: setup fast corner WNS 2.261 ns TNS 0.000 ns
    route: hold slow corner WNS 0.243 ns TNS 0.000 ns
    route: hold fast corner WNS 0.086 ns TNS 0.000 ns
    Design area 3462872 um^2 66% utilization.

Not done
--------

The extracted WNS is still negative, in the register file's narrow read paths and the update
unit's bank registers. The Gram gaps stay too narrow for the nets that cross the rows, so the
repair depends on which nets the incremental routes push round the row ends, and runs M and N
differ by more than any setting between them. A wider gap, or units held to their bands, are the
likely cures, and neither was tried. The flow times the ``func`` constraints only, so shift-mode
paths (such as ``sample_rst_n`` to ``in_ready``, -0.279 ns in run K's sign-off) are not repaired.
The clock slew fault of run K was not traced. The flow's extraction uses one set of rules for both
corners, so its figures differ from sign-off's (-0.701 against -0.563 ns in run K). The GDS was
not run through DRC or LVS.
