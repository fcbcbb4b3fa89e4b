// Gather crossbar: eight owners to nine destinations.
// The request crossbar's grant for each owner is delayed three edges so that
// it lines up with that owner's gather_out register (edge 6). At edge 7 each
// destination register takes the row of the owner whose delayed grant names
// it. Destination 8 is the router link's unload return.
module sge_gather_xbar
  import sge_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic [SGE_SLICES-1:0]       grant_valid,
  input  logic [SGE_SLICES-1:0][3:0]  grant_source,
  input  logic [SGE_SLICES-1:0]       gather_out_valid,
  input  logic [SGE_SLICES-1:0][63:0] gather_out_data,
  output logic [SGE_SLICES-1:0]       gather_in_valid,
  output logic [SGE_SLICES-1:0][63:0] gather_in_data,
  output logic                        unload_valid,
  output logic [63:0]                 unload_data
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

  // Edges from the request crossbar output to the owner's gather_out
  localparam int SELECT_DELAY = 3;

  localparam int DESTINATIONS = SGE_SLICES + 1;

  logic [SELECT_DELAY-1:0][SGE_SLICES-1:0]      select_valid;
  logic [SELECT_DELAY-1:0][SGE_SLICES-1:0][3:0] select_source;
  logic [SGE_SLICES-1:0]                        select_valid_now;
  logic [SGE_SLICES-1:0][3:0]                   select_source_now;
  logic [DESTINATIONS-1:0]                      destination_valid;
  logic [DESTINATIONS-1:0][63:0]                destination_data;

  // Grant delay line
  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= '0;
    end else begin
      select_valid <= {select_valid[SELECT_DELAY-2:0], grant_valid};
    end
  end

  always_ff @(posedge clk) begin
    select_source <= {select_source[SELECT_DELAY-2:0], grant_source};
  end

  assign select_valid_now = select_valid[SELECT_DELAY-1];
  assign select_source_now = select_source[SELECT_DELAY-1];

  // Row select for each destination
  always_comb begin
    destination_valid = '0;
    destination_data = '0;
    for (int destination = 0; destination < DESTINATIONS; destination++) begin
      for (int owner = 0; owner < SGE_SLICES; owner++) begin
        if (select_valid_now[owner] && gather_out_valid[owner] && (select_source_now[owner] == 4'(destination))) begin
          destination_valid[destination] = 1'b1;
          destination_data[destination] = destination_data[destination] | gather_out_data[owner];
        end
      end
    end
  end

  // Destination registers, beside each requester
  always_ff @(posedge clk) begin
    if (rst) begin
      gather_in_valid <= '0;
      unload_valid <= 1'b0;
    end else begin
      gather_in_valid <= destination_valid[SGE_SLICES-1:0];
      unload_valid <= destination_valid[SGE_SLICES];
    end
  end

  always_ff @(posedge clk) begin
    gather_in_data <= destination_data[SGE_SLICES-1:0];
    unload_data <= destination_data[SGE_SLICES];
  end

  // Every grant gets its row back, and no row comes unasked
  assert property (@(posedge clk) disable iff (!checks_armed || rst !== 1'b0) select_valid_now == gather_out_valid);

  // Grant codes stay within the destinations
  for (genvar owner = 0; owner < SGE_SLICES; owner++) begin : g_code_check
    assert property (@(posedge clk) disable iff (!checks_armed || rst !== 1'b0) select_valid_now[owner] |-> (select_source_now[owner] < 4'(DESTINATIONS)));
  end

endmodule
