Front end
=========

The front end takes the input stream from ``sample_clk`` into the core domain, separates samples
from configuration packets, derotates every sample by the coarse frequency offset and passes it to
the ``ds_`` port. It also captures the pilot window of each frame into the sample history and owns
the three memory units that the estimator reads.

The stream runs through these modules, all on ``core_clk`` after the FIFO:

=================  ===============================================================================
Module             Function
=================  ===============================================================================
``reset_ctrl``     six reset synchronizers: both pins and the power-up clear into both domains
``in_fifo``        16 x 34-bit asynchronous FIFO with Gray pointers and a flush handshake
``pkt_decoder``    packets, shadow and committed registers, memory writes, sample output register
``phase_accum``    24-bit phase per sample, ``FREQ`` loaded at the frame marker, octant fold
``cordic_derot``   table-free CORDIC derotator, one sample a cycle
``ds_out``         output register and skid register toward the ``ds_`` port
``capture``        pilot window capture and history half ownership
``frontend``       the modules above, wired together
=================  ===============================================================================

``sample_history``, ``pilot_ref`` and ``gram_store`` are instantiated beside ``frontend`` at the top,
because the sequencer reads them.

Stream and latency
------------------

The whole stream from the decoder's output register to ``ds_out`` advances on one enable. The enable
is the output buffer's registered ready (low only while its skid register is full) AND the capture
write being able to move. When ``ds_ready`` is held low, the output register and the skid register
fill, the enable falls, the decoder stops taking words, the FIFO fills and ``in_ready`` falls.
Nothing is lost.

==========================================================  ===============
Step                                                         Core cycles
==========================================================  ===============
FIFO write to word visible on the core side                  3 (synchronizer and one more flop)
Decoder takes a word to its sample output register           1
Phase accumulator register                                   1
Derotator (``LATENCY``)                                      10
Output register (``ds_valid``)                               1
==========================================================  ===============

A sample taken from the FIFO in cycle t leaves on ``ds_data`` in cycle t + 13 when the output is not
stalled. The stream sustains one sample a cycle.

Derotator
---------

The derotator follows "FPGA Implementation of High Speed and High Precision Direct Digital Frequency
Synthesizer Based on Parallel_CORDIC" (Acta Electronica Sinica, 2014), sections 3.1 to 3.3, applied
to a data vector instead of a constant. ``model/frontend.py`` (``derotate``) is bit-exact with the
RTL.

Octant folding
~~~~~~~~~~~~~~

Phase bits 23:21 give the octant and bits 20:0 the offset inside it. For an even octant the sample is
turned by a quarter-turn multiple q = octant/2 and then by minus the folded angle. For an odd octant
the offset is complemented, q = octant/2 + 1, and the turn is by plus the folded angle. The phase
accumulator makes this fold ahead of its output register, which holds the octant and the folded
offset, so the derotator's first stage starts from the folded offset. The quarter
turn swaps and negates I and Q. Negation is the ones' complement of the value with 8 fraction bits,
which is off by 2^-8 LSB.

Angle conversion
~~~~~~~~~~~~~~~~

The folded offset (21 bits, three guard bits) is multiplied by 2 pi in seven signed digits
(8 - 2 + 2^-2 + 2^-5 + 2^-9 - 2^-16 - 2^-19) in one 8:2 compressor tree and one carry-propagate
adder, giving the angle in radians with 24 fraction bits (0 to pi/4). The eighth row holds the
constant for the odd-octant complement (round(2 pi x 8) = 50) plus one for each negative digit.
The conversion error is at most 1.5 units of 2^-24 rad.

Angle recoding
~~~~~~~~~~~~~~

The angle's bits 1 to 7 are recoded into rotation directions of plus or minus one. The fixed half
(2^-1) and every high weight 2^-k are decomposed into arctangents, and what the decomposition leaves
(the residual) is added to the low 17 bits in a second 8:2 tree:

