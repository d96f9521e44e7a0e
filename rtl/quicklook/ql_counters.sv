// Quick-look event counters in proc_clk, read from eth_clk through a tagged request and answer.
module ql_counters import sar_pkg::*; (
  input  logic        eth_clk, eth_rst,
  input  logic        proc_down,           // proc_rst seen in eth_clk
  input  logic        req,                 // one cycle
  input  logic [1:0]  req_index,           // taken, skipped, dropped
  output logic        done,                // one cycle
  output logic [2:0]  done_status,
  output logic [31:0] done_data,
  input  logic        proc_clk, proc_rst,
  input  logic        line_taken, line_skipped, group_dropped
);
  localparam int SETTLE_CYCLES = 16;

  // The tag travels with the request and its answer, so an answer from an
  // access cut by a reset never completes a later one.
  logic [1:0]  tag;
  logic [1:0]  pending_index;
  logic        request_valid, request_ready, request_arrived;
  logic [3:0]  request_received;
  logic        answer_valid, answer_ready, answer_arrived;
  logic [33:0] answer, answer_received;

  cdc_word #(.W(4)) u_request (
    .src_clk(eth_clk), .src_rst(eth_rst), .src_valid(request_valid),
    .src_data({tag, pending_index}), .src_ready(request_ready),
    .dst_clk(proc_clk), .dst_rst(proc_rst), .dst_valid(request_arrived), .dst_data(request_received)
  );

  cdc_word #(.W(34)) u_answer (
    .src_clk(proc_clk), .src_rst(proc_rst), .src_valid(answer_valid),
    .src_data(answer), .src_ready(answer_ready),
    .dst_clk(eth_clk), .dst_rst(eth_rst), .dst_valid(answer_arrived), .dst_data(answer_received)
  );

  // ETHERNET SIDE
  logic [4:0] settle;
  logic       ready, pending, waiting;

  always_ff @(posedge eth_clk)
    if (eth_rst || proc_down)               settle <= '0;
    else if (settle != 5'(SETTLE_CYCLES))   settle <= settle + 1'b1;

  assign ready         = settle == 5'(SETTLE_CYCLES) && !proc_down;
  assign request_valid = pending && ready && request_ready;

  always_ff @(posedge eth_clk)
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
        if (!ready) begin
          done        <= 1'b1;
          done_status <= RB_NOT_READY;
        end else begin
          pending       <= 1'b1;
          pending_index <= req_index;
        end
      end else if (pending || waiting) begin
        if (!ready) begin
          pending     <= 1'b0;
          waiting     <= 1'b0;
          tag         <= tag + 1'b1;
          done        <= 1'b1;
          done_status <= RB_NOT_READY;
        end else if (request_valid) begin
          pending <= 1'b0;
          waiting <= 1'b1;
        end else if (waiting && answer_arrived && answer_received[33:32] == tag) begin
          waiting     <= 1'b0;
          tag         <= tag + 1'b1;
          done        <= 1'b1;
          done_status <= RB_OK;
          done_data   <= answer_received[31:0];
        end
      end
    end

  // COUNTERS
  logic [31:0] taken, skipped, dropped;

  always_ff @(posedge proc_clk)
    if (proc_rst) begin
      taken   <= '0;
      skipped <= '0;
      dropped <= '0;
    end else begin
      if (line_taken && taken != '1)      taken   <= taken + 1'b1;
      if (line_skipped && skipped != '1)  skipped <= skipped + 1'b1;
      if (group_dropped && dropped != '1) dropped <= dropped + 1'b1;
    end

  // ANSWER
  logic [31:0] selected;

  always_comb
    case (request_received[1:0])
      2'd0:    selected = taken;
      2'd1:    selected = skipped;
      default: selected = dropped;
    endcase

  always_ff @(posedge proc_clk)
    if (proc_rst) begin
      answer       <= '0;
      answer_valid <= 1'b0;
    end else if (request_arrived) begin
      answer       <= {request_received[3:2], selected};
      answer_valid <= 1'b1;
    end else if (answer_valid && answer_ready) begin
      answer_valid <= 1'b0;
    end
endmodule
