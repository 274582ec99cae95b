Interface
=========

Parowan-FSYNC takes one valid/ready stream of samples and configuration words on ``sample_clk``,
and returns the derotated sample stream and one result packet per estimate on ``core_clk``.
This page gives everything that is seen at the ports: the transfers, the configuration packets
and their registers, the result packet, what each reset does, and the outcome wherever two
requests meet on one address or resource.

Ports
-----

=================  ====  =====  ===========  ==========================================================
Port               Dir   Width  Clock        Function
=================  ====  =====  ===========  ==========================================================
``core_clk``       in    1                   Estimator clock, 160 MHz (150 MHz in a slower chip)
``core_rst_n``     in    1      async        Core reset, active low
``sample_clk``     in    1                   Input clock, 80 MHz, asynchronous to ``core_clk``
``sample_rst_n``   in    1      async        Input reset, active low
``in_data``        in    32     sample_clk   Sample (I in bits 31:16, Q in 15:0) or configuration word
``in_type``        in    2      sample_clk   0 sample, 1 first sample of a frame, 2 configuration word,
                                             3 last word of a configuration packet
``in_valid``       in    1      sample_clk   Word on ``in_data`` and ``in_type`` is valid
``in_ready``       out   1      sample_clk   Word is accepted on a rising edge with ``in_valid``
``ds_data``        out   32     core_clk     Derotated sample, I in bits 31:16, Q in 15:0
``ds_frame``       out   1      core_clk     Sample is the first of a frame
``ds_valid``       out   1      core_clk     ``ds_data`` and ``ds_frame`` are valid
``ds_ready``       in    1      core_clk     Detector accepts the sample
``est_data``       out   64     core_clk     Result packet word
``est_last``       out   1      core_clk     Last word of the result packet
``est_valid``      out   1      core_clk     ``est_data`` and ``est_last`` are valid
``est_ready``      in    1      core_clk     Detector accepts the word
``scan_en``        in    1      static       Scan shift enable, 0 in functional mode
``test_mode``      in    1      static       Test mode, bypasses the reset synchronizers, 0 in functional mode
``scan_in``        in    8      per chain    Scan chain inputs, chains 0 to 6 on core_clk, 7 on sample_clk
``scan_out``       out   8      per chain    Scan chain outputs
=================  ====  =====  ===========  ==========================================================

Every stream uses the same handshake. A word moves on a rising clock edge where valid and ready are
both high. An output's valid never waits for ready, and its data and valid hold until the word moves.
Samples are two's complement, 16 bits each for I and Q.

Input stream
------------

Samples and configuration words share ``in_data``. A word of type 0 or 1 is a sample. Every sample
is derotated and leaves on ``ds_data`` in order, with ``ds_frame`` set for type 1. Configuration
words never appear on ``ds_data``.

Samples may arrive at up to 40 Msps on average. Bursts at the full ``sample_clk`` rate are taken.
While capture writes follow faster than 40 Msps, as in such a burst or while the stream drains after
``ds_ready`` was low, a waiting window's estimate does not start. A marker waits in the block until
the one ahead is 13 core cycles on, so ``in_ready`` can fall while markers come closer together
than that.

A type-1 sample is the coarse-lock marker. It restarts the phase of the derotator at zero and starts
the capture of a pilot window (see `Capture and estimation`_).

Derotation
~~~~~~~~~~

The phase accumulator holds a 24-bit phase in turns. The marker sample is derotated by phase 0,
and every later sample by the previous sample's phase plus ``FREQ`` (modulo 2^24). Each sample
``x`` leaves as ``x * exp(-j 2 pi phase / 2^24)``, computed by the CORDIC of the specification
and rounded half away from zero and saturated to 16 bits. Each part lies within 0.55 LSB of the
exact rotation clipped to 16 bits. After a reset, the phase restarts at 0 and steps by the ``FREQ``
taken at the last marker (0 after a core reset) until the next marker.

A new ``FREQ`` takes effect at the next marker, so that a frame is never derotated with two
frequencies.

Configuration packets
---------------------

