Specification
=============

Parowan-FSYNC is the frame synchronizer and channel estimator of a space-time coded aeronautical
telemetry receiver. The receiver chip holds one copy of it, placed between the demodulator front
end and the space-time detector. The block removes the coarse frequency offset from the incoming
sample stream and passes the stream on to the detector. It also captures the pilot window of every
frame and, from the 128-bit pilot, estimates the 8-tap channel of each of the two transmit antennas
and their fractional differential delay, by a least-squares solve for each delay hypothesis.

Samples are 16-bit I/Q and arrive at up to 40 Msps (20 Mbps at two samples per bit) on a
valid/ready stream. Configuration arrives in-band on the same stream as typed packets. The ports,
packets, registers, the result packet, the effect of each reset and the outcome of colliding
requests are specified in *Interface*. This document gives the structure, the schedule, the
memories, the clocking and the floorplan that implement it.

The block is hardened flat as one level, ``fsync`` (top module ``fsync``), in IHP SG13G2. From
release 2.0 it is built as a speed grade of 160 MHz (6.25 ns) at the slow corner (1.08 V, 125 C),
and the same part also serves a chip that clocks it at 150 MHz (section `Speed grade at 160 MHz`_).
Releases 1.0 to 1.4 were built for 150 MHz. The RTL is SystemVerilog. Arithmetic is two's
complement fixed point, rounded half away from zero and saturated at every narrowing, and the RTL is
bit-exact against the reference model in ``model/``.

Data flow
---------

Input words cross from ``sample_clk`` to ``core_clk`` in an asynchronous FIFO at the west edge, and
everything after the FIFO runs on ``core_clk``. At 40 Msps a sample arrives at most every 3.75 core
cycles, so the front end has time to spare per sample. It must still accept one sample a cycle when
the FIFO drains after a stall on ``ds_ready``.

======================  ====================  ===========  ==========================================================
Unit                    Module                Clock        Function
======================  ====================  ===========  ==========================================================
Reset control           ``reset_ctrl``        both         Six reset synchronizers: both pins and the power-up
                                                           clear, each into both domains
Input FIFO              ``in_fifo``           both         16 words of 34 bits in flops, Gray pointers through
                                                           ``sync_cell``, a discard handshake after a reset
Packet decoder          ``pkt_decoder``       core_clk     Separates samples from configuration packets and writes
                                                           registers, memories and the hypothesis table
Phase accumulator       ``phase_accum``       core_clk     24-bit phase, stepped by ``FREQ`` for every sample,
                                                           cleared and given the new ``FREQ`` at the frame marker
Derotator               ``cordic_derot``      core_clk     Table-free CORDIC with octant folding, rotation
                                                           directions taken from the recoded phase, 4:2 compressor
                                                           trees and gain correction, one sample a cycle
Sample output           ``ds_out``            core_clk     Skid buffer for the derotated stream and the frame marker
Capture                 ``capture``           core_clk     Writes the pilot window that follows a marker into one
                                                           half of the sample history
Sample history          ``sample_history``    core_clk     Four 256x32 banks, two halves of 512 samples
Pilot reference         ``pilot_ref``         core_clk     Two 256x64 banks, antenna A and antenna B
Farrow resampler        ``farrow``            core_clk     Cubic Farrow filter that delays antenna B's reference and
                                                           gives its derivative
Gram store              ``gram_store``        core_clk     Four 256x64 banks, bank b feeds lanes 2b and 2b+1
Lane feed               ``lane_feed``         core_clk     Sample and reference delay lines and operand registers
                                                           toward the lanes
Lanes                   ``mac_lane``          core_clk     ``LANES`` complex MACs with 16-bit operands, a two-stage
                                                           multiplier and two saturating 40-bit accumulators
Register file           ``regfile``           core_clk     48 entries of 18-bit I/Q, six read and three write
                                                           ports, write-through bypass, standard cells only, kept as
                                                           its own hierarchy (``u_regfile``)
Update unit             ``update_unit``       core_clk     Dot products, reciprocal, alpha and beta, vector updates,
                                                           hypothesis cost
Best taps               ``best_taps``         core_clk     Copy of x for the best hypothesis so far
Sequencer               ``sequencer``         core_clk     Frame schedule, history-half ownership, hypothesis loop,
                                                           CG iterations, Gauss-Newton steps
Result packer           ``result_pack``       core_clk     Result packet on the estimate port
======================  ====================  ===========  ==========================================================

The derotator follows "FPGA Implementation of High Speed and High Precision Direct Digital
Frequency Synthesizer Based on Parallel_CORDIC" (Acta Electronica Sinica, 2014), sections 3.1 to
3.3. SRAMs, clock gates, synchronizers and reset synchronizers are instantiated only through the
wrappers ``sram_256x32``, ``sram_256x64``, ``clock_gate``, ``sync_cell`` and ``reset_sync``. The
SRAMs' BIST ports are tied inactive and ``A_DLY`` is tied high. The arithmetic of each unit is
described in *Front end*, *Estimator* and *Estimator parts*.

Estimation schedule
-------------------

The register file holds the solution x, the residual r and the search direction p, 16 complex
entries each. The 16 unknowns are antenna A's taps 0 to 7 followed by antenna B's taps 0 to 7. The
Gram store holds the 16x16 Gram matrix at eight delay grid points. A hypothesis names a grid point
and a delay for antenna B's reference, and the table holds up to 12 of them.

For each hypothesis the lanes first correlate the captured window with antenna A's reference and
then with antenna B's reference through the Farrow resampler. Correlation takes 4,096/``LANES``
cycles. A conjugate-gradient solve of at most 16 iterations follows, each of 256/``LANES`` + 40
cycles. The best hypothesis is kept in ``best_taps`` and seeds one Gauss-Newton step taken jointly in
the delay and the taps, after which the result packet is sent.

Two latencies are fixed, because each iteration needs the result of the one before:

- From the last Gram read of an iteration, the new p[0] must be readable in the register file
  within 40 cycles.
- A register-file write must be readable in the next cycle. A read issued in the cycle of a write
  to the same entry returns the new value through the bypass.

An assertion in the sequencer checks the 40-cycle bound in every iteration of every simulation.
The tail as built, the register-file port use cycle by cycle and the Gauss-Newton arithmetic are
given in *Estimator*. The frame budget below uses the full 40 cycles, so a shorter tail only adds
margin.

A frame of 3,328 bits at 20 Mbps lasts 166.4 µs, which is 24,960 core cycles. With eight lanes the
estimate fits as follows.

==============================================  ==============  ===========  ===========
Step, eight lanes                               Cycles each     Count        Cycles
==============================================  ==============  ===========  ===========
Correlation                                     512             12           6,144
CG iteration                                    72              12 x 16      13,824
Pipeline fill, last x update and cost compare   32              12           384
Joint Gauss-Newton step                         3,700 at most   1            3,700
Result packet                                   32              1            32
Total                                                                        24,084
==============================================  ==============  ===========  ===========

That leaves 876 cycles, or 3.5% of the frame. As built, a hypothesis takes 1,655 cycles against the
1,696 allowed here, because correlation and the load of b take longer than planned and an iteration
takes less, and the joint step takes 3,628 cycles in the estimator's unit bench. *Estimator*, section Frame
budget, gives the steps as built and the count that its unit bench measured. The top-level
testbench's workload run measures the figure that counts. It prints ``FIGURE frame_cycles N``, where
N is the largest count over its frames of core cycles from the end of capture to the last word of
the result packet, with 12 hypotheses of 16 iterations each. The sign-off records it as
``bench_frame_cycles`` and holds it to the goal in `Targets`_. The measured figure is kept in the
run table in ``runs/``.

Delay refinement
----------------

Gauss-Newton refines the delay of the best hypothesis by one step taken jointly in the delay and
the taps. A step with the taps held does not work. The solve leaves the residual orthogonal to the
16 shifted references, and the derivative of the model with respect to the delay lies almost in
their span, so such a step barely moves the delay.

