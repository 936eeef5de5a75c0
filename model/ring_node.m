-- =============================================================================
-- ring_node.m
-- Ring node request, retry and done protocol
-- =============================================================================
--
-- Model decisions
--
-- The master keeps one copy of its request on the ring. After a retry it
-- repeats the request, abandons it for a different one, or abandons it and
-- sends nothing. A request lost in a ring reset is sent again.
--
-- Time is reduced to the node's repeat window. The window lapses only while
-- the master is not repeating a request equal to the held one, and the master
-- sends a new request equal to the held one only once the window has lapsed.
-- Each copy that starts or repeats the held access opens the window again.
--
-- The node owns one register with a one-bit value, so requests differ by type
-- and data. Reads carry arbitrary data, which the node must ignore.
--
-- The node takes the result when it sees the acknowledge and drops its
-- request. It answers done only after the acknowledge has fallen, so a
-- differing request can start its access at once.
--
-- Each synchronizer stage copies its source at any later step, so a pulse can
-- be missed. The held request and held result have no reset.
--
-- A ring reset is released only after the register file has seen the request
-- low and dropped its acknowledge, which the minimum length of ring_rst_n
-- ensures. Without this the node can load a new request while the register
-- file may still sample the old one.
--
-- The register file's request synchronizer and acknowledge take the ring
-- reset, not the core reset. With the core reset they let a stale acknowledge
-- answer a later request.
--
-- Deadlock is checked as liveness: once resets stop, the open request always
-- reaches done.
--
-- Left out: other nodes and pass-through traffic, the TAP, and register side
-- effects.

type
  kind_t   : enum { READ, WRITE };
  state_t  : enum { IDLE, REQUEST, RELEASE, HELD };
  answer_t : enum { RETRY, DONE };
  count_t  : 0 .. 1;

  request_t : record
    kind : kind_t;
    data : boolean;
  end;

var
  -- Ring master
  master_open    : boolean;
  master_request : request_t;
  message_lost   : boolean;

  -- Ring slots
  to_node_valid   : boolean;
  to_node         : request_t;
  to_master_valid : boolean;
  to_master_type  : answer_t;
  to_master_data  : boolean;

  -- Ring node
  ring_reset : boolean;
  window     : boolean;
  node_state : state_t;
  held       : request_t;
  result     : boolean;
  ack_sync   : boolean;
  ack_seen   : boolean;

  -- Register file
  core_reset   : boolean;
  request_sync : boolean;
  request_seen : boolean;
  ack          : boolean;
  core_result  : boolean;
  register     : boolean;

  -- Checks
  resets_allowed : boolean;
  performs       : count_t;
  last_access    : request_t;
  last_value     : boolean;
  result_fresh   : boolean;
  last_loaded    : request_t;
  held_current   : boolean;
  served_current : boolean;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function same_request (first : request_t; second : request_t) : boolean;
begin
  return first.kind = second.kind & (first.kind = READ | first.data = second.data);
end;

function node_request () : boolean;
begin
  return node_state = REQUEST & !ring_reset;
end;

function may_open (request : request_t) : boolean;
begin
  return !window | !same_request(request, held);
end;

procedure start_request (request : request_t);
begin
  master_request := request;
  performs       := 0;
  held_current   := false;
  served_current := false;
end;

procedure send (request : request_t);
begin
  to_node_valid := true;
  to_node       := request;
end;

procedure answer (kind : answer_t; data : boolean);
begin
  to_master_valid := true;
  to_master_type  := kind;
  to_master_data  := data;
end;

procedure load_held (request : request_t);
begin
  assert !request_sync & !request_seen "held request changed while the register file can sample it";
  held         := request;
  last_loaded  := request;
  node_state   := REQUEST;
  window       := true;
  held_current := true;
end;

-- -----------------------------------------------------------------------------
-- Ring master
-- -----------------------------------------------------------------------------

ruleset kind : kind_t; data : boolean do
  rule "master opens a request"
    !master_open & !to_node_valid & !to_master_valid
  ==>
  var request : request_t;
  begin
    request.kind := kind;
    request.data := data;
    if may_open(request) then
      master_open := true;
      start_request(request);
      send(request);
    endif;
  end;
endruleset;

rule "master repeats after retry"
  to_master_valid & to_master_type = RETRY
==>
begin
  assert master_open "retry without an open request";
  to_master_valid := false;
  undefine to_master_type;
  undefine to_master_data;
  send(master_request);
end;

ruleset kind : kind_t; data : boolean do
  rule "master abandons after retry"
    to_master_valid & to_master_type = RETRY
  ==>
  var request : request_t;
  begin
    request.kind := kind;
    request.data := data;
    if !same_request(request, master_request) & may_open(request) then
      to_master_valid := false;
      undefine to_master_type;
      undefine to_master_data;
      start_request(request);
      send(request);
    endif;
  end;
endruleset;

rule "master abandons after retry and sends nothing"
  to_master_valid & to_master_type = RETRY
==>
begin
  to_master_valid := false;
  undefine to_master_type;
  undefine to_master_data;
  master_open := false;
  undefine master_request;
end;

rule "master takes done"
  to_master_valid & to_master_type = DONE
