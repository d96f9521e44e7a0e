// Weight table lookup, interpolation and complex weighting for the twelve elements.
module weight_bank import sar_pkg::*; (
  input  logic           clk, rst,
  input  logic [1:0]     sample_phase,
  input  cond_beat_t     cond,
  input  gate_beat_t     gate,
  output weighted_beat_t weighted,
  input  logic           eth_clk,
  input  wt_write_t      wt_write
);

  localparam int GROUPS = ELEMENTS / 3;    // elements sharing one pair of interpolation multipliers
  localparam int STAGES = 6;               // latency in samples

  typedef struct packed {
    logic                     valid;
    logic [TIME_W-1:0]        time_;
    logic [ELEMENTS-1:0]      take;
    logic [ELEMENTS-1:0][1:0] buffer;
    buf_gate_t [BUFFERS-1:0]  buffer_info;
  } meta_t;

  // PHASE
  // The sample phase is free running, so the register predicts the phase of
  // the cycle it is read in. Slot s of a three-element group is served in
  // phases 1, 2, 0 for s = 0, 1, 2.
  // Each element has its own copy of the phase register, so no one register
  // drives the enables of all twelve elements. Registers named dup_ are
  // deliberate copies, which synthesis keeps apart.
  logic [2:0] dup_phase [ELEMENTS];

  for (genvar e = 0; e < ELEMENTS; e++) begin : g_phase
    logic [2:0] dup_phase_e;

    always_ff @(posedge clk)
      case (sample_phase)
        2'd0:    dup_phase_e <= 3'b010;
        2'd1:    dup_phase_e <= 3'b100;
        default: dup_phase_e <= 3'b001;
      endcase

    assign dup_phase[e] = dup_phase_e;
  end

  // CAPTURE
  // An element of a chip that is out of alignment takes nothing.
  meta_t        meta [STAGES];
  iq16_t        y_late [ELEMENTS];             // the sample captured three samples before
  logic [8:0]   index_i [ELEMENTS];
  logic [8:0]   index_j [ELEMENTS];
  logic [14:0]  fraction [ELEMENTS];
  logic         page [ELEMENTS];

  always_ff @(posedge clk) begin
    if (dup_phase[0][0]) begin
      meta[0].valid       <= cond.valid && gate.valid;
      meta[0].time_       <= cond.time_;
      meta[0].buffer_info <= gate.buffer;
      for (int e = 0; e < ELEMENTS; e++) begin
        meta[0].take[e]   <= gate.valid && gate.elem[e].take && cond.chip_ok[e/CHIP_ELEMS];
        meta[0].buffer[e] <= gate.elem[e].buffer;
      end
      for (int k = 1; k < STAGES; k++) meta[k] <= meta[k-1];
    end
    if (rst)
      for (int k = 0; k < STAGES; k++) meta[k].valid <= 1'b0;
  end

  for (genvar e = 0; e < ELEMENTS; e++) begin : g_capture
    always_ff @(posedge clk)
      if (dup_phase[e][0]) begin
        index_i[e]  <= gate.elem[e].pos[23:15];
        index_j[e]  <= gate.elem[e].pos[23:15] == 9'd511 ? 9'd511 : gate.elem[e].pos[23:15] + 9'd1;
        fraction[e] <= gate.elem[e].pos[14:0];
        page[e]     <= gate.elem[e].page;
      end

    // The samples wait three sample periods for their weights in a
    // four-entry LUT RAM ring: the sample of edge k is written to entry
    // k mod 4 and read on edge k + 3, which writes entry (k + 3) mod 4.
    iq16_t      y_ring [4];
    logic [1:0] y_wr;

    always_ff @(posedge clk)
      if (dup_phase[e][0]) begin
        y_ring[y_wr] <= cond.y[e];
        y_wr         <= y_wr + 2'd1;
      end

    assign y_late[e] = y_ring[y_wr + 2'd1];
  end

  // WEIGHT TABLES
  // Table 2e+g holds element e, page g. Entry i is read in phase 1 and entry j
  // in phase 2. The host writes only pages no pulse uses, so the two clocks
  // never meet on one word.
  wt_write_t    write_q;
  logic [31:0]  table_out [2*ELEMENTS];

  always_ff @(posedge eth_clk) write_q <= wt_write;

  for (genvar t = 0; t < 2*ELEMENTS; t++) begin : g_table
    logic [31:0] words [WT_DEPTH];
    logic [8:0]  read_addr;
    logic [31:0] read_data;

    always_ff @(posedge eth_clk)
      if (write_q.we && write_q.elem == 4'(t/2) && write_q.page == 1'(t%2))
        words[write_q.addr] <= write_q.data;

    assign read_addr = dup_phase[t/2][1] ? index_i[t/2] : index_j[t/2];

    always_ff @(posedge clk) read_data <= words[read_addr];

    assign table_out[t] = read_data;
  end

  // INTERPOLATION INPUTS
  // table_word holds W[i] in phase 0 and W[j] in phase 1.
  iq16_t              base_word [ELEMENTS];        // W[i]
  logic [14:0]        fraction_held [ELEMENTS];
  logic signed [16:0] step_i [ELEMENTS];           // W[j] - W[i]
  logic signed [16:0] step_q [ELEMENTS];
  logic signed [16:0] step_i_held [ELEMENTS];
  logic signed [16:0] step_q_held [ELEMENTS];

  for (genvar e = 0; e < ELEMENTS; e++) begin : g_step
    iq16_t              table_word, base;
    logic [14:0]        fraction_e;
    logic signed [16:0] step_i_e, step_q_e;

    always_ff @(posedge clk) begin
      table_word <= page[e] ? table_out[2*e+1] : table_out[2*e];
      if (dup_phase[e][0]) begin
        base       <= table_word;
        fraction_e <= fraction[e];
      end
      if (dup_phase[e][1]) begin
        step_i_e <= step_i[e];
        step_q_e <= step_q[e];
      end
    end

    assign step_i[e]        = 17'(table_word.i) - 17'(base.i);
    assign step_q[e]        = 17'(table_word.q) - 17'(base.q);
    assign base_word[e]     = base;
    assign fraction_held[e] = fraction_e;
    assign step_i_held[e]   = step_i_e;
    assign step_q_held[e]   = step_q_e;
  end

  // INTERPOLATION
  // w = W[i] + ((W[j]-W[i])*f + 2**14) >> 15 is formed as the top bits of
  // (W[i] << 15) + 2**14 + (W[j]-W[i])*f. Slot 0 takes the step straight from
  // the adder, slots 1 and 2 from its register.
  iq16_t weight_in [ELEMENTS];

  for (genvar g = 0; g < GROUPS; g++) begin : g_interp
    logic signed [16:0] step_i_sel, step_q_sel;
    logic [14:0]        fraction_sel;
    iq16_t              base_sel;

    iq16_t              base [2];
    logic signed [35:0] product_i, product_q;
    iq16_t              weight, pending [2];
    logic [2:0]         slot_g;

    assign slot_g = {dup_phase[3*g][0], dup_phase[3*g][2], dup_phase[3*g][1]};

    always_comb begin
      step_i_sel   = '0;
      step_q_sel   = '0;
      fraction_sel = '0;
      base_sel     = '0;
      for (int s = 0; s < 3; s++)
        if (slot_g[s]) begin
          step_i_sel   = s == 0 ? step_i[3*g] : step_i_held[3*g+s];
          step_q_sel   = s == 0 ? step_q[3*g] : step_q_held[3*g+s];
          fraction_sel = fraction_held[3*g+s];
          base_sel     = base_word[3*g+s];
        end
    end

    // The multipliers' input and output registers stand where the fabric
    // registers of the step, the fraction and the product were.
    mult18_reg u_mult_i (.clk, .a(18'(step_i_sel)), .b({3'b000, fraction_sel}), .p(product_i));
    mult18_reg u_mult_q (.clk, .a(18'(step_q_sel)), .b({3'b000, fraction_sel}), .p(product_q));

    always_ff @(posedge clk) begin
      base[0]     <= base_sel;
      base[1]     <= base[0];

      weight.i    <= 16'((product_i + 36'($signed({base[1].i, 15'h4000}))) >>> 15);
      weight.q    <= 16'((product_q + 36'($signed({base[1].q, 15'h4000}))) >>> 15);

      if (dup_phase[3*g][1]) pending[0] <= weight;
      if (dup_phase[3*g][2]) pending[1] <= weight;
    end

    assign weight_in[3*g]   = pending[0];
    assign weight_in[3*g+1] = pending[1];
    assign weight_in[3*g+2] = weight;
  end

  // WEIGHTING
  // One multiplier per element. Phases 1, 2, 0 form k1 = yi*(wi+wq),
  // k2 = wi*(yq-yi), k3 = wq*(yi+yq), so zr = k1 - k3 and zi = k1 + k2.
  iq18_t z [ELEMENTS];

  for (genvar e = 0; e < ELEMENTS; e++) begin : g_weight
    iq16_t              w;
    logic signed [16:0] w_sum;
    s16_t               y_i;
    logic signed [16:0] y_diff, y_sum;

    logic signed [15:0] factor_sel;
    logic signed [16:0] sum_sel;
    // The top bits of each 16 x 17 product repeat its sign.
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [35:0] product;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [33:0] product_k1;
    logic signed [19:0] combined;                 // rounded, shifted by 14
    s18_t               z_sat, zi_held;
    iq18_t              z_out;

    always_ff @(posedge clk)
      if (dup_phase[e][0]) begin
        w      <= weight_in[e];
        w_sum  <= 17'(weight_in[e].i) + 17'(weight_in[e].q);
        y_i    <= y_late[e].i;
        y_diff <= 17'(y_late[e].q) - 17'(y_late[e].i);
        y_sum  <= 17'(y_late[e].i) + 17'(y_late[e].q);
      end

    always_comb
      unique case (1'b1)
        dup_phase[e][1]: begin
          factor_sel = y_i;
          sum_sel    = w_sum;
        end
        dup_phase[e][2]: begin
          factor_sel = w.i;
          sum_sel    = y_diff;
        end
        default: begin
          factor_sel = w.q;
          sum_sel    = y_sum;
        end
      endcase

    // The multiplier's input and output registers stand where the fabric
    // registers of the factor, the sum and the product were.
    mult18_reg u_mult (.clk, .a(18'(factor_sel)), .b(18'(sum_sel)), .p(product));

    always_ff @(posedge clk) begin
      if (dup_phase[e][0]) product_k1 <= 34'(product) + 34'sd8192;
      combined <= 20'((dup_phase[e][1] ? product_k1 + 34'(product) : product_k1 - 34'(product)) >>> 14);
    end

    assign z_sat = (combined[19:17] == 3'b000 || combined[19:17] == 3'b111) ? combined[17:0]
                 : combined[19] ? 18'sh20000 : 18'sh1ffff;

    always_ff @(posedge clk) begin
      if (dup_phase[e][2]) zi_held <= z_sat;
      if (dup_phase[e][0]) z_out <= '{i: z_sat, q: zi_held};
    end

    assign z[e] = z_out;
  end

`ifndef SYNTHESIS
  // The phase register is only right if the sample phase counts 0, 1, 2
  // without a break. Beats of one sample arrive together on phase 0.
  // The timebase may set the phase once, when it first locks to the reference
  // after a reset, so the count is checked from the first beat on.
  logic [1:0] last_phase;
  logic       beat_seen;

  always_ff @(posedge clk) begin
    last_phase <= sample_phase;
    if (rst) beat_seen <= 1'b0;
    else if (cond.valid || gate.valid) beat_seen <= 1'b1;
    if (!rst) begin
      if (beat_seen) assert (sample_phase == (last_phase == 2'd2 ? 2'd0 : last_phase + 2'd1))
        else $error("weight_bank: sample phase %0d after %0d", sample_phase, last_phase);
      if (cond.valid && gate.valid)
        assert (gate.time_ == cond.time_)
          else $error("weight_bank: gate time %0d with conditioned time %0d", gate.time_, cond.time_);
      if (cond.valid || gate.valid)
        assert (sample_phase == 2'd0) else $error("weight_bank: beat on sample phase %0d", sample_phase);
    end
  end
`endif

  // OUTPUT
  always_ff @(posedge clk) begin
    weighted.valid <= 1'b0;
    if (dup_phase[ELEMENTS-1][2]) begin
      weighted.valid       <= meta[STAGES-1].valid;
      weighted.time_       <= meta[STAGES-1].time_;
      weighted.take        <= meta[STAGES-1].take;
      weighted.buffer      <= meta[STAGES-1].buffer;
      weighted.buffer_info <= meta[STAGES-1].buffer_info;
      for (int e = 0; e < ELEMENTS; e++)
        weighted.z[e] <= meta[STAGES-1].take[e] ? z[e] : '0;
    end
    if (rst) weighted.valid <= 1'b0;
  end

endmodule