The model of the window is m = S x over the 263 model samples. S holds the 16 shifted references,
antenna B's delayed by tau through the Farrow resampler, and a positive tau delays antenna B. The
residual is e = y - m. The Farrow slope is the derivative in time, so the derivative of the model
with respect to the delay is D = -(slope convolved with antenna B's taps). With G the Gram matrix
of the best hypothesis's grid point and z the solution of G z = S^H D, one step gives

.. code-block:: text

   E'   = |D - S z|^2
   tau' = tau + Re((D - S z)^H e) / E'
   x'   = x - z (tau' - tau)

The step takes three passes over the window in the lanes and the update unit:

1. The lanes form D sample by sample from the Farrow slope and antenna B's taps, and accumulate
   c = S^H D and the energy E of D.
2. The update unit solves G z = c by CG in at most 16 iterations, in the register file's x, r and
   p, while the best taps stay in ``best_taps``.
3. The lanes form e and D - S z again and accumulate E' and N = Re((D - S z)^H e). The update unit
   then forms the step, clamps it and writes x' to ``best_taps``.

D is stored nowhere, so passes 1 and 3 both form it. E' is the window energy of D - S z rather
than E - Re(c^H z), because G is rounded to 16 bits in the Gram store and the difference cancels
up to 8 bits (E / E' reached 321 in the study below). The energy cannot go negative, and an inexact
z changes it only in the second order. The numerator uses D - S z rather than D because a solve of
at most 16 iterations leaves S^H e not quite zero.

The step is skipped when E' is at or below the floor max(``GN_FLOOR``, E >> 16, 1). The result
then carries the best hypothesis's delay and taps unchanged, with ``gn_skipped`` set. A shift of 16
keeps the floor well below the E' of any usable step, since the largest E / E' in the study is
about 2^8.3. A step that is taken is clamped to half of ``GRID_STEP``, with ``gn_clamped`` set,
and the taps are corrected by the clamped change. Only one step fits the frame with 12
hypotheses, so ``GN_STEPS`` must be 1.

Capture range and accuracy
~~~~~~~~~~~~~~~~~~~~~~~~~~

With the taps solved again at each delay, the cost is far from quadratic in the delay, so one step
corrects a start error only within a capture range. The figures below come from
``tests/unit/estimator/joint_step_study.py``, which takes one step in floating point with the
project's pilot (amplitude 8,192), the model's Farrow resampler and the Gram store's 16-bit G. The
table gives the largest distance from the least-squares delay at which the step lands, for starts
within the given distance of it, over true delays of -0.37, 0, 0.2 and 0.45 sample. Noise is the
standard deviation of I and of Q in LSB.

====================================  ===================  ========================  ========================
Start within, samples                 Antenna B alone,     Both antennas, 8-tap      Both antennas, 8-tap
                                      one tap, no noise    channels, noise 200       channels, noise 1000
====================================  ===================  ========================  ========================
0.025                                 0.0025               0.016                     0.010
0.05                                  0.011                0.019                     0.019
0.1                                   0.031                0.043                     0.091
Least-squares delay from true delay   0.0001               0.012                     0.067
====================================  ===================  ========================  ========================

The capture range is 0.05 sample. From within it one step lands within 0.011 sample of the
least-squares delay without noise, and within 0.02 sample at these noise levels.

From 0.2 sample off, one step of the fixed-point model with antenna B alone, one tap of 0.8 and
the hypothesis and its Gram matrix at delay 0 lands at +0.136 for a true delay of +0.2 sample
(0.064 short) and at -0.230 for -0.2 (0.030 beyond), with the pilot of
``tests/unit/estimator/delay_refinement_check.py``. The delay-refinement check at 0.2 sample
therefore fails and is on the pending list. The landing depends on the pilot. Over 1,000 other
pilots of the same form, a QPSK symbol per bit at two samples per bit, it was +0.132 to +0.141 and
-0.234 to -0.220, and over 1,000 pilots with a new QPSK symbol in every sample, +0.084 to +0.163
and -0.234 to -0.226 (``joint_step_study.py --fixed-point``).

Two effects limit the range. The cubic Farrow resampler's slope is continuous within a sample but
jumps at whole-sample delays, by 66% of its norm for the project's pilot, and a delay of exactly n
samples takes the slope of the section below it. A step that starts on the other side of a
whole-sample delay from the least-squares delay therefore uses the wrong slope, and such starts
give the larger figures of the noise columns. The tap correction is exact only to first order, so
with noise the window residual can rise slightly after a step that improves both delay and taps.
The fixed-point model showed a rise of 0.5% with both antennas, noise 200 and a start 0.04 sample
off.

Hypothesis spacing
~~~~~~~~~~~~~~~~~~

The best hypothesis must start inside the capture range, which sets the spacing of the hypotheses'
delays (*Interface*, section Hypothesis packets). The same study placed hypotheses at multiples of
a spacing, each with the Gram matrix of its own delay, and swept the true delay from -0.25 to
+0.25 sample. The table gives the largest distance of the best hypothesis from the true delay and
the largest landing error after its step, with the reset value of ``GRID_STEP``.

=======  ===============================  ===============================
Spacing  Antenna B alone, one tap, no     Both antennas, 8-tap channels,
         noise, start and landing         noise 200, start and landing
=======  ===============================  ===============================
0.05     0.054 and 0.006                  0.109 and 0.032
0.1      0.071 and 0.013                  0.134 and 0.049
0.2      0.121 and 0.038                  0.134 and 0.057
0.25     0.146 and 0.046                  0.159 and 0.102
=======  ===============================  ===============================

These are the largest figures over the study's channels, one draw of pilots and channels (seed 23)
at 41 true delays, and they are not bounds. The fixed-point model was measured over 2,000 trials
by ``joint_step_study.py --fixed-point``, each with its own random pilots, 8-tap channels on both
antennas, noise 200 and true delay, drawn evenly from -0.175 to +0.175 sample. Eight hypotheses
lay at -0.175 to +0.175 sample in steps of 0.05, each with the Gram matrix of its own delay, with
``GN_STEPS`` of 1 and the reset ``GRID_STEP``. The window was delayed either through the model's
Farrow resampler, as in the tables above, or by an exact fractional delay (windowed sinc). The
table gives, by the distance of the best hypothesis from the true delay, the share of trials whose
refined delay landed within 0.02 and 0.05 sample of the true delay, and the largest error seen.

======================  ==========================  ======  ===========  ===========  =======
Window delay            Best hypothesis from true   Trials  Within 0.02  Within 0.05  Largest
                        delay, in spacings
======================  ==========================  ======  ===========  ===========  =======
Model's Farrow          0.5 at most                 1,278   97.3%        99.9%        0.055
Model's Farrow          0.5 to 1.5                  623     89.9%        99.8%        0.064
Model's Farrow          Over 1.5                    99      57.6%        83.8%        0.151
Exact (windowed sinc)   0.5 at most                 816     49.8%        87.0%        0.126
Exact (windowed sinc)   0.5 to 1.5                  999     27.3%        77.1%        0.219
Exact (windowed sinc)   Over 1.5                    185     23.2%        54.1%        0.164
======================  ==========================  ======  ===========  ===========  =======

This is a measurement over 2,000 trials, not a bound. A best hypothesis more than 1.5 spacings
from the true delay came in 5% of the trials with the Farrow delay and 9% with the exact delay, up
to 0.235 sample away. Such a start is not held to the capture range's accuracy. With the Farrow
delay, every such step landed closer to the true delay than it started, just over half of them
within 0.02 sample and one in six more than 0.05 off. With the exact delay, 5 of the 185 landed
farther off than they started. The exact delay widens every landing, also from the nearest
hypothesis, because the estimator fits the cubic Farrow resampler, which is not flat near the
Nyquist frequency (*Estimator*, section Limitations).

The best hypothesis is the one with the largest cost, which is not always the nearest. With both
antennas, the 16-bit rounding of G changes the cost by more than it differs between neighbouring
hypotheses, so the best hypothesis can start more than half a spacing away. With exact Gram
matrices it started within 0.034 sample at a spacing of 0.05. A Gram matrix computed at another
delay than the hypothesis's misleads both the solve and the step. A difference of 0.01 sample moved
the one-tap landing by 0.01 sample, and 0.05 sample moved it by up to 0.18.

Cycles
~~~~~~

The cycles of one joint step by pass, as planned and as measured by the estimator's unit bench in
its ``workload`` case, are below.

==========================================================  ==============  ==============
Pass                                                        Planned         Measured
==========================================================  ==============  ==============
1, D, E and c at 24 products a sample                       about 1,125     1,092
Load of c into the register file                            included        40
2, G z = c in 16 iterations of 66 and the last sweep        about 1,114     1,074
Reading z into the lanes                                    included        18
3, e, D - S z, N and E' at about 40 products a sample       about 1,400     1,362
Step, clamp and tap write                                   about 50        41
One joint step                                              about 3,690     3,628
==========================================================  ==============  ==============

With 12 hypotheses of 16 iterations and the result packet, the testbench's workload run measures
``frame_cycles`` at 23,511 of the 24,960 cycles of a frame (the unit bench counts 23,508 from its
own start cycle). Releases 1.0 to 1.4 took 23,502, and the six-stage Farrow of release 2.0 added 9
cycles to the step (section `Frame budget at 160 MHz`_). A second joint step does not fit with 12 hypotheses. With eight hypotheses, the
most that have a Gram matrix at their own delay, two steps fit.

Checks
~~~~~~

``make check-refinement`` runs ``tests/unit/estimator/refinement_checks.py`` on the fixed-point
model. Each case starts from one hypothesis at 0.1 sample whose Gram matrix is computed at that
delay.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Case
     - Passes when
   * - Antenna B alone, one tap of 0.8, true delay 0.0125 and 0.025 sample either side of the
       hypothesis
     - The delay lands within 0.004 sample of the true delay, every tap within 0.01 of the
       channel, and the window residual falls
   * - Both antennas, 8-tap channels, noise 200, true delay 0.03 sample either side, two channels
     - The delay lands within 0.02 sample of the true delay, and the tap error and the window
       residual fall
   * - ``GRID_STEP`` of 1/32 sample, true delay 0.05 sample either side
     - The delay moves exactly 1/64 sample toward the true delay, with ``gn_clamped``
   * - ``GN_FLOOR`` at its largest value, one tap of 0.2
     - ``gn_skipped``, no step counted, and the delay and taps of the hypothesis
   * - Floor shift set to 0, so that the floor is E
     - As for ``GN_FLOOR``

With the sign of the tap correction reversed (option ``--flip-tap-sign``), every tap and residual
check fails while the delay checks still pass.

Memories
--------

The block has ten single-port SRAMs from the kit's SRAM library.

==============================  ===================================  =========================================  ====================================
Instance                        Macro                                Contents                                   Read pattern
==============================  ===================================  =========================================  ====================================
``u_hist0`` to ``u_hist3``      ``RM_IHPSG13_1P_256x32_c2_bm_bist``  1,024 samples in two halves of 512,        Four consecutive samples, one from
                                                                     sample n in bank n mod 4                   each bank, every fourth cycle
``u_gram0`` to ``u_gram3``      ``RM_IHPSG13_1P_256x64_c2_bm_bist``  Two Gram entries a word, 32 words per      One word from every bank each
                                                                     grid point in each bank, eight grid        cycle, eight entries a cycle
                                                                     points
``u_pilot_a``, ``u_pilot_b``    ``RM_IHPSG13_1P_256x64_c2_bm_bist``  Two reference samples a word, two copies   One word a cycle during correlation
                                                                     of 128 words, loaded by packets
==============================  ===================================  =========================================  ====================================

At the slow corner the macros' Liberty gives 5.15 to 5.3 ns from clock to ``A_DOUT`` over their
range of clock slew and load. With 5% OCV the worst read takes 5.3 x 1.05 = 5.57 ns, which leaves
0.48 ns of the 6.25 ns period (section `Budgets at 6.25 ns`_). Every SRAM output is therefore
registered by flops placed at the macro's pins, with no logic in between, and the history's bank
mux follows that register. The read
latencies, the bank mapping and the arbitration of configuration writes against reads are given in
*Front end*.

Clocks, resets and modes
------------------------

================  ============  ========  ===========  ===========  ==============================  ===========================
Clock             Period,       Period,   Setup        Hold         Enters                          Drives
                  func          shift     uncertainty  uncertainty
================  ============  ========  ===========  ===========  ==============================  ===========================
``core_clk``      6.25 ns       50 ns     0.2 ns       0.05 ns      South edge, within 450 µm of    Everything after the FIFO
                  (160 MHz)                                         the southwest corner
``sample_clk``    12.5 ns       50 ns     0.375 ns     0.05 ns      West edge, beside the input     FIFO write side and input
                  (80 MHz)                                          pins                            register
================  ============  ========  ===========  ===========  ==============================  ===========================

The two clocks are asynchronous to each other. Setup is checked at the slow corner and hold at
both the slow and the fast corner (1.32 V, -40 C). Signals cross between the domains only in the
input FIFO (its storage, its Gray pointers and its discard flag) and in the reset synchronizers.
Each crossing is bounded by a maximum delay instead of being cut.

The two resets, ``core_rst_n`` and ``sample_rst_n``, are active low. Each pin passes through a
``reset_sync`` into both domains, and the power-up clear, which is asserted only while both pins
are low, has a ``reset_sync`` of its own in each domain: six synchronizers in all. A reset is
asserted asynchronously in its own domain and reaches the other domain as a synchronous clear, so
no running logic samples a flop that is changing. Flops of one domain are cleared asynchronously
by the other domain's reset only through the power-up clear, while both resets are low. Both
resets are listed as reset crossings in ``func``. In ``shift`` they are held released, as the test
procedure does. What each
reset does at the ports is specified in *Interface*, section Resets, and the scheme is described in
*Front end*, section Input FIFO and resets.

======  ===========  =============  ===================  ===============================================
Mode    ``scan_en``  ``test_mode``  Clocks               Behaviour
======  ===========  =============  ===================  ===============================================
func    0            0              160 MHz and 80 MHz   Normal operation
shift   1            1              20 MHz both          Scan shift. Clock gates are enabled through
                                                         their test pin from ``scan_en``, and the reset
                                                         synchronizers are bypassed by ``test_mode``.
======  ===========  =============  ===================  ===============================================

The design has full scan and clock gating throughout. Eight scan chains are stitched by placement,
chains 0 to 6 on ``core_clk`` and chain 7 on ``sample_clk``, so no chain crosses a clock domain.

The port budgets are counted from the mean clock arrival at the registers. The scan budgets are a
share of the period, 10 ns in shift. Every port is driven by ``sg13g2_buf_4`` and loaded with
20 fF, except the two clock inputs, which are driven by ``sg13g2_buf_8``.

=========================================  ==============  ===========================  ===========================
Ports                                      Clock           Input delay, min and max     Output delay, min and max
=========================================  ==============  ===========================  ===========================
``in_data``, ``in_type``, ``in_valid``,    sample_clk      0 and 5.0 ns                 0 and 5.0 ns
``in_ready``
``ds_data``, ``ds_frame``, ``ds_valid``,   core_clk        0 and 3.0 ns                 0 and 3.0 ns
``ds_ready``
``est_data``, ``est_last``,                core_clk        0 and 3.0 ns                 0 and 3.0 ns
``est_valid``, ``est_ready``
``scan_in``, ``scan_out``, ``scan_en``     chain's clock   0 and 20% of the period      0 and 20% of the period
=========================================  ==============  ===========================  ===========================

Floorplan
---------

Outline
~~~~~~~

Release 2.0 derives its outline again from its own netlist by the rule below, and its die is
2635.20 x 2116.80 µm (5.578 mm²) (section `Outline of release 2.0`_). The figures of this section are those of releases 1.0
to 1.4, which share one outline.

The outline was sized at RTL freeze and is frozen from then on, so that a later netlist is placed
within it and the die area stays within the locked goal of 5,267,000 to 5,322,000 µm². It was set
from the cells of the synthesized netlist ``22f573d8c40d`` after the scan swap, at 62% starting
utilization and an aspect ratio of 1.25:1 (width to height). The macro areas come from the kit's
LEF:

- six 256x64 macros of 784.48 x 118.78 µm, 6 x 93,180.5 = 559,083 µm²
- four 256x32 macros of 416.64 x 118.78 µm, 4 x 49,488.5 = 197,954 µm²

The netlist has 2,237,670 µm² of cells, and the scan registers add 238,238 µm², so 2,475,908 µm²
of cells and 757,037 µm² of macros must fit. At 62% the core needs 3,232,945 / 0.62 = 5,214,427 µm²,
which at 1.25:1 is 2,553.04 µm wide and 2,042.44 µm high. Rounded up to whole sites (0.48 µm) and
rows (3.78 µm), the core is 2,553.12 x 2,044.98 µm = 5,221,079 µm², at 61.9% and 1.248:1. A margin
of 10.08 µm on the west and east sides and 11.34 µm on the south and north sides gives a die of
2,573.28 x 2,067.66 µm = 5,320,668 µm².

=====  ======================================  ==============
Box    Corners (µm)                            Setting
=====  ======================================  ==============
Die    (0, 0) to (2,573.28, 2,067.66)          ``DIE_AREA``
Core   (10.08, 11.34) to (2,563.20, 2,056.32)  ``CORE_AREA``
=====  ======================================  ==============

The flow takes both boxes as they stand and no longer sizes them from the netlist. The floorplan
stage reports the starting utilization of the netlist that it is given, the density of each region
and of each placement region, and it fails when a region exceeds 65%. A netlist that grows
therefore shows up as a higher starting utilization and denser regions, not as a larger die. The
floorplan check in CI holds the die and core to these settings, the die area to the goal and the
core to 1.25:1, and fails when the starting utilization exceeds the 62% that the outline was sized
for.

The netlist with the joint delay step (``90ff85e84908``, 172,185 cells, 2,357,537 µm² of cells and
2,620,001 µm² after the scan swap) started at 64.7% in this outline. With the rows below, the
floorplan script gave band N 90.72 µm, band C 1,254.96 µm and band S 170.10 µm (*Floorplan for
release 1.1*). Release 1.2's netlist (``f1354a1e3510``, 151,549 cells, 2,188,324 µm² of cells and
2,450,788 µm² after the scan swap) starts at 61.4%. The script would now size band N at 105.84 µm
and band S at 147.42 µm, so the heights of release 1.1 are set as ``BAND_HEIGHTS`` and every macro
stays where it was. At the start the regions are at 57.7% (N), 59.1% (C) and 48.5% (S).

