-- ============================================================================
-- amsdu_frames.m
-- Cycle model of one station's frames through walker and packer
-- ============================================================================

-- ---- Size ------------------------------------------------------------------

const
  STATIONS     : 1;
  CELLS        : 3;
  PN_TOP       : 2;      -- all ones, never assigned
  CODE_TOP     : 1;      -- code c allows c+1 frames per A-MSDU
  TIDS         : 2;      -- TIDs that frames carry, compared only for equality
  TWO_CELL     : true;   -- frames of two cells are written

  -- Protocol rules, each set false in one variant that must fail
  ATOMIC_RMW        : true;  -- no station access in the write-back cycle
  HOLD_UNTIL_SWEPT  : true;  -- firmware waits for the sweep
  WRITE_NEXT_CYCLE  : true;  -- write-back in the cycle after the read
  KEEP_AFTER_TAIL   : true;  -- close takes the head linked behind the walk tail
  MERGE_AFTER_WRITE : true;  -- a tail merge waits for the tail's own link write
  OPEN_WAITS_MERGE  : true;  -- open result waits for merges of its station
  OPEN_WAITS_TAIL   : true;  -- open result waits for the tail's link write
  CLOSE_WAITS_MERGE : true;  -- close waits for merges of its station
  OPEN_OTHER_STATION : true; -- open ahead skips the station held open
  FREE_WAITS_READ   : true;  -- a packer free waits for a queued read of its cell
  READS_IN_ORDER    : true;  -- the packer's queued reads are answered in order
  PICK_AT_CLOSE     : true;  -- the held station may be picked in the cycle of its close

  MERGE_DEPTH  : 2;      -- enqueue link merges waiting for the link bank
  LINK_DEPTH   : 2;      -- writer link writes waiting for the link bank
  FREE_DEPTH   : 2;      -- packer frees waiting for the link bank
  READ_DEPTH   : 2;      -- packer link reads waiting for the link bank
  DESCRIPTOR_DEPTH : 1;  -- closed A-MSDUs waiting for the packer

type
  station_t  : 0..STATIONS-1;
  row_t      : 0..STATIONS;
  cell_t     : scalarset(CELLS);
  count_t    : 0..CELLS;
  rank_t     : 0..CELLS-1;
  pn_t       : 0..PN_TOP;
  code_t     : 0..CODE_TOP;
  tid_t      : scalarset(TIDS);

  link_kind_t : enum {LINK_FRAME, LINK_FREE};

  -- two marks a FIRST entry, whose frame has a LAST cell behind it
  link_entry_t : record
    kind : link_kind_t;
    next : cell_t;
    tid  : tid_t;
    two  : boolean;
  end;

  queue_entry_t : record
    head  : cell_t;
    tail  : cell_t;
    count : count_t;
  end;

  station_entry_t : record
    pn   : pn_t;
    code : code_t;
  end;

  slot_t        : 0..1;       -- open slots, 0 the older
  merge_slot_t  : 0..MERGE_DEPTH-1;
  merge_count_t : 0..MERGE_DEPTH;
  link_slot_t   : 0..LINK_DEPTH-1;
  link_count_t  : 0..LINK_DEPTH;
  free_slot_t   : 0..FREE_DEPTH-1;
  free_count_t  : 0..FREE_DEPTH;
  send_slot_t   : 0..CELLS-1;
  send_count_t  : 0..CELLS;
  read_slot_t   : 0..READ_DEPTH-1;
  read_count_t  : 0..READ_DEPTH;
  descriptor_slot_t  : 0..DESCRIPTOR_DEPTH-1;
  descriptor_count_t : 0..DESCRIPTOR_DEPTH;

  read_kind_t : enum {READ_HEAD, READ_LAST};

  packer_read_t : record
    cell : cell_t;
    kind : read_kind_t;
  end;

  descriptor_t : record
    head   : cell_t;
    frames : count_t;
  end;

  -- first linked into the next field of cell, for an enqueue to station
  merge_t : record
    cell    : cell_t;
    first   : cell_t;
    station : station_t;
  end;

  -- ---- Arbiter choices -----------------------------------------------------
  link_grant_t    : enum {LINK_NONE, LINK_OTHER, LINK_MERGE_READ, LINK_MERGE_WRITE, LINK_WALKER,
                          LINK_PACKER_READ, LINK_PACKER_SECOND, LINK_PACKER_FREE, LINK_WRITER};
  queue_grant_t   : enum {QUEUE_NONE, QUEUE_ENQUEUE, QUEUE_OPEN, QUEUE_CLOSE};
  station_grant_t : enum {STATION_NONE, STATION_WALKER, STATION_FIRMWARE};

  queue_op_t : enum {Q_IDLE, Q_READ_DATA};

  writer_state_t : enum {H_IDLE, H_LINK, H_ENQUEUE};
  ahead_state_t  : enum {AHEAD_IDLE, AHEAD_OPEN, AHEAD_WAIT, AHEAD_READY};
  walker_state_t : enum {W_IDLE, W_LINK, W_LINK_DATA, W_CLOSE, W_HANDOFF};
  pn_state_t     : enum {PN_NONE, PN_REQUEST, PN_WAIT, PN_DONE, PN_EXHAUSTED};
  packer_state_t : enum {P_IDLE, P_READ, P_WAIT};
  firmware_state_t : enum {F_IDLE, F_REQUEST, F_WAIT};
  owner_t        : enum {OWN_FREE, OWN_WRITER, OWN_QUEUE, OWN_PACKER, OWN_SENT};

