-- KV-cache ring controller pipeline, cycle by cycle

const
  -- rotators a partition, 4 or 2
  ROTATORS: 4;

  LENGTH: 2;
  SINKS: 1;
  BANKS: 2;
  ROWS: 4;
  COEF_ROWS: 8;
  GATHERS: 4;

  -- a row of four pairs passes the rotators in ROW_CYCLES
  ROW_CYCLES: 4 / ROTATORS;
  TOKEN_CYCLES: ROWS * ROW_CYCLES;

  -- cycles counted from the acceptance of a gather. With two rotators the read commands of a
  -- token go out every second cycle and its four beat slots in the first four cycles of the
  -- token's eight, so slot issue, read launch and stage 1 are counted per token.
  ACCEPT_GAP: 8;
  REWRITE_GAP: 10;
  COEF_READ: 1;
  COEF_LOAD: 3;
  ISSUE: ROTATORS = 4 ? 5 : 2;
  STAGE1: ISSUE + 4;
  SINK_READ: ISSUE + TOKEN_CYCLES + 5;

  -- append path
  SINK_WRITE: 5;
  BANK_DELAY: 2;

  -- phase engine. A rewrite finishes row R in its cycle ROW_FIRST + ROW_STEP * R, as the
  -- design does. A clear is scaled down from about 40 cycles.
  ROW_FIRST: 11;
  ROW_STEP: 8;
  ROW_WAIT: 8;
  REWRITE_CYCLES: ROW_FIRST + ROW_STEP * (COEF_ROWS - 1) + 1;
  CLEAR_CYCLES: 2;

  MAX_BEATS: (LENGTH + SINKS) * ROWS;
  MAX_STREAM: (LENGTH + SINKS) * TOKEN_CYCLES;
  MAX_AGE: SINK_READ + MAX_STREAM;
  SLOTS: 2 * LENGTH;

type
  layer_t: 0..1;
  index_t: 0..LENGTH-1;
  count_t: 0..LENGTH;
  sinks_t: 0..SINKS;
  sink_t: 0..SINKS-1;
  slot_t: 0..SLOTS-1;
  bank_t: 0..BANKS-1;
  row_t: 0..ROWS-1;
  rows_t: 0..ROWS;
  beat_t: 0..ROWS-1;
  age_t: 0..MAX_AGE;
  beats_t: 0..MAX_BEATS;
  gen_t: 0..1;
  gather_count_t: 0..GATHERS;
  gather_index_t: 0..GATHERS-1;
  gap_t: 0..MAX_STREAM;
  bus_age_t: 0..SINK_WRITE;
  timer_t: 0..REWRITE_CYCLES + ROW_WAIT;
  crow_t: 0..COEF_ROWS-1;

  append_state: enum {A_IDLE, A_HELD, A_STARTED, A_LAST_HELD, A_REWRITE, A_RELEASED};
  append_kind: enum {K_DROP, K_SINK, K_WINDOW, K_EVICT};
  clear_state: enum {C_IDLE, C_PENDING, C_RUNNING};
  engine_state: enum {E_IDLE, E_REWRITE, E_CLEAR};
  release_kind: enum {R_NONE, R_FIRST, R_LAST};

  layer_rec: record
    enabled: boolean;
    head: index_t;
    count: count_t;
    sinks_written: sinks_t;
  end;

  gather_rec: record
    age: age_t;
    layer: layer_t;
    empty: boolean;
    count: count_t;
    sinks: sinks_t;
    oldest: index_t;
    sel: gen_t;
    want_gen: array [index_t] of gen_t;
    want_sink: array [sink_t] of gen_t;
    want_coef: gen_t;
    coef_seen: gen_t;
  end;

  notify_rec: record
    first_wait: boolean;
    last_wait: boolean;
    last_done: boolean;
    layer: layer_t;
  end;

var
  -- appender
  app_valid: boolean;
  app_layer: layer_t;

  -- ingress
  ing_beat: beat_t;
  ing_layer: layer_t;
  ing_wait: boolean;
  ing_capture: release_kind;
  ing_ready: boolean;
  notify_out: notify_rec;

  -- append bus, cycles since each beat was accepted, and the sink its token becomes
  bus_age: array [beat_t] of bus_age_t;
  bus_sink: boolean;
  bus_layer: layer_t;
  bus_index: sink_t;
  bus_gen: gen_t;

  -- ring controller
  notify_capture: notify_rec;
  launch_release: release_kind;
  lay: array [layer_t] of layer_rec;
  ap_state: append_state;
  ap_layer: layer_t;
  ap_kind: append_kind;
  ap_index: index_t;
  ap_sink: sink_t;
  ap_gen: gen_t;
  wr_pending: boolean;
  wr_layer: layer_t;
  wr_index: index_t;
  wr_rows: rows_t;
  wr_gen: gen_t;
  wr_drain: boolean;
  gathers: array [gather_index_t] of gather_rec;
  gather_count: gather_count_t;
  next_sel: gen_t;
  accept_wait: gap_t;
  clr_state: clear_state;
  clr_layer: layer_t;
  clr_gen: gen_t;

  -- phase engine
  pe_state: engine_state;
  pe_timer: timer_t;
  pe_layer: layer_t;
  pe_gen: gen_t;
  row_buffer_full: boolean;
  row_buffer: crow_t;

  -- storage contents as token generations
  slot_gen: array [slot_t] of gen_t;
  bank: array [slot_t] of array [row_t] of gen_t;
  sink_gen: array [layer_t] of array [sink_t] of gen_t;
  sink_store: array [layer_t] of array [sink_t] of array [beat_t] of gen_t;
  coef_gen: array [layer_t] of gen_t;
  coef_sram: array [layer_t] of array [crow_t] of gen_t;

