-- KV-cache ring message protocol

const
  LENGTH: 2;
  SINKS: 1;
  BEATS: 2;
  COEF_ROWS: 1;
  MAX_BEATS: (LENGTH + SINKS) * BEATS;
  NOTIFY_DEPTH: 2;

type
  layer_t: scalarset(2);
  index_t: 0..LENGTH-1;
  count_t: 0..LENGTH;
  sink_t: 0..SINKS-1;
  sinks_t: 0..SINKS;
  beat_t: 0..BEATS-1;
  rows_t: 0..BEATS;
  crow_t: 0..COEF_ROWS-1;
  crows_t: 0..COEF_ROWS;
  beats_t: 0..MAX_BEATS;
  gen_t: 0..1;
  gather_id: 0..1;
  notify_count_t: 0..NOTIFY_DEPTH;

  ingress_state: enum {I_FIRST, I_HOLD_FIRST, I_LAST, I_HOLD_LAST};
  append_state: enum {A_IDLE, A_HELD, A_STARTED, A_LAST_HELD, A_REWRITE, A_RELEASED};
  append_kind: enum {K_DROP, K_SINK, K_WINDOW, K_EVICT};
  clear_state: enum {C_IDLE, C_PENDING, C_RUNNING};
  engine_state: enum {E_IDLE, E_REWRITE, E_CLEAR, E_TABLE};
  notify_kind: enum {N_FIRST_WAIT, N_LAST_WAIT, N_LAST_DONE};
  release_kind: enum {R_NONE, R_FIRST, R_LAST};

  layer_rec: record
    enabled: boolean;
    head: index_t;
    count: count_t;
    sinks_written: sinks_t;
  end;

  -- snapshot, and the tokens and coefficients as of acceptance
  gather_rec: record
    valid: boolean;
    layer: layer_t;
    empty: boolean;
    count: count_t;
    sinks: sinks_t;
    oldest: index_t;
    coef_done: crows_t;
    issued: beats_t;
    want_gen: array [index_t] of gen_t;
    want_sink: array [sink_t] of gen_t;
    want_coef: gen_t;
  end;

  notify_rec: record
    kind: notify_kind;
    layer: layer_t;
  end;

  coef_rec: record
    layer: layer_t;
    gen: gen_t;
  end;

var
  -- appender
  app_valid: boolean;
  app_beat: beat_t;
  app_layer: layer_t;

  -- ingress
  ing_state: ingress_state;
  ing_layer: layer_t;
  notify: array [0..NOTIFY_DEPTH-1] of notify_rec;
  notify_count: notify_count_t;

  -- ring controller
  lay: array [layer_t] of layer_rec;
  ap_state: append_state;
  ap_layer: layer_t;
  ap_kind: append_kind;
  ap_index: index_t;
  ap_sink: sink_t;
  ap_gen: gen_t;
  ap_token: gen_t;
  wr_pending: boolean;
  wr_layer: layer_t;
  wr_index: index_t;
  wr_rows: rows_t;
  wr_gen: gen_t;
  wr_token: gen_t;
  pool: array [gather_id] of gather_rec;
  next_id: gather_id;
  clr_state: clear_state;
  clr_layer: layer_t;
  clr_gen: gen_t;

  -- release on its way to the ingress
  release: release_kind;

  -- phase engine
  pe_state: engine_state;
  pe_layer: layer_t;
  pe_gen: gen_t;

  -- storage contents as token generations
  write_buffer: array [beat_t] of gen_t;
  slot_gen: array [layer_t] of array [index_t] of gen_t;
  bank: array [layer_t] of array [index_t] of array [beat_t] of gen_t;
  sink_gen: array [layer_t] of array [sink_t] of gen_t;
  sink_store: array [layer_t] of array [sink_t] of array [beat_t] of gen_t;
  coef_gen: array [layer_t] of gen_t;
  coef_sram: array [layer_t] of gen_t;
  coef_bank: array [gather_id] of array [crow_t] of coef_rec;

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

function window_index(head: index_t; count: count_t; position: index_t): index_t;
begin
  return (head + LENGTH - count + position) % LENGTH;
