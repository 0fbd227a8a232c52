===================================================
Run 28: ECO Route with the Untouched Nets Held
===================================================

.. sectnum::

Cause
=====

Run 27's ECO stage (record 27-eco) touched 224 nets, yet its detailed
route took as long for the first tenth of iteration 0 as the full route
took for a third. Its log shows why. Track assignment handled the whole
design again, and the first iteration ripped up every net:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Router step
     - Run 27 route
     - Run 27 ECO, 224 nets touched
   * - Track assignment, vertical wires
     - 470,698
     - 470,982
   * - Track assignment, horizontal wires
     - 354,057
     - 354,247
   * - First tenth of iteration 0
     - 1 min 27 s
     - 7 min 56 s

The same was seen on the flow's own small example (gcd on the ASAP7
platform, one thread). After a hold repair that added 39 buffers, the
router took 127 s in a new session and 123 s in the session of the first
route, against 94 s for the first route itself, and it assigned tracks to
1,604 and 1,602 vertical wires against 1,464. The router of this OpenROAD
build therefore has no incremental mode on a routed database: an ECO route
costs a full route, about three hours for this block.

Fix
===

The ECO stage now makes every net that keeps its wire and has no shape
within ``AARE_ECO_ROUTE_MARGIN`` (1.0 um) of a changed cell a special net
for the route, with its wire copied as special wiring, which the router
only avoids. Its own wire and its guides are detached and kept. Nets of
changed cells, whose wires were removed, and the nets passing near a
changed cell are routed. After the route the special wiring is removed,
and each held net gets its wire and guides back (``eco_hold.tcl``). Two
hazards were met on the way:

- Held nets that keep their guides stop the router (DRT-0218, guide not
  connected to the design), so their guides are cleared for the route and
  made again afterwards.
- The access points saved by the first route crash the router when it
  writes its result (signal 11 in ``dbITerm::setAccessPoint``). All
  preferred access points are cleared before the route, and the router
  makes them anew.

A net held right over a new buffer blocked its pin access and left a
short that the router could not clear, so the nets near a changed cell
are routed again.

The stage also sizes up the driver of every net over its slew limit, in up
to four rounds, before the timing repair, since run 27 left 15 slew pins at
SS (record 27-route). A driver that is already the widest cell of its kind
gets one ``AARE_ECO_SLEW_BUFFER`` (BUFx4) at its output instead. On run
27's routed database with the ECO's own extraction, the stage's reading
found the same 15 pins as sign-off. The first round sized up 3 drivers and
buffered 3 (two OAI22x1 and an AOI21x1), and the second found nothing more
to do. Four pins stayed over the limit by that reading, all on the
buffered nets, whose routed parasitics still describe the old wire until
the stage extracts again after its route.

Trials
======

Every trial below ran on gcd, on one thread, from the flow's routed
database. The last row ran ``eco.tcl`` itself with the fast corner only
and a hold margin of 40 ps, so that the repair had work to do.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Trial
     - Nets routed
     - Track assignment (vertical, horizontal)
     - Router's violations at the end
   * - Full route
     - every net
     - 1,464, 917
     - 0
   * - ECO route, nothing held
     - every net
     - 1,604, 1,021
     - 0
   * - Held, hold margin 30 ps
     - 13 touched
     - 42, 32
     - 0
   * - Held without the 1 um margin, 40 ps
     - 116 touched
     - not read
     - 1 short to a held clock net, still open after 8 iterations
   * - Held with the 1 um margin, 40 ps
     - 116 touched, 306 near
     - 1,484, 945
     - 0
   * - ``eco.tcl``, 40 ps
     - 77 touched, 241 near, 43 held
     - not read
     - 0

In the ``eco.tcl`` trial hold went from +28.6 ps to +41.0 ps against the
40 ps margin, with 19 cells added. On gcd most nets lie within 1 um of a
changed cell, so the trials show that the method works, not what it
saves. On run 27's routed database, holding the nets round 100 cells
spread over the die took 170 s and held 96,800 nets (1,581,972 shapes),
with 6,593 nets near those cells left to the router, and releasing them
took 10 s. The database was routed afterwards by ``design_is_routed``.

