Layout runs
===========

Each row is a run of the flow that decided something. The record named in the last column has
the report lines and what was left unchecked.

===  ==========================  ======  ==========  ==========  =========  ========  ======  =====  ==================  ==============  ============  ==============================
Run  Netlist                     Stage   Setup WNS   Setup TNS   Hold WNS   Overflow  Router  Cells  Region density      Register file   Read slack    Record
                                         (ns, slow)  (ns, slow)  (ns, any)            DRC     (mm²)  N / C / S (%)       (µm², share)    (ns, slow)
===  ==========================  ======  ==========  ==========  =========  ========  ======  =====  ==================  ==============  ============  ==============================
1    Stand-in top, landed units  place   -0.209      -3.167      -0.567     n/a       n/a     n/a    65.3 / 63.2 / 64.5  not reported    not reported  ``flow_bringup.rst``
2    Run 1 with the update unit  place   -0.825      -82.037     -0.582     n/a       n/a     n/a    63.7 / 65.9 / 66.6  not reported    not reported  ``flow_bringup.rst``
3    Block, ``77b398d59b89``     place   0.065       0.000       -0.556     n/a       n/a     2.882  62.0 / 66.6 / 66.9  310,656, 10.8%  0.240         ``first_placement.rst``
4    Block, ``d1f7fcb4fb50``     place   0.218       0.000       -0.549     n/a       n/a     2.590  67.4 / 66.5 / 64.8  313,028, 12.1%  0.355         ``first_placement.rst``
5    Block, ``22f573d8c40d``     GDS     -0.701      -42.757     0.080      none      0       2.676  61.3 / 60.2 / 59.4  not reported    not reported  ``clock_and_route.rst``, K
6    Run 5, own tie cells        GDS     -0.248      -6.034      0.085      none      0       n/a    61.5 / 60.2 / 59.4  not reported    not reported  ``clock_and_route.rst``, L
7    Run 6, ports buffered       route   -2.003      -62.884     0.100      none      n/a     n/a    61.6 / 60.2 / 59.5  not reported    not reported  ``clock_and_route.rst``, M
     before placement                    (global)    (global)    (global)
8    Run 6, ports buffered on    GDS     -0.253      -0.521      0.086      none      0       2.706  61.5 / 60.2 / 59.4  not reported    not reported  ``clock_and_route.rst``, N
     the global routes
9    Run 8, loads 20% under      GDS     -0.072      -0.144      0.062      none      0       2.680  61.5 / 60.2 / 59.4  not reported    not reported  ``clock_and_route.rst``, O
     their limits
10   Run 9 with an engineering   GDS     0.116       0.000       0.062      none      0       2.681  n/a                 not reported    not reported  ``eco.rst``, Q
     change on the routes
11   Run 10's flow, no           global  -0.522      -7.009      0.100      none      n/a     2.670  61.6 / 60.6 / 59.4  300,773, 11.3%  0.013         ``placement_regions.rst``, R
     placement regions           route
12   Run 11, every unit held,    place   -6.691      -7705.382   -0.527     n/a       n/a     2.662  49.8 / 65.5 / 53.0  301,459, 11.3%  -5.324        ``placement_regions.rst``, S
     lanes only under the Grams
13   Run 11, every unit held     global  -1.229      -798.106    0.049      none      n/a     2.722  52.3 / 64.1 / 54.8  305,151, 11.2%  -0.677        ``placement_regions.rst``, T
     as the plan has it          route
14   Run 13, update unit and     global  -3.157      -1034.458   0.031      none      n/a     2.719  56.1 / 63.3 / 54.8  302,553, 11.1%  -0.833        ``placement_regions.rst``, U
     sequencer free              route
15   Run 14, bands N and S free  route   -0.294      -46.716     0.070      failed    n/a     2.749  62.4 / 62.5 / 62.4  302,571, 11.0%  -0.149        ``placement_regions.rst``, V
                                         (cts)       (cts)       (cts)
16   Run 11 routed, with the     eco     -0.156      -3.886      0.048      none      0       2.671  61.6 / 60.6 / 59.4  300,822, 11.3%  -0.092        ``placement_regions.rst``, R
     engineering change          failed