var
  -- ---- Transmit station table ----------------------------------------------
  station_memory : array [station_t] of station_entry_t;
  read_valid     : boolean;
  read_station   : station_t;
  read_client    : station_grant_t;
  read_data      : station_entry_t;
  writeback_valid   : boolean;     -- late write-back, without WRITE_NEXT_CYCLE only
  writeback_station : station_t;
  writeback_value   : station_entry_t;
  sweep_row      : row_t;
  blocked        : array [station_t] of boolean;

  -- ---- Firmware ------------------------------------------------------------
  firmware_state      : firmware_state_t;
  firmware_station    : station_t;
  firmware_write_pn   : boolean;
  firmware_write_code : boolean;
  firmware_pn         : pn_t;
  firmware_code       : code_t;
  firmware_spare      : boolean;

  -- ---- Queue table and link memory -----------------------------------------
  queue_memory   : array [station_t] of queue_entry_t;
  close_valid    : boolean;             -- close write-back, table written next edge
  close_station  : station_t;
  close_entry    : queue_entry_t;
  queue_op       : queue_op_t;
  op_station     : station_t;
  op_first       : cell_t;
  op_entry       : queue_entry_t;
  open_valid     : array [slot_t] of boolean;
  open_station   : array [slot_t] of station_t;
  open_copy      : array [slot_t] of queue_entry_t;
  walk_tail      : array [slot_t] of cell_t;
  after_tail     : array [slot_t] of cell_t;
  nonempty       : array [station_t] of boolean;
  link           : array [cell_t] of link_entry_t;

  -- ---- Merge queue and transmit link queue ---------------------------------
  merge_queue    : array [merge_slot_t] of merge_t;
  merge_count    : merge_count_t;
  flight_valid   : boolean;             -- merge read granted, data next edge
  flight         : merge_t;
  flight_entry   : link_entry_t;
  write_valid    : boolean;             -- merged entry waits for its write grant
  write          : merge_t;
  write_entry    : link_entry_t;
  link_queue     : array [link_slot_t] of cell_t;
  link_count     : link_count_t;

  -- ---- Packer link read and free queues ------------------------------------
  read_queue     : array [read_slot_t] of packer_read_t;
  read_count     : read_count_t;
  free_queue     : array [free_slot_t] of cell_t;
  free_count     : free_count_t;

  -- ---- Transmit writer -----------------------------------------------------
  writer_state   : writer_state_t;
  writer_station : station_t;
  writer_cell    : cell_t;

  -- ---- Walker open ahead ---------------------------------------------------
  ahead_state    : ahead_state_t;
  round_robin    : station_t;
  ahead_station  : station_t;
  ahead_head     : cell_t;
  ahead_last     : cell_t;
  ahead_count    : count_t;

  -- ---- Walker --------------------------------------------------------------
  walker_state   : walker_state_t;
  walk_station   : station_t;
  walk_head      : cell_t;
  walk_last      : cell_t;
  walk_count     : count_t;
  walk_position  : cell_t;
  walk_taken     : count_t;
  walk_link      : link_entry_t;
  walk_through   : boolean;
  pn_state       : pn_state_t;
  walk_code      : code_t;
  walk_tid       : tid_t;

  -- ---- Packer --------------------------------------------------------------
  descriptor_queue : array [descriptor_slot_t] of descriptor_t;
  descriptor_count : descriptor_count_t;
  packer_state   : packer_state_t;
  packer_cell    : cell_t;             -- chase position
  packer_kind    : read_kind_t;        -- read to queue at the chase position
  packer_left    : count_t;            -- frames from the chase position on
  ahead_frames   : count_t;            -- next A-MSDU, its head read queued ahead
  send_list      : array [send_slot_t] of cell_t;   -- last read queued, not yet sent
  send_count     : send_count_t;

  -- ---- Reference state -----------------------------------------------------
  owner          : array [cell_t] of owner_t;
  cell_station   : array [cell_t] of station_t;
  cell_rank      : array [cell_t] of rank_t;
  cell_tid       : array [cell_t] of tid_t;
  cell_two       : array [cell_t] of boolean;
  reference      : array [station_t] of station_entry_t;
  last_assigned  : array [station_t] of pn_t;

-- ---- Pending link updates --------------------------------------------------

function LinkQueueHolds(c : cell_t) : boolean;
begin
  for i : link_slot_t do
    if i < link_count then
      if link_queue[i] = c then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function MergePending(s : station_t) : boolean;
begin
  for i : merge_slot_t do
    if i < merge_count then
      if merge_queue[i].station = s then
        return true;
      endif;
    endif;
  endfor;
  return (flight_valid & flight.station = s) | (write_valid & write.station = s);
end;

-- Next field of a queued cell, counting merges that have not landed
function NextOf(c : cell_t) : cell_t;
begin
  if write_valid & write.cell = c then
    return write.first;
  endif;
  if flight_valid & flight.cell = c then
    return flight.first;
  endif;
  for i : merge_slot_t do
    if i < merge_count then
      if merge_queue[i].cell = c then
        return merge_queue[i].first;
      endif;
    endif;
  endfor;
  return link[c].next;
