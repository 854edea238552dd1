-- ----------------------------------------------------------------------------
-- order_slots.m
-- Record order and staging slot ownership
-- ----------------------------------------------------------------------------

-- Sizes
const
  LANES     : 3;
  SLOTS     : 3;
  QUEUE_SIZE : 3;
  WORDS     : 2;
  DMA_DEPTH : 1;
  DCT_DEPTH : 1;
  SEQ_RANGE : 4;

type
  lane_t   : scalarset(LANES);
  slot_t   : scalarset(SLOTS);
  word_t   : 0..WORDS-1;
  seq_t    : 0..SEQ_RANGE-1;
  kind_t   : enum { MASK, DCT };

  lane_state_t : enum { L_IDLE, L_NEED_SLOT, L_WRITE, L_DONE };
  slot_state_t : enum { S_FREE, S_WRITE, S_FULL, S_QUEUED, S_READ };

  block_t : record
    kind : kind_t;
    seq  : seq_t;
    sof  : boolean;
  end;

  lane_rec_t : record
    state     : lane_state_t;
    block     : block_t;
    slot      : slot_t;
    word      : word_t;
    grant     : boolean;
    grant_slot : slot_t;
    out_valid : boolean;
    out       : block_t;
    out_slot  : slot_t;
  end;

  slot_rec_t : record
    state : slot_state_t;
    owner : lane_t;
    data  : array [word_t] of seq_t;
  end;

  order_entry_t : record
    lane : lane_t;
    sof  : boolean;
    seq  : seq_t;
  end;

  code_entry_t : record
    frame : boolean;
    block : block_t;
  end;

  beat_t : record
    data : seq_t;
    word : word_t;
    slot : slot_t;
  end;

var
  lanes      : array [lane_t] of lane_rec_t;
  slots      : array [slot_t] of slot_rec_t;
  next_seq   : seq_t;

  order_queue : array [0..QUEUE_SIZE-1] of order_entry_t;
  order_count : 0..QUEUE_SIZE;
  frame_sent  : boolean;

  read_queue : array [0..SLOTS-1] of slot_t;
  read_count : 0..SLOTS;
  read_word  : word_t;

  dct_fifo  : array [0..DCT_DEPTH-1] of beat_t;
  dct_count : 0..DCT_DEPTH;

  dma_fifo  : array [0..DMA_DEPTH-1] of code_entry_t;
  dma_count : 0..DMA_DEPTH;

  -- Checker state: what the DMA receiver and DCT encoder expect next
  dma_expect   : seq_t;
  dma_frame    : boolean;
  dct_expect   : array [0..SLOTS-1] of seq_t;
  dct_expect_count : 0..SLOTS;
  dct_word     : word_t;
  draining     : boolean;

-- Helpers
function slot_refs(s : slot_t) : 0..LANES * 3 + SLOTS + DCT_DEPTH;
var n : 0..LANES * 3 + SLOTS + DCT_DEPTH;
begin
  n := 0;
  for l : lane_t do
    if (lanes[l].state = L_WRITE | (lanes[l].state = L_DONE & lanes[l].block.kind = DCT))
       & lanes[l].slot = s then
      n := n + 1;
    end;
    if lanes[l].grant & lanes[l].grant_slot = s then
      n := n + 1;
    end;
    if lanes[l].out_valid & lanes[l].out.kind = DCT & lanes[l].out_slot = s then
      n := n + 1;
    end;
  end;
  for i : 0..SLOTS-1 do
    if i < read_count then
      if read_queue[i] = s then
        n := n + 1;
      end;
    end;
  end;
  for i : 0..DCT_DEPTH-1 do
    if i < dct_count then
      if dct_fifo[i].slot = s & dct_fifo[i].word = WORDS-1 then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

procedure pop_order_queue();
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

procedure pop_read_queue();
begin
  for i : 0..SLOTS-1 do
    if i + 1 < read_count then
      read_queue[i] := read_queue[i+1];
    else
      undefine read_queue[i];
    end;
  end;
  read_count := read_count - 1;
end;

procedure pop_dct_expect();
begin
  for i : 0..SLOTS-1 do
    if i + 1 < dct_expect_count then
      dct_expect[i] := dct_expect[i+1];
    else
      undefine dct_expect[i];
    end;
  end;
  dct_expect_count := dct_expect_count - 1;
end;

