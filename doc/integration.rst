Integration notes
=================

Parowan-FSYNC is delivered as one hard block, ``fsync``, hardened flat in IHP SG13G2. It sits
between the demodulator front end, which feeds its west edge, and the space-time detector, which
takes its two output streams from the east edge. Its clock pin lies on the south edge near the
southwest corner, beside the chip's clock pad. The block uses Metal1 to Metal5 for signals and
TopMetal1 for its supply pins, and leaves TopMetal2 to the chip. The outline, the pins and the
clocking are derived in *Specification*, and the ports, packets and registers are specified in
*Interface*.

These notes describe release 2.0, the 160 MHz speed grade. Its figures are taken from the final
layout of release 2.0 and its sign-off, and the pin, timing and checksum tables are printed by
``make handoff-figures`` from the hand-off run itself, so that a new layout changes them in one pass.

What changes for the chip at release 2.0
----------------------------------------

Release 2.0 is not a drop-in replacement for release 1.4, because its outline is derived again
from its own netlist. A chip floorplan made for release 1.4 must be changed as follows.

- Outline. The block is 2,635.20 x 2,116.80 µm (release 1.4: 2,573.28 x 2,067.66 µm).
- Pins. Every pin keeps its order and its edge, and its position scales with the outline. The
  ``core_clk`` pin stays within 450 µm of the southwest corner. Take the positions from the table
  in Placement and pins.
- Supply pins. The TopMetal1 straps keep release 1.3's pitch, 75.6 µm for each net, so the
  chip's TopMetal2 straps cross them as before. Their number grows with the width.
- Pin timing. The port budgets stay in nanoseconds at 6.25 ns. An east output now has
  6.25 - 3.0 - 0.2 = 3.05 ns inside the block from the mean clock arrival, against 3.47 ns at
  150 MHz, and the west ports keep their 5.0 ns input and output budgets on ``sample_clk``. Take
  the new timing views, not release 1.4's.
- Power. The block draws 119.92 mW on the workload at the typical corner and 160 MHz, against
  111.756 mW at 150 MHz for release 1.4, within the grade's limit of 125 mW.

The function is release 1.4's, with one fix of the sample reset, by which a sample that a stalled
``ds_`` stream holds in the block through a sample reset keeps its own phase, three repairs of
the capture and a repair of the Gauss-Newton step's clamp (*Release notes*).

Use at 150 MHz
~~~~~~~~~~~~~~

A chip that clocks its core at 150 MHz uses the same part. Clock ``core_clk`` at 6.666 ns and
time the block with the same views at that period. Every target holds with more margin, because
each setup path gains 0.416 ns and hold does not depend on the period. The frame limit of 24,960
cycles at 150 MHz (3,328 bits at 20 Mbps) is met with 23,511 cycles, since the schedule counts
cycles and not time. Release 1.4, built for
150 MHz only, stays at commit ``6753113``, and a metal fix of that part starts there.

Views
-----

``make handoff`` builds every view from the final stage of the flow into ``build/handoff/``, then
reads each one back. A view that fails its read-back fails the make. The views are built, never
committed, and ``build/handoff/SHA256SUMS`` lists their checksums once every read-back has passed.

============  ============================================  ==================================================
View          How it is made                                How it is read back
============  ============================================  ==================================================
GDS           ``fsync.gds``. The final stage merges the     The top cell is ``fsync`` alone and spans the
              routed DEF with the kit's cell and SRAM       DEF's outline. Every cell is placed as often as
              layouts in KLayout.                           the DEF places it and equals the kit's layout in
                                                            extent and in shapes per layer. No shape lies on
                                                            TopMetal2.
LEF           ``fsync.lef``. Abstract of the final          Read with the kit's technology LEF. Class BLOCK,
              database, with its TopMetal1 obstruction      signal pins on Metal1 to Metal5 on the sides of
              left out.                                     the port table, ``core_clk`` within 450 µm of the
                                                            southwest corner, supply pins on TopMetal1 alone,
                                                            obstructions on exactly Metal1 to Metal5 and
                                                            nothing on TopMetal2.
Liberty       ``fsync_slow.lib`` and ``fsync_fast.lib``.    Both models are read together, with the LEF's
              The static timer writes each model in a       signal pins and a fast clock-to-output at most 0.8
              session with its corner alone loaded, on      of the slow one. Each model is then timed at its
              that corner's SPEF and the functional         corner with the same port constraints as the block
              constraints without driving cells.            itself, and must agree with it within 20 ps at
                                                            every pin.
