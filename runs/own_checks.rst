Project checks outside sign-off
===============================

The sign-off command does not trace scan chains, does not run a four-state simulation and does not
measure the core clock's insertion delay, skew or the register file's share of the cell area. The
project's own scripts do, and ``make own-checks`` runs them all. It goes on after a failure and
names every target that failed at the end.

======================  ====================================  ===============================================
Target                  Script                                Passes when
======================  ====================================  ===============================================
``check-scan``          ``checks/scan_shift.py``              every ``scan_out[k]`` shows its chain's pattern
                                                              exactly, after as many cycles as the chain
                                                              has scan flops in the netlist
``check-fourstate``     ``tools/fourstate.sh``,               no control output is unknown at any rising
                        ``tests/fourstate/fourstate_tb.sv``   edge from reset assertion on, and all 25
                                                              stream words come out
``check-clock-tree``    ``checks/clock_tree.tcl``             insertion delay at most 3.0 ns and skew at
                                                              most 0.6 ns at the slow and fast corners
``check-targets``       ``flow/check_floorplan.py``,          the floorplan check passes, and the placement
                        ``checks/regfile_share.py``           log gives the register file's read-path slack
                                                              and at most 30% of the cell area
``check-spares``        ``checks/spare_cells.py``             every spare cell placed is in the final DEF
                                                              unchanged, tied, open and on the chains
======================  ====================================  ===============================================

Scan shift
----------

``check-scan`` reads the placed DEF only when its SHA-256 matches the one that the placement log
wrote, so a placement that is still running fails the check. OpenROAD writes the gate netlist
from the DEF, because it cannot read the placement tool's database. Yosys writes the cell models
from the slow Liberty (``checks/cell_models.py``). The library's clock gate has only a state
table, so its model is written by hand in ``checks/clock_gate_model.v``. The SRAM models drive
their outputs low, because shift mode never reads them.

The script traces each chain from ``scan_in[k]`` through buffers and inverters to the ``SCD``
pin of the next scan flop, and fails on a fork, a loop, a dead end or a flop whose ``SCE`` is
not driven by ``scan_en``. Verilator then shifts 288 bits more than the longest chain into
every chain at once, with both clocks at 20 MHz, ``scan_en`` and ``test_mode`` high, resets
released and every flop starting at a random value. Each pattern is a 64-bit marker,
alternating bits, a walking one, a walking zero and pseudo-random bits, different for each
chain. The marker's first position on ``scan_out[k]`` gives the measured length. ``sample_clk``
rises a quarter period after ``core_clk``, so a chain that crossed between the domains would
measure one cycle short.

Four-state simulation
---------------------

The bench starts with every input and register unknown, asserts both resets at 1 ns, before
the first clock edge, and holds them for eight ``sample_clk`` cycles. It then sends a
no-operation packet, eight samples, a marker and 16 more samples. It samples ``in_ready`` and
``scan_out[7]`` at every rising edge of ``sample_clk`` and ``ds_valid``, ``ds_frame``,
``est_valid``, ``est_last`` and ``scan_out`` at every rising edge of ``core_clk``, from the
first edge after reset assertion (3.3 ns and 6.3 ns) to the end.

Clock tree
----------

``checks/clock_tree.tcl`` runs once for each corner, with only that corner's Liberty loaded. It
propagates the clocks of ``constraints/func.sdc`` without the on-chip variation derates. Up to the
tree stage the wire parasitics are estimated from placement. From the route stage on they come
from the stage's own extraction (the final stage takes the second change round's), and a routed
stage without one fails. The check now reads the stage's database in the placement tool
(*Clock tree, register file and delay refinement on the release layout*). The sinks are every edge-triggered register clocked by ``core_clk`` and the ten SRAMs'
``A_CLK`` pins. Insertion delay is the latest rising arrival after the ``core_clk`` port. Skew is
that arrival minus the earliest early arrival, the way the timer reports clock latency. The
target measures the tree stage's DEF once it exists and the placed DEF until then. Set
``CLOCK_TREE_STAGE`` to judge another stage.

Results
-------

The placement is named by the start of its DEF's SHA-256. Times are wall-clock on four threads.

==================  =============  ==================================================================  ==========
Check               Layout         Figures                                                             Time
==================  =============  ==================================================================  ==========
scan                ``fac8ef6d``   chains of 2253 or 2254 flops (0 to 6) and 575 (7), 16,349 flops,    178 s
                                   each measured length equal to its traced count, 0 of 2542 bits
                                   wrong in every chain: pass
