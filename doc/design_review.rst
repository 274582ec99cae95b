Design review
=============

Before design work started, the plan was reviewed against the requirements by working concrete
cases through it: area and pin counts against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. Each finding below was shown with
a failing case, and the plan was corrected as listed. The last column names the test or run in this
repository that covers the fix. The bench runs are those of the top-level testbench, selected with
``+test=NAME``. The unit cases of the estimator are listed in *Estimator*, section Verification.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - High
     - Every SRAM signal pin lies at y = 0 in the LEF, so R0 faces the pins south and MX north. The
       plan had every orientation reversed. The history and pilot pins faced the die edge, the Gram
       pins faced away from the lanes, and 256 bits a cycle had to travel round macro rows 1.6 mm
       long.
     - The pilot row and Gram 0 and 1 are placed in R0, Gram 2 and 3 and the history row in MX, so
       every row faces its band. No macro is rotated by 90 degrees, because the supply pins run
       upright on Metal4.
     - Floorplan check in CI (``make check-floorplan``), which checks orientation and pin side,
       and the layout picture in the README (``make picture``)
   * - DR-2
     - High
     - Band C was 1,609 x 950 µm (1.53 mm²) for 1.63 mm² of lanes, register file and update unit,
       107% full, while bands N and S were 17% full.
     - Band C spans the full width and is 1,145 µm tall (65%). Bands N and S are cut to 100 and
       165 µm. The region table in *Specification* gives the densities and is set again from the
       first synthesis.
     - Region densities of the floorplan script and of the placement report, first placement
       record in ``runs/``
   * - DR-3
     - High
     - The 40-cycle tail left out squaring r' and accumulating r'.r'. With those steps p'[0] became
       readable after 42 or 43 cycles.
     - r' is formed four entries a cycle, and p'[0] = r'[0] + (r'.r') q, with q = p[0] / r.r formed
       during the Gram reads. beta is formed beside that path. The tail takes 37 cycles.
     - Assertion in the sequencer on the last-Gram-read to p'[0]-readable latency, in every
       iteration of every simulation
   * - DR-4
     - High
     - x, r and p fill all 48 register-file entries. Hypothesis 4 clears x, so the taps of the best
       hypothesis 3 are lost before Gauss-Newton and the result need them. b is overwritten in
       iteration 1, so the cost x.b cannot be formed. Solving again costs 1,696 cycles and breaks
       the frame budget.
     - A 16-entry best-taps store outside the register file, filled during the next correlation.
       The cost is the sum of alpha times r.r, held in one 40-bit register, the same in the model.
     - ``middle_best``, and the estimator unit case of that name
   * - DR-5
     - Medium
     - x'[0] = x[0] + alpha p[0] was computed in the next Gram reads, after p'[0] had been written,
       so it used the new p[0]. In iteration 1, x'[0] came out as alpha (r'[0] + beta b[0]) instead
       of alpha b[0].
     - x'[c] is computed in the same cycle as p'[c], from one read of the old p[c].
     - ``middle_best``, and the estimator unit bench, which compares every x written by the solve
       with the model's x after that iteration
   * - DR-6
     - Medium
     - p leaves the register file with 18 bits, but the lane operand has 16. A p = b near 100,000
       cannot enter the lane, and a separate narrowing stage would add a cycle to the tail.
     - p and x are rounded half away from zero and saturated to 16 bits inside the read cycle,
       ahead of the broadcast register, at the same point in the model.
     - ``full_scale``, and the estimator unit case of that name
   * - DR-7
     - High
     - Each side of the input FIFO was cleared by its own reset only. A sample reset alone in
       mid-traffic zeroed the write pointer, and the core side read 29 words, 27 of them stale
       (configuration words replayed, false frame markers), while ``in_ready`` rose out of step. A
       core reset alone left ``in_ready`` high for two edges with the logic behind it in reset.
     - Each reset pin is synchronized into both domains. The FIFO pointers, their synchronizers,
       ``in_ready`` and the packet state are cleared by either reset. ``in_ready`` rises only when
       both resets are released. Capture and partial packets are abandoned, and the reset crossings
       are listed in each mode. How the clear reaches the other domain was changed again by case 2
       below.
     - ``sample_reset``, ``core_reset``
   * - DR-8
     - High
     - The history halves were used alternately. Markers at cycles 0, 5,000 and 10,000 sent the
       third capture into the half that hypotheses 6 to 12 of frame 0 were still reading, and the
       result was reported as frame 0's without a flag. A long ``est_ready`` stall did the same one
       frame later.
     - The halves have owners. The sequencer releases its half after the last Gauss-Newton read, a
       marker captures into the free half and replaces a window waiting there, skipped frames are
       counted in the next result, and no estimate starts while a result waits.
     - ``early_marker``
   * - DR-9
     - High
     - Memory writes went straight to the SRAMs. A pilot packet cut after 100 words left a mixed
       reference for every later estimate, and Gram writes landed between the hypotheses of one
       estimate.
     - Two pilot copies of 128 words each, a valid bit for each Gram grid point, and a shadowed
       hypothesis table and control registers committed at a packet's last word. An estimate
       touched by a Gram write is flagged.
     - ``config_cut``
   * - DR-10
     - Medium
     - A zero threshold never stops the solve. At r' = 0, p.Gp = 0 reaches the reciprocal. With a
       tiny p, Gp rounds to 0 and alpha saturates, throwing converged taps to full scale. With a weak
       antenna B, Gauss-Newton divides by almost zero.
     - The solve stops at or below a threshold of at least 1 LSB and ends when p.Gp is zero or
       negative. A Gauss-Newton step below an energy floor is skipped and flagged, and every step is
       clamped to half a grid step. The reciprocal of zero is defined.
     - ``noise_free``, and the estimator unit cases ``noise_free``, ``curvature_end`` and
       ``silent_b``
   * - DR-11
     - Medium
     - 256 complex products of full-scale negative operands sum to 2^39, one past the largest 40-bit
       signed value, so the accumulator wrapped.
     - The accumulators saturate, as in the model.
     - ``full_scale``, and the estimator unit case of that name
   * - DR-12
     - Medium
     - The cell limit of 220,000 lets the size check pass a netlist of up to 330,000 cells, more
       than the sign-off can run in one level at this node (about 150,000).
     - None to the limit. It is a ceiling at twice the estimate, because synthesis settings alone
       move the count by half. Instead, cells are counted at the first synthesis and ``LANES`` is
       set from that count.
     - First synthesis record in ``runs/``
   * - DR-13
     - Medium
     - The limits set no goal on clock insertion delay or skew, so a tree that missed both could
       still sign off.
     - None to the limits, because the sign-off's clock figures count registers only and leave out
       the SRAM clock pins. The project's own script measures insertion delay and skew over all
       ``core_clk`` sinks after the clock tree, in CI and in ``make signoff``, and fails above
       either target.
     - Clock-tree measurement script, on every run