Netlist       ``fsync.v``. Final netlist after routing,     Every instance equals a DEF component by name and
              scan chains included, without supply pins.    cell, only cells without signal pins (fill) are
                                                            left out, and the ports equal the DEF's pins.
SPEF          ``fsync_slow.spef`` and ``fsync_fast.spef``.  Read by the timer in the constraints' read-back.
              Extraction of the routed block with the       Every net with a load must have parasitics.
              kit's rules, one corner a session.
SDC           ``sdc/func.sdc`` and ``sdc/shift.sdc``. Each  Read in a fresh timing session with the netlist,
              mode's constraints are read in a timing       the SPEF and the kit's libraries, with no warning,
              session of the routed block at both corners,  error or unmatched object. The worst setup and
              and the reference pins of the port budgets    hold slack at both corners must equal that of the
              are written in, so the file needs nothing     source constraints to 0.5 ps, and the header must
              but the kit. The header names the layout by   name the final DEF that the views were taken
              its run and its final DEF.                    from.
Run records   The table of runs in ``runs/`` and a record   None.
              of each run that decided something.
============  ============================================  ==================================================

Each view also has a target of its own: ``make handoff-gds``, ``handoff-lef``, ``handoff-liberty``,
``handoff-netlist``, ``handoff-spef`` and ``handoff-sdc``. ``make handoff-sums`` prints the
checksums. Set ``HANDOFF_DIR`` to write the views elsewhere and ``HANDOFF_FINAL`` to take them from a
copy of the final stage.

The kit's extraction rules hold a single nominal model, so the two SPEF files hold the same
parasitics. Both SRAMs have slow, typical and fast Liberty views in the kit, so no figure here rests
on a typical-only model.

The constraint files name their layout by its run and the first 12 digits of its final DEF's
SHA-256, not by a commit, so the checksums below hold for this layout at any later commit. A
release sets ``HANDOFF_RUN`` and ``HANDOFF_RUN_DEF`` in ``flow/handoff.mk`` to its run and DEF, and
the constraints of any other layout name an unnamed run. Checksums of this layout:

====================  ====================================================================
File                  SHA-256
====================  ====================================================================
``fsync.gds``         ``33e2475d6c40d5377625ac8e2f8b7b9d4df45200938d1ef9d56fff9bef31992d``
``fsync.lef``         ``a297a835e11b504c3539760bae01b4c560f04bc451321681de343c7e125d5874``
``fsync_slow.lib``    ``90e32c6b1d1980dfa0261d31308d61f53db86aee1d89c7fd30d546d4435bee4c``
``fsync_fast.lib``    ``1eadd149653728379ae5118a69ba70ff0a413cd3b4a3bbbd2b3cda67b235291d``
``fsync.v``           ``8c5b3ec78fc2e5c741de17c0f66a6a5f7d049d5d27a954317a6306b022e64c16``
``fsync_slow.spef``   ``a3ab1f119bee3c3be356fcf90b0fc8f57b1cc89990a539484269e8217c19d6ca``
``fsync_fast.spef``   ``a3ab1f119bee3c3be356fcf90b0fc8f57b1cc89990a539484269e8217c19d6ca``
``sdc/func.sdc``      ``f5e0b9ad4e1bbb299969787279b4607f18f94a73be38f683e9a8bcb2b2f2af6d``
``sdc/shift.sdc``     ``8d2393aec9d37d44f0d4b09bfe0678895c4c1d19acd3ae6b8062728f33da0543``
``fsync_spares.csv``  ``eb35f24130b7c41a6a161b8ba9320584e12d159d1fb554d9887ed807b97a0cc3``
====================  ====================================================================

Placement and pins
------------------

The block is 2,635.20 x 2,116.80 µm, with its origin at the southwest corner. Place
it unrotated (R0). Its TopMetal1 straps then run north-south so that the chip's east-west TopMetal2
straps cross them, and the pin sides below hold.

Every signal pin lies on one edge. Positions are the pin centres along that edge, measured from the
southwest corner (x on the south edge, y on the east and west edges).

