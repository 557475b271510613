-- Zander-HA ordering protocol, message level

const
  STREAMS: 2;
  DIES: 2;
  SLOTS: 5;
  REQUESTS: 2;
  LINES: 2;
  QUEUE_DEPTH: 2;
  ORDER_DEPTH: 2;
  WRITE_ENTRIES: 1;
  REQ_CREDITS: 1;
  RSP_CREDITS: 1;
  PW_CREDITS: 1;
  INBOX_DEPTH: 2;
  MAX_CREDITS: 1;
  UNMAPPED: 2;

type
  stream_t: 0..STREAMS-1;
  die_t: 0..DIES-1;
  home_t: 0..DIES;
  slot_t: 0..SLOTS-1;
  count_t: 0..SLOTS;
  request_t: 0..REQUESTS-1;
  accepted_t: 0..REQUESTS;
  line_t: 0..LINES-1;
  lines_t: 1..LINES;
  beat_t: 0..1;
  entry_t: 0..WRITE_ENTRIES-1;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  order_index_t: 0..ORDER_DEPTH-1;
  order_ptr_t: 0..2*ORDER_DEPTH-1;
  inbox_index_t: 0..INBOX_DEPTH-1;
  inbox_count_t: 0..INBOX_DEPTH;
  credit_t: 0..MAX_CREDITS;
  token_t: 0..REQUESTS*LINES-1;
  status_t: 0..1;
  kind_t: enum { READ, WRITE, POSTED };
  class_t: enum { REQ, RSP, PW };
  slot_state_t: enum { FREE, RESERVED, USED };

  request_rec: record
    live: boolean;
    kind: kind_t;
    ordered: boolean;
    stream: stream_t;
    lines: lines_t;
    home: array[line_t] of home_t;
    performed: array[line_t] of boolean;
    answered: 0..LINES;
  end;

  -- tracker entry and the slot's reorder state
  slot_rec: record
    state: slot_state_t;
    request: request_t;
    line: line_t;
    home: home_t;
    link: slot_t;
    written: array[beat_t] of boolean;
    data: array[beat_t] of token_t;
    ready: boolean;
    status: status_t;
  end;

  stream_rec: record
    r0: slot_t;
    r1: slot_t;
    h0: slot_t;
    h1: slot_t;
    count: count_t;
  end;

  write_rec: record
    valid: boolean;
    slot: slot_t;
    expected: lines_t;
    completed: 0..LINES;
    status: status_t;
  end;

  line_rec: record
    request: request_t;
    line: line_t;
    slot: slot_t;
    entry: entry_t;
  end;

  egress_rec: record
    entries: array[queue_index_t] of line_rec;
    count: queue_count_t;
  end;

  die_rec: record
    inbox: array[inbox_index_t] of line_rec;
    inbox_count: inbox_count_t;
    beat_pending: array[slot_t] of array[beat_t] of boolean;
    beat_data: array[slot_t] of token_t;
    write_cpl: array[entry_t] of 0..LINES;
    posted_cpl: 0..ORDER_DEPTH;
    returning: array[class_t] of credit_t;
  end;

var
  accepted: accepted_t;
  requests: array[request_t] of request_rec;
  reset_done: boolean;

  read_queue: array[queue_index_t] of request_t;
  read_count: queue_count_t;
  read_line: line_t;
  write_queue: array[queue_index_t] of request_t;
  write_count: queue_count_t;
  write_line: line_t;
  write_slot: slot_t;
  write_entry: entry_t;
  order_recorded: boolean;
  order_mark: order_ptr_t;

  slots: array[slot_t] of slot_rec;
  streams: array[stream_t] of stream_rec;
  writes: array[entry_t] of write_rec;

  egress: array[die_t] of egress_rec;
  credits: array[die_t] of array[class_t] of credit_t;

  order: array[order_index_t] of die_t;
  order_head: order_ptr_t;
  order_tail: order_ptr_t;
  posted_done: array[die_t] of 0..ORDER_DEPTH;

  dies: array[die_t] of die_rec;

-- functions

function token(r: request_t; l: line_t): token_t;
begin
  return r * LINES + l;
end;

