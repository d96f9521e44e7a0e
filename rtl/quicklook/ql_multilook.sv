// Detection and multilook sums of the quick-look, and the scaling of a group into the output buffer.
module ql_multilook (
  input  logic               clk, rst,
  // compressed bins and the attributes of their line
  input  logic               in_valid,
  input  logic [11:0]        in_bin,
  input  logic signed [15:0] in_i, in_q,
  input  logic               in_last,
  input  logic [1:0]         bins_log2,
  input  logic               first,
  output logic               line_summed,
  // scaling pass
  input  logic               scale_start,
  input  logic [11:0]        scale_count,
  input  logic [5:0]         scale_out_shift,
  output logic               scale_done,
  // output buffer write
  output logic               buf_we,
  output logic [11:0]        buf_addr,
  output logic [15:0]        buf_data
);

  localparam int BINS_MAX = 2176;

  typedef struct packed {
    logic        valid;
    logic        last;
    logic [11:0] bin;
    logic [1:0]  bins_log2;
    logic        first;
  } tag_t;

  typedef struct packed {
    logic        valid;                    // a sum goes to the RAM
    logic        last;                     // the line's last sum
    logic        first;
    logic [11:0] addr;
    logic [34:0] sum;
  } update_t;

  // DETECTION
  // I and Q are at most 2**15 in magnitude, so each square fits 31 bits.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [35:0] square_i, square_q;
  /* verilator lint_on UNUSEDSIGNAL */

  mult18_reg u_square_i (.clk, .a(18'(in_i)), .b(18'(in_i)), .p(square_i));
  mult18_reg u_square_q (.clk, .a(18'(in_q)), .b(18'(in_q)), .p(square_q));

  tag_t        tag_1, tag_2, tag_p;
  logic [11:0] addr_2, addr_p;             // output bin of tag_2 and tag_p
  logic [31:0] power;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_1.valid <= 1'b0;
      tag_2.valid <= 1'b0;
      tag_p.valid <= 1'b0;
    end else begin
      tag_1.valid <= in_valid;
      tag_2.valid <= tag_1.valid;
      tag_p.valid <= tag_2.valid;
    end
    tag_1.last      <= in_last;
    tag_1.bin       <= in_bin;
    tag_1.bins_log2 <= bins_log2;
    tag_1.first     <= first;
    {tag_2.last, tag_2.bin, tag_2.bins_log2, tag_2.first} <= {tag_1.last, tag_1.bin, tag_1.bins_log2, tag_1.first};
    {tag_p.last, tag_p.bin, tag_p.bins_log2, tag_p.first} <= {tag_2.last, tag_2.bin, tag_2.bins_log2, tag_2.first};
    addr_2 <= tag_1.bin >> tag_1.bins_log2;
    addr_p <= addr_2;
    power  <= square_i[31:0] + square_q[31:0];
  end

  // SUM OF ADJACENT BINS
  wire [2:0] bin_mask   = 3'((4'd1 << tag_p.bins_log2) - 4'd1);
  wire [2:0] bin_offset = tag_p.bin[2:0] & bin_mask;
  wire       bin_end    = bin_offset == bin_mask || tag_p.last;

  logic [34:0] bin_sum;
  update_t     update;

  always_ff @(posedge clk) begin
    if (rst) update.valid <= 1'b0;
    else     update.valid <= tag_p.valid && bin_end;
    if (tag_p.valid) bin_sum <= (bin_offset == '0 ? 35'd0 : bin_sum) + 35'(power);
    update.last  <= tag_p.last;
    update.first <= tag_p.first;
    update.addr  <= addr_p;
  end

  assign update.sum = bin_sum;

  // SUMS RAM
  // The first line of a group writes its sums and the others add theirs. The
  // sum of an output bin is read at the address of tag_2, so that it meets
  // the update two cycles later. A line's bins are in ascending order, so no
  // read meets its own write in flight, and the scaling pass never overlaps
  // the summing of a line. line_summed waits two cycles more, where the
  // update used to wait for the read.
  logic        scaling;
  logic [11:0] scale_addr, sums_read_addr;
  logic [35:0] sums_read_data;
  logic        write_en, write_last;
  logic [11:0] write_addr;
  logic [35:0] write_data;
  logic [1:0]  summed_wait;

  assign sums_read_addr = scaling ? scale_addr : addr_2;

  ql_ram #(.DEPTH(BINS_MAX), .WIDTH(36)) u_sums (
    .clk, .we(write_en), .write_addr, .write_data,
    .read_addr(sums_read_addr), .read_data(sums_read_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      write_en    <= 1'b0;
      summed_wait <= '0;
      line_summed <= 1'b0;
    end else begin
      write_en    <= update.valid;
      summed_wait <= {summed_wait[0], write_en && write_last};
      line_summed <= summed_wait[1];
    end
    write_last <= update.last;
    write_addr <= update.addr;
    write_data <= update.first ? 36'(update.sum) : sums_read_data + 36'(update.sum);
  end

  // SCALING
  // min(65,535, rnd(sum, OS)): the rounding half is added first, then the
  // shift is taken in steps of eight and one. Stage k of the pass is valid
  // k + 1 cycles after its read address.
  localparam int STAGES = 6;               // address, RAM, RAM, rounded, coarse, fine

  logic [11:0]       scale_last, out_addr;
  logic [5:0]        shift;
  logic [35:0]       half;
  logic [STAGES-1:0] stage_valid, stage_final;
  logic [36:0]       rounded, coarse, fine;

  assign half = shift == '0 ? '0 : 36'd1 << (shift - 6'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      scaling <= 1'b0;
    end else if (scale_start) begin
      scaling <= 1'b1;
    end else if (scaling && scale_addr == scale_last) begin
      scaling <= 1'b0;
    end
    if (scale_start) begin
      scale_addr <= '0;
      scale_last <= scale_count - 12'd1;
      shift      <= scale_out_shift;
    end else if (scaling) begin
      scale_addr <= scale_addr + 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      stage_final <= '0;
      scale_done  <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], scaling};
      stage_final <= {stage_final[STAGES-2:0], scaling && scale_addr == scale_last};
      scale_done  <= stage_valid[STAGES-1] && stage_final[STAGES-1];
    end
    if (scale_start)  out_addr <= '0;
    else if (buf_we)  out_addr <= out_addr + 12'd1;
    rounded  <= 37'(sums_read_data) + 37'(half);
    coarse   <= rounded >> {shift[5:3], 3'b0};
    fine     <= coarse >> shift[2:0];
    buf_data <= fine[36:16] != '0 ? 16'hFFFF : fine[15:0];
  end

  assign buf_we   = stage_valid[STAGES-1];
  assign buf_addr = out_addr;

endmodule
