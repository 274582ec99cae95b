Estimator
=========

The estimator core takes a captured pilot window and returns, for the best of up to 12 delay
hypotheses, both antennas' 8-tap channels, the cost of the fit and a refined differential delay.
For each hypothesis it correlates the window with both pilot references, solves the 16x16
least-squares system by conjugate gradient (CG), and keeps the best solution. A joint
Gauss-Newton step then refines the delay and the taps of the best hypothesis together.

The core is wrapped in ``estimator_core``, which instantiates the units below and connects them to
the sample history, the pilot references, the Gram store, the capture unit, the packet decoder and
the estimate port.

======================  ===============  ===========================================================
Instance                Module           Function
======================  ===============  ===========================================================
``u_sequencer``         ``sequencer``    Frame schedule, hypothesis loop, correlation and
                                         Gauss-Newton streams, best-hypothesis choice, result start
``u_lane_feed``         ``lane_feed``    Sample and reference delay lines, tap registers, operand
                                         registers toward the lanes, b pre-added for the lanes
``g_lane[k].u_lane``    ``mac_lane``     Complex MAC on three real multipliers, two saturating
                                         40-bit accumulators and a captured product, k = 0 to 7
``u_update_unit``       ``update_unit``  Dot products, reciprocal, step lengths, vector updates,
                                         cost, Gauss-Newton sums and tap correction, all
                                         register-file ports
``u_regfile``           ``regfile``      x, r and p, 48 entries of 18-bit I/Q
``u_best_taps``         ``best_taps``    x of the best hypothesis so far
``u_farrow``            ``farrow``       Antenna B's reference at the hypothesis delay, and its slope
``u_result_pack``       ``result_pack``  Result packet on the estimate port
======================  ===============  ===========================================================

The update unit also uses ``split_multiplier`` and ``round_shift_right``. The multiplier takes two
cycles. Its first stage forms the radix-4 rows of the product and a rounding row, and reduces them
in a carry-save tree with no carry chain, and its second stage adds the two rows that remain.
``round_shift_right`` is a variable right shift that rounds half away from zero and saturates.

Number formats
--------------

Every narrowing rounds half away from zero and then saturates. The reference model,
``model/estimator.py``, performs the same operations in the same order, so its results match the
RTL bit for bit.

=====================  ===================  ========================================================
Quantity               Format               Formed as
=====================  ===================  ========================================================
Sample, reference      16-bit I/Q           As received, LSB 1
Gram entry             16-bit I/Q, Q1.15    As loaded by the host
Lane accumulator       40-bit I/Q           Saturating sum of 16 x 16 complex products
b, r, p, x             18-bit I/Q           b = sat18(round(accumulator >> B_SHIFT))
Lane operand p, x      16-bit I/Q           sat16(round(entry >> 2)), inside the register-file read
Gp                     23-bit I/Q           sat23(round(accumulator >> 13)), p taken as 16-bit
p.Gp                   46-bit signed        Exact sum of Re(conj(p) Gp) over 16 entries, p 18-bit
r.r                    40-bit unsigned      Exact sum of squares of the 18-bit entries
Reciprocal             17-bit r, exponent   1/v close to r * 2^-(16 + e)
alpha                  17-bit m, shift s    r.r / p.Gp close to m * 2^-s, s from 0 to 63
q                      19-bit I/Q           round((p * r) >> 16) with r the reciprocal of r.r
cost                   40-bit unsigned      Saturating sum of sat40(round((m * r.r) >> s))
Delay                  16-bit, Q3.12        Samples, 12 fraction bits
D                      16-bit I/Q           sat16(-sat18(round(sum >> 14))), see below
c, z                   18-bit I/Q           As b and x, from D instead of the window
Model, w               18-bit I/Q           sat18(round(sum >> 14))
e                      19-bit I/Q           Window sample minus the model, exact
E, N, E'               48-bit               Exact sums over the 263 model samples
=====================  ===================  ========================================================

The taps carry 16 fraction bits: x = 65,536 is a tap of 1.0, so taps reach about ±2.

Scaling by the host
~~~~~~~~~~~~~~~~~~~