procedure push_code(frame : boolean; b : block_t);
begin
  dma_fifo[dma_count].frame := frame;
  if frame then
    undefine dma_fifo[dma_count].block;
  else
    dma_fifo[dma_count].block := b;
  end;
  dma_count := dma_count + 1;
end;

-- Start
startstate "reset"
begin
  for l : lane_t do
    lanes[l].state := L_IDLE;
    undefine lanes[l].block;
    undefine lanes[l].slot;
    undefine lanes[l].word;
    lanes[l].grant := false;
    undefine lanes[l].grant_slot;
    lanes[l].out_valid := false;
    undefine lanes[l].out;
    undefine lanes[l].out_slot;
  end;
  for s : slot_t do
    slots[s].state := S_FREE;
    undefine slots[s].owner;
    undefine slots[s].data;
  end;
  next_seq := 0;
  undefine order_queue;
  order_count := 0;
  frame_sent := false;
  undefine read_queue;
  read_count := 0;
  read_word := 0;
  undefine dct_fifo;
  dct_count := 0;
  undefine dma_fifo;
  dma_count := 0;
  dma_expect := 0;
  dma_frame := false;
  undefine dct_expect;
  dct_expect_count := 0;
  dct_word := 0;
  draining := false;
end;

-- Distributor
-- A frame starts at every wrap of the sequence number, so frame records
-- are checked without a free choice that would double the state space.
ruleset l : lane_t; k : kind_t do
  rule "dispatch block"
    !draining & lanes[l].state = L_IDLE & order_count < QUEUE_SIZE
  ==>
  var sof : boolean;
  begin
    sof := next_seq = 0;
    if k = MASK then
      lanes[l].state := L_DONE;
    else
      lanes[l].state := L_NEED_SLOT;
    end;
    lanes[l].block.kind := k;
    lanes[l].block.seq := next_seq;
    lanes[l].block.sof := sof;
    order_queue[order_count].lane := l;
    order_queue[order_count].sof := sof;
    order_queue[order_count].seq := next_seq;
    order_count := order_count + 1;
    next_seq := (next_seq + 1) % SEQ_RANGE;
  end;
end;

-- Lanes
ruleset l : lane_t do
  rule "lane takes grant"
    lanes[l].grant
  ==>
  begin
    if lanes[l].state != L_NEED_SLOT | lanes[l].out_valid then
      error "slot grant to a lane that is not asking";
    end;
    lanes[l].state := L_WRITE;
    lanes[l].slot := lanes[l].grant_slot;
    lanes[l].word := 0;
    lanes[l].grant := false;
    undefine lanes[l].grant_slot;
  end;

  rule "lane writes word"
    lanes[l].state = L_WRITE
  ==>
  var s : slot_t;
  begin
    s := lanes[l].slot;
    if slots[s].state != S_WRITE | slots[s].owner != l then
      error "write to a slot that the lane does not own";
    end;
    slots[s].data[lanes[l].word] := lanes[l].block.seq;
    if lanes[l].word = WORDS-1 then
      slots[s].state := S_FULL;
      lanes[l].state := L_DONE;
      undefine lanes[l].word;
    else
      lanes[l].word := lanes[l].word + 1;
    end;
  end;

  rule "lane posts record"
    lanes[l].state = L_DONE & !lanes[l].out_valid
  ==>
  begin
    lanes[l].out_valid := true;
    lanes[l].out := lanes[l].block;
    if lanes[l].block.kind = DCT then
      lanes[l].out_slot := lanes[l].slot;
    end;
    lanes[l].state := L_IDLE;
    undefine lanes[l].block;
    undefine lanes[l].slot;
  end;
end;

-- Staging slot pool
ruleset l : lane_t; s : slot_t do
  rule "stage grants slot"
    lanes[l].state = L_NEED_SLOT & !lanes[l].out_valid & !lanes[l].grant
    & slots[s].state = S_FREE
  ==>
  begin
    slots[s].state := S_WRITE;
    slots[s].owner := l;
    lanes[l].grant := true;
    lanes[l].grant_slot := s;
  end;
end;

-- Merger
rule "merger sends frame record"
  order_count > 0 & order_queue[0].sof & !frame_sent & dma_count < DMA_DEPTH
==>
var none : block_t;
begin
  undefine none;
  push_code(true, none);
  frame_sent := true;
end;

