Whole sign-off runs
===================

The sign-off was run whole on routed layouts of the block: first on run K, the first route, then
on run Q, and last on run A, the layout of the joint-step netlist and of release 1.0. All were run
from the repository root with the configuration in ``signoff/`` (the first on a copy whose file
paths named a snapshot of the layout, so that the flow could go on meanwhile).

First run, on run K
-------------------

Commit ``ab82eda``, final DEF of run K. It took 41 minutes and about 33 GB. Of 30 checks, 26
passed, among them drc (0 markers), lvs, routing, antenna, ir (0.24%, 2.8 mV), power (131.6 mW),
gatesim, equiv, rtl, crossings and mutants. It failed on these lines::

    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_estimator.u_update_unit.rr_reciprocal[13]$_DFFE_PP_/Q 313.2 fF (at most 300)
    fail port_buffers: 33 ports meet logic with no buffer or pad between: ds_data[12], ds_data[13], ...
    fail recovery/func/slow_1p08V_125C: -0.16717 ns (at least 0), u_frontend.u_reset_ctrl.u_core_own.stages[1]$_DFF_PN0_/Q to
      u_frontend.u_pkt_decoder.hypothesis[9].u_committed.data_out[9]$_DFFE_PP0P_/RESET_B
    fail setup/func/slow_1p08V_125C: -0.56259 ns (at least 0), u_estimator.u_lane_feed.feed_broadcast[16]$_DFF_P_/Q to
      u_estimator.u_lane_feed.lane_b[279]$_DFF_P_/D; 224 of 33566 endpoints miss, by 21.36 ns in all
    fail output_setup/shift/slow_1p08V_125C: -0.27933 ns (at least 0), sample_rst_n to in_ready
    fail slew/func/typ_1p20V_25C: 719.23 ps (at most 150), u_estimator.u_lane_feed.lane_a[220]$_DFF_P_/CLK; 9 of 16413 pins over
    error run: runs/signoff.csv has no row for fsync: run once with --record, and commit it

The shift-mode path from ``sample_rst_n`` to ``in_ready`` runs through the ``test_mode`` bypass of
the reset synchronizers. The test procedure holds both resets released while the chains shift, so
the shift constraints now say so by case analysis, and the shift-mode reset crossing entry, which
then matched nothing, was removed. The other faults were layout faults, mended in runs L to Q
(*Clock tree and first routes*, *Engineering change on run O*): port buffers on the global
routes, loads held 20% under their limits, a tie cell for every tie load, and the engineering
change on the routed database for the last setup, slew, load and clock-slew faults.

Last run, on run Q
------------------

Commit ``f5c162b``, the final layout of run Q (final DEF SHA-256 ``1c151ed18056``), run as
``signoff run signoff/fsync.toml --out build/signoff-full --record``. It took 34 minutes. Every
check passed or had nothing to judge, and the last line reads::

    SIGNOFF PASS fsync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` wrote the run's figures to ``runs/signoff.csv`` and so compared nothing. The figures
below are from its ``report.json``.

==========================  ===================  ===================  ===================  ===================
Slack (ns)                  func, slow           func, fast           shift, slow          shift, fast
==========================  ===================  ===================  ===================  ===================
Setup                       0.103                2.317                1.548                4.631
Hold                        0.245                0.048                0.245                0.048
==========================  ===================  ===================  ===================  ===================

=====================================  ===============================================
Figure                                 Value
=====================================  ===============================================
Router violations, DRC markers         0, 0
Clock latency, skew (registers)        2.263 ns, 0.460 ns
Clock slew at the registers (typical)  63.8 ps
Static IR drop, worst rail             0.24% (2.86 mV)
Power on the workload                  130.8 mW
Cells synthesized, placed              164,805, 191,674
Cell area, macro area                  2,680,638 um2, 757,037 um2
Utilization after routing              65.8%
Wire length, vias                      11.31 m, 1,478,105
Mutants caught, all and control        96.7%, 90.0%
Coverage, lines and branches           99.86%, 99.70%
=====================================  ===============================================

The worst setup path at the slow corner in ``func`` is a register-file read, from the update
unit's ``live`` control register through the read address, the 48-way read multiplexer and the
narrowing into ``u_regfile/rd_narrow[188]``, with 0.103 ns to spare; it is also the register
file's worst read-path slack. The worst hold (fast corner, both modes) is the history write data
``u_history.hold_data[3][30]`` into ``u_history.u_hist3.u_macro``, 48 ps above its limit. The project's own clock-tree check on
the same DEF gives 2.251 ns of insertion delay and 0.460 ns of skew at the slow corner over all
15,848 ``core_clk`` sinks including the ten SRAM clock pins, and 1.016 ns and 0.198 ns at the fast
corner.

The ECO that made run Q reads only the route stage's own extraction, so ``make final`` repeats
it from a clean checkout, and two runs gave the same DEF.

Run on layout run A, release 1.0
--------------------------------

Commit ``817d596``, layout run A with the joint Gauss-Newton step (final DEF SHA-256
``c0553a6191fd``), run as ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout whose
``build/`` held that layout's stages with unchanged input hashes. The sign-off took 37 minutes,
and its last line reads::

    SIGNOFF PASS fsync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` wrote the figures to ``runs/signoff.csv``.

