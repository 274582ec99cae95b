Release 1.4 RTL, model and testbench
====================================

Release 1.4's RTL, model, testbench and case generator for ``taps_saturated`` are the patch
``eco/taps_saturated.patch``, applied to a copy of release 1.3's sources by ``make eco-patch``
(*Estimator*, section Saturation of the taps). The RTL part adds the update unit's
``solve_saturated`` and ``correction_saturated`` and loads bit 9 of the sequencer's flags register.
The runs below found no fault in it, so it went into the patch as first written.

Test cases
----------

The case generator of the patched copy rewrote all 12 runs. ``eco/compare_cases.py`` found every
base run's stimulus and derotated samples unchanged and its expected results equal to release
1.3's apart from bit 9 of word 0::

    core_reset: 8 base frames, 1 with only bit 9 changed [6], 0 added []
    full_scale: 6 base frames, 6 with only bit 9 changed [1, 2, 3, 4, 5, 6], 12 added [7, ..., 18]
    compare cases: pass, 12 runs differ from release 1.3 only in bit 9 of word 0 and in the frames added

The bench takes 12 runs at most, so the 12 new frames (``eco/README.rst``) follow the base frames
of ``full_scale``. Frame 6 of ``core_reset`` is cut by a core reset and never reported, so the six
base frames of ``full_scale`` are the base frames that show the flag set. The generator printed the
model's counts of saturated [real, imaginary] parts, for example::

    b alone, part 1: b [[0, 1]] and x [[0, 0]], c [[0, 0]], z [[0, 0]], corrections [None], flag 1
    correction alone, part 0: b [[0, 0]] and x [[0, 0]], c [[0, 0]], z [[6, 0]], corrections [[1, 0]], flag 1
    skipped step: b [[0, 0]] and x [[0, 0]], c [[3, 0]], z [[0, 0]], corrections [None], flag 0
    step taken, c and z saturate: b [[0, 0]] and x [[0, 0]], c [[12, 10]], z [[16, 16]], corrections [[0, 0]], flag 0

The skipped step's load of c saturates, so the RTL's ``solve_saturated`` is set at its end, and the
flag must stay 0. The near-full-scale frames reach 130,519 (x) and 130,914 (corrected taps) against
131,071 without a saturation.

Simulation
----------

==================================================  =============================================
Run                                                 Result
==================================================  =============================================
``make eco-bench-sim``, 12 runs in four states      ``bench sim: PASS, 12 runs``, 2 to 14 s each
Sign-off, ``--only lock,design,bench``              lock 3 of 3, design 14 of 14, bench 16 of 16,
                                                    the runs 65 s in all
Sign-off, ``--only mutants,coverage``               coverage 11 of 11, mutants 2 of 2, below
``make check-fourstate-eco``                        ``fourstate: PASS``, 377 core_clk cycles, 0
                                                    with an unknown control output
==================================================  =============================================

The sign-off's bench note says that runs over 40 s in all make gate simulation and mutants slow.
Release 1.3's bench took 54 s on the same machine, and the 12 frames add about 6 s to
``full_scale``.

Checks seen to fail
-------------------

- Release 1.3's RTL with the patched bench and cases: ``full_scale`` fails at its first result,
  ``got 0000001204000010, frame 1 expects 0000001204000210``.
- The patched bench with the expectation of frame 7 flipped in the stimulus: ``BENCH FAIL result
  6: taps_saturated is 1, expected 0``.
- ``eco/compare_cases.py`` with bit 10 of word 0 set in one expected result of ``noise_free``:
  ``compare cases: FAIL noise_free: frame 1 word 0 differs beyond bit 9 of word 0``.
- ``make eco-patch`` with one line added at the top of ``rtl/update_unit.sv``: the patch landed
  with an offset of one line, and the target stopped with ``eco: FAIL, eco/taps_saturated.patch
  does not apply exactly``.
- The four-state check of the patched RTL without a reset (``+reset_cycles=0``): ``fourstate:
  FAIL``.

