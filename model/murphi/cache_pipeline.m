-- ----------------------------------------------------------------------------
-- cache_pipeline.m
-- Lane color cache pipeline against the decoder mirror
-- ----------------------------------------------------------------------------

-- Sizes
const
  ENTRIES     : 2;
  COLORS      : 3;
  PALETTE_MAX : 3;
  QUEUE_SIZE  : 3;

type
  color_t  : 0..COLORS-1;
  index_t  : 0..ENTRIES-1;
  entry_t  : 0..PALETTE_MAX-1;
  count_t  : 1..PALETTE_MAX;
  kind_t   : enum { MASK, DCT };

  phase_t  : enum { P_IDLE, P_LOAD, P_LOOKUP, P_DONE };
  step_t   : enum { READ, CAPTURE, COMPARE, WRITE };
  token_t  : enum { T_FRAME, T_BLOCK };

  block_t : record
    kind      : kind_t;
    cache_en  : boolean;
    new_frame : boolean;
    ncolors   : count_t;
    palette   : array [entry_t] of color_t;
  end;

  record_t : record
    block : block_t;
    hit   : array [entry_t] of boolean;
  end;

  order_entry_t : record
    token    : token_t;
    cache_en : boolean;
  end;

var
  -- Distributor
  started        : boolean;
  new_frame      : boolean;
  frame_cache_en : boolean;
  order_queue    : array [0..QUEUE_SIZE-1] of order_entry_t;
  order_count    : 0..QUEUE_SIZE;

  -- Lane
  phase    : phase_t;
  step     : step_t;
  entry    : entry_t;
  current  : record_t;
  out_valid : boolean;
  out      : record_t;

  -- Cache: SRAM array, its output, the capture register, valid flops
  ram      : array [index_t] of color_t;
  ram_q    : color_t;
  captured : color_t;
  valid    : array [index_t] of boolean;

  -- Decoder mirror
  mirror_ram   : array [index_t] of color_t;
  mirror_valid : array [index_t] of boolean;
  mirror_on    : boolean;

function hash(c : color_t) : index_t;
begin
  return c % ENTRIES;
end;

procedure push_token(t : token_t; cache_en : boolean);
begin
  order_queue[order_count].token := t;
  if t = T_FRAME then
    order_queue[order_count].cache_en := cache_en;
  else
    undefine order_queue[order_count].cache_en;
  end;
  order_count := order_count + 1;
end;

procedure pop_token();
begin
  for i : 0..QUEUE_SIZE-1 do
    if i + 1 < order_count then
      order_queue[i] := order_queue[i+1];
    else
      undefine order_queue[i];
    end;
  end;
  order_count := order_count - 1;
end;

-- Start: SRAM contents are unknown after power-up, valid flops are reset
ruleset a : color_t; b : color_t do
  startstate "reset"
  begin
    started := false;
    new_frame := true;
    undefine frame_cache_en;
    undefine order_queue;
    order_count := 0;

    phase := P_IDLE;
    undefine step;
    undefine entry;
    undefine current;
    out_valid := false;
    undefine out;

    ram[0] := a;
    ram[1] := b;
    undefine ram_q;
    undefine captured;
    for i : index_t do
      valid[i] := false;
      mirror_valid[i] := false;
    end;
    undefine mirror_ram;
    mirror_on := false;
  end;
end;

-- Start of frame on another lane
ruleset en : boolean do
  rule "start of frame elsewhere"
    order_count < QUEUE_SIZE
  ==>
  begin
    started := true;
    new_frame := true;
    frame_cache_en := en;
    push_token(T_FRAME, en);
  end;
end;

-- First beat of a block for this lane. A block that carries the new-frame
-- bit clears the valid bits in this cycle.
ruleset sof : boolean; en : boolean; k : kind_t; n : count_t;
        c0 : color_t; c1 : color_t; c2 : color_t do
  rule "block arrives"
    phase = P_IDLE & (started | sof) & (sof | !en)
    & order_count + (sof ? 2 : 1) <= QUEUE_SIZE
    & (k = MASK | (n = 1 & c0 = 0)) & (n >= 2 | c1 = 0) & (n >= 3 | c2 = 0)
  ==>
  begin
    if sof then
      started := true;
      new_frame := true;
      frame_cache_en := en;
      push_token(T_FRAME, en);
    end;
    push_token(T_BLOCK, false);

    current.block.kind := k;
    current.block.cache_en := frame_cache_en;
    current.block.new_frame := new_frame;
    new_frame := false;
    undefine current.block.palette;
    undefine current.hit;
    if k = MASK then
      current.block.ncolors := n;
      current.block.palette[0] := c0;
      if n >= 2 then
        current.block.palette[1] := c1;
      end;
      if n >= 3 then
        current.block.palette[2] := c2;
      end;
    else
      undefine current.block.ncolors;
    end;

    if current.block.new_frame then
      for i : index_t do
        valid[i] := false;
      end;
    end;
    phase := P_LOAD;
  end;
end;

-- One clock cycle of the lane
rule "lane cycle"
  phase = P_LOAD | phase = P_LOOKUP
==>
var c : color_t;
    h : index_t;
begin
  if phase = P_LOAD then
    if current.block.kind = MASK & current.block.cache_en then
      phase := P_LOOKUP;
      step := READ;
      entry := 0;
    else
      if current.block.kind = MASK then
        for i : entry_t do
          if i < current.block.ncolors then
            current.hit[i] := false;
          end;
        end;
      end;
      phase := P_DONE;
    end;
  else
    c := current.block.palette[entry];
    h := hash(c);
    switch step
    case READ:
      ram_q := ram[h];
      step := CAPTURE;
    case CAPTURE:
      captured := ram_q;
      undefine ram_q;
      step := COMPARE;
    case COMPARE:
      current.hit[entry] := valid[h] & captured = c;
      undefine captured;
      step := WRITE;
    case WRITE:
      if !current.hit[entry] then
        ram[h] := c;
        valid[h] := true;
      end;
      if entry + 1 = current.block.ncolors then
        phase := P_DONE;
        undefine step;
        undefine entry;
      else
        entry := entry + 1;
        step := READ;
      end;
    end;
  end;
end;

rule "lane posts record"
  phase = P_DONE & !out_valid
==>
begin
  out_valid := true;
  out := current;
  undefine current;
  phase := P_IDLE;
end;

-- Merger and decoder
rule "decoder takes frame record"
  order_count > 0 & order_queue[0].token = T_FRAME
==>
begin
  mirror_on := order_queue[0].cache_en;
  for i : index_t do
    mirror_valid[i] := false;
  end;
  undefine mirror_ram;
  pop_token();
end;

rule "decoder takes block record"
  order_count > 0 & order_queue[0].token = T_BLOCK & out_valid
==>
var c : color_t;
    h : index_t;
    expect : boolean;
begin
  if out.block.kind = MASK then
    for i : entry_t do
      if i < out.block.ncolors then
        c := out.block.palette[i];
        h := hash(c);
        expect := mirror_on & mirror_valid[h];
        if expect then
          expect := mirror_ram[h] = c;
        end;
        if out.hit[i] then
          if !mirror_on | !mirror_valid[h] then
            error "index sent for an entry the decoder does not hold";
          end;
          if mirror_ram[h] != c then
            error "index decodes to the wrong color";
          end;
        end;
        if out.hit[i] != expect then
          error "hit pattern differs from the serial lookup";
        end;
        if !out.hit[i] & mirror_on then
          mirror_ram[h] := c;
          mirror_valid[h] := true;
        end;
      end;
    end;
  end;
  out_valid := false;
  undefine out;
  pop_token();
end;
