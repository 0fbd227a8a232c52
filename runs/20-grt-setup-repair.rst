===============================================
Run 20: Setup Repair on Global Routes, Full Pass
===============================================

.. sectnum::

Cause
=====

Variant h of run 19 read setup +0.1 ps before global routing and -205.9 ps
after it. A report session on its global-route database timed the same
netlist both ways:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Parasitics
     - Setup WNS
     - Setup TNS
     - Endpoints
   * - Global routes
     - -205.9 ps
     - -29,888 ps
     - 902
   * - Placement estimates
     - -17.8 ps
     - -396 ps
     - 80

The worst path, from the receive writer's ``request_data[34]`` to bank 1's
``sram_write_data[34]``, reads +26.3 ps on estimates. Two of its nets carry
most of the difference: the output of a shared inverter in the south bank
row's channel at x = 130 um (13.2 fF on estimates, 38.8 fF on global routes,
106.7 ps of wire delay) and the last net into the register (7.8 and
20.7 fF). Both join cells in different channels of a bank row, which the
estimates join in a straight line and the router takes over or round the
SRAMs between them.

The path also runs a long way round. From the writer's register at (217,
169) um it goes south through the channel at x = 219 um to y = 64 um, west
along the south row to the shared inverter at x = 130 um, back east to
x = 167 um, north through the middle of the die and west to bank 1's
channel at (120, 229) um. Of its 17 cells, 9 are wire buffers of the
50 um split before global routing. That split put 6,410 buffers on
4,439 nets, and the resizer warned that a limit under 173 um adds delay
(RSZ-0065).

Trials
======

All trials start from the tree of variant h (commit 508c3b6 with one site
of legalization padding, which commit a9bb9bd adopts) and run the global
route stage alone on 8 threads.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Trial
     - Change
     - Result
   * - e1
     - setup repair on h's global-route database in a session of its own
     - repair reached -61 ps in about five minutes; the incremental global
       route after it stopped with GRT-0228 (an edge usage of 65,534)
   * - a
     - setup repair on global routes inside the stage, 50 um split
     - global routing as in h (28 extra passes, -205.9 ps); the repair
       stopped with GRT-0228 in the stage's 37th minute, at -61.4 ps
   * - b
     - as a, with the split at 100 um
     - 1,111 split buffers, 10 extra passes, 0 overflow; -148.4 ps before
       the repair, -18.8 ps (TNS -169 ps, 33 endpoints) and hold -28.6 ps
       after it; stage 14 min
   * - c
     - as b, with slew repair and delay chains for hold inside the repair
     - slew repair put 225 buffers on 114 nets; the delay chains had not
       finished their first round after ten minutes and were stopped
   * - c2
     - as b, with slew repair inside the repair
     - -19.7 ps (TNS -302 ps, 48 endpoints), hold -28.6 ps, no slew or
       capacitance violation; the repair took 11 min instead of 6.5

The trials of a, e1 and c show two limits of the global router's
incremental mode on this block: it can fail with GRT-0228 (an edge usage
that wrapped below zero), and inserting one buffer at a time under it is
slow. Trial b did not meet the error, but nothing here shows why. Commit a7ed6ee takes b: the split at 100 um
(``grt_pre.tcl``) and a setup repair after global routing
(``grt_post.tcl``), which routes again only the nets that it changed. The
full pass below ran on that commit. The slew repair of c2 came later and
is in the flow from the commit after it; it has not been through detailed
routing.

Global route
============