end;

function beats_of(var g: gather_rec): beats_t;
begin
  if g.empty then
    return 1;
  endif;
  return (g.count + g.sinks) * BEATS;
end;

function window_beats(var g: gather_rec): beats_t;
begin
  if g.empty then
    return 0;
  endif;
  return g.count * BEATS;
end;

-- position of a window slot in a gather, or LENGTH when not in it
function position_of(var g: gather_rec; l: layer_t; i: index_t): count_t;
begin
  if !g.valid | g.empty | g.layer != l then
    return LENGTH;
  endif;
  for p: index_t do
    if p < g.count & (g.oldest + p) % LENGTH = i then
      return p;
    endif;
  end;
  return LENGTH;
end;

function slot_unread(var g: gather_rec; l: layer_t; i: index_t): boolean;
var p: count_t;
begin
  p := position_of(g, l, i);
  return p < LENGTH & g.issued < (p + 1) * BEATS;
end;

function reads_left(var g: gather_rec): boolean;
begin
  return g.valid & !g.empty & g.issued < beats_of(g);
end;

function sink_reads_left(var g: gather_rec): boolean;
begin
  return reads_left(g) & g.sinks > 0;
end;

function coef_left(var g: gather_rec): boolean;
begin
  return g.valid & g.coef_done < COEF_ROWS;
end;

function any_coef_left(): boolean;
begin
  return coef_left(pool[0]) | coef_left(pool[1]);
end;

function layer_coef_left(l: layer_t): boolean;
begin
  return exists g: gather_id do coef_left(pool[g]) & pool[g].layer = l end;
end;

-- a clear owns the coefficient port, a rewrite only the rows of its layer
function coef_port_free(l: layer_t): boolean;
begin
  return pe_state != E_CLEAR & !(pe_state = E_REWRITE & pe_layer = l);
end;

function any_reads_left(): boolean;
begin
  return reads_left(pool[0]) | reads_left(pool[1]);
end;

function any_sink_reads_left(): boolean;
begin
  return sink_reads_left(pool[0]) | sink_reads_left(pool[1]);
end;

function older_id(): gather_id;
begin
  if pool[next_id].valid then
    return next_id;
  endif;
  return 1 - next_id;
end;

function is_sink_next(l: layer_t): boolean;
begin
  return lay[l].enabled & lay[l].sinks_written < SINKS;
end;

function started(): boolean;
begin
  return ap_state = A_STARTED | ap_state = A_LAST_HELD | ap_state = A_REWRITE | ap_state = A_RELEASED;
end;

function started_window(): boolean;
begin
  return started() & (ap_kind = K_WINDOW | ap_kind = K_EVICT);
end;

function op_running(): boolean;
begin
  return pe_state = E_REWRITE | pe_state = E_CLEAR;
end;

function req_ready(l: layer_t): boolean;
begin
  -- gather slots and the coefficient port
  if pool[next_id].valid | coef_left(pool[1 - next_id]) then
    return false;
  endif;

  -- rule 4, window append and evicting append of the requested layer
  if wr_pending & wr_layer = l then
    return false;
  endif;
  if started() & ap_layer = l then
    if ap_state = A_RELEASED & (ap_kind = K_WINDOW | ap_kind = K_EVICT) then
      return false;
    endif;
    if (ap_state = A_LAST_HELD | ap_state = A_REWRITE) & ap_kind = K_EVICT then
      return false;
    endif;
  endif;

  -- rule 5, sink append from its first_wait
  if ap_state = A_HELD & is_sink_next(ap_layer) then
    return false;
  endif;
  if started() & ap_kind = K_SINK then
    return false;
  endif;

  -- rule 6, clear
  return clr_state = C_IDLE;
end;

-- Notify queue

procedure push_notify(k: notify_kind; l: layer_t);
begin
  notify[notify_count].kind := k;
  notify[notify_count].layer := l;
  notify_count := notify_count + 1;
end;