function capacity(c: class_t): credit_t;
begin
  switch c
    case REQ: return REQ_CREDITS;
    case RSP: return RSP_CREDITS;
  else
    return PW_CREDITS;
  end;
end;

function order_used(): 0..ORDER_DEPTH;
begin
  return (order_tail + 2 * ORDER_DEPTH - order_head) % (2 * ORDER_DEPTH);
end;

function first_free(): slot_t;
begin
  for i: slot_t do
    if slots[i].state = FREE then
      return i;
    end;
  end;
  error "no free slot";
end;

function slot_available(): boolean;
begin
  return exists i: slot_t do slots[i].state = FREE end;
end;

function entry_available(): boolean;
begin
  return exists i: entry_t do !writes[i].valid end;
end;

function first_entry(): entry_t;
begin
  for i: entry_t do
    if !writes[i].valid then
      return i;
    end;
  end;
  error "no free write-table entry";
end;

-- A walker may take a line only when the other walker holds no earlier
-- request of the same stream.
function blocked_by(r: request_t; var queue: array[queue_index_t] of request_t; count: queue_count_t): boolean;
begin
  for i: queue_index_t do
    if i < count then
      if queue[i] < r & requests[queue[i]].stream = requests[r].stream then
        return true;
      end;
    end;
  end;
  return false;
end;

-- next response the fabric expects on stream s, REQUESTS if none
function expected_request(s: stream_t): accepted_t;
begin
  for r: request_t do
    if r < accepted then
      if requests[r].live & requests[r].stream = s & requests[r].kind != POSTED then
        if requests[r].kind = READ & requests[r].answered < requests[r].lines then
          return r;
        end;
        if requests[r].kind = WRITE & requests[r].answered = 0 then
          return r;
        end;
      end;
    end;
  end;
  return REQUESTS;
end;

function request_finished(r: request_t): boolean;
begin
  for l: line_t do
    if l < requests[r].lines then
      if !requests[r].performed[l] then
        return false;
      end;
    end;
  end;
  switch requests[r].kind
    case READ: return requests[r].answered = requests[r].lines;
    case WRITE: return requests[r].answered = 1;
  else
    return true;
  end;
end;

procedure retire_if_finished(r: request_t);
begin
  if request_finished(r) then
    undefine requests[r];
    requests[r].live := false;
  end;
end;

-- n-th slot of stream s in allocation order, counted from H0
function chain_slot(s: stream_t; n: count_t): slot_t;
var a: slot_t;
    b: slot_t;
    t: slot_t;
begin
  a := streams[s].h0;
  b := streams[s].h1;
  for i: count_t do
    if i = n then
      return a;
    end;
    t := slots[a].link;
    a := b;
    b := t;
  end;
  error "chain too long";
end;

-- Per-stream and ordered-write rules, checked when a die performs a line.
procedure check_order(r: request_t; l: line_t; d: die_t);
begin
  for q: request_t do
    if q < r & requests[q].live then
      if requests[q].stream = requests[r].stream & (requests[q].kind != READ | requests[r].kind != READ) then
        for k: line_t do
          if k < requests[q].lines then
            if requests[q].home[k] = d then
              assert requests[q].performed[k] "same line, same stream: performed out of request order";
            end;
          end;
        end;
      end;
      if requests[r].ordered & requests[q].kind = POSTED then
        for k: line_t do
          if k < requests[q].lines then
            assert requests[q].performed[k] "ordered write performed before an earlier posted write";
          end;
        end;
      end;
    end;
  end;
end;