- 2^-1 turns by arctan 2^-1, arctan 2^-5 and arctan 2^-8, always positive.
- 2^-2 turns by arctan 2^-2 and arctan 2^-8, both in the direction of bit 1.
- 2^-3 to 2^-8 turn by their own arctangent.

The sum is offset so that its bits 17:1 are the directions of the low rotations 2^-8 to 2^-24 (where
arctan 2^-k equals 2^-k to within 2^-24). Every direction is therefore known before the first rotation,
and no stage looks at a residual angle. All 28 rotations always turn, so the gain is a constant,
K = 1.16503 (1/K = 0.858347).

Rotation stages
~~~~~~~~~~~~~~~

The datapath is 25 bits: sign, 16 integer and 8 fraction bits. A 16-bit sample rotated with the gain
K stays below 46,341 K = 53,990 in magnitude, so 16 integer bits hold every stage without overflow.
Each stage adds eight rows in an 8:2 tree of 4:2 compressors (three XOR delays per compressor, paper
section 3.3) and one adder. Shifts are arithmetic and truncate, and a negative row is the ones'
complement of the shifted value.

A row shifted right by k carries k copies of its sign. To avoid spending compressors on them, each
row keeps only its bits from the sign down, with the sign bit inverted, and zeros above. That adds
2^(24-k) to the row's value, so the sum of these weights is subtracted as one constant in the
stage's final adder. The result is the same bit for bit.

=====  ============================  ==========================================================
Stage  Rotations (shift, direction)  Form
=====  ============================  ==========================================================
1      1 (+), 2, 3                   three rotations multiplied out exactly, 8 rows
2      4, 5, 5 (+)                   exact, 8 rows
3      6, 7, 8                       exact, 8 rows
4      8 (+), 8, 8 (low)             exact, 8 rows
5      9, 10, 11                     exact, 8 rows
6      12 to 17                      merged (paper equation 12), products of two turns dropped
7      18 to 24                      merged
=====  ============================  ==========================================================

Stage 1 runs in parallel with the recoding, so the rotations take pipeline stages 2 to 8.

The directions of each rotation stage are decoded in the stage before into one negation per row
and registered, one copy for each of the two trees. A direction bit read in its own stage would
reach every row of both trees through a deep buffer tree. The negations add 72 registers against
release 1.4's derotator and leave its latency and its results as they were.

Gain correction and rounding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Stage 9 multiplies by 1/K in seven signed digits (1 - 2^-3 - 2^-6 - 2^-10 - 2^-14 + 2^-17 + 2^-19) on
four more guard bits, adds a constant of 2390 and the carry-in ``~sign``, and keeps bits 28:12. The
constant holds one for each negative digit (4), an offset of 339 for the mean truncation of the
rotation rows, and half an LSB less one (2047), so the result is rounded half away from zero with the
sign of the rotated value. The shifted rows drop their sign extension as in the rotation stages, and
the constant row also takes back their sign weights. Stage 10 saturates I and Q to 16 bits.

Accuracy
~~~~~~~~

``tests/unit/frontend/cordic_accuracy.py`` compares the model with the exact rotation, clipped to 16
bits, over 200,000 samples (a quarter of them full scale) at random phases. Seed 1 gave a largest
error of 0.535 LSB and a mean error below 0.001 LSB on I and Q. The script fails above 0.55 LSB.

Input FIFO and resets
---------------------

The FIFO holds 16 words of 34 bits (``in_type`` and ``in_data``) in flops written on ``sample_clk``.
Both pointers are 5-bit Gray codes, each crossing through a two-flop ``sync_cell``. On the core side
the write pointer passes one more flop after the synchronizer. The core reads the entry at its read
pointer directly, and an entry is at least three core cycles old when it is first seen. The read of
the storage crosses clock domains and needs a data-path delay bound in the constraints, not a false
path.

``reset_ctrl`` holds six synchronizers:

=======================  ===========  ====================================================================
Output                   Domain       Behaviour
=======================  ===========  ====================================================================
``sample_rst_sync_n``    sample       ``sample_rst_n``, asserted at once, released after two edges
``core_in_sample_n``     sample       ``core_rst_n`` through two flops on both edges, a synchronous clear
``power_up_sample_n``    sample       power-up clear, asserted at once, released after two edges
``core_rst_sync_n``      core         ``core_rst_n``, asserted at once, released after two edges
``sample_in_core_n``     core         ``sample_rst_n`` through two flops on both edges, a synchronous clear
``power_up_core_n``      core         power-up clear, asserted at once, released after two edges
=======================  ===========  ====================================================================

The power-up clear is low only while both pins are low. It is the asynchronous clear of the two
synchronizers behind ``core_in_sample_n`` and ``sample_in_core_n``, and it reaches the FIFO through
``power_up_sample_n`` and ``power_up_core_n``. The pointers, their synchronizers and the FIFO's
cross-domain flags clear only on these two. The raw pins reach nothing but the six synchronizers, so
every clear in the FIFO is released on its own clock. A reset of one domain alone never clears a flop
of the other domain asynchronously. It reaches the other domain as a synchronous clear, so no running
logic samples a flop that is changing. In test mode each synchronizer passes its pins straight
through.

Sample reset alone
~~~~~~~~~~~~~~~~~~

``in_ready`` falls at once (its register clears with ``sample_rst_sync_n``). The write pointer is not
cleared, so the core side never sees a pointer jump. Within three core cycles the core side sees
``sample_in_core_n`` low. From that cycle it offers no word, and from the next it discards: it
sets its read pointer to the write pointer and keeps discarding for eight core cycles after the
reset is seen released. A word at the read pointer in the cycle in which the reset is seen
therefore never reaches the decoder. The core side's discard flag is a flop of its own, set from the counter's next value, and
crosses back through a ``sync_cell``. After its own release, the sample side holds ``in_ready`` low
until it has seen the discard flag high and then low, the core is out of reset, and the synchronized
read pointer equals the write pointer. The decoder drops the packet in progress (and sets
``bad_packet``), discards configuration words up to the next type-3 word or sample, and the capture in
progress is abandoned.

The phase restarts at 0 through the decoder's output ``phase_restart``, which drives the phase
accumulator's flush. When ``ds_ready`` has stalled the stream, a sample that the decoder took before
the reset can still wait in its output register. The decoder then holds the restart, and takes no
word, until that sample has moved on into the phase accumulator, so the sample keeps its own phase
and the restart drops nothing. Every sample that the core took before the reset therefore leaves
derotated as usual, and the next sample is derotated from phase 0.

The last condition needs the core to see the sample reset before the sample side leaves reset. With
the clocks of the specification and the minimum reset of four ``sample_clk`` cycles this holds with
more than one sample cycle of margin.

Core reset alone
~~~~~~~~~~~~~~~~

The core side clears at once and discards. ``in_ready`` is the AND of its register and
``core_in_sample_n``, so it falls after at most three ``sample_clk`` edges. Words accepted in those
cycles are discarded with the rest. The sample side then waits for the discard handshake as above.

Both resets together
~~~~~~~~~~~~~~~~~~~~

Both domains clear at once, the FIFO pointers and their synchronizers included. In each domain the
power-up clear is released two edges after the first pin rises, and the discard handshake then runs
as after a single reset.

Recovery
~~~~~~~~

The bound of *Interface*, section Resets, follows from the later release. The core side sees it
after two or three core edges and then discards for eight more, so the discard flag falls at most
11 core cycles (68.75 ns, 5.5 ``sample_clk`` cycles) after the release. The fall takes two or three
``sample_clk`` edges through its ``sync_cell`` and one more into ``in_ready``, which is therefore
high by the tenth ``sample_clk`` edge after the release. The third edge of each synchronizer
counts a release or fall that comes too close to the first edge to be taken.