scan                ``faf4b667``   chains of 2262 or 2263 flops (0 to 6) and 575 (7), 16,413 flops,    163 s
                                   lengths equal, 0 of 2551 bits wrong: pass
four-state          RTL            377 ``core_clk`` and 201 ``sample_clk`` edges checked, no unknown   1 s
                                   control output, 25 stream words out: pass
clock tree, slow    ``faf4b667``   insertion 128.657 ns, skew 106.996 ns, 15,848 sinks: fail           about 80 s
clock tree, fast    ``faf4b667``   insertion 135.227 ns, skew 116.235 ns: fail                         for both
clock tree, slow    ``eeee6c49``   tree stage: insertion 2.333 ns, skew 0.443 ns, 15,848 sinks: pass   85 s
clock tree, fast    ``eeee6c49``   tree stage: insertion 1.058 ns, skew 0.188 ns: pass                 for both
clock tree, slow    trial tree     insertion 3.153 ns, skew 0.491 ns, 15,784 sinks: fail               71 s
clock tree, fast    trial tree     insertion 1.533 ns, skew 0.281 ns: pass                             for both
targets             ``faf4b667``   floorplan check 112 passed, register file 299,610 of 2,595,546 µm²  10 s
                                   (11.5%), read-path WNS 0.258 ns: pass
==================  =============  ==================================================================  ==========

The placed design has no clock tree, so ``core_clk`` is one net of more than 7,800 pins driven
from its port, and the clock tree check fails there by two orders of magnitude. That is not a
figure of the design, and the target now measures the tree stage's DEF.

The tree stage's DEF ``eeee6c49`` passes at both corners. Its earliest sink is the SRAM clock
pin of ``u_history.u_hist0`` (1.889 ns at the slow corner). For the same run the tree stage's
log gives 2.312 ns to 2.645 ns and a skew of 0.333 ns, from late arrivals with the constraints'
derates. This check leaves out the derates, takes the earliest sink's early arrival and
estimates the wires from placement. The 0.4 ns between the two earliest figures has not been
traced.

The trial tree was built only to exercise the check. It is OpenROAD's stock
``clock_tree_synthesis`` on the ``fac8ef6d`` placement (clusters of eight, buffers of
``sg13g2_buf_4`` to ``sg13g2_buf_16``), legalized and written to ``build/checks/``. Its script
is not kept, since the tree stage belongs to the flow. On it the check's figures agree with
OpenROAD's ``report_clock_latency`` at the slow corner (2.66 ns to 3.15 ns, latest at
``u_estimator.u_best_taps.g_tap[12].value[0]``). Its slow-corner insertion delay misses the
3.0 ns limit by 0.15 ns.

Bad inputs
----------

Each check was run once on an input that must fail, and failed with exit code 1.

==================  ================================================  ===========================================
Check               Bad input                                         What it printed
==================  ================================================  ===========================================
scan                netlist with the ``SCD`` pin of one flop in       ``chain 5: nothing reached after 1091
                    chain 5 tied to a tie-low net                     flops``
scan                netlist with the clock gate of lane 0's first     ``chain 2 FAIL, the marker never reached
                    accumulator closed in test mode (``GATE`` and     scan_out[2]``, the same for chain 3
                    ``SCE`` tied low)
scan                DEF rewritten by a placement in progress          ``place.log has no checksum of the DEF``
four-state          ``+reset_cycles=0``, no reset at all              ``ds_valid x``, ``in_ready x`` from the
                                                                      first edge on, ``FAIL``
clock tree          the placed DEF, without a tree                    ``slow corner FAIL, insertion delay
                                                                      128.657 ns``
clock tree          a stage with no DEF                               ``FAIL, no database``
register file       placement log with the area raised to 30.8%       ``FAIL, 799610 um2 of 2595546 um2 cells,
                                                                      30.8% (limit 30%)``
register file       placement log without the read-path slack line    ``gives no register file read-path slack``
register file       placement log of a stage still running            ``does not show a finished placement``
==================  ================================================  ===========================================

The bad netlists were copies of ``build/checks/scan/fsync.v`` edited with ``sed`` and run with
``--netlist``.

Not covered
-----------

