// Quick-look path: decimator, transform engine, groups, registers and datagram sender.
module quicklook import sar_pkg::*; import ql_pkg::*; (
  input  logic        proc_clk, proc_rst,
  input  logic        eth_clk, eth_rst,
  // drain tap (proc_clk)
  input  logic        tap_valid,
  input  logic        tap_sop, tap_eop,
  input  logic [31:0] tap_data,
  input  logic [5:0]  tap_trig_delay,
  // register window (eth_clk)
  input  rb_req_t     rb_req,
  output rb_rsp_t     rb_rsp,
  // station (eth_clk)
  input  logic [47:0] src_mac,
  input  logic [31:0] src_ip,
  input  logic [15:0] src_port,
  // transmit share (eth_clk)
  output logic        tx_want,
  input  logic        tx_go,
  output logic        tx_en,
  output logic [7:0]  tx_data,
  output logic        tx_busy
);

  // SETTINGS (proc_clk)
  logic       enable;
  logic [7:0] looks;
  logic [1:0] bins_log2;
  logic [5:0] scale_shift, out_shift;
  logic       settings_changed;
  logic       idle;

  // DECIMATOR
  logic                        buf_we;
  logic [BINS_LOG2-1:0]        buf_addr;
  logic signed [WORD_W-1:0]    buf_re, buf_im;
  logic                        line_done, line_taken, line_skipped, gap_seen, setup_valid, dec_busy;
  ql_line_t                    line_info;
  ql_setup_t                   line_setup;
  logic                        buffer_free;

  ql_decimator u_decimator (
    .clk(proc_clk), .rst(proc_rst),
    .tap_valid, .tap_sop, .tap_eop, .tap_data, .tap_trig_delay,
    .enable, .buffer_free,
    .buf_we, .buf_addr, .buf_re, .buf_im, .line_done, .line_info,
    .line_taken, .setup_valid, .line_setup, .line_skipped, .gap_seen, .busy(dec_busy)
  );

  // ENGINE
  logic               engine_start, engine_free, engine_busy;
  logic [11:0]        engine_length;
  logic [4:0]         engine_bits;
  logic [5:0]         engine_shift;
  logic [11:0]        spec_addr;
  logic signed [15:0] spec_re, spec_im;
  logic               out_valid, out_last;
  logic [11:0]        out_bin;
  logic signed [15:0] out_i, out_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0]         exponent;            // not needed, the bins leave the engine scaled
  /* verilator lint_on UNUSEDSIGNAL */

  ql_engine u_engine (
    .clk(proc_clk), .rst(proc_rst),
    .buf_we, .buf_addr, .buf_re, .buf_im,
    .start(engine_start), .length(engine_length), .in_bits(engine_bits), .scale_shift(engine_shift),
    .buffer_free(engine_free),
    .spec_addr, .spec_re, .spec_im,
    .out_valid, .out_bin, .out_i, .out_q, .out_last, .exponent, .busy(engine_busy)
  );

  // GROUPS AND OUTPUT BUFFER
  ql_header_t  header;
  logic        handover, handback;
  logic [11:0] read_addr;
  logic [15:0] read_data;
  logic [31:0] groups_dropped;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] lines_taken, lines_skipped; // the register block counts the decimator's pulses itself
  /* verilator lint_on UNUSEDSIGNAL */

  ql_group u_group (
    .clk(proc_clk), .rst(proc_rst),
    .enable, .looks, .bins_log2, .scale_shift, .out_shift, .settings_changed,
    .line_taken, .line_skipped, .gap_seen, .setup_valid, .line_setup, .line_done, .line_info,
    .dec_busy, .buffer_free,
    .engine_start, .engine_length, .engine_bits, .engine_shift, .engine_free, .engine_busy,
    .out_valid, .out_bin, .out_i, .out_q, .out_last,
    .header, .handover, .handback, .eth_clk, .read_addr, .read_data,
    .lines_taken, .lines_skipped, .groups_dropped, .idle
  );

  // The register block counts events as pulses, so a drop is seen as a step of the group unit's count.
  logic [31:0] groups_dropped_q;
  logic        group_dropped;

  always_ff @(posedge proc_clk)
    if (proc_rst) groups_dropped_q <= '0;
    else          groups_dropped_q <= groups_dropped;

  assign group_dropped = groups_dropped != groups_dropped_q;

  // REGISTERS AND SPECTRUM STORE
  logic [47:0] dest_mac;
  logic [31:0] dest_ip;
  logic [15:0] dest_port;
  logic [31:0] groups_sent, datagrams_sent;
  logic        sender_busy;

  ql_regs u_regs (
    .eth_clk, .eth_rst, .proc_clk, .proc_rst,
    .rb_req, .rb_rsp,
    .dest_mac, .dest_ip, .dest_port, .groups_sent, .datagrams_sent, .sender_busy,
    .enable, .looks, .bins_log2, .scale_shift, .out_shift, .settings_changed,
    .idle, .line_taken, .line_skipped, .group_dropped,
    .spec_addr, .spec_re, .spec_im
  );

  // SENDER
  ql_sender u_sender (
    .clk(eth_clk), .rst(eth_rst),
    .handover, .header, .handback, .read_addr, .read_data,
    .src_mac, .src_ip, .src_port, .dest_mac, .dest_ip, .dest_port,
    .tx_want, .tx_go, .tx_en, .tx_data, .tx_busy,
    .groups_sent, .datagrams_sent, .sender_busy
  );

endmodule
