-- ============================================================================
-- amsdu_messages.m
-- Message model of queues, free list and station tables
-- ============================================================================

-- ---- Size ------------------------------------------------------------------

const
  STATIONS   : 2;
  CELLS      : 3;
  PN_TOP     : 2;      -- all ones, never assigned
  CODE_TOP   : 1;      -- code c allows c+1 frames per A-MSDU
  TIDS       : 1;      -- a TID change stops a walk as the length limit does

  -- Protocol rule, set false in one variant that must fail
  KEEP_AFTER_TAIL : true;   -- close takes the head linked behind the walk tail

type
  station_t  : 0..STATIONS-1;
  cell_t     : scalarset(CELLS);
  count_t    : 0..CELLS;
  pn_t       : 0..PN_TOP;
  code_t     : 0..CODE_TOP;
  tid_t      : 0..TIDS-1;
  rank_t     : 0..CELLS-1;

  kind_t : enum {
    ALLOC_REQUEST, ALLOC_GRANT, ENQUEUE, ENQUEUE_DONE,
    OPEN, OPEN_DONE, CLOSE, CLOSE_DONE, FREE,
    PN_REQUEST, PN_GRANT, PN_EXHAUSTED,
    STATION_WRITE, STATION_WRITE_DONE,
    REPLAY_CHECK, RX_ACCEPT, RX_REPLAY
  };

  -- Fields a message does not use stay undefined
  message_t : record
    kind      : kind_t;
    station   : station_t;
    cell      : cell_t;
    head      : cell_t;
    tail      : cell_t;
    count     : count_t;
    through   : boolean;
    pn        : pn_t;
    code      : code_t;
    write_pn  : boolean;
    write_aux : boolean;   -- code (transmit) or seen (receive)
    clear_flag: boolean;
    seen      : boolean;
  end;

  channel_t : record
    full : boolean;
    m    : message_t;
  end;

  owner_t : enum {OWN_FREE, OWN_WRITER, OWN_QUEUE, OWN_PACKER, OWN_SENT};

  queue_entry_t : record
    head  : cell_t;
    tail  : cell_t;
    count : count_t;
  end;

  tx_entry_t : record
    pn   : pn_t;
    code : code_t;
  end;

  rx_entry_t : record
    last : pn_t;
    seen : boolean;
  end;

  walker_state_t : enum {W_IDLE, W_OPEN, W_PN, W_WALK, W_CLOSE, W_HANDOFF};
  writer_state_t : enum {H_IDLE, H_ALLOC, H_ENQUEUE};
  unit_state_t   : enum {U_IDLE, U_BUSY};

  -- The two directions share no table, so each runs from its own start state
  side_t         : enum {TRANSMIT_SIDE, RECEIVE_SIDE};

var
  side : side_t;

  -- ---- Channels ------------------------------------------------------------
  writer_to_manager   : channel_t;
  manager_to_writer   : channel_t;
  walker_to_manager   : channel_t;
  manager_to_walker   : channel_t;
  packer_to_manager   : channel_t;
  walker_to_tx_table  : channel_t;
  tx_table_to_walker  : channel_t;
  firmware_to_tx      : channel_t;
  tx_to_firmware      : channel_t;
  checker_to_rx_table : channel_t;
  rx_table_to_checker : channel_t;
  firmware_to_rx      : channel_t;
  rx_to_firmware      : channel_t;

  -- ---- Buffer manager ------------------------------------------------------
  link_next     : array [cell_t] of cell_t;
  link_tid      : array [cell_t] of tid_t;
  free_head     : cell_t;
  free_count    : count_t;
  queue         : array [station_t] of queue_entry_t;
  nonempty      : array [station_t] of boolean;
  open_valid    : boolean;
  open_station  : station_t;
  open_copy     : queue_entry_t;
  walk_tail     : cell_t;
  after_tail    : cell_t;

  -- ---- Station tables ------------------------------------------------------
  tx_table      : array [station_t] of tx_entry_t;
  rx_table      : array [station_t] of rx_entry_t;
  blocked       : array [station_t] of boolean;

  -- ---- Host writer ---------------------------------------------------------
  writer_state  : writer_state_t;
  writer_station: station_t;
  writer_tid    : tid_t;
  writer_cell   : cell_t;

  -- ---- Walker and packer ---------------------------------------------------
  walker_state  : walker_state_t;
  round_robin   : station_t;
  walk_station  : station_t;
  walk_head     : cell_t;
  walk_last     : cell_t;
  walk_position : cell_t;
  walk_taken    : count_t;
  walk_tid      : tid_t;
  walk_code     : code_t;
  packer_state  : unit_state_t;
  packer_station: station_t;
  packer_cell   : cell_t;
  packer_left   : count_t;

  -- ---- Firmware and receive checker ----------------------------------------
  firmware_tx_busy : boolean;
  firmware_spare   : boolean;   -- one free-running transmit write a run
  firmware_rx_busy : boolean;
  checker_state    : unit_state_t;
  checker_station  : station_t;
  checker_pn       : pn_t;

  -- ---- Reference state -----------------------------------------------------
  owner         : array [cell_t] of owner_t;
  cell_station  : array [cell_t] of station_t;
  cell_rank     : array [cell_t] of rank_t;   -- older frames of the station still unsent
  last_assigned : array [station_t] of pn_t;   -- undefined after a PN write
  rx_floor      : array [station_t] of pn_t;   -- undefined while nothing bars a PN