Rows
~~~~

Every signal pin of both macros lies on Metal2 along the macro's bottom edge in the LEF, so R0 puts
the pins on the south side and MX on the north side. The macros are never rotated by 90 degrees,
because their supply pins run upright on Metal4. The macros block Metal1 to Metal4, so north-south
wiring crosses a macro row only in its gaps or beyond its ends. From the north, the core is built as
follows.

=====================  =============================================================================
y (µm)                 Contents
=====================  =============================================================================
1,937.54 to 2,056.32   Pilot row, R0, pins facing south: ``u_pilot_a`` at x 401.76 to 1,186.24,
                       ``u_pilot_b`` at x 1,386.24 to 2,170.72
1,833.30 to 1,924.02   Band N: pilot read registers and the reference pipeline
1,701.00 to 1,819.78   ``u_gram0`` and ``u_gram1``, R0, pins facing south, at the pilots' x
446.04 to 1,701.00     Band C, full width: lanes, lane feed, register file, update unit, best taps,
                       sequencer, result packer and Farrow resampler
327.26 to 446.04       ``u_gram2`` and ``u_gram3``, MX, pins facing north, at the pilots' x
143.64 to 313.74       Band S: FIFO, decoder, phase accumulator and derotator from the west end, then
                       capture, the history read registers and bank mux, and the derotated stream on
                       its way east
