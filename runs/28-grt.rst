==================================================
Run 28: Global Route of the Rate RTL, Tables Apart
==================================================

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
as in run 27, and 55% in the densest 10 um bin of cells.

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

Iteration 0 of the second start took 4.6 minutes longer than the first,
because a single-threaded ECO test shared the machine with it.

Not checked
===========

The failing paths were not traced, so it is not known which of the three
changes moved which figure. The route of the second start had not ended
when this record was written, and no routed database of run 28 has been
read by sign-off.