A configuration packet is a run of type-2 words that ends with one type-3 word. Its first word is
the header, and the words after it are its data. A packet of one word is its header alone, of
type 3.

========  ==========================================================================
Header    Field
========  ==========================================================================
31:28     Kind: 0 no operation, 1 control registers, 2 pilot reference, 3 Gram matrix,
          4 hypothesis table; 5 to 15 are invalid
16        Pilot packets: antenna, 0 for A, 1 for B
7:0       Control packets: first register address. Gram packets: grid point in 2:0.
          Hypothesis packets: number of hypotheses N in 3:0
========  ==========================================================================

Header bits that no field of the packet's kind names are ignored.

==============  ============  =======================================================================
Kind            Data words    Effect at the last word
==============  ============  =======================================================================
no operation    any           none
control         1 to 16       registers from the start address on take the data words, if the last
                              address is at most 15
pilot           256           the new reference becomes active for the next estimate
Gram            256           the grid point is marked valid
hypotheses      N, 1 to 12    the table takes the N entries for the next estimate
==============  ============  =======================================================================

A packet commits only at its type-3 word, and only if its kind is valid and its length is exactly
as listed. Any other packet is dropped: it changes no register, table or active reference, and it
sets the ``bad_packet`` flag of the next result. A sample word inside a packet ends the packet,
which is then dropped, and the sample is handled as usual. The memory writes of a dropped packet
stay in the inactive pilot copy or under a cleared Gram valid bit, and are never used.

After either reset, configuration words are discarded up to and including the first type-3 word,
or until the first sample word. This discards the remainder of a packet that a reset cut off. Before
the first packet after a reset, send a no-operation packet (one type-3 word with a zero header) or
any sample; otherwise the first packet is discarded.

Pilot packets
~~~~~~~~~~~~~

Data word ``m`` (0 to 255) is reference sample ``m`` of the antenna, I in bits 31:16 and Q in
15:0. Each antenna's memory holds two copies. A packet always writes the copy that estimates do
not use. Its first data word cancels a swap that an earlier packet of that antenna requested, and
its last word requests the swap again. Requested swaps take place when the next estimate starts.

Gram packets
~~~~~~~~~~~~

Data word ``i`` (0 to 255) is the Gram entry ``G[8h + 2b + j][c]``, with ``j = i[0]``,
``b = i[2:1]``, ``c = i[6:3]`` and ``h = i[7]``, I in bits 31:16 and Q in 15:0. That is the order
in which the Gram store holds the entries. The entries are signed with 15 fraction bits. Row and
column indices 0 to 7 are antenna A's taps 0 to 7, and 8 to 15 antenna B's. The first data word
clears the grid point's valid bit. The bit is set again only by the last word of a packet that
commits.

Hypothesis packets
~~~~~~~~~~~~~~~~~~

======  ===================================================================================
Bits    Hypothesis entry
======  ===================================================================================
18:16   Grid point whose Gram matrix the hypothesis uses
15:0    Delay of antenna B's reference relative to antenna A's, in samples, signed, 12
        fraction bits
======  ===================================================================================

The solve and the Gauss-Newton step both take G from the hypothesis's grid point, so compute each
grid point's Gram matrix at exactly the delay of the hypotheses that use it. A Gram matrix 0.01
sample off moves the refined delay by about as much. Hypotheses of different delays therefore need
grid points of their own, and at most eight delays can be searched. Space them 0.05 sample apart,
and never more than 0.1, over the whole span in which you expect the delay, because one step
corrects a start error of only about 0.05 sample (*Specification*, section Delay refinement).

Control registers
~~~~~~~~~~~~~~~~~

Registers keep their value until a control packet that commits, or a core reset, changes them.
Committed values take effect at the next estimate, except ``FREQ`` (next marker) and
``CAPTURE_LEN`` and ``PILOT_START`` (next marker, kept with the captured window).

=======  ===============  ==========  =======  ======================================================
Address  Name             Bits        Reset    Function
=======  ===============  ==========  =======  ======================================================
0x00     ``FREQ``         23:0        0        Phase step per sample, in turns times 2^24
0x01     ``CAPTURE_LEN``  9:0         320      Samples captured from the marker on, 1 to 512;
                                               0 and values above 512 read as 512