11.34 to 130.12        History row, ``u_hist0`` to ``u_hist3``, MX, pins facing north, x 656.64 to
                       2,443.20, 40 µm apart
=====================  =============================================================================

Every macro row therefore faces the band that uses it. The two macros of the pilot row and of each
Gram row stand 200 µm apart, centred on the core, and the gaps of the Gram rows (x 1,186.24 to
1,386.24) get soft placement blockages, so that they stay free for wiring. A gap of 200 µm has
about 417 upright tracks on each of Metal2 and Metal4, against 83 in the 40 µm gaps of release 1.0.

The gap follows from the nets that must cross the Gram rows. By unit, 882 nets join band N to band
C and 625 join band C to band S (the floorplan script counts them in ``plan.rpt``). With 40 µm gaps,
958 of the 1,271 nets that crossed a Gram row on the first global routes of release 1.0 went round a
row's end, some by 2.7 mm, and the repair rounds on the global routes chased those detours. With
200 µm gaps the row ends lie 392 µm from the core's edges instead of 472 µm, so the free width
across each row stays 984 µm, but most crossing nets can pass in the middle. On the first global
routes of the release layout, 650 of the 1,247 crossing nets passed through the gaps and 597 went
round the ends, with 112 mm of extra wire against 482 mm. The target of at most 479 round the ends
is not met (*Floorplan for release 1.1* gives the arrangements tried).

Band sizing
~~~~~~~~~~~

Each region is sized from the cells that it holds, and no region may exceed 65% density after
placement and before the clock tree. The region N holds band N with the pilot row and the Gram 0
and 1 row, and the region S holds band S with the Gram 2 and 3 row and the history row. The floorplan
script assigns every cell to a region by its unit, sets the heights of bands N and S so that those
regions are slightly emptier than the average, and gives band C the remaining height. Every macro
has a 10 µm placement halo. The script fails when a region exceeds the limit, and the placement
reports each region's density on every run. For the release netlist:

======  ================  =====================  ============  ==================
Region  Cells with scan   Free area (mm²)        At the start  After placement
        (mm²)
======  ================  =====================  ============  ==================
N       0.246             0.434                  56.8%         64.3%
C       2.013             3.204                  62.8%         64.9%
S       0.361             0.634                  56.9%         61.4%
======  ================  =====================  ============  ==================

The free area of a region is its area less its macros and their halos. Band C carries the lanes
and lane feed (0.77 mm² of cells before the scan swap), the update unit (0.60 mm²), the register
file (0.27 mm²), the Farrow resampler (0.23 mm²), the sequencer, the best taps and the result
packer. Placement fills band N and the row ends beside it from band C, so region N places denser
than it starts.

Placement regions
~~~~~~~~~~~~~~~~~

The units are placed free. The floorplan script can hold units to placement regions
(``BAND_FENCES = 1``, with the units named in ``FENCE_UNITS``), and every arrangement that did so
lost setup: the regions lengthened the wire by 10 to 40%, and a register file held at the centre of
band C, next to the lanes, left setup 0.38 ns short after detailed routing where the free placement
met it with 0.22 ns to spare. Placed free, the register file stands in the southwest of band C and
band S, with the update unit north of it, the lanes in the middle of band C's northern half round
the Gram 0/1 gap, the lane feed east of them, and the sequencer, best taps and result packer
between the lanes and the Gram 2/3 gap. The Gram data needs no region, because every Gram output is registered at the macro's pins
and has a whole cycle to reach the lanes.

Pins
~~~~