-- ---- Channel helpers -------------------------------------------------------

procedure Send(var channel : channel_t; message : message_t);
begin
  assert !channel.full "message sent into a full channel";
  channel.full := true;
  channel.m    := message;
end;

procedure Take(var channel : channel_t);
begin
  channel.full := false;
  undefine channel.m;
end;

function Message(kind : kind_t) : message_t;
var
  m : message_t;
begin
  undefine m;
  m.kind := kind;
  return m;
end;

-- ---- Reference checks ------------------------------------------------------

-- Walks a queue from its head and checks owner, station and order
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
      if isundefined(link_next[position]) then
        return false;
      endif;
      position := link_next[position];
      rank     := rank + 1;
    endif;
  endfor;
  return false;
end;

function FreeListHolds() : boolean;
var
  position : cell_t;
  seen     : array [cell_t] of boolean;
  found    : count_t;
begin
  found := 0;
  for c : cell_t do
    seen[c] := false;
    if owner[c] = OWN_FREE then
      found := found + 1;
    endif;
  endfor;
  if found != free_count then
    return false;
  endif;
  if free_count = 0 then
    return true;
  endif;
  position := free_head;
  for i : 1..CELLS do
    if i <= free_count then
      if owner[position] != OWN_FREE | seen[position] then
        return false;
      endif;
      seen[position] := true;
      if i < free_count then
        if isundefined(link_next[position]) then
          return false;
        endif;
        position := link_next[position];
      endif;
    endif;
  endfor;
  return true;
end;

-- ---- Host writer -----------------------------------------------------------

ruleset s : station_t; t : tid_t do
  rule "writer starts a frame"
    side = TRANSMIT_SIDE & writer_state = H_IDLE & !writer_to_manager.full
  ==>
  var
    m : message_t;
  begin
    writer_station := s;
    writer_tid     := t;
    writer_state   := H_ALLOC;
    Send(writer_to_manager, Message(ALLOC_REQUEST));
  end;
end;

rule "writer receives"
  manager_to_writer.full
==>
var
  m : message_t;
  c : cell_t;
begin
  m := manager_to_writer.m;
  Take(manager_to_writer);
  switch m.kind
  case ALLOC_GRANT:
    if writer_state != H_ALLOC then
      error "allocation grant not expected";
    endif;
    c := m.cell;
    assert owner[c] = OWN_WRITER "granted cell is not held by the writer";
    cell_station[c] := writer_station;
    cell_rank[c]    := 0;
    for k : cell_t do
      if (owner[k] = OWN_QUEUE | owner[k] = OWN_PACKER) & cell_station[k] = writer_station then
        cell_rank[c] := cell_rank[c] + 1;
      endif;
    endfor;
    -- single-cell frame, next field not valid until a merge
    link_tid[c] := writer_tid;
    undefine link_next[c];
    writer_cell  := c;
    writer_state := H_ENQUEUE;
    m := Message(ENQUEUE);
    m.station := writer_station;
    m.cell    := c;
    Send(writer_to_manager, m);
  case ENQUEUE_DONE:
    if writer_state != H_ENQUEUE then
      error "enqueue done not expected";
    endif;
    writer_state := H_IDLE;
    undefine writer_station;
    undefine writer_tid;
    undefine writer_cell;
  else
    error "writer received an unexpected message";
  endswitch;
