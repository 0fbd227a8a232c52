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

The gcd trials wrote back without a crash. The cause was not found. One
lead is the non-default rule of this block's clock nets, since the
crashing call takes a layer rule; whether gcd's nets carry such a rule was
not checked. Another is to route
the held design in a scratch session read from DEF rather than from the
database and to copy the touched nets' wires back, which avoids the
router's state from the first route altogether.

Not checked
===========

The stage has not finished on a routed database of this block, since its
router crashed in the write-back on run 28. ``drt::check_drc`` on
gcd found 3 markers in one place after the ``eco.tcl`` trial (M2
end-of-line keep-out between two routed nets) and 5 on the flow's own
route, where the router reported none in either. Sign-off's routing check
leaves out such markers at the checker's tile edges, and whether these lie
on one was not examined.