============  ======================================================  ==============================================
Edge          Ports                                                   Position
============  ======================================================  ==============================================
West          ``in_data``, ``in_type``, ``in_valid``, ``in_ready``,   Beside the front end, south of band C
              ``sample_clk``, ``sample_rst_n``
East          ``ds_data``, ``ds_frame``, ``ds_valid``, ``ds_ready``   Low, where band S ends (y 119 to 284)
East          ``est_data``, ``est_last``, ``est_valid``,              Beside the result packer, within band C
              ``est_ready``
South         ``core_clk``, ``core_rst_n``                            Within 450 µm of the southwest corner
South         ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``   West of the history row
============  ======================================================  ==============================================

That puts 38 pins on the west edge, 102 on the east edge and 20 on the south edge.

Clock tree
~~~~~~~~~~

``core_clk`` enters on the south edge near the southwest corner, far from the sinks at the centre
of band C. A trunk of five ``sg13g2_buf_16``, one every 500 µm, runs north along the core's west
edge, west of the history row and of the Gram rows' ends, and then east to the centre of band C
at (1,287, 1,074) µm, 2.31 mm in all. A balanced tree fans out from there, built with a skew limit
of 0.15 ns, which also keeps the setup repair after the tree from moving clock pins. Over all
``core_clk`` sinks, the ten SRAM clock pins included, the insertion delay from the pin must be at
most 3.0 ns and the skew at most 0.6 ns. The sign-off's clock figures count registers only, so the
project's own clock-tree script measures both over every sink, on placement estimates up to the
tree stage and on the stage's own extraction from routing on, at both corners. It runs on the final
layout in CI and in ``make signoff``, and fails above either limit. The layout is also held to a
skew of 0.50 ns at the slow corner on the final extraction, which leaves 0.1 ns for the difference
between the flow's extraction and the sign-off's. The release 1.2 layout has 2.585 ns of insertion
delay and 0.381 ns of skew there (0.227 ns at the fast corner), with 305 clock gates in the tree. ``sample_clk`` has a small local
tree in the southwest.

Power grid
~~~~~~~~~~

The grid has Metal1 rails along the cell rows and TopMetal1 straps, 2.2 µm wide, that run
north-south across the whole core, one VDD and one VSS strap in every 75.6 µm. The TopMetal1 straps
connect straight down to the rails through via stacks and are the block's supply pins. Over each
macro, Metal5 straps run east-west across the macro's upright Metal4 supply pins and connect up to
the TopMetal1 straps. TopMetal2 is left to the chip.

The first grid also had Metal5 straps across the cell rows. A via stack from a Metal1 rail up to
TopMetal1 cannot pass a Metal5 strap of the other net, so the rails beside such a strap were left
without a connection to TopMetal1. Metal5 is therefore used over the macros only, and every rail
reaches TopMetal1 directly.

The static IR drop must be at most 3% of the 1.2 V supply, 36 mV, on each of VDD and VSS. The
analysis feeds the block only where the chip's TopMetal2 straps cross the block's TopMetal1 straps
of the same net, and holds the supply ideal at those points. It assumes the chip's straps run
east-west at a pitch of 200 µm for each net, VDD from y = 100 µm and VSS from y = 200 µm, so ten of
each cross the block's 2,068 µm height. That gives 343 VDD and 340 VSS feed points on the release
1.1 layout, which are generated from the final layout (the TopMetal1 straps that cross the Gram gaps
end at the rows). Midway between two crossings a TopMetal1 strap is 100 µm from the nearest feed,
and its ends at the north and south edges can be up to 200 µm from one, depending on where the
chip's straps fall. The release run of the sign-off on release 1.1 gave these drops.

======  ================  ==============================================================
Rail    Static IR drop    Worst point
======  ================  ==============================================================
VDD     1.54 mV (0.13%)   Clock buffer in the gap between Gram 0 and 1, (1,370, 1,784)
VSS     4.02 mV (0.33%)   Cell in the gap between history banks 0 and 1, (1,085, 124)
======  ================  ==============================================================

In a hierarchy the drops of the levels add. The 3% is this block's own share, and the chip's grid
must hold its own drop to what the chip's budget leaves after it. *Integration notes* gives the
chip's side.

Signals route on Metal1 to Metal5. No signal or clock wire is placed above Metal5.

Sizing
------

``LANES`` sets the size, and the block is built with eight lanes. The requirements accept 2 to 10.
The row mapping can serve 2, 4 and 8, because the lanes must divide the 16 rows evenly and the Gram
store gives at most eight entries a cycle. Eight is the fewest lanes that meet the frame budget with
12 hypotheses. At four lanes one hypothesis takes 1,024 + 16 x 104 + 32 = 2,720 cycles, and 12 of
them need 32,640 cycles against the frame's 24,960. Only the mapping for eight lanes is written,
and any other value of ``LANES`` stops elaboration with an error (*Estimator*, section Lane count).

The block was first estimated at about 110,000 cells, before any unit was written. The synthesized
netlist replaces that estimate. Release 1.2's netlist has 151,549 cells at eight lanes (151,559
with the ten SRAMs), against release 1.1's 172,185, and this is the block's size. The table gives
each unit's cells and its cell area after the scan swap, from ``make area-report``, which counts
every logic cell for the unit whose registers or macros it feeds.

==========================  ========  ==========  ==========  ================  ================
Unit                        Estimate  Cells, 1.1  Cells, 1.2  Area, 1.1 (µm²)   Area, 1.2 (µm²)
==========================  ========  ==========  ==========  ================  ================
Update unit                 10,000    51,706      44,806      687,745           626,218
Eight lanes                 64,000    40,544      40,070      563,451           557,993
Register file               15,000    18,912      18,336      301,276           296,188
Front end                   10,000    19,796      13,717      321,925           274,591
Farrow                      11,000    20,413      20,751      237,365           242,288
Lane feed                   (Farrow)  11,744      8,003       282,807           254,176
Sequencer                   (Farrow)  4,333       2,348       92,182            76,490
History                               1,606       937         37,747            32,091
Result packer               (Farrow)  1,633       1,117       29,366            24,977
Best taps, Gram, pilot      (Farrow)  1,028       1,024       61,866            61,858
Top-level logic                       470         440         4,271             3,917
Total                       110,000   172,185     151,549     2,620,001         2,450,788
==========================  ========  ==========  ==========  ================  ================

The estimate of 11,000 cells covered the Farrow, lane feed, sequencer, best taps and result
packer together, and the history, Gram and pilot registers and the top-level logic had none. The update unit is four to five times its estimate. The 40-cycle tail of an
iteration handles four register-file entries a cycle, which takes eight multipliers and eight
rounding shifters. The lanes came out below their estimate, because each complex product is formed
from three real multipliers. The register file's cell area must stay at or below 30% of the
block's, and every run reports it together with the worst read-path slack of the register file.
The synthesized count is held to the locked ceiling of 220,000 cells in `Targets`_.

==========================  ===============  ===============
Cell class                  Area, 1.1 (µm²)  Area, 1.2 (µm²)
==========================  ===============  ===============
Registers, as scan flops    1,149,598        1,149,089
Hold multiplexer paths      126,317          5,485
Other logic                 1,172,088        1,168,339
Clock gates                 3,794            9,408
Tie cells                   22               22
Buffers                     67,989           31,355
Inverters                   100,193          87,091
Total                       2,620,001        2,450,788
==========================  ===============  ===============

Release 1.2 has the same 18,082 registers, of which 15,653 sit behind one of 305 clock gates
(9,422 behind 123 in release 1.1), and 277 still hold through a multiplexer. The joint delay step,
added after RTL freeze, had brought the count to 172,185 cells (172,195 in the synthesis report,
which counts the ten SRAMs). It added about 3,700 cells to the lane feed (the z taps, a third
operand register and the selects copied for each lane), 2,500 to the update unit (the remaining
energy, the step and the tap correction), 700 to the sequencer and about 100 to each lane.

Area recovery
-------------