- The scan simulation is two-state and has no delays. Hold in shift mode is left to sign-off's
  ``shift`` mode, and capture is not simulated. Unknowns in the netlist are not checked.
- The clock gate's model is written from the Liberty's state table, not generated.
- The four-state bench runs the RTL, not a netlist, and sends no configuration packet other than
  the no-operation packet.
- The clock tree figures rest on placement estimates of the wires up to the tree stage.
- ``flow/check_floorplan.py`` computes the register file's share from the placed DEF as well.
  ``checks/regfile_share.py`` holds the final stage's log to the same limit, prints every stage's
  figures and requires the area and the read-path slack to be printed.

Routed results
--------------

``make check-flow`` runs ``checks/flow_results.py`` on the logs of the route stage, the ECO stage
where the flow has one, and the final stage. It fails on router violations, antenna violations,
a net of two or more pins without wiring in the final DEF, or a negative setup or hold WNS at the
slow or fast corner, unless ``signoff/pending`` lists the sign-off item with a reason. Each figure
is taken from the last stage that prints it. A missing line, a figure that is not a number, or a
log older than the stage before it also fails.

================================  ==========================================
Figure                            Pending item that can cover it
================================  ==========================================
router violations                 ``fsync:routing:rules``
antenna violations                ``fsync:antenna:nets``
nets without wiring               ``fsync:routing:opens``
setup or hold WNS below 0         ``fsync:slack:setup/func/slow_1p08V_125C``
                                  and the like for hold and the fast corner
================================  ==========================================

On copies of the route log and final DEF ``11c61f21`` it took 5 s. It found 0 router and 0
antenna violations, 0 of 192,171 nets without wiring and hold WNS of 0.195 ns (slow) and 0.062 ns
(fast), and it failed on the slow-corner setup WNS, which the pending list does not name::

  flow results: FAIL route stage setup WNS -0.072 ns at the slow corner, and fsync:slack:setup/func/slow_1p08V_125C is not on the pending list

With a copy of the pending list that names that item with a reason, the same logs passed. Each
bad input below was a copy of the route log (time stamp kept), the final DEF or the pending list,
and each failed with exit code 1.

====================================================  ==============================================
Bad input                                             What it printed
====================================================  ==============================================
``detailed route done, 0 violations`` changed to 3    ``route stage router violations 3, and
                                                      fsync:routing:rules is not on the pending
                                                      list``
hold WNS at the fast corner changed to -0.062 ns      ``route stage hold WNS -0.062 ns at the fast
                                                      corner, and
                                                      fsync:slack:hold/func/fast_1p32V_m40C is not
                                                      on the pending list``
setup WNS at the fast corner changed to ``2.1x9``     ``setup WNS at the fast corner '2.1x9' is not
                                                      a number``
route log's last antenna count removed                ``has no antenna line of the route stage``
wiring of net ``_000002_`` removed from the DEF       ``unrouted nets 1, and fsync:routing:opens is
                                                      not on the pending list``
final log dated before the route log                  ``the final stage is stale``
pending row for the setup miss without a reason       the row counts for nothing, and the setup miss
                                                      fails as above
====================================================  ==============================================

The check does not trace opens inside a wired net, and it reads slack only in ``func``, the mode
that the flow times. Sign-off judges both.

``.ci/run`` was run once in a fresh clone of commit ``ebac678`` with an empty ``HOME`` and an empty
build folder, while a sign-off run shared the machine. It passed in 1608 s. There the ECO stage
gave a slow-corner setup WNS of 0.021 ns, and the final netlist ``aa1d4ed7`` was proved equal.

====================================================  ==========
Step of ``make ci``                                   Time
====================================================  ==========
bench, mutants and coverage                           395 s
synthesis                                             43 s
flow from floorplan through the final stage           857 s
early sign-off on the placed DEF                      164 s
floorplan check                                       9 s
routed results                                        7 s
register file share, four-state simulation            1 s
clock tree, both corners                              73 s
equivalence of the synthesized and final netlists     53 s
====================================================  ==========

Spare cells
-----------