The hardware assumes one relation between the Gram matrix and ``B_SHIFT``. If P holds the 16
shifted references (antenna A's taps 0 to 7, then antenna B's at the grid delay), the host must
load G = P^H P * 2^(15 - S) as Q1.15 with S = B_SHIFT + 16, rounded and saturated to 16 bits. With
that choice the solution is in the tap format above, and the Gauss-Newton model, which shifts by
14 bits, is in sample units. Choose S as small as the largest Gram entry allows, because a larger
S leaves b with fewer significant bits. For QPSK references of amplitude 8,192 a component, the
diagonal is 2^35, so S = 36 and ``B_SHIFT`` = 20. Keep the channel gain below 2 by the choice of
reference amplitude, or x saturates.

Lanes
-----

Each lane multiplies a by b, or by the conjugate of b, with three real multipliers instead of
four: real = b_i (a_i + a_q) - a_q s and imaginary = b_i (a_i + a_q) - a_i d. For b itself the
lane feed supplies a_i + a_q beside a, and s = b_i + b_q and d = b_i - b_q beside b_i. For the
conjugate of b it swaps the two sums. The lane subtracts both products in either case, so the
lanes' ``conjugate`` input is tied low and the conjugate never reaches their adders. Every sum fits
in 17 bits, and the real and imaginary parts fit in 33 bits, so the results equal those of four
multipliers exactly. Negating b_q before the sums would take b_q = -32768 out of 17 bits, which is
why the conjugate swaps the sums instead. The taps are stored pre-added without the conjugate,
which the Gauss-Newton products never use, and the sums of the broadcast are formed once for all
lanes.

A lane takes three cycles from its operands to its accumulators. In the first cycle each of the
three real products is formed as eight radix-4 rows, which are compressed to a sum row and a carry
row without a carry chain. In the second, the rows of each part are joined by one 4:2 compressor
and added in a Kogge-Stone adder. The third accumulates. The first and select flags of the
accumulators have one register copy for each part. A product marked for capture goes into
a third register of the lane instead of either accumulator. Pass 1 of the Gauss-Newton step uses
it for the slope products, while both accumulators hold c. The lanes return their accumulators
unrounded. The update unit rounds Gp by 13 bits after it has selected the entry for each
multiplier of its bank.

Correlation
-----------

For each valid hypothesis the lanes form b[k] = sum over m of conj(ref[m]) y[PILOT_START + m + k],
m = 0 to 255, in order of m, for antenna A (k = 0 to 7) and then for antenna B's reference delayed
by the hypothesis delay (k + 8). Window indices wrap inside the captured half.

The sequencer reads four samples from the history every fourth cycle and pushes one a cycle into
an 8-sample delay line, whose newest entry feeds lane 7, so lane k sees y[PILOT_START + m + k]
while the reference sample m is broadcast. A pass takes 267 cycles (7 cycles to fill the line,
256 products, reads ahead), and the second pass 273 including the drain, so correlation takes 540
cycles. For antenna B, the sequencer streams the reference at one sample a cycle into a
four-sample window for the Farrow. The delayed sample m is taken at n = m + (-tau >> 12) with
fraction -tau & 0xFFF, and reference samples outside 0 to 255 count as 0.

The update unit then loads b: one component a cycle through its adder tree, rounded by
``B_SHIFT`` and saturated to 18 bits, and writes r = p = b and x = 0 one entry every other cycle.
It sums r.r from the same values. The load takes 40 cycles.

Conjugate-gradient solve
------------------------

The solve starts from x = 0, r = p = b. It runs at most ``MAX_ITER`` iterations and stops when
r.r is at or below ``THRESH``, which is tested before the first iteration too. It ends early,
keeping x and setting ``early_end``, when p.Gp is zero or negative. One iteration computes, in
this order:

1. Gp, with p narrowed to 16 bits, accumulated over columns 0 to 15 in order.
2. p.Gp. If it is not positive, the solve ends.
3. The reciprocal of r.r and the normalized r.r, computed during the Gram reads.
4. alpha from the normalized r.r and the reciprocal of p.Gp (see `Reciprocal and quotient`_).
5. cost += sat40(round((m * r.r) >> s)).
6. r'[k] = sat18(r[k] - round((m * Gp[k]) >> s)), and r'.r'.
7. For each c, from one read of the old p[c]:
   q[c] = round((p[c] * r) >> 16), with r the reciprocal of r.r and e its exponent,
   x'[c] = sat18(x[c] + round((m * p[c]) >> s)), and
   p'[c] = sat18(r'[c] + round((r'.r' * q[c]) >> e)).

