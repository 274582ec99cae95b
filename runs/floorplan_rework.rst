Floorplan for release 1.1
=========================

Release 1.0 (layout run A) signed off with little room: setup +0.024 ns after an engineering change
that delayed the clock of 280 registers, a route stage at -0.318 ns before it, and repair rounds on
the global routes that swung by more than 1 ns. Of the 1,271 nets that crossed a Gram row on its
first global routes, 958 went round a row's end, because a 40 µm gap has about 83 upright tracks on
each of Metal2 and Metal4. These runs rework the arrangement and the route stage for the same
netlist (``90ff85e84908``, 172,185 cells) in the same frozen outline.

Every run below used 4 threads, except run A (8). The route stage and the tree changed during the
series, as the section Route stage describes: East, Split, Split L, Split LES and Split LFR timed the
repair rounds on the clock's global routes with run A's capacity reductions and a tree skew limit
of 0.3 ns; Split LFRU and Split P timed the clock on its placement estimates; Split R, Rows R and
the gap runs also had the lower capacity reductions and a skew limit of 0.15 ns. Each run was
judged at global route against run A: nets crossing each Gram row and going round its ends (``checks/gram_crossings.py``
on the first global routes), HPWL after global placement, wire length of the first global route,
setup WNS and TNS at the slow corner and the register file's worst read slack. The runs that
reached detailed routing also give the route stage's setup on its own extraction.

Arrangements
------------

==========  ==============================================================================
Run         Arrangement and flow
==========  ==============================================================================
A           Release 1.0: whole rows, 40 µm gaps, units free, tree skew limit 0.3 ns
East        Pilot and Gram rows pushed to the east edge, a 924 µm channel at the west
Split       Each two-macro row split to the core's west and east edges, a 984 µm channel
            in the middle, units free
Split L     Split, lanes held in front of their Gram banks, register file at the centre
Split LES   Split L, sequencer and result packer between the east lanes, Farrow resampler
            across the north end of the channel
Split LFR   Split L, Farrow resampler at the north end, result packer at the estimate pins
Split LFRU  Split LFR, update unit in the channel under the register file
Split P     Split LFRU, band N pockets under the pilot macros held to 25%
Split R     Split, only the register file held, band N pockets held to 40%
Rows R      Run A's rows and placement, with the route stage and tree of this record
Gap 200     Rows R, pilot and Gram rows with a 200 µm gap (the release arrangement)
Gap 360     Rows R, 360 µm gap
Gap 200 R   Gap 200, register file held at the centre of band C
Gap 280 R   Gap 280 µm, register file held at the centre of band C
Gap 200 SW  Gap 200, register file held in the southwest corner of band C, above the Gram
            2/3 row, at 60% (SW 60) and 70% (SW 70), by a trial option of the floorplan
            script that was not kept
==========  ==============================================================================

