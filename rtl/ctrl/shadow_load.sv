// Processing-side shadows of the configuration, loaded from the copy crossing.
module shadow_load import sar_pkg::*; (
  input  logic        clk,
  input  logic        rst,
  input  logic        fifo_rd_empty,
  input  logic [41:0] fifo_rd_data,
  output logic        fifo_rd_en,
  output page_cfg_t   page_cfg [PAGES],
  output cond_coef_t  cond_stage [ELEMENTS],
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
  localparam int PAGE_WORDS = 4 + 4 * ELEMENTS;
  localparam int COND_WORDS = 8 * ELEMENTS;

  // BAL.G and EQ0.re at 1.0, the register reset values
  localparam cond_coef_t UNITY = {14'd0, 14'd0, 16'h4000, 16'd0,
                                   {(EQ_TAPS-1){16'd0}}, 16'h4000, {EQ_TAPS{16'd0}}};

  // READ
  logic        word_valid;
  logic [41:0] word;

  // After an apply word the reads stop for six cycles, so the staging copy
  // holds still until the conditioning bank has made it live (at most three
  // cycles after cond_apply, on the next phase-0 cycle).
  logic [2:0] hold;
  logic       apply_seen;

  assign apply_seen = word_valid && word[41:39] == K_APPLY;
  assign fifo_rd_en = !fifo_rd_empty && hold == 3'd0 && !apply_seen;

  always_ff @(posedge clk or posedge rst)
    if (rst)             hold <= '0;
    else if (apply_seen) hold <= 3'd5;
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
  logic [2:0]  kind;
  logic [6:0]  index;
  logic [PAGE_WORDS-1:0] page_we [PAGES];
  logic [COND_WORDS-1:0] cond_we;
  logic        apply_we, commit_we, seq_we, recorded_we, resume_we;
  logic [31:0] data;
  // Copies of the data word for the page shadows and for each group of three
  // elements of the conditioning stage, which sit beside their units across
  // the die (dup_ registers are kept apart in synthesis).
  logic [31:0] dup_data_page [PAGES];
  logic [31:0] dup_data_cond [ELEMENTS/3];

  assign kind  = word[41:39];
  assign index = word[38:32];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int g = 0; g < PAGES; g++) page_we[g] <= '0;
      cond_we     <= '0;
      apply_we    <= 1'b0;
      commit_we   <= 1'b0;
      seq_we      <= 1'b0;
      recorded_we <= 1'b0;
      resume_we   <= 1'b0;
      data        <= '0;
    end else begin
      for (int g = 0; g < PAGES; g++)
        for (int i = 0; i < PAGE_WORDS; i++)
          page_we[g][i] <= word_valid && kind == ((g == 0) ? K_PAGE0 : K_PAGE1) && index == 7'(i);
      for (int i = 0; i < COND_WORDS; i++)
        cond_we[i] <= word_valid && kind == K_COND && index == 7'(i);
      apply_we    <= word_valid && kind == K_APPLY;
      commit_we   <= word_valid && kind == K_COMMIT;
      seq_we      <= word_valid && kind == K_SEQ;
      recorded_we <= word_valid && kind == K_RECORDED;
      resume_we   <= word_valid && kind == K_RESUME;
      data        <= word[31:0];
    end

  // One register variable per copy, so that each copy is a cell of its own:
  // copies 0 and 1 serve the pages, the others the element groups.
  for (genvar c = 0; c < PAGES + ELEMENTS/3; c++) begin : g_data
    logic [31:0] dup_data_q;

    always_ff @(posedge clk or posedge rst)
      if (rst) dup_data_q <= '0;
      else     dup_data_q <= word[31:0];

    if (c < PAGES) begin : g_page
      assign dup_data_page[c] = dup_data_q;
    end else begin : g_cond
      assign dup_data_cond[c - PAGES] = dup_data_q;
    end
  end

  // PAGE SHADOWS
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int g = 0; g < PAGES; g++) page_cfg[g] <= '0;
    end else begin
      for (int g = 0; g < PAGES; g++) begin
        if (page_we[g][0]) page_cfg[g].line_start   <= dup_data_page[g][ELAPSED_W-1:0];
        if (page_we[g][1]) page_cfg[g].line_samples <= dup_data_page[g][ADDR_W-1:0];
        if (page_we[g][2]) page_cfg[g].line_span    <= dup_data_page[g][ELAPSED_W-1:0];
        if (page_we[g][3]) page_cfg[g].elem_enable  <= dup_data_page[g][ELEMENTS-1:0];
        for (int e = 0; e < ELEMENTS; e++) begin
          if (page_we[g][4 + 4*e]) page_cfg[g].elem[e].win_open  <= dup_data_page[g][ELAPSED_W-1:0];
          if (page_we[g][5 + 4*e]) page_cfg[g].elem[e].win_close <= dup_data_page[g][ELAPSED_W-1:0];
          if (page_we[g][6 + 4*e]) page_cfg[g].elem[e].wt_start  <= dup_data_page[g][23:0];
          if (page_we[g][7 + 4*e]) page_cfg[g].elem[e].wt_step   <= dup_data_page[g][23:0];
        end
      end
    end

  // CONDITIONING
  // Words land in the staging copy; the conditioning bank holds the live set
  // and takes the whole staging copy on one sample boundary after an apply.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int e = 0; e < ELEMENTS; e++) cond_stage[e] <= UNITY;
      cond_apply <= 1'b0;
    end else begin
      for (int e = 0; e < ELEMENTS; e++) begin
        if (cond_we[8*e]) begin
          cond_stage[e].dc_i <= dup_data_cond[e/3][29:16];
          cond_stage[e].dc_q <= dup_data_cond[e/3][13:0];
        end
        if (cond_we[8*e + 1]) begin
          cond_stage[e].bal_g <= dup_data_cond[e/3][31:16];
          cond_stage[e].bal_p <= dup_data_cond[e/3][15:0];
        end
        for (int k = 0; k < EQ_TAPS; k++)
          if (cond_we[8*e + 2 + k]) begin
            cond_stage[e].eq_re[k] <= dup_data_cond[e/3][31:16];
            cond_stage[e].eq_im[k] <= dup_data_cond[e/3][15:0];
          end
      end
      cond_apply <= apply_we;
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
