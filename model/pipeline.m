-- Zander-HA reorder and credit pipelines, cycle by cycle

const
  STREAMS: 2;
  DIES: 2;
  SLOTS: 8;
  READ_LINES: 4;
  WRITE_LINES: 0;
  POSTED_LINES: 0;
  WRITE_SPLIT: STREAMS*DIES+DIES;
  QUEUE_DEPTH: 2;
  STAGING_DEPTH: 2;
  REQ_CREDITS: 1;
  RSP_CREDITS: 1;
  PW_CREDITS: 1;
  FAIR_LIMIT: 4;
  BOUND: 2;

type
  stream_t: 0..STREAMS-1;
  die_t: 0..DIES-1;
  slot_t: 0..SLOTS-1;
  count_t: 0..SLOTS;
  beat_t: 0..1;
  parity_t: 0..1;
  bank_t: 0..3;
  address_t: 0..SLOTS/2-1;
  token_t: 0..2*SLOTS-1;
  seq_t: 0..3;
  credit_t: 0..2;
  queue_count_t: 0..QUEUE_DEPTH;
  staging_count_t: 0..STAGING_DEPTH;
  kind_t: enum { READ, POSTED };
  slot_state_t: enum { FREE, RESERVED, USED };

  -- tracker entry: link and, for the checks, the stream sequence number
  entry_rec: record
    link: slot_t;
    seq: seq_t;
  end;

  held_rec: record
    valid: boolean;
    slot: slot_t;
    entry: entry_rec;
  end;

  slot_rec: record
    state: slot_state_t;
    stream: stream_t;
    seq: seq_t;
    die: die_t;
    write: boolean;
    written: array[beat_t] of boolean;
    arrived: array[beat_t] of boolean;
    pending: array[beat_t] of boolean;
  end;

  stream_rec: record
    r0: slot_t;
    r1: slot_t;
    h0: slot_t;
    h1: slot_t;
    count: count_t;
    h0_loaded: boolean;
    h0_link: slot_t;
    h1_loaded: boolean;
    h1_link: slot_t;
    h0_written: array[beat_t] of boolean;
    alloc_seq: seq_t;
    since_write: 0..3;
    drain_seq: seq_t;
  end;

  beat_rec: record
    valid: boolean;
    slot: slot_t;
    beat: beat_t;
  end;

  staging_rec: record
    count: staging_count_t;
    entries: array[0..STAGING_DEPTH-1] of beat_rec;
  end;

  line_rec: record
    valid: boolean;
    slot: slot_t;
    stream: stream_t;
  end;

  -- a fresh head waiting for its start cycle; wait 1 also blocks this cycle
  fresh_rec: record
    valid: boolean;
    stream: stream_t;
    wait: 0..1;
  end;

  egress_entry_rec: record
    kind: kind_t;
    slot: slot_t;
  end;

  egress_rec: record
    entries: array[0..QUEUE_DEPTH-1] of egress_entry_rec;
    count: queue_count_t;
  end;

  issue_rec: record
    valid: boolean;
    die: die_t;
    kind: kind_t;
    slot: slot_t;
  end;

  -- latency check of a beat that completes a stream's oldest slot
  bound_rec: record
    valid: boolean;
    slot: slot_t;
    beat: beat_t;
    age: 0..BOUND;
    excused: boolean;
  end;

var
  reads_left: 0..READ_LINES;
  writes_left: 0..WRITE_LINES;
  posted_left: 0..POSTED_LINES;

  slots: array[slot_t] of slot_rec;
  streams: array[stream_t] of stream_rec;
  tracker: array[slot_t] of entry_rec;
  holding: array[parity_t] of held_rec;
  tracker_read: array[1..2] of held_rec;

  east: beat_rec;
  bank_write: beat_rec;
  staging: array[bank_t] of staging_rec;
  banks: array[bank_t] of array[address_t] of token_t;
  half: line_rec;
  fresh: array[0..1] of fresh_rec;
  round_robin: stream_t;
  passed: 0..FAIR_LIMIT;

  egress: array[die_t] of egress_rec;
  credits: array[die_t] of array[kind_t] of credit_t;
  rsp_credits: array[die_t] of credit_t;
  pick: issue_rec;
  issue: issue_rec;
  last_pick_posted: boolean;
  egress_round_robin: die_t;
  die_posted: array[die_t] of 0..POSTED_LINES;
  die_reads: array[die_t] of 0..REQ_CREDITS;

  bounds: array[0..BOUND] of bound_rec;
  recent_completion: array[1..2] of boolean;
  done: boolean;