procedure pop_notify();
begin
  for k: 0..NOTIFY_DEPTH-1 do
    if k + 1 < notify_count then
      notify[k] := notify[k + 1];
    endif;
  end;
  undefine notify[notify_count - 1];
  notify_count := notify_count - 1;
end;

-- Beat arrival in the partitions and the sink store

procedure load_beat(b: beat_t);
begin
  assert !wr_pending "write buffer reloaded under a pending bank write";
  write_buffer[b] := ap_token;
  if ap_kind = K_SINK then
    assert !any_sink_reads_left() "sink store write meets a gather's sink reads";
    sink_store[ap_layer][ap_sink][b] := ap_gen;
  endif;
end;

-- Partition and sink store commands

procedure write_row(l: layer_t; i: index_t; r: beat_t; gen: gen_t; token: gen_t);
var p: count_t;
begin
  -- write buffer still holds the token
  for b: beat_t do
    assert !isundefined(write_buffer[b]) "write buffer empty at a bank write";
    assert write_buffer[b] = token "write buffer overwritten before its bank write";
  end;

  -- no accepted gather still has to read the old token
  for g: gather_id do
    p := position_of(pool[g], l, i);
    if p < LENGTH then
      if pool[g].want_gen[p] != gen then
        assert pool[g].issued > p * BEATS + r "slot overwritten before an accepted gather read it";
      endif;
    endif;
  end;

  bank[l][i][r] := gen;
end;

procedure check_order(id: gather_id; k: beats_t);
begin
  assert id = older_id() | pool[older_id()].issued = beats_of(pool[older_id()])
    "beats of two gathers interleaved";
  assert pool[id].issued = k "beat out of order";
end;

procedure read_row(id: gather_id; l: layer_t; i: index_t; r: beat_t);
var p: count_t;
var h: crow_t;
begin
  p := position_of(pool[id], l, i);
  assert p < LENGTH "read of a slot outside the snapshot";
  check_order(id, p * BEATS + r);

  -- token as of acceptance
  assert !isundefined(bank[l][i][r]) "read of a row never written";
  assert bank[l][i][r] = pool[id].want_gen[p] "read returns another token";

  -- coefficients as of acceptance
  h := r * COEF_ROWS / BEATS;
  assert !isundefined(coef_bank[id][h].layer) "coefficient row not loaded";
  assert coef_bank[id][h].layer = pool[id].layer "coefficients of another layer";
  assert !isundefined(coef_bank[id][h].gen) "coefficients never written since reset";
  assert coef_bank[id][h].gen = pool[id].want_coef "coefficients of another offset";
end;

procedure read_sink(id: gather_id; l: layer_t; j: sink_t; q: beat_t);
begin
  assert j < pool[id].sinks "read of a sink outside the snapshot";
  check_order(id, window_beats(pool[id]) + j * BEATS + q);
  assert !isundefined(sink_store[l][j][q]) "read of a sink never written";
  assert sink_store[l][j][q] = pool[id].want_sink[j] "sink read returns another token";
end;

-- Idle fields

