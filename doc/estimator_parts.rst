Estimator parts
===============

The estimator core is built around four parts: the register file (``regfile``), the best-taps
store (``best_taps``), the Farrow interpolator (``farrow``) and the result packer
(``result_pack``). The host-side helpers in ``model/host.py`` build the configuration that the
core needs. This page describes each part as the sequencer sees it. Samples and register-file
entries hold I in the upper half and Q in the lower half, as on every port of the block.

Register file
-------------

The register file holds 48 entries of 36 bits, each an 18-bit I and an 18-bit Q
(``{I[17:0], Q[17:0]}``). It has six read ports and three write ports, and it is instantiated
as ``u_regfile`` and kept as its own hierarchy. It is built from standard cells only. Every
entry has its own clock gate (``clock_gate``, test enable from ``scan_en``), which opens in a
cycle where a write port addresses the entry. The storage has no reset, so you must write an
entry before you read it.

==============  ====  =====  ==============================================================
Port            Dir   Width  Function
==============  ====  =====  ==============================================================
``clk``         in    1      Core clock
``rst_n``       in    1      Core reset, clears the read registers only
``scan_en``     in    1      Test enable of the entry clock gates
``rd_addr[p]``  in    6      Read address of port p (0 to 5)
``rd_data[p]``  out   36     Entry read by port p, one cycle after its address
``rd_narrow``   out   32     Same read, I and Q narrowed to 16 bits each
``wr_en[w]``    in    1      Write port w (0 to 2) writes this cycle
``wr_addr[w]``  in    6      Entry written by port w
``wr_data[w]``  in    36     Data written by port w
==============  ====  =====  ==============================================================

Reads and writes
~~~~~~~~~~~~~~~~

A read port takes its address in cycle t and presents the entry in cycle t+1, from a register.
A write in cycle t updates the entry at the end of cycle t. A read issued in cycle t to an entry
that is written in the same cycle returns the new data in t+1 (write-through bypass), so a
value written in one cycle is available to the sequencer in the next without a stall.

=========  ==========================================  ==================================
Cycle      Inputs                                      Outputs
=========  ==========================================  ==================================
t          ``wr_en[0]``, ``wr_addr[0] = 5``, data D,   result of the read issued in t-1
           ``rd_addr[3] = 5``
t+1        ``rd_addr[3] = 5``                          ``rd_data[3] = D`` (bypass)
t+2                                                    ``rd_data[3] = D`` (entry)
=========  ==========================================  ==================================

Two write ports must never address one entry in the same cycle. If they do, the higher port
number wins, both for the entry and for the bypass, and an assertion in the RTL fails in
simulation. A second assertion fails on a write to an address above 47. Reads of addresses 48
to 63 return entries 32 to 47, and writes to them are dropped.

Read mux
~~~~~~~~

Each read port selects its entry through a balanced tree. Address bits 1:0 pick within groups
of four entries, bits 3:2 within groups of sixteen, and bits 5:4 pick one of the three groups.
The bypass compares the read address with the three write addresses in parallel with the tree,
and replaces the tree's output when one matches.

Narrowing
~~~~~~~~~

``rd_narrow`` carries the same read as ``rd_data``, with I and Q each shifted right by two bits,
rounded half away from zero and saturated to 16 bits. This is ``narrow(value, 2, 16)`` of
``model/fixed.py``. The narrowing is done in the read cycle ahead of the output register, so
``rd_narrow`` has the same one-cycle latency as ``rd_data``. Only the largest positive values
saturate.

=============  ===========  ============
18-bit value   Exact / 4    ``rd_narrow``
=============  ===========  ============
0x1FFFF        32767.75     32767 (saturated)
0x1FFFE        32767.5      32767 (saturated)
0x1FFFD        32767.25     32767
-0x20000       -32768       -32768
6              1.5          2
-6             -1.5         -2
2              0.5          1
-2             -0.5         -1
=============  ===========  ============

Best-taps store
---------------

``best_taps`` holds the 16 taps of the best hypothesis so far, 36 bits each in the register-file
format. The update unit writes them when a hypothesis becomes the best, and again with the
corrected taps after each joint Gauss-Newton step. It has one write port and two combinational read ports, so data appears in the same cycle
as its index. A write in cycle t is visible to reads from cycle t+1 on. Every tap has its own
clock gate. The storage has no reset.

================  ====  =====  ===================================================
Port              Dir   Width  Function
================  ====  =====  ===================================================
``wr_en``         in    1      Write this cycle
``wr_index``      in    4      Tap written
``wr_data``       in    36     Tap value
``rd_index_a``    in    4      Tap read on port a (Gauss-Newton taps, tap correction)
``rd_data_a``     out   36     Tap ``rd_index_a``, combinational
``rd_index_b``    in    4      Tap read on port b (result packer)
``rd_data_b``     out   36     Tap ``rd_index_b``, combinational
================  ====  =====  ===================================================

