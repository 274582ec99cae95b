Release notes
=============

Release 2.0
-----------

Release 2.0 is the 160 MHz speed grade of Parowan-FSYNC: ``core_clk`` at 6.25 ns at the slow
corner in ``func``, with shift at 50 ns and ``sample_clk`` at 80 MHz as before. It starts from
release 1.4's function, with the flag ``taps_saturated`` (bit 9 of word 0) written into the RTL,
the model and the testbench instead of applied as a patch. The repository now holds this one
design, and it also serves a chip that clocks the block at 150 MHz. *Specification*, section Speed
grade at 160 MHz, gives the budgets, the frame charge of each added stage and the targets, and
*Release 2.0 trial at 6.25 ns* in ``runs/`` the failing paths and their fixes. Build and sign it
off with ``make signoff`` at the release commit that the README's table of releases gives.

``make signoff`` in the project's folder at commit ``4fbf019`` ended with ``SIGNOFF OPEN`` and 28
checks passed. The one open item is the ``rtl`` check, listed as a ``tool:`` row in
``signoff/pending`` (see the README), so release 2.0 is not signed off. Its final DEF is
``ac0b5a880359``.

Against release 1.4
~~~~~~~~~~~~~~~~~~~

========================================  ===========================  ===========================
What you see                              Release 2.0                  Release 1.4
========================================  ===========================  ===========================
``core_clk`` in ``func``                  6.25 ns (160 MHz), or        6.666 ns (150 MHz)
                                          6.666 ns in a 150 MHz chip
Outline                                   2,635.20 x 2,116.80 µm       2,573.28 x 2,067.66 µm
Pins                                      same order, same edges,      release 1.1's positions
                                          positions scaled with the
                                          outline
Supply straps on TopMetal1                release 1.3's pitch,         one VDD and one VSS strap
                                          75.6 µm for each net         in every 75.6 µm
East output, time inside the block        6.25 - 3.0 - 0.2 = 3.05 ns   3.47 ns
West ports                                5.0 ns on ``sample_clk``     5.0 ns on ``sample_clk``
Power on the workload, typical corner     119.92 mW at 160 MHz         111.756 mW at 150 MHz
Workload frame                            23,511 of 24,960 cycles      23,502 cycles
Function                                  release 1.4's, with the      as patched
                                          sample-reset fix, the
                                          capture repairs and the
                                          Gauss-Newton clamp repair
                                          below
========================================  ===========================  ===========================

Release 2.0 is not a drop-in replacement for release 1.4, because the outline changed. The chip
floorplan, the pin positions, the strap crossings and the block's timing views must be taken
again (*Integration notes*).

Every result packet is bit for bit that of release 1.4, and the derotated stream too, except in
the capture cases and the Gauss-Newton case below and in one case of the sample reset. When a stalled ``ds_`` stream held a sample in the decoder's output
register through a sample reset, release 1.4 derotated that sample from the restarted phase 0.
Release 2.0 derotates it with its own phase and restarts the phase after it (*Interface*, section
Resets). The testbench's ``sample_reset`` run reaches this case at 6.25 ns, where it failed before
the fix.

Three faults of the pilot-window capture are mended in release 2.0 (*Interface*, sections Control
registers, Capture and estimation, and Resets). A ``CAPTURE_LEN`` of 1 now completes a window at its
marker, where release 1.4 never completed it and ended the next marker's window at once. A control
packet that commits right behind a marker now applies from the next marker, where release 1.4 gave
it to that marker's window when it committed before the marker reached capture. A marker that the core took
before a sample reset now starts no window and counts as a skipped frame, where release 1.4 either
dropped it uncounted or started a capture after the reset. To carry a marker's values to capture,
the decoder takes a marker only once the one ahead has reached capture, so the stream waits where
two markers come less than 13 core cycles apart.

With ``GRID_STEP`` 0xFFFF the Gauss-Newton step's limit is 32,768. A step toward positive delays
that is clamped to that limit, or is exactly 32,768, now refines the delay to 32,767 and corrects
the taps by 32,767 (*Estimator*, section Gauss-Newton refinement). Release 1.4 gave such a step as
-32,768, so the delay went to -32,768 and the taps were corrected by -32,768.

The RTL changes for 160 MHz keep every cycle count of release 1.4 except one. The Farrow
resampler has six stages instead of four, which adds 9 cycles to the joint Gauss-Newton step. The
update unit takes its register-file controls and selects from registers loaded a cycle ahead, the
lanes and the update unit's multipliers use radix-4 rows with carry-save trees, the lane feed
registers the tap write, and the front end registers the octant fold and the derotator's
directions a stage ahead. The tail stays at 35 cycles and the bypass still returns a write on the
next cycle.

Hand-off files
~~~~~~~~~~~~~~

``make handoff`` in the project's folder built the views of release 2.0 from the final DEF
``ac0b5a880359`` into ``build/handoff/`` and read each one back, and all nine read-backs passed.
The constraint files name the layout (release 2.0, DEF ``ac0b5a880359``), and each corner's
Liberty model is written in a session with that corner alone loaded. *Integration notes* gives the
pin positions and pin timing printed from the same run by ``make handoff-figures``.