Second reading
--------------

A second reading of the corrected plan found five more cases. Each was run against the design as
it stands. Cases 2 to 5 held for the plan and are fixed. Case 1 held for the design and led to the
joint delay step below.

.. list-table::
   :header-rows: 1
   :widths: 4 40 28 22 10

   * - Case
     - Failing case
     - Proposed fix
     - Planned coverage
     - Outcome
   * - 1
     - Gauss-Newton with the taps held fixed barely moves the delay, because CG leaves the residual
       orthogonal to the shifted antenna B references. With antenna B alone, no noise, one tap at
       the centre and a true delay 0.2 sample off the grid point, the step is about 0.005 sample.
     - A joint step on taps and delay, with one more CG solve.
     - The estimator's Gauss-Newton check against floating point, and the delay-refinement check
       against the true delay
     - Fixed by the joint step in taps and delay (next section). The held-taps step refined a true
       +0.2 to +0.00098. One joint step refines it to +0.136 and a true -0.2 to -0.230, because
       0.2 sample lies outside the step's capture range of 0.05 sample, so the check stays in the
       pending list as ``delay-refinement``.
   * - 2
     - Either reset clears, asynchronously, flops that feed running logic in the other domain (FIFO
       pointers, decoder state). A core reset drops ``in_ready`` asynchronously into a front end
       that is still running.
     - The assertion is synchronized into the other domain and applied there as a synchronous
       clear. An asynchronous clear across domains is used only while both resets are low.
     - ``sample_reset``, ``core_reset``
     - Fixed. Both runs pass, and the crossings check passes its reset items.
   * - 3
     - A new ``FREQ`` that takes effect between estimates can land in the middle of a pilot or a
       payload, because a frame is 24,960 cycles, the pilot 960 and a full estimate 24,384.
     - ``FREQ`` is loaded at the next frame marker.
     - ``freq_change``
     - Fixed. The run passes.
   * - 4
     - A second pilot packet before the next estimate either mixes two references or overwrites the
       copy in use.
     - A packet always writes the inactive copy. Its first data word cancels a pending swap and its
       last word requests one.
     - ``config_cut``
     - Fixed. The run passes.
   * - 5
     - After a reset cuts a packet, the rest of it (type-2 words) is decoded as a new packet header.
     - After a reset, configuration words are discarded up to the first type-3 word or sample, and
       a no-operation packet is sent first.
     - ``sample_reset``, ``config_cut``
     - Fixed. Both runs pass.