end;

function NextKnown(c : cell_t) : boolean;
begin
  if (write_valid & write.cell = c) | (flight_valid & flight.cell = c) then
    return true;
  endif;
  for i : merge_slot_t do
    if i < merge_count then
      if merge_queue[i].cell = c then
        return true;
      endif;
    endif;
  endfor;
  return !isundefined(link[c].next);
end;

function ReadQueued(c : cell_t) : boolean;
begin
  for i : read_slot_t do
    if i < read_count then
      if read_queue[i].cell = c then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- The open ahead holds the younger slot while the walk holds the older
function AheadSlot() : slot_t;
begin
  if open_valid[1] then
    return 1;
  endif;
  return 0;
end;

-- Slot that an enqueue to station s updates, the older first
function OpenSlotOf(s : station_t) : slot_t;
begin
  if open_valid[0] & open_station[0] = s then
    return 0;
  endif;
  return 1;
end;

function IsOpen(s : station_t) : boolean;
begin
  return exists k : slot_t do open_valid[k] & open_station[k] = s end;
end;

-- The open result waits for merges of its station and its tail's link write
function OpenDone(k : slot_t) : boolean;
begin
  if OPEN_WAITS_MERGE & MergePending(open_station[k]) then
    return false;
  endif;
  if OPEN_WAITS_TAIL & open_copy[k].count > 0 then
    if LinkQueueHolds(open_copy[k].tail) then
      return false;
    endif;
  endif;
  return true;
end;

-- ---- Requests seen by the arbiters -----------------------------------------

function LinkRequest(g : link_grant_t) : boolean;
begin
  switch g
  case LINK_MERGE_READ:
    -- one merge at a time, and not before the tail's own link write
    return merge_count > 0 & !flight_valid & !write_valid
           & !(MERGE_AFTER_WRITE & LinkQueueHolds(merge_queue[0].cell));
  case LINK_MERGE_WRITE: return write_valid;
  case LINK_WALKER:      return walker_state = W_LINK;
  case LINK_PACKER_READ: return read_count > 0;
  case LINK_PACKER_SECOND:
    -- out of order, the younger of two queued reads
    return !READS_IN_ORDER & read_count = READ_DEPTH;
  case LINK_PACKER_FREE:
    -- a free passes every queued read except one of its own cell
    return free_count > 0
           & !(FREE_WAITS_READ & ReadQueued(free_queue[0]));
  case LINK_WRITER:      return link_count > 0;
  else                   return false;
  endswitch;
end;

function QueueRequest(g : queue_grant_t) : boolean;
begin
  if queue_op != Q_IDLE then
    return false;
  endif;
  switch g
  case QUEUE_ENQUEUE:
    -- a table read waits while the close write-back holds the port, and an
    -- enqueue to the open station waits for the open result
    if writer_state != H_ENQUEUE | merge_count = MERGE_DEPTH then
      return false;
    endif;
    if IsOpen(writer_station) then
      return !(ahead_state = AHEAD_WAIT & AheadSlot() = OpenSlotOf(writer_station));
    endif;
    return !close_valid;
  case QUEUE_OPEN:
    -- one slot is always free for it, since the walk holds at most one
    return ahead_state = AHEAD_OPEN & (!close_valid | close_station = ahead_station);
  case QUEUE_CLOSE:
    return walker_state = W_CLOSE & pn_state != PN_REQUEST & pn_state != PN_WAIT
           & !(CLOSE_WAITS_MERGE & MergePending(open_station[0]));
  else
    return false;
  endswitch;
end;

function StationRequest(g : station_grant_t) : boolean;
begin
  -- atomic read-modify-write, no access in the write-back cycle
  if sweep_row < STATIONS & HOLD_UNTIL_SWEPT | read_valid & ATOMIC_RMW then
    return false;
  endif;
  switch g
  case STATION_WALKER:   return pn_state = PN_REQUEST;
  case STATION_FIRMWARE: return firmware_state = F_REQUEST;
  else                   return false;
  endswitch;
end;

-- Clients outside the model (allocation, receive writer, splitter, chain
-- free) may take the link bank in any cycle
function LinkChoice(g : link_grant_t) : boolean;
begin
  if g = LINK_OTHER then
    return true;
  endif;
  if g = LINK_NONE then
    return forall k : link_grant_t do !LinkRequest(k) end;
  endif;
  return LinkRequest(g);
end;

function QueueChoice(g : queue_grant_t) : boolean;
begin
  if g = QUEUE_NONE then
    return forall k : queue_grant_t do !QueueRequest(k) end;
  endif;
  return QueueRequest(g);
end;

function StationChoice(g : station_grant_t) : boolean;
begin
  if g = STATION_NONE then
    return forall k : station_grant_t do !StationRequest(k) end;
  endif;
  return StationRequest(g);
end;

-- ---- Reference checks ------------------------------------------------------

function QueueHolds(s : station_t; e : queue_entry_t) : boolean;
var
  position : cell_t;
  rank     : count_t;
  found    : count_t;