====================  ====================================================================
File                  SHA-256
====================  ====================================================================
``fsync.gds``         ``33e2475d6c40d5377625ac8e2f8b7b9d4df45200938d1ef9d56fff9bef31992d``
``fsync.lef``         ``a297a835e11b504c3539760bae01b4c560f04bc451321681de343c7e125d5874``
``fsync_slow.lib``    ``90e32c6b1d1980dfa0261d31308d61f53db86aee1d89c7fd30d546d4435bee4c``
``fsync_fast.lib``    ``1eadd149653728379ae5118a69ba70ff0a413cd3b4a3bbbd2b3cda67b235291d``
``fsync.v``           ``8c5b3ec78fc2e5c741de17c0f66a6a5f7d049d5d27a954317a6306b022e64c16``
``fsync_slow.spef``   ``a3ab1f119bee3c3be356fcf90b0fc8f57b1cc89990a539484269e8217c19d6ca``
``fsync_fast.spef``   ``a3ab1f119bee3c3be356fcf90b0fc8f57b1cc89990a539484269e8217c19d6ca``
``sdc/func.sdc``      ``f5e0b9ad4e1bbb299969787279b4607f18f94a73be38f683e9a8bcb2b2f2af6d``
``sdc/shift.sdc``     ``8d2393aec9d37d44f0d4b09bfe0678895c4c1d19acd3ae6b8062728f33da0543``
``fsync_spares.csv``  ``eb35f24130b7c41a6a161b8ba9320584e12d159d1fb554d9887ed807b97a0cc3``
====================  ====================================================================

Releases 1.3 and 1.4 stay buildable at their commits. For release 1.4, check out commit
``6753113`` and run ``make signoff`` there. Release 1.3's base is rebuilt at the same commit with
``make signoff-base``, which exists only there. A metal fix of the 150 MHz part starts from commit
``6753113``.

Release 1.4
-----------

Release 1.4 is commit ``6753113``. The patch, its stage, its sign-off configuration ``fsync_eco``
and the make targets named in this section (``eco-final``, ``handoff-eco``, ``signoff-base``) run
at that commit. From release 2.0 they are kept in ``eco/release_1.4/`` and ``tools/release_1.4/``,
outside the build and CI.

Release 1.4 adds the status flag ``taps_saturated`` (bit 9 of word 0) to release 1.3's routed
layout as an engineering change on all layers. Bit 9 is set when b at its load, x in the best
hypothesis's solve or a correction of a Gauss-Newton step that was taken stands at +131,071 or
-131,072 in either part, in the cycle after its register was written (*Estimator*, section
Saturation of the taps). Release 1.3's RTL, testbench and scripts stay as they are, and the change
is the patch ``eco/taps_saturated.patch`` with the patch stage of ``make eco-final``
(*Specification*, section Engineering change of release 1.4). The flag was first aimed at as a
metal-only change, and four attempts showed that release 1.3's spare cells cannot hold it.

The definition
~~~~~~~~~~~~~~

The first definition, saturation at the narrowing, could be detected only at the end of the update
unit's longest paths. The second reads the narrowed values as their registers hold them, so that the
detection starts at register outputs: a value counts in the cycle after its write, qualified by its
write condition, because the registers are clock-gated and keep a bound across hypotheses, estimates
and resets. It also sets the flag for a value that rounds exactly onto a bound without saturating,
which a detector cannot tell from a clipped tap. Release 1.3 was simulated first to measure when
the flag must be ready: the copy of the best solve's bit comes 6 to 7 edges after the last x, and
word 0 is captured 2 edges after the last correction. The detection takes one edge, so both are
met, the correction with no cycle to spare, and the frame stays at 23,502 cycles.

======================================================  ===========================================
Check of the patched RTL                                Result
======================================================  ===========================================
Bench, 12 runs in the simulator, four states            pass, ``full_scale`` with 38 frames
Sign-off ``lock,design,bench``                          lock 3 of 3, design 14 of 14, bench 16 of 16
Sign-off coverage                                       99.87% lines, 99.69% branches
Sign-off mutants                                        30 of 30, control 19 of 20 (the survivor
                                                        of release 1.3)
Twenty-four mutants of the new logic, by hand           23 caught; the survivor lets ``load_start``'s
                                                        clear win over a hit, and no run has a
                                                        cycle in which both meet
Four-state run                                          pass
======================================================  ===========================================

The change
~~~~~~~~~~

The patch stage checks that it starts from release 1.3's final layout (DEF ``f6f7fbb36d79``),
places the 87 cells of the added logic beside the registers that they read with every cell of
release 1.3 locked, buffers the four tapped nets whose added loads lie over 100 µm from their
driver, puts ``solve_saturated`` on ``spare_y03_x06_flop1`` and ``correction_written`` on
``spare_y06_x07_flop0``, and routes the touched nets again.

========================================  =================================================
Figure                                    Patched layout, DEF ``9ad8f25ea4b8``
========================================  =================================================
Cells added                               91: 87 of the added logic and 4 ``sg13g2_buf_2``
Cells of release 1.3 removed, moved,      0, 0, 0
resized
Spare cells used                          2 flops, ``spare_y03_x06_flop1`` at (1519, 548) µm
                                          and ``spare_y06_x07_flop0`` at (1734, 1176) µm;
                                          1,662 free
Base cell rewired                         ``flags[9]``'s D input, from the AND gate that held it
                                          at 0 onto the added logic
Nets rerouted                             271
Masks changed                             the base layers of the added cells and fill, Metal1
                                          to Metal5 and their vias
Masks unchanged                           TopMetal1, TopVia1, TopMetal2, TopVia2
Clock tree, scan chains                   release 1.3's, the two spare flops in their chains
Router violations, antennas               0, 0
========================================  =================================================

For the chip, the block keeps its outline, pins, LEF, supply grid and clock tree, and takes new
masks up to Metal5 and new GDS, netlist, extraction and timing views. Bit 9 of word 0 now reports
the flag, and every other result is release 1.3's.

Four attempts at a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================================================================  ==========================
Attempt                                                            Result
=================================================================  ==========================
First definition, mapped onto 27 spare gates and 8 spare buffers   setup -3.347 ns
First definition, conditions registered beside the clamps          setup -3.394 ns
First definition, the ten clamp selects into the nearest spare     setup -0.388 ns, a bound
flops with no gate                                                 for any mapping
Second definition, staged through spare flops                      not buildable: 45 of 104
                                                                   modules, 30 taps only on
                                                                   Metal5
=================================================================  ==========================