Step 7 is the direction update p' = r' + beta p with beta = r'.r' / r.r, applied as r'.r'
times p/r.r, so the new p[0] needs no division after r'.r' is known. beta itself is never formed.

The update unit has one bank of eight two-stage multipliers for all of these products. In the
sweep of step 7, units 0 and 1 form q, units 2 and 3 form alpha p, and units 4 to 7 form r'.r' q
from the two 20-bit halves of r'.r', taking q from a second product register of units 0 and 1 that
feeds nothing else. Units 4 and 6 add the rounding of r'.r' q as one more row of their product, so
the two products of each part are only joined, shifted and saturated. The cost has a rounding
shifter of its own. The bank's eight products and the accumulator that takes them (p.Gp or the
residual energy) add in one tree, and the lane accumulators have a tree of their own. Units 4 and 5 form the cost of step 5 in the
same way in cycles 59 to 63, before r'.r' q needs them, from a copy of r.r taken in cycle 51.
The cost equals x.b for a solve from zero, so the best hypothesis is the one that explains the
most signal energy.

Iteration schedule
~~~~~~~~~~~~~~~~~~

An iteration takes 66 cycles: 32 Gram reads and a tail of 34 more cycles before the next
iteration's first read. Cycle t = 0 is the first Gram read. In cycles 0 to 31 the Gram store is
read at grid * 32 + t, giving eight entries of column t mod 16 for rows 8 (t / 16) to
8 (t / 16) + 7, and register-file port 0 reads p[t mod 16] for the broadcast. Both reach the lanes
three cycles later, through the store's output register or the narrowed read and one broadcast
register, and then one lane-feed register.

The update unit drives the register file's read addresses, write enables and write addresses
from registers that it loads from the next state of its schedule, and registers the selects of its
multipliers, shifters and reciprocal a cycle ahead in the same way. The cycles below are those in
which the register file sees each access.

The register-file ports are used as follows. Cycles 66 to 81 are cycles 0 to 15 of the next
iteration, whose only register-file use then is the port 0 broadcast.

=========  =======================  ==============================================================
Port       Cycles                   Access
=========  =======================  ==============================================================
Read 0     0 to 31                  p[t mod 16], narrowed, for the broadcast
Read 1-4   20, 21                   p[0] to p[7], four a cycle, for p.Gp
Read 1-4   36, 37                   p[8] to p[15], four a cycle, for p.Gp
Read 1-4   54 to 57                 r, four entries a cycle, for r'
Read 5     58 to 73                 old p[c], one a cycle, for q, x' and p'
Read 1     62 to 77                 x[c], one a cycle, for x'
Write 0    64 to 79                 x'[c]
Write 1    66 to 81                 p'[c]
Write 2    66 to 81                 r'[c]
=========  =======================  ==============================================================

At most five reads (cycles 20 and 21) and three writes (cycles 66 to 79) fall in one cycle. p'[c]
is written in cycle 66 + c, which is cycle c of the next iteration, in which its broadcast read is
issued, so the read returns it through the write-through bypass. The load of b uses the three
write ports, and the copy of x into ``best_taps`` uses read port 0, both outside the solve. The
read of z into the lane feed and the tap correction of the Gauss-Newton step also use read port 0
only.

Iteration tail
~~~~~~~~~~~~~~

The tail runs from the last Gram read (cycle 31) to the cycle in which the new p[0] is written and
readable through the bypass (cycle 66). It takes 35 cycles against the limit of 40.