17   Run 10's flow, frozen       GDS     0.116       0.000       0.062      none      0       2.681  61.5 / 60.2 / 59.4  303,402, 11.3%  0.142         ``placement_regions.rst``
     outline from the settings
18   Joint-step netlist,         global  -1.107      -34.716     0.090      none      n/a     2.839  66.1 / 63.7 / 63.7  305,725, 10.8%  -0.358        ``joint_step_layout.rst``, W
     ``3980c1e8bb60``            route
19   Lane selects per lane,      global  -1.169      -56.395     0.100      none      n/a     2.839  65.9 / 64.4 / 61.7  311,402, 11.0%  -0.464        ``joint_step_layout.rst``, W2
     ``90ff85e84908``            route
20   Run 19, band N one row      global  -2.474      -170.110    0.100      none      n/a     2.830  65.0 / 64.2 / 61.8  311,868, 11.0%  -2.474        ``joint_step_layout.rst``, X
     taller, six repair rounds   route
21   Run 20, 80 µm Gram gaps     global  -2.210      -76.662     0.100      none      n/a     2.884  67.5 / 65.0 / 60.8  322,045, 11.2%  -2.210        ``joint_step_layout.rst``, Y
                                 route
22   Run 20, estimator held to   cts     -1.294      -401.522    0.094      n/a       n/a     2.814  59.3 / 65.0 / 59.1  301,653, 10.7%  -0.567        ``joint_step_layout.rst``, Z
     band C
23   Run 20, no sizing down on   route   -0.318      -13.757     0.072      none      0       2.873  65.0 / 64.2 / 61.8  328,934, 11.4%  -0.318        ``joint_step_layout.rst``, A
     the global routes
24   Run 23, less capacity cut   route   -0.322      -6.526      0.064      none      0       2.883  65.0 / 64.2 / 61.8  338,807, 11.8%  -0.322        ``joint_step_layout.rst``, B
     on Metal2 and Metal3
25   Run 23 and the engineering  GDS     0.049       0.000       0.063      none      0       2.875  65.0 / 64.2 / 61.8  329,530, 11.5%  0.049         ``joint_step_layout.rst``, A
     change, version 8
26   Split rows, lanes and       route   -1.804      -204.499    0.063      none      0       2.906  74.4 / 61.0 / 74.3  312,663, 10.8%  -0.334        ``floorplan_rework.rst``
     register file held
27   Split rows, register file   route   -1.788      -294.891    -0.013     none      0       2.886  50.9 / 65.5 / 67.3  299,859, 10.4%  -0.207        ``floorplan_rework.rst``
     held, new route stage
28   Run 23's rows, new route    route   -0.140      -0.140      0.040      none      0       2.901  65.0 / 64.2 / 61.8  328,036, 11.3%  0.168         ``floorplan_rework.rst``
     stage and tree
29   Run 28, 200 µm Gram gaps    GDS     0.223       0.000       0.088      none      0       2.909  64.3 / 64.9 / 61.4  321,348, 11.0%  0.357         ``floorplan_rework.rst``
30   Run 29, register file held  route   -0.383      -34.771     0.061      none      0       2.913  67.8 / 64.7 / 66.9  305,801, 10.5%  -0.256        ``floorplan_rework.rst``
     at the centre
31   Run 29, register file held  route   -0.196      -8.080      0.117      none      0       2.875  64.6 / 65.3 / 62.9  302,667, 10.5%  -0.196        ``floorplan_rework.rst``
     in the southwest
32   Run 29, change timed on     GDS     0.150       0.000       0.067      none      0       2.909  64.3 / 64.9 / 61.4  321,370, 11.0%  0.153         ``floorplan_rework.rst``
     scaled parasitics
33   Release 1.2, gated RTL at   GDS     0.151       0.000       0.051      none      0       2.758  60.2 / 61.5 / 59.1  303,408, 11.0%  0.156         ``area_recovery.rst``
     highest effort
34   Release 1.2 netlist with    GDS     0.132       0.000       0.074      none      0       2.778  61.0 / 61.6 / 59.6  303,449, 10.9%  0.132         ``spare_cells.rst``
     the spare fabric
