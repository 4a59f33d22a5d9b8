===================================
Run 14: top route, GDS and sign-off
===================================

The top of run 13 from its global route through one pass of the detailed router, the final
stage, the GDS and one whole run of the sign-off command with ``--record``. The route ran
``flow/route.tcl`` with ``DROUTE_ITERATIONS=0`` on 14 threads, which gives the router's first
pass only, because the global route had not converged (637,566 of overflow) and a second
pass would not have fitted the session. The final stage and the GDS ran as make gives them,
with the routed partition of run 11 as the block.

Detailed route
==============

The first pass took 106 minutes at up to 25 GB and left 1,027,468 violations, most of them
shorts and cut spacing on M2 to M6, where the spine's horizontal overflow lies. The result is
a database with every net routed and shorted, which stands for the shape of the top's wiring
but not for its timing or its layout rules.

::

    [INFO DRT-0199]   Number of violations = 1027468.
    elapsed time = 01:46:15, memory = 21914.81 (MB).

Final stage
===========

OpenROAD's own extraction of the routed top gives the figures below at SS. The setup figure
includes the scan enable's paths, which the final stage does not leave out.

::

    worst slack max -5531.18
    worst slack min -97.17
