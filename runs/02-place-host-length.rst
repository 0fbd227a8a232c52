=============================================
Run 02: Placement with Registered Host Length
=============================================

.. sectnum::

Run
===

This run placed commit 9db68c1, in which the cell writer registers the host
inputs before its length arithmetic (run 01). ``make place`` reran every
stage from synthesis in 20 minutes on 8 threads. Timing below is OpenSTA on
``build/flow/place.odb`` with placement parasitics and ideal clocks.

Result
======

Placed setup at the slow corner now misses by under 1 ps on two endpoints,
against the 47 ps allowed at this stage. The table below compares the two
placements.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 01
     - Run 02
   * - Cells after synthesis
     - 69,907
     - 69,963
   * - Flops and clock gates
     - 16,943 and 168
     - 16,891 and 168
   * - Placed cells (no taps)
     - 70,198
     - 70,977
   * - Design area (cells, taps and macros)
     - 37,144 um2, 46%
     - 37,152 um2, 46%
   * - Setup WNS and TNS (SS)
     - -14.4 ps, -71.8 ps
     - -0.89 ps, -1.29 ps
   * - Failing setup endpoints
     - 6
     - 2
   * - Hold WNS (FF, ideal clocks)
     - -12.9 ps
     - -12.8 ps
   * - Overflowed tiles (placer estimate)
     - 1.69%
     - 1.57%
   * - SLVT share
     - 7.4%
     - 6.7%

The repair at placement ended as follows::

    final |       1 |      42 |        4 |      0 |     7 |    +0.0% |   -0.900 |   -26274.0 |       -1.3 |      2 | u_aggregator.station_table.u_macro/wd_in[31]
    [WARNING RSZ-0062] Unable to repair all setup violations.
    tns max -1.29
    wns max -0.89

Worst paths
===========

The three closest path groups are listed below. The full paths are in
``02-place-paths.txt``.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Endpoint
     - Slack
     - Path
   * - Transmit station table ``wd_in[31]``
     - -0.89 ps
     - Its own ``rd_out`` through the 48-bit next-PN increment, 17 levels
       of AND gates, then the write-data select
   * - Link bank 0 ``ce_in``
     - +0.58 ps
     - Its own ``rd_out`` through the free-list pop into the next enable
   * - Packer ``window[182]``
     - +0.93 ps
     - ``record_read`` through the realignment select, 24 levels

The first two are the increment-and-forward loop and the pointer chase that
the plan names as risks. Both start and end at one macro, so the clock tap
of that macro cannot move their slack. The SRAM's clock-to-output (239.8 ps
with the 10% derate) and setup (50 ps) leave 621 ps for the logic. The
increment was mapped as a chain of AND gates without a lookahead, because
synthesis runs without ABC and without the adder map. A lookahead carry, or
an increment from the forward register instead of from the read data, would
give this path margin for the clock tree and routing. The host input paths
of run 01 now have 21 ps of slack.

Hold at the fast corner fails only on the 16 banks' inputs (``ce_in``,
``we_in``, ``wd_in``), by 12.8 ps at most. Each bank-slice register drives its
SRAM pin through one inverter, which is shorter than the SRAM's 50 ps hold.
The clock tree taps the SRAM clocks ahead of their slice registers for this.

Layout
======

``place.png`` shows the placement. Macros are blue, registers are coloured by
unit (buffer orange, manager green, aggregator purple, receive checker cyan,
receive writer olive, transmit writer brown, splitter pink, registers navy),
unnamed gates are grey and pins red. The west column holds little logic,
because the transmit writer and the splitter sit against the central
channel beside the link row.

Not checked
===========

Hold was judged with ideal clocks only. Routing congestion is the placer's
estimate. The early sign-off run and the floorplan check are
reported in the run table.