The first three took the flag from the clamp selects in the cycle of the narrowing, which end the
update unit's longest paths, while the nearest spare cells lie 100 to 530 µm away. The fourth reads
registers, but a module of one gate of each kind registers only a 3-bit group, so the six 18-bit
parts need 45 modules where 11 to 16 lie within 600 µm of their registers, and 30 of the register
outputs that it reads have all their wire on Metal5 with no buffered copy. The aim is listed as
``metal-only-change`` in ``signoff/pending``.

Sign-off
~~~~~~~~

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit ``6753113`` beside the
project, with an empty build folder, rebuilt release 1.3's final DEF, which the patch stage found
to be ``f6f7fbb36d79``, applied the change and ran its sign-off. It ended::

    SIGNOFF PASS fsync_eco: 30 passed; not applicable: rebuilt, levels, faults, record

and the own checks on the patched layout with ``own checks: PASS``.

========================================  =================================================
Figure, sign-off of the patched layout    Value
========================================  =================================================
Frozen against release 1.3's final DEF    8 of 8: placement, clock tree, pins, outline,
                                          TopMetal1, TopVia1, TopMetal2 and TopVia2
Setup, ``func``, slow corner              +0.202 ns (target +0.10 ns)
Hold, fast corner                         +0.111 ns (target +0.05 ns)
Setup, ``shift``, slow corner             +2.135 ns
Clock latency, skew (registers)           2.295 ns, 0.301 ns
Power on the workload (typical)           111.756 mW, +0.015% against release 1.3
Static IR drop, worst rail                0.12% (1.45 mV)
DRC, LVS, antennas                        0 markers, clean, pass
Equivalence with the patched synthesis    18,084 registers
RTL, gate-level simulation                pass, pass
Coverage, mutants                         99.87% lines, 99.69% branches; 100%, 95% control
Workload frame                            23,502 cycles
========================================  =================================================

The own checks shift all 8 chains and 18,290 flops with both used spare flops in them, find the
clock tree at 2.395 ns of insertion delay and 0.330 ns of skew at the slow corner, pass the spare
check with the two flops named as used, hash the outline as release 1.2's, pass the patched RTL's
four-state run, and prove the patched final netlist equal to the patched RTL's synthesis with the
spare map. *Sign-off runs*, section Release 1.4, and *Release 1.4 as an all-layer change* in
``runs/`` have the records.

The release run, ``signoff run signoff/fsync_eco.toml --release`` in the project's folder on the
same patched DEF, compared the lock (3 of 3) and the figures with ``runs/signoff.csv`` (17 of 17)
and ended::

    SIGNOFF PASS fsync_eco: 31 passed; not applicable: rebuilt, levels, faults

Its first try failed ``full_scale`` in the bench, coverage, mutants and gate-level simulation,
because the patched copy held release 1.3's test cases after the patch stage had copied the
sources again for synthesis. Since commit ``61648fd`` the patched design file is written only
after the patched model's cases. Release 1.3's base also signed off again with ``make
signoff-base`` in fresh clones of commit ``54f5403`` and of commit ``dd0dea3``, after release
1.4's change, both times with ``SIGNOFF PASS fsync: 30 passed`` and ``own checks: PASS``.

CI (``.ci/run``) on commit ``31d2e25``, in a fresh clone with an empty build folder and an empty
``HOME``, runs both configurations: the lock check and testbench of each, the base's flow and
checks, the patched RTL's synthesis and its equivalence, the patch stage and the patched layout's
spare check and final-netlist equivalence. It passed in 811 s (``ci: PASS``). Its flow gave release
1.3's final DEF again, and its patch stage the same patched DEF as the fresh clone's sign-off and
the project's folder, ``9ad8f25ea4b8``.

Hand-off files
~~~~~~~~~~~~~~

``make handoff-eco`` builds the views from the patched layout into ``build/handoff-eco/`` and reads
each one back, and all nine read-backs passed. The list of spare cells (``fsync_spares.csv``)
marks ``spare_y03_x06_flop1`` and ``spare_y06_x07_flop0`` as used and the other 1,662 cells as
free, and its read-back checks that state against the change. The constraint files name the
layout (release 1.4, DEF ``9ad8f25ea4b8``). Each corner's Liberty model is written in a session
with that corner alone loaded.

======================  ================================================================  ============================================
File                    SHA-256                                                           Contents
======================  ================================================================  ============================================
``fsync.gds``           9be5f4aa932e914640a7b0860f5f26da9e774a242d0d4c1b28950a4bfae8191b  Layout merged with the kit's cells and SRAMs
``fsync.lef``           c19e09cb86df97a82f3c3e943799b655f478e0aad2678f9522706d624d1544b3  Abstract
``fsync_slow.lib``      318b10905851a4b9ddf3cf9f0d7c653736421eee0537118900c49a4f38401fde  Timing model, slow corner
``fsync_fast.lib``      e606017872e705fcea52daf415a41ea6c4d2930b14935b9fb74b146f16c1697d  Timing model, fast corner
``fsync.v``             b8e366f335928dc3ed337a4d8bd3b7ac29a27fc7772830429e1195170b8a9afc  Final netlist
``fsync_slow.spef``     db223efb98a4b4f32a86fdb06f35b2921ffac88b2adae87cd4d3100bbe271f8c  Parasitics, slow corner
``fsync_fast.spef``     db223efb98a4b4f32a86fdb06f35b2921ffac88b2adae87cd4d3100bbe271f8c  Parasitics, fast corner
``sdc/func.sdc``        8828bc8c9a0d1bf2bfca3a2ef356878d97ba067674b779e01133cb18e26c1f5f  Constraints, ``func``
``sdc/shift.sdc``       05ed61e24e19379aecccb48d5383133bee4afa071993b3f8cd2bebe89ef56c7e  Constraints, ``shift``
``fsync_spares.csv``    bd7b019d3d55bc464fa043d5b9f61605b760d5163fb977bc6ff2ebe1a3592dcf  Spare modules, their cells, places and state
======================  ================================================================  ============================================