begin
  found := 0;
  rank  := 0;
  for c : cell_t do
    if owner[c] = OWN_QUEUE & cell_station[c] = s then
      found := found + 1;
    endif;
    if owner[c] = OWN_PACKER & cell_station[c] = s then
      rank := rank + 1;
    endif;
  endfor;
  if found != e.count then
    return false;
  endif;
  if e.count = 0 then
    return true;
  endif;
  position := e.head;
  for i : 1..CELLS do
    if i <= e.count then
      if owner[position] != OWN_QUEUE | cell_station[position] != s | cell_rank[position] != rank then
        return false;
      endif;
      if i = e.count then
        return position = e.tail;
      endif;
      if !NextKnown(position) then
        return false;
      endif;
      position := NextOf(position);
      rank     := rank + 1;
    endif;
  endfor;
  return false;
end;

-- ---- Environment -----------------------------------------------------------

ruleset s : station_t; c : cell_t; tid : tid_t; two : boolean do
  rule "writer starts a frame"
    writer_state = H_IDLE & owner[c] = OWN_FREE & sweep_row = STATIONS & (TWO_CELL | !two)
  ==>
  begin
    owner[c]        := OWN_WRITER;
    cell_station[c] := s;
    cell_tid[c]     := tid;
    cell_two[c]     := two;
    cell_rank[c]    := 0;
    for k : cell_t do
      if (owner[k] = OWN_QUEUE | owner[k] = OWN_PACKER) & cell_station[k] = s then
        cell_rank[c] := cell_rank[c] + 1;
      endif;
    endfor;
    writer_state   := H_LINK;
    writer_station := s;
    writer_cell    := c;
  end;
end;

ruleset s : station_t; write_pn : boolean; code : code_t do
  rule "firmware raises a station write"
    firmware_state = F_IDLE & firmware_spare
  ==>
  begin
    firmware_state      := F_REQUEST;
    firmware_station    := s;
    firmware_write_pn   := write_pn;
    firmware_write_code := !write_pn;
    if write_pn then
      firmware_pn := 0;
    else
      firmware_code := code;
    endif;
    firmware_spare := false;
  end;
end;

-- Firmware answers the exhausted flag with a new key
ruleset s : station_t do
  rule "firmware rekeys a blocked station"
    firmware_state = F_IDLE & blocked[s]
  ==>
  begin
    firmware_state      := F_REQUEST;
    firmware_station    := s;
    firmware_write_pn   := true;
    firmware_write_code := false;
    firmware_pn         := 0;
  end;
end;

-- ---- Queue steps -----------------------------------------------------------

procedure MergePush(c : cell_t; first : cell_t; s : station_t);
begin
  merge_queue[merge_count].cell    := c;
  merge_queue[merge_count].first   := first;
  merge_queue[merge_count].station := s;
  merge_count := merge_count + 1;
end;

procedure MergePop();
begin
  for i : merge_slot_t do
    if i + 1 < merge_count then
      merge_queue[i] := merge_queue[i + 1];
    endif;
  endfor;
  merge_count := merge_count - 1;
  undefine merge_queue[merge_count];
end;

procedure LinkPop();
begin
  for i : link_slot_t do
    if i + 1 < link_count then
      link_queue[i] := link_queue[i + 1];
    endif;
  endfor;
  link_count := link_count - 1;
  undefine link_queue[link_count];
end;

-- The younger open slot becomes the older one at a close
procedure SlotShift();
begin
  open_valid[0] := open_valid[1];
  undefine open_station[0];
  undefine open_copy[0];
  undefine walk_tail[0];
  undefine after_tail[0];
  if open_valid[1] then
    open_station[0]     := open_station[1];
    open_copy[0].count  := open_copy[1].count;
    if open_copy[1].count > 0 then
      open_copy[0].head := open_copy[1].head;
      open_copy[0].tail := open_copy[1].tail;
    endif;
    if !isundefined(walk_tail[1]) then
      walk_tail[0] := walk_tail[1];
    endif;
    if !isundefined(after_tail[1]) then
      after_tail[0] := after_tail[1];
    endif;
  endif;
  open_valid[1] := false;
end;

-- ---- Packer link reads -----------------------------------------------------

procedure DescriptorPop();
begin
  for i : descriptor_slot_t do
    if i + 1 < descriptor_count then
      descriptor_queue[i] := descriptor_queue[i + 1];
    endif;
  endfor;
  descriptor_count := descriptor_count - 1;
  undefine descriptor_queue[descriptor_count];
end;

-- The cell goes to the send list with its last read, the LAST read of a
-- two-cell frame and the head read of any other
procedure PackerRead(c : cell_t; kind : read_kind_t);
begin
  read_queue[read_count].cell := c;
  read_queue[read_count].kind := kind;
  read_count := read_count + 1;
  if kind = READ_LAST | !cell_two[c] then
    send_list[send_count] := c;
    send_count := send_count + 1;
  endif;
end;

-- The packer tags no read, so it takes every response as that of its
-- oldest read. A two-cell frame stands as one cell that is read twice, head
-- and LAST.
procedure PackerResponse(i : read_slot_t);
var
  c    : cell_t;
  kind : read_kind_t;
