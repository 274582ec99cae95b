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
- Power. The block draws 118.69 mW on the workload at the typical corner and 160 MHz, against
  111.756 mW at 150 MHz for release 1.4, within the grade's limit of 125 mW.

The function is release 1.4's, with one fix of the sample reset, by which a sample that a stalled
``ds_`` stream holds in the block through a sample reset keeps its own phase, and three repairs of
the capture (*Release notes*).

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
``fsync.gds``         ``5b3988180d88ba6940708eff4e872b9a71d978e63d05317cef9ca31850e8fe6b``
``fsync.lef``         ``abb122940bf4683c788299430e6a1d2010cd7704d8a2ebd8bc13e2d57ba83a59``
``fsync_slow.lib``    ``a814f760c6daff625520529ccd90c3e4eac8ccb42d712233908a2ab5dbdf550a``
``fsync_fast.lib``    ``3b7b8556343c2848b1a3f41de4084d383e9c7e32c9fe51cc0056ea2612cdda02``
``fsync.v``           ``22a0aef75dca0da9e2cec8b6f6ae67e3a9c7b1896234211e72f8de6b1855e6e9``
``fsync_slow.spef``   ``930db77ebaf16c2dd1b35a718174ef2894435f827ebc43626171d97d751adba5``
``fsync_fast.spef``   ``930db77ebaf16c2dd1b35a718174ef2894435f827ebc43626171d97d751adba5``
``sdc/func.sdc``      ``3b25c8f7a5edefe048b55f3dde5d336fedac8aed066f3b4b0cb16391d752ce3a``
``sdc/shift.sdc``     ``b92081745746f0fb0cb0220167e271468b8f3d0543b3737d6d05ed341dd2088e``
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

================  ==========  ==========  =====  =========  ======  ==========  ======  =========  ======
Input             Clock       Setup slow  model  Hold slow  model   Setup fast  model   Hold fast  model
================  ==========  ==========  =====  =========  ======  ==========  ======  =========  ======
``ds_ready``      core_clk    0.141       0.135  1.324      1.324   -0.037      -0.043  0.666      0.666
``est_ready``     core_clk    0.407       0.407  1.258      1.258   0.037       0.037   0.681      0.681
``scan_in[0:6]``  core_clk    1.094       1.094  1.278      1.278   0.335       0.335   0.703      0.703
``in_data``       sample_clk  0.852       0.852  0.130      0.130   0.333       0.332   0.078      0.078
``in_type``       sample_clk  0.577       0.576  0.084      0.084   0.217       0.216   0.063      0.062
``in_valid``      sample_clk  1.452       1.452  -0.213     -0.213  0.576       0.576   -0.070     -0.070
``scan_in[7]``    sample_clk  0.137       0.137  0.113      0.113   0.045       0.045   0.065      0.065
================  ==========  ==========  =====  =========  ======  ==========  ======  =========  ======

=================  ==========  ===========  =====  =============  =====  ===========  =====  =============  =====
Output             Clock       Latest slow  model  Earliest slow  model  Latest fast  model  Earliest fast  model
=================  ==========  ===========  =====  =============  =====  ===========  =====  =============  =====
``ds_data``        core_clk    3.516        3.517  3.069          3.069  1.607        1.607  1.389          1.389
``ds_frame``       core_clk    3.317        3.318  3.171          3.171  1.512        1.513  1.430          1.430
``ds_valid``       core_clk    3.272        3.272  3.128          3.128  1.494        1.495  1.415          1.415
``est_data``       core_clk    3.432        3.433  2.964          2.962  1.589        1.590  1.375          1.374
``est_last``       core_clk    3.172        3.172  3.083          3.082  1.465        1.466  1.406          1.405
``est_valid``      core_clk    3.069        3.070  2.940          2.940  1.426        1.426  1.353          1.353
``scan_out[0:6]``  core_clk    3.489        3.490  3.150          3.150  1.629        1.630  1.462          1.462
``in_ready``       sample_clk  1.487        1.488  1.298          1.298  0.650        0.650  0.568          0.568
``scan_out[7]``    sample_clk  1.568        1.570  1.480          1.480  0.683        0.683  0.641          0.641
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
0 to 6     core_clk     2,747 or 2,748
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
Setup slack, ``func``, slow        0.215 ns (estimate)                             sign-off
Hold slack, fast                   0.078 ns (estimate)                             sign-off
Setup, hold in the model sessions  0.202 ns slow, 0.051 ns fast                    hand-off
``core_clk`` mean arrival          2.223 ns slow, 1.053 ns fast                    hand-off
``sample_clk`` mean arrival        0.662 ns slow, 0.289 ns fast                    hand-off
``core_clk`` insertion, slow       2.397 ns latest, at an update-unit register,    clock-tree check
                                   1.972 ns earliest, at the clock pin of
                                   ``u_pilot_a``
``core_clk`` insertion, fast       1.207 ns latest, 0.919 ns earliest, at the      clock-tree check
                                   clock pin of ``u_gram1``
``core_clk`` skew                  0.425 ns slow, 0.288 ns fast                    clock-tree check
SRAM clock offsets                 0.134 to 0.256 ns ahead of the read registers   change stage
Static IR drop, VDD and VSS        1.01 mV (0.08%) and 1.34 mV (0.11%), limit 36   sign-off
                                   mV (estimate)
Power on the workload              118.69 mW at the typical corner, ``func``, 160  sign-off
                                   MHz (estimate)
Scan chain lengths                 2,747 or 2,748 flops in chains 0 to 6, 575 in   scan check
                                   chain 7
=================================  ==============================================  ================

The sign-off is the whole ``signoff`` run of release 2.0's final layout, DEF ``5f7578a10ae6``. The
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
