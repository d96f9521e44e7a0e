// Register crossing for the processing-status reads.
module status_crossing import sar_pkg::*; (
  input  logic        eth_clk,
  input  logic        eth_rst,
  input  logic        proc_clk,
  input  logic        proc_rst,

  // eth_clk side
  input  logic        req,                // one cycle
  input  logic [2:0]  req_index,
  output logic        done,               // one cycle
  output logic [2:0]  done_status,
  output logic [31:0] done_data,
  output logic        ready,

  // proc_clk side
  input  logic [31:0] sample_time,
  input  logic [31:0] lines_sent,
  input  logic [31:0] gaps_sent,
  input  logic [5:0]  pulse_count,
  input  logic [7:0]  buffer_states,
  input  logic [31:0] chip_phase_reg [3],
  input  logic [7:0]  frame_loss_count,
  input  logic [7:0]  table_full_count,
  input  logic [7:0]  no_buffer_count
);
  localparam int SETTLE_CYCLES = 16;

  // A two-bit tag travels with each request and its answer, so an answer
  // that belongs to an access cut by a reset can never complete a later one.
  logic [1:0]  tag;
  logic [2:0]  pending_index;
  logic        request_valid, request_ready, request_out_valid;
  logic [4:0]  request_out;
  logic        answer_valid, answer_ready, answer_out_valid;
  logic [33:0] answer, answer_out;

  cdc_word #(.W(5)) u_request (
    .src_clk(eth_clk), .src_rst(eth_rst), .src_valid(request_valid),
    .src_data({tag, pending_index}), .src_ready(request_ready),
    .dst_clk(proc_clk), .dst_rst(proc_rst), .dst_valid(request_out_valid), .dst_data(request_out)
  );

  cdc_word #(.W(34)) u_answer (
    .src_clk(proc_clk), .src_rst(proc_rst), .src_valid(answer_valid),
    .src_data(answer), .src_ready(answer_ready),
    .dst_clk(eth_clk), .dst_rst(eth_rst), .dst_valid(answer_out_valid), .dst_data(answer_out)
  );

  // ETHERNET SIDE
  logic proc_rst_at_eth;
  logic [4:0] settle;
  logic waiting, pending, ready_now;

  cdc_reset u_proc_at_eth (.clk(eth_clk), .rst_in(proc_rst), .rst_out(proc_rst_at_eth));

  always_ff @(posedge eth_clk or posedge eth_rst)
    if (eth_rst)              settle <= '0;
    else if (proc_rst_at_eth) settle <= '0;
    else if (settle != 5'(SETTLE_CYCLES)) settle <= settle + 1'b1;

  assign ready_now = (settle == 5'(SETTLE_CYCLES)) && !proc_rst_at_eth;

  // The control unit's running flag and the hub read ready across the unit,
  // so they take it a cycle late from a register. The access logic below
  // uses it as it is.
  always_ff @(posedge eth_clk or posedge eth_rst)
    if (eth_rst) ready <= 1'b0;
    else         ready <= ready_now;

  assign request_valid = pending && ready_now && request_ready;

  always_ff @(posedge eth_clk or posedge eth_rst)
    if (eth_rst) begin
      tag           <= '0;
      pending       <= 1'b0;
      pending_index <= '0;
      waiting       <= 1'b0;
      done          <= 1'b0;
      done_status   <= RB_OK;
      done_data     <= '0;
    end else begin
      done      <= 1'b0;
      done_data <= '0;
      if (req) begin
        if (!ready_now) begin
          done        <= 1'b1;
          done_status <= RB_NOT_READY;
        end else begin
          pending       <= 1'b1;
          pending_index <= req_index;
        end
      end else if (pending || waiting) begin
        if (!ready_now) begin
          pending     <= 1'b0;
          waiting     <= 1'b0;
          tag         <= tag + 1'b1;
          done        <= 1'b1;
          done_status <= RB_NOT_READY;
        end else if (request_valid) begin
          pending <= 1'b0;
          waiting <= 1'b1;
        end else if (waiting && answer_out_valid && answer_out[33:32] == tag) begin
          waiting     <= 1'b0;
          tag         <= tag + 1'b1;
          done        <= 1'b1;
          done_status <= RB_OK;
          done_data   <= answer_out[31:0];
        end
      end
    end

  // PROCESSING SIDE
  logic [31:0] selected;

  always_comb
    case (request_out[2:0])
      3'd0:    selected = sample_time;
      3'd1:    selected = {16'd0, buffer_states, 2'd0, pulse_count};
      3'd2:    selected = lines_sent;
      3'd3:    selected = gaps_sent;
      3'd4:    selected = chip_phase_reg[0];
      3'd5:    selected = chip_phase_reg[1];
      3'd6:    selected = chip_phase_reg[2];
      default: selected = {8'd0, no_buffer_count, table_full_count, frame_loss_count};
    endcase

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      answer       <= '0;
      answer_valid <= 1'b0;
    end else if (request_out_valid) begin
      answer       <= {request_out[4:3], selected};
      answer_valid <= 1'b1;
    end else if (answer_valid && answer_ready) begin
      answer_valid <= 1'b0;
    end
endmodule
