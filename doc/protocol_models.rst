Protocol models
===============

The queue, free-list and station-table protocols were model-checked in
Murphi before their RTL was written. Three models are kept in
``model/murphi/`` and run by ``make model`` (rumur, verifier compiled with
``-O2 -mcx16``, two threads, five-minute limit per model). The message and
pipeline models run at the
smallest size at which requests collide: two stations, three cells, one
link bank and a packet-number range of 0 to 2, in which 2 stands for all
ones. Every frame is a single cell, so its link entry is a SINGLE entry. The
pipeline model's merge queue, transmit link queue and packer free queue
hold two entries each. The RTL's transmit link queue holds three.

Message model
-------------

``amsdu_messages.m`` models the units as agents that exchange messages
over one-place channels: the transmit writer, the buffer manager (free
list, queue table, open copy), the walker, the packer, both station tables,
the receive checker and firmware. A message that arrives in a state that
does not expect it is an error. The model covers PN assignment per
A-MSDU, the receive replay check, firmware writes of named fields as
atomic read-modify-writes, enqueue, walker open and close, free and
allocation. The transmit and receive sides share no table, so each is
explored from its own start state.

Pipeline model
--------------

``amsdu_pipeline.m`` advances every register once per clock edge, and the
arbiters choose freely among the requests that they see. It holds the
transmit station table, written back in the cycle after each read, with
firmware access and the reset sweep, and the queue table with the close
write-back and two open slots, each with its open copy, walk tail and
``after_tail``. The walker opens the next station ahead in the younger slot
while it walks the older one, and starts that walk at the close. It holds
the link memory with the merge queue, whose entries carry the cell, the new
first cell and the station, the merge read and write stages, and the
transmit link queue of the writer's link writes, besides the walker's link
reads. The packer follows an A-MSDU by a chain of link reads, one at a time,
through its link read queue, and frees each cell through its free queue. It
may queue the free of a cell in any cycle after that cell's link read was
queued, which is earlier than either client of the RTL frees it, so that the
manager's free order is checked without the clients' own margin. In any
cycle the link bank may instead serve a client outside the model
(allocation, receive writer, splitter, chain free), so that a queued merge
or link write can wait for any number of cycles. The stages below were fixed
for the model and are the timing that the RTL is expected to keep.

.. list-table:: Pipeline timing used in the model
   :header-rows: 1

   * - Access
     - Edge t
     - Edge t+1
     - Edge t+2
   * - Station read-modify-write
     - Read granted
     - Modify, table written, result to client
     -
   * - Queue open, ahead of the walk
     - Entry read into the free slot, or close write-back forwarded
     - Open result waits while a merge of the station or the tail's link
       write is pending
     - Walker holds head, tail and count, one edge after the wait ends
   * - Walk start
     - With the close of the older slot, or when the walk is idle, the walk
       takes the held open, or the open result of that edge, and requests
       the station read and the head's link read
     -
     -
   * - Queue close
     - Older slot's open copy updated, write-back register loaded, younger
       slot becomes the older
     - Table written
     -
   * - Enqueue to a closed station
     - Entry read
     - Table written. Unless the queue was empty, a merge {tail, first,
       station} enters the merge queue
     -
   * - Enqueue to the open station
     - Open copy of its slot updated, and unless it was empty a merge
       {O.tail, first, station} enters the merge queue
     -
     -
   * - Merge
     - Read of the merge queue's head granted
     - Entry read, next field replaced
     - Write requested, written when granted
   * - Writer link write
     - Entry enters the transmit link queue, frame may be enqueued
     - Written when granted, in queue order
     -
   * - Link read
     - Read granted
     - Client takes the entry
     -
   * - Packer free
     - Cell sent and its free queued, in any cycle after its link read was
       queued
     - Written when granted, not while the packer's read queue holds a
       read of the same cell
     -

The following stalls and bypasses are the only ones in the model. The
station arbiter grants no access in the write-back cycle of a
read-modify-write, and grants nothing to firmware before the sweep ends. A
read granted in the cycle of a write sees the table as it was before that
write. The queue-table arbiter runs one operation at a time, and an enqueue
holds it for its read and its table write. A table read waits for a pending
close write-back, except an open of the same station, which takes the
forwarded entry. An enqueue waits while the merge queue is full, and an
enqueue to an open station waits for the open result of its slot. The walker
opens ahead only a station that no slot holds, and otherwise waits for the
close. The open ahead always finds a free slot, because the walk holds at
most one. The merge read waits for the previous merge's write and for the
tail's own link write to leave the transmit link queue. The open result
waits while the merge queue, the merge read or the merge write holds an
update of the open station, or the transmit link queue holds the tail's
entry. The close waits while a merge of the open station is pending. A
packer free waits while the packer's link read queue holds a read of its
cell, and passes reads of other cells. These are compares against queued
updates, and nothing is forwarded around the link memory.