-- Functions

function flip(g: gen_t): gen_t;
begin
  return 1 - g;
end;

function next_gen(var g: gen_t): gen_t;
begin
  if isundefined(g) then
    return 0;
  endif;
  return 1 - g;
end;

function slot_of(l: layer_t; i: index_t): slot_t;
begin
  return l * LENGTH + i;
end;

function window_index(head: index_t; count: count_t; position: index_t): index_t;
begin
  return (head + LENGTH - count + position) % LENGTH;
end;

function window_beats(var g: gather_rec): beats_t;
begin
  if g.empty then
    return 0;
  endif;
  return g.count * ROWS;
end;

function tokens_of(var g: gather_rec): 0..LENGTH + SINKS;
begin
  if g.empty then
    return 0;
  endif;
  return g.count + g.sinks;
end;

-- cycles between acceptance and the earliest successor the stream allows
function stream_cycles(var g: gather_rec): gap_t;
begin
  if g.empty then
    return ROTATORS = 4 ? 1 : TOKEN_CYCLES;
  endif;
  return tokens_of(g) * TOKEN_CYCLES;
end;

-- age at which the read command of row r of window token j is launched
function read_age(j: index_t; r: 0..ROWS): age_t;
begin
  return ISSUE + TOKEN_CYCLES * j + ROW_CYCLES * r;
end;

function last_issue(var g: gather_rec): age_t;
begin
  if g.empty then
    return ISSUE;
  endif;
  return ISSUE + TOKEN_CYCLES * (tokens_of(g) - 1) + ROWS - 1;
end;

function last_stage1(var g: gather_rec): age_t;
begin
  return STAGE1 + TOKEN_CYCLES * g.count - 1;
end;

function last_sink_read(var g: gather_rec): age_t;
begin
  return SINK_READ + TOKEN_CYCLES * (tokens_of(g) - 1) + ROWS - 1;
end;

function max(a: age_t; b: age_t): age_t;
begin
  if a > b then
    return a;
  endif;
  return b;
end;

-- age of the last cycle in which a gather touches a shared resource
function last_age(var g: gather_rec): age_t;
var last: age_t;
begin
  last := max(COEF_LOAD + COEF_ROWS - 1, last_issue(g));
  if window_beats(g) > 0 then
    last := max(last, last_stage1(g));
  endif;
  if !g.empty & g.sinks > 0 then
    last := max(last, last_sink_read(g));
  endif;
  return last;
end;

-- position of a window slot in a gather, or LENGTH when not in it
function position_of(var g: gather_rec; s: slot_t): count_t;
begin
  if g.empty then
    return LENGTH;
  endif;
  for p: index_t do
    if p < g.count & slot_of(g.layer, (g.oldest + p) % LENGTH) = s then
      return p;
    endif;
  end;
  return LENGTH;
end;

function is_sink_next(l: layer_t): boolean;
begin
  return lay[l].enabled & lay[l].sinks_written < SINKS;
end;

function started(): boolean;
begin
  return ap_state != A_IDLE & ap_state != A_HELD;
end;

function op_running(): boolean;
begin
  return pe_state = E_REWRITE | pe_state = E_CLEAR;
end;

function coef_read_now(): boolean;
begin
  return exists k: gather_index_t do
    k < gather_count & gathers[k].age >= COEF_READ & gathers[k].age < COEF_READ + COEF_ROWS
  end;
end;

-- coefficient reads in this cycle or later
function coef_reads_left(): boolean;
begin
  return exists k: gather_index_t do k < gather_count & gathers[k].age < COEF_READ + COEF_ROWS end;
end;

function layer_coef_reads_left(l: layer_t): boolean;
begin
  return exists k: gather_index_t do
    k < gather_count & gathers[k].layer = l & gathers[k].age < COEF_READ + COEF_ROWS
  end;
end;

-- a gather reads its coefficient rows in the order 0, 2, 4, 6, 1, 3, 5, 7, or in ascending
-- order with two rotators
function coef_row_of(k: 0..COEF_ROWS-1): crow_t;
begin
  return ROTATORS = 4 ? 2 * (k % 4) + k / 4 : k;
end;

-- Coefficient row c holds pairs of row r, half h, in some partition. With four rotators row
-- 2Q + r div 2 holds them for u_partQ. With two, row c holds pairs 2c and 2c+1 of every
-- partition.
function holds_pairs(c: crow_t; r: row_t; h: 0..ROW_CYCLES-1): boolean;
begin
  return ROTATORS = 4 ? c % 2 = r / 2 : c = ROW_CYCLES * r + h;