==========================  ===================  ===================  ===================  ===================
Slack (ns)                  func, slow           func, fast           shift, slow          shift, fast
==========================  ===================  ===================  ===================  ===================
Setup                       0.024                2.355                1.910                4.563
Hold                        0.224                0.076                0.224                0.076
==========================  ===================  ===================  ===================  ===================

=====================================  ===============================================
Figure                                 Value
=====================================  ===============================================
Router violations, DRC markers         0, 0
Clock latency, skew (registers)        2.408 ns, 0.365 ns
Clock slew at the registers (typical)  95.5 ps
Static IR drop, worst rail             0.32% (3.87 mV, VSS), VDD 0.26% (3.07 mV)
Power on the workload                  141.7 mW
Cells synthesized, placed              172,185, 200,952
Cell area, macro area                  2,874,690 um2, 757,037 um2
Wire length, vias                      11.90 m, 1,555,196
Mutants caught, all and control        100%, 85%
Coverage, lines and branches           99.87%, 99.73%
Workload frame                         23,502 cycles
=====================================  ===============================================

The worst setup path at the slow corner in ``func`` is again a register-file read, from the
update unit's ``live`` register into ``u_regfile/rd_narrow[173]``, 24 ps above its limit, against
+0.049 ns on the flow's own extraction. The worst hold is the history write data
``u_history.hold_data[3][31]`` into ``u_history.u_hist3.u_macro``, 76 ps above its limit at the
fast corner. The make run's own checks then failed in the scan check alone: it stopped tracing
the scan enable after 64 buffer stages, and 90 flops sit behind longer repair chains. With the
bound lifted (commit ``af9969c``), ``make own-checks`` on the same layout passes: all 8 chains
and 18,082 flops shift, 2.491 ns of insertion delay and 0.572 ns of skew at the slow corner over
all 17,517 ``core_clk`` sinks with the SRAM clock pins (1.127 ns and 0.255 ns at the fast corner),
the four-state run, the register file at 11.5%, and the SRAM inputs' hold at 92 ps or more.

The release run on the same layout, ``signoff run signoff/fsync.toml --release --out
build/signoff-release``, took 36 minutes and compared the figures with ``runs/signoff.csv``
(``record`` passed, 16 of 16). It ended::

    SIGNOFF PASS fsync: 30 passed; not applicable: frozen, rebuilt, levels, faults

The one row in ``signoff/pending``, ``delay-refinement``, has a key of the project's own, which
the command does not judge, so it did not stop the release bars. Its equivalence check proved
54,418 of 56,175 compare points and left 1,757, in the lanes' product registers, to 20,000 random
cycles.

``make signoff`` was then run again on commit ``6558913``, whose flow inputs are those of
``817d596``, so every stage was taken from ``build/`` unchanged and the layout is the same. It
took 38 minutes with its own checks, and ended::

    SIGNOFF PASS fsync: 30 passed; not applicable: frozen, rebuilt, levels, faults
    own checks: PASS

Runs on release 1.1
-------------------

Commit ``77fe4e3`` put the same netlist in the release 1.1 floorplan (final DEF ``42443b8aca10``).
``make signoff`` in a fresh clone with an empty build folder took 55 minutes and ended::

    SIGNOFF FAIL fsync (not signed off): 25 passed; failed: mutants, ir, slack, record; not applicable: lock, frozen, rebuilt, levels, faults

Setup missed by 0.048 ns on one register-file write path, the IR check stopped on four supply
feed points that lay on no strap of the new layout, the record check found the wire length of a
new layout, and the mutant check's first bench did not start (``Text file busy``) while four other
flows ran on the machine. *Floorplan for release 1.1* gives the causes and the changes.

