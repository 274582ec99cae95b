SRAM clock offsets in the change stage
=======================================

The own clock-tree check of release 2.0's final DEF ``31336257c27a`` read a skew of 0.503 ns over
all ``core_clk`` sinks at the slow corner, 0.003 ns over the 0.50 ns target::

    clock tree: slow corner pass, insertion delay 2.539 ns (limit 3.0) at
      u_estimator.u_regfile/g_entry[29].value[3]$_DFF_P_/CLK, skew 0.503 ns (limit 0.6), extracted wires
    clock tree: earliest sink 2.036 ns at u_history.u_hist2.u_macro/A_CLK

The earliest sink was an SRAM clock pin. The tree stage takes each SRAM's clock from the branch
whose arrival lands nearest 0.25 ns ahead of the SRAM's read registers, and the branches come in
steps, so three SRAMs landed further ahead than the aim (change stage, scaled extraction):

=======================  ======================  =====================
SRAM                     Offset before (ns)      Offset after (ns)
=======================  ======================  =====================
``u_gram.u_gram3``       0.363                   0.212
``u_history.u_hist0``    0.319                   0.194
``u_history.u_hist2``    0.391                   0.265
=======================  ======================  =====================

Fix
---

The change stage now gives the clock buffer of each SRAM whose offset is over 0.30 ns
(``ECO_SRAM_OFFSET_MAX``) a ``sg13g2_buf_2`` at its input, and takes it out again if the SRAM's read
registers would keep less than the stage's 0.15 ns setup margin. A first version made the clock
buffer itself smaller instead. It left the SRAM clock pins of ``u_gram3`` and ``u_hist2``, at the
end of 650 and 358 um of wire, over the stage's 0.2 ns clock slew limit, so the second round
sized them up again, and that version was stopped.

Result
------

=============================================  =============  ==============
Figure                                         Before         After
=============================================  =============  ==============
Final DEF                                      31336257c27a   e6c2630d62ae
Skew, slow corner, extracted (own check)       0.503 ns       0.445 ns
Skew, fast corner, extracted (own check)       0.279 ns       0.277 ns
Insertion delay, slow corner                   2.539 ns       2.534 ns
Setup, sign-off (slack group)                  +0.16658 ns    +0.16655 ns
Hold, sign-off (slack group)                   +0.096521 ns   +0.078505 ns
SRAM input hold margin, worst (own check)      0.097 ns       0.071 ns
Change stage, setup on its scaled extraction   +0.142 ns      +0.126 ns
Register clocks delayed by the change stage    11             12
=============================================  =============  ==============

The sign-off figures after the fix come from ``signoff run --only slack,electrical,clocks`` on the
new DEF, which passed all three groups. The hold margins fell by 18 and 26 ps, because the three SRAM
clocks now come later against the registers that drive their inputs. The whole sign-off of the
new layout is in the README.
