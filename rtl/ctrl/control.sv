// Register hub, configuration store, processing shadows and sequence keeper.
module control import sar_pkg::*; (
  input  logic eth_clk, eth_rst, proc_clk, proc_rst,
  // masters
  input  rb_req_t eth_req,  output rb_rsp_t eth_rsp,
  input  rb_req_t aux_req,  output rb_rsp_t aux_rsp,
  // slaves in other units (eth_clk)
  output rb_req_t fe_req,   input  rb_rsp_t fe_rsp,
  output rb_req_t flash_req, input rb_rsp_t flash_rsp,
  output rb_req_t ql_req,    input rb_rsp_t ql_rsp,
  output logic snap_rd_en, output logic [3:0] snap_rd_elem, output logic [8:0] snap_rd_addr, input logic [31:0] snap_rd_data,
  output wt_write_t wt_write,
  // register fields (eth_clk)
  output logic proc_reset_hold, rec_reset_hold, output logic [2:0] adc_reset_hold,
  output logic [5:0] adc_latency, output logic [5:0] trig_delay, output logic [7:0] align_anchor, output logic anchor_auto,
  input  logic anchor_learned, input logic [7:0] anchor_value,
  output logic snap_arm, snap_source, output logic [19:0] snap_offset, input logic snap_done,
  output logic [47:0] mac_addr, output logic [31:0] ip_addr, output logic [15:0] udp_port,
  // status in (eth_clk)
  input  logic eth_locked, ref_present, proc_locked, rec_locked, rec_running, rec_idle,
  input  logic [2:0] frame_lock, chip_aligned,
  input  logic ref_lost_event,
  input  logic prf_trigger,
  input  logic [31:0] recorded_count,
  input  logic [31:0] frame_count [4],
  output logic proc_running,
  // processing shadows and commands (proc_clk)
  output page_cfg_t page_cfg [PAGES],
  output logic cond_write, sched_write, sched_page, output logic [6:0] word_index, output logic [31:0] word_data,
  output logic commit, commit_page, cond_apply, trig_enable,
  output logic resume, output logic [31:0] resume_next_seq, resume_recorded, output logic [7:0] resume_reason,
  input  logic [1:0] page_in_use, input logic current_page,
  // processing status for registers 0x000100.. (proc_clk)
  input  logic [31:0] sample_time, lines_sent, gaps_sent,
  input  logic [5:0]  pulse_count, input logic [7:0] buffer_states,
  input  logic [31:0] chip_phase_reg [3],
  input  logic [7:0]  frame_loss_count, table_full_count, no_buffer_count
);

  // PROCESSING STATE SEEN FROM ETH_CLK
  logic [1:0] page_in_use_eth;
  logic       proc_page_eth;

  cdc_bit u_in_use0 (.clk(eth_clk), .rst(eth_rst), .d(page_in_use[0]), .q(page_in_use_eth[0]));
  cdc_bit u_in_use1 (.clk(eth_clk), .rst(eth_rst), .d(page_in_use[1]), .q(page_in_use_eth[1]));
  cdc_bit u_page    (.clk(eth_clk), .rst(eth_rst), .d(current_page),   .q(proc_page_eth));

  // REGISTER HUB
  logic        trig_enable_eth;
  logic        store_we, store_ready, cond_hold;
  logic [7:0]  store_addr;
  logic [31:0] store_wdata, store_rdata;
  logic        cur_page, commit_pending, copy_busy, shadows_loaded;
  logic        commit_request, cond_request;
  logic        pstat_req, pstat_done, pstat_ready;
  logic [2:0]  pstat_index;
  logic [2:0]  pstat_status;
  logic [31:0] pstat_data;
  logic [31:0] trig_count, status_word;

  assign status_word = {11'd0, copy_busy, commit_pending, cur_page, page_in_use_eth,
                        1'b0, chip_aligned, 1'b0, frame_lock,
                        2'd0, rec_running, proc_running, rec_locked, proc_locked, ref_present, eth_locked};

  reg_hub u_hub (
    .clk(eth_clk), .rst(eth_rst),
    .eth_req, .eth_rsp, .aux_req, .aux_rsp,
    .fe_req, .fe_rsp, .flash_req, .flash_rsp, .ql_req, .ql_rsp,
    .snap_rd_en, .snap_rd_elem, .snap_rd_addr, .snap_rd_data,
    .wt_write,
    .proc_reset_hold, .rec_reset_hold, .adc_reset_hold, .trig_enable(trig_enable_eth),
    .adc_latency, .trig_delay, .align_anchor, .anchor_auto, .anchor_learned, .anchor_value,
    .snap_arm, .snap_source, .snap_offset, .snap_done,
    .mac_addr, .ip_addr, .udp_port,
    .status_word, .trig_count, .recorded_count, .frame_count,
    .store_we, .store_addr, .store_wdata, .store_rdata, .store_ready, .cond_hold,
    .cur_page, .commit_pending, .page_in_use(page_in_use_eth),
    .commit_request, .cond_request,
    .pstat_req, .pstat_index, .pstat_done, .pstat_status, .pstat_data
  );

  // CONFIGURATION STORE AND COPY ENGINE
  logic        token_valid, token_taken;
  logic [31:0] token_next_seq, token_recorded;
  logic [7:0]  token_reason;
  logic        fifo_wr_en, fifo_wr_ready, fifo_unused_full;
  logic [41:0] fifo_wr_data;
  logic [4:0]  fifo_wr_level;

  config_copy u_copy (
    .clk(eth_clk), .rst(eth_rst),
    .store_we, .store_addr, .store_wdata, .store_rdata, .store_ready,
    .commit_request, .cond_request,
    .proc_page(proc_page_eth), .cur_page, .commit_pending, .cond_hold, .copy_busy,
    .running(shadows_loaded),
    .token_valid, .token_next_seq, .token_recorded, .token_reason, .token_taken,
    .fifo_wr_en, .fifo_wr_data, .fifo_wr_ready, .fifo_wr_level
  );

  assign proc_running = shadows_loaded && pstat_ready;

  // COPY CROSSING
  logic        fifo_rd_en, fifo_rd_empty;
  logic [41:0] fifo_rd_data;
  logic        fifo_unused_ready;
  logic [4:0]  fifo_unused_level;

  cdc_fifo #(.W(42), .DEPTH_LOG2(4)) u_fifo (
    .wr_clk(eth_clk), .wr_rst(eth_rst), .wr_en(fifo_wr_en), .wr_data(fifo_wr_data),
    .wr_full(fifo_unused_full), .wr_ready(fifo_wr_ready), .wr_level(fifo_wr_level),
    .rd_clk(proc_clk), .rd_rst(proc_rst), .rd_en(fifo_rd_en), .rd_data(fifo_rd_data),
    .rd_empty(fifo_rd_empty), .rd_ready(fifo_unused_ready), .rd_level(fifo_unused_level)
  );

  // PROCESSING SHADOWS
  shadow_load u_shadow (
    .clk(proc_clk), .rst(proc_rst),
    .fifo_rd_empty, .fifo_rd_data, .fifo_rd_en,
    .page_cfg, .cond_write, .sched_write, .sched_page, .word_index, .word_data,
    .commit, .commit_page, .cond_apply,
    .resume, .resume_next_seq, .resume_recorded, .resume_reason
  );

  cdc_bit u_trig_enable (.clk(proc_clk), .rst(proc_rst), .d(trig_enable_eth), .q(trig_enable));

  // PROCESSING STATUS REGISTERS
  status_crossing u_status (
    .eth_clk, .eth_rst, .proc_clk, .proc_rst,
    .req(pstat_req), .req_index(pstat_index), .done(pstat_done), .done_status(pstat_status),
    .done_data(pstat_data), .ready(pstat_ready),
    .sample_time, .lines_sent, .gaps_sent, .pulse_count, .buffer_states,
    .chip_phase_reg, .frame_loss_count, .table_full_count, .no_buffer_count
  );

  // SEQUENCE KEEPER
  sequence_keeper u_sequence (
    .clk(eth_clk), .rst(eth_rst),
    .prf_trigger, .running(proc_running), .rec_idle, .ref_lost_event, .recorded_count,
    .trig_count,
    .token_valid, .token_next_seq, .token_recorded, .token_reason, .token_taken
  );
endmodule