The whole stage then ran on run 27's routed database, on one thread and
core 14, beside run 28's route. Its repair read as in record 27-eco
(setup -38.0 ps on 6 endpoints, hold -7.8 ps on 37) and gave::

    [INFO FLW-0805] ECO cells: 111 added, 11 with a new master, 8 with a new footprint or place.
    [INFO FLW-0806] Touched nets: 252, wires removed here: 141
    [INFO FLW-0820] Held for the ECO's route: 99070 nets, 1714733 shapes; 4165 nets near a changed cell are routed again.

The router read 4,484 nets and 99,072 special nets, and the table below
sets its track assignment beside run 27's ECO.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Track assignment
     - Run 27 ECO, nothing held
     - Run 27 ECO, held
   * - Vertical wires
     - 470,982
     - 41,117
   * - Horizontal wires
     - 354,247
     - 33,024

Three minutes into iteration 0 the kernel's out-of-memory killer stopped
this run at 14.7 GB, while run 28's route held 33 GB beside it, so the
time of the held route is still not known.

Run 28
======

Run 28's routed database (record 28-grt, no router violation) went
through the stage on 14 threads as soon as its route ended. Before repair
it read setup -7.0 ps (3 endpoints, TNS -14.4 ps) and hold -4.0 ps (30
endpoints, TNS -44.1 ps), with no pin over its slew limit. One cell sized
up took setup to +0.7 ps, and 81 hold buffers took hold to +3.0 ps, by the
stage's own reading::

    [INFO FLW-0805] ECO cells: 105 added, 1 with a new master, 1 with a new footprint or place.
    [INFO FLW-0820] Held for the ECO's route: 100097 nets, 1684368 shapes; 3938 nets near a changed cell are routed again.

The router then read 4,199 nets and 100,099 special nets and assigned
tracks to 34,288 vertical and 27,423 horizontal wires. The table below
gives its iterations.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Iteration
     - Violations
     - Time
   * - 0
     - 429
     - 12 min 27 s
   * - 1
     - 323
     - 12 min 13 s
   * - 2
     - 325
     - 1 min 39 s
   * - 3
     - 4
     - 1 min 23 s
   * - 4
     - 0
     - under 1 min

The route thus converged in 28 minutes, against 2 hours 44 minutes for
the full route, with a peak of 36.9 GB. The router then crashed while it
wrote its wires back to the database, so the stage left no database::

    [INFO DRT-0180] Post processing.
    Signal 11 received
     2# odb::dbWireEncoder::newPath(odb::dbTechLayer*, odb::dbWireType, odb::dbTechLayerRule*)
     3# drt::io::Writer::updateDbConn(odb::dbBlock*, odb::dbTech*, bool)

The gcd trials wrote back without a crash, and the cause is in the next
section.

Write-back crash
================

The crash came from the clock nets' non-default rule. That rule
(``clock_2s``, made before global routing) has layer rules on M2 to M7
only. The flow's gcd example was routed with the same rule on its 6 clock
nets and then run through ``eco.tcl``, and its held route crashed at the
same call after it had converged (51, 19, 23 and 0 violations). With a
layer rule added to the clock rule on every other routing layer (M1, M8,
M9 and the pad layer), at the layer's own width and spacing, the same ECO
wrote its wires back and released its 271 held nets. The write-back looks
up a net's layer rule for the paths it writes, and on a layer without one
it passes none to the encoder. Which layer the gcd route used there was
not read. The ECO stage now adds those layer rules before its route
(commit 3589dee). They change no width or spacing.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - gcd under the clock rule, held ECO route
     - Rule on M2 to M7
     - Rule on every routing layer
   * - Nets held, nets routed again
     - 271, 32
     - 271, 32
   * - Router's violations by iteration
     - 51, 19, 23, 0
     - 51, 19, 23, 0
   * - Write-back
     - signal 11 in ``dbWireEncoder::newPath``
     - done, held nets released