======================================================================  ======  =======
Step                                                                    Cycles  Ends in
======================================================================  ======  =======
Gram store read and its output register                                 2       33
Lane-feed operand register                                              1       34
Two multiplier stages                                                   2       36
Accumulate; Gp for rows 8 to 15 readable, rounded by 13 bits            1       37
p.Gp for rows 8 to 15: operand register, two multiplier stages, sum     5       42
Reciprocal of p.Gp: leading one, align, seed, correction, product       7       49
alpha: multiply and round                                               2       51
r' four entries a cycle: operand register, multiply, shift, subtract    7       58
r'.r': the squares in the same bank, summed                             4       62
p'[0]: r'.r' times q[0], shift, add r'[0], register                     4       66
Total                                                                   35
======================================================================  ======  =======

p.Gp for rows 0 to 7 and q[0] are formed before they are needed (cycles 21 to 25 and 58 to 62).
An assertion in ``sequencer`` checks the bound in every iteration of every simulation. It counts
from each last Gram read and fails when neither a write of p[0] nor an early end has come 40
cycles later.

Reciprocal and quotient
-----------------------

The reciprocal of a positive v is formed in seven cycles:

1. The leading one e of v is found and v is aligned to 16 bits: m = sat(round(v >> (e - 15))),
   or v << (15 - e) when e is below 15. The truncated aligned value t is kept as well.
2. The seed is s = round(2^31 / (2^15 + 512 i + 256)) for i = t[14:9], a 64-entry table computed
   at elaboration.
3. c = (2^32 + 2^14 - m s) >> 15.
4. r = sat17(round((s c) >> 16)).

The result is 1/v close to r * 2^-(16 + e), with a relative error below 7.5e-5 over 20,000 random
inputs (``tests/unit/estimator/test_model.py``). A zero input gives r = 2^17 - 1 with e = 0,
the largest output. The solve never takes the reciprocal of zero, because r.r is above
``THRESH`` and p.Gp positive whenever it is used, and the Gauss-Newton step divides only by an E'
above its floor of at least 1.

A quotient n / d, for alpha = r.r / p.Gp and the Gauss-Newton step, uses m_n, the aligned
16-bit n, and the reciprocal (r, e_d) of d: m = sat17(round((m_n r) >> 16)) and
s = 15 + e_d - e_n. When s would be negative, m = 2^17 - 1 and s = 0. s is limited to 63.

Gauss-Newton refinement
-----------------------

After the last hypothesis, ``GN_STEPS`` joint Gauss-Newton steps refine the delay tau and the taps
x of the best hypothesis together. The model over the 263 samples n = 0 to 262 of the window is
m(tau) = S(tau) x, where S holds the 16 shifted references: antenna A's reference at shifts 0 to 7,
and antenna B's reference delayed by tau through the Farrow at shifts 0 to 7. The residual is
e = y - S x, and D = dm/dtau is the derivative of antenna B's delayed reference with respect to
tau, convolved with antenna B's taps. One step is

- z solves G z = c, with c = S^H D and G the Gram matrix of the best hypothesis's grid point,
- tau' = tau + Re((D - S z).e) / E', where E' is the energy of D - S z over the window, and
- x' = x - z (tau' - tau).

The delay is taken at n + (-tau >> 12) with fraction -tau & 0xFFF, so the delayed reference is
ref_B(m - tau), and the Farrow's ``dy`` is the derivative in time. D is therefore the negative of
``dy`` convolved with antenna B's taps. Every sign below follows from this one, including that of
the tap correction.

The step runs in three passes over the window, in the lanes, the update unit and the register
file of the solve. D is stored nowhere and is formed again from the Farrow slope and antenna B's
taps in passes 1 and 3. The best taps stay in ``best_taps`` throughout, and the register file's
x, r and p are free for the solve of G z = c.

1. **D and c**, four cycles a sample. Lane k holds tap 7 - k of x for each antenna, narrowed to
   16 bits. In each slot the lanes multiply the slope line by antenna B's taps into their captured
   products, and the update unit sums them across the lanes one component a cycle:
   D[n] = sat16(-sat18(round((sum over c of xB[c] dy[n - c]) >> 14))). It also sums the energy
   E of D exactly. D is the 16-bit lane operand from here on. It enters the sample line three slots
   later, so the line holds D[m] to D[m + 7] while the lanes form
   c[k] = sum over m of conj(refA[m]) D[m + k] and c[k + 8] = sum over m of conj(bd[m]) D[m + k],
   exactly like the correlation of b. The reference bd[m] comes from the oldest entry of the
   delayed line, which the sequencer fills three samples late for this. The load then rounds c by
   ``B_SHIFT`` and writes r = p = c and x = 0.
