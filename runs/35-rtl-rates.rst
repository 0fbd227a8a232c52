==================================================
Run 35: Share Weight and Kept Rows at 12 Banks
==================================================

.. sectnum::

Host-side weight
================

Until commit eef2777 the bench counted each MSDU on ``host_tx`` and
``host_rx`` at (``len`` + 2)/16 beats. An MPDU of one 96-byte MSDU takes 7
beats on ``sec_rx`` and 7 splitter reads, while its MSDU counted 6.125, so
``host_rx`` could read at most 87.5% where nothing stalled it beyond the
frame format. On ``host_tx`` an A-MSDU of one 63-byte MSDU takes 5 beats on
``sec_tx`` for 4.06 of ``host_tx`` weight.

Since commit eef2777 an MSDU counts its share of its A-MSDU's or MPDU's
count, in proportion to its subframe's bytes (specification, section
Throughput). A ``host_tx`` MSDU is credited when its A-MSDU starts on
``sec_tx``, to the window that counted its beats. At a window's end the
generators stop, and the ``host_tx`` rate waits for every MSDU with beats
in the window (section Rate draws). The RTL equals that of commit 10f6285
at 16 banks in both columns of the table below, from the sign-off bench
(``signoff run --only lock,design,bench``).

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure at 16 banks
     - (``len`` + 2)/16, run 33's full run
     - Share weight, commit f972e9c
   * - ``rate_all_min_pct``
     - 99.22
     - 99.23
   * - ``rate_60byte_min_pct``
     - 89.90
     - 89.90
   * - ``rate_96byte_min_pct``
     - 81.26
     - 86.37
   * - ``rate_128byte_min_pct``
     - 96.93
     - 96.93
   * - ``rate_130byte_min_pct`` (new step)
     - \-
     - 88.74
   * - ``rate_1subframe_min_pct``
     - 71.10
     - 71.10
   * - ``rate_short_min_pct`` (no target)
     - 48.86
     - 49.26
   * - ``rate_alone_sec_tx_1subframe_pct``
     - 68.12
     - 68.12
   * - ``rate_alone_host_tx_short_pct``
     - 99.79
     - 99.79
   * - Other alone figures
     - 100.00
     - 100.00

A review of the bench change from the specification found that an MSDU
still arriving at a window's end was not waited for, since it joined the
count of unsettled MSDUs only at its last beat. The deep-queue step then
read 99.34% where the share weight gives 100%. The fix in commit e4b807d
counts an MSDU from its first beat in the window. The review also found
that figures printed with two decimals could round up onto a target, so
they now print with six, and that the workload's largest-A-MSDU line did
not restart in each draw.

In the first version the traffic went on while ``host_tx`` settled. The
full sign-off run from commit 874c277 then failed only gatesim, because
the ``stress`` run had grown from 1,019,451 to 1,382,354 cycles and gave
no verdict on the final netlist within 20 minutes::

    FAIL  gatesim      22 of 24 items passed, 3246 s
            fail final/test=stress: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes

Since commit f972e9c the generators stop at the window's end, so the
settling lies within the drain that follows, and ``stress`` takes
1,019,451 cycles again.

The 130-byte step
=================

The workload run now measures a second step in each draw. From a reset,
``host_tx`` carries 128-byte MSDUs and ``sec_rx`` 130-byte MPDUs of one
116-byte body, both to stations 0 to 15 at TID 0, measured over 30,000
cycles after 4,000. With the share weight an MPDU and its MSDU count 9
beats on ``sec_rx`` and ``host_rx`` alike. At 16 banks the step reads
88.74%. At 12 banks, on the RTL of commit eef2777, it read 73.65%
(draws 74.45, 73.65, 73.86 and 74.00), against 80%.

A probe copy of the bench (not committed) classified each cycle of the
window in which the splitter did not read, in draws 1 and 2, at 12 and at
16 banks on commit eef2777. A cycle with several causes counts under the
first in the order of the table.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Draw 1 / draw 2, 30,000 cycles
     - 12 banks
     - 16 banks
   * - ``sec_rx`` rate (%)
     - 74.46 / 73.67
     - 89.10 / 89.36
   * - Splitter reads
     - 22,338 / 22,094
     - 26,725 / 26,802
   * - Lost to a bank conflict
     - 2,043 / 2,085
     - 1,304 / 1,280
   * - Waiting for the next cell's link read
     - 1,609 / 1,636
     - 1,624 / 1,569
   * - Free queue full
     - 4,010 / 4,185
     - 347 / 349
   * - Link banks busy (%)
     - 82.2, 74.8, 68.6
     - 61.1, 60.9, 61.1, 61.1
   * - Splitter free, queued to granted, mean / maximum (cycles)
     - 15.5 / 54
     - 6.2 / 34

