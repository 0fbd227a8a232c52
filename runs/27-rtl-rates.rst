=====================================================
Run 27: Transmit Writer Losses and the 96-Byte Bound
=====================================================

.. sectnum::

Reason
======

Two rates of ``signoff/pending`` are the written reason for an RTL change
after the RTL freeze. The figures below come from ``signoff run --only
lock,design,bench`` on commit 204ec22.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Bench run and figure
     - Measured
     - Target
     - Stream
   * - ``alone``, ``rate_alone_min_pct``
     - 99.96%
     - 100%
     - ``host_tx``
   * - ``stress``, ``rate_96byte_min_pct``
     - 80.95%
     - 85%
     - ``host_rx``

The investigation used the bench built by Verilator with sign-off's
options, with probe modules bound into the design in a local build (not
committed). The ``alone`` run was repeated over 32 draws with
``+draws=32``, and single draws of the ``stress`` run with ``+draw=K``. Three
changes, which remove the causes found for ``host_tx``, were committed
together in commit 4ca6aa3 (section Change). Nothing found for the 96-byte
figure reaches its goal.

Lost cycles of host_tx alone
============================

Over 32 draws of the ``alone`` run, ``host_tx`` lost a cycle in 93 events
on commit 204ec22. Each has one of the three causes listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 16 12 38

   * - Cause
     - Step
     - Events
     - Draws
   * - Completion waits for the last link write
     - mixed
     - 11
     - 1, 2 (two), 3, 7, 19, 24, 28, 29, 31, 32
   * - Final-entry register holds the frame before
     - mixed
     - 12
     - 5, 7 (two), 12, 14, 15, 18 (two), 20, 22, 26, 30
   * - Packer wins a bank by round robin
     - mixed
     - 6
     - 10, 18, 21, 25, 27, 30
   * - Packer wins a bank by round robin
     - 96 bytes
     - 64
     - every draw, twice

The figure comes from draws 1 to 4. Their losses in the mixed step are all
of the first cause, and the 96-byte step reads 101.80% despite its two
losses, because a 96-byte MSDU weighs 6.125 beats.

Completion
----------

A frame of three or more cells whose last cell holds one beat leaves its
MID, FIRST and LAST entries in the writer's link register in three
consecutive cycles. The frame's completion waits until the LAST entry has
entered the manager's transmit link queue, and the next frame's last beat
waits for the completion. With a five-beat frame next and no lost link-bank
cycle, the LAST entry enters just in time. A refill pop ranks above the
queued link write, and one refill on the quad of the queue's head fills the
two-entry queue for a cycle. The probe lines of draw 1 (step ``host_tx``
mixed) are condensed below::

    2935  pop, last beat in a new cell   link -      queue 0
    2936  pop                            link MID    queue 0   bank 2 refill
    2937  pop                            link FIRST  queue 1   bank 3 refill, MID waits
    2938  pop                            link LAST   queue 2   bank 3 MID, LAST held
    2939  pop                            link LAST   queue 1   bank 1 FIRST
    2940  last beat waits for completion link -      queue 1   bank 0 LAST

A merge read or write on that quad has the same effect.

Final-entry register
--------------------

The register that holds a frame's FIRST and LAST entries, or its SINGLE
entry, takes one frame. A frame whose last cell has one or two beats still
holds its entries there when a following one-cell frame takes its only
cell, and that cell must load the register. The one-cell frame waits one or
two cycles, although the link queue takes an entry in every cycle. The lines
of draw 5 are condensed below::

    155662  pop, last beat of a frame of three or more cells, in a new cell
    155663  one-cell frame waits   link MID    queue 0
    155664  one-cell frame waits   link FIRST  queue 1
    155665  pop                    link LAST   queue 1

Packer meeting
--------------

At the start of each step the packer reads the first A-MSDU into its ring
while the writer streams, although ``sec_tx_ready`` is held low. When the
two meet on a bank, round robin gives the bank to the packer, because the
writer was granted that bank last. This is the pattern that record
22-rtl-rates found between the receive writer and the splitter. With the
first two causes removed, draw 2 of the mixed step lost one cycle this way
(99.99%).