end;

-- ---- Buffer manager --------------------------------------------------------

rule "manager serves writer"
  writer_to_manager.full & !manager_to_writer.full & (writer_to_manager.m.kind != ALLOC_REQUEST | free_count > 0)
==>
var
  m : message_t;
  r : message_t;
  s : station_t;
  c : cell_t;
begin
  m := writer_to_manager.m;
  Take(writer_to_manager);
  switch m.kind
  case ALLOC_REQUEST:
    c := free_head;
    assert owner[c] = OWN_FREE "allocated cell is not free";
    owner[c]   := OWN_WRITER;
    free_count := free_count - 1;
    if free_count = 0 then
      undefine free_head;
    else
      free_head := link_next[c];
    endif;
    r := Message(ALLOC_GRANT);
    r.cell := c;
    Send(manager_to_writer, r);
  case ENQUEUE:
    s := m.station;
    c := m.cell;
    owner[c] := OWN_QUEUE;
    if open_valid & open_station = s then
      if open_copy.count = 0 then
        open_copy.head := c;
      else
        link_next[open_copy.tail] := c;
        if open_copy.tail = walk_tail then
          after_tail := c;
        endif;
      endif;
      open_copy.tail  := c;
      open_copy.count := open_copy.count + 1;
    else
      if queue[s].count = 0 then
        queue[s].head := c;
      else
        link_next[queue[s].tail] := c;
      endif;
      queue[s].tail  := c;
      queue[s].count := queue[s].count + 1;
    endif;
    nonempty[s] := true;
    Send(manager_to_writer, Message(ENQUEUE_DONE));
  else
    error "manager received an unexpected writer message";
  endswitch;
end;

rule "manager serves walker"
  walker_to_manager.full & !manager_to_walker.full
==>
var
  m : message_t;
  r : message_t;
  s : station_t;
  c : cell_t;
begin
  m := walker_to_manager.m;
  Take(walker_to_manager);
  switch m.kind
  case OPEN:
    if open_valid then
      error "open while a station is open";
    endif;
    s := m.station;
    open_valid   := true;
    open_station := s;
    open_copy    := queue[s];
    walk_tail    := queue[s].tail;
    undefine after_tail;
    r := Message(OPEN_DONE);
    r.head  := open_copy.head;
    r.tail  := open_copy.tail;
    r.count := open_copy.count;
    Send(manager_to_walker, r);
  case CLOSE:
    if !open_valid then
      error "close without an open station";
    endif;
    s := open_station;
    assert m.count <= open_copy.count "close takes more frames than queued";

    -- taken frames pass to the packer at the close
    c := open_copy.head;
    for i : 1..CELLS do
      if i <= m.count then
        assert owner[c] = OWN_QUEUE & cell_station[c] = s "close takes a cell outside the queue";
        owner[c] := OWN_PACKER;
        if i < m.count then
          c := link_next[c];
        endif;
      endif;
    endfor;

    open_copy.count := open_copy.count - m.count;
    if open_copy.count = 0 then
      undefine open_copy.head;
      undefine open_copy.tail;
    elsif m.through & KEEP_AFTER_TAIL then
      assert !isundefined(after_tail) "walk passed the tail but no frame follows it";
      open_copy.head := after_tail;
    elsif m.count > 0 then
      open_copy.head := m.head;
    endif;
    queue[s]    := open_copy;
    nonempty[s] := open_copy.count > 0;
    open_valid  := false;
    undefine open_station;
    undefine open_copy;
    undefine walk_tail;
    undefine after_tail;
    Send(manager_to_walker, Message(CLOSE_DONE));
  else
    error "manager received an unexpected walker message";
  endswitch;