Frame model
-----------

``amsdu_frames.m`` is the pipeline model at one station, with the frame
types, TIDs and packer reads of the walker and packer for one-frame
A-MSDUs. One station is the largest size that stays under the time limit,
because two stations with these additions passed 7 million states in seven
minutes on three threads without finishing. The station arbiter, firmware,
merges, open slots and free order are those of the pipeline model, and
their rules are repeated in the file, since Murphi has no include.

Each frame carries one of two TIDs, and is a single cell or a two-cell
frame. A two-cell frame stands as one cell whose entry the packer reads
twice, first as the head (FIRST entry) and then as the LAST entry, whose
next field names the following frame. The walker takes the TID of its first
frame, and a later frame of another TID closes the walk in the cycle of its
entry's response, without waiting for the length code. The close then
keeps that frame as the queue head. The open ahead may pick the station
held open in the cycle of its close, and its open follows the close write.
In that case the close can leave the queue empty, and the open result then
holds no frame, so the walk closes at once with nothing taken.

The walker's close passes each A-MSDU to a descriptor queue of one entry,
and the packer reads the link entry of every frame that it sends, the head
of a one-frame A-MSDU included. Its reads wait in a queue of two at the
manager, as in the RTL, and the bank serves the older first. While the LAST
read that ends an A-MSDU is the only read queued, the packer queues the
head read of the next A-MSDU behind it, and takes that A-MSDU from the
descriptor queue. The packer tags no read, so it takes each response for
that of its oldest read. A cell is sent, and its free queued, in any cycle
after its last read is queued (the LAST read of a two-cell frame, else the
head read). A free waits while either queued read is of its cell.

The following table gives the timing that the frame model adds to that of
the pipeline model.

.. list-table:: Frame model timing
   :header-rows: 1

   * - Access
     - Edge t
     - Edge t+1
   * - Walk stop at another TID
     - Entry of a later frame returns with another TID, walk closes
     - Close granted once the PN result has returned
   * - Pick at the close
     - Close granted, open ahead picks the station that it closes
     - Open requested, table written by the close
   * - Packer head read ahead
     - LAST read queued alone, next A-MSDU's head read queued behind it
     - Responses in queue order, the head read's after the LAST read's

Properties
----------

The three models check the same properties, listed in the table below.
The frame model also checks that the packer takes every response for the
read that it answers.

.. list-table:: Checked properties
   :header-rows: 1

   * - Property
     - Check
   * - Ownership
     - Every cell is free, held by the writer, queued on one station, held
       by the packer, or sent and waiting for its free. The free list and
       every queue at rest hold exactly their own cells.
   * - Data
     - A station read returns the last value written in arbiter order. A
       tail link merge never lands on a free entry, and a packer link read
       never reaches a freed cell. An acknowledged firmware write persists.
   * - Order
     - Frames leave in enqueue order per station. PNs assigned to a station
       strictly increase until firmware writes its PN. A replay is dropped
       and a fresh MPDU accepted.
   * - Deadlock
     - The message model has no state without an enabled rule. The
       pipeline model has no state whose every transition returns to it.

Results
-------

The protocol as specified passes the three models. The state counts below
are exact. The run times are those of one ``make model`` run with two
threads on a shared build host, so they vary between runs.

.. list-table:: Model runs
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Run time
   * - ``amsdu_messages``
     - 810,359
     - 3,023,863
     - 31 s
   * - ``amsdu_pipeline``
     - 1,145,913
     - 6,589,658
     - 84 s
   * - ``amsdu_frames``
     - 1,100,933
     - 6,676,916
     - 94 s

Each rule that the protocol adds to the plan is named by a constant in the
model. ``make model`` also runs each model with one such rule removed and
fails unless that variant fails. With two threads the search order can
differ between runs, and so can the length of a trace. Each of the first
three variants is covered by a bench run. The fourth writes the station
table back one cycle late, while the arbiter still starts the next access
two cycles after a read, as the RTL's does. The next four are the waits
that let the walker proceed without draining the merge queue. Their
counterexamples are written as the generated cases ``tx_merge_race``
(one-beat frames) and ``tx_link_race`` (two-cell frames), in which frames
to two stations alternate their TID while the walker runs and ``sec_rx``
loads the link banks. The last one is the
rule of the open ahead, whose counterexample is the generated case
``tx_open_ahead``, in which most frames go to one station so that the
scheduler offers the walked station again during its walk. The free order
comes after it. Its counterexample needs a client that queues a free of a
cell while its link read of that cell is still queued, which neither the
packer nor the splitter of the RTL does, so no bench run or case covers it.
The unit bench of the buffer manager queues such frees at the manager's
ports (section Unit benches). The frame model repeats the free order and the
open ahead, and adds the order of the packer's two reads. The
counterexamples are listed below.