==>
begin
  assert master_open "done without an open request";
  assert result_fresh "done without an access of its own";
  assert served_current "done answers an access started before its request was sent";
  assert same_request(last_access, master_request) "done answers another access";
  if master_request.kind = WRITE then
    assert to_master_data = master_request.data "done carries wrong write data";
  else
    assert to_master_data = last_value "done carries wrong read data";
  endif;
  result_fresh    := false;
  master_open     := false;
  to_master_valid := false;
  undefine to_master_type;
  undefine to_master_data;
  undefine master_request;
end;

rule "master sends a lost request again"
  master_open & message_lost & !to_node_valid & !to_master_valid
==>
begin
  message_lost := false;
  send(master_request);
end;

-- -----------------------------------------------------------------------------
-- Ring node
-- -----------------------------------------------------------------------------

rule "node answers a request"
  to_node_valid & !ring_reset & !to_master_valid
==>
var request : request_t;
begin
  request := to_node;
  to_node_valid := false;
  undefine to_node;

  switch node_state
  case IDLE:
    load_held(request);
    answer(RETRY, request.data);
  case REQUEST, RELEASE:
    answer(RETRY, request.data);
  case HELD:
    if window & same_request(request, held) then
      if held.kind = READ then
        answer(DONE, result);
      else
        answer(DONE, held.data);
      endif;
      node_state := IDLE;
      window     := false;
      undefine result;
    else
      undefine result;
      load_held(request);
      answer(RETRY, request.data);
    endif;
  endswitch;
end;

rule "repeat window lapses"
  window & !(master_open & same_request(master_request, held))
==>
begin
  window := false;
end;

rule "acknowledge synchronizer, first stage"
  !ring_reset & ack_sync != ack
==>
begin
  ack_sync := ack;
end;

rule "node samples the acknowledge"
  !ring_reset & ack_seen != ack_sync
==>
begin
  ack_seen := ack_sync;
  if ack_seen then
    assert node_state = REQUEST "acknowledge without a request";
    result     := core_result;
    node_state := RELEASE;
  else
    assert node_state = RELEASE "acknowledge released out of turn";
    node_state := HELD;
  endif;
end;

-- -----------------------------------------------------------------------------
-- Register file
-- -----------------------------------------------------------------------------

rule "request synchronizer, first stage"
  request_sync != node_request()
==>
begin
  request_sync := node_request();
end;

rule "register file samples the request"
  request_seen != request_sync
==>
begin
  request_seen := request_sync;
  if request_seen then
    assert !ack "request raised before the acknowledge fell";
  else
    assert ack | ring_reset "request withdrawn before the acknowledge";
  endif;
end;

rule "register file performs the access"
  !core_reset & request_seen & !ack
==>
begin
  assert held = last_loaded "access that the master never sent";
  if master_open & held_current then
    assert performs = 0 "access performed twice for one request";
    performs       := performs + 1;
    served_current := true;
  endif;
  last_access  := held;
  last_value   := register;
  result_fresh := true;
  core_result  := register;
  if held.kind = WRITE then
    register := held.data;
  endif;
  ack := true;
end;

rule "register file releases the acknowledge"
  !request_seen & ack
==>
begin
  ack := false;
end;

-- -----------------------------------------------------------------------------
-- Resets
-- -----------------------------------------------------------------------------

rule "ring reset asserted"
  resets_allowed & !ring_reset
==>
begin
  ring_reset := true;
  node_state := IDLE;
  window     := false;
  ack_sync   := false;
  ack_seen   := false;
  undefine result;
  if to_node_valid | to_master_valid then
    message_lost := true;
  endif;
  to_node_valid   := false;
  to_master_valid := false;
  undefine to_node;
  undefine to_master_type;
  undefine to_master_data;
end;

rule "message lost in ring reset"
  ring_reset & to_node_valid
==>
begin
  to_node_valid := false;
  undefine to_node;
  message_lost := true;
end;

rule "ring reset reaches the register file"
  ring_reset & (request_sync | request_seen | ack)
==>
begin
  request_sync := false;
  request_seen := false;
  ack          := false;
end;

rule "ring reset released"
  ring_reset & !request_sync & !request_seen & !ack
==>
begin
  ring_reset := false;
  performs   := 0;
end;

rule "core reset asserted"
  resets_allowed & !core_reset
==>
begin
  core_reset := true;
  register   := false;
end;

rule "core reset released"
  core_reset
==>
begin
  core_reset := false;
end;

rule "resets stop"
  resets_allowed
==>
begin
  resets_allowed := false;
end;

-- -----------------------------------------------------------------------------
-- Reset state
-- -----------------------------------------------------------------------------

startstate "after reset"
begin
  master_open  := false;
  undefine master_request;
  message_lost := false;

  to_node_valid   := false;
  undefine to_node;
  to_master_valid := false;
  undefine to_master_type;
  undefine to_master_data;

  ring_reset := false;
  node_state := IDLE;
  window     := false;
  undefine held;
  undefine result;
  ack_sync   := false;
  ack_seen   := false;

  core_reset   := false;
  request_sync := false;
  request_seen := false;
  ack          := false;
  undefine core_result;
  register     := false;

  resets_allowed := true;
  performs       := 0;
  undefine last_access;
  undefine last_value;
  result_fresh   := false;
  undefine last_loaded;
  held_current   := false;
  served_current := false;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "one slot in use"
  !(to_node_valid & to_master_valid);

liveness "open request reaches done once resets stop"
  !resets_allowed & !master_open;
