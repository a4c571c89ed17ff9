-- ============================================================================
-- stack_pipeline.m : stack window and tape writer, cycle by cycle
-- ============================================================================

const
  LANES       : 2;
  WINDOW      : 4;
  FORWARD     : false;
  MAX_DEPTH   : WINDOW + LANES;
  ROWS        : 4;
  DRAIN_LEVEL : 2;
  BANK_DEPTH  : 1;
  RECORDS     : WINDOW;
  QUEUE       : 2;
  AGE_LIMIT   : 6;

  BANK_WORDS  : MAX_DEPTH / LANES;
  SLOTS       : 16;

type
  lane_t     : 0 .. LANES - 1;
  level_t    : 0 .. MAX_DEPTH - 1;
  depth_t    : 0 .. MAX_DEPTH;
  position_t : 0 .. ROWS - 1;
  id_t       : 0 .. SLOTS - 1;
  doc_t      : 0 .. 3;
  buffer_t   : 0 .. BANK_DEPTH - 1;
  record_t   : 0 .. RECORDS - 1;
  queue_t    : 0 .. QUEUE - 1;
  token_t    : enum { EMPTY, OPEN, CLOSE };
  fate_t     : enum { FREE, OPENED, PLACED, CLOSED, AWAIT };

  entry_t : record
    start : boolean;
    final : boolean;
    id    : id_t;
  end;

  row_data_t : record
    valid   : boolean;
    closed  : boolean;
    doc     : doc_t;
    last    : boolean;
    count   : 0 .. LANES;
    base    : id_t;
    entries : array [lane_t] of entry_t;
  end;

  spill_t : record
    valid : boolean;
    level : level_t;
    id    : id_t;
  end;

  patch_t : record
    id  : id_t;
    doc : doc_t;
  end;

  beat_t : array [lane_t] of token_t;

var
  -- ---------------------------------------------------------------- bracket matcher
  depth        : depth_t;
  low          : depth_t;
  window       : array [level_t] of id_t;
  stack_bank   : array [lane_t] of array [0 .. BANK_WORDS - 1] of id_t;
  spill        : array [lane_t] of spill_t;
  pending      : beat_t;
  pending_last : boolean;
  refilling    : boolean;
  refill_data  : array [lane_t] of spill_t;
  truth        : array [level_t] of id_t;

  -- ---------------------------------------------------------------- tape writer
  doc           : doc_t;
  doc_entries   : boolean;
  next_id       : 0 .. SLOTS;
  stage         : array [0 .. 1] of row_data_t;
  staged        : 0 .. 2;
  tape_window   : array [position_t] of row_data_t;
  commit_pos    : position_t;
  drain_pos     : position_t;
  committed     : 0 .. ROWS;
  bank_buffer   : array [lane_t] of array [buffer_t] of patch_t;
  buffered      : array [lane_t] of 0 .. BANK_DEPTH;
  tape_out      : row_data_t;
  age           : 0 .. AGE_LIMIT + 1;

  -- ---------------------------------------------------------------- record path
  record_buffer : array [record_t] of patch_t;
  records       : 0 .. RECORDS;
  queue         : array [queue_t] of patch_t;
  queued        : 0 .. QUEUE;
  patch_out     : patch_t;
  patch_valid   : boolean;

  -- ---------------------------------------------------------------- DMA side
  fate      : array [id_t] of fate_t;
  owner     : array [id_t] of doc_t;
  ended     : array [doc_t] of boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

function bank_of (l : level_t) : lane_t;
begin
  return l % LANES;
end;

function word_of (l : level_t) : 0 .. BANK_WORDS - 1;
begin
  return l / LANES;
end;

function row_start (i : id_t) : id_t;
begin
  return i - i % LANES;
end;

function doc_has_records (d : doc_t) : boolean;
begin
  for r : record_t do
    if r < records & record_buffer[r].doc = d then
      return true;
    endif;
  endfor;
  for q : queue_t do
    if q < queued & queue[q].doc = d then
      return true;
    endif;
  endfor;
  return patch_valid & patch_out.doc = d;
end;