end;

-- age at whose end the last coefficient row for row r, half h, is loaded in every partition
function coef_loaded(r: row_t; h: 0..ROW_CYCLES-1): age_t;
var last: age_t;
begin
  last := 0;
  for k: 0..COEF_ROWS-1 do
    if holds_pairs(coef_row_of(k), r, h) then
      last := COEF_LOAD + k;
    endif;
  end;
  return last;
end;

function rewrite_row_done(t: timer_t): boolean;
begin
  return t >= ROW_FIRST & t < REWRITE_CYCLES & (t - ROW_FIRST) % ROW_STEP = 0;
end;

-- an evicting append's rewrite waits or runs, from the cycle its last_wait is seen
function rewrite_waits(): boolean;
begin
  return pe_state = E_REWRITE
    | ((ap_state = A_LAST_HELD | (ap_state = A_STARTED & notify_capture.last_wait)) & ap_kind = K_EVICT);
end;

-- window reads launched or sink reads done in this cycle or later
function reads_left(): boolean;
begin
  return exists k: gather_index_t do
    k < gather_count & !gathers[k].empty
    & ((gathers[k].count > 0 & gathers[k].age <= read_age(gathers[k].count - 1, ROWS - 1) + BANK_DELAY)
       | (gathers[k].sinks > 0 & gathers[k].age <= last_sink_read(gathers[k])))
  end;
end;

-- sink reads still ahead in the issuer or in the beat delay line
function sink_reads_left(): boolean;
begin
  return exists k: gather_index_t do
    k < gather_count & !gathers[k].empty & gathers[k].sinks > 0
    & gathers[k].age <= last_sink_read(gathers[k])
  end;
end;

-- bank of the window read launched in this cycle, or BANKS when there is none
function read_bank_now(): 0..BANKS;
var y: 0..MAX_AGE;
begin
  for k: gather_index_t do
    if k < gather_count then
      if gathers[k].age >= ISSUE & gathers[k].age < ISSUE + TOKEN_CYCLES * gathers[k].count then
        y := gathers[k].age - ISSUE;
        if y % TOKEN_CYCLES % ROW_CYCLES = 0 then
          return slot_of(gathers[k].layer, (gathers[k].oldest + y / TOKEN_CYCLES) % LENGTH) % BANKS;
        endif;
      endif;
    endif;
  end;
  return BANKS;
end;

-- an accepted gather has not yet launched every read of a slot
function slot_unread(s: slot_t): boolean;
begin
  return exists k: gather_index_t do
    k < gather_count & position_of(gathers[k], s) < LENGTH
    & gathers[k].age <= read_age(position_of(gathers[k], s), ROWS - 1)
  end;
end;

-- rule 4, the hold of one layer
function layer_held(l: layer_t): boolean;
begin
  if wr_pending & wr_layer = l then
    return true;
  endif;
  if ap_state = A_IDLE | ap_state = A_HELD then
    return false;
  endif;
  if ap_layer != l then
    return false;
  endif;
  if ap_state = A_RELEASED & (ap_kind = K_WINDOW | ap_kind = K_EVICT) then
    return true;
  endif;
  if (ap_state = A_LAST_HELD | ap_state = A_REWRITE) & ap_kind = K_EVICT then
    return true;
  endif;
  return notify_capture.last_wait & ap_state = A_STARTED & ap_kind = K_EVICT;
end;

function req_ready(l: layer_t): boolean;
begin
  -- rules 2 and 3. The youngest gather is alive for at least ten cycles after its acceptance.
  if accept_wait > 0 then
    return false;
  endif;
  if rewrite_waits() & gather_count > 0 & gathers[gather_count - 1].age < REWRITE_GAP then
    return false;
  endif;

  -- rule 4
  if layer_held(l) then
    return false;
  endif;

  -- rule 5, from the first_wait of a sink. Rules 4 and 5 take effect in the cycle the captured
  -- notify is first seen, because a release or rewrite decided in that cycle cannot see a
  -- gather accepted at its end.
  if notify_capture.first_wait & is_sink_next(notify_capture.layer) then
    return false;
  endif;
  if ap_state = A_HELD & is_sink_next(ap_layer) then
    return false;
  endif;
  if (started() & ap_kind = K_SINK) | bus_sink then
    return false;
  endif;

  -- rule 6
  return clr_state = C_IDLE;
end;

-- Idle fields

