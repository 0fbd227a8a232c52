==================================================
Run 08: Placement of the Packer and Skid Changes
==================================================

.. sectnum::

Run
===

This run placed commit acded40, which adds two RTL changes to run 07: the
packer's realignment window is registered a beat ahead (after global route
of an earlier database the window path read -139 ps), and host_tx_valid no
longer fans out to the transmit writer's skid slot enables (-31 ps after the
clock tree of the rerun on 2cc1e1c). The database comes from the CI
rehearsal of that commit, which ran ``.ci/run`` in a fresh clone with an
empty HOME at 8 threads and passed in about 19 minutes. Timing below is
OpenSTA on ``build/flow/place.odb`` of that clone, with placement
parasitics and ideal clocks.

Result
======

Placed setup is met at the slow corner with more margin than in run 07,
and the window and skid paths no longer appear among the worst endpoints.
The table below compares the two runs.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 07 (85dad3b)
     - Run 08 (acded40)
   * - Cells after synthesis
     - 71,023
     - 71,800
   * - Setup WNS and TNS (SS)
     - +0.73 ps, 0 ps
     - +7.82 ps, 0 ps
   * - Hold WNS (FF, ideal clocks)
     - -12.76 ps
     - -12.75 ps
   * - Utilization at the floorplan
     - 46.1%
     - 46.4%
   * - SLVT share of cells
     - 8.0%
     - 6.1%
   * - Scan chains
     - 12, 1,407 to 1,408 flops
     - 12, 1,437 to 1,438 flops

The worst endpoints are now the PN increment into the transmit station
table and the buffer manager's ordering counters.

::

   u_aggregator.station_table.u_macro/wd_in[45]   861.00  853.18   7.82 (MET)
   u_manager.outstanding[21]$_SDFF_PP0_/D         883.00  874.52   8.48 (MET)
   u_manager.outstanding[9]$_SDFF_PP0_/D          881.97  873.47   8.51 (MET)
   u_aggregator.station_table.u_macro/wd_in[7]    861.00  851.57   9.43 (MET)

Checks
======

The CI rehearsal passed the bench, coverage and mutants, ``signoff run
--early`` (SIGNOFF PARTIAL) and ``scripts/check_floorplan.py`` (all items).
``scripts/check_targets.py`` passed utilization, aspect, SLVT share, scan
chains and balance and pin edges on this database. The clock tree and
routing were not run on this commit. The layout picture is
``runs/place-head.png``.
