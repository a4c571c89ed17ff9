-- ============================================================================
-- tape_messages.m : tape window message model
-- ============================================================================

const
  SLOTS        : 2;
  ROWS         : 4;
  DOCS         : 2;
  ENTRIES      : 6;
  DRAIN_LEVEL  : 2;
  BANK_DEPTH   : 1;
  RECORD_DEPTH : 2;
  STAGED       : 2;

  -- Drain the oldest rows while a record waits in the record path. Off is the
  -- rule as first specified.
  FORCED_DRAIN : false;

  -- Drain for the level or a waiting record only a row that cannot be the last
  -- row of an open document: another row is committed behind it or the fill
  -- row holds entries. Off is the issue rule before the change.
  ROW_SETTLED  : true;

  -- A full record path holds closes only, because no other token makes a
  -- record. Off lets closes pass too, which overflows the record path.
  CLOSE_HELD   : true;

  DOC_ROWS     : (ENTRIES + SLOTS - 1) / SLOTS;
  LEVELS       : ENTRIES / 2;
  CLOSES       : DOCS * LEVELS;

type
  slot_t     : 0 .. SLOTS - 1;
  position_t : 0 .. ROWS - 1;
  doc_t      : 0 .. DOCS - 1;
  index_t    : 0 .. ENTRIES - 1;
  row_t      : 0 .. DOC_ROWS - 1;
  stage_t    : 0 .. STAGED - 1;
  depth_t    : 0 .. BANK_DEPTH - 1;
  record_t   : 0 .. RECORD_DEPTH - 1;
  level_t    : 0 .. LEVELS - 1;
  sequence_t : 0 .. CLOSES;
  kind_t     : enum { SCALAR, START, CLOSE };
  fate_t     : enum { WAITING, FINAL, PLACEHOLDER, RECORDED };

  entry_t : record
    doc   : doc_t;
    index : index_t;
    kind  : kind_t;
    final : boolean;
  end;

  row_data_t : record
    valid    : boolean;
    doc      : doc_t;
    row      : row_t;
    count    : 0 .. SLOTS;
    position : position_t;
    closed   : boolean;
    entries  : array [slot_t] of entry_t;
  end;

  beat_t : record
    valid   : boolean;
    doc     : doc_t;
    row     : row_t;
    count   : 0 .. SLOTS;
    last    : boolean;
    entries : array [slot_t] of entry_t;
  end;

  buffered_t : record
    valid    : boolean;
    position : position_t;
    entry    : entry_t;
  end;

  patch_t : record
    entry    : entry_t;
    sequence : sequence_t;
  end;

var
  -- ---------------------------------------------------------------- front end
  doc         : 0 .. DOCS;
  produced    : 0 .. ENTRIES;
  depth       : 0 .. LEVELS;
  stack       : array [level_t] of index_t;
  fill_open   : boolean;
  closes_made : sequence_t;
  doc_ended   : array [doc_t] of boolean;
  doc_rows    : array [doc_t] of 0 .. DOC_ROWS;

  -- ---------------------------------------------------------------- tape window
  stage           : array [stage_t] of row_data_t;
  staged          : 0 .. STAGED;
  window          : array [position_t] of row_data_t;
  committed       : 0 .. ROWS;
  next_position   : position_t;
  drain_position  : position_t;
  drained_rows    : array [doc_t] of 0 .. DOC_ROWS;
  bank_buffer     : array [slot_t] of array [depth_t] of buffered_t;
  tape_out        : beat_t;

  -- ---------------------------------------------------------------- record path
  record_buffer : array [record_t] of patch_t;
  records       : 0 .. RECORD_DEPTH;
  patch_out     : patch_t;
  patch_valid   : boolean;

  -- ---------------------------------------------------------------- DMA side
  kind          : array [doc_t] of array [index_t] of kind_t;
  closed_start  : array [doc_t] of array [index_t] of boolean;
  fate          : array [doc_t] of array [index_t] of fate_t;
  accepted_rows : array [doc_t] of 0 .. DOC_ROWS;
  last_sequence : sequence_t;

-- ============================================================================
-- Helpers
-- ============================================================================

function row_of (index : index_t) : row_t;
begin
  return index / SLOTS;
end;

function slot_of (index : index_t) : slot_t;
begin
  return index % SLOTS;
end;

