Clock tree and first routes
===========================

The block was taken from placement to a routed, merged GDS on netlist ``22f573d8c40d`` (164,805
cells, 2,237,670 µm² of cells and 2,475,908 µm² after the scan swap). Each stage runs on 8
threads. The picture shows run Q, which is run O with the engineering change recorded in
*Engineering change on run O*.

.. image:: route.png

The legend below the picture gives the colour of each unit, and the clock tree's cells are black.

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
O       Loads 20% under their limits           -0.079    -0.072    -0.144    0.062      0     2.680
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

Sign-off
--------

``signoff run --only slack,electrical,clocks`` was run on runs K, N and O, each on its final DEF.

=====================================  ===========================  ===========================  ===========================
Item                                   Run K                        Run N                        Run O
=====================================  ===========================  ===========================  ===========================
setup, func, slow                      -0.563 ns, 224 endpoints,    -0.295 ns, 6 endpoints,      -0.086 ns, 26 endpoints,
                                       -21.36 ns in all             -0.783 ns in all             -1.194 ns in all
recovery, func, slow                   -0.167 ns, 2 endpoints       pass                         pass
output setup, shift, slow              -0.279 ns (``sample_rst_n``  pass                         pass
                                       to ``in_ready``)
hold, worst of all modes and corners   0.084 ns                     0.088 ns                     0.048 ns
port buffers                           33 ports without a buffer    pass                         pass
capacitance, slow (limit 300 fF)       2 pins, 313.2 fF             1 pin, 313.4 fF              3 pins, 319.6 fF
slew, slow (limit 2.507 ns)            pass                         6 pins, 2.578 ns             3 pins, 2.767 ns
clock slew, typical (limit 150 ps)     9 pins, 719 ps               pass, 63 ps                  8 pins, 476 ps
clock latency and skew (sign-off's)    2.349 ns, 0.688 ns           2.254 ns, 0.472 ns           2.263 ns, 0.473 ns
=====================================  ===========================  ===========================  ===========================

The six slew faults of run N are the core reset into ``u_gram1``'s read registers. Their net has
six pins within 28 x 163 µm, but a ``sg13g2_buf_1`` in band N drives it round the north Gram row
on 1,802 µm of wire. The capacitance fault is another net of 1,738 µm. Both were routed round the
row after the last repair. Run O holds loads 20% under their limits rather than 10%. Its repair
rounds on the global routes read -0.994, -0.769, -1.099 and -0.079 ns, so it reached the target
only in the last round allowed, and gave::

    route: detailed route done, 0 violations
    route: setup slow corner WNS -0.072 ns TNS -0.144 ns
    route: hold slow corner WNS 0.195 ns TNS 0.000 ns
    route: hold fast corner WNS 0.062 ns TNS 0.000 ns

Not done
--------

The extracted WNS is still negative, in the register file's read paths and the update unit's bank
registers. The Gram gaps stay too narrow for the nets that cross the rows, so the repair depends
on which nets the incremental routes push round the row ends, and runs M and N differ by more
than any setting between them. No repair runs after detailed routing, so a net that goes round a
row in the last incremental route keeps its slew. A wider gap, or units held to their bands, are
the likely cures, and neither was tried. The flow times the ``func`` constraints only, and the
shift-mode paths pass in run N without being repaired. The flow's extraction uses one set of
rules for both corners, so its figures differ from sign-off's (-0.253 against -0.295 ns in run N,
-0.072 against -0.086 ns in run O). Run O still fails sign-off's setup, slew and capacitance
checks, and its clock slew fault (8 register clock pins, ``u_lane_feed.sample_line[0][21]`` the
worst) came back, where run N had passed. Runs K to O show that which nets go round a Gram row
decides these faults more than any setting tried. The flow reports no clock-pin slew, so it does
not see this fault before sign-off.
The GDS was not run through DRC or LVS.