Joint delay step
----------------

The delay refinement with the taps held failed its check, so it was replaced by one Gauss-Newton
step joint in taps and delay. The first sketch of that step was reviewed against the requirements
and the plan, with cases worked in a floating-point model of a 256-sample window with raised-cosine
and Gaussian pulses, antenna B alone and one tap. The method was then settled in floating point
with the project's own pilot and Farrow resampler before the model and the RTL were changed. The
figures marked as the review's come from its own model. The others come from
``tests/unit/estimator/joint_step_study.py``.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - PC-1
     - High
     - With the taps solved again at each delay the cost is far from quadratic. In the review's
       model one exact step from 0.2 sample off lands at +0.33 for +0.2 and at -0.15 for -0.2, and
       a second joint step does not fit the frame. With the project's pilot the step from the grid
       point lands at +0.134 for a true delay of +0.2.
     - The method is settled in floating point first. The specification states a capture range of
       0.05 sample with its accuracy, and the hypotheses' delays are spaced 0.05 sample apart, 0.1
       at most. The check at 0.2 sample stays and is listed as pending.
     - ``refinement_checks.py`` cases inside the capture range, the delay-refinement check at 0.2
       sample (pending), the unit bench's ``joint_plus`` and ``joint_minus`` cases, the
       ``refinement`` run
   * - PC-2
     - High
     - Formed as E - Re(c.z), E' cancels up to 13 bits in the review's model (E / E' from 1,613
       to 10,000) and up to 8 bits with the project's pilot (321). With G rounded to 16 bits in
       the Gram store, E' can reach zero or go negative, and no fixed floor fits.
     - E' is the window energy of D - S z, formed in a pass of the lanes. The step is skipped at or
       below max(``GN_FLOOR``, E >> 16, 1).
     - ``refinement_checks.py`` floor cases, the ``refinement`` run's frames in which ``GN_FLOOR``
       and E >> 16 decide, the unit bench's ``silent_window`` case
   * - PC-3
     - Medium
     - After the solve of G z = c the register file holds z and the residual, and the lane
       accumulators have been reused, so c is gone when E - Re(c.z) would be formed.
     - Not needed once E' comes from the pass over D - S z (PC-2).
     - The unit bench's ``joint_plus``, ``joint_minus``, ``joint_clamp`` and ``joint_noisy`` cases
       against the model
   * - PC-4
     - Medium
     - Assembling c from reference-slope correlations takes 128 window sums, 4,096 cycles, which
       puts an estimate 2,397 cycles over the frame. The sketch also gave 541 cycles to forming D
       again, which costs 24 products a sample, and left out the last sweep of the solve and the
       tap write.
     - D is formed again in each pass, c is accumulated in the first pass and E' and N in the
       third. The second held-taps step is dropped. About 23,570 cycles were estimated and the
       workload run measures 23,502.
     - The ``workload`` run's ``frame_cycles``, held to 24,960 by the sign-off as
       ``bench_frame_cycles``, and the unit bench's ``workload`` case
   * - PC-5
     - Medium
     - The sign of the tap correction depends on whether the Farrow slope is taken in time or in
       delay. With the wrong sign the taps and the residual get worse while a check of the delay
       alone still passes.
     - The signs of e, the slope and the update are stated once in *Specification*, section Delay
       refinement. The checks also require the single tap to land near its true value and the
       window residual to fall.
     - ``refinement_checks.py`` tap and residual checks, which fail with ``--flip-tap-sign``, and
       the ``refinement`` run's tap error

Floorplan for release 1.1
-------------------------