procedure tidy();
var referenced: boolean;
var pending: boolean;
var equal: boolean;
var in_gather: array [slot_t] of boolean;
var l: layer_t;
var i: index_t;
begin
  -- gathers
  for k: gather_index_t do
    if k >= gather_count then
      undefine gathers[k];
    elsif gathers[k].age >= COEF_READ + COEF_ROWS | window_beats(gathers[k]) = 0 then
      undefine gathers[k].coef_seen;
    endif;
  end;

  -- banks are interchangeable: the youngest gather uses bank 1
  if gather_count = 0 then
    next_sel := 0;
  elsif gathers[gather_count - 1].sel = 0 then
    for k: gather_index_t do
      if k < gather_count then
        gathers[k].sel := 1 - gathers[k].sel;
      endif;
    end;
    next_sel := 1 - next_sel;
  endif;

  -- window slots
  for s: slot_t do
    in_gather[s] := false;
  end;
  for k: gather_index_t do
    if k < gather_count then
      for s: slot_t do
        if position_of(gathers[k], s) < LENGTH then
          in_gather[s] := true;
        endif;
      end;
    endif;
  end;
  for s: slot_t do
    l := s / LENGTH;
    i := s % LENGTH;
    referenced := in_gather[s];
    pending := (wr_pending & slot_of(wr_layer, wr_index) = s)
               | (started() & (ap_kind = K_WINDOW | ap_kind = K_EVICT) & slot_of(ap_layer, ap_index) = s);
    if !referenced & !pending then
      if !exists p: index_t do p < lay[l].count & window_index(lay[l].head, lay[l].count, p) = i end then
        undefine slot_gen[s];
        undefine bank[s];
      elsif !isundefined(slot_gen[s]) then
        equal := true;
        for r: row_t do
          if isundefined(bank[s][r]) then
            equal := false;
          elsif bank[s][r] != slot_gen[s] then
            equal := false;
          endif;
        end;
        if equal then
          slot_gen[s] := 0;
          for r: row_t do
            bank[s][r] := 0;
          end;
        endif;
      endif;
    endif;
  end;

  -- sinks
  for m: layer_t do
    for j: sink_t do
      referenced := exists k: gather_index_t do
        k < gather_count & gathers[k].layer = m & !gathers[k].empty & j < gathers[k].sinks
      end;
      pending := (started() & ap_kind = K_SINK & ap_layer = m & ap_sink = j)
                 | (bus_sink & bus_layer = m & bus_index = j);
      if !referenced & !pending then
        if j >= lay[m].sinks_written then
          undefine sink_gen[m][j];
          undefine sink_store[m][j];
        elsif !isundefined(sink_gen[m][j]) then
          equal := true;
          for b: beat_t do
            if isundefined(sink_store[m][j][b]) then
              equal := false;
            elsif sink_store[m][j][b] != sink_gen[m][j] then
              equal := false;
            endif;
          end;
          if equal then
            sink_gen[m][j] := 0;
            for b: beat_t do
              sink_store[m][j][b] := 0;
            end;
          endif;
        endif;
      endif;
    end;
  end;

  -- coefficients
  for m: layer_t do
    referenced := exists k: gather_index_t do k < gather_count & gathers[k].layer = m end;
    pending := (op_running() & pe_layer = m)
               | (started() & ap_kind = K_EVICT & ap_layer = m)
               | (clr_state = C_RUNNING & clr_layer = m);
    if !referenced & !pending then
      if isundefined(coef_gen[m]) then
        undefine coef_sram[m];
      else
        equal := true;
        for c: crow_t do
          if isundefined(coef_sram[m][c]) then
            equal := false;
          elsif coef_sram[m][c] != coef_gen[m] then
            equal := false;
          endif;
        end;
        if equal then
          coef_gen[m] := 0;
          for c: crow_t do
            coef_sram[m][c] := 0;
          end;
        endif;
      endif;
    endif;
  end;

  -- control fields
  if ap_state = A_IDLE then
    undefine ap_layer;
  endif;
  if !started() then
    undefine ap_kind;
  endif;
  if !started() | ap_kind = K_DROP | ap_kind = K_SINK then
    undefine ap_index;
  endif;
  if !started() | ap_kind != K_SINK then
    undefine ap_sink;
  endif;
  if !started() | ap_kind = K_DROP then
    undefine ap_gen;
  endif;
  if !wr_pending then
    undefine wr_layer;
    undefine wr_index;
    undefine wr_rows;
    undefine wr_gen;
  endif;
  if clr_state = C_IDLE then
    undefine clr_layer;
  endif;
  if clr_state != C_RUNNING then
    undefine clr_gen;
  endif;
  if pe_state = E_IDLE then
    undefine pe_timer;
  endif;
  if !op_running() then
    undefine pe_layer;
    undefine pe_gen;
  endif;
  if !row_buffer_full then
    undefine row_buffer;
  endif;
  if ing_beat = 0 & !ing_wait then
    undefine ing_layer;
  endif;
  if !bus_sink then
    undefine bus_layer;
    undefine bus_index;
    undefine bus_gen;
  endif;
  if !app_valid | ing_beat != 0 then
    undefine app_layer;
  endif;
  if !notify_out.first_wait & !notify_out.last_wait & !notify_out.last_done then
    undefine notify_out.layer;
  endif;
  if !notify_capture.first_wait & !notify_capture.last_wait & !notify_capture.last_done then
    undefine notify_capture.layer;
  endif;
end;