The netlist of release 1.1 has 2,620,001 µm² of cells after the scan swap and starts at 64.7% of
the frozen core, above the 62% starting utilization that the outline was sized for. Release 1.2
brings the cells back to at most 2,480,000 µm² (62.0%) without a change of function, cycle count,
width, rounding, saturation, latency, interface or outline. The area report (``make
area-report``) gives the cell area of each unit by class, the registers that hold their value
through a multiplexer on their D input, and what each later stage adds. Registers are counted at
the scan flop's area, as the floorplan stage counts them.

=========================  =========  ==========  ========  =============  ==========  ==========
Unit (release 1.1)         Registers  Held by D   Gated     Hold cells     Logic       Total
                                                            (µm²)          (µm²)       (µm²)
=========================  =========  ==========  ========  =============  ==========  ==========
Update unit                3,635      2,369       798       39,587         416,728     687,745
Lanes                      3,200      0           3,128     0              360,208     563,451
Front end                  2,507      2,417       0         39,793         122,868     321,925
Register file              2,136      0           1,728     0              165,612     301,276
Lane feed                  3,274      1,600       3,192     23,123         51,503      282,807
Farrow                     678        0           0         0              194,106     237,365
Sequencer                  1,005      925         0         15,475         12,743      92,182
History, result packer     687        521         0         8,339          15,147      67,113
Best taps, Gram, pilot     960        0           576       0              902         61,866
Top-level logic            0          0           0         0              4,271       4,271
Total                      18,082     7,832       9,422     126,317        1,344,088   2,620,001
=========================  =========  ==========  ========  =============  ==========  ==========

"Hold cells" are the cells on the path from a register's Q back to its D, "logic" the other
combinational cells, clock gates, tie cells, buffers and inverters, each counted for the unit whose
registers or macros they feed. Of the 18,082 registers, 9,422 sit behind one of the 123 clock gates and 7,832 hold
their value through a multiplexer, which costs 126,317 µm² of cells. The scan registers alone are
1,149,598 µm², 44% of the cells.

On the release 1.1 layout, placement adds 153,921 µm² to the synthesized cells (repair buffers for
fan-out, slew and timing, and resized cells), the clock tree stage 111,656 µm² (the tree's
buffers and the repair after it) and the route stage 23,729 µm², so that 2,909,307 µm² of cells
stand before fill.

Changes
~~~~~~~

1. Clock gates for held words. Every word or bank of words that loads on one enable and holds
   otherwise gets a ``clock_gate`` on that enable, with ``scan_en`` on its test pin like the
   existing gates, and loses its hold multiplexer. The words are those of the report in the front
   end (the packet decoder's shadow and committed registers, the input FIFO's entries), the
   update unit and its multipliers, the lane feed, the sequencer, the history's read registers
   and the result packer. A word loaded from several sources gets the OR of its load conditions
   as the gate's enable and keeps a multiplexer only between the sources. A word with a
   synchronous clear, the clear that the other domain's reset brings included, has the clear in
   its gate's enable as well, so that it is cleared in exactly the cycles in which it was before.
   The tap words of the lane feed, which share one gate for each lane and are selected by the tap
   index, get one gate for each word in place of the lane's gate, so that no gate drives another.
   Words of fewer than four bits keep their multiplexer, because each gate adds a branch that the
   clock tree must balance, for a gain of 50 µm² at most. While a word holds, its registers'
   clock pins no longer toggle, and their share of the clock tree stops with them.
2. Synthesis effort. The netlist is mapped at the synthesis tool's high effort, which searches
   the sized cells longer. On the release 1.1 RTL it gave 36,006 µm² less area (168,189 cells
   with the ten SRAMs) and a worst slack of -1.548 ns on ideal clocks against -1.711 ns, for
   about four times the synthesis time.

At most 126,317 µm² of hold cells can go, less about 8,000 µm² for some 250 gates, and the two
changes do not simply add, since part of what the higher effort saves may lie in the hold
logic. The target therefore rests on the area report of the release 1.2 netlist, not on this
estimate. Should it fall short, the next candidates are the update unit's registers that hold
copies of one another (about 1,200 µm²), words of two and three bits, and the mapping effort
above high.

No register is added to or taken from any path, so every phase keeps its cycle count, the
iteration tail stays at 40 cycles and the register file's write is still readable on the next
cycle through the bypass. A gated word loads exactly in the cycles in which its old load or clear
condition was true. In ``shift`` the test pin opens every gate, so the scan chains hold the same
18,082 registers and stay balanced. Asynchronous resets stay on the registers as they are.

The gates' enables come from registers or a short decode of them, because a gate's clock pin is
reached before its registers' clock pins and the enable must settle before the rising edge at the
gate. A word whose enable comes out of long arithmetic or from an input port keeps its
multiplexer. The sign-off times every gate's enable in both modes. The tree builder balances the
new gated branches with the others, and the release 1.2 layout is held to the same skew and
insertion targets as release 1.1, judged first on a trial tree of the new netlist.

Each change is checked by the testbench and the unit bench bit-exact against the model, by the
mutants at the same thresholds, by coverage, by the four-state run and by equivalence of the
synthesized netlist to its RTL. The release 1.2 RTL is also compared with the release 1.1 RTL by
the equivalence checker, register by register, and what it cannot prove is listed. The power on
the workload is compared with release 1.1's at the typical corner.

The release 1.2 netlist has 151,549 cells and 2,450,788 µm² after the scan swap, 61.44% of the
core. Of the 7,832 held registers, 277 keep their multiplexer, and 305 clock gates serve 15,653
registers. The routed layout has 2,758,147 µm² of cells (release 1.1: 2,909,358 µm²) and draws
110.1 mW on the workload (143.9 mW). Each of the 13 changed modules is proved equal to its release
1.1 RTL by ``make equiv-release``. *Area recovery for release 1.2* in ``runs/`` records the runs.

Spare cells
-----------

Release 1.3 adds a fabric of spare cells to the base layers, with release 1.2's RTL, netlist,
outline, pins, supply pins and macro positions, so that a later change of function can be made on
the metal and via masks alone. The fabric is laid out by a rule that knows only the floorplan: a
regular grid over the standard-cell area, with one module of spare cells at each grid point.

Module
~~~~~~

Each module holds the cells that a small patch most often needs. Every cell is one of the
library's own, so that the patch is mapped like any other logic.

======================  =====  ===============================================================
Cell                    Count  Use in a patch
======================  =====  ===============================================================
``sg13g2_sdfrbpq_1``    2      New state, such as a sticky flag, with asynchronous reset
``sg13g2_nand2_1``      1      Any two-input function, with the inverters
``sg13g2_nor2_1``       1      Any two-input function, with the inverters
``sg13g2_xor2_1``       1      Compare or invert under control
``sg13g2_a21oi_1``      1      Set term of a flag, (a and b) or c, inverted
``sg13g2_o21ai_1``      1      Clear or enable term, (a or b) and c, inverted
``sg13g2_inv_1``        2      Polarity
``sg13g2_buf_4``        1      Repeater on a patch net of more than about 400 µm
``sg13g2_mux2_1``       1      Load enable of a spare flop, which has no clock gate
``sg13g2_antennanp``    1      Antenna diode on a long patch net
``sg13g2_tielo``        3      Gate inputs and flop data, at most 8 loads each
``sg13g2_tiehi``        1      Flop resets
======================  =====  ===============================================================

A module is 33.6 µm wide and two rows high, the flops in the lower row and the gates and ties in
the upper one. Its 16 cells take 252.2 µm², of which 29.0 µm² are tie cells. The Liberty fanout
limit of 8 applies to tie nets as well, so the 20 tied-low inputs share three tie cells and the
two resets share one.

Cells are named after their module and function, ``spare_y03_x07_nand2`` for the NAND gate of the
module in grid row 3 (from the south) and column 7 (from the west), and the tie nets
``spare_y03_x07_tielo_net0`` and so on. No other cell or net starts with ``spare_``.