================  ====  =====  ======  =================  ==========  =================
Port              Bits  Side   Layer   Position (µm)      Clock       Budget
================  ====  =====  ======  =================  ==========  =================
``ds_data``       32    east   Metal3  131.46 to 288.12   core_clk    3.0 ns
``ds_frame``      1     east   Metal3  292.74             core_clk    3.0 ns
``ds_valid``      1     east   Metal3  297.78             core_clk    3.0 ns
``ds_ready``      1     east   Metal3  303.24             core_clk    3.0 ns
``est_data``      64    east   Metal3  908.88 to 1226.40  core_clk    3.0 ns
``est_last``      1     east   Metal3  1231.44            core_clk    3.0 ns
``est_valid``     1     east   Metal3  1236.90            core_clk    3.0 ns
``est_ready``     1     east   Metal3  1241.52            core_clk    3.0 ns
``core_clk``      1     south  Metal2  49.92                          clock
``core_rst_n``    1     south  Metal2  55.20                          asynchronous
``scan_en``       1     south  Metal2  99.84              core_clk    20% of the period
``test_mode``     1     south  Metal2  105.12                         static
``scan_in``       8     south  Metal2  110.40 to 145.44   chain's     20% of the period
``scan_out``      8     south  Metal2  150.72 to 185.76   chain's     20% of the period
``sample_clk``    1     west   Metal3  123.90                         clock
``sample_rst_n``  1     west   Metal3  128.94                         asynchronous
``in_data``       32    west   Metal3  133.98 to 290.22   sample_clk  5.0 ns
``in_type``       2     west   Metal3  295.68 to 300.30   sample_clk  5.0 ns
``in_valid``      1     west   Metal3  305.34             sample_clk  5.0 ns
``in_ready``      1     west   Metal3  310.38             sample_clk  5.0 ns
================  ====  =====  ======  =================  ==========  =================

A budget is the input or output delay outside the block, counted from the mean clock arrival at
the block's registers, as *Specification*, section Clocks, resets and modes, derives. The scan
ports' share is of the shift period, 10 ns at 20 MHz, and each scan port takes the clock of its
chain. ``scan_en`` and ``test_mode`` are static within a mode.

The LEF obstructs Metal1 to Metal5 over the whole block and shows the TopMetal1 supply straps as
pins. Keep chip signal wiring off TopMetal1 over the block and cross it on TopMetal2.

Timing at the pins
------------------

The tables give, for every port, the timing seen at the block's pins relative to the edge at its
clock pin, both from the routed block's own timing and from its Liberty model at the same corner.
Each input has its setup and hold time, and each output its latest and earliest clock-to-output
delay. Every figure was measured with a 0.1 ns transition at the inputs, 20 fF on the outputs and
no external delay. The input figures carry the block's 5% on-chip variation and the
output figures none, as the models do (see What the timing models leave out). The columns headed
"model" come from the model, the others from the block.

================  ==========  ==========  ======  =========  ======  ==========  ======  =========  ======
Input             Clock       Setup slow  model   Hold slow  model   Setup fast  model   Hold fast  model
================  ==========  ==========  ======  =========  ======  ==========  ======  =========  ======
``ds_ready``      core_clk    -0.244      -0.244  1.298      1.298   -0.225      -0.225  0.680      0.680
``est_ready``     core_clk    -0.124      -0.124  1.450      1.450   -0.157      -0.157  0.732      0.732
``scan_in[0:6]``  core_clk    0.974       0.974   1.546      1.546   0.238       0.237   0.773      0.773
``in_data``       sample_clk  0.593       0.590   0.227      0.227   0.230       0.227   0.127      0.127
``in_type``       sample_clk  0.482       0.480   0.202      0.202   0.186       0.184   0.114      0.114
``in_valid``      sample_clk  1.674       1.674   -0.356     -0.356  0.683       0.683   -0.124     -0.124
``scan_in[7]``    sample_clk  0.000       -0.002  0.251      0.251   -0.025      -0.027  0.139      0.139
================  ==========  ==========  ======  =========  ======  ==========  ======  =========  ======

