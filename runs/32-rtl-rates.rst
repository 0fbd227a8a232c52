=============================================
Run 32: Attempts at the Rates of Short Frames
=============================================

.. sectnum::

host_tx Alone on Short Frames
=============================

``host_tx`` alone on 49 to 200-byte frames (bench run ``alone``) reads
99.79% at 16 banks and 99.49% at 12 against one beat per cycle. A local
probe copy of the bench (not committed) counted every lost cycle of the
step over four draws of 20,000 cycles, and matched the bench's idle cycles
in every draw. At 16 banks 129 of 135 lost cycles fall at a cell change
while the writer's link register still holds the previous entry because
the manager's two-entry transmit link queue is full. In 107 of them the
queue's head is granted its link bank in that very cycle, since the
queue's ready comes from its registered count. Before that the head loses
its link bank to refills, which outrank it, to packer reads in the round
robin, and to walker reads and merges. Five cycles wait for an allocated
cell, while walker reads and merges hold the link bank of the refill's
quad for 4 to 7 cycles.

.. list-table::
   :header-rows: 1
   :widths: 34 10 16 10 30

   * - Build
     - Lost
     - Link queue full
     - No cell
     - Other
   * - RTL, 16 banks
     - 135
     - 129
     - 5
     - 1 final queue full
   * - RTL, 12 banks
     - 329
     - 233
     - 44
     - 47 quota full, 10 completion busy
   * - Three-entry queue, 16 banks
     - 11
     - 3
     - 8
     - \-
   * - Attempt 1, 16 banks
     - 39
     - 34
     - 5
     - \-
   * - Attempt 1, 12 banks
     - 1,787
     - 42
     - 368
     - 1,612 quota full
   * - Attempt 2, 16 banks
     - 5
     - 3
     - 0
     - 2 final queue full
   * - Attempt 2, 12 banks
     - 70
     - 58
     - 8
     - 2 quota full, 1 completion busy

Attempts at host_tx
===================

The three-entry queue of record 31-rtl-rates was the first attempt (99.97%
at its lowest). Two more followed, each in its own build from commit
906170a, and neither is in the RTL. ``runs/32-txshort-rank.patch`` and
``runs/32-txshort-queue.patch`` hold them as ``git diff`` wrote them
against that commit.

Attempt 1 ranks a full transmit link queue after merges and allocations
and ahead of the round robin at its link bank. A probe build that ranked
it above the allocations traded 125 link stalls for 32 allocation stalls.
At 12 banks the packer's link reads fall behind, the transmit buffer
drains more slowly and the quota fills.

Attempt 2 gives the transmit link queue a third entry, which stands for
the same-cycle hand-over that the census asks for, and lets the transmit
allocation pass over a quad whose link bank a merge takes in that cycle,
a signal built from registers only. The same-cycle hand-over itself cut
the lost cycles to 26 in a probe, but it makes the queue's ready depend on
the walker's hit from the link memory output through the link-bank grant
into the writer's pop, and was not built.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - RTL
     - Attempt 1
     - Attempt 2
     - Target
   * - ``rate_alone_host_tx_short_pct``, 16 banks
     - 99.79%
     - 99.94%
     - 99.99%
     - 100%
   * - ``rate_all_min_pct``, 16 banks
     - 99.22%
     - 98.96%
     - 99.02%
     - 85%
   * - ``rate_96byte_min_pct``, 16 banks
     - 81.26%
     - 80.92%
     - 81.12%
     - 85%
   * - ``rate_128byte_min_pct``, 16 banks
     - 96.93%
     - 96.73%
     - 95.70%
     - 85%
   * - ``rate_60byte_min_pct``, 16 banks
     - 89.90%
     - 90.28%
     - 90.77%
     - 85%
   * - ``rate_1subframe_min_pct``, 16 banks
     - 71.10%
     - 69.33%
     - 71.03%
     - 85%
   * - Bench items, 16 banks
     - 15 of 15
     - 15 of 15
     - 14 of 15
     - \-
   * - ``host_tx`` alone on short frames, 12 banks
     - 99.49%
     - 97.32%
     - 99.86%
     - 100%
   * - All four streams, workload, 12 banks
     - 97.73%
     - 97.46%
     - 98.09%
     - 80%

