// Front-end register window in eth_clk.
module fe_regs import sar_pkg::*; (
  input  logic                  clk,
  input  logic                  rst,
  input  rb_req_t               rb_req,
  output rb_rsp_t               rb_rsp,
  // chips
  input  logic [2:0]            running,
  input  logic [2:0]            train_done,
  input  logic [2:0]            frame_lock,
  input  logic [2:0][3:0]       bit_slip,
  input  logic [2:0][8:0][6:0]  lane_delay,
  output logic [2:0]            train_start,   // pulse
  output logic [2:0]            auto_train,
  // SPI master
  output logic                  host_valid,
  output logic [1:0]            host_chip,
  output logic [23:0]           host_frame,
  input  logic                  host_done,
  input  logic [7:0]            host_rdata
);
  localparam logic [5:0] OFF_CTRL   = 6'h00;
  localparam logic [5:0] OFF_SPI    = 6'h30;
  localparam logic [5:0] OFF_RDATA  = 6'h34;

  typedef enum logic [2:0] {R_IDLE, R_WAIT, R_ACCESS, R_SPI, R_GAP} state_t;

  state_t state;
  logic [1:0] chip, wait_count;
  logic [5:0] offset;

  assign chip   = rb_req.addr[7:6];
  assign offset = rb_req.addr[5:0];

  // READ STAGES
  // The chips sit on both sides of the die. Each chip's word is formed next to
  // it, each side's word is registered once, and only the two side words
  // reach this block, so no read path crosses the die in one cycle. The
  // address is held through the request, and the word is used on the fifth
  // cycle.
  logic [2:0][31:0] chip_word;
  logic [2:0]       chip_hit;
  logic [31:0]      right_word, left_word, read_word_q;
  logic             right_hit, left_hit, read_hit_q, bad_address_q;
  logic [2:0]       running_copy;
  logic [2:0][7:0]  spi_rdata;

  for (genvar c = 0; c < 3; c++) begin : g_chip_read
    fe_chip_read u_read (
      .clk, .offset, .auto_train(auto_train[c]), .train_done(train_done[c]),
      .frame_lock(frame_lock[c]), .bit_slip(bit_slip[c]), .lane_delay(lane_delay[c]),
      .word(chip_word[c]), .hit(chip_hit[c])
    );
  end

  always_ff @(posedge clk) begin
    right_word    <= chip[0] ? chip_word[1] : chip_word[0];
    right_hit     <= chip[0] ? chip_hit[1] : chip_hit[0];
    left_word     <= chip_word[2];
    left_hit      <= chip_hit[2];

    running_copy  <= running;
    bad_address_q <= chip == 2'd3 || rb_req.addr[1:0] != 2'd0;
    if (offset == OFF_RDATA) begin
      read_word_q <= {24'd0, spi_rdata[chip]};
      read_hit_q  <= 1'b1;
    end else begin
      read_word_q <= chip[1] ? left_word : right_word;
      read_hit_q  <= chip[1] ? left_hit : right_hit;
    end
  end

  // DECODE AND RESPONSE
  // The response is registered, and the cycle after an acknowledge is skipped
  // because the request is still high on it.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state       <= R_IDLE;
      wait_count  <= '0;
      rb_rsp      <= '0;
      train_start <= '0;
      auto_train  <= '1;
      host_valid  <= 1'b0;
      host_chip   <= '0;
      host_frame  <= '0;
      spi_rdata   <= '0;
    end else begin
      rb_rsp      <= '0;
      train_start <= '0;

      case (state)
        R_IDLE: if (rb_req.req) begin
          state      <= R_WAIT;
          wait_count <= 2'd2;
        end

        R_WAIT: begin
          wait_count <= wait_count - 1'b1;
          if (wait_count == 2'd0) state <= R_ACCESS;
        end

        R_ACCESS: begin
          state         <= R_GAP;
          rb_rsp.ack    <= 1'b1;
          rb_rsp.status <= RB_OK;
          if (bad_address_q) begin
            rb_rsp.status <= RB_DECODE;
          end else if (rb_req.we) begin
            case (offset)
              OFF_CTRL:
                if (rb_req.wdata[0] && !running_copy[chip]) begin
                  rb_rsp.status <= RB_NOT_READY;
                end else begin
                  auto_train[chip]  <= rb_req.wdata[1];
                  train_start[chip] <= rb_req.wdata[0];
                end
              OFF_SPI: begin
                rb_rsp.ack <= 1'b0;
                host_valid <= 1'b1;
                host_chip  <= chip;
                host_frame <= rb_req.wdata[23:0];
                state      <= R_SPI;
              end
              default: rb_rsp.status <= RB_DECODE;
            endcase
          end else if (read_hit_q) begin
            rb_rsp.rdata <= read_word_q;
          end else begin
            rb_rsp.status <= RB_DECODE;
          end
        end

        // SPI_CMD completes when its frame has been sent, so SPI_RDATA read next holds its reply
        R_SPI: if (host_done) begin
          host_valid    <= 1'b0;
          rb_rsp.ack    <= 1'b1;
          rb_rsp.status <= RB_OK;
          if (host_frame[23]) spi_rdata[host_chip] <= host_rdata;
          state <= R_GAP;
        end

        default: state <= R_IDLE;
      endcase
    end
endmodule

// One chip's register word, formed beside the chip from a held offset.
module fe_chip_read (
  input  logic            clk,
  input  logic [5:0]      offset,
  input  logic            auto_train,
  input  logic            train_done,
  input  logic            frame_lock,
  input  logic [3:0]      bit_slip,
  input  logic [8:0][6:0] lane_delay,
  output logic [31:0]     word,
  output logic            hit
);
  localparam logic [5:0] OFF_CTRL   = 6'h00;
  localparam logic [5:0] OFF_STATUS = 6'h04;
  localparam logic [5:0] OFF_SPI    = 6'h30;

  // The offset arrives from across the die, so it is decoded on the way into
  // registers beside the chip, and the word is an AND-OR of one-hot selects.
  logic       dup_sel_ctrl, dup_sel_status, dup_sel_spi;
  logic [8:0] dup_sel_lane;

  always_ff @(posedge clk) begin
    dup_sel_ctrl   <= offset == OFF_CTRL;
    dup_sel_status <= offset == OFF_STATUS;
    dup_sel_spi    <= offset == OFF_SPI;
    for (int l = 0; l < 9; l++) dup_sel_lane[l] <= offset == 6'(8 + 4 * l);
  end

  logic [31:0] selected;

  always_comb begin
    selected = ({32{dup_sel_ctrl}} & {30'd0, auto_train, 1'b0})
             | ({32{dup_sel_status}} & {20'd0, bit_slip, 6'd0, frame_lock, train_done});
    for (int l = 0; l < 9; l++)
      selected = selected | ({32{dup_sel_lane[l]}} & {25'd0, lane_delay[l]});
  end

  always_ff @(posedge clk) begin
    word <= selected;
    hit  <= dup_sel_ctrl || dup_sel_status || dup_sel_spi || |dup_sel_lane;
  end
endmodule
