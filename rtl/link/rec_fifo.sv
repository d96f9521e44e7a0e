// Drain FIFO from proc_clk to rec_sclk in block RAM, first word fall-through.
module rec_fifo #(
  parameter int W = 36,
  parameter int DEPTH_LOG2 = 11
) (
  input  logic                wr_clk,
  input  logic                wr_rst,
  input  logic                wr_en,
  input  logic [W-1:0]        wr_data,
  input  logic                wr_last,       // counted so the reader knows a whole record is in
  output logic                wr_full,
  input  logic                rd_clk,
  input  logic                rd_rst,
  input  logic                rd_en,         // takes rd_data when not empty
  output logic [W-1:0]        rd_data,
  output logic                rd_empty,
  output logic [DEPTH_LOG2:0] rd_level,       // three cycles late
  output logic                rd_last_pending  // a word with wr_last set is waiting
);
  localparam int PW = DEPTH_LOG2 + 1;

  logic wr_rst_all, rd_rst_join, rd_rst_all;
  logic [PW-1:0] wr_bin, wr_gray, rd_gray;
  logic [PW-1:0] last_bin, last_gray, taken_bin;
  logic [PW-1:0] rd_gray_at_wr, wr_gray_at_rd, last_gray_at_rd;

  function automatic logic [PW-1:0] to_gray(input logic [PW-1:0] b);
    return b ^ (b >> 1);
  endfunction

  // RESETS FROM BOTH SIDES
  cdc_reset_join u_wr_join (.clk(wr_clk), .own_rst(wr_rst), .far_rst(rd_rst), .rst_out(wr_rst_all));
  cdc_reset_join u_rd_join (.clk(rd_clk), .own_rst(rd_rst), .far_rst(wr_rst), .rst_out(rd_rst_join));

  // The read side's 168 reset loads lie between the block RAMs and the
  // framer, and a fabric net from the join flop took 5.25 ns to reach them
  // against the 4.00 ns bound, so the reset takes a global network.
  DCCA u_rd_rst_global (.CLKI(rd_rst_join), .CE(1'b1), .CLKO(rd_rst_all));

  // WRITE SIDE
  // Full when the Gray pointers differ in exactly their two top bits
  logic wr_take;

  assign wr_full  = wr_rst_all || (wr_gray == {~rd_gray_at_wr[PW-1:PW-2], rd_gray_at_wr[PW-3:0]});
  assign wr_take  = wr_en && !wr_full;

  always_ff @(posedge wr_clk or posedge wr_rst_all)
    if (wr_rst_all) begin
      wr_bin    <= '0;
      wr_gray   <= '0;
      last_bin  <= '0;
      last_gray <= '0;
    end else if (wr_take) begin
      wr_bin  <= wr_bin + 1'b1;
      wr_gray <= to_gray(wr_bin + 1'b1);
      if (wr_last) begin
        last_bin  <= last_bin + 1'b1;
        last_gray <= to_gray(last_bin + 1'b1);
      end
    end

  for (genvar k = 0; k < PW; k++) begin : g_rd_to_wr
    cdc_bit u_sync (.clk(wr_clk), .rst(wr_rst_all), .d(rd_gray[k]), .q(rd_gray_at_wr[k]));
  end

  // READ SIDE
  // Reads are issued ahead into a three-word output queue, and the head of
  // the queue is the FIFO output. The block RAM answers through its output
  // register two cycles after the read is issued, so a word is pushed two
  // cycles after its read. A word becomes visible through the pointer
  // synchronizer at least one read cycle after the RAM write, which keeps
  // the read clear of the write.
  localparam int QUEUE = 3;

  logic [DEPTH_LOG2-1:0] rd_addr;
  logic [PW-1:0]    rd_inc, rd_inc_gray, rd_gray_next, taken_gray, head_bin;
  logic [W:0]       ram_out;             // wr_last kept beside the word
  logic [QUEUE-1:0][W:0] queue, shifted;
  logic [QUEUE-1:0] filled, after_pop, take_ram;
  logic [1:0]       in_flight;           // reads issued one and two cycles ago
  logic [1:0]       reserved, reserved_next;
  logic             ram_ready, room, issue, push, pop;

  assign issue         = ram_ready && room;
  assign rd_gray_next  = issue ? rd_inc_gray : rd_gray;
  assign push          = in_flight[1];
  assign pop           = rd_en && filled[0];
  assign reserved_next = reserved + 2'(issue) - 2'(pop);

  rec_fifo_ram #(.W(W + 1), .DEPTH_LOG2(DEPTH_LOG2)) u_ram (
    .wr_clk, .wr_en(wr_take), .wr_addr(wr_bin[DEPTH_LOG2-1:0]), .wr_data({wr_last, wr_data}),
    .rd_clk, .rd_addr, .rd_data(ram_out)
  );

  // The RAM holds a word if the write pointer seen on the previous cycle is
  // past the read pointer, one cycle late and so never early.
  always_ff @(posedge rd_clk or posedge rd_rst_all)
    if (rd_rst_all) ram_ready <= 1'b0;
    else            ram_ready <= wr_gray_at_rd != rd_gray_next;

  // OUTPUT QUEUE
  // A pushed word goes to the first entry left empty after this cycle's pop
  assign after_pop = pop ? {1'b0, filled[QUEUE-1:1]} : filled;

  assign take_ram  = {QUEUE{push}} & ~after_pop & {after_pop[QUEUE-2:0], 1'b1};
  assign shifted   = queue >> (W + 1);

  always_ff @(posedge rd_clk)
    for (int k = 0; k < QUEUE; k++)
      if (take_ram[k]) queue[k] <= ram_out;
      else if (pop)    queue[k] <= shifted[k];

  always_ff @(posedge rd_clk or posedge rd_rst_all)
    if (rd_rst_all) begin
      rd_addr     <= '0;
      rd_inc      <= PW'(1);
      rd_inc_gray <= to_gray(PW'(1));
      rd_gray     <= '0;
      in_flight   <= '0;
      reserved    <= '0;
      room        <= 1'b1;
      filled      <= '0;
      head_bin    <= '0;
      taken_bin   <= '0;
      taken_gray  <= '0;
    end else begin
      if (issue) begin
        rd_addr     <= rd_inc[DEPTH_LOG2-1:0];
        rd_inc      <= rd_inc + 1'b1;
        rd_inc_gray <= to_gray(rd_inc + 1'b1);
        rd_gray     <= rd_inc_gray;
      end
      in_flight <= {in_flight[0], issue};
      reserved  <= reserved_next;
      room      <= reserved_next != 2'(QUEUE);
      filled    <= after_pop | take_ram;
      if (take_ram[0] || (pop && filled[1])) head_bin <= head_bin + 1'b1;
      if (pop && queue[0][W]) begin
        taken_bin  <= taken_bin + 1'b1;
        taken_gray <= to_gray(taken_bin + 1'b1);
      end
    end

  assign rd_data  = queue[0][W-1:0];
  assign rd_empty = !filled[0];

  // LEVEL
  // For the start threshold only, so three cycles of lag are harmless. The
  // Gray decode is split over two registers, because ABC builds it as a chain
  // of eleven LUTs otherwise. Bit k of the binary pointer is the parity of
  // Gray bits k and up, taken as the parity of those in its own group of four
  // and the parity of every group above.
  localparam int GROUPS = (PW + 3) / 4;

  logic [PW-1:0]     partial, partial_q, written, written_q;
  logic [GROUPS-1:0] group_parity, group_parity_q;

  always_comb begin
    partial      = '0;
    group_parity = '0;
    for (int k = 0; k < PW; k++)
      for (int b = k; b < PW && b < 4 * (k / 4) + 4; b++) partial[k] ^= wr_gray_at_rd[b];
    for (int b = 0; b < PW; b++) group_parity[b / 4] ^= wr_gray_at_rd[b];

    written = partial_q;
    for (int k = 0; k < PW; k++)
      for (int g = k / 4 + 1; g < GROUPS; g++) written[k] ^= group_parity_q[g];
  end

  always_ff @(posedge rd_clk or posedge rd_rst_all)
    if (rd_rst_all) begin
      partial_q      <= '0;
      group_parity_q <= '0;
      written_q       <= '0;
      rd_level       <= '0;
    end else begin
      partial_q      <= partial;
      group_parity_q <= group_parity;
      written_q       <= written;
      rd_level       <= written_q - head_bin;
    end

  assign rd_last_pending = !rd_rst_all && (last_gray_at_rd != taken_gray);

  for (genvar k = 0; k < PW; k++) begin : g_wr_to_rd
    cdc_bit u_sync (.clk(rd_clk), .rst(rd_rst_all), .d(wr_gray[k]), .q(wr_gray_at_rd[k]));
    cdc_bit u_last (.clk(rd_clk), .rst(rd_rst_all), .d(last_gray[k]), .q(last_gray_at_rd[k]));
  end
endmodule

// Two-clock block RAM with registered read address and output register: a
// word read at rd_addr reaches rd_data two rd_clk edges later.
module rec_fifo_ram #(
  parameter int W = 36,
  parameter int DEPTH_LOG2 = 11
) (
  input  logic                  wr_clk,
  input  logic                  wr_en,
  input  logic [DEPTH_LOG2-1:0] wr_addr,
  input  logic [W-1:0]          wr_data,
  input  logic                  rd_clk,
  input  logic [DEPTH_LOG2-1:0] rd_addr,
  output logic [W-1:0]          rd_data
);
`ifdef SYNTHESIS
  // DP16KD in 2,048 x 9, written on port A and read on port B through its
  // output register (REGMODE_B OUTREG), which Yosys does not infer.
  localparam int BLOCKS = (W + 8) / 9;

  if (DEPTH_LOG2 > 11) $error("rec_fifo_ram: 2,048 words at most in x9 blocks");

  logic [BLOCKS*9-1:0] wr_wide, rd_wide;
  logic [13:0]         wr_full_addr, rd_full_addr;

  assign wr_wide      = (BLOCKS*9)'(wr_data);
  assign wr_full_addr = {11'(wr_addr), 3'b000};
  assign rd_full_addr = {11'(rd_addr), 3'b000};
  assign rd_data      = rd_wide[W-1:0];

  for (genvar b = 0; b < BLOCKS; b++) begin : g_block
    logic [8:0] di, do_b;

    assign di = wr_wide[9*b +: 9];
    assign rd_wide[9*b +: 9] = do_b;

    DP16KD #(
      .DATA_WIDTH_A(9), .DATA_WIDTH_B(9), .REGMODE_A("NOREG"), .REGMODE_B("OUTREG"),
      .RESETMODE("SYNC"), .ASYNC_RESET_RELEASE("SYNC"), .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
      .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"), .GSR("DISABLED")
    ) u_ebr (
      .CLKA(wr_clk), .CEA(1'b1), .OCEA(1'b1), .WEA(wr_en), .RSTA(1'b0),
      .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
      .ADA0(wr_full_addr[0]), .ADA1(wr_full_addr[1]), .ADA2(wr_full_addr[2]), .ADA3(wr_full_addr[3]),
      .ADA4(wr_full_addr[4]), .ADA5(wr_full_addr[5]), .ADA6(wr_full_addr[6]), .ADA7(wr_full_addr[7]),
      .ADA8(wr_full_addr[8]), .ADA9(wr_full_addr[9]), .ADA10(wr_full_addr[10]), .ADA11(wr_full_addr[11]),
      .ADA12(wr_full_addr[12]), .ADA13(wr_full_addr[13]),
      .DIA0(di[0]), .DIA1(di[1]), .DIA2(di[2]), .DIA3(di[3]), .DIA4(di[4]), .DIA5(di[5]),
      .DIA6(di[6]), .DIA7(di[7]), .DIA8(di[8]),
      .CLKB(rd_clk), .CEB(1'b1), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
      .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
      .ADB0(rd_full_addr[0]), .ADB1(rd_full_addr[1]), .ADB2(rd_full_addr[2]), .ADB3(rd_full_addr[3]),
      .ADB4(rd_full_addr[4]), .ADB5(rd_full_addr[5]), .ADB6(rd_full_addr[6]), .ADB7(rd_full_addr[7]),
      .ADB8(rd_full_addr[8]), .ADB9(rd_full_addr[9]), .ADB10(rd_full_addr[10]), .ADB11(rd_full_addr[11]),
      .ADB12(rd_full_addr[12]), .ADB13(rd_full_addr[13]),
      .DOB0(do_b[0]), .DOB1(do_b[1]), .DOB2(do_b[2]), .DOB3(do_b[3]), .DOB4(do_b[4]), .DOB5(do_b[5]),
      .DOB6(do_b[6]), .DOB7(do_b[7]), .DOB8(do_b[8])
    );
  end
`else
  logic [W-1:0] mem [1 << DEPTH_LOG2];
  logic [W-1:0] latched;

  always_ff @(posedge wr_clk)
    if (wr_en) mem[wr_addr] <= wr_data;

  always_ff @(posedge rd_clk) begin
    latched <= mem[rd_addr];
    rd_data <= latched;
  end
`endif
endmodule

`ifdef SYNTHESIS
// Ports of the ECP5 DP16KD used above. Yosys replaces this black box with its
// own cell definition, and the Yosys cell library that the RTL is read with
// does not declare the DP16KD.
(* blackbox *)
module DP16KD #(
  parameter DATA_WIDTH_A = 18,
  parameter DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter GSR = "ENABLED"
) (
  input  logic CLKA, CEA, OCEA, WEA, RSTA, CSA0, CSA1, CSA2,
  input  logic ADA0, ADA1, ADA2, ADA3, ADA4, ADA5, ADA6, ADA7, ADA8, ADA9, ADA10, ADA11, ADA12, ADA13,
  input  logic DIA0, DIA1, DIA2, DIA3, DIA4, DIA5, DIA6, DIA7, DIA8,
  input  logic CLKB, CEB, OCEB, WEB, RSTB, CSB0, CSB1, CSB2,
  input  logic ADB0, ADB1, ADB2, ADB3, ADB4, ADB5, ADB6, ADB7, ADB8, ADB9, ADB10, ADB11, ADB12, ADB13,
  output logic DOB0, DOB1, DOB2, DOB3, DOB4, DOB5, DOB6, DOB7, DOB8
);
endmodule
`endif