procedure tidy();
var referenced: boolean;
var pending: boolean;
var equal: boolean;
var in_gather: array [layer_t] of array [index_t] of boolean;
var saved: gather_rec;
var saved_bank: array [crow_t] of coef_rec;
begin
  -- finished gathers
  for g: gather_id do
    if pool[g].valid & pool[g].issued = beats_of(pool[g]) & pool[g].coef_done = COEF_ROWS then
      pool[g].valid := false;
    endif;
    if !pool[g].valid then
      undefine pool[g];
      pool[g].valid := false;
      undefine coef_bank[g];
    endif;
  end;

  -- keep the older gather in entry 0; the entry number only names a coefficient bank
  if pool[1].valid & (!pool[0].valid | next_id = 1) then
    saved := pool[0];
    saved_bank := coef_bank[0];
    pool[0] := pool[1];
    coef_bank[0] := coef_bank[1];
    pool[1] := saved;
    coef_bank[1] := saved_bank;
  endif;
  next_id := (pool[0].valid & !pool[1].valid ? 1 : 0);

  -- slots in accepted gathers
  for l: layer_t do
    for i: index_t do
      in_gather[l][i] := false;
    end;
  end;
  for g: gather_id do
    if pool[g].valid & !pool[g].empty then
      for p: index_t do
        if p < pool[g].count then
          in_gather[pool[g].layer][(pool[g].oldest + p) % LENGTH] := true;
        endif;
      end;
    endif;
  end;

  -- window slots
  for l: layer_t do
    for i: index_t do
      referenced := in_gather[l][i];
      pending := (wr_pending & wr_layer = l & wr_index = i)
                 | (started_window() & ap_layer = l & ap_index = i);
      if !referenced & !pending then
        if !exists p: index_t do p < lay[l].count & window_index(lay[l].head, lay[l].count, p) = i end then
          undefine slot_gen[l][i];
          undefine bank[l][i];
        elsif !isundefined(slot_gen[l][i]) then
          equal := true;
          for r: beat_t do
            if isundefined(bank[l][i][r]) then
              equal := false;
            elsif bank[l][i][r] != slot_gen[l][i] then
              equal := false;
            endif;
          end;
          if equal then
            slot_gen[l][i] := 0;
            for r: beat_t do
              bank[l][i][r] := 0;
            end;
          endif;
        endif;
      endif;
    end;
  end;

  -- sinks
  for l: layer_t do
    for j: sink_t do
      referenced := exists g: gather_id do pool[g].valid & pool[g].layer = l & j < pool[g].sinks end;
      pending := started() & ap_kind = K_SINK & ap_layer = l & ap_sink = j;
      if !referenced & !pending then
        if j >= lay[l].sinks_written then
          undefine sink_gen[l][j];
          undefine sink_store[l][j];
        elsif !isundefined(sink_gen[l][j]) then
          equal := true;
          for b: beat_t do
            if isundefined(sink_store[l][j][b]) then
              equal := false;
            elsif sink_store[l][j][b] != sink_gen[l][j] then
              equal := false;
            endif;
          end;
          if equal then
            sink_gen[l][j] := 0;
            for b: beat_t do
              sink_store[l][j][b] := 0;
            end;
          endif;
        endif;
      endif;
    end;
  end;

  -- coefficients
  for l: layer_t do
    referenced := exists g: gather_id do pool[g].valid & pool[g].layer = l end;
    pending := (op_running() & pe_layer = l)
               | (started() & ap_kind = K_EVICT & ap_layer = l)
               | (clr_state = C_RUNNING & clr_layer = l);
    if !referenced & !pending then
      if isundefined(coef_gen[l]) then
        undefine coef_sram[l];
      elsif !isundefined(coef_sram[l]) then
        if coef_sram[l] = coef_gen[l] then
          coef_gen[l] := 0;
          coef_sram[l] := 0;
        endif;
      endif;
    endif;
  end;

  -- control fields
  if !started_window() & !wr_pending then
    undefine write_buffer;
  endif;
  if ap_state = A_IDLE then
    undefine ap_layer;
  endif;
  if !started() then
    undefine ap_kind;
    undefine ap_index;
    undefine ap_sink;
    undefine ap_gen;
    undefine ap_token;
  endif;
  if !wr_pending then
    undefine wr_layer;
    undefine wr_index;
    undefine wr_rows;
    undefine wr_gen;
    undefine wr_token;
  endif;
  if clr_state = C_IDLE then
    undefine clr_layer;
  endif;
  if clr_state != C_RUNNING then
    undefine clr_gen;
  endif;
  if !op_running() then
    undefine pe_layer;
    undefine pe_gen;
  endif;
  if ing_state = I_FIRST then
    undefine ing_layer;
  endif;
  if !app_valid | app_beat != 0 then
    undefine app_layer;
  endif;
end;

-- Core reset, also the start state