``tests/unit/frontend/fifo_tb.sv`` (80 and 150 MHz clocks, seed 7 of the runner) measured ``in_ready`` high
again 8 to 11 ``sample_clk`` cycles after a sample reset is released and 9 to 12 after a core reset,
and a word was taken in the first cycle that ``in_ready`` was high after every reset. The bench
counts from each reset's own release to the edge that takes the first word, so where both resets
were asserted, the count from the earlier release includes the wait for the later one.

Packet decoder
--------------

The decoder takes one word a cycle. A sample word goes to its output register. A configuration word
is discarded while the discard state holds (after either reset, up to and including the next type-3
word, or until a sample). Otherwise the first word of a packet is its header, and the words after it,
the type-3 word included, are its data. The packet's length and kind are checked at the type-3 word.
The data-word count stops at 1,023, so a packet of 1,024 or more data words always fails the length
check and is dropped (bench run ``long_packet``).
A correct packet commits one cycle later, after its last memory write has been granted. A wrong
packet, a packet cut by a sample word and a packet cut by a sample reset set ``bad_packet``, which
stays set until ``est_start`` (a drop in the same cycle wins).

Registers
~~~~~~~~~

Control data words write shadow registers. At the commit each written shadow register is copied to
its committed register with the reads-as rule applied, so ``ctrl_reg`` always holds legal values.
Only the declared bits are stored. Addresses 9 to 15 read as 0. Hypothesis entries are shadowed the
same way. The commit copies the packet's N entries and sets ``hyp_count`` to N.

Memory writes
~~~~~~~~~~~~~

Pilot and Gram data words are paired: an even word is held, and the odd word issues one 64-bit write
with the even word in bits 31:0. Pilot word m goes to the inactive copy at ``{copy, m[7:1]}``. Gram
word i goes to bank ``i[2:1]`` at ``grid x 32 + i[7] x 16 + i[6:3]``. A write is offered on
``wr_req`` and the decoder takes no word until ``wr_gnt``. The first data word of a pilot packet
cancels that antenna's pending swap and the commit requests it. ``est_start`` applies the pending
swaps. The first data word of a Gram packet clears the grid point's valid bit and the commit sets it.
``gram_write`` pulses for every granted Gram write. Data words past 256 are never written.

Capture and history ownership
-----------------------------

Capture taps the derotated stream as it enters ``ds_out``. A marker starts a window of
``CAPTURE_LEN`` samples, and a ``CAPTURE_LEN`` of 1 completes the window at the marker.
``CAPTURE_LEN`` and ``PILOT_START`` are taken when the decoder takes the marker, travel with it to
capture, 12 core cycles on when the stream moves, and are kept with the window, so a packet
that commits behind the marker applies from the next marker. One marker travels at a time, so the
decoder takes the next marker only once the one ahead has reached capture. The stream therefore
waits only where two markers come less than 13 core cycles apart. The half is chosen in this order: the half already being captured (a marker during a
capture restarts it, and the unfinished window counts as skipped); the half the estimator does not
hold; the half away from a waiting window; the half not used last. When the window is complete it
waits. A waiting window is replaced by a newer complete one (counted as skipped), or overwritten at
a marker when the estimator holds the other half (counted as skipped). A capture abandoned by a
sample reset also counts as skipped. So does a marker that the decoder took before a sample reset:
the decoder marks the marker on its way as stale when the flush starts, and a marker that reaches
capture stale or during the flush starts no window and leaves the waiting window alone. Such a
marker and an abandoned capture can count two frames in one cycle. ``win_waiting`` is raised only when no write is left in the
history's holding registers. ``win_take`` moves ownership of ``win_half`` to the estimator and
restarts the skipped count, and ``win_release`` frees it.

Memories
--------

Each SRAM wrapper holds the macro (instance ``u_macro``) and its pin register, which loads every
cycle straight from ``A_DOUT`` with no logic between. The macro output holds between reads, so the
register does not need an enable. BIST inputs are tied inactive, ``A_DLY`` is tied high and ``A_BM``
is all ones.

