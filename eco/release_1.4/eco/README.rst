Release 1.4 patch
=================

Release 1.4 adds the status flag ``taps_saturated`` (bit 9 of word 0) to release 1.3 as an
engineering change on release 1.3's layout. Release 1.3's RTL, model, testbench and test cases
stay as they are, so that make still rebuilds its database. The RTL, model, testbench and case
generator changes of release 1.4 are one patch, ``taps_saturated.patch``, which make applies to a
copy of the sources. *Estimator*, section Saturation of the taps, names the values that set the
flag. The logic that the change adds to the layout is ``taps_saturated_logic.sv``, the same
function as the patched RTL's new lines with the registers left out, which the patch stage
synthesizes on its own and places beside the registers that it reads (*Specification*, section
Engineering change of release 1.4).

Building the patched copy
-------------------------

``make eco-patch`` does the following:

1. Copies the base files that the patch touches or that the bench and the case generator read
   (``design.json``, ``rtl/``, ``model/``, ``tb/``, ``tests/gen_cases.py``, ``tests/cases/``,
   ``tests/fourstate/`` and ``tools/fourstate.sh``) into ``build/eco/src``.
2. Applies the patch with ``patch -p1 --fuzz=0``. A hunk that fails, needs fuzz or lands at an
   offset stops the build, so the patch always applies to exactly the lines it was written
   against.
3. Writes ``build/eco/design.json``, the design file of the patched design, with the RTL, the
   bench and the model taken from the copy. Each run gets ``+cases=build/eco/src/tests/cases``.
4. Regenerates every run's test cases into the copy from the patched model and compares them with
   release 1.3's (``eco/compare_cases.py``). Each base run must keep its stimulus and its expected
   results, except bit 9 of word 0.

The copy is redone only when the hash of its inputs changes (``build/eco/inputs.sha256``), as
synthesis is. Note that ``make eco`` is the flow's engineering change stage, not this patch.

=========================  ======================================================================
Target                     Runs
=========================  ======================================================================
``eco-patch``              the copy, the patch, the design file and the test cases
``eco-bench-sim``          every run of the patched testbench in the simulator, in four states
``eco-signoff-bench``      ``signoff run signoff/fsync_eco.toml --only lock,design,bench``
``eco-mutants``            the sign-off's mutants on the patched design
``eco-coverage``           the sign-off's coverage on the patched design
``check-fourstate-eco``    the four-state check of the patched RTL
``measure-gaps``           the flag's two gaps on release 1.3's RTL and testbench
``measure-gaps-eco``       the same gaps, and when each hit reaches the flag, on the patched copy
=========================  ======================================================================

The change
----------

Bit 9 is set when b at its load, x in the best hypothesis's solve or a tap correction of a step
that was taken stands at +131,071 or -131,072 in either part, in the cycle after its register was
written (*Estimator*, section Saturation of the taps). In the update unit, ``at_bound`` tests a
value, and three terms read the registers as they are written: ``load_i`` and ``load_q`` in the
``load_write`` cycle, ``solution_new`` in the ``sweep_valid[5]`` cycle, and ``best_data`` while
``correction_written``, ``correct_write`` delayed by one cycle, is high. ``solve_saturated`` holds
a bound of b or x from its cycle to the next ``load_start``, and a hit wins over that clear. The
sequencer loads bit 9 from ``solve_saturated`` when ``copy_start`` copies the best hypothesis's x
into ``best_taps``, and ``correction_saturated`` sets it. Both are written after the case
statement, so they win over ``est_start``'s clear. ``solve_saturated`` and ``correction_written``
are the only new registers, and neither has a reset. The load of c and the solve of G z = c in a
step set ``solve_saturated`` too, but nothing copies it afterwards.

The model counts, for each narrowing that sets the flag, the real and imaginary parts that stand at
a bound and, beside them, those that saturated (``narrowing_counts``): b in ``load_counts``, x in
``solve`` for every iteration, and the tap correction in ``joint_step``. The flag follows the counts
at a bound of the best hypothesis's b and x and of the corrections of the steps taken. The traces
keep each iteration's x and each correction before its saturation, so the case generator can tell
a value rounded exactly onto a bound from a saturated one.

