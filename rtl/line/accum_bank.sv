// Four range line accumulators with saturating read-add-write and clear behind the drain.
module accum_bank import sar_pkg::*; (
  input  logic         clk, rst,
  input  routed_beat_t routed,
  // drain port, driven by the sequencer
  input  logic         drain_en,
  input  logic [1:0]   drain_buffer,
  input  logic [ADDR_W-1:0] drain_addr,
  input  logic         drain_last,                // last address of the line, cleared then
  output iq18_t        drain_word,                // four cycles after drain_en
  output logic [BUFFERS-1:0] cleared,             // one-cycle pulse: buffer fully cleared
  output logic [BUFFERS-1:0][15:0] sat_count,     // saturated words of the line in the buffer
  output logic [BUFFERS-1:0] idle                 // no sample of the buffer in flight
);

  localparam int SLICES   = 18;                 // EBRs of 8,192 x 2 per buffer
  localparam int DEPTH_AW = $clog2(LINE_MAX);

  typedef logic signed [21:0] s22_t;
  typedef logic signed [22:0] s23_t;

  function automatic s18_t sat18(input s23_t v);
    if (v > 23'sd131071)       return 18'sd131071;
    else if (v < -23'sd131072) return -18'sd131072;
    else                       return v[17:0];
  endfunction

`ifndef SYNTHESIS
  logic [31:0] routed_time;
  logic        routed_seen;
  always_ff @(posedge clk)
    if (rst) routed_seen <= 1'b0;
    else if (routed.valid) begin
      routed_seen <= 1'b1;
      routed_time <= routed.time_;
    end
`endif

  // RESET CLEAR
  // Every address of every buffer is written with zero, all buffers in
  // parallel, 8,192 cycles in all.
  logic                init_busy;
  logic [DEPTH_AW-1:0] init_addr;
  logic [BUFFERS-1:0] init_done;

  always_ff @(posedge clk)
    if (rst) begin
      init_busy <= 1'b1;
      init_addr <= '0;
      init_done <= '0;
    end else begin
      init_done <= '0;
      if (init_busy) begin
        init_addr <= init_addr + 1'b1;
        if (init_addr == '1) begin
          init_busy <= 1'b0;
          init_done <= '1;
        end
      end
    end

  // DRAIN OUTPUT
  iq18_t [BUFFERS-1:0] bank_word;             // registered memory output of the word read two cycles ago
  iq18_t [BUFFERS-1:0] old_word;              // the same, one cycle later
  logic [2:0][1:0] drain_buf;
  logic [2:0]      drain_v;

  always_ff @(posedge clk) begin
    drain_v   <= {drain_v[1:0], drain_en};
    drain_buf <= {drain_buf[1:0], drain_buffer};
    if (drain_v[2])
      for (int b = 0; b < BUFFERS; b++)
        if (drain_buf[2] == 2'(b)) drain_word <= old_word[b];
  end

  // BUFFERS
  for (genvar b = 0; b < BUFFERS; b++) begin : buffer

    // request, cycle 0
    logic               acc_v0, drain_v0;
    logic [ADDR_W-1:0]  read_addr;
    iq20_t              part_a, part_b, part_c;

    always_comb begin
      acc_v0    = routed.valid && routed.buffer_info[b].active && routed.buffer_info[b].in_range;
      drain_v0  = drain_en && drain_buffer == 2'(b);
      read_addr = acc_v0 ? routed.buffer_info[b].addr : drain_addr;
      part_a    = routed.has[0][b] ? routed.sum[0][b] : '0;
      part_b    = routed.has[1][b] ? routed.sum[1][b] : '0;
      part_c    = routed.has[2][b] ? routed.sum[2][b] : '0;
    end

    // In-flight sum: chips A and B in cycle 0, then C, then the old word, saturated once at
    // the write in cycle 4, after the next sample has read. Consecutive samples of a line sit
    // at consecutive addresses (elapsed time less LINE_START) and a buffer holds one line
    // until it is cleared, so no read ever names an address whose sum is still in flight.
    logic              v1, v2, v3, v4;
    logic [ADDR_W-1:0] addr1, addr2, addr3, addr4;
    s22_t              sum_i1, sum_q1, sum_i2, sum_q2, sum_i3, sum_q3;
    s20_t              part_ci1, part_cq1;
    s23_t              total_i4, total_q4;
    logic              clear_v1, clear_last1;
    logic [DEPTH_AW-1:0] clear_addr1;
    logic              last_active;

    always_ff @(posedge clk) begin
      if (rst) begin
        v1 <= 1'b0; v2 <= 1'b0; v3 <= 1'b0; v4 <= 1'b0;
        clear_v1 <= 1'b0;
        last_active <= 1'b0;
      end else begin
        v1 <= acc_v0;
        v2 <= v1;
        v3 <= v2;
        v4 <= v3;
        clear_v1 <= drain_v0;
        if (routed.valid) last_active <= routed.buffer_info[b].active;
      end
      addr1    <= read_addr;
      sum_i1   <= s22_t'(part_a.i) + s22_t'(part_b.i);
      sum_q1   <= s22_t'(part_a.q) + s22_t'(part_b.q);
      part_ci1 <= part_c.i;
      part_cq1 <= part_c.q;
      clear_addr1 <= DEPTH_AW'(drain_addr);
      clear_last1 <= drain_last;

      addr2  <= addr1;
      sum_i2 <= sum_i1 + s22_t'(part_ci1);
      sum_q2 <= sum_q1 + s22_t'(part_cq1);

      addr3  <= addr2;
      sum_i3 <= sum_i2;
      sum_q3 <= sum_q2;
      old_word[b] <= bank_word[b];

      addr4    <= addr3;
      total_i4 <= s23_t'($signed(old_word[b].i)) + s23_t'(sum_i3);
      total_q4 <= s23_t'($signed(old_word[b].q)) + s23_t'(sum_q3);
    end

    // write, cycle 4
    iq18_t word4;
    logic  sat4;

    always_comb begin
      word4.i = sat18(total_i4);
      word4.q = sat18(total_q4);
      sat4    = s23_t'($signed(word4.i)) != total_i4 || s23_t'($signed(word4.q)) != total_q4;
    end

    always_ff @(posedge clk)
      if (rst || cleared[b])          sat_count[b] <= '0;
      else if (v4 && sat4 && sat_count[b] != '1) sat_count[b] <= sat_count[b] + 16'd1;

    // clear behind the drain, two cycles after the read; the pulse follows the
    // last zero write
    logic clear_done;

    always_ff @(posedge clk)
      if (rst) begin
        clear_done <= 1'b0;
        cleared[b] <= 1'b0;
      end else begin
        clear_done <= init_done[b] || (clear_v1 && clear_last1);
        cleared[b] <= clear_done;
      end

    logic v5;      // sum written in cycle 5

    always_ff @(posedge clk) v5 <= !rst && v4;

    assign idle[b] = !last_active && !v1 && !v2 && !v3 && !v4 && !v5;

    // Eighteen EBRs of 8,192 x 2 bits, each holding two bits of every word,
    // so a word needs no multiplexer across EBRs.
    logic [35:0] memory_out;

    // write port, shared by the reset clear, the clear behind the drain and accumulation
    logic                write_any;
    logic [DEPTH_AW-1:0] write_addr;
    iq18_t               write_data;

    always_comb begin
      write_any  = init_busy || clear_v1 || v4;
      write_addr = init_busy ? init_addr : clear_v1 ? clear_addr1 : DEPTH_AW'(addr4);
      write_data = (init_busy || clear_v1) ? '0 : word4;
    end

    // The write is registered once more, so the eighteen EBRs of the buffer
    // see register outputs wherever they are placed. A sum is written in
    // cycle 5 and a zero two cycles after its drain read.
    logic                write_en5;
    logic [DEPTH_AW-1:0] write_addr5;
    logic [35:0]         write_data5;

    always_ff @(posedge clk) begin
      write_en5   <= !rst && write_any;
      write_addr5 <= write_addr;
      write_data5 <= write_data;
    end

    for (genvar k = 0; k < SLICES; k++) begin : slice
      accum_ram ram (
        .clk,
        .we(write_en5),
        .write_addr(write_addr5), .write_data(write_data5[2*k +: 2]),
        .read_addr(DEPTH_AW'(read_addr)),
        .read_data(memory_out[2*k +: 2])
      );
    end

    assign bank_word[b] = iq18_t'(memory_out);

`ifndef SYNTHESIS
    logic draining;
    logic [ADDR_W-1:0] addr5;

    always_ff @(posedge clk) addr5 <= addr4;

    always_ff @(posedge clk)
      if (rst || cleared[b]) draining <= 1'b0;
      else if (drain_v0)     draining <= 1'b1;

    always_ff @(posedge clk)
      if (!rst) begin
        if (b == 0 && routed.valid && routed_seen)
          assert (routed.time_ == routed_time + 32'd1)
            else $error("accum_bank: routed beat %0d does not follow %0d", routed.time_, routed_time);
        assert (!(acc_v0 && ((v1 && addr1 == read_addr) || (v2 && addr2 == read_addr)
                             || (v3 && addr3 == read_addr) || (v4 && addr4 == read_addr)
                             || (v5 && addr5 == read_addr))))
          else $error("accum_bank: buffer %0d reads address %0d while its sum is in flight", b, read_addr);
        assert (!(acc_v0 && (drain_v0 || draining)))
          else $error("accum_bank: buffer %0d accumulates while it drains", b);
        assert (!(clear_v1 && v4))
          else $error("accum_bank: buffer %0d clear and accumulation collide", b);
        assert (!(init_busy && (acc_v0 || drain_v0)))
          else $error("accum_bank: buffer %0d used before its reset clear", b);
      end
`endif
  end

endmodule

// Two bits of every word of one accumulator, 8,192 x 2, one EBR, with a
// registered output. Read and write never meet on an address (see above), so
// the collision behaviour is left open and Yosys adds no bypass.
module accum_ram import sar_pkg::*; (
  input  logic                        clk,
  input  logic                        we,
  input  logic [$clog2(LINE_MAX)-1:0] write_addr,
  input  logic [1:0]                  write_data,
  input  logic [$clog2(LINE_MAX)-1:0] read_addr,
  output logic [1:0]                  read_data
);
  (* no_rw_check *) logic [1:0] mem [LINE_MAX];

  always_ff @(posedge clk)
    if (we) mem[write_addr] <= write_data;

  // the second register keeps the EBR output path short
  logic [1:0] read_q;

  always_ff @(posedge clk) begin
    read_q    <= mem[read_addr];
    read_data <= read_q;
  end
endmodule