function free_rows () : 0 .. ROWS;
begin
  return ROWS - committed - staged;
end;

function records_of (d : doc_t) : boolean;
begin
  for i : record_t do
    if i < records & record_buffer[i].entry.doc = d then
      return true;
    endif;
  endfor;
  return patch_valid & patch_out.entry.doc = d;
end;

-- The design clears its wait some cycles after the target beat is accepted,
-- and it issues rows while earlier ones still sit in its output pipeline. The
-- model has one output register, so it counts a record as waiting until the
-- record moves on, which forces at least as often as the design.
function record_waits () : boolean;
begin
  return records > 0;
end;

function row_settled () : boolean;
begin
  return !ROW_SETTLED | committed > 1 | fill_open;
end;

function front_held () : boolean;
begin
  return records >= RECORD_DEPTH;
end;

procedure allocate_row (d : doc_t; r : row_t);
begin
  assert staged < STAGED & free_rows() > 0 "row allocated without room";
  stage[staged].valid    := true;
  stage[staged].doc      := d;
  stage[staged].row      := r;
  stage[staged].count    := 0;
  stage[staged].position := next_position;
  stage[staged].closed   := false;
  staged                 := staged + 1;
  next_position          := (next_position + 1) % ROWS;
end;

procedure push_record (e : entry_t; s : sequence_t);
begin
  if records >= RECORD_DEPTH then
    error "record path overflow";
  endif;
  record_buffer[records].entry    := e;
  record_buffer[records].sequence := s;
  records                         := records + 1;
end;

-- Route a completed start entry to staging, its bank buffer or the record path.
procedure complete_start (e : entry_t; s : sequence_t);
var
  r    : row_t;
  j    : slot_t;
  done : boolean;
begin
  r    := row_of(e.index);
  j    := slot_of(e.index);
  done := false;

  -- staging merge
  for i : stage_t do
    if !done & stage[i].valid & stage[i].doc = e.doc & stage[i].row = r then
      if stage[i].entries[j].kind != START | stage[i].entries[j].final then
        error "staging merge onto a slot that holds no open start";
      endif;
      stage[i].entries[j] := e;
      done := true;
    endif;
  endfor;

  -- bank buffer or record for a committed row
  for p : position_t do
    if !done & window[p].valid & window[p].doc = e.doc & window[p].row = r then
      if window[p].entries[j].kind != START | window[p].entries[j].final then
        error "completion for a committed slot that holds no open start";
      endif;
      for k : depth_t do
        if !done & !bank_buffer[j][k].valid then
          bank_buffer[j][k].valid    := true;
          bank_buffer[j][k].position := p;
          bank_buffer[j][k].entry    := e;
          done := true;
        endif;
      endfor;
      if !done then
        push_record(e, s);
        done := true;
      endif;
    endif;
  endfor;

  -- record for a drained row
  if !done then
    if drained_rows[e.doc] <= r then
      error "completion for a row that is neither staged, committed nor drained";
    endif;
    push_record(e, s);
  endif;
end;

-- ============================================================================
-- Front end
-- ============================================================================

ruleset k : kind_t do
  rule "token"
    doc < DOCS & produced < ENTRIES & (k != CLOSE | !CLOSE_HELD | !front_held())
    & (fill_open | (staged < STAGED & free_rows() > 0))
    & (k != START  | (depth < LEVELS & produced + depth + 2 <= ENTRIES))
    & (k != SCALAR | produced + depth + 1 <= ENTRIES)
    & (k != CLOSE  | depth > 0)
  ==>
  var
    e     : entry_t;
    start : entry_t;
    s     : sequence_t;
    n     : stage_t;
  begin
    if !fill_open then
      allocate_row(doc, row_of(produced));
      fill_open := true;
    endif;
    n := staged - 1;

    e.doc   := doc;
    e.index := produced;
    e.kind  := k;
    e.final := k != START;
    kind[doc][produced] := k;
    if k = START then
      closed_start[doc][produced] := false;
    endif;

    stage[n].entries[slot_of(produced)] := e;
    stage[n].count := stage[n].count + 1;
    if stage[n].count = SLOTS then
      stage[n].closed := true;
      fill_open       := false;
    endif;

    if k = START then
      stack[depth] := produced;
      depth        := depth + 1;
    endif;

    if k = CLOSE then
      depth := depth - 1;
      start.doc   := doc;
      start.index := stack[depth];
      start.kind  := START;
      start.final := true;
      undefine stack[depth];
      closed_start[doc][start.index] := true;
      s           := closes_made;
      closes_made := closes_made + 1;
      complete_start(start, s);
    endif;

    produced := produced + 1;
  end;