startstate "reset"
begin
  undefine app_layer;
  app_valid := false;
  ing_beat := 0;
  ing_wait := false;
  ing_capture := R_NONE;
  ing_ready := false;
  notify_out.first_wait := false;
  notify_out.last_wait := false;
  notify_out.last_done := false;
  notify_capture := notify_out;
  for b: beat_t do
    bus_age[b] := 0;
  end;
  launch_release := R_NONE;
  for l: layer_t do
    lay[l].enabled := false;
    lay[l].head := 0;
    lay[l].count := 0;
    lay[l].sinks_written := 0;
  end;
  ap_state := A_IDLE;
  bus_sink := false;
  wr_pending := false;
  wr_drain := false;
  gather_count := 0;
  next_sel := 0;
  accept_wait := 0;
  clr_state := C_IDLE;
  pe_state := E_IDLE;
  row_buffer_full := false;
  undefine slot_gen;
  undefine bank;
  undefine sink_gen;
  undefine sink_store;
  undefine coef_gen;
  undefine coef_sram;
  tidy();
end;

-- One clock cycle. The inputs are the appender's choice to present a held beat, a gather
-- request and a clear request; a request is only presented when it is accepted, since a
-- waiting request changes nothing inside the block.

ruleset present: boolean; layer: layer_t; gather: 0..2; clearing: 0..2 do
rule "clock"
  (!present | (!app_valid & (ing_beat = 0 | ing_beat = ROWS - 1)))
  & (layer = 0 | (present & ing_beat = 0))
  & (gather = 0 | req_ready(gather - 1))
  & (clearing = 0 | clr_state = C_IDLE)
