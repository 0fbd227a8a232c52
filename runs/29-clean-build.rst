================================================
Run 29: From an Empty Build Folder to the ECO
================================================

.. sectnum::

Reason
======

Run 28's database came from a build cache that no longer exists, and
its ECO stage had finished only at the margins of commit 3589dee (record
28-eco-hold). Run 29 rebuilds every stage from an empty build folder with
``make signoff RUN=29 SIGNOFF_FLAGS=--record``, to time that path on one
machine and to take the ECO stage of commit e28c0dd to a final layout.

Run
===

The run started at 00:35 from commit be5ea54 in an empty build folder,
with nothing else of size beside it. Commit e28c0dd changed only the ECO
stage's script and its section of the settings, while the detailed route
ran, so every stage of the run has the content of commit e28c0dd. Each
flow stage ran on 8 threads and the detailed route and the ECO on 14. The
table below gives each stage's time from the flow's logs.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Time
     - Peak memory
   * - Synthesis
     - 2 min 3 s
     - 0.9 GB
   * - Floorplan, macros, taps, grid
     - 2 min 41 s
     - 1.2 GB
   * - Placement
     - 14 min 19 s
     - 2.3 GB
   * - Clock tree
     - 20 min 11 s
     - 2.6 GB
   * - Global route and its repair
     - 16 min 8 s
     - 4.4 GB
   * - Detailed route
     - 3 h 24 min
     - 38.4 GB

The build reached a global-route database 55 minutes after its start and
a routed one after 4 hours 20 minutes. Global route read what run 28 read
(setup -15.6 ps, TNS -263 ps, 51 endpoints, hold -4.0 ps on 23), and the
detailed route repeated run 28's counts in every iteration, as the table
below shows. Its iterations 0 to 3 took longer than run 28's second start
on a machine of the same kind, iteration 1 by 29 minutes; why was not
examined.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Iteration
     - Run 28, second start
     - Run 29
   * - 0
     - 34,306 (49 min 59 s)
     - 34,306 (52 min 47 s)
   * - 1
     - 3,405 (1 h 2 min)
     - 3,405 (1 h 31 min)
   * - 2
     - 1,838 (30 min)
     - 1,838 (34 min 43 s)
   * - 3
     - 28 (14 min)
     - 28 (15 min 42 s)
   * - 4 to 7
     - 6, 2, 2, 0
     - 6, 2, 2, 0
   * - End
     - 0 after 8 iterations, 2 h 44 min
     - 0 after 8 iterations, 3 h 23 min

ECO
===

The ECO stage of commit e28c0dd started on the routed database at 04:55
and ended 47 minutes later. Its own reading before repair was that of run
28 (setup -7.0 ps on 3 endpoints, hold -4.0 ps on 30). It moved the one
register clock pin on a trunk net (``u_rx_check.g_skid[0].entry[62]``) to
the leaf net 14.4 um away, repaired setup by 16 cells to a lower Vt or a
larger size and 3 pin swaps, and repaired hold to its margin of 4 ps. The
new pass for paths from the input ports then put one BUFx2 ahead of 19
endpoints below 7 ps, and a second round found none. The stage's own lines
give the rest::

    [INFO RSZ-0032] Inserted 54 hold buffers.
    [INFO FLW-0804] Hold chains: 0 BUFx2
    [INFO FLW-0819] Port hold round 0: 19 pins below 7 ps
    [INFO FLW-0805] ECO cells: 192 added, 15 with a new master, 1 with a new footprint or place.
    [INFO FLW-0806] Touched nets: 391, wires removed here: 2
    [INFO FLW-0820] Held for the ECO's route: 97023 nets, 1581378 shapes; 6880 nets near a changed cell are routed again.

The resizer's count of hold buffers is lower than the cells that it added,
as in the earlier stages. The held route took 40 minutes 28 seconds with
a peak of 39.8 GB and ended clean, with no pin left without an access
point. The table below sets it beside the two held routes of run 28 that
wrote back or got furthest.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Figure
     - Run 28, commit 3589dee
     - Run 28, commit eca9018
     - Run 29, commit e28c0dd
   * - Hold margin
     - 3 ps
     - 6 ps
     - 4 ps, 7 ps from the ports
   * - Cells added
     - 105
     - 420
     - 192
   * - Nets routed again
     - 4,199
     - 13,134
     - 6,880
   * - Violations by iteration
     - 429, 323, 325, 4, 0
     - 1,257, 621, then DRT-1231
     - 927, 527, 513, 7, 0
   * - Route time
     - 25 min
     - cut off
     - 40 min 28 s
   * - Stage's reading after the route
     - setup -1.1 ps, hold -0.2 ps
     - \-
     - setup +4.0 ps, hold -0.2 ps (1 endpoint)

