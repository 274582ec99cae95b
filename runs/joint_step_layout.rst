Layout of the joint-step netlist
================================

The joint Gauss-Newton step added about 7,400 cells to the estimator, and the netlist is placed in
the outline that was frozen at RTL freeze (die 2,573.28 x 2,067.66 µm). Synthesis of commit
``82b77f4`` gave 172,235 cells (netlist ``3980c1e8bb60``), and of commit ``5bf1791``, with the
lane feed's selects decoded per lane, 172,195 cells (netlist ``90ff85e84908``). In the frozen
outline that netlist starts at 64.7% utilization, against 62% for the netlist that sized the
outline. Every run below used 8 threads and the free placement of run R.

Runs
----

===  ===============================================================================
Run  Change
===  ===============================================================================
W    Netlist ``3980c1e8bb60``, the flow of run 17
W2   Netlist ``90ff85e84908``, the lane feed's operand selects decoded per lane
X    As W2, band N one row taller (``BAND_N_MIN_HEIGHT`` 79 µm), six repair rounds
Y    As X, 80 µm gaps in the Gram rows (``MACRO_ROW_GAP``)
Z    As X, the estimator held to band C during global placement (Farrow excluded)
A    As X, no cell sized down in the repair rounds on the global routes
B    As A, global-route capacity cut to 0.4 on Metal2 and Metal3 (0.65 and 0.5)
===  ===============================================================================

Run W stopped on the global routes, at -1.107 ns after four repair rounds, below the stage's
limit of -1.0 ns. The worst path ran from the lane feed's shared source register through its
decode and a buffer tree of 256 loads into each lane's pre-adder::

    u_estimator.u_lane_feed.lane_a_sum[101]$_DFF_P_/D   8.477   9.584   -1.107 (VIOLATED)

The joint step had added two streams to that select. Commit ``5bf1791`` decodes the selects ahead
of their registers and gives each lane its own copy (run W2). The path left the worst list, but
W2 stopped at -1.169 ns on another family, the update unit's scalar path, through a buffer that
drove 0.54 pF of wire round a Gram row::

     6    0.542    0.118    0.205    3.527 ^ rebuffer71617/X (sg13g2_buf_8)
     6    0.027    0.549    1.904    5.430 v rebuffer64587/Y (sg13g2_inv_1)

Run W2 also placed band N at 65.9%, over the specification's 65%, because the larger netlist made
the floorplan script size bands N and S four rows lower than for run Q. Run X gives band N one more
row and placed it at 65.0%.

