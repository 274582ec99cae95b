Surviving mutants
=================

Release 2.0
-----------

On the final RTL of commit ``dd2e715`` at 6.25 ns (``signoff run --only mutants,coverage``, and the
same check in the fresh clone's sign-off at ``6e17835``), the check passed with two survivors:
the tap correction count below, and mutant 12 of the draw of all lines::

    survivor 12 (all): rtl/farrow_component.sv:39: bit 13 of '38'(x_0) * 38'sd393216' stuck at 1

Coverage reached the bar (11 of 11 items). Mutant 12 is equivalent by the following argument,
which no tool has proved. The product x_0 x 3 x 2^17 has bits 0 to 16 at zero, so the mutant
subtracts 2^13 more from ``c1_sign_sum`` = 2^17 T + r, where T = 6 x(1) - 3 x(0) - 2 x(-1) - x(2)
and r = -2 x(-1) - x(2), with abs(r) < 3 x 2^15. The sign flips only for T = 0 and 0 <= r < 2^13. For
T = 0 the coefficient's scaled sum is r / 3 plus the rounding constant 32,767 or 32,768, which
stays between 0 and 2^16, so ``c1_stage2`` is 0 whichever sign is taken. No test can catch it,
and it stays listed.


The mutation check was run on the folded RTL of commit ``bd3dda1`` with the two assertions of the
flag's invariants (``load_start`` never meets a write of b or x, and ``est_start`` never meets
``copy_start`` or a write of ``best_taps``), in a copy of the sources whose design file still
clocks ``core_clk`` at 6.666 ns. It leaves the same control mutant alive as release 1.2, the tap
correction count without its reset, and the argument below for it holds unchanged, because the
fold left ``correct_count`` and ``correct_stage`` as they were::

    PASS  mutants      2 of 2 items passed, 497 s
    all      100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
    control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside)
    survivor 94 (control): rtl/update_unit.sv:1577: u_estimator.u_update_unit.correct_count is never reset

Coverage on the same copy reached 99.87% of the lines and 99.69% of the branches, and the bench
passed all 12 runs with neither assertion firing.

No mutant of this draw lies in the flag's logic, which is the bound tests, ``solve_saturated`` and
``correction_written`` in the update unit and the two writes of bit 9 in the sequencer. The
nearest, mutant 2, inverts a constant bit of ``correct_stage_index[3]`` and is caught. The check
mutates the RTL as Yosys reads it, without assertions, so the assertions take no part in catching
a mutant. They guard the cycles that release 1.4's hand mutant "the clear wins over a hit" needs
(``load_start`` in a cycle of ``load_write`` or ``sweep_valid[5]``). That mutant differs from the
design only in such a cycle, so it passes every run in which the first assertion holds, and the
assertion fails the run that first reaches the cycle. The equivalence checker gave no answer on
that mutant of the whole block either (exit 2 after 1,008 s).

On the checkout with ``core_clk`` at 6.25 ns the same commands do not run. The bench's
``sample_reset`` run fails (``BENCH FAIL ds: sample 2039 is ffa3fea1 frame 0, expected fe98ffd3
frame 0``), so the mutation and coverage checks end in an error (``with no mutant on, run
test=sample_reset of fsync_tb does not pass``). The run passes at clock periods of 6.0, 6.4, 6.5
and 6.666 ns and fails at 6.2, 6.25 and 6.3 ns, always on the same sample. The value ffa3fea1
appears nowhere in the expected samples.

Release 1.2
-----------

The mutation check of release 1.2's sign-off (``make signoff`` on commit ``51707fd``) leaves one
control mutant alive, the tap correction count below, which loses its reset here as in release
1.1::

    PASS  mutants      2 of 2 items passed, 662 s
    all      100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
    control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside)
    survivor 94 (control): rtl/update_unit.sv:1546: u_estimator.u_update_unit.correct_count is never reset

An earlier check of the gated RTL, on the same RTL before the bench run ``long_packet`` existed,
left a second survivor: ``'data_count != 10'h3ff' stuck at 1`` in the packet decoder, which lets
the data-word count wrap after 1,023 words. A packet of 1,025 data words then passes the length
check as a packet of one word. The bench run ``long_packet`` sends such a control packet and such
a hypothesis packet and expects both dropped and flagged, and it fails on that mutant (``BENCH
FAIL result 0 ... matches no captured frame``, with ``bad_packet`` missing). The argument for the
tap correction count below still holds for release 1.2, whose change left ``correct_count`` and
``correct_stage`` as they were.

Release 1.1
-----------

The mutation check of the sign-off leaves three control mutants alive. All three change a register
that no output reads in the cycles where it differs, so no test can catch them. They stay listed as
survivors, and the control figure of 85% (17 of 20) counts them as misses. The figures below are
from the sign-off run of the lock, design, bench, mutants and coverage checks on the RTL of commit
``5bf1791``::

    PASS  bench        15 of 15 items passed, 26 s
    PASS  coverage     11 of 11 items passed, 38 s
    PASS  mutants      2 of 2 items passed, 321 s
    all      100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
    control  85 % (at least 70), 17 of 20 caught (3 others proved equivalent)