begin
  assert i = 0 "packer took the response of its younger read as the older";
  c    := read_queue[i].cell;
  kind := read_queue[i].kind;
  for j : read_slot_t do
    if j >= i & j + 1 < read_count then
      read_queue[j] := read_queue[j + 1];
    endif;
  endfor;
  read_count := read_count - 1;
  undefine read_queue[read_count];

  assert owner[c] = OWN_PACKER | owner[c] = OWN_SENT "packer link read reached a freed cell";
  assert link[c].kind = LINK_FRAME "packer read a link entry before its write";
  if kind = READ_HEAD & link[c].two then
    packer_cell  := c;
    packer_kind  := READ_LAST;
    packer_state := P_READ;
  elsif packer_left > 1 then
    assert !isundefined(link[c].next) "packer followed a link that was never written";
    packer_cell  := link[c].next;
    packer_kind  := READ_HEAD;
    packer_left  := packer_left - 1;
    packer_state := P_READ;
  elsif !isundefined(ahead_frames) then
    -- the response of the head read queued ahead comes next
    packer_left  := ahead_frames;
    packer_state := P_WAIT;
    undefine ahead_frames;
  else
    packer_state := P_IDLE;
    undefine packer_left;
  endif;
end;

-- ---- Clock edge ------------------------------------------------------------

-- Round robin over stations with queued frames that are not blocked. The
-- open ahead passes over the station that the walk holds open, except in
-- the cycle of its close, whose table write the open then follows.
procedure AheadPick(closing : boolean);
var
  s    : station_t;
  held : boolean;
begin
  if sweep_row = STATIONS then
    for k : 0..STATIONS-1 do
      s := (round_robin + k) % STATIONS;
      held := IsOpen(s) & !(PICK_AT_CLOSE & closing & open_station[0] = s & !open_valid[1]);
      if ahead_state = AHEAD_IDLE & nonempty[s] & !blocked[s] & !(OPEN_OTHER_STATION & held) then
        ahead_state   := AHEAD_OPEN;
        ahead_station := s;
        round_robin   := (s + 1) % STATIONS;
      endif;
    endfor;
  endif;
end;

-- Walk start, station read beside the first link read
procedure WalkerStart();
begin
  walk_station := ahead_station;
  walk_count   := ahead_count;
  walk_taken   := 0;
  if ahead_count = 0 then
    walk_through := false;
    walker_state := W_CLOSE;
  else
    walk_head     := ahead_head;
    walk_last     := ahead_last;
    pn_state      := PN_REQUEST;
    walk_position := ahead_head;
    walker_state  := W_LINK;
  endif;
  ahead_state := AHEAD_IDLE;
  undefine ahead_station;
  undefine ahead_head;
  undefine ahead_last;
  undefine ahead_count;
end;

procedure WalkerClose(through : boolean);
begin
  walk_through := through;
  walker_state := W_CLOSE;
end;

ruleset link_grant : link_grant_t; queue_grant : queue_grant_t; station_grant : station_grant_t; send : boolean do
rule "clock"
  LinkChoice(link_grant) & QueueChoice(queue_grant) & StationChoice(station_grant)
==>
var
  c      : cell_t;
  s      : station_t;
  value  : station_entry_t;
  result : station_entry_t;
  link_space : boolean;
  ahead_ready : boolean;
  granted : station_entry_t;
  k      : slot_t;
