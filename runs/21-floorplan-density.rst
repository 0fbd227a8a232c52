=================================================
Run 21: Floorplan for Cell Density and Pin Access
=================================================

.. sectnum::

Cause
=====

In run 20 the detailed router left most of its 62,421 violations after
iteration 0 in a cross of dense logic: the central channel and the two
middle pin channels. The cells took about 13,600 um2, a quarter of the
core that the macros leave free, yet the placement gathered them there,
and the west column and the east column below the station tables stayed
almost empty. ``scripts/density_map.py`` and ``scripts/congestion_map.py``
read the global-route database of trial d2 of run 20 (the flow at commit
6637484, the last one before this run) as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Reading
     - Trial d2 of run 20
   * - Densest 10 um bin of cells
     - 77% at (240, 150) um, 88 bins over 60%
   * - Fullest 10 um bins of routing
     - 96% of M3 at (110, 70) um in the south row's second channel, 94% of
       M2 at (240, 150) um in the central channel
   * - Usage of M2 to M7, core without macros
     - 69.3%, 65.2%, 42.8%, 35.3%, 34.6%, 72.9%

Two windows of 30 by 30 um were cut from that database and routed in
detail, iterations 0 to 2 on 4 threads each: W1 at (105, 45) um over the
second pin channel of the south row, and W2 at (200, 140) um in the central
channel.

Changes
=======

Each trial ran synthesis to global route on 6 threads, on the RTL of
run 20, with the run 20 clock tree scripts.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Trial
     - Change
   * - a
     - Pin channels 22 um instead of 18, the west column 36 um instead of
       44, a halo of 2 um on every SRAM pin edge, placement density 0.45
       instead of 0.60 with one site of padding in global placement (commit
       d985728)
   * - b
     - As a, with the two middle channels 26 um and the outer two 18 um,
       since the middle ones were still the fullest in trial a (commit
       237c3be)

In trial a the incremental global route after the setup repair left one
GCell with 21 wires on 20 tracks and stopped the stage (GRT-0116). In trial
b it stopped on an edge usage that wrapped below zero::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed.
        (429, 243) usage=65535 limit=3100

The same fault had stopped it twice in run 20 (GRT-0228). The stage now
routes the whole block again after the repair instead (``grt_post.tcl``),
which took under 2 minutes and left no overflow.

Results
=======

The figures below come from the trials' own stage logs and from the two
map scripts on their global-route databases.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Run 20 (d2)
     - Trial a
     - Trial b
   * - Densest 10 um bin after placement
     - 61%
     - 43%
     - 43%
   * - Densest 10 um bin after global route
     - 77%
     - 55%
     - 53%
   * - Setup after the tree stage
     - -16.5 ps
     - -51.3 ps
     - -22.6 ps
   * - Extra passes of the first global route
     - 12
     - 10
     - 5
   * - Setup on global routes before repair
     - -130.1 ps
     - -133.1 ps
     - -69.7 ps
   * - Setup and hold after the stage
     - -19.9 ps, -26.7 ps
     - -38.5 ps, -27.9 ps
     - -34.4 ps, -32.5 ps
   * - Fullest 10 um bin of routing
     - 96%, M3
     - 95%, M3
     - 94%, M3
   * - W1 violations, iterations 0, 1, 2
     - 481, 58, 25
     - 316, 25, 19
     - not routed
   * - W2 violations, iterations 0, 1, 2
     - 1,186, 181, 122
     - 522, 52, 34
     - 695, 55, 22

The lower density spreads the logic into both edge columns, and the
densest bins fall from 77% to about 55%. The windows in the central
channel end iteration 2 with a fifth of run 20's violations or fewer. The wider
middle channels gave the tree stage and the first global route an easier
start, but the fullest routing bins are still the middle channels' M3 and
M5, at 91 to 94% in trial b. Trial b's fullest window, W3 at (165, 70) um
over the third channel of the south row, went from 674 to 96 and 89
violations.

Run 21, first pass
==================

The first pass of run 21 is ``make grt`` at commit f544a3e on 8 threads:
the floorplan of trial b with the RTL changes of records 21-rtl-rates and
21-rtl-timing and the tree of record 21-cts-common-trunk. Its figures, from
the stage logs and the two map scripts:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - First pass
   * - Cells after synthesis, and at global route with taps and buffers
     - 76,642 after synthesis (run 20: 73,181), 98,196 at global route
   * - Setup, TNS and hold after the tree stage
     - -17.8 ps, -133 ps, -36.0 ps
   * - Setup on global routes before repair
     - -175.0 ps, 714 endpoints
   * - Setup, TNS and hold after the stage
     - -56.7 ps, -6,003 ps (278 endpoints), -41.6 ps (108 endpoints)
   * - Overflow after the second global route
     - 0
   * - Densest 10 um bin of cells
     - 57% at (120, 180) um
   * - Fullest 10 um bins of routing
     - 95% of M3 at (110 to 120, 80) um, 94% at (110, 130) um
   * - W1 violations, iterations 0, 1, 2
     - 305, 26, 6
   * - W4 at (105, 110) um, violations, iterations 0, 1, 2
     - 509, 56, 34

