==========================
Aare-AMSDU Design Review
==========================

.. sectnum::

Plan review
===========

Before design work, the plan was reviewed by reviewers who had no part in
it and who had only the requirements and the plan. Concrete cases were
worked through it step by step, and each fault that could be shown was
reported with its failing case (R01 to R11). A second review of the plan
added five cases (S1 to S5). The plan was then fixed, and the specification
holds every fix.

Later changes were reviewed in the same way, from the requirements and the
changed specification. The change of the merge-queue order (Aare-AMSDU
Specification, section Link merges and the pending-update compare) added T1
and T2. The open ahead of the walker in a second open slot (section
Scheduler and walker) added U1 to U3. The packer's window ring of four
output beats (section Packer and table budget) and the per-group load
enables of the splitter's ``host_rx`` port register were reviewed on commit
dac1034 and added no row. The four changes of run 22 were reviewed on commit
c7653fb. The receive writer's precedence over the splitter at a bank
(section Bank access pipeline) added V1. The splitter's read data queue of
12 beats (section Receive writer and splitter) added no row, and neither did
the packer's head read of the next A-MSDU with the last response of the one
before or its free queue of eight cells (section Packer and table budget).
For the packer's two changes, a probe bound into the packer of a bench build
(Verilator, not committed) compared the first link read of every A-MSDU with
the head of its descriptor, and every packer free with the link read still
pending or in flight. In ``stress``, ``workload``, ``alone``, ``deep_queue``
and ``queue_race`` it found no mismatch among 82,628 A-MSDU starts, 55,791
of them chased from the previous A-MSDU, and no free of a cell whose link
read was outstanding among 243,143 frees. The free queue held eight cells in
927 cycles of ``stress``. The bound on the receive writer's precedence that
fixes V1 (commit 6301060) has not yet been reviewed in this way.

The three changes of run 27 were reviewed on commit d1e7324 and added W1 to
W9. They are the transmit writer's final queue of two frames with its wait
in the finished stage (section Cell writer), its precedence over the packer
at a bank (section Bank access pipeline), and the free order of the packer
and the splitter (section Link merges and the pending-update compare). A
probe bound into a bench build (Verilator, not committed) followed every
transmit frame from its cells to its enqueue or drop, every transmit link
write, every packer and splitter free, and the lost cycles of each buffer
port. The twelve runs of the bench on that commit found no fault among
173,912 transmit frames, 274,892 transmit link writes and 506,203 frees,
and ``alone`` with 32 draws and ``random`` with seed 3 were clean as well.
The rate figures read (``alone``, and the 128-byte, 96-byte and short rows
of ``stress``) equal those of record 27-rtl-rates. The probe reports a
fault on a copy of the RTL without the finished stage's wait. Test copies
of the buffer manager, in which a packer or splitter link read may ask for
its link bank in only 15 of 100 cycles, were used to reach the free order.
Not checked were gate-level runs of the change, timing of the arbiter's
second flag on the grant path, the message model and the model variants
other than ``FREE_WAITS_READ``, the bench's mutant and coverage runs, and
the rate figures not named here.

The receive checker's lookup queue at the port, with its verdict queue of
four and its order against ``STA_COMMAND`` (specification, section Checks
and drop rules, and interface, sections Input checks and drops and
Concurrent requests), was reviewed on the RTL of commit 10f6285 and added no row. A
bench of the checker alone (Verilator, not committed) compared every table
access with the order of first beats and firmware arrivals, every verdict
and firmware response with a model of the table, and every table write with
its expected edge. It sent MPDUs of one to three beats back to back, longer
ones, lengths out of range, an early or missing ``last`` and replays on one
to three stations, with firmware reads and writes, long stalls of the
receive writer's input and resets at random. In 51 runs it took 3,210,691
MPDUs and 1,639,267 firmware accesses. No access left the order, no verdict
or response differed from the model, and neither queue held more than four
entries or took a push while full, also in the 965 resets that met queued
entries or an access in flight. The bound of 19 cycles from a first beat to
its table write holds and is reached, for example when a firmware access is
granted in the cycle before the one in which the first beat moves and three
one-beat MPDUs wait ahead of it. An MPDU out of range left the lookup queue
no later than its first beat left the check stage. A harness of the block
(Verilator, not committed) moved the first beat of an MPDU at each edge
from four before to three after the edge at which the register block takes
a ``STA_COMMAND`` read or rekey of the same station, with and without two
MPDUs ahead and with ``host_rx`` ready in half the cycles. The MPDU was
served first up to one edge after that edge and after the command from the
second edge on, as the interface states. The rekey sweep of the
``rx_rules`` run passes with this checker and loses 32 of
76 rekeys with the previous one. The checker placed alone at SS with LVT
cells and ideal clocks (OpenROAD, estimate) has 211 ps of slack from the
``sec_rx`` inputs at their 376 ps delay, against 337 ps before the change.
Its worst path, from the lookup read pointer through the grant to the
select of the pending PN, has 43 ps, where the worst path before the change
had 158 ps. The transmit table's arbiter is unchanged. The bench's lock,
design and bench groups on the merge of the change fail only the reset
run, at its test-mode reset, and the bench fails the same way on the commit
before the merge. Not checked were a proof of the bound, gate-level runs,
the mutant and coverage runs, and timing of the whole block.

The receive writer's allocation by stream phase at 12 banks (section Cell
allocation) was reviewed on commit 2bc8ce6 and added X1 to X9. ``make
bench12`` was run on that commit and on its parent 69c7bc9, and
``rate_alone_sec_rx_short_pct`` rose from 98.35% to 100.00% in each of its
four draws. A Yosys equivalence check of the buffer manager at 16 banks and
of both cell writers at 16 and 12 banks, every output but the new quad,
found the parent and the change equal (not committed), and ``make
rtl-equiv`` does the same for the whole block at 16 banks. A probe bound
into a 12-bank bench build (Verilator, not committed) compared the quad of
every receive cell with the phase of its first beat and counted the pop
waits. Not checked were gate-level runs, the mutant and coverage runs, and
any flow run or timing of the block at 12 banks.