endruleset;

rule "tlast"
  doc < DOCS & depth = 0
  & (produced > 0 | (staged < STAGED & free_rows() > 0))
==>
begin
  if produced = 0 then
    allocate_row(doc, 0);
    stage[staged - 1].closed := true;
  elsif fill_open then
    stage[staged - 1].closed := true;
  endif;
  fill_open := false;

  if produced = 0 then
    doc_rows[doc] := 1;
  else
    doc_rows[doc] := (produced + SLOTS - 1) / SLOTS;
  endif;
  if drained_rows[doc] >= doc_rows[doc] then
    error "last row left before its document ended";
  endif;

  doc_ended[doc] := true;
  doc            := doc + 1;
  produced       := 0;
end;

-- ============================================================================
-- Tape window
-- ============================================================================

rule "row commit"
  staged > 0 & stage[0].closed
==>
var p : position_t;
begin
  p := stage[0].position;
  if window[p].valid then
    error "commit onto a window row that has not drained";
  endif;
  window[p] := stage[0];
  committed := committed + 1;

  for i : stage_t do
    if i + 1 < STAGED then
      stage[i] := stage[i + 1];
    endif;
  endfor;
  undefine stage[STAGED - 1];
  stage[STAGED - 1].valid := false;
  staged := staged - 1;
end;

ruleset j : slot_t; k : depth_t do
  rule "bank buffer write"
    bank_buffer[j][k].valid
  ==>
  var p : position_t;
  begin
    p := bank_buffer[j][k].position;
    if !window[p].valid
       | window[p].doc != bank_buffer[j][k].entry.doc
       | window[p].row != row_of(bank_buffer[j][k].entry.index)
       | window[p].entries[j].kind != START
       | window[p].entries[j].final then
      error "bank buffer write onto a slot that holds no open start";
    endif;
    window[p].entries[j] := bank_buffer[j][k].entry;
    undefine bank_buffer[j][k];
    bank_buffer[j][k].valid := false;
  end;
endruleset;

rule "drain"
  window[drain_position].valid & !tape_out.valid
  & (doc_ended[window[drain_position].doc]
     | ((committed > DRAIN_LEVEL | (FORCED_DRAIN & record_waits())) & row_settled()))
  & !(doc_ended[window[drain_position].doc]
      & window[drain_position].row + 1 = doc_rows[window[drain_position].doc]
      & records_of(window[drain_position].doc))
==>
var
  p : position_t;
  d : doc_t;
begin
  p := drain_position;
  d := window[p].doc;

  -- merge on drain
  for j : slot_t do
    for k : depth_t do
      if bank_buffer[j][k].valid & bank_buffer[j][k].position = p then
        if window[p].entries[j].kind != START | window[p].entries[j].final
           | window[p].entries[j].index != bank_buffer[j][k].entry.index then
          error "drain merge onto a slot that holds no open start";
        endif;
        window[p].entries[j] := bank_buffer[j][k].entry;
        undefine bank_buffer[j][k];
        bank_buffer[j][k].valid := false;
      endif;
    endfor;
  endfor;

  tape_out.valid   := true;
  tape_out.doc     := d;
  tape_out.row     := window[p].row;
  tape_out.count   := window[p].count;
  tape_out.last    := doc_ended[d] & window[p].row + 1 = doc_rows[d];
  tape_out.entries := window[p].entries;

  drained_rows[d] := drained_rows[d] + 1;
  undefine window[p];
  window[p].valid := false;
  committed       := committed - 1;
  drain_position  := (drain_position + 1) % ROWS;
end;

-- ============================================================================
-- Record path
-- ============================================================================

rule "record to output"
  records > 0 & !patch_valid
  & accepted_rows[record_buffer[0].entry.doc] > row_of(record_buffer[0].entry.index)
==>
begin
  patch_out   := record_buffer[0];
  patch_valid := true;
  for i : record_t do
    if i + 1 < RECORD_DEPTH then
      record_buffer[i] := record_buffer[i + 1];
    endif;
  endfor;
  undefine record_buffer[RECORD_DEPTH - 1];
  records := records - 1;
