Equivalence of the folded RTL with release 1.4
==============================================

Release 2.0 starts from release 1.4's function. Release 1.4 kept release 1.3's sources and added
the flag ``taps_saturated`` as a patch that make applied to a copy, and commit ``bd3dda1`` folded
that patch into ``rtl/``, ``model/`` and the case generator. Before any timing change of the RTL,
the folded RTL was proved equal to the patched RTL of release 1.4 (commit ``6753113``).

``make equiv-fold`` builds both sides from the history. It runs release 1.4's own patch target in
an archive of ``6753113`` with a build folder of its own, takes the RTL of ``bd3dda1`` from an
archive, synthesizes it with that commit's script and constraints, and proves the netlist against
both RTLs. The update unit and the sequencer, the two units that the flag changed, are also proved
alone against release 1.4's units. ``tools/README.rst``, section Equivalence of the folded RTL with
release 1.4, describes the jobs. The run printed::

    equiv-fold: 36 of 36 RTL files of the folded design byte-identical to the patched copy's
    equiv-fold: fold         PASS  EQUIVALENT, exit 0, 43 s
    equiv-fold: release-1.4  PASS  EQUIVALENT, exit 0, 43 s
    equiv-fold: update_unit  PASS  EQUIVALENT, exit 0, 43 s
    equiv-fold: sequencer    PASS  EQUIVALENT, exit 0, 3 s
    equiv-fold: 116 s in all

The checker's verdict on the block against release 1.4's RTL was ``EQUIVALENT (exit 0): the Lean
checker accepted the certificate of mode replace, with registers free``, from both resets held
for three cycles, with 10 SRAM macros compared at their pins. The RTL files are byte for byte the
same, and so are the testbench, the model, the case generator and all 36 test case files, which
were compared by hand. The two references that synthesis and gatesyn wrote are the same file.

The proof was then run with one term of release 1.4's update unit inverted, ``(solve_saturated &&
!load_start)`` made ``(solve_saturated && load_start)``, with ``EQUIV_FOLD_FLAGS="--unit
update_unit --alter rtl/update_unit.sv ..."``. It failed, as it must::

    equiv-fold: 35 of 36 RTL files of the folded design byte-identical to the patched copy's; differing: rtl/update_unit.sv
    equiv-fold: fold         PASS  EQUIVALENT, exit 0, 42 s
    equiv-fold: release-1.4  FAIL  INCONCLUSIVE, exit 2, 878 s, no answer within the budget: the search for a relation used up its share at 877 s; no relation between the registers was found
    equiv-fold: update_unit  FAIL  NOT-EQUIVALENT, exit 1, 70 s, the designs differ at solve_saturated in frame 7; suspect cell _59674_ (sg13g2_a22oi_1)
    equiv-fold: FAIL

The whole block gave no answer, because the changed register reaches a port of the block only
through the copy at the end of an estimate, thousands of cycles after reset. The update unit alone
shows the difference at its port ``solve_saturated`` within seven cycles. This is why the target
proves the two units alone beside the block. A first version without the unit proofs ended on the
same alteration with no answer only (exit 2 after 933 s), and so did the release 1.4 hand mutant
"the clear wins over a hit" (exit 2 after 1,008 s).

================================================  ==================  ==================
Proof                                             Unaltered           One term inverted
================================================  ==================  ==================
Netlist against the folded RTL                    equivalent, 43 s    equivalent, 42 s
Netlist against release 1.4's patched RTL         equivalent, 43 s    no answer, 878 s
``update_unit`` alone against release 1.4's       equivalent, 43 s    not equivalent,
                                                                      70 s
``sequencer`` alone against release 1.4's         equivalent, 3 s     not run
================================================  ==================  ==================

The synthesis of the folded RTL took 221 s on eight threads in the first run and was reused by
the later runs, so a run from an empty folder takes about six minutes. A job that paired the
registers one to one was tried and not kept: it needs ``golden_x: free``, and then ended with no
answer (exit 2), 202 registers of the reference having no partner. The estimator core, whose
change only wires the two new signals, was not proved alone. The whole block covers it.
