// Calibration snapshot of 512 samples per element, read from eth_clk.
module snapshot import sar_pkg::*; (
  input  logic        proc_clk, proc_rst,
  input  raw_beat_t   raw,
  input  cond_beat_t  cond,
  /* verilator lint_off UNUSEDSIGNAL */
  input  trig_t       trig,                // its TRIG_DELAY stamp is for the quick-look only
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        eth_clk, eth_rst,
  input  logic        arm,
  input  logic        source,
  input  logic [19:0] offset,
  output logic        done_eth,
  input  logic        rd_en,
  input  logic [3:0]  rd_elem,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data           // six cycles after rd_en
);
  localparam int GEN_W = 4;
  localparam int ARM_W = GEN_W + 1 + 20;

  // ARM (eth_clk)
  // Every arm takes a new generation number, and only a completion carrying
  // the latest number sets done, so a snapshot that finishes while a new arm
  // is in flight is not reported.
  logic [GEN_W-1:0] generation, done_generation;
  logic             arm_pending, arm_ready, done_valid_eth;

  always_ff @(posedge eth_clk or posedge eth_rst)
    if (eth_rst) begin
      generation  <= '0;
      arm_pending <= 1'b0;
      done_eth    <= 1'b0;
    end else begin
      if (arm) begin
        generation  <= generation + 1'b1;
        arm_pending <= 1'b1;
        done_eth    <= 1'b0;
      end else begin
        if (arm_pending && arm_ready) arm_pending <= 1'b0;
        if (done_valid_eth && done_generation == generation) done_eth <= 1'b1;
      end
    end

  logic             arm_valid_proc;
  logic [ARM_W-1:0] arm_word_proc;

  cdc_word #(.W(ARM_W)) u_arm (
    .src_clk(eth_clk), .src_rst(eth_rst),
    .src_valid(arm_pending && !arm), .src_data({generation, source, offset}),
    .src_ready(arm_ready),
    .dst_clk(proc_clk), .dst_rst(proc_rst),
    .dst_valid(arm_valid_proc), .dst_data(arm_word_proc)
  );

  // Chip status is not recorded, the beats already carry zero for a chip out
  wire unused_chip_ok = &{1'b0, raw.chip_ok, cond.chip_ok, 1'b0};

  // STREAM SELECT (proc_clk)
  // Beat and trigger are both registered once, so a trigger and the beat of
  // its own sample still meet in the compare below.
  typedef enum logic [1:0] {S_IDLE, S_ARMED, S_WAIT, S_CAPTURE} state_t;

  state_t                state;
  logic [GEN_W-1:0]      run_generation;
  logic                  run_source;
  logic [19:0]           run_offset;
  logic [TIME_W-1:0]     start_time;
  logic                  beat_valid;
  logic [TIME_W-1:0]     beat_time;
  logic [ELEMENTS-1:0][31:0] beat_word;
  logic [8:0]            write_addr;
  logic                  write_en, finished;

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      beat_valid <= 1'b0;
      beat_time  <= '0;
      beat_word  <= '0;
    end else begin
      beat_valid <= run_source ? cond.valid : raw.valid;
      beat_time  <= run_source ? cond.time_ : raw.time_;
      for (int e = 0; e < ELEMENTS; e++)
        beat_word[e] <= run_source ? {cond.y[e].i, cond.y[e].q}
                                   : {2'b00, raw.x[e].i, 2'b00, raw.x[e].q};
    end

  // CAPTURE
  // A start time already passed (negative TRIG_DELAY with a small offset)
  // starts the capture on the next beat.
  logic              started;
  logic [TIME_W-1:0] beat_lead;

  assign beat_lead = beat_time - start_time;
  assign started   = beat_valid && !beat_lead[TIME_W-1];
  assign write_en  = (state == S_WAIT && started) || (state == S_CAPTURE && beat_valid);

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      state          <= S_IDLE;
      run_generation <= '0;
      run_source     <= 1'b0;
      run_offset     <= '0;
      start_time     <= '0;
      write_addr     <= '0;
      finished       <= 1'b0;
    end else begin
      finished <= 1'b0;

      if (arm_valid_proc) begin
        state          <= S_ARMED;
        run_generation <= arm_word_proc[ARM_W-1 -: GEN_W];
        run_source     <= arm_word_proc[20];
        run_offset     <= arm_word_proc[19:0];
      end else begin
        unique case (state)
          S_ARMED:
            if (trig.valid) begin
              state      <= S_WAIT;
              start_time <= trig.time_ + TIME_W'(run_offset);
            end

          S_WAIT:
            if (started) begin
              state      <= S_CAPTURE;
              write_addr <= 9'd1;
            end

          S_CAPTURE:
            if (beat_valid) begin
              write_addr <= write_addr + 1'b1;
              if (write_addr == 9'(SNAP_DEPTH - 1)) begin
                state    <= S_IDLE;
                finished <= 1'b1;
              end
            end

          default: ;
        endcase
      end
    end

  // COMPLETION (proc_clk to eth_clk)
  logic             done_pending, done_ready;
  logic [GEN_W-1:0] done_generation_proc;

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      done_pending         <= 1'b0;
      done_generation_proc <= '0;
    end else if (finished) begin
      done_pending         <= 1'b1;
      done_generation_proc <= run_generation;
    end else if (done_pending && done_ready) begin
      done_pending <= 1'b0;
    end

  cdc_word #(.W(GEN_W)) u_done (
    .src_clk(proc_clk), .src_rst(proc_rst),
    .src_valid(done_pending && !finished), .src_data(done_generation_proc),
    .src_ready(done_ready),
    .dst_clk(eth_clk), .dst_rst(eth_rst),
    .dst_valid(done_valid_eth), .dst_data(done_generation)
  );

  // SAMPLE MEMORIES
  // Memories are read through a tree in three groups of four, one group per
  // chip: a request register per group, two output registers after each
  // memory, a registered multiplexer per group and a registered OR at the
  // root. A group that is not addressed passes zero.
  localparam int GROUPS = CHIPS;
  localparam int GROUP_ELEMS = ELEMENTS / GROUPS;

  logic [8:0]               address;
  logic [GROUPS-1:0][31:0]  group_data;

  assign address = (state == S_WAIT) ? 9'd0 : write_addr;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    // each group reads beside its own RAM
    logic       dup_read_en;                 // group request, one copy per group
    logic [8:0] dup_read_addr;
    logic [1:0] dup_read_elem;
    logic [1:0] elem_late, elem_held, elem_out;
    logic       hit_late, hit_held, hit_out;
    logic [GROUP_ELEMS-1:0][31:0] read_q;
    logic [31:0] data_out;

    always_ff @(posedge eth_clk or posedge eth_rst)
      if (eth_rst) begin
        dup_read_en   <= 1'b0;
        dup_read_addr <= '0;
        dup_read_elem <= '0;
      end else begin
        dup_read_en   <= rd_en && rd_elem[3:2] == 2'(g);
        dup_read_addr <= rd_addr;
        dup_read_elem <= rd_elem[1:0];
      end

    for (genvar m = 0; m < GROUP_ELEMS; m++) begin : g_elem
      logic [31:0] ram [SNAP_DEPTH];
      logic [31:0] read_word;

      always_ff @(posedge proc_clk)
        if (write_en) ram[address] <= beat_word[g * GROUP_ELEMS + m];

      // The memory output comes about 4.3 ns after the clock, so the first
      // register after it must sit by its EBR. A second register lets the
      // placer keep it there when the group's multiplexer is far away (on
      // slot seed 4 of facee4f a single register took 4.38 ns of routing).
      logic [31:0] read_near;

      always_ff @(posedge eth_clk) begin
        if (dup_read_en) read_word <= ram[dup_read_addr];
        read_near <= read_word;
        read_q[m] <= read_near;
      end
    end

    always_ff @(posedge eth_clk or posedge eth_rst)
      if (eth_rst) begin
        elem_late <= '0;
        elem_held <= '0;
        elem_out  <= '0;
        hit_late  <= 1'b0;
        hit_held  <= 1'b0;
        hit_out   <= 1'b0;
        data_out  <= '0;
      end else begin
        elem_late <= dup_read_elem;
        elem_held <= elem_late;
        elem_out  <= elem_held;
        hit_late  <= dup_read_en;
        hit_held  <= hit_late;
        hit_out   <= hit_held;
        data_out  <= hit_out ? read_q[elem_out] : '0;
      end

    assign group_data[g] = data_out;
  end

  logic [31:0] merged;

  always_comb begin
    merged = '0;
    for (int g = 0; g < GROUPS; g++) merged |= group_data[g];
  end

  always_ff @(posedge eth_clk or posedge eth_rst)
    if (eth_rst) rd_data <= '0;
    else         rd_data <= merged;

endmodule
