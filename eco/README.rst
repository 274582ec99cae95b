Release 1.4 patch
=================

Release 1.4 adds the status flag ``taps_saturated`` (bit 9 of word 0) to release 1.3 as a
metal-only change. Release 1.3's RTL, model, testbench and test cases stay as they are, so that
make still rebuilds its database. The RTL, model, testbench and case generator changes of release
1.4 are one patch, ``taps_saturated.patch``, which make applies to a copy of the sources.
*Estimator*, section Saturation of the taps, names the narrowings that set the flag.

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
=========================  ======================================================================

The change
----------

The update unit holds ``solve_saturated``, set when b saturates at its load or x saturates in the
solve, and cleared when a load starts. The sequencer copies it into bit 9 of its flags register
where it takes a hypothesis as the best. The tap correction of a Gauss-Newton step that is taken
sets the bit through ``correction_saturated``. The load of c and the solve of G z = c in a step use
the same path, but the sequencer does not copy the bit there, so they set nothing.

The model counts the saturated real and imaginary parts of each narrowing that sets the flag
(``load_saturations`` for b, ``x_saturations`` in ``solve``, ``correction_saturations`` for the
tap correction). It keeps the counts of each hypothesis, takes those of the best, and ORs in the
corrections of the steps taken. The counts of c and z stay in the trace of each step, where they
set nothing.

New testbench frames
--------------------

The bench may hold 12 runs, and release 1.3 already has 12, so the new frames follow the base
frames of the ``full_scale`` run. The stimulus opcode ``0x18`` makes the bench check bit 9 of the
last result against the value that the case generator expects, beside the usual compare of the
whole result. The generator checks that each frame exercises what it claims and prints the
model's counts of saturated components for each narrowing.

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
16         c and z saturate in a step taken, no correction saturates         0
17         a hypothesis that is not the best saturates b                     0
18         the best hypothesis saturates x, a later one nothing              1
=========  ================================================================  ====

The Gram matrices of frames 7 to 18 are made up for the purpose: the negative of a real one, a
quarter of the identity, and diagonal matrices that are positive for antenna A and negative for
antenna B, so that the solve of c ends at once and z stays 0 where the step is to be skipped.

Results
-------

On the final patch, every run of the patched bench passed in the simulator in four states and in
``signoff run signoff/fsync_eco.toml --only lock,design,bench``, and the sign-off's coverage and
mutant checks and the four-state check passed. The sign-off drew no mutant in the new lines, so
twelve mutants of the new logic were made by hand, and the bench caught all of them once frames
8, 10 and 14 were added. *Release 1.4 RTL, model and testbench* (``runs/taps_saturated_rtl.rst``)
has the figures and the checks seen to fail.

