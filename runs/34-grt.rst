===============================================
Run 34: Global Route of the Receive Rate Change
===============================================

.. sectnum::

Setup
=====

Run 34 lays out the RTL of the receive rate change of record
32-rtl-rates (``runs/32-b12-alloc-rank.patch``: kept rows after each
quad's free-list head, and a higher rank for a full splitter free queue at
its link bank) on the flow of commit 31b0c03, from an empty build folder,
with ``make grt`` on 8 threads while other jobs shared the machine.
Synthesis to the global-route database took 58 minutes. The change is not
in the RTL of this commit.

Results
=======

The global route has no overflow on any layer (23.7% of the routing
resources used). Timing after the repair on global routes is far from
run 31's, so the detailed route was not started::

    [INFO FLW-0762] Hold chains before global routing: 2376 BUFx2
    [INFO FLW-0770] Before setup repair on global routes: setup -80.0 ps, 836 endpoints
    [INFO FLW-0771] After setup repair on global routes: setup -56.6 ps TNS -464.9 ps, 46 endpoints; hold -24.2 ps, 317 endpoints

The table compares the stage's own figures with run 31's (record 31-grt).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 31 (commit 10f6285)
     - Run 34 (change of record 32-rtl-rates)
   * - Setup before the repair on global routes
     - -63.3 ps, 565 endpoints
     - -80.0 ps, 836 endpoints
   * - Setup after it
     - -7.9 ps, TNS -104.8 ps, 39 endpoints
     - -56.6 ps, TNS -464.9 ps, 46 endpoints
   * - Hold after it
     - -6.1 ps, 28 endpoints
     - -24.2 ps, 317 endpoints
   * - Hold chains before global routing
     - 2,620 BUFx2
     - 2,376 BUFx2
   * - Cells after global route
     - 102,342
     - 103,743

The stage's report gives the worst path before the repair, from
``u_tx_writer.request_beat[1]`` to ``u_manager.outstanding[19]`` (-80.0 ps
at SS). It runs through 22 cells, into the manager's reservation count, which
the change does not touch, and its capture register is clocked 88 ps
before its launch register.

The global-route databases of runs 31 and 34 were then timed alike at SS
in OpenROAD (not committed), with the tree propagated and wires estimated
from placement, which reads both less pessimistically than the stage. Run
31 read -5.3 ps and run 34 -36.4 ps. Paths through the link memories,
whose write data and enables the change drives, were among the worst in
both (-4.1 ps in run 31, -6.6 ps in run 34). Run 34's worst endpoints lie
elsewhere: the reservation count from the transmit writer (-36.4 ps), the
receive checker's clock gate enable (-14.6 ps), the splitter's cell read
pointer (-13.1 ps) and ``host_rx_ready`` into the splitter's PN register
(-12.1 ps), none of which the change touches. The loss therefore comes
with the placement and tree that followed the change rather than from its
own paths, as run 32, whose RTL is proved equal to run 31's, read 27 ps
worse than run 31 at global route (record 32-route). This was not traced
further.

Review of the change
====================

The change was reviewed from the requirements and the changed
specification, with a probe bound into bench builds (Verilator, not
committed) that compared the kept rows, heads and counts of every quad with
a model and a shadow of the link memory in each cycle. On all twelve bench
runs at 16 and at 12 banks it found no fault among 1,349,142 allocations
and 1,345,061 frees, 15,879,519 kept rows compared. It reports a fault on
a copy in which a free in the cycle of an allocation from a kept row links
the old head. The sign-off bench passed 15 of 15 items on the change
(96-byte 85.27%), and ``make bench12`` missed the three alone and
one-frame figures that ``signoff/pending`` lists.

The review found one weakness and three gaps:

- A grant to the full splitter free queue moves the link bank's round-robin
  pointer past it, so the clients after it rank from the lowest in the next
  cycle. In a harness of the buffer manager alone at 16 banks, with a
  quad-0 splitter free and a quad-0 receive link write offered in every
  cycle, a packer free queued in cycle 1,089 was granted in cycle 1,281,
  against 1,091 on the parent. At the block's ports this was not produced;
  at 12 banks the longest packer free wait in the bench grew from 16 to 30
  cycles. A grant out of turn should leave the pointer alone, or the
  specification should state the wait.
- The specification does not say that a quad gains a kept row only from a
  free onto a list that is not empty. No row was kept in 28% of the
  quad-cycles at 16 banks.
- The change alters the 16-bank logic (``make rtl-equiv`` fails on 138 of
  63,590 compare points, all in the manager), so it needs a layout of its
  own, as this run is.
- Its timing is not established: it adds paths from the allocation's quad
  search into the link write data, and from the splitter queue's count
  through the grant into the link memories' enables.

Surviving mutant
================

The mutant check on the change catches 28 of 30 mutants. Besides the
walker's ``close_valid`` reset, mutant 19 of that draw survives: the
condition of the manager's quad search stuck at 0 at step 0 from quad 0 of
the receive writer's search. A receive writer at quad 0 then takes cells
from quads 1 to 3 alone while they can give one. On the RTL the ``alone``
run catches it, because the ``sec_rx`` short-MPDU rate falls to 98.35% to
98.60%; with the kept rows that rate stays at 100.00%. The phases of the
``quota`` run with one quad left drive ``host_tx`` alone, and they still
catch the mutant that they were written for (mutant 30 in this draw).

A receive fill at the end of the ``quota`` run, written from the
specification, catches it (``runs/34-receive-fill-test.patch``, on the
RTL of the change). From reset, with ``sec_tx`` and ``host_rx`` held,
8,192-byte MPDUs take as many cells as all quads but one hold, which leaves
free cells in every quad, and then a 4,096-byte MPDU and 60 MSDUs of 65 to
80 bytes go in together, each stream held to the all-stream rate. On the
change it reads ``host_tx`` 97.09% and ``sec_rx`` 99.61%, and the mutant
fails it::

    BENCH FAIL test quota cycle 67285: receive fill of 768 cells, then both writers: host_tx 68.81% and sec_rx 51.93%, below 85% with free cells in every quad

With the phase the mutant check catches 29 of 30 (20 of 20 in control),
the one survivor being the walker's reset, which is proved equivalent.
The phase adds about 7,100 cycles to the ``quota`` run (70,492 of its
80,000). On the RTL of this commit, the bench with the phase
(``signoff run --only lock,design,bench``) passes 15 of 15 items with the
same rate figures. Coverage and the mutant check were not run with it
there, and the phase is not in this commit's bench.

Not run
=======

The detailed route, the ECO stage and sign-off did not run on run 34.
Gate-level runs, ``make model`` and the unit benches did not run on the
change.
