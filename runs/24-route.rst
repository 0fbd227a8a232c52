=====================================
Run 24: First Complete Detailed Route
=====================================

.. sectnum::

Reason
======

Run 22 stopped the detailed router in its fourth iteration with 2,262
violations, and wrote no database. A full route needs more than a
session's first four hours, so run 24 started the router in the first
minute of a session from run 22's cached global-route database (commit
a3d586c), with the router's own iteration limit and nothing heavy beside
it.

Run
===

``make route`` ran in a checkout of commit a3d586c whose build folder held
run 22's stages, so synthesis to global route were reported as "inputs
unchanged". The router ran 14 threads. One minute after the start its
affinity was narrowed from 14 to 13 cores, to leave two single cores for
the global routes of record 25-grt-link-mux and record 23-cts-sram-skew,
which ran beside it for most of the route. The first three iterations
gave run 22's counts exactly, which shows that the route repeats at a
fixed thread count, but each took 9 to 35% longer than in run 22, where
the router ran alone on 14 cores.

The router's log gives the count after each iteration::

    [INFO DRT-0199]   Number of violations = 36404.
    [INFO DRT-0267] cpu time = 17:19:52, elapsed time = 01:23:53, memory = 31753.93 (MB), peak = 35895.88 (MB)
    [INFO DRT-0199]   Number of violations = 3915.
    [INFO DRT-0267] cpu time = 25:55:02, elapsed time = 02:04:01, memory = 32928.30 (MB), peak = 38330.16 (MB)
    [INFO DRT-0199]   Number of violations = 2262.
    [INFO DRT-0267] cpu time = 10:00:30, elapsed time = 00:49:40, memory = 31580.44 (MB), peak = 38330.16 (MB)
    [INFO DRT-0199]   Number of violations = 92.
    [INFO DRT-0267] cpu time = 04:08:50, elapsed time = 00:21:49, memory = 31535.61 (MB), peak = 38330.16 (MB)
    [INFO DRT-0199]   Number of violations = 12.
    [INFO DRT-0267] cpu time = 00:12:52, elapsed time = 00:03:46, memory = 31407.61 (MB), peak = 38330.16 (MB)
    [INFO DRT-0199]   Number of violations = 12.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0267] cpu time = 02:04:09, elapsed time = 00:10:29, memory = 31407.61 (MB), peak = 38330.16 (MB)
    ...
    [INFO DRT-0195] Start 60th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0198] Complete detail routing.
    Elapsed time: 5:14:13[h:]min:sec. CPU time: user 221209.65 sys 2196.15 (1184%). Peak memory: 39250080KB.

``runs/24-route-log.txt`` holds the violation tables by type and layer after iterations 3 to 6; those of iterations 0 to 2 equal run 22's line for line. The table below sets the iterations beside run 22.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Iteration
     - Violations
     - Run 24 time (min)
     - Run 22 time (min)
   * - 0
     - 36,404
     - 84
     - 62
   * - 1
     - 3,915
     - 124
     - 106
   * - 2
     - 2,262
     - 50
     - 46
   * - 3
     - 92
     - 22
     - stopped
   * - 4
     - 12
     - 4
     - \-
   * - 5
     - 12
     - 1
     - \-
   * - 6 to 60
     - 1
     - 29 in all
     - \-

Result
======

The route converged. Iteration 3 took the count from 2,262 to 92, mostly
M2 end-of-line keep-outs (48) in the central channel, and iteration 6 to
a single violation, which the stubborn and guide iterations up to the
router's limit did not remove. The router's report names it::

    violation type: Metal Spacing
        srcs: net:u_aggregator.bit_carry\[1\] inst:u_rx_check.u_station_table.u_macro
        bbox = (287.7320, 225.8400) - (287.7560, 225.8880) on Layer M4

It is an M4 spacing of a signal wire to the receive station table, at
its pin edge. The stage took 5 hours 14 minutes from the cached
global-route database (fill included), with 37.4 GiB of peak memory.
Synthesis to global route take 75 minutes on 8 threads from an empty
build folder (run 22), so synthesis to a routed database takes about
six and a half hours, and a route started from an empty build folder
does not leave time in one session for the ECO, the final stage and
sign-off. The ECO stage (``AARE_ECO = 1`` in this checkout, not in the
committed settings) was started on the routed database. Its own
extraction of the routed database (OpenRCX, the flow's corners, not
sign-off's) reads before any repair::

    [INFO FLW-0814] Routing violations before the ECO: 1
    [INFO FLW-0802] before setup WNS   -55.4 ps  TNS   -4786.5 ps   249 endpoints
    [INFO FLW-0803] before hold  WNS   -38.4 ps  TNS    -257.3 ps    72 endpoints
    [INFO FLW-0805] ECO cells: 1309 added, 44 with a new master, 14 with a new footprint or place.

Setup after routing is thus within 1.3 ps of global route (-56.7 ps) and
hold 3.2 ps better (-41.6 ps). Sizing, Vt and pin swaps left the repair's
own worst setup at -31.8 ps, and hold repair reached its 10 ps margin.
The ECO's incremental route of the 2,688 touched nets had not finished
at this landing, so its result is not recorded.

Not checked
===========

The routed database was not yet through the ECO's route, the final
stage, the views or sign-off, so its only timing figures are the ECO's
own readings above, it has no DRC, LVS or antenna figure, and there is no
layout picture. Its RTL
is that of run 22 (commit a3d586c), before the rate changes of record
22-rtl-rates and the bounded arbiter of record 23-rtl-arbiter. The
router's count is its own reading; sign-off's DRC has not read this
layout.