Release 1.3
-----------

Release 1.3 of Parowan-FSYNC is commit ``5412a53`` (final DEF SHA-256 ``f6f7fbb36d79``). It adds a
fabric of 104 spare-cell modules to release 1.2's layout, so that a later change of function can be
made on the metal and via masks alone, and times the route stage's repair on the scaled wires that
the change stage and the sign-off read. The RTL, the synthesized netlist, the function, the
outline, the pins, the supply pins and the macro positions are release 1.2's.
*Specification*, sections Spare cells and Timing after routing, gives the plan, *Design review*,
Plan change 2, its review (SC-1 to SC-8), and *Spare cells for release 1.3* in ``runs/`` the runs.
Later commits add the patch scripts and the documents of release 1.4, the figures of this release
and the hand-off's constraint header. None of them changes the RTL, the constraints or the base
flow's stages.

Sign-off
~~~~~~~~

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit ``5412a53`` with an empty build
folder ended::

    SIGNOFF PASS fsync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The clone lay beside the project, so that run also compared the lock (3 of 3). Its own checks were
not seen to end before that machine stopped. On the same final DEF, rebuilt by ``make final`` in
the project's folder, ``make own-checks SCAN_STAGE=final CLOCK_TREE_STAGE=final`` ended with
``own checks: PASS``, the delay-refinement check held to its pending row.

``signoff run signoff/fsync.toml --release --out build/signoff-release-1.3`` on that layout, in the
project's folder, took 49 minutes, compared the figures with the record (``record`` passed, 16 of
16, and ``lock`` 3 of 3), and ended::

    SIGNOFF PASS fsync: 30 passed; not applicable: frozen, rebuilt, levels, faults

A first release run, beside other layout runs, was stopped by the machine running out of memory
after its timing checks, all of which had passed, and was run again with only light jobs beside
it.

Three ``make final`` runs from empty build folders gave the same final DEF, SHA-256
``f6f7fbb36d79317905f9716397ef257a7ab17c88e96e6eb5b13841154bf7a93d``: the one inside the
``make signoff`` run above, one in the project's folder and one on a later machine, and so did the
flow of a CI run on commit ``d5c169f``. CI (``.ci/run``) passed on that commit in 2,075 s, run
beside ``make signoff``, over the 30-minute aim. Run alone on commit ``c02fd1a``, which also
builds release 1.4's patch, CI passed in 1,731 s and its flow gave the same final DEF.

Against release 1.2
~~~~~~~~~~~~~~~~~~~

The sign-off figures come from the ``make signoff`` runs (``runs/signoff.csv``), the clock figures
on extraction from the project's own clock-tree check, and the stage figures from the stage logs.

========================================  ==================  ==================
Figure                                    Release 1.3         Release 1.2
========================================  ==================  ==================
Spare modules, cells, flops               104, 1,664, 208     none
Cells after the scan swap, with spares    2,477,017 µm²       2,450,788 µm²
Starting utilization (limit 62.0%)        61.94%              61.44%
Cell area, final                          2,777,709 µm²       2,758,147 µm²
Power on the workload (typical)           111.7 mW            110.1 mW
Setup, ``func``, slow corner              +0.258 ns           +0.294 ns
Hold, fast corner                         +0.111 ns           +0.085 ns
Setup, ``shift``, slow corner             +2.148 ns           +2.198 ns
Route stage setup, scaled extraction      -0.233 ns           -0.165 ns
Register clocks delayed by the change     2                   35
Clock skew, all sinks, final extraction   0.330 ns (slow),    0.381 ns (slow),
                                          0.176 ns (fast)     0.227 ns (fast)
Insertion delay, final extraction         2.394 ns (slow),    2.585 ns (slow),
                                          1.126 ns (fast)     1.258 ns (fast)
Scan chains on ``core_clk``               2,530 or 2,531      2,501
                                          flops               flops
Wire length                               11.14 m             11.13 m
Timed endpoints                           76,622              76,206
Static IR drop, worst rail                0.12% (1.45 mV)     0.13% (1.57 mV)
========================================  ==================  ==================

The fabric costs 26,229 µm² with its tie cells (1.1% of the cells), within the 29,212 µm² that
the starting utilization left. The final DEF's pin sections and macro placements hash as release
1.2's (``make check-outline``), every spare cell placed reaches the final DEF by module and type,
each spare flop sits on a ``core_clk`` chain and shifts (``make check-spares``, the scan check),
and the project's final-netlist equivalence takes the 208 unused spare flops as unread. The two
register clocks that the change delayed are listed in the change stage's log.

Hand-off files
~~~~~~~~~~~~~~

``make handoff HANDOFF_DIR=build/handoff-1.3`` builds the views from the final layout and reads each
one back, and all nine read-backs passed. The list of spare cells (``fsync_spares.csv``) gives each
module's cells with their places, read from the final DEF. The constraint files name the layout
(release 1.3 at commit ``5412a53``, DEF ``f6f7fbb36d79``).