=================  ==========  ===========  =====  =============  =====  ===========  =====  =============  =====
Output             Clock       Latest slow  model  Earliest slow  model  Latest fast  model  Earliest fast  model
=================  ==========  ===========  =====  =============  =====  ===========  =====  =============  =====
``ds_data``        core_clk    3.618        3.618  3.172          3.172  1.633        1.634  1.438          1.438
``ds_frame``       core_clk    3.654        3.655  3.503          3.502  1.641        1.641  1.563          1.563
``ds_valid``       core_clk    3.383        3.384  3.261          3.261  1.535        1.536  1.471          1.471
``est_data``       core_clk    4.301        4.301  3.364          3.364  1.931        1.932  1.528          1.528
``est_last``       core_clk    3.925        3.925  3.724          3.724  1.759        1.760  1.662          1.662
``est_valid``      core_clk    4.031        4.032  3.830          3.830  1.798        1.798  1.696          1.696
``scan_out[0:6]``  core_clk    3.314        3.314  3.086          3.086  1.523        1.523  1.415          1.415
``in_ready``       sample_clk  1.944        1.944  1.765          1.764  0.848        0.848  0.765          0.765
``scan_out[7]``    sample_clk  1.826        1.827  1.706          1.706  0.796        0.796  0.738          0.738
=================  ==========  ===========  =====  =============  =====  ===========  =====  =============  =====

Hold times of over a nanosecond at the ``core_clk`` inputs are expected. The block's clock tree
delays ``core_clk`` by about 2 to 3 ns at the slow corner (see Figures), so an input must stay stable for that long
after the edge at the pin. Your clock tree makes up for it by clocking the driving registers about
as late as the block's own (see Clocks).

Clocks
------

Connect ``core_clk`` to the chip's clock pad at the southwest corner, at 160 MHz (or 150 MHz,
see Use at 150 MHz). The pin is on the
south edge, within 450 µm of the corner. The block's own tree brings the clock to every sink, SRAM clock
pins included.

Each SRAM's clock pin is clocked about 0.25 ns ahead of the registers that capture its output,
because the read leaves only 0.48 ns of the 6.25 ns period. The change stage after routing takes
back an SRAM clock that came out more than 0.30 ns ahead, and delays the clock of a register only
where sizing left it short, and its log lists each change. These
buffers are part of the block's tree, and the models, the mean arrival and the clock-tree figures
include them.

The Liberty models carry the block's clock latency in every arc, so a timing run on the models
sees it without any setting of yours. If you balance your tree by hand, clock the
chip's registers that exchange data with the block at the block's mean arrival, from which the
port budgets count. The Figures table gives it at both corners, with the latest and earliest sinks
of the block's tree. ``sample_clk`` comes from the demodulator front end at 80 MHz and is
asynchronous to ``core_clk``. Both clocks run at 20 MHz in scan shift.

Power
-----

The block's supply pins are its north-south TopMetal1 straps, 2.2 µm wide. VDD and VSS alternate
37.8 µm apart, so each net repeats every 75.6 µm, as in release 1.3. Run the chip's
TopMetal2 straps east-west across the block, one VDD strap and one VSS strap in every 200 µm, and
connect them to the TopMetal1 straps of the same net at every crossing. The static IR-drop
analysis of the block assumed exactly these crossings as its ideal sources:

=====  =================================  =====================  ====================
Net    TopMetal2 straps at y (µm)         Crossings (sources)    Worst static drop
=====  =================================  =====================  ====================
VDD    100, 300, 500 and so on to 2,100   385                    see Figures
VSS    200, 400, 600 and so on to 2,000   340                    see Figures
=====  =================================  =====================  ====================

The block's limit is 3% of the supply (36 mV) on each rail, and it covers only the drop inside the
block, from the crossings down to the cells. The drop of the chip's grid, from the pads to the
crossings, comes on top of it, because the drops of the levels add. Hold the chip's own grid to its
total budget less the block's 3%. The block measured well under its share (see Figures), but the
share is what it is signed off against, so budget the chip with the full 3%.

Resets and test
---------------

Both resets are asynchronous and active low. The block synchronizes each reset into both of its
domains, so you can release either one at any time relative to either clock and need no
synchronizer outside the block. Hold each reset for at least four cycles of its own clock. What
each reset does is given in *Interface*, section Resets.

The block has full scan in eight chains. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``, and
each chain lies in one clock domain:

=========  ===========  ====================
Chains     Clock        Flops in each chain
=========  ===========  ====================
0 to 6     core_clk     2,748
7          sample_clk   575
=========  ===========  ====================

===========  ===========  =============  ==================================================
Mode         ``scan_en``  ``test_mode``  Clocks
===========  ===========  =============  ==================================================
Functional   0            0              ``core_clk`` at 160 MHz, ``sample_clk`` at 80 MHz
Scan shift   1            1              Both at 20 MHz
===========  ===========  =============  ==================================================

To shift the chains:

