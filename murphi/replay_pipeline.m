-- ============================================================================
-- replay_pipeline.m
-- Replay pipeline with window and color cache, cycle by cycle
-- ============================================================================

-- Sizes
const
  PIXELS   : 6;       -- pixels of one image
  WINDOW   : 4;       -- residual pixels the window holds
  COLORS   : 3;
  ENTRIES  : 4;       -- cache entries, bank = low index bit
  PENDING  : 2;       -- pending inserts per bank
  TOKENS   : 2;       -- token lookahead of replay
  MAX_COPY : 3;
  FORWARD  : true;    -- replay forwards pixels not yet written to the window
  CLEARED  : true;    -- the cache is cleared before every image

type
  pos_t     : 0..PIXELS-1;
  count_t   : 0..PIXELS;
  color_t   : 0..COLORS-1;
  index_t   : 0..ENTRIES-1;
  bank_t    : 0..1;
  lane_t    : 0..1;
  length_t  : 0..MAX_COPY;
  kind_t    : enum { LITERAL, COPY, CACHE };

  token_t : record
    kind   : kind_t;
    color  : color_t;
    dist   : 1..MAX_COPY;
    index  : index_t;
    left   : length_t;
  end;

  slot_t : record
    valid  : boolean;
    pos    : pos_t;
    kind   : kind_t;
    color  : color_t;
    source : pos_t;
    index  : index_t;
  end;

  done_t : record
    valid  : boolean;
    pos    : pos_t;
    color  : color_t;
    insert : boolean;
  end;

  pend_t : record
    valid  : boolean;
    index  : index_t;
    color  : color_t;
  end;

var
  -- decoder side and the golden image
  golden        : array [pos_t] of color_t;
  golden_cache  : array [index_t] of color_t;
  golden_valid  : array [index_t] of boolean;
  decoded       : count_t;
  token_queue   : array [0..TOKENS-1] of token_t;
  token_count   : 0..TOKENS;

  -- pipeline
  expand_pos    : count_t;
  stage_a       : array [lane_t] of slot_t;
  stage_b       : array [lane_t] of done_t;
  stage_c       : array [lane_t] of done_t;
  lookup_wait   : boolean;

  -- window, lane and cache
  window        : array [pos_t] of color_t;
  written       : count_t;
  lane_pos      : count_t;
  cache_bank    : array [index_t] of color_t;
  cache_valid   : array [index_t] of boolean;
  pending       : array [bank_t] of array [0..PENDING-1] of pend_t;

-- ----------------------------------------------------------------------------
-- Procedures and functions
-- ----------------------------------------------------------------------------

-- Colors 0 and 1 share bank 0 under different indices, as a dither can.
function hash(color : color_t) : index_t;
begin
  if color = 0 then return 0; endif;
  if color = 1 then return 2; endif;
  return 1;
end;

function bank_of(index : index_t) : bank_t;
begin
  return index % 2;
end;

procedure golden_pixel(color : color_t);
begin
  golden[decoded] := color;
  golden_cache[hash(color)] := color;
  golden_valid[hash(color)] := true;
  decoded := decoded + 1;
end;

procedure clear_slot(var slot : slot_t);
begin
  slot.valid := false;
  undefine slot.pos;
  undefine slot.kind;
  undefine slot.color;
  undefine slot.source;
  undefine slot.index;
end;

procedure clear_done(var done : done_t);
begin
  done.valid := false;
  undefine done.pos;
  undefine done.color;
  undefine done.insert;
end;

-- ----------------------------------------------------------------------------
-- Pass 1 delivers tokens in any cycle
-- ----------------------------------------------------------------------------

ruleset color : color_t do
  rule "literal token"
    token_count < TOKENS & decoded < PIXELS
  ==>
  begin
    token_queue[token_count].kind := LITERAL;
    token_queue[token_count].color := color;
    undefine token_queue[token_count].dist;
    undefine token_queue[token_count].index;
    token_queue[token_count].left := 1;
    token_count := token_count + 1;
    golden_pixel(color);
  end;
endruleset;

ruleset dist : 1..MAX_COPY; length : 1..MAX_COPY do
  rule "copy token"
    token_count < TOKENS & dist <= decoded & decoded + length <= PIXELS
  ==>
  begin
    token_queue[token_count].kind := COPY;
    undefine token_queue[token_count].color;
    token_queue[token_count].dist := dist;
    undefine token_queue[token_count].index;
    token_queue[token_count].left := length;
    token_count := token_count + 1;
    for i : 1..MAX_COPY do
      if i <= length then
        golden_pixel(golden[decoded - dist]);
      endif;
    endfor;
  end;
endruleset;