``make grt`` in a clean clone of commit a7ed6ee reproduced trial b bit for
bit (the flow's log table gives the same database checksum, 3801fe5d). The
placement and tree are those of variant h: setup -16.5 ps (TNS -90 ps) and
hold -43.4 ps after the tree, 38,244 um2 (48%).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 19, variant h
     - Run 20
   * - Split buffers, extra passes, overflow
     - 6,410, 28, 0
     - 1,111, 10, 0
   * - Wire
     - \-
     - 1,150,755 um, usage 22.0%
   * - Setup before the repair on global routes
     - -205.9 ps
     - -148.4 ps
   * - Setup after it (SS), TNS, endpoints
     - \-
     - -18.8 ps, -169 ps, 33
   * - Hold (FF), endpoints
     - -68.5 ps
     - -28.6 ps, 209
   * - Slew violations
     - 391
     - 172
   * - Stage time
     - 20.9 min
     - 16.6 min

All 33 failing setup endpoints are in the splitter: the host-side packet
number, data and occupancy registers, which load on ``host_rx_ready``
through eight gates after an input delay of 518 ps. The worst hold paths
are the splitter's skid registers, whose clock arrives 91 ps after that of
the registers that feed them. The paths and the endpoints by register are
in ``runs/20-grt-paths.txt``.

Detailed route
==============

``make signoff SIGNOFF_FLAGS=--record`` then continued in the same clone
with the flow's detailed route settings (iteration 0 only, 14 threads).
Iteration 0 took 100 minutes and peaked at 36.4 GB, against 66 minutes on
12 threads in run 18, and left nearly the same count::

    Completing 90% with 40289 violations.
    elapsed time = 01:25:11, memory = 33447.07 (MB).
    Completing 100% with 50106 violations.
    elapsed time = 01:40:14, memory = 33374.33 (MB).
    [INFO DRT-0199]   Number of violations = 62421.

Two single-thread sessions of windows (below) ran beside it for nearly all
of that time, and a bench run for six minutes, so the machine's 15 cores
carried 16 to 17 threads. The routed wire is 972,571 um with 1,081,665 vias.

Detailed route windows
======================

While the trials ran, the densest window of variant h (105 to 180 um by
90 to 180 um, the link row and the logic above it) was routed in detail
in a session of its own on 4 threads. Iteration 0 took 52 minutes and
left 11,483 violations, 2,127 of them end-of-line keep-out on M2. The
session was stopped in iteration 1, to free the cores for the full route.
The padding of variant h did not make this window fast.

The violation report of run 18 shows where the router spends its effort:
17,364 of its 43,258 markers name a clock net, 13,239 of them on M2 and M3,
where the clock rule's double spacing meets the register pins. A smaller
window of run 20's global route (160 to 190 um by 150 to 180 um, 4,330
cells) was routed twice on one thread each: once with the clock rule as it
is, and once with the rule on M4 to M7 only.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Window of 30 by 30 um
     - Clock rule on M2 to M7
     - Clock rule on M4 to M7
   * - Violations after iteration 0
     - 1,188
     - 1,043
   * - Metal spacing on M2 and M3 after iteration 0
     - 169
     - 48
   * - Iteration 0 time
     - 36.7 min
     - 30.2 min
   * - Violations after iteration 1
     - 187
     - 139
   * - Violations after iteration 2
     - stopped
     - 110

Both windows fall to about a sixth after iteration 1, so the route does
converge here, but slowly. At the rate of iteration 0, each iteration over
the whole die takes well over an hour on 14 threads.

The global route stage was then run twice more on run 20's tree, with the
slew repair of c2 and the clock rule on M4 to M7 only. Without layer rules
for M2 and M3 the global router crashed (signal 11 in the parasitics
estimate of a clock net, trial d). With M2 and M3 in the rule at default
spacing (trial d2), it converged in 12 extra passes and read -130.1 ps
before the repair and -19.9 ps (TNS -250 ps, 35 endpoints), hold -26.7 ps
and 65 slew violations after it. The flow takes this rule from the commit
after record 20's sign-off figures; it has not been through a full
detailed route.

Final and sign-off
==================

