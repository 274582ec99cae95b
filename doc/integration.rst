Integration notes
=================

Parowan-FSYNC is delivered as one hard block, ``fsync``, hardened flat in IHP SG13G2. It sits
between the demodulator front end, which feeds its west edge, and the space-time detector, which
takes its two output streams from the east edge. Its clock pin lies on the south edge near the
southwest corner, beside the chip's clock pad. The block uses Metal1 to Metal5 for signals and
TopMetal1 for its supply pins, and leaves TopMetal2 to the chip. The outline, the pins and the
clocking are derived in *Specification*, and the ports, packets and registers are specified in
*Interface*.

Views
-----

The views are built from the repository by make. ``make handoff`` builds all of them into
``build/handoff/``, and each view also has a target of its own.

=====================  ========================  ==================================================
View                   Target                    Contents
=====================  ========================  ==================================================
GDS                    ``make handoff-gds``      ``fsync.gds``, the merged layout of the block,
                                                 cells and SRAMs included
LEF                    ``make handoff-lef``      ``fsync.lef``, an abstract with the outline, signal
                                                 pins on Metal2 and Metal3, TopMetal1 supply pins
                                                 and obstructions over Metal1 to Metal5
Liberty                ``make handoff-liberty``  ``fsync_slow.lib`` (1.08 V, 125 C) and
                                                 ``fsync_fast.lib`` (1.32 V, -40 C), timing models
                                                 of the functional mode on extracted parasitics
Netlist                ``make handoff-netlist``  ``fsync.v``, the final netlist after routing, scan
                                                 chains included, without supply pins
SPEF                   ``make handoff-spef``     ``fsync_slow.spef`` and ``fsync_fast.spef``,
                                                 parasitics extracted from the routed block
SDC                    ``make handoff-sdc``      ``sdc/func.sdc`` and ``sdc/shift.sdc`` for the
                                                 two modes, with the ``sdc/fsync.tcl`` that both
                                                 read, each headed by its commit
Run records            none                      Table of runs in ``runs/`` and a record of each
                                                 run that decided something
=====================  ========================  ==================================================

Place the block unrotated (R0). Its TopMetal1 straps must run north-south so that the chip's
east-west TopMetal2 straps cross them, and the pin sides below assume that orientation.

Pins and connection
-------------------

The input stream (``in_*``), ``sample_clk`` and ``sample_rst_n`` are on the west edge, south of
the block's middle, beside the front end. The derotated stream (``ds_*``) leaves low on the east
edge, and the estimate port (``est_*``) higher on the east edge. ``core_clk``, ``core_rst_n`` and
the scan and test pins are on the south edge, west of the history row. The exact positions are in
the LEF. The LEF obstructs Metal1 to Metal5 over the whole block and shows the TopMetal1 supply
straps as pins, so keep chip signal wiring off TopMetal1 over the block and cross it on TopMetal2.

The port budgets in *Specification*, section Clocks, resets and modes, are the timing that the
chip must meet at the pins. They count from the mean clock arrival at the block's registers, which
the Liberty models include. The block was signed off with every data port driven by
``sg13g2_buf_4`` and loaded with 20 fF, and each clock pin driven by ``sg13g2_buf_8``. The models
leave the driver out, so the chip's timing run adds its own drivers.

Clocks and resets
-----------------

Connect ``core_clk`` to the chip's clock pad at the southwest corner, at 150 MHz. The block's own
tree brings it to every sink, SRAM clock pins included, so balance the chip's tree against the
insertion delay that the Liberty models give for ``core_clk``. ``sample_clk`` comes from the
demodulator front end at 80 MHz and is asynchronous to ``core_clk``. Both clocks run at 20 MHz in
scan shift.

Both resets are asynchronous and active low. The block synchronizes each reset into both of its
domains, so you can release either one at any time relative to either clock and need no
synchronizer outside the block. The minimum assertion time and what each reset does are given in
*Interface*, section Resets.

Scan
----

The block has full scan in eight chains. Chains 0 to 6 are clocked by ``core_clk`` and chain 7 by
``sample_clk``, so each chain lies in one domain. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``.

