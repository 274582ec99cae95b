Layout runs
===========

Each row is a run of the flow that decided something. The record named in the last column has
the report lines and what was left unchecked.

===  ==========================  ==========  ==========  =========  ==================  =======================
Run  Netlist                     Setup WNS   Setup TNS   Hold WNS   Region density      Record
                                 (ns, slow)  (ns, slow)  (ns, any)  N / C / S (%)
===  ==========================  ==========  ==========  =========  ==================  =======================
1    Stand-in top, landed units  -0.209      -3.167      -0.567     65.3 / 63.2 / 64.5  ``flow_bringup.rst``
2    Run 1 with the update unit  -0.825      -82.037     -0.582     63.7 / 65.9 / 66.6  ``flow_bringup.rst``
3    Block, ``77b398d59b89``     0.065       0.000       -0.556     62.0 / 66.6 / 66.9  ``first_placement.rst``
4    Block, ``d1f7fcb4fb50``     0.218       0.000       -0.549     67.4 / 66.5 / 64.8  ``first_placement.rst``
===  ==========================  ==========  ==========  =========  ==================  =======================

Runs 1 and 2 are not the design. They exercised the flow before the top module existed. The
netlist of a run is named by the start of its SHA-256.