Mutants of the new logic
------------------------

The sign-off draws its mutants over the whole RTL, and its draw for the patched RTL holds none in
the new lines. Twelve mutants of the new logic were therefore made by hand, each in a copy of the
patched RTL, and run on ``full_scale`` in Verilator. The first round left three alive: the tap
correction, the load of b and the solve's x each with the imaginary part left out. Every
saturating frame then saturated a real part. Frames 8, 10 and 14 were added, which saturate only
an imaginary part, and the second round caught all twelve:

==========================================================  ====================================
Mutant                                                      First failing result
==========================================================  ====================================
flag copied at every solve, not only the best               result 3
``solve_saturated`` not cleared at the load                 result 10
b's saturation left out                                     result 6
x's saturation left out                                     result 3
correction saturation taken without ``correct_write``       result 11
correction saturation left out                              result 12
flag not copied from the solve                              result 0
x's saturation taken one sweep stage early                  result 16
correction saturation of the real part only                 result 13
flag also copied in the Gauss-Newton solve                  result 11
b's saturation of the real part only                        result 7
x's saturation of the real part only                        result 9
==========================================================  ====================================

The hand mutants are not a sign-off check and are not kept in the repository. The sign-off's own
mutant and coverage figures follow.

Sign-off mutants and coverage
-----------------------------

``signoff run signoff/fsync_eco.toml -j 4 --only mutants,coverage`` on the final patch::

    PASS  coverage     11 of 11 items passed, 118 s
    PASS  mutants      2 of 2 items passed, 657 s
    all      100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
    control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside)
    survivor 94 (control): update_unit.sv:1577: u_estimator.u_update_unit.correct_count is never reset
    lines    99.874 % (at least 90), 1582 of 1584 covered
    branches 99.687 % (at least 90), 637 of 639 covered

The survivor is release 1.2's, and *Surviving mutants* (``mutants.rst``) gives the reason that no
test can catch it. The patch leaves ``correct_count`` and ``correct_stage`` as they were, and
``correction_saturated`` reads only ``correct_stage[4]``, which keeps its reset. The four points
not covered lie in ``round_shift_right``, outside the patch, and every new line is covered.

Not run: gate simulation, synthesis and every layout check of the patched design, which need the
change's netlist.


Second definition
-----------------

The first definition took the flag from the clamp selects in the cycle of each narrowing, and the
metal-only patch built on it missed setup by 3.347 ns (*Metal-only patch for taps_saturated*).
Release 1.4 therefore defines the flag again on the narrowed values as their registers hold them:
a value counts when it stands at +131,071 or -131,072 in the cycle after its register was written
(*Estimator*, section Saturation of the taps). The patch was rewritten for that definition and
replaces the one above.

Gaps on release 1.3
^^^^^^^^^^^^^^^^^^^

Release 1.3 fixes when the solve's bit can be copied and when word 0 is captured, so those gaps were
measured first. ``make measure-gaps`` binds a probe into ``estimator_core`` and runs every run of
release 1.3's testbench on release 1.3's RTL. Each edge is the one that ends the cycle in which
its condition is high. 3 of the 97 solves taken as best ended before their first sweep and wrote
no x::

    gaps: runs 12, results captured 63, solves taken as best 97, results with a correction 52
    gaps: solve, last x write to best cost load: min 4, max 4 edges
    gaps: solve, last x write to copy_start raised: min 5, max 6 edges
    gaps: solve, last x write to the edge that ends copy_start: min 6, max 7 edges
    gaps: correction, last best_data write to word 0 capture: min 2, max 2 edges
    gaps: load, entries whose load_write cycle found load_i and load_q holding that entry: 4176 of 4176

