===================================================
Run 19: Placement Density and Setup at Global Route
===================================================

.. sectnum::

Aim
===

Run 18 left two causes open (record 18): the detailed router spent its
hour in logic clusters packed to over 90% of their 5 um bins, and setup at
global route read -217.8 ps. Run 19 took the RTL of commit 3d32f31 (the
cell writer's request enable, which followed the freeze for the reason in
record 18) through synthesis, placement, the tree and global routing, with
lower placement density or cell padding, and judged each variant at global
route before any detailed routing. Variants a to f ran from one synthesis
and one floorplan, and g from the same synthesis with the link row moved
(``make grt``, each variant in a work tree of its own with its settings
edited on commit d2f0354; g's edits are those of commit 508c3b6).
Variants d2 to d5 are sessions of their own on the tree of variant d, with
the global route stage's hook changed as given below.

Placement density
=================

Cells take 13,883 um2 of the core's 54,681 um2 of free area (25.4%, global
route of run 18), so the placer has room. At a target density of 0.60, and
no padding, it packed clusters in the central channel to 66% of their
5 um bins at placement (496 bins over 50%), and the tree, the wire buffers
and the delay chains raised them to 93% by global route.

.. list-table::
   :header-rows: 1
   :widths: 10 22 20 16 16 16

   * - Variant
     - Density, padding (global / detail, sites)
     - Placement, densest 5 um bin
     - Setup after the tree (ps)
     - Hold buffers of the tree's repair
     - Global route
   * - 18
     - 0.60, 0 / 0
     - 0.66 (496 bins over 0.5)
     - -0.01
     - 10,741
     - 0 overflow after 13 extra passes
   * - a
     - 0.45, 2 / 1
     - 0.49 (none over 0.5)
     - -25.3
     - 9,339
     - stopped: 38 extra passes, the clock rule dropped on one net
   * - b
     - 0.38, 2 / 1
     - \-
     - -55.4
     - 11,938
     - stopped after about 47 extra passes, as a
   * - c
     - 0.60, 2 / 1
     - 0.60 (25 bins over 0.5)
     - -45.7
     - 14,133
     - stopped: 52 extra passes, as a
   * - d
     - 0.60, 1 / 1
     - \-
     - -5.6
     - 2,062
     - stopped after about 42 extra passes, as a
   * - e
     - 0.60, 0 / 0 (as run 18)
     - as run 18
     - -5.7
     - 11,337
     - stopped: 68 extra passes, clock rules dropped on two nets
   * - f
     - 0.60, 0 / 1
     - \-
     - -25.6
     - 11,476
     - stopped: 64 extra passes, as e
   * - g
     - 0.60, 0 / 0, link row raised 10.8 um
     - \-
     - -13.4
     - 10,374
     - 0 overflow after 25 extra passes
   * - h
     - 0.60, 0 / 1, link row raised
     - \-
     - -16.5
     - 10,769
     - 0 overflow after 28 extra passes
   * - i
     - 0.45, 2 / 1, link row raised
     - \-
     - -35.7
     - 16,397
     - 0 overflow after 12 extra passes

Every variant with the link row against the south bank row stopped
converging in global routing: the spread ones (a to d), and also e, which
has the placement settings of run 18 but the new RTL and the setup repair
described below. Global routing then takes its extra passes for the last
few overflowed edges and, after 30, drops the clock rule of a congested
clock net and starts again (GRT-0273). The runs were stopped once they
had started that. Two congestion passes on the tree of variant a (a session of its
own, congestion allowed) left 1,433 overflowed edges (489 on M4, 902 on
M6), against 57 on the tree of run 18, and 22% more routing demand
(2,058,075 against 1,681,343). Both maps put the overflow in the same
place: horizontal edges at x 100 to 170 um and y 80 to 120 um, the row of
link banks and the queue table above the south bank row. These macros
block M1 to M4, so horizontal wires cross them on M6 alone, and on M2 and
M4 only in the 17 to 18 um channels between them. The floorplan of the
specification routes the crossbar buses over them on M6. A spread
placement puts more of the central logic's wires across that row, and the
row was already at its limit in run 18, which needed 13 extra passes.

Two changes of the global route hook did not cure it on the tree of
variant d: layer adjustments of 0.15 on M4 and 0 on M6 (d2, stopped after
39 extra passes, with the clock rule dropped on 15 nets), and the
double-spacing clock rule on trunk nets only, 979 of 3,149 clock nets (d3,
stopped after 58 extra passes).
The platform's other global router (``-use_cugr``, d5) finished in
22 seconds with 4,815 edges of overflow and setup at -314.0 ps, and was
not taken.

Setup before global routing
===========================

The global route stage's hook splits wires longer than 50 um and adds
delay chains for hold before routing (records 15 and 17). On the tree of
variant d this took setup from -5.6 ps to -70.7 ps, on an input path from
``host_rx_ready`` through four new wire buffers to the splitter's packet
number registers. The resizer warns that a limit under 173 um adds wire
delay (RSZ-0065). Setup repair on the same placement estimates, after the
delay chains, brought it back to -8.3 ps in half a minute (d4). The hook
now repairs setup after the wire split and before the delay chains, which
only take pins with 60 ps of setup slack. In variant e this left +0.2 ps
before global routing, where run 18 had -98.7 ps.

Link row gap
============