.. list-table::
   :header-rows: 1

   * - Run
     - HPWL (m)
     - Setup after placement (ns)
     - Wire, first global route (m)
     - Setup on first global route, WNS / TNS (ns)
     - Read slack on first global route (ns)
     - Setup after the repair rounds (ns)
     - Route stage on extraction, WNS / TNS (ns)
     - Crossings north / south (round the ends)
   * - A
     - 10.21
     - +0.262
     - 15.47
     - -3.58 / -307
     - -1.254
     - -0.731
     - -0.318 / -13.8
     - 559 (407) / 712 (551)
   * - East
     - 10.05
     - +0.265
     - 15.33
     - -8.49 / -806
     - +0.019
     - stopped, -3.632
     - not routed
     - 592 (453) / 297 (145)
   * - Split
     - 10.38
     - -0.007
     - 16.84
     - overflow
     - n/a
     - n/a
     - not routed
     - n/a
   * - Split L
     - 12.79
     - -0.470
     - 18.07
     - -4.12 / -1291
     - -1.362
     - stopped, -0.775
     - -1.804 / -204
     - 1039 (66) / 1250 (75)
   * - Split LES
     - 14.49
     - -0.236
     - 20.71
     - overflow
     - n/a
     - n/a
     - not routed
     - n/a
   * - Split LFR
     - 13.50
     - -0.189
     - 18.81
     - -3.48 / -368
     - -0.734
     - stopped, -1.108
     - not routed
     - 1324 (75) / 1596 (74)
   * - Split LFRU
     - 14.49
     - +0.061
     - 20.43
     - overflow
     - n/a
     - n/a
     - not routed
     - n/a
   * - Split P
     - 14.33
     - -0.363
     - 20.45
     - overflow
     - n/a
     - n/a
     - not routed
     - n/a
   * - Split R
     - 10.46
     - -0.036
     - 16.92
     - -3.13 / -204
     - -0.455
     - stopped, -1.787
     - -1.788 / -295
     - 1871 (72) / 1479 (68)
   * - Rows R
     - 10.21
     - +0.262
     - 15.45
     - -3.37 / -250
     - -2.475
     - stopped, -0.795
     - -0.140 / -0.14
     - 556 (406) / 709 (550)
   * - Gap 200
     - 10.16
     - +0.226
     - 14.94
     - +0.09 / 0
     - +0.091
     - +0.194
     - +0.223 / 0
     - 601 (252) / 646 (345)
   * - Gap 360
     - 10.20
     - +0.213
     - 15.11
     - -0.47 / -0.9
     - -0.045
     - +0.195
     - +0.136 / 0
     - 773 (304) / 687 (323)
   * - Gap 200 R
     - 10.95
     - -0.212
     - 16.21
     - -0.99 / -69
     - -0.990
     - -0.282
     - -0.383 / -34.8
     - 730 (379) / 933 (373)
   * - Gap 280 R
     - 10.86
     - -0.405
     - 16.19
     - -1.19 / -185
     - -1.190
     - stopped, -0.921
     - -0.774 / -187
     - 762 (340) / 1057 (423)
   * - Gap 200 SW 60
     - 10.48
     - +0.066
     - 15.56
     - -0.76 / -34
     - -0.442
     - stopped, -0.120
     - -0.196 / -8.1
     - 593 (194) / 784 (361)
   * - Gap 200 SW 70
     - 10.44
     - +0.102
     - 15.76
     - -1.79 / -187
     - -1.422
     - stopped, -0.246
     - -0.309 / -26.6
     - 639 (272) / 987 (430)

Split rows
----------

Splitting the rows took the nets round the ends from 958 to about 150, because the middle channel
has about 2,000 upright tracks on each layer. Three faults followed. Placed free (Split), the
register file gathered in the pocket under Gram 2 at the southwest corner, and the global route
overflowed there::

    [WARNING GRT-1285] 1254 nets must cross the edge of the area from (0.0, 0.0) to (662.4, 324.0) um,
    but at these settings the router counts 720 tracks across it, so the route can't finish.

Held in front of their Gram banks, the lanes stood at the four corners, up to 1.8 mm apart, and
every shared control, the delay line from lane to lane and the clock-gate enables crossed the core.
The regions added 25 to 42% to the HPWL. Between the lane regions the update unit had no room
beside the register file, as the floorplan review had found (PR-2), and its paths were the worst
on the global routes (``bank_b`` at -1.108 ns in Split LFR). The dead ends of the split rows, the
band N pockets under the pilot macros and the east column between the lane regions, overflowed
whenever the placer filled them (Split LES, Split LFRU, Split P). Holding only the register file
(Split R) kept the wire near run A's but left setup 1.8 ns short after detailed routing, with the
SRAM read paths of the pilot macros and the update unit's multipliers on detours of 3 mm on the
global routes.

The lanes need not stand at their Gram banks. Every SRAM output is registered at the macro's pins,
so the Gram data has a whole cycle to reach the lanes, which are tied to each other far more
closely than to any one bank.

Route stage
-----------

The repair rounds on the global routes of run A swung between -0.606 and -2.496 ns. Two causes
were found on its databases.

