=============================================
Run 21: Walker Order and Two-Cell Link Writes
=============================================

.. sectnum::

Reason
======

Two RTL changes follow the RTL freeze, each for a rate that the bench
misses against ``signoff/pending``. Both bench figures below come from
``signoff run --only lock,design,bench`` on commit 83c06bd:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Bench run and figure
     - Measured
     - Target
   * - ``stress``, ``rate_60byte_min_pct`` (sec_tx)
     - 46.47%
     - 85%
   * - ``stress``, ``rate_96byte_min_pct`` (sec_tx)
     - 71.90%
     - 85%
   * - ``alone``, ``rate_alone_5beat_pct`` (host_tx, 65 to 80 bytes)
     - 83.51%
     - 100%

Cause
=====

In the 60-byte run the walker stood in its close state for about 40
cycles per A-MSDU. The close waited for an idle merge queue, and with an
enqueue every four cycles the merge queue was busy in three cycles of four
and the queue table took the fourth (``enqueue_busy``). In the 96-byte run
the walker stood instead in the open state, for 26 cycles and more: the
open result waited for an empty transmit link queue, which held one or
two entries in every cycle while two-cell frames loaded the link banks
from both directions. The two cases have therefore two different causes.

On two-cell frames alone, the transmit writer wrote three link entries a
frame (MID, FIRST, LAST). Its completion register waited for all three,
and one cycle without room in the transmit link queue held the next
frame's last beat, so each such frame took six cycles instead of five.

Change
======

The cell writer (commit afef0d3) writes the FIRST entry of a two-cell
frame at the cell change, in place of the MID entry of its first cell,
which the FIRST entry replaced anyway. Only the LAST entry follows.

The buffer manager (commit 04ae91d) keeps the station in each merge entry
and in the merge read and write stages. The open result waits only while a
merge of the open station is pending or the transmit link queue holds the
entry of the open tail, and the close only while a merge of its station is
pending. The specification names this the pending-update compare (section
Link merges and the pending-update compare). The walker itself is
unchanged, since it waits on the manager's handshakes.

Model
=====

The pipeline model was extended first (commit 157508f) with the merge
queue, the merge read and write stages, the transmit link queue, and link
cycles taken by clients outside the model. ``make model`` on commit
fedca9a, with two threads::

    amsdu_messages: 810359 states, 3023863 rules fired in 20s.
    amsdu_pipeline: 1305638 states, 4285510 rules fired in 36s.
    amsdu_pipeline without OPEN_WAITS_MERGE: fails as expected in 16 steps
    amsdu_pipeline without OPEN_WAITS_TAIL: fails as expected in 13 steps
    amsdu_pipeline without CLOSE_WAITS_MERGE: fails as expected in 18 steps
    amsdu_pipeline without MERGE_AFTER_WRITE: fails as expected in 12 steps

The four earlier variants still fail as expected, and a run on the model's
own commit gave the same states. The counterexamples are
the generated cases ``tx_merge_race`` and ``tx_link_race`` (commit
835755e). Both pass when the bench is built with a copy of its cases run
that names them. The committed bench does not name them, so ``signoff``
does not run them. Built the same way on copies of the RTL with one wait
removed, the cases and every bench run still pass for each of the three
new waits. Only the merge read's older wait for the tail's link write is
caught, by ``stress``. The RTL serves a queued merge within a few cycles
and frees a cell well after the close, so the hazards need more link
delay than these stimuli give. In the stress run the waits held the open
for 140 cycles on merges and 2 cycles on a tail's link write, and the close
for 584 cycles.

Results
=======

The figures below come from ``signoff run --only lock,design,bench`` before
(commit 83c06bd) and after (commit 04ae91d) the two changes, and with the
cell-writer change alone (commit afef0d3). Every bench run passes in all
three.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 83c06bd
     - afef0d3
     - 04ae91d
   * - ``rate_60byte_min_pct``
     - 46.47
     - 46.47
     - 72.42
   * - ``rate_96byte_min_pct``
     - 71.90
     - 80.30
     - 78.37
   * - ``rate_alone_5beat_pct``
     - 83.51
     - 99.75
     - 100.00
   * - ``rate_all_min_pct``
     - 98.80
     - 98.86
     - 98.87
   * - ``rate_alone_min_pct``
     - 99.73
     - 99.73
     - 99.73
   * - ``rate_short_min_pct``
     - 30.51
     - 30.50
     - 42.40

On commit 04ae91d the stress run prints::

    rate 60-byte frames: host_tx 99.77 sec_tx 72.42 sec_rx 99.98 host_rx 99.67
    rate 96-byte MSDUs: host_tx 99.46 sec_tx 78.37 sec_rx 96.53 host_rx 82.45

Mutants pass with 29 of 30 and 19 of 20 in control logic. The new control
survivor is ``~open_reading`` stuck at 1 in ``close_go``, a line that the
change rewrote. The walker raises a close only after the open result, so
the term cannot be seen, but no proof of that has been run. Coverage
passes at 99.8% of lines and 99.5% of branches, and ``make fourstate``
passes. ``make synth`` gives 73,391 cells (73,181 in run 20), and sign-off's
gatesim passes every bench run on that netlist. Its part on the final
netlist could not run, because this build holds no routed database, so
the group fails::

    ERROR gatesim      12 of 13 items passed, 145 s
            error final/build: files.odb: there is no file build/flow/final.odb

Open
====

The changed RTL has not been through placement, routing or timing. The
open result now passes through station and cell compares on its way from
the buffer manager to the walker, which lengthens a path that crosses the
die from the central channel to the east column.

Both stress figures stay below 85%. In the 60-byte run the walker now
spends about ten cycles on each A-MSDU besides its link reads (pick, open,
table read, open result, the PN result before a second frame, close), and
the run's TID changes keep A-MSDUs near two MSDUs. The 96-byte figure
moves with the queue depths that the earlier phases of the run leave, and
fell from 80.30 to 78.37 with the second change. Closing the gap needs
the walker to overlap the open of the next station with the current walk,
which is a change of its order that the model has to check first.