The 16-bank figures come from ``signoff run --only design,bench`` and the
12-bank figures from ``make bench12``. With attempt 2 the ``reset`` run
fails at cycle 11,119: a ``STATUS`` read raised inside a reset waits
behind a ``STA_COMMAND`` held until the sweep ends, so it reads
``STATUS[0]`` at 1 after the sweep, as the interface gives it (Reset and
sweep at the ports), where the bench expects the reset value. The bench
was not changed. ``make units`` passed on both attempts, ``make
mutant-proof`` on attempt 1 and ``make arbiter-proof`` on attempt 2.

sec_tx Alone on One-frame A-MSDUs
=================================

``sec_tx`` alone on A-MSDUs of one frame reads 68.12% (bench run
``alone``). A probe copy of the bench (not committed) traced each idle
``sec_tx`` cycle back to the cycle in which the packer made no beat
request, and its totals equal the bench's idle counts in every group. Of
19,162 lost cycles on 4-beat frames, 17,018 wait for the walker and 2,144
for the packer's chase of two link entries in turn; at 72 bytes 1,664 and
1,130 of 2,804. Walks of successive A-MSDUs start 6 cycles apart (8 for
two-cell frames), and 4 at a station's last frame.

The walker close on a TID mismatch of record 31-rtl-rates was the first
attempt. Two more followed, each in its own build from commit 5a7ff7e, and
neither is in the RTL. ``runs/32-sectx-walk.patch`` and
``runs/32-sectx-pick.patch`` hold them as ``git diff`` wrote them against
that commit.

Attempt 1 issues the walker's second link read in the cycle of the head
response and stops the walk at a later frame of another TID once the frame
before it is taken, so a one-cell A-MSDU takes 4 cycles instead of 6. The
packer sends the next A-MSDU's head read behind the LAST read of a two-cell
frame, with two reads outstanding, and the descriptor queue holds six
entries (four gave about 83% on 4-beat frames, five 99.01% at the lowest
draw). The packer's unit bench models two reads in order. Attempt 2 adds,
on top of it, that the walker takes the pick of the station that it closes
in the cycle of the close, so that walks of one station follow after 6
cycles instead of 7.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - RTL
     - Attempt 1
     - Attempt 2
     - Target
   * - ``rate_alone_sec_tx_1subframe_pct``, 16 banks
     - 68.12%
     - 99.59%
     - 99.75%
     - 100%
   * - ``rate_1subframe_min_pct``, 16 banks
     - 71.10%
     - 83.98%
     - 83.98%
     - 85%
   * - ``rate_60byte_min_pct``, 16 banks
     - 89.90%
     - 98.40%
     - 98.40%
     - 85%
   * - ``rate_96byte_min_pct``, 16 banks
     - 81.26%
     - 82.42%
     - 82.42%
     - 85%
   * - ``rate_all_min_pct``, 16 banks
     - 99.22%
     - 99.10%
     - 99.09%
     - 85%
   * - ``sec_tx`` alone on one-frame A-MSDUs, 12 banks
     - 67.84%
     - 97.86%
     - 97.86%
     - 100%
   * - 60-byte frames, 12 banks
     - 76.90%
     - 85.30%
     - 85.30%
     - 80%
   * - One-frame A-MSDUs, 12 banks
     - 46.85%
     - 52.22%
     - 52.22%
     - 80%

Both attempts pass the sign-off bench (15 of 15), ``make units``, ``make
mutant-proof`` and, on attempt 2, ``make model``, whose models do not cover
the packer's second queued read or the cycle at which the walker stops.
The 8 lost cycles left by attempt 2 lie on 4-beat frames at the end of the
drain, where one station's walks follow 6 cycles apart instead of 4; 100%
needs a combined close and reopen of the queue, which changes the queue
protocol and its models. Neither attempt was synthesized; the link data
now passes through a TID compare into the walker's stop and on to the
close and its clock-gate enables, the manager's close drives the
scheduler's pick, and the two add about 230 flops.

Receive Side at 12 Banks
========================

