Release 1.4 patch stage
=======================

``make eco-final`` makes release 1.4's layout from release 1.3's final DEF (*Physical flow*,
section Release 1.4 patch stage). Before the change's own edit file existed, the stage was tried
on the base rebuilt by ``make final`` (final DEF ``f6f7fbb36d79``, as release 1.3 recorded) with a
test edit file kept outside the repository. It takes the first half of trial A of the patch trial
(*Metal-only patch trial on release 1.3*): ``spare_y03_x07_inv0`` taps ``_000063_``, the output of
``u_estimator.u_regfile/rd_data[164]``, and drives ``spare_y03_x07_flop0`` D on a new net. The
runs shared the machine with a whole sign-off run and two other flows.

Patch
-----

=============================================  ==============================================
Figure                                         Value
=============================================  ==============================================
Base DEF digest                                ``f6f7fbb36d79``, equal to release 1.3's
Edits, changed nets (new, rerouted only)       6, 6 (1, 2)
Nets held as special wiring                    186,859
Router violations, antennas, wiring faults     0, 0, 0
Patch wire on Metal2 / Metal3 / Metal4         64.7 / 235.4 / 8.8 µm
DEF comparison                                 pass
Setup WNS slow, hold WNS fast (patch check)    0.146 ns, 0.086 ns
Patched DEF                                    ``d2d3bc98577f``
Whole stage, wall                              126 s
Second call with the same inputs               0.9 s, the base copied and checked, nothing redone
Patch redone from the same inputs              144 s, the same patched DEF and netlist
=============================================  ==============================================

The patch check's figures are those of the base on the same check (*Metal-only patch trial on
release 1.3*), because the tapped net kept 0.343 ns of setup and 0.233 ns of hold.

Sign-off checks
---------------

``signoff run signoff/fsync_eco.toml`` was run on the patched layout with ``--only lock``,
``--only frozen`` and ``--only slack,electrical``, each into its own folder. No other check was
run.

===============================  ========================================================================
Check                            Result
===============================  ========================================================================
lock                             3 of 3 passed
frozen                           10 of 10 passed in 305 s; no cell added, removed, resized or moved, 6
                                 nets rerouted; Metal5, Via4, TopMetal1, TopVia1, TopMetal2 and TopVia2
                                 unchanged
slack, electrical                36 of 36 and 19 of 19 passed in 873 s; setup 0.258 ns (``func``, slow),
                                 hold 0.111 ns (fast), as release 1.3
===============================  ========================================================================

Own checks
----------

``make own-checks-eco`` without the final-netlist equivalence, which needs the patched RTL's
synthesis and the change's spare map, passed in 279 s. The four-state run was still the base RTL's.

- Scan shift: 8 chains and 18,290 flops shifted in 197 s, the used spare flop among them.
- Clock tree: insertion 2.394 ns and skew 0.330 ns at the slow corner, 1.126 ns and 0.176 ns at the
  fast corner, on the patch check's extraction.
- Spare cells: 22 items passed, with the 2 cells of ``spares_used.txt`` taken as used.
- SRAM input hold: worst 0.140 ns. Outline, rows, pins and macros: equal to release 1.2's digests.
- Register file share and floorplan: the base's stages. Delay refinement: the listed miss.

Equivalence
-----------

The patched RTL's copy (``make eco-patch``) was synthesized with ``make eco-synth``, and the
synthesized netlist was proved equal to the patched RTL (exit code 0). The test layout's netlist
was then compared by ``make own-checks-eco ECO_OWN_CHECKS=equiv-final`` without a spare map, so
that every spare flop, the one that the test edit took included, was removed as unread:

=====================================  ==========================================================
Compared with                          Result
=====================================  ==========================================================
The base's synthesized netlist         Equal (exit code 0), 81 s with the base's own proof
(``ECO_SYNTH_DIR=build/synth``)
The patched RTL's synthesized netlist  Not proved (exit code 2): ``solve_saturated`` has no
                                       partner and 321 registers were left unpaired, since the
                                       test layout lacks the change
=====================================  ==========================================================

Bad inputs
----------

===================================================  ==================================================
Input                                                Result
===================================================  ==================================================
The placed DEF (``7babd46a58a5``) as the base's       Stage stops before the patch: both digests
final DEF                                            printed, "the base DEF is not release 1.3's"
The patched DEF with no used spare named             Spare check fails 3 items: inputs of 936 unused
                                                     gates, their outputs, D of 208 unused flops
The patched DEF with only the flop named as used     Spare check fails 2 items, naming
                                                     ``spare_y03_x07_inv0`` A on ``_000063_`` and Y
                                                     driving the new net
===================================================  ==================================================

Not checked
-----------

- The change's own edit file, the final-netlist equivalence of its layout with the spare map, and
  the whole sign-off run of ``fsync_eco``.
- ``make ci`` with the release 1.4 steps, whose time was not measured.
