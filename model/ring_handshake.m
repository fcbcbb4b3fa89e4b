-- Ring-to-core register handshake under both resets, edge by edge of both clocks

const
  CORE_PER_RING_MIN: 10;
  CORE_PER_RING_MAX: 11;
  RING_RESET_MIN: 4;
  CORE_RESET_MIN: 43;
  SYNC_MAX: 3;

type
  tag_t: 0..3;
  node_t: enum { idle, waiting, releasing };

  -- synchronizer output follows a changed input after 1 to SYNC_MAX receiving edges
  sync_t: record
    output: boolean;
    age: 0..SYNC_MAX;
  end;

var
  core_edges: 0..CORE_PER_RING_MAX;

  -- ring domain
  ring_reset: boolean;
  ring_reset_length: 0..RING_RESET_MIN;
  core_reset_sync: sync_t;
  request: boolean;
  node: node_t;
  acknowledge_sync: sync_t;

  -- core domain
  core_reset: boolean;
  core_reset_length: 0..CORE_RESET_MIN;
  ring_half_sync: sync_t;
  request_sync: sync_t;
  acknowledge: boolean;

  -- bookkeeping of the latest access
  started: boolean;
  current: tag_t;
  current_stale: boolean;
  performed: 0..1;
  acknowledge_tag: tag_t;
  acknowledge_stale: boolean;
  accepted: boolean;

procedure sync_step(var s: sync_t; input: boolean; change: boolean);
begin
  if input = s.output then
    s.age := 0;
  else
    s.age := s.age + 1;
    if change | s.age = SYNC_MAX then
      s.output := input;
      s.age := 0;
    endif;
  endif;
end;

procedure sync_clear(var s: sync_t);
begin
  s.output := false;
  s.age := 0;
end;

function ring_half_reset(): boolean;
begin
  return ring_reset | core_reset_sync.output;
end;

function core_half_reset(): boolean;
begin
  return core_reset | ring_half_sync.output;
end;

ruleset assert_reset: boolean; change_reset: boolean; change_acknowledge: boolean; start: boolean do
rule "ring edge"
  core_edges >= CORE_PER_RING_MIN
==>
var
  half: boolean;
  seen: boolean;
begin
  half := ring_half_reset();
  seen := acknowledge_sync.output;

  -- ring reset, held for the minimum
  if ring_reset then
    if ring_reset_length < RING_RESET_MIN then
      ring_reset_length := ring_reset_length + 1;
    elsif !assert_reset then
      ring_reset := false;
      ring_reset_length := 0;
    endif;
  elsif assert_reset then
    ring_reset := true;
    ring_reset_length := 1;
    current_stale := true;
  endif;

  sync_step(core_reset_sync, core_reset, change_reset);

  -- ring half of the handshake
  if half then
    request := false;
    node := idle;
    sync_clear(acknowledge_sync);
    accepted := false;
  else
    sync_step(acknowledge_sync, acknowledge, change_acknowledge);
    switch node
    case idle:
      if start then
        request := true;
        node := waiting;
        if started then
          current := (current + 1) % 4;
        else
          current := 0;
        endif;
        started := true;
        current_stale := false;
        performed := 0;
        accepted := false;
      endif;
    case waiting:
      if seen then
        assert acknowledge_tag = current "acknowledge answers another access";
        assert !acknowledge_stale "acknowledge answers an access raised before a reset";
        request := false;
        node := releasing;
        accepted := true;
      endif;
    case releasing:
      if !seen then
        node := idle;
      endif;
    endswitch;
  endif;

  core_edges := 0;
end;
end;

ruleset assert_reset: boolean; change_half: boolean; change_request: boolean do
rule "core edge"
  core_edges < CORE_PER_RING_MAX
==>
var
  half: boolean;
  seen: boolean;
begin
  half := core_half_reset();
  seen := request_sync.output;

  -- core reset, held for the minimum
  if core_reset then
    if core_reset_length < CORE_RESET_MIN then
      core_reset_length := core_reset_length + 1;
    elsif !assert_reset then
      core_reset := false;
      core_reset_length := 0;
    endif;
  elsif assert_reset then
    core_reset := true;
    core_reset_length := 1;
    current_stale := true;
  endif;

  sync_step(ring_half_sync, ring_half_reset(), change_half);

  -- core half of the handshake
  if half then
    acknowledge := false;
    sync_clear(request_sync);
  else
    sync_step(request_sync, request, change_request);
    if seen & !acknowledge then
      assert started "write with no access raised";
      assert performed = 0 "write performed twice";
      performed := 1;
      acknowledge := true;
      acknowledge_tag := current;
      acknowledge_stale := current_stale;
    elsif !seen & acknowledge then
      acknowledge := false;
    endif;
  endif;

  core_edges := core_edges + 1;
end;
end;

startstate "power-up in reset"
begin
  core_edges := 0;
  ring_reset := true;
  ring_reset_length := 1;
  sync_clear(core_reset_sync);
  request := false;
  node := idle;
  sync_clear(acknowledge_sync);
  core_reset := true;
  core_reset_length := 1;
  sync_clear(ring_half_sync);
  sync_clear(request_sync);
  acknowledge := false;
  started := false;
  undefine current;
  current_stale := false;
  performed := 0;
  undefine acknowledge_tag;
  acknowledge_stale := false;
  accepted := false;
end;

-- scenarios the run must reach
cover "core reset while an access waits"
  core_reset & node = waiting;

cover "ring reset while the core acknowledges"
  ring_reset & acknowledge;

cover "both halves in reset at once"
  ring_half_reset() & core_half_reset();

cover "access completes"
  accepted & node = idle;

liveness "an access can always complete"
  accepted;