0x02     ``PILOT_START``  8:0         16       Index in the window of pilot sample 0
0x03     ``THRESH``       31:0        1        CG stops when r.r is at or below this; 0 reads as 1
0x04     ``MAX_ITER``     4:0         16       CG iterations per hypothesis, 1 to 16; 0 and values
                                               above 16 read as 16
0x05     ``B_SHIFT``      4:0         16       Right shift from the 40-bit correlation to the
                                               18-bit register file entry
0x06     ``GN_STEPS``     1:0         2        Joint Gauss-Newton steps, 0 to 2; 3 reads as 2.
                                               With 12 hypotheses only 1 fits a frame
0x07     ``GN_FLOOR``     31:0        1        Least floor of the remaining energy E'. A step is
                                               skipped when E' is at or below the largest of
                                               this, E >> 16 and 1
0x08     ``GRID_STEP``    15:0        0x0800   Delay grid step, samples with 12 fraction bits; a
                                               Gauss-Newton step is clamped to half of it
0x09     reserved
to 0x0F
=======  ===============  ==========  =======  ======================================================

Writes to reserved addresses are accepted and ignored.

Capture and estimation
----------------------

The sample history holds two windows of up to 512 samples, called halves. A marker starts the
capture of ``CAPTURE_LEN`` derotated samples, the marker first, into a half that the estimator does
not hold. When neither half is held or waiting, either half may be chosen. Once the window is
complete it waits. An estimate starts when a window waits, the estimator is idle and no result is
waiting in the packer (the estimate starts within 3 core cycles of the last of these, or of the end
of capture writes that follow faster than 40 Msps, as `Input stream`_ says). The estimator then
holds that half until its last history read, in the last Gauss-Newton step.

An estimate runs every hypothesis of the table in order. A hypothesis whose grid point is not valid
is skipped and flagged. The best hypothesis is the one with the largest cost. A tie keeps the earlier
one. Gauss-Newton then refines the best hypothesis's delay, and the result packet is sent.

Result packet
-------------

A result packet has 19 words of 64 bits. ``est_last`` is set on word 18.

=====  =======  ======================================================================
Word   Bits     Field
=====  =======  ======================================================================
0      63:48    Estimate sequence number, from 0 after a core reset, wrapping
0      47:40    Frames skipped since the previous result, saturating at 255
0      39:36    Best hypothesis, 0 to 11
0      35:32    Number of hypotheses in the table
0      31:16    Refined delay, samples with 12 fraction bits
0      15:0     Status flags, below
1      63:59    Iterations of the best hypothesis, 0 to 16
1      58:57    Gauss-Newton steps taken
1      39:0     Cost of the best hypothesis
2      59:0     Iterations of hypotheses 0 to 11, five bits each, hypothesis 0 in 4:0
3-18   63:32    Tap ``c = word - 3``, I, sign-extended from 18 bits
3-18   31:0     Tap ``c = word - 3``, Q, sign-extended from 18 bits
=====  =======  ======================================================================

Bits not listed are 0. Taps 0 to 7 are antenna A's, 8 to 15 antenna B's.

====  ==================  ==============================================================
Bit   Flag                Set when
====  ==================  ==============================================================
0     ``early_end``       a solve ended because p.Gp was zero or negative after rounding
1     ``grid_invalid``    a hypothesis was skipped because its grid point was not valid
2     ``gram_written``    a Gram write took place during the estimate
3     ``gn_skipped``      a Gauss-Newton step was skipped, its derivative energy below
                          ``GN_FLOOR``
4     ``gn_clamped``      a Gauss-Newton step was clamped to half a grid step
5     ``frames_skipped``  the skipped count is not zero
6     ``bad_packet``      a configuration packet was dropped since the previous estimate
                          started; a drop in the cycle an estimate starts is reported
                          in the next result
