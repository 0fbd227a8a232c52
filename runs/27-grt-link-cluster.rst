===================================
Run 27: Link Banks Side by Side
===================================

.. sectnum::

Reason
======

Run 25 read setup -168.1 ps at global route. Its worst path carried link
bank 0's read data over 68 um of unbuffered wire to a link read select
that the placer had put near bank 3, because the two facing pairs of link
banks stood in the two middle bank channels, 85 um apart from pin edge to
pin edge (record 25-grt-link-mux). The path chases a link entry into the
next link address in one cycle, so the spread of the link row falls
inside it.

Change
======

The four link banks now stand side by side as two facing pairs, each pair
round a pin channel of 10.8 um (``AARE_LINK_CHANNEL``), and the queue
table stands back to back with the last link bank, as before. The group
is centred on x = 149.04 um, where the two middle bank pairs stand back
to back. The floorplan log gives the new positions::

    [INFO FLW-0715] u_manager.link_bank\[0\].link_memory.u_macro   MY    117.340   96.960
    [INFO FLW-0715] u_manager.link_bank\[1\].link_memory.u_macro   R0    136.500   96.960
    [INFO FLW-0715] u_manager.link_bank\[2\].link_memory.u_macro   MY    144.860   96.960
    [INFO FLW-0715] u_manager.link_bank\[3\].link_memory.u_macro   R0    164.020   96.960
    [INFO FLW-0715] u_manager.queue_table.u_macro                  MY    172.380   96.960

The outer pin edges are now 38.3 um apart. Gaps of 11 um on either side
of the group continue the two middle bank channels past the link row.

The same commit stops the detailed router after 15 iterations
(``DETAILED_ROUTE_END_ITERATION``). Run 24 reached one violation at
iteration 6 and kept it to iteration 60 for 29 more minutes (record
24-route). This setting lies in the detailed-route section of the
settings, so it leaves the global-route stage key unchanged.

Runs
====

Both builds ran ``make grt`` from an empty build folder at the same time,
8 flow threads each, run 26 on 7 cores and run 27 on 8. Run 26 is commit
204ec22, which is run 25 with the shared link-bank tap of record
23-cts-sram-skew. Its figure before repair equals the one taken in the
last session on the same commit to the last digit. It was stopped during
the repair on global routes to free the cores for run 27's detailed route.
Run 27 is commit d2b9cd8, run 26 with the change above, and took 62
minutes from synthesis to the end of global routing.

The table below compares the two runs. The tree-stage figures are the
stage's own report after its repair, and hold buffers are counted by name
in the tree-stage database.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 26, 204ec22
     - Run 27, link banks side by side
   * - Tree stage setup / TNS (ps)
     - -9.97 / -132.9
     - -22.74 / -255.3
   * - Tree stage hold (ps)
     - -38.4
     - -17.7
   * - Hold buffers of the tree stage
     - 13,189
     - 13,298
   * - First global route, wire length
     - 1,317,191 um
     - 1,282,543 um
   * - Before repair on global routes
     - -144.8 ps, 1,464 endpoints
     - -83.7 ps, 670 endpoints
   * - After repair, setup / TNS (ps)
     - stopped
     - -53.3 / -426.4, 72 endpoints
   * - After repair, hold (ps)
     - stopped
     - -6.7, 32 endpoints
   * - Overflow
     - 0
     - 0
   * - Area at global route
     - \-
     - 40,673 um2, 51%

Against run 25 (-168.1 ps, TNS -16,369 ps) the total negative slack fell
by a factor of 38. The repair's own last iteration read -17.7 ps on 5
endpoints, and the second global route of the changed nets took it back
to -53.3 ps.

Paths
=====

A report session on run 27's global-route database (global-route
parasitics, SS) names the worst path. It no longer crosses the link row.
It runs from the manager's queue count to link bank 2's write data, and
its last two gates are a regular-Vt OA222x2 with 134 ps of output slew
and a NOR2x1 at the macro pin::

    place17636/Y (BUFx2_ASAP7_75t_L)                              41.8   44.0  1101.1 ^
    _105229_/Y (OA222x2_ASAP7_75t_R)                             134.2   99.4  1201.7 ^
    _105230_/Y (NOR2x1_ASAP7_75t_R)                               91.8   87.1  1315.7 v
    u_manager.link_bank[2].link_memory.u_macro/wd_in[13] (fakeram7_256x32)      1316.6 v
    slack (VIOLATED)                                                          -53.3

Sizing and Vt swap, which the ECO stage does on the routed database, act
on exactly such gates. The next endpoints are the splitter's host data
registers (-39.3 and -31.4 ps, from the data pointer through a BUFx16f
with 47 fF and a fanout of 16), then the splitter's occupancy and
request registers and the packer's descriptor packet number, all above
-12 ps.

Maps
====

``runs/congestion-27.png`` and ``runs/density-27.png`` are ``make maps``
on run 27's global-route database. The fullest 10 um routing bins read
0.90 to 0.93. They lie where the second bank channel meets the link row
(x = 110 to 140 um, y = 70 to 140 um), on M2 and M3, as in run 21. The
densest 10 um bins of cells read 50 to 57%, in the fourth pin channel of
the north bank row (x = 230 um). The core's cells take 14,726 um2.

Not checked
===========

Run 26 has no figure after repair, so the table compares runs 26 and 27
before repair and sets run 27 after repair against run 25. No routed
window was cut from either database; run 27's global-route database went
straight to a full detailed route (record 27-route). The hold-buffer
count of the tree stage (about 13,000 in both runs, most on scan inputs)
was not examined further in this run.
