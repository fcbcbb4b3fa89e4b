-- Request and return protocol of one layer, two slices and two columns, cycle by cycle

const
  SLICES: 2;
  ENTRIES: 4;
  XBAR_GROUPS: 2;
  GRAD_LIMIT: 3;
  GRAD_CREDITS: 2;
  DRAIN_WAIT: 4;
  LOOP_STAGES: 5;

type
  slice_t: 0..SLICES-1;
  group_t: 0..ENTRIES-1;
  count_t: 0..ENTRIES;
  kind_t: 0..SLICES;

  -- nonzero entry in flight, source and group are model tags
  request_t: record
    valid: boolean;
    owner: slice_t;
    source: slice_t;
    group: group_t;
  end;

  slot_t: record
    valid: boolean;
    nonzero: boolean;
    owner: slice_t;
    group: group_t;
    returned: boolean;
  end;

  group_entry_t: record
    group: group_t;
    pending: array [slice_t] of request_t;
  end;

  select_t: record
    valid: boolean;
    destination: slice_t;
  end;

  operand_t: record
    valid: boolean;
    first: request_t;
    second: request_t;
  end;

  gradient_t: record
    valid: boolean;
    nonzero: boolean;
    group: group_t;
  end;

  beat_t: record
    valid: boolean;
    group: group_t;
    keep: array [slice_t] of boolean;
  end;

var
  -- issue control
  issue_top: boolean;
  issued: count_t;
  xbar_count: 0..XBAR_GROUPS;
  grad_count: 0..GRAD_LIMIT;
  expect: array [1..3] of boolean;
  drain_top: boolean;
  drain_seen: boolean;
  drain_age: 0..DRAIN_WAIT;
  done: boolean;

  -- requester
  issue_port: array [slice_t] of boolean;
  replay: array [slice_t] of count_t;
  index_read: array [slice_t] of slot_t;
  req_out: array [slice_t] of request_t;
  outstanding: array [slice_t] of array [0..GRAD_LIMIT-1] of slot_t;
  outstanding_count: array [slice_t] of 0..GRAD_LIMIT;
  gather_in: array [slice_t] of request_t;
  grad_buffer: array [slice_t] of array [0..GRAD_LIMIT-1] of gradient_t;
  grad_buffer_count: array [slice_t] of 0..GRAD_LIMIT;
  credits: array [slice_t] of 0..GRAD_CREDITS;
  grad_port: array [slice_t] of gradient_t;
  credit_port: array [slice_t] of boolean;

  -- request crossbar
  group_queue: array [0..XBAR_GROUPS-1] of group_entry_t;
  group_count: 0..XBAR_GROUPS;
  pushed: count_t;
  xbar_out: array [slice_t] of request_t;

  -- owner
  req_in: array [slice_t] of request_t;
  drain_in: array [slice_t] of boolean;
  activation: array [slice_t] of request_t;
  gather_out: array [slice_t] of request_t;
  product: array [slice_t] of request_t;
  drain_product: array [slice_t] of boolean;
  flush: array [slice_t] of boolean;
  held: array [slice_t] of request_t;
  acc_loop: array [slice_t] of array [1..LOOP_STAGES] of operand_t;
  status_slice: array [slice_t] of boolean;
  status_top: array [slice_t] of boolean;
  last_arrival: array [slice_t] of request_t;

  -- gather crossbar
  select: array [slice_t] of array [1..3] of select_t;
  gather_top: array [slice_t] of request_t;

  -- weight-gradient link
  landing: array [slice_t] of array [0..GRAD_CREDITS-1] of gradient_t;
  landing_count: array [slice_t] of 0..GRAD_CREDITS;
  credit_top: array [slice_t] of boolean;
  beat: beat_t;
  beats_sent: count_t;

  -- bookkeeping of every entry
  entry_kind: array [slice_t] of array [group_t] of slot_t;
  served: array [slice_t] of array [group_t] of boolean;
  landed: array [slice_t] of array [group_t] of boolean;

