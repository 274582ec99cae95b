Gauss-Newton step at half of GRID_STEP 0xFFFF in the layout of release 2.0
==========================================================================

A fault of the delay refinement was found with legal input at the ports after the capture
repairs had been laid out (*Capture repairs in the layout of release 2.0*). With ``GRID_STEP``
0xFFFF the step's limit is round(65,535 / 2) = 32,768 (*Estimator*, section Gauss-Newton
refinement). The update unit held the applied change in 16 bits, which the delay sums read as
signed, so a step toward positive delays clamped to 32,768, or an unclamped step of exactly
32,768, became -32,768. The result then gave the delay -32,768 (word 0, bits 31:16, 0x8000) and
taps corrected by -32,768, where the reference model gives 32,767 and taps corrected by 32,767.

Mend
----

Commit ``f833e98`` carries half of ``GRID_STEP``, the applied change and the sequencer's
saturating add in 17 signed bits. A 16-bit delay plus a 17-bit change of at most 32,768 in size
lies within -65,536 to 65,535, so the 17-bit sum cannot wrap before it saturates. ``make equiv``
proved the new netlist equal to the RTL from reset.

Case
----

The testbench's ``refinement`` run ends with the part ``half_grid_limit`` (commit ``4d2909f``),
since the sign-off's design check allows at most 12 runs. Both pilots are QPSK of amplitude 8,192
with a new symbol every sample, grid point 0 holds the Gram matrix of delay 0 and the table one
hypothesis at delay 0. ``GRID_STEP`` is 0xFFFF, ``GN_STEPS`` 1 and ``GN_FLOOR`` 1. Antenna A passes
one tap of 0 to 1 and antenna B one tap of 0.2 to 1.0 at about -1.2 samples, with noise of 1,500 to
7,000 on I and Q. The case generator prints::

    half_grid_limit: clamped step, step 36906 before the clamp, refined delay 32767
    half_grid_limit: step of exactly 32,768, step 32768 before the clamp, refined delay 32767

For the second frame the last reference sample of both pilots is 0, so the step's numerator is
linear in the window's last sample and its denominator does not depend on it. That sample is
solved for, so that the step rounds to exactly 32,768 and is not clamped.

In the four-state simulator the run fails on the RTL of commit ``06f9403``, before the mend::

    BENCH FAIL result 10 (skipped 0 after frame 10) matches no captured frame (core cycle 122254, time 764088000)

and passes with it (9 s). That run stops at the first frame. With the clamped frame left out of a
trial copy of the case generator, the exact step's frame (drawn anew from the same seed) fails on the
same RTL on its own::

    BENCH FAIL result 10 (skipped 0 after frame 10) matches no captured frame (core cycle 123299, time 770619000)

All 12 runs pass with the mend.

Layout
------

The mended RTL gave netlist ``923930f6eab1`` (156,808 cells, 19,603 registers, against 156,574 and
19,601 before). ``make final`` rebuilt every stage from the floorplan in release 2.0's frozen
outline, with no change of the flow (run 52). The starting utilization stays 61.97% of the core
(floorplan check, at most 62%).

============================================  ===========================  ===========================
Figure                                        Run 51                       Run 52
============================================  ===========================  ===========================
Route stage, setup, scaled extraction         -0.318 ns                    +0.115 ns
Second change round, setup / hold             +0.115 / +0.057 ns           +0.165 / +0.059 ns
Register clocks delayed by the change stage   0                            0
Sign-off setup / hold                         +0.215 / +0.078 ns           +0.254 / +0.074 ns
Power, workload                               118.69 mW                    119.92 mW
Final DEF                                     ``5f7578a10ae6``             ``ac0b5a880359``
============================================  ===========================  ===========================

The route stage's global-route repair stopped after its second round, at -0.108 ns against -0.096
ns after the first, and went on from the first. Its read paths of the register file, the worst at
the end of run 51's route stage, close at +0.115 ns here. The first change round delayed the clocks
of five SRAMs (offsets 0.323 to 0.391 ns before, 0.199 to 0.271 ns after). After the second round
the offsets of all ten lie between 0.193 and 0.273 ns, and no clock pin is over the slew limit.

``make signoff SIGNOFF_FLAGS=--record`` at commit ``4fbf019`` on this layout ended::

    SIGNOFF OPEN fsync (not signed off): 28 passed; open: rtl; not applicable: frozen, rebuilt, levels, faults, record

with ``goals 4 of 4 items passed`` and ``own checks: PASS``. The ``rtl`` check lists the same 314
row registers of the update unit's bank multipliers as on runs 48 and 51.

The sign-off's bench check noted that the 12 runs took 41 s in all, against its mark of 40 s above
which it calls the gate-level simulation and mutant runs slow; both passed in the same sign-off.