-- functions

function bank_of(x: slot_t; b: beat_t): bank_t;
begin
  return (x % 2) * 2 + b;
end;

function token(x: slot_t; b: beat_t): token_t;
begin
  return x * 2 + b;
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

function finished(): boolean;
begin
  return reads_left = 0 & writes_left = 0 & posted_left = 0
    & (forall x: slot_t do slots[x].state != USED end)
    & (forall d: die_t do egress[d].count = 0 & die_posted[d] = 0 & die_reads[d] = 0
                          & credits[d][READ] = REQ_CREDITS & rsp_credits[d] = RSP_CREDITS
                          & credits[d][POSTED] = PW_CREDITS end)
    & !pick.valid & !issue.valid & !east.valid & !bank_write.valid & !half.valid
    & (forall k: bank_t do staging[k].count = 0 end)
    & !holding[0].valid & !holding[1].valid
    & !tracker_read[1].valid & !tracker_read[2].valid;
end;

procedure initialize();
begin
  reads_left := READ_LINES;
  writes_left := WRITE_LINES;
  posted_left := POSTED_LINES;
  for s: stream_t do
    undefine streams[s];
    streams[s].r0 := 2 * s;
    streams[s].r1 := 2 * s + 1;
    streams[s].h0 := 2 * s;
    streams[s].h1 := 2 * s + 1;
    streams[s].count := 0;
    streams[s].h0_loaded := false;
    streams[s].h1_loaded := false;
    streams[s].h0_written[0] := false;
    streams[s].h0_written[1] := false;
    streams[s].alloc_seq := 0;
    streams[s].drain_seq := 0;
    streams[s].since_write := 0;
  end;
  for x: slot_t do
    undefine slots[x];
    slots[x].state := (x < 2 * STREAMS ? RESERVED : FREE);
    slots[x].written[0] := false;
    slots[x].written[1] := false;
    slots[x].arrived[0] := false;
    slots[x].arrived[1] := false;
    slots[x].pending[0] := false;
    slots[x].pending[1] := false;
  end;
  undefine tracker;
  for p: parity_t do
    undefine holding[p];
    holding[p].valid := false;
  end;
  for i: 1..2 do
    undefine tracker_read[i];
    tracker_read[i].valid := false;
  end;

  undefine east;
  east.valid := false;
  undefine bank_write;
  bank_write.valid := false;
  for k: bank_t do
    undefine staging[k];
    staging[k].count := 0;
  end;
  undefine banks;
  undefine half;
  half.valid := false;
  for i: 0..1 do
    undefine fresh[i];
    fresh[i].valid := false;
  end;
  round_robin := 0;
  passed := 0;

  for d: die_t do
    undefine egress[d];
    egress[d].count := 0;
    credits[d][READ] := REQ_CREDITS;
    credits[d][POSTED] := PW_CREDITS;
    rsp_credits[d] := RSP_CREDITS;
    die_posted[d] := 0;
    die_reads[d] := 0;
  end;
  undefine pick;
  pick.valid := false;
  undefine issue;
  issue.valid := false;
  last_pick_posted := false;
  egress_round_robin := 0;

  for i: 0..BOUND do
    undefine bounds[i];
    bounds[i].valid := false;
  end;
  recent_completion[1] := false;
  recent_completion[2] := false;
  done := false;
end;

-- One clock cycle. The rule's parameters are the inputs of the cycle: a split
-- line (none, a read or non-posted write of a stream for a die, or a posted
-- line for a die), a read beat or write completion from a die, and a posted
-- completion.