Change
======

Three changes were tried on copies of the RTL and then committed together
in commit 4ca6aa3. The commit differs from the trial copy only in two
comments and in the place of the manager's new compare, which now stands
ahead of its use. The changes are listed below.

- Writer. The final entries of two frames wait in a queue of two, a
  completed transmit frame moves on at once and takes its wait for its own
  link writes in the finished stage, ahead of the enqueue, and a two-bit
  frame tag replaces the parity bit. The receive direction takes the same
  wait in the columns Writer and Writer, arbiter below. In the later trials
  it keeps its old timing, under which its descriptors leave a cycle after
  the first trial's, and the workload figure moved from 99.07% to 99.09% by it.
- Arbiter. The transmit writer outranks a packer request until it has won
  over it once, as the receive writer does over the splitter. The bound
  harness proves that the splitter and the packer lose at most five cycles
  and the writers at most three (section Model and proof).
- Manager. A free of the packer or the splitter waits only for a queued
  link read of the same client and the same cell, not for any queued read
  of that client. Both clients free a cell only after their own link read of
  it has returned, and a probe saw the compare hold no free in the
  ``alone``, ``stress``, ``workload``, ``deep_queue``, ``queue_race``,
  ``cases`` and ``quota`` runs. This changes the order of the link protocol,
  so the pipeline model was extended for it before the RTL was committed
  (section Model and proof).

The writer and the arbiter together remove the three causes, and the
manager's change keeps ``rate_all_min_pct`` and ``rate_96byte_min_pct``
from falling under them. The columns Writer and Writer, arbiter come from
the bench build of the copies (``+test=...``, every draw of each run). The
column 4ca6aa3 comes from ``signoff run --only
lock,design,bench,coverage`` on commit e30ede7, whose RTL is that of
commit 4ca6aa3, in which every bench run passed. It gives the same figures
as the trial copy of the three changes. Its lines read::

    PASS  bench        15 of 15 items passed, 174 s
    PASS  coverage     3 of 3 items passed, 175 s
    rate_alone_min_pct over 4 draws: 100.00 100.00 100.00 100.00, lowest 100.00
    rate_short_min_pct over 32 draws: ... 49.63 48.88 50.28 ... lowest 48.88

Every rate figure of the bench before and after is given below.

.. list-table::
   :header-rows: 1
   :widths: 32 14 14 14 14

   * - Figure
     - 204ec22
     - Writer
     - Writer, arbiter
     - 4ca6aa3
   * - ``rate_alone_min_pct``
     - 99.96
     - 99.99
     - 100.00
     - 100.00
   * - ``rate_alone_5beat_pct``
     - 100.00
     - 100.00
     - 100.00
     - 100.00
   * - ``rate_alone_sec_rx_5beat_pct``
     - 100.00
     - 100.00
     - 100.00
     - 100.00
   * - ``rate_all_min_pct``
     - 99.11
     - 99.07
     - 99.07
     - 99.22
   * - ``rate_deep_station_pct``
     - 100.00
     - 100.00
     - 100.00
     - 100.00
   * - ``rate_two_station_pct``
     - 99.68
     - 100.00
     - 100.00
     - 100.00
   * - ``rate_60byte_min_pct``
     - 89.88
     - 90.88
     - 90.92
     - 89.90
   * - ``rate_128byte_min_pct``
     - 90.29
     - 90.26
     - 96.33
     - 96.93
   * - ``rate_short_min_pct``
     - 48.91
     - 48.82
     - 48.86
     - 48.88
   * - ``rate_96byte_min_pct``
     - 80.95
     - 79.73
     - 80.00
     - 81.33

Coverage in the same run reads 100% of lines and 99.75% of branches, as
on commit 204ec22.

