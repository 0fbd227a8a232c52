=================================================
Run 28: The Rate RTL, Tables Apart, to a Layout
=================================================

.. sectnum::

Reason
======

Commit 4426374 carries the rate changes of record 27-rtl-rates (the
transmit writer's final queue, its precedence over the packer and the
same-cell free order), link pin channels of 12 um instead of run 27's
10.8 um, and 2.16 um between the two station tables, where runs 24 and 27
each left their one routing violation (record 27-route). Its global-route
database is the start of the next detailed route.

Run
===

``make grt`` ran from an empty build folder on 8 flow threads and cores
10 to 14, beside run 27's final stage and sign-off groups. The checkout was
commit ff80c83 with the floorplan files of commit 4426374, which is the
content of 4426374 for every stage up to global route. The run was
restarted once at the floorplan stage, before any floorplan result
existed, to take the final settings file. The table below sets it beside run 27.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 27, d2b9cd8
     - Run 28, 4426374
   * - Tree stage setup / TNS (ps)
     - -22.74 / -255.3
     - -11.60 / -29.5
   * - Tree stage hold (ps)
     - -17.7
     - -36.7
   * - Hold buffers of the tree stage
     - 13,298
     - 11,524
   * - First global route, wire length
     - 1,282,543 um
     - 1,192,115 um
   * - Before repair on global routes
     - -83.7 ps, 670 endpoints
     - -66.7 ps, 885 endpoints
   * - After repair, setup / TNS (ps)
     - -53.3 / -426.4, 72 endpoints
     - -15.6 / -263.0, 51 endpoints
   * - After repair, hold (ps)
     - -6.7, 32 endpoints
     - -4.0, 23 endpoints
   * - Overflow
     - 0
     - 0
   * - Area at global route
     - 40,673 um2, 51%
     - 40,804 um2, 51%

Synthesis gave 81,065 cells, against 80,308 in run 27. The global-route
stage reports::

    [INFO FLW-0770] Before setup repair on global routes: setup -66.7 ps, 885 endpoints
    [INFO FLW-0771] After setup repair on global routes: setup -15.6 ps TNS -263.0 ps, 51 endpoints; hold -4.0 ps, 23 endpoints

``make maps`` on the database reads 0.92 in the fullest 10 um routing bin,
at (120, 140) um on M2 where the second bank channel meets the link row,
as in run 27, and 55% in the densest 10 um bin of cells
(``runs/congestion-28.png``, ``runs/density-28.png``).

Gate-level simulation
=====================

``signoff run --only gatesim -D flow=FOLDER`` ran on this run's build
folder, on one core, after the route of the next section had started. All
twelve bench runs pass on the synthesized netlist from each of the three
random starts and from all ones, in 1,278 s. The final netlist's half of
the check failed, since no final database exists yet::

    error final/build: files.odb: there is no file .../flow/final.odb

Route
=====

``make route`` started from this database on 14 threads and cores 0 to
13. Iteration 0 ended with 34,306 violations after 45 min 20 s, against
36,624 after 48 min 51 s in run 27. During iteration 1 the kernel's
out-of-memory killer stopped the router at 1 h 36 min, when it held 37.6
GB and smaller jobs were started beside it on the last core. The route
was started again from the same database, with nothing else of size
beside it, and repeated iteration 0 to the last violation. The table below
gives its counts by the router beside run 27's.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Iteration
     - Run 27
     - Run 28, second start
   * - 0
     - 36,624 (48 min 51 s)
     - 34,306 (49 min 59 s)
   * - 1
     - 3,782 (1 h 13 min)
     - 3,405 (1 h 2 min)
   * - 2
     - 2,267 (36 min)
     - 1,838 (30 min)
   * - 3
     - 87 (17 min)
     - 28 (14 min)
   * - 4
     - 12
     - 6
   * - 5
     - 6
     - 2
   * - 6
     - 6
     - 2
   * - 7
     - 1
     - 0
   * - End
     - 1 after 15 iterations, 3 h 6 min
     - 0 after 8 iterations, 2 h 44 min

Iteration 0 of the second start took 4.6 minutes longer than the first,
because a single-threaded ECO test shared the machine with it. The route
ended with no violation by the router's count, the first route of this
block to do so, so the station tables 2.16 um apart removed the M4
spacing violation where runs 24 and 27 left theirs.

Sign-off on the routed layout
=============================

The ECO stage crashed in its router's write-back (record 28-eco-hold), so
the final stage ran on the routed database with ``AARE_ECO = 0`` set in
the checkout, as run 27's did, and ``make picture`` gave
``runs/route-28.png``. ``signoff run --only routing, drc, lvs, antenna,
parasitics, corners, slack, clocks, electrical, size, placement, macros,
grid, structure`` then read the final layout on 14 cores::

    PASS  lvs          7 of 7 items passed, 275 s
    PASS  drc          3 of 3 items passed, 704 s
    FAIL  routing      6 of 7 items passed, 952 s
            fail pending/*: nothing fails under the pending row aare_amsdu:routing: remove the row
    FAIL  electrical   13 of 14 items passed, 354 s
            fail pending/*: nothing fails under the pending row aare_amsdu:electrical: remove the row
    OPEN  slack        31 of 36 items passed, 357 s
    FAIL  clocks       8 of 10 items passed, 1022 s
            fail slew/func/TT: 99.355 ps (at most 60), u_rx_check.g_skid[0].entry[62]$_DFF_P_/CLK; 1 of 18538 pins over

Size, structure, placement, grid, parasitics, corners and macros pass,
and the kit has no antenna rules. The table below sets the timing beside
run 27's layout.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off figure
     - Run 27, d2b9cd8
     - Run 28, 4426374
   * - Setup at SS
     - -38.0 ps, 6 endpoints
     - -7.0 ps, 3 endpoints
   * - Hold at FF
     - -8.5 ps, 44 endpoints
     - -6.4 ps, 46 endpoints
   * - Hold at TT
     - -3.1 ps, 1 endpoint
     - -2.3 ps, 5 endpoints
   * - Slew pins at SS
     - 15
     - 0
   * - Register clock pins over 60 ps at TT
     - 0
     - 1
   * - Routing violations
     - 1
     - 0
   * - Wire length
     - 1,089,400 um
     - 1,002,400 um

The worst setup path runs from the splitter's data read pointer to its
host_rx PN register, and the worst hold path at FF from ``host_tx_len[2]``
to the transmit writer's skid entry. The routing and electrical rows of
``signoff/pending`` are removed, the slack row takes these figures, and a
clocks row names the one clock pin.

Not checked
===========

The failing paths were not traced, so it is not known which of the three
changes moved which figure. The clock pin over the slew limit was not
traced either. The function groups, gatesim on the final netlist, power,
IR drop and the constraint groups were not run on this layout.