begin
  link_space  := link_count < LINK_DEPTH;
  ahead_ready := ahead_state = AHEAD_READY;

  -- ---- Walker open ahead ---------------------------------------------------
  switch ahead_state
  case AHEAD_IDLE:
    AheadPick(queue_grant = QUEUE_CLOSE);
  case AHEAD_WAIT:
    k := AheadSlot();
    if OpenDone(k) then
      -- an empty queue has no head or tail
      if open_copy[k].count > 0 then
        walk_tail[k] := open_copy[k].tail;
        ahead_head   := open_copy[k].head;
        ahead_last   := open_copy[k].tail;
      endif;
      ahead_count := open_copy[k].count;
      ahead_state := AHEAD_READY;

      -- the open result starts a free walk at once
      ahead_ready := true;
    endif;
  else
  endswitch;

  -- ---- Walker --------------------------------------------------------------
  switch walker_state
  case W_IDLE:
    if ahead_ready then
      WalkerStart();
    endif;
  case W_LINK_DATA:
    c := walk_position;
    assert owner[c] = OWN_QUEUE & cell_station[c] = walk_station "walker reached a cell outside its queue";
    assert walk_link.kind = LINK_FRAME "walker read a link entry before its write";
    if pn_state = PN_EXHAUSTED then
      walk_taken := 0;
      WalkerClose(false);
    elsif walk_taken > 0 & walk_link.tid != walk_tid then
      -- a frame of another TID stops the walk at its entry, before the length code
      WalkerClose(false);
    elsif walk_taken > 0 & (pn_state != PN_DONE) then
      -- length code not known yet
    elsif walk_taken > 0 & walk_taken > walk_code then
      WalkerClose(false);
    else
      if walk_taken = 0 then
        walk_tid := walk_link.tid;
      endif;
      walk_taken := walk_taken + 1;
      if c = walk_last then
        WalkerClose(true);
      else
        assert walk_link.kind = LINK_FRAME & !isundefined(walk_link.next) "walker followed a link that was never written";
        walk_position := walk_link.next;
        walker_state  := W_LINK;
      endif;
    endif;
    if walker_state != W_LINK_DATA then
      undefine walk_link;
    endif;
  case W_CLOSE:
    if pn_state = PN_EXHAUSTED then
      walk_taken   := 0;
      walk_through := false;
    endif;
  case W_HANDOFF:
    if descriptor_count < DESCRIPTOR_DEPTH then
      descriptor_queue[descriptor_count].head   := walk_head;
      descriptor_queue[descriptor_count].frames := walk_taken;
      descriptor_count := descriptor_count + 1;
      walker_state := W_IDLE;
      pn_state     := PN_NONE;
      undefine walk_station;
      undefine walk_head;
      undefine walk_taken;
      undefine walk_code;
      undefine walk_tid;
      if ahead_ready then
        WalkerStart();
      endif;
    endif;
  else
  endswitch;

  -- ---- Station table -------------------------------------------------------
  -- a read granted in this cycle sees the table before this edge's write
  switch station_grant
  case STATION_WALKER:   granted := station_memory[walk_station];
  case STATION_FIRMWARE: granted := station_memory[firmware_station];
  else                   undefine granted;
  endswitch;

  if writeback_valid then
    station_memory[writeback_station] := writeback_value;
    writeback_valid := false;
    undefine writeback_station;
    undefine writeback_value;
  elsif sweep_row < STATIONS & !read_valid then
    station_memory[sweep_row].pn   := 0;
    station_memory[sweep_row].code := 0;
    sweep_row := sweep_row + 1;
  endif;

  -- write-back cycle, entry written and returned
  if read_valid then
    s := read_station;
    value := read_data;
    assert value = reference[s] "station read returned a stale entry";
    result := value;
    if read_client = STATION_WALKER then
      if value.pn = PN_TOP then
        blocked[s] := true;
        pn_state   := PN_EXHAUSTED;
      else
        assert isundefined(last_assigned[s]) | value.pn > last_assigned[s] "PN not above the last one assigned";
        last_assigned[s] := value.pn;
        result.pn := value.pn + 1;
        walk_code := value.code;
        pn_state  := PN_DONE;
      endif;
    else
      if firmware_write_pn then
        result.pn := firmware_pn;
        undefine last_assigned[s];
        blocked[s] := false;
      endif;
      if firmware_write_code then
        result.code := firmware_code;
      endif;
      firmware_state := F_IDLE;
      undefine firmware_station;
      undefine firmware_write_pn;
      undefine firmware_write_code;
      undefine firmware_pn;
      undefine firmware_code;
    endif;
    reference[s] := result;
    if WRITE_NEXT_CYCLE then
      station_memory[s] := result;
    else
      writeback_valid   := true;
      writeback_station := s;
      writeback_value   := result;
    endif;
    read_valid := false;
    undefine read_station;
    undefine read_client;
    undefine read_data;
  endif;

  switch station_grant
  case STATION_WALKER:
    read_valid   := true;
    read_station := walk_station;
    read_client  := STATION_WALKER;
    read_data    := granted;
    pn_state     := PN_WAIT;
  case STATION_FIRMWARE:
    read_valid     := true;
    read_station   := firmware_station;
    read_client    := STATION_FIRMWARE;
    read_data      := granted;
    firmware_state := F_WAIT;
  else
  endswitch;

  -- ---- Link memory ---------------------------------------------------------
  -- merge read data, next field replaced, waits for its write grant
  if flight_valid then
    write_valid       := true;
    write             := flight;
    write_entry       := flight_entry;
    write_entry.next  := flight.first;
    flight_valid      := false;
    undefine flight;
    undefine flight_entry;
  endif;

  switch link_grant
  case LINK_MERGE_READ:
    flight       := merge_queue[0];
    flight_entry := link[merge_queue[0].cell];
    flight_valid := true;
    assert flight_entry.kind = LINK_FRAME "enqueue merges into a free cell";
    MergePop();
  case LINK_MERGE_WRITE:
    link[write.cell] := write_entry;
    write_valid := false;
    undefine write;
    undefine write_entry;
  case LINK_WALKER:
    walk_link    := link[walk_position];
    walker_state := W_LINK_DATA;
  case LINK_WRITER:
    c := link_queue[0];
    link[c].kind := LINK_FRAME;
    link[c].tid  := cell_tid[c];
    link[c].two  := cell_two[c];
    undefine link[c].next;
    undefine cell_tid[c];
    LinkPop();
  case LINK_PACKER_READ:
    PackerResponse(0);
  case LINK_PACKER_SECOND:
    PackerResponse(1);
  case LINK_PACKER_FREE:
    c := free_queue[0];
    assert owner[c] = OWN_SENT "packer frees a cell it has not sent";
    for i : free_slot_t do
      if i + 1 < free_count then
        free_queue[i] := free_queue[i + 1];
      endif;
    endfor;
    free_count := free_count - 1;
    undefine free_queue[free_count];
    link[c].kind := LINK_FREE;
    undefine link[c].next;
    undefine link[c].tid;
    undefine link[c].two;
    owner[c] := OWN_FREE;
  else
  endswitch;

  -- ---- Packer ----------------------------------------------------------------
  -- A cell is sent, and its free queued, in any cycle after its last link
  -- read is queued, because the last beat read of a cell can come before
  -- the read of its link entry is granted.
  if send & send_count > 0 & free_count < FREE_DEPTH then
    c := send_list[0];
    assert owner[c] = OWN_PACKER "packer sends a cell it does not hold";
    assert cell_rank[c] = 0 "frame sent out of enqueue order";
    for k : cell_t do
      if k != c & (owner[k] = OWN_WRITER | owner[k] = OWN_QUEUE | owner[k] = OWN_PACKER) then
        if cell_station[k] = cell_station[c] then
          cell_rank[k] := cell_rank[k] - 1;
        endif;
      endif;
    endfor;
    owner[c] := OWN_SENT;
    undefine cell_station[c];
    undefine cell_rank[c];
    undefine cell_two[c];
    free_queue[free_count] := c;
    free_count := free_count + 1;
    for i : send_slot_t do
      if i + 1 < send_count then
        send_list[i] := send_list[i + 1];
      endif;
    endfor;
    send_count := send_count - 1;
    undefine send_list[send_count];
  endif;

  -- next A-MSDU once no read is out
  if packer_state = P_IDLE & descriptor_count > 0 & read_count = 0 then
    packer_cell  := descriptor_queue[0].head;
    packer_kind  := READ_HEAD;
    packer_left  := descriptor_queue[0].frames;
    packer_state := P_READ;
    DescriptorPop();
  endif;

  if packer_state = P_READ & read_count < READ_DEPTH then
    PackerRead(packer_cell, packer_kind);
    packer_state := P_WAIT;
    undefine packer_cell;
    undefine packer_kind;

  -- While the LAST read that ends an A-MSDU is out, the next A-MSDU's head
  -- read is queued behind it.
  elsif packer_state = P_WAIT & read_count = 1 & read_queue[0].kind = READ_LAST & packer_left = 1
        & isundefined(ahead_frames) & descriptor_count > 0 then
    PackerRead(descriptor_queue[0].head, READ_HEAD);
    ahead_frames := descriptor_queue[0].frames;
    DescriptorPop();
  endif;

  -- writer's link write enters the transmit link queue, then the frame is enqueued
  if writer_state = H_LINK & link_space then
    link_queue[link_count] := writer_cell;
    link_count   := link_count + 1;
    writer_state := H_ENQUEUE;
  endif;

  -- ---- Queue table ---------------------------------------------------------
  if close_valid then
    queue_memory[close_station] := close_entry;
    close_valid := false;
    undefine close_station;
    undefine close_entry;
  endif;

  -- second cycle of an enqueue: table write, tail merge queued
  switch queue_op
  case Q_READ_DATA:
    if op_entry.count = 0 then
      queue_memory[op_station].head  := op_first;
    else
      queue_memory[op_station].head  := op_entry.head;
      MergePush(op_entry.tail, op_first, op_station);
    endif;
    queue_memory[op_station].tail  := op_first;
    queue_memory[op_station].count := op_entry.count + 1;
    nonempty[op_station] := true;
    owner[op_first] := OWN_QUEUE;
    writer_state := H_IDLE;
    queue_op     := Q_IDLE;
    undefine op_station;
    undefine op_first;
    undefine op_entry;
  else
  endswitch;

  switch queue_grant
  case QUEUE_ENQUEUE:
    if IsOpen(writer_station) then
      -- the close writes the open copy, so no table write
      k := OpenSlotOf(writer_station);
      if open_copy[k].count = 0 then
        open_copy[k].head := writer_cell;
      else
        MergePush(open_copy[k].tail, writer_cell, writer_station);
        if !isundefined(walk_tail[k]) & open_copy[k].tail = walk_tail[k] then
          after_tail[k] := writer_cell;
        endif;
      endif;
      open_copy[k].tail  := writer_cell;
      open_copy[k].count := open_copy[k].count + 1;
      owner[writer_cell] := OWN_QUEUE;
      writer_state := H_IDLE;
    else
      op_station := writer_station;
      op_first   := writer_cell;
      op_entry   := queue_memory[writer_station];
      queue_op   := Q_READ_DATA;
    endif;
  case QUEUE_OPEN:
    s := ahead_station;
    if open_valid[0] then
      k := 1;
    else
      k := 0;
    endif;
    open_valid[k]   := true;
    open_station[k] := s;
    if close_valid & close_station = s then
      open_copy[k] := close_entry;
    else
      open_copy[k] := queue_memory[s];
    endif;
    undefine walk_tail[k];
    undefine after_tail[k];
    ahead_state := AHEAD_WAIT;
  case QUEUE_CLOSE:
    s := open_station[0];
    -- an open picked in the cycle of a close can find the queue empty
    if open_copy[0].count > 0 then
      c := open_copy[0].head;
    endif;
    for i : 1..CELLS do
      if i <= walk_taken then
        assert owner[c] = OWN_QUEUE & cell_station[c] = s "close takes a cell outside the queue";
        owner[c] := OWN_PACKER;
        -- only the walker reads the TID
        undefine link[c].tid;
        if i < walk_taken then
          c := NextOf(c);
        endif;
      endif;
    endfor;
    open_copy[0].count := open_copy[0].count - walk_taken;
    if open_copy[0].count = 0 then
      undefine open_copy[0].head;
      undefine open_copy[0].tail;
    elsif walk_through & KEEP_AFTER_TAIL then
      assert !isundefined(after_tail[0]) "walk passed the tail but no frame follows it";
      open_copy[0].head := after_tail[0];
    elsif walk_taken > 0 then
      open_copy[0].head := walk_position;
    endif;
    close_valid   := true;
    close_station := s;
    close_entry   := open_copy[0];
    nonempty[s]   := open_copy[0].count > 0;

    -- the younger slot becomes the older
    SlotShift();
    undefine open_station[1];
    undefine open_copy[1];
    undefine walk_tail[1];
    undefine after_tail[1];
    if walk_taken > 0 then
      walker_state := W_HANDOFF;
    else
      walker_state := W_IDLE;
      pn_state     := PN_NONE;
      undefine walk_station;
      undefine walk_head;
      undefine walk_taken;
      undefine walk_code;
      undefine walk_tid;
    endif;
    undefine walk_last;
    undefine walk_count;
    undefine walk_position;
    undefine walk_through;

    -- an opened station starts its walk with the close
    if walker_state = W_IDLE & ahead_ready then
      WalkerStart();
    endif;
  else
  endswitch;