procedure core_reset();
begin
  ing_state := I_FIRST;
  undefine notify;
  notify_count := 0;
  for l: layer_t do
    lay[l].enabled := false;
    lay[l].head := 0;
    lay[l].count := 0;
    lay[l].sinks_written := 0;
  end;
  ap_state := A_IDLE;
  wr_pending := false;
  for g: gather_id do
    pool[g].valid := false;
  end;
  next_id := 0;
  clr_state := C_IDLE;
  release := R_NONE;
  pe_state := E_IDLE;

  -- contents survive but stay unused until a clear
  undefine slot_gen;
  undefine bank;
  undefine sink_gen;
  undefine sink_store;
  undefine coef_gen;
  undefine coef_sram;
  undefine coef_bank;
  tidy();
end;

startstate "reset"
begin
  app_valid := false;
  app_beat := 0;
  core_reset();
end;

-- Appender

ruleset l: layer_t do
  rule "appender presents a first beat"
    !app_valid & app_beat = 0
  ==>
  begin
    app_valid := true;
    app_layer := l;
    tidy();
  end;
end;

rule "appender presents a later beat"
  !app_valid & app_beat != 0
==>
begin
  app_valid := true;
  tidy();
end;

-- Ingress

rule "ingress holds a first beat"
  app_valid & app_beat = 0 & ing_state = I_FIRST & notify_count < NOTIFY_DEPTH
==>
begin
  ing_state := I_HOLD_FIRST;
  ing_layer := app_layer;
  push_notify(N_FIRST_WAIT, app_layer);
  tidy();
end;

rule "ingress discards a beat without app_first"
  app_valid & app_beat != 0 & ing_state = I_FIRST
==>
begin
  app_valid := false;
  app_beat := (app_beat + 1) % BEATS;
  tidy();
end;

rule "ingress holds a last beat"
  app_valid & ing_state = I_LAST & notify_count < NOTIFY_DEPTH
==>
begin
  assert app_beat = BEATS - 1 "ingress and appender out of step";
  ing_state := I_HOLD_LAST;
  push_notify(N_LAST_WAIT, ing_layer);
  tidy();
end;

rule "ingress takes rel_first"
  release = R_FIRST
==>
begin
  assert ing_state = I_HOLD_FIRST "rel_first while no first beat is held";
  assert app_valid & app_beat = 0 "held first beat not presented";
  ap_token := (wr_pending ? flip(wr_token) : 0);
  load_beat(0);
  app_valid := false;
  app_beat := 1;
  ing_state := I_LAST;
  release := R_NONE;
  tidy();
end;

rule "ingress takes rel_last"
  release = R_LAST & notify_count < NOTIFY_DEPTH
==>
begin
  assert ing_state = I_HOLD_LAST "rel_last while no last beat is held";
  load_beat(BEATS - 1);
  app_valid := false;
  app_beat := 0;
  ing_state := I_FIRST;
  push_notify(N_LAST_DONE, ing_layer);
  release := R_NONE;
  tidy();
end;

-- Gather requester, with the snapshot of the next cycle

ruleset l: layer_t do
  rule "gather request accepted"
    req_ready(l)
  ==>
  begin
    -- a waiting append must not be starved by a stream of gathers
    assert !(ap_state = A_HELD & is_sink_next(ap_layer)) "gather accepted while a sink append waits";
    assert !((ap_state = A_LAST_HELD | ap_state = A_REWRITE) & ap_kind = K_EVICT & ap_layer = l)
      "gather of its layer accepted while an evicting append waits";

    alias g: pool[next_id] do
      g.valid := true;
      g.layer := l;
      g.coef_done := 0;
      g.issued := 0;
      g.empty := !lay[l].enabled | (lay[l].count = 0 & lay[l].sinks_written = 0);
      if g.empty then
        g.count := 0;
        g.sinks := 0;
      else
        g.count := lay[l].count;
        g.sinks := lay[l].sinks_written;
        g.oldest := window_index(lay[l].head, lay[l].count, 0);
        for p: index_t do
          if p < lay[l].count then
            g.want_gen[p] := slot_gen[l][window_index(lay[l].head, lay[l].count, p)];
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
    end;
    next_id := 1 - next_id;
    tidy();
  end;
end;

-- Register writes and table accesses