===========  ===========  =============  ==================================================
Mode         ``scan_en``  ``test_mode``  Clocks
===========  ===========  =============  ==================================================
Functional   0            0              ``core_clk`` at 150 MHz, ``sample_clk`` at 80 MHz
Scan shift   1            1              Both at 20 MHz
===========  ===========  =============  ==================================================

``scan_en`` and ``test_mode`` are static within a mode. In shift the clock gates are held open
through their test pins and the reset synchronizers are bypassed, so the reset pins act directly.
The scan ports' budget is a fraction of the shift period, given in *Specification*. The SRAMs' BIST
ports are tied inactive, so the memories are tested through the functional path.

Power
-----

The block's supply pins are its north-south TopMetal1 straps, VDD and VSS. Run the chip's TopMetal2
straps east-west across the block, one VDD and one VSS strap in every 200 µm, and connect them to
the TopMetal1 straps of the same net at every crossing. The block's static IR drop was budgeted and
is checked with these crossings as its sources.

The block's limit of 3% of the supply (36 mV) on each rail covers only the drop inside the block,
from the crossings down to the cells. The drop of the chip's grid, from the pads to the crossings,
comes on top of it, because the drops of the levels add. Hold the chip's grid to the share of the
chip's budget that remains after the block's 3%.

Configuration after reset
-------------------------

After the resets are released and ``in_ready`` is high, load the block in this order:

#. A no-operation packet, one type-3 word with a zero header. It ends the discarding of
   configuration words that follows every reset.
#. The pilot reference of antenna A and of antenna B, one packet each.
#. A Gram packet for every grid point that the hypotheses use.
#. The hypothesis table.
#. The control registers, ``FREQ`` included.
#. Samples, starting with the first frame marker.

The packet formats, the registers and the point at which each setting takes effect are given in
*Interface*, section Configuration packets. A core reset clears the registers, the table and every
Gram valid bit, so load the whole sequence again after it. A sample reset alone keeps the
configuration, but send the no-operation packet again before the next packet.

The Gram matrices and ``B_SHIFT`` must share one scale, or the taps come out scaled by a power of
two. *Estimator*, section Scaling by the host, gives the rule, and the host functions described
in *Estimator parts* build the matrices and every kind of packet.

Hypothesis spacing
~~~~~~~~~~~~~~~~~~

The block refines the best hypothesis's delay by one joint Gauss-Newton step, which corrects a
start error of only about 0.05 sample. Place the hypotheses so that one of them starts that close
to the true delay:

#. Choose up to eight delays 0.05 sample apart, or 0.1 at most, covering the whole span in which
   you expect the delay.
#. Give every delay a grid point of its own, and compute that grid point's Gram matrix at exactly
   that delay.
#. Keep ``GRID_STEP`` at least four times the spacing, so that the clamp at half of it leaves room
   for a best hypothesis two spacings away. The reset value of 0.5 sample suits both spacings.
#. Set ``GN_STEPS`` to 1, because a second step does not fit the frame with 12 hypotheses.

*Specification*, section Delay refinement, gives how far the refined delay lands from the true
delay for each spacing.

Reading a result
----------------

Every estimate ends with one result packet of 19 words of 64 bits on ``est_data``, with
``est_last`` set on the last word. The fields and flags are given in *Interface*, section Result
packet. Read word 0 first. The flags ``no_hypothesis``, ``grid_invalid``, ``gram_written`` and
``bad_packet`` tell you whether the taps and the delay can be used, and ``frames_skipped`` tells you
that captured windows were replaced before an estimate could use them. While you hold ``est_ready`` low, the result
waits in the block and no new estimate starts.

Known limitations
-----------------

The SRAMs have no built-in self-test in use, because their BIST ports are tied inactive. The
Gauss-Newton refinement holds the taps fixed, so a delay that lies off the grid point by a
fraction of a sample is refined only slightly: space the grid points and the hypothesis delays
closely enough that the best hypothesis is already within the accuracy you need. Open items are
listed in ``signoff/pending`` with their figures.