The repair rounds on the global routes did not converge. Run X went -1.510, -1.222, -1.930,
-2.577, -4.339 and -2.474 ns over six rounds. The repair's own log showed one cause: in each round
it sized thousands of cells down for area (8,200 of 9,461 resized cells in run W2's first round),
and paths through them failed in the next round on rerouted nets. Run A makes no cell smaller
there. Its rounds still swing (-2.496, -1.118, -0.606, -1.779, -1.249 and -0.731 ns), because nets
that a round moves find the Gram gaps full and go round the row ends, but it ended its sixth round
at -0.731 ns and reached -0.318 ns, TNS -13.757 ns, on extracted wires after detailed routing, with
0 router violations. The swing is a weakness of this stage that remains.

Wider gaps in the Gram rows (run Y) doubled the nets that pass through them, from 161 to 320 in
the south row, and the first global route started at -1.829 ns against -3.581 ns. But the wider
rows left less of the row ends to band N, which placed at 67.5%, and band C at 65.0%, so the
layout breaks the density limit. Holding the estimator to band C (run Z) kept its units out of
bands N and S but filled band C to 65.0%, and setup was -1.274 ns, TNS -392 ns, already at
placement, across the Farrow resampler, the derotator, the update unit and the register file. It
was stopped during routing, and its mode of the floorplan script (one region over band C for the
estimator) was not kept. Cutting less capacity on Metal2 and Metal3 (run B) ended at the same
setup after detailed routing as run A, -0.322 ns, with less TNS (-6.5 ns), and at longer routing.
The flow keeps run A's settings.

=====  =============  ===========  ===========  =========  ==================  ===================
Run    Stage          Setup WNS    Setup TNS    Hold WNS   Density N/C/S (%)   Gram row crossings
                      (ns, slow)   (ns, slow)   (ns)       after placement     north / south (ends)
=====  =============  ===========  ===========  =========  ==================  ===================
W      global route   -1.107       -34.716      0.090      66.1 / 63.7 / 63.7  not counted
W2     global route   -1.169       -56.395      0.100      65.9 / 64.4 / 61.7  541 (384) / 726 (567)
X      global route   -2.474       -170.110     0.100      65.0 / 64.2 / 61.8  559 (407) / 712 (551)
Y      global route   -2.210       -76.662      0.100      67.5 / 65.0 / 60.8  579 (260) / 706 (386)
Z      clock tree     -1.294       -401.522     0.094      59.3 / 65.0 / 59.1  not reached
A      route          -0.318       -13.757      0.072      65.0 / 64.2 / 61.8  559 (407) / 712 (551)
B      route          -0.322       -6.526       0.064      65.0 / 64.2 / 61.8  559 (406) / 712 (552)
=====  =============  ===========  ===========  =========  ==================  ===================

Engineering change
------------------

On run A's routes, setup was short on 292 endpoints, most of them the register file's read
registers. Their worst path has 0.375 ns of clock skew against it (launch 2.524 ns, capture
2.149 ns) and a 0.37 pF net inside the register file, while the paths that start at those
registers had 1.13 ns to spare and their hold 0.46 ns. Each version of the change below ran on
the same routes, and the figures are those of the flow's extraction after the touched nets were
routed again.

=======  ===========================================================================  ================
Version  Change                                                                       Setup WNS (ns)
=======  ===========================================================================  ================
1        Sizes alone, as on run Q                                                     -0.077
2        Sizes and buffers, no cell sized down: the tool took back every step as       -0.322 (run B)
         not worth its area
3        Version 2 at a higher repair price (the tool's hook in ``tools/``), then a    -0.164, -0.116
         second round on the first round's extraction
4        Version 3, with the clock of a register short of setup delayed behind a       -0.091, -0.002
         buffer where 0.5 ns follows it and its hold has 0.25 ns
5        Delays for every register short of the 0.15 ns margin, before the sizing,     -0.016, -0.013
         with 0.3 ns after and 0.15 ns of hold
6        Version 5 with 0.2 ns after                                                  0.049, 0.088
7        Version 6, no register delayed twice and none past 0.3 ns after the           0.049, -0.023
         earliest core_clk sink
8        Version 7, the second round repairs nothing when the first met setup and      0.049, 0.049
         hold
=======  ===========================================================================  ================

Version 6 met setup, but the own clock check read 0.680 ns of skew over all core_clk sinks, over
the specification's 0.6 ns, because the second round delayed some Farrow registers a second time.
Version 7 bounds the delays, and its second round, whose input already met setup, lost 0.07 ns by
routing its own small changes again. Version 8 is the flow's engineering change. Its layout has
setup +0.049 ns and hold +0.063 ns on the flow's extraction, 0 router violations, 87 clock leaves
with delayed registers, and the own clock check reads 2.491 ns of insertion delay and 0.572 ns of
skew at the slow corner. The margin against 0.6 ns is small and rests on the placement estimate
that the check uses.

SRAM hold margins
-----------------

``make check-sram-hold`` reads the final layout at the fast corner on the last change round's
extraction. The worst margin is 92 ps, on history bank 3's data pins, against 62 ps on run Q by
the same check (sign-off read 48 ps on run Q).

=========================  ==========  ==========  ==========
SRAM (fast corner, ns)     Data        Address     Control
=========================  ==========  ==========  ==========
Gram 0                          0.128       0.340       0.308
Gram 1                          0.101       0.349       0.493
Gram 2                          0.154       0.214       0.269
Gram 3                          0.204       0.204       0.225
History 0                       0.135       0.265       0.412
History 1                       0.109       0.117       0.217
History 2                       0.105       0.170       0.113
History 3                       0.092       0.140       0.116
Pilot A                         0.099       0.356       0.415
Pilot B                         0.147       0.388       0.549
=========================  ==========  ==========  ==========

The mask pins are tied and carry no timing. Sign-off's own hold figure for the layout is in
*Sign-off runs*.
