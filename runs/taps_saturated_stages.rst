Staged bound detection on spare cells
=====================================

The second definition of ``taps_saturated`` (*Estimator*, section Saturation of the taps) reads
the narrowed values from their registers in the cycle after each write, so the detection can
start at register outputs and be staged through spare flops. This record is the fourth attempt at
a metal-only change. It stopped at the derivation, before any routing, because the spare fabric
cannot hold the detection and 30 of the register outputs that it must read cannot be tapped
without changing Metal5.

The derivation is ``make patch-stages`` (``flow/patch_stages.py``, then the tap report of
``flow/patch_taps.tcl``) on release 1.3's final layout, DEF ``f6f7fbb36d79``, rebuilt on this
machine by ``make final`` at commit ``54f5403``.

Structure
---------

Each of the six 18-bit parts (``load_i``, ``load_q``, both halves of ``solution_new`` and of
``best_data``) is at a bound when the word made of its inverted sign and its other 17 bits is all
ones or all zeros. Stage 1 registers an all-ones and an all-zeros term for each 3-bit group of
that word, six groups a part, one spare module a group: NAND2, NOR2, an inverter, OAI21 and MUX2
give both terms of three bits. Stage 2 pairs the terms with the AOI21 left in each module and
combines them, with the delayed write condition, into one hit register a source, and stage 3 holds
the solve's sticky bit and loads flags[9]. A module holds one gate of each kind, so a 3-bit group
is all that one module can register, and no grouping reduces the two-input functions below about
33 a part.

=================================  ===========  =================================================
Item                               Needed       Available
=================================  ===========  =================================================
Spare modules                      45           104 in the core, 11 to 16 within 600 µm of each
                                                part's registers, the same ones for all six parts
Spare flops                        81           206 free, 2 in each module
Bit nets to tap                    108          78 off Metal5 or with a buffered copy off it
=================================  ===========  =================================================

The three clusters of registers lie within 600 µm of one another (``load_i`` and ``load_q`` near
(1390, 670) µm, ``solution_new`` near (1640, 510) µm, ``best_data`` near (1720, 1115) µm), so
all six parts compete for the same modules. Taken nearest first, the stage 1 modules spread from
x = 341 to 2430 µm, and the longest stage 2 connections run 2,731 µm::

    2731.4 um  spare_y10_x06_nand2 B from solution_bound
    2731.4 um  spare_y00_x02_nand2 B from solution_q_inside
    2487.4 um  spare_y10_x06_oai21 A1 from solution_q_zeros_pair0
    1466.9 um  spare_y06_x10_oai21 A2 from u_estimator.u_update_unit.solution_new[4]

Tapped nets
-----------

Slack and load of the nets that the detection taps, from the tap report on release 1.3's
extraction scaled as the sign-off reads it (setup at the slow corner, hold at the fast corner):

==============  ====  =============  ==========  ===========  ==========  ==========
Part            Nets  Setup (ns)     Hold (ns)   Load (pF)    Fanout      On Metal5
==============  ====  =============  ==========  ===========  ==========  ==========
``load_i``      18    0.233 - 1.440  0.228 min   0.132 max    6 max       18
``load_q``      18    0.352 - 1.187  0.231 min   0.156 max    5 max       18
solution, I     18    0.852 - 2.217  0.138 min   0.041 max    2 max       2
solution, Q     18    0.595 - 2.305  0.147 min   0.052 max    2 max       2
correction, I   18    3.995 - 4.837  0.149 min   0.082 max    5 max       4
correction, Q   18    4.217 - 4.898  0.141 min   0.063 max    6 max       6
``load_write``  1     0.156          0.289       0.013        1           0
==============  ====  =============  ==========  ===========  ==========  ==========

``load_i`` and ``load_q`` feed the lanes across the core, and every one of their outputs has wire
on Metal5. A patch that taps such a net routes it anew, which changes Metal5. The script looked
for a copy of each such net behind buffers that stays off Metal5 and has a free fanout, and found
none for 30 bits::

    bit nets on Metal5 TopMetal1 TopMetal2: 50 of 108, 30 with no buffered copy off those layers
      load_i         bits 2 3 4 5 6 7 9 10 12 15
      load_q         bits 0 1 2 3 4 5 6 7 8 9 10 12 14 15 16 17
      solution_i     bits 16
      solution_q     bits 10 16
      correction_i   bits 17
    patch stages: FAIL, 30 bit nets can be tapped only by changing Metal5 TopMetal1 TopMetal2, so the detection is no metal-only change

Cause and outcome
-----------------

Two causes stop the staged detection as a metal-only change, each on its own. The 30 untappable
bits leave b without a detection unless Metal5 changes, and the fabric holds about a third of the
modules that the detection needs near its registers, so its stage 2 would cross up to 2.7 mm
with drive-1 gates, several nanoseconds by the figures of the earlier attempts. No mapping was
routed. With the three attempts on the same-cycle definition (-3.347, -3.394 and -0.388 ns), this
is the fourth, and the flag is made as an all-layer change on release 1.3's database
(run record *Release 1.4 as an all-layer change*). The metal-only aim stays
listed as ``metal-only-change`` in ``signoff/pending``.

Not checked
-----------

- No timing of the staged mapping: it was not routed, since it cannot be built without a Metal5
  change. The delays quoted are those of the earlier attempts.
- The module count assumes the grouping above. A grouping over 4 bits fits one term of 4 bits and
  one of 3 in a module and does not change the count by more than a few modules.
