Area recovery for release 1.2
=============================

Release 1.1's netlist started at 64.7% of the frozen core, above the 62% that the outline was
sized for. Release 1.2 takes the cells back below 2,480,000 µm² after the scan swap without a
change of function, cycle count, interface, outline or macro position. The plan and its figures
are in *Specification*, section Area recovery, and its review in *Design review*, section Area
recovery for release 1.2.

Area report of release 1.1
--------------------------

``make area-report`` (``flow/area_report.py``) reads the synthesized netlist, counts each
register at its scan flop's area, traces every register's D input back to its Q and attributes
each logic cell to the unit whose registers or macros it feeds. On the release 1.1 netlist
(``90ff85e84908``) it printed::

    unit                              cells      registers  hold feedback  combinational    clock gates  ...      total
    u_estimator.u_update_unit         51,706        231,430         39,587        362,381            247  ...    687,745
    u_estimator.g_lane               40,544        203,244              0        329,624          1,234  ...    563,451
    u_frontend                       19,796        159,264         39,793        106,914              0  ...    321,925
    u_estimator.u_regfile            18,912        135,665              0        134,569          1,481  ...    301,276
    u_estimator.u_lane_feed          11,744        208,181         23,123         40,191            339  ...    282,807
    u_estimator.u_farrow             20,413         43,259              0        175,051              0  ...    237,365
    u_estimator.u_sequencer           4,333         63,965         15,475          8,871              0  ...     92,182
    total                           172,185      1,149,598        126,317      1,172,088          3,794  ...  2,620,001

    unit                      registers      gated  held by D  hold cells um2
    total                        18,082      9,422      7,832         126,317

    stage          cells         area     change    added  removed  resized       fill
    synthesis    172,185    2,620,001
    place        194,561    2,773,922   +153,921   33,728   11,352    8,470          0
    cts          200,401    2,885,578   +111,656   10,763    4,923    9,195          0
    route        203,550    2,909,307    +23,729    3,149        0      186  1,405,001
    final        203,551    2,909,358        +51       16       15        1  1,404,950

The later stages come from a rebuild of release 1.1 from its commit on this machine, whose final
DEF had the released digest ``68e04fa017f0``. A second of the 18,082 registers in 1.1 held its
value through a multiplexer on its D input (7,832), and the scan registers were 44% of the cells.

Synthesis trials on the release 1.1 RTL
---------------------------------------

========================  ==========  ==============  ================
Synthesis                 Cells       Area with the   Worst slack
                          with SRAMs  SRAMs (µm²)     (ideal, ns)
========================  ==========  ==============  ================
Default (release 1.1)     172,195     3,113,601       -1.711
Goal area                 172,195     3,113,601       -1.711
High effort               168,189     3,077,595       -1.548
Highest effort            167,143     3,066,803       -1.415
========================  ==========  ==============  ================

The area goal built the same netlist, because the tool keeps its balanced build where that is
both faster and smaller. Higher effort gave both less area and more slack.

Clock gates
-----------

The held words were gated unit by unit (front end and history, update unit and its multipliers,
lane feed, sequencer and result packer), each change on its own branch with the top testbench,
the unit bench and the four-state run passing before it was merged.

=============================  ==============  ============  ==================  ===========
Unit                           Held registers  Hold cells    Gates added         Area change
                               before, after   after (µm²)                       (µm²)
=============================  ==============  ============  ==================  ===========
Front end                      2,417, 80       1,584         81                  -47,334
Update unit with multipliers   2,369, 42       1,003         52                  -61,527
Lane feed                      1,600, 0        0             32, 8 taken away    -28,631
Sequencer                      925, 145        2,693         18                  -15,692
History, result packer         521, 10         205           7                   -10,045
=============================  ==============  ============  ==================  ===========

Area changes are those of the whole unit between the release 1.1 netlist and the gated RTL at
highest effort, so they hold the higher effort's share as well.