``make check-spares`` reads the floorplan's plan, the placed DEF and the final DEF. It counts the
cells whose names begin with ``SPARE_PREFIX`` by cell at each stage. It fails when a planned cell
is missing from the placed DEF, when a placed one is missing, resized, moved or turned in the
final DEF, or when another cell carries the prefix. In the final DEF every input of an unused
spare gate must be on a tie net of its own module and its output must be open, and the antenna
diodes must be unconnected. Each spare flop must have ``D`` on a tie-low net and ``RESET_B`` on a
tie-high net of its module, ``CLK`` from ``core_clk`` through the tree, ``SCE`` from ``scan_en``
and ``SCD`` from a scan register's ``Q`` or a ``scan_in`` port through buffers. Its ``Q`` may reach
only scan data inputs and ``scan_out``. The check then traces the eight chains from ``scan_in`` to
``scan_out`` and requires each spare flop on exactly one ``core_clk`` chain. The hand-off list is
written only when all of this passes. ``SPARE_USED`` names the cells that a metal-only change has
taken, which are still counted and traced but not held to the ties.

On the first layout with the fabric (final DEF ``1bc37340``) the check passed its 22 items in
34 s, and the routed DEF before the engineering change passed as well.

==================  ======  ======  ======
Cell                Plan    Place   Final
==================  ======  ======  ======
sg13g2_sdfrbpq_1    208     208     208
sg13g2_nand2_1      104     104     104
sg13g2_nor2_1       104     104     104
sg13g2_xor2_1       104     104     104
sg13g2_a21oi_1      104     104     104
sg13g2_o21ai_1      104     104     104
sg13g2_inv_1        208     208     208
sg13g2_buf_4        104     104     104
sg13g2_mux2_1       104     104     104
sg13g2_antennanp    104     104     104
sg13g2_tielo        312     312     312
sg13g2_tiehi        104     104     104
total               1,664   1,664   1,664
==================  ======  ======  ======

=====  ==========  =========  ===========
Chain  Clock       Registers  Spare flops
=====  ==========  =========  ===========
0      core_clk    2,530      24
1      core_clk    2,531      42
2      core_clk    2,531      24
3      core_clk    2,530      26
4      core_clk    2,531      32
5      core_clk    2,531      16
6      core_clk    2,531      44
7      sample_clk  575        0
=====  ==========  =========  ===========

With the fabric, the floorplan check gives a starting utilization of 61.44% without the spare
cells and 61.94% with them (1,664 cells, 26,229 um2), against the 62.0% limit. ``make
handoff-spares`` wrote ``fsync_spares.csv`` with 1,664 rows in 56 s, the read-back included.
``make area-report`` gives the fabric 26,229 um2 at every stage from placement to the final DEF.
Of that, the flops take 13,209 um2, the gates and diodes 10,001 um2 and the tie cells 3,019 um2.

Each bad input below failed with exit code 1 (2 from make).

=============  ==========================================  ==============================================
Input          Change                                      What it printed
=============  ==========================================  ==============================================
final DEF      ``spare_y05_x03_inv0`` deleted, with its    ``final against place: no spare cell removed
               pin taken off its tie net, and              (1 missing)``, ``no spare cell resized (1
               ``spare_y07_x04_inv1`` made                 changed)`` with ``spare_y07_x04_inv1:
               ``sg13g2_inv_2``                            sg13g2_inv_1 became sg13g2_inv_2`` and ``same
                                                           cells by type in each of 104 modules`` naming
                                                           both modules, each marked ``FAIL``, with 206
                                                           ``inv_1`` and 1 ``inv_2`` in the counts; no
                                                           list written
final DEF      ``D`` and ``RESET_B`` of                    ``spare_y03_x05_flop0 D on
               ``spare_y03_x05_flop0`` swapped between     spare_y03_x05_tiehi_net0`` and ``RESET_B on
               its tie nets                                spare_y03_x05_tielo_net0``
final DEF      the ``A`` pin of NAND2 ``_118910_`` added   ``spare_y10_x02_tielo_net1 also ties
               to ``spare_y10_x02_tielo_net1``             _118910_ A``
hand-off list  one row deleted and one ``x`` changed       ``1663 rows name every spare cell of the DEF
                                                           once`` (``spare_y04_x00_mux2``) and
                                                           ``spare_y03_x05_buf: x 999.000 in the list,
                                                           1284.960 in the DEF``
placed DEF     without spare cells, against the plan of    ``FAIL  0 spare cells placed, 1664 planned``
               the fabric (floorplan check)
=============  ==========================================  ==============================================

The check does not look at the wiring of the tie nets or at the spare cells' timing. A used
spare is judged only by its count, its place and its chain.

