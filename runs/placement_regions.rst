Placement regions on the bands
==============================

The floorplan plans the units in bands: the lanes under the Gram pins with the register file among
them and the update unit beside it in band C, the front end in band S and the reference path in
band N. Runs K to Q left the units free, and about half of the nets that crossed a Gram row went
round its end. These runs hold the units to placement regions and compare them with the free
placement of the same netlist, ``22f573d8c40d``, in the same frozen outline (die 2,573.28 x
2,067.66 µm). Each run went through placement, the clock tree and the global route with its repair
rounds, on 8 threads, and stopped there (``ROUTE_STOP_AFTER=global``).

The crossings are counted by ``checks/gram_crossings.py`` on the guides and DEF that the route
stage writes after the first global route and after the repair rounds. A net crosses a row when it
has terminals on both sides of the row's middle and its terminals span part of the row's length.
It goes round an end when its route passes the row's middle beyond the macros, and it makes a
detour when that point lies outside its own terminals' span. The extra wire is twice that
distance. Nets that lie wholly beyond a row's end are not counted. The clock tree and route
record's figure of about 580 nets a row was taken on run K's routes by a count that is not in the
project, so it is not compared here.

Runs
----

The regions are boxes of the floorplan script, sized for 60% density, and every cell belongs to
one by its name or, for unnamed logic, by its neighbours (``fences.txt`` beside ``plan.rpt``).

===  ==================================================================================
Run  Regions
===  ==================================================================================
R    None (``BAND_FENCES=0``), the flow as in run Q
S    Each lane pair in a strip as wide as its Gram macro, the register file at the
     centre of band C, the update unit on both sides of it, front end in band S,
     pilot registers and Farrow resampler in band N
T    Each lane pair with all of its lane feed registers in half of band C's width,
     the register file west of the update unit, the sequencer and result packer at
     the east end, front end in band S, reference path in band N (the settings'
     regions with ``BAND_FENCES=1``)
U    As T, with the update unit, sequencer and result packer free
V    As U, with bands N and S free as well
===  ==================================================================================

Run S failed at placement with a setup WNS of -6.691 ns. The lane feed's operand registers are
named by flattened vectors (``lane_b[268]``), so no pattern held them with their lanes. They were
pushed to the west and east ends of band C with the sequencer, 1 mm and more from the lanes, and
the update unit's two halves were 733 µm apart across the register file::

    place: failing u_estimator.u_lane_feed              1112       1027    -6.691  u_estimator.u_sequencer.count[3]$_DFF_PP0_/Q -> u_estimator.u_lane_feed.g_taps[6].value_a[32]$_DFFE_PP_/D
    place: failing u_estimator.u_update_unit             884        711    -6.089  u_estimator.u_update_unit.lane_value[1][22]$_DFFE_PP_/Q -> u_estimator.u_update_unit.bank_b[5][7]$_DFFE_PP_/D

Run T therefore joins each lane feed register to the lane whose registers its outputs reach, and
keeps the update unit in one box. The floorplan script's LEF reader also lost every output pin,
because a macro's ``SITE`` line renamed the macro, so unnamed cells had never taken a label from the
nets they drive. With that fixed, 98% of the cells fell into a region, and legalization failed
44,842 sites short, because it keeps every cell outside a region's rows and the repairs' new
buffers had no region. The placement stage now releases the regions after global placement. Fewer
than 70 of each region's cells are outside its boxes after the repairs.

Results
-------

Run T did what the plan intends. The nets crossing each Gram row fell by more than half, and the
detours round the row ends nearly vanished, from 315 and 368 nets with 594 mm of extra wire to 19
and 55 nets with 7 mm. On the first global routes:

=========================================  =================  =================  =================
Figure                                     R (free)           T (all held)       U (T, update unit
                                                                                 and sequencer free)
=========================================  =================  =================  =================
North row: nets crossing, through the gap  522, 159           207, 91            477, 152
North row: detours, extra wire             315, 324.4 mm      19, 2.2 mm         161, 30.0 mm
South row: nets crossing, through the gap  599, 162           294, 116           582, 153
South row: detours, extra wire             368, 269.6 mm      55, 5.1 mm         321, 153.7 mm
Wire length                                14.89 m            18.31 m            18.12 m
Tracks over the adjusted capacity          3,180              8,702              29,406
Die above 100% of routable capacity        0.3%               2.1%               7.0%
Setup WNS, TNS (ns)                        -4.425, -88.614    -1.845, -1153.963  -2.192, -820.494
After four repair rounds: WNS, TNS (ns)    -0.522, -7.009     -1.229, -798.106   -3.157, -1034.458
After repair: detours, north and south     341, 386           28, 58             215, 340
Hold WNS after repair (ns)                 0.100              0.049              0.031
Placement: setup WNS, TNS (ns)             0.210, 0.000       -1.282, -869.220   -1.100, -459.937
Register file, worst read slack (ns)       0.013              -0.677             -0.833
=========================================  =================  =================  =================

