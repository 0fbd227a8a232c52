====================
Aare-AMSDU Run Table
====================

.. sectnum::

Runs
====

Every implementation run that decided something is listed below, with the
commit of the RTL and scripts that it used. Setup is the worst slack at the
SS corner and hold the worst slack at either corner, after the stage's own
repair. Before the clock tree both are taken with ideal clocks. Overflow is the share of overflowed routing
tiles, from the placer's estimate up to placement and from the global router
after it. Area is the design area of cells, taps and macros, with the
utilization of the core. Each run has its own record, named by its number.

.. list-table::
   :header-rows: 1
   :widths: 14 16 9 9 10 9 9 7 17

   * - Run
     - Commit
     - Stage
     - Setup (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - 01-place-first
     - 09a716c + uncommitted
     - place
     - -14.4
     - -71.8
     - -12.9
     - 1.69%
     - \-
     - 37,144 um2, 46%
   * - 02-place-host-length
     - 9db68c1
     - place
     - -0.89
     - -1.29
     - -12.8
     - 1.57%
     - \-
     - 37,152 um2, 46%
   * - 03-cts-sdc-scope
     - 9db68c1 + uncommitted
     - cts, stopped
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 04-cts-sram-taps, BUFx4
     - 9db68c1 + uncommitted
     - cts
     - -56.7
     - -508
     - -208.8
     - \-
     - \-
     - \-
   * - 04-cts-sram-taps, BUFx12
     - 9db68c1 + uncommitted
     - cts
     - -58.8
     - -135
     - -76.3
     - \-
     - \-
     - 38,728 um2, 48%
   * - 05-cts-gate-balance
     - 9db68c1 + uncommitted
     - cts
     - -35.1
     - -88
     - -26.0
     - \-
     - \-
     - 38,847 um2, 48%
   * - 06-grt-first
     - 9db68c1 + uncommitted
     - grt
     - -67.1
     - -1,511
     - -6.7
     - 0
     - \-
     - 39,009 um2, 49%
   * - 07-place-ungated-ports
     - 85dad3b
     - place
     - +0.73
     - 0
     - -12.76
     - \-
     - \-
     - 37,242 um2, 46%
   * - 08-place-head
     - acded40
     - place
     - +7.82
     - 0
     - -12.75
     - \-
     - \-
     - 37,389 um2, 47%
   * - 09-grt-clock-detour
     - 2cc1e1c
     - grt, stopped
     - -16.8
     - -296
     - -181.3
     - 0
     - \-
     - \-
   * - 10-grt-clock-rule
     - 69ebab6 + tree hooks
     - grt, stopped
     - -55.6
     - -692
     - -169.6
     - 0
     - \-
     - \-
   * - 11-grt-hold-stall
     - 69ebab6 + ffe3429
     - grt, stopped
     - -1.0
     - \-
     - -17.4
     - 0
     - \-
     - \-
   * - 12-grt-repair-crawl
     - 3ca516d
     - cts
     - -0.01
     - -0.01
     - -48.7
     - \-
     - \-
     - \-
   * - 12-grt-repair-crawl
     - 4621082
     - grt, stopped
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
   * - 13-grt-no-route-repair
     - 4621082 + uncommitted
     - grt, stopped
     - -435.9
     - \-
     - \-
     - 0
     - \-
     - \-
   * - 14-first-route
     - 457e0a2
     - grt; route stopped
     - -898.5
     - -132,052
     - -76.7
     - 0
     - \-
     - 39,319 um2, 49%
   * - 15-grt-wire-split
     - 457e0a2 + uncommitted
     - grt
     - -433.7
     - -60,883
     - +3.4
     - 0
     - \-
     - 39,850 um2, 50%
   * - 16-grt-layer-adjustment
     - 457e0a2 + uncommitted
     - grt, trial
     - -165.7
     - -39,629
     - -39.3
     - not read
     - \-
     - \-
   * - 17-grt-make
     - eeecd9a
     - grt
     - -226.3
     - -46,892
     - -107.5
     - 0
     - \-
     - 39,850 um2, 50%
   * - 18-route-clock-spacing
     - 5f7e4b4
     - grt
     - -217.8
     - -42,469
     - -98.5
     - 0
     - \-
     - 39,869 um2, 50%
   * - 18-route-clock-spacing
     - 5f7e4b4
     - final, sign-off
     - -160.1
     - -31,480
     - -72.4
     - \-
     - 30,602
     - 39,869 um2, 50%
   * - 19-grt-placement-density (a)
     - d2f0354, settings of record 19
     - cts
     - -25.3
     - -1,694
     - -56.9
     - \-
     - \-
     - 38,473 um2, 48%
   * - 19-grt-placement-density (b)
     - d2f0354, settings of record 19
     - cts
     - -55.4
     - -4,900
     - -77.4
     - \-
     - \-
     - \-
   * - 19-grt-placement-density (c)
     - d2f0354, settings of record 19
     - cts
     - -45.7
     - -1,752
     - -30.6
     - \-
     - \-
     - 38,352 um2, 48%
   * - 19-grt-placement-density (d)
     - d2f0354, settings of record 19
     - cts
     - -5.6
     - -52
     - -37.7
     - \-
     - \-
     - \-
   * - 19-grt-placement-density (e)
     - d2f0354, settings of record 19
     - cts
     - -5.7
     - -65
     - -50.9
     - \-
     - \-
     - 38,263 um2, 48%
   * - 19-grt-placement-density (f)
     - d2f0354, settings of record 19
     - cts
     - -25.6
     - -261
     - -77.5
     - \-
     - \-
     - 38,263 um2, 48%
   * - 19-grt-placement-density (g)
     - d2f0354 with the changes of 508c3b6
     - cts
     - -13.4
     - -116
     - -33.6
     - \-
     - \-
     - 38,244 um2, 48%
   * - 19-grt-placement-density (g)
     - d2f0354 with the changes of 508c3b6
     - grt
     - -256.4
     - -36,780
     - -103.0
     - 0
     - \-
     - 39,888 um2, 50%
   * - 19-grt-placement-density (h)
     - 508c3b6, padding of record 19
     - cts
     - -16.5
     - -90
     - -43.4
     - \-
     - \-
     - 38,244 um2, 48%
   * - 19-grt-placement-density (h)
     - 508c3b6, padding of record 19
     - grt
     - -205.9
     - -29,889
     - -68.5
     - 0
     - \-
     - 39,980 um2, 50%
   * - 19-grt-placement-density (i)
     - 508c3b6, padding of record 19
     - cts
     - -35.7
     - -774
     - -32.1
     - \-
     - \-
     - 38,456 um2, 48%
   * - 19-grt-placement-density (i)
     - 508c3b6, padding of record 19
     - grt
     - -456.4
     - -90,168
     - -35.3
     - 0
     - \-
     - 40,464 um2, 50%
   * - 20-grt-setup-repair (b)
     - a7ed6ee, on the tree of 19 (h)
     - grt
     - -18.8
     - -169
     - -28.6
     - 0
     - \-
     - 39,538 um2, 49%
   * - 20-grt-setup-repair (c2)
     - 1004e77, on the tree of 19 (h)
     - grt
     - -19.7
     - -302
     - -28.6
     - 0
     - \-
     - \-
   * - 20-grt-setup-repair (d2)
     - 6637484, on the tree of 20
     - grt
     - -19.9
     - -250
     - -26.7
     - 0
     - \-
     - \-
   * - 20-grt-setup-repair
     - a7ed6ee
     - cts
     - -16.5
     - -90
     - -43.4
     - \-
     - \-
     - 38,244 um2, 48%
   * - 20-grt-setup-repair
     - a7ed6ee
     - grt
     - -18.8
     - -169
     - -28.6
     - 0
     - \-
     - 39,538 um2, 49%
   * - 20-grt-setup-repair
     - a7ed6ee
     - final, sign-off
     - -43.8
     - -1,006
     - -8.7
     - \-
     - 30,980
     - 39,546 um2, 49%
   * - 21-floorplan-density (a)
     - d985728, RTL of run 20
     - cts
     - -51.3
     - -798
     - -37.4
     - \-
     - \-
     - 38,387 um2, 48%
   * - 21-floorplan-density (a)
     - d985728, RTL of run 20
     - grt
     - -38.5
     - -1,338
     - -27.9
     - one GCell
     - \-
     - 39,664 um2, 49%
   * - 21-floorplan-density (b)
     - 237c3be, RTL of run 20
     - cts
     - -22.6
     - -610
     - -16.4
     - \-
     - \-
     - 38,399 um2, 48%
   * - 21-floorplan-density (b)
     - 237c3be, RTL of run 20
     - grt
     - -34.4
     - -1,257
     - -32.5
     - 0
     - \-
     - 39,745 um2, 49%
   * - 21-floorplan-density, first pass
     - f544a3e
     - cts
     - -17.8
     - -133
     - -36.0
     - \-
     - \-
     - 38,928 um2, 48%
   * - 21-floorplan-density, first pass
     - f544a3e
     - grt
     - -56.7
     - -6,003
     - -41.6
     - 0
     - \-
     - 40,098 um2, 50%
   * - 21-floorplan-density
     - b0a4c36
     - cts
     - -2.4
     - -9
     - -29.0
     - \-
     - \-
     - 38,945 um2, 48%
   * - 21-floorplan-density
     - b0a4c36
     - grt
     - -116.7
     - -17,345
     - -55.5
     - 0
     - \-
     - 40,038 um2, 50% before the repair
   * - 22-route, clock cluster trial
     - a3d586c + uncommitted
     - cts
     - -27.7
     - -38
     - -19.9
     - \-
     - \-
     - 38,925 um2, 48%
   * - 22-route
     - a3d586c
     - cts
     - -17.8
     - -133
     - -36.0
     - \-
     - \-
     - 38,928 um2, 48%
   * - 22-route
     - a3d586c
     - grt
     - -56.7
     - -6,003
     - -41.6
     - 0
     - \-
     - 40,098 um2, 50%
   * - 22-route
     - a3d586c
     - route, stopped in iteration 3
     - \-
     - \-
     - \-
     - \-
     - 2,262 after iteration 2
     - \-
   * - 24-route
     - a3d586c
     - route, 60 iterations
     - \-
     - \-
     - \-
     - \-
     - 1 (router's count)
     - \-
   * - 23-cts-sram-skew, base build
     - f5935f6
     - cts
     - -8.05
     - -28.9
     - -46.5
     - \-
     - \-
     - 39,423 um2, 49%
   * - 23-cts-sram-skew, base build
     - f5935f6
     - grt
     - -36.0
     - -1,316
     - -21.4
     - 0
     - \-
     - 40,621 um2, 51%
   * - 23-cts-sram-skew
     - d42f06f
     - cts
     - -7.47
     - -26.6
     - -46.5
     - \-
     - \-
     - 39,423 um2, 49%
   * - 23-cts-sram-skew
     - d42f06f
     - grt
     - -31.9
     - -743
     - -19.6
     - 0
     - \-
     - 40,619 um2, 51%
   * - 25-grt-link-mux
     - 39ed4a8
     - cts
     - -15.8
     - -129
     - -38.4
     - \-
     - \-
     - 39,424 um2, 49%
   * - 25-grt-link-mux
     - 39ed4a8
     - grt
     - -168.1
     - -16,369
     - -45.7
     - 0
     - \-
     - 40,572 um2, 51%
   * - 26, stopped in repair
     - 204ec22
     - grt
     - -144.8 before repair
     - \-
     - \-
     - 0
     - \-
     - \-
   * - 27-grt-link-cluster
     - d2b9cd8
     - grt
     - -53.3
     - -426
     - -6.7
     - 0
     - \-
     - 40,673 um2, 51%
   * - 27-route
     - d2b9cd8
     - route, 15 iterations
     - \-
     - \-
     - \-
     - \-
     - 1 (router's count)
     - \-
   * - 27-eco, stopped in its route
     - d2b9cd8
     - eco
     - +0.3 by its own repair
     - \-
     - +3.0 by its own repair
     - \-
     - \-
     - \-
   * - 28-grt
     - 4426374
     - grt
     - -15.6
     - -263
     - -4.0
     - 0
     - \-
     - 40,804 um2, 51%
   * - 28-route, stopped by the kernel
     - 4426374
     - route, iteration 1
     - \-
     - \-
     - \-
     - \-
     - 34,306 after iteration 0 (router's count)
     - \-
   * - 28-route, second start
     - 4426374
     - route, 8 iterations
     - \-
     - \-
     - \-
     - \-
     - 0 (router's count)
     - \-
   * - 28-final, without the ECO
     - 4426374
     - final, sign-off
     - -7.0
     - -14.4
     - -6.4
     - \-
     - 0 (sign-off's routing check)
     - \-
   * - 28-eco, crashed in its write-back
     - dfe4f59 on 28-route
     - eco
     - +0.7 by its own repair
     - \-
     - +3.0 by its own repair
     - \-
     - 0 (router's count)
     - \-
   * - 28-eco, with the write-back fix
     - 3589dee on 28-route
     - eco, sign-off's slack check
     - -1.1
     - -1.1
     - -1.5 (FF)
     - \-
     - 0 (router's count)
     - \-
   * - 28-eco, hold margin 6 ps, cut off
     - eca9018 on 28-route
     - eco, second held route
     - +7.1 by its own repair
     - \-
     - +6.0 by its own repair
     - \-
     - 621 after iteration 1 (router's count)
     - \-
   * - 29-grt, from an empty build folder
     - e28c0dd
     - grt
     - -15.6
     - -263
     - -4.0
     - 0
     - \-
     - 40,804 um2, 51%
   * - 29-route
     - e28c0dd
     - route, 8 iterations
     - \-
     - \-
     - \-
     - \-
     - 0 (router's count)
     - \-
   * - 29-eco, final, sign-off's slack check
     - e28c0dd
     - eco, final
     - met (+3.96 in the final report)
     - 0
     - -0.2 (FF, 1 endpoint)
     - \-
     - 0 (router's count)
     - \-
   * - 30-eco, held wiring with patches, stopped
     - fb9e585 on 29-route
     - eco, first route
     - \-
     - \-
     - \-
     - \-
     - 1,898 after iteration 1, then DRT-1231 (router's count)
     - \-
   * - 30-eco, check round
     - f49ee8b on 29-route
     - eco, first route and check round 1
     - +4.0 by the round's extraction
     - 0
     - -0.2 (1 endpoint) by the round's extraction
     - \-
     - 0 after the first route; 1,028 checker markers, 283 on nets the ECO routed; 4 after the round's route of 7,506 nets (router's count), stage stopped
     - \-
   * - 31-place, scan_en timed at 470 ps in the flow, stopped (commit not kept)
     - \-
     - place
     - -175.0 (placement repair)
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 31-grt, from an empty build folder
     - 10f6285
     - grt
     - -7.9
     - -104.8
     - -6.1
     - 0
     - \-
     - 39,644 um2, 49% (tree stage)
   * - 31-route, detailed route, then the ECO stage to check round 1
     - 10f6285
     - eco
     - +8.0 by the stage's extraction
     - 0
     - +2.8 after the ECO's first route, by the stage's extraction
     - \-
     - 0 after the detailed route (router's count); 1,034 checker markers at check round 1, 894 between held nets alone
     - 48.00% at the floorplan
   * - 31-route, ECO check round 1 stopped (FLW-0810)
     - 10f6285
     - eco
     - +8.0 by the stage's extraction
     - 0
     - +2.8 before the round, by the stage's extraction
     - \-
     - 15 metal spacing violations against clock nets after the round's route (router's count), no layout
     - \-
   * - 31-final, ECO stage off
     - 3cfcec3 (sources of 10f6285)
     - final
     - +8.0 (sign-off, SS)
     - 0
     - -7.8 (sign-off, FF, 52 endpoints)
     - \-
     - 0 markers (sign-off routing check)
     - 48.00% at the floorplan
   * - 31-signoff, full sign-off run on 31-final (SIGNOFF OPEN)
     - 3bd9992 (layout from the sources of 10f6285)
     - final
     - +8.0 (sign-off, SS)
     - 0
     - -7.8 (sign-off, FF, 52 endpoints)
     - \-
     - 0 (sign-off routing and DRC)
     - 14,863 um2 of cells, 25,632 um2 of macros
   * - 31c, ECO stage by Vt swaps alone, full sign-off run
     - 67b0209 (flow; sources of 10f6285)
     - final
     - +8.0 (sign-off, SS)
     - 0
     - -3.2 (sign-off, FF, 5 endpoints)
     - \-
     - 0 (sign-off routing and DRC)
     - 14,863 um2 of cells, 25,632 um2 of macros
   * - 31-eco, ECO stage with no check round (uncommitted setting)
     - 3cfcec3 (sources of 10f6285)
     - final
     - +8.0 (sign-off, SS)
     - 0
     - +2.8 (sign-off, FF)
     - \-
     - 62 corner-spacing markers (sign-off routing check)
     - 48.00% at the floorplan
   * - 32-route, first start, hold chains on global routes at 10 ps, stopped
     - 028da66
     - grt
     - -32.5
     - -621.6
     - -4.2
     - \-
     - \-
     - 48.02% at the floorplan
   * - 32-route, second start, Vt swaps on global routes, stopped
     - 7989aea
     - grt
     - -12.6
     - -66.7
     - -41.7
     - \-
     - \-
     - 48.02% at the floorplan
   * - 33, run 31's route with capture-side Vt swaps, full sign-off run
     - 31b0c03 (flow; sources of 10f6285)
     - final
     - +6.2 (sign-off, SS)
     - 0
     - +1.9 (sign-off, FF)
     - \-
     - 0 (sign-off routing and DRC)
     - 14,863 um2 of cells, 25,632 um2 of macros
   * - 34-grt, receive rate change of record 32-rtl-rates, stopped
     - 31b0c03 (flow; patch 32-b12-alloc-rank)
     - grt
     - -56.6
     - -464.9
     - -24.2
     - 0
     - \-
     - 48% at the floorplan
   * - 35, run 33's layout, full sign-off run with the share weight and
       the kept rows at 12 banks
     - f972e9c (sources; layout of run 33)
     - final
     - +6.2 (sign-off, SS)
     - 0
     - +1.9 (sign-off, FF)
     - \-
     - 0 (sign-off routing and DRC)
     - 14,863 um2 of cells, 25,632 um2 of macros
   * - 36-grt, transmit rate changes, from an empty build folder
     - 07ca4c8
     - grt
     - -11.9
     - -89.3
     - -7.4
     - 0
     - \-
     - 41,183 um2, 51% (grt); 48.27% at the floorplan
   * - 36-route, detailed route of 36-grt, stopped in iteration 1
     - 07ca4c8
     - route
     - \-
     - \-
     - \-
     - \-
     - 36,503 after iteration 0 (router)
     - \-
   * - 36b-grt, run 36 with the fix of review rows Z1 and Z2, stopped
     - cc9a240
     - grt
     - -22.6
     - -512.8
     - -11.2
     - 0
     - \-
     - \-

Runs 07 and 08 place the RTL that followed the clock-tree and global-route
findings of runs 05 and 06. Run 08 is the placement of the CI rehearsal of
its commit. Runs 09 and 10 were stopped in global route, where hold repair
did not converge: the global router lengthened the clock tree's nets far
beyond the wire estimate that the tree was built on (records 09 and 10).
Runs 11 to 13 close that with a clock wire rule and show that the stock
repairs after global routing stall or crawl on this block. Run 14 routes
the frozen RTL without repair on global routes, as a first full pass.
Runs 15 and 16 are trials at global route towards closing it, and run 17
is the same flow through make. Run 18 is the first full pass to GDS and a
full sign-off run, with the detailed router stopped after its first
iteration; its DRC column is the detailed router's violation count as
sign-off reads it. Run 19 takes the RTL change after the freeze (commit
3d32f31) through the tree in nine variants of placement density, padding
and macro placement. Only the variants whose link row stands 10.8 um above
the south bank row (g, h and i) converged in global routing; the other
global routes were stopped (record 19). Run 20 repairs setup on global-route
parasitics after global routing and splits wires at 100 um. Its trials b,
c2 and d2 are global routes alone, and the run itself is ``make signoff``
in a clean clone of commit a7ed6ee, with the detailed router again stopped
after its first iteration (record 20). Run 21 takes the RTL changes for
the rates and for run 20's worst paths, the new floorplan and the tree of
one trunk through global routing with ``make grt`` (records
21-floorplan-density and 21-cts-common-trunk). Its trials a and b are the
floorplan on run 20's RTL and tree scripts, on 6 threads. Its first pass
and its trials kept only 1 um between cells and the SRAM pin edges instead
of 2 um, because the halo's corners were ordered (record
21-floorplan-density). Run 21 was started again with 2 um on both sides of
every macro (commit b0a4c36); its global route, finished in the next
session from the cached tree stage, reads far worse timing than the first
pass. The first pass's global-route database was then sent to the detailed
router, but that session ended during iteration 0 and left no result. Run
22 takes the first pass's halos back by commit a3d586c and rebuilds every
stage from an empty build folder with ``make grt`` and ``make route``. Its
tree and global-route stages repeat the first pass to the last digit, and
its detailed route fell to 2,262 violations in three iterations before it
was stopped for the landing (record 22-route). Run 23 takes the RTL of record
22-rtl-rates through global route twice on one placement: a base build with
the tree of run 22, and commit d42f06f with the link banks on one shared
tap buffer (record 23-cts-sram-skew). Run 25 takes commit 39ed4a8, with
the bounded arbiter of record 23-rtl-arbiter, through global route from an
empty build folder, and misses by -168.1 ps on a link read select that the
placer put 68 um from link bank 0 (record 25-grt-link-mux). Run 24 is
the first detailed route to finish: started from run 22's global-route
database, it repeated run 22's first three iterations exactly and ended
after 5 hours 14 minutes with one M4 spacing violation (record 24-route).
Run 26 rebuilt run 25 with the shared link-bank tap and was stopped in
its repair on global routes. Run 27 stands the four link banks side by
side and reads -53.3 ps with TNS -426 ps at global route (record
27-grt-link-cluster). Its database went to the detailed router in the
same session, which ended after 15 iterations and 3 hours 8 minutes with
the one violation of run 24 at the same corner of the station tables
(record 27-route). Its ECO stage repaired setup and hold by its own
reading, but its incremental route was stopped in its first iteration and
left no database (record 27-eco). Run 28 takes the rate RTL of record 27-rtl-rates, 12 um
link pin channels and the station tables 2.16 um apart through global
route, which reads -15.6 ps with TNS -263 ps (record 28-grt). Its
detailed route was stopped by the kernel's out-of-memory killer in
iteration 1 and started again, and the second start ended after 8
iterations and 2 hours 44 minutes with no violation (record 28-grt). Its
ECO stage routed its changes with the untouched nets held in 28 minutes,
but the router crashed while writing its wires back (record 28-eco-hold).
The final stage then ran without the ECO, and sign-off's layout and
timing groups read that layout (record 28-grt). Record 28-eco-hold shows
that the router's ECO route redid the whole die and how the ECO stage now
holds the nets away from its changes. With the clock rule given a layer rule on every
routing layer, the ECO stage wrote its held route back (commit 3589dee),
and sign-off's slack check read that layout at setup -1.1 ps and hold
-1.5 ps at FF. A third attempt at larger margins (commit eca9018) was cut
off by a machine shutdown in its second held route (record 28-eco-hold). Run 29
rebuilds every stage from an empty build folder with ``make signoff`` at
commit e28c0dd, repeats run 28's global route and detailed route, and
takes the ECO stage with a hold margin of its own on port paths to a final
layout on which sign-off's setup passes and hold misses by 0.2 ps on one
endpoint (record 29-clean-build). Run 30 traces run 29's routing markers and its
hold miss to the ECO stage's held wiring and the repair's estimate, and
adds check rounds to the ECO stage that read the released layout with the
router's checker and its own extraction (record 30-eco-check). Run 31
builds the RTL of record 31-rtl-fixes with the SRAM check derate and
``scan_en`` timed, from an empty build folder, to global route with no
overflow at -7.9 ps (record 31-grt), and routes it with no violation; its
ECO stage's route left spacing markers, so the final layout was made
without it (record 31-route). Run 31c keeps the ECO stage's Vt swaps
without a route, and the full sign-off runs on both layouts leave only
hold and four rates open (record 31-signoff). Run 32 builds the current
RTL and was stopped twice at global route (record 32-route). Run 33 takes
run 31's route through an ECO stage that also swaps Vt at the capture side
of the paths from the input ports, and its full sign-off run leaves only
four rates open (record 33-eco). Run 34 lays out the receive rate change
of record 32-rtl-rates and was stopped at global route (record 34-grt).
Run 35 is the full sign-off run on run 33's layout with the bench's share
weight and the kept rows at 12 banks, whose RTL equals run 33's at 16 banks
(record 35-rtl-rates). Run 36 lays out the transmit changes of record 36-rtl-rates from an
empty build folder to global route, and its detailed route was stopped in
iteration 1, where it would not have ended within the session (record
36-route). Records 31-rtl-rates and 32-rtl-rates hold the rate
attempts that are not in the RTL.

Checks
======

The checks that CI runs on the placed database gave the results below.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Run
     - Check
     - Result
   * - 02-place-host-length
     - ``signoff run --early``
     - SIGNOFF PARTIAL, lock, placement, exceptions, constrained and sdc
       passed (73,886 endpoints timed, 2 exceptions)
   * - 02-place-host-length
     - ``scripts/check_floorplan.py``
     - PASS, 13 of 13 checks (12 chains of 1,407 to 1,408 flops)
   * - 08-place-head
     - ``signoff run --early``
     - SIGNOFF PARTIAL
   * - 08-place-head
     - ``scripts/check_floorplan.py``
     - PASS, all items (12 chains of 1,437 to 1,438 flops)
   * - 20-grt-setup-repair
     - ``signoff run --early``
     - SIGNOFF PARTIAL, lock, placement, exceptions, constrained and sdc
       passed
   * - 20-grt-setup-repair
     - ``scripts/check_floorplan.py``
     - PASS, all items (12 chains of 1,437 to 1,438 flops)

Bank latency
============

``runs/bank_latency.csv`` is written by ``scripts/bank_latency.py`` (``make
latency RUN=N``) and names the run whose final netlist it measured. It gives,
for every bank and both read ports, the cycles from the registered request
to the port output register. On the final netlist the bench drives frames
at the block's ports and times every read without a bank conflict from its
request register. On the RTL of the buffer alone it also times reads that
meet a write or the other read port on the same bank. Run 20's final
netlist reads every bank in 5 cycles from both read ports, as the RTL does.

Analyses
========

Three records analyse run 20's final database without changing it. Record
21-handoff-views holds the checks of the hand-off views written from it.
Record 21-ir-drop compares the static IR drop of the flow's final report,
of sign-off and of the specification's own assumptions. Record
22-views-derates writes its timing models again with the block's derates.
