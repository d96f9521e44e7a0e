// Gate scheduler, line accumulators and record sequencer as one unit.
module line_core import sar_pkg::*; import gate_pkg::*; (
  input  logic         clk, rst,
  input  logic [1:0]   sample_phase,
  input  logic [31:0]  sample_time,
  input  cond_beat_t   cond_in,
  input  trig_t        trig,
  input  logic         trig_enable,
  input  page_cfg_t    page_cfg [PAGES],
  input  logic         sched_write,        // element schedule word, index 4 to 51 of page sched_page
  input  logic         sched_page,
  input  logic [6:0]   sched_index,
  input  logic [31:0]  sched_data,
  input  logic         resume,
  input  logic [31:0]  resume_next_seq,
  input  logic [31:0]  resume_recorded,
  input  logic [7:0]   resume_reason,
  input  logic         commit,
  input  logic         commit_page,
  input  logic         cond_changed,
  input  logic [2:0]   meas_start, meas_done, meas_slip,
  // weighting and adder trees
  output cond_beat_t   cond_out,
  output gate_beat_t   gate,
  input  routed_beat_t routed,
  // recorder FIFO
  output drain_word_t  drain,
  output logic         drain_valid,
  input  logic         drain_ready,
  output logic [5:0]   drain_trig_delay,
  // status
  output logic [1:0]   page_in_use,
  output logic         current_page,
  output logic [5:0]   pulse_count,
  output logic [7:0]   table_full_count, no_buffer_count,
  output logic [31:0]  lines_sent, gaps_sent,
  output logic [7:0]   buffer_states
);

  line_event_t               line_event;
  line_ack_t                 line_ack;
  logic [BUFFERS-1:0]        cleared, idle;
  logic [BUFFERS-1:0][15:0]  sat_count;
  logic                      drain_en, drain_last;
  logic [1:0]                drain_buffer;
  logic [ADDR_W-1:0]         drain_addr;
  iq18_t                     drain_word;

  gate_sched gate_sched (
    .clk, .rst, .sample_phase, .sample_time, .cond_in, .trig, .trig_enable, .page_cfg,
    .sched_write, .sched_page, .sched_index, .sched_data,
    .resume, .resume_next_seq, .commit, .commit_page, .cond_changed,
    .meas_start, .meas_done, .meas_slip,
    .cond_out, .gate, .line_event, .line_ack,
    .buffer_cleared(cleared),
    .page_in_use, .current_page, .pulse_count, .table_full_count, .no_buffer_count,
    .buffer_states
  );

  accum_bank accum_bank (
    .clk, .rst, .routed,
    .drain_en, .drain_buffer, .drain_addr, .drain_last, .drain_word,
    .cleared, .sat_count, .idle
  );

  record_seq record_seq (
    .clk, .rst, .line_event, .line_ack,
    .accum_idle(idle), .sat_count,
    .accum_drain_en(drain_en), .accum_drain_buffer(drain_buffer),
    .accum_drain_addr(drain_addr), .accum_drain_last(drain_last), .accum_word(drain_word),
    .resume, .resume_next_seq, .resume_recorded, .resume_reason,
    .drain, .drain_valid, .drain_ready, .drain_trig_delay, .lines_sent, .gaps_sent
  );

endmodule
