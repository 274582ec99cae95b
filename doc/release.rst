Release 1.0
===========

Release 1.0 of Parowan-FSYNC is the layout of commit ``817d596``: the RTL with the joint
Gauss-Newton delay step, synthesized to 172,185 cells, and layout run A in the frozen outline of
2,573.28 x 2,067.66 µm (final DEF SHA-256 ``c0553a6191fd``). Later commits change only documents,
the scan check's trace bound, the hand-off's constraint header and figure script, and the
recorded sign-off figures.
Run ``make signoff`` and ``make handoff`` on a checkout of this release to rebuild the layout and
the views.

Sign-off
--------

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
--------------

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
-------------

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