==>
var accepted: boolean;
var accepted_beat: beat_t;
var read_bank: bank_t;
var read_valid: boolean;
var issuers: 0..GATHERS;
var sink_write: boolean;
var sink_commit: boolean;
var sink_read: boolean;
var rel: release_kind;
var op_request: boolean;
var coef_read: boolean;
var coef_write: boolean;
var c: crow_t;
var ready: boolean;
var y: 0..MAX_AGE;
var j: index_t;
var q: beat_t;
var p: count_t;
var s: slot_t;
var r: row_t;
var notify_next: notify_rec;
var g: gather_rec;
var l: layer_t;
begin
  -- Appender: middle beats follow at once, first and last beats when the appender chooses
  if present then
    app_valid := true;
    if ing_beat = 0 then
      app_layer := layer;
    endif;
  endif;
  if ing_beat > 0 & ing_beat < ROWS - 1 then
    app_valid := true;
  endif;

  -- Ingress: acceptance and notify
  accepted := app_valid & ing_ready;
  notify_next.first_wait := false;
  notify_next.last_wait := false;
  notify_next.last_done := false;
  undefine notify_next.layer;
  if app_valid & !accepted & !ing_wait & (ing_beat = 0 | ing_beat = ROWS - 1) then
    ing_wait := true;
    if ing_beat = 0 then
      ing_layer := app_layer;
      notify_next.first_wait := true;
    else
      notify_next.last_wait := true;
    endif;
    notify_next.layer := ing_layer;
  endif;

  -- Append bus and write buffers
  sink_write := false;
  sink_commit := false;
  for b: beat_t do
    -- partition b loads beat b from its station register, at the end of the cycle after it
    -- reaches its input
    if bus_age[b] = ROWS - b + 1 then
      assert !wr_pending & !wr_drain "write buffer reloaded under a pending bank write";
    endif;
    if bus_age[b] = SINK_WRITE then
      if bus_sink then
        sink_write := true;
        sink_store[bus_layer][bus_index][b] := bus_gen;

        sink_commit := b = ROWS - 1;
      endif;
      bus_age[b] := 0;
    endif;
  end;

  -- Ingress: next expected beat
  accepted_beat := ing_beat;
  if accepted then
    app_valid := false;
    ing_wait := false;
    if ing_beat = ROWS - 1 then
      notify_next.last_done := true;
      assert isundefined(notify_next.layer) | notify_next.layer = ing_layer "two notify layers in one cycle";
      notify_next.layer := ing_layer;
    endif;
    ing_beat := (ing_beat + 1) % ROWS;
  endif;

  -- Ring controller: notify captured in the previous cycle
  op_request := false;
  rel := R_NONE;
  if notify_capture.last_done then
    assert ap_state = A_RELEASED & ap_layer = notify_capture.layer "unexpected last_done";
    switch ap_kind
    case K_WINDOW, K_EVICT:
      -- commit
      s := slot_of(ap_layer, ap_index);
      slot_gen[s] := ap_gen;
      lay[ap_layer].head := (lay[ap_layer].head + 1) % LENGTH;
      if ap_kind = K_WINDOW then
        lay[ap_layer].count := lay[ap_layer].count + 1;
      else
        coef_gen[ap_layer] := flip(coef_gen[ap_layer]);
      endif;
      wr_pending := true;
      wr_layer := ap_layer;
      wr_index := ap_index;
      wr_rows := 0;
      wr_gen := ap_gen;
      ap_state := A_IDLE;
    else
      ap_state := A_IDLE;
    endswitch;
  endif;
  if notify_capture.first_wait then
    assert ap_state = A_IDLE "unexpected first_wait";
    ap_state := A_HELD;
    ap_layer := notify_capture.layer;
  endif;
  if notify_capture.last_wait then
    assert ap_state = A_STARTED & ap_layer = notify_capture.layer "unexpected last_wait";
    ap_state := A_LAST_HELD;
  endif;

  -- Gathers: coefficient reads, coefficient loads, slot issue, stage 1 and sink reads
  read_valid := false;
  undefine read_bank;
  coef_read := false;
  issuers := 0;
  sink_read := false;
  for k: gather_index_t do
    if k < gather_count then
      alias h: gathers[k] do

        -- coefficient SRAM read
        if h.age >= COEF_READ & h.age < COEF_READ + COEF_ROWS then
          coef_read := true;
          assert pe_state != E_CLEAR "coefficient read during a clear";
          if window_beats(h) > 0 then
            c := coef_row_of(h.age - COEF_READ);
            assert !isundefined(coef_sram[h.layer][c]) "coefficients never written since reset";
            if h.age > COEF_READ then
              assert coef_sram[h.layer][c] = h.coef_seen "gather reads old and new coefficient rows";
            endif;
            h.coef_seen := coef_sram[h.layer][c];
            if h.age = COEF_READ + COEF_ROWS - 1 then
              assert h.coef_seen = h.want_coef "coefficients of another offset";
            endif;
          endif;
        endif;

        -- coefficient row loaded into bank sel at the end of the cycle
        if h.age >= COEF_LOAD & h.age < COEF_LOAD + COEF_ROWS then
          for o: gather_index_t do
            if o < gather_count & o != k then
              if gathers[o].sel = h.sel & window_beats(gathers[o]) > 0 then
                assert gathers[o].age >= last_stage1(gathers[o]) "coefficient bank overwritten while in use";
              endif;
            endif;
          end;
        endif;

        -- beat slot issue, the first four cycles of each token
        if h.age >= ISSUE & h.age <= last_issue(h) & (h.age - ISSUE) % TOKEN_CYCLES < ROWS then
          issuers := issuers + 1;
        endif;

        -- read command launch, one row every ROW_CYCLES
        if h.age >= ISSUE & h.age < ISSUE + TOKEN_CYCLES * h.count & (h.age - ISSUE) % ROW_CYCLES = 0 then
          y := h.age - ISSUE;
          j := y / TOKEN_CYCLES;
          r := y % TOKEN_CYCLES / ROW_CYCLES;
          s := slot_of(h.layer, (h.oldest + j) % LENGTH);
          read_valid := true;
          read_bank := s % BANKS;
          assert !isundefined(bank[s][r]) "read of a row never written";
          assert bank[s][r] = h.want_gen[j] "gather reads another token";
        endif;

        -- stage 1 of a row half
        if h.age >= STAGE1 & h.age <= last_stage1(h) then
          r := (h.age - STAGE1) % TOKEN_CYCLES / ROW_CYCLES;
          assert h.age > coef_loaded(r, (h.age - STAGE1) % ROW_CYCLES) "coefficient half used before it is loaded";
        endif;

        -- sink SRAM read
        if !h.empty & h.sinks > 0 & h.age >= SINK_READ + TOKEN_CYCLES * h.count & h.age <= last_sink_read(h)
           & (h.age - SINK_READ) % TOKEN_CYCLES < ROWS then
          y := h.age - SINK_READ;
          j := y / TOKEN_CYCLES - h.count;
          q := y % TOKEN_CYCLES;
          sink_read := true;
          assert !isundefined(sink_store[h.layer][j][q]) "read of a sink never written";
          assert sink_store[h.layer][j][q] = h.want_sink[j] "sink read returns another token";
        endif;
      end;
    endif;
  end;
  assert issuers <= 1 "two gathers issue in one cycle";
  assert !(sink_read & sink_write) "sink store read meets a write";

  -- Write scheduler
  wr_drain := false;
  if wr_pending then
    s := slot_of(wr_layer, wr_index);
    if !(read_valid & read_bank = s % BANKS) & !slot_unread(s) then

      -- no accepted gather still has to read the old token
      for k: gather_index_t do
        if k < gather_count then
          p := position_of(gathers[k], s);
          if p < LENGTH then
            if gathers[k].want_gen[p] != wr_gen then
              assert gathers[k].age > read_age(p, wr_rows) "slot overwritten before an accepted gather read it";
            endif;
          endif;
        endif;
      end;
      assert !(read_valid & read_bank = s % BANKS) "bank read meets a write";

      bank[s][wr_rows] := wr_gen;
      wr_rows := wr_rows + 1;
      if wr_rows = ROWS then
        wr_pending := false;
        wr_drain := true;
      endif;
    endif;
  endif;

  -- Ring controller: releases and rewrite. A first beat also waits for a pending sink commit,
  -- which decides whether the next token is a sink. A sink's first beat waits until no sink
  -- read is left in the issuer or the beat delay line: its first sink store write comes eight
  -- cycles after the release, the last sink read nine cycles after its slot is issued, or
  -- thirteen with two rotators.
  if ap_state = A_HELD & !wr_pending & !bus_sink
     & !(clr_state != C_IDLE & clr_layer = ap_layer)
     & !(is_sink_next(ap_layer) & sink_reads_left()) then
    if !lay[ap_layer].enabled then
      ap_kind := K_DROP;
    elsif lay[ap_layer].sinks_written < SINKS then
      ap_kind := K_SINK;
      ap_sink := lay[ap_layer].sinks_written;
      ap_gen := next_gen(sink_gen[ap_layer][ap_sink]);
    else
      if lay[ap_layer].count < LENGTH then
        ap_kind := K_WINDOW;
      else
        ap_kind := K_EVICT;
      endif;
      ap_index := lay[ap_layer].head;
      ap_gen := next_gen(slot_gen[slot_of(ap_layer, ap_index)]);
    endif;
    ap_state := A_STARTED;
    rel := R_FIRST;
  elsif ap_state = A_LAST_HELD & ap_kind != K_EVICT then
    ap_state := A_RELEASED;
    rel := R_LAST;
  elsif ap_state = A_LAST_HELD & ap_kind = K_EVICT & !layer_coef_reads_left(ap_layer)
        & pe_state = E_IDLE then
    op_request := true;
    pe_state := E_REWRITE;
    pe_timer := 0;
    pe_layer := ap_layer;
    pe_gen := flip(coef_gen[ap_layer]);
    ap_state := A_REWRITE;
  elsif ap_state = A_REWRITE & pe_state != E_REWRITE then
    ap_state := A_RELEASED;
    rel := R_LAST;
  endif;

  -- Ring controller: clear. It also waits for the coefficient reads, since a gather without
  -- tokens has no bank or sink reads but still reads all coefficient rows.
  if clr_state = C_PENDING & !op_request & pe_state = E_IDLE
     & !(started() & ap_layer = clr_layer) & !(bus_sink & bus_layer = clr_layer)
     & !reads_left() & !coef_reads_left() then
    op_request := true;
    clr_gen := next_gen(coef_gen[clr_layer]);
    pe_state := E_CLEAR;
    pe_timer := 0;
    pe_layer := clr_layer;
    pe_gen := clr_gen;
    clr_state := C_RUNNING;
  elsif clr_state = C_RUNNING & pe_state != E_CLEAR then
    lay[clr_layer].enabled := true;
    lay[clr_layer].head := 0;
    lay[clr_layer].count := 0;
    lay[clr_layer].sinks_written := 0;
    coef_gen[clr_layer] := clr_gen;
    clr_state := C_IDLE;
  endif;
  if clearing > 0 then
    clr_state := C_PENDING;
    clr_layer := clearing - 1;
  endif;

  -- Phase engine: a clear writes every row of its layer in its last cycle
  coef_write := false;
  if !op_request & pe_state = E_CLEAR then
    if pe_timer = CLEAR_CYCLES - 1 then
      for m: crow_t do
        coef_sram[pe_layer][m] := pe_gen;
      end;
      coef_write := true;
      pe_state := E_IDLE;
    else
      pe_timer := pe_timer + 1;
    endif;
  endif;

  -- Phase engine: rewrite. The gathers' coefficient reads win the port, so a finished row waits
  -- in the row buffer for a cycle without a read, and the buffered row is written first.
  if !op_request & pe_state = E_REWRITE then
    if row_buffer_full & !coef_read then
      coef_sram[pe_layer][row_buffer] := pe_gen;
      coef_write := true;
      row_buffer_full := false;
    endif;
    if rewrite_row_done(pe_timer) then
      assert !row_buffer_full "coefficient row finished while the buffer is full";
      c := (pe_timer - ROW_FIRST) / ROW_STEP;
      if coef_read | coef_write then
        row_buffer_full := true;
        row_buffer := c;
      else
        coef_sram[pe_layer][c] := pe_gen;
        coef_write := true;
      endif;
    endif;
    if row_buffer_full then
      assert pe_timer < ROW_FIRST + ROW_STEP * row_buffer + ROW_WAIT "coefficient row waits longer than 8 cycles";
    endif;
    if pe_timer >= REWRITE_CYCLES - 1 & !row_buffer_full then
      pe_state := E_IDLE;
    else
      pe_timer := pe_timer + 1;
    endif;
  endif;
  assert !(coef_read & coef_write) "coefficient SRAM read and written in one cycle";

  -- Gathers: age, finish, accept
  for k: gather_index_t do
    if k < gather_count then
      gathers[k].age := gathers[k].age + 1;
    endif;
  end;
  for k: gather_index_t do
    if k < gather_count then
      while k < gather_count & gathers[k].age > last_age(gathers[k]) do
        for m: gather_index_t do
          if m >= k & m + 1 < gather_count then
            gathers[m] := gathers[m + 1];
          endif;
        end;
        gather_count := gather_count - 1;
        undefine gathers[gather_count];
      end;
    endif;
  end;
  if accept_wait > 0 then
    accept_wait := accept_wait - 1;
  endif;
  if gather > 0 then
    l := gather - 1;
    undefine g;
    g.age := 1;
    g.layer := l;
    g.empty := !lay[l].enabled | (lay[l].count = 0 & lay[l].sinks_written = 0);
    g.sel := next_sel;
    next_sel := 1 - next_sel;
    if g.empty then
      g.count := 0;
      g.sinks := 0;
    else
      g.count := lay[l].count;
      g.sinks := lay[l].sinks_written;
      g.oldest := window_index(lay[l].head, lay[l].count, 0);
      for q: index_t do
        if q < lay[l].count then
          g.want_gen[q] := slot_gen[slot_of(l, window_index(lay[l].head, lay[l].count, q))];
        endif;
      end;
      for j: sink_t do
        if j < lay[l].sinks_written then
          g.want_sink[j] := sink_gen[l][j];
        endif;
      end;
      if lay[l].count > 0 then
        g.want_coef := coef_gen[l];
      endif;
    endif;
    assert gather_count < GATHERS "more gathers alive than the model holds";
    gathers[gather_count] := g;
    gather_count := gather_count + 1;
    accept_wait := max(ACCEPT_GAP, stream_cycles(g)) - 1;
  endif;

  -- Ring controller: commit a sink once its last beat is written
  if sink_commit then
    lay[bus_layer].sinks_written := lay[bus_layer].sinks_written + 1;
    sink_gen[bus_layer][bus_index] := bus_gen;
    bus_sink := false;
  endif;

  -- Append bus: beats move one station
  for b: beat_t do
    if bus_age[b] > 0 then
      bus_age[b] := bus_age[b] + 1;
    endif;
  end;
  if accepted then
    assert bus_age[accepted_beat] = 0 "two tokens on the append bus";
    bus_age[accepted_beat] := 1;
    if accepted_beat = 0 & started() & ap_kind = K_SINK then
      bus_sink := true;
      bus_layer := ap_layer;
      bus_index := ap_sink;
      bus_gen := ap_gen;
    endif;
  endif;

  -- Ingress: release path and app_ready register
  if ing_capture = R_FIRST then
    assert ing_beat = 0 & ing_wait "rel_first while no first beat is held";
  endif;
  if ing_capture = R_LAST then
    assert ing_beat = ROWS - 1 & ing_wait "rel_last while no last beat is held";
  endif;
  ready := (ing_beat > 0 & ing_beat < ROWS - 1) | ing_capture != R_NONE;
  ing_ready := ready;
  ing_capture := launch_release;
  launch_release := rel;

  -- Notify registers
  notify_capture := notify_out;
  notify_out := notify_next;
  tidy();
