==============================
Run 27: Detailed Route in 3 h
==============================

.. sectnum::

Reason
======

Run 24 showed that the router converges on this floorplan, but it took
5 hours 14 minutes from a cached global-route database, so a route could
not follow synthesis to global route in one session. Run 27's global
route (record 27-grt-link-cluster) left no overflow and read -53.3 ps on
72 endpoints, so its database went straight to the detailed router in the
same session.

Run
===

``make route`` ran in the build folder of record 27-grt-link-cluster
(commit d2b9cd8), on 14 threads, with the router stopped after 15
iterations (``DETAILED_ROUTE_END_ITERATION``). It had cores 0 to 13 to
itself; single-core bench runs used the fifteenth core for most of the
time. The router's log gives the count after each iteration::

    [INFO DRT-0199]   Number of violations = 36624.
    [INFO DRT-0267] cpu time = 10:52:50, elapsed time = 00:48:51, memory = 33561.92 (MB), peak = 36921.67 (MB)
    [INFO DRT-0199]   Number of violations = 3782.
    [INFO DRT-0267] cpu time = 16:39:51, elapsed time = 01:13:42, memory = 34576.65 (MB), peak = 39184.81 (MB)
    [INFO DRT-0199]   Number of violations = 2267.
    [INFO DRT-0267] cpu time = 07:58:19, elapsed time = 00:36:22, memory = 33881.88 (MB), peak = 39184.81 (MB)
    [INFO DRT-0199]   Number of violations = 87.
    [INFO DRT-0267] cpu time = 03:38:44, elapsed time = 00:17:28, memory = 33881.75 (MB), peak = 39184.81 (MB)
    ...
    [INFO DRT-0198] Complete detail routing.
    Elapsed time: 3:07:46[h:]min:sec. CPU time: user 142912.94 sys 1492.28 (1281%). Peak memory: 40125244KB.

The table below sets each iteration beside run 24, which routed run 22's
netlist on the floorplan before the link banks moved.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Iteration
     - Run 27 violations
     - Run 27 time (min)
     - Run 24 violations
     - Run 24 time (min)
   * - 0
     - 36,624
     - 49
     - 36,404
     - 84
   * - 1
     - 3,782
     - 74
     - 3,915
     - 124
   * - 2
     - 2,267
     - 36
     - 2,262
     - 50
   * - 3
     - 87
     - 17
     - 92
     - 22
   * - 4
     - 12
     - 4
     - 12
     - 4
   * - 5
     - 6
     - 2
     - 12
     - 1
   * - 6
     - 6
     - 0.2
     - 1
     - see below
   * - 7 to 15
     - 1
     - 4 in all
     - 1 (to iteration 60)
     - 29 for iterations 6 to 60

Result
======

The stage took 3 hours 8 minutes, fill included, with 38.3 GiB of peak
memory. The counts follow run 24's closely, so the link group neither
helped nor hurt the router. The time is shorter mainly because the router
had its cores to itself (run 24 shared them with two global routes) and
stopped at iteration 15. The one violation left is the same as in run 24,
at the same place::

    violation type: Metal Spacing
        srcs: net:u_aggregator.bit_carry\[1\] inst:u_rx_check.u_station_table.u_macro
        bbox = (287.7320, 225.8400) - (287.7560, 225.8880) on Layer M4

It lies at x = 287.732 um, the pin edge of the station tables, and at
y = 225.84 um, where the receive table meets the transmit table above it.
Both routes ending on this one corner makes it a floorplan matter, so the
tables now stand 2.16 um apart (commit 4426374, after this run).

Synthesis to global route took 62 minutes on 8 threads (record
27-grt-link-cluster), so synthesis to a routed database takes about 4
hours 10 minutes on this machine.

Final stage
===========

With the ECO switched off in the run's checkout, ``make final`` took the
routed database as it was (record 27-eco) and ``make picture`` scaled the
flow's routing view to ``runs/route-27.png``. The flow's final report
(OpenRCX, SS for setup, FF for hold) reads::

    tns max -54.31
    wns max -38.01
    clk period_min = 979.01 fmax = 1021.44

Its worst hold path, at the fast corner, runs from the input
``reg_wdata[7]`` to the register port's ``access_data[7]`` with -6.26 ps.
Fifteen pins exceed the 320 ps slew limit at SS (worst 387 ps). These are
the figures before any repair of the routed database.

Sign-off on the routed layout
=============================

``signoff run --only routing,drc,lvs,antenna`` read the final database
and GDS of the run (``-D flow`` set to its build folder, 8 jobs)::

    N/A   antenna      the kit has no antenna rules
    FAIL  lvs          7 of 8 items passed, 211 s
            fail pending/*: nothing fails under the pending row aare_amsdu:lvs: remove the row
    OPEN  routing      5 of 6 items passed, 1144 s
            fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: inst:u_rx_check.u_station_table.u_macro and u_aggregator.bit_carry[1] at 287.744 225.864 um
    FAIL  drc          3 of 4 items passed, 1154 s
            fail pending/*: nothing fails under the pending row aare_amsdu:drc: remove the row
            note: the deck ran on 168 of the die's 837 windows; --seed draws others
            note: 65556 markers lie in 16 rules that stock blocks break too, and are not judged

LVS (traced metal and vias, since the kit has no LVS deck) and DRC pass,
and routing finds only the router's own violation. The two failures are
the pending rows of run 20, which nothing fails any more, so both rows are
removed and the routing row takes this figure.

``signoff run --only parasitics,corners,slack,clocks,electrical`` on the
same layout read::

    OPEN  electrical   11 of 13 items passed, 285 s
            fail slew/func/SS: 15 pins over; worst _098225_/C 0.3869 ns (at most 0.32), _098224_/Y 0.3728 ns (at most 0.32)
    PASS  parasitics   3 of 3 items passed, 287 s
    OPEN  slack        31 of 36 items passed, 289 s
            fail setup/func/SS: -0.038006 ns (at least 0), u_manager.queue_count[1]$_SDFF_PP0_/QN to u_manager.link_bank[2].link_memory.u_macro/wd_in[13]; 6 of 39518 endpoints miss, by 0.05455 ns in all
            fail hold/func/TT: -0.003137 ns (at least 0), reg_wdata[7] to u_regs.access_data[7]$_DFF_P_/D; 1 of 39518 endpoints miss, by 0.003137 ns in all
            fail hold/func/FF: -0.008473 ns (at least 0), host_tx_data[107] to u_tx_writer.skid_entry[202]$_DFFE_PP_/D; 44 of 39518 endpoints miss, by 0.09803 ns in all
    PASS  corners      11 of 11 items passed, 289 s
    FAIL  clocks       10 of 11 items passed, 987 s
            fail pending/*: nothing fails under the pending row aare_amsdu:clocks: remove the row

The shift mode reads the same, and the clock check passes apart from run
20's pending row, which is removed. Sign-off's setup equals the ECO stage's own
reading before repair to 0.1 ps, and its hold at FF is 0.7 ps worse. The
slack and electrical rows of the pending list take these figures.

Not checked
===========

Sign-off's power and IR-drop groups have not read this layout, and
DRC covered 168 of the die's 837 windows. The violation left is not yet
removed. Antenna repair after routing stays off. The RTL of this run is
that of commit d2b9cd8, before the rate changes of record 27-rtl-rates.
