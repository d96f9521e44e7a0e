// Quick-look register window, its settings crossing into proc_clk and the chirp spectrum store.
module ql_regs import sar_pkg::*; (
  input  logic        eth_clk, eth_rst,
  input  logic        proc_clk, proc_rst,
  // register bus (eth_clk)
  input  rb_req_t     rb_req,
  output rb_rsp_t     rb_rsp,
  // sender (eth_clk)
  output logic [47:0] dest_mac,
  output logic [31:0] dest_ip,
  output logic [15:0] dest_port,
  input  logic [31:0] groups_sent, datagrams_sent,
  input  logic        sender_busy,
  // settings (proc_clk)
  output logic        enable,
  output logic [7:0]  looks,
  output logic [1:0]  bins_log2,
  output logic [5:0]  scale_shift, out_shift,
  output logic        settings_changed,
  // processing events (proc_clk)
  input  logic        idle,
  input  logic        line_taken, line_skipped, group_dropped,
  // chirp spectrum read (proc_clk)
  input  logic [11:0] spec_addr,
  output logic signed [15:0] spec_re, spec_im
);
  localparam int LOOK_BINS_MAX = 31;       // N x B, so a 36-bit sum holds the brightest bin
  localparam int OUT_SHIFT_MAX = 35;
  localparam int IDLE_WAIT     = 3;        // cycles from a completed transfer to the idle sample

  typedef enum logic [3:0] {
    K_NONE, K_CONTROL, K_MULTILOOK, K_SCALE, K_STATUS, K_MAC_HI, K_MAC_LO, K_IP, K_PORT,
    K_GROUPS, K_DATAGRAMS, K_COUNTER, K_SPECTRUM
  } kind_t;

  typedef enum logic [2:0] {A_IDLE, A_DECODE, A_EXEC, A_COUNT, A_GAP} access_t;

  // REGISTER FIELDS (eth_clk)
  logic        control_field;
  logic [9:0]  multilook_field;
  logic [13:0] scale_field;              // bits 7:6 stay zero
  logic        settings_dirty;           // changed since the last word left
  logic        settings_ready;           // a word leaves this cycle
  logic        store_open;

  // DECODE
  // The request is held until the acknowledge, so the address is decoded
  // straight from the bus into a register, and the read word is selected
  // from that register a cycle later.
  function automatic kind_t decode(input logic [23:0] addr);
    if (addr[1:0] != 2'b00)
      return K_NONE;
    if (addr[23:14] == 10'h0C2)
      return K_SPECTRUM;
    if (addr[23:8] == 16'h3001)
      return (addr[7:2] <= 6'd2) ? K_COUNTER : K_NONE;
    if (addr[23:8] != 16'h3000)
      return K_NONE;
    case (addr[7:2])
      6'd0:    return K_CONTROL;
      6'd1:    return K_MULTILOOK;
      6'd2:    return K_SCALE;
      6'd3:    return K_STATUS;
      6'd4:    return K_MAC_HI;
      6'd5:    return K_MAC_LO;
      6'd6:    return K_IP;
      6'd7:    return K_PORT;
      6'd8:    return K_GROUPS;
      6'd9:    return K_DATAGRAMS;
      default: return K_NONE;
    endcase
  endfunction

  kind_t       kind, kind_q;
  logic [31:0] read_word, read_word_q;
  logic        looks_ok_q, out_shift_ok_q;
  logic [10:0] look_bins;

  assign kind      = decode(rb_req.addr);
  assign look_bins = {3'd0, rb_req.wdata[7:0]} << rb_req.wdata[9:8];

  always_comb
    case (kind_q)
      K_CONTROL:   read_word = {31'd0, control_field};
      K_MULTILOOK: read_word = {22'd0, multilook_field};
      K_SCALE:     read_word = {18'd0, scale_field};
      K_STATUS:    read_word = {30'd0, sender_busy, store_open};
      K_MAC_HI:    read_word = {16'd0, dest_mac[47:32]};
      K_MAC_LO:    read_word = dest_mac[31:0];
      K_IP:        read_word = dest_ip;
      K_PORT:      read_word = {16'd0, dest_port};
      K_GROUPS:    read_word = groups_sent;
      K_DATAGRAMS: read_word = datagrams_sent;
      default:     read_word = '0;
    endcase

  always_ff @(posedge eth_clk) begin
    kind_q         <= kind;
    read_word_q    <= read_word;
    looks_ok_q     <= rb_req.wdata[7:0] != 8'd0 && look_bins <= 11'(LOOK_BINS_MAX);
    out_shift_ok_q <= rb_req.wdata[13:8] <= 6'(OUT_SHIFT_MAX);
  end

  // ACCESS
  access_t     access;
  logic        control_write;
  logic        count_req, count_done;
  logic [2:0]  count_status;
  logic [31:0] count_data;
  logic        store_we;
  logic [11:0] store_addr;
  logic [31:0] store_wdata;

  always_ff @(posedge eth_clk)
    if (eth_rst) begin
      access          <= A_IDLE;
      rb_rsp          <= '0;
      control_write   <= 1'b0;
      count_req       <= 1'b0;
      store_we        <= 1'b0;
      store_addr      <= '0;
      store_wdata     <= '0;
      control_field   <= 1'b0;
      settings_dirty  <= 1'b0;
      multilook_field <= 10'h001;
      scale_field     <= 14'h0E20;
      dest_mac        <= '0;
      dest_ip         <= '0;
      dest_port       <= 16'h514C;
    end else begin
      rb_rsp        <= '0;
      control_write <= 1'b0;
      count_req     <= 1'b0;
      store_we      <= 1'b0;
      if (settings_ready) settings_dirty <= 1'b0;

      case (access)
        A_IDLE:
          if (rb_req.req) access <= A_DECODE;

        // a counter read leaves from here, so its NOT_READY window counts
        // from the request as the status reads' does
        A_DECODE:
          if (!rb_req.we && kind_q == K_COUNTER) begin
            count_req <= 1'b1;
            access    <= A_COUNT;
          end else begin
            access <= A_EXEC;
          end

        A_EXEC: begin
          access        <= A_GAP;
          rb_rsp.ack    <= 1'b1;
          rb_rsp.status <= RB_OK;
          if (rb_req.we) begin
            case (kind_q)
              K_CONTROL: begin
                control_field <= rb_req.wdata[0];
                control_write <= 1'b1;
              end
              K_MULTILOOK:
                if (!looks_ok_q) begin
                  rb_rsp.status <= RB_RANGE;
                end else begin
                  multilook_field <= rb_req.wdata[9:0];
                  if (rb_req.wdata[9:0] != multilook_field) settings_dirty <= 1'b1;
                end
              K_SCALE:
                if (!out_shift_ok_q) begin
                  rb_rsp.status <= RB_RANGE;
                end else begin
                  scale_field <= {rb_req.wdata[13:8], 2'd0, rb_req.wdata[5:0]};
                  if ({rb_req.wdata[13:8], rb_req.wdata[5:0]} != {scale_field[13:8], scale_field[5:0]})
                    settings_dirty <= 1'b1;
                end
              K_MAC_HI: dest_mac[47:32] <= rb_req.wdata[15:0];
              K_MAC_LO: dest_mac[31:0]  <= rb_req.wdata;
              K_IP:     dest_ip         <= rb_req.wdata;
              K_PORT:   dest_port       <= rb_req.wdata[15:0];
              K_SPECTRUM:
                if (store_open) begin
                  store_we    <= 1'b1;
                  store_addr  <= rb_req.addr[13:2];
                  store_wdata <= rb_req.wdata;
                end else begin
                  rb_rsp.status <= RB_BUSY;
                end
              default: rb_rsp.status <= RB_DECODE;
            endcase
          end else if (kind_q == K_NONE || kind_q == K_SPECTRUM) begin
            rb_rsp.status <= RB_DECODE;
          end else begin
            rb_rsp.rdata <= read_word_q;
          end
        end

        A_COUNT:
          if (count_done) begin
            access        <= A_GAP;
            rb_rsp.ack    <= 1'b1;
            rb_rsp.status <= count_status;
            rb_rsp.rdata  <= count_data;
          end

        // the request is still high on the cycle after the acknowledge
        default: access <= A_IDLE;
      endcase
    end

  // SETTINGS INTO PROC_CLK
  // The word is sent again as soon as each transfer completes, so a change
  // arrives within two transfers. The dirty bit marks a word that follows a
  // change, so a change that a later write undoes before the word leaves
  // still closes the open group.
  logic        settings_valid;
  logic [23:0] settings_word, settings_received;

  assign settings_word = {settings_dirty, control_field, multilook_field, scale_field[13:8], scale_field[5:0]};

  cdc_word #(.W(24)) u_settings (
    .src_clk(eth_clk), .src_rst(eth_rst), .src_valid(1'b1),
    .src_data(settings_word), .src_ready(settings_ready),
    .dst_clk(proc_clk), .dst_rst(proc_rst), .dst_valid(settings_valid), .dst_data(settings_received)
  );

  // The first word after a reset sets the outputs without a change pulse,
  // because no group can be open before the enable has arrived.
  logic have_word;

  always_ff @(posedge proc_clk)
    if (proc_rst) begin
      have_word        <= 1'b0;
      enable           <= 1'b0;
      looks            <= 8'd1;
      bins_log2        <= 2'd0;
      out_shift        <= 6'd14;
      scale_shift      <= 6'd32;
      settings_changed <= 1'b0;
    end else begin
      settings_changed <= 1'b0;
      if (settings_valid) begin
        have_word <= 1'b1;
        {enable, bins_log2, looks, out_shift, scale_shift} <= settings_received[22:0];
        settings_changed <= have_word && (settings_received[23] ||
                            settings_received[21:0] != {bins_log2, looks, out_shift, scale_shift});
      end
    end

  // IDLE FLAG
  // The flag waits a cycle after the enable falls, so a line taken on the
  // edge that clears the enable has lowered idle before the flag can rise.
  logic enable_last, idle_flag, idle_eth;

  always_ff @(posedge proc_clk)
    if (proc_rst) begin
      enable_last <= 1'b0;
      idle_flag   <= 1'b0;
    end else begin
      enable_last <= enable;
      idle_flag   <= idle && !enable && !enable_last;
    end

  cdc_bit u_idle (.clk(eth_clk), .rst(eth_rst), .d(idle_flag), .q(idle_eth));

  // SPECTRUM WRITE RULE
  // A transfer counts only if it left after the last QL_CONTROL write and
  // carried a clear enable, and the idle flag counts only once the flops
  // hold samples taken after that transfer completed. While the processing
  // domain is in reset the store is open, and it stays open after the
  // release while the enable is clear, because the enable in proc_clk stays
  // low until a word carrying the clear arrives.
  logic       proc_down;
  logic       sent_valid, sent_clear, clear_acked, idle_seen;
  logic [1:0] idle_wait;

  cdc_reset u_proc_down (.clk(eth_clk), .rst_in(proc_rst), .rst_out(proc_down));

  always_ff @(posedge eth_clk)
    if (eth_rst) begin
      sent_valid  <= 1'b0;
      sent_clear  <= 1'b0;
      clear_acked <= 1'b0;
      idle_wait   <= '0;
      idle_seen   <= 1'b0;
    end else if (control_write) begin
      sent_valid  <= 1'b0;
      clear_acked <= 1'b0;
      idle_wait   <= '0;
      idle_seen   <= 1'b0;
    end else if (proc_down) begin
      sent_valid  <= 1'b0;
      clear_acked <= !control_field;
      idle_wait   <= '0;
      idle_seen   <= !control_field;
    end else begin
      if (settings_ready) begin
        sent_valid <= 1'b1;
        sent_clear <= !control_field;
        if (sent_valid && sent_clear) clear_acked <= 1'b1;
      end
      if (clear_acked && !idle_seen) begin
        if (idle_wait != 2'(IDLE_WAIT)) idle_wait <= idle_wait + 1'b1;
        else if (idle_eth)              idle_seen <= 1'b1;
      end
    end

  assign store_open = !control_field && (proc_down || idle_seen);

  // COUNTERS
  ql_counters u_counters (
    .eth_clk, .eth_rst, .proc_down, .req(count_req), .req_index(rb_req.addr[3:2]),
    .done(count_done), .done_status(count_status), .done_data(count_data),
    .proc_clk, .proc_rst, .line_taken, .line_skipped, .group_dropped
  );

  // CHIRP SPECTRUM STORE
  ql_spectrum u_spectrum (
    .write_clk(eth_clk), .write_en(store_we), .write_addr(store_addr), .write_data(store_wdata),
    .read_clk(proc_clk), .read_addr(spec_addr), .read_data({spec_re, spec_im})
  );
endmodule
