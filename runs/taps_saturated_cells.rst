Release 1.4 as an all-layer change
==================================

Release 1.4's flag (*Estimator*, section Saturation of the taps, second definition) is made as an
all-layer change on release 1.3's final layout, DEF ``f6f7fbb36d79``, because the metal-only aim
missed four times (run record *Staged bound detection on spare cells*). The patch stage
(``make eco-final``, *Specification*, section Engineering change of release 1.4) adds the flag's
logic beside the registers that it reads, takes two spare flops for its registers and routes the
touched nets again, with every cell of release 1.3 locked.

The added logic
---------------

``eco/taps_saturated_logic.sv`` holds the new lines of the patched RTL without their registers:
the six bound tests, the write conditions, the sticky bit's next state and flags[9]'s next state.
Synthesized on its own against ``constraints/taps_saturated_logic.sdc`` it gave 87 cells and
921.6 µm², with 2.26 ns to spare on the synthesis estimate::

    33 sg13g2_nand4_1   18 sg13g2_nor4_1   12 sg13g2_nor3_1   8 sg13g2_inv_1
     6 sg13g2_and4_1     6 sg13g2_or4_1     2 sg13g2_a22oi_1  2 sg13g2_o21ai_1

``solve_saturated`` took ``spare_y03_x06_flop1`` at (1519, 548) µm, 49 µm from the centre of the
``load_i`` and ``solution_new`` registers, and ``correction_written`` took ``spare_y06_x07_flop0``
at (1734, 1176) µm, 63 µm from that of ``best_data``. Both are clocked from ``core_clk`` and stay on
their chains, and their resets stay tied.

First trial: the taps as they are
---------------------------------

The first trial connected every added input to the register output it reads. It shifted no cell,
routed clean, and held hold, but setup at the slow corner fell from +0.146 to +0.016 ns on the
stage's own scaled extraction. The paths were release 1.3's own, from ``load_write`` into the
register file, which had 0.156 ns in the tap report::

    0.016 Startpoint: u_estimator.u_update_unit.load_write$_DFF_PP0_ Endpoint: u_estimator.u_regfile/rd_narrow[83]$_DFF_PN0_
    0.024 Startpoint: u_estimator.u_update_unit.load_write$_DFF_PP0_ Endpoint: u_estimator.u_regfile/rd_narrow[84]$_DFF_PN0_
    0.026 Startpoint: u_estimator.u_update_unit.load_write$_DFF_PP0_ Endpoint: u_estimator.u_regfile/g_entry[39].value[20]$_DFF_P_

The added gate sat 122 µm from ``load_write``, between b's registers and x's, and its wire loaded
the register's output. The fix buffers each tapped net whose added loads lie more than 100 µm
from its driver with a ``sg13g2_buf_2`` beside the driver: ``load_write`` (122 µm), flags[9]'s
former data net ``_071503_`` (133 µm), ``copy_start`` (369 µm) and ``load_start`` (649 µm).

The change
----------

With the four buffers the patch stage gave, on the stage's own extraction scaled as the sign-off
reads it::

    patch: start is release 1.3's final layout, DEF sha256 f6f7fbb36d79317905f9716397ef257a7ab17c88e96e6eb5b13841154bf7a93d
    patch: 91 cells added
    patch: 0 cells of release 1.3 shifted by legalization
    patch: 209 nets to route, 118 wires removed
    patch: detailed route done, 0 violations
    patch: setup slow corner WNS 0.098 ns TNS 0.000 ns
    patch: hold fast corner WNS 0.086 ns TNS 0.000 ns
    patch: register file area 303727 um2 of 2778667 um2 cells (10.9%), worst read slack 0.098 ns at 408 endpoints

=========================================  ===============  ===============  ===============
Figure                                     Release 1.3      First trial      Release 1.4
=========================================  ===============  ===============  ===============
Cells added, of release 1.3 shifted        -                87, 0            91, 0
Nets routed again                          -                205              209
Router violations, antennas                0, 0             0, 0             0, 0
Setup WNS, slow corner (stage, scaled)     +0.146 ns        +0.016 ns        +0.098 ns
Hold WNS, fast corner (stage, scaled)      +0.086 ns        +0.086 ns        +0.086 ns
Worst path through the added nets, setup   -                +1.420 ns        +1.357 ns
Worst path through the added nets, hold    -                +0.357 ns        +0.372 ns
=========================================  ===============  ===============  ===============

The worst setup path that passes an added net runs from the result packer's ``busy`` through
flags[9]'s former clear logic and the new multiplexer, with 1.357 ns to spare, and the worst from a
narrowed value, ``load_i[17]`` into ``solve_saturated``, has 2.022 ns. The stage's measure reads
release 1.3 itself 0.11 ns below the sign-off (+0.146 against +0.258 ns).

The whole sign-off of this layout, in a fresh clone of commit ``6753113``, gave the same patched
DEF, ``9ad8f25ea4b8``, and ended ``SIGNOFF PASS fsync_eco: 30 passed``. Its worst setup path is
still ``load_write`` into the register file, now behind the tap's buffer::

    setup/func/slow_1p08V_125C: 0.20214 ns (at least 0), u_estimator.u_update_unit.load_write$_DFF_PP0_/Q to u_estimator.u_regfile/g_entry[39].value[20]$_DFF_P_/D
    hold/func/fast_1p32V_m40C: 0.11067 ns (at least 0), u_estimator.u_update_unit.rr_exponent[0]$_DFF_P_/Q to u_estimator.u_update_unit.g_bank[5].u_multiplier.high_product[14]$_DFF_P_/SCD

=========================================  ===============  ===============
Sign-off figure                            Release 1.3      Release 1.4
=========================================  ===============  ===============
Setup, ``func``, slow corner               +0.258 ns        +0.202 ns
Hold, fast corner                          +0.111 ns        +0.111 ns
Setup, ``shift``, slow corner              +2.148 ns        +2.135 ns
Power on the workload                      111.74 mW        111.756 mW
Cells added, removed, moved, resized       -                91, 0, 0, 0
Nets rerouted                              -                271
=========================================  ===============  ===============

The patched layout's final netlist is proved equal to the patched RTL's synthesis, with the two
spare flops paired with ``solve_saturated`` and ``correction_written`` by ``spares.map``::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register by register, assuming inputs held at constants: scan_en=0

Not checked
-----------

- The stage's timing reads the change on its own extraction. The sign-off's figures are in
  *Sign-off runs*, section Release 1.4.
- The added logic was synthesized once, and its cells were not sized again in the layout. The
  paths through them keep over 1.3 ns of setup, so no repair was run.
- Signal wire on Metal5 and Via4 changes where the rerouted nets use it, so the frozen check holds
  only the masks above Metal5. Metal5's power straps are special wiring, which the stage does not
  touch, and the sign-off's grid and drop checks judge them.
