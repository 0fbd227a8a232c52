============================================
Run 22: Detailed Route of Run 21's Floorplan
============================================

.. sectnum::

Reason
======

Run 20 stopped the detailed router after iteration 0 with 62,421
violations, and no full route has run since. Run 21 changed the floorplan
and the clock tree and read setup -56.7 ps at global route in its first
pass, with 1 um between the cells and the SRAM pin edges. With 2 um there
(commit b0a4c36) setup at global route fell to -116.7 ps. Commit a3d586c
goes back to 1 um on the pin edge and 2 um on the back edge, so that the
detailed route judges pin access on the first pass's placement.

Run
===

The build folder started empty. ``make grt`` ran synthesis to global
route on 8 threads, and ``make route`` then ran the detailed router alone
on 14 threads, with the router's own iteration limit.

The tree and global-route stages gave the first pass's figures exactly.
The global-route stage reports::

    [INFO FLW-0770] Before setup repair on global routes: setup -175.0 ps, 714 endpoints
    [INFO FLW-0771] After setup repair on global routes: setup -56.7 ps TNS -6002.9 ps, 278 endpoints; hold -41.6 ps, 108 endpoints

The table below gives both stages.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Stage
     - Setup (ps)
     - TNS (ps)
     - Hold (ps)
     - Area (um2)
   * - Clock tree
     - -17.8
     - -133
     - -36.0
     - 38,928
   * - Global route
     - -56.7
     - -6,003
     - -41.6
     - 40,098

Detailed route
==============

The router ran from 21:51 and was stopped in its fourth iteration after
3 hours 40 minutes, so that the session could land, and it wrote no
database. Its log gives the count after each iteration, and
``runs/22-route-log.txt`` holds the table of violations by type and layer
after each one::

    [INFO DRT-0199]   Number of violations = 36404.
    [INFO DRT-0267] cpu time = 13:52:18, elapsed time = 01:01:56, memory = 32779.34 (MB), peak = 36233.96 (MB)
    [INFO DRT-0199]   Number of violations = 3915.
    [INFO DRT-0267] cpu time = 23:43:38, elapsed time = 01:45:32, memory = 33292.39 (MB), peak = 38213.96 (MB)
    [INFO DRT-0199]   Number of violations = 2262.
    [INFO DRT-0267] cpu time = 10:00:19, elapsed time = 00:46:25, memory = 32749.81 (MB), peak = 38213.96 (MB)

The table below sets the iterations beside run 20, which stopped after
iteration 0.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Iteration
     - Violations
     - Time on 14 threads (min)
     - Largest class
   * - 0, run 20
     - 62,421
     - 100
     - M2 end-of-line keep-out (11,964)
   * - 0
     - 36,404
     - 62
     - M2 end-of-line keep-out (8,679)
   * - 1
     - 3,915
     - 106
     - M2 end-of-line keep-out (1,452)
   * - 2
     - 2,262
     - 46
     - M2 end-of-line keep-out (1,011)

The router converges on this floorplan. Iteration 0 left 42% fewer
violations than in run 20 and took 38 minutes less. The M4 end-of-line
keep-outs, mostly at the SRAM pin edges and 2,063 in sign-off's reading of
run 20's route, were 1,206 after iteration 0 and 31 after iteration 2, and
the V4 cut spacings fell from 1,080 to 29, so the 1 um
pin halo leaves the pins reachable. What remains after iteration 2 is
mostly M2 in the dense logic of the central channel (1,011 end-of-line
keep-outs, 221 rechecks, 95 shorts). Iteration 1 is the longest, since it
rips up every window of iteration 0's violations. Memory peaked at 38.2 GB
of the machine's 47 GB.

A full route therefore needs more than 3.6 hours and an unknown number of
short iterations after iteration 2. With synthesis to global route taking
75 minutes on 8 threads from an empty build folder, it fits in a session
only when it starts from a cached global-route database.

Clock cluster trial
===================

About 200 of the 278 failing endpoints at global route launch from a link
bank. The link row stands where the tree's first branches part, so a path
from one link bank to the buffer manager's registers shares little of the
tree, and 5% OCV on the rest costs it 30 to 40 ps. A trial moved the
buffer manager's 767 clock pins to a BUFx12f of their own, hung like a
clock gate on the tree, and tapped the link banks and the queue table from
its subtree. It ran the tree stage alone on this run's placement::

    [INFO FLW-0757] Buffer manager cluster: 767 clock pins on manager_clock_net.
    [INFO FLW-0759] Gated branches: 24 tree cells removed, 20 gates delayed by 33 buffers, group means 387.4 to 470.3 ps against 411.6 ps.
    [INFO FLW-0760] Leaves: 33 of 625 raised with 52 delay buffers, leaf means 390.1 to 501.5 ps against 414.6 ps.

The reconvergence credit on the worst link bank path doubled (38.8 ps
against 19.5 ps), but the tree needed more delay buffers, 938 endpoints
failed setup before the repair against 572, and the stage ended at setup
-27.7 ps (TNS -38 ps) and hold -19.9 ps, against -17.8 ps (TNS -133 ps) and
-36.0 ps. In a report session of its own on each tree database, with placement
parasitics and the platform's wire RC, the link banks' clocks stay about
80 ps later than the manager's registers in both trees, because their taps are set for the setup of their own inputs,
so the launch from a link bank still loses that much. The trial did not go
to global route and was not adopted.

Not checked
===========

The detailed route did not finish, so the ECO stage, the final stage,
the hand-off views and sign-off did not run on run 22, and run 20's
figures stay in the pending rows. The clock cluster trial was judged at the
tree stage alone, and its reconvergence credits and clock latencies come
from a report session of its own with placement parasitics and the
platform's wire RC, not from the flow's own reports. The RTL changes of
record 22-rtl-rates came after this build and have not been through the
flow.
