Engineering change on run O
===========================

Runs P and Q are run O's routed layout with one engineering change, made by ``flow/eco.tcl``
between the route and final stages. The floorplan and the netlist before routing are those of
run O. The faults that sign-off found on run O all sit on nets that the router took round a Gram
row, and none of them can be fixed by another setting of the route stage (runs K to O in
*Clock tree and first routes*). The change therefore mends each fault on the routed database and
routes only the touched nets again.

Faults of run O
---------------

From ``signoff run --only slack,electrical,clocks`` on run O's final DEF::

    setup/func/slow_1p08V_125C fail -0.086227 ns (at least 0), u_estimator.u_sequencer.b_shift[3]$_DFFE_PP_/Q
      to u_estimator.u_update_unit.load_q[2]$_DFFE_PP_/D; 26 of 33566 endpoints miss, by 1.194 ns in all
    slew/func/slow_1p08V_125C fail 3 pins over; worst rebuffer2637/A 2.767 ns (at most 2.507)
    capacitance/func/slow_1p08V_125C fail 3 pins over; worst _137481_/Y 319.6 fF (at most 300)
    slew/func/typ_1p20V_25C fail 475.8 ps (at most 150), u_estimator.u_lane_feed.sample_line[0][21]$_DFF_P_/CLK;
      8 of 16413 pins over

The slew fault is on a buffered tie-high net, ``net35887``, with 1,886 µm of wire between points
370 µm apart. The timer of the flow sees no slew on a constant net, so the flow's repair never
touched it. The three capacitance faults are nets of about 2 mm that cross the north Gram row.
All eight slow clock pins hang on one leaf net, ``clknet_leaf_30__000988_``. Its buffer stands in
the north row's gap, five of its registers lie south of the row and three north of it, and the
router took it west over the row on Metal5, up the core's west edge and back east along the die's
top, with 3,256 µm of wire.

What the change does
--------------------

Run Q is the stage as it now stands. It reads only the route stage's database and extraction, so
``make final`` gives the same result from a clean checkout as on a kept build folder. Run P had
read sign-off's parasitics of run O where that folder was present, and without it the stage
stopped on five slow clock pins.

================================================  ===========================================
Edit                                              Count (run Q)
================================================  ===========================================
Constant nets over 1,000 µm, each load tied       29 nets, 100 tie cells, 39 buffers removed
  locally
Clock leaf split                                  1 net, leaf buffer moved to its 5 registers,
                                                  3 registers on a new ``sg13g2_buf_8``
Slew and load repair at 10% margins               1 net, 2 cells resized, 1 buffer
Setup repair by sizes to +0.15 ns                 197 endpoints under the margin, 261 cells
                                                  resized
Hold repair                                       not needed (+0.062 ns at the fast corner)
Routed again                                      798 nets touched, 688 wires removed
================================================  ===========================================

The leaf buffer of ``clknet_leaf_30__000988_`` stood in the north Gram row's gap, and a net with
a pin that deep in the gap can leave the gap only through its crowded mouths. Run P kept the
buffer there and hung the three northern registers on two more buffers, and on the route stage's
extraction the leaf net again went round the row (1,843 µm). The stage now splits the registers
at the widest gap in height, moves the leaf buffer to the larger group and gives the smaller
group a new buffer that the leaf buffer's own input net drives. The new buffer is therefore at the
same depth of the tree, and the only net that crosses the row is that input net, which already
reached leaf buffers on both sides. The leaf net came out at 151 µm, the new leaf net at 22 µm and
the input net at 513 µm (399 µm before). Legalization put the moved buffer at (1276.8, 1704.8),
in the gap's southern mouth, because the sites at the group's centre were taken.

The first run of Q repaired setup to +0.05 ns, and sign-off then read -0.051 ns on one endpoint,
``u_lane_feed.lane_a_sum[101]``, where the flow read +0.068 ns. The path runs through a
``sg13g2_nand2_1`` (``_202108_``) whose net goes round the north row on 1,683 µm of wire. Sign-off's
maximum RC gives it 243 fF and 2.01 ns, the flow's extraction 226 fF and 1.87 ns. The margin is
now 0.15 ns, which covers that path. From the stage's log::

    eco: 102 cells added, 39 removed, 260 resized or moved, 798 nets touched, 688 wires removed
    eco: detailed route done, 0 violations
    eco: 0 register clock pins over 0.2 ns
    eco: setup slow corner WNS 0.116 ns TNS 0.000 ns
    eco: hold fast corner WNS 0.062 ns TNS 0.000 ns

``make final``, which ran the stage on 8 threads, the final views and the GDS merge, took 80 s.
A second run from the same route database gave the same DEF and netlist.

Sign-off
--------

``signoff run --only slack,electrical,clocks,routing,antenna`` on the final DEF (SHA-256
``1c151ed18056``) took 18 min 7 s::

    PASS  antenna      1 of 1 items passed, 242 s
    PASS  electrical   19 of 19 items passed, 696 s
    PASS  slack        36 of 36 items passed, 697 s
    PASS  routing      6 of 6 items passed, 1051 s
    PASS  clocks       16 of 16 items passed, 1084 s
    figures: wire_length_um=1.1315e+07 period_ns=6.666 setup_slack_ns=0.10258 hold_slack_ns=0.047591

=====================================  =====================  =====================  =====================
Item                                   Run O                  Run P                  Run Q
=====================================  =====================  =====================  =====================
setup, func, slow                      -0.086 ns,             0.106 ns               0.103 ns
                                       26 endpoints
hold, worst of all modes and corners   0.048 ns               0.048 ns               0.048 ns
slew, slow                             3 pins, 2.767 ns       pass                   pass, 2.258 ns
capacitance, slow (limit 300 fF)       3 pins, 319.6 fF       pass, 265.1 fF         pass, 296.6 fF
clock slew, typical (limit 150 ps)     8 pins, 476 ps         pass, 65 ps            pass, 64 ps
clock latency and skew (sign-off's)    2.263 ns, 0.473 ns     2.263 ns, 0.463 ns     2.263 ns, 0.460 ns
routing                                not run                pass, 0 violations     pass, 0 violations
antenna                                not run                pass                   pass
own clock tree check, slow             2.251 ns, 0.460 ns     2.338 ns, 0.547 ns     2.251 ns, 0.460 ns
own clock tree check, fast             1.016 ns, 0.198 ns     1.054 ns, 0.235 ns     1.016 ns, 0.198 ns
=====================================  =====================  =====================  =====================

The route stage of run O had reported 0 router violations and 0 antennas, but sign-off did not
check routing or antennas on it. The own clock tree check (``make check-clock-tree`` with
``CLOCK_TREE_STAGE=final``, limits 3.0 ns and 0.6 ns) estimates wires from the placement. The
skew that run P's two extra buffers added is gone in run Q.

Not done
--------

The worst load, ``max_cap202653/X`` at 296.6 fF, is within 2% of its limit. The clock split rests
on the input net's route through the gap, and the moved leaf buffer did not get clear of the gap.
The setup margin of 0.15 ns comes from one path, and nets round the Gram rows may differ more
between the flow's extraction and sign-off's. The stage reads the clock-pin limit at the slow
corner (0.2 ns), because the flow has no typical corner. The worst hold, 0.048 ns from
``u_history.hold_data[3][30]`` into its SRAM, is untouched. The GDS of two runs of the first
attempt differed although their DEFs were the same, and the cause was not looked into.
``runs/route.png`` still shows run P. The GDS was not run through DRC or LVS, and the full
sign-off was not run.