Gate inputs are tied low and gate outputs are left open. Each flop takes its clock from the
``core_clk`` root like any other sink, its scan enable from ``scan_en``, and its data input tied
low and reset tied high, so in function it holds 0 and its output drives only the next scan input.
A patch rewires only D, RESET_B and gate pins, and never a clock, scan enable or chain net.

Grid
~~~~

The fabric may take the 29,212 µm² between release 1.2's cells after the scan swap and the 62.0%
starting utilization, 115 modules at most. The grid has 11 columns across the core, 232.1 µm
apart, and its rows follow the bands. Band C has six rows, 209.2 µm apart, bands N and S one row
each on their middle line, and each macro slab one row on its middle line, where a module keeps
clear of the macros, their halos and the Gram gaps.

=========================  =========  ===============  =======  ===============================
Band or slab               Grid rows  Row pitch (µm)   Modules  Farthest cell from a module (µm)
=========================  =========  ===============  =======  ===============================
C                          6          209.2            66       220
N, with the pilot and      1 + 2      one on each      11 + 9   230
Gram north slabs                      middle line
S, with the Gram south     1 + 2      one on each      11 + 7   329, east of history bank 3
and history slabs                     middle line
Total                                                  104
=========================  =========  ===============  =======  ===============================

The last column is the Manhattan distance from any free site to the nearest module's centre. A
patch net from the nearest module to a tapped net is therefore about 230 µm at most, well under
the 400 µm at which the repairs buffer a net, and a path through one spare gate spans at most
twice that. A net that must cross the core, such as one from the update unit to the result packer
of about 1 mm, takes a spare buffer from a module on its way every 400 µm or so.

The 104 modules take 26,229 µm², 1,664 cells, so the cells after the scan swap come to
2,477,017 µm² and the starting utilization to 61.94%. The floorplan stage reports both, and the
floorplan check holds the figure with the spares to 62%.

Insertion and protection
~~~~~~~~~~~~~~~~~~~~~~~~

The place stage inserts the modules after global placement, as fixed cells, so that legalization
moves the placed logic off them. It first gives each tie load of the netlist its own tie cell and
then inserts the modules, so that this repair never sees the modules' ties. The chains are then
stitched by location, and the 208 spare flops join the seven ``core_clk`` chains, which come to
2,530 and 2,531 registers each.

The gates, the tie cells and the tie nets are marked dont-touch when they are inserted, so that no
repair sizes, buffers or removes them. The flops are marked only once the clock tree is built,
because the tree builder stops on a flop that it may not touch. The change stage's removal of
buffers and inverters that drive nothing, and its retying of long constant nets, skip every cell
and net with the ``spare_`` prefix. The project's own check compares the spare cells of the
placed and the final layout by module and type.

Timing after routing
~~~~~~~~~~~~~~~~~~~~

From release 1.3 the route stage's repair rounds time the global routes with the wire capacitance
scaled as the sign-off reads the extraction, times 1.12 at the slow corner and 0.88 at the fast
one, and the stage reads its own extraction scaled the same way. The route stage should end within
0.10 ns of setup on that extraction, so that the change stage after it has little to do. The
change stage sizes cells before it delays any register's clock, and delays a clock only where
sizing left a register short, so that the base's clock tree stays as built wherever it can. Each
delayed register is listed in the stage's log.

Engineering change of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This section describes release 1.4 as it stands at commit ``6753113``. From release 2.0 the flag
is part of the RTL, and the patch, its stage, its make targets and its sign-off configuration are
kept in ``eco/release_1.4/`` and ``tools/release_1.4/``, outside the build and CI, and run at that
commit. A metal fix of the 150 MHz part starts from that commit.

Release 1.4 adds the status flag ``taps_saturated`` (bit 9 of word 0, *Interface*, section Result
packet, and *Estimator*, section Saturation of the taps) to release 1.3's routed layout. Release
1.3's RTL, testbench and scripts stay as they are, so that make still builds its database. The RTL,
model and testbench change is the patch ``eco/taps_saturated.patch``, which make applies to a copy
of the sources in ``build/eco/src``.

The change adds two registers to the update unit, the solve's sticky bit ``solve_saturated`` and
``correction_written``, and the logic that compares the freshly written narrowed values with the
two bounds of the 18-bit range. The flag itself is bit 9 of the sequencer's flags register, which
release 1.3 already has, held at 0, so only its data input changes.

The change is made on all layers. The added logic, ``eco/taps_saturated_logic.sv``, is synthesized
on its own into 87 cells, and the patch stage places each cell beside the registers that it reads.
A tapped net whose added loads lie more than 100 µm from its driver gets a buffer beside the
driver, so that the added wire stays off release 1.3's paths through that net. This applies to
``load_write``, ``load_start``, ``copy_start`` and the former data net of flags[9]. The two
registers take spare flops, which are already clocked and on a ``core_clk`` chain, so the clock
tree keeps its sinks and the chains keep their order. Their resets stay tied, and
``solve_saturated`` is cleared through its D input. Every cell of release 1.3 is locked while the
added cells are legalized, and the stage fails if legalization moved one. The nets of the added
cells and of the pins that they tap are then routed again on Metal1 to Metal5, the fill is placed
again, and nothing else is repaired.

The patch stage starts from release 1.3's final database and stops unless the DEF that it writes
from it has the SHA-256 of release 1.3's final DEF. It stops on a shifted cell, a router or antenna
fault, or negative slack on its own extraction. The change has its own sign-off configuration,
``signoff/fsync_eco.toml``, which includes the locked limits of ``fsync_eco.limits.toml``, the same
as the base's. Its frozen check takes release 1.3's final DEF as its start and holds the placement
of every cell, the clock tree, the pins, the outline, and the TopMetal1 and TopMetal2 masks with
their vias, which carry the power grid and belong to the chip. Its goals allow the 91 added cells
and no removed, moved or resized cell. The equivalence check compares the patched layout with the
patched RTL's synthesized netlist, and the project's own proof of the final netlist pairs each used
spare flop with its RTL register by the map that the patch stage writes. The targets are those of
release 1.3, with setup at least +0.10 ns, hold at least +0.05 ns and power within 1% of release
1.3's.

The flag could not be made on the metal masks alone. The first definition took it from the
narrowing's clamp selects in their own cycle, at the end of the update unit's longest paths, and
three mappings onto spare cells missed setup by 3.347 ns, 3.394 ns and, for the bare selects wired
into spare flops, 0.388 ns. The second definition reads registers, but a detection staged through
spare flops needs 45 of the 104 spare modules within reach of three clusters of registers that lie
within 600 µm of each other, and taps 30 register outputs whose only wire runs on Metal5. A fabric
meant for such a change needs spare cells within a few tens of microns of the datapath's
registers, or the function belongs in the base RTL. *Release notes*, section Release 1.4, give the
four attempts.


Speed grade at 160 MHz
----------------------

Release 2.0 is a faster speed grade of the same block, for a chip that runs its core clock at
160 MHz. ``core_clk`` has a period of 6.25 ns at the slow corner in ``func``. Everything else that
the requirements set stands as before: ``sample_clk`` at 80 MHz, shift at 50 ns on both clocks, the
uncertainties, the port budgets in nanoseconds, the clock-tree and IR-drop limits, the routing
layers, the register file's share, and 62% starting utilization at 1.25:1. The grade starts from
release 1.4's function, with the flag ``taps_saturated`` (status bit 9) written into the RTL, the
model and the case generator instead of applied as a patch. The repository holds this one design,
and it also serves a chip that clocks it at 150 MHz, where every target holds with more margin and
the frame needs the same cycles. Releases 1.3 (commit ``5412a53``) and 1.4 (commit ``6753113``)
stay buildable at their own commits.

Budgets at 6.25 ns
~~~~~~~~~~~~~~~~~~

