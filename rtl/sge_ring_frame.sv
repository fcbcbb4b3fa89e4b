// Register ring frame stage: one ring_clk of delay, header edits and the node's answer.
// We track header and data beats from ring_in_valid alone, so a beat that arrives
// right after a cycle with ring_in_valid low is always taken as a header. A header
// with HOP 0 is answered from the node state that the ring half of the handshake
// reports, and a collect answered done swaps the following data beat for the read
// result.
module sge_ring_frame (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  input  logic        node_free,
  input  logic        read_running,
  input  logic        result_waiting,
  input  logic        core_in_reset,
  input  logic [31:0] read_result,
  output logic        access_start,
  output logic        access_write,
  output logic [7:0]  access_register,
  output logic        result_collected
);

  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_COLLECT = 2'd2;

  localparam logic [1:0] RESP_NONE = 2'd0;
  localparam logic [1:0] RESP_DONE = 2'd1;
  localparam logic [1:0] RESP_BUSY = 2'd2;
  localparam logic [1:0] RESP_ERROR = 2'd3;

  localparam logic [16:0] HOP_ANSWERED = 17'h1FFFF;

  logic data_beat_next;
  logic replace_data;

  logic        is_header;
  logic        drop_data;
  logic [1:0]  op;
  logic [16:0] hop;
  logic        addressed;
  logic [1:0]  response;
  logic [16:0] hop_out;
  logic [31:0] header_out;

  // header fields
  assign is_header = ring_in_valid && !data_beat_next;
  assign op = ring_in_data[31:30];
  assign hop = ring_in_data[29:13];
  assign addressed = is_header && (hop == 17'd0);

  // answer
  always_comb begin
    response = RESP_NONE;
    case (op)
      OP_READ, OP_WRITE: begin
        if (node_free && !core_in_reset) begin
          response = RESP_DONE;
        end else begin
          response = RESP_BUSY;
        end
      end
      OP_COLLECT: begin
        if (core_in_reset || read_running) begin
          response = RESP_BUSY;
        end else if (result_waiting) begin
          response = RESP_DONE;
        end else begin
          response = RESP_ERROR;
        end
      end
      default: begin
        response = RESP_NONE;
      end
    endcase
  end

  assign access_start = addressed && (op == OP_READ || op == OP_WRITE) && (response == RESP_DONE);
  assign access_write = op[0];
  assign access_register = ring_in_data[7:0];
  assign result_collected = addressed && (op == OP_COLLECT) && (response == RESP_DONE);

  // hop and response edits
  always_comb begin
    if (hop == 17'd0 || hop == HOP_ANSWERED) begin
      hop_out = HOP_ANSWERED;
    end else begin
      hop_out = hop - 17'd1;
    end
  end

  always_comb begin
    header_out = {op, hop_out, ring_in_data[12:0]};
    if (addressed) begin
      header_out[12:11] = response;
    end
  end

  // beat tracking
  // Beats are still tracked in reset, so that a packet whose header comes in
  // the last cycle of a reset is dropped whole instead of leaving its data beat
  // to be read as a header downstream. An idle cycle in reset clears the phase.
  always_ff @(posedge ring_clk) begin
    if (ring_reset && !ring_in_valid) begin
      data_beat_next <= 1'b0;
    end else begin
      data_beat_next <= is_header;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      replace_data <= 1'b0;
      drop_data <= is_header;
    end else begin
      replace_data <= result_collected;
      drop_data <= 1'b0;
    end
  end

  // output stage
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid && !drop_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (is_header) begin
      ring_out_data <= header_out;
    end else if (replace_data) begin
      ring_out_data <= read_result;
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

endmodule
