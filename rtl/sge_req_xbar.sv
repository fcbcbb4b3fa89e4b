// Request crossbar: nine sources to eight owners.
// Each slice's req_out is captured in an input stage (edge 2). The top's own
// issue enable, delayed four edges, marks the cycles in which a group sits
// there. The group at the head (the oldest queued one, or the input stage when
// the queue is empty) gives each owner's output register (edge 3) its
// lowest-numbered source still pending, and leaves in the cycle its last
// request is granted. Loads from the router link skip the queue.
module sge_req_xbar
  import sge_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,
  input  logic                             issue_en,
  input  logic [SGE_SLICES-1:0]            req_out_valid,
  input  logic [SGE_SLICES-1:0][2:0]       req_out_owner,
  input  logic [SGE_SLICES-1:0][7:0]       req_out_column,
  input  logic [SGE_SLICES-1:0][15:0]      req_out_weight,
  input  logic [SGE_SLICES-1:0][63:0]      req_out_grad,
  input  logic                             load_valid,
  input  logic [2:0]                       load_slice,
  input  logic [1:0]                       load_op,
  input  logic [10:0]                      load_addr,
  input  logic [63:0]                      load_data,
  output logic                             group_leave,
  output logic [SGE_SLICES-1:0]            req_in_valid,
  output logic [SGE_SLICES-1:0][1:0]       req_in_op,
  output logic [SGE_SLICES-1:0][10:0]      req_in_addr,
  output logic [SGE_SLICES-1:0][15:0]      req_in_weight,
  output logic [SGE_SLICES-1:0][63:0]      req_in_data,
  output logic [SGE_SLICES-1:0]            grant_valid,
  output logic [SGE_SLICES-1:0][3:0]       grant_source
);

  // Assertions arm at the first reset, because a random start state may break
  // any invariant before it. This register feeds nothing but assertions.
  /* verilator lint_off PROCASSINIT */
  logic checks_armed = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (rst === 1'b1) begin
      checks_armed <= 1'b1;
    end
  end

  // Source number of the router link
  localparam logic [3:0] LOAD_SOURCE = 4'(SGE_SLICES);

  // Edges from the top's issue enable to the input stage
  localparam int ISSUE_DELAY = 4;

  typedef struct packed {
    logic [7:0]  column;
    logic [15:0] weight;
    logic [63:0] grad;
  } slot_t;

  // Owner targets of every slot, one-hot, kept in the low bits of an entry
  typedef logic [SGE_SLICES-1:0][SGE_SLICES-1:0] targets_t;

  typedef struct packed {
    slot_t [SGE_SLICES-1:0] slot;
    targets_t               target;
  } group_t;

  logic [ISSUE_DELAY-1:0]                 issue_delay;
  logic                                   in_group;
  group_t                                 input_group;
  slot_t [SGE_SLICES-1:0]                 queue_slots;
  slot_t [SGE_SLICES-1:0]                 head_slots;
  targets_t                               queue_targets;
  targets_t                               head_targets;
  logic                                   queue_empty;
  logic                                   head_present;
  logic                                   push;
  logic                                   pop;
  logic [SGE_SLICES-1:0]                  head_granted;
  logic [SGE_SLICES-1:0]                  pending;
  logic [SGE_SLICES-1:0]                  granted_now;
  logic [SGE_SLICES-1:0][SGE_SLICES-1:0]  grant;
  logic [SGE_SLICES-1:0]                  owner_granted;
  logic [SGE_SLICES-1:0]                  load_hit;

  // Group marker
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_delay <= '0;
    end else begin
      issue_delay <= {issue_delay[ISSUE_DELAY-2:0], issue_en};
    end
  end

  assign in_group = issue_delay[ISSUE_DELAY-1];

  // Input stage with owner decode
  for (genvar source = 0; source < SGE_SLICES; source++) begin : g_input
    always_ff @(posedge clk) begin
      for (int owner = 0; owner < SGE_SLICES; owner++) begin
        input_group.target[source][owner] <= req_out_valid[source] && (req_out_owner[source] == 3'(owner));
      end
      input_group.slot[source].column <= req_out_column[source];
      input_group.slot[source].weight <= req_out_weight[source];
      input_group.slot[source].grad <= req_out_grad[source];
    end
  end

  // Group queue
  sge_xbar_group_queue #(
    .WIDTH($bits(group_t)),
    .HEAD_WIDTH($bits(targets_t)),
    .DEPTH(SGE_XBAR_GROUPS)
  ) u_queue (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .write(in_group),
    .push(push),
    .pop(pop),
    .write_data(input_group),
    .head_rest(queue_slots),
    .head_copy(queue_targets),
    .empty(queue_empty)
  );

  assign head_present = !queue_empty || in_group;
  assign head_slots = queue_empty ? input_group.slot : queue_slots;
  assign head_targets = queue_empty ? input_group.target : queue_targets;

  // Grants, lowest source first for each owner
  always_comb begin
    for (int source = 0; source < SGE_SLICES; source++) begin
      pending[source] = head_present && (|head_targets[source]) && !head_granted[source];
    end
    grant = '0;
    for (int owner = 0; owner < SGE_SLICES; owner++) begin
      for (int source = SGE_SLICES - 1; source >= 0; source--) begin
        if (pending[source] && head_targets[source][owner]) begin
          grant[owner] = '0;
          grant[owner][source] = 1'b1;
        end
      end
    end
    granted_now = '0;
    for (int owner = 0; owner < SGE_SLICES; owner++) begin
      granted_now = granted_now | grant[owner];
      owner_granted[owner] = |grant[owner];
    end
  end

  assign group_leave = head_present && ((pending & ~granted_now) == '0);
  assign push = in_group && !(queue_empty && group_leave);
  assign pop = !queue_empty && group_leave;

  // Sources of the head group already granted
  always_ff @(posedge clk) begin
    if (rst || group_leave) begin
      head_granted <= '0;
    end else begin
      head_granted <= head_granted | granted_now;
    end
  end

  // Output registers, beside each owner
  for (genvar owner = 0; owner < SGE_SLICES; owner++) begin : g_output
    logic [7:0]  column;
    logic [15:0] weight;
    logic [63:0] grad;
    logic [3:0]  source_code;

    assign load_hit[owner] = load_valid && (load_slice == 3'(owner));

    always_comb begin
      column = '0;
      weight = '0;
      grad = '0;
      source_code = '0;
      for (int source = 0; source < SGE_SLICES; source++) begin
        if (grant[owner][source]) begin
          column = column | head_slots[source].column;
          weight = weight | head_slots[source].weight;
          grad = grad | head_slots[source].grad;
          source_code = source_code | 4'(source);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        req_in_valid[owner] <= 1'b0;
        grant_valid[owner] <= 1'b0;
      end else begin
        req_in_valid[owner] <= load_hit[owner] || owner_granted[owner];
        grant_valid[owner] <= owner_granted[owner] || (load_hit[owner] && (load_op == OP_UNLOAD));
      end
    end

    always_ff @(posedge clk) begin
      if (load_hit[owner]) begin
        req_in_op[owner] <= load_op;
        req_in_addr[owner] <= load_addr;
        req_in_weight[owner] <= '0;
        req_in_data[owner] <= load_data;
        grant_source[owner] <= LOAD_SOURCE;
      end else begin
        req_in_op[owner] <= OP_ACCUMULATE;
        req_in_addr[owner] <= {3'b000, column};
        req_in_weight[owner] <= weight;
        req_in_data[owner] <= grad;
        grant_source[owner] <= source_code;
      end
    end
  end

  // One grant for each source
  for (genvar source = 0; source < SGE_SLICES; source++) begin : g_source_check
    logic [SGE_SLICES-1:0] column_grants;

    always_comb begin
      for (int owner = 0; owner < SGE_SLICES; owner++) begin
        column_grants[owner] = grant[owner][source];
      end
    end

    assert property (@(posedge clk) disable iff (!checks_armed || rst !== 1'b0) $onehot0(column_grants));
  end

  // Loads come only while no group is in flight
  assert property (@(posedge clk) disable iff (!checks_armed || rst !== 1'b0) load_valid |-> !head_present && (issue_delay == '0));

  // A group with one request for each owner leaves the input stage at once
  logic [SGE_SLICES-1:0] owner_free;

  for (genvar owner = 0; owner < SGE_SLICES; owner++) begin : g_free_check
    logic [SGE_SLICES-1:0] owner_targets;

    always_comb begin
      for (int source = 0; source < SGE_SLICES; source++) begin
        owner_targets[source] = input_group.target[source][owner];
      end
    end

    assign owner_free[owner] = (owner_targets & (owner_targets - 1'b1)) == '0;
  end

  assert property (@(posedge clk) disable iff (!checks_armed || rst !== 1'b0) (in_group && queue_empty && (&owner_free)) |-> group_leave);

endmodule
