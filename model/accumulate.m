-- Owner accumulate pipeline, two columns, cycle by cycle

const
  ARRIVALS: 8;
  COLUMNS: 2;

type
  column_t: 0..COLUMNS-1;
  id_t: 0..ARRIVALS;
  count_t: 0..ARRIVALS;
  choice_t: 0..COLUMNS;

  product_t: record
    valid: boolean;
    column: column_t;
    id: id_t;
  end;

  -- a pair sum or a single product, second = 0 for a single
  term_t: record
    first: id_t;
    second: id_t;
  end;

  -- accumulator row as the column and the number of terms folded in
  value_t: record
    column: column_t;
    count: count_t;
  end;

  operand_t: record
    valid: boolean;
    column: column_t;
    term: term_t;
    sequence: count_t;
    value: value_t;
  end;

var
  -- arrivals and reference order
  arrivals: count_t;
  drained: boolean;
  done: boolean;
  run_open: id_t;
  run_column: column_t;
  expected: array [column_t] of array [1..ARRIVALS] of term_t;
  expected_count: array [column_t] of count_t;

  -- request and product stages
  req_in: product_t;
  drain_in: boolean;
  product: product_t;
  drain_product: boolean;

  -- pairing stage
  held: product_t;
  flush: boolean;

  -- pair adder
  pair_add1: operand_t;
  pair_add2: operand_t;

  -- accumulate loop
  loop_read: operand_t;
  read_data: value_t;
  loop_add1: operand_t;
  loop_add2: operand_t;
  written: operand_t;
  memory: array [column_t] of value_t;
  entered: array [column_t] of count_t;
  spacing: array [column_t] of 0..2;

procedure clear_product(var p: product_t);
begin
  undefine p;
  p.valid := false;
end;

procedure clear_operand(var p: operand_t);
begin
  undefine p;
  p.valid := false;
end;

procedure expect_term(c: column_t; first: id_t; second: id_t);
begin
  expected_count[c] := expected_count[c] + 1;
  expected[c][expected_count[c]].first := first;
  expected[c][expected_count[c]].second := second;
end;

function pipeline_empty(): boolean;
begin
  return !req_in.valid & !drain_in & !product.valid & !drain_product
    & !held.valid & !flush & !pair_add1.valid & !pair_add2.valid
    & !loop_read.valid & !loop_add1.valid & !loop_add2.valid;
end;

ruleset choice: choice_t; drain: boolean do
rule "cycle"
  !done
  & (choice = 0 | (arrivals < ARRIVALS & !drained))
  & (!drain | !drained)
==>
var
  emit: operand_t;
  base: value_t;
  sum: operand_t;
  arrival: product_t;
begin

  -- layer end
  if drained & pipeline_empty() then
    for c: column_t do
      assert memory[c].column = c "accumulator row holds another column";
      assert memory[c].count = expected_count[c] "final value differs from the pairing order";
      assert entered[c] = expected_count[c] "loop took a different number of terms";
    endfor;
    done := true;
    return;
  endif;

  -- first add stage with forwarding
  clear_operand(sum);
  if loop_read.valid then
    if loop_add2.valid & loop_add2.column = loop_read.column then
      base := loop_add2.value;
    elsif written.valid & written.column = loop_read.column then
      base := written.value;
    else
      base := read_data;
    endif;
    assert base.column = loop_read.column "operand added to another column";
    assert base.count = loop_read.sequence "operand reads a stale accumulator";
    assert base.count < expected_count[loop_read.column] "term enters before the reference has it";
    assert expected[loop_read.column][base.count + 1].first = loop_read.term.first
      & expected[loop_read.column][base.count + 1].second = loop_read.term.second
      "term differs from the pairing order";
    sum := loop_read;
    sum.value.column := base.column;
    sum.value.count := base.count + 1;
  endif;

  -- write-back, the read samples the old word
  undefine read_data;
  if pair_add2.valid then
    read_data := memory[pair_add2.column];
  endif;
  clear_operand(written);
  if loop_add2.valid then
    memory[loop_add2.column] := loop_add2.value;
    written := loop_add2;
  endif;

  loop_add2 := loop_add1;
  loop_add1 := sum;

  -- loop entry
  for c: column_t do
    if spacing[c] < 2 then
      spacing[c] := spacing[c] + 1;
    endif;
  endfor;
  loop_read := pair_add2;
  if loop_read.valid then
    assert spacing[loop_read.column] = 2 "two loop operands to one column less than two cycles apart";
    spacing[loop_read.column] := 0;
    loop_read.sequence := entered[loop_read.column];
    entered[loop_read.column] := entered[loop_read.column] + 1;
  endif;

  -- pair adder
  pair_add2 := pair_add1;

  -- pairing stage
  undefine emit;
  emit.valid := false;
  if flush then
    assert !product.valid "arrival after the drain";
    if held.valid then
      emit.valid := true;
      emit.column := held.column;
      emit.term.first := held.id;
      emit.term.second := 0;
      clear_product(held);
    endif;
  elsif product.valid then
    if held.valid then
      emit.valid := true;
      emit.column := held.column;
      emit.term.first := held.id;
      if held.column = product.column then
        emit.term.second := product.id;
        clear_product(held);
      else
        emit.term.second := 0;
        held := product;
      endif;
    else
      held := product;
    endif;
  endif;
  pair_add1 := emit;
  flush := drain_product;

  -- product stage
  product := req_in;
  drain_product := drain_in;

  -- arrival, one every cycle at most and never held off
  clear_product(arrival);
  if choice > 0 then
    arrivals := arrivals + 1;
    arrival.valid := true;
    arrival.column := choice - 1;
    arrival.id := arrivals;
    if run_open > 0 & run_column = arrival.column then
      expect_term(arrival.column, run_open, arrival.id);
      run_open := 0;
    else
      if run_open > 0 then
        expect_term(run_column, run_open, 0);
      endif;
      run_open := arrival.id;
      run_column := arrival.column;
    endif;
  endif;
  if drain then
    drained := true;
    if run_open > 0 then
      expect_term(run_column, run_open, 0);
      run_open := 0;
    endif;
  endif;
  req_in := arrival;
  drain_in := drain;
end;
end;

rule "after the layer"
  done
==>
begin
end;

startstate "reset"
begin
  arrivals := 0;
  drained := false;
  done := false;
  run_open := 0;
  undefine run_column;
  undefine expected;
  for c: column_t do
    expected_count[c] := 0;
    memory[c].column := c;
    memory[c].count := 0;
    entered[c] := 0;
    spacing[c] := 2;
  endfor;
  clear_product(req_in);
  drain_in := false;
  clear_product(product);
  drain_product := false;
  clear_product(held);
  flush := false;
  clear_operand(pair_add1);
  clear_operand(pair_add2);
  clear_operand(loop_read);
  undefine read_data;
  clear_operand(loop_add1);
  clear_operand(loop_add2);
  clear_operand(written);
end;

-- scenarios the run must reach
cover "forward from the second add stage"
  loop_read.valid & loop_add2.valid & loop_add2.column = loop_read.column;

cover "forward from the written sum"
  loop_read.valid & written.valid & written.column = loop_read.column
  & !(loop_add2.valid & loop_add2.column = loop_read.column);

cover "product held over an idle cycle"
  held.valid & !product.valid & !flush;

cover "product held at the drain"
  flush & held.valid;

cover "three terms in one column"
  exists c: column_t do expected_count[c] >= 3 end;

liveness "layer end always reachable"
  done;
