// DC removal, I/Q balance and six-tap complex equalizer for the twelve elements.
module cond_bank import sar_pkg::*; (
  input  logic       clk, rst,
  input  logic [ELEMENTS-1:0]   rst_element,  // rst for each element; the top level
  input  logic [ELEMENTS/3-1:0] rst_group,    // ties both to its global reset
  input  logic [1:0] sample_phase,
  input  raw_beat_t  raw,
  input  cond_coef_t stage [ELEMENTS],     // staging copy of the coefficients
  input  logic       apply,                // stage becomes live on the next sample boundary
  output logic       applied,              // high in the cycle after the set became live
  output cond_beat_t cond
);

  localparam int GROUPS = ELEMENTS / 3;    // elements sharing one pair of balance multipliers
  localparam int STAGES = 6;               // latency in samples

  typedef struct packed {
    logic              valid;
    logic [TIME_W-1:0] time_;
    logic [CHIPS-1:0]  chip_ok;
  } meta_t;

  typedef struct packed {
    s16_t [EQ_TAPS-1:0] re;
    s16_t [EQ_TAPS-1:0] im;
  } eq_coef_t;

  typedef struct packed {
    s16_t re;
    s16_t im;
  } tap_coef_t;

  // History entry: ui with the two pre-adds the equalizer multipliers take
  typedef struct packed {
    logic signed [14:0] c;        // ui
    logic signed [16:0] dmc;      // uq - ui
    logic signed [16:0] cpd;      // ui + uq
  } hist_t;

  // PHASE
  // The sample phase is free running, so the register predicts the phase of
  // the cycle it is read in.
  // Each element keeps its own copy of the phase register, because one copy
  // would drive over ten thousand enables across the DSP rows. Registers
  // named dup_ are deliberate copies, which synthesis keeps apart.
  logic [2:0] dup_phase [ELEMENTS];

  function automatic logic [2:0] next_phase(input logic [1:0] current);
    case (current)
      2'd0:    return 3'b010;
      2'd1:    return 3'b100;
      default: return 3'b001;
    endcase
  endfunction

  // One register variable per element, so that each copy is a cell of its own.
  for (genvar e = 0; e < ELEMENTS; e++) begin : g_phase
    logic [2:0] dup_phase_e;

    always_ff @(posedge clk) dup_phase_e <= next_phase(sample_phase);

    assign dup_phase[e] = dup_phase_e;
  end

  // SAMPLE CAPTURE AND LIVE COEFFICIENTS
  // The staging copy becomes live on a phase-0 cycle, so each sample uses one
  // consistent set: the live set of the cycle its beat arrives in. The live
  // registers hold that set for the whole sample period, in which slots 1 and
  // 2 of the balance and taps 2 to 5 of the equalizer read them. Tap 1 uses
  // the set one sample later and tap 0 two samples later, so only those taps
  // are carried on. The stage must hold still from apply until the set is
  // live; the shadow loader stops its writes for long enough.
  // A reset makes the stage live at once.
  meta_t           meta [STAGES];
  raw_iq_t [ELEMENTS-1:0] x;
  adc_t            dc_i [ELEMENTS];
  adc_t            dc_q [ELEMENTS];
  s16_t            bal_g [ELEMENTS];
  s16_t            bal_p [ELEMENTS];
  eq_coef_t        eq_coef [ELEMENTS];
  tap_coef_t       tap1_coef [ELEMENTS];
  tap_coef_t       tap0_coef [2][ELEMENTS];
  logic            apply_pending;
  logic [ELEMENTS-1:0] load;      // live set taken from the stage at this edge

  always_ff @(posedge clk) begin
    if (dup_phase[0][0]) begin
      meta[0] <= '{valid: raw.valid, time_: raw.time_, chip_ok: raw.chip_ok};
      for (int k = 1; k < STAGES; k++) meta[k] <= meta[k-1];
    end
    if (rst)
      for (int k = 0; k < STAGES; k++) meta[k].valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    applied <= !rst && load[0];
    if (rst || load[0]) apply_pending <= 1'b0;
    else if (apply)     apply_pending <= 1'b1;
  end

  for (genvar e = 0; e < ELEMENTS; e++) begin : g_live

    assign load[e] = rst_element[e] || (dup_phase[e][0] && (apply || apply_pending));

    always_ff @(posedge clk) begin
      if (dup_phase[e][0]) begin
        x[e]            <= raw.x[e];
        tap1_coef[e]    <= '{re: eq_coef[e].re[1], im: eq_coef[e].im[1]};
        tap0_coef[0][e] <= '{re: eq_coef[e].re[0], im: eq_coef[e].im[0]};
        tap0_coef[1][e] <= tap0_coef[0][e];
      end
      if (load[e]) begin
        dc_i[e]    <= stage[e].dc_i;
        dc_q[e]    <= stage[e].dc_q;
        bal_g[e]   <= stage[e].bal_g;
        bal_p[e]   <= stage[e].bal_p;
        eq_coef[e] <= '{re: stage[e].eq_re, im: stage[e].eq_im};
      end
    end
  end

  // BALANCE
  hist_t incoming [ELEMENTS];     // history entry of each element, valid on its phase-0 cycle

  for (genvar g = 0; g < GROUPS; g++) begin : g_balance

    logic signed [14:0] di_sel, dq_sel;
    logic               ok_sel;
    s16_t               gain_sel, skew_sel;

    logic signed [15:0] gain_in, skew_in;
    logic signed [14:0] dq_in, di_in;
    logic signed [35:0] gain_product, skew_product;
    logic signed [17:0] sum;                 // rounded, shifted by 14
    logic signed [14:0] di_pipe [4];
    logic               ok_pipe [4];
    s16_t               uq;
    hist_t              entry, pending [2];

    // element select
    // Slot s is served in phase s. Slot 0 is taken straight from the beat,
    // slots 1 and 2 from the capture registers.
    adc_t dc_i0, dc_q0;
    s16_t bal_g0, bal_p0;

    // slot 0 takes the set that is live from this edge on
    always_comb begin
      dc_i0  = load[3*g] ? stage[3*g].dc_i  : dc_i[3*g];
      dc_q0  = load[3*g] ? stage[3*g].dc_q  : dc_q[3*g];
      bal_g0 = load[3*g] ? stage[3*g].bal_g : bal_g[3*g];
      bal_p0 = load[3*g] ? stage[3*g].bal_p : bal_p[3*g];
    end

    always_comb begin
      di_sel   = 15'(raw.x[3*g].i) - 15'(dc_i0);
      dq_sel   = 15'(raw.x[3*g].q) - 15'(dc_q0);
      ok_sel   = raw.valid && raw.chip_ok[(3*g)/CHIP_ELEMS];
      gain_sel = bal_g0;
      skew_sel = bal_p0;
      for (int s = 1; s < 3; s++)
        if (dup_phase[3*g][s]) begin
          di_sel   = 15'(x[3*g+s].i) - 15'(dc_i[3*g+s]);
          dq_sel   = 15'(x[3*g+s].q) - 15'(dc_q[3*g+s]);
          ok_sel   = meta[0].valid && meta[0].chip_ok[(3*g+s)/CHIP_ELEMS];
          gain_sel = bal_g[3*g+s];
          skew_sel = bal_p[3*g+s];
        end
    end

    // multiply, sum with the rounding half, saturate
    // The multipliers' own input registers leave a whole cycle for the route
    // to the DSP row, and their output registers one for the route back.
    always_ff @(posedge clk) begin
      gain_in      <= gain_sel;
      dq_in        <= dq_sel;
      skew_in      <= skew_sel;
      di_in        <= di_sel;

      sum          <= 18'((gain_product + skew_product + 36'sd8192) >>> 14);

      di_pipe[0]   <= di_sel;
      ok_pipe[0]   <= ok_sel;
      for (int k = 1; k < 4; k++) begin
        di_pipe[k] <= di_pipe[k-1];
        ok_pipe[k] <= ok_pipe[k-1];
      end

      if (rst_group[g])
        for (int k = 0; k < 4; k++) ok_pipe[k] <= 1'b0;
    end

    mult18_reg u_gain (.clk, .a(18'(gain_in)), .b(18'(dq_in)), .p(gain_product));
    mult18_reg u_skew (.clk, .a(18'(skew_in)), .b(18'(di_in)), .p(skew_product));

    assign uq = (sum[17:15] == 3'b000 || sum[17:15] == 3'b111) ? sum[15:0]
              : sum[17] ? 16'sh8000 : 16'sh7fff;

    // Samples that are not valid or whose chip is out enter the history as zero.
    always_comb
      if (ok_pipe[3])
        entry = '{c:   di_pipe[3],
                  dmc: 17'(uq) - 17'(di_pipe[3]),
                  cpd: 17'(uq) + 17'(di_pipe[3])};
      else
        entry = '0;

    // slots 0 and 1 wait for slot 2
    always_ff @(posedge clk) begin
      if (dup_phase[3*g][1]) pending[0] <= entry;
      if (dup_phase[3*g][2]) pending[1] <= entry;
      if (rst_group[g]) begin
        pending[0] <= '0;
        pending[1] <= '0;
      end
    end

    assign incoming[3*g]   = pending[0];
    assign incoming[3*g+1] = pending[1];
    assign incoming[3*g+2] = entry;
  end

  // EQUALIZER
  // Tap k of element e has one multiplier. Phases 1, 2, 0 form
  // k1 = c*(a+b), k2 = a*(d-c), k3 = b*(c+d), so er = sum k1 - sum k3 and
  // ei = sum k1 + sum k2. Each tap starts as soon as its history entry is in:
  // taps 2 to 5 in the sample period after the beat, tap 1 one period later
  // and tap 0 two periods later. Their sums meet in a chain.
  iq16_t y [ELEMENTS];

  for (genvar e = 0; e < ELEMENTS; e++) begin : g_equalizer

    hist_t              hist [EQ_TAPS-2];         // u[n-2] .. u[n-5] in the first period
    tap_coef_t          tap [EQ_TAPS];
    hist_t              data [EQ_TAPS];
    logic signed [16:0] coef_in [EQ_TAPS];
    logic signed [16:0] data_in [EQ_TAPS];
    // A 17 x 17 product has 34 bits; the multiplier's two top outputs repeat
    // its sign and are left unconnected, so each product is taken as a signed
    // 34-bit value.
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [35:0] product [EQ_TAPS];
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [33:0] product34 [EQ_TAPS];

    for (genvar k = 0; k < EQ_TAPS; k++) begin : g_p34
      assign product34[k] = product[k][33:0];
    end
    logic signed [35:0] pair [2];
    logic signed [35:0] far, far_q, near, near_q [2], total, total_k1;
    logic signed [21:0] combined, combined_q;     // rounded, shifted by 14
    s16_t               y_sat, y_i_out, y_q_out;

    // history, shifted on the phase-0 cycle
    always_ff @(posedge clk)
      if (rst_element[e])
        for (int k = 0; k < EQ_TAPS-2; k++) hist[k] <= '0;
      else if (dup_phase[e][0]) begin
        hist[0] <= incoming[e];
        for (int k = 1; k < EQ_TAPS-2; k++) hist[k] <= hist[k-1];
      end

    // operands of each tap
    always_comb begin
      tap[0]  = tap0_coef[1][e];
      tap[1]  = tap1_coef[e];
      data[0] = hist[0];
      data[1] = hist[0];
      for (int k = 2; k < EQ_TAPS; k++) begin
        tap[k]  = '{re: eq_coef[e].re[k], im: eq_coef[e].im[k]};
        data[k] = hist[k-2];
      end
    end

    // tap multipliers
    // The fabric input register and the multiplier's own input and output
    // registers leave whole cycles for the routes to and from the DSP rows.
    for (genvar k = 0; k < EQ_TAPS; k++) begin : g_tap
      mult18_reg u_mult (.clk, .a(18'(coef_in[k])), .b(18'(data_in[k])), .p(product[k]));
    end

    always_ff @(posedge clk)
      for (int k = 0; k < EQ_TAPS; k++) begin
        unique case (1'b1)
          dup_phase[e][1]: begin
            coef_in[k] <= 17'(tap[k].re) + 17'(tap[k].im);
            data_in[k] <= 17'(data[k].c);
          end
          dup_phase[e][2]: begin
            coef_in[k] <= 17'(tap[k].re);
            data_in[k] <= data[k].dmc;
          end
          default: begin
            coef_in[k] <= 17'(tap[k].im);
            data_in[k] <= data[k].cpd;
          end
        endcase
      end

    // tap sums, rounding half added to sum k1
    // The sums take the products straight from the multipliers' output
    // registers; the one register that this saves on each 34-bit product is
    // spent on the 22-bit result instead, so the latency stays the same.
    always_ff @(posedge clk) begin
      pair[0]   <= 36'(product34[2]) + 36'(product34[3]);
      pair[1]   <= 36'(product34[4]) + 36'(product34[5]);
      far       <= pair[0] + pair[1];
      far_q     <= far + (dup_phase[e][0] ? 36'sd8192 : 36'sd0);
      near      <= far_q + 36'(product34[1]);
      near_q[0] <= near;
      near_q[1] <= near_q[0];
      total     <= near_q[1] + 36'(product34[0]);
      if (dup_phase[e][2]) total_k1 <= total;
      combined  <= 22'((dup_phase[e][0] ? total_k1 + total : total_k1 - total) >>> 14);
      combined_q <= combined;
    end

    assign y_sat = (combined_q[21:15] == 7'h00 || combined_q[21:15] == 7'h7f) ? combined_q[15:0]
                 : combined_q[21] ? 16'sh8000 : 16'sh7fff;

    always_ff @(posedge clk) begin
      if (dup_phase[e][2]) y_q_out <= y_sat;
      if (dup_phase[e][0]) y_i_out <= y_sat;
    end

    assign y[e] = '{i: y_i_out, q: y_q_out};
  end

`ifndef SYNTHESIS
  // The phase register is only right if the sample phase counts 0, 1, 2
  // without a break, and beats come on phase 0 only.
  // The timebase may set the phase once, when it first locks to the reference
  // after a reset, so the count is checked from the first beat on.
  logic [1:0] last_phase;
  logic       beat_seen;

  always_ff @(posedge clk) begin
    last_phase <= sample_phase;
    if (rst) beat_seen <= 1'b0;
    else if (raw.valid) beat_seen <= 1'b1;
    if (!rst) begin
      if (beat_seen) assert (sample_phase == (last_phase == 2'd2 ? 2'd0 : last_phase + 2'd1))
        else $error("cond_bank: sample phase %0d after %0d", sample_phase, last_phase);
      if (raw.valid)
        assert (sample_phase == 2'd0) else $error("cond_bank: raw beat on sample phase %0d", sample_phase);
    end
  end
`endif

  // OUTPUT
  always_ff @(posedge clk) begin
    cond.valid <= 1'b0;
    if (dup_phase[ELEMENTS-1][2]) begin
      cond.valid   <= meta[STAGES-1].valid;
      cond.time_   <= meta[STAGES-1].time_;
      cond.chip_ok <= meta[STAGES-1].chip_ok;
      for (int e = 0; e < ELEMENTS; e++) cond.y[e] <= y[e];
    end
    if (rst) cond.valid <= 1'b0;
  end

endmodule