-- A record may leave once the placeholder it patches has been accepted.
function target_accepted (p : patch_t) : boolean;
begin
  return fate[p.id] = AWAIT;
end;

function free_rows () : 0 .. ROWS;
var n : 0 .. ROWS;
begin
  n := ROWS - committed;
  return n - staged;
end;

function back_end_hold () : boolean;
begin
  return RECORDS - records < LANES | free_rows() < 2;
end;

function needs_refill (b : beat_t) : boolean;
var d : depth_t;
begin
  d := depth;
  for j : lane_t do
    if b[j] = OPEN then
      d := d + 1;
    elsif b[j] = CLOSE then
      if d - 1 < low then
        return true;
      endif;
      d := d - 1;
    endif;
  endfor;
  return false;
end;

function legal_beat (t0 : token_t; t1 : token_t; last : boolean) : boolean;
var
  b : beat_t;
  d : 0 .. MAX_DEPTH + LANES;
  n : 0 .. LANES;
begin
  b[0] := t0;
  b[1] := t1;
  d    := depth;
  n    := 0;
  for j : lane_t do
    if b[j] != EMPTY then
      n := n + 1;
    endif;
  endfor;
  if next_id + n > SLOTS then
    return false;
  endif;
  if last & !doc_entries & n = 0 & next_id + LANES > SLOTS then
    return false;
  endif;
  for j : lane_t do
    if b[j] = OPEN then
      if d = MAX_DEPTH then
        return false;
      endif;
      d := d + 1;
    elsif b[j] = CLOSE then
      if d = 0 then
        return false;
      endif;
      d := d - 1;
    endif;
  endfor;
  return !last | d = 0;
end;

procedure push_record (i : id_t; d : doc_t);
begin
  if records = RECORDS then
    error "record buffer overflow";
  endif;
  record_buffer[records].id  := i;
  record_buffer[records].doc := d;
  records := records + 1;
end;

-- Completion routing, against the state after this cycle's commit and drain.
procedure complete_start (i : id_t);
var
  j    : lane_t;
  done : boolean;
begin
  j    := i % LANES;
  done := false;

  -- staging merge
  for n : 0 .. 1 do
    if !done & n < staged & stage[n].base = row_start(i) then
      if !stage[n].entries[j].start | stage[n].entries[j].final then
        error "staging merge onto a slot that holds no open start";
      endif;
      stage[n].entries[j].final := true;
      done := true;
    endif;
  endfor;

  -- bank buffer or record for a committed row
  for p : position_t do
    if !done & tape_window[p].valid & tape_window[p].base = row_start(i) then
      if tape_window[p].entries[j].final then
        error "completion for a committed slot that is already final";
      endif;
      if buffered[j] < BANK_DEPTH then
        bank_buffer[j][buffered[j]].id  := i;
        bank_buffer[j][buffered[j]].doc := owner[i];
        buffered[j] := buffered[j] + 1;
      else
        push_record(i, owner[i]);
      endif;
      done := true;
    endif;
  endfor;

  -- record for a drained row
  if !done then
    push_record(i, owner[i]);
  endif;
end;

procedure new_row ();
begin
  if staged = 2 then
    error "staging overflow";
  endif;
  stage[staged].valid  := true;
  stage[staged].closed := false;
  stage[staged].doc    := doc;
  stage[staged].last   := false;
  stage[staged].count  := 0;
  stage[staged].base   := next_id;
  staged := staged + 1;
end;

procedure add_entry (e : entry_t);
var n : 0 .. 1;
begin
  if staged = 0 then
    new_row();
  elsif stage[staged - 1].closed then
    new_row();
  endif;
  n := staged - 1;
  stage[n].entries[stage[n].count] := e;
  stage[n].count := stage[n].count + 1;
  next_id := next_id + 1;
  if stage[n].count = LANES then
    stage[n].closed := true;
  endif;
end;

-- Apply one beat to the window and the staging rows.
procedure process_beat (b : beat_t; last : boolean);
var
  e      : entry_t;
  i      : id_t;
  top    : depth_t;
  spills : 0 .. LANES;
  done   : boolean;