Commit ``682a8d7`` is release 1.1 (final DEF ``68e04fa017f0``). ``make signoff SIGNOFF_FLAGS=--record``
in a fresh clone with an empty build folder took 57 minutes with its own checks and ended::

    SIGNOFF PASS fsync: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    own checks: PASS

The clone stood outside the project's folder, where the command finds no lock to compare, so
``lock`` was not applicable there. ``record`` wrote the figures to ``runs/signoff.csv``.

==========================  ===================  ===================  ===================  ===================
Slack (ns)                  func, slow           func, fast           shift, slow          shift, fast
==========================  ===================  ===================  ===================  ===================
Setup                       0.234                2.312                1.745                4.847
Hold                        0.278                0.076                0.278                0.076
==========================  ===================  ===================  ===================  ===================

=====================================  ===============================================
Figure                                 Value
=====================================  ===============================================
Router violations, DRC markers         0, 0
Clock latency, skew (registers)        2.495 ns, 0.311 ns
Clock slew at the registers (typical)  58.5 ps
Static IR drop, worst rail             0.33% (4.02 mV)
Power on the workload                  143.9 mW
Cells synthesized, placed              172,185, 203,551
Cell area, macro area                  2,909,358 um2, 757,037 um2
Wire length, vias                      11.37 m, 1,532,242
Mutants caught, all and control        100%, 85%
Coverage, lines and branches           99.87%, 99.73%
Workload frame                         23,502 cycles
=====================================  ===============================================

The equivalence check left 1,756 of its 56,175 compare points, in the lanes' product registers, to
20,000 random cycles. The own checks on the same layout passed: all 8 chains and 18,082 flops
shift, the clock tree has 2.628 ns of insertion delay and 0.350 ns of skew at the slow corner on
the final extraction over all 17,517 ``core_clk`` sinks (1.239 ns and 0.176 ns at the fast
corner), the four-state run, the register file at 11.0%, the SRAM inputs' hold at 88 ps or more,
the Gram row crossings on the final routes, and the delay-refinement check as a listed miss.

The release run on the same layout, ``signoff run signoff/fsync.toml --release --out
build/signoff-release-1.1`` in the project's folder, took 35 minutes, compared the lock (3 of 3)
and the figures with ``runs/signoff.csv`` (``record`` passed, 16 of 16), and ended::

    SIGNOFF PASS fsync: 30 passed; not applicable: frozen, rebuilt, levels, faults

Run on release 1.2
------------------

Commit ``51707fd`` is release 1.2 (final DEF ``8052faa305c5``), the gated netlist at the highest
synthesis effort in release 1.1's outline and rows. ``make signoff SIGNOFF_FLAGS=--record`` in a
fresh clone with an empty build folder took 82 minutes, with other runs sharing the machine, and
ended::

    SIGNOFF PASS fsync: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    own checks: PASS

==========================  ===================  ===================  ===================  ===================
Slack (ns)                  func, slow           func, fast           shift, slow          shift, fast
==========================  ===================  ===================  ===================  ===================
Setup                       0.294                2.451                2.198                4.974
Hold                        0.178                0.085                0.178                0.085
==========================  ===================  ===================  ===================  ===================

=====================================  ===============================================
Figure                                 Value
=====================================  ===============================================
Router violations, DRC markers         0, 0
Clock latency, skew (registers)        2.432 ns, 0.341 ns
Clock slew at the registers (typical)  70.8 ps
Static IR drop, VDD and VSS            0.13% (1.55 mV), 0.13% (1.57 mV)
Power on the workload                  110.1 mW
Cells synthesized, placed              151,549, 186,186
Cell area, macro area                  2,758,147 um2, 757,037 um2
Wire length, vias                      11.13 m, 1,449,767
Mutants caught, all and control        100%, 95%
Coverage, lines and branches           99.87%, 99.68%
Workload frame                         23,502 cycles
=====================================  ===============================================

The equivalence check proved all 18,082 registers' next states, clocks and resets, the 101
outputs and the 2,308 macro inputs equal to the synthesized netlist, and left nothing to random
simulation. The worst setup path runs from the update unit's load into a register-file entry, the
worst hold into ``u_pilot_a``'s data pins at the fast corner. The own checks on the same layout
passed: all 8 chains and 18,082 flops shift (228 s), the clock tree has 2.585 ns of insertion
delay and 0.381 ns of skew at the slow corner on the final extraction over all 17,517
``core_clk`` sinks (1.258 ns and 0.227 ns at the fast corner), the four-state run, the register
file at 11.0% with +0.383 ns of read slack, the SRAM inputs' hold at 71 ps or more (into
``u_pilot_a``), 626 nets round the Gram rows' ends, the picture of the final DEF, and the
delay-refinement check as a listed miss.