======================  ================================================================  ============================================
File                    SHA-256                                                           Contents
======================  ================================================================  ============================================
``fsync.gds``           2a778d3a5cdbbe29c9e7ccdc95ad9fee288e6ff148608b551281fc1315fba50f  Layout merged with the kit's cells and SRAMs
``fsync.lef``           df17755a04063185948109d069e1d493dcfc86d43b0f1d1c5eec5ed27258659a  Abstract
``fsync_slow.lib``      8c21e3baddc52e99208c8843735ebdb03a780a5d3ed2b0d8e9dba1126ba93c3d  Timing model, slow corner
``fsync_fast.lib``      e6681a2719640e535f8fa86490e460cd228fd071a1df9df50f0048ecdbb43a91  Timing model, fast corner
``fsync.v``             6cf2b38cd46ad948a5d212d6dc16d055eaab606f177ba176e595743586faef25  Final netlist
``fsync_slow.spef``     756a7cc33292561b8e372d4255c9afe735b826fd2aba6b8832ac7e10ee65f672  Parasitics, slow corner
``fsync_fast.spef``     756a7cc33292561b8e372d4255c9afe735b826fd2aba6b8832ac7e10ee65f672  Parasitics, fast corner
``sdc/func.sdc``        270b75a3415335ab1e1af0c3550a7002ea137ad059c49644e2d159bbcdbdea5c  Constraints, ``func``
``sdc/shift.sdc``       a47ba94794e2e4e0083b74f4094a441697bddfe1280991d12ccb5e1baac48ee3  Constraints, ``shift``
``fsync_spares.csv``    d56bee3679dcf0b2eb9d87856379db8cc12c27ceb141d4111a72bc5d8bfe46bb  Spare modules, their cells and places
======================  ================================================================  ============================================

Listed misses
~~~~~~~~~~~~~

==================  ===========================================  =============================================
Item                Figure                                       Cause
==================  ===========================================  =============================================
Route stage setup   -0.233 ns on the scaled extraction, against  The register file's read multiplexers drive
                    -0.10 ns (``route-stage-setup`` in           long nets with weak cells, which read 0.1 to
                    ``signoff/pending``)                         0.2 ns slower extracted than on the global
                                                                 routes; three other attempts did worse
Spare pins under    331 of the 1,664 spare cells have a pin      The fabric is placed before routing and its
base wiring         under a clock, ``scan_en``, chain or Metal5  open pins are not kept clear, so a patch
                    wire, such as ``spare_y05_x07_inv1``'s       must pick another cell there
                    output under ``scan_en``
==================  ===========================================  =============================================

Release 1.2's open items (nets round the Gram rows' ends, the register file's place, the
delay-refinement check, the surviving control mutant and the lane count) stay as they were.

Release 1.2
-----------

Release 1.2 of Parowan-FSYNC is commit ``51707fd`` (final DEF SHA-256 ``8052faa305c5``). It
recovers the area that the joint delay step had added past the outline's 62% starting
utilization, with the same function, cycle counts, interface, outline, pins, supply pins and macro
positions as release 1.1. The registers that held their value through a multiplexer on their D
input load through a clock gate instead, and the netlist is synthesized at the highest effort.
*Specification*, section Area recovery, gives the plan, *Design review* its review, and *Area
recovery for release 1.2* in ``runs/`` the runs. Later commits add the power report by unit and
the release equivalence target, and change documents, records and the hand-off's constraint
header. None of them changes the RTL, the constraints or the flow.

Sign-off
~~~~~~~~

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit ``51707fd`` with an empty build
folder took 82 minutes and ended::

    SIGNOFF PASS fsync: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    own checks: PASS

``signoff run signoff/fsync.toml --release --out build/signoff-release-1.2`` on the same layout,
in the project's folder, holds the release bars and also compares the lock, which the clone could
not. It took 58 minutes beside other runs, compared the figures with the record that the run above
wrote (``record`` passed, 16 of 16, and ``lock`` 3 of 3), and ended::

    SIGNOFF PASS fsync: 30 passed; not applicable: frozen, rebuilt, levels, faults

As in the earlier releases, the ``delay-refinement`` row in ``signoff/pending`` has a key of the
project's own, which the command does not judge, and the project holds the check to the row's
errors itself (``make check-delay-refinement``).

CI (``.ci/run`` in a fresh clone with an empty build folder and an empty ``HOME``) passed on
commit ``afb4aa9`` in 1,366 s, with the testbench and unit steps run beside synthesis and the flow.

Two ``make final`` runs from empty build folders on eight threads, one in a clone of commit
``fbb9e1f`` (the same RTL, constraints and flow) and one inside the ``make signoff`` run above,
gave the same final DEF, and so did the flow of a CI run on commit ``01a3334``, SHA-256
``8052faa305c511c62b1d80fc6f0e6c44a23d516a282c578501aedb1883b1af7c``.

Against release 1.1
~~~~~~~~~~~~~~~~~~~

The figures of both releases come from their ``make signoff`` runs, except the clock figures on
extraction and the crossings, which come from the project's own checks, and the area by stage,
which comes from ``make area-report`` on each release's build. Release 1.1 was built again from
its commit for that report, and its flow gave its final DEF ``68e04fa017f0`` once more.

========================================  ==================  ==================
Figure                                    Release 1.2         Release 1.1
========================================  ==================  ==================
Synthesized cells                         151,549             172,185
Registers, of them behind a clock gate    18,082, 15,653      18,082, 9,422
Clock gates                               305                 123
Registers held by a multiplexer           277                 7,832
Cell area after the scan swap             2,450,788 µm²       2,620,001 µm²
Starting utilization                      61.44%              64.68%
Cell area after placement, final          2,630,004 µm²,      2,773,922 µm²,
                                          2,758,147 µm²       2,909,358 µm²
Cells placed                              186,186             203,551
Power on the workload (typical)           110.1 mW            143.9 mW
Setup, ``func``, slow corner              +0.294 ns           +0.234 ns
Hold, fast corner                         +0.085 ns           +0.076 ns
Setup, ``shift``, slow corner             +2.198 ns           +1.745 ns
Route stage setup before the change       +0.215 ns           +0.223 ns
Registers whose clock the change delays   35                  16
Clock skew, all sinks, final extraction   0.381 ns (slow),    0.350 ns (slow),
                                          0.227 ns (fast)     0.176 ns (fast)
Insertion delay, final extraction         2.585 ns (slow),    2.628 ns (slow),
                                          1.258 ns (fast)     1.239 ns (fast)