procedure reset_block();
begin
  for s: stream_t do
    streams[s].r0 := 2 * s;
    streams[s].r1 := 2 * s + 1;
    streams[s].h0 := 2 * s;
    streams[s].h1 := 2 * s + 1;
    streams[s].count := 0;
  end;
  for i: slot_t do
    undefine slots[i];
    if i < 2 * STREAMS then
      slots[i].state := RESERVED;
    else
      slots[i].state := FREE;
    end;
  end;

  undefine read_queue;
  read_count := 0;
  read_line := 0;
  undefine write_queue;
  write_count := 0;
  write_line := 0;
  undefine write_slot;
  undefine write_entry;
  order_recorded := false;
  undefine order_mark;

  for i: entry_t do
    undefine writes[i];
    writes[i].valid := false;
  end;

  -- credits restart at zero and come back as pulses after the link reset
  for d: die_t do
    undefine egress[d].entries;
    egress[d].count := 0;
    for c: class_t do
      credits[d][c] := 0;
    end;
    posted_done[d] := 0;

    undefine dies[d].inbox;
    dies[d].inbox_count := 0;
    for i: slot_t do
      dies[d].beat_pending[i][0] := false;
      dies[d].beat_pending[i][1] := false;
    end;
    undefine dies[d].beat_data;
    for i: entry_t do
      dies[d].write_cpl[i] := 0;
    end;
    dies[d].posted_cpl := 0;
    for c: class_t do
      dies[d].returning[c] := capacity(c);
    end;
  end;

  undefine order;
  order_head := 0;
  order_tail := 0;
end;

procedure return_credit(d: die_t; c: class_t);
begin
  assert credits[d][c] < capacity(c) "credit counter overrun";
  credits[d][c] := credits[d][c] + 1;
end;

-- Take the stream's reserved slot R0 for a line and reserve a new one.
procedure allocate(s: stream_t; r: request_t; l: line_t; h: home_t);
var taken: slot_t;
    fresh: slot_t;
begin
  taken := streams[s].r0;
  fresh := first_free();
  assert slots[taken].state = RESERVED "allocated slot was not reserved";
  slots[fresh].state := RESERVED;
  slots[taken].state := USED;
  slots[taken].request := r;
  slots[taken].line := l;
  slots[taken].home := h;
  slots[taken].link := fresh;
  slots[taken].written[0] := false;
  slots[taken].written[1] := false;
  slots[taken].ready := false;
  streams[s].r0 := streams[s].r1;
  streams[s].r1 := fresh;
  streams[s].count := streams[s].count + 1;
end;

procedure push_egress(d: die_t; r: request_t; l: line_t);
var e: line_rec;
begin
  undefine e;
  e.request := r;
  e.line := l;
  egress[d].entries[egress[d].count] := e;
  egress[d].count := egress[d].count + 1;
end;

procedure pop_read_queue();
begin
  if read_count > 1 then
    read_queue[0] := read_queue[1];
  else
    undefine read_queue[0];
  end;
  undefine read_queue[1];
  read_count := read_count - 1;
  read_line := 0;
end;

procedure pop_write_queue();
begin
  if write_count > 1 then
    write_queue[0] := write_queue[1];
  else
    undefine write_queue[0];
  end;
  undefine write_queue[1];
  write_count := write_count - 1;
  write_line := 0;
  undefine write_slot;
  undefine write_entry;
  order_recorded := false;
  undefine order_mark;
end;

-- fabric

-- Two-line requests cross a page to the other die, stay on one die, or have
-- an unmapped second page. Die 1 mirrors die 0, so its mirrored pairs are left
-- out.
function menu_homes(lines: lines_t; home0: home_t; home1: home_t): boolean;
begin
  if lines = 1 then
    return home1 = 0;
  end;
  return (home0 = 0 & home1 = 1) | (home0 = 1 & home1 = 0)
       | (home0 = 0 & home1 = 0) | (home0 = 0 & home1 = UNMAPPED);
end;

ruleset kind: kind_t; ordered: boolean; s: stream_t; lines: lines_t; home0: home_t; home1: home_t do
  rule "fabric request"
    accepted < REQUESTS
    & (kind = READ -> !ordered)
    & menu_homes(lines, home0, home1)
    & (kind = READ -> read_count < QUEUE_DEPTH)
    & (kind != READ -> write_count < QUEUE_DEPTH)
  ==>
  var r: request_t;
  begin
    r := accepted;
    requests[r].live := true;
    requests[r].kind := kind;
    requests[r].ordered := ordered;
    requests[r].stream := s;
    requests[r].lines := lines;
    requests[r].home[0] := home0;
    requests[r].performed[0] := false;
    if lines = 2 then
      requests[r].home[1] := home1;
      requests[r].performed[1] := false;
    end;
    requests[r].answered := 0;
    accepted := accepted + 1;
    if kind = READ then
      read_queue[read_count] := r;
      read_count := read_count + 1;
    else
      write_queue[write_count] := r;
      write_count := write_count + 1;
    end;
  end;