ruleset split: 0..WRITE_SPLIT+STREAMS*DIES; arrival: 0..2*SLOTS; completion: 0..DIES do
  rule "cycle"
    !done
    -- split line
    & (split > 0 & split <= STREAMS*DIES ->
         reads_left > 0
         & (exists x: slot_t do slots[x].state = FREE end)
         & !holding[streams[(split-1) / DIES].r0 % 2].valid
         & egress[(split-1) % DIES].count < QUEUE_DEPTH)
    & (split > STREAMS*DIES & split <= WRITE_SPLIT ->
         posted_left > 0 & egress[split-1-STREAMS*DIES].count < QUEUE_DEPTH)
    & (split > WRITE_SPLIT ->
         writes_left > 0
         & (exists x: slot_t do slots[x].state = FREE end)
         & !holding[streams[(split-1-WRITE_SPLIT) / DIES].r0 % 2].valid
         & egress[(split-1-WRITE_SPLIT) % DIES].count < QUEUE_DEPTH)
    -- read beat or write completion from a die
    & (arrival > 0 -> slots[(arrival-1) / 2].pending[(arrival-1) % 2])
    & (completion > 0 -> die_posted[completion-1] > 0)
  ==>
  var
    half_bank: bank_t;
    half_read: boolean;
    write_bank: bank_t;
    override: boolean;
    write_now: boolean;
    write_done: boolean;
    stage_write: array[bank_t] of boolean;
    written_now: array[slot_t] of array[beat_t] of boolean;

    east_stream: 0..STREAMS;
    east_completes: boolean;
    east_bank: bank_t;
    east_other_bank: bank_t;
    east_other_now: boolean;
    displaced: boolean;

    blocked: boolean;
    ready: array[stream_t] of boolean;
    allowed: array[stream_t] of boolean;
    fresh_now: 0..2;
    fresh_stream: stream_t;
    ordinary: boolean;
    starts: boolean;
    start_stream: stream_t;
    start_slot: slot_t;
    start_bank: bank_t;
    start_reads: boolean;
    split_write: boolean;
    fairness: boolean;
    t: stream_t;
    next_link: slot_t;
    completing_stream: 0..STREAMS;

    read_tracker: boolean;
    read_parity: parity_t;
    read_slot: slot_t;
    read_entry: entry_rec;
    split_stream: stream_t;
    split_die: die_t;
    split_slot: slot_t;
    split_entry: entry_rec;
    split_parity: parity_t;
    new_slot: slot_t;
    e: egress_entry_rec;
    picked: 0..DIES;
    d: die_t;
    x: slot_t;
    b: beat_t;
    pulse_req: array[die_t] of credit_t;
    pulse_rsp: array[die_t] of credit_t;
    pulse_pw: array[die_t] of credit_t;
    new_stream_h0: array[stream_t] of slot_t;
    new_stream_h1: array[stream_t] of slot_t;
    loaded: held_rec;
    completing: boolean;
    i: 0..1;
  begin
    ---------------------------------------------------------------- banks
    -- second beat of a half-read line
    half_read := false;
    undefine half_bank;
    if half.valid then
      half_bank := bank_of(half.slot, 1);
      half_read := true;
    end;

    -- a beat in the bank write register takes the bank when staging is full
    override := false;
    write_now := false;
    undefine write_bank;
    if bank_write.valid then
      write_bank := bank_of(bank_write.slot, bank_write.beat);
      override := staging[write_bank].count = STAGING_DEPTH;
      if override & half_read & half_bank = write_bank then
        half_read := false;
      end;
      write_now := override | !(half_read & half_bank = write_bank);
    end;

    for k: bank_t do
      stage_write[k] := staging[k].count > 0
        & !(half_read & half_bank = k)
        & !(bank_write.valid & write_bank = k);
    end;

    ---------------------------------------------------------------- cycle 1 compare
    for y: slot_t do
      written_now[y][0] := false;
      written_now[y][1] := false;
    end;
    if write_now then
      written_now[bank_write.slot][bank_write.beat] := true;
    end;
    for k: bank_t do
      if stage_write[k] then
        written_now[staging[k].entries[0].slot][staging[k].entries[0].beat] := true;
      end;
    end;

    east_stream := STREAMS;
    east_completes := false;
    east_other_now := false;
    undefine east_bank;
    undefine east_other_bank;
    if east.valid then
      east_bank := bank_of(east.slot, east.beat);
      east_other_bank := bank_of(east.slot, 1 - east.beat);
      for s: stream_t do
        if streams[s].count > 0 & streams[s].h0 = east.slot then
          east_stream := s;
        end;
      end;
      -- a staged beat written in this cycle counts only from the next one
      if east_stream < STREAMS then
        east_other_now := write_now & bank_write.slot = east.slot & bank_write.beat = 1 - east.beat;
        east_completes := streams[east_stream].h0_loaded
          & (streams[east_stream].h0_written[1 - east.beat] | east_other_now);
      end;
    end;
    -- a second beat whose read waits for a full staging reads the bank next cycle
    displaced := east.valid & half.valid & !half_read & half_bank = east_bank;

    ---------------------------------------------------------------- line start
    blocked := exists i: 0..1 do fresh[i].valid & fresh[i].wait = 1 end;

    -- An ordinary start is picked a cycle ahead and never sees the east beat.
    -- Its second read may displace that beat into staging.
    for s: stream_t do
      ready[s] := streams[s].count > 0 & streams[s].h0_loaded
        & streams[s].h0_written[0] & streams[s].h0_written[1];
      allowed[s] := (streams[s].count > 0 & slots[streams[s].h0].write)
        | !(override & write_bank = bank_of(streams[s].h0, 0));
    end;

    fresh_now := 2;
    for i: 0..1 do
      if fresh_now = 2 & fresh[i].valid & fresh[i].wait = 0 then
        fresh_now := i;
      end;
    end;

    starts := false;
    fairness := false;
    undefine start_stream;
    ordinary := exists s: stream_t do ready[s] & allowed[s]
      & !(fresh_now < 2 & fresh[fresh_now].stream = s) end;
    -- a waiting fresh head blocks only ordinary starts, since the earlier
    -- completion goes first
    if !half.valid then
      if passed = FAIR_LIMIT & ordinary & !blocked then
        fairness := true;
      elsif fresh_now < 2 then
        -- the earlier completion goes first, so a fresh head ignores the east beat
        fresh_stream := fresh[fresh_now].stream;
        if !(override & write_bank = bank_of(streams[fresh_stream].h0, 0)) then
          starts := true;
          start_stream := fresh_stream;
        end;
      end;
      if !starts & ordinary & !blocked then
        for i: 0..STREAMS-1 do
          t := (round_robin + i) % STREAMS;
          if !starts & ready[t] & allowed[t]
             & !(fresh_now < 2 & fresh[fresh_now].stream = t & !fairness) then
            starts := true;
            start_stream := t;
          end;
        end;
        round_robin := (start_stream + 1) % STREAMS;
      end;
    end;

    -- the drain must not idle while a line is in its macros
    if !half.valid & !blocked & !starts then
      for s: stream_t do
        if streams[s].count > 0 & allowed[s]
           & (streams[s].h0_loaded | streams[s].since_write = 0)
           & slots[streams[s].h0].written[0] & slots[streams[s].h0].written[1] then
          error "drain idles while a head line is in its macros";
        end;
      end;
    end;

    if !ordinary then
      passed := 0;
    elsif starts & fresh_now < 2 & fresh[fresh_now].stream = start_stream then
      passed := (passed < FAIR_LIMIT ? passed + 1 : FAIR_LIMIT);
    elsif starts then
      passed := 0;
    end;

    undefine start_slot;
    undefine start_bank;
    start_reads := false;
    if starts then
      start_slot := streams[start_stream].h0;
      start_reads := !slots[start_slot].write;
    end;
    if start_reads then
      start_bank := bank_of(start_slot, 0);

      -- any start may still displace the other beat or the east beat
      if east_completes & !streams[east_stream].h0_written[1 - east.beat] & start_bank = east_other_bank then
        east_completes := false;
      end;
      if east.valid & bank_of(start_slot, 1) = east_bank then
        displaced := true;
      end;
    end;

    ---------------------------------------------------------------- bank accesses
    write_done := false;
    if half_read then
      x := half.slot;
      assert !isundefined(banks[half_bank][x / 2]) "second beat read before it was written";
      assert banks[half_bank][x / 2] = token(x, 1) "second beat read from another slot";
      assert slots[x].written[1] "second beat read before its written bit";
    end;
    if starts then
      assert !half.valid "line started while another is half read";
      x := start_slot;
      assert slots[x].state = USED "line started on a slot not in use";
      assert slots[x].stream = start_stream "line started on another stream's slot";
      assert slots[x].seq = streams[start_stream].drain_seq "line started out of stream order";
    end;
    if start_reads then
      x := start_slot;
      assert !isundefined(banks[start_bank][x / 2]) "first beat read before it was written";
      assert banks[start_bank][x / 2] = token(x, 0) "first beat read from another slot";
    end;

    if bank_write.valid then
      x := bank_write.slot;
      b := bank_write.beat;
      if !override & ((half_read & half_bank = write_bank) | (start_reads & start_bank = write_bank)) then
        assert staging[write_bank].count < STAGING_DEPTH "staging overflow";
        staging[write_bank].entries[staging[write_bank].count] := bank_write;
        staging[write_bank].count := staging[write_bank].count + 1;
        written_now[x][b] := false;
      else
        assert slots[x].state = USED "beat written into a slot not in use";
        assert !slots[x].written[b] "beat written twice";
        assert !(half_read & half_bank = write_bank) & !(start_reads & start_bank = write_bank)
          "bank read and written in one cycle";
        banks[write_bank][x / 2] := token(x, b);
        write_done := true;
      end;
    end;
    for k: bank_t do
      if stage_write[k] then
        x := staging[k].entries[0].slot;
        b := staging[k].entries[0].beat;
        if start_reads & start_bank = k then
          written_now[x][b] := false;
        else
          assert slots[x].state = USED "staged beat written into a slot not in use";
          assert !(half_read & half_bank = k) & !(start_reads & start_bank = k) & !(write_done & write_bank = k)
            "bank read and written in one cycle";
          banks[k][x / 2] := token(x, b);
          for j: 0..STAGING_DEPTH-1 do
            if j + 1 < staging[k].count then
              staging[k].entries[j] := staging[k].entries[j + 1];
            end;
          end;
          undefine staging[k].entries[staging[k].count - 1];
          staging[k].count := staging[k].count - 1;
        end;
      end;
    end;

    ---------------------------------------------------------------- latency bound
    for i: 0..BOUND do
      if bounds[i].valid then
        if half_read & half.slot = bounds[i].slot & bounds[i].beat = 1 then
          undefine bounds[i];
          bounds[i].valid := false;
        elsif starts & start_slot = bounds[i].slot & bounds[i].beat = 0 then
          undefine bounds[i];
          bounds[i].valid := false;
        else
          -- the conflicts under which the bound does not apply
          if fairness
             | (exists k: bank_t do staging[k].count = STAGING_DEPTH end)
             | (exists s: stream_t do streams[s].count > 0 & streams[s].h0 = bounds[i].slot
                                      & ready[s] & !allowed[s] end)
             | (half_read & half.slot != bounds[i].slot & (bounds[i].age = 2 | bounds[i].beat = 1))
             | (starts & start_slot != bounds[i].slot & (bounds[i].age = 2 | bounds[i].beat = 1)) then
            bounds[i].excused := true;
          end;
          if bounds[i].age = BOUND then
            assert bounds[i].excused "completing beat missed its read cycle with a free drain";
            undefine bounds[i];
            bounds[i].valid := false;
          end;
        end;
      end;
    end;

    -- a beat that completes a stream's oldest slot starts a bound check
    completing_stream := STREAMS;
    if east.valid then
      for s: stream_t do
        if streams[s].count > 0 & streams[s].h0 = east.slot & slots[east.slot].arrived[1 - east.beat] then
          completing_stream := s;
        end;
      end;
    end;
    if completing_stream < STREAMS then
      for j: 0..BOUND do
        if !bounds[j].valid & completing_stream < STREAMS then
          bounds[j].valid := true;
          bounds[j].slot := east.slot;
          bounds[j].beat := east.beat;
          bounds[j].age := 0;
          -- a write completion drains in one cycle, so the next head's tracker
          -- entry can still be on its way
          bounds[j].excused := recent_completion[1] | recent_completion[2]
            | (!streams[completing_stream].h0_loaded & streams[completing_stream].since_write > 0)
            | (!slots[east.slot].written[1 - east.beat]
               & !(write_done & bank_write.slot = east.slot & bank_write.beat = 1 - east.beat));
          completing_stream := STREAMS;
        end;
      end;
      assert completing_stream = STREAMS "bound records exhausted";
      completing := true;
    else
      completing := false;
    end;
    recent_completion[2] := recent_completion[1];
    recent_completion[1] := completing;

    ---------------------------------------------------------------- written bits
    for y: slot_t do
      for c: beat_t do
        if written_now[y][c] then
          slots[y].written[c] := true;
          for s: stream_t do
            if streams[s].count > 0 & streams[s].h0 = y then
              streams[s].h0_written[c] := true;
            end;
          end;
        end;
      end;
    end;

    ---------------------------------------------------------------- drain advance
    if half_read then
      x := half.slot;
      undefine banks[bank_of(x, 0)][x / 2];
      undefine banks[bank_of(x, 1)][x / 2];
      undefine slots[x];
      slots[x].state := FREE;
      slots[x].written[0] := false;
      slots[x].written[1] := false;
      slots[x].arrived[0] := false;
      slots[x].arrived[1] := false;
      slots[x].pending[0] := false;
      slots[x].pending[1] := false;
      undefine half;
      half.valid := false;
    end;

    for s: stream_t do
      if streams[s].since_write > 0 then
        streams[s].since_write := streams[s].since_write - 1;
      end;
    end;

    read_tracker := false;
    undefine read_slot;
    undefine read_parity;
    if starts then
      t := start_stream;
      next_link := streams[t].h0_link;
      if start_reads then
        half.valid := true;
        half.slot := start_slot;
        half.stream := t;
      end;
      streams[t].drain_seq := (streams[t].drain_seq + 1) % 4;
      if streams[t].count >= 3 then
        read_tracker := true;
        read_slot := streams[t].h0_link;
        read_parity := read_slot % 2;
      end;
      streams[t].h0 := streams[t].h1;
      streams[t].h0_loaded := streams[t].h1_loaded;
      if streams[t].h1_loaded then
        streams[t].h0_link := streams[t].h1_link;
      else
        undefine streams[t].h0_link;
      end;
      streams[t].h1 := next_link;
      streams[t].h1_loaded := false;
      undefine streams[t].h1_link;
      streams[t].count := streams[t].count - 1;
      -- the new head's written bits include this cycle's writes
      streams[t].h0_written[0] := slots[streams[t].h0].written[0];
      streams[t].h0_written[1] := slots[streams[t].h0].written[1];

      -- a write completion reads no bank and uses one drain cycle
      if !start_reads then
        streams[t].since_write := 3;
        undefine slots[start_slot];
        slots[start_slot].state := FREE;
        slots[start_slot].written[0] := false;
        slots[start_slot].written[1] := false;
        slots[start_slot].arrived[0] := false;
        slots[start_slot].arrived[1] := false;
        slots[start_slot].pending[0] := false;
        slots[start_slot].pending[1] := false;
      end;
    end;

    ---------------------------------------------------------------- egress
    for y: die_t do
      pulse_req[y] := 0;
      pulse_rsp[y] := 0;
      pulse_pw[y] := 0;
    end;

    -- the die takes the line from the adapter link register
    if issue.valid then
      if issue.kind = READ then
        assert die_reads[issue.die] < REQ_CREDITS "die overrun";
        die_reads[issue.die] := die_reads[issue.die] + 1;
        slots[issue.slot].pending[0] := true;
        slots[issue.slot].pending[1] := !slots[issue.slot].write;
      else
        assert die_posted[issue.die] < POSTED_LINES "die overrun";
        die_posted[issue.die] := die_posted[issue.die] + 1;
      end;
    end;
    issue := pick;

    -- cycle 5 pick: credits checked, round-robin over dies
    picked := DIES;
    for i: die_t do
      d := (egress_round_robin + i) % DIES;
      if picked = DIES & egress[d].count > 0 then
        e := egress[d].entries[0];
        if e.kind = READ & credits[d][READ] > 0 & rsp_credits[d] > 0 then
          picked := d;
        elsif e.kind = POSTED & credits[d][POSTED] > 0 & !last_pick_posted then
          picked := d;
        end;
      end;
    end;
    undefine pick;
    pick.valid := false;
    last_pick_posted := false;
    if picked < DIES then
      d := picked;
      e := egress[d].entries[0];
      pick.valid := true;
      pick.die := d;
      pick.kind := e.kind;
      if e.kind = READ then
        pick.slot := e.slot;
      end;
      last_pick_posted := e.kind = POSTED;
      egress_round_robin := (d + 1) % DIES;
      if egress[d].count > 1 then
        egress[d].entries[0] := egress[d].entries[1];
      else
        undefine egress[d].entries[0];
      end;
      undefine egress[d].entries[1];
      egress[d].count := egress[d].count - 1;
    end;

    ---------------------------------------------------------------- splitter
    split_stream := 0;
    undefine split_slot;
    undefine split_parity;
    undefine split_entry;
    split_write := split > WRITE_SPLIT;
    if (split > 0 & split <= STREAMS*DIES) | split_write then
      if split_write then
        split_stream := (split - 1 - WRITE_SPLIT) / DIES;
        split_die := (split - 1 - WRITE_SPLIT) % DIES;
      else
        split_stream := (split - 1) / DIES;
        split_die := (split - 1) % DIES;
      end;
      split_slot := streams[split_stream].r0;
      split_parity := split_slot % 2;
      new_slot := first_free();
      split_entry.link := new_slot;
      split_entry.seq := streams[split_stream].alloc_seq;
    end;

    -- tracker macros: the drain read has the macro, a blocked write is held
    if read_tracker then
      if holding[read_parity].valid & holding[read_parity].slot = read_slot then
        read_entry := holding[read_parity].entry;
      elsif !isundefined(split_slot) & split_slot = read_slot then
        read_entry := split_entry;
      else
        assert !isundefined(tracker[read_slot].link) "tracker read of an entry never written";
        read_entry := tracker[read_slot];
      end;
    end;
    for p: parity_t do
      if holding[p].valid & !(read_tracker & read_parity = p) then
        tracker[holding[p].slot] := holding[p].entry;
        undefine holding[p];
        holding[p].valid := false;
      end;
    end;
    if !isundefined(split_slot) then
      if read_tracker & read_parity = split_parity then
        assert !holding[split_parity].valid "holding register overwritten";
        holding[split_parity].valid := true;
        holding[split_parity].slot := split_slot;
        holding[split_parity].entry := split_entry;
      else
        tracker[split_slot] := split_entry;
      end;
    end;

    -- a tracker entry arrives three cycles after its read and loads the head
    -- that holds its slot after this cycle's advance
    if tracker_read[2].valid then
      loaded := tracker_read[2];
      assert slots[loaded.slot].state = USED "tracker entry for a slot not in use";
      t := slots[loaded.slot].stream;
      assert loaded.entry.seq = slots[loaded.slot].seq "tracker entry from an older allocation";
      if streams[t].h0 = loaded.slot then
        streams[t].h0_loaded := true;
        streams[t].h0_link := loaded.entry.link;
      elsif streams[t].h1 = loaded.slot then
        streams[t].h1_loaded := true;
        streams[t].h1_link := loaded.entry.link;
      else
        error "tracker entry matches neither head";
      end;
    end;
    tracker_read[2] := tracker_read[1];
    undefine tracker_read[1];
    tracker_read[1].valid := false;
    if read_tracker then
      tracker_read[1].valid := true;
      tracker_read[1].slot := read_slot;
      tracker_read[1].entry := read_entry;
    end;

    -- allocation, loading the entry into the head that will hold the slot
    if !isundefined(split_slot) then
      t := split_stream;
      slots[new_slot].state := RESERVED;
      slots[split_slot].state := USED;
      slots[split_slot].stream := t;
      slots[split_slot].seq := streams[t].alloc_seq;
      slots[split_slot].die := split_die;
      slots[split_slot].write := split_write;
      streams[t].alloc_seq := (streams[t].alloc_seq + 1) % 4;
      streams[t].r0 := streams[t].r1;
      streams[t].r1 := new_slot;
      streams[t].count := streams[t].count + 1;
      if streams[t].h0 = split_slot & !streams[t].h0_loaded then
        streams[t].h0_loaded := true;
        streams[t].h0_link := new_slot;
      elsif streams[t].h1 = split_slot & !streams[t].h1_loaded then
        streams[t].h1_loaded := true;
        streams[t].h1_link := new_slot;
      end;
      if split_write then
        writes_left := writes_left - 1;
      else
        reads_left := reads_left - 1;
      end;
      e.kind := READ;
      e.slot := split_slot;
      egress[split_die].entries[egress[split_die].count] := e;
      egress[split_die].count := egress[split_die].count + 1;
    elsif split > STREAMS*DIES then
      d := split - 1 - STREAMS*DIES;
      posted_left := posted_left - 1;
      undefine e;
      e.kind := POSTED;
      egress[d].entries[egress[d].count] := e;
      egress[d].count := egress[d].count + 1;
    end;

    ---------------------------------------------------------------- fresh heads
    for i: 0..1 do
      if fresh[i].valid & fresh[i].wait = 0 then
        undefine fresh[i];
        fresh[i].valid := false;
      elsif fresh[i].valid then
        fresh[i].wait := 0;
      end;
    end;
    if !fresh[0].valid & fresh[1].valid then
      fresh[0] := fresh[1];
      undefine fresh[1];
      fresh[1].valid := false;
    end;
    if east_completes & !displaced then
      assert !fresh[1].valid "more than two fresh heads";
      i := (fresh[0].valid ? 1 : 0);
      fresh[i].valid := true;
      fresh[i].stream := east_stream;
      fresh[i].wait := (east.beat = 1 ? 0 : 1);
    end;

    ---------------------------------------------------------------- dies
    bank_write := east;
    undefine east;
    east.valid := false;
    if arrival > 0 & slots[(arrival - 1) / 2].write then
      -- the write table's last line completion makes the slot ready
      x := (arrival - 1) / 2;
      d := slots[x].die;
      slots[x].pending[0] := false;
      slots[x].written[0] := true;
      slots[x].written[1] := true;
      for s: stream_t do
        if streams[s].count > 0 & streams[s].h0 = x then
          streams[s].h0_written[0] := true;
          streams[s].h0_written[1] := true;
        end;
      end;
      pulse_req[d] := 1;
      pulse_rsp[d] := 1;
      die_reads[d] := die_reads[d] - 1;
    elsif arrival > 0 then
      x := (arrival - 1) / 2;
      b := (arrival - 1) % 2;
      d := slots[x].die;
      slots[x].pending[b] := false;
      east.valid := true;
      east.slot := x;
      east.beat := b;
      if !slots[x].arrived[1 - b] then
        pulse_req[d] := 1;
      else
        pulse_rsp[d] := 1;
        die_reads[d] := die_reads[d] - 1;
      end;
      slots[x].arrived[b] := true;
    end;
    if completion > 0 then
      d := completion - 1;
      die_posted[d] := die_posted[d] - 1;
      pulse_pw[d] := 1;
    end;

    -- a credit taken and a pulse in the same cycle both count
    for y: die_t do
      if picked = y & pick.kind = READ then
        credits[y][READ] := credits[y][READ] - 1 + pulse_req[y];
        rsp_credits[y] := rsp_credits[y] - 1 + pulse_rsp[y];
      else
        assert credits[y][READ] + pulse_req[y] <= REQ_CREDITS "req credit overrun";
        assert rsp_credits[y] + pulse_rsp[y] <= RSP_CREDITS "rsp credit overrun";
        credits[y][READ] := credits[y][READ] + pulse_req[y];
        rsp_credits[y] := rsp_credits[y] + pulse_rsp[y];
      end;
      if picked = y & pick.kind = POSTED then
        credits[y][POSTED] := credits[y][POSTED] - 1 + pulse_pw[y];
      else
        assert credits[y][POSTED] + pulse_pw[y] <= PW_CREDITS "pw credit overrun";
        credits[y][POSTED] := credits[y][POSTED] + pulse_pw[y];
      end;
    end;

    ---------------------------------------------------------------- latency bound
    for i: 0..BOUND do
      if bounds[i].valid then
        bounds[i].age := bounds[i].age + 1;
      end;
    end;

    done := finished();
  end;
end;

rule "restart"
  done
==>
begin
  initialize();
end;

startstate "reset"
begin
  initialize();
end;

-- reachability of the cases that the checks are about

cover "staging full" exists k: bank_t do staging[k].count = STAGING_DEPTH end;
cover "tracker write held" holding[0].valid | holding[1].valid;
cover "tracker read in flight" tracker_read[2].valid;
cover "fairness limit reached" passed = FAIR_LIMIT;
cover "beat 0 fresh head waiting" exists i: 0..1 do fresh[i].valid & fresh[i].wait = 1 end;
cover "two fresh heads" fresh[0].valid & fresh[1].valid;
cover "three lines in one stream" exists s: stream_t do streams[s].count >= 3 end;
cover "posted line held behind a posted pick"
  exists d: die_t do
    egress[d].count > 0 & egress[d].entries[0].kind = POSTED & credits[d][POSTED] > 0 & last_pick_posted
  end;
