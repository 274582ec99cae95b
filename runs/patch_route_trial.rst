Metal-only patch trial on release 1.3
=====================================

``make patch-route`` was tried on release 1.3's final layout (final DEF ``4770e1adcb7d``, the
change stage's extraction of ``eco_2``) with two rewirings of the spare cells that have no
function and were not committed. Both ran on four threads in a build folder of their own.
*Physical flow*, section Metal-only patch, describes the edit file and the steps.

Trials
------

Trial A rewires two spare modules 418 µm apart:

- the input of ``spare_y03_x07_inv0`` taps ``_000063_``, the output of
  ``u_estimator.u_regfile/rd_data[164]``, 10 µm from the module, and the inverter drives
  ``spare_y03_x07_flop0`` D on a new net;
- ``_000255_``, a register output 22 µm from ``spare_y03_x07``, is carried north to
  ``spare_y05_x07_buf``, which drives ``spare_y05_x07_flop1`` D;
- ``spare_y05_x07_inv0``, with its input tied low, drives both reset pins of its module's flops,
  so ``spare_y05_x07_tiehi_net0`` keeps its tie cell and loses every load.

Trial B taps ``_000063_`` again with ``spare_y03_x03_nand2`` A, about 930 µm west and without a
buffer, and moves the input A of the gate ``_123267_`` from ``_000063_`` behind
``spare_y03_x07_buf``.

Results
-------

====================================================  ======================  ======================
Figure                                                Trial A                 Trial B
====================================================  ======================  ======================
Edits                                                 18                      8
Changed nets (new, rerouted only, without load)       16 (3, 6, 1)            12 (1, 8, 0)
Nets held as special wiring, shapes                   186,848, 3,192,030      186,850, 3,192,029
Global route wire                                     1,152 µm                1,807 µm
Detailed route, wall                                  21.3 to 23.9 s          22.5 s
Router violations, first iteration and end            1, 0                    0, 0
Held wiring moved by the router                       none                    none
Patched DEF: violations, antennas, wiring faults      0, 0, 0                 0, 0, 0
Patch wire on Metal2 / Metal3 / Metal4 (µm)           157.4 / 330.9 / 436.3   171.3 / 1331.1 / 10.5
DEF comparison                                        pass                    pass
Setup WNS, slow corner (base 0.129 ns)                0.127 ns                -0.392 ns
Hold WNS, fast corner (base 0.086 ns)                 0.086 ns                0.086 ns
Whole target, wall                                    148 to 155 s            143 s
====================================================  ======================  ======================

The base figures are those of the same check on the unpatched DEF. The change stage's log gives
0.146 ns of setup on its own database, and the DEF, which lacks the router's patches, reads
0.129 ns. Trial A gave the same patched DEF in each of three runs (``1b086707abcd``). In trial A
the tapped nets lost little:

=====================  ==================  ==================  ==================  =================
Net                    Setup before (ns)   Setup after (ns)    Hold before (ns)    Hold after (ns)
=====================  ==================  ==================  ==================  =================
``_000063_``           0.390               0.347               0.220               0.232
``_000255_``           5.575               5.157               0.168               0.253
=====================  ==================  ==================  ==================  =================

Trial B fails the check, as it should. The 930 µm tap and the spare buffer made the paths through
``_000063_`` 0.78 ns slower (0.390 to -0.392 ns), and the worst of them end at the update unit's
operand registers::

    patch check: setup slow corner WNS -0.392 ns TNS -1.312 ns
    u_estimator.u_update_unit.g_operand[0].operand_a[0][4]$_DFF_P_/D (sg13g2_sdfrbpq_2)    8.423    8.815   -0.392 (VIOLATED)

``make patch-taps`` had read 0.390 ns of setup on ``_000063_`` before the patch, too little for a
tap of that length. The 966 µm of Metal3 on ``_000063_`` broke no antenna rule.