end;

-- splitter, read walker

rule "read walker line"
  read_count > 0
  & !blocked_by(read_queue[0], write_queue, write_count)
  & slot_available()
  & (requests[read_queue[0]].home[read_line] != UNMAPPED
     -> egress[requests[read_queue[0]].home[read_line]].count < QUEUE_DEPTH)
==>
var r: request_t;
    l: line_t;
    h: home_t;
    s: stream_t;
    taken: slot_t;
begin
  r := read_queue[0];
  l := read_line;
  h := requests[r].home[l];
  s := requests[r].stream;
  taken := streams[s].r0;
  allocate(s, r, l, h);

  -- an unmapped line is ready at once with its error status
  if h = UNMAPPED then
    slots[taken].ready := true;
    slots[taken].status := 1;
    requests[r].performed[l] := true;
  else
    slots[taken].status := 0;
    push_egress(h, r, l);
    egress[h].entries[egress[h].count - 1].slot := taken;
  end;

  if l + 1 = requests[r].lines then
    pop_read_queue();
  else
    read_line := l + 1;
  end;
end;

-- splitter, write walker

rule "ordered write records the order-queue tail"
  write_count > 0
  & requests[write_queue[0]].ordered
  & write_line = 0
  & !order_recorded
==>
begin
  order_recorded := true;
  order_mark := order_tail;
end;

rule "write walker line"
  write_count > 0
  & !blocked_by(write_queue[0], read_queue, read_count)
  & (requests[write_queue[0]].ordered & write_line = 0
     -> order_recorded & order_head = order_mark)
  & (requests[write_queue[0]].kind = WRITE & write_line = 0
     -> slot_available() & entry_available())
  & (requests[write_queue[0]].kind = POSTED & requests[write_queue[0]].home[write_line] != UNMAPPED
     -> order_used() < ORDER_DEPTH)
  & (requests[write_queue[0]].home[write_line] != UNMAPPED
     -> egress[requests[write_queue[0]].home[write_line]].count < QUEUE_DEPTH)
==>
var r: request_t;
    l: line_t;
    h: home_t;
    s: stream_t;
    i: entry_t;
begin
  r := write_queue[0];
  l := write_line;
  h := requests[r].home[l];
  s := requests[r].stream;

  -- a non-posted write takes one slot and one table entry at its first line
  if requests[r].kind = WRITE & l = 0 then
    write_slot := streams[s].r0;
    allocate(s, r, 0, 0);
    slots[write_slot].status := 0;
    i := first_entry();
    write_entry := i;
    writes[i].valid := true;
    writes[i].slot := write_slot;
    writes[i].expected := requests[r].lines;
    writes[i].completed := 0;
    writes[i].status := 0;
  end;

  if h = UNMAPPED then
    requests[r].performed[l] := true;
    if requests[r].kind = WRITE then
      i := write_entry;
      writes[i].completed := writes[i].completed + 1;
      writes[i].status := 1;
      if writes[i].completed = writes[i].expected then
        slots[writes[i].slot].ready := true;
        slots[writes[i].slot].status := 1;
        undefine writes[i];
        writes[i].valid := false;
      end;
    end;
  else
    push_egress(h, r, l);
    if requests[r].kind = WRITE then
      egress[h].entries[egress[h].count - 1].entry := write_entry;
    else
      order[order_tail % ORDER_DEPTH] := h;
      order_tail := (order_tail + 1) % (2 * ORDER_DEPTH);
    end;
  end;

  if l + 1 = requests[r].lines then
    if requests[r].kind = POSTED then
      retire_if_finished(r);
    end;
    pop_write_queue();
  else
    write_line := l + 1;
  end;
end;

-- egress

