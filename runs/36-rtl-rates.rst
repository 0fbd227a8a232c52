=============================================
Run 36: Rates of Short Frames in the RTL
=============================================

.. sectnum::

Failing cases
=============

Two groups of figures missed the specification's rates at commit fdd3f39
(section Throughput). At 16 banks ``sec_tx`` alone on one-frame A-MSDUs read
68.12% against 100% (``rate_alone_sec_tx_1subframe_pct``, bench run
``alone``), all four streams on one-frame A-MSDUs 71.10% against 85%
(``rate_1subframe_min_pct``, bench run ``stress``), and ``host_tx`` alone on
49 to 200-byte frames 99.79% against 100%
(``rate_alone_host_tx_short_pct``). ``make bench12`` gave 67.84%, 67.87%
and 99.87% for the same figures at 12 banks. Record 32-rtl-rates gives the
causes: the walker's close and next walk, the packer's chase of the two
link entries of a two-cell frame, and the two-entry transmit link queue.

Changes
=======

Commit 07ca4c8 takes the RTL parts of ``runs/32-sectx-pick.patch`` and
``runs/32-txshort-queue.patch`` of record 32-rtl-rates, unchanged. The
walker issues the second frame's link read with the head response, stops
at a frame of another TID in the cycle of its entry and takes the pick of
the station that it closes in the cycle of the close. The packer queues
the next A-MSDU's head read behind the LAST read of a two-cell frame, and
the descriptor FIFO holds six A-MSDUs. The transmit link queue holds three
entries, and the transmit allocation passes over a quad whose link bank a
merge takes in that cycle. Run 36 lays out this RTL (record 36-route).

With this RTL the one-frame figure on all four streams reads 86.07% at 16
banks. At 12 banks the receive side set it, at 74.23%. A probe copy of the bench (not committed)
counted the splitter stopped by its own full free queue in 393 of 3,000
cycles, and that queue's head lost the link bank in 1,776 cycles for 767
grants, with the three link banks busy in 77% of the cycles. Commit
33f162d lets each quad hold up to two cells that the splitter freed,
outside its free list, at three quads only, and an allocation from that
quad takes them first. Neither the free nor the allocation then takes a
link bank cycle. ``make rtl-equiv`` proves the RTL at 16 banks equal to
that of commit 07ca4c8, so run 36's layout stands for it.

The design review of both changes added rows Z1 to Z7 and AA1 to AA6. Z1
and Z2 name two paths of commit 07ca4c8 into the link memories whose
estimate lost up to 185 ps. Their fix (commit cc9a240, kept as
``runs/36-manager-review.patch``) gives the same rates at 16 banks. Its
build beside run 36 read -22.6 ps at global route, worse than run 36's
-11.9 ps, on paths that the fix does not touch (record 36-route).

Figures
=======

The 16-bank figures come from the bench at 16 banks and the 12-bank
figures from ``make bench12``, both on the RTL named in each column.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 14 10

   * - Figure
     - fdd3f39
     - 07ca4c8
     - 33f162d
     - Target
   * - ``rate_alone_sec_tx_1subframe_pct``, 16 banks
     - 68.12%
     - 99.67%
     - 99.67%
     - 100%
   * - ``rate_alone_host_tx_short_pct``, 16 banks
     - 99.79%
     - 99.99%
     - 99.99%
     - 100%
   * - ``rate_1subframe_min_pct``, 16 banks
     - 71.10%
     - 86.07%
     - 86.07%
     - 85%
   * - ``rate_96byte_min_pct``, 16 banks
     - 86.37%
     - 91.93%
     - 91.93%
     - 85%
   * - ``rate_60byte_min_pct``, 16 banks
     - 89.90%
     - 98.72%
     - 98.72%
     - 85%
   * - ``rate_128byte_min_pct``, 16 banks
     - 96.93%
     - 95.63%
     - 95.63%
     - 85%
   * - ``rate_130byte_min_pct``, 16 banks
     - 88.74%
     - 88.96%
     - 88.96%
     - 85%
   * - ``rate_all_min_pct``, 16 banks
     - 99.23%
     - 99.02%
     - 99.02%
     - 85%
   * - ``rate_alone_sec_tx_1subframe_pct``, 12 banks
     - 67.84%
     - 98.32%
     - 98.32%
     - 100%
   * - ``rate_alone_host_tx_short_pct``, 12 banks
     - 99.87%
     - 99.99%
     - 99.99%
     - 100%
   * - ``rate_1subframe_min_pct``, 12 banks
     - 67.87%
     - 74.23%
     - 89.97%
     - 80%
   * - ``rate_96byte_min_pct``, 12 banks
     - 83.13%
     - 89.56%
     - 94.37%
     - 80%
   * - ``rate_130byte_min_pct``, 12 banks
     - 84.23%
     - 84.39%
     - 88.50%
     - 80%

Every bench run ended BENCH PASS at both bank counts on both commits.
``make units``, ``make mutant-proof``, ``make arbiter-proof`` and ``make
model`` passed on commit 07ca4c8, and sign-off's lock, design, bench,
mutants and coverage groups passed on it (29 of 30 and 20 of 20 mutants,
99.75% of lines, 99.53% of branches).

The lost cycles left
====================

A probe copy of the bench (not committed) classified every lost cycle of
the two alone figures at commit 07ca4c8 over their four draws.