The comparison of trial A's DEF, in part::

    pass  header, die, rows and tracks: 926 lines compared
    pass  components: 380944 lines compared, cells, places and orientations
    pass  specialnets: 105702 lines compared
    pass  unchanged nets: 186848 byte-identical
    pass  pins of 16 changed nets against edits.txt
    _000255_                                     changed      3  Metal2 30.7 Metal3 12.5 Metal4 421.6, 13 vias
    spare_y05_x07_tiehi_net0                     unloaded     1  none, 0 vias
    pass  no changed net on Metal5 TopMetal1 TopMetal2 or their vias, before or after

The sign-off's frozen check, run alone on trial A's DEF with a throwaway configuration that starts
from the base DEF and keeps base layers, clock tree, pins, outline and the layers Metal5, Via4,
TopMetal1, TopVia1, TopMetal2 and TopVia2, passed all 10 items in 387 s and counted 15 rerouted
nets, no cell added, removed, resized or moved. No other sign-off check was run.

What failed on the way
----------------------

The first run of trial A used ``spare_y05_x07_inv1`` to drive the resets and stopped in detailed
routing with no access point for ``spare_y05_x07_inv1/Y``. The module's own tie-low net
ran on Metal3 over the row with a Metal2 via on the neighbouring input, and ``net3586`` of the
``scan_en`` tree runs on Metal2 at x = 1749.12 µm straight over the output pin, from y = 959.7 to
973.1 µm. The base left that pin open, so the router had put other wires over it. The script now
routes the tie nets of every module that the patch uses anew, and also each net whose Metal1 or
Metal2 covers a rewired pin, which took two register file nets and a spare chain net in trial A.
A ``scan_en`` net is not edited, so that inverter cannot be used without moving ``scan_en``, and
the trial took ``spare_y05_x07_inv0`` instead. How many other spare outputs lie under clock or
``scan_en`` wires was not surveyed.

The next run routed clean but could not write its DEF, because a held net's router
patch is 5 nm wide and cannot be written as a special wire. The held nets' special wires are now
dropped after the check that the router left them in place, and only the changed nets are taken
from that DEF.

Bad inputs
----------

================================================  =================================================
Input                                             Result
================================================  =================================================
Edit file with a cell added and moved, edits on   All 21 faults listed and nothing routed (clock
clock, scan and supply pins, a spare flop's       pin, scan pin, links a scan chain, scan enable
chain output, ``scan_en``, clock, chain and       net, clock net, scan chain net, supply net, no
supply nets, a register output, a gate input      input, exists already, disconnect it first, left
moved to a net without spare driver, a net        open, may move only to a net driven by a spare
that exists, a pin not taken off first, inputs    cell)
left open
Trial A's DEF with ``spare_y03_x07_inv0`` moved   Comparison fails, components differ
by one site
Trial A's DEF with one wire of ``net3586``        Comparison fails, net differs but is not listed
moved to Metal3
Trial A's DEF with ``_000255_`` on Metal5         Comparison fails, wire on Metal5
Trial A's edits less one connect                  Comparison fails on the pins of
                                                  ``patch_trial_carried``
Trial A's DEF with one wire of a new net moved    Check fails: 11 violations (7 dead ends, 2 minimum
onto ``_000063_``                                 area, 1 open, 1 short), 8 wiring faults
The unpatched DEF without the wiring check hook   Check fails, wiring faults not checked
``make patch-taps`` with a net that does not      Fails, 1 net not found
exist
================================================  =================================================

Not checked
-----------

- Equivalence of the patched netlist, and a scan shift through the chains with used spare flops.
- Sign-off checks other than frozen, the GDS and the rule decks. The tie cell left without a load
  may be named by the structure check.
- A patch that needs a spare antenna diode: no changed net broke the antenna rule.
- The ``reroute`` edit, and a patch that the router cannot close.
- The comparison of the base DEF's digest with release 1.3's before the patch, which the
  *Architecture*, section Spare cells and a metal-only change, asks of release 1.4.