At 12 banks the splitter loads no read in 20.1% of the window on 60-byte
frames and 26.8% on 96-byte frames (probe copy of the bench over all 32
``stress`` draws, not committed). Its free queue is full in 94.0% and
87.3% of those cycles. The head of that queue loses its link bank to
allocations (26.8% and 32.7% of the lost cycles, counting the cycle after
each allocation in which the free list reads back its new head), to its
own grant two cycles before the queue frees, to merges, packer frees, the
walker, link writes and link reads. The link banks are busy in 74% and 80%
of the cycles.

The link-rank change of record 31-rtl-rates was the first attempt. Two
more followed from commit 5a7ff7e, and neither is in the RTL.
``runs/32-b12-alloc.patch`` holds attempt A and
``runs/32-b12-alloc-rank.patch`` attempts A and B together, as ``git
diff`` wrote them for the RTL and the documents.

Attempt A keeps, in each quad, the rows of up to two cells that follow its
free-list head, which its own frees wrote into the link bank, so that an
allocation takes its next head without a link read and leaves no pending
cycle (18 flops a quad). The link memory's contents stay as they were.
Attempt B ranks the head of a full splitter free queue ahead of the round
robin at its link bank, after the walker, merges and allocations.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - RTL
     - A
     - A and B
     - Target
   * - 60-byte frames, 12 banks
     - 76.90%
     - 89.28%
     - 89.38%
     - 80%
   * - 96-byte frames, 12 banks
     - 60.71%
     - 77.24%
     - 81.87%
     - 80%
   * - One-frame A-MSDUs, 12 banks
     - 46.85%
     - 66.49%
     - 66.03%
     - 80%
   * - ``host_tx`` alone on short frames, 12 banks
     - 99.49%
     - 99.86%
     - 99.86%
     - 100%
   * - ``rate_96byte_min_pct``, 16 banks
     - 81.26%
     - 85.14%
     - 85.27%
     - 85%
   * - ``rate_60byte_min_pct``, 16 banks
     - 89.90%
     - 92.20%
     - 92.18%
     - 85%
   * - ``rate_all_min_pct``, 16 banks
     - 99.22%
     - 99.24%
     - 99.24%
     - 85%
   * - ``rate_alone_host_tx_short_pct``, 16 banks
     - 99.79%
     - 99.98%
     - 99.98%
     - 100%

Attempts A and B together meet 80% on all four streams at 12 banks on 60-
and 96-byte frames, and 85% on 96-byte frames at 16 banks, by 0.27 points,
in simulation. The sign-off bench passed 15 of 15 items on both, and
``make units``, ``make mutant-proof``, ``make arbiter-proof`` and, on A,
``make model`` passed. The mutant check passed its bars with 28 of 30, one
survivor more than the RTL: mutant 19 of that draw, the receive writer's
quad search stuck at step 0 from quad 0, which the ``alone`` run catches on
the RTL through the ``sec_rx`` short-MPDU rate, survives on both attempts
(record 34-grt). Neither attempt was reviewed, synthesized or timed: A drives a
select from the allocation's quad search onto the write data of a free
into the link memory, and B adds a rank to the link bank's grant, which
drives the SRAM enables. Both change the 16-bank logic, so they need a
layout of their own and review rows before they can enter the RTL.

Result
======

Three attempts at each alone figure miss 100%, so both stay listed with
their best values and causes. Attempts A and B at the receive side meet
three listed figures in simulation and are the first candidates for the
next layout. The attempts at ``sec_tx`` also raise figures that
are listed misses, and they change the 16-bank logic, so they need a
layout of their own before they can enter the RTL. The lost cycles left by attempt 2 wait 5 to 13 cycles at one
link bank behind walker reads, merges, allocations and packer reads; a
higher rank for the writer starves the packer at 12 banks.

Not run
=======

Neither attempt was synthesized or timed. Attempt 2 lengthens the path
from the merge request through the allocation search and from the link
bank's grant to the SRAM enable, and adds 42 flops and a clock gate. The
mutant and coverage checks and ``make rtl-equiv`` (which must fail on a
change to the 16-bank logic) did not run on either.