2. **Solve of G z = c** with the CG iteration above, at most ``MAX_ITER`` iterations down to
   ``THRESH``, with the 35-cycle tail and the same tail assertion. The cost, the iteration count,
   ``early_end`` and ``converged`` of this solve are not reported. z is left in the register
   file's x. The sequencer then reads it back through the narrowed read port into a second set of
   tap registers in the lane feed. The lane feed registers every offered tap write before its pre-add
   and decode, so a tap is written one cycle after it is offered, and four idle cycles remain
   before the first stream of a pass reads the taps.
3. **N and E'**, five cycles a sample. The first accumulator of each lane takes refA x xA and
   bd x xB, the second takes dy x xB, refA x zA and bd x zB, so the update unit sums
   model[n] = sat18(round(sum >> 14)) and w[n] = sat18(round(sum >> 14)) = -(D - S z)[n], each
   rounded once from the lane sums. With e[n] = y[PILOT_START + n] - model[n] it accumulates
   N = sum of Re(conj(w) e) and E', the sum of the squared magnitudes of w, exactly. Pass 3 does
   not narrow D to 16 bits, so its D differs from that of pass 1 only by that rounding, or where D
   saturates.

The lanes' work in one slot of each pass is listed below. Slot s handles model sample s, and its
first cycle is cycle 4 (s + 6) of pass 1 or cycle 5 (s + 6) of pass 3. The offset of six slots
covers the six stages of the Farrow resampler.

=====  ===========================================  ===========================================
Cycle  Pass 1                                       Pass 3
=====  ===========================================  ===========================================
0      slope line x xB into the captured product    sample line (refA) x xA, accumulator 0
1      D line x conj(refA[s - 10]), accumulator 0   delayed line (bd) x xB, accumulator 0
2      D line x conj(bd[s - 10]), accumulator 1     slope line x xB, accumulator 1
3      idle                                         sample line x zA, accumulator 1
4                                                   delayed line x zB, accumulator 1
=====  ===========================================  ===========================================

The update unit reads the real part of a sum five cycles after the sequencer issues the last
product that enters it (six for D) and the imaginary part one cycle later. D[s] is in the update
unit's register from cycle 11 after the start of slot s, and it is pushed into the sample line at
the start of slot s + 3.

Because w is the negative of D - S z, the delay change is -N / E'. The magnitude of N is divided by
E' as in `Reciprocal and quotient`_, turned into 12 fraction bits and limited in magnitude to
round(``GRID_STEP`` / 2), with ``GRID_STEP`` unsigned. ``gn_clamped`` is set when the magnitude was
above that limit. The step is held in 17 signed bits, since the limit is 32,768 with ``GRID_STEP``
0xFFFF. The delay becomes tau' = sat16(tau + step).
Each tap then becomes x'[c] = sat18(round((x[c] 2^12 - z[c] (tau' - tau)) >> 12)), one tap a cycle
through the update unit's multiplier bank, and is written back to ``best_taps``. A second step, if
``GN_STEPS`` asks for one, starts from tau' and x'.

The step is skipped when E' is at or below the floor max(``GN_FLOOR``, E >> 16, 1). The skip sets
``gn_skipped``, leaves the taps and the delay unchanged and ends refinement. E' is never formed as
E - Re(c.z), because G is rounded to 16 bits in the Gram store, and that difference can cancel to
zero or below.

==============================================  ===========
Part of one step (``workload`` case)            Cycles
==============================================  ===========
Pass 1, 263 samples, 3-sample lag, 7 more       1,092
Load of c                                       40
Solve of G z = c, 16 iterations                 1,074
Read of z into the lane feed                    18
Pass 3, 263 samples                             1,362
Step, skip test and tap correction              41
Total, end of the last solve to the result      3,628
==============================================  ===========

The history half is released when the result starts, after the last history read of the last step.

Saturation of the taps
~~~~~~~~~~~~~~~~~~~~~~