======  ===============================  ==================================================  ==========
Mutant  Register                         Change                                              Verdict
======  ===============================  ==================================================  ==========
96      ``u_update_unit.correct_count``  loses its asynchronous reset                        equivalent
100     ``u_sequencer.holding``          loads every cycle, not only on ``hist_valid[2]``    equivalent
101     ``u_update_unit.bank_b[6]``      keeps its value when the Gauss-Newton passes load   equivalent
                                         their operands, where it was cleared
======  ===============================  ==================================================  ==========

Tap correction count (96)
-------------------------

``correct_count`` is read in two places. The register file's port 0 takes it as an address only
while ``correct_stage[0]`` is high, and it enters ``correct_stage_index``, whose stages 2 and 3 are
used only while ``correct_read`` (``correct_stage[3]``) and ``correct_write`` (``correct_stage[4]``)
are high. ``correct_stage`` keeps its reset. While ``correct_stage[0]`` is low the counter's next
value is zero, so the first clock edge after a reset clears the mutant's counter too. The flag can
rise again only at refinement count 20, so the counter and all five index stages hold zero long
before they are read. This holds also under ``test_mode``, where a reset pulse can fall between two
clock edges.

History holding register (100)
------------------------------

The sample history loads ``rd_data`` two edges after a read (``read_valid[1]``), and at no other
time. The sequencer's ``hist_valid[2]`` is the same read one edge later. Both shift registers take
``hist_rd_en`` and are cleared by the same core reset. The holding register therefore always equals
``rd_data`` of the previous cycle, which is what the mutant loads on every edge, so the two agree in
every cycle from a start of zeros.

They part only when a reset clears ``hist_valid[2]`` in the one cycle between a read's arrival in
``rd_data`` and its copy. The mutant then holds the newer samples. After a reset the sequencer is
idle, and the register is next read in a correlation pass, from count 4 on, after that pass's first
read has been copied at count 3. The third Gauss-Newton pass follows a correlation pass of the same
estimate, so the difference is always overwritten before it is read.

Operand of multiplier unit 6 (101)
----------------------------------

The mutant removes the clearing of ``bank_b[6]`` when the Gauss-Newton passes load the bank
(``bank_refine``), because ``energy_last`` is stuck at 1 in that write's enable. The passes sum
only units 0 to 3 into the numerator and denominator, and the tap correction uses units 0 and 1.
Unit 6's product is read only by the curvature and residual-energy sums of the tree, by the
residual term and by ``joined_q`` in the sweep. Each of these steps writes ``bank_b[6]`` itself
first (curvature, residual and square operands, and ``r'.r'`` at ``energy_last`` before the sweep),
and the next load clears it, before any of them can read a value left by a pass. Lane sums take the
tree with its select on the lanes, so unit 6's product never enters them.

Comparison on the testbench
---------------------------

The original RTL and the sign-off's mutated netlist were built side by side under the testbench,
the original driving the bench. Every output of the block was compared on each falling edge of
both clocks from the first reset on, from a start of zeros, and the registers that each mutant
changes were compared once a core cycle. The harness was built by hand for this record and is not
kept in the repository. It was run on the RTL and mutated netlist of the sign-off run above, and
all 45 runs printed BENCH PASS.

======================  =================  =================  ==============================
Runs (all 11 each)      Output samples     Outputs differing  Changed register differing
                        compared per run                      (core cycles per run)
======================  =================  =================  ==============================
No mutant               27,093 to 174,555  0                  0
Mutant 96               27,093 to 174,555  0                  0
Mutant 100              27,093 to 174,555  0                  0
Mutant 101              27,093 to 174,555  0                  9,783 to 38,321
Mutant 1 (caught)       174,555            119,120            not counted
======================  =================  =================  ==============================

Mutant 1 was run once, on the refinement run, to show that the comparison sees a difference.
Mutants 96 and 100 never differ on the bench, because no run asserts a reset in the cycles that
they need. Mutant 101 differs in its register in every run, and never at an output. A random
start instead of zeros was tried on the core reset run with three seeds, and there ``ds_data``,
which has no reset, differed from the first reset on also without a mutant, so the comparison
starts from zeros, as the mutation check's proofs do.

Equivalence checker
-------------------

Each mutant's RTL of commit ``82b77f4`` was synthesized with the project's script and compared
with the reference of the original RTL, with both clocks and the reset held for three cycles. No
comparison gave an answer. Mutant 96 ran out of its 900 s budget with no relation found between
the registers, and mutants 100 and 101, searched only for registers that moved, ended within two
minutes with no proof (exit 2 in all three). The arguments above therefore rest on reasoning and
simulation alone.
