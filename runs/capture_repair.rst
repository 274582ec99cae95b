Capture repairs in the layout of release 2.0
============================================

Three faults of the pilot-window capture were found with legal input at the ports after release
2.0's layout had been built. Each was mended in the RTL at commit ``22a3aee``, with a case of the
case generator that fails on the RTL before it and passes after it. The cases first stood as runs
of their own, but the sign-off's design check takes at most 12 testbench runs::

    FAIL  design       13 of 14 items passed, 2 s
            fail bench/runs: 15 runs (at most 12)

so each became a part at the end of the run nearest to it (commit ``e921fff``):

=====================  ====================================================  ====================================
Run, part              Fault                                                 Before the repair (``BENCH FAIL``)
=====================  ====================================================  ====================================
``early_marker``,      A window of ``CAPTURE_LEN`` 1 never completed, and    watchdog at 360,000 core cycles
CAPTURE_LEN 1          the marker after one completed at once
``freq_change``,       A control packet committed in the 12 core cycles      result 5 matches no captured frame
packet behind marker   behind a marker changed that marker's window
``sample_reset``,      A marker taken before a sample reset went uncounted   result 10 matches no captured frame
held marker            or started a capture after the reset
=====================  ====================================================  ====================================

The runs were made in the four-state simulator against the RTL of commit ``2f7c262``, where each
fails in its new part, and of commit ``22a3aee``, where all three end with ``BENCH PASS``. The held
marker's part places the marker 0 to 13 stages from the output in 19 placements. The repairs add
21 register bits to the RTL: the two values that travel with a marker, and the marker's flight and
stale bits.

Layout
------

The repaired RTL gave netlist ``4117d2eb58d8`` (156,574 cells, 19,601 registers). With the scan
swap, the spare cells and the macros it fills 61.97% of the frozen core, against the outline's 62%
(floorplan check).

The route stage ended at -0.318 ns on the scaled extraction, against -0.093 ns for release 2.0's
earlier netlist. The worst paths are reads of the register file, whose read registers were clocked
0.294 ns earlier than the update unit's address registers that launch them::

    u_estimator.u_regfile/rd_narrow[102]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    8.079    8.397   -0.318 (VIOLATED)

The first change round brought setup to +0.135 ns. The second round then failed (run 50)::

    eco: clock net sram_clock_net_943530, 1 register clock pins over 0.2 ns, 1061 um of wire
    Error: eco.tcl, 503 eco: 1 slow register clock pins, 0 router violations, 0 antenna violations,
      setup WNS 0.134813 ns, hold WNS 0.056991 ns

The pin is ``u_pilot.u_pilot_b.u_macro/A_CLK``. The tree stage had placed the SRAM's clock buffer at
its branch of the tree, at (1768.8, 1704.8) µm, south of the north Gram row, while the SRAM stands
north of it from 1986.7 µm up, so the net went round the row. The change stage's remedy for a leaf
with one group of loads, a stronger buffer, left the pin over the limit in both rounds.

Fix
---

A clock net over ``ECO_CLOCK_SLEW`` with a single load now gets an ``ECO_CLOCK_REPEATER``
(``sg13g2_buf_4``) beside that load (commit ``ff37cfd``). In run 51 the first round put it at
(1804.0, 1986.8) µm, and the second round found no slow pin.

=============================================  ===========================  ===========================
Figure                                         Run 50                       Run 51
=============================================  ===========================  ===========================
Second change round                            failed, one slow clock pin   passed
Setup, slow corner, scaled extraction          +0.135 ns                    +0.115 ns
Hold, fast corner, scaled extraction           +0.057 ns                    +0.057 ns
Register file read slack                       +0.135 ns                    +0.115 ns
=============================================  ===========================  ===========================

The route stage's -0.318 ns misses release 2.0's aim of -0.10 ns. No change of the route stage was
tried for it, since the change stage closes the read paths.