From release 1.4 the result reports ``taps_saturated`` (status bit 9) when a value that the
reported taps were formed from stands at a bound of the 18-bit range, +131,071 or -131,072, after
its narrowing. Releases 1.3 and earlier report 0. Three values count, each in either part (I or Q),
and each only in one cycle after its register was written:

===============================  ===================  ================================  ======================
Value                            Register             Counts in the cycle in which       Model (``estimator``)
===============================  ===================  ================================  ======================
b at its load, each entry        ``load_i``,          ``load_write`` is high             ``to_entry``
                                 ``load_q``
x in each iteration of a solve   ``solution_new``     ``sweep_valid[5]`` is high         ``x_new`` in ``solve``
Tap correction x'[c]             ``best_data``        ``correction_written`` is high     ``correct_taps``
===============================  ===================  ================================  ======================

``load_write`` is high in the cycle in which b's entry is written to the register file, the cycle
after the write of ``load_q``. The load writes ``load_i`` and ``load_q`` on alternate cycles of one
unbroken run of 32 cycles, so ``load_i`` still holds the entry's real part then. ``sweep_valid[5]``
is high in the cycle after the write of ``solution_new``, when x'[c] goes to the register file.
``correction_written`` is ``correct_write`` delayed by one cycle, the cycle in which ``best_data``
holds the correction. A register that merely stands at a bound does not count, because these
registers are clock-gated or also carry copies of x, and keep a value across hypotheses, estimates
and resets.

The load and the solve count for the best hypothesis only, and the corrections for the
Gauss-Newton steps that were taken. A skipped step forms no correction and so sets nothing, and
with ``no_hypothesis`` the flag is 0. The narrowings of r, p, Gp, the lane operands, D and the
model do not count. Nor do the load of c and the solve of G z = c in a step, which use the same
registers as b and x: they set the update unit's bit, but nothing copies it afterwards.

The update unit holds ``solve_saturated``. It is set at the end of a cycle in which b or x counts
at a bound, and cleared at the end of the cycle of ``load_start``, the start of the next load of b;
a hit in that cycle wins. The sequencer loads bit 9 of its flags register from
``solve_saturated`` in the cycle in which ``copy_start`` is high, where the best hypothesis's x is
copied into ``best_taps``, so a later hypothesis with a larger cost replaces it. The update unit's
``correction_saturated``, a counted correction at a bound, sets bit 9 at the end of its cycle.
Every correction comes after the last copy, so one bit holds both sources. ``est_start`` clears
the flags with the others; the load and the set are written after that clear, so either wins in
the same cycle. Neither register of the update unit has a reset. A core reset clears the flags
register, ``correction_written`` follows ``correct_write``, which the reset clears, and the value
that ``solve_saturated`` keeps through a reset is cleared at the next load of b, before any copy.

A saturation always leaves its value at a bound, so the flag is set whenever release 1.4's first
definition, which counted the saturations at the narrowings, would set it. A value that is rounded
exactly onto a bound without saturating sets it too, because the detector cannot tell such a tap
from a clipped one and treats both alike.

Timing of the flag
^^^^^^^^^^^^^^^^^^

The bound tests read register outputs, and their result is registered once, so the detection takes
one cycle: a value that counts in cycle t sets ``solve_saturated`` or bit 9 at the end of cycle t.
Release 1.3 fixes when the flag is copied and when word 0 is captured. The two gaps were measured
on release 1.3's RTL and on release 1.4's patched RTL over every testbench run, with the probe that
release 1.4's commit ``6753113`` still holds. They were not measured again on release 2.0, whose
changes for 160 MHz add no cycle to the update unit or the sequencer. Edges are counted from the
edge that writes the value.

======================================================  ======  ============================
Gap                                                     Edges   Needed for the flag
======================================================  ======  ============================
Last write of x in a solve taken as best to the load    4       2
of its best cost
The same to the end of the ``copy_start`` cycle, where  6 to 7  2
bit 9 takes ``solve_saturated``
Last tap correction written to ``best_data`` to the     2       2
capture of word 0 by the result packer
======================================================  ======  ============================