Variant g has the settings of e, with the link row and the queue table
10.8 um (five times 2.16 um, so that their M4 pins stay on track) above
the south bank row instead of against it. The placer fills the strip with
cells at 27% of its free area, and horizontal wires can take M2 and M4
there under the row. Global routing converged in 25 extra passes, with no
clock rule dropped, where e did not in 68.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 18
     - Run 19 g
   * - Overflow, usage, wire
     - 0, 21.6%, 1,138,077 um
     - 0, 22.4%, 1,176,903 um
   * - Global route time (stage)
     - 3.2 min (10.4 min)
     - 18.2 min (27.5 min)
   * - Setup before global routing (placement estimates)
     - -98.7 ps
     - +0.2 ps
   * - Setup WNS and TNS (SS), global route
     - -217.8 ps, -42,469 ps
     - -256.4 ps, -36,780 ps, 1,057 endpoints
   * - Hold WNS (global route)
     - -98.5 ps
     - -103.0 ps, 1,406 endpoints
   * - Slew and capacitance violations
     - 274 and 7
     - 192 and 0
   * - Longest clock net against its half perimeter
     - 340.9 um of guides for 96.2 um
       (``clknet_2_1_0_u_rx_check.parse_clk``)
     - 258.2 um for 78.1 um (``delaynet_60_clk``)

The receive checker's clock detour of run 18 is gone: its branch nets now
take about twice their half perimeter. The worst setup path is now a data
path, from the receive writer's request registers in the east column to
bank 1's write-data registers in the north row::

    536.0 ^ u_rx_writer.request_data[34]$_DFFE_PP_/CLK
   1055.1 ^ _081247_/Y (INVx4, 40.1 fF, 226 ps slew, 107.9 ps)
   1601.3 ^ _092720_/Y (OA21x2)
   1611.6 ^ u_buffer.g_bank[1].u_slice.sram_write_data[34]$_DFF_P_/D
   1415.2 ^ capture clock (after the bank's write-data clock gate)
   -256.4   slack (VIOLATED)

It crosses the die through thirteen wire and placement buffers, an
inverter and two gates, and the capture clock comes 62 ps before the
launch clock. The worst hold path is
a scan input of bank 10's write-data registers (-103.0 ps).

The same database timed at SS alone, with global-route parasitics in a
session of its own, reads the same -256.4 ps and -36,780 ps of TNS as the
stage's two-corner session.

The failing setup paths of g, grouped by the registers (or pins) where
they start and end, from the 3,000 worst endpoints in that session:

.. list-table::
   :header-rows: 1
   :widths: 50 14 14

   * - From, to
     - Endpoints
     - Worst (ps)
   * - receive writer's request data, to the bank slices
     - 39
     - -256.4
   * - reset synchronizer, to the read tree's pack and split read data
     - 7
     - -174.8
   * - transmit writer's request cell, to the bank slices
     - 26
     - -157.5
   * - splitter's data read pointer, to its host data registers
     - 102
     - -108.1
   * - packer's request cell, to the bank slices
     - 17
     - -106.5
   * - splitter's request beat, to the bank slices
     - 20
     - -105.9
   * - buffer manager's merge read slot, to the link banks
     - 143
     - -83.9

The largest group is the request crossbar into the bank slices, from all
four requesters, followed by the synchronized reset as a synchronous
reset of wide data registers.

Padding on the raised row
=========================

Variants h and i, launched on commit 508c3b6 once g had converged, add
the padding of f and of a to the raised link row. Both converged.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (global route)
     - g
     - h
     - i
   * - Extra passes, route time
     - 25, 18.2 min
     - 28, 20.9 min
     - 12, 4.3 min
   * - Usage, wire
     - 22.4%, 1,176,903 um
     - 22.9%, 1,207,351 um
     - 25.5%, 1,313,099 um
   * - Setup WNS, TNS (SS)
     - -256.4 ps, -36,780 ps
     - -205.9 ps, -29,889 ps
     - -456.4 ps, -90,168 ps
   * - Hold WNS (endpoints)
     - -103.0 ps (1,406)
     - -68.5 ps (1,279)
     - -35.3 ps (460)
   * - Slew and capacitance violations
     - 192 and 0
     - 391 and 2
     - 220 and 0
   * - 5 um bins over 70%, 80%, 90% of free area
     - 165, 24, 1
     - 170, 4, 0
     - not counted

Padding of one site at legalization (h) took the densest bins below 90%
and most below 80%, with the best setup of the three; the spread placement
of i routes globally with the fewest passes but loses 200 ps of setup on
longer wires. None of the three has been routed in detail yet.

``runs/grt-19h.png`` shows the cells of h after global routing, by area in
1 um bins (white empty, dark blue full, macros grey), drawn by
``scripts/density_map.py`` from the global route database. The strip under
the link row holds cells, and the central logic and the two middle bank
channels are the dense parts. ``runs/19-grt-paths.txt`` is an excerpt of
h's global route report with its worst setup and hold paths. Run 19 has no
routed layout, so it has no picture of routed metal.

Conclusion
==========

The spread placements meant for the detailed router did not get past
global routing, because of the floorplan and not of the placement: the
link row against the south bank row left too little horizontal routing,
and any change that lengthened wires tipped it over. With a 10.8 um strip
under the row (commit 508c3b6, with the setup repair before the delay
chains), global routing converged on run 18's placement settings. Setup
at global route is -256.4 ps, so the rule of judging before detailed
routing still holds the detailed route back; h (-205.9 ps, with padding)
is the best start for the next run. Not done in this run: a detailed
route of any variant, including a cut-down window of h's global route
routed in detail to see whether the padding speeds the router. The RTL
change of commit 3d32f31 went through synthesis, placement and the tree
in every variant; its request path was not read out separately.