A detection staged through two registers before the flag would set bit 9 three edges after a
correction's write, one edge after word 0 is captured, so the corrections of x[14] and x[15] would
not reach their own result. The bound tests are therefore registered once: a value that counts in a
cycle sets ``solve_saturated`` or bit 9 at the end of that cycle. The solve's bit is copied at
``copy_start``, four cycles after it is needed, and the last correction reaches word 0 with no cycle
to spare. ``make measure-gaps-eco`` runs the same probe on the patched RTL, which gives the same
gaps, and a second probe that times each hit against the register that takes it::

    gaps: flag, copies after a hit of b or x: 25, edges from the hit to the copy min 5, with solve_saturated 1 in 25
    gaps: flag, captures after a correction hit: 6, edges from the hit to the capture min 1, with flags[9] 1 in 6
    gaps: flag, cycles in which load_start met a write of b or x: 0, in which est_start met a copy or a correction: 0
    gaps: flag, core reset in full_scale at edge 112872: sequencer state 2 and flags[9] 1 before it, solve_saturated 1
    gaps: flag, sample reset in full_scale at edge 117329: sequencer state 2, flags[9] 1, solve_saturated 1

The two resets of the new frames land, as intended, in the correlation of a later hypothesis of an
estimate whose first hypothesis has already set ``solve_saturated`` and bit 9.

Test cases
^^^^^^^^^^

The model counts values at a bound beside saturations, and the case generator checks every frame's
claim against the model's trace: which value stands at a bound, whether exactly or saturated, in
which entry, part and iteration, and that nothing else that counts does. The patched copy's
generator rewrote all 12 runs, and the base runs' results differ from release 1.3's only in bit 9,
in the same frames as under the first definition::

    core_reset: 8 base frames, 1 with only bit 9 changed [6], 0 added []; taps_saturated set in frames [6]
    full_scale: 6 base frames, 6 with only bit 9 changed [1, 2, 3, 4, 5, 6], 32 added [7, ..., 38]; taps_saturated set in frames [1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 13, 14, 18, 19, 20, 22, 23, 26, 27, 28, 31, 33, 35, 37]
    compare cases: pass, 12 runs differ from release 1.3 only in bit 9 of word 0 and in the frames added

Frames 19 to 38 (``eco/README.rst``) put b, the first and last x and the first and last correction
exactly onto a bound, and one LSB inside, for example::

    full_scale, taps_saturated last x exactly at -131072 in the imaginary part: ... bounds that count: x[15] Q -131072 in iteration 0 exact, flag 1
    full_scale, taps_saturated last correction one LSB inside +131071: ... largest tap 131070, bounds that count: none, flag 0
    full_scale: the first hypothesis leaves b[15] Q -131072 exact, x[15] Q -131072 in iteration 0 saturated

The frames on the first b, the first x and the first correction were added because a bound test
one cycle late, such as x at ``sweep_valid[6]``, misses only the first value written, and no frame
had a bound there. The hand mutant of that kind fails at result 25. Generating ``full_scale`` takes about 20 s, most of it in the search for the steps of the
correction frames, and ``make eco-patch`` about 31 s.

Runs
^^^^

==================================================  =============================================
Run                                                 Result
==================================================  =============================================
``make eco-bench-sim``, 12 runs in four states      ``bench sim: PASS, 12 runs``, 1 to 12 s each,
                                                    ``full_scale`` 7 to 12 s with 38 frames
Sign-off, ``--only lock,design,bench``              lock 3 of 3, design 14 of 14, bench 16 of 16,
                                                    the runs 32 s in all
Sign-off, ``--only coverage``                       11 of 11, lines 1,576 of 1,578, branches 636 of
                                                    638, the four points not covered in
                                                    ``round_shift_right``
Sign-off, ``--only mutants``                        2 of 2, all 30 of 30 caught, control 19 of 20,
                                                    none drawn in the new lines, 439 s
``make check-fourstate-eco``                        ``fourstate: PASS``, 377 core_clk cycles, 0
                                                    with an unknown control output
``make measure-gaps``, ``make measure-gaps-eco``    figures above
==================================================  =============================================