35   Run 34, clock delays        route   -0.294      -4.622      0.100      none      0       n/a    61.0 / 61.6 / 59.6  not reported    not reported  ``spare_cells.rst``
     before the repair rounds
36   Run 34, rounds at the       route   -0.293      -5.066      n/a        none      0       n/a    61.0 / 61.6 / 59.6  not reported    not reported  ``spare_cells.rst``
     change's area price
37   Run 34, read registers'     route   -0.388      -10.438     0.100      none      0       2.783  61.0 / 61.6 / 59.6  300,659, 10.8%  -0.388        ``spare_cells.rst``
     clocks delayed at the tree
38   Run 34's routes, the        eco     0.129       0.000       0.086      none      0       2.778  n/a                 303,683, 10.9%  0.129         ``spare_cells.rst``
     change sizing first
39   Release 1.3, run 38 with    GDS     0.146       0.000       0.086      none      0       2.778  61.0 / 61.6 / 59.6  303,727, 10.9%  0.147         ``spare_cells.rst``
     buffered constant nets
40   Release 1.4 patch on run    patch   -3.347      -11.609     0.086      none      0       2.778  61.0 / 61.6 / 59.6  not reported    not reported  ``taps_saturated_patch.rst``
     39, same-cycle RTL
41   Run 40 with the saturation  patch   -3.394      -16.613     0.086      none      0       2.778  61.0 / 61.6 / 59.6  not reported    not reported  ``taps_saturated_patch.rst``
     pulses registered (trial)
42   Run 39 with the ten clamp   patch   -0.388      -4.735      0.086      none      0       2.778  61.0 / 61.6 / 59.6  not reported    not reported  ``taps_saturated_patch.rst``
     selects into spare flops
43   Staged detection of the     derive  n/a         n/a         n/a        n/a       n/a     2.778  61.0 / 61.6 / 59.6  not reported    not reported  ``taps_saturated_stages.rst``
     second definition (failed)
44   Run 39, the added logic on  patch   0.016       0.000       0.086      none      0       2.779  61.0 / 61.6 / 59.6  not reported    not reported  ``taps_saturated_cells.rst``
     all layers (trial)
45   Run 44 with the far taps    patch   0.098       0.000       0.086      none      0       2.779  61.0 / 61.6 / 59.6  303,727, 10.9%  0.098         ``taps_saturated_cells.rst``
     buffered, release 1.4
46   Release 2.0 trial, outline  global  -0.557      n/a         n/a        n/a       n/a     n/a    not reported        not reported    not reported  ``release_2_0_trial.rst``
     derived at 62%, 1.25:1      route
47   Release 2.0, frozen         route   -0.120      n/a         n/a        n/a       n/a     n/a    not reported        not reported    not reported  ``release_2_0_trial.rst``
     outline, rounds to -0.10
48   Release 2.0, rounds to      GDS     0.142       0.000       0.073      none      0       2.922  60.6 / 60.7 / 58.8  294,758, 10.1%  0.142         ``release_2_0_trial.rst``
     zero slack
49   Run 48 with a clock gate    eco     0.074       0.000       0.035      none      0       2.882  not reported        337,765, 11.7%  0.074         ``rtl_check.rst``
     for the product copy        failed
50   Capture repairs,            eco     0.135       0.000       0.057      none      0       2.901  60.1 / 60.8 / 58.4  296,417, 10.2%  0.135         ``capture_repair.rst``
     ``4117d2eb58d8``            failed
51   Run 50 with a repeater for  GDS     0.115       0.000       0.057      none      0       2.901  60.1 / 60.8 / 58.4  296,417, 10.2%  0.115         ``capture_repair.rst``
     a lone slow clock pin
52   Delay change in 17 bits,    GDS     0.165       0.000       0.059      none      0       2.892  61.4 / 60.7 / 59.8  297,935, 10.3%  0.165         ``half_grid_limit.rst``
     ``923930f6eab1``
===  ==========================  ======  ==========  ==========  =========  ========  ======  =====  ==================  ==============  ============  ==============================