Run 28 with the fix
===================

The stage ran again on run 28's routed database, on 14 threads, at commit
3589dee. Its repair was that of the crashed attempt, and the router read
4,199 nets and assigned tracks to 34,288 vertical and 27,423 horizontal
wires. It converged in 25 minutes (429, 323, 325, 4 and 0 violations) with
a peak of 37.1 GB, and wrote its wires back. The whole stage took 31
minutes. Its own reading after extraction::

    [INFO FLW-0802] after  setup WNS    -1.1 ps  TNS      -1.1 ps     1 endpoints
    [INFO FLW-0803] after  hold  WNS    -0.2 ps  TNS      -0.2 ps     1 endpoints

Sign-off's layout and timing checks then read the final layout
(``--only slack,clocks,electrical,routing,lvs,antenna``). LVS and the slew
limits passed. Setup read -1.1 ps at SS on one endpoint (the splitter's
data read pointer to its host_rx PN register), and hold -1.5 ps at FF on 13
endpoints, all but two from input ports into the transmit writer's skid
entries (host_tx_data, host_tx_tid, host_tx_sta). Hold at TT passed. The
register clock pin of run 28 stayed over the clock slew limit (99.4 ps at
TT). The routing check did not finish: the kernel's out-of-memory killer
stopped one of its tiles, which ran with a raised OOM score, after the next
ECO had been started beside it. That check has no result for this layout.

Margins and the trunk pin
=========================

Sign-off thus read hold 1.3 ps worse than the stage's own reading, and
setup fell 1.8 ps in the ECO's route, against +0.7 ps before it. The stage
now repairs setup to a margin of 5 ps (``AARE_ECO_SETUP_MARGIN``) and hold
to 6 ps (commit 8dec1aa).

The pin over the clock slew limit, ``u_rx_check.g_skid[0].entry[62]/CLK``,
hangs on a trunk of its tree: the net of ``clkbuf_2_0__f`` of the receive
checker's first skid clock drives seven BUFx12 leaf buffers over 60 um and
this one register, which stands 46 um west of the driver. It is the only
register on a clock net that drives two or more tree cells. Its clock also
arrives first among the port registers (0.345 ns against a mean of 0.379
ns at TT). The stage now moves such a clock pin to the net of the nearest
tree cell on its trunk before the repair, which then times the new clock
(commit eca9018). Here that is ``clknet_leaf_30`` of the same clock, 14.4 um
away, and the nets near the register are routed again.

The stage ran once more on run 28's routed database at commit eca9018, on
14 threads. It moved the pin above, repaired setup to +7.1 ps (15 cells to
a lower Vt, one sized up, three pin swaps) and hold to +6.0 ps with 173
buffers, and added 420 cells in all. The router then read 13,134 nets near
a changed cell, against 4,199 at the smaller margins, and its iterations
took about 20 minutes each at a peak of 40.7 GB (1,257 violations after
iteration 0 and 621 after iteration 1). In iteration 2 it stopped on a pin
without an access point (DRT-1231, the scan enable pin of
``u_rx_check.g_skid[1].entry[8]``, on a held net), and the stage removed
that net's wire and started the held route again, as it is written to do.
The machine was shut down during that second route, so this attempt has no
result. The route near about three times as many nets thus took about
three times as long per iteration.

Not checked
===========

The stage has finished on a routed database of this block once, at the
margins of commit 3589dee; at the larger margins and with the moved clock
pin it has not finished, and sign-off's routing check has no result for
any ECO layout of run 28. Why a held net lost its access point in the
third attempt was not traced. ``drt::check_drc`` on gcd found 3 markers
in one place after the ``eco.tcl`` trial (M2 end-of-line keep-out between
two routed nets) and 5 on the flow's own route, where the router reported
none in either. Sign-off's routing check leaves out such markers at the
checker's tile edges, and whether these lie on one was not examined.
