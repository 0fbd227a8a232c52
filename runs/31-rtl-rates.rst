=====================================================
Run 31: Receive Cells at 12 Banks and Rate Attempts
=====================================================

.. sectnum::

Reason
======

The ``alone`` run gained a step in which ``sec_rx`` alone carries
single-subframe MPDUs of 51 to 134 bytes (four to nine beats, the MSDU
body drawn at random for each MPDU) to one to eight stations at TID 0,
with ``host_rx`` always ready and the transmit side idle. ``sec_rx`` is
measured over 20,000 cycles after 3,000, and the step fails below one beat
per cycle (figure ``rate_alone_sec_rx_short_pct``, held to 100% by ``make
bench12``). On commit 69c7bc9 it reads 100.00% at 16 banks and fails at
12.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Draw
     - Stations
     - 12 banks, ``sec_rx``
     - Idle ``sec_rx`` cycles
   * - 1
     - 1
     - 98.44%
     - 313
   * - 2
     - 6
     - 98.40%
     - 320
   * - 3
     - 3
     - 98.35%
     - 330
   * - 4
     - 8
     - 98.60%
     - 280

Cause
=====

Probes in a local copy of the bench (not committed) counted every cycle in
which the splitter's read request waited. At 12 banks that was 311 to 402
cycles in each 20,000-cycle window of six seeds, and in each the receive
writer held the bank. Nearly all of them (296 to 367 of 305 to 382 in a
second count) fell where both ports started a cell in the same cycle, in
the same quad, at beat 0. The writer wins that first meeting (specification,
Bank access pipeline), and the splitter then follows it one bank behind for
the rest of the cell. The splitter reads every beat that the writer wrote,
so a lost read cycle is never made up, the descriptor FIFO fills and the
writer in turn waits.

The splitter reads the writer's cells in the writer's order, a fixed number
of cycles later. Under the rotation of quads by cells (specification, Cell
allocation), two cells that start in one cycle share a quad when the number
of cells between them is a multiple of the quad count. Behind MPDUs of one
to three cells that is often the case with three quads and rarely with four.
At 16 banks the same windows held no such wait.

Attempts
========

Three changes were tried, each in its own build, against the same step and
the bench at both bank counts. The bench figures below are the lowest over
the bench's fixed draws.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Change
     - Short receive step, 12 banks
     - Figures that fell
     - Outcome
   * - A. The receive writer takes its second held cell when the first lies
       in the quad of the cell that the splitter starts next (a registered
       hint from the splitter)
     - 100.00% in all four draws
     - ``rate_all_min_pct`` 99.22 to 98.90% (16 banks) and 97.80 to 97.04%
       (12 banks); ``rate_128byte_min_pct`` 96.93 to 96.73% and
       ``rate_1subframe_min_pct`` 71.10 to 70.83% (16 banks)
     - Not taken. Cells out of rotation met the transmit writer more often
       (lost splitter cycles 90 to 119 and 82 to 111 in two workload draws).
   * - B. At three quads the receive writer's allocation starts at the quad
       of the cell's stream phase, the beats written before the cell modulo
       3
     - 100.00% in all four draws, no idle cycle
     - ``rate_all_min_pct`` 97.80 to 97.73% (12 banks only)
     - Taken (commit 2bc8ce6). 16 banks unchanged.
   * - C. The splitter's port holds its next two beats, and a bank that the
       receive writer takes from the first grants the second, with the read
       data put back in order
     - 100.00% in eight seeds of the probe copy
     - ``rate_all_min_pct`` 99.22 to 99.19% and ``rate_1subframe_min_pct``
       71.10 to 70.27% (16 banks)
     - Not taken. It changes the 16-bank arbiter on the grant-to-SRAM-enable
       path.

Change B follows from the cause. The splitter reads the writer's beats d
cycles after they were written, so two cells that start in one cycle start
at beats d apart, and under the phase rule their quads match only when d
is a multiple of 3. A meeting delays the splitter by one cycle and moves d
off that multiple. A whole cell moves the phase by one, so frames of whole
cells still take successive quads. The writer predicts the phase of the
cell after its next one and counts a cell that opens the next frame as four
beats. While it still holds a cell, the allocation waits out the one cycle
in which the free list of that quad reads its new head. Without that wait a
first version took the wrong quad for 2.8% of the cells and left 62 to 93
meetings in a window.