The release run on the same layout, ``signoff run signoff/fsync.toml --release --out
build/signoff-release-1.2`` in the project's folder, took 58 minutes beside other runs, compared
the lock (3 of 3) and the figures with ``runs/signoff.csv`` (``record`` passed, 16 of 16), and
ended::

    SIGNOFF PASS fsync: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.3
-----------

Commit ``5412a53``, final DEF ``f6f7fbb36d79``. ``make signoff SIGNOFF_FLAGS=--record`` in a fresh
clone beside the project, so that the lock was compared too, ended::

    SIGNOFF PASS fsync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The same final DEF, rebuilt by ``make final`` in the project's folder on a later machine, then
took the release run, ``signoff run signoff/fsync.toml --release --out build/signoff-release-1.3``.
A first try was stopped by the machine running out of memory beside other layout runs. The
second took 49 minutes, compared the lock (3 of 3) and the figures with ``runs/signoff.csv``
(``record`` passed, 16 of 16), and ended::

    SIGNOFF PASS fsync: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures below are from its ``report.json``.

=====================================  ===============================================
Figure                                 Release 1.3
=====================================  ===============================================
Setup, ``func``, slow / typ / fast     +0.258 / +1.803 / +2.468 ns
Hold, ``func``, slow / typ / fast      +0.317 / +0.198 / +0.111 ns
Setup, ``shift``, slow                 +2.148 ns
Router violations, DRC markers         0, 0
Clock latency, skew (registers)        2.294 ns, 0.301 ns
Clock slew at the registers (typical)  60.6 ps
Static IR drop, VDD and VSS            0.12% (1.45 mV), 0.10% (1.15 mV)
Power on the workload                  111.7 mW
Cells synthesized, placed              151,549, 187,370
Cell area, macro area                  2,777,709 um2, 757,037 um2
Wire length, vias                      11.14 m, 1,468,668
Mutants caught, all and control        100%, 95%
Coverage, lines and branches           99.87%, 99.68%
Workload frame                         23,502 cycles
=====================================  ===============================================

The equivalence check proved all 18,082 registers' next states, clocks and resets, the 101
outputs and the 2,308 macro inputs equal to the synthesized netlist; the 208 spare flops drive no
function and are not among its registers. The worst setup path runs from the update unit's load
into a register-file entry, the worst hold into a scan input of the update unit's multiplier at
the fast corner. The own checks on the same layout passed: all 8 chains and 18,290 flops shift
(310 s), the clock tree has 2.394 ns of insertion delay and 0.330 ns of skew at the slow corner
over all 17,725 ``core_clk`` sinks (1.126 ns and 0.176 ns at the fast corner), the register file
at 10.9% with +0.334 ns of read slack, the SRAM inputs' hold at 140 ps or more, 633 nets round the
Gram rows' ends, the spare cells (22 items), the outline against release 1.2, the picture of the
final DEF, the four-state run, and the delay-refinement check as a listed miss.

Release 1.4
-----------

Commit ``6753113``, the all-layer change on release 1.3's final layout, patched DEF
``9ad8f25ea4b8``. ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone beside the project,
with an empty build folder, rebuilt release 1.3's final DEF ``f6f7fbb36d79``, patched it and ran
the change's configuration, ``signoff/fsync_eco.toml``, in 34 minutes. It ended::

    SIGNOFF PASS fsync_eco: 30 passed; not applicable: rebuilt, levels, faults, record

=====================================  ===============================================
Figure                                 Release 1.4
=====================================  ===============================================
Setup, ``func``, slow / typ / fast     +0.202 / +1.803 / +2.468 ns
Hold, ``func``, slow / typ / fast      +0.316 / +0.198 / +0.111 ns
Setup, ``shift``, slow                 +2.135 ns
Frozen against release 1.3's DEF       8 of 8: placement, clock tree, pins, outline,
                                       TopMetal1, TopVia1, TopMetal2, TopVia2