- The global routes of the clock nets put the register clock arrivals up to 0.47 ns off the
  extracted ones: a spread of 0.762 ns where extraction gave 0.439 ns, because a clock net across a
  Gram row is estimated round the row. The rounds repaired setup and hold against clocks that were
  not there. They now time the clock nets on their placement estimates (``flow/spef_nets.py`` keeps
  the clock nets of the estimate's SPEF, read after each global-route estimate). On run A's
  placement with a 0.15 ns tree this took hold on the first global routes from -0.633 to -0.001 ns
  at the fast corner, and the spread of the clock arrivals from 1.052 back to 0.142 ns.
- At capacity reductions of 0.65 on Metal2 and 0.5 on Metal3 the global router sent local nets on
  long detours. On run A's placement one net inside lane 5, with its loads 180 µm away across the
  Gram 0/1 row, was estimated at 0.465 pF, about 2.7 mm. The route stage now reduces Metal2 by 0.4,
  Metal3 by 0.3 and the upper layers by 0.1. On Split R's tree the first global route went from
  -2.655 to -1.814 ns at the slow corner, and its TNS from -173 to -110 ns.

A round that ends worse than the one before now stops the rounds, and the stage goes back to its
best round through the placement tool's snapshots (``ROUTE_ROUND_HOOK``)::

    route: repair round 2 ended at -1.472 ns, worse than -0.795 ns before it, so the rounds stop
    route: going on from round 2 at -0.795 ns

Rows R, run A's placement with these changes and the tree below, ended the route stage at -0.140 ns
with one endpoint short, where run A had 158. Its engineering change delayed the clock of 2
registers instead of 280.

Wide gaps
---------

With a 200 µm gap in the pilot and Gram rows (about 417 upright tracks a layer), the first global
route met setup (+0.091 ns), one repair round ended at +0.194 ns, and the route stage ended at
+0.223 ns on its extraction with no endpoint short. The engineering change then added 2 cells.
Nets round the ends fell from 958 to 597, with the extra wire of the detours from 482 to 112 mm,
and the global route's wire from 15.47 to 14.94 m. A 360 µm gap did no better (627 round the ends,
+0.136 ns). Of the 345 nets that still pass the Gram 2/3 row's ends, 330 pass its west end, where
the register file again stands in the southwest corner, across the row's end from the update unit.
Holding the register file at the centre of band C (Gap 200 R, Gap 280 R) made both worse: more nets
crossed the rows (1,663 and 1,819), more went round the ends (752 and 763), and setup after
detailed routing fell to -0.383 and -0.774 ns.

Of the 345 nets that pass the Gram 2/3 row's west end in Gap 200, 212 join cells of the register
file alone, which the placer put on both sides of the row's end. Held in the southwest corner of
band C, wholly above the row (Gap 200 SW), the register file no longer straddled the row, but other
nets took the west end instead (361 and 430), the nets round the ends stayed at 555 and 702, and
setup after detailed routing fell to -0.196 and -0.309 ns. The release arrangement is therefore Gap
200 with the units free.

Clock tree
----------

Trials of the tree builder on run A's placement (one run each) gave the spread over all core_clk
sinks after the tree stage and on the route stage's extraction at the slow corner:

==============================  ==============  ============  ==============================
Tree                            Spread, tree    Spread,       Setup WNS after the tree's
                                stage (ns)      extracted     repair (ns)
==============================  ==============  ============  ==============================
Skew limit 0.3 ns (run A)       0.342           0.439         +0.203
0.3 ns, no tree moves in        0.298           0.456         +0.085
repair
0.10 and 0.12 ns (same tree)    0.098           not routed    -0.056
0.15 ns                         0.142           0.462         +0.196
0.20 ns                         0.210           0.682         +0.222
==============================  ==============  ============  ==============================

At 0.15 ns the builder made a shallower tree (7 to 9 levels below the trunk against 8 to 11, 191
fewer buffers) and setup repair no longer moved clock pins (RSZ-9941 widened the span by 0 ps,
against 46 ps at 0.3 ns). At 0.10 ns it padded every branch to 2.63 ns. In every routed trial the
spread on extraction was set by one to three clock nets that cross a Gram row, each 0.12 to
0.23 ns slower than estimated, because the macros block both upright layers. With the 200 µm gaps,
the final layout of Gap 200 had a spread of 0.298 ns on its extraction (insertion 2.577 ns) and Gap
360 0.261 ns, against 0.459 ns for run A on its own extraction (*Clock tree, register file and delay
refinement on the release layout*).

