Metal-only patch for taps_saturated
===================================

Release 1.4 adds status bit 9 of word 0, ``taps_saturated``, to release 1.3's routed layout with
spare cells alone. The patch was derived by ``make patch-derive`` from release 1.3's synthesized
netlist (``f1354a1e3510``), the patched RTL's netlist from ``make eco-synth`` (``6751e22d72ab``)
and release 1.3's final netlist and DEF (``6cf2b38cd46a``, ``f6f7fbb36d79``), and routed by
``make patch-route`` on four threads into a build folder of its own. The patched layout routes
clean and is proved equal to the patched RTL's netlist, but it misses setup at the slow corner by
3.347 ns, so it is not a release.

Derivation
----------

The two synthesized netlists have 18,083 and 18,082 registers. Simulated on 4,096 biased random
patterns, with the registers' outputs as inputs, one register is new
(``u_update_unit.solve_saturated``) and one has a new D function (``u_sequencer.flags[9]``).
Every other register's D and every output are equal on those patterns, which the equivalence
below proves.

The script walks each of the two D functions back through the patched netlist and stops at a net
that equals a net of the final netlist, or a function of two or three of them. Each such match
found by simulation is proved by a miter cut at the registers (yosys-abc ``iprove``). Of 117
proofs in the second pass, 115 were UNSATISFIABLE, two found a counterexample and their candidates
were dropped, and none was undecided. The first pass dropped five such candidates. The
saturation conditions came out as follows:

==============================  =====================================================================
Condition                       Nets of release 1.3 that give it
==============================  =====================================================================
b saturates at its load         ``net24535``, ``net24524``, the load multiplexer's selects, as a
                                function of the two
x saturates in the solve        ``_019917_``, ``_019922_``, ``_023774_``, ``_023778_``, the selects
                                of both halves of ``solution_new``
Correction saturates, written   ``net25182`` (correct_write inverted) with ``_077528_``, ``_077507_``,
                                ``_064677_`` and ``_077543_``, as three products of up to three nets
==============================  =====================================================================

For the tap correction, the clamp to the upper limit with correct_write exists as a net on each
half (``_064675_``, ``_077544_``), but no net equals the clamp to the lower limit or the whole
condition, so the condition is built from the select logic's nets with spare gates. The logic then
takes 27 spare gates, 8 spare buffers and one spare flop in 11 modules:

====================  ==================  ======================================
Module                Place (µm)          Cells used
====================  ==================  ======================================
``spare_y03_x06``     1514, 552           inv0, nand2, nor2
``spare_y04_x05``     1284, 760           inv1, nor2
``spare_y04_x06``     1517, 760           buf, inv0, inv1, nand2, oai21
``spare_y05_x05``     1285, 968           buf, inv0
``spare_y05_x06``     1510, 968           aoi21, buf, flop1, inv0, nand2, oai21
``spare_y05_x07``     1750, 968           buf, nor2
``spare_y06_x06``     1517, 1179          buf, inv1, nand2, nor2
``spare_y06_x07``     1742, 1179          aoi21, buf, inv1, nand2
``spare_y06_x08``     1979, 1179          inv0
``spare_y07_x07``     1750, 1387          buf, nand2, nor2
``spare_y07_x08``     1974, 1387          aoi21, buf, inv0, nor2
====================  ==================  ======================================

``spare_y05_x06_flop1`` holds ``solve_saturated`` and keeps its clock, scan input and chain
output. ``flags[9]``'s D moves from ``_071503_`` onto the patch, and the old AND gate is left
without a load. The script skips taps with wire on Metal5 or above (``_005754_``, ``net20188``)
and taps whose fanout is already 8, and takes the equal net with the most setup slack in the tap
report. It leaves out 331 spare cells whose pins lie under clock, ``scan_en``, chain or held wire.

Results
-------

==============================================  ===========================================
Figure                                          Patched layout
==============================================  ===========================================
Edits                                           188
Changed nets (new)                              119 (35)
Router violations, antennas, wiring faults      0, 0, 0
Patch wire on Metal2 / Metal3 / Metal4 (µm)     1,315.1 / 6,290.8 / 4,886.4
DEF comparison                                  pass, 186,780 unchanged nets byte-identical
Setup WNS, TNS at the slow corner               -3.347 ns, -11.609 ns
Setup WNS at the fast corner                    2.431 ns
Hold WNS at the slow and fast corners           0.273 ns, 0.086 ns
Equivalence with the patched RTL's netlist      equivalent (exit 0), spare flop paired by the map
==============================================  ===========================================

