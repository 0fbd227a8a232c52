=============================================
Run 25: Global Route with the Bounded Arbiter
=============================================

.. sectnum::

Reason
======

Commit 39ed4a8 adds the arbiter flag of review row V1 (record
23-rtl-arbiter) and the style pass of the RTL, constraints and flow
scripts, which changed comments only. Its global-route database is the
start of the next full route, so it was built with ``make grt`` from an
empty build folder, beside run 24's detailed route. The rate RTL of
commit f5935f6 went through the same stages just before (the base build
of record 23-cts-sram-skew), on the same settings.

Run
===

Both builds ran on one core each with 8 flow threads, so their stage
keys and results are those of an 8-thread run. The table below sets them
beside run 22.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Run 22, a3d586c
     - Base build, f5935f6
     - Run 25, 39ed4a8
   * - Tree stage setup / TNS (ps)
     - -17.8 / -133
     - -8.05 / -28.9
     - -15.80 / -128.6
   * - Tree stage hold (ps)
     - -36.0
     - -46.5
     - -38.4
   * - Hold buffers of the tree stage
     - 12,944
     - 10,405
     - 13,183
   * - Before repair on global routes
     - -175.0 ps, 714 endpoints
     - -89.2 ps, 867 endpoints
     - -148.6 ps, 1,536 endpoints
   * - After repair, setup / TNS (ps)
     - -56.7 / -6,003
     - -36.0 / -1,316
     - -168.1 / -16,369
   * - After repair, hold (ps)
     - -41.6
     - -21.4
     - -45.7
   * - Wire length (um), overflow
     - \-, 0
     - 1,284,036, 0
     - 1,316,203, 0
   * - Area at global route
     - 40,098 um2, 50%
     - 40,621 um2, 51%
     - 40,572 um2, 51%

The global-route stage of run 25 reports::

    [INFO FLW-0770] Before setup repair on global routes: setup -148.6 ps, 1536 endpoints
    [INFO FLW-0771] After setup repair on global routes: setup -168.1 ps TNS -16369.3 ps, 382 endpoints; hold -45.7 ps, 379 endpoints

Cause
=====

The netlists differ by the arbiter's 16 flags, yet the placements part
early (run 25 split 30 long clock leaves, the base build 92). A report
session on run 25's global-route database, with global-route parasitics,
names the worst path::

    u_manager.link_bank[0].link_memory.u_macro/rd_out[8] (fakeram7_256x32)   239.8  721.3 v
    _104837_/B1 (AO22x1_ASAP7_75t_R)                                          231.5  952.8 v
    ...
    u_manager.link_bank[1].link_memory.u_macro/addr_in[6] (fakeram7_256x32)          1456.1
    slack (VIOLATED)                                                                 -168.1

The 231.5 ps is the wire from link bank 0's read data pin to the link
read select. The four link banks stand at x = 98, 132, 157 and 192 um,
and the placer put the select's gates for bit 8 at x = 172 to 174 um, so
the pin at x = 106 um drives 68 um of wire (42.4 fF) with no buffer. The
path chases a link entry into the next link address in one cycle, so the
whole distance across the link row falls inside it. Of the 382 failing
endpoints, 82 are link bank pins and most of the rest are the buffer
manager's registers (prefetch entries, free head and count, bank
priority), whose paths were not traced one by one. In the base build,
link bank pins were only 10 of the 120 failing endpoints.

The miss therefore comes from the spread of the link row, not from the
arbiter's flag. Either the four link banks stand side by side, so that no
bank is more than about 20 um from the select, or the select's inputs are
buffered at each bank's pin. Neither was tried in this run.

Not checked
===========

Both builds' failing endpoints were counted by endpoint name only, from
a report session of each. Run 25's database was not routed,
and the tree of record 23-cts-sram-skew was not applied to it here (that
is run 26, which had not finished at this landing).