Runs 1 and 2 are not the design. They exercised the flow before the top module existed. The
netlist of a run is named by the start of its SHA-256. Runs 1 to 4 stopped after placement, with
slack on estimated wires. From run 5 on, slack is on extracted wires after detailed routing, and
hold is the worst of both corners. Run 7 stopped before detailed routing, and its figures are
those of the global routes. Overflow is that of the global route, and cells is the design area
less the SRAMs. Run 10 changed only the cells round the faults of run 9, and its region densities
were not measured. Sign-off read its setup WNS as 0.103 ns. Runs 11 to 15 stopped after the repair
on the global routes, run 12 after placement and run 15 when its global route failed, and their
figures are those of the last stage reached. Run 16 stopped when the engineering change left setup
negative. Run 17 is the flow's default, run from the floorplan to the merged GDS. Runs 18 to 25 place the
joint-step netlist in the frozen outline. Runs 18 to 21 stopped after the repair on the global
routes and give those figures, run 22 was stopped during routing and gives the clock tree's, and
runs 23 and 24 give the route stage's extracted figures before the engineering change. Run 25 is
the layout that the sign-off judged. Runs 26 to 32 rework the floorplan for release 1.1 on the
same netlist (Split L, Split R, Rows R, Gap 200, Gap 200 R, Gap 200 SW 60 and the release in
*Floorplan for release 1.1*), on 4 threads except run 32 (8). Runs 26 to 28, 30 and 31 give the route stage's
extracted figures before the engineering change. Run 29 is the layout of commit ``77fe4e3`` (final
DEF ``42443b8aca10``), which failed sign-off by 0.048 ns of setup. Run 32 is release 1.1 (final DEF
``68e04fa017f0``), whose engineering change times setup and hold on the extraction scaled as the
sign-off reads it, and its figures are on that scaling. From run 11 on, every stage log prints the register
file's cell area, its share of the cells and the worst slack into its read registers, and the
table gives those of the last stage. Runs 3 and 4 give the placement's figures. Run 33 places the
release 1.2 netlist ``f1354a1e3510`` in the same outline and rows, and gives the figures of its
engineering change on the scaled extraction. Run 40 is release 1.4's metal-only patch on release 1.3's final
DEF ``f6f7fbb36d79``, with the figures of the patch check on its own scaled extraction. Run 41
patches the same DEF from a trial RTL that is not part of any release. Run 43 stopped at the
derivation and was not routed. Runs 44 and 45 are the all-layer change on the same DEF, with the
figures of the patch stage on its own scaled extraction, where release 1.3 reads +0.146 ns.

Runs 46 to 49 are release 2.0 at 6.25 ns. Run 46 is the trial on the folded RTL and gives the
repaired global routes' figures. Runs 47 and 48 place the frozen RTL of commit ``dd2e715`` in the
frozen outline. Run 47 stopped its global-route repair at -0.10 ns and gives the route stage's
figure on its scaled extraction. Run 48 is the flow of commit ``11709d1`` onward, whose final DEF
``31336257c27a`` the sign-off judged, with the figures of its second change round, and its route
stage ended at -0.093 ns. Run 49 rebuilt run 48's flow from an RTL that gave the product copy of
bank units 0 and 1 a clock gate of its own. It is not part of any release, and its second change
round stopped short of its own setup and hold goals.

Runs 50 and 51 place the RTL with the capture repairs, netlist ``4117d2eb58d8``, in release 2.0's
frozen outline and give the figures of the second change round. Run 50's second round failed on
one SRAM clock pin over the clock slew limit. Run 51 is run 50's flow with the change stage's
repeater for such a pin, and its final DEF ``5f7578a10ae6`` was the layout that the sign-off judged
until run 52. Both route stages ended at -0.318 ns on the scaled extraction.

Run 52 places the RTL whose Gauss-Newton delay change carries 17 bits, netlist ``923930f6eab1``, in
the same outline with run 51's flow, and gives the figures of the second change round. Its route
stage ended at +0.115 ns on the scaled extraction, and its final DEF ``ac0b5a880359`` is the layout
that the sign-off judged.