Clock latency and skew, registers         2.432 ns, 0.341 ns  2.495 ns, 0.311 ns
(sign-off)
Nets round the Gram rows' ends, final     626, 105.5 mm of    597, 107.9 mm of
routes                                    extra wire          extra wire
Wire length, vias                         11.13 m, 1,449,767  11.37 m, 1,532,242
Static IR drop, worst rail                0.13% (1.57 mV)     0.33% (4.02 mV)
Die area                                  5,320,668 µm²       5,320,668 µm²
========================================  ==================  ==================

The routed cells are 5.2% smaller and the power on the workload 23.5% lower. While a word holds,
its gate stops the clock of its registers and of the tree below the gate. The sign-off's power by
class is 53.7 mW in registers, 20.5 mW in the clock network, 33.5 mW in logic and 2.4 mW in the
SRAMs; release 1.1's power by class was not measured. By unit (``make power-report``, on the same run):

=========================  =========  ===========  =======  =====  ======
Unit                       Registers  Clock gates  Logic    SRAMs  Total
                           (mW)       (mW)         (mW)     (mW)   (mW)
=========================  =========  ===========  =======  =====  ======
Eight lanes                14.31      0.16         13.36           27.83
Clock tree                                                         19.65
Lane feed                  11.80      0.09         5.96            17.84
Update unit                6.62       0.18         7.01            13.81
Front end                  6.91       0.24         3.10            10.25
Gram store, pilot,         3.50       0.01         0.18     2.42   6.12
history
Register file              3.32       0.11         2.02            5.45
Farrow                     3.96                    1.30            5.26
Sequencer, result packer,  3.27       0.09         0.53            3.89
best taps, top level
Total                      53.69      0.88         33.45    2.42   110.10
=========================  =========  ===========  =======  =====  ======

The clock tree row holds the tree's buffers and inverters, and each unit's clock gates stand with
the unit. The power of release 1.1 by unit was not measured.

Hand-off files
~~~~~~~~~~~~~~

``make handoff HANDOFF_DIR=build/handoff-1.2`` builds the views from the final layout and reads each
one back, and all eight read-backs passed. The pins, their sides, layers and positions, the
outline and the supply pins are those of release 1.1, and the constraint files name the layout
(release 1.2 at commit ``51707fd``, DEF ``8052faa305c5``).

===================  ================================================================  ============================================
File                 SHA-256                                                           Contents
===================  ================================================================  ============================================
``fsync.gds``        6a989b96323385e44458ca7ebe01df4e362b933125d0bae30efe6dfefde49d73  Layout merged with the kit's cells and SRAMs
``fsync.lef``        771bfccee83be42af83c25b2d267205beb70a5f483bb6a6d813bd5851b7a9aea  Abstract
``fsync_slow.lib``   952957cfb2e70a500ad4c406f15244673bf037e5d208bfa9b2d6014e6c34d810  Timing model, slow corner
``fsync_fast.lib``   75096f58cb07abc941af55cac07b63cf8d60ebad14d7230c949c003a9494e7dc  Timing model, fast corner
``fsync.v``          83d6471f6dbedebd25cb288377daaa689284a9679d485da5b934ab338ef27124  Final netlist
``fsync_slow.spef``  a65fbfa3ddbef5bfefbc57642dbceb1bd8a5b1f495a0971ae1914e234addff74  Parasitics, slow corner
``fsync_fast.spef``  a65fbfa3ddbef5bfefbc57642dbceb1bd8a5b1f495a0971ae1914e234addff74  Parasitics, fast corner
``sdc/func.sdc``     198df1d5feb976de48d3b8682764ed308ceaf472ca9d3da8ff8c7d656339e9b9  Constraints, ``func``
``sdc/shift.sdc``    c0e3667619dea2e4ae3b00cfa608f5a12c9bbca11236cbd1e7dc878e24747af0  Constraints, ``shift``
===================  ================================================================  ============================================

Listed misses
~~~~~~~~~~~~~

Every target that release 1.2 set itself is met. These items stay open from earlier releases.

==================  ===========================================  =============================================
Item                Figure                                       Cause
==================  ===========================================  =============================================
Nets round the      626 on the final routes, 105.5 mm of extra   Release 1.1's floorplan is kept unchanged,
Gram rows' ends     wire (release 1.1's aim at most 479; 597)    and this release did not work on the crossings
Register file       In the east of band C, not beside the        Placement is free; held beside the lanes, it
beside the lanes    lanes                                        cost setup in every earlier trial
Delay refinement    A true delay 0.2 sample off a single         0.2 sample lies outside the joint step's
at 0.2 sample       grid-point hypothesis refines to +0.136 and  capture range of 0.05 sample, and a second
                    -0.230 (errors -0.064 and -0.030, limit      step does not fit the frame with 12
                    0.02)                                        hypotheses
Control mutants     19 of 20 caught (95%, limit 70%)             The survivor takes the reset off a count that
                                                                 no output reads while it differs
Lane count          Only ``LANES`` = 8 elaborates                The row mapping is written for eight lanes
                                                                 only, the fewest that meet the frame budget
==================  ===========================================  =============================================

Release 1.1
-----------

Release 1.1 of Parowan-FSYNC is the layout of commit ``682a8d7``: the same RTL and netlist as
release 1.0 (172,185 cells), placed in the same frozen outline with a reworked floorplan, clock
tree, route stage and engineering change (final DEF SHA-256 ``68e04fa017f0``). The pilot and Gram
rows leave a 200 µm gap between their macros, the tree is built with a skew limit of 0.15 ns, the
repair rounds on the global routes time the clock on its placement estimates and stop at the first
round that ends worse, and the engineering change is timed on the extraction scaled as the
sign-off reads it. *Floorplan for release 1.1* in ``runs/`` records the arrangements that were
judged and why this one was kept. Later commits change only documents and the hand-off's
constraint header. Run ``make signoff`` and ``make handoff`` on a checkout of this release to
rebuild the layout and the views.

Sign-off
~~~~~~~~

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit ``682a8d7`` with an empty build
folder took 57 minutes and ended::

    SIGNOFF PASS fsync: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    own checks: PASS