Results
=======

At 16 banks the change leaves the logic as it was. ``make rtl-equiv``
proves the RTL of commit 3477a5a at ``NUM_BANKS`` = 16 equal to that of
commit 69c7bc9, whose sources run 31 laid out, on 63,590 compare points
(Yosys ``equiv_make`` and ``equiv_simple``). At 12 banks the
same comparison fails, as it must. Every figure of the 16-bank bench was
the same before and after the change.

``make bench12`` before and after the change is listed below (the
workload's lowest draw changed from one stream to another).

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure at 12 banks
     - 69c7bc9
     - 2bc8ce6
     - Target
   * - ``rate_alone_sec_rx_short_pct``
     - 98.35%
     - 100.00%
     - 100%
   * - ``rate_all_min_pct``
     - 97.80%
     - 97.73%
     - 80%
   * - ``rate_60byte_min_pct``
     - 76.70%
     - 76.90%
     - 80%
   * - ``rate_96byte_min_pct``
     - 58.70%
     - 60.71%
     - 80%
   * - ``rate_128byte_min_pct``
     - 82.73%
     - 85.17%
     - 80%
   * - ``rate_1subframe_min_pct``
     - 43.61%
     - 46.85%
     - 80%

Rates of short frames
=====================

The figures of ``signoff/pending`` for short frames were each tried once
more. None of the attempts below is in the RTL.

The splitter's frees were queued per quad, two entries each, so that a
free held at one busy link bank no longer stops the splitter, and the link
banks ranked the packer's and the splitter's link reads ahead of their
round robin. ``runs/31-link-rank.patch`` holds the change as ``git diff``
wrote it against commit 392328e (RTL, the manager's unit bench, two
proofs and the specification). ``make units`` and ``make mutant-proof``
passed on it, and the 16-bank bench passed 15 of 15 items. It was neither
reviewed nor synthesized, and as a 16-bank change it needs a layout of
its own.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - 392328e
     - With the patch
     - Target
   * - ``rate_all_min_pct``, 16 banks
     - 99.22%
     - 99.07%
     - 85%
   * - ``rate_96byte_min_pct``, 16 banks
     - 81.26%
     - 84.25%
     - 85%
   * - ``rate_alone_host_tx_short_pct``, 16 banks
     - 99.79%
     - 99.84%
     - 100%
   * - ``rate_alone_sec_tx_1subframe_pct``, 16 banks
     - 68.12%
     - 68.21%
     - 100%
   * - ``rate_60byte_min_pct``, 12 banks
     - 76.70%
     - 86.05%
     - 80%
   * - ``rate_96byte_min_pct``, 12 banks
     - 58.70%
     - 70.07%
     - 80%
   * - ``rate_1subframe_min_pct``, 12 banks
     - 43.61%
     - 57.17%
     - 80%

In a local copy of the bench whose 128-byte step sends 130-byte
single-subframe MPDUs to 16 stations at TID 0, ``host_rx`` at 12 banks
rose from 71.4 to 72.4% to 79.9 to 80.9% over four draws.

Two earlier trials, on builds whose commits were not kept, gave the
following. A three-entry transmit link queue in the manager raised
``host_tx`` alone on short frames to 99.97% at its lowest, short of 100%,
while ``rate_all_min_pct`` fell to 99.05%. The walker closing an A-MSDU
early on a TID mismatch, with a five-entry descriptor queue at the
packer, gave ``sec_tx`` alone 100% on 4- and 6-beat one-frame A-MSDUs and
83.6% on 5-beat ones, and lowered ``rate_128byte_min_pct`` to 95.97%.

Not run
=======

Change B has no synthesis or timing run at 12 banks, since no 12-bank
netlist is laid out. The local probe copies of the bench and the 130-byte
case are not in the repository.