With all three changes, ``host_tx`` alone lost no cycle in any step of the
32 draws, and each of draws 1 to 4 reads 100.00%, against 99.98, 99.96,
100.00 and 100.00% before. The goal of ``rate_alone_min_pct`` is met.

The one figure below its value on commit 204ec22 is ``rate_short_min_pct``,
48.88% against 48.91%. It has no goal, because the rate targets hold only
for frames of four beats or more (specification, section Throughput), and
the short step carries frames of 13 to 48 bytes. It falls by one
``host_rx`` beat at the edge of the window of draw 16. In that window the
splitter read 2,499 beats against 2,500 and sent 2,416 ``host_rx`` beats
against 2,417, while ``sec_rx`` rose from 60.89% to 60.92%. The splitter
waited for descriptors in 2,347 of the 5,000 cycles, so the step's
``host_rx`` follows its input and the difference is one beat at the
window's edge. The writer alone lowers ``sec_tx`` in the short step from a
mean of 52.99% to 50.90%, since the transmit quota binds there, and the
three changes together leave it at 51.25%.

Other trials
------------

The other trials, each on a copy with the writer and arbiter changes, are
listed below with the figures that fell below commit 204ec22.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Change tried
     - Figures
   * - Receive link writes ranked with the refills
     - all 98.81, short 48.46, 96-byte 79.52
   * - Splitter free queue of 8 cells
     - all 99.09, short 48.84, 96-byte 80.20 (``sec_tx``)
   * - The same, splitter link reads ranked with the refills
     - short 48.72, 96-byte 77.97 (all rose to 99.34)
   * - The same, packer link reads ranked with the refills
     - all 98.59, 96-byte 79.73
   * - The same, packer free queue of 16 cells
     - short 48.88, 96-byte 80.10
   * - All three changes with a final queue of one frame
     - short 48.37, 96-byte 81.77

The splitter's free queue of 8 without the arbiter change read all 99.10,
short 48.87, 128-byte 90.26, 96-byte 81.73 and alone 99.99. The short step
and the workload move by a few hundredths with every change of timing, and
none of these copies kept every figure at or above its value on commit
204ec22.

The 96-byte figure
==================

In the 96-byte step of the ``stress`` run, ``sec_rx`` carries MPDUs of 98
bytes, each holding one subframe with an 84-byte body. The bench weighs
each frame by the largest of its beats on the input, in the buffer and on
the output, and gives a ``host_rx`` MSDU its share of the MPDU's bytes. The
weights of one MPDU are given below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Where
     - Beats
     - Weight
   * - ``sec_rx``, ceil(98/16)
     - 7
     - max(7, 6) = 7
   * - Buffer, two cells, read by the splitter
     - 7
     - \-
   * - ``host_rx``, MSDU of 12 + 84 = 96 bytes
     - 6
     - max(6, (14 + 84)/16) = 6.125

The splitter reads 7 buffer beats through port 1 for each 6.125 of weight,
at most one a cycle, so ``host_rx`` reads at most 6.125/7 = 87.5% in any
window, whatever backlog the window starts with, apart from the 12 beats of
the splitter's read data queue. The same bound follows from
``sec_rx``, which takes at most one MPDU in 7 cycles. The figure is the
lowest stream over 32 draws, so 85% needs at least 0.85 x 3,000 / 6.125 =
416.3 MPDUs through the splitter in each 3,000-cycle window, that is 2,914
buffer reads or 97.1% of the cycles. The splitter may then lose at most 86
cycles in a window to bank conflicts, link waits and full queues, while
``host_tx`` and ``sec_tx`` run at one beat and 0.85 of a beat per cycle. The
goal is therefore not out of reach by arithmetic, but leaves 2.9% of the
cycles for every loss of the receive path.