end;

rule "manager frees a cell"
  packer_to_manager.full
==>
var
  m : message_t;
begin
  m := packer_to_manager.m;
  Take(packer_to_manager);
  if m.kind != FREE then
    error "manager received an unexpected packer message";
  endif;
  assert owner[m.cell] = OWN_SENT "freed cell was not sent";
  owner[m.cell] := OWN_FREE;
  undefine cell_station[m.cell];
  undefine cell_rank[m.cell];
  undefine link_tid[m.cell];
  if free_count = 0 then
    undefine link_next[m.cell];
  else
    link_next[m.cell] := free_head;
  endif;
  free_head  := m.cell;
  free_count := free_count + 1;
end;

-- ---- Transmit station table ------------------------------------------------

rule "transmit table serves walker"
  walker_to_tx_table.full & !tx_table_to_walker.full
==>
var
  m : message_t;
  r : message_t;
  s : station_t;
begin
  m := walker_to_tx_table.m;
  Take(walker_to_tx_table);
  if m.kind != PN_REQUEST then
    error "transmit table received an unexpected walker message";
  endif;
  s := m.station;
  if tx_table[s].pn = PN_TOP then
    blocked[s] := true;
    r := Message(PN_EXHAUSTED);
  else
    r := Message(PN_GRANT);
    r.pn      := tx_table[s].pn;
    r.code    := tx_table[s].code;
    assert isundefined(last_assigned[s]) | tx_table[s].pn > last_assigned[s] "PN not above the last one assigned";
    last_assigned[s] := tx_table[s].pn;
    tx_table[s].pn := tx_table[s].pn + 1;
  endif;
  Send(tx_table_to_walker, r);
end;

rule "transmit table serves firmware"
  firmware_to_tx.full & !tx_to_firmware.full
==>
var
  m : message_t;
  s : station_t;
begin
  m := firmware_to_tx.m;
  Take(firmware_to_tx);
  if m.kind != STATION_WRITE then
    error "transmit table received an unexpected firmware message";
  endif;
  s := m.station;
  if m.write_pn then
    tx_table[s].pn := m.pn;
    undefine last_assigned[s];
  endif;
  if m.write_aux then
    tx_table[s].code := m.code;
  endif;
  if m.write_pn | m.clear_flag then
    blocked[s] := false;
  endif;
  Send(tx_to_firmware, Message(STATION_WRITE_DONE));
end;

-- ---- Receive station table -------------------------------------------------

rule "receive table serves checker"
  checker_to_rx_table.full & !rx_table_to_checker.full
==>
var
  m : message_t;
  s : station_t;
begin
  m := checker_to_rx_table.m;
  Take(checker_to_rx_table);
  if m.kind != REPLAY_CHECK then
    error "receive table received an unexpected checker message";
  endif;
  s := m.station;
  if rx_table[s].seen & m.pn <= rx_table[s].last then
    assert !isundefined(rx_floor[s]) & m.pn <= rx_floor[s] "fresh MPDU dropped as a replay";
    Send(rx_table_to_checker, Message(RX_REPLAY));
  else
    assert isundefined(rx_floor[s]) | m.pn > rx_floor[s] "replay accepted";
    rx_floor[s] := m.pn;
    rx_table[s].last := m.pn;
    rx_table[s].seen := true;
    Send(rx_table_to_checker, Message(RX_ACCEPT));
  endif;
end;

rule "receive table serves firmware"
  firmware_to_rx.full & !rx_to_firmware.full
==>
var
  m : message_t;
  s : station_t;
begin
  m := firmware_to_rx.m;
  Take(firmware_to_rx);
  if m.kind != STATION_WRITE then
    error "receive table received an unexpected firmware message";
  endif;
  s := m.station;
  if m.write_pn then
    rx_table[s].last := m.pn;
  endif;
  if m.write_aux then
    rx_table[s].seen := m.seen;
  endif;
  if rx_table[s].seen then
    rx_floor[s] := rx_table[s].last;
  else
    undefine rx_floor[s];
  endif;
  Send(rx_to_firmware, Message(STATION_WRITE_DONE));
