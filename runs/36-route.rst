=================================================
Run 36: Layout of the Transmit Rate Changes
=================================================

.. sectnum::

Setup
=====

Run 36 lays out the RTL of commit 07ca4c8 (record 36-rtl-rates) with the
flow folder of commit fdd3f39, from an empty build folder, with ``make
grt`` on 8 threads and then ``make final`` with the detailed router on its
14 threads. Other jobs shared the machine up to global route. Synthesis to
the global-route database took 2 hours 3 minutes, of which the tree stage
took 42 minutes and global route 40. The RTL of the commit that holds
this record differs from commit 07ca4c8 only in logic that exists at 12
banks, and ``make rtl-equiv EQUIV_BASE=07ca4c8`` proves it equal at 16
banks.

Placement and global route
==========================

The floorplan holds 48.27% of the core (``make check-floorplan``), against
47.995% for the RTL of commit fdd3f39, so the floorplan check fails on
utilization, which is listed. Every other item of the check passes. The
placement repair met setup with ideal clocks, and the tree stage's repair
ended at -9.3 ps on 2 endpoints in the splitter.

The global route has no overflow on any layer (23.0% of the routing
resources used, 1,226,452 um of wire). The stage's own lines::

    [INFO FLW-0762] Hold chains before global routing: 3760 BUFx2
    [INFO FLW-0770] Before setup repair on global routes: setup -59.8 ps, 734 endpoints
    [INFO FLW-0771] After setup repair on global routes: setup -11.9 ps TNS -89.3 ps, 25 endpoints; hold -7.4 ps, 25 endpoints

The table compares them with run 31, the last layout built from an empty
folder (record 31-grt).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 31 (commit 10f6285)
     - Run 36 (commit 07ca4c8)
   * - Setup before the repair on global routes
     - -63.3 ps, 565 endpoints
     - -59.8 ps, 734 endpoints
   * - Setup after it
     - -7.9 ps, TNS -104.8 ps, 39 endpoints
     - -11.9 ps, TNS -89.3 ps, 25 endpoints
   * - Hold after it
     - -6.1 ps, 28 endpoints
     - -7.4 ps, 25 endpoints
   * - Hold chains before global routing
     - 2,620 BUFx2
     - 3,760 BUFx2
   * - Overflow
     - 0
     - 0

The worst endpoint before the repair is the write data of bank 7 from the
splitter's request beat, which the change does not touch. After the
repair the worst is the address of link bank 1 (-12.3 ps by the repair's
own estimate), on the path that review row Z1 names. The detailed route
was started from this database, since run 31 went from -7.9 ps here to
+8.0 ps at sign-off.

Detailed route
==============

The detailed router started from this database on 14 threads and ended its
first iteration with as many violations as run 31's (36,684 there), but
took 2 hours 3 minutes for it against run 31's 52 minutes. Mutant and
coverage runs shared the machine for the first hour::

    [INFO DRT-0199]   Number of violations = 36503.
    [INFO DRT-0267] cpu time = 27:20:16, elapsed time = 02:02:37, memory = 33392.84 (MB), peak = 37031.54 (MB)
    Total wire length = 1033053 um.

Run 31 took 78 minutes for iteration 1 and 3 hours 11 minutes in all, so at
this pace the route would have ended after the session's time. It was
stopped at the start of iteration 1 and left no routed database, and the
ECO stage, the final stage, the views and sign-off did not run on this
RTL. The global-route database is rebuilt by ``make grt`` from a checkout
of commit 07ca4c8 with the flow folder of any later commit up to the one
that holds this record, since that folder has not changed.

Review fix at global route
==========================

The RTL of commit cc9a240, run 36's RTL with the fix of review rows Z1 and
Z2 (``runs/36-manager-review.patch``), was built beside run 36 on 8 threads
from the same flow. Its tree stage was stopped once and started again from
its placement, and it reached global route with no overflow while other
jobs shared the machine::

    [INFO FLW-0762] Hold chains before global routing: 1959 BUFx2
    [INFO FLW-0770] Before setup repair on global routes: setup -61.7 ps, 684 endpoints
    [INFO FLW-0771] After setup repair on global routes: setup -22.6 ps TNS -512.8 ps, 100 endpoints; hold -11.2 ps, 115 endpoints

It reads 10.7 ps worse than run 36 after the repair. Its worst endpoint
is the manager's reservation count ``outstanding[21]`` (-20.0 ps by the
repair's estimate), which neither change touches, as in run 34 (record
34-grt). The result at global route is set by paths that the fix does not
touch, whose slack moves between builds of nearly equal RTL, so this build
does not show what the fix gains. Its other endpoints were not listed. The
fix is not in the RTL.

Not run
=======

No detailed route, ECO, view, layout check or sign-off run exists for this
RTL. Why iteration 0 took 2.4 times as long as in run 31 for the same
violation count (27.3 CPU hours, against at most 12 for 52 minutes on 14
threads) was not traced; the
machine is not the one of run 31.