Sign-off of the first layout
----------------------------

``make signoff`` from an empty build folder on commit ``77fe4e3``, whose layout is Gap 200 (final
DEF ``42443b8aca10``), failed in four checks. Setup missed by 0.048 ns at the slow corner on one
path, a register-file write from the update unit's ``load_q[14]``::

    fail setup/func/slow_1p08V_125C: -0.048002 ns (at least 0), u_estimator.u_update_unit.load_q[14]$_DFF
    E_PP_/Q to u_estimator.u_regfile/g_entry[34].value[14]$_DFF_P_/D; 1 of 36912 endpoints miss

The flow's extraction put that path at +0.393 ns. It runs through weak gates on long nets, an
``a22oi_1`` with 1.37 ns of slew among them, and the sign-off takes the capacitance of the kit's
nominal extraction rules times 1.12 for late paths. The flow's timer on the same extraction scaled by
1.12 gave -0.088 ns. The engineering change is now timed on the route stage's extraction scaled as
the sign-off reads it, 1.12 at the slow corner and 0.88 at the fast corner (``flow/spef_scale.py``).
On the release layout it then delayed the clocks of 16 registers and resized one cell, and the
sign-off's slack check on the result gave setup +0.234 ns and hold +0.076 ns.

The IR check stopped because four of the supply feed points in ``signoff/fsync.power.toml``, made
from run A's layout, lay on no TopMetal1 strap of the new one: the straps that cross the Gram gaps
end at the rows. The file was made again from the release layout. The record check failed because
the wire length differed from the recorded one, as it must for a new layout, and the sign-off run
of the release renews the record. The mutant check stopped before its first bench started
(``prlimit: failed to execute ... Text file busy``) while four other flows ran on the machine; it
passed in the release run.

Release layout
--------------

Release 1.1 is Gap 200 with the engineering change timed on the scaled extraction (commit
``682a8d7``, final DEF ``68e04fa017f0``). No RTL change was needed: the route stage met setup on
the same netlist, so the ``live`` to read-address path of release 1.0 was left as it is. Two
``make final`` runs from empty build folders on eight threads gave the same final DEF, and a run
on four threads gave the same DEF for the first layout (``42443b8aca10``) as one on eight.

``make check-sram-hold`` gives the hold margin of each SRAM's input groups at the fast corner on
the final layout and the second change round's extraction (ns; the byte masks are tied):

=============  =====  =======  =======
SRAM           Data   Address  Control
=============  =====  =======  =======
``u_gram0``    0.122  0.262    0.228
``u_gram1``    0.136  0.538    0.338
``u_gram2``    0.134  0.236    0.253
``u_gram3``    0.206  0.259    0.320
``u_hist0``    0.185  0.177    0.351
``u_hist1``    0.136  0.223    0.222
``u_hist2``    0.130  0.142    0.159
``u_hist3``    0.088  0.163    0.190
``u_pilot_a``  0.121  0.263    0.385
``u_pilot_b``  0.201  0.157    0.357
=============  =====  =======  =======

The worst, 88 ps into ``u_hist3``'s data, is also the sign-off's worst hold (+0.076 ns on its own
extraction at the fast corner).

Not done
--------

- Every setting was judged on one run. The repair rounds on the global routes of run A differed
  from one near-identical run to the next by more than the settings, so small differences between
  runs rank nothing.
- The target of at most 479 nets round the Gram rows' ends was missed by every arrangement that
  also met setup. The split rows met it and missed setup by 1.1 to 1.8 ns.
- A trunk tap per band, an update unit box beside a compact register file in whole rows, and
  register-file regions denser than 60% were not tried.

Crossings on the final routes
-----------------------------

