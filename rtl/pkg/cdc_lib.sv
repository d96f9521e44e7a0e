// Clock-domain crossing cells shared by every unit.

// LEVEL SYNCHRONIZER
module cdc_bit #(
  parameter int STAGES = 2,
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q
);
  (* keep *) logic [STAGES-1:0] chain;

  always_ff @(posedge clk or posedge rst)
    if (rst) chain <= {STAGES{RESET_VALUE}};
    else     chain <= {chain[STAGES-2:0], d};

  assign q = chain[STAGES-1];
endmodule

// RESET SYNCHRONIZER
// Asserts at once, releases two cycles after the request falls.
module cdc_reset (
  input  logic clk,
  input  logic rst_in,
  output logic rst_out
);
  logic [1:0] chain;

  always_ff @(posedge clk or posedge rst_in)
    if (rst_in) chain <= 2'b11;
    else        chain <= {chain[0], 1'b0};

  assign rst_out = chain[1];
endmodule

// JOINED RESET
// One side's reset joined with the other side's, which comes in through a
// reset synchronizer. The result is a flop that asserts at once with either
// reset and releases on the first clock edge after both have fallen, so a
// register placed among the side's reset loads drives them, not a gate fed
// from a global network and a synchronizer. The flop is named as a dup_
// copy, so synthesis keeps one for each crossing instead of folding the
// crossings of one clock pair into a single register.
module cdc_reset_join (
  input  logic clk,
  input  logic own_rst,
  input  logic far_rst,
  output logic rst_out
);
  logic far_at_clk, any_rst, dup_rst;

  cdc_reset u_far (.clk(clk), .rst_in(far_rst), .rst_out(far_at_clk));
  assign any_rst = own_rst | far_at_clk;

  always_ff @(posedge clk or posedge any_rst)
    if (any_rst) dup_rst <= 1'b1;
    else         dup_rst <= 1'b0;

  assign rst_out = dup_rst;
endmodule

// PULSE CROSSING
// A source pulse flips a toggle. Pulses closer than about three destination
// cycles merge, so callers space them.
module cdc_pulse (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_pulse
);
  logic src_toggle;
  logic dst_sync, dst_last;

  always_ff @(posedge src_clk or posedge src_rst)
    if (src_rst)        src_toggle <= 1'b0;
    else if (src_pulse) src_toggle <= ~src_toggle;

  cdc_bit u_sync (.clk(dst_clk), .rst(dst_rst), .d(src_toggle), .q(dst_sync));

  always_ff @(posedge dst_clk or posedge dst_rst)
    if (dst_rst) dst_last <= 1'b0;
    else         dst_last <= dst_sync;

  assign dst_pulse = dst_sync ^ dst_last;
endmodule

// WORD CROSSING
// Four-phase request and acknowledge on a held word. Each side takes the
// other side's reset, so a transfer cut by a reset is dropped on both ends and
// neither side sees a stale toggle after release. src_ready is low while a
// transfer is in flight or the destination is in reset.
module cdc_word #(
  parameter int W = 32
) (
  input  logic         src_clk,
  input  logic         src_rst,
  input  logic         src_valid,
  input  logic [W-1:0] src_data,
  output logic         src_ready,
  input  logic         dst_clk,
  input  logic         dst_rst,
  output logic         dst_valid,
  output logic [W-1:0] dst_data
);
  logic src_rst_all, dst_rst_all;
  logic req, ack_sync, req_sync, ack;
  logic [W-1:0] hold;

  // RESETS FROM BOTH SIDES
  cdc_reset_join u_src_join (.clk(src_clk), .own_rst(src_rst), .far_rst(dst_rst), .rst_out(src_rst_all));
  cdc_reset_join u_dst_join (.clk(dst_clk), .own_rst(dst_rst), .far_rst(src_rst), .rst_out(dst_rst_all));

  // SOURCE
  always_ff @(posedge src_clk or posedge src_rst_all)
    if (src_rst_all) begin
      req  <= 1'b0;
      hold <= '0;
    end else if (!req && !ack_sync && src_valid) begin
      req  <= 1'b1;
      hold <= src_data;
    end else if (req && ack_sync) begin
      req  <= 1'b0;
    end

  cdc_bit u_ack (.clk(src_clk), .rst(src_rst_all), .d(ack), .q(ack_sync));
  assign src_ready = !src_rst_all && !req && !ack_sync;

  // DESTINATION
  cdc_bit u_req (.clk(dst_clk), .rst(dst_rst_all), .d(req), .q(req_sync));

  always_ff @(posedge dst_clk or posedge dst_rst_all)
    if (dst_rst_all) begin
      ack       <= 1'b0;
      dst_valid <= 1'b0;
      dst_data  <= '0;
    end else begin
      dst_valid <= 1'b0;
      if (req_sync && !ack) begin
        ack       <= 1'b1;
        dst_valid <= 1'b1;
        dst_data  <= hold;   // held stable since req rose
      end else if (!req_sync && ack) begin
        ack <= 1'b0;
      end
    end
endmodule