end;

-- ---- Walker ----------------------------------------------------------------

function Eligible(s : station_t) : boolean;
begin
  return nonempty[s] & !blocked[s];
end;

ruleset s : station_t do
  rule "walker opens a station"
    walker_state = W_IDLE & Eligible(s) & !walker_to_manager.full
    & forall k : station_t do
        (k >= round_robin & k < s) | (s < round_robin & (k >= round_robin | k < s)) -> !Eligible(k)
      end
  ==>
  var
    m : message_t;
  begin
    walk_station := s;
    round_robin  := (s + 1) % STATIONS;
    walker_state := W_OPEN;
    m := Message(OPEN);
    m.station := s;
    Send(walker_to_manager, m);
  end;
end;

procedure WalkerClose(through : boolean);
var
  m : message_t;
begin
  m := Message(CLOSE);
  m.count   := walk_taken;
  m.through := through;
  if walk_taken > 0 & !through then
    m.head := walk_position;
  endif;
  walker_state := W_CLOSE;
  Send(walker_to_manager, m);
end;

rule "walker receives"
  manager_to_walker.full | tx_table_to_walker.full
==>
var
  m : message_t;
  r : message_t;
begin
  if manager_to_walker.full then
    m := manager_to_walker.m;
    Take(manager_to_walker);
  else
    m := tx_table_to_walker.m;
    Take(tx_table_to_walker);
  endif;
  switch m.kind
  case OPEN_DONE:
    if walker_state != W_OPEN then
      error "open done not expected";
    endif;
    walk_taken := 0;
    if m.count = 0 then
      WalkerClose(false);
    else
      walk_head     := m.head;
      walk_last     := m.tail;
      walk_position := m.head;
      walker_state  := W_PN;
      r := Message(PN_REQUEST);
      r.station := walk_station;
      Send(walker_to_tx_table, r);
    endif;
  case PN_GRANT:
    if walker_state != W_PN then
      error "PN grant not expected";
    endif;
    walk_code    := m.code;
    walker_state := W_WALK;
  case PN_EXHAUSTED:
    if walker_state != W_PN then
      error "PN exhausted not expected";
    endif;
    undefine walk_head;
    undefine walk_last;
    undefine walk_position;
    WalkerClose(false);
  case CLOSE_DONE:
    if walker_state != W_CLOSE then
      error "close done not expected";
    endif;
    if walk_taken = 0 then
      walker_state := W_IDLE;
      undefine walk_station;
      undefine walk_taken;
    else
      walker_state := W_HANDOFF;
    endif;
    undefine walk_last;
    undefine walk_position;
    undefine walk_tid;
    undefine walk_code;
  else
    error "walker received an unexpected message";
  endswitch;
end;

-- One link read a step, so enqueues can land between steps
rule "walker reads a link entry"
  walker_state = W_WALK
==>
var
  c : cell_t;
begin
  c := walk_position;
  assert owner[c] = OWN_QUEUE & cell_station[c] = walk_station "walker reached a cell outside its queue";
  if walk_taken > 0 & (link_tid[c] != walk_tid | walk_taken > walk_code) then
    WalkerClose(false);
  else
    if walk_taken = 0 then
      walk_tid := link_tid[c];
    endif;
    walk_taken := walk_taken + 1;
    if c = walk_last then
      WalkerClose(true);
    else
      assert !isundefined(link_next[c]) "walker followed a link that was never written";
      walk_position := link_next[c];
    endif;
  endif;
end;

rule "walker hands off to packer"
  walker_state = W_HANDOFF & packer_state = U_IDLE
==>
begin
  packer_state   := U_BUSY;
  packer_station := walk_station;
  packer_cell    := walk_head;
  packer_left    := walk_taken;
  walker_state := W_IDLE;
  undefine walk_station;
  undefine walk_head;
  undefine walk_taken;
end;

-- ---- Packer ----------------------------------------------------------------

rule "packer sends a frame and frees its cell"
  packer_state = U_BUSY & !packer_to_manager.full