The kept rows after each quad's free-list head at 12 banks (section Cell
allocation) were reviewed on commit e4b807d and added Y1 to Y7. A probe
bound into 12-bank bench builds (Verilator, not committed) kept a model of
each quad's free list and a shadow of the link memory, and compared the
head, count, kept count and kept rows of every quad with them in each
cycle, with a walk of each whole list every 512 cycles. It also compared
the manager's link-bank waits of every client with those of the parent's
manager. Not checked were the unit benches, ``make model``, gate-level
runs, the four-state check, and any synthesis or timing at 12 banks.

The transmit changes for the rates of short frames (sections Scheduler
and walker, Packer and table budget, and Link merges and the
pending-update compare) were reviewed on commit 07ca4c8 and added Z1 to
Z7. The cases were worked through the RTL cycle by cycle, and the buffer
manager, walker and packer were each mapped by Yosys and ABC to ASAP7 at
SS and timed in OpenSTA with ideal clocks and no wires, which is an
estimate. All twelve bench runs passed at 16 and 12 banks, with seed
sweeps of ``random``, ``queue_race``, ``cases``, ``deep_queue``,
``firmware``, ``stress`` and ``reset``. Not checked were gate-level runs,
``make rtl-equiv`` and placed or routed timing.

The splitter frees that each quad holds outside its free list at 12 banks
(section Cell allocation) were reviewed on commit 33f162d and added AA1 to
AA6. A probe bound into a 12-bank bench build (Verilator, not committed)
kept the owner of every cell, a model of the two held cells of each quad
and a shadow of the link memory. In each cycle it compared the held count
and both held cells with the model and the kept rows with the shadow, and
every 64 cycles it walked each free list and compared the free cells of
each quad with the free count and the held count. It also flagged a cell
given twice, a free of a cell that was not allocated and a link read of a
cell whose entry had not been written since its allocation. Thirty runs
at 12 banks passed with no probe fault: the bench's runs other than
``reset`` and ``random``, ``random`` at seeds 1 to 16 and ``reset`` at
seeds 2 to 5. The bench's own ``reset`` run passed with no probe fault as
well and is left out of the totals. Not checked
were ``make rtl-equiv``, the unit benches, ``make model``, gate-level
runs, the four-state check, and any synthesis or timing at 12 banks.