The floorplan was reworked for release 1.1 and reviewed twice, each time by a reviewer who had only
the requirements and the plan. The first review (PR) read the split-row plan, which puts each
macro of the pilot and Gram rows at the core's west or east edge, before any run of it. The split
rows were then run and dropped. The second review (QR) read the arrangement that was kept, whole
rows with a 200 µm middle gap, after one trial run of it (Gap 200 in *Floorplan for release 1.1*)
and before the release run. The figures in the last column come from that run record and from the
release layout.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 32 20

   * - ID
     - Severity
     - Finding
     - Fix or outcome
     - Covered by
   * - PR-1, QR-1, QR-2
     - Remark
     - The netlist has 172,185 cells and 2.62 mm² after the scan swap, over the first estimate,
       and starts at 64.7% in the frozen outline.
     - No change. The size was corrected to the synthesized count at RTL freeze (*Specification*,
       section Sizing), the outline is frozen by the locked die-area goal, and the floorplan check
       holds the starting utilization to 65% and each region to 65% after placement. The region
       densities of the plan count the scan swap.
     - ``make check-floorplan`` (64.7% at the start, regions 64.3 / 64.9 / 61.4% after placement)
   * - PR-2
     - High
     - With split rows the middle channel holds 0.68 mm² beside a register-file region, and the
       update unit needs about 1.0 mm² at 65%. It would spread 1 to 1.8 mm.
     - Confirmed: with the lanes, register file, Farrow resampler and result packer held, the update
       unit's paths were the worst on the global routes (-1.108 ns), and an update unit region in
       the channel overfilled band S. Split rows were dropped.
     - Runs Split LFR, Split LFRU and Split P
   * - PR-3, PR-4, QR-4
     - Medium
     - Far-apart lanes and a free register file lengthen the read buses and the one-cycle bypass,
       and extra wire stages would count against the 40-cycle tail.
     - No pipeline stage was added. With whole rows the units are placed free, and the register
       file's worst read slack on the release layout is +0.357 ns on the route stage's extraction.
       Holding the register file at the centre of band C made it worse. The register file still
       stands in the southwest, which is listed as open.
     - Register-file figures of every stage (``make check-regfile-share``), runs Gap 200 R and Gap
       280 R, the 40-cycle tail assertion in every bench run
   * - PR-5
     - Medium
     - Shared control and clock-gate enables must reach lane pairs 1.8 mm apart in split rows.
     - Confirmed: the lane feed's clock gates missed by up to 1.56 ns before repair in Split LES.
       Whole rows keep the lanes together.
     - Run Split LES
   * - PR-6
     - Low
     - The history read path is stretched by the off-centre history row.
     - No change. Every history output is registered at the macro's pins and the bank mux follows
       that register, so the read has the whole cycle to the mux.
     - Setup at sign-off (no history read path among the worst)
   * - PR-7, QR-5
     - Medium
     - Insertion delay could reach 2.9 ns and leave little of the east ports' 3.0 ns budgets.
     - The budgets count from the mean clock arrival (*Specification*, section Clocks, resets and
       modes), and the release layout's insertion delay is 2.628 ns on its extraction.
     - ``make check-clock-tree``, port budgets in the sign-off's timing
   * - PR-8
     - Low
     - The trunk ends in the densest spot of a split-row register file.
     - Not applicable to whole rows, where the register file is not at the centre.
     - Release layout picture
   * - PR-9, PR-11, QR-3
     - Medium
     - Detours move into the channel, and a wide gap moves crossing capacity from the row ends to
       the middle without adding any. The count of nets round the ends no longer sees detours.
     - The crossings report counts the extra wire of the detours as well. With 200 µm gaps the
       extra wire fell from 482 to 112 mm on the first global routes and the route stage met
       setup. 597 nets still pass a row's end, so the target of 479 is listed as missed.
     - ``checks/gram_crossings.py`` on the first global routes and on the final routes
   * - PR-10, QR-8
     - Medium
     - Hold at the 1,300 SRAM input pins at the fast corner, with hold cells crowding band N.
     - No change to the plan. The SRAM hold check tabulates every input's margin on the final
       layout.
     - ``make check-sram-hold``
   * - PR-12
     - Low
     - History banks 1 and 2 are off the 0.48 µm Metal2 grid.
     - No change. The router reaches every pin and the sign-off's DRC and LVS are clean on the
       release layout.
     - Sign-off ``drc`` and ``lvs``
   * - PR-13, QR-9
     - Medium
     - The plan states neither the chip's feed points nor the block's share of the 36 mV.
     - Both are stated in *Specification*, section Power grid, and in *Integration notes*: feeds
       where the chip's TopMetal2 straps, 200 µm apart for each net, cross the TopMetal1 straps,
       and 3% as the block's own share.
     - The sign-off's IR drop on the release layout
   * - PR-14, QR-10
     - Low
     - Scan chains, lock-up and reset distribution are not in the plan.
     - They are in *Specification*, section Clocks, resets and modes: eight chains, seven on
       ``core_clk`` and one on ``sample_clk``, so no chain crosses a clock, stitched by placement.
     - ``make check-scan`` (shift through every chain), the sign-off's crossing and recovery checks
   * - PR-15, QR-11
     - Low
     - The 256x64 macro size is an estimate, and the band table mixes edges with and without halos.
     - The sizes are read from the kit's LEF by the floorplan script, and the band table in
       *Specification* gives the bands' boxes from the script's plan.
     - ``plan.rpt`` of the floorplan stage
   * - QR-6
     - Medium
     - The tree is built to 0.15 ns but the target allows 0.50 ns, hiding a clock-model error.
     - The error was traced to clock nets that cross a Gram row, which the tree builder and the
       global router estimate badly. The repair rounds now time the clock on its placement
       estimates, and the release layout's skew on extraction is 0.350 ns.
     - ``make check-clock-tree`` on the final extraction
   * - QR-7
     - Medium
     - Detailed routing at up to 1.0 ns short relies on the engineering change, and stopping at the
       first worse round is fragile.
     - The release layout met setup on its first global routes (+0.091 ns), after one round
       (+0.194 ns) and after detailed routing (+0.223 ns). Its engineering change, timed on the
       extraction scaled as the sign-off reads it, delayed the clocks of 16 registers and resized
       one cell. A stage that stops before detailed routing fails the build.
     - Route stage log, ``make check-flow``