ruleset l: layer_t do
  rule "register clear"
    clr_state = C_IDLE
  ==>
  begin
    clr_state := C_PENDING;
    clr_layer := l;
    tidy();
  end;
end;

rule "table access starts"
  pe_state = E_IDLE
==>
begin
  pe_state := E_TABLE;
  tidy();
end;

rule "table access ends"
  pe_state = E_TABLE
==>
begin
  pe_state := E_IDLE;
  tidy();
end;

rule "core reset"
  true
==>
begin
  core_reset();
end;

-- Ring controller, notify

rule "ring controller takes first_wait"
  notify_count > 0 & notify[0].kind = N_FIRST_WAIT
==>
begin
  assert ap_state = A_IDLE "first_wait while an append is in progress";
  ap_state := A_HELD;
  ap_layer := notify[0].layer;
  pop_notify();
  tidy();
end;

rule "ring controller takes last_wait"
  notify_count > 0 & notify[0].kind = N_LAST_WAIT
==>
begin
  assert ap_state = A_STARTED "last_wait without a started token";
  assert ap_layer = notify[0].layer "last_wait for another layer";
  ap_state := A_LAST_HELD;
  pop_notify();
  tidy();
end;

rule "ring controller takes last_done"
  notify_count > 0 & notify[0].kind = N_LAST_DONE
==>
begin
  assert ap_state = A_RELEASED "last_done without a released last beat";
  assert ap_layer = notify[0].layer "last_done for another layer";

  -- commit
  switch ap_kind
  case K_SINK:
    lay[ap_layer].sinks_written := lay[ap_layer].sinks_written + 1;
    sink_gen[ap_layer][ap_sink] := ap_gen;
  case K_WINDOW, K_EVICT:
    slot_gen[ap_layer][ap_index] := ap_gen;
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
    wr_token := ap_token;
  else
  endswitch;
  ap_state := A_IDLE;
  pop_notify();
  tidy();
end;

-- Ring controller, releases

rule "ring controller releases a first beat"
  ap_state = A_HELD & !wr_pending & release = R_NONE
  & !(clr_state != C_IDLE & clr_layer = ap_layer)
  & !(is_sink_next(ap_layer) & any_sink_reads_left())
==>
begin
  -- decide the outcome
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
    ap_gen := next_gen(slot_gen[ap_layer][ap_index]);
  endif;
  ap_state := A_STARTED;
  release := R_FIRST;
  tidy();
end;

rule "ring controller releases a last beat"
  ap_state = A_LAST_HELD & ap_kind != K_EVICT & release = R_NONE
==>
begin
  ap_state := A_RELEASED;
  release := R_LAST;
  tidy();
end;

rule "ring controller starts a rewrite"
  ap_state = A_LAST_HELD & ap_kind = K_EVICT & !layer_coef_left(ap_layer) & pe_state = E_IDLE
==>
begin
  pe_state := E_REWRITE;
  pe_layer := ap_layer;
  pe_gen := flip(coef_gen[ap_layer]);
  ap_state := A_REWRITE;
  tidy();
end;

rule "ring controller releases an evicting last beat"
  ap_state = A_REWRITE & pe_state != E_REWRITE & release = R_NONE
==>
begin
  ap_state := A_RELEASED;
  release := R_LAST;
  tidy();
end;

-- Ring controller, write scheduler

rule "ring controller issues a write row"
  wr_pending
  & !slot_unread(pool[0], wr_layer, wr_index)
  & !slot_unread(pool[1], wr_layer, wr_index)
==>
begin
  write_row(wr_layer, wr_index, wr_rows, wr_gen, wr_token);
  wr_rows := wr_rows + 1;
  if wr_rows = BEATS then
    wr_pending := false;
  endif;
  tidy();
end;

-- Ring controller, gathers

