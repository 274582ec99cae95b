Engineering change on run O
===========================

Run P is run O's routed layout with one engineering change, made by ``flow/eco.tcl`` between the
route and final stages. The floorplan and the netlist before routing are those of run O. The
faults that sign-off found on run O all sit on nets that the router took round a Gram row, and
none of them can be fixed by another setting of the route stage (runs K to O in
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

The stage reads sign-off's own parasitics of run O, whose report names the routed DEF by its hash.
On those, with the kit's Liberty, setup read -0.235 ns where sign-off read -0.086 ns. Sign-off
reads an older release of the same Liberty (0.1.3 against the kit's 0.1.4), whose cells came out
about 2% faster on the worst path, so the stage repairs more than sign-off needs.

================================================  ===========================================
Edit                                              Count
================================================  ===========================================
Constant nets over 1,000 µm, each load tied       29 nets, 100 tie cells, 39 buffers removed
  locally
Clock leaf split                                  1 net, 3 of 8 registers on a new
                                                  ``sg13g2_buf_8``, crossing on a new
                                                  ``sg13g2_buf_16``
Slew and load repair at 10% margins               2 slew and 12 load faults, 9 cells resized,
                                                  7 buffers
Setup repair by sizes to +0.02 ns                 189 failing endpoints, 211 cells resized
                                                  (162 up, 49 down)
Hold repair                                       not needed (+0.040 ns at the fast corner)
Routed again                                      663 nets touched, 539 wires removed
================================================  ===========================================

A first version gave the three far registers their own buffer but left the row crossing on the
leaf net. Its wire went round the row again (3,239 µm), and five register clock pins stayed at
0.53 ns at the slow corner. The second buffer beside the leaf buffer now drives the crossing alone.
The leaf net then came out at 176 µm and the crossing at 249 µm. From the stage's log::

    eco: 109 cells added, 39 removed, 212 resized or moved, 663 nets touched, 539 wires removed
    eco: detailed route done, 0 violations
    eco: 0 register clock pins over 0.2 ns
    eco: setup slow corner WNS 0.077 ns TNS 0.000 ns
    eco: hold fast corner WNS 0.062 ns TNS 0.000 ns

``make final``, which ran the stage on 8 threads, the final views and the GDS merge, took 70 s,
of which the stage took about 50 s. A second run from the same inputs gave the same DEF.
``runs/route.png`` now shows run P.

Sign-off
--------

``signoff run --only slack,electrical,clocks,routing,antenna`` on the final DEF (SHA-256
``77f91cad484e``) took 17 min 27 s::

    PASS  antenna      1 of 1 items passed, 223 s
    PASS  electrical   19 of 19 items passed, 655 s
    PASS  slack        36 of 36 items passed, 656 s
    PASS  routing      6 of 6 items passed, 998 s
    PASS  clocks       16 of 16 items passed, 1043 s
    figures: wire_length_um=1.1312e+07 period_ns=6.666 setup_slack_ns=0.10617 hold_slack_ns=0.047591

=====================================  ===========================  ===========================
Item                                   Run O                        Run P
=====================================  ===========================  ===========================
setup, func, slow                      -0.086 ns, 26 endpoints      0.106 ns
hold, worst of all modes and corners   0.048 ns                     0.048 ns
slew, slow                             3 pins, 2.767 ns             pass
capacitance, slow (limit 300 fF)       3 pins, 319.6 fF             pass, 265.1 fF
clock slew, typical (limit 150 ps)     8 pins, 476 ps               pass, 65 ps
clock latency and skew (sign-off's)    2.263 ns, 0.473 ns           2.263 ns, 0.463 ns
routing                                not run                      pass, 0 violations
antenna                                not run                      pass
own clock tree check, slow             2.251 ns, 0.460 ns           2.338 ns, 0.547 ns
own clock tree check, fast             1.016 ns, 0.198 ns           1.054 ns, 0.235 ns
=====================================  ===========================  ===========================

The route stage of run O had reported 0 router violations and 0 antennas, but sign-off did not
check routing or antennas on it. The own clock tree check (``make check-clock-tree``, limits
3.0 ns and 0.6 ns) estimates wires from the placement.

Not done
--------

The three far registers now sit two buffers below the leaf, so they are the latest ``core_clk``
sinks, and the own check's skew at the slow corner rose from 0.460 to 0.547 ns against its limit
of 0.6 ns. A run of the stage on the route stage's own parasitics, with no sign-off folder, made
fewer size changes, and there the leaf net itself went round the row (1,843 µm), leaving five
register clock pins at 0.35 ns. The stage stopped with an error on that run, as it should. The
result therefore rests on how the router takes the touched nets past the Gram rows, and moving the
leaf buffer out of the gap would be the sounder fix. The stage reads the clock-pin limit at the
slow corner (0.2 ns), because the flow has no typical corner. The stage depends on the sign-off
folder named in ``ECO_SIGNOFF_DIR``, whose files join its input hash. The worst hold, 0.048 ns
from ``u_history.hold_data[3][30]`` into its SRAM, is untouched. The GDS was not run through DRC or
LVS, and the full sign-off was not run.