Farrow interpolator
-------------------

``farrow`` resamples antenna B's reference. From four consecutive samples x(n-1), x(n), x(n+1)
and x(n+2) and a 12-bit fraction ``mu``, it returns the cubic Lagrange interpolant y at
n + mu/4096 and its derivative dy per sample at that point. Both are 16 bits with the input's
LSB, rounded half away from zero and saturated. I and Q are interpolated separately.

=============  ====  =====  ===============================================================
Port           Dir   Width  Function
=============  ====  =====  ===============================================================
``in_valid``   in    1      Inputs are valid this cycle
``x_m1``       in    32     Sample n-1, {I, Q}
``x_0``        in    32     Sample n
``x_p1``       in    32     Sample n+1
``x_p2``       in    32     Sample n+2
``mu``         in    12     Fraction, the output is taken at n + mu/4096
``out_valid``  out   1      ``in_valid`` delayed by ``FARROW_LATENCY``
``y``          out   32     Interpolated sample, {I, Q}
``dy``         out   32     Derivative per sample, {I, Q}, saturated
=============  ====  =====  ===============================================================

The interpolator accepts one sample a cycle. Its outputs appear exactly ``FARROW_LATENCY`` = 6
cycles after the inputs, whatever ``in_valid`` does, because every stage runs each cycle.
``out_valid`` only marks which outputs belong to valid inputs.

To delay B's reference by tau samples (12 fraction bits, as a hypothesis delay), take
e = -tau, n = m + (e >> 12) and mu = e & 0xFFF for output sample m, with samples outside 0 to 255
taken as zero. The derivative of the delayed reference with respect to tau is then -dy.

Arithmetic
~~~~~~~~~~

With the samples written x(-1) to x(2), the interpolant is
y = x(0) + mu (c1 + mu (c2 + mu c3)), and its derivative is c1 + mu (2 c2 + 3 mu c3), where

* c3 = (x(0) - x(1)) / 2 + (x(2) - x(-1)) / 6
* 2 c2 = x(-1) + x(1) - 2 x(0)
* c1 = x(1) - x(0) / 2 - (2 x(-1) + x(2)) / 6

The sixths, and so the third in c1, use the constant SIXTH = 2796203, which is 2^24 / 6 rounded.
Because 6 SIXTH = 2^24 + 2, a scaled coefficient always has the sign of the exact one, and the
RTL rounds it from the sign of a short sum. Intermediate values keep F = 8 fraction bits below
the input LSB. Every narrowing rounds half away from zero, and the two outputs saturate. The
steps below are exactly those of ``model/farrow.py``, where ``round(v, s)`` is ``round_shift``
of ``model/fixed.py``.

The RTL has one SIXTH multiplication per component. Because 3 SIXTH = 2^23 + 1, the sixth of
2 x(-1) + x(2) equals the sixth of x(2) - x(-1) plus x(-1) (2^23 + 1), so c3 and c1 take the same
product, c3 adding it and c1 subtracting it, side by side in stage 2. Stage 1 holds only sample sums
and the signs that decide the two roundings, each read from one weighted sum of the samples.
Stages 3 to 5 hold one product by ``mu`` and one carry chain each, and every product has its own
register copy of ``mu``. Stage 6 rounds and saturates.

=====  ==============================================================  ==================
Stage  Value                                                           Rounding
=====  ==============================================================  ==================
1      x(2) - x(-1), x(0) - x(1), 2 x(1) - x(0) - x(-1), the signs     exact
       of c3 and c1
1      2 c2 = x(-1) + x(1) - 2 x(0)                                    exact
2      c3 = round((x(0) - x(1)) 2^23 + (x(2) - x(-1)) SIXTH, 16)       to F fraction bits
2      c1 = round(x(1) 2^24 - x(0) 2^23 - (2 x(-1) + x(2)) SIXTH, 16)  to F fraction bits
3      s2 = 2 c2 2^7 + t with t = round(mu c3, 12), in one sum         to F fraction bits
4      s1 = c1 + round(mu s2, 12), d2 = 3 s2 - 2 c2 2^7 = 2 s2 + t     to F fraction bits
5      d1 = c1 + round(mu d2, 12), the sum x(0) 2^20 + mu s1           to F fraction bits
6      y = sat(round(x(0) 2^20 + mu s1, 20))                           to the input LSB
6      dy = sat(round(d1, 8))                                          to the input LSB
=====  ==============================================================  ==================