The findings are listed below, with the bench runs, protocol models or
flow checks that cover them.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R01
     - A station holds one 60-byte frame. The packer frees its cell, a new
       frame is then linked onto that stale tail, and the dequeue writes
       count 0 from its snapshot. The new frame is never sent, its cell
       leaks, and the free list runs into a live cell.
     - high
     - The walker opens the queue entry and closes it with the dequeue
       write before any cell is freed. An enqueue to an open entry updates
       the open copy, and one onto an empty queue writes the head.
     - Protocol models (model/murphi, ``make model``), bench run
       ``queue_race``
   * - R02
     - One station with a deep queue of long MSDUs is picked again while
       its first A-MSDU is packed. The walker reads the old head, so the
       same frames leave twice under two PNs and their cells are freed
       twice. Waiting for the dequeue instead drops ``sec_tx`` to about
       0.79.
     - high
     - As R01, and a walk that follows one of the same station takes the
       entry that the close forwards.
     - Bench runs ``deep_queue`` and ``alone``
   * - R03
     - A 60-byte frame has one link entry holding its length and TID. The
       next enqueue writes that entry's next field, and without a write
       mask it clears length and TID.
     - high
     - The enqueue merges the next field into the tail's entry by a
       read-modify-write in the link bank's arbiter.
     - Bench run ``queue_race``
   * - R04
     - Round robin alternates a station of one 60-byte frame with a deep
       queue of 2,316-byte MSDUs. Reading one link entry per cell costs 149
       reads against 4 beats of overlap, and ``sec_tx`` runs at 0.80.
     - high
     - Typed link entries, the first cell points to the last, the walker
       reads two entries a frame, and walks of successive stations
       overlap.
     - Bench runs ``deep_queue``, ``alone`` and ``workload``
   * - R05
     - Firmware changes a station's maximum length code while it
       transmits. The code shares a word with the next PN, the write puts
       back an old PN, and PNs repeat.
     - high
     - Indirect writes name their fields and are merged by an atomic
       read-modify-write in the table's arbiter, which starts no other
       access in the cycle of the write-back.
     - Protocol models (model/murphi, ``make model``), bench run
       ``firmware``
   * - R06
     - Registers behind a clock gate get no edge during a synchronous
       reset, keep their power-up values, and leave outputs unknown or a
       quota too small.
     - high
     - Every gate's enable includes the internal reset, and the minimum
       reset length of four cycles covers the synchronizer, the gate latch
       and one capture edge. The project's SRAM models overwrite on a
       write.
     - Sign-off gate-level simulation from random and all-ones starts,
       the four-state Icarus run, bench run ``reset``
   * - R07
     - A receive quota of 128 cells never fits an 11,454-byte MPDU (179
       cells), so ``sec_rx`` stalls for ever. At 12 banks, reset quotas of
       512 each exceed the 768 cells and a writer runs out in mid-frame.
     - high
     - Quotas reset to 32 x ``NUM_BANKS``. A write below 37 (transmit) or
       179 (receive) cells, or one that takes the sum past the cell count,
       is refused and flagged.
     - Bench run ``quota``
   * - R08
     - The south row held eight banks with their pin channels and the five
       narrow macros, about 333 um wide in a 290 um outline, which gives an
       aspect of 1.30.
     - high
     - The link memory and the queue table stand in one row in the middle
       of the central channel, with the buses over them on M6. The row
       stood against the south bank row up to run 18, and stands 10.8 um
       above it since run 19 (specification, section Rows, channels and
       columns), so that horizontal wires have M2 and M4 below it.
     - Floorplan stage, the project's floorplan check (outline, aspect,
       utilization, macros)
   * - R09
     - M7 straps 0.096 um wide are not in the M7 width table, cannot take
       a legal V6 cut, and stand 0.032 um from wires on the reserved tracks
       against a 0.072 um spacing rule.
     - high
     - M7 straps of 0.032 um on usable tracks, single cuts at least
       0.078 um apart, and M7 obstructions drawn per track in the LEF
       abstract.
     - Route stage with the sign-off routing and DRC checks, the project's
       floorplan check (routing layers)
   * - R10
     - Single-MSDU A-MSDUs of 60-byte frames cost the queue table four or
       five accesses every four cycles, and one-beat frames need two
       queue-table accesses a cycle.
     - medium
     - One read and one write per frame and per A-MSDU, overlapped walks,
       and rates stated for frames of four beats or more, with shorter
       frames measured.
     - Bench run ``stress``
   * - R11
     - An MPDU of eight 65-byte MSDUs takes 34 beats on ``sec_rx`` and 40
       on ``host_rx``, so a rate that counts only its own beats can never
       show 1.0 on ``sec_rx``.
     - medium
     - Each frame counts the largest of its input, buffer and output
       beats, and inputs alone are measured while their quota has room.
     - Bench runs ``workload`` and ``alone``
   * - S1
     - A station holds one single-cell frame. While the walk has the entry
       open, a second frame is linked behind it. The walk closes with the
       next field that it read before the link, so the head is garbage, the
       new frame is lost, and a foreign cell is later sent and freed.
     - high
     - The open copy keeps ``after_tail``, the first cell linked behind
       the walk tail, and a close that went through the tail writes it as
       the head.
     - Protocol models (model/murphi, ``make model``), bench run
       ``queue_race``
   * - S2
     - Firmware rekeys a receive station (PN 0, seen 0) between the
       checker's read of its entry and the write-back. The write-back
       restores the old PN, the acknowledged write is lost, and all later
       traffic of the station is dropped as replays.
     - high
     - Every station-table access, from the pipeline as from firmware, is
       one atomic read-modify-write, so no firmware access falls between a
       pipeline read and its write.
     - Protocol models (model/murphi, ``make model``), bench run
       ``firmware``
   * - S3
     - A reset cuts an MPDU, and after the sweep the engine sends its
       remaining beats with the old ``len``. The stored MPDU is longer on
       paper than its cells, so the splitter follows stale links and frees
       cells twice.
     - high
     - An MPDU whose beat count disagrees with ``len``, or whose ``len``
       lies outside 14 to 11,454, is dropped and counted, and the range is
       checked before any cell is reserved.
     - Bench run ``rx_rules``
   * - S4
     - Two stations alternate. A firmware access delays one station's PN
       write-back while the other's walk reloads the forward register, and
       the first station's next walk reads its old PN again. Two A-MSDUs
       share a PN.
     - high
     - As S2. No write-back is ever pending when the next access of the
       table starts, so every read sees the last write.
     - Protocol models (model/murphi, ``make model``), bench run
       ``firmware``
   * - S5
     - Firmware writes a high-numbered station during the reset sweep. The
       write is acknowledged, and the sweep clears the entry later, so the
       station reuses PNs. The same write to station 0 survives.
     - high
     - ``STA_COMMAND`` is acknowledged only after the sweep has ended.
     - Bench runs ``reset`` and ``registers``
   * - T1
     - Station 0 is empty. A three-cell frame A pushes its LAST entry into
       the transmit link queue ahead of its FIRST entry, which meets the
       stated rule that every entry of a frame goes ahead of the last entry
       of any later frame. A is enqueued with both writes in the queue. The
       LAST write lands, and the open result of station 0 finds no merge of
       the station and no write of T in the queue. The walker reads A's
       first cell while its FIRST write still waits and finds the MID
       entry of the first cell change, which holds no TID, length or last
       cell. The RTL walker then completes no frame, and the walk never
       ends. The RTL pushes FIRST ahead of LAST, but the specification does
       not require it, and the models leave multi-cell frames out.
     - low
     - The specification states that a frame's LAST or SINGLE entry is its
       own last link write (sections Cell writer, and Link merges and the
       pending-update compare). The RTL needs no change.
     - No committed test. A review run on commit 3031960 checked every
       walker response that the walk used in the eleven bench runs other
       than ``cases`` and in ``cases`` with ``tx_merge_race`` and
       ``tx_link_race`` named. None of 22,117 was of the wrong type.
   * - T2
     - Each of the three new waits is removed in turn from a copy of the
       RTL (the open's merge compare, the open's tail compare, the close's
       merge compare). ``stress``, ``queue_race`` and ``cases`` with
       ``tx_merge_race`` and ``tx_link_race`` named still pass in every
       copy, because a queued merge or link write lands within a few cycles
       and the packer frees a cell well after the close. The bench's
       ``cases`` run does not name the two generated cases, so sign-off runs
       neither of these counterexamples.
     - medium
     - None in the design, which matches the model. The ``cases`` run takes
       every generated case (specification, section Generated cases).
       ``queue_race`` adds 40 short draws, each from a reset, of 17 to
       48-byte frames to 32 stations under ``sec_rx`` load, in which a
       station holding one frame is sometimes opened while the merge of its
       second frame waits behind other merges.
     - The open's merge compare and the open's tail compare are covered by
       bench run ``queue_race``. In a copy of the RTL without the merge
       compare, the walker follows a stale ``next`` field in three of the 40
       link-race draws on commit 0f74ca4, and in four on commit d8c866e,
       which holds the open ahead. Without the tail compare, one draw fails
       on d8c866e and none on 0f74ca4. The close's merge compare is covered
       only by the protocol model variant ``CLOSE_WAITS_MERGE`` (``make
       model``). On 0f74ca4, copies of the RTL without one of the last two
       waits, with monitors added, passed ``queue_race`` and ``cases``, and
       short runs of the link race passed too, 180 without the close's
       compare (1 to 64 stations, 13 to 128-byte frames, TIDs kept or
       changed, ``sec_tx`` held in stretches, transmit quota at its minimum)
       and 88 without the tail compare (1 to 32 stations, 17 to 128-byte
       frames). Without the tail compare, ten opens of ``queue_race`` found
       the tail's link write still queued, and every such write landed
       before the walker read the entry. Without the close's compare, merges
       pending at a close landed at most 7 cycles after it, and the packer
       freed a walk's first cell 9 cycles after the close at the earliest,
       so no merge reached a freed cell. On d8c866e the copy without the
       close's compare passes ``queue_race`` and ``cases``.
   * - U1
     - A walk of station 8 over one-cell frames of two TIDs (case
       ``tx_open_ahead``, cycle 0 at bench cycle 16394). The head entry
       returns in cycle 1, but the second frame's link read leaves only in
       cycle 2, because the walker issues a chase directly only once the
       registered PN flag is set and otherwise passes it through its
       pending read register. The third frame's read leaves in cycle 3
       and the second frame is checked in cycle 4, each one cycle later
       than the specification's table of the walk (cycles 1, 2 and 3).
     - low
     - The specification's table of the walk (section Scheduler and walker)
       now gives the RTL's order. The second frame's read leaves from the
       pending read register in cycle 2, the third frame's read in cycle 3,
       the second check falls in cycle 4, and the close is raised in the
       cycle after the last check. Issuing the first chase at once matches
       the old table, passes every case, and measured no gain on the stress
       run over its 32 draws (60-byte ``sec_tx`` lowest 84.73% against
       85.13%, mean 87.06% against 86.74%), so the RTL is unchanged. The
       traced run of ``tx_open_ahead`` on commit 4cd4208 covers the
       corrected table.
     - Review run on commit cd9ebc7 with a traced copy of the walker, and
       the stress run on a copy with the one-term change. A traced build
       of the case ``tx_open_ahead`` alone on commit 4cd4208 (Verilator,
       trace not committed), in which all 269 walks that read a second
       frame issue that read in cycle 2, get the PN result in cycle 2,
       check the second frame in cycle 4 and raise the close in cycle 5
   * - U2
     - The surviving mutant that holds station 202 at 0 in the scheduler's
       group search is observable. After reset the pointer is 0, a frame
       is queued on station 202 alone, and the search of group 12 names
       station 203. Its open finds an empty queue, the pointer moves to
       204, and every later search names 203 again, so the frame is never
       sent. No bench run queues a station whose pick comes from that
       search at that position.
     - medium
     - Generated case ``tx_station_sweep``, one frame at a time to every
       station, groups of sixteen in descending order, so that each
       station is found through the group search. The bench's ``cases``
       run takes it from the generated index.
     - Case ``tx_station_sweep``. On commit cd9ebc7 it passes, and with
       the mutant it fails (``TX_AMSDUS`` stays at 163 where 164 is
       expected). The ``cases`` run includes it from commit d8c866e.
   * - U3
     - The specification keeps the increment in a forward register from
       which a back-to-back A-MSDU of one station takes its PN in the
       next cycle. With the open ahead a walk of the same station starts
       only after the close (cycle 3 at the earliest for one frame), a
       pick, an open and an open result, so that the next PN read follows
       the write-back by at least three cycles. The RTL has no forward
       register. It writes the incremented entry back in the cycle after
       the read and starts no access in that cycle. The pipeline model
       still holds a forward register and its firmware reload rule.
     - low
     - The specification (sections Packet number assignment, and Risk paths)
       now describes the RTL's read, its write-back in the next cycle and
       the cycle without any other access, with no forward register. The
       pipeline model follows the same order from commit f859d4d, and its
       variant ``WRITE_NEXT_CYCLE``, which writes back one cycle late,
       replaces ``RELOAD_FORWARD``. The RTL is unchanged. ``make model`` on
       commit f859d4d covers the rule.
     - Protocol model variants ``ATOMIC_RMW`` and ``WRITE_NEXT_CYCLE``
       (``make model``), both failing as required on commit f859d4d. In the
       traced build of ``tx_open_ahead`` on commit 4cd4208, no table access
       started in a write-back cycle, and each of 358 PN reads followed the
       last write-back of its station by 8 cycles or more. No bench run
       has been tried on an RTL with a late write-back.
   * - V1
     - The splitter holds a read of bank 4. The receive writer and the
       transmit writer each write one-beat cells of quad 1 and present the
       next two cycles after a grant. The receive writer wins and the
       pointer moves to port 3, the transmit writer wins and the pointer
       moves to port 1, and the receive writer again outranks the splitter,
       so the splitter is never granted while the pattern lasts. Round robin
       alone grants it every third cycle. The specification's argument
       misses this case, and three of its premises fail in the RTL. A
       receive writer request that loses to port 0 or 3 is held, so the
       writer asks for one bank in consecutive cycles without a frame
       change. A writer takes the quad of its previous cell again also
       while a second quad has free cells but a pop of the other writer is
       pending there. An MPDU dropped as a replay or as malformed is
       written and then freed by the writer, so its beats hold no cell for
       the splitter, and neither the quota nor the descriptor FIFO stops a
       stream of such MPDUs. In the block the pattern needs the one-beat
       cells of both writers in one quad, and the bench runs probed for
       this review never kept the splitter waiting longer than 4 cycles.
     - low
     - The receive writer outranks a splitter request only until it has
       won over it once (commits 2ef09ea and 6301060). A flag in each bank
       marks a splitter request that the writer has passed, and from then
       on the two rank by round robin, which bounds the wait of every port
       (specification, section Bank access pipeline). The bench's figures
       are those of commit 5fe4ceb (record 23-rtl-arbiter).
     - ``make arbiter-proof`` (SymbiYosys, abc pdr) on
       ``aare_bank_arbiter`` alone, with every request held until granted
       as the buffer's request registers hold it. It proves the
       specification's bound for every port, and that each bank grants
       exactly one of its requesting ports, and its cover reaches every
       port's bound. Bounds one cycle tighter fail, and so does the arbiter
       before the change, when the splitter loses its sixth cycle (record
       23-rtl-arbiter). With the writers' pattern above (Icarus, harness
       not committed), the splitter got 66 grants in 200 cycles and waited
       at most 3 cycles, against no grant before the change. Every bench
       run passes and prints the same lines as on the arbiter before the
       change, so no bench run tells the two apart or checks the wait.
   * - W1
     - A transmit frame of three or more cells whose last cell holds one
       beat is followed by one-cell frames, so that its FIRST and LAST
       entries wait in the final queue behind the next frame's middle
       entries while the frame already stands in the finished stage. The
       enqueue must wait for the final queue, the link register and the
       port request register to hold nothing of the frame. At most three
       frames carry a tag at once (finished, completed and in progress),
       because a frame can end only while the completion stage is empty,
       and that stage empties only when the finished frame leaves. The
       two-bit tag therefore cannot alias, and the final queue drains
       without waiting for the finished stage.
     - held
     - None needed. In the twelve bench runs no frame was enqueued or
       dropped while a link write, a final entry or a beat of its own was
       still in the writer, and the final queue was full in 2,639 cycles.
     - Bench run ``queue_race``. A copy of the RTL without the finished
       stage's wait fails two of its 40 link-race draws (traffic does not
       drain, ``TX_AMSDUS`` one above the expected count, ``TX_USED`` not
       0), while ``stress``, ``alone``, ``workload`` and ``cases`` still
       pass on it. The review probe reports that copy in each of these
       five runs.
   * - W2
     - Every transmit link write accepted by the buffer manager is checked
       against the rule that each link write of a frame goes ahead of the
       LAST or SINGLE entry of any later frame, and that this entry is the
       frame's own last link write. With the final queue of two frames,
       middle entries of the frame in progress pass queued final entries
       of earlier frames, which the rule allows.
     - held
     - None needed. No write broke the rule among 274,892, and middle
       entries passed queued final entries 3,356 times.
     - Review probe only (not committed)
   * - W3
     - The transmit writer outranks a packer request until it has won over
       it once, while the receive writer keeps its rule over the splitter.
       For each of the four pointer positions, with both flags clear, the
       two rules together still give a total order of the ports, so each
       bank grants exactly one port. The ports rank
       (0, 2, 1, 3), (2, 1, 0, 3), (2, 0, 3, 1) and (0, 3, 2, 1) with the
       pointer at 0, 1, 2 and 3 in turn. The proof's premise that an
       ungranted request is held with its bank holds for the transmit
       writer's and the packer's request registers.
     - held
     - None needed. The bounds of five lost cycles for the packer and the
       splitter and three for both writers are met. The bench's largest
       waits are three cycles for the packer and the splitter and two for
       each writer.
     - ``make arbiter-proof`` on commit d1e7324 (abc pdr, 2 s). Its cover
       reaches five lost cycles for the packer and the splitter and three
       for both writers, and the must-fail task ``pack_tighter`` fails.
   * - W4
     - The interface document, section Concurrent requests, row "Two buffer
       ports on one bank", still names only the receive writer's
       precedence over the splitter. A testbench written from that
       document expects ``host_tx`` writes and packer reads to meet by
       round robin, while the RTL grants the transmit writer first.
     - low
     - The row should name both rules, each writer over the reader of its
       own direction until it has won over that request once. The RTL
       needs no change. The row is not changed in this review.
     - The interface row names both rules since the merge of the change.
   * - W5
     - The packer reads a middle cell's link entry while the cell's beats
       are read, and the free of that cell reaches the manager before the
       read is granted. Either the packer's hold of a free behind its
       outstanding read or the manager's same-cell compare keeps the read
       ahead of the free. In the bench neither wait ever acts. The compare
       held no free in any run, where the earlier rule would have held
       frees in 284,640 cycles, and a copy without the packer's hold gives
       exactly the same figures. With the packer's and splitter's link
       reads held back at the link bank in 85 of 100 cycles, the RTL
       passes apart from rate misses. Without the packer's hold the
       compare holds frees in 6,745 to 32,548 cycles in each of these runs
       except ``stress``, and nothing breaks. Without both, the packer
       frees a cell while its link read is queued (43 to 192 times per
       run), and ``alone``, ``queue_race`` and ``workload`` all fail on
       ``sec_tx`` data within their first 3,800 cycles.
     - medium
     - The free order holds, and either wait alone is enough. The fault is
       in coverage, since no committed test reached either wait, the
       counterexample of ``FREE_WAITS_READ`` had no test, and a mutant that
       removes either wait cannot be caught by the bench. Because either
       wait alone keeps the order, no run at the block's ports can fail
       without one of them. Each wait now has a unit bench (specification,
       section Unit benches). The buffer manager's bench queues a free
       behind a held link read of its own cell, and the packer's bench
       delays its link reads. Sign-off's mutant check does not count them,
       because it inserts its mutants in a flattened copy of the top.
     - ``make units`` on commit f7192cb. The buffer manager's bench passes
       its 16 cases, and fails on copies of the RTL without the compare: in
       all 16 with both clients' compares removed, in the 8 of the client
       concerned with only the packer's or only the splitter's removed, and
       in the 8 in which the read stands second with only the queue's head
       compared. The packer's bench passes 400 A-MSDUs (6,306 cells), in
       which 2,850 cells had their last beat read before their link entry
       returned, and fails on a copy without the packer's hold, first with
       "free of cell 223 while its link read is outstanding" at cycle
       4,685. With every link read answered at once, no cell waits and the
       bench fails its own check that the hold is reached. The copies are
       not committed. Protocol model variant ``FREE_WAITS_READ`` (``make
       model``) covers the order as well.
   * - W6
     - The splitter's frees are outside the models. A splitter free is
       queued at the grant of a cell's last beat read, which is issued
       only for the final cell of an MPDU, whose link entry is never read,
       or once the next cell stands in the cell queue. That cell enters
       only from the return of this cell's link read, and a new descriptor
       is taken only when the chase is idle, after every read of the MPDU
       has returned. No splitter free can therefore meet a queued read of
       its own cell.
     - held
     - None needed. In the twelve bench runs, and in the runs with
       delayed link reads, no splitter free was granted while the chase
       held a read of the same cell.
     - Review probe only (not committed)
   * - W7
     - A reset in mid-frame must leave no state of the change behind. The
       final queue's count, pointers and first-entry flag, the frame tag
       and the arbiter's packer flag are reset. The final queue's slots
       load at reset and are masked by the count, and the finished
       stage's wait acts only while that stage is valid, which is reset.
     - held
     - None needed. Bench run ``reset`` passes with the probe clean.
     - Bench run ``reset``. The four-state check of ``make fourstate``
       (Yosys elaboration, Icarus) passes on commit d1e7324 with no unknown
       control output in 370 cycles after reset. Gate-level runs were not
       repeated.
   * - W8
     - Frames of one station must be enqueued in arrival order, and their
       A-MSDUs must take consecutive PNs. The finished stage takes one
       frame at a time in frame order, and no PN path was changed.
     - held
     - None needed
     - Every bench run, which checks the order and the PN of each A-MSDU
   * - W9
     - The protocol model's results are repeated on commit d1e7324. The
       pipeline model gives the stated 1,145,913 states and 6,589,658 rules
       fired (140 s on one core, alongside a compile). The variant
       ``FREE_WAITS_READ`` fails with "packer link read reached a freed
       cell" in 24 steps, where the specification (section Protocol models)
       then gave 36, because the two-thread search finds a different trace
       in each run.
     - low
     - The step count should be given as a range, as for the other
       counterexamples. Not changed in this review.
     - ``make model``. The specification (section Protocol models) gives 24
       to 36 steps since the merge of the change.
   * - X1
     - The receive pop at 12 banks waits while the free list of the phase
       quad reads its new head. A wait that never ended, or the transmit
       writer winning that quad again and again, would starve the receive
       writer. The wait acts only while the receive writer holds a cell,
       and a quad reads its new head in exactly the one cycle after its
       pop. Two waits in a row need a take in between, and a third is not
       possible, since the second take leaves the writer without a cell.
       The transmit writer wins every pop tie at a quad, as before.
     - held
     - None needed
     - Review probe in ``alone``, ``stress``, ``rx_rules``, ``quota``,
       ``reset`` and ``random`` (seed 3) at 12 banks: at most two wait
       cycles in a row, in 302,431 wait cycles over 240,319 receive cells.
       After the reset sweep a wanted receive refill waited at most 15
       cycles. Every run passes.
   * - X2
     - A cell given twice, a quota overrun or a pop during the reset sweep.
       The wait only withdraws the receive pop request. The grant, the head
       read, the block on a quad that reads its new head, the fill rule for
       spare cells and the used and outstanding counts are unchanged, and
       pops still wait for the end of the sweep. The phase quad resets to 1
       and never reaches 3, so the free list index stays in range.
     - held
     - None needed
     - The bench runs of X1, which check every cell, frame and quota
       against their model, and ``make units``
   * - X3
     - The 16-bank logic must be unchanged, since the design is built and
       laid out at 16 banks. At four quads the manager keeps the rotation
       with no wait, and the writers' phase registers have no load, so
       synthesis removes them.
     - held
     - None needed
     - ``make rtl-equiv``: the block at 16 banks against commit 10f6285,
       63,590 compare points proven, and the same comparison at 12 banks
       fails. The 16-bank bench gives every figure as before.
   * - X4
     - At 12 banks the receive pop's search starts from a register in the
       receive writer instead of the manager's own pointer, and runs
       through the search, the wait and the link bank grant into the link
       SRAM pins (section Risk paths). In a synthesis of the manager alone
       (LVT, SS, ideal clock, no wires, estimate) the logic after the
       register takes 820 ps against 816 ps from the old pointer, so the
       cost is the wire from the writer. The writer's phase logic reaches
       its register with 99 ps of slack in the same kind of estimate.
     - low
     - None needed while the block is built at 16 banks. A 12-bank build
       must time this path. If it fails, the wait terms can be formed
       before the quad select, or the phase quad registered again beside
       the manager.
     - Not covered. No flow run at 12 banks.
   * - X5
     - The phase quad is missed after a reset (the first two receive cells
       both come from quad 1), after an MPDU under four beats or dropped at
       its last beat, when the writer holds no cell, and when a pop waits
       past the next take. Each missed cell can meet the splitter once more,
       so only the rate suffers.
     - low
     - The specification (section Cell allocation) states the reset value
       and these cases.
     - Review probe: in ``alone`` 40,073 of 40,105 receive cells lie in
       their phase quad, and the 32 misses are the first cells after its
       32 resets. The other cases are reasoned, not counted apart.
   * - X6
     - The specification left out that the pop waits only while the free
       list of the phase quad is not empty, and its sentence on two writers
       meeting at a quad still said that the other passes over it.
     - low
     - Both stated in section Cell allocation.
     - Read only
   * - X7
     - The RTL freeze row said that the receive writer takes each cell from
       the quad of its phase, while it starts its search there, named no
       run record and did not say that the 16-bank logic is unchanged.
     - low
     - Row reworded, with record 31-rtl-rates.
     - Read only
   * - X8
     - The README's target table and ``signoff/pending`` gave the 12-bank
       figures of the RTL before the change. ``make bench12`` is not run in
       CI, so a 12-bank regression is seen only when it is run by hand.
     - low
     - Both lists give the figures of the change. ``make bench12`` stays
       outside CI, in ``make checks`` and ``make signoff``.
     - ``make bench12``
   * - X9
     - The rule needs a test that fails without it. The short receive step
       of ``alone`` at 12 banks gives 98.35% on the parent, and 99.95% in
       one draw on a copy of the change whose receive pop never waits.
     - held
     - None needed
     - ``make bench12`` (``rate_alone_sec_rx_short_pct``), and the copy
       without the wait (not committed)

   * - Y1
     - A cell lost or given twice at 12 banks, where a pop from a kept row
       and a free meet in one cycle, or a kept row goes stale. The probe
       found none in 77 runs of 8.0 million cycles (the twelve runs of
       the bench, ``random`` at seeds 1 to 40, ``reset`` at seeds 2 to 9
       and more seeds of ``queue_race``, ``rx_rules`` and ``quota``):
       2,592,474 allocations, 1,949,842 of them from kept rows, 2,577,493
       frees, 278,795 of them in the cycle of a kept-row pop, and
       26,874,817 kept rows compared. At the end of each run the free
       lists and the cells in use came to 768.
     - held
     - None needed
     - Review probe. On a copy in which such a free links the old head
       it reports a fault in ``workload`` near cycle 770, before the
       bench's own first failure at cycle 4,714, and in ``random`` and
       ``reset``.
   * - Y2
     - A link-bank client held off longer by the kept-row pops. A pop
       from a kept row takes no grant, sets no pending cycle and leaves
       the round-robin pointer alone. With quads 0 and 2 empty and quad 1
       holding two kept rows, the receive writer waits 2 cycles behind
       the transmit writer, against 4 on the parent. The mean wait of
       every client fell (splitter frees 2.82 to 1.49 cycles, packer frees
       1.95 to 1.16); the longest packer free wait, 43 cycles in
       ``queue_race``, lost its bank to link-bank pops, pending cycles,
       merges and the walker alone.
     - held
     - None needed
     - Review probe, twelve bench runs on each manager
   * - Y3
     - The 16-bank logic must be unchanged, since the block is laid out
       at 16 banks. At four quads the kept count and rows are tied to
       zero.
     - held
     - None needed
     - ``make rtl-equiv``: the block at 16 banks against commit 10f6285,
       63,590 compare points proven
   * - Y4
     - The specification did not give the reset state. The sweep leaves a
       chain of known rows, yet reset keeps no row, so the first
       allocation from each quad reads its new head.
     - low
     - Stated in section Cell allocation
     - Read only
   * - Y5
     - The specification did not say what the receive writer does when it
       loses a quad with a kept row to the transmit writer at three quads.
       It asks the same quad again in the next cycle.
     - low
     - Stated in section Cell allocation
     - Read only
   * - Y6
     - The change stood in the table of run 31's changes and named a
       record that was not yet written, and the pending list gave the
       12-bank figures of commit 00ff3bb.
     - low
     - The change has its own paragraph in section RTL freeze, with record
       35-rtl-rates, and the pending row gives the three figures left.
     - ``make bench12``
   * - Y7
     - At 12 banks a free's link write data selects a kept row after the
       quad search, and the free count adds the kept-row pop after the
       link bank grant. The write data select arrives after its new input,
       so no depth is added at the link memory pins, but the count's carry
       chain now follows the grant into a register.
     - low
     - None needed while the block is built at 16 banks. A 12-bank build
       must time the link memory pins and the free count.
     - Not covered. No flow run at 12 banks.
   * - Z1
     - The transmit pass-over puts the merge's want, with its compare of the
       merge head against the three entries of the transmit link queue, in
       front of the quad search, so the search, the transmit pop's want,
       the grant and the link write data and address now follow that
       compare. From ``merge_read_slot`` the path runs through the merge
       head select, the 10-bit compares, ``merge_behind_write``, the merge
       want, ``pop_open``, the search, the pop want, the merge-then-pop
       candidate select and the grant into ``wd_in`` of a link memory, 20
       cells in the mapped netlist (18 on the parent, into ``addr_in``).
       The buffer manager alone, mapped by Yosys and ABC to ASAP7 LVT at SS
       and timed in OpenSTA with ideal clocks and no wires (estimate), has
       4.6 ps of slack on that path, against 190.0 ps from the same
       register on the parent, whose worst path anywhere in the manager had
       181.0 ps. A copy of the change without the pass-over has 148.7 ps
       there, and one whose pass-over leaves out the queue compare (merge
       head valid, nothing in flight or in the write stage) has 88.2 ps. The transmit queue's
       count and read slot reach the link memories with 13.1 and 13.3 ps,
       against 238.0 and 204.0 ps. Paths through the link memories were
       already at -4.1 to -6.6 ps at global route in runs 31 and 34.
     - high
     - Take the pass-over from registered terms only: the merge head's
       quad while a merge read is queued and none is in flight or in the
       write stage, and the write stage's quad, without
       ``merge_behind_write``. The fix gives the rates of the change at 16
       banks and is kept as ``runs/36-manager-review.patch``. It is not in
       the RTL, because run 36 lays out the change without it (record
       36-route)
     - Runs 36 and 36b at global route (record 36-route); not decided
       without a routed layout
   * - Z2
     - The three-entry queue was written as a general ring, so every
       request queue, the two-entry ones included, now has 2-bit slots and
       a live flag per entry from a modulo subtract and a compare with the
       count. The packer free's wait for a queued read of its own cell
       (``read_ahead``) uses those flags, and its path from the free
       queue's read slot through the grant into the link memories lost 66
       ps: 193.3 ps of slack on the parent, 126.8 ps on a copy of the
       change without the pass-over, 68.1 ps on the change (estimate as in
       Z1).
     - medium
     - Give every queue entry a registered live flag, set by the push and
       cleared by the pop. Kept with Z1 in ``runs/36-manager-review.patch``
       and not in the RTL
     - Runs 36 and 36b at global route (record 36-route); not decided
       without a routed layout
   * - Z3
     - A packer free overtaking a link read when two reads are
       outstanding. The next A-MSDU's head read leaves only while the LAST
       read of a two-cell frame is the one read out, with no pending read
       and no response in that cycle, so at most two reads are out and
       they are answered in order. The cells of both stay in ``read_cell``
       and ``ahead_cell``, the LAST cell is freed only after its own
       response gives its beats, and the next head is a queued cell that no
       free names. The free queue, the operation queue (at most 4) and the
       record queue (at most 8) keep room for both responses.
     - held
     - None needed
     - Unit bench ``aare_agg_packer_tb`` (400 A-MSDUs, 6,051 link reads,
       2,661 frees that waited for their read) and
       ``aare_buffer_manager_tb``, both passing on the change
   * - Z4
     - A walk stopped at a frame of another TID while the station's queue
       is merged or appended. The stop needs the frame before it taken in
       that cycle or earlier, so at least one frame is closed and the PN is
       used. ``close_head`` is the stopping frame's own cell, never the
       walk tail, so a merge into the tail's entry does not change it, and
       the close waits for merges of its station and takes the count of
       enqueues made during the walk. The third frame's read waits for the
       PN result, so no entry can replace a candidate that waits for its
       check. A stop before the PN result keeps the close until it
       returns, and an exhausted result still closes with nothing taken.
     - held
     - None needed
     - Bench runs ``queue_race`` and ``cases`` (seeds 1 to 15 at 16 banks,
       ``queue_race`` also at seeds 1 and 30 to 38 at 12), ``random``
       (seeds 1 to 22 at 16 banks, 1 to 25 at 12) and ``stress``
   * - Z5
     - The pick of the station being closed, taken in the cycle of its
       close. Its open comes a cycle later and hits the forward written by
       that close. An enqueue of the station in that cycle goes first only
       by the enqueue preference, clears the forward, and the open then
       reads the table after the enqueue's write. A pick of another station
       in the close cycle was allowed before, and an open ahead that is
       pending or held blocks any pick. A stale pick of a station that the
       close emptied or that ran out of PNs gives one empty or exhausted
       walk, as a stale pick did a cycle later on the parent. PN order per
       station follows the walk order.
     - held
     - None needed
     - Bench runs ``deep_queue`` (seeds 1 to 15 at 16 banks, 1 and 31 to
       38 at 12), ``alone``, ``firmware`` (seeds 1 and 31 to 38 at 12
       banks) and ``tx_open_ahead`` of ``cases``
   * - Z6
     - The descriptor FIFO of six, its wrap bit and its full case, and the
       three-entry transmit link queue. Pointers step 0 to 5 and wrap with
       the extra bit, the emit one-hot rotates over six entries, and the
       walker raises a close only with room, which nothing else can take.
       The transmit queue's live flags are right for every read slot and
       count, its ready falls at three entries and during the sweep, reset
       clears its count and slots, and entries never written stay masked
       (four-state run clean). At 12 banks the pass-over never sends the
       transmit pop to a quad without free cells.
     - held
     - None needed
     - Bench builds at 16 and 12 banks (all twelve runs pass at seed 1),
       the four-state Icarus run
   * - Z7
     - Bench run ``reset`` failed on other seeds, on the change and on its
       parent: a register access raised inside a reset that waits behind a
       held ``STA_COMMAND`` was judged as if served in the reset, and the
       used counts and counters were compared exactly while frames were
       still in flight. Each case follows the interface (sections Reset and
       sweep at the ports, and Counters), so the bench was at fault in all
       seven.
     - medium
     - The bench judges such an access as one after the sweep and waits
       for the used counts to drain. Seeds 1 to 30 pass at 16 and 12 banks
     - Bench run ``reset``
   * - AA1
     - A cell lost or given twice at 12 banks, where a held cell and a
       kept row are in one quad, a splitter free and an allocation of the
       same quad meet in one cycle, a packer or chain free links a cell
       while a held cell is allocated, or a reset comes with cells held.
       A quad with held cells gives them first and its kept rows wait, and
       the held count and rows follow the model in every case. The probe
       found none in 2,834,107 cycles: 380,580 held frees, 379,473 held
       allocations (173,226 transmit, 206,247 receive), 13,133 frees in
       the cycle of a held allocation, 2,529,221 quad-cycles with both a
       held cell and a kept row, and 532 quads that held cells when a
       reset began. Each quad's free cells matched its free count plus
       its held count at every check, and each of 126,261 list walks
       found only free cells of its own quad. Only ``quota`` reached a
       quad with an empty free list and a held cell (28 quad-cycles).
     - held
     - None needed
     - Review probe in the thirty runs above
   * - AA2
     - A held cell keeps the link entry of its last frame, which a later
       read could take as its own. No read of a stale entry was seen
       except chain reads of the last cell of a dropped frame (7,735),
       whose ``next`` field the chain free never uses. Merges, packer,
       splitter and walker reads found every entry written since the
       cell's allocation, and no link read named a free or held cell.
     - held
     - None needed
     - Review probe in the thirty runs above
   * - AA3
     - The transmit writer wins every tie for a quad with held cells, so
       the receive writer could wait behind it. The transmit writer moves
       its pointer past the quad after each allocation, and the receive
       writer asks the same quad again in the next cycle. Over 39,950 such
       ties the longest receive refill wait was 9 cycles, and 5 for the
       transmit writer.
     - held
     - None needed
     - Review probe in the thirty runs above
   * - AA4
     - Section Link merges and the pending-update compare still says that a
       free overwrites the cell's link entry with a free-list entry and
       waits for a queued read of that cell for that reason. A held free
       writes no entry. It must still wait, since the cell can be
       allocated in the next cycle and its new owner's link write can land
       ahead of a read that waits at a busy link bank.
     - low
     - That section states both reasons for the wait
     - Read only. The wait itself is covered as in AA5
   * - AA5
     - The wait of a held splitter free behind a queued read of its own
       cell has no test at 12 banks. The manager's unit bench runs at four
       quads only, and the bench runs at 12 banks never reach it. A copy in
       which a held free ignores the wait (not committed) passed the
       bench's twelve runs and ``random`` at seeds 1 and 2 at 12 banks, with
       every probe count equal to the change's.
     - low
     - The free-order unit bench also runs at three quads. Its after-free
       check expects the cell's own entry after a held free, and 3 added
       cases hold a splitter free of a cell whose read waits at a busy link
       bank while the receive writer offers cells of that quad
     - ``make units`` (``aare_buffer_manager_tb`` at 12 banks). A copy in
       which a held free ignores the wait (not committed) fails all 3
       cases, with the cell allocated again and the read returning its new
       owner's entry
   * - AA6
     - New logic on the 12-bank paths (levels counted from the RTL, not
       synthesized). The splitter free request gains an AND with its own
       held-free take before the link bank arbiter, so the path from the
       read-ahead compare through the grant into the link memory select,
       write, address and write data grows by one or two levels of about
       19. Each quad's free-available flag gains an OR with its held
       count, one level on the longest path, from the receive writer's
       phase register through the search, the grant and the free-head
       select into the link memory address (X4 and Y7). The held-cell
       allocation runs from the search through a quad compare into the
       prefetch cell select and the held rows (about 14 levels) and does
       not reach the link memory pins.
     - low
     - None needed while the block is built at 16 banks. A 12-bank build
       must time the link memory pins.
     - Not covered. No synthesis or flow run at 12 banks.