Area recovery for release 1.2
-----------------------------

The plan to take the cells back to 62% starting utilization (*Specification*, section Area
recovery) was reviewed against the requirements and the plan alone, before the gated RTL was
merged. The review recomputed the area sums, the enable timing of a gate upstream of its
registers, the tree's work and the verification of a change that must leave the function as it
was. The plan was then amended as listed.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - AR-1
     - High
     - The plan's list of gated words left out the lane feed. Without its 23,123 µm² of hold
       cells, removing every other hold cell, less 250 gates, plus the higher effort's 36,006 µm²
       saves 131,500 µm², 8,501 µm² short of 2,480,000 µm². The effort's saving was measured on
       the old RTL and may overlap the hold logic.
     - The lane feed's tap words are in the list. The target rests on the area report of the
       gated netlist, and further candidates are named. The gated RTL at the highest effort has
       2,450,788 µm² after the scan swap (61.44%).
     - ``make area-report`` on the release netlist, the floorplan check
   * - AR-2
     - Medium
     - A word cleared synchronously (by the other domain's reset, for one) and loaded on an
       enable keeps its stale value when the gate opens only on the enable.
     - A gate's enable is the OR of every load and clear condition of its word. Gated registers
       with an asynchronous reset also open their gate while the reset is asserted, so that they
       are clocked in reset as before.
     - Bench runs ``sample_reset``, ``core_reset`` and ``config_cut``, the four-state run
   * - AR-3
     - Medium
     - The tree already ends 0.350 ns apart against a 0.15 ns setting, and some 250 new gated
       branches, with gates in series in the lane feed, could take it past 0.50 ns.
     - The lane feed's tap words have one gate each in place of the lane's gate, so no gate
       drives another. The tree was judged on a trial of the gated netlist before routing.
     - ``make check-clock-tree`` on the final extraction
   * - AR-4
     - Medium
     - Equivalence of each netlist to its own RTL cannot find a gate whose enable misses a load,
       and a bench may never meet that case.
     - Each of the 13 changed modules of the release 1.2 RTL is proved equal to its release 1.1
       RTL by the equivalence checker, with each library gate taken as the enable of its
       registers. Every change also ran the top testbench, the unit benches and the four-state
       run before it was merged.
     - ``make equiv-release``; *Area recovery for release 1.2*, section Equivalence with
       release 1.1
   * - AR-5
     - Low
     - Hold cells average 16.13 µm² a bit, so two and three bits cost more than a gate
       (30.8 µm²), which contradicts the plan's four-bit rule.
     - The rule stands, for the clock branch that each gate adds and for words that load
       nearly every cycle, whose gate saves no clock power. The report lists the 277 held
       registers that remain.
     - ``make area-report``
   * - AR-6
     - Low
     - The output skid register loads when ``ds_ready`` is low, and that port arrives 3.0 ns
       into the cycle, which leaves the gate's enable 3.47 ns less the gate's early clock.
     - The gate stands, because the sign-off times every gate's enable. The result packer's
       ``est_data`` gate sees ``est_ready`` the same way.
     - Sign-off ``slack`` in both modes
   * - AR-7
     - Low
     - The plan gives no power figure, and a latch gate is clocked every cycle.
     - The release 1.2 power on the workload is compared with release 1.1's. The synthesized
       count of release 1.1 is 172,185 cells without the SRAMs and 172,195 with them.
     - Sign-off ``power``

Spare cells and a metal-only change
-----------------------------------

The plan for a spare-cell base in release 1.3 and one change of function on metal alone in
release 1.4 (*Specification*, section Spare cells) was reviewed against the requirements, the plan
and release 1.2, reading only. The plan was then amended as listed. The metal-only patch of
release 1.4 missed setup, and its covering runs were made on that patched layout. Release 1.4
itself was made on all layers (items SC-9 to SC-13 below). The patch, its sign-off configuration
``fsync_eco`` and the make targets named in this section and the next (``own-checks-eco``,
``ci-eco``, ``check-fourstate-eco``, ``measure-gaps``, ``measure-gaps-eco``, ``patch-stages``)
stand at release 1.4's commit ``6753113``, where the covering runs were made. From release 2.0 the
repository no longer holds them.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 32 20

   * - Item
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - SC-1
     - High
     - The change stage removes every buffer and inverter whose output drives nothing, so every
       spare inverter and buffer would be gone from the final DEF, and a hand-off list of spares
       would name cells that do not exist.
     - Spare cells carry the prefix ``spare_``, which the change stage's removal of idle buffers
       and its retying of long constant nets skip. The place stage's tie fan-out repair runs
       before the fabric is inserted. Gates, ties and tie nets are dont-touch from insertion, the
       flops from the tree on. The hand-off list is read from the final DEF.
     - ``make check-spares`` (spare cells of the place DEF against the final DEF, by module and
       type)
   * - SC-2
     - High
     - Spare scan flops added after the restitch fail the scan check, or stay outside every
       chain, and a patch that stitches a used one changes the chains' order and balance.
     - The spare flops are inserted before the chains are stitched after global placement and
       join the ``core_clk`` chains. Only D and RESET_B are tied, so a patch rewires those and
       never a chain.
     - ``make check-scan`` and the scan shift simulation on the release 1.3 layout and on the
       release 1.4 patched layout, 18,290 flops each, ``spare_y03_x06_flop1`` and
       ``spare_y06_x07_flop0`` in use on their chains
   * - SC-3
     - High
     - The own final-netlist proof pairs registers one to one, so about 200 unused spare flops
       fail it in release 1.3, and in release 1.4 a used spare keeps its instance name and has no
       partner in the patched RTL's netlist.
     - The proof reads a copy of the final netlist without the unused spare flops, each removed
       only where its output reaches nothing but scan inputs. A stated map pairs each used spare
       with its RTL register.
     - ``make equiv-final`` on release 1.3, and on the release 1.4 patched layout with the map
       that the patch stage writes (``make own-checks-eco``)
   * - SC-4
     - High
     - With Metal5 held, the flow's own change (destroy the touched nets, route again) reroutes
       neighbours and clock trunks, Metal5 included, and a new net of about 1 mm can break the
       antenna rule with no new diode allowed.
     - The patch is routed in a scratch session from the DEF with every other net held as
       special wiring, on Metal1 to Metal4, and its wiring spliced into the DEF. Every module has
       a spare diode and a spare buffer. The tapped nets are checked for slack and load first.
     - The frozen check and the patch check's antennas on the first, metal-only patch of release
       1.4, whose setup missed by 3.347 ns; the metal-only aim is listed as
       ``metal-only-change``, and release 1.4 was made on all layers
   * - SC-5
     - Medium
     - A flag that counted every narrowing of x to 18 bits would be set by the second
       Gauss-Newton pass after a skipped step, and would miss b's saturation at load.
     - The flag counts b at load, x in the best hypothesis's solve and the applied corrections
       of the steps taken. A skipped step sets nothing. The specification names each narrowing.
     - Frames 7 to 18 of the patched testbench's ``full_scale`` run (``eco/README.rst``): each
       narrowing in each part sets the flag, close ones do not, a skipped step whose load of c
       saturates and a taken step whose c and z saturate leave it 0
   * - SC-6
     - Medium
     - Release 1.2's route stage repaired on nominal wires, was 0.165 ns short on the scaled
       extraction, and its change stage delayed 35 register clocks to close.
     - The route stage repairs on scaled estimates and reads its extraction scaled. The change
       stage sizes cells before it delays any clock. The route stage still ends 0.233 ns short
       on the register file's read paths, a miss listed in ``signoff/pending``.
     - Route stage log against release 1.2's; *Spare cells for release 1.3* in ``runs/``
   * - SC-7
     - Medium
     - Each tied spare input with its own tie cell costs about 30 tie cells a module, which a 1%
       estimate leaves out, and release 1.2 leaves only 29,212 µm² below 62.0%.
     - Tie cells are shared up to the fanout limit of 8, four a module. The fabric's 26,229 µm²
       include them, and the starting utilization with the fabric is 61.94%.
     - ``make check-floorplan`` at 62% with the spare cells
   * - SC-8
     - Low
     - A change configuration named ``fsync_eco`` with no locked limits file of its own name
       passes the lock check while nothing holds it to the block's limits.
     - ``fsync_eco.limits.toml`` is locked with exactly the limits and goals of
       ``fsync.limits.toml`` and included by the change's configuration.
     - ``signoff run signoff/fsync_eco.toml --only lock,design,bench`` in CI (``make ci-eco``)

Release 1.4's flag on registered values
---------------------------------------

Release 1.4's first patch missed setup, so the flag was defined again on the narrowed values as
their registers hold them (*Estimator*, section Saturation of the taps). That plan was reviewed
against the requirements and the plan, reading only, and amended as listed.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 32 20

   * - Item
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - SC-9
     - High
     - ``load_i``, ``load_q`` and ``solution_new`` are clock-gated and keep their last value. A
       bound left by hypothesis 4 still stands through the 541 cycles of hypothesis 5's
       correlation, and so does a z from the last frame's step, a value from an estimate that a
       reset abandoned, or an unreset register after power-up (X in the four-state run). A flag
       set while a register stands at a bound then reports a best hypothesis whose own values
       never reached one.
     - A value counts only in the cycle after its register was written, qualified by its write
       condition delayed by one cycle: ``load_write`` for b, ``sweep_valid[5]`` for x and
       ``correction_written`` for a correction. A hit wins over a clear in the same cycle.
     - ``full_scale`` frames of the patched testbench: bounds left in ``load_q`` and
       ``solution_new`` by a hypothesis that is not the best, two back-to-back estimates, a
       core and a sample reset while ``solve_saturated`` holds 1; ``make check-fourstate-eco``
   * - SC-10
     - High
     - Release 1.3 fixes when the per-solve bit is copied and when word 0 is captured. Through
       two register stages, a correction written at the end of cycle t reaches the flag at t + 2,
       and if the header is captured at t + 1 bit 9 is 0. x'[1] to x'[15] are written in the
       sweep after the cost is final, so a copy at the cost's load can come before the last x.
     - Both gaps were measured on release 1.3: 4 edges from the last x to the best cost's load,
       6 to 7 to the end of the ``copy_start`` cycle, and 2 from the last correction to word 0's
       capture. The bound tests are registered once, bit 9 takes the solve's bit at
       ``copy_start``, and a correction sets bit 9 directly, so the last correction reaches its
       result with no cycle to spare.
     - ``make measure-gaps`` and ``make measure-gaps-eco``; ``full_scale`` frames whose only
       bound is the last x of the best solve and the last correction before the header
   * - SC-11
     - Medium
     - A spare module leaves about eight two-input functions once its diode, buffers and
       inverters are set aside, and six 18-bit parts in staged terms need about 60 flops and 31
       modules, more than the update unit's region holds.
     - The budget is restated from the module's cell list, and the free spares within reach of
       each tapped register are counted before the patch is written.
     - ``make patch-stages``: the spare count and tap report in the run record *Staged bound
       detection on spare cells*
   * - SC-12
     - Medium
     - A clear driven onto a spare flop's RESET_B from the sequencer's decode clears that link of
       a ``core_clk`` chain whenever the decode reads 1 in scan shift, and in functional mode the
       decode can glitch with no reset crossing listed for it.
     - RESET_B stays tied or takes the core domain's synchronized reset. Every clear goes through
       D: the patched RTL's two new registers, ``solve_saturated`` and ``correction_written``,
       have no reset, and ``load_start`` clears ``solve_saturated`` through its D.
     - Scan shift simulation through the chains with the used spare flops; the sign-off's
       crossings check on the patched layout
   * - SC-13
     - Medium
     - In an all-layer change, about 250 new gates in band C make legalization shift flops,
       clock buffers and gates. A shifted flop's clock pin leaves its wire and stays open, or,
       rerouted, moves skew and hold with no hold repair, and a frozen table that keeps what the
       route keeps can never fail.
     - Every cell of release 1.3 is locked before the added cells are legalized, and the patch
       stage fails if legalization shifted one. Every net of an added cell or a moved pin is
       routed again, and the frozen table lists placement, clock tree, pins, outline and the
       masks above Metal5 before the run.
     - The frozen check of ``fsync_eco``; the patch stage's count of shifted cells (0) and hold
       at the fast corner in the run record *Release 1.4 as an all-layer change*

Speed grade at 160 MHz
----------------------

The plan's speed-grade section (*Specification*, section Speed grade at 160 MHz) was reviewed
against the requirements by one reviewer, reading only, with the kit's Liberty files to recompute
the budgets. The plan was then amended as listed.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 32 20

   * - Item
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - SG-1
     - High
     - Release 1.3's outline holds 2,480,000 µm² of cells at 62%. Release 1.3 used 2,477,017 µm²
       and the flag adds about 1,000 µm², so 1,983 µm² remain, about 31 scan flops of 63.5 µm².
       One 40-bit tail stage takes about 2,540 µm², six encoded read-select registers about
       2,290 µm², and synthesis at 6.25 ns upsizes cells by more than 0.08%, so the first
       synthesis already starts above 62% in the old outline.
     - The grade is not a drop-in. Its outline is derived again at 62% and 1.25:1 from its own
       netlist, from the first 6.25 ns synthesis for trials, and frozen at the grade's RTL freeze,
       when it becomes the die-area goal. The pins keep their order and edges, and the
       integration notes say what changes for the chip.
     - Floorplan check at 62% on the grade's netlist; the outline in the sign-off's die area
   * - SG-2
     - Medium
     - Tail cycles and frame cycles are the same cycles. Each cycle added to an iteration costs 192
       frame cycles in the solves and about 16 in the joint step's solve. With the tail filled to
       40 cycles the plan's estimates give 24,818 of 24,960 cycles, and its figures for the
       iteration period disagreed with each other.
     - The specification gives the tail and the iteration period as built, measured on the unit
       bench, charges every added stage in frame cycles, and the workload's frame is measured
       again after each stage.
     - The unit bench's tail and iteration counts (*Specification*, section Frame budget at
       160 MHz); ``bench_frame_cycles`` in the sign-off
   * - SG-3
     - Medium
     - The plan sorted failing paths against zero slack (below 0.42 ns at 150 MHz fails), but the
       release keeps 0.10 ns, so a clamp select with 0.45 ns ends at +0.03 ns and misses. On the
       SRAM read, 6.05 - 5.57 = 0.48 ns less the 0.10 ns margin and the scan flop's 0.28 to
       0.32 ns of setup leaves about 0.07 ns for the wire from ``A_DOUT`` and the OCV of the
       unshared clock branches along a 784 µm macro edge.
     - Paths are sorted against 0.52 ns. Each macro's clock pin is clocked early by a stated
       offset (about 0.2 to 0.3 ns) against its capture flops, and the offset counts in the
       0.50 ns skew target.
     - Path classes in the run record *Release 2.0 trial at 6.25 ns*; SRAM read slack in the
       sign-off, the macros' clock offsets in the tree and change stages' logs, and the skew with
       the SRAM clock pins in the clock-tree check (*SRAM clock offsets in the change stage*)
   * - SG-4
     - Medium
     - With the flag's patch and ``fsync_eco`` removed, release 1.4, the 150 MHz part, has no
       rebuild or sign-off at the head, while the ECO rule keeps a frozen design's sources so
       that make rebuilds its database.
     - None. The rule holds while a change is made on a frozen design. Release 1.4 stays
       buildable and signed off at its commit ``6753113``, and a metal fix of that part starts
       from it. The head holds one design, the 160 MHz grade, which also serves a 150 MHz chip.
     - The README's table of releases, with each commit and its build command

The review found no fault in the crossings, the resets, scan shift, the east port's budget, the
power scaling or the use at 150 MHz.
