Clock tree, register file and delay refinement on the release layout
=====================================================================

Three of the project's own checks measured something other than the layout that release 1.0
hands off. The clock tree check judged the final stage's DEF with its wires estimated from
placement, because ``make signoff`` named the stage but gave no extraction, so the skew of
0.572 ns was not a figure on routed wires. The register file check read the placement log
(11.1%, read slack +0.386 ns) where the release gives the final stage's figures. The
delay-refinement check stood in ``signoff/pending`` with its errors, but no target ran it. All
figures below are from layout run A in ``build/flow`` (final DEF ``c0553a6191fd``, final
database ``128bc5b7575c``, second ECO round's extraction ``79115c3b8cf6``, route stage's
extraction ``ddafc32dd6f6``), measured on commit ``5bd014a`` with the changes below applied.

Clock tree on extracted wires
-----------------------------

Every stage from routing on is now measured on its own extraction: the route stage and both ECO
rounds on the ``fsync.spef`` in their own folders. The final stage has no extraction of its own,
because it only adds fill to the second round's layout, so it takes ``eco_2/fsync.spef``, the one
that the final stage itself reads for its register file figures. Only the placement and tree
stages are measured on placement estimates. A stage from routing on without an extraction fails,
as does an unknown stage name or an extraction given for a stage that is not routed. The flow
extracts once, and the same parasitics are read at the slow and the fast corner, as in the ECO
stage. The report names the parasitics that it used::

  clock tree: extracted parasitics from build/flow/eco_2/fsync.spef
  clock tree: 0 drivers without parasitics and 0 with them in part, 0 of them on a clock net
  clock tree: slow corner pass, insertion delay 2.548 ns (limit 3.0) at u_gram.u_gram2.read_data[17]$_DFF_P_/CLK, skew 0.459 ns (limit 0.6), extracted wires
  clock tree: earliest sink 2.088 ns at u_gram.u_gram3.u_macro/A_CLK
  clock tree: slow corner, for information, skew 0.459 ns meets the 0.50 ns target on extracted wires by 0.041 ns, insertion delay 2.548 ns meets 3.0 ns

The check used to run in OpenROAD on the stage's DEF. Given the extraction there, OpenROAD could not
match the nets inside the register file's hierarchy, whose instance names hold a ``/``. It warned
on every such pin (``STA-1648``) and left 15,651 drivers without parasitics, which the timer then
times without their wires. The check now runs in the placement tool on the stage's own
database, as the SRAM hold check does, and there every driver of the final layout has its
parasitics. The check now fails when any driver on a clock net has none. On placement estimates
9,493 to 9,670 signal drivers (tie cells and buffers among them) stay without parasitics, none of
them on a clock net.

The pass limits are still the specification's 3.0 ns insertion delay and 0.6 ns skew. The skew
is also compared with a tighter target of 0.50 ns on extracted wires, for information only.

=====  ==============================  =================  =================  ==========================
Stage  Parasitics and tool             Slow: insertion,   Fast: insertion,   Earliest sink, slow
                                       skew (ns)          skew (ns)
=====  ==============================  =================  =================  ==========================
final  estimates, OpenROAD on the DEF  2.491, 0.572       1.127, 0.255       ``u_hist0`` SRAM, 1.918
       (release 1.0)
final  estimates, placement tool       2.677, 0.493       1.348, 0.273       ``u_hist0`` SRAM, 2.184
       on the database
final  ``eco_2`` extraction            2.548, 0.459       1.242, 0.278       ``u_gram3`` SRAM, 2.088
eco_2  own extraction                  2.548, 0.459       1.242, 0.278       ``u_gram3`` SRAM, 2.088
eco    own extraction                  2.548, 0.459       1.242, 0.278       ``u_gram3`` SRAM, 2.088
route  own extraction                  2.544, 0.456       1.234, 0.270       ``u_gram3`` SRAM, 2.088
cts    estimates, OpenROAD on the DEF  2.387, 0.469       1.077, 0.204       ``u_hist0`` SRAM, 1.918
       (as CI ran it)
cts    estimates, placement tool       2.550, 0.366       1.299, 0.225       ``u_hist0`` SRAM, 2.184
       on the database
=====  ==============================  =================  =================  ==========================

On extracted wires the release layout has a skew of 0.459 ns at the slow corner, 0.041 ns inside
the tighter target and 0.141 ns inside the limit. The latest sink is a Gram read register at
both corners, where the estimates had put it in the Farrow resampler. The second ECO round
repaired nothing, so ``eco``, ``eco_2`` and ``final`` give the same figures. The OpenROAD rows
came from the release script, on the final stage by ``make check-clock-tree
CLOCK_TREE_STAGE=final`` before the change. The second row came from a copy of the new script with the estimates forced,
kept outside the repository. The two tools' estimates differ by up to 0.19 ns in insertion delay
on the same layout. That difference was not traced, and neither set is a figure on routed wires.

Both corners take about 8 s in the placement tool on four threads, where OpenROAD took 119 s on
the DEF.

Register file on the final layout
---------------------------------

``make check-regfile-share`` now reads the figures of every stage log from placement on, the two
ECO rounds included where the flow has them, and judges the last one, the final layout. Each
stage must show that it finished, and the share is recomputed from the printed areas. Of the
route stage's three lines, after the global route, after its repair and on the extraction, the
last is taken.