The stage's reading after its route::

    [INFO FLW-0802] after  setup WNS     4.0 ps  TNS       0.0 ps     0 endpoints
    [INFO FLW-0803] after  hold  WNS    -0.2 ps  TNS      -0.2 ps     1 endpoints

The setup margin of 5 ps thus kept setup positive through the route. Hold
again ended 0.2 ps short on one endpoint by the stage's own reading, as
at a 3 ps margin. Every endpoint stood at 4 ps or more after the repair
(the hold chains found none below it), so that endpoint lost at least 4.2
ps in the route.

Final
=====

The final stage (filler cells, the flow's final report and the GDS) ended
at 05:53, 5 hours 19 minutes after the start. The flow's final report
reads setup +3.96 ps (no endpoint below zero), no slew, capacitance or
fanout violation, and a worst hold slack of -11.84 ps. That report reads
one SPEF for both corners, which leaves the fast corner's hold off, and
its hold figure was not compared path by path with sign-off's.
``runs/route-29.png`` is the layout picture of this stage (``make
picture``).

The hand-off views had started when the run was stopped at 05:58, so that
sign-off's layout and timing checks could read the final layout within
the session. The views, the full ``signoff run`` and the project's own
checks of ``make signoff`` did not run.

Sign-off on the final layout
============================

``signoff run --only slack,clocks,electrical,lvs,routing`` read the final
layout on 8 jobs, with its own output folder. The lines below are its
own, the pending reason cut off.

::

    PASS  lvs          7 of 7 items passed, 355 s
    PASS  electrical   13 of 13 items passed, 467 s
    OPEN  slack        34 of 36 items passed, 469 s
            fail hold/func/FF: -0.000209 ns (at least 0), u_buffer.g_bank[12].u_slice.sram_write_data[28]$_DFF_P_/QN to u_buffer.g_bank[12].u_slice.u_sram.u_macro/wd_in[28]; 1 of 39786 endpoints miss, by 0.000209 ns in all
            fail hold/shift/FF: the same path
    FAIL  clocks       10 of 11 items passed, 1323 s
            fail pending/*: nothing fails under the pending row aare_amsdu:clocks: remove the row
    FAIL  routing      5 of 10 items passed, 1625 s
            fail rules/Corner_Spacing/M2: 32
            fail rules/Corner_Spacing/M3: 92
            fail rules/Corner_Spacing/M4: 3 (one between _000455_ and _005600_, two between port pins host_rx_pn[19], host_tx_sta[3] and host_tx_tid[0] at x 0.154 um)
            fail rules/Corner_Spacing/M5: 1
            fail rules/Lef58EolKeepOut/M4: 3 (net23157 against u_buffer.u_read_tree.g_port[0].g_quad[1].merged[5])
    SIGNOFF FAIL aare_amsdu (not signed off): 2 passed; failed: routing, clocks; open: slack

Every clock item passes, so the register clock pin that the ECO moved off
its trunk net now meets the clock slew limit, and the clocks row of
``signoff/pending`` is removed. The routing markers lie on layouts where
the detailed route and the ECO's held route each counted none, and run
28's routed layout without the ECO passed the same check, so they come
from the ECO stage. A routing row in ``signoff/pending`` names them.

Setup reads +4.0 ps at SS in the functional mode, +0.1009 ns at TT and
+0.1473 ns at FF, and the shift mode has over 7 ns at every corner. Hold
reads +3.6 ps at SS and +5.5 ps at TT in both modes. The one path below
zero at FF runs from bank 12's write-data register through one inverter
to its SRAM's ``wd_in[28]``, whose library hold time is 50 ps, and
misses by 0.2 ps. The paths from the input ports, which missed in run
28's ECO, pass: the worst, from ``host_tx_data[49]`` into the transmit
writer's skid entry 144, has +2.2 ps.

Not checked
===========

The hand-off views, the full ``signoff run`` (the function, gatesim,
power, IR and constraint groups and DRC) and the project's own checks did
not run on this layout, and ``runs/signoff.csv`` still holds run 20's
figures. Which net of the missing hold path the ECO's route changed was
not traced. Why iteration 1 of the detailed route took 29 minutes longer
than in run 28 was not examined.