``signoff run signoff/fsync.toml --release --out build/signoff-release-1.1`` on the same layout,
in the project's folder, holds the release bars and also compares the lock, which the clone could
not. It took 35 minutes, compared the figures with the record that the run above wrote (``record``
passed, 16 of 16), and ended::

    SIGNOFF PASS fsync: 30 passed; not applicable: frozen, rebuilt, levels, faults

As in release 1.0, the ``delay-refinement`` row in ``signoff/pending`` has a key of the project's
own, which the command does not judge, and the project holds the check to the row's errors itself
(``make check-delay-refinement``).

Two ``make final`` runs from empty build folders of commit ``682a8d7`` on eight threads, one of
them inside the ``make signoff`` run above, gave the same final DEF, SHA-256
``68e04fa017f05b10082d58d2d25de8a6caf78abe2227af5a969fa7a0c8c061a6``.

Against release 1.0
~~~~~~~~~~~~~~~~~~~

The figures of both releases come from their ``make signoff`` runs, except the clock figures on
extraction and the crossings, which come from the project's own checks on the final layouts.

========================================  ==================  ==================
Figure                                    Release 1.1         Release 1.0
========================================  ==================  ==================
Setup, ``func``, slow corner              +0.234 ns           +0.024 ns
Hold, fast corner                         +0.076 ns           +0.076 ns
Setup, ``shift``, slow corner             +1.745 ns           +1.910 ns
Route stage setup before the change       +0.223 ns           -0.318 ns
Registers whose clock the change delays   16                  280
Clock skew, all sinks, final extraction   0.350 ns (slow),    0.459 ns (slow),
                                          0.176 ns (fast)     0.278 ns (fast)
Insertion delay, final extraction, slow   2.628 ns            2.548 ns
Clock latency and skew, registers         2.495 ns, 0.311 ns  2.408 ns, 0.365 ns
(sign-off)
Nets round the Gram rows' ends, final     597, 107.9 mm of    939, 486.9 mm of
routes                                    extra wire          extra wire
Wire length, vias                         11.37 m, 1,532,242  11.90 m, 1,555,196
Power on the workload (typical)           143.9 mW            141.7 mW
Static IR drop, worst rail                0.33% (4.02 mV)     0.32% (3.87 mV)
Cells placed, cell area                   203,551,            200,952,
                                          2,909,358 µm²       2,874,690 µm²
Die area                                  5,320,668 µm²       5,320,668 µm²
========================================  ==================  ==================

The wider Gram gaps took most nets between the bands through the middle of the rows, so the global
routes no longer sent nets round the rows' ends and the repair rounds on them converged. The cell
area grew by 1.2%, and the power by 1.6%.

The first layout of this release, commit ``77fe4e3`` (final DEF ``42443b8aca10``), failed its
``make signoff`` by 0.048 ns of setup on one register-file write path, which the flow's nominal
extraction had put at +0.393 ns. The engineering change was then timed on the scaled extraction,
and the supply feed points were made again from the new layout (*Floorplan for release 1.1*,
section Sign-off of the first layout).

Hand-off files
~~~~~~~~~~~~~~

``make handoff HANDOFF_DIR=build/handoff-1.1`` builds the views from the final layout and reads each
one back, and all eight read-backs passed. *Integration notes*, section Views, says how each file
is made and read back.

===================  ================================================================  ============================================
File                 SHA-256                                                           Contents
===================  ================================================================  ============================================
``fsync.gds``        95e115fed563651be7f934f0b3f3598f290cfc7c5c838411344674c61f5df860  Layout merged with the kit's cells and SRAMs
``fsync.lef``        e1e5cbc6bf756f62e85c80faea9dc9522f97246df1d26d4573a0849a172f8bf1  Abstract
``fsync_slow.lib``   35761cc7633472354ea922059bb14116af48922377de9d014a1f0719ec6fb4fa  Timing model, slow corner
``fsync_fast.lib``   083963aeda7ca03fd129ec2ef2c38d2ee28a35da1ce84ee9b8cba45ba71c9014  Timing model, fast corner
``fsync.v``          f7ee610d8ce994b30d4f4e6291988d87cd0f3b1a2fc478c4ba0515fe684d4390  Final netlist
``fsync_slow.spef``  b9accdd568b77f6db7a0fb9cba8ee7d8a5221032063546996f7f07b1b2d81999  Parasitics, slow corner
``fsync_fast.spef``  b9accdd568b77f6db7a0fb9cba8ee7d8a5221032063546996f7f07b1b2d81999  Parasitics, fast corner
``sdc/func.sdc``     f606113e39fb636554b163f8202c3d11738a77e27bfa7fd27f13b60a059b0edb  Constraints, ``func``
``sdc/shift.sdc``    d56725ceb1d3d96df697fdaec35eab29ad001ca0e3dc70dadf62c3f7aef29573  Constraints, ``shift``
===================  ================================================================  ============================================

The two parasitics files are equal, because the kit's extraction rules hold one nominal model.
The constraint files name the layout (release 1.1 at commit ``682a8d7``, DEF ``68e04fa017f0``).

Listed misses
~~~~~~~~~~~~~

==================  ===========================================  =============================================
Item                Figure                                       Cause
==================  ===========================================  =============================================
Nets round the      597 on the final routes, 108 mm of extra     Of the Gram 2/3 row's 345, 212 join register
Gram rows' ends     wire (aim at most 479; release 1.0: 939,     file cells that the free placement puts on
                    487 mm)                                      both sides of the row's west end. Split rows
                                                                 and every arrangement that held the register
                                                                 file lost setup