==>
var
  c : cell_t;
  m : message_t;
begin
  c := packer_cell;
  assert owner[c] = OWN_PACKER & cell_station[c] = packer_station "packer sends a cell it does not hold";
  assert cell_rank[c] = 0 "frame sent out of enqueue order";
  for k : cell_t do
    if k != c & !isundefined(cell_station[k]) & owner[k] != OWN_SENT then
      if cell_station[k] = packer_station then
        cell_rank[k] := cell_rank[k] - 1;
      endif;
    endif;
  endfor;
  owner[c] := OWN_SENT;
  packer_left := packer_left - 1;
  if packer_left = 0 then
    packer_state := U_IDLE;
    undefine packer_station;
    undefine packer_cell;
    undefine packer_left;
  else
    packer_cell := link_next[c];
  endif;
  m := Message(FREE);
  m.cell := c;
  Send(packer_to_manager, m);
end;

-- ---- Firmware --------------------------------------------------------------

ruleset s : station_t; write_pn : boolean; write_code : boolean; clear_flag : boolean; value : pn_t; code : code_t do
  rule "firmware writes a transmit entry"
    side = TRANSMIT_SIDE & firmware_spare & !firmware_tx_busy & !firmware_to_tx.full
    & (write_pn & !write_code & !clear_flag | !write_pn & write_code & !clear_flag | !write_pn & !write_code & clear_flag)
    & value = 0 & (write_code | code = 0)
  ==>
  var
    m : message_t;
  begin
    m := Message(STATION_WRITE);
    m.station    := s;
    m.write_pn   := write_pn;
    m.write_aux  := write_code;
    m.clear_flag := clear_flag;
    if write_pn then
      m.pn := value;
    endif;
    if write_code then
      m.code := code;
    endif;
    firmware_tx_busy := true;
    firmware_spare   := false;
    Send(firmware_to_tx, m);
  end;
end;

-- Firmware answers the exhausted flag with a new key
ruleset s : station_t do
  rule "firmware rekeys a blocked station"
    side = TRANSMIT_SIDE & blocked[s] & !firmware_tx_busy & !firmware_to_tx.full
  ==>
  var
    m : message_t;
  begin
    m := Message(STATION_WRITE);
    m.station    := s;
    m.write_pn   := true;
    m.write_aux  := false;
    m.clear_flag := false;
    m.pn         := 0;
    firmware_tx_busy := true;
    Send(firmware_to_tx, m);
  end;
end;

ruleset s : station_t; write_pn : boolean; write_seen : boolean; value : pn_t; seen : boolean do
  rule "firmware writes a receive entry"
    side = RECEIVE_SIDE & !firmware_rx_busy & !firmware_to_rx.full & (write_pn | write_seen)
    & (write_pn | value = 0) & (write_seen | !seen)
  ==>
  var
    m : message_t;
  begin
    m := Message(STATION_WRITE);
    m.station   := s;
    m.write_pn  := write_pn;
    m.write_aux := write_seen;
    if write_pn then
      m.pn := value;
    endif;
    if write_seen then
      m.seen := seen;
    endif;
    firmware_rx_busy := true;
    Send(firmware_to_rx, m);
  end;
end;

rule "firmware receives"
  tx_to_firmware.full | rx_to_firmware.full
==>
begin
  if tx_to_firmware.full then
    if tx_to_firmware.m.kind != STATION_WRITE_DONE | !firmware_tx_busy then
      error "firmware received an unexpected transmit message";
    endif;
    Take(tx_to_firmware);
    firmware_tx_busy := false;
  else
    if rx_to_firmware.m.kind != STATION_WRITE_DONE | !firmware_rx_busy then
      error "firmware received an unexpected receive message";
    endif;
    Take(rx_to_firmware);
    firmware_rx_busy := false;
  endif;
end;

-- ---- Receive checker -------------------------------------------------------

ruleset s : station_t; value : pn_t do
  rule "checker takes an MPDU"
    side = RECEIVE_SIDE & checker_state = U_IDLE & !checker_to_rx_table.full
  ==>
  var
    m : message_t;
  begin
    checker_state   := U_BUSY;
    checker_station := s;
    checker_pn      := value;
    m := Message(REPLAY_CHECK);
    m.station := s;
    m.pn      := value;
    Send(checker_to_rx_table, m);
  end;