end;
end;

-- Situations the run must reach

cover "write row held back by a read of its bank"
  (wr_pending & read_bank_now() = slot_of(wr_layer, wr_index) % BANKS)
  | (notify_capture.last_done & started() & (ap_kind = K_WINDOW | ap_kind = K_EVICT)
     & read_bank_now() = slot_of(ap_layer, ap_index) % BANKS);

cover "rewrite waits for coefficient reads of its layer"
  ap_state = A_LAST_HELD & ap_kind = K_EVICT & layer_coef_reads_left(ap_layer);

cover "gather of another layer accepted during a rewrite"
  pe_state = E_REWRITE & pe_timer > 0
  & exists k: gather_index_t do k < gather_count & gathers[k].age = 1 & gathers[k].layer != pe_layer end;

cover "gather of another layer accepted during a bank write"
  wr_pending
  & exists k: gather_index_t do k < gather_count & gathers[k].age = 1 & gathers[k].layer != wr_layer end;

cover "gather of the evicting layer in flight during the rewrite"
  ap_state = A_REWRITE & pe_state = E_REWRITE
  & exists k: gather_index_t do k < gather_count & gathers[k].layer = ap_layer end;

cover "eviction held while a gather of its layer still has to read the evicted slot"
  ap_state = A_LAST_HELD & ap_kind = K_EVICT & slot_unread(slot_of(ap_layer, ap_index));

cover "coefficient row waits in the row buffer"
  row_buffer_full;

cover "row finished in the cycle in which the buffered row is written"
  pe_state = E_REWRITE & row_buffer_full & rewrite_row_done(pe_timer) & !coef_read_now();

cover "last coefficient row still waits 8 cycles after it is finished"
  pe_state = E_REWRITE & row_buffer_full & pe_timer = REWRITE_CYCLES - 1 + ROW_WAIT;

cover "sink append waits for sink reads"
  ap_state = A_HELD & is_sink_next(ap_layer) & sink_reads_left();

cover "clear waits for reads"
  clr_state = C_PENDING & reads_left();

cover "first beat held by a clear of its layer"
  ap_state = A_HELD & clr_state != C_IDLE & clr_layer = ap_layer;

cover "successor streams right behind a gather longer than the gap"
  gather_count = 2 & stream_cycles(gathers[0]) > ACCEPT_GAP
  & gathers[1].age + stream_cycles(gathers[0]) = gathers[0].age;

cover "three gathers alive"
  gather_count = 3;

-- Properties of every state

invariant "wrap-hazard guard never holds a write"
  wr_pending -> !slot_unread(slot_of(wr_layer, wr_index));