begin
  done := false;
  -- spill the outermost levels that the deepest open would push out
  top    := depth;
  spills := 0;
  for j : lane_t do
    if b[j] = OPEN then
      top := top + 1;
    elsif b[j] = CLOSE then
      top := top - 1;
    endif;
    if top > low + WINDOW + spills then
      spills := top - (low + WINDOW);
    endif;
  endfor;
  for k : lane_t do
    if k < spills then
      if spill[k].valid then
        error "spill register still busy";
      endif;
      spill[k].valid := true;
      spill[k].level := low;
      spill[k].id    := window[low];
      undefine window[low];
      low := low + 1;
    endif;
  endfor;

  -- tokens in lane order
  for j : lane_t do
    if b[j] = OPEN then
      i := next_id;
      if fate[i] != FREE then
        error "slot reused before it settled";
      endif;
      fate[i]       := OPENED;
      owner[i]      := doc;
      truth[depth]  := i;
      window[depth] := i;
      e.start := true;
      e.final := false;
      e.id    := i;
      add_entry(e);
      depth := depth + 1;
    elsif b[j] = CLOSE then
      depth := depth - 1;
      if depth < low then
        error "close below the window bottom";
      endif;
      if window[depth] != truth[depth] then
        error "close popped a stale stack entry";
      endif;
      i := window[depth];
      undefine window[depth];
      undefine truth[depth];
      undefine stack_bank[bank_of(depth)][word_of(depth)];
      if fate[i] = OPENED then
        fate[i] := CLOSED;
      elsif fate[i] = PLACED then
        fate[i] := AWAIT;
      else
        error "close of a start that is not open";
      endif;
      e.start := false;
      e.final := true;
      e.id    := next_id;
      if fate[next_id] != FREE then
        error "slot reused before it settled";
      endif;
      add_entry(e);
      complete_start(i);
    endif;
    if b[j] != EMPTY then
      doc_entries := true;
    endif;
  endfor;

  if depth <= low then
    low := depth;
  endif;

  -- tlast closes the row being filled, or opens an empty one
  if last then
    if !doc_entries then
      new_row();
      stage[staged - 1].closed := true;
      stage[staged - 1].last   := true;
      next_id := next_id + LANES;
    elsif staged > 0 & stage[staged - 1].doc = doc then
      if !stage[staged - 1].closed then
        next_id := stage[staged - 1].base + LANES;
      endif;
      stage[staged - 1].closed := true;
      stage[staged - 1].last   := true;
    else
      for p : position_t do
        if tape_window[p].valid & tape_window[p].base + LANES = next_id then
          tape_window[p].last := true;
          done := true;
        endif;
      endfor;
      if !done then
        error "last row left before its document ended";
      endif;
    endif;
    ended[doc]  := true;
    doc         := (doc + 1) % 4;
    ended[doc]  := false;
    doc_entries := false;
    low := 0;
  endif;
end;

-- ============================================================================
-- Clock
-- ============================================================================

