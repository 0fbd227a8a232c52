==============================================
Run 31: Global Route of the Current RTL
==============================================

.. sectnum::

Setup
=====

Run 31 builds the RTL of record 31-rtl-fixes from an empty build folder
with ``make route`` on 8 threads, with constraints that give the SRAM
setup and hold checks the 10% derate of the typical-only views (both
checks 50 to 55 ps) and time ``scan_en``. The build ran from a commit
that was not kept; commit 10f6285 holds the same sources, and ``make
route`` from commit 10f6285 in the build folder finds every stage key
unchanged. Synthesis to a global-route database took 60 minutes, of which
the tree stage and global route took 19 minutes each.

scan_en in the flow
===================

A first build, stopped in placement, timed ``scan_en`` in the flow at its
functional budget of 470 ps. The placement repair then read -175.0 ps on
18,299 endpoints, most of them scan-enable pins, and was still at -70 ps
after 270 iterations. ``scan_en`` switches only while the clock runs at the
shift period, where sign-off's shift mode times it against 2.0 ns, so the
flow now sets a false path on its setup alone and repairs its hold.

Results
=======

The global route has no overflow on any layer. The figures below come
from the stage's own reports (``FLW-0770``, ``FLW-0771``, ``RSZ-0032``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 29 (commit e28c0dd)
     - Run 31 (commit 10f6285)
   * - Setup before the repair on global routes
     - \-
     - -63.3 ps, 565 endpoints
   * - Setup after it
     - -15.6 ps, TNS -263 ps, 51 endpoints
     - -7.9 ps, TNS -104.8 ps, 39 endpoints
   * - Hold after it
     - -4.0 ps, 23 endpoints
     - -6.1 ps, 28 endpoints
   * - Tree-stage hold buffers
     - 11,524
     - 11,102 (10,098 endpoints found)
   * - Hold chains before global routing
     - \-
     - 2,620 BUFx2
   * - Cells after global route
     - \-
     - 102,342
   * - Wire length
     - \-
     - 1,219,668 um

The worst paths were not reported at this stage. The detailed route
started from this database on 14 threads.