procedure clear_request(var r: request_t);
begin
  undefine r;
  r.valid := false;
end;

procedure land_request(o: slice_t; r: request_t);
begin
  assert r.owner = o "accumulate lands at a slice that does not own it";
  assert served[r.source][r.group] "accumulate lands without having arrived";
  assert !landed[r.source][r.group] "accumulate lands twice";
  landed[r.source][r.group] := true;
end;

function owner_busy(o: slice_t): boolean;
begin
  if req_in[o].valid | product[o].valid | held[o].valid then
    return true;
  endif;
  for k: 1..LOOP_STAGES do
    if acc_loop[o][k].valid then
      return true;
    endif;
  endfor;
  return false;
end;

procedure check_layer_end();
begin
  for s: slice_t do
    for g: group_t do
      assert entry_kind[s][g].valid "layer ends before every entry issued";
      if entry_kind[s][g].nonzero then
        assert served[s][g] "layer ends with an accumulate never served";
        assert landed[s][g] "layer ends before every accumulate landed";
      endif;
    endfor;
    assert !owner_busy(s) "layer ends with the owner pipeline busy";
    assert outstanding_count[s] = 0 "layer ends with entries outstanding";
  endfor;
end;

ruleset choice0: kind_t; choice1: kind_t; ready: boolean do
rule "cycle"
  !done
  & (choice0 = 0 | issue_port[0])
  & (choice1 = 0 | issue_port[1])
  & (ready | beat.valid)
==>
var
  move: boolean;
  ready_to_load: boolean;
  credit_new: array [slice_t] of boolean;
  send: boolean;
  leave: boolean;
  issue_new: boolean;
  found: boolean;
  choice: kind_t;
  emit: operand_t;
  head: group_entry_t;
  grant: array [slice_t] of request_t;
  arrival: request_t;
  drain_old: boolean;
