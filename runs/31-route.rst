=============================================
Run 31: Detailed Route and ECO Stage
=============================================

.. sectnum::

Detailed route
==============

The detailed route of run 31 started from the global-route database of
record 31-grt on 14 threads, while other jobs shared the machine, and
ended after 3 hours 11 minutes with no violation by the router's count.
The violations after each iteration were 36,684, 4,080, 2,423, 56, 2, 2
and 0. Iteration 0 took 52 minutes and iteration 1 took 78. The routed
wire length is 1,028,163 um after iteration 2.

The floorplan check (``make check-floorplan``) on this build passes every
item but utilization: 48.0032% of the core at the floorplan against the
check's 46 +- 2. Twelve chains of 1,565 flops each are stitched. The RTL
of commit 00ff3bb reads 48.0199% in the same check.

ECO stage
=========

The ECO stage read the routed database at the stage's own extraction::

    [INFO FLW-0802] before setup WNS     8.0 ps  TNS       0.0 ps     0 endpoints
    [INFO FLW-0803] before hold  WNS    -7.4 ps  TNS     -97.0 ps    50 endpoints
    [INFO FLW-0802] swaps  setup WNS     8.0 ps  TNS       0.0 ps     0 endpoints
    [INFO FLW-0803] swaps  hold  WNS    -3.0 ps  TNS      -9.1 ps     5 endpoints
    [INFO FLW-0831] Vt swaps for hold: 221; clock pins on trunks: 1; pins over their slew limit: 0

The Vt swaps alone left hold 3.0 ps short on 5 endpoints and one register
clock pin on a trunk net, so the stage went on to its repair and route.
It moved that pin to a leaf, added 42 BUFx2 on paths from the input ports
and 17 other cells, and routed 2,590 nets again with 100,776 held. That
route went from 495 violations to 0 in seven iterations. Check round 1
read::

    [INFO FLW-0826] Check 1: 1034 markers, 894 between held nets alone; 140 markers with 153 nets to route again
    [INFO FLW-0802] check 1 setup WNS     8.0 ps  TNS       0.0 ps     0 endpoints
    [INFO FLW-0803] check 1 hold  WNS     2.8 ps  TNS       0.0 ps     0 endpoints

The round's route of 3,771 nets went from 1,284 violations to 56 and 46
in its first three iterations; its first iteration took about 70 minutes
with other jobs on the machine.

Not yet run
===========

The end of the check round, the final stage, the hand-off views and
sign-off had not run when this record was written.