=====================================  ==========  ==============  ==============  ===========
Netlist                                Cells       Cells after     Starting        Worst slack
                                       with SRAMs  the scan swap   utilization     (ideal, ns)
                                                   (µm²)
=====================================  ==========  ==============  ==============  ===========
Release 1.1                            172,195     2,620,001       64.68%          -1.711
Gated RTL, high effort                 153,658     2,472,648       61.86%          -3.811
Gated RTL, highest effort              151,559     2,450,788       61.44%          -3.296
=====================================  ==========  ==============  ==============  ===========

The worst slack of the gated netlists lies at the lane feed's tap words, whose written value now
reaches 32 D pins of a bit without a multiplexer. Synthesis leaves such fan-out to layout
(139 nets), and its layout estimate met the clock at highest effort (0.64 ns short for release
1.1).

Area report of release 1.2
--------------------------

``make area-report`` on the release 1.2 netlist (``f1354a1e3510``) printed::

    unit                              cells      registers  hold feedback  combinational    clock gates  ...      total
    u_estimator.u_update_unit         44,806        231,151          1,003        356,709          1,851  ...    626,218
    u_estimator.g_lane               40,070        203,244              0        329,657          1,234  ...    557,993
    u_estimator.u_regfile            18,336        135,654              0        132,527          1,481  ...    296,188
    u_frontend                       13,717        159,237          1,584        104,832          2,498  ...    274,591
    u_estimator.u_lane_feed           8,003        208,034              0         38,649          1,080  ...    254,176
    u_estimator.u_farrow             20,751         43,272              0        184,352              0  ...    242,288
    u_estimator.u_sequencer           2,348         63,907          2,693          7,698            555  ...     76,490
    total                           151,549      1,149,089          5,485      1,168,339          9,408  ...  2,450,788

    unit                      registers      gated  held by D  hold cells um2
    total                        18,082     15,653        277           5,485

    stage          cells         area     change    added  removed  resized       fill
    synthesis    151,549    2,450,788
    place        174,340    2,630,004   +179,216   29,277    6,486    8,019          0
    cts          183,206    2,733,412   +103,408   20,115   11,249    8,369          0
    route        186,190    2,758,084    +24,672    2,984        0      779  1,556,224
    final        186,186    2,758,147        +64       25       29       10  1,556,160

The Farrow grew by 4,923 µm² with no change to its RTL, which is the spread of the mapping between
builds. Of the 277 registers that still hold through a multiplexer, 145 are in the sequencer
(best-cost words behind a 40-bit compare, counters and flags) and 80 in the front end (flags,
words under four bits and words whose enable comes from a length sum).

Layout
------

The first layout of the gated netlist (high effort) was stopped in placement, because the
floorplan script sized the bands from the smaller netlist (band N 109.62 µm, band S 147.42 µm
against 90.72 and 170.10 µm) and so moved the Gram rows by 18.9 and 22.7 µm. The band heights are
now frozen at release 1.1's (``BAND_HEIGHTS``), and the macros, the pins and the supply pins of
run 33 stand exactly where release 1.1's did (the DEFs' macro placements and pin sections hash
alike).

Run 33 placed the netlist at highest effort in 18 minutes on eight threads, synthesis included.

==========================================  ===================  ===================
Stage figure                                Run 33 (1.2)         Run 32 (1.1)
==========================================  ===================  ===================
Starting utilization                        61.4%                64.7%
Region density at the start, N / C / S      57.7 / 59.1 / 48.5%  56.8 / 62.8 / 56.9%
Region density after placement              60.2 / 61.5 / 59.1%  64.3 / 64.9 / 61.4%
Cells after placement, tree, route, final   2,630,004,           2,773,922,
(µm²)                                       2,733,412,           2,885,578,
                                            2,758,084,           2,909,307,
                                            2,758,147            2,909,358