7     ``no_hypothesis``   no hypothesis ran; taps, cost and delay are 0
8     ``converged``       the best hypothesis's solve reached ``THRESH``
9     ``taps_saturated``  b at its load or x during the best hypothesis's solve, or a
                          tap correction of a Gauss-Newton step that was taken, stood at
                          +131,071 or -131,072 in either part after its narrowing to 18
                          bits (release 1.4 on)
====  ==================  ==============================================================

Bit 9 is 0 in releases 1.3 and earlier. A value that saturated and one that was rounded exactly
onto a bound set it alike. *Estimator*, section Saturation of the taps, names the values that set
it and when each counts. A skipped Gauss-Newton step sets nothing, and the bit is 0 with
``no_hypothesis``.

Resets
------

Both resets are asynchronous and active low. Hold each for at least four cycles of its own clock.
Asserting both together resets the whole block.

``sample_rst_n`` alone:

- ``in_ready`` falls at once and stays low until both domains are out of reset and the input FIFO is
  empty on both sides.
- The FIFO is emptied. No word that is still in the FIFO when the core side sees the reset reaches
  the core. The core side sees it within three core cycles.
- Every sample that the core side took before it saw the reset is derotated with its own phase and
  leaves on ``ds_data`` as usual, also when a stalled ``ds_`` stream holds it in the block through
  the reset.
- A configuration packet in progress is dropped and sets ``bad_packet``. A capture in progress is
  abandoned and counts as a skipped frame. A marker that the core took before it saw the reset
  starts no window after it and counts as a skipped frame.
- The derotator's phase then restarts at 0 for the next sample (see Derotation).
- The estimate in progress continues, and its result and the derotated samples already formed leave
  as usual. Registers, tables, pilots and Gram contents are kept.

``core_rst_n`` alone:

- ``ds_valid`` and ``est_valid`` are low during the reset, and the estimate in progress, any waiting
  window and any waiting result are abandoned.
- ``in_ready`` falls within three ``sample_clk`` cycles. Words accepted in those cycles are
  discarded with the rest of the FIFO.
- Registers return to their reset values, every Gram grid point is invalid, the hypothesis table
  is empty, and both antennas use pilot copy 0 with no swap requested. Load the configuration again
  before the next marker.

After either reset, ``in_ready`` rises only when the block can take a word, at most 10
``sample_clk`` cycles after the later release, and a word accepted in the first cycle that
``in_ready`` is high is handled as usual.

Where requests meet
-------------------

===============================================  ===============================================================
Case                                             Outcome
===============================================  ===============================================================
Capture write and correlation read on one        The read goes first. The sample waits in that bank's holding
history bank                                     register, is written in a later cycle, and is never lost.
Configuration write and estimator read on one    The read goes first. The decoder waits, and holds ``in_ready``
Gram or pilot bank                               back once the FIFO is full.
Register-file write and read of one entry in     The read returns the new value (write-through bypass).
one cycle
Frame marker while an estimate runs              Capture goes to the free half. A window that was still waiting
                                                 there is replaced and counted as skipped.
Frame marker during a capture                    The capture restarts at the new marker, in the same half; the
                                                 unfinished window is counted as skipped.
``est_ready`` held low                           The result waits in the packer and no estimate starts. Markers
                                                 still capture; the waiting window is replaced by each newer one.
``ds_ready`` held low                            The output buffer fills, then the derotator and the decoder stop,
                                                 the FIFO fills and ``in_ready`` falls. Nothing is lost.
Two pilot packets for one antenna before the     The second cancels the first one's swap at its first data word,
next estimate                                    and requests its own at its last.
Gram packet for a grid point during an estimate  The result is flagged ``gram_written``. A hypothesis that starts
                                                 while the grid point is invalid is skipped.
A commit, a marker or a window's end within 3    Handled in either order. A control or hypothesis packet
core cycles of an estimate's start or of the     applies to a window's estimate only if it commits before
release of its half                              that estimate starts.
Control or hypothesis packet during an estimate  Takes effect at the next estimate.
``FREQ`` written during a frame                  Takes effect at the next marker.
===============================================  ===============================================================