Cells added, removed, moved, resized   91, 0, 0, 0
Nets rerouted                          271
Router violations, DRC markers         0, 0
Clock latency, skew (registers)        2.295 ns, 0.301 ns
Static IR drop, worst rail             0.12% (1.45 mV)
Power on the workload                  111.756 mW, +0.015% against release 1.3
Cells synthesized, placed              151,418, 187,461
Cell area, macro area                  2,778,667 um2, 757,037 um2
Wire length, vias                      11.15 m, 1,469,857
Mutants caught, all and control        100%, 95%
Coverage, lines and branches           99.87%, 99.69%
Workload frame                         23,502 cycles
=====================================  ===============================================

The equivalence check compares the patched layout with the patched RTL's synthesis, 18,084
registers, and the rtl check with the patched RTL. The own checks on the same layout ended with
``own checks: PASS``: all 8 chains and 18,290 flops shift with the two used spare flops in them
(149 s), the spare check passes its 22 items with ``spare_y03_x06_flop1`` and
``spare_y06_x07_flop0`` named as used, the outline hashes as release 1.2's, the patched RTL's
four-state run passes, and the patched final netlist is proved equal to the patched RTL's
synthesis with the spare map, which is proved equal to the patched RTL. The clock tree is release
1.3's, as the frozen check shows, with 2.395 ns of insertion delay and 0.330 ns of skew at the
slow corner on the final extraction.

The first release run of release 1.4, ``signoff run signoff/fsync_eco.toml --release`` in the
project's folder, failed the bench, coverage, mutants and gate-level simulation on one run::

    fail run/test=full_scale,cases=cases: BENCH FAIL result 0 (skipped 0 after frame 0) matches no captured frame (core cycle 7183, time 47882000), after: run full_scale: 3978 stimulus entries, 2132 derotated samples, 6 captured frames expected
    SIGNOFF FAIL fsync_eco (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels, faults

The patched testbench had met release 1.3's ``full_scale`` cases, 6 frames where the patched run
has 38. After the patch changed, ``make eco-final`` had copied and patched the sources again for
synthesis alone, and only ``make eco-patch`` writes the patched model's cases, so the copy held
release 1.3's. A fresh clone's ``make signoff`` runs ``eco-patch`` first and was not affected.
The patched design file is now written only after the cases, ``make eco-patch`` rewrote them, and
the sign-off's bench passed again (16 of 16) before the release run was repeated.

The second release run, after the fix, took 31 minutes, compared the lock (3 of 3) and the figures
with ``runs/signoff.csv`` (``record`` passed, 17 of 17), and ended::

    SIGNOFF PASS fsync_eco: 31 passed; not applicable: rebuilt, levels, faults

Release 2.0
-----------

The first whole run of release 2.0, ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit ``6e17835``, failed only the ``rtl`` check (27 passed), on the final DEF ``31336257c27a``.
The second, after the open row was added, ran on a fresh clone of commit ``7674427`` with the same
DEF and ended ``SIGNOFF OPEN`` with the same figures. Its own clock-tree check read 0.503 ns of
skew at the slow corner, over the 0.50 ns target (*SRAM clock offsets in the change stage*).

The third run, on a fresh clone of commit ``47884e6`` with an empty build folder, rebuilt the
layout with the change stage's SRAM clock step (final DEF ``e6c2630d62ae``), took 41 minutes
with synthesis, the flow and the own checks, and ended::

    OPEN  rtl          5 of 6 items passed, 1294 s
            fail registers: 314 of 19437 registers' next states differ from the RTL: ...
    SIGNOFF OPEN fsync (not signed off): 27 passed; open: rtl; not applicable: lock, frozen, rebuilt, levels, faults, record
    figures: bench_frame_cycles=23511 synth_cells=1.5639e+05 die_area_um2=5.5782e+06 core_area_um2=5.4762e+06
             cell_area_um2=2.9225e+06 wire_length_um=1.1115e+07 power_mw=120.94 period_ns=6.25
             setup_slack_ns=0.16655 hold_slack_ns=0.078505 timed_endpoints=82659 exceptions=13
             excepted_endpoints=2426 max_delays_ns=6.25
    own checks: PASS

The worst setup path is an SRAM read, ``u_pilot.u_pilot_b.u_macro/A_DOUT[44]`` to its read
register, and the worst hold path ends at ``u_gram.u_gram3.u_macro/A_DIN[34]``. Static IR drop was
0.17% on VDD and 0.14% on VSS. The ``rtl`` item and its evidence are in *Register-by-register
comparison with the RTL*.