.. list-table:: Counterexamples
   :header-rows: 1

   * - Rule removed
     - Failing trace
     - Steps
     - Test
   * - Close takes ``after_tail`` (both models)
     - Station 0 holds one frame A. The walker opens it with tail A and
       reads A's entry. Frame B is enqueued and merged into A's link
       entry. The walk takes A through the tail and closes with the next
       field that it read earlier, which was never written, so the queue
       is left with count 1 and a stale head.
     - 16 (messages), 16 (pipeline)
     - ``queue_race``
   * - Atomic station read-modify-write
     - Firmware writes station 0's length code. Its read is granted, and
       the walker's read of station 0 is granted in the next cycle, the
       firmware's write-back cycle, and reads the table before that write.
       The walker takes the old entry.
     - 12
     - ``firmware``
   * - Firmware held until the sweep ends
     - Firmware writes station 1's length code in the first cycle after
       reset. The read-modify-write is served while row 1 still holds its
       power-up value, so the merged entry carries that value, and the
       sweep clears the row after the write-back, so the acknowledged write
       is lost.
     - 3
     - ``reset``
   * - Write-back in the cycle after the read
     - Firmware writes station 0's length code. Its read is granted, and
       its write-back lands two cycles later, in the cycle in which the
       walker's read of station 0 is granted. The walker takes the old
       entry.
     - 12
     - None
   * - Merge read waits for the tail's link write
     - Station 0 holds frame A, whose SINGLE entry still waits in the
       transmit link queue behind other link traffic. Frame B is enqueued,
       and its merge reads A's entry before A's write lands, so it finds a
       free-list entry, and A's write would then erase the merged next
       field.
     - 12
     - case ``tx_merge_race``
   * - Open waits for merges of its station
     - Station 0 holds frame A. Frame B is enqueued behind it, and its merge
       into A's entry waits behind other link traffic. The walker opens
       station 0 with head A and tail B, reads A's entry before the merge
       lands and follows a next field that was never written.
     - 15
     - case ``tx_merge_race``, bench run ``queue_race``
   * - Open waits for the tail's link write
     - Frame A is enqueued on the empty station 0 while its SINGLE entry
       still waits in the transmit link queue. The walker opens station 0
       and reads A's entry, which is still a free-list entry, for the
       frame's length and TID.
     - 11 to 12
     - case ``tx_link_race``, bench run ``queue_race``
   * - Close waits for merges of its station
     - The walker opens station 0 with tail A. Frame B is enqueued to the
       open station, and its merge into A waits. The walk takes A through
       the tail and closes, and the packer frees A. The merge then reads a
       free-list entry, and its write would link B into the free list.
     - 16 to 17
     - case ``tx_merge_race``
   * - Open ahead passes over the station held open
     - Station 1 holds frame A. It is opened and its walk starts, and
       frame B is enqueued to its open copy. The open ahead opens station 1
       again into the younger slot and reads the table, which still holds
       A alone. The walk takes A and closes, and the next walk starts from
       head A, which the packer now holds.
     - 15 to 17
     - case ``tx_open_ahead``
   * - Packer free waits for a queued read of its own cell
     - Station 0 holds frames A and B, and the walk takes both. The packer
       queues the link read of A, sends A and queues its free. The free is
       granted while the read still waits, and writes a free-list entry
       into A. The read then reaches a freed cell.
     - 24 to 38
     - Unit bench ``aare_buffer_manager_tb``
   * - Packer reads answered in order (frame model)
     - The walk takes a two-cell frame A and closes, then takes frame B and
       closes. The packer reads A's head, queues A's LAST read and then B's
       head read behind it. The bank serves B's read first, and the packer
       takes B's entry for A's LAST entry.
     - 21
     - Unit bench ``aare_buffer_manager_tb``
   * - Packer free waits for a queued read of its own cell (frame model)
     - As in the pipeline model, at one station
     - 16
     - Unit bench ``aare_buffer_manager_tb``
   * - Open ahead passes over the station held open (frame model)
     - As in the pipeline model, at one station
     - 15
     - case ``tx_open_ahead``

The cases ``tx_merge_race`` and ``tx_link_race`` run in the bench's
``cases`` run (section Generated cases), and pass with any one of the three
waits of the open and the close removed from the RTL, because the RTL serves
a queued merge within a few cycles (the link banks serve merges first, after
the walker) and the packer frees a cell well after the close. The model does
not rely on that margin. The link-race draws of the bench run ``queue_race``
fail without the open's merge compare, and with the open ahead also without
the open's tail compare. No bench run fails without the close's merge
compare.

