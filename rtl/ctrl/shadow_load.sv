// Processing-side shadows of the configuration, loaded from the copy crossing.
module shadow_load import sar_pkg::*; (
  input  logic        clk,
  input  logic        rst,
  input  logic        fifo_rd_empty,
  input  logic [41:0] fifo_rd_data,
  output logic        fifo_rd_en,
  output page_cfg_t   page_cfg [PAGES],
  output logic        cond_write,          // conditioning word, index 8 * element + word
  output logic        sched_write,         // element schedule word of page sched_page, index 4 to 51
  output logic        sched_page,
  output logic [6:0]  word_index,
  output logic [31:0] word_data,
  output logic        commit,
  output logic        commit_page,
  output logic        cond_apply,
  output logic        resume,
  output logic [31:0] resume_next_seq,
  output logic [31:0] resume_recorded,
  output logic [7:0]  resume_reason
);
  localparam logic [2:0] K_PAGE0 = 3'd0, K_PAGE1 = 3'd1, K_COND = 3'd2, K_APPLY = 3'd3,
                         K_COMMIT = 3'd4, K_SEQ = 3'd5, K_RECORDED = 3'd6, K_RESUME = 3'd7;

  // READ
  logic        word_valid;
  logic [41:0] word;

  // After an apply word the reads stop for eight cycles. The next set goes
  // into the bank of the conditioning unit just left, which its taps 0 read
  // until at most eleven cycles after cond_apply. Conditioning words follow one
  // another as the copy engine sends them, in index order, which the bank
  // relies on (its tap write paths).
  logic [2:0] hold;
  logic       apply_seen;

  assign apply_seen = word_valid && word[41:39] == K_APPLY;
  assign fifo_rd_en = !fifo_rd_empty && hold == 3'd0 && !apply_seen;

  always_ff @(posedge clk or posedge rst)
    if (rst)             hold <= '0;
    else if (apply_seen) hold <= 3'd7;
    else if (hold != '0) hold <= hold - 3'd1;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      word_valid <= 1'b0;
      word       <= '0;
    end else begin
      word_valid <= fifo_rd_en;
      word       <= fifo_rd_data;
    end

  // DECODE
  // Page words 0 to 3 load the page registers here, the element schedules
  // and the conditioning words go to the units that hold them.
  logic [2:0]  kind;
  logic [6:0]  index;
  logic [3:0]  page_we [PAGES];
  logic        commit_we, seq_we, recorded_we, resume_we;
  logic [31:0] data;

  assign kind       = word[41:39];
  assign index      = word[38:32];
  assign word_data  = data;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int g = 0; g < PAGES; g++) page_we[g] <= '0;
      cond_write  <= 1'b0;
      sched_write <= 1'b0;
      sched_page  <= 1'b0;
      word_index  <= '0;
      cond_apply  <= 1'b0;
      commit_we   <= 1'b0;
      seq_we      <= 1'b0;
      recorded_we <= 1'b0;
      resume_we   <= 1'b0;
      data        <= '0;
    end else begin
      for (int g = 0; g < PAGES; g++)
        for (int i = 0; i < 4; i++)
          page_we[g][i] <= word_valid && kind == ((g == 0) ? K_PAGE0 : K_PAGE1) && index == 7'(i);
      cond_write  <= word_valid && kind == K_COND;
      sched_write <= word_valid && (kind == K_PAGE0 || kind == K_PAGE1) && index >= 7'd4;
      sched_page  <= kind == K_PAGE1;
      word_index  <= index;
      cond_apply  <= word_valid && kind == K_APPLY;
      commit_we   <= word_valid && kind == K_COMMIT;
      seq_we      <= word_valid && kind == K_SEQ;
      recorded_we <= word_valid && kind == K_RECORDED;
      resume_we   <= word_valid && kind == K_RESUME;
      data        <= word[31:0];
    end

  // PAGE SHADOWS
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int g = 0; g < PAGES; g++) page_cfg[g] <= '0;
    end else begin
      for (int g = 0; g < PAGES; g++) begin
        if (page_we[g][0]) page_cfg[g].line_start   <= data[ELAPSED_W-1:0];
        if (page_we[g][1]) page_cfg[g].line_samples <= data[ADDR_W-1:0];
        if (page_we[g][2]) page_cfg[g].line_span    <= data[ELAPSED_W-1:0];
        if (page_we[g][3]) page_cfg[g].elem_enable  <= data[ELEMENTS-1:0];
      end
    end

  // COMMANDS AND RESUME TOKEN
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      commit          <= 1'b0;
      commit_page     <= 1'b0;
      resume          <= 1'b0;
      resume_next_seq <= '0;
      resume_recorded <= '0;
      resume_reason   <= '0;
    end else begin
      commit <= commit_we;
      resume <= resume_we;
      if (commit_we)   commit_page     <= data[0];
      if (seq_we)      resume_next_seq <= data;
      if (recorded_we) resume_recorded <= data;
      if (resume_we)   resume_reason   <= data[7:0];
    end
endmodule