end;
end;

-- ---- Reset state -----------------------------------------------------------

-- Station table rows hold any value until the sweep reaches them
ruleset pn0 : pn_t; code0 : code_t; pn1 : pn_t; code1 : code_t do
startstate "reset released"
begin
  for s : station_t do
    if s = 0 then
      station_memory[s].pn   := pn0;
      station_memory[s].code := code0;
    else
      station_memory[s].pn   := pn1;
      station_memory[s].code := code1;
    endif;
  endfor;
  read_valid := false;
  undefine read_station;
  undefine read_client;
  undefine read_data;
  writeback_valid := false;
  undefine writeback_station;
  undefine writeback_value;
  sweep_row := 0;

  firmware_state := F_IDLE;
  undefine firmware_station;
  undefine firmware_write_pn;
  undefine firmware_write_code;
  undefine firmware_pn;
  undefine firmware_code;
  firmware_spare := true;

  close_valid := false;
  undefine close_station;
  undefine close_entry;
  queue_op := Q_IDLE;
  undefine op_station;
  undefine op_first;
  undefine op_entry;
  for k : slot_t do
    open_valid[k] := false;
  endfor;
  undefine open_station;
  undefine open_copy;
  undefine walk_tail;
  undefine after_tail;
  for s : station_t do
    undefine queue_memory[s].head;
    undefine queue_memory[s].tail;
    queue_memory[s].count := 0;
    nonempty[s]           := false;
    blocked[s]            := false;
    reference[s].pn       := 0;
    reference[s].code     := 0;
  endfor;
  undefine last_assigned;
  for c : cell_t do
    link[c].kind := LINK_FREE;
    undefine link[c].next;
    undefine link[c].tid;
    undefine link[c].two;
    owner[c] := OWN_FREE;
  endfor;
  undefine merge_queue;
  merge_count := 0;
  flight_valid := false;
  undefine flight;
  undefine flight_entry;
  write_valid := false;
  undefine write;
  undefine write_entry;
  undefine link_queue;
  link_count := 0;
  undefine cell_station;
  undefine cell_rank;
  undefine cell_tid;
  undefine cell_two;

  writer_state := H_IDLE;
  undefine writer_station;
  undefine writer_cell;

  ahead_state := AHEAD_IDLE;
  round_robin := 0;
  undefine ahead_station;
  undefine ahead_head;
  undefine ahead_last;
  undefine ahead_count;

  walker_state := W_IDLE;
  undefine walk_station;
  undefine walk_head;
  undefine walk_last;
  undefine walk_count;
  undefine walk_position;
  undefine walk_taken;
  undefine walk_link;
  undefine walk_through;
  pn_state := PN_NONE;
  undefine walk_code;
  undefine walk_tid;

  undefine descriptor_queue;
  descriptor_count := 0;
  packer_state := P_IDLE;
  undefine packer_cell;
  undefine packer_kind;
  undefine packer_left;
  undefine ahead_frames;
  undefine send_list;
  send_count := 0;
  undefine read_queue;
  read_count := 0;
  undefine free_queue;
  free_count := 0;
end;
end;

-- ---- Properties ------------------------------------------------------------

invariant "each station queue holds its own frames in order"
  forall s : station_t do
    IsOpen(s) | (queue_op != Q_IDLE & op_station = s)
    | (close_valid & close_station = s & QueueHolds(s, close_entry))
    | (!(close_valid & close_station = s) & QueueHolds(s, queue_memory[s]))
  end;

invariant "nonempty map follows the queue table"
  forall s : station_t do
    IsOpen(s) | (queue_op != Q_IDLE & op_station = s)
    | (close_valid & close_station = s & nonempty[s] = (close_entry.count > 0))
    | (!(close_valid & close_station = s) & nonempty[s] = (queue_memory[s].count > 0))
  end;

invariant "free cells hold free link entries"
  forall c : cell_t do
    owner[c] != OWN_FREE | link[c].kind = LINK_FREE
  end;

invariant "swept station entries hold every acknowledged write"
  forall s : station_t do
    s >= sweep_row | (writeback_valid & writeback_station = s) | station_memory[s] = reference[s]
  end;