ruleset t0 : token_t; t1 : token_t; last : boolean; tape_ready : boolean; patch_ready : boolean do
  rule "cycle"
    refilling | back_end_hold() | legal_beat(t0, t1, last)
  ==>
  var
    b         : beat_t;
    committing : boolean;
    drained    : boolean;
    p          : position_t;
    d          : doc_t;
    eligible   : boolean;
    due        : boolean;
    bypassed   : boolean;
    held       : boolean;
  begin
    b[0] := t0;
    b[1] := t1;
    held := back_end_hold();

    -- DMA acceptance
    if tape_out.valid & tape_ready then
      for j : lane_t do
        if j < tape_out.count then
          if tape_out.entries[j].start then
            if tape_out.entries[j].final then
              if fate[tape_out.entries[j].id] != CLOSED then
                error "start sent final before its close";
              endif;
              fate[tape_out.entries[j].id] := FREE;
              undefine owner[tape_out.entries[j].id];
            elsif fate[tape_out.entries[j].id] = CLOSED then
              fate[tape_out.entries[j].id] := AWAIT;
            elsif fate[tape_out.entries[j].id] = OPENED then
              fate[tape_out.entries[j].id] := PLACED;
            else
              error "placeholder for a slot that holds no start";
            endif;
          endif;
        endif;
      endfor;
      if tape_out.last then
        for i : id_t do
          if (fate[i] = AWAIT | fate[i] = PLACED) & owner[i] = tape_out.doc then
            error "order rule 2: tlast beat before a record of its document";
          endif;
        endfor;
      endif;
      undefine tape_out;
      tape_out.valid := false;
    endif;

    if patch_valid & patch_ready then
      if fate[patch_out.id] != AWAIT then
        error "order rule 1: record before its placeholder was accepted";
      endif;
      fate[patch_out.id] := FREE;
      undefine owner[patch_out.id];
      undefine patch_out;
      patch_valid := false;
    endif;

    -- stack bank ports: last cycle's spill writes, this cycle's refill reads
    if !refilling & !held & needs_refill(b) then
      for k : lane_t do
        if low > k then
          undefine refill_data[k];
          refill_data[k].valid := true;
          refill_data[k].level := low - 1 - k;
          if FORWARD & spill[bank_of(low - 1 - k)].valid
             & spill[bank_of(low - 1 - k)].level = low - 1 - k then
            refill_data[k].id := spill[bank_of(low - 1 - k)].id;
          else
            if spill[bank_of(low - 1 - k)].valid then
              error "DR-7: refill read and spill write on one stack bank in one cycle";
            endif;
            refill_data[k].id := stack_bank[bank_of(low - 1 - k)][word_of(low - 1 - k)];
          endif;
        else
          undefine refill_data[k];
          refill_data[k].valid := false;
        endif;
      endfor;
    endif;
    for k : lane_t do
      if spill[k].valid then
        stack_bank[bank_of(spill[k].level)][word_of(spill[k].level)] := spill[k].id;
        undefine spill[k];
        spill[k].valid := false;
      endif;
    endfor;

    -- row commit
    committing := staged > 0 & stage[0].closed;
    if committing then
      if tape_window[commit_pos].valid then
        error "commit onto a row that has not drained";
      endif;
      tape_window[commit_pos] := stage[0];
      commit_pos := (commit_pos + 1) % ROWS;
      committed  := committed + 1;
      stage[0] := stage[1];
      undefine stage[1];
      stage[1].valid := false;
      staged := staged - 1;
    endif;

    -- drain with merge of buffered completions
    drained := false;
    p := drain_pos;
    if tape_window[p].valid then
      d := tape_window[p].doc;
      due      := ended[d] | committed > DRAIN_LEVEL;
      eligible := due;
      if eligible & !tape_out.valid & !(tape_window[p].last & doc_has_records(d)) then
        for j : lane_t do
          for k : buffer_t do
            if k < buffered[j] & row_start(bank_buffer[j][k].id) = tape_window[p].base then
              tape_window[p].entries[j].final := true;
              if k + 1 < BANK_DEPTH then
                bank_buffer[j][k] := bank_buffer[j][k + 1];
              endif;
              undefine bank_buffer[j][BANK_DEPTH - 1];
              buffered[j] := buffered[j] - 1;
            endif;
          endfor;
        endfor;
        tape_out   := tape_window[p];
        undefine tape_window[p];
        tape_window[p].valid := false;
        drain_pos  := (drain_pos + 1) % ROWS;
        committed  := committed - 1;
        drained    := true;
      endif;
      if drained | !due | !tape_ready | !patch_ready then
        age := 0;
      elsif age <= AGE_LIMIT then
        age := age + 1;
      endif;
      if age > AGE_LIMIT then
        error "a drainable row waits too long with both DMA links ready";
      endif;
    else
      age := 0;
    endif;

    -- bank buffer writes in cycles without a commit
    if !committing then
      for j : lane_t do
        if buffered[j] > 0 then
          for q : position_t do
            if tape_window[q].valid & tape_window[q].base = row_start(bank_buffer[j][0].id) then
              tape_window[q].entries[j].final := true;
            endif;
          endfor;
          for k : buffer_t do
            if k + 1 < BANK_DEPTH then
              bank_buffer[j][k] := bank_buffer[j][k + 1];
            endif;
          endfor;
          undefine bank_buffer[j][BANK_DEPTH - 1];
          buffered[j] := buffered[j] - 1;
        endif;
      endfor;
    endif;

    -- bracket matcher and staging: the refilled beat, or a new one unless held
    if refilling then
      for k : lane_t do
        if refill_data[k].valid then
          if refill_data[k].id != truth[refill_data[k].level] then
            error "refill returned a stale stack entry";
          endif;
          window[refill_data[k].level] := refill_data[k].id;
          low := refill_data[k].level;
        endif;
      endfor;
      undefine refill_data;
      for k : lane_t do
        refill_data[k].valid := false;
      endfor;
      refilling := false;
      process_beat(pending, pending_last);
      undefine pending;
      pending_last := false;
    elsif !held then
      if needs_refill(b) then
        refilling    := true;
        pending      := b;
        pending_last := last;
      else
        process_beat(b, last);
      endif;
    endif;

    -- record path: bypass when the queue is empty, else one macro access a cycle
    bypassed := false;
    if queued = 0 & records > 0 & !patch_valid & target_accepted(record_buffer[0]) then
      patch_out   := record_buffer[0];
      patch_valid := true;
      bypassed    := true;
    elsif records > 0 & queued < QUEUE then
      queue[queued] := record_buffer[0];
      queued := queued + 1;
      bypassed := true;
    elsif queued > 0 & !patch_valid & target_accepted(queue[0]) then
      patch_out   := queue[0];
      patch_valid := true;
      for q : queue_t do
        if q + 1 < QUEUE then
          queue[q] := queue[q + 1];
        endif;
      endfor;
      undefine queue[QUEUE - 1];
      queued := queued - 1;
    endif;
    if bypassed then
      for r : record_t do
        if r + 1 < RECORDS then
          record_buffer[r] := record_buffer[r + 1];
        endif;
      endfor;
      undefine record_buffer[RECORDS - 1];
      records := records - 1;
    endif;
  end;