// DUAL-CLOCK FIFO
// Gray-coded pointers, two-flop synchronizers. Either side's reset empties the
// FIFO from both ends: each side takes the other's reset through a reset
// synchronizer, and a side reports ready only when neither reset is active
// as seen from that side.
module cdc_fifo #(
  parameter int W = 32,
  parameter int DEPTH_LOG2 = 4,
  parameter bit WRITE_STAGE = 1'b0      // RAM write and published pointer a cycle late
) (
  input  logic         wr_clk,
  input  logic         wr_rst,
  input  logic         wr_en,
  input  logic [W-1:0] wr_data,
  output logic         wr_full,
  output logic         wr_ready,
  output logic [DEPTH_LOG2:0] wr_level,
  input  logic         rd_clk,
  input  logic         rd_rst,
  input  logic         rd_en,
  output logic [W-1:0] rd_data,
  output logic         rd_empty,
  output logic         rd_ready,
  output logic [DEPTH_LOG2:0] rd_level
);
  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PW = DEPTH_LOG2 + 1;

  logic wr_rst_all, rd_rst_all;
  logic [PW-1:0] wr_bin, wr_gray, rd_bin, rd_gray;
  logic [PW-1:0] rd_gray_at_wr, wr_gray_at_rd;
  logic [W-1:0] mem [DEPTH];

  // RESETS FROM BOTH SIDES
  cdc_reset_join u_wr_join (.clk(wr_clk), .own_rst(wr_rst), .far_rst(rd_rst), .rst_out(wr_rst_all));
  cdc_reset_join u_rd_join (.clk(rd_clk), .own_rst(rd_rst), .far_rst(wr_rst), .rst_out(rd_rst_all));

  function automatic logic [PW-1:0] to_gray(input logic [PW-1:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [PW-1:0] from_gray(input logic [PW-1:0] g);
    logic [PW-1:0] b;
    b[PW-1] = g[PW-1];
    for (int k = PW - 2; k >= 0; k--) b[k] = b[k+1] ^ g[k];
    return b;
  endfunction

  // WRITE SIDE
  // Full and empty compare the Gray pointers directly, which is the same
  // test as on the decoded level and keeps the decode off the enables.
  // Full is the read pointer with its two top Gray bits inverted. It is
  // registered from the write pointer as it will be and the read pointer as
  // last seen, so the reader's synchronizers stay off the write enable. A read
  // pointer that moves meanwhile can only keep full set a cycle too long.
  logic [PW-1:0] rd_bin_at_wr, wr_gray_next;
  logic          wr_take;

  assign rd_bin_at_wr = from_gray(rd_gray_at_wr);
  assign wr_level     = wr_bin - rd_bin_at_wr;
  assign wr_take      = wr_en && !wr_full;
  assign wr_gray_next = wr_take ? to_gray(wr_bin + 1'b1) : wr_gray;

  // Ready rises a cycle after the reset, with the first full formed from
  // the pointers, so a write on the first ready cycle is taken.
  always_ff @(posedge wr_clk or posedge wr_rst_all)
    if (wr_rst_all) begin
      wr_full  <= 1'b1;
      wr_ready <= 1'b0;
    end else begin
      wr_full  <= wr_gray_next == {~rd_gray_at_wr[PW-1:PW-2], rd_gray_at_wr[PW-3:0]};
      wr_ready <= 1'b1;
    end

  // RAM WRITE
  // With the write stage, the RAM is written from registers a cycle after the
  // take, and the pointer that the read side sees moves on that same edge, as
  // it does without the stage. A wide LUT RAM that the placer spreads across
  // the die then has one flop, not the enable logic, driving its write
  // enables.
  logic [PW-1:0] wr_gray_out;

  if (WRITE_STAGE) begin : g_write_stage
    logic                  stage_take;
    logic [DEPTH_LOG2-1:0] stage_addr;
    logic [W-1:0]          stage_data;

    always_ff @(posedge wr_clk or posedge wr_rst_all)
      if (wr_rst_all) begin
        stage_take  <= 1'b0;
        wr_gray_out <= '0;
      end else begin
        stage_take  <= wr_take;
        wr_gray_out <= wr_gray;
      end

    always_ff @(posedge wr_clk) begin
      stage_addr <= wr_bin[DEPTH_LOG2-1:0];
      stage_data <= wr_data;
    end

    always_ff @(posedge wr_clk)
      if (stage_take) mem[stage_addr] <= stage_data;
  end else begin : g_write_direct
    assign wr_gray_out = wr_gray;

    always_ff @(posedge wr_clk)
      if (wr_take) mem[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;
  end

  always_ff @(posedge wr_clk or posedge wr_rst_all)
    if (wr_rst_all) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_take) begin
      wr_bin  <= wr_bin + 1'b1;
      wr_gray <= wr_gray_next;
    end

  for (genvar k = 0; k < PW; k++) begin : g_rd_to_wr
    cdc_bit u_sync (.clk(wr_clk), .rst(wr_rst_all), .d(rd_gray[k]), .q(rd_gray_at_wr[k]));
  end

  // READ SIDE
  logic [PW-1:0] wr_bin_at_rd;
  assign wr_bin_at_rd = from_gray(wr_gray_at_rd);
  assign rd_level = wr_bin_at_rd - rd_bin;
  assign rd_empty = rd_rst_all || (wr_gray_at_rd == rd_gray);
  assign rd_ready = !rd_rst_all;
  assign rd_data  = mem[rd_bin[DEPTH_LOG2-1:0]];

  always_ff @(posedge rd_clk or posedge rd_rst_all)
    if (rd_rst_all) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (rd_en && !rd_empty) begin
      rd_bin  <= rd_bin + 1'b1;
      rd_gray <= to_gray(rd_bin + 1'b1);
    end

  for (genvar k = 0; k < PW; k++) begin : g_wr_to_rd
    cdc_bit u_sync (.clk(rd_clk), .rst(rd_rst_all), .d(wr_gray_out[k]), .q(wr_gray_at_rd[k]));
  end
endmodule