#. Hold ``core_rst_n`` and ``sample_rst_n`` high (released) for the whole test. With
   ``test_mode`` at 1 the reset synchronizers are bypassed, so a reset pin reaches every register
   directly, and the shift constraints assume both pins released.
#. Set ``test_mode`` and ``scan_en`` to 1. The clock gates are then held open through their test
   pins.
#. Clock both clocks at 20 MHz for as many cycles as the longest chain has flops (see the table
   above).
#. Return ``scan_en`` and ``test_mode`` to 0, assert both resets, and release them as for a
   power-up.
#. Send the no-operation packet before any other packet, as after every reset (see Configuration
   after reset).

A simulation of the final layout shifts a pattern through every chain and sees it arrive intact
(scan check in the Figures table). Only the shift is signed off for test. Capture cycles, with
``scan_en`` at 0 and ``test_mode`` at 1, are not a mode of the sign-off and were not timed. The
SRAMs' BIST ports are tied inactive, so the memories are tested through the functional path.

Spare cells
-----------

From release 1.3 the block carries 104 modules of spare cells on a grid over its standard-cell
area, so that a later change of its function can be made on the metal and via masks alone. The
hand-off lists every module and cell with its type, place and orientation, as read from the final
DEF (``fsync_spares.csv``). Each module has two scan flops with asynchronous reset
(``sg13g2_sdfrbpq_1``), a two-input NAND, NOR and XOR, an AOI21 and an OAI21, two inverters, a
``sg13g2_buf_4``, a 2:1 multiplexer and an antenna diode, with three tie-low cells and one tie-high
cell. *Specification*, section Spare cells, gives the grid and the reasons.

In the delivered layout the spare gates have their inputs tied low and their outputs open, and
the spare flops hold 0: their data inputs are tied low and their resets high. The flops are
clocked from the ``core_clk`` tree and sit in scan chains 0 to 6 like any other register, so they
add to the chain lengths and are shifted in test. They draw leakage and clock power, which the
release's power figure includes.

To change the function on metal alone:

#. Keep every cell where it is. Only the spare cells' pins may be rewired, never a clock,
   ``scan_en``, scan data or scan output net, so a used spare flop stays in its chain.
#. Take a spare gate's inputs off its module's tie nets and connect them and its output to the
   nets of the change. For a new register, connect a spare flop's D and, where it needs a reset,
   its RESET_B to the block's reset net of ``core_clk``. A spare multiplexer gives it a load
   enable, since no spare clock gate exists.
#. Pick modules within about 230 µm of the nets that you tap, and put a spare buffer into every
   400 µm or so of a longer net. Connect a spare antenna diode to a net that the antenna check
   finds too long.
#. Route only the changed nets, on Metal1 to Metal4, with every other net held, and keep Metal5,
   TopMetal1 and the vias to them as they are.

A patch made this way leaves the block's outline, pins, supply grid and clock tree as they were,
so the chip needs no new floorplan, only the new metal masks and the new views.

From release 2.0 the flag ``taps_saturated`` is part of the RTL, and the fabric of 104 modules
and 1,664 cells is placed by the same rule in the new outline. The rest of this section describes
release 1.4.

Release 1.4 could not be made this way, because its flag reads 108 register bits near the update
unit, more than the spare modules within reach can take, and 30 of those bits run on Metal5 alone.
It was made as an engineering change on all layers instead: 91 cells added beside the registers
that they read, with every cell of release 1.3 in its place, and two spare flops used,
``spare_y03_x06_flop1`` for ``solve_saturated`` and ``spare_y06_x07_flop0`` for
``correction_written``. Both keep their clock and stay in their chains, so the chains are 2,530 or
2,531 flops long as before. Release 1.4's hand-off list ``fsync_spares.csv`` marks these two as
used and the other 1,662 cells as free. *Release notes*, section Release 1.4, give the change.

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
#. Set ``GN_STEPS`` to 1 when you list 12 hypotheses, because a second step does not fit the
   frame then.

*Specification*, section Hypothesis spacing, gives how far the refined delay landed from the true
delay, measured over random channels and not bounds. A best hypothesis more than 1.5 spacings from
the true delay is not held to the capture range's accuracy, and one in six or more such landings
were over 0.05 sample off.

Reading a result
----------------