The counts above follow each net through its first global routes. With ``--routed`` in place of
``--guides``, ``checks/gram_crossings.py`` follows the same nets through the detailed routes of a
routed DEF instead. It reads the wiring of the NETS section as it streams past and takes the x of
every wire that crosses a row's middle. Upright Metal2 and Metal4 wires carry almost every net
across. Two other passes are counted as well: a wrong-way jog on Metal3 or Metal5, and a cell that
straddles the middle, whose pin joins the wires above and below it without any wire crossing the
line. On Metal2 and Metal4 alone the check failed on the release 1.1 layout with 3 nets a row, and
run A has 25 crossing nets without an upright pass. The check fails when the wiring can't be read,
or when a crossing net has no pass, and then prints how many such nets there are and one name.
You run it on the final DEF of a layout as follows::

    python3 checks/gram_crossings.py --routed --def build/flow/final/fsync.def \
      --plan build/flow/floorplan/plan.json --lef $SC_LEF $ADDITIONAL_LEFS

Release 1.1 below is the layout of the release arrangement, whose first global routes give the same
counts as Gap 200 above. Each cell gives the crossing nets, those through the gap, those round the
west and east ends, and the detours with their extra wire.

===========  ====================  ====================================  ====================================
Layout       Routes                Gram 0/1 row (north)                  Gram 2/3 row (south)
===========  ====================  ====================================  ====================================
A            First global          559, 152 gap, 217 W, 190 E, 356 nets  712, 161 gap, 413 W, 138 E, 415 nets
                                   with 236.8 mm                         with 244.9 mm
A            After repair rounds   560, 157 gap, 215 W, 188 E, 368 nets  700, 158 gap, 381 W, 161 E, 400 nets
                                   with 239.7 mm                         with 260.2 mm
A            Detailed (final)      554, 156 gap, 212 W, 186 E, 354 nets  699, 158 gap, 382 W, 159 E, 389 nets
                                   with 233.0 mm                         with 253.9 mm
Release 1.1  First global          601, 349 gap, 169 W, 83 E, 166 nets   646, 301 gap, 330 W, 15 E, 254 nets
                                   with 43.8 mm                          with 68.3 mm
Release 1.1  After repair rounds   601, 349 gap, 169 W, 83 E, 166 nets   646, 301 gap, 330 W, 15 E, 254 nets
                                   with 43.8 mm                          with 67.5 mm
Release 1.1  Detailed (final)      601, 349 gap, 169 W, 83 E, 151 nets   646, 301 gap, 330 W, 15 E, 241 nets
                                   with 42.6 mm                          with 65.3 mm
===========  ====================  ====================================  ====================================

The detailed routes pass the rows where the global routes did, so the final layouts confirm the
comparison that was made on the global routes. On the release 1.1 layout 597 nets pass round the rows' ends, with 107.9 mm of
extra wire, against 939 nets and 486.9 mm for run A. Each of the 1,242 nets that cross a row in both
its first global routes and its final DEF passes the row the same way in both. In run A, whose
repair rounds changed the routes, 954 of the 991 such nets do. The detours are measured on wires
rather than on the centres of guide boxes, so their extra wire comes out about 3% shorter than on
the guides after the repair rounds, which the router followed.

Of the crossing nets of run A, 5 north and 18 south pass only on wrong-way Metal3 or Metal5 jogs,
and one a row only through a cell on the middle. On release 1.1, 2 south pass only on Metal5 west
of the row, and 3 north and 1 south only through a cell on the middle. No wire of a crossing net
passes over a macro on any layer.

The routed mode was seen to fail on three altered copies of the release 1.1 DEF:

- With every ROUTED and NEW line removed from NETS, and SPECIALNETS left whole::

      gram crossings: FAIL build/crossings-routed/bad/stripped.def has no wiring for the nets that cross a Gram row

- With the wiring of one crossing net (``net23154``) removed::

      gram crossings: gram_north: 1 crossing nets have no wire across the row, such as net23154
      gram crossings: FAIL some crossing nets could not be followed through the wires

- Cut off at 150 MB, inside NETS::

      gram crossings: FAIL build/crossings-routed/bad/truncated.def can't be read: NETS section not closed at line 2656169

Each run on a final DEF (224 and 231 MB) took 25 to 26 s and 0.64 GB on one process. The wiring of
nets that cross no row is skipped without being checked. A path that goes on after a via that the
DEF itself does not define is refused, because the via's layers are not known to the check. No such
path was met in the wiring of the crossing nets of either final DEF.