The cell density and the routing in the central channel hold what the
trials gained (``runs/density-21.png``, ``runs/congestion-21.png``, against
``runs/density-20.png`` and ``runs/congestion-20.png`` of run 20, trial d2).
The second pin channel is the fullest, from the south row up to the first
link pair, whose pins share its column (window W4).

Setup on global routes is worse than in trial b. The two worst classes
(``runs/21-grt-paths.txt``) are new with the RTL of this run:

- From link bank 0's read data through eight gates to link bank 3's
  address, -56.7 ps. The two banks stand 95 um apart in the link row, and
  the read data leaves the SRAM 240 ps after its clock.
- From the transmit writer's ``request_beat`` to bank 13's write data,
  -51.6 ps, through a select that placement buffered as a chain of BUFx2
  and BUFx3 with 36 to 47 loads each (172 ps on one stage).

The hold misses are in the bank slices, the receive checker's PN check, the
receive writer's skid entries and the packer.

The CI rehearsal of the same floorplan then failed the project's floorplan
check::

    FAIL  keep-out       3683 cells inside macro halos, first _069746_

All 3,683 cells, 3,012 of them tap cells, stood east of a mirrored (MY)
macro, between 1 and 2 um from its pin edge. ``macros.tcl`` asked for a
halo of 2 um on the pin edge and 1 um elsewhere, but ``dbBox_create`` takes
a rectangle and orders its corners, so every macro got 1 um on its west side
and 2 um on its east side in the master's frame. The row cut reads the halo
in the master's frame, where the pins are on the west edge, so every pin
edge kept 1 um, in trials a and b and in the first pass, and the back edges
2 um. The floorplan check read the halo in the design's frame and so found
the cells beside the pin edges of the mirrored macros only.

Three changes did not help. A placement blockage over each pin strip left
the row-end cells inside it and failed the placement check (DPL-0033).
``MACRO_ROWS_HALO_X`` of 2 um changed no row, because the row cut takes the
macro's own halo where one is set. A halo written in the master's frame was
ordered in the same way, and the placement came out as in the first pass
(the same setup, TNS and hold after the tree stage). Now every macro has the
pin halo on both its west and east edges, and the rows of the floorplan end
2 um from them (56.916 um beside bank 0, whose pin edge is at 54.88 um). The
floorplan check mirrors halos with the macro. It fails on a copy of the
first pass's placement with bank 0 moved 1.5 um towards its pin-side cells
(406 cells inside macro halos).

Run 21
======

Run 21 with the halos of 2 um on both sides is ``make grt`` at commit
b0a4c36 on 8 threads. Its placement leaves no cell inside a halo, with
setup met on placement estimates and the densest 10 um bin at 44%. After
the tree stage it reads setup -2.4 ps (TNS -8.5 ps) and hold -29.0 ps,
against -17.8 ps (TNS -133 ps) and -36.0 ps in the first pass. Its first
global route needed 14 extra passes and left no overflow, at 25.3% usage
and 1,337,583 um of wire (first pass: 1,220,051 um in trial b), and setup
on global routes read -235.3 ps at 1,629 endpoints before the repair
(first pass: -175.0 ps at 714). The stage was run again from the cached
tree stage in the next session (``make grt``, 36 minutes on 8 threads). Its
setup repair ended at -62.3 ps, and after the second full global route the
stage reads setup -116.7 ps (TNS -17,344.5 ps, 583 endpoints) and hold
-55.5 ps (228 endpoints), against -56.7 ps (TNS -6,002.9 ps, 278 endpoints)
and -41.6 ps in the first pass. The second route loses 54 ps that the
repair had won, where the first pass kept it. The wider halos take 2 um of
each pin channel on every pin edge, and the cells and wires that stood
there move further from the banks that they serve.

The first pass's halos, as the ordered corners left them, were 1 um on
every pin edge and 2 um on the back edge. Its global-route database was
routed in detail in full (record 22-route-first-pass), so that the pin
access of 1 um is judged on routed metal, not on windows.

Not done
========

The link row stays in the central channel. Moving it out would free 42 um
of the channel's height where the middle channels meet it and put the link
banks together, but it moves the link memory away from the buffer manager.
Trial c placed the four link banks and the queue table in the east column
below the station tables, on one short pin channel. It was stopped during
placement to free the machine for the second placement of run 21, and left
no figure. No full detailed route ran in this run, so the violation counts
of the whole die by iteration are not known.