The same ``make signoff SIGNOFF_FLAGS=--record`` ran the remaining stages
on the routed database: the ECO stage passed it on unchanged (off while the
route stops after iteration 0), filler cells, the final report, the GDS,
the hand-off views (GDS, LEF abstract, SS and FF Liberty and SPEF, netlist,
SDC, pin order and bank latency table) and the full ``signoff run``. The
flow's final report read setup -43.8 ps (TNS -1,006 ps, 86 endpoints), 123
hold endpoints and 295 slew violations. The run ended with these lines::

    OPEN  routing      4 of 40 items passed, 1934 s
    OPEN  drc          3 of 21 items passed, 1969 s
    OPEN  lvs          6 of 7 items passed, 455 s
    OPEN  slack        29 of 36 items passed, 353 s
    OPEN  clocks       8 of 10 items passed, 1086 s
    OPEN  electrical   7 of 13 items passed, 346 s
    OPEN  goals        1 of 5 items passed, 0 s
    SIGNOFF OPEN aare_amsdu (not signed off): 21 passed; open: routing,
    drc, lvs, slack, clocks, electrical, goals; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

The verdict is OPEN because every failing group had a pending row, but
those rows still gave run 18's figures. They now give run 20's. A second
``signoff run`` on the same build, with the renewed rows and the recorded
figures, ended in ``SIGNOFF OPEN aare_amsdu (not signed off): 22 passed``,
the record check passing 23 of 23 items. The
project's own checks all passed: four-state simulation, bank latency,
mutant proof, scan shift through the 12 chains of the final netlist,
targets, the routed floorplan check and the abstract check.

The figures of the failing classes, against run 18, are below.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Class
     - Run 18
     - Run 20
   * - Setup (SS)
     - -160.1 ps, 895 endpoints, -31.5 ns
     - -43.8 ps, 86 endpoints, -1.0 ns
   * - Hold (FF)
     - -72.4 ps, 653 endpoints
     - -8.7 ps, 87 endpoints
   * - Slew pins (SS)
     - 331, worst 877 ps
     - 295, worst 544 ps
   * - Capacitance pins
     - 3
     - 0
   * - Port-register skew (SS)
     - 69.0 ps against 47.05 ps
     - 42.8 ps, passes
   * - Clock slew (TT)
     - 144 ps on 46 pins
     - 64.9 ps on 11 pins
   * - Router violations (sign-off count)
     - 30,602
     - 30,980
   * - Routing shorts, LVS shorts
     - 4,960 and 2,100
     - 4,957 and 1,988
   * - Deck markers on 168 of 837 windows
     - 17 of 20 items fail
     - 1,756 markers, 18 of 21 items fail
   * - IR drop, VDD and VSS
     - 2.13% and 2.49%
     - 1.93% and 2.20%
   * - Power (TT, workload)
     - 170.4 mW
     - 170.0 mW

The worst setup path now runs from the packer's fill count to its
emit-beat registers, and the worst hold path into the scan input of a bank
write-data register. Both are excerpted from sign-off's timing reports in
``runs/20-signoff-paths.txt``. The receive checker's clock detour and the cross-die
request paths of run 18 are gone. Timing after routing is 25 ps worse than
at global route, and the slew repair now in the flow was not in this run.

Not done in this run: antenna repair, the ECO, and a detailed route past
iteration 0. Sign-off's antenna group has nothing to judge, since the kit
has no antenna rules. Deck DRC covered a fifth of the die. The layout picture,
``runs/route-20.png``, is the flow's own routing view from its final
report, scaled by ``make picture``; the white crosses are the detailed
router's violation markers.

Routing across sessions
=======================

The detailed router has no option to start at a later iteration. A 20 um
window routed to the end of iteration 0 (445 violations in 4.4 minutes on
2 threads) and saved was routed again from the saved database: the router
began with an iteration 0 of its own, which took 5.9 minutes and left 405
violations. A route that does not finish within a session therefore
cannot be carried on in the next one, and the whole route must fit into
one session.

CI
==

``.ci/run`` in a clean clone of commit 6637484 with an empty HOME passed
in 22.5 minutes: design, bench, coverage and mutants (29 of 30, 20 of 20)
with all three SRAM models giving a fixed pattern after a write, then the
flow to placement, ``signoff run --early`` (lock not applicable without
the lock folder, placement, exceptions, constrained and sdc passed) and the
floorplan check.