ruleset d: die_t do
  rule "egress issue"
    egress[d].count > 0
    & (requests[egress[d].entries[0].request].kind = POSTED
       -> credits[d][PW] > 0)
    & (requests[egress[d].entries[0].request].kind != POSTED
       -> credits[d][REQ] > 0 & credits[d][RSP] > 0)
  ==>
  var e: line_rec;
  begin
    e := egress[d].entries[0];
    if requests[e.request].kind = POSTED then
      credits[d][PW] := credits[d][PW] - 1;
    else
      credits[d][REQ] := credits[d][REQ] - 1;
      credits[d][RSP] := credits[d][RSP] - 1;
    end;
    if egress[d].count > 1 then
      egress[d].entries[0] := egress[d].entries[1];
    else
      undefine egress[d].entries[0];
    end;
    undefine egress[d].entries[1];
    egress[d].count := egress[d].count - 1;

    assert dies[d].inbox_count < INBOX_DEPTH "die overrun: line sent without buffer space";
    dies[d].inbox[dies[d].inbox_count] := e;
    dies[d].inbox_count := dies[d].inbox_count + 1;
  end;
end;

-- dies

ruleset d: die_t do
  rule "die performs a line"
    dies[d].inbox_count > 0
  ==>
  var e: line_rec;
  begin
    e := dies[d].inbox[0];
    for i: inbox_index_t do
      if i + 1 < dies[d].inbox_count then
        dies[d].inbox[i] := dies[d].inbox[i + 1];
      end;
    end;
    undefine dies[d].inbox[dies[d].inbox_count - 1];
    dies[d].inbox_count := dies[d].inbox_count - 1;

    check_order(e.request, e.line, d);
    requests[e.request].performed[e.line] := true;

    switch requests[e.request].kind
      case READ:
        dies[d].beat_pending[e.slot][0] := true;
        dies[d].beat_pending[e.slot][1] := true;
        dies[d].beat_data[e.slot] := token(e.request, e.line);
        return_credit(d, REQ);
      case WRITE:
        dies[d].write_cpl[e.entry] := dies[d].write_cpl[e.entry] + 1;
        return_credit(d, REQ);
      case POSTED:
        dies[d].posted_cpl := dies[d].posted_cpl + 1;
        return_credit(d, PW);
        retire_if_finished(e.request);
    end;
  end;

  ruleset c: class_t do
    rule "credit pulse after a link reset"
      dies[d].returning[c] > 0
    ==>
    begin
      dies[d].returning[c] := dies[d].returning[c] - 1;
      return_credit(d, c);
    end;
  end;

  -- read beats, either beat first, lines in any order
  ruleset x: slot_t; b: beat_t do
    rule "die returns a read beat"
      dies[d].beat_pending[x][b]
    ==>
    begin
      dies[d].beat_pending[x][b] := false;
      assert slots[x].state = USED "beat for a slot that is not in use";
      assert slots[x].home = d "beat from a die that does not own the slot";
      assert requests[slots[x].request].kind = READ "beat for a write slot";
      assert !slots[x].written[b] "beat written twice";
      slots[x].written[b] := true;
      slots[x].data[b] := dies[d].beat_data[x];
      if slots[x].written[0] & slots[x].written[1] then
        slots[x].ready := true;
      end;
      if !dies[d].beat_pending[x][1 - b] then
        undefine dies[d].beat_data[x];
        return_credit(d, RSP);
      end;
    end;
  end;

  ruleset i: entry_t do
    rule "die completes a non-posted line"
      dies[d].write_cpl[i] > 0
    ==>
    var x: slot_t;
    begin
      dies[d].write_cpl[i] := dies[d].write_cpl[i] - 1;
      return_credit(d, RSP);
      assert writes[i].valid "completion for a write-table entry not in use";
      assert writes[i].completed < writes[i].expected "more completions than lines";
      writes[i].completed := writes[i].completed + 1;
      if writes[i].completed = writes[i].expected then
        x := writes[i].slot;
        assert slots[x].state = USED "write completion for a free slot";
        slots[x].ready := true;
        slots[x].status := writes[i].status;
        undefine writes[i];
        writes[i].valid := false;
      end;
    end;
  end;

  rule "die completes a posted line"
    dies[d].posted_cpl > 0
  ==>
  var pending: 0..ORDER_DEPTH;
  begin
    dies[d].posted_cpl := dies[d].posted_cpl - 1;
    pending := 0;
    for i: order_ptr_t do
      if i < order_used() then
        if order[(order_head + i) % ORDER_DEPTH] = d then
          pending := pending + 1;
        end;
      end;
    end;
    assert posted_done[d] < pending "posted completion with no posted line outstanding";
    posted_done[d] := posted_done[d] + 1;
  end;
