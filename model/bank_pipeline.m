-- =============================================================================
-- bank_pipeline.m
-- One bank's queue, read, bypass, merge and write
-- =============================================================================
--
-- Model decisions
--
-- One edge of core_clk is one rule. The SRAM samples the queue head at edge
-- t, the read data passes the bypass select and the merge into the
-- write-data register at t+1, and an update's word is written at t+2 in the
-- slot reserved when its read was issued.
--
-- The dispatcher is folded into the environment. It spends a credit for
-- every request and gets it back one edge after the queue frees the entry.
-- The broadcast and slice input registers only delay requests, so requests
-- enter the queue at the edge they are sent, a lookup ahead of an update sent
-- at the same edge.
--
-- The bank holds two groups of two bitmaps with two members each. Updates use
-- every op and mask. Op 11 and parity errors are dropped before the queue and
-- are left out.
--
-- Every lookup carries the entry that the in-order application of all older
-- updates gives, taken when it was sent, and a sequence number. A lookup's
-- entry is checked at the edge its read data is registered.
--
-- Deadlock is checked as a bound: no queue head waits more than the two
-- write slots that can follow it. Groups, bitmaps and members are scalarsets,
-- so symmetric states are explored once.
--
-- Left out: the second bank, the expansion array and copy FIFO (a lookup's
-- data is taken at t+1 without back-pressure), BIST and reset.

const
  GROUPS      : 2;
  MEMBERS     : 2;
  QUEUE_DEPTH : 2;
  SEQUENCES   : 4;

type
  group_t    : scalarset (GROUPS);
  bitmap_t   : scalarset (2);
  member_t   : scalarset (MEMBERS);
  slot_t     : 0 .. QUEUE_DEPTH - 1;
  count_t    : 0 .. QUEUE_DEPTH;
  sequence_t : 0 .. SEQUENCES - 1;
  wait_t     : 0 .. 3;

  word_t  : array [member_t] of boolean;
  entry_t : array [bitmap_t] of word_t;
  op_t    : enum { JOIN, LEAVE, REPLACE };
  kind_t  : enum { LOOKUP, UPDATE };

  request_t : record
    kind     : kind_t;
    group    : group_t;
    bitmap   : bitmap_t;
    op       : op_t;
    mask     : word_t;
    expected : entry_t;
    sequence : sequence_t;
  end;

var
  -- Table
  sram      : array [group_t] of entry_t;
  reference : array [group_t] of entry_t;

  -- Dispatcher credits
  credits       : count_t;
  credit_return : boolean;

  -- Bank queue
  queue       : array [slot_t] of request_t;
  queue_count : count_t;
  head_wait   : wait_t;

  -- Scheduler
  reserved_next  : boolean;
  reserved_after : boolean;

  -- Read stage
  read_valid    : boolean;
  read          : request_t;
  bypass_select : boolean;

  -- Write-data register
  write_valid  : boolean;
  write_group  : group_t;
  write_bitmap : bitmap_t;
  write_word   : word_t;

  -- Lookup order
  next_sequence     : sequence_t;
  expected_sequence : sequence_t;

-- -----------------------------------------------------------------------------
-- Merge
-- -----------------------------------------------------------------------------

function merge (op : op_t; mask : word_t; old : word_t) : word_t;
var result : word_t;
begin
  for member : member_t do
    switch op
    case JOIN:    result[member] := old[member] | mask[member];
    case LEAVE:   result[member] := old[member] & !mask[member];
    case REPLACE: result[member] := mask[member];
    endswitch;
  endfor;
  return result;
end;

-- -----------------------------------------------------------------------------
-- Dispatcher side
-- -----------------------------------------------------------------------------

procedure enqueue (request : request_t);
begin
  assert queue_count < QUEUE_DEPTH "bank queue overflow";
  queue[queue_count] := request;
  queue_count := queue_count + 1;
end;

procedure send_lookup (group : group_t);
var request : request_t;
begin
  undefine request;
  request.kind     := LOOKUP;
  request.group    := group;
  request.expected := reference[group];
  request.sequence := next_sequence;
  next_sequence    := (next_sequence + 1) % SEQUENCES;
  credits          := credits - 1;
  enqueue(request);
end;

procedure send_update (group : group_t; bitmap : bitmap_t; op : op_t; mask : word_t);
var request : request_t;
begin
  undefine request;
  request.kind   := UPDATE;
  request.group  := group;
  request.bitmap := bitmap;
  request.op     := op;
  request.mask   := mask;
  reference[group][bitmap] := merge(op, mask, reference[group][bitmap]);
  credits := credits - 1;
  enqueue(request);
end;

-- -----------------------------------------------------------------------------
-- Bank pipeline, one edge
-- -----------------------------------------------------------------------------

procedure edge ();
var
  data      : entry_t;
  head      : request_t;
  issue     : boolean;
  write_now : boolean;