======  ===================  ===========  =====  ===============
Stage   Register file (µm²)  Cells (µm²)  Share  Read slack (ns)
======  ===================  ===========  =====  ===============
place   306,213              2,755,892    11.1%  +0.386
cts     310,148              2,841,096    10.9%  +0.266
route   328,934              2,872,912    11.4%  -0.318
eco     329,530              2,874,690    11.5%  +0.049
eco_2   329,530              2,874,690    11.5%  +0.049
final   329,530              2,874,690    11.5%  +0.049
======  ===================  ===========  =====  ===============

::

  register file: final stage worst read-path slack +0.049 ns over 408 endpoints at the slow corner
  register file: pass, final stage 329530 um2 of 2874690 um2 cells, 11.5% (limit 30%)

The check judges only the share. The read slack is printed, and the route stage's negative
figure is the one that the ECO repaired. It took under a second.

Delay refinement as a listed miss
---------------------------------

``make check-delay-refinement`` runs the check on the fixed-point model and holds it to the
``delay-refinement`` row of the pending list. It reads the row's errors (``errors -0.064 and
-0.030 sample against 0.02``) from the row itself, so the bound follows the row. While the row is
listed, the target passes only when the check fails with no error more than 0.001 sample larger
than the row's, and it fails when the check passes, because the row must then be taken off.
Without the row the check itself must pass. The target runs in ``check-units``, and so in CI, and
in ``make own-checks``::

  FAIL true delay +0.200: refined +0.13599, error -0.06401 samples, 1 steps
  FAIL true delay -0.200: refined -0.23022, error -0.03022 samples, 1 steps
  delay refinement: error -0.06401 sample, -0.064 listed in signoff/pending
  delay refinement: error -0.03022 sample, -0.030 listed in signoff/pending
  delay refinement: pass as a listed miss, no error larger than the row gives

It takes 0.4 s. ``make check-units`` with it took 19 s in a fresh clone.

Runs on the release layout
--------------------------

``make own-checks SCAN_STAGE=final CLOCK_TREE_STAGE=final``, as ``make signoff`` runs it, passed
on run A in 303 s while other flows shared the machine: scan through all eight chains (278 s),
the four-state run, the clock tree on the ``eco_2`` extraction at both corners, the floorplan
check (115 passed), the register file on the final log, the SRAM input hold margins (worst
0.092 ns) and the delay refinement as a listed miss. ``make check-clock-tree`` also passed on the
``route``, ``eco``, ``eco_2`` and ``cts`` stages, and failed on ``place``, which has no tree
(insertion delay 104.831 ns).

Bad inputs
----------

Each check was run once on an input that must fail, and failed with a non-zero exit code.

=================  ==============================================  =============================================
Check              Bad input                                       What it printed
=================  ==============================================  =============================================
clock tree         ``CLOCK_TREE_STAGE=final CLOCK_TREE_SPEF=``     ``FAIL, the final stage is routed and no
                                                                   extraction was given``
clock tree         route stage in a copy of the flow folder        ``FAIL, no extraction
                   without ``fsync.spef``                          build/measurement/flow-nospef/route/fsync.spef
                                                                   for the route stage``
clock tree         final stage with the route stage's extraction,  ``98 drivers without parasitics and 87 with
                   which lacks the ECO's clock buffers             them in part, 174 of them on a clock net``,
                                                                   ``FAIL, clock nets without parasitics, driven
                                                                   by eco_skew_0225207/X, ...``
clock tree         ``CLOCK_TREE_STAGE=routed``                     ``FAIL, unknown stage 'routed'``
clock tree         tree stage with the route stage's extraction    ``FAIL, the cts stage is not routed, so it
                                                                   has no extraction to read``
register file      final log without its register file line        ``gives no register file area and read
                                                                   slack``
register file      final log with the area raised to 30.9%         ``FAIL, final stage 889530 um2 of 2874690 um2
                                                                   cells, 30.9% (limit 30%)``
register file      final log without ``final: done``               ``does not show a finished final stage``
register file      no final log                                    ``FAIL no final stage log``
delay refinement   pending list with ``-0.050`` for ``-0.064``     ``FAIL, the check misses by more than the
                                                                   delay-refinement row gives``
delay refinement   pending list without the row                    ``FAIL, the check fails and delay-refinement
                                                                   is not on the pending list``
delay refinement   row without its errors                          ``gives no errors to hold the check to``
delay refinement   no pending list                                 ``FAIL, no pending list``
delay refinement   a stand-in for the check that passes            ``FAIL, the check passes, so take
                                                                   delay-refinement off signoff/pending``
delay refinement   a stand-in that stops with no results           ``FAIL, the check gave 0 results and exit
                                                                   code 1``
=================  ==============================================  =============================================

The pending lists were edited copies, given with ``DELAY_REFINEMENT_PENDING``, and the stand-ins
were shell scripts given as ``PYTHON``. The same stand-in that passes, with the row taken off the
list, passed.

Not covered
-----------

- CI still measures the clock tree on the tree stage, on placement estimates, although its flow
  runs to the final layout.
- The fast corner is timed on the same extraction as the slow corner.
- ``make ci`` and ``make signoff`` were not run after the change.