The last x of a solve, x'[15], is written at edge W, counts in the cycle that follows, and sets
``solve_saturated`` at W + 1. The copy reads it at W + 6 at the earliest, so a solve's bound
reaches the flag with four cycles to spare. b's last entry is written well before the solve. The
last correction, of x'[15], is written to ``best_data`` at edge K, sets bit 9 at K + 1, and the
packer captures word 0 at K + 2 from the flags of the cycle before, so the last correction reaches
its own result with no cycle to spare. This is why the flag is taken at ``copy_start`` and not at
the load of the best cost, and why it must not gain a register stage. In simulation every copy
that followed a hit of b or x took ``solve_saturated`` at 1, at least 5 edges after the hit, and
every capture that followed a hit of a correction took bit 9 at 1, one edge after it. The
testbench frames whose only bound is the last x of the best solve or the last correction before
the header check both paths, and they pass on release 2.0.

Two assertions hold the cases in which a set and a clear would meet, which no run reaches. In the
update unit, ``load_start`` must never come in a cycle of ``load_write`` or ``sweep_valid[5]``. In
the estimator core, ``est_start`` must never come with ``copy_start`` or ``best_write``, which is
high in every cycle that writes a copy or a correction to ``best_taps``. Both are checked in every
run, like the tail assertion.

Result
------

The sequencer starts the result packer when the estimate ends. The estimator sets these fields.

==================  ==============================================================================
Field               Value
==================  ==============================================================================
Sequence number     Count of results since reset, from 0
Skipped             ``win_skipped`` taken with the window
Best hypothesis     First hypothesis with the largest cost; 0 when none ran
Delay               Refined delay of the best hypothesis; 0 when none ran
Taps                Taps of the best hypothesis after the joint steps; 0 when none ran
Best iterations     Iterations of the best hypothesis's solve
Gauss-Newton steps  Steps taken, skipped ones not counted
Cost                Cost of the best hypothesis
Iterations          Iterations of each hypothesis, 0 for a skipped one
Flags               ``early_end`` from any solve; ``grid_invalid`` for any skipped hypothesis;
                    ``gram_written`` for any Gram write from the start; ``gn_skipped``;
                    ``gn_clamped``; ``frames_skipped``; ``bad_packet`` as sampled at the start;
                    ``no_hypothesis``; ``converged`` when the best solve reached ``THRESH``
==================  ==============================================================================

An iteration counts when its updates are applied, so a solve that ends on p.Gp in its first
iteration reports 0. The control registers, the hypothesis table and ``bad_packet`` are sampled
when the estimate starts, the active pilot copies one cycle later, and the Gram valid bits when
each hypothesis starts. When a hypothesis beats the best so far, its x is copied into
``best_taps`` in the first 18 cycles of the next correlation, or before Gauss-Newton after the
last hypothesis.

Frame budget
------------

The unit bench's ``workload`` case runs 12 hypotheses of 16 iterations and one joint Gauss-Newton
step. It measured 23,508 cycles from the start of the estimate to the last result word, against
24,960 for a frame, on the RTL of release 2.0. A second joint step would take about 3,630 cycles
more and does not fit.

==============================================  ===========  =======  ========
Step                                            Cycles each  Count    Cycles
==============================================  ===========  =======  ========
Hypothesis selection and correlation            541          12       6,492
Load of b                                       40           12       480
CG iteration                                    66           192      12,672
Last sweep and best-hypothesis choice           18           12       216
Joint Gauss-Newton step                         3,628        1        3,628
Result packet                                   20           1        20
Total                                                                 23,508
==============================================  ===========  =======  ========

Lane count
----------

Only ``LANES`` = 8 is built. ``lane_feed``, ``update_unit`` and ``sequencer`` stop elaboration
with an error for any other value, because the row mapping of 2 and 4 lanes (several passes over
the Gram store per iteration, a longer correlation) is not written.

Verification
------------

``tests/unit/estimator/run_bench.sh`` regenerates the cases from the model, checks that the
committed cases in ``tests/unit/estimator/cases`` match, builds the unit bench with Verilator and
runs every case. The bench holds behavioural memories with the latencies of the real ones (history
three cycles, pilot and Gram two), compares all 19 result words with the model and every x written
by the solve with the model's x after that iteration, and reports the largest tail.

