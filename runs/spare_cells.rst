Spare cells for release 1.3
===========================

Release 1.3 adds 104 modules of spare cells to release 1.2's layout (*Specification*, section
Spare cells) and times the route stage's repair on the scaled wires that the change stage and the
sign-off read. All runs below used release 1.2's synthesized netlist, whose floorplan stage gave
the same plan as release 1.2's apart from the fabric.

Fabric
------

The floorplan stage of run 34 planned the grid and reported::

    floorplan: 104 spare modules of 16 cells, 26229 um2 with their ties
    starting utilization 61.4% (cells with scan and macros)
    spare fabric                26229 um2, 104 modules of 252.2 um2
    with spares          61.94% (2477017 um2 of cells)

and the place stage inserted and chained them::

    spares: 104 modules, 1664 cells, 26229 um2, 1456 gates and ties held from repair
    scan: chain 0   2530 registers  clock core_clk  24 crossing endpoints, ends on a plain register
    ...
    scan: chain 6   2531 registers  clock core_clk  213 crossing endpoints, ends on a plain register
    scan: chain 7    575 registers  clock sample_clk  9 crossing endpoints, ends on a plain register

``make check-spares`` found all 1,664 spare cells in the place, route and final DEFs of run 34,
by module and type. The sign-off's placement, structure, crossings and antenna checks passed on
its final layout.

Slew on nets that the timing holds constant
-------------------------------------------

The sign-off's electrical check failed on run 34 and again on run 38::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst u_estimator.u_regfile/_31494_/A 2.71 ns (at most 2.507), u_estimator.u_regfile/_30501_/Y 2.708 ns (at most 2.507)

The net runs 590 µm from a ``sg13g2_nand4_1`` to a ``sg13g2_nor4_1`` inside the register file's
read multiplexers. A tie cell fixes some of the read selects, so the flow's timing propagates a
constant into that part of the multiplexers and gives its nets no slew at all, and no repair saw
them. On run 38's final layout 797 nets of 200 µm or more had no slew in the flow, 162 of them
over 400 µm, but only three of those were driven by a logic gate rather than a buffer, an
inverter or a tie cell. The change stage now puts a ``sg13g2_buf_4`` beside the driver of every
such net over 400 µm (``ECO_CONSTANT_WIRE``)::

    eco: u_estimator.u_regfile/_20941_ drives 545 um of a net that the timing holds constant
    eco: u_estimator.u_regfile/_30501_ drives 608 um of a net that the timing holds constant
    eco: u_estimator.u_regfile/_30615_ drives 459 um of a net that the timing holds constant
    eco: 3 long constant nets buffered at their driver

Route stage on scaled wires
---------------------------

Release 1.2's route stage repaired on nominal wires and was 0.165 ns short on the scaled
extraction, and its change stage delayed 35 register clocks. Run 34 scales the estimates of the
repair rounds (slow corner 1.12, fast 0.88) and reads its own extraction the same way. It ended::

    route: repair round 6: setup slow corner WNS -0.122 ns TNS -12.157 ns
    route: setup slow corner WNS -0.233 ns TNS -3.849 ns
    route: register file area 303255 um2 of 2777215 um2 cells (10.9%), worst read slack -0.233 ns at 408 endpoints

Every failing path ran from the update unit's ``sweep_count`` to the register file's
``rd_narrow`` registers, whose clocks arrive 0.42 ns before the update unit's. Inside the read
multiplexers, weak cells drive long nets (a ``sg13g2_buf_1`` on 0.103 pF, a ``sg13g2_nand3_1`` on
0.036 pF), which read 0.1 to 0.2 ns slower on the extraction than on the global routes.

Three more attempts, each from run 34's clock tree stage, aimed at the route stage's figure:

- Run 35 delayed, on the global routes and before the rounds, the clocks of registers with
  negative setup slack whose hold and downstream paths allowed it: 519 registers on 198 leaf nets.
  The rounds reached -0.076 ns on the global routes, but the extraction gave -0.294 ns, because
  the update unit's launching registers were delayed too while the global routes did not show
  their paths as short.
- Run 36 let the rounds spend area at the price of the change stage's repair. The rounds stopped
  at -0.148 ns and the extraction gave -0.293 ns.
- Run 37 delayed the clock of all 192 ``rd_narrow`` registers by one buffer right after the tree
  was built. The extraction gave -0.388 ns, with the read paths themselves 0.3 ns longer.

None reached the -0.10 ns that the specification asks of the route stage, so the route stage
keeps run 34's form, and the miss is listed in ``signoff/pending``. The logs of runs 35 and 36
were overwritten by the next attempt, so their figures above are those that the stage printed.

Change stage
------------

The change stage delayed register clocks before it sized cells, so any register short of setup
had its clock moved even where sizing alone would have closed the path. Run 34's change delayed
107 register clocks on 52 leaf nets, 73 of them ``rd_narrow`` registers. Run 38 repeats the change
on run 34's routed layout with the setup repair first, the clock delays after it for what is left,
and a second setup repair::

    eco: before: setup slow corner WNS -0.233 ns TNS -3.849 ns
    eco: after setup repair: setup slow corner WNS 0.125 ns TNS 0.000 ns
    eco: 2 register clocks delayed on 2 clock leaves
    eco: setup slow corner WNS 0.129 ns TNS 0.000 ns
    eco: hold fast corner WNS 0.086 ns TNS 0.000 ns

=====================================  ===================  ===================  =================
Figure                                 Release 1.2          Run 34               Run 38
=====================================  ===================  ===================  =================
Route stage setup, scaled extraction   -0.165 ns            -0.233 ns            -0.233 ns
Register clocks delayed by the change  35                   107                  2
Change stage setup, scaled extraction  +0.151 ns            +0.132 ns            +0.129 ns
Change stage hold, fast corner         +0.051 ns            +0.074 ns            +0.086 ns
=====================================  ===================  ===================  =================