Every estimate ends with one result packet of 19 words of 64 bits on ``est_data``, with
``est_last`` set on the last word. The fields and flags are given in *Interface*, section Result
packet. Read word 0 first. The flags ``no_hypothesis``, ``grid_invalid``, ``gram_written`` and
``bad_packet`` tell you whether the taps and the delay can be used, and ``frames_skipped`` tells you
that captured windows were replaced before an estimate could use them. While you hold ``est_ready``
low, the result waits in the block and no new estimate starts.

What the timing models leave out
--------------------------------

The models describe the block at its pins in the functional mode. Keep the following in mind when
you time the chip with them:

- Port drivers. The block was signed off with every data port driven by ``sg13g2_buf_4`` and each
  clock pin by ``sg13g2_buf_8``, but the models are written without any driver, so that your own
  drivers count in their place. Your timing run must set them.
- Derates. The setup and hold arcs of the inputs carry the block's 5% on-chip variation, because
  the model writer applies the derates of its session to them. The clock-to-output arcs carry none,
  so your own derate applies to them as to any cell.
- Exceptions. The model writer leaves out exceptions that name ``-through`` or ``-to``. Those of the
  block lie on its inner crossings, which the model does not hold, so no arc at the pins is lost.
  The reset pins carry recovery arcs only, because their removal is not checked.
- Scan shift. There is no model of the ``shift`` mode. Time scan at the chip with the netlist,
  its SPEF and ``sdc/shift.sdc``.
- The SRAMs' insides. Every path into or out of an SRAM is timed against the kit's Liberty model of
  the macro, an abstract of its timing, and the sign-off checks neither DRC nor LVS inside it.
  Figures whose worst point lies at an SRAM pin, or that add up the SRAMs' currents, are marked as
  estimates in the Figures table.

Figures
-------

=================================  ==============================================  ================
Figure                             Value                                           Source
=================================  ==============================================  ================
Outline                            2,635.20 x 2,116.80 µm, 5.578 mm²               hand-off LEF
Setup slack, ``func``, slow        0.254 ns (estimate)                             sign-off
Hold slack, fast                   0.074 ns (estimate)                             sign-off
Setup, hold in the model sessions  0.281 ns slow, 0.069 ns fast                    hand-off
``core_clk`` mean arrival          2.275 ns slow, 1.068 ns fast                    hand-off
``sample_clk`` mean arrival        0.716 ns slow, 0.319 ns fast                    hand-off
``core_clk`` insertion, slow       2.393 ns latest, at an update-unit register,    clock-tree check
                                   1.984 ns earliest, at the clock pin of
                                   ``u_gram3``
``core_clk`` insertion, fast       1.137 ns latest, at a Gram read register,       clock-tree check
                                   0.943 ns earliest, at the clock pin of
                                   ``u_gram3``
``core_clk`` skew                  0.410 ns slow, 0.194 ns fast                    clock-tree check
SRAM clock offsets                 0.193 to 0.273 ns ahead of the read registers   change stage
Static IR drop, VDD and VSS        1.07 mV (0.09%) and 1.30 mV (0.11%), limit 36   sign-off
                                   mV (estimate)
Power on the workload              119.92 mW at the typical corner, ``func``, 160  sign-off
                                   MHz (estimate)
Scan chain lengths                 2,748 flops in each of chains 0 to 6, 575 in    scan check
                                   chain 7
=================================  ==============================================  ================

The sign-off is the whole ``signoff`` run of release 2.0's final layout, DEF ``ac0b5a880359``. The
hand-off figures come from ``make handoff`` on the same layout, with the router's own extraction,
and the mean arrivals are those from which the port budgets count. The SRAM clock offsets are
those of the change stage's second round, on its scaled extraction. The clock-tree check is ``make check-clock-tree`` and
the scan check ``make check-scan``, both on the final layout. The clock-tree check covers every
``core_clk`` sink, the ten SRAM clock pins and the spare flops included. The power is that of the
testbench's workload run at 160 MHz, with activity from a simulation without cell delays, so glitch
power is left out, and it adds up the SRAMs' power from their Liberty models.

Known limitations
-----------------

The SRAMs have no built-in self-test in use, because their BIST ports are tied inactive. The
joint Gauss-Newton step refines the delay only from within its capture range of about 0.05 sample.
From 0.2 sample off the grid point it misses the true delay by several hundredths of a sample
(*Specification*, section Capture range and accuracy), so you must space the hypotheses as
*Hypothesis spacing* describes. The step also uses antenna B's reference only over its 256 pilot
samples, so a delayed pilot that spills past the window's end biases the delay. Open items are
listed in ``signoff/pending`` with their figures.
