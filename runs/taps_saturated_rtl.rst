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