The equivalence is ``make equiv-final`` with ``EQUIV_SPARE_MAP=eco/taps_saturated.map`` and the
patched netlist ``6e31db4c5843``, against the patched RTL's netlist, which ``make eco-equiv`` proved
equal to the patched RTL (exit 0, 102 s on four threads). The worst paths::

    patch check: setup slow corner WNS -3.347 ns TNS -11.609 ns
    u_estimator.u_sequencer.flags[9]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)    8.297   11.644   -3.347 (VIOLATED)
    spare_y05_x06_flop1/D (sg13g2_sdfrbpq_1)    8.360   10.387   -2.028 (VIOLATED)
    u_estimator.u_update_unit.best_data[14]$_DFF_P_/D (sg13g2_sdfrbpq_1)    8.276    8.726   -0.450 (VIOLATED)

Slack through the tapped nets, from ``make patch-taps`` on release 1.3 and from the patch check:

=====================================  ==================  ==================  ==================
Net                                    Setup before (ns)   Setup after (ns)    Hold after (ns)
=====================================  ==================  ==================  ==================
``_077507_``                           0.423               -3.347              0.613
``_023778_``                           0.776               -2.028              0.403
``_019922_``                           0.752               -2.017              0.363
``_019917_``                           0.843               -1.882              0.360
``_023774_``                           0.832               -1.719              0.441
``_077528_``                           0.216               -1.674              0.702
``net24535``                           0.239               -1.531              0.838
``_077543_``                           0.296               -1.511              0.759
``_064677_``                           0.309               -1.497              0.637
``net24524``                           0.373               -1.224              0.816
``_071705_``                           1.250               0.678               0.682
``_071749_``                           0.973               0.722               0.621
``net14503``                           1.956               1.169               0.732
``net38994``                           3.431               1.791               0.808
``net53153``                           3.415               3.318               0.402
``net25182``                           4.714               3.541               0.449
``sweep_valid[4]``                     4.442               3.905               0.272
``net73691``                           5.403               5.017               0.242
``spare_y05_x06_flop1_scan_q``         5.493               4.040               0.289
=====================================  ==================  ==================  ==================

Cause
-----

The saturation conditions are known only at the end of the longest arithmetic paths of the
update unit. In release 1.3 their select nets end one or two gates before their own registers
with 0.2 to 0.8 ns to spare, and those registers sit beside them. The same conditions must now
cross 200 to 530 µm to the patch's flop and to ``flags[9]`` (at 1984, 1323 µm, while the
correction's selects are near 1650, 1126 µm) through four to seven spare gates of drive 1. The
path into ``flags[9]`` leaves ``_194511_`` at 7.632 ns, and each spare gate that drives a 200 to
400 µm wire takes 0.6 to 0.8 ns::

    _194511_/Y (sg13g2_a21oi_1)        0.804    8.436
    spare_y06_x07_inv1/Y (sg13g2_inv_1)     0.762    9.206
    spare_y06_x06_nor2/Y (sg13g2_nor2_1)    0.813   10.030
    spare_y06_x07_nand2/Y (sg13g2_nand2_1)  0.670   10.707

No placement of spare cells gives back 3.3 ns. With the correction's selects at 7.4 to 7.6 ns and
``flags[9]`` requiring 8.25 ns, even one gate beside the taps and one buffer to ``flags[9]`` leave
no room, and the load selects (0.28 to 0.37 ns of slack in release 1.3) leave none for the flop
of ``solve_saturated``. The taps' added load also costs 0.45 ns on the update unit's
``best_data`` registers. A same-cycle ``taps_saturated`` therefore cannot close at 150 MHz as a
metal-only change.

A second trial, in the build folder only, took the three saturation pulses into registers in the
update unit and applied them to ``solve_saturated`` and ``flags[9]`` a cycle later. The script
derived 4 new registers and 34 spare gates from that netlist, and the patch routed clean, but
setup stayed at -3.394 ns (TNS -16.613 ns). The register of the correction pulse misses most,
because capturing the condition is itself the late path::

    _194511_/Y (sg13g2_a21oi_1)           0.923    8.562
    spare_y06_x06_nor2/Y (sg13g2_nor2_1)   0.623    9.423
    spare_y06_x07_nand2/Y (sg13g2_nand2_1) 0.823   10.253
    spare_y06_x06_nand2/Y (sg13g2_nand2_1) 0.594   10.855
    spare_y06_x05_buf/X (sg13g2_buf_4)     0.469   11.331
    spare_y06_x07_flop0/D (sg13g2_sdfrbpq_1)        11.709   required 8.709