ruleset l : lane_t do
  rule "merger takes record"
    order_count > 0 & order_queue[0].lane = l
    & (!order_queue[0].sof | frame_sent)
    & lanes[l].out_valid & dma_count < DMA_DEPTH
    & (lanes[l].out.kind = MASK | read_count < SLOTS)
  ==>
  var s : slot_t;
  begin
    if lanes[l].out.seq != order_queue[0].seq then
      error "record taken does not belong to the block at the head";
    end;
    if lanes[l].out.kind = DCT then
      s := lanes[l].out_slot;
      if slots[s].state != S_FULL then
        error "readout request for a slot that is not full";
      end;
      slots[s].state := S_QUEUED;
      read_queue[read_count] := s;
      read_count := read_count + 1;
      dct_expect[dct_expect_count] := lanes[l].out.seq;
      dct_expect_count := dct_expect_count + 1;
    end;
    push_code(false, lanes[l].out);
    lanes[l].out_valid := false;
    undefine lanes[l].out;
    undefine lanes[l].out_slot;
    pop_order_queue();
    frame_sent := false;
  end;
end;

-- Staging readout
rule "stage reads word"
  read_count > 0 & dct_count < DCT_DEPTH
==>
var s : slot_t;
begin
  s := read_queue[0];
  if slots[s].state != S_QUEUED & slots[s].state != S_READ then
    error "read of a slot that was not queued";
  end;
  if isundefined(slots[s].data[read_word]) then
    error "read of a word that was never written";
  end;
  slots[s].state := S_READ;
  dct_fifo[dct_count].data := slots[s].data[read_word];
  dct_fifo[dct_count].word := read_word;
  dct_fifo[dct_count].slot := s;
  dct_count := dct_count + 1;
  if read_word = WORDS-1 then
    read_word := 0;
    pop_read_queue();
  else
    read_word := read_word + 1;
  end;
end;

-- DCT link, receiver side
rule "dct beat accepted"
  dct_count > 0
==>
var b : beat_t;
begin
  b := dct_fifo[0];
  for i : 0..DCT_DEPTH-1 do
    if i + 1 < dct_count then
      dct_fifo[i] := dct_fifo[i+1];
    else
      undefine dct_fifo[i];
    end;
  end;
  dct_count := dct_count - 1;

  if dct_expect_count = 0 then
    error "DCT beat with no DCT record before it";
  end;
  if b.data != dct_expect[0] | b.word != dct_word then
    error "DCT beat out of order or from another block";
  end;
  if b.word = WORDS-1 then
    if slots[b.slot].state != S_READ then
      error "slot freed while not being read";
    end;
    slots[b.slot].state := S_FREE;
    undefine slots[b.slot].owner;
    undefine slots[b.slot].data;
    pop_dct_expect();
    dct_word := 0;
  else
    dct_word := dct_word + 1;
  end;
end;

-- DMA stream, receiver side
rule "dma word accepted"
  dma_count > 0
==>
var e : code_entry_t;
begin
  e := dma_fifo[0];
  for i : 0..DMA_DEPTH-1 do
    if i + 1 < dma_count then
      dma_fifo[i] := dma_fifo[i+1];
    else
      undefine dma_fifo[i];
    end;
  end;
  dma_count := dma_count - 1;

  if e.frame then
    if dma_frame then
      error "two frame records with no block between";
    end;
    dma_frame := true;
  else
    if e.block.seq != dma_expect then
      error "block record out of dispatch order";
    end;
    if e.block.sof != dma_frame then
      error "frame record not directly before its first block";
    end;
    dma_expect := (dma_expect + 1) % SEQ_RANGE;
    dma_frame := false;
  end;
end;

-- Properties
ruleset s : slot_t do
  invariant "each slot has one owner"
    slot_refs(s) <= 1 & ((slots[s].state = S_FREE) = (slot_refs(s) = 0));
end;

invariant "lane record register matches its lane"
  forall l : lane_t do
    lanes[l].out_valid -> exists i : 0..QUEUE_SIZE-1 do
      i < order_count & order_queue[i].lane = l & order_queue[i].seq = lanes[l].out.seq
    end
  end;

-- Drain check. Input may stop in any state. From then on every run must end
-- with all lanes, queues and slots empty, or the deadlock check fails.
function drained() : boolean;
begin
  return order_count = 0 & dma_count = 0 & dct_count = 0 & read_count = 0
    & forall l : lane_t do lanes[l].state = L_IDLE & !lanes[l].out_valid end
    & forall s : slot_t do slots[s].state = S_FREE end;
end;

rule "input stops"
  !draining
==>
begin
  draining := true;
end;

rule "input resumes after drain"
  draining & drained()
==>
begin
  draining := false;
end;