Releases 1.0 to 1.4 built the same arithmetic in four stages. The six stages give the same outputs
bit for bit, two cycles later.

The error against exact cubic Lagrange interpolation, over 171,856 inputs (the 16 full-scale
corners at every third mu, then random samples and fractions), counting outputs whose exact value
needs no saturation, is given below. The rounding of the output alone gives 0.5 LSB and an rms
of 0.289 LSB. ``tests/unit/parts/farrow_error.py`` repeats this measurement and fails above
0.51 LSB for y or 0.52 LSB for dy.

======  ==========  ==========
Output  Max error   Rms error
======  ==========  ==========
y       0.5043 LSB  0.2864 LSB
dy      0.5096 LSB  0.2856 LSB
======  ==========  ==========

The derivative reaches twice full scale for alternating full-scale samples, so dy saturates far
more often than y.

Result packer
-------------

``result_pack`` sends the 19-word result packet of the interface specification ("Result packet")
on ``est_data``. The sequencer pulses ``start`` for one cycle with every field valid in that
cycle. The packer keeps the fields, then reads the 16 taps from the best-taps store through
``tap_index`` and ``tap_data`` (port b) while it sends words 3 to 18. The taps must stay unchanged
until ``busy`` falls.

===============  ====  =====  ==============================================================
Port             Dir   Width  Function
===============  ====  =====  ==============================================================
``start``        in    1      Fields below are valid, start a packet
``seq``          in    16     Estimate sequence number, word 0 bits 63:48
``skipped``      in    8      Frames skipped, word 0 bits 47:40
``best_hyp``     in    4      Best hypothesis, word 0 bits 39:36
``hyp_count``    in    4      Hypotheses in the table, word 0 bits 35:32
``delay``        in    16     Refined delay, word 0 bits 31:16
``flags``        in    16     Status flags, word 0 bits 15:0
``best_iters``   in    5      Iterations of the best hypothesis, word 1 bits 63:59
``gn_steps``     in    2      Gauss-Newton steps, word 1 bits 58:57
``cost``         in    40     Cost of the best hypothesis, word 1 bits 39:0
``iter_counts``  in    60     Iterations per hypothesis, word 2 bits 59:0
``tap_index``    out   4      Tap read from the best-taps store
``tap_data``     in    36     Tap ``tap_index``
``busy``         out   1      A packet is in progress
``est_data``     out   64     Packet word
``est_last``     out   1      Word 18
``est_valid``    out   1      ``est_data`` is valid
``est_ready``    in    1      The detector takes the word
===============  ====  =====  ==============================================================

Timing
~~~~~~

``start`` in cycle t raises ``busy`` in t+1, and word 0 is valid in t+2. Words then follow one a
cycle while ``est_ready`` is high, so without back-pressure the last word moves at the end of
cycle t+20 and ``busy`` is low from t+21 on. ``est_valid`` never waits for ``est_ready``, and
``est_data`` and ``est_last`` hold while the word waits. Every output comes from a register.

Send ``start`` only while ``busy`` is low. A ``start`` while ``busy`` is high is ignored, and an
assertion fails in simulation.

When the ``no_hypothesis`` flag (bit 7) is set, the packer sends the delay, the cost and every tap
as 0, whatever its inputs carry, as the interface specification requires. Taps are sign-extended
from 18 bits to 32. ``model/result.py`` gives the same packet from ``pack(fields, taps)``.

Host helpers
------------

``model/host.py`` builds the configuration that a test or a host sends on ``in_data``. Each packet
function returns the words of one packet, header first. ``with_types(words)`` pairs them with
``in_type`` (2 for every word, 3 for the last).

========================================  ===========================================================
Function                                  Returns
========================================  ===========================================================
``gram_matrix(pilot_a, pilot_b, delay)``  ``(G, shift)``, the 16 x 16 Gram matrix in Q1.15 and its scale
``gram_packet(grid, G)``                  A Gram packet for grid point ``grid``, entries in store order
``pilot_packet(antenna, samples)``        A pilot packet, antenna 0 or ``'A'``, 1 or ``'B'``
``control_packet(start, values)``         A control packet writing registers from ``start`` on
``hypothesis_packet(entries)``            A hypothesis packet from ``(grid, delay)`` pairs
``pilot_signal(seed, amplitude, bits)``   A pseudo-random pilot at two samples a bit
``delayed_reference(pilot, delay)``       A reference delayed through the Farrow model
========================================  ===========================================================

The packet functions raise ``ValueError`` for a packet that would not commit, such as a control
packet that runs past address 15.

Gram matrix
~~~~~~~~~~~

