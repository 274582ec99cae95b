Register-by-register comparison with the RTL
============================================

The sign-off's ``rtl`` check compares the final netlist with the RTL register by register. On
release 2.0's final DEF ``31336257c27a`` it passes five of its six items and fails the registers::

    OPEN  rtl          5 of 6 items passed, 441 s
            fail registers: 314 of 19437 registers' next states differ from the RTL:
            u_estimator.u_update_unit.g_bank[4].u_multiplier.carry_row[10], ... and 309 more

The 314 registers are the ``sum_row`` and ``carry_row`` bits of the update unit's bank multipliers
4 to 7, the units whose multiplicand is q from units 0 and 1 during the sweep. Every ``sum_row``
bit from 0 to 40 of each of these units is listed. Units 0 to 3, which take their multiplicand
from the operand registers alone, pass. The check was run again with the sign-off command of this
machine (1.6d), with the same result.

Cause
-----

The earlier reading of this failure, that synthesis splits the carry-save sum between the two rows
differently from the RTL, was wrong. The final netlist builds bit 0 of unit 5's ``sum_row`` from
four cells and three registers::

    a22oi_1  Y = !((multiply_q[1] & g_bank[0].product_copy[16]) | (!multiply_q[1] & operand_a[1][0]))
    nor2_1   D = !(!operand_b[1][0] | Y)

which is ``a[0] AND b[0]`` with ``a`` selected between q and the operand register, exactly the RTL's
bit 0 (the sign row of the first radix-4 digit cancels against its completing one). The check
still lists it as differing.

The cones of all row registers of units 4 to 7 were then cut out of the synthesized netlist at
their source registers and simulated against the RTL's ``split_multiplier``, fed through the RTL's
multiplicand select, on 200,000 random register states each, with the rounding exponent held at 0
and 1 on half of them. No bit differed in any unit. The same test on the final netlist's cones of
the four units found no difference either.

The check was also run on a layout with one change to the RTL:

==============================================================  =================================
Change                                                          ``rtl`` check
==============================================================  =================================
None (release 2.0's final DEF)                                  314 registers differ
Product copy of units 0 and 1 behind a clock gate of its own    314 registers differ, the same
==============================================================  =================================

The change tested whether the copy register, which has the same next state as the product
register beside it, was joined to it in the RTL's reading. It made no difference. Its new netlist ended the
route stage at -0.347 ns and the change stage at +0.074 ns, short of both stages' targets, and the
check read the change stage's DEF. The change was not kept.

A ``[[retimed]]`` entry for the rows does not serve. It rests the rows on random cycles from the
ports, which never reach the update unit's sweep, and the check then ended in an error.

Outcome
-------

The item stays open in ``signoff/pending`` as a ``tool:`` row with this evidence. Two equivalence
proofs stand in for it: ``make equiv`` proves the synthesized netlist equal to the RTL from reset,
and ``make equiv-final`` proves the final netlist equal to the synthesized netlist register by
register. The cone simulation was a diagnosis, run by hand, and is not part of the build.