On commit 204ec22 the splitter is the limit. In draw 18 (``host_rx``
80.95%) the descriptor FIFO was full in 1,197 of the window's 3,000 cycles,
which held ``sec_rx`` at 95.87%. The splitter's losses in that window are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Splitter, draw 18, 3,000 cycles
     - 204ec22
     - All three
   * - Buffer reads granted
     - 2,775
     - 2,789 (draw 14)
   * - Lost to bank conflicts (transmit writer, receive writer, packer)
     - 104 (55, 28, 21)
     - 101 (53, 28, 20)
   * - Free queue full
     - 120
     - 104
   * - Waiting for the next cell's link entry
     - 1
     - 6
   * - ``host_rx`` beats sent
     - 2,379
     - 2,390

The column for the three changes is taken from their lowest draw, draw 14
(``host_rx`` 81.33%). Its splitter still loses 211 cycles against the 86
that 85% allows. The link banks were busy in 64% to 68% of the window's
cycles in both builds. With every stream at its full rate, a
96-byte MSDU takes 12 link accesses (two allocations, two link writes, the
merge read and write, two walker reads, two packer reads and two frees) and
a 98-byte MPDU 6 (two allocations, one link write, one splitter read and two
frees), which is 71% of the four link banks. The splitter's frees wait for
the link banks, and its free queue fills.

Over the 32 draws, ``host_rx`` stayed below 85% in every draw in every copy
tried, as listed below. ``sec_tx`` was also below 85% in 11 draws on commit
204ec22, and the manager's change lifted it to at least 86.33% in every
draw.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Copy
     - ``host_rx`` mean
     - ``host_rx`` lowest
     - ``sec_tx`` lowest
     - ``sec_rx`` lowest
   * - 204ec22
     - 82.19
     - 80.95
     - 83.23
     - 95.77
   * - Writer, arbiter
     - 81.30
     - 80.00
     - 81.23
     - 93.63
   * - Writer, splitter free queue of 8
     - 83.48
     - 81.73
     - 82.20
     - 96.20
   * - All three changes
     - 83.13
     - 81.33
     - 86.33
     - 96.17

No change on the receive path that was tried reached 85% in any draw, so
the figure stays as it is, with the bench, its measure and its goal
unchanged.

Model and proof
===============

The manager's change lets a free pass queued link reads of its client's
other cells. The pipeline model now holds the packer's link read queue and
free queue, and its packer may queue a cell's free in any cycle after that
cell's link read was queued, which is earlier than either client of the
RTL does it. A free waits only while the read queue holds a read of its
own cell, as in the RTL, and a variant without that wait must fail. ``make
model``, run with its two threads on core 14 on commit 2fa06d5, gave the
lines below::

    amsdu_messages: 810359 states, 3023863 rules fired in 31s.
    amsdu_messages: PASS
    amsdu_pipeline: 1145913 states, 6589658 rules fired in 108s.
    amsdu_pipeline: PASS
    amsdu_pipeline without FREE_WAITS_READ: fails as expected in 36 steps

In the failing trace the packer queues the link read of the first frame of
a two-frame A-MSDU and then its free, the free is granted first, and the
read reaches a freed cell. Every earlier variant still fails as expected.
No bench run or case reproduces the trace, because neither RTL client
queues such a free.

The arbiter's bound harness takes the packer's bound of five lost cycles,
and a task ``pack_tighter`` asks for four. On commit e30ede7 ``make
arbiter-proof`` passed (abc pdr, 2 s), and its cover reached five lost
cycles for the splitter at step 7 and for the packer at step 6, and three
for both writers at step 5. The tasks ``split_tighter``, ``pack_tighter``
and ``other_tighter`` failed on the splitter at step 6, the packer at
step 5 and the transmit writer at step 5.

Not checked
===========

Mutants and gate-level simulation were not run on commit 4ca6aa3, and
neither were synthesis, placement, timing and ``make latency``. The
writer's second final slot and its two-bit tags add about 60 flops, and
neither their timing nor that of the manager's new compare, which feeds
the link bank requests of both free queues, has been checked. The bank
pipeline was not changed, so every bank keeps its 5-cycle latency by
construction, but this was not measured. The arbiter's second flag and the new
free order change the architecture, and neither has had the design review
that such a change gets. The
free order's counterexample has no test in the bench.
