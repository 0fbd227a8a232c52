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

Open Ahead of the Walk
======================

Reason
------

After commit 04ae91d the stress run still missed both figures, as the
earlier section records: ``rate_60byte_min_pct`` 72.42% and
``rate_96byte_min_pct`` 78.37% against 85%, both on ``sec_tx``. The same
figures come from ``signoff run --only lock,design,bench`` on commit
3031960.

Cause
-----

The walker ran its steps in series for each A-MSDU. The pick, the open,
the queue-table read and the open result took four cycles before the
first link read, the second frame's link read waited for the PN result,
and the close and a cycle in the idle state followed the last check. With
two 60-byte MSDUs an A-MSDU takes 10 beats on ``sec_tx`` against about 12
walker cycles, and with one MSDU 5 beats against about 10.

Change
------

The buffer manager holds two open slots, each with its open copy, walk
tail and ``after_tail``. The walker picks and opens the next station while
it walks the current one, and starts that walk in the cycle of the close,
or at once from the open result when it is idle. Closes apply to the older
slot. The open ahead passes over the station that the walker walks or is
closing, because a second open copy of one queue would miss the frames
enqueued to the first. That station is opened again after its close, from
the forwarded close write-back, and its PN read follows the earlier
write-back, so back-to-back A-MSDUs of one station keep consecutive PNs.

Within the walk, the second frame's link read no longer waits for the PN
result. Its check waits for the length code instead, and the third frame's
read waits for the PN result, so that no response can replace a held
frame. The close follows the last check in the next cycle, and is raised
only while the descriptor FIFO has room, because the pick no longer checks
it. The specification's sections Queue protocol, Link merges and the
pending-update compare, Scheduler and walker, and Packet number assignment
give the new order.

Model
-----

The pipeline model was extended first (commits e4b4ece and 1197526) with
the two open slots, the walker's open ahead and the walk start from a held
open or an open result. The rule that the open ahead skips a station held
open is the constant ``OPEN_OTHER_STATION``. ``make model`` on commit
1197526, with two threads::

    amsdu_messages: 810359 states, 3023863 rules fired in 19s.
    amsdu_pipeline: 1597000 states, 5245056 rules fired in 48s.
    amsdu_pipeline without OPEN_OTHER_STATION: fails as expected in 16 steps

Every earlier variant still fails as expected, and the whole target took
2 minutes 13 seconds on the model's first commit. Without the rule, the
open ahead opens the walked station again from the table, which does not
hold the frames enqueued during the walk, and the next walk starts at a
cell that the packer holds (``walker reached a cell outside its queue``).
The counterexample is the generated case ``tx_open_ahead``, in which most
frames go to one station. Built with a copy of the bench whose ``cases``
run names it and the two earlier cases, all three pass on commit 5443192.
On a copy of that RTL with the walker's station compare removed, the
committed ``cases`` run already fails in ``tx_aggregation`` (traffic does
not drain, and A-MSDUs of station 5 are missing).

Results
-------

The figures below come from ``signoff run --only lock,design,bench``
before (commit 3031960) and after (commit 5443192) the change. Every
bench run passes in both.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - 3031960
     - 5443192
   * - ``rate_60byte_min_pct``
     - 72.42
     - 85.77
   * - ``rate_96byte_min_pct``
     - 78.37
     - 80.30
   * - ``rate_all_min_pct``
     - 98.87
     - 98.77
   * - ``rate_alone_min_pct``
     - 99.73
     - 99.70
   * - ``rate_alone_5beat_pct``
     - 100.00
     - 100.00
   * - ``rate_short_min_pct``
     - 42.40
     - 48.98

On commit 5443192 the stress run prints::

    rate 60-byte frames: host_tx 99.28 sec_tx 85.77 sec_rx 99.85 host_rx 99.40
    rate 96-byte MSDUs: host_tx 99.16 sec_tx 80.30 sec_rx 97.23 host_rx 82.42

The alone run loses one more idle cycle on ``sec_tx`` (13 in 3,286
against 12 in 3,285), inside A-MSDUs as before.

The same bench, built by sign-off on commit a17adf3, was run again with
``+test=stress +seed=2``, ``3`` and ``4``. ``sec_tx`` read 85.83%, 86.63%
and 86.27% on 60-byte frames, and 80.40%, 80.63% and 80.37% on 96-byte
MSDUs, so the 60-byte figure passes on these draws by less than two
points.

Commit 5443192 did not synthesize. Yosys kept the manager's unpacked
open-slot arrays as memory cells, which the flow does not map::

    Warning: Cell aare_amsdu.u_manager.copy_head is an unmapped internal cell of type $mem_v2.
    ERROR: Found 6 problems in 'check -assert'.

Commit a17adf3 declares them as packed arrays, with the same logic. On
that commit every bench run prints the same figures as on 5443192, and
``make synth`` gives 73,750 cells (73,391 on commit 04ae91d). Sign-off's
gatesim passes every bench run on that netlist from three random starts
and from all ones. Its part on the final netlist cannot run without a
routed database, so the group fails as before::

    ERROR gatesim      12 of 13 items passed, 156 s
            error final/build: files.odb: there is no file build/flow/final.odb

Mutants pass with 28 of 30 and 20 of 20 in control logic on commit
a17adf3 (the edited RTL moves the draw). One more mutant, a bit of a
free-list head in the buffer manager, is proved equivalent, and a clock
gate's test enable is set aside by rule. The two survivors are a stuck
station bit in the scheduler's group search and the walker's
``close_valid`` reset value. The last one cannot be seen, because the
manager closes only an active slot that is not being opened, and the first
walk start clears the flag, but sign-off's prover did not prove it. On
commit 5443192, whose arrays the prover could not model, the draw gave 26
of 30 and 20 of 20. Coverage passes at 100% of lines and 99.7% of branches
on both commits. On commit a17adf3 ``make fourstate`` passes, and ``make
latency`` gives 5 cycles on all 16 banks and both read ports, on the RTL
and on the synthesized buffer.

Remaining limit
---------------

The 96-byte figure stays below 85%, and the walker no longer holds it. A
probe module added to a local build of the bench (not committed) counted
the cycles of each 1,000-cycle window of the stress run on commit
5443192. In the 96-byte phase the descriptor FIFO was full in 83% to 92%
of the cycles, the walker waited with its walk done in 46% to 60%, and
``sec_tx`` was idle in 17% to 21% of the cycles while the FIFO held
descriptors. The packer's free requests waited in 23% to 33% of the
cycles. In the 60-byte phase the FIFO was full in 51% to 61% of the
cycles, so the packer sets that figure too. ``host_rx`` reaches only
82.42% in the 96-byte phase, in the receive path, so the figure stays
below 85% even with ``sec_tx`` at 85%.

Two link-bank priorities in the buffer manager were tried on uncommitted
copies of commit 5443192 with the same stress run. Frees ahead of the
round robin gave ``sec_tx`` 84.48% (60-byte) and 81.83% (96-byte). Packer
link reads ahead of the round robin gave 87.23% and 84.40%, but
``host_rx`` fell to 79.80% in the 96-byte phase. Neither was kept.