end;

rule "checker receives"
  rx_table_to_checker.full
==>
var
  m : message_t;
begin
  m := rx_table_to_checker.m;
  Take(rx_table_to_checker);
  if checker_state != U_BUSY then
    error "checker received a message while idle";
  endif;
  if m.kind != RX_ACCEPT & m.kind != RX_REPLAY then
    error "checker received an unexpected message";
  endif;
  checker_state := U_IDLE;
  undefine checker_station;
  undefine checker_pn;
end;

-- ---- Reset state -----------------------------------------------------------

ruleset start_side : side_t do
startstate "after the reset sweep"
var
  previous : cell_t;
begin
  side := start_side;
  undefine writer_to_manager.m;
  undefine manager_to_writer.m;
  undefine walker_to_manager.m;
  undefine manager_to_walker.m;
  undefine packer_to_manager.m;
  undefine walker_to_tx_table.m;
  undefine tx_table_to_walker.m;
  undefine firmware_to_tx.m;
  undefine tx_to_firmware.m;
  undefine checker_to_rx_table.m;
  undefine rx_table_to_checker.m;
  undefine firmware_to_rx.m;
  undefine rx_to_firmware.m;
  writer_to_manager.full   := false;
  manager_to_writer.full   := false;
  walker_to_manager.full   := false;
  manager_to_walker.full   := false;
  packer_to_manager.full   := false;
  walker_to_tx_table.full  := false;
  tx_table_to_walker.full  := false;
  firmware_to_tx.full      := false;
  tx_to_firmware.full      := false;
  checker_to_rx_table.full := false;
  rx_table_to_checker.full := false;
  firmware_to_rx.full      := false;
  rx_to_firmware.full      := false;

  -- free list holds every cell, as the sweep leaves it
  undefine link_tid;
  undefine link_next;
  undefine free_head;
  for c : cell_t do
    if isundefined(free_head) then
      free_head := c;
    else
      link_next[previous] := c;
    endif;
    previous := c;
    owner[c] := OWN_FREE;
  endfor;
  free_count := CELLS;
  undefine cell_station;
  undefine cell_rank;

  for s : station_t do
    undefine queue[s].head;
    undefine queue[s].tail;
    queue[s].count := 0;
    nonempty[s]    := false;
    tx_table[s].pn        := 0;
    tx_table[s].code      := 0;
    rx_table[s].last := 0;
    rx_table[s].seen := false;
    blocked[s]     := false;
  endfor;
  open_valid := false;
  undefine open_station;
  undefine open_copy;
  undefine walk_tail;
  undefine after_tail;
  undefine last_assigned;
  undefine rx_floor;

  writer_state := H_IDLE;
  undefine writer_station;
  undefine writer_tid;
  undefine writer_cell;

  walker_state := W_IDLE;
  round_robin  := 0;
  undefine walk_station;
  undefine walk_head;
  undefine walk_last;
  undefine walk_position;
  undefine walk_taken;
  undefine walk_tid;
  undefine walk_code;
  packer_state := U_IDLE;
  undefine packer_station;
  undefine packer_cell;
  undefine packer_left;

  firmware_tx_busy := false;
  firmware_spare   := true;
  firmware_rx_busy := false;
  checker_state    := U_IDLE;
  undefine checker_station;
  undefine checker_pn;
end;
end;

-- ---- Properties ------------------------------------------------------------

invariant "free list holds exactly the free cells"
  FreeListHolds();

invariant "each station queue holds its own frames in order"
  forall s : station_t do
    (open_valid & open_station = s) | QueueHolds(s, queue[s])
  end;

invariant "open copy holds the open station's frames in order"
  !open_valid | walker_state != W_OPEN | QueueHolds(open_station, open_copy);

invariant "nonempty map follows the queue table"
  forall s : station_t do
    (open_valid & open_station = s) | nonempty[s] = (queue[s].count > 0)
  end;