Register file       In the southwest of band C, not beside the   Held beside the lanes, it cost 0.38 to 0.77
beside the lanes    lanes                                        ns of setup after detailed routing
Delay refinement    A true delay 0.2 sample off a single         0.2 sample lies outside the joint step's
at 0.2 sample       grid-point hypothesis refines to +0.136 and  capture range of 0.05 sample, and a second
                    -0.230 (errors -0.064 and -0.030, limit      step does not fit the frame with 12
                    0.02)                                        hypotheses
Control mutants     17 of 20 caught (85%, limit 70%)             The three survivors change registers that no
                                                                 output reads while they differ
Lane count          Only ``LANES`` = 8 elaborates                The row mapping is written for eight lanes
                                                                 only, the fewest that meet the frame budget
==================  ===========================================  =============================================

Three kinds of attempt missed the crossings aim: split rows, which met it (about 150) but left setup
1.1 to 1.8 ns short; whole rows with 200 and 360 µm gaps and the units free, which met setup
(597 and 627); and the register file held at the centre of band C or in its southwest corner (752
and 555, with setup -0.383 and -0.196 ns before the change). The release keeps the 200 µm gap with
the units free.

Release 1.0
-----------

Release 1.0 of Parowan-FSYNC is the layout of commit ``817d596``: the RTL with the joint
Gauss-Newton delay step, synthesized to 172,185 cells, and layout run A in the frozen outline of
2,573.28 x 2,067.66 µm (final DEF SHA-256 ``c0553a6191fd``). Later commits change only documents,
the scan check's trace bound, the hand-off's constraint header and figure script, and the
recorded sign-off figures.
Run ``make signoff`` and ``make handoff`` on a checkout of this release to rebuild the layout and
the views.

Sign-off
~~~~~~~~

``make signoff SIGNOFF_FLAGS=--record`` on commit ``817d596`` ended::

    SIGNOFF PASS fsync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its own checks then failed in the scan check alone, which stopped tracing the scan enable after
64 buffer stages. With that bound lifted, ``make signoff`` on commit ``6558913``, on the same
layout, ended ``SIGNOFF PASS fsync: 30 passed`` and ``own checks: PASS``. The figures are in *Whole
sign-off runs*, section Run on layout run A.

``signoff run signoff/fsync.toml --release --out build/signoff-release`` on the same layout holds
the release bars, under which nothing may stay open. It took 36 minutes and ended::

    SIGNOFF PASS fsync: 30 passed; not applicable: frozen, rebuilt, levels, faults

The ``delay-refinement`` row in ``signoff/pending`` has a key of the project's own, without a
check name, so the command does not judge it and the release run passed with it listed. The check
itself still fails, and the project lists it as a miss below. The equivalence check notes that
1,757 of its 56,175 compare points rest on 20,000 random cycles rather than a proof.

Hand-off files
~~~~~~~~~~~~~~

``make handoff HANDOFF_DIR=build/handoff-release`` builds the views from the final layout and reads
each one back. *Integration notes*, section Views, says how each file is made and read back.

===================  ================================================================  ============================================
File                 SHA-256                                                           Contents
===================  ================================================================  ============================================
``fsync.gds``        3465d52688e3f1ecffe25f2c647a6ea368cf75080185e3be6fa8481be65922a1  Layout merged with the kit's cells and SRAMs
``fsync.lef``        73ba633c29ee2f7df557c9a83af929771d04eec97d14c5f32c1e154bc9c7c6fc  Abstract
``fsync_slow.lib``   eb580b12a530d164463dc1f593ff8fe3681f1fee51d3fdceedb20817d6d640dd  Timing model, slow corner
``fsync_fast.lib``   eac5cb80473df07e0f737da30a02a214fa299cb4860e7603b345b151f3a568d6  Timing model, fast corner
``fsync.v``          3c5c70fd8d8fd3330ab6aa840e064024037fa54d3b29167e94d3dc7f6ebda756  Final netlist
``fsync_slow.spef``  905e6390128aa7f3a9a74ca1b76bf65afcc6e871d84c6d834b448c3e5c4651f7  Parasitics, slow corner
``fsync_fast.spef``  905e6390128aa7f3a9a74ca1b76bf65afcc6e871d84c6d834b448c3e5c4651f7  Parasitics, fast corner
``sdc/func.sdc``     597864e672d5e07d1d4eb385e6203352817ff30646760e66e541fd4ab33dab1c  Constraints, ``func``
``sdc/shift.sdc``    8e98be3902c2386d08442941f4fb4d2f6dee9de6b20923a3625ae451e75a6a20  Constraints, ``shift``
===================  ================================================================  ============================================

The two parasitics files are equal, because the kit's extraction rules hold one nominal model.
The constraint files name the layout (run A, DEF ``c0553a6191fd``), not a commit, so their
checksums hold for the release.

Listed misses
~~~~~~~~~~~~~

==================  ===========================================  =============================================
Item                Figure                                       Cause
==================  ===========================================  =============================================
Delay refinement    A true delay 0.2 sample off a single         0.2 sample lies outside the joint step's
at 0.2 sample       grid-point hypothesis refines to +0.136 and  capture range of 0.05 sample, and a second
                    -0.230 (errors -0.064 and -0.030, limit      step does not fit the frame with 12
                    0.02)                                        hypotheses
Control mutants     17 of 20 caught (85%, limit 70%)             The three survivors change registers that no
                                                                 output reads while they differ
Lane count          Only ``LANES`` = 8 elaborates                The row mapping is written for eight lanes
                                                                 only, the fewest that meet the frame budget
Units and bands     About 1,270 nets cross the Gram rows, 958    Placement regions on the bands left setup
                    of them round the rows' ends                 1.2 ns or more short
==================  ===========================================  =============================================

Three attempts missed the delay-refinement check: two steps with the taps held (+0.001 for a true
+0.2), one joint step (+0.136 and -0.230), and two joint steps, which do not fit the frame with 12
hypotheses and refine to -0.097 and -0.093. The delay refinement is the one row in
``signoff/pending``. The others are weaknesses that no
check fails on, written down in the README and the run records.