The SRAM read sets the period. The macros' slowest clock-to-``A_DOUT`` is 5.3 ns at the slow
corner, 5.57 ns with 5% OCV. The period less 0.2 ns of setup uncertainty gives 6.05 ns, so 0.48 ns
remain after the read, against 0.9 ns at 150 MHz. The capture register is a scan flop with about
0.3 ns of setup at the slow corner, and the release keeps 0.10 ns of setup margin. That leaves
about 0.08 ns for the wire from ``A_DOUT`` and for the OCV of the clock branches that the macro and
its capture flops do not share. The capture flops therefore stay at the macro's pins with nothing
between, and each macro's clock pin is clocked early against its capture flops by
``SRAM_CLOCK_OFFSET`` (0.25 ns). The macro inputs can give up that time, because their setup is
0.3 to 1.1 ns over the slews and their launching registers have most of a cycle. The offset counts
in the skew over all ``core_clk`` sinks, which must stay within 0.50 ns. The tree picks each
macro's branch from a few steps of arrival, so the change stage after routing gives a macro whose
offset came out over 0.30 ns one more buffer ahead of its clock buffer (``ECO_SRAM_OFFSET_MAX``).

The port budgets stay in nanoseconds. An east output has 6.25 - 3.0 - 0.2 = 3.05 ns inside the
block from the mean clock arrival, against 3.47 ns at 150 MHz. The west ports keep 5.0 ns on
``sample_clk`` as before.

A path that had less than 0.42 ns of setup slack at 150 MHz fails at 160 MHz, and one with less
than 0.52 ns misses the 0.10 ns margin. The failing paths of the first trial layout are therefore
sorted into classes against 0.52 ns, and each class is fixed at its cause. *Release 2.0 trial at
6.25 ns* in ``runs/`` gives the classes.

Frequency alone takes release 1.4's 111.756 mW on the workload (its sign-off at 150 MHz) to
111.756 x 160 / 150 = 119.2 mW. The grade aims at 125 mW at most on the workload at the typical corner and 160 MHz.

Fixed latencies
~~~~~~~~~~~~~~~

The two latencies of section `Estimation schedule`_ stand. The new p[0] must be readable within 40
cycles of an iteration's last Gram read, and a register-file write must be readable on the next
cycle through the bypass. The update unit now takes the register file's read addresses, write
enables and write addresses from registers loaded from the next state of its schedule, so that the
read multiplexer, the bypass compare and the write decode start at a register. The bypass still
returns a write in the cycle after it. No cycle was added to the tail.

Frame budget at 160 MHz
~~~~~~~~~~~~~~~~~~~~~~~

Tail cycles and frame cycles are the same cycles. Each cycle added to an iteration costs 192 frame
cycles in the 12 x 16 solves and about 16 more in the joint step's solve of G z = c. Release 1.4's
workload frame of 23,502 cycles leaves 1,458 of the 24,960. A register stage was added only where
the tail and the frame had room, and each is charged below.

==============================================================  ==========================  ============
Change for 160 MHz                                              Cycles added                Frame cycles
==============================================================  ==========================  ============
Update unit: registered register-file selects, radix-4 split    none, the tail stays at     0
multiplier, one sum tree for the bank, tap correction by        35 cycles
single subtractions
Lanes: radix-4 rows and a Kogge-Stone adder                     none, three cycles kept     0
Lane feed: the offered tap write is registered                  taps written one cycle      0
                                                                later, four idle cycles
                                                                remain before the first
                                                                Gauss-Newton stream
Farrow resampler in six stages instead of four                  one slot in each            9 a joint
                                                                Gauss-Newton pass (4 + 5)   step
Front end: octant fold in the phase accumulator, derotator      none, latency unchanged     0
directions registered a stage ahead
Total                                                                                       9
==============================================================  ==========================  ============

The sequencer starts antenna B's reads in the last cycle of the first correlation pass, so the
Farrow's two added stages leave correlation at its length. In the Gauss-Newton passes model sample
s is handled in slot s + 6 instead of s + 5.

The estimator's unit bench (``tests/unit/estimator/run_bench.sh``, every case on the RTL of commit
``dd2e715``) measured the figures below. The bench prints the tail of every case and, for the
``workload`` case, the cycle at which each solve, the joint step's solve and the delay step end.

==========================================================  ================
Figure, unit bench                                          As built
==========================================================  ================
Tail, last Gram read to p'[0] written, largest              35 cycles in every
                                                            case that iterates,
                                                            over 208 iterations
                                                            in ``workload``
Iteration period                                            66 cycles
One hypothesis of 16 iterations                             1,655 cycles
One joint step                                              3,628 cycles
Start of the estimate to the last result word (workload)    23,508 cycles
==========================================================  ================

The testbench's workload run on the same RTL, at the merge of the timing work, gives ``FIGURE frame_cycles 23511``, 23,511 of the
24,960 cycles of a frame, which leaves 1,449. The sign-off holds it as ``bench_frame_cycles``.

Outline of release 2.0
~~~~~~~~~~~~~~~~~~~~~~

At 62% release 1.3's outline holds 2,480,000 µm² of cells after the scan swap. Release 1.3 used
2,477,017 µm², and the flag adds about 1,000 µm², so about 2,000 µm² would remain, some 31 scan
flops. One 40-bit register stage takes about 2,500 µm², and synthesis at 6.25 ns upsizes cells by
more than that, so the grade cannot keep the old outline at 62%. The outline is derived again from
the grade's netlist after the scan swap, with the planned spare modules and the macros, at 62% and
1.25:1, by the rule of section `Outline`_. Trial runs take it from the first synthesis at 6.25 ns,
and it is frozen at the grade's RTL freeze. The die is 2635.20 x 2116.80 µm (5.578 mm²).

The pins keep their order and their edges, and their positions scale with the outline. The
``core_clk`` pin stays within 450 µm of the southwest corner. The supply straps keep release 1.3's
pitch, and the spare fabric keeps its 104 modules of 1,664 cells and its rule. A chip floorplan made
for release 1.4 must therefore be changed, and release 2.0 is not a drop-in replacement for it
(*Integration notes*).

Targets of release 2.0
~~~~~~~~~~~~~~~~~~~~~~

==========================================================  ==========================================
Target                                                      Value at sign-off
==========================================================  ==========================================
Setup, ``func``, slow corner, 6.25 ns                       at least +0.10 ns
Hold, fast corner                                           at least +0.05 ns
``shift``                                                   setup and hold passing
Insertion delay, all ``core_clk`` sinks with the SRAM       at most 3.0 ns
clock pins, final extraction
Skew, the same sinks                                        at most 0.50 ns
Power on the workload, typical corner, 160 MHz              at most 125 mW
``bench_frame_cycles``                                      at most 24,960
Starting utilization at 1.25:1                              at most 62%
Register file                                               at most 30% of the cell area, with its
                                                            worst read slack reported
Route stage, setup on its scaled extraction                 within 0.10 ns of zero
==========================================================  ==========================================

RTL freeze
~~~~~~~~~~

The RTL of release 2.0 was frozen at commit ``dd2e715``, and the outline from its netlist at commit ``11709d1``. From then on the outline is the specification's
die-area goal, and a later netlist is placed within it. After the freeze, change the RTL only for a
reason given by a report, a review or a failing test, and name that reason with the change.

Targets
-------

The clock periods, uncertainties and port budgets above are the specification's limits. The
remaining limits are these.

=============================================  ===================================================
Limit                                          Value
=============================================  ===================================================
Longest bound on a crossing or asynchronous    6.25 ns
input
Routing                                        Signals up to Metal5, supply pins on TopMetal1
Synthesized cells                              220,000 at most, a ceiling at twice the estimate
``bench_frame_cycles``                         at most 24,960
``macro_area_um2``                             at least 757,000
=============================================  ===================================================

The sign-off checks these, the IR drop and the timing. The clock-tree targets, the region density,
the register file's share and the outline's utilization, aspect ratio, pin sides and macro
orientations are checked by the project's own scripts.