New testbench frames
--------------------

The bench may hold 12 runs, and release 1.3 already has 12, so the new frames follow the base
frames of the ``full_scale`` run. The stimulus opcode ``0x18`` makes the bench check bit 9 of the
last result against the value that the case generator expects, beside the usual compare of the
whole result. The generator checks that each frame has the property that it claims, and prints
the model's counts and every value at a bound that sets the flag.

Frames 7 to 18 reach the bounds by saturating:

=========  ================================================================  ====
Frame      Stimulus                                                          Flag
=========  ================================================================  ====
7, 8       b saturates at its load in the real, then the imaginary part;     1
           the solve ends at x = 0 and the step is skipped
9, 10      x saturates in the solve in the real, then the imaginary part,    1
           b below full scale, no step
11         x just below full scale, no step                                  0
12         corrected taps just below full scale, step taken                  0
13, 14     the next tap amplitude up: only the tap correction saturates,     1
           in the real part, then (the channel turned a quarter) the
           imaginary part
15         c saturates at its load in a skipped step                         0
16         c and z saturate in a step taken, no correction at a bound        0
17         a hypothesis that is not the best saturates b                     0
18         the best hypothesis saturates x, a later one has no bound         1
=========  ================================================================  ====

The Gram matrices of frames 7 to 18 are made up for the purpose: the negative of a real one, a
quarter of the identity, and diagonal matrices that are positive for antenna A and negative for
antenna B, so that the solve of c ends at once and z stays 0 where the step is to be skipped.

Frames 19 to 38 put each value exactly onto a bound without saturating, as the only bound of the
frame, or one LSB inside. Their pilots hold one sample each, antenna A's at 0 and antenna B's at
8, so that at delay 0 each entry of b comes from one window sample, and B_SHIFT 12 lets b take any
value. A Gram matrix of 29,789 on the diagonal and one iteration give x = alpha b with alpha about
1.1. In a step, the window sample after those that form b enters only the error that N sums, so
it sets the step, and with it each correction, without moving b, x or z.

=========  ================================================================  ====
Frame      Stimulus                                                          Flag
=========  ================================================================  ====
19         b[0], the first entry loaded, exactly +131,071 in the real part   1
20         b[15], the last, exactly -131,072 in the imaginary part           1
21         b[0] at +131,070 and b[15] at -131,071                            0
22, 23     x[15], the last x of the solve, exactly +131,071 in the real      1
           part, then -131,072 in the imaginary part
24, 25     x[15] at +131,070, then at -131,071                               0
26         x[0], the first x, exactly +131,071 in the imaginary part         1
27, 28     the correction of x[15], the last before the header, exactly      1
           +131,071 in the real part, then -131,072 in the imaginary part
29, 30     that correction at +131,070, then at -131,071                     0
31         the correction of x[0], the first, exactly +131,071 in the real   1
           part (antenna B's pulse at reference sample 1)
32         the first hypothesis, not the best, leaves -131,072 in            0
           ``load_q`` and in ``solution_new``
33, 34     back-to-back estimates: the first leaves -131,072 in              1, 0
           ``solution_new``, the second has no bound
35         b at a bound in three hypotheses, abandoned by a core reset       none
           while ``solve_saturated`` and bit 9 hold 1
36         the next estimate, no bound                                       0
37         frame 35 again, with a sample reset while it is estimated         1
38         the next estimate, no bound                                       0
=========  ================================================================  ====

Results
-------

On the final patch, every run of the patched bench passed in the simulator in four states and in
``signoff run signoff/fsync_eco.toml --only lock,design,bench``, and the sign-off's coverage and
mutant checks and the four-state check passed. The sign-off drew no mutant in the new lines, so 24
mutants of the new logic were made by hand. The bench caught 23, and the last changes only a cycle
that no run reaches. ``make measure-gaps`` measures the two gaps that the flag must fit on release
1.3, and ``make measure-gaps-eco`` times the flag on the patched RTL. *Release 1.4 RTL, model and
testbench*, section Second definition, has the figures and the checks seen to fail.