The second-review cases are states that the pipeline model reaches. An
enqueue links behind the walk tail while the station is open. A firmware
request meets a walker request in the same cycle, and waits in the
write-back cycle of a walker read. The write-back cycle of one station's
walk falls while another station is opened ahead. A firmware request is
raised during the sweep.

No state of the pipeline model has an open of a station waiting while the
close write-back of that station is pending, on commit 4cd4208 or f859d4d
(a cover property added to a copy of the model, not kept). The open ahead
picks a closed station only in the cycle after its close, when the table
already holds the entry, so the model never takes the forwarded close
entry.

Decisions
---------

The writer of the models had to settle the following points, and the RTL
must keep them.

* A station read-modify-write holds the table arbiter from its read to
  its write-back, and the same rule applies to the receive station table.
  The transmit table writes back in the cycle after the read, so every
  read returns the last value written without a forward register. A read
  granted in the write-back cycle, or a write-back one cycle later, gives
  a walk the entry from before a firmware write, as the two variants show.
* The walker takes the first frame before the PN result returns, but it
  decides on a second frame only with the length code, and closes only
  after the PN result. A walk that finds the PN exhausted closes with no
  frame taken, even when it has already read link entries.
* An enqueue keeps the queue-table arbiter until its tail link write and
  its table write are done, so that no close, and therefore no free, can
  fall inside its read-modify-write.
* A table read waits one cycle behind a close write-back, and only an
  open of the closed station is forwarded.
* An enqueue does not wait for its tail merge. The merge queue holds the
  merge with the station, and the walker proceeds without draining it. The
  open and the close of a station wait only for merges of that station, and
  the open waits for the transmit link write of its tail cell. The writer
  issues link writes in frame order, so every entry that the walk reads
  has landed once the tail's has. Entries of frames enqueued during the
  walk lie behind the tail and are never read by it.
* The walker opens the next station while it walks, in a second open
  slot, and starts its walk with the close, so that the pick, the table
  read and the open result leave the walk's path. It opens ahead only a
  station that neither slot holds, since two open copies of one queue
  would each miss the other's frames. A station that the walk holds is
  opened again after its close, from the forwarded close write-back. Its
  PN read follows the earlier walk's write-back, so back-to-back A-MSDUs
  of one station still take consecutive PNs.
* A free of the packer or the splitter waits only for a queued link read
  of its own cell. It overwrites only that cell's entry, and a read and a
  free of one cell meet at the same link bank, which serves them in grant
  order. Holding a free behind every queued read of its client is not
  needed for the order, and would keep the packer's free queue waiting
  behind its chase.
* The manager answers the packer's two queued reads in order, because the
  packer tags no read and takes each response for its oldest. The unit
  bench of the buffer manager holds the older read's quad with a walker
  read and queues the younger read to an idle quad, and fails on a copy of
  the manager that lets the younger read pass.
* A frame of another TID ends the walk through the same close as the
  length limit, with the frame as the new queue head, and needs no length
  code. The frame model finds no error with the stop placed at the entry's
  response.
* The open ahead may take the station that the walk closes in the cycle of
  the close. The open follows the close write, and an open result with no
  frame closes the walk at once.
* The close waits for every merge of the open station, although only a
  merge into the walk tail, and only when the walk went through it, can
  land on a cell that the packer frees. The station compare is the simpler
  rule and costs a few cycles only when the open station is enqueued to
  during its walk.

What the models leave out
-------------------------

Frames of more than two cells, the MID link type and the four link banks
are not modelled, so the link write of a frame's tail cell stands for all
of the frame's entries, and a two-cell frame is one cell read twice. The
message and pipeline models carry one TID and single-cell frames, and the
packer of the pipeline model reads only the entries whose next field it
follows, one at a time. TIDs, two-cell frames, the packer's second queued
read and the pick at the close are checked at one station only, in the frame
model, so they are not checked against merges or opens of another station.
The frame model's descriptor queue holds one A-MSDU, where the RTL's holds
six. The pipeline
model treats the free list as a set of cells and checks only that every free
cell holds a free link entry, so the push and pop of a free list are checked
at message level only. Quotas, reservation, the receive cell writer, the
descriptor FIFO, the splitter and the buffer banks are outside both models,
and the pipeline model lets them take the link bank in any cycle. The
splitter's link reads and frees follow the packer's rule, which the model
checks for the packer alone. The packer's link read queue holds one read at
most in the pipeline model, because the chase issues the next read only
after the entry returns, and two in the frame model. The pipeline model
holds the transmit station table only. The message model keeps one open at a time, so the open ahead is checked in the
pipeline model alone. On the transmit side of both models, firmware writes
either a new PN of zero or one length code once a run, and writes a new PN
again whenever a station is blocked.