The register file slack is that after the repair rounds. Its area was 300,773, 305,151 and
302,553 µm², 11.3%, 11.2% and 11.1% of the cells.

Run R's congestion sits at the Gram rows. Of the 3,110 tracks over capacity that its congestion
report places, 2,145 lie over a Gram row or in its gap, and the tightest spot is the south gap at
139%. Run T's lies inside band C, 7,066 of 8,602 tracks, because 98% of the cells stand in boxes at
60% and the free room that repair and the tree need is gone. Its wire is 23% longer, although
nearly 600 mm of detours went.

The regions cost more than the detours saved. Run T's failing paths at placement are inside units
that the bands stretch: the update unit in a box 1,564 x 673 µm (-1.282 ns, from
``g_bank[3].u_multiplier.product[5]`` to ``bank_b[7][16]``), the Farrow resampler spread along band
N, which is 91 µm high (-1.242 ns), the lane feed's tap registers written from the sequencer at the
east edge (-1.194 ns), and the register file's reads controlled from the update unit (-1.034 ns)::

    place: setup slow corner WNS -1.282 ns TNS -869.220 ns
    place: register file area 297614 um2 of 2644942 um2 cells (11.3%), worst read slack -1.034 ns at 408 endpoints
    route: repair round 4: setup slow corner WNS -1.229 ns TNS -798.106 ns

Run U freed the update unit and the sequencer. Placement improved to -1.100 ns, but the update
unit split into two halves on either side of the register file, as in run S, band C congested
(29,406 tracks over), the crossings came back close to run R's, and the repair rounds ended at
-3.157 ns. Run V freed bands N and S as well. Its
placement was close to run R (-0.055 ns, TNS -1.078 ns, register file read slack -0.018 ns), but
the Farrow resampler moved to the northwest corner of band C, and the pilot data ran west along
band N between the pilot and Gram rows. The global route found 1,448 nets for 922 tracks there and
failed, with 13.2% of the die above capacity and 20.45 m of wire.

The flow keeps run R's free placement (``BAND_FENCES = 0``), which is the only arrangement that
came within reach of setup. The settings hold run T's regions, so that ``BAND_FENCES=1``
reproduces it.

The frozen outline and run Q
----------------------------

Run R's east pins stood 0.42 µm from run Q's. The floorplan script at first took the settings'
coordinates as they stand, and the pin slots round on the band edges, which differed in the last
digit from those of the sizing. That alone moved setup at placement from 0.215 to 0.210 ns and after
the repair rounds from -0.079 to -0.522 ns. Taken on through detailed routing (extracted setup
-0.400 ns) and the ECO stage, the same placement ended at -0.156 ns, and the ECO stage stopped on it
(run 16 of the table)::

    eco: setup slow corner WNS -0.156 ns TNS -3.886 ns
    eco: register file area 300822 um2 of 2670911 um2 cells (11.3%), worst read slack -0.092 ns at 408 endpoints

The script now rebuilds the core from whole sites and rows and the die from the core's margins,
and the flow places the netlist exactly as in run Q again. ``make final`` from the floorplan to the
merged GDS on the committed settings (run 17) gave run Q's setup figures after placement, routing
and the engineering change, and the routed-results check (``make check-flow``) passed on it::

    place: register file area 299891 um2 of 2597655 um2 cells (11.5%), worst read slack 0.253 ns at 408 endpoints
    route: setup slow corner WNS -0.072 ns TNS -0.144 ns
    eco: setup slow corner WNS 0.116 ns TNS 0.000 ns
    final: register file area 303402 um2 of 2680520 um2 cells (11.3%), worst read slack 0.142 ns at 408 endpoints

Runs R to V all used the same pin slots, so they compare among themselves. A 0.42 µm move of a few
pins changed the routed result by more than the margin by which any setting could be judged.

What was not done
-----------------

No fenced run was routed in detail, extracted or signed off, so their figures are those of the
global routes, and only one seed of each arrangement was run. Run S was stopped during its clock
tree and has no routes, and run V has no repaired routes. A region for the Farrow resampler in band
N's east end, next to the antenna B pilot, and an update unit box nearer to square were not tried.
The floorplan script's band heights still come from the region densities of the free placement.
Run 17's final DEF was not compared with run Q's, whose files had been replaced, and no sign-off
was run on it.