.. list-table::
   :header-rows: 1
   :widths: 60 14 14

   * - Class
     - 16 banks
     - 12 banks
   * - ``sec_tx``, one station's walks 6 cycles apart at the end of the drain
     - 8
     - 15
   * - ``sec_tx``, packer link read waiting at its link bank behind walker
       reads and the packer's own free
     - 6
     - 89
   * - ``host_tx``, writer's link register behind a full three-entry
       transmit link queue
     - 2
     - 2

At the end of the drain one station is left. The walker holds the pick of
that station until the close, the open follows a cycle later and the walk
a cycle after that, so the walks follow 6 cycles apart against 4 beats. A
72-byte frame takes two cells and 5 beats, and the packer's chase needs 4
cycles an A-MSDU when its link bank is free, so a wait of two cycles at the
bank empties its operation queue.

Three attempts followed on that commit, each on top of the last, and none
is in the RTL. ``runs/36-alone-1-reopen.patch`` lets a close that stops
before the tail reopen the queue for the next walk of the same station.
``runs/36-alone-2-queue4.patch`` adds a fourth entry to the transmit link
queue, and ``runs/36-alone-3-packread.patch`` ranks the packer's link read
ahead of the packer's free at one link bank. Each patch is ``git diff``
against commit 07ca4c8 and holds the attempts before it.

.. list-table::
   :header-rows: 1
   :widths: 40 16 16 16 12

   * - Figure
     - 07ca4c8
     - Attempts 1, 2
     - Attempts 1 to 3
     - Target
   * - ``rate_alone_sec_tx_1subframe_pct``, 16 and 12 banks
     - 99.67%, 98.32%
     - 99.67%, 98.32%
     - 100%, 100%
     - 100%
   * - ``rate_alone_host_tx_short_pct``, 16 and 12 banks
     - 99.991%, 99.990%
     - 99.998%, 100%
     - 99.998%, 99.9997%
     - 100%
   * - ``rate_1subframe_min_pct``, 16 banks
     - 86.07%
     - 85.73%
     - 85.13%
     - 85%
   * - Lost ``sec_tx`` cycles, 16 and 12 banks
     - 14, 104
     - 6, 89
     - 0, 0
     - 0
   * - Lost ``host_tx`` cycles, 16 and 12 banks
     - 2, 2
     - 0, 0
     - 0, 0
     - 0

With all three attempts no ``host_tx`` cycle is lost, yet the figure reads
99.997899% at 16 banks. The specification credits each ``host_tx`` MSDU
with a share of its A-MSDU's count in proportion to its bytes, and an
A-MSDU that straddles the window's end gives the window slightly more or
less than its beats. A probe build printed each draw's window::

   probe host window draw 1: beats 20000 gaps 0 credit 20000.212161 rate 100.001061
   probe host window draw 2: beats 20000 gaps 0 credit 19999.579770 rate 99.997899
   probe host window draw 3: beats 20000 gaps 0 credit 19999.756121 rate 99.998781
   probe host window draw 4: beats 20000 gaps 0 credit 20000.345493 rate 100.001727

The figure is the lowest draw, so by the definition of the share it can
stay below 100% with a beat in every cycle. The bench and the
specification were not changed.

Review of the attempts
======================

The three attempts were reviewed on branch commit 1273af9 from the
requirements and the changed specification, by reading the RTL cycle by
cycle and with bench runs at 16 banks (``random`` at seeds 1 to 150, and
``queue_race``, ``firmware``, ``reset``, ``deep_queue``, ``quota``,
``registers``, ``cases`` and ``stress`` with display-only probes that saw
about 950 reopens). No fault of the RTL was found. The reopen keeps the
count, the tail and the PN order, and one station can be reopened only
while it is the only eligible one, so no station starves. Three faults
stand against the patches.

.. list-table::
   :header-rows: 1
   :widths: 60 12 28

   * - Failing case
     - Severity
     - Fix
   * - The protocol models' timing table describes the reopen, which the
       pipeline model does not have. The reopen changes the queue
       protocol.
     - medium
     - Model the reopen and run ``make model``, or state the omission
   * - Section Scheduler and walker still says that a walk following one
       of the same station opens after the close, and section Queue
       protocol names no reopen.
     - low
     - Describe the reopen in both sections
   * - The reopen has no unit or formal cover. The manager's unit bench
       ties ``close_reopen`` to 0 and the walker-close proof leaves it out,
       and only ``random`` seed 21 enqueued the reopened station in the
       cycle after its close.
     - medium
     - A unit case and the proof's outputs extended to ``close_reopen``

With the packer's read ahead of its free, the packer's free queue stopped
it in 1,587 cycles of the full ``stress`` run at 16 banks against 743
without, and ``rate_1subframe_min_pct`` fell from 85.73% to 85.13% on
``host_rx`` in draw 14, while the mean ``sec_tx`` rate of the step stayed at
93.3%. The new paths counted from the RTL are about 16 to 17 levels from
the manager's ``close_go`` through the walker's start count into its state,
11 to 12 from ``close_reopen`` into the slot copy's clock-gate enable, and
17 from ``merge_behind_write`` through the grant into the link memory
select. They need a synthesized timing report before a layout.

Not run
=======

The three attempts were not synthesized, timed or reviewed, and they
change the 16-bank logic, so they need a layout of their own. The 12-bank
logic of commit 33f162d is not synthesized or timed (rows AA6, X4 and Y7).
The mutant and coverage checks build 16 banks only and do not see it.