===================  ==============================================================================
Case                 Covers
===================  ==============================================================================
middle_best          Five hypotheses, the middle one best, two joint steps, skipped count 3
noise_free           Noise-free input, the solve stops at ``THRESH`` after 14 iterations
curvature_end        A zero Gram matrix (p.Gp = 0), an invalid grid point, then a normal hypothesis
full_scale           Full-scale samples and references: antenna A's sums saturate at 2^39 - 1,
                     b saturates at 18 bits and is narrowed to 16
silent_b             Antenna B silent: E' is below ``GN_FLOOR`` (2^30), step skipped
silent_window        A silent window with ``GN_FLOOR`` = 0: x, D, c and z are zero, and E' = 0 is
                     below the floor of 1
scaled_floor         Antenna B's pilot quiet in its first and last 16 samples, one tap of 0.8,
                     ``GN_FLOOR`` = 0: E' is below E >> 16, step skipped
scaled_floor_step    The same with a tap of 0.45: E' is above E >> 16, step taken and clamped
joint_plus           Antenna B alone, one tap, true delay 0.05 sample after the grid point
joint_minus          The same, 0.05 sample before it
joint_clamp          ``GRID_STEP`` of 1/32 sample: both of two steps clamp
joint_noisy          Both antennas with noise, best hypothesis on the half-sample grid point, two
                     steps, the second clamped
workload             12 hypotheses of 16 iterations, one joint step: the frame budget
no_hypothesis        The only hypothesis is on an invalid grid point
===================  ==============================================================================

The bench also compares x after every iteration of each solve of G z = c with the model, and its
tail monitor covers those iterations. With the tail assertion's limit lowered to 34 cycles in a
copy of ``sequencer``, checking only the solve of G z = c, the assertion fails in that solve.
With the E >> 16 term taken out of the skip test in a copy of ``update_unit``, ``scaled_floor``
fails. No case has E' = 1 with ``GN_FLOOR`` = 0, so the floor's lower bound of 1 is not told apart
from ``GN_FLOOR`` by the bench.

``tests/unit/estimator/test_model.py`` checks the reciprocal and compares the fixed-point solve
with floating-point least squares on five random cases (QPSK pilots at two samples per bit,
8-tap channels, antenna B delayed by 0.3 sample, noise from 50 to 800 LSB): the largest tap error
is between 0.001 and 0.003 for taps up to 0.9. ``tests/unit/estimator/gauss_newton_check.py``
compares the fixed-point joint step with the exact joint step in floating point, both from the
fixed-point solve's taps, on antenna B alone with one tap of 0.8 at 0.05, 0.1 and 0.2 sample either
side of a grid point at 0 and at 0.5 sample. The step agrees within 8/4096 sample, the taps within
0.01 and the window residual after the step within a factor of 2. With ``--wrong`` the
floating-point taps move the other way, and the check fails.

Limitations
-----------

- The joint step has a limited capture range. With antenna B alone, one tap of 0.8 and the grid
  point at delay 0, one step lands 0.001 sample from a true delay of -0.05 sample, but 0.015
  short of +0.05 sample. *Specification*, section Capture range and accuracy, gives where it lands
  from 0.2 sample off. The Farrow's slope at a fraction of 0 is the slope of the segment that
  follows, so a positive delay from a whole-sample grid point is modelled with the slope of the
  wrong segment. The floating-point step behaves the same.
- The tap update x' = x - z dtau is linear. In the same cases the window residual with x' at the
  refined delay is far below the one with the taps held, but it can be above the residual at the
  grid point (1.8e5 before and 8.5e6 after the floating-point step toward a true delay of +0.05
  sample). A second step starts from these taps, so it can move away again, as in ``joint_noisy``.
- At a grid delay of half a sample the Gram matrix's condition number is about 180, against 40 at
  whole samples, and 16 fixed-point iterations leave r.r near 30,000 instead of a few hundred. The
  tap error then reaches about 0.03.
- The delay is estimated against the cubic Farrow. A pilot with energy near the Nyquist frequency
  pulls the least-squares optimum toward the grid point, because the interpolator is not flat
  there.