The frame figure is unchanged, ``FIGURE frame_cycles 23502`` in the ``workload`` run before and
after the patch, because the flag adds no cycle to the schedule. The control survivor is release
1.2's ``correct_count``, as before. The four-state check runs no estimate, but the testbench runs
in four states from power-up, so every run's first result shows that ``solve_saturated``, which has
no reset, is known by the time bit 9 takes it: ``load_start`` clears it before any copy.

Mutants of the new logic
^^^^^^^^^^^^^^^^^^^^^^^^

The sign-off's draw held no mutant in the new lines, so 24 mutants of them were made by hand, each
in a copy of the patched sources in a build folder, and run on ``full_scale`` and then, if it
passed, on the other 11 runs in the simulator:

==========================================================  ====================================
Mutant                                                      First failing result
==========================================================  ====================================
``at_bound`` tests +131,071 only                            result 1
``at_bound`` tests -131,072 only                            result 0
``at_bound`` takes +131,070 for +131,071                    result 0
``at_bound`` takes -131,071 for -131,072                    result 1
b counted without ``load_write``                            result 20
b counted a cycle early, in ``load_q``'s write               result 19
b's real part left out                                      result 6
b's imaginary part left out                                 result 7
x counted without ``sweep_valid[5]``                        result 16
x counted a cycle early, at ``sweep_valid[4]``              result 16
x counted a cycle late, at ``sweep_valid[6]``               result 25
x's real part left out                                      result 8
x's imaginary part left out                                 result 9
``solve_saturated`` never cleared                           result 10
``load_start``'s clear wins over a hit                      not caught
correction counted a cycle early, on ``correct_write``      result 15
correction counted without ``correction_written``           result 14
``correction_saturated`` registered once more               result 26
correction's real part left out                             result 12
correction's imaginary part left out                        result 13
bit 9 loaded from ``solve_saturated`` in every cycle        result 6
bit 9 ORed with ``solve_saturated`` at the copy             result 16
correction's set of bit 9 left out                          result 12
bit 9 never loaded at the copy                              result 0
==========================================================  ====================================

The survivor changes only a cycle in which ``load_start`` meets a hit of b or x. The sequencer
raises ``load_start`` after a correlation pass or a Gauss-Newton pass 1, when neither a load nor a
sweep runs, and the flag probe counted no such cycle in any run, so no testbench can tell the
mutant from the design. The same holds for the order of ``est_start``'s clear and bit 9's load and
set. The hand mutants are not a sign-off check and are not kept in the repository.

Checks seen to fail
^^^^^^^^^^^^^^^^^^^

- Release 1.3's RTL with the patched bench and cases: ``full_scale`` fails at result 0, which
  matches no captured frame.
- The first definition's RTL with the same bench: ``full_scale`` fails at result 18, frame 19, whose
  b is rounded exactly onto +131,071 without saturating. Its result, with bit 9 at 0, matches only
  frame 21, and the bench stops with ``BENCH FAIL result 18: frame 21, skipped 0, expected 2``.
- The patched bench with frame 19's expectation flipped in the stimulus: ``BENCH FAIL result 18:
  taps_saturated is 1, expected 0``.
- ``tests/gaps/measure_gaps.py --flag`` on the ``workload`` run alone, which has no bound:
  ``gaps: FAIL, the runs gave no copy or no capture after a hit``. On a hand mutant whose bench
  fails, and with ``--flag`` on release 1.3's RTL, which has no ``correction_saturated``: ``gaps:
  FAIL, the bench did not pass with the probe``.
- The case generator stops when a frame cannot be given its property. It stopped with ``no step
  puts the correction of x[0] at -131072`` until the frame on the first correction took a grid step
  of 2 samples and the target +131,071, which the window's own step reaches.

Not run: gate simulation, synthesis, equivalence and every layout check of the patched RTL, which
need the change's netlist and route. The scan shift simulation and the crossings check that cover
the used spare flops' resets (review item SC-12) wait for that layout too.