The Gram matrix is G[k][l] = sum over n of conj(r_k[n]) r_l[n], with r_k[n] = a[n - k] for
k < 8 and r_k[n] = bd[n - (k - 8)] for k >= 8. Here a is antenna A's reference and bd antenna B's
reference delayed by ``delay`` through the Farrow model, both zero outside samples 0 to 255. The
sum runs over n = 0 to 262, every lag where a shifted reference can be nonzero. This matches the
correlation b[k] = sum over m of conj(ref[m]) y[m + k], so a noise-free received signal
y = sum of h_l r_l gives b = G h exactly.

The exact sums are far wider than 16 bits, so they are scaled by a power of two. The shift is the
smallest (it can be negative) that brings every I and Q component into 16 bits after rounding
half away from zero. Entry G[k][l] then holds round(sum / 2^shift), the Q1.15 value is
sum / 2^(shift + 15), and the largest component, a diagonal entry, lies between 16384 and 32767.
Use the returned ``shift`` together with ``B_SHIFT``. In integer units the exact system G h = b
becomes G' x = b', where G' holds the entries above and b' is the correlation shifted right by
``B_SHIFT``, and its solution is x = h 2^(shift - B_SHIFT) ahead of the core's own fixed shifts.
For two pilots from ``pilot_signal`` at the default amplitude of 16384 the shift is 21.

Pilot signal
~~~~~~~~~~~~

``pilot_signal(seed)`` draws 128 bits from Python's ``random.Random(seed)``. Each bit turns the
phase by a quarter turn, forward for a 1 and back for a 0, in two equal steps, one a sample. This
gives a constant-envelope, QPSK-like reference of 256 samples. The same seed always gives the same
samples.

Verification
------------

``tests/unit/parts/run.sh`` runs every test of these parts and ends with ``run: PASS`` or
``run: FAIL``. It builds the testbenches with the simulator in two-state mode, using the block's
``clock_gate`` and the PDK's cell model, and writes everything under ``build/parts/``. Each
testbench then runs once more with ``+wrong``, which corrupts one expectation, and must fail.

=======================  ===================================================================
Test                     Checks
=======================  ===================================================================
``regfile_tb``           20,000 cycles of random reads and writes against a behavioural
                         model, with reads of entries written in the same cycle and the
                         narrowing corner values above (120,000 reads, 26,508 through the bypass)
``best_taps_tb``         5,000 cycles of random writes, and reads at three indices a cycle
``result_pack_tb``       200 packets against ``model/result.py``, with ``est_ready`` always
                         high, at random and mostly low, ``busy`` and the word count checked
``farrow_tb``            20,000 vectors against ``model/farrow.py`` bit for bit, with random
                         gaps in ``in_valid``, full-scale samples and the exact latency
``farrow_error.py``      Interpolation error, as above
``host_check.py``        Gram matrix against direct sums and the estimator model's correlation,
                         the scale rule, and the word order of every packet
=======================  ===================================================================

Each testbench takes ``+wrong`` (``host_check.py`` takes ``--wrong``) to change one expected
value, and then fails. This shows that it compares what it claims to compare.

Trial synthesis
~~~~~~~~~~~~~~~

For release 1.0, each part was synthesized alone at the slow corner (1.08 V, 125 C) with the
technology LEF's wire model, a 6.666 ns clock (150 MHz) with 0.2 ns uncertainty, and 1.0 ns input
and output delays. The Farrow was then built in four stages. The
table gives the balanced build with the synthesis estimate of the layout, and the worst slack of
the same netlist from a static timing report, which leaves high-fanout buffering to layout. The
last column is the timing report of a build for speed, which shows what the structure can reach.

===============  ======  ===========  ===================  =================  =================
Part             Cells   Area (um2)   Estimate, balanced   Timing report      Speed, report
===============  ======  ===========  ===================  =================  =================
``regfile``      18,450  263,468      met, 0.01 ns spare   -0.28 ns           +2.32 ns
``best_taps``    1,664   39,411       met, 1.61 ns spare   +1.85 ns           +3.26 ns
``result_pack``  957     18,201       met, 2.05 ns spare   +1.83 ns           +4.15 ns
``farrow``       16,684  186,845      met, 0.07 ns spare   -1.03 ns           not rerun
===============  ======  ===========  ===================  =================  =================

The register file's worst path runs from a read address through the tree, the bypass and the
rounding carry into ``rd_narrow``. From release 2.0 the update unit drives the read addresses from
registers loaded a cycle ahead, which takes its schedule decode off that path. The Farrow's worst path in the balanced build runs from the
stage 2 ``mu`` register through a 26 x 12 multiplication into the s1 register. A build at a 5.7 ns
clock misses its estimate by 0.64 ns on the path from the sample inputs through the sixth
multiplication into the c3 register, so the samples must come straight from registers.