ruleset index : index_t do
  rule "cache token"
    token_count < TOKENS & decoded < PIXELS & golden_valid[index]
  ==>
  begin
    token_queue[token_count].kind := CACHE;
    undefine token_queue[token_count].color;
    undefine token_queue[token_count].dist;
    token_queue[token_count].index := index;
    token_queue[token_count].left := 1;
    token_count := token_count + 1;
    golden_pixel(golden_cache[index]);
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- One clock cycle of replay
-- ----------------------------------------------------------------------------

ruleset lane_reads : boolean do
  rule "clock"
    lane_pos < PIXELS
  ==>
  var
    stall       : boolean;
    need        : array [bank_t] of 0..2;
    room        : array [bank_t] of 0..PENDING;
    next_b      : array [lane_t] of done_t;
    next_a      : array [lane_t] of slot_t;
    value       : color_t;
    found       : boolean;
    lookup_bank : array [bank_t] of boolean;
    merged      : boolean;
    placed      : boolean;
    slot_lookup : boolean;
    cache_slot  : boolean;
  begin
    -- window backpressure and pending-insert room
    stall := false;
    for l : lane_t do
      if stage_c[l].valid & stage_c[l].pos >= lane_pos + WINDOW then
        stall := true;
      endif;
    endfor;
    for k : bank_t do
      need[k] := 0;
      room[k] := 0;
      for e : 0..PENDING-1 do
        if !pending[k][e].valid then room[k] := room[k] + 1; endif;
      endfor;
    endfor;
    for l : lane_t do
      if stage_b[l].valid & stage_b[l].insert then
        need[bank_of(hash(stage_b[l].color))] := need[bank_of(hash(stage_b[l].color))] + 1;
      endif;
    endfor;
    for k : bank_t do
      if need[k] > room[k] then stall := true; endif;
    endfor;
    for k : bank_t do lookup_bank[k] := false; endfor;

    if !stall then
      -- window write
      for l : lane_t do
        if stage_c[l].valid then
          if stage_c[l].pos != written then
            error "window written out of order";
          endif;
          if stage_c[l].color != golden[stage_c[l].pos] then
            error "residual differs from the golden image";
          endif;
          window[stage_c[l].pos] := stage_c[l].color;
          written := written + 1;
        endif;
      endfor;

      -- resolve stage A: youngest source first
      for l : lane_t do
        clear_done(next_b[l]);
        if stage_a[l].valid then
          found := false;
          if stage_a[l].kind = LITERAL then
            value := stage_a[l].color;
            found := true;
          elsif stage_a[l].kind = COPY then
            if l = 1 & stage_a[0].valid & stage_a[0].pos = stage_a[1].source & FORWARD then
              value := next_b[0].color;
              found := true;
            endif;
            for m : lane_t do
              if !found & stage_b[1-m].valid & stage_b[1-m].pos = stage_a[l].source & FORWARD then
                value := stage_b[1-m].color;
                found := true;
              endif;
            endfor;
            for m : lane_t do
              if !found & stage_c[1-m].valid & stage_c[1-m].pos = stage_a[l].source & FORWARD then
                value := stage_c[1-m].color;
                found := true;
              endif;
            endfor;
            if !found then
              value := window[stage_a[l].source];
              found := true;
            endif;
          else
            lookup_bank[bank_of(stage_a[l].index)] := true;
            if l = 1 & stage_a[0].valid & next_b[0].insert & hash(next_b[0].color) = stage_a[1].index then
              value := next_b[0].color;
              found := true;
            endif;
            for m : lane_t do
              if !found & stage_b[1-m].valid & stage_b[1-m].insert & hash(stage_b[1-m].color) = stage_a[l].index then
                value := stage_b[1-m].color;
                found := true;
              endif;
            endfor;
            for e : 0..PENDING-1 do
              if !found & pending[bank_of(stage_a[l].index)][e].valid
                 & pending[bank_of(stage_a[l].index)][e].index = stage_a[l].index then
                value := pending[bank_of(stage_a[l].index)][e].color;
                found := true;
              endif;
            endfor;
            if !found then
              if !cache_valid[stage_a[l].index] then
                error "lookup of an empty cache entry";
              endif;
              value := cache_bank[stage_a[l].index];
              found := true;
            endif;
          endif;
          next_b[l].valid := true;
          next_b[l].pos := stage_a[l].pos;
          next_b[l].color := value;
          next_b[l].insert := !(stage_a[l].kind = CACHE & hash(value) = stage_a[l].index);
        endif;
      endfor;

      -- cache inserts from stage B, merged by index
      for l : lane_t do
        if stage_b[l].valid & stage_b[l].insert then
          merged := false;
          for e : 0..PENDING-1 do
            if !merged & pending[bank_of(hash(stage_b[l].color))][e].valid
               & pending[bank_of(hash(stage_b[l].color))][e].index = hash(stage_b[l].color) then
              pending[bank_of(hash(stage_b[l].color))][e].color := stage_b[l].color;
              merged := true;
            endif;
          endfor;
          placed := merged;
          for e : 0..PENDING-1 do
            if !placed & !pending[bank_of(hash(stage_b[l].color))][e].valid then
              pending[bank_of(hash(stage_b[l].color))][e].valid := true;
              pending[bank_of(hash(stage_b[l].color))][e].index := hash(stage_b[l].color);
              pending[bank_of(hash(stage_b[l].color))][e].color := stage_b[l].color;
              placed := true;
            endif;
          endfor;
        endif;
      endfor;

      -- expand up to two pixels across token boundaries
      slot_lookup := false;
      for l : lane_t do
        clear_slot(next_a[l]);
        cache_slot := token_count > 0 & expand_pos < PIXELS;
        if cache_slot then
          cache_slot := token_queue[0].kind = CACHE;
        endif;
        if token_count > 0 & expand_pos < PIXELS & !(cache_slot & (lookup_wait | slot_lookup)) then
          next_a[l].valid := true;
          next_a[l].pos := expand_pos;
          next_a[l].kind := token_queue[0].kind;
          if token_queue[0].kind = LITERAL then
            next_a[l].color := token_queue[0].color;
          elsif token_queue[0].kind = COPY then
            next_a[l].source := expand_pos - token_queue[0].dist;
          else
            next_a[l].index := token_queue[0].index;
            slot_lookup := true;
          endif;
          expand_pos := expand_pos + 1;
          token_queue[0].left := token_queue[0].left - 1;
          if token_queue[0].left = 0 then
            for t : 0..TOKENS-2 do
              if t + 1 < token_count then
                token_queue[t] := token_queue[t+1];
              else
                undefine token_queue[t];
              endif;
            endfor;
            undefine token_queue[TOKENS-1];
            token_count := token_count - 1;
          endif;
        endif;
      endfor;
      lookup_wait := slot_lookup;

      stage_c := stage_b;
      stage_b := next_b;
      stage_a := next_a;
    endif;

    -- pending inserts drain where the bank is not read
    for k : bank_t do
      if !lookup_bank[k] & pending[k][0].valid then
        cache_bank[pending[k][0].index] := pending[k][0].color;
        cache_valid[pending[k][0].index] := true;
        for e : 0..PENDING-2 do
          pending[k][e] := pending[k][e+1];
        endfor;
        pending[k][PENDING-1].valid := false;
        undefine pending[k][PENDING-1].index;
        undefine pending[k][PENDING-1].color;
      endif;
    endfor;

    -- lane reads its residual
    if lane_reads & lane_pos < written then
      if window[lane_pos] != golden[lane_pos] then
        error "lane read a wrong residual";
      endif;
      lane_pos := lane_pos + 1;
    endif;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Image boundary: the cache and pending inserts are cleared