Each module holds one gate of each kind, so a chain of four NAND or NOR gates spans four modules,
about 230 µm apart. Even with all gates of one condition in one module, the tap at 7.64 ns and
five gates of 0.15 to 0.2 ns each would leave it about 0.5 ns short, by estimate. The flag as specified needs either a change of the base
layers, where synthesis places the detection beside the narrowings, or a definition that reads
registered values.

What failed first
-----------------

- The walk over the patched netlist's own gates matched single nets only, and the flag's logic
  came to 49 spare gates, many 400 µm apart. Pairs of nets, and sums of products of final nets
  found by a beam search on the simulated patterns, brought the two registers to 27 gates.
- The first route stopped with no access to ``spare_y04_x05_inv0/Y`` and two other pins, under
  clock net ``clknet_leaf_18__001016_``, ``scan_en`` net ``net4155`` and nets with wire on
  Metal5. The script now reads the DEF's Metal1 and Metal2 wires and skips those cells.
- The first choice of taps included two held nets and ``net24534``, whose fanout was already 8.
- Buffering every connection over 150 µm needed buffers from modules that were themselves 200 µm
  away, and was dropped for the 400 µm rule.

Third attempt: the selects alone
--------------------------------

Both trials spent their time in spare gates. A third trial asked what the least possible patch
costs: each of the ten clamp selects that the conditions are built from taken, with no gate, to
the D input of the nearest free spare flop, and nothing else changed. It is a bound, not a design,
because such flops hold synthesis nets rather than RTL signals. The ten taps were::

    _077507_ -> spare_y06_x07_flop0 (115 um)    _077528_ -> spare_y06_x07_flop1 (187 um)
    _064677_ -> spare_y06_x06_flop1 (159 um)    _077543_ -> spare_y06_x06_flop0 (212 um)
    net24535 -> spare_y04_x05_flop1 (182 um)    net24524 -> spare_y03_x05_flop1 (205 um)
    _023774_ -> spare_y03_x06_flop1 (140 um)    _023778_ -> spare_y03_x06_flop0 (157 um)
    _019917_ -> spare_y03_x07_flop0 (142 um)    _019922_ -> spare_y03_x07_flop1 (159 um)

with the distance from the centre of each net's pins. ``make patch-route`` on four threads routed
them clean (0 violations, antennas and wiring faults) and the patch check read::

    patch check: setup slow corner WNS -0.388 ns TNS -4.735 ns
    patch check: hold fast corner WNS 0.086 ns TNS 0.000 ns
    u_estimator.u_update_unit.best_data[14]$_DFF_P_/D (sg13g2_sdfrbpq_1)    8.276    8.664   -0.388 (VIOLATED)
    patch check: changed net _077528_, setup slack -0.083 ns at the slow corner
    patch check: changed net _077543_, setup slack -0.388 ns at the slow corner
    patch check: changed net net24535, setup slack 0.115 ns at the slow corner
    patch check: changed net _023774_, setup slack 0.679 ns at the slow corner

The load and solve selects reach a flop in time, but the correction's selects do not, and the
worst endpoints are release 1.3's own ``best_data`` registers, which the added wire on those
selects slows by 0.6 ns. No spare cell lies closer to them, so every spare mapping of the
correction's condition misses setup on this fabric, and the flag as specified needs a change of
the base layers: spare cells inside the update unit's arithmetic, or the flag in the base RTL.

Bad inputs
----------

======================================================  =========================================
Input                                                   Result
======================================================  =========================================
The edit file with ``spare_y05_x06_aoi21`` A1 and B1    ``make patch-derive-check`` fails: the
swapped                                                 proof of ``solve_saturated`` finds a
                                                        counterexample and its D differs in
                                                        simulation
The base netlist given as the patched one               Fails, no register new or changed
The pending row ``patch-setup`` at -3.300 ns, with the  The patch check fails: WNS -3.347 ns
patched layout at -3.347 ns                             differs from the listed miss
======================================================  =========================================

Not checked
-----------

- The sign-off's checks on the patched layout, the scan shift through the chain that holds
  ``spare_y05_x06_flop1``, the GDS and the rule decks.
- The pipelined trial's RTL was not simulated. It was written only to time the layout and is
  not part of release 1.4.