Register arrival spread after the tree      0.121 ns             0.091 ns
(placement estimates, slow)
Setup after the tree's repair, slow         +0.227 ns            +0.215 ns
First global routes, setup slow             +0.120 ns            +0.091 ns
Route stage before the change, slow         +0.215 ns            +0.223 ns
Scaled extraction before the change, setup  -0.165 ns            -0.088 ns
Change on the scaled extraction, setup,     +0.151 ns,           +0.150 ns,
fast hold                                   +0.051 ns            +0.067 ns
Registers whose clock the change delays     35                   16
==========================================  ===================  ===================

The tree stage's first timing showed the lane feed's line gate enable 3.18 ns short, on
estimated wires before any repair, and the repair after the tree took it and every other path to
+0.227 ns. The placement adds more buffers than before (179,216 µm² against 153,921 µm²), because
synthesis now leaves the fan-out of 139 nets to layout, but the routed cell area is 151,211 µm²
(5.2%) below release 1.1's.

The sign-off's slack and electrical checks on run 33's layout (``signoff run --only
slack,electrical``, 17 minutes) passed 36 and 19 items, with setup +0.294 ns in ``func`` at the
slow corner (release 1.1: +0.234 ns), hold +0.085 ns at the fast corner (+0.076 ns) and setup
+2.198 ns in ``shift``. The worst hold is still into ``u_pilot_a``'s data pins, and the worst
setup into a register-file entry from the update unit's load.

A second build of the same commit from an empty build folder, inside ``make signoff``, gave the
same final DEF, ``8052faa305c5``.

Equivalence with release 1.1
----------------------------

The equivalence checker compared each changed module of the release 1.2 RTL with its release 1.1
RTL: the golden is the word-level reference of the 1.1 module, the candidate the 1.2 module
synthesized alone, with each library clock gate taken as the enable of its registers
(``clock_gates: as_enables``), ``scan_en`` held at 0 and the reset held for three cycles. Modules
that gained a ``scan_en`` port got an unread one in a copy of the 1.1 source, so that the ports
pair.

====================  ==============================  ==================================
Module                Verdict                         Settings beyond the base job
====================  ==============================  ==================================
``ds_out``            proved                          none
``in_fifo``           proved                          both clocks, every reset held
``sample_history``    proved                          none, and again with free start
                                                      values and no reset
``split_multiplier``  proved                          none
``sequencer``         proved                          none
``result_pack``       proved                          none
``lane_feed``         proved                          none
``capture``           proved                          ``race: hold``
``phase_accum``       proved                          ``race: hold``
``cordic_derot``      proved                          ``race: hold``
``pkt_decoder``       proved, every                   ``race: hold``
                      ``hold_register`` width inside
``hold_register``     proved                          ``race: hold``
``update_unit``       proved                          the reference's 16 operand nets
                                                      renamed, see below
====================  ==============================  ==================================

Without ``race: hold`` the checker showed, in five modules, a clock edge that falls exactly on the
release of the asynchronous reset. The gates of registers with a reset are open while the reset
is asserted (``|| !rst_n`` in their enable), so at that one edge the gated register takes a value
that the 1.1 register, loading through its multiplexer, does not. In the block the reset is
released by a ``reset_sync`` flop on the same clock, after an edge and with recovery timed, so
that edge cannot occur. ``race: hold`` rules out exactly that edge, and every other difference is
then absent.

The update unit first gave no answer in two runs of 600 s. Its operand registers ``bank_a[u]``
and ``bank_b[u]`` had moved into ``g_operand[u/2].operand_a[u%2]`` and ``operand_b[u%2]``, so about
750 registers behind them found no partner. With those 16 nets renamed in a copy of the 1.1
reference, the checker proved the unit in 53 s with free pairing after the reset, and in 62 s
register by register (``registers: paired``). A rename cannot change the function, and the checker
proves each pairing rather than taking it.

A whole-block comparison of the release 1.1 RTL with the release 1.2 netlist, with free register
pairing, found a difference at ``u_history.u_hist0.u_macro.A_ADDR[7]`` in frame 67, from the
capture unit's write index. That is the reset-release edge above: with ``race: hold`` the same job
found no difference in its 600 s, and ran out of budget.