-- ----------------------------------------------------------------------------

-- Every image starts from an all-zero cache, as the WebP lossless format
-- defines it, so an index may be looked up before anything was inserted.
procedure start_image(clear_cache : boolean);
begin
  for p : pos_t do
    undefine golden[p];
    undefine window[p];
  endfor;
  for i : index_t do
    golden_cache[i] := 0;
    golden_valid[i] := true;
    if clear_cache then
      cache_bank[i] := 0;
      cache_valid[i] := true;
    endif;
  endfor;
  decoded := 0;
  for t : 0..TOKENS-1 do undefine token_queue[t]; endfor;
  token_count := 0;
  expand_pos := 0;
  for l : lane_t do
    clear_slot(stage_a[l]);
    clear_done(stage_b[l]);
    clear_done(stage_c[l]);
  endfor;
  lookup_wait := false;
  written := 0;
  lane_pos := 0;
  for k : bank_t do
    for e : 0..PENDING-1 do
      pending[k][e].valid := false;
      undefine pending[k][e].index;
      undefine pending[k][e].color;
    endfor;
  endfor;
end;

rule "image ends"
  lane_pos = PIXELS
==>
begin
  start_image(CLEARED);
end;

-- The cache banks hold an earlier image's colors at the first start.
startstate "first image"
begin
  for i : index_t do
    cache_bank[i] := 1;
    cache_valid[i] := true;
  endfor;
  start_image(true);
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "window never overwrites an unread residual"
  written <= lane_pos + WINDOW;

invariant "pixels leave in stream order"
  lane_pos <= written & written <= expand_pos;