end;

-- posted-write order queue

rule "order queue retires"
  order_used() > 0
  & posted_done[order[order_head % ORDER_DEPTH]] > 0
==>
var d: die_t;
begin
  d := order[order_head % ORDER_DEPTH];
  posted_done[d] := posted_done[d] - 1;
  undefine order[order_head % ORDER_DEPTH];
  order_head := (order_head + 1) % (2 * ORDER_DEPTH);
end;

-- reorder buffer drain, one line at a time per stream

ruleset s: stream_t do
  rule "drain"
    streams[s].count > 0
    & slots[streams[s].h0].ready
  ==>
  var x: slot_t;
      r: accepted_t;
      l: line_t;
      next: slot_t;
  begin
    x := streams[s].h0;
    r := expected_request(s);
    assert r < REQUESTS "response with no request outstanding";
    assert slots[x].request = r "response out of request order";
    if requests[r].kind = READ then
      l := requests[r].answered;
      assert slots[x].line = l "read line out of order";
      if requests[r].home[l] = UNMAPPED then
        assert slots[x].status = 1 "unmapped line without error status";
      else
        assert slots[x].status = 0 "mapped line with error status";
        assert slots[x].data[0] = token(r, l) "beat 0 carries another line's data";
        assert slots[x].data[1] = token(r, l) "beat 1 carries another line's data";
      end;
    else
      assert requests[r].kind = WRITE "posted write answered";
      assert slots[x].status = (exists k: line_t do k < requests[r].lines & requests[r].home[k] = UNMAPPED end ? 1 : 0)
        "write completion with wrong status";
    end;
    requests[r].answered := requests[r].answered + 1;
    retire_if_finished(r);

    next := slots[x].link;
    undefine slots[x];
    slots[x].state := FREE;
    streams[s].h0 := streams[s].h1;
    streams[s].h1 := next;
    streams[s].count := streams[s].count - 1;
  end;
end;

-- link reset, once per run

rule "link reset"
  !reset_done
==>
begin
  reset_done := true;
  reset_block();
  for r: request_t do
    if r < accepted then
      undefine requests[r];
      requests[r].live := false;
    end;
  end;
end;

rule "finished"
  accepted = REQUESTS
  & forall r: request_t do !requests[r].live end
  & read_count = 0
  & write_count = 0
==>
begin
end;

startstate "reset"
begin
  accepted := 0;
  reset_done := false;
  for r: request_t do
    undefine requests[r];
    requests[r].live := false;
  end;
  reset_block();

  -- the initial credit pulses are taken as already counted
  for d: die_t do
    for c: class_t do
      dies[d].returning[c] := 0;
      credits[d][c] := capacity(c);
    end;
  end;
end;

-- properties

invariant "every slot has exactly one owner"
  forall x: slot_t do
    (slots[x].state = FREE ? 1 : 0)
    + (slots[x].state = USED ? 1 : 0)
    + (exists s: stream_t do streams[s].r0 = x | streams[s].r1 = x end ? 1 : 0) = 1
    & ((slots[x].state = RESERVED) = (exists s: stream_t do streams[s].r0 = x | streams[s].r1 = x end))
  end;

invariant "each stream's chain runs from H0 through its used slots to R0 and R1"
  forall s: stream_t do
    (forall n: count_t do
      n < streams[s].count
      -> (slots[chain_slot(s, n)].state = USED
          & requests[slots[chain_slot(s, n)].request].stream = s)
    end)
    & chain_slot(s, streams[s].count) = streams[s].r0
  end;

invariant "credits are conserved"
  forall d: die_t do
    credits[d][PW] + dies[d].returning[PW] <= PW_CREDITS
    & credits[d][REQ] + dies[d].returning[REQ] <= REQ_CREDITS
    & credits[d][RSP] + dies[d].returning[RSP] <= RSP_CREDITS
  end;
