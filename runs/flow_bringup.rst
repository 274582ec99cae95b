Flow bring-up on a stand-in netlist
===================================

The flow was run through placement before ``rtl/fsync.sv`` existed, on a top of the landed units
(front end, sample history, pilot reference, Gram store, Farrow resampler, eight lanes, register
file, best taps and result packer) with a counter and a small arithmetic block in place of the
sequencer and the update unit. It was synthesized with ``tools/synth.tcl`` and
``constraints/func.sdc``: 122,684 cells, 1,629,064 µm² of cells and 757,037 µm² of macros. Its
figures show that the stages work together. They are not the design's.

Floorplan
---------

From ``plan.rpt``::

    core at 62%               3848551 um2 -> 2193.60 x 1757.70 um (1.248:1, 61.9%)
    cells with scan           1787048 um2, even density 60.2%
    band heights         N 177.66  C 801.36  S 249.48 um, macro slabs 529.20 um

The ten SRAMs were found by cell and name (``u_pilot.u_pilot_a.u_macro`` and so on) and placed in
their rows with 40 µm gaps. The scan stage swapped 10,884 registers and left none without scan.
It marked 647 crossing endpoints, which no chain may end on: the 15 first stages of the
synchronizers and reset synchronizers, and the core registers that take data from the FIFO's
storage.

Placement
---------

From the place log, with ideal clocks::

    place: setup slow corner WNS -0.209 ns TNS -3.167 ns
    place: hold fast corner WNS -0.233 ns TNS -21.121 ns
    place: hold slow corner WNS -0.567 ns TNS -49.066 ns
    place: register file read paths to 408 endpoints, slow corner WNS 0.145 ns TNS 0.000 ns
    place: register file 300343 um2 of 1884322 um2 cells, 15.9% (limit 30%)
    place: region N cells 355174 um2 rows 544157 um2 density 65.3%
    place: region C cells 1088430 um2 rows 1721350 um2 density 63.2%
    place: region S cells 440718 um2 rows 683412 um2 density 64.5%
    [INFO GRT-9011] Tightest area (1065.6, 446.4) (1094.4, 475.2) um: 124% of what detailed
    routing can fill; 5.4% of the die is above 100%.

The worst hold misses are into the SRAM data and address pins, before the clock tree, and they
are worse at the slow corner than at the fast one. Two runs from the
same inputs gave the same DEF.

Before setup repair was added to the place stage, the worst slack was -0.878 ns, on the register
file's narrowed read (``u_regfile/rd_narrow``) through a ``nand4_1`` with a 1.1 ns slew. With
repair it was -0.013 ns on one run and -0.209 ns on the next, after the chain ends moved.

Floorplan check
---------------

``check_floorplan.py`` passed 111 of 112 checks on the placed DEF. It failed on region N at
65.3%. It was also run on three damaged copies of the DEF and with no DEF, and failed each time:

- With ``u_gram.u_gram2.u_macro`` turned to R90, it printed ``FAIL  u_gram2 R90, wanted MX`` and
  ``FAIL  no SRAM turned by 90 degrees``.
- With ``core_clk`` moved 600 µm from the southwest corner, it printed ``FAIL  2 pins
  /core_clk|core_rst_n/ on the south edge within 450 um of the southwest corner ['core_clk']``.
- With one ``SCD`` pin of chain 0 renamed, it printed ``FAIL  chain 0 runs scan_in[0] to
  scan_out[0] through 1238 registers 0 scan loads on dot\[0\]\[27\]``.
- With no DEF, it printed ``FAIL  check could not run: FileNotFoundError``.

With the update unit
--------------------

Run 2 took the same top with the landed update unit and lane feed in place of the small
arithmetic block: 192,203 cells, 2,491,739 µm² of cells. The update unit alone had 59,240 cells
and 715,349 µm². The core grew to 2,559 x 2,049 µm at 62.0%. From the place log::

    place: setup slow corner WNS -0.825 ns TNS -82.037 ns
    place: hold slow corner WNS -0.582 ns TNS -60.753 ns
    place: register file read paths to 408 endpoints, slow corner WNS -0.134 ns TNS -2.117 ns
    place: region N cells 271126 um2 rows 425361 um2 density 63.7%
    place: region C cells 2130724 um2 rows 3233428 um2 density 65.9%
    place: region S cells 451394 um2 rows 677954 um2 density 66.6%

The worst paths run from the lane accumulators (``g_lane[6].u_lane.g_accumulator[0].value_i``)
to ``u_update.curvature`` and ``u_update.residual_energy``, through about 40 gates in one cycle.
Wire takes little of it, so placement cannot recover it.

Not checked
-----------

No clock tree, routing or sign-off was run. Region densities come from the placer's spreading
more than from the band heights. In run 1 the bands were sized 56/63/56%, and every region ended
between 63% and 65.3%, near the average of 63.9%. At 62% starting utilization the scan swap alone
brings the cells to 60 to 62.5% of the free rows, so the 65% limit holds only while placement
repair adds less than about 4% of cell area.