endruleset;

-- ============================================================================
-- Start state and properties
-- ============================================================================

startstate
begin
  undefine window;
  undefine stack_bank;
  undefine spill;
  undefine pending;
  undefine refill_data;
  undefine truth;
  undefine stage;
  undefine tape_window;
  undefine bank_buffer;
  undefine tape_out;
  undefine record_buffer;
  undefine queue;
  undefine patch_out;
  undefine owner;

  depth        := 0;
  low          := 0;
  pending_last := false;
  refilling    := false;
  doc          := 0;
  doc_entries  := false;
  next_id      := 0;
  commit_pos   := 0;
  drain_pos    := 0;
  committed    := 0;
  age          := 0;
  records      := 0;
  queued       := 0;
  patch_valid  := false;
  staged         := 0;
  stage[0].valid := false;
  stage[1].valid := false;
  tape_out.valid := false;
  for j : lane_t do
    spill[j].valid       := false;
    refill_data[j].valid := false;
    buffered[j]          := 0;
  endfor;
  for p : position_t do
    tape_window[p].valid := false;
  endfor;
  for i : id_t do
    fate[i] := FREE;
  endfor;
  for d : doc_t do
    ended[d] := false;
  endfor;
end;

invariant "window never deeper than its size"
  depth <= low + WINDOW | refilling;

invariant "buffered completions belong to committed rows"
  forall j : lane_t do
    forall k : buffer_t do
      k >= buffered[j]
      | exists p : position_t do
          tape_window[p].valid & tape_window[p].base = row_start(bank_buffer[j][k].id)
        end
    end
  end;

cover "spill in flight" spill[0].valid;
cover "refill in flight" refilling;
cover "completion buffered" buffered[0] > 0 | buffered[1] > 0;
cover "record queued" queued > 0;
cover "record waiting in the buffer" records > 0;
cover "placeholder waiting for its record" exists i : id_t do fate[i] = AWAIT end;