begin
  drain_old := drain_top;

  -- layer end
  if drain_seen & drain_age >= DRAIN_WAIT & beats_sent = ENTRIES then
    found := true;
    for o: slice_t do
      if !status_top[o] then
        found := false;
      endif;
    endfor;
    if found then
      check_layer_end();
      done := true;
      return;
    endif;
  endif;

  -- wgrad beat
  move := beat.valid & ready;
  if move then
    assert beat.group = beats_sent "beats leave out of issue order";
    for s: slice_t do
      assert beat.keep[s] = entry_kind[s][beat.group].nonzero "beat keep does not match the entry";
    endfor;
    beats_sent := beats_sent + 1;
  endif;

  -- beat assembler
  ready_to_load := !beat.valid | move;
  for s: slice_t do
    credit_new[s] := false;
    if landing_count[s] = 0 then
      ready_to_load := false;
    endif;
  endfor;
  if ready_to_load then
    assert landing[0][0].group = landing[1][0].group "landing queues out of step";
    beat.valid := true;
    beat.group := landing[0][0].group;
    for s: slice_t do
      beat.keep[s] := landing[s][0].nonzero;
      for k: 0..GRAD_CREDITS-2 do
        landing[s][k] := landing[s][k+1];
      endfor;
      undefine landing[s][GRAD_CREDITS-1];
      landing_count[s] := landing_count[s] - 1;
      credit_new[s] := true;
    endfor;
  elsif move then
    undefine beat;
    beat.valid := false;
  endif;

  -- gradient landing
  for s: slice_t do
    if grad_port[s].valid then
      assert landing_count[s] < GRAD_CREDITS "landing queue overflow";
      landing[s][landing_count[s]] := grad_port[s];
      landing_count[s] := landing_count[s] + 1;
    endif;
  endfor;

  -- gradient buffer and credits
  for s: slice_t do
    send := credits[s] > 0 & grad_buffer_count[s] > 0;
    if send then
      grad_port[s] := grad_buffer[s][0];
      for k: 0..GRAD_LIMIT-2 do
        grad_buffer[s][k] := grad_buffer[s][k+1];
      endfor;
      undefine grad_buffer[s][GRAD_LIMIT-1];
      grad_buffer_count[s] := grad_buffer_count[s] - 1;
      credits[s] := credits[s] - 1;
    else
      undefine grad_port[s];
      grad_port[s].valid := false;
    endif;
    if credit_port[s] then
      assert credits[s] < GRAD_CREDITS "credit returned beyond the reset count";
      credits[s] := credits[s] + 1;
    endif;
    credit_port[s] := credit_top[s];
    credit_top[s] := credit_new[s];
  endfor;

  -- outstanding queue head to the lanes
  for s: slice_t do
    if outstanding_count[s] > 0 then
      if !outstanding[s][0].nonzero | outstanding[s][0].returned then
        assert grad_buffer_count[s] < GRAD_LIMIT "gradient buffer overflow";
        grad_buffer[s][grad_buffer_count[s]].valid := true;
        grad_buffer[s][grad_buffer_count[s]].nonzero := outstanding[s][0].nonzero;
        grad_buffer[s][grad_buffer_count[s]].group := outstanding[s][0].group;
        grad_buffer_count[s] := grad_buffer_count[s] + 1;
        for k: 0..GRAD_LIMIT-2 do
          outstanding[s][k] := outstanding[s][k+1];
        endfor;
        undefine outstanding[s][GRAD_LIMIT-1];
        outstanding_count[s] := outstanding_count[s] - 1;
      endif;
    endif;
  endfor;

  -- returns pair with the oldest nonzero
  for s: slice_t do
    if gather_in[s].valid then
      found := false;
      for k: 0..GRAD_LIMIT-1 do
        if !found & k < outstanding_count[s] then
          if outstanding[s][k].nonzero & !outstanding[s][k].returned then
            found := true;
            assert gather_in[s].source = s "return delivered to the wrong requester";
            assert gather_in[s].group = outstanding[s][k].group "return out of issue order";
            assert gather_in[s].owner = outstanding[s][k].owner "return from the wrong owner";
            outstanding[s][k].returned := true;
          endif;
        endif;
      endfor;
      assert found "return with no outstanding nonzero";
    endif;
    gather_in[s] := gather_top[s];
  endfor;

  -- gather crossbar
  for d: slice_t do
    clear_request(gather_top[d]);
  endfor;
  for o: slice_t do
    assert gather_out[o].valid = select[o][3].valid "gather beat and select disagree";
    if gather_out[o].valid then
      assert !gather_top[select[o][3].destination].valid "two returns to one requester";
      gather_top[select[o][3].destination] := gather_out[o];
    endif;
  endfor;

  -- owner accumulate pipeline
  for o: slice_t do
    status_top[o] := status_slice[o];
    status_slice[o] := !owner_busy(o);

    if acc_loop[o][LOOP_STAGES].valid then
      land_request(o, acc_loop[o][LOOP_STAGES].first);
      if acc_loop[o][LOOP_STAGES].second.valid then
        land_request(o, acc_loop[o][LOOP_STAGES].second);
      endif;
    endif;
    for k := LOOP_STAGES to 2 by -1 do
      acc_loop[o][k] := acc_loop[o][k-1];
    endfor;

    undefine emit;
    emit.valid := false;
    if flush[o] then
      assert !product[o].valid "arrival after the drain";
      if held[o].valid then
        emit.valid := true;
        emit.first := held[o];
        clear_request(emit.second);
        clear_request(held[o]);
      endif;
    elsif product[o].valid then
      if held[o].valid then
        emit.valid := true;
        emit.first := held[o];
        emit.second := product[o];
        clear_request(held[o]);
      else
        held[o] := product[o];
      endif;
    endif;
    acc_loop[o][1] := emit;

    flush[o] := drain_product[o];
    drain_product[o] := drain_in[o];
    product[o] := req_in[o];
    gather_out[o] := activation[o];
    activation[o] := req_in[o];
  endfor;

  -- gather select, the grant delayed
  for o: slice_t do
    select[o][3] := select[o][2];
    select[o][2] := select[o][1];
    undefine select[o][1];
    select[o][1].valid := xbar_out[o].valid;
    if xbar_out[o].valid then
      select[o][1].destination := xbar_out[o].source;
    endif;
  endfor;

  -- owner port registers
  for o: slice_t do
    arrival := xbar_out[o];
    if arrival.valid then
      assert arrival.owner = o "request reaches a slice that does not own it";
      assert !served[arrival.source][arrival.group] "request served twice";
      served[arrival.source][arrival.group] := true;
      if last_arrival[o].valid then
        assert last_arrival[o].group < arrival.group | (last_arrival[o].group = arrival.group & last_arrival[o].source < arrival.source) "arrival out of group and requester order";
      endif;
      last_arrival[o] := arrival;
    endif;
    req_in[o] := arrival;
    drain_in[o] := drain_top;
  endfor;

  -- request crossbar grants
  leave := false;
  for o: slice_t do
    clear_request(grant[o]);
  endfor;
  if group_count > 0 then
    head := group_queue[0];
    for s: slice_t do
      if head.pending[s].valid then
        if !grant[head.pending[s].owner].valid then
          grant[head.pending[s].owner] := head.pending[s];
          clear_request(head.pending[s]);
        endif;
      endif;
    endfor;
    leave := true;
    for s: slice_t do
      if head.pending[s].valid then
        leave := false;
      endif;
    endfor;
    group_queue[0] := head;
  endif;
  drain_top := false;
  if leave then
    drain_top := head.group = ENTRIES - 1;
    for k: 0..XBAR_GROUPS-2 do
      group_queue[k] := group_queue[k+1];
    endfor;
    undefine group_queue[XBAR_GROUPS-1];
    group_count := group_count - 1;
  endif;
  for o: slice_t do
    xbar_out[o] := grant[o];
  endfor;

  -- input stage pushes a group
  if expect[3] then
    assert group_count < XBAR_GROUPS "group queue overflow";
    group_queue[group_count].group := pushed;
    for s: slice_t do
      if req_out[s].valid then
        assert req_out[s].group = pushed "slices out of step";
      endif;
      group_queue[group_count].pending[s] := req_out[s];
    endfor;
    group_count := group_count + 1;
    pushed := pushed + 1;
  else
    for s: slice_t do
      assert !req_out[s].valid "request outside an issued group";
    endfor;
  endif;

  -- requester issue
  for s: slice_t do
    clear_request(req_out[s]);
    if index_read[s].valid then
      assert outstanding_count[s] < GRAD_LIMIT "outstanding queue overflow";
      outstanding[s][outstanding_count[s]] := index_read[s];
      outstanding_count[s] := outstanding_count[s] + 1;
      if index_read[s].nonzero then
        req_out[s].valid := true;
        req_out[s].owner := index_read[s].owner;
        req_out[s].source := s;
        req_out[s].group := index_read[s].group;
      endif;
    endif;

    undefine index_read[s];
    index_read[s].valid := false;
    if issue_port[s] then
      assert replay[s] < ENTRIES "issue beyond the layer";
      if s = 0 then
        choice := choice0;
      else
        choice := choice1;
      endif;
      index_read[s].valid := true;
      index_read[s].nonzero := choice > 0;
      if choice > 0 then
        index_read[s].owner := choice - 1;
      endif;
      index_read[s].group := replay[s];
      index_read[s].returned := false;
      entry_kind[s][replay[s]] := index_read[s];
      replay[s] := replay[s] + 1;
    endif;
    issue_port[s] := issue_top;
  endfor;

  -- issue control
  expect[3] := expect[2];
  expect[2] := expect[1];
  expect[1] := issue_top;
  issue_new := issued < ENTRIES & xbar_count < XBAR_GROUPS & grad_count < GRAD_LIMIT;
  if issue_new then
    issued := issued + 1;
    xbar_count := xbar_count + 1;
    grad_count := grad_count + 1;
  endif;
  if leave then
    xbar_count := xbar_count - 1;
  endif;
  if move then
    grad_count := grad_count - 1;
  endif;
  issue_top := issue_new;

  -- drain timer
  if drain_old then
    drain_seen := true;
    drain_age := 1;
  elsif drain_seen & drain_age < DRAIN_WAIT then
    drain_age := drain_age + 1;
  endif;