``host_rx`` never held the splitter back, and a cell was always waiting to
be read. At 12 banks a splitter free at the head of the manager's queue
lost its link bank to a refill read after an allocation in 5,468 cycles of
draw 1, and to other clients in 16,132, chiefly packer frees, receive
allocations, receive link writes, the walker and transmit allocations. The
three link banks serve every cell of both directions, and the splitter
stops reading once its four frees wait.

Kept rows at 12 banks
=====================

At three quads each quad now keeps the rows of up to two cells after its
free-list head, so that an allocation from a kept row needs no link bank
read (specification, section Cell allocation). This is the allocation part
of the fifth attempt of record 32-rtl-rates, without the higher rank for a
full splitter free queue, whose review had found that it can hold off
other link-bank clients (record 34-grt). At four quads no row is kept, and
``make rtl-equiv`` proves the RTL at 16 banks equal to commit 10f6285 on
63,590 compare points, so run 33's layout stands for it. The table gives
``make bench12`` at 12 banks, each column with the bench of commit
f972e9c.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure at 12 banks
     - RTL of commit eef2777
     - Kept rows, commit f972e9c
     - Kept rows and rank (``runs/32-b12-alloc-rank.patch``)
   * - ``rate_all_min_pct``
     - 97.74
     - 99.04
     - 99.11
   * - ``rate_130byte_min_pct``
     - 73.65
     - 84.23
     - 84.78
   * - ``rate_60byte_min_pct``
     - 76.90
     - 89.28
     - 89.38
   * - ``rate_96byte_min_pct``
     - 69.33
     - 83.13
     - 81.87
   * - ``rate_128byte_min_pct``
     - 85.17
     - 91.57
     - 92.10
   * - ``rate_1subframe_min_pct``
     - 47.57
     - 67.87
     - 66.03
   * - ``rate_alone_sec_tx_1subframe_pct``
     - 67.84
     - 67.84
     - 67.84
   * - ``rate_alone_host_tx_short_pct``
     - 99.49
     - 99.87
     - 99.87

Every receive-side figure at 12 banks now meets 80%. The one-frame step
follows ``sec_tx`` and its walker, and the two alone figures stay listed
for the causes of their 16-bank rows.

Review
======

The kept rows were reviewed on commit e4b807d from the requirements and
the changed specification (rows Y1 to Y7 of the design review). A probe
bound into 12-bank bench builds compared every quad's free list and kept
rows with a model and a shadow of the link memory in 77 runs of 8.0
million cycles and found no fault; on a copy in which a free in the cycle
of a kept-row pop links the old head, it reports one near cycle 770 of
``workload``. No link-bank client waits longer than on the parent. The
review found the reset state and the receive writer's lost tie missing
from the specification, which now states both.

Sign-off
========

Run 35 is the full ``signoff run --record`` on run 33's layout from a
checkout of commit f972e9c, whose RTL ``make rtl-equiv`` proves equal to
run 33's sources at 16 banks (``runs/35-signoff.txt``). It ended in
SIGNOFF OPEN: 27 groups pass, and goals holds the three listed rates::

    PASS  gatesim      24 of 24 items passed, 2543 s
    PASS  mutants      2 of 2 items passed, 2862 s
    OPEN  goals        10 of 13 items passed, 0 s
    SIGNOFF OPEN aare_amsdu (not signed off): 27 passed; open: goals

Slack, clocks, routing, DRC and LVS read as in run 33 (setup +6.2 ps at
SS, hold +1.9 ps at FF). The mutant check catches 29 of 30 and 20 of 20,
with the walker's proved survivor. The workload run now also carries the
130-byte step, so its activity changed: sign-off reads 174.4 mW and an IR
drop of 2.50%, and ``make ir`` with that activity reads 1.21% (VDD) and
1.31% (VSS) at TT and 1.28% and 1.39% at SS, against 1.22%, 1.31%, 1.28%
and 1.39% with run 33's.

The CI rehearsal of commit ab47a3b (clean clone, empty ``HOME``) then
failed only the floorplan check, which read the RTL of this change at
48.00% of the core at the floorplan, within 46 +- 2, against 48.02% for
the RTL of run 32 and the listed row::

    FAIL  utilization    48.00% of 80313 um2 at the floorplan (target 46 +- 2); passes, but floorplan_utilization is listed in the pending list: remove the row

Read to six decimals, this RTL gives 47.995% and run 31's floorplan, that
of run 33's layout, 48.003%. The RTL is proved equal to run 31's at 16
banks, so the difference of about 6 um2 comes from synthesis. The row was
removed from the pending list, since the check fails on a listed item that
passes. ``make targets`` and ``make check-layout`` on run 33's layout
therefore fail on utilization alone, which the README lists as open.

Not run
=======

No layout was made at 12 banks, so the kept rows' paths into the link
memories are not timed there. The mutant and coverage checks count the
16-bank design only, where the kept rows are not built. The views,
budgets, scan shift and latency table were not written again, since the
layout and the 16-bank RTL are run 33's.