begin
  -- Slot at this edge
  write_now := reserved_next;
  assert write_now = write_valid "write slot without a word in the write-data register";
  issue := !write_now & queue_count > 0;
  assert !(issue & write_now) "read and write at one edge";

  -- Read data, bypass and merge
  if read_valid then
    data := sram[read.group];
    if bypass_select then
      assert write_valid & write_group = read.group "bypass without a matching word";
      data[write_bitmap] := write_word;
    endif;
    if read.kind = LOOKUP then
      assert data = read.expected "lookup sees a wrong entry";
      assert read.sequence = expected_sequence "lookup out of order";
      expected_sequence := (expected_sequence + 1) % SEQUENCES;
    endif;
  endif;

  -- SRAM write in the reserved slot
  if write_now then
    sram[write_group][write_bitmap] := write_word;
  endif;

  -- Write-data register
  if read_valid & read.kind = UPDATE then
    write_valid  := true;
    write_group  := read.group;
    write_bitmap := read.bitmap;
    write_word   := merge(read.op, read.mask, data[read.bitmap]);
  else
    write_valid := false;
    undefine write_group;
    undefine write_bitmap;
    undefine write_word;
  endif;

  -- Issue the queue head
  if issue then
    head := queue[0];
    bypass_select := read_valid & read.kind = UPDATE & read.group = head.group
                     & (head.kind = LOOKUP | read.bitmap = head.bitmap);
    for slot : slot_t do
      if slot < QUEUE_DEPTH - 1 then
        queue[slot] := queue[slot + 1];
      endif;
    endfor;
    undefine queue[QUEUE_DEPTH - 1];
    queue_count := queue_count - 1;
    read_valid  := true;
    read        := head;
    head_wait   := 0;
  else
    read_valid    := false;
    bypass_select := false;
    undefine read;
    if queue_count > 0 then
      assert head_wait < 2 "queue head stalled for more than two edges";
      head_wait := head_wait + 1;
    endif;
  endif;

  -- Reserve the write slot two edges on
  reserved_next  := reserved_after;
  reserved_after := issue & read.kind = UPDATE;

  -- Credit return
  if credit_return then
    credits := credits + 1;
  endif;
  credit_return := issue;
end;

-- -----------------------------------------------------------------------------
-- Requests sent at an edge
-- -----------------------------------------------------------------------------

rule "no request"
  true
==>
begin
  edge();
end;

ruleset group : group_t do
  rule "lookup"
    credits >= 1
  ==>
  begin
    edge();
    send_lookup(group);
  end;
endruleset;

ruleset group : group_t; bitmap : bitmap_t; op : op_t; all : boolean do
  rule "update, mask none or all"
    credits >= 1
  ==>
  var mask : word_t;
  begin
    for member : member_t do
      mask[member] := all;
    endfor;
    edge();
    send_update(group, bitmap, op, mask);
  end;
endruleset;

ruleset group : group_t; bitmap : bitmap_t; op : op_t; selected : member_t do
  rule "update, mask of one member"
    credits >= 1
  ==>
  var mask : word_t;
  begin
    for member : member_t do
      mask[member] := member = selected;
    endfor;
    edge();
    send_update(group, bitmap, op, mask);
  end;
endruleset;

ruleset lookup_group : group_t; group : group_t; bitmap : bitmap_t; op : op_t; all : boolean do
  rule "lookup and update, mask none or all"
    credits >= 2
  ==>
  var mask : word_t;
  begin
    for member : member_t do
      mask[member] := all;
    endfor;
    edge();
    send_lookup(lookup_group);
    send_update(group, bitmap, op, mask);
  end;
endruleset;

ruleset lookup_group : group_t; group : group_t; bitmap : bitmap_t; op : op_t; selected : member_t do
  rule "lookup and update, mask of one member"
    credits >= 2
  ==>
  var mask : word_t;
  begin
    for member : member_t do
      mask[member] := member = selected;
    endfor;
    edge();
    send_lookup(lookup_group);
    send_update(group, bitmap, op, mask);
  end;
endruleset;

-- -----------------------------------------------------------------------------
-- Reset state
-- -----------------------------------------------------------------------------

startstate "cleared table"
begin
  for group : group_t do
    for bitmap : bitmap_t do
      for member : member_t do
        sram[group][bitmap][member]      := false;
        reference[group][bitmap][member] := false;
      endfor;
    endfor;
  endfor;
  credits       := QUEUE_DEPTH;
  credit_return := false;
  undefine queue;
  queue_count    := 0;
  head_wait      := 0;
  reserved_next  := false;
  reserved_after := false;
  read_valid     := false;
  undefine read;
  bypass_select  := false;
  write_valid    := false;
  undefine write_group;
  undefine write_bitmap;
  undefine write_word;
  next_sequence     := 0;
  expected_sequence := 0;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "credits conserved"
  credits + queue_count + (credit_return ? 1 : 0) = QUEUE_DEPTH;

invariant "table settles to the in-order result"
  (queue_count = 0 & !read_valid & !write_valid) -> sram = reference;