end;

-- ============================================================================
-- DMA
-- ============================================================================

rule "tape beat accepted"
  tape_out.valid
==>
var
  d : doc_t;
  i : index_t;
begin
  d := tape_out.doc;
  for e : doc_t do
    if e < d & accepted_rows[e] != doc_rows[e] then
      error "tape beat of a later document overtook an earlier one";
    endif;
  endfor;
  if tape_out.row != accepted_rows[d] then
    error "tape rows out of order";
  endif;

  for j : slot_t do
    if j < tape_out.count then
      i := tape_out.row * SLOTS + j;
      if tape_out.entries[j].doc != d | tape_out.entries[j].index != i
         | tape_out.entries[j].kind != kind[d][i] then
        error "tape entry holds another slot";
      endif;
      if fate[d][i] != WAITING then
        error "tape slot sent twice";
      endif;
      if tape_out.entries[j].final then
        if kind[d][i] = START & !closed_start[d][i] then
          error "start entry completed before its close";
        endif;
        fate[d][i] := FINAL;
      else
        fate[d][i] := PLACEHOLDER;
      endif;
    endif;
  endfor;

  if tape_out.last then
    for x : index_t do
      if fate[d][x] = PLACEHOLDER then
        error "order rule 2: tlast beat before a record of its document";
      endif;
    endfor;
  endif;

  accepted_rows[d] := accepted_rows[d] + 1;
  undefine tape_out;
  tape_out.valid := false;
end;

rule "record accepted"
  patch_valid
==>
var
  d : doc_t;
  i : index_t;
begin
  d := patch_out.entry.doc;
  i := patch_out.entry.index;
  if fate[d][i] != PLACEHOLDER then
    error "order rule 1: record without an accepted placeholder";
  endif;
  if !patch_out.entry.final | kind[d][i] != START | !closed_start[d][i] then
    error "record holds no completed start";
  endif;
  if patch_out.sequence < last_sequence then
    error "order rule 3: records out of close order";
  endif;
  last_sequence := patch_out.sequence + 1;
  fate[d][i]    := RECORDED;
  undefine patch_out;
  patch_valid := false;
end;

-- ============================================================================
-- Start state and properties
-- ============================================================================

startstate
begin
  undefine stack;
  undefine stage;
  undefine window;
  undefine bank_buffer;
  undefine tape_out;
  undefine record_buffer;
  undefine patch_out;
  undefine kind;
  undefine closed_start;

  doc            := 0;
  produced       := 0;
  depth          := 0;
  fill_open      := false;
  closes_made    := 0;
  staged         := 0;
  committed      := 0;
  next_position  := 0;
  drain_position := 0;
  records        := 0;
  patch_valid    := false;
  last_sequence  := 0;
  tape_out.valid := false;
  for s : stage_t do
    stage[s].valid := false;
  endfor;
  for p : position_t do
    window[p].valid := false;
  endfor;
  for j : slot_t do
    for k : depth_t do
      bank_buffer[j][k].valid := false;
    endfor;
  endfor;
  for d : doc_t do
    doc_ended[d]     := false;
    doc_rows[d]      := 0;
    drained_rows[d]  := 0;
    accepted_rows[d] := 0;
    for i : index_t do
      fate[d][i] := WAITING;
    endfor;
  endfor;
end;

function finished () : boolean;
begin
  return doc = DOCS & staged = 0 & committed = 0 & !tape_out.valid
         & records = 0 & !patch_valid;
end;

invariant "every slot sent, every placeholder patched"
  finished() ->
    forall d : doc_t do
      forall i : index_t do
        isundefined(kind[d][i])
        | fate[d][i] = FINAL
        | fate[d][i] = RECORDED
      end
    end;

invariant "bank buffers empty when finished"
  finished() ->
    forall j : slot_t do
      forall k : depth_t do
        !bank_buffer[j][k].valid
      end
    end;

liveness "every document leaves" finished();

cover "completion buffered" bank_buffer[0][0].valid | bank_buffer[1][0].valid;
cover "record waiting" records > 0;
cover "placeholder waiting for its record" exists d : doc_t do exists i : index_t do fate[d][i] = PLACEHOLDER end end;
