=============================================
Run 27: ECO Stage on the Routed Database
=============================================

.. sectnum::

Reason
======

The ECO stage repairs setup and hold on the routed database with its own
extraction, legalizes the changed cells and routes the touched nets again.
It had never finished: in run 24 its incremental route was stopped at the
end of a session. Run 27's routed database (record 27-route) was the first
to reach it within the session of its route.

Run
===

``make eco`` ran in run 27's build folder with ``AARE_ECO = 1``, on the
router's 14 threads and cores 0 to 9. The stage's extraction of the routed
database (OpenRCX, the flow's SS and FF corners) reads before repair::

    [INFO FLW-0814] Routing violations before the ECO: 1
    [INFO FLW-0802] before setup WNS   -38.0 ps  TNS     -54.3 ps     6 endpoints
    [INFO FLW-0803] before hold  WNS    -7.8 ps  TNS     -74.7 ps    37 endpoints

The worst setup endpoint is link bank 2's write data, as at global route.
The setup repair (sizing, Vt swap and pin swap) resized 11 cells, 8 of
them up, and swapped 7 pins, and ended at +0.3 ps with no failing
endpoint. The hold repair ran twice, as the table below shows.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Hold margin 10 ps
     - Hold margin 3 ps
   * - Endpoints below the margin
     - 1,430
     - 143
   * - Cells added by the ECO
     - 1,327
     - 99
   * - Nets touched
     - 2,671
     - 224
   * - Incremental route, first tenth of iteration 0
     - 7 min 54 s
     - 7 min 56 s

The first run used the 10 ps margin of the earlier stages. For 37
endpoints below zero it touched 2,671 nets. The stage now takes its own
margin, ``AARE_ECO_HOLD_MARGIN`` = 3 ps, since the routed parasitics are
the final ones and sign-off keeps its own 8 ps hold uncertainty.

Result
======

Both runs were stopped in the first iteration of the incremental route,
and left no ECO database. The router took the same time for the first
tenth of the die with 224 touched nets as with 2,671, so its time does not
follow the size of the change. At that rate one iteration takes about 80
minutes on 10 cores. Both runs also met the same pin without an access
point on a net that the ECO had not touched::

    [ERROR DRT-1231] Pin u_splitter.g_data\[7\].entry\[44\]$_DFF_P_/SE does not have access point

The script then removes that net's wire and routes once more. That net is
the scan enable, which reaches every scan flop, so a second pass would
follow. An ECO stage of about three hours does not fit beside a 3-hour
route in one session.

Next steps
==========

Two changes were not tried. The repair at global route could leave enough
margin that the routed database needs only footprint-keeping changes (Vt
swaps), which touch no wire, and the ECO could then skip its route when no
net is touched. The pin without an access point needs its own look in the
routed database.

Not checked
===========

No ECO database exists, so there is no timing after the ECO's route, and
the repair figures above are the repair's own. Sign-off's routing, DRC
and LVS groups read the layout without the ECO (record 27-route); its
timing groups did not. The final stage and the layout picture of run 27 come from the
routed database without the ECO.
