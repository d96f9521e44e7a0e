// Register bus hub: arbitration, address decode and the global registers.
module reg_hub import sar_pkg::*; (
  input  logic        clk,
  input  logic        rst,

  // masters
  input  rb_req_t     eth_req,
  output rb_rsp_t     eth_rsp,
  input  rb_req_t     aux_req,
  output rb_rsp_t     aux_rsp,

  // units
  output rb_req_t     fe_req,
  input  rb_rsp_t     fe_rsp,
  output rb_req_t     flash_req,
  input  rb_rsp_t     flash_rsp,
  output rb_req_t     ql_req,
  input  rb_rsp_t     ql_rsp,
  output logic        snap_rd_en,
  output logic [3:0]  snap_rd_elem,
  output logic [8:0]  snap_rd_addr,
  input  logic [31:0] snap_rd_data,
  output wt_write_t   wt_write,

  // global register fields
  output logic        proc_reset_hold,
  output logic        rec_reset_hold,
  output logic [2:0]  adc_reset_hold,
  output logic        trig_enable,
  output logic [5:0]  adc_latency,
  output logic [5:0]  trig_delay,
  output logic [7:0]  align_anchor,
  output logic        anchor_auto,
  input  logic        anchor_learned,
  input  logic [7:0]  anchor_value,
  output logic        snap_arm,
  output logic        snap_source,
  output logic [19:0] snap_offset,
  input  logic        snap_done,
  output logic [47:0] mac_addr,
  output logic [31:0] ip_addr,
  output logic [15:0] udp_port,
  input  logic [31:0] status_word,
  input  logic [31:0] trig_count,
  input  logic [31:0] recorded_count,
  input  logic [31:0] frame_count [4],

  // configuration store and page state
  output logic        store_we,
  output logic [7:0]  store_addr,
  output logic [31:0] store_wdata,
  input  logic [31:0] store_rdata,
  input  logic        store_ready,
  input  logic        cond_hold,
  input  logic        cur_page,
  input  logic        commit_pending,
  input  logic [1:0]  page_in_use,
  output logic        commit_request,
  output logic        cond_request,

  // processing status
  output logic        pstat_req,
  output logic [2:0]  pstat_index,
  input  logic        pstat_done,
  input  logic [2:0]  pstat_status,
  input  logic [31:0] pstat_data
);
  typedef enum logic [3:0] {
    C_DECODE, C_GLOBAL, C_PSTAT, C_FE, C_COND, C_PAGE, C_WEIGHT, C_SNAP, C_FLASH, C_QL
  } class_t;

  typedef enum logic [3:0] {
    S_IDLE, S_DECODE, S_CLASS, S_EXEC, S_WRITTEN, S_STORE_WAIT, S_STORE_READ, S_STORE_WRITE,
    S_SNAP_WAIT, S_PSTAT_WAIT, S_SLAVE_WAIT, S_RESPOND
  } state_t;

  // Global register indices (address bits 7:2)
  localparam logic [5:0] G_ID = 6'd0, G_VERSION = 6'd1, G_STATUS = 6'd2, G_CONTROL = 6'd3,
                         G_COMMIT = 6'd4, G_TRIG_COUNT = 6'd5, G_RECORDED = 6'd6,
                         G_ANCHOR = 6'd7, G_ADC_LATENCY = 6'd8, G_COND_APPLY = 6'd9,
                         G_TRIG_DELAY = 6'd10, G_SNAP_CTRL = 6'd12, G_SNAP_OFFSET = 6'd13,
                         G_SNAP_STATUS = 6'd14, G_MAC_HI = 6'd16, G_MAC_LO = 6'd17,
                         G_IP_ADDR = 6'd18, G_UDP_PORT = 6'd19, G_FRAMES_ACCEPTED = 6'd20,
                         G_FRAMES_DAMAGED = 6'd21, G_FRAMES_IGNORED = 6'd22, G_FRAMES_RING_FULL = 6'd23;
  localparam int ADC_LATENCY_MAX = 19;

  state_t      state;
  logic        master;             // 0 Ethernet, 1 auxiliary
  logic        last_master;
  logic        acc_we;
  logic [23:0] acc_addr;
  logic [31:0] acc_wdata;

  // INPUT REGISTERS
  // Status from units far across the die is registered before the read
  // multiplexer.
  logic [31:0] status_q, recorded_q;
  logic [31:0] frame_count_q [4];
  logic        snap_done_q, anchor_learned_q;
  logic [7:0]  anchor_value_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      status_q         <= '0;
      recorded_q       <= '0;
      frame_count_q    <= '{default: '0};
      snap_done_q      <= 1'b0;
      anchor_learned_q <= 1'b0;
      anchor_value_q   <= '0;
    end else begin
      status_q         <= status_word;
      recorded_q       <= recorded_count;
      frame_count_q    <= frame_count;
      snap_done_q      <= snap_done;
      anchor_learned_q <= anchor_learned;
      anchor_value_q   <= anchor_value;
    end

  // DECODE
  // The address is compared in slices on the first decode cycle and the
  // class is formed from the registered slice flags on the second. The store
  // index and mask depend on the address alone, because a store access needs
  // them only when the class turns out to be C_COND or C_PAGE.
  class_t      access_class, class_q;
  logic [7:0]  store_index;
  logic [31:0] store_mask, mask_q;
  logic [7:0]  page_offset;        // word offset inside the page
  logic [5:0]  page_word;
  logic [3:0]  cond_elem;
  logic [5:0]  global_index;
  logic        page_q;

  assign page_offset  = acc_addr[9:2];
  assign cond_elem    = acc_addr[9:6];
  assign global_index = acc_addr[7:2];

  logic aligned_q, top_zero_q, top_weight_q, top_snap_q, top_flash_q, top_ql_q;
  logic mid_global_q, mid_pstat_q, mid_fe_q, mid_cond_q, mid_page_q, table_q, snap_elem_q;

  always_ff @(posedge clk) begin
    aligned_q    <= acc_addr[1:0] == 2'b00;
    top_zero_q   <= acc_addr[23:16] == 8'h00;
    top_weight_q <= acc_addr[23:16] == 8'h01;
    top_snap_q   <= acc_addr[23:16] == 8'h10;
    top_flash_q  <= acc_addr[23:20] == 4'h2;
    top_ql_q     <= acc_addr[23:16] == 8'h30 && acc_addr[15:14] != 2'b11;
    mid_global_q <= acc_addr[15:8] == 8'h00;
    mid_pstat_q  <= acc_addr[15:8] == 8'h01;
    mid_fe_q     <= acc_addr[15:8] == 8'h02;
    mid_cond_q   <= acc_addr[15:10] == 6'b000100 && cond_elem < 4'(ELEMENTS) && !acc_addr[5];
    mid_page_q   <= acc_addr[15:11] == 5'b00100 &&
                    (page_offset[7:2] == '0 || (page_offset[7:6] == 2'b01 && page_offset[5:2] < 4'(ELEMENTS)));
    table_q      <= acc_addr[15:11] < 5'(2 * ELEMENTS);
    snap_elem_q  <= acc_addr[15:11] < 5'(ELEMENTS);
  end

  always_comb begin
    access_class = C_DECODE;
    if (!aligned_q)                        access_class = C_DECODE;
    else if (top_zero_q && mid_global_q)   access_class = C_GLOBAL;
    else if (top_zero_q && mid_pstat_q)    access_class = C_PSTAT;
    else if (top_zero_q && mid_fe_q)       access_class = C_FE;
    else if (top_zero_q && mid_cond_q)     access_class = C_COND;
    else if (top_zero_q && mid_page_q)     access_class = C_PAGE;
    else if (top_weight_q && table_q)      access_class = acc_we ? C_WEIGHT : C_DECODE;
    else if (top_snap_q && snap_elem_q)    access_class = acc_we ? C_DECODE : C_SNAP;
    else if (top_flash_q)                  access_class = C_FLASH;
    else if (top_ql_q)                     access_class = C_QL;
  end

  // Page words 0 to 3 are the line registers, 0x40 to 0x6F the element
  // registers from store word 4 on.
  assign page_word = page_offset[6] ? {page_offset[5:2] + 4'd1, page_offset[1:0]} : {4'd0, page_offset[1:0]};

  always_comb begin
    if (!acc_addr[13]) begin
      store_index = {1'b0, cond_elem, acc_addr[4:2]};
      store_mask  = (acc_addr[4:2] == 3'd0) ? 32'h3FFF_3FFF : 32'hFFFF_FFFF;
    end else begin
      store_index = {1'b1, acc_addr[10], page_word};
      case (page_word)
        6'd1:    store_mask = 32'h0000_3FFF;
        6'd3:    store_mask = 32'h0000_0FFF;
        default: store_mask = (page_word >= 6'd4 && page_word[1]) ? 32'h00FF_FFFF : 32'h000F_FFFF;
      endcase
    end
  end

  // PAGE RULE
  logic page_busy;
  assign page_busy = (page_q == cur_page) || page_in_use[page_q] || commit_pending;

  // REGISTER FIELDS
  // Fields that leave for far units are copied into output registers below.
  logic        proc_hold_field, rec_hold_field, trig_enable_field, anchor_auto_field;
  logic [2:0]  adc_hold_field;
  logic [5:0]  latency_field, trig_delay_field;
  logic [7:0]  anchor_field;
  logic        snap_arm_field, snap_source_field;
  logic [19:0] snap_offset_field;
  logic        field_write, latency_ok_q;

  // GLOBAL READ DATA
  logic [31:0] global_rdata, global_rdata_q;
  logic        global_valid, global_writable, global_valid_q, global_writable_q;

  always_comb begin
    global_rdata    = '0;
    global_valid    = 1'b1;
    global_writable = 1'b1;
    case (global_index)
      G_ID:          begin global_rdata = IMAGE_ID;      global_writable = 1'b0; end
      G_VERSION:     begin global_rdata = IMAGE_VERSION; global_writable = 1'b0; end
      G_STATUS:      begin global_rdata = status_q;      global_writable = 1'b0; end
      G_CONTROL:     global_rdata = {23'd0, trig_enable_field, 3'd0, adc_hold_field, rec_hold_field, proc_hold_field};
      G_COMMIT:      global_rdata = '0;
      G_TRIG_COUNT:  begin global_rdata = trig_count; global_writable = 1'b0; end
      G_RECORDED:    begin global_rdata = recorded_q; global_writable = 1'b0; end
      G_ANCHOR:      global_rdata = {anchor_auto_field, 23'd0, anchor_field};
      G_ADC_LATENCY: global_rdata = {26'd0, latency_field};
      G_COND_APPLY:  global_rdata = '0;
      G_TRIG_DELAY:  global_rdata = {26'd0, trig_delay_field};
      G_SNAP_CTRL:   global_rdata = {30'd0, snap_source_field, 1'b0};
      G_SNAP_OFFSET: global_rdata = {12'd0, snap_offset_field};
      G_SNAP_STATUS: begin global_rdata = {31'd0, snap_done_q}; global_writable = 1'b0; end
      G_MAC_HI:      global_rdata = {16'd0, mac_addr[47:32]};
      G_MAC_LO:      global_rdata = mac_addr[31:0];
      G_IP_ADDR:     global_rdata = ip_addr;
      G_UDP_PORT:    global_rdata = {16'd0, udp_port};
      G_FRAMES_ACCEPTED:  begin global_rdata = frame_count_q[0]; global_writable = 1'b0; end
      G_FRAMES_DAMAGED:   begin global_rdata = frame_count_q[1]; global_writable = 1'b0; end
      G_FRAMES_IGNORED:   begin global_rdata = frame_count_q[2]; global_writable = 1'b0; end
      G_FRAMES_RING_FULL: begin global_rdata = frame_count_q[3]; global_writable = 1'b0; end
      default:       begin global_valid = 1'b0; global_writable = 1'b0; end
    endcase
  end

  // UNIT SLAVES
  // Slave 0 is the front end, slave 1 the flash controller, slave 2 the
  // quick-look. The hub's own request and the slave's answer each pass one
  // stage register on their way.
  localparam int SLAVES = 3;

  rb_req_t     hub_req [SLAVES];
  rb_rsp_t     stage_rsp [SLAVES];
  rb_req_t     unit_req [SLAVES];
  rb_rsp_t     unit_rsp [SLAVES];
  logic [1:0]  slave_q;
  logic [1:0]  slave_of;

  assign fe_req      = unit_req[0];
  assign flash_req   = unit_req[1];
  assign ql_req      = unit_req[2];
  assign unit_rsp[0] = fe_rsp;
  assign unit_rsp[1] = flash_rsp;
  assign unit_rsp[2] = ql_rsp;
  assign slave_of    = class_q == C_QL ? 2'd2 : class_q == C_FLASH ? 2'd1 : 2'd0;

  // The stage drops its request on the cycle after the slave's ack, as the
  // slaves require, and issues no other until the hub's request has fallen.
  for (genvar k = 0; k < SLAVES; k++) begin : g_stage
    logic served;

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        unit_req[k]  <= '0;
        stage_rsp[k] <= '0;
        served       <= 1'b0;
      end else begin
        stage_rsp[k] <= unit_rsp[k];
        if (unit_req[k].req && unit_rsp[k].ack) begin
          unit_req[k].req <= 1'b0;
          served          <= 1'b1;
        end else if (!unit_req[k].req && !served && hub_req[k].req) begin
          unit_req[k] <= hub_req[k];
        end
        if (!hub_req[k].req) served <= 1'b0;
      end
  end

  // ACCESS SEQUENCE
  localparam int SNAP_READ_CYCLES = 6;     // snap_rd_en to snap_rd_data

  logic        pick;
  assign pick = (eth_req.req && aux_req.req) ? !last_master : aux_req.req;

  logic [5:0]  index_q;
  logic [2:0]  done_status;
  logic [31:0] done_data;
  logic        finish;
  logic [SNAP_READ_CYCLES:0] snap_wait;   // read in flight, one bit per cycle
  wt_write_t   weight_write;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state             <= S_IDLE;
      master            <= 1'b0;
      last_master       <= 1'b1;
      acc_we            <= 1'b0;
      acc_addr          <= '0;
      acc_wdata         <= '0;
      class_q           <= C_DECODE;
      mask_q            <= '0;
      page_q            <= 1'b0;
      index_q           <= '0;
      global_rdata_q    <= '0;
      global_valid_q    <= 1'b0;
      global_writable_q <= 1'b0;
      finish            <= 1'b0;
      done_status       <= RB_OK;
      done_data         <= '0;
      store_we          <= 1'b0;
      store_addr        <= '0;
      store_wdata       <= '0;
      weight_write      <= '0;
      snap_rd_en        <= 1'b0;
      snap_rd_elem      <= '0;
      snap_rd_addr      <= '0;
      snap_wait         <= '0;
      hub_req           <= '{default: '0};
      slave_q           <= '0;
      pstat_req         <= 1'b0;
      pstat_index       <= '0;
      commit_request    <= 1'b0;
      cond_request      <= 1'b0;
      field_write       <= 1'b0;
      latency_ok_q      <= 1'b0;
    end else begin
      finish          <= 1'b0;
      store_we        <= 1'b0;
      weight_write.we <= 1'b0;
      snap_rd_en      <= 1'b0;
      pstat_req       <= 1'b0;
      commit_request  <= 1'b0;
      cond_request    <= 1'b0;
      field_write     <= 1'b0;

      case (state)
        S_IDLE:
          if (store_ready && (eth_req.req || aux_req.req)) begin
            master      <= pick;
            last_master <= pick;
            acc_we      <= pick ? aux_req.we    : eth_req.we;
            acc_addr    <= pick ? aux_req.addr  : eth_req.addr;
            acc_wdata   <= pick ? aux_req.wdata : eth_req.wdata;
            state       <= S_DECODE;
          end

        // Slice flags, store index and global read data are registered here.
        S_DECODE: begin
          done_data         <= '0;
          latency_ok_q      <= acc_wdata <= 32'(ADC_LATENCY_MAX);
          mask_q            <= store_mask;
          store_addr        <= store_index;
          index_q           <= global_index;
          global_rdata_q    <= global_rdata;
          global_valid_q    <= global_valid;
          global_writable_q <= global_writable;
          page_q            <= acc_addr[16] ? acc_addr[11] : acc_addr[10];
          state             <= S_CLASS;
        end

        S_CLASS: begin
          class_q     <= access_class;
          field_write <= access_class == C_GLOBAL && acc_we && global_writable_q;
          state       <= S_EXEC;
        end

        S_EXEC:
          case (class_q)
            C_GLOBAL:
              if (!acc_we) begin
                finish      <= 1'b1;
                state       <= S_RESPOND;
                done_status <= global_valid_q ? RB_OK : RB_DECODE;
                if (global_valid_q) done_data <= global_rdata_q;
              end else if (!global_writable_q) begin
                finish      <= 1'b1;
                state       <= S_RESPOND;
                done_status <= RB_DECODE;
              end else begin
                state       <= S_WRITTEN;
                done_status <= RB_OK;
                case (index_q)
                  G_COMMIT:
                    if (acc_wdata[0]) begin
                      if (commit_pending || page_in_use[!cur_page]) done_status <= RB_BUSY;
                      else commit_request <= 1'b1;
                    end
                  G_ADC_LATENCY: if (!latency_ok_q) done_status <= RB_RANGE;
                  G_COND_APPLY:  cond_request <= acc_wdata[0];
                  default: ;
                endcase
              end

            C_PSTAT:
              if (acc_we || !(index_q <= 6'd6 || index_q == 6'd8)) begin
                finish      <= 1'b1;
                state       <= S_RESPOND;
                done_status <= RB_DECODE;
              end else begin
                pstat_req   <= 1'b1;
                pstat_index <= (index_q == 6'd8) ? 3'd7 : index_q[2:0];
                state       <= S_PSTAT_WAIT;
              end

            C_FE, C_FLASH, C_QL: begin
              slave_q           <= slave_of;
              hub_req[slave_of] <= {1'b1, acc_we, acc_addr, acc_wdata};
              state             <= S_SLAVE_WAIT;
            end

            C_COND, C_PAGE:
              state <= acc_we ? S_STORE_WRITE : S_STORE_WAIT;

            C_WEIGHT: begin
              state     <= S_WRITTEN;
              if (page_busy) begin
                done_status <= RB_BUSY;
              end else begin
                done_status  <= RB_OK;
                weight_write <= {1'b1, acc_addr[15:12], acc_addr[11], acc_addr[10:2], acc_wdata};
              end
            end

            C_SNAP: begin
              snap_rd_en   <= 1'b1;
              snap_rd_elem <= acc_addr[14:11];
              snap_rd_addr <= acc_addr[10:2];
              snap_wait    <= 1;
              state        <= S_SNAP_WAIT;
            end

            default: begin
              finish      <= 1'b1;
              state       <= S_RESPOND;
              done_status <= RB_DECODE;
            end
          endcase

        // A global or weight write is acknowledged once its output register holds it.
        S_WRITTEN: begin
          finish <= 1'b1;
          state  <= S_RESPOND;
        end

        S_STORE_WAIT:
          state <= S_STORE_READ;

        S_STORE_READ: begin
          finish      <= 1'b1;
          state       <= S_RESPOND;
          done_status <= RB_OK;
          done_data   <= store_rdata;
        end

        S_STORE_WRITE:
          if (class_q == C_PAGE && page_busy) begin
            finish      <= 1'b1;
            state       <= S_RESPOND;
            done_status <= RB_BUSY;
          end else if (!(class_q == C_COND && cond_hold)) begin
            store_we    <= 1'b1;
            store_wdata <= acc_wdata & mask_q;
            finish      <= 1'b1;
            state       <= S_RESPOND;
            done_status <= RB_OK;
          end

        S_SNAP_WAIT:
          if (!snap_wait[SNAP_READ_CYCLES]) begin
            snap_wait <= snap_wait << 1;
          end else begin
            finish      <= 1'b1;
            state       <= S_RESPOND;
            done_status <= RB_OK;
            done_data   <= snap_rd_data;
          end

        S_PSTAT_WAIT:
          if (pstat_done) begin
            finish      <= 1'b1;
            state       <= S_RESPOND;
            done_status <= pstat_status;
            done_data   <= pstat_data;
          end

        S_SLAVE_WAIT:
          if (stage_rsp[slave_q].ack) begin
            hub_req[slave_q].req <= 1'b0;
            finish               <= 1'b1;
            state                <= S_RESPOND;
            done_status          <= stage_rsp[slave_q].status;
            done_data            <= stage_rsp[slave_q].rdata;
          end

        S_RESPOND:
          state <= S_IDLE;

        default:
          state <= S_IDLE;
      endcase
    end

  // GLOBAL REGISTER FIELDS
  // field_write is high on the access's execute cycle for a write to a
  // writable global register.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      snap_arm_field    <= 1'b0;
      proc_hold_field   <= 1'b0;
      rec_hold_field    <= 1'b0;
      adc_hold_field    <= '0;
      trig_enable_field <= 1'b0;
      latency_field     <= '0;
      trig_delay_field  <= '0;
      anchor_field      <= 8'h40;
      anchor_auto_field <= 1'b1;
      snap_source_field <= 1'b0;
      snap_offset_field <= '0;
      mac_addr          <= 48'h0200_5A52_0001;
      ip_addr           <= 32'hC0A8_0164;
      udp_port          <= 16'h5A52;
    end else begin
      snap_arm_field <= 1'b0;

      // The first chip measured after this register's reset sets the anchor.
      if (anchor_auto_field && anchor_learned_q) begin
        anchor_field      <= anchor_value_q;
        anchor_auto_field <= 1'b0;
      end

      if (field_write)
        case (index_q)
          G_CONTROL: begin
            proc_hold_field   <= acc_wdata[0];
            rec_hold_field    <= acc_wdata[1];
            adc_hold_field    <= acc_wdata[4:2];
            trig_enable_field <= acc_wdata[8];
          end
          G_ANCHOR: begin
            anchor_field      <= acc_wdata[7:0];
            anchor_auto_field <= acc_wdata[31];
          end
          G_ADC_LATENCY: if (latency_ok_q) latency_field <= acc_wdata[5:0];
          G_TRIG_DELAY:  trig_delay_field <= acc_wdata[5:0];
          G_SNAP_CTRL: begin
            snap_arm_field    <= acc_wdata[0];
            snap_source_field <= acc_wdata[1];
          end
          G_SNAP_OFFSET: snap_offset_field <= acc_wdata[19:0];
          G_MAC_HI:      mac_addr[47:32] <= acc_wdata[15:0];
          G_MAC_LO:      mac_addr[31:0] <= acc_wdata;
          G_IP_ADDR:     ip_addr <= acc_wdata;
          G_UDP_PORT:    udp_port <= acc_wdata[15:0];
          default: ;
        endcase
    end

  // OUTPUT REGISTERS
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      wt_write        <= '0;
      proc_reset_hold <= 1'b0;
      rec_reset_hold  <= 1'b0;
      adc_reset_hold  <= '0;
      trig_enable     <= 1'b0;
      adc_latency     <= '0;
      trig_delay      <= '0;
      align_anchor    <= 8'h40;
      anchor_auto     <= 1'b1;
      snap_arm        <= 1'b0;
      snap_source     <= 1'b0;
      snap_offset     <= '0;
    end else begin
      wt_write        <= weight_write;
      proc_reset_hold <= proc_hold_field;
      rec_reset_hold  <= rec_hold_field;
      adc_reset_hold  <= adc_hold_field;
      trig_enable     <= trig_enable_field;
      adc_latency     <= latency_field;
      trig_delay      <= trig_delay_field;
      align_anchor    <= anchor_field;
      anchor_auto     <= anchor_auto_field;
      snap_arm        <= snap_arm_field;
      snap_source     <= snap_source_field;
      snap_offset     <= snap_offset_field;
    end

  // RESPONSE
  assign eth_rsp = {finish && !master, done_status, done_data};
  assign aux_rsp = {finish && master, done_status, done_data};
endmodule