-- A table access does not use the coefficient SRAM, so it does not hold the reads back.
ruleset g: gather_id do
  rule "ring controller broadcasts a coefficient row"
    coef_left(pool[g]) & !(g != older_id() & coef_left(pool[older_id()]))
    & coef_port_free(pool[g].layer)
  ==>
  var h: crow_t;
  begin
    h := pool[g].coef_done;
    coef_bank[g][h].layer := pool[g].layer;
    if isundefined(coef_sram[pool[g].layer]) then
      undefine coef_bank[g][h].gen;
    else
      coef_bank[g][h].gen := coef_sram[pool[g].layer];
    endif;
    pool[g].coef_done := h + 1;
    tidy();
  end;

  rule "ring controller issues a beat"
    pool[g].valid & pool[g].issued < beats_of(pool[g])
    & !(g != older_id() & pool[older_id()].issued < beats_of(pool[older_id()]))
    & (pool[g].issued >= window_beats(pool[g]) | pool[g].coef_done = COEF_ROWS)
  ==>
  var k: beats_t;
  begin
    k := pool[g].issued;
    if pool[g].empty then
      check_order(g, 0);
    elsif k < window_beats(pool[g]) then
      read_row(g, pool[g].layer, (pool[g].oldest + k / BEATS) % LENGTH, k % BEATS);
    else
      read_sink(g, pool[g].layer, (k - window_beats(pool[g])) / BEATS, (k - window_beats(pool[g])) % BEATS);
    endif;
    pool[g].issued := k + 1;
    tidy();
  end;
end;

-- Ring controller, clear

-- A clear also waits for the coefficient reads of a gather without tokens.
rule "ring controller starts a clear"
  clr_state = C_PENDING & !(started() & ap_layer = clr_layer)
  & !any_reads_left() & !any_coef_left() & pe_state = E_IDLE
==>
begin
  clr_gen := next_gen(coef_gen[clr_layer]);
  pe_state := E_CLEAR;
  pe_layer := clr_layer;
  pe_gen := clr_gen;
  clr_state := C_RUNNING;
  tidy();
end;

rule "ring controller applies a clear"
  clr_state = C_RUNNING & pe_state != E_CLEAR
==>
begin
  lay[clr_layer].enabled := true;
  lay[clr_layer].head := 0;
  lay[clr_layer].count := 0;
  lay[clr_layer].sinks_written := 0;
  coef_gen[clr_layer] := clr_gen;
  clr_state := C_IDLE;
  tidy();
end;

-- Phase engine

rule "phase engine finishes an operation"
  op_running()
==>
begin
  coef_sram[pe_layer] := pe_gen;
  pe_state := E_IDLE;
  tidy();
end;

-- Ownership

invariant "coefficient rows of a layer owned by a gather from acceptance to its last row"
  forall g: gather_id do coef_left(pool[g]) -> coef_port_free(pool[g].layer) end;

-- Progress

liveness "everything finishes"
  ing_state = I_FIRST & !app_valid & ap_state = A_IDLE & !wr_pending
  & !pool[0].valid & !pool[1].valid & clr_state = C_IDLE & pe_state = E_IDLE
  & release = R_NONE & notify_count = 0;

-- Situations the run must reach

cover "write row waits for a gather to read the slot"
  wr_pending & (slot_unread(pool[0], wr_layer, wr_index) | slot_unread(pool[1], wr_layer, wr_index));

cover "sink append waits for sink reads"
  ap_state = A_HELD & is_sink_next(ap_layer) & any_sink_reads_left();

cover "rewrite waits for coefficient reads of its layer"
  ap_state = A_LAST_HELD & ap_kind = K_EVICT & layer_coef_left(ap_layer);

cover "coefficient row of another layer read during a rewrite"
  pe_state = E_REWRITE & exists g: gather_id do coef_left(pool[g]) & pool[g].layer != pe_layer end;

cover "rewrite waits for a table access"
  ap_state = A_LAST_HELD & ap_kind = K_EVICT & pe_state = E_TABLE;

cover "clear waits for reads"
  clr_state = C_PENDING & any_reads_left();

cover "first beat held by a clear of its layer"
  ap_state = A_HELD & clr_state != C_IDLE & clr_layer = ap_layer;

cover "beat discarded after a core reset"
  app_valid & app_beat != 0 & ing_state = I_FIRST;

cover "two gathers in flight"
  pool[0].valid & pool[1].valid;