==========================================  ============================================  ===========
Instance                                    Use                                           Read latency
==========================================  ============================================  ===========
``u_hist0`` to ``u_hist3``                  sample n of half h in bank n mod 4, word      3
                                            h x 128 + n/4
``u_pilot_a``, ``u_pilot_b``                {copy, word}, samples 2w and 2w + 1           2
``u_gram0`` to ``u_gram3``                  grid x 32 + h x 16 + c                        2
==========================================  ============================================  ===========

Reads always go first. ``gram_store`` grants a write only in a cycle without a read. ``pilot_ref``
grants a write only while that antenna's bank is not read. ``sample_history`` puts each capture write
in its bank's holding register and writes it in the next cycle in which the banks are not read.
``wr_ready`` is low only while that bank's holding register is full. A history read (``rd_en``)
addresses all four banks, the banks below the start offset at the next word, and the bank-rotation
register after the pin register puts sample n + k on ``rd_data[k]`` three cycles later
(``RD_LATENCY``).

Unit ports
----------

``frontend`` adds these ports to the top: ``sample_clk``, ``core_clk``, ``sample_rst_n``,
``core_rst_n``, ``test_mode``, ``scan_en``, ``core_rst_sync_n`` (out, the core reset for the
estimator), the input and ``ds_`` ports, the decoder's memory write ports (``pilot_wr_*``, ``gram_wr_*``), the
capture write ports (``history_wr_valid``, ``history_wr_index``, ``history_wr_data``,
``history_wr_ready``, ``history_wr_pending``), and the sequencer interface (``ctrl_reg``,
``hyp_count``, ``hyp_entry``, ``gram_valid``, ``gram_write``, ``pilot_copy``, ``bad_packet``,
``est_start``, ``win_waiting``, ``win_half``, ``win_pilot_start``, ``win_skipped``, ``win_take``,
``win_release``).

``sample_history`` has one output more than the internal interface lists: ``wr_pending``, high while
any holding register is full. ``pilot_ref`` and ``gram_store`` take no ``scan_en``.

Simulation
----------

A simulation of the front end needs, from the PDK's ``libs.ref/sg13g2_sram/verilog``,
``RM_IHPSG13_1P_256x32_c2_bm_bist.v``, ``RM_IHPSG13_1P_256x64_c2_bm_bist.v`` and
``RM_IHPSG13_1P_core_behavioral_bm_bist.v``, with ``FUNCTIONAL`` defined. Without it the models use
specify blocks, which the simulator ignores, and their delayed inputs are never driven. The RTL has no
timescale, so give one (1 ns / 1 ps) when a model has its own.

Start with both resets high and pull them low after time 0. A register that is reset asynchronously
and not clocked in reset only takes its reset value on the falling edge. Run with random initial
values, so that nothing depends on the simulator's zeros.

The holding registers of the front end and of the sample history are clocked through ``clock_gate``,
which wraps the PDK's latch-based gate ``sg13g2_slgcp_1``. For this cell a simulation also needs
``sg13g2_stdcell.v`` and ``sg13g2_udp.v`` from the PDK's ``libs.ref/sg13g2_stdcell/verilog``, and
``scan_en`` must be tied low. The latch takes the enable while the clock is low, so a gated register
takes what its inputs held before the rising edge. The simulator keeps this order where the enable
and data come from registers in the design. It does not keep it for an input that a testbench
changes at the rising edge, even with a nonblocking assignment, and the gated register then takes
the new value at that same edge. Change testbench inputs after the edge, as a register would. The
unit testbenches change theirs 1 ns after it.

``python3 tests/unit/frontend/run_benches.py`` generates the vectors, builds and runs every front-end
testbench, runs each once on a corrupted input that must fail, and closes with a count of passes and
failures and a PASS or FAIL line.