end;
end;

rule "after the layer"
  done
==>
begin
end;

startstate "reset"
begin
  issue_top := false;
  issued := 0;
  xbar_count := 0;
  grad_count := 0;
  for k: 1..3 do
    expect[k] := false;
  endfor;
  drain_top := false;
  drain_seen := false;
  drain_age := 0;
  done := false;
  pushed := 0;
  group_count := 0;
  undefine group_queue;
  undefine beat;
  beat.valid := false;
  beats_sent := 0;
  for s: slice_t do
    issue_port[s] := false;
    replay[s] := 0;
    undefine index_read[s];
    index_read[s].valid := false;
    clear_request(req_out[s]);
    undefine outstanding[s];
    outstanding_count[s] := 0;
    clear_request(gather_in[s]);
    undefine grad_buffer[s];
    grad_buffer_count[s] := 0;
    credits[s] := GRAD_CREDITS;
    undefine grad_port[s];
    grad_port[s].valid := false;
    credit_port[s] := false;
    clear_request(xbar_out[s]);
    clear_request(req_in[s]);
    drain_in[s] := false;
    clear_request(activation[s]);
    clear_request(gather_out[s]);
    clear_request(product[s]);
    drain_product[s] := false;
    flush[s] := false;
    clear_request(held[s]);
    for k: 1..LOOP_STAGES do
      undefine acc_loop[s][k];
      acc_loop[s][k].valid := false;
    endfor;
    status_slice[s] := true;
    status_top[s] := true;
    clear_request(last_arrival[s]);
    for k: 1..3 do
      undefine select[s][k];
      select[s][k].valid := false;
    endfor;
    clear_request(gather_top[s]);
    undefine landing[s];
    landing_count[s] := 0;
    credit_top[s] := false;
    for g: group_t do
      undefine entry_kind[s][g];
      entry_kind[s][g].valid := false;
      served[s][g] := false;
      landed[s][g] := false;
    endfor;
  endfor;
end;

invariant "credits in flight within the limit"
  forall s: slice_t do
    outstanding_count[s] + grad_buffer_count[s] + landing_count[s] <= GRAD_LIMIT
  end;

-- the unload waits on the status alone, never on the last beat
invariant "drained status only after every accumulate landed"
  (drain_seen & drain_age >= DRAIN_WAIT & forall o: slice_t do status_top[o] end)
  ->
  forall s: slice_t do forall g: group_t do
    (entry_kind[s][g].valid & entry_kind[s][g].nonzero) -> landed[s][g]
  end end;

-- scenarios the run must reach
cover "two requests to one owner in one group"
  group_count > 0
  & group_queue[0].pending[0].valid
  & group_queue[0].pending[1].valid
  & group_queue[0].pending[0].owner = group_queue[0].pending[1].owner;

cover "issue held on crossbar credit"
  issued < ENTRIES & xbar_count = XBAR_GROUPS;

cover "issue held on gradient credit"
  issued < ENTRIES & grad_count = GRAD_LIMIT;

cover "product held at the drain"
  exists o: slice_t do flush[o] & held[o].valid end;

cover "landing queue full"
  exists s: slice_t do landing_count[s] = GRAD_CREDITS end;

liveness "layer end always reachable"
  done;
