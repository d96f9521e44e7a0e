// DC removal, I/Q balance and six-tap complex equalizer for the twelve elements.
module cond_bank import sar_pkg::*; (
  input  logic       clk, rst,
  input  logic [ELEMENTS-1:0]   rst_element,  // rst for each element; the top level
  input  logic [ELEMENTS/3-1:0] rst_group,    // ties both to its global reset
  input  logic [1:0] sample_phase,
  input  raw_beat_t  raw,
  input  logic       coef_we,              // coefficient word, at most one in three cycles
  input  logic [6:0] coef_index,           // 8 * element + word
  input  logic [31:0] coef_data,
  input  logic       apply,                // written set live from a later phase-0 cycle
  output logic       applied,              // high in the cycle after the set became live
  output cond_beat_t cond
);

  localparam int GROUPS = ELEMENTS / 3;    // elements sharing one pair of balance multipliers
  localparam int STAGES = 6;               // latency in samples
  localparam logic [1:0] UNITY_BANK = 2'd2;

  typedef struct packed {
    logic              valid;
    logic [TIME_W-1:0] time_;
    logic [CHIPS-1:0]  chip_ok;
  } meta_t;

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

  // COEFFICIENT MEMORIES
  // Each coefficient lives in a LUT RAM that is read the way the arithmetic
  // uses it: per balance group one RAM of DC words and one of balance words,
  // read by slot, and per equalizer tap one RAM of its three multiplier
  // operands, read by phase straight into the multiplier's input register.
  // Every RAM holds three banks. Banks 0 and 1 take turns as the set being
  // written and the live set, and bank 2 holds the reset values (BAL.G and
  // EQ0.re at 1.0), is never written and is live after a reset.
  // An apply makes the written bank live as it stands, so each apply must
  // follow a write of all 96 words. The copy engine sends the whole set with
  // every apply, and the shadow loader holds the next set back until taps 0
  // have left the bank it goes into.

  // WRITES
  // Word w of element e: 0 DC, 1 balance, 2 to 7 taps 0 to 5. DC and balance
  // words are written on the next cycle. A tap word is written as three
  // operands on three cycles: re + im to slot 1, re to slot 2 and im to slot
  // 0, the slots of the phases that read them. Taps k and k + 3 share one of
  // three write paths, so words can come one a cycle in index order, as the
  // copy engine sends them, while two words of one path come at least three
  // cycles apart.
  logic [1:0]  live_bank, write_bank;
  logic        bal_we, bal_kind;           // kind 1: balance word
  logic [3:0]  bal_elem;
  logic [31:0] bal_word;

  logic [2:0][2:0]  path_step;             // operand for slot 1, 2, 0
  logic [2:0][31:0] path_word;
  logic [2:0][3:0]  path_elem;
  logic [2:0]       path_high;             // word of tap k + 3
  logic [2:0][16:0] path_operand;
  logic [2:0][1:0]  path_slot;
  logic [2:0]       path_hit;

  assign write_bank = (live_bank == 2'd0) ? 2'd1 : 2'd0;

  always_comb
    for (int b = 0; b < 3; b++)
      path_hit[b] = coef_we && (coef_index[2:0] == 3'(b + 2) || coef_index[2:0] == 3'(b + 5));

  always_ff @(posedge clk) begin
    bal_we <= !rst && coef_we && coef_index[2:1] == 2'b00;
    if (coef_we) begin
      bal_word <= coef_data;
      bal_elem <= coef_index[6:3];
      bal_kind <= coef_index[0];
    end
    for (int b = 0; b < 3; b++) begin
      path_step[b] <= rst ? 3'b000 : {path_step[b][1:0], path_hit[b]};
      if (path_hit[b]) begin
        path_word[b] <= coef_data;
        path_elem[b] <= coef_index[6:3];
        path_high[b] <= coef_index[2:0] == 3'(b + 5);
      end
    end
  end

  always_comb
    for (int b = 0; b < 3; b++)
      if (path_step[b][0]) begin
        path_operand[b] = 17'($signed(path_word[b][31:16])) + 17'($signed(path_word[b][15:0]));
        path_slot[b]    = 2'd1;
      end else if (path_step[b][1]) begin
        path_operand[b] = 17'($signed(path_word[b][31:16]));
        path_slot[b]    = 2'd2;
      end else begin
        path_operand[b] = 17'($signed(path_word[b][15:0]));
        path_slot[b]    = 2'd0;
      end

  // APPLY
  // The apply is taken on the cycle before the next phase-0 cycle, so each
  // sample uses one consistent set: from the phase-0 cycle on the balance
  // slots read the new bank, taps 2 to 5 one cycle later, tap 1 one sample
  // later and tap 0 two samples later, as each tap reaches the first sample
  // of the set.
  // A tap word that came in on the cycle before has two operand addresses
  // still to register, which would take the bank after the switch, so the
  // apply waits for the next sample. The last operand address is then
  // registered with the switch and written a cycle before taps 2 to 5 first
  // read the new bank. An apply that comes while one waits is merged with it.
  logic apply_pending, take;       // take: this phase-0 cycle is the first of the new set
  logic settling;

  assign settling = path_step[0][0] || path_step[1][0] || path_step[2][0];

  always_ff @(posedge clk) begin
    if (rst) begin
      apply_pending <= 1'b0;
      take          <= 1'b0;
      live_bank     <= UNITY_BANK;
    end else begin
      take          <= dup_phase[0][2] && (apply || apply_pending) && !settling;
      apply_pending <= (apply || apply_pending) && !(dup_phase[0][2] && !settling);
      if (take) live_bank <= write_bank;
    end
    applied <= !rst && take;
  end

  // SAMPLE CAPTURE
  meta_t           meta [STAGES];
  raw_iq_t [ELEMENTS-1:0] x;

  always_ff @(posedge clk) begin
    if (dup_phase[0][0]) begin
      meta[0] <= '{valid: raw.valid, time_: raw.time_, chip_ok: raw.chip_ok};
      for (int k = 1; k < STAGES; k++) meta[k] <= meta[k-1];
    end
    if (rst)
      for (int k = 0; k < STAGES; k++) meta[k].valid <= 1'b0;
  end

  for (genvar e = 0; e < ELEMENTS; e++) begin : g_capture
    always_ff @(posedge clk)
      if (dup_phase[e][0]) x[e] <= raw.x[e];
  end

  // BALANCE
  hist_t           incoming [ELEMENTS];     // history entry of each element, valid on its phase-0 cycle
  logic [1:0]      bal_bank [GROUPS];       // bank the balance slots read this cycle
  logic [2:0][16:0] group_operand [GROUPS]; // tap operand of each write path, for the group's taps
  logic [2:0][3:0]  group_tap_addr [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : g_balance

    // writes: DC and balance from the word register, tap operands through
    // registers of the group's own (dup_ copies are kept apart in synthesis)
    logic [2:0][16:0] dup_operand;
    logic [2:0][3:0]  dup_tap_addr;
    logic [3:0]       slot_addr;
    logic             in_group, dc_we, gain_we;

    assign in_group  = bal_elem == 4'(3*g) || bal_elem == 4'(3*g + 1) || bal_elem == 4'(3*g + 2);
    assign dc_we     = bal_we && !bal_kind && in_group;
    assign gain_we   = bal_we && bal_kind && in_group;
    assign slot_addr = {write_bank, 2'(bal_elem - 4'(3*g))};

    always_ff @(posedge clk)
      for (int b = 0; b < 3; b++) begin
        dup_operand[b]  <= path_operand[b];
        dup_tap_addr[b] <= {write_bank, path_slot[b]};
      end

    assign group_operand[g]  = dup_operand;
    assign group_tap_addr[g] = dup_tap_addr;

    (* ram_style = "distributed" *) logic [27:0] dc_mem [16];
    (* ram_style = "distributed" *) logic [31:0] gain_mem [16];

    initial
      for (int a = 0; a < 16; a++) begin
        dc_mem[a]   = '0;
        gain_mem[a] = (a / 4 == int'(UNITY_BANK)) ? 32'h4000_0000 : '0;
      end

    always_ff @(posedge clk) begin
      if (dc_we)   dc_mem[slot_addr]   <= {bal_word[29:16], bal_word[13:0]};
      if (gain_we) gain_mem[slot_addr] <= bal_word;
    end

    // reads: slot s in phase s, the multipliers' operands a cycle later
    logic [3:0] dc_addr, gain_addr;
    adc_t       dc_i, dc_q;
    s16_t       gain, skew;

    always_ff @(posedge clk) begin
      dc_addr[1:0] <= dup_phase[3*g][2] ? 2'd0 : dup_phase[3*g][0] ? 2'd1 : 2'd2;
      if (rst_group[g])
        dc_addr[3:2] <= UNITY_BANK;
      else if (dup_phase[3*g][2] && (apply || apply_pending))
        dc_addr[3:2] <= settling ? dc_addr[3:2] : write_bank;
      gain_addr <= dc_addr;
    end

    assign {dc_i, dc_q} = dc_mem[dc_addr];
    assign {gain, skew} = gain_mem[gain_addr];
    assign bal_bank[g]  = dc_addr[3:2];

`ifndef SYNTHESIS
    // as for the taps below, with the DC and the balance reads
    logic [3:0] reader [2];
    logic [1:0] reader_bank [2];
    logic [2:0] seen [2], seen_now [2];

    assign reader = '{dc_addr, gain_addr};

    always_comb
      for (int r = 0; r < 2; r++)
        seen_now[r] = ((reader[r][3:2] == reader_bank[r]) ? seen[r] : 3'b000) | 3'(1 << reader[r][1:0]);

    always_ff @(posedge clk) begin
      for (int r = 0; r < 2; r++) begin
        reader_bank[r] <= reader[r][3:2];
        seen[r]        <= seen_now[r];
      end
      if (dc_we)
        assert (!(dc_addr[3:2] == slot_addr[3:2] && seen_now[0][slot_addr[1:0]]))
          else $error("cond_bank: DC word of group %0d written into a bank it reads", g);
      if (gain_we)
        assert (!(gain_addr[3:2] == slot_addr[3:2] && seen_now[1][slot_addr[1:0]]))
          else $error("cond_bank: balance word of group %0d written into a bank it reads", g);
    end
`endif

    raw_iq_t            x_sel;
    logic signed [14:0] di_sel, dq_sel;
    logic               ok_sel;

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
    always_comb begin
      x_sel  = raw.x[3*g];
      ok_sel = raw.valid && raw.chip_ok[(3*g)/CHIP_ELEMS];
      for (int s = 1; s < 3; s++)
        if (dup_phase[3*g][s]) begin
          x_sel  = x[3*g+s];
          ok_sel = meta[0].valid && meta[0].chip_ok[(3*g+s)/CHIP_ELEMS];
        end
      di_sel = 15'(x_sel.i) - 15'(dc_i);
      dq_sel = 15'(x_sel.q) - 15'(dc_q);
    end

    // multiply, sum with the rounding half, saturate
    // The data take a fabric register and the multipliers' own input
    // registers, the balance words come from their RAM into the input
    // registers, and the output registers leave a cycle for the route back.
    always_ff @(posedge clk) begin
      dq_in        <= dq_sel;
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

    mult18_reg u_gain (.clk, .a(18'(gain)), .b(18'(dq_in)), .p(gain_product));
    mult18_reg u_skew (.clk, .a(18'(skew)), .b(18'(di_in)), .p(skew_product));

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
    hist_t              data [EQ_TAPS];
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

    always_comb begin
      data[0] = hist[0];
      data[1] = hist[0];
      for (int k = 2; k < EQ_TAPS; k++) data[k] = hist[k-2];
    end

    // coefficient banks
    // Taps 2 to 5 use the set of the slots' bank one cycle later, tap 1 the
    // set of one sample before and tap 0 that of two samples before. Each
    // operand is read with the phase of the cycle before, the cycle its data
    // operand is formed in.
    logic [1:0] eq_bank, tap1_bank, tap0_bank_q, tap0_bank, slot;
    logic [3:0] eq_addr, tap1_addr, tap0_addr;
    logic [EQ_TAPS-1:0] tap_we;

    assign slot = dup_phase[e][1] ? 2'd1 : dup_phase[e][2] ? 2'd2 : 2'd0;

    always_ff @(posedge clk) begin
      if (rst_element[e]) begin
        eq_bank     <= UNITY_BANK;
        tap1_bank   <= UNITY_BANK;
        tap0_bank_q <= UNITY_BANK;
        tap0_bank   <= UNITY_BANK;
      end else begin
        eq_bank <= bal_bank[e/3];
        if (dup_phase[e][0]) begin
          tap1_bank   <= eq_bank;
          tap0_bank_q <= eq_bank;
          tap0_bank   <= tap0_bank_q;
        end
      end
      eq_addr   <= {eq_bank, slot};
      tap1_addr <= {tap1_bank, slot};
      tap0_addr <= {tap0_bank, slot};
      for (int k = 0; k < EQ_TAPS; k++)
        tap_we[k] <= !rst && path_step[k % 3] != '0 && path_elem[k % 3] == 4'(e) && path_high[k % 3] == (k >= 3);
    end

    // tap multipliers
    // The data take a fabric register and the multipliers' own input
    // registers, the coefficient operands come from their RAM into the input
    // registers, and the output registers leave a cycle for the route back.
    for (genvar k = 0; k < EQ_TAPS; k++) begin : g_tap
      (* ram_style = "distributed" *) logic [16:0] operand_mem [16];
      logic [3:0]         read_addr;
      logic signed [16:0] coef;

      initial
        for (int a = 0; a < 16; a++)
          operand_mem[a] = (k == 0 && a / 4 == int'(UNITY_BANK) && a % 4 != 0) ? 17'h4000 : '0;

      always_ff @(posedge clk)
        if (tap_we[k]) operand_mem[group_tap_addr[e/3][k % 3]] <= group_operand[e/3][k % 3];

      assign read_addr = (k == 0) ? tap0_addr : (k == 1) ? tap1_addr : eq_addr;
      assign coef      = operand_mem[read_addr];

      mult18_reg u_mult (.clk, .a(18'(coef)), .b(18'(data_in[k])), .p(product[k]));
    end

`ifndef SYNTHESIS
    // No word may reach a slot that a reader has already read from the bank
    // the word goes into since the reader moved to that bank, because from
    // then on the reader takes the bank as live. Each reader keeps the slots
    // it has read since its bank last changed.
    logic [3:0] reader [3];
    logic [1:0] reader_bank [3];
    logic [2:0] seen [3], seen_now [3];

    assign reader = '{eq_addr, tap1_addr, tap0_addr};

    always_comb
      for (int r = 0; r < 3; r++)
        seen_now[r] = ((reader[r][3:2] == reader_bank[r]) ? seen[r] : 3'b000) | 3'(1 << reader[r][1:0]);

    always_ff @(posedge clk) begin
      for (int r = 0; r < 3; r++) begin
        reader_bank[r] <= reader[r][3:2];
        seen[r]        <= seen_now[r];
      end
      for (int k = 0; k < EQ_TAPS; k++)
        if (tap_we[k]) begin : check_tap
          logic [1:0] r;
          logic [3:0] target;
          r = (k >= 2) ? 2'd0 : (k == 1) ? 2'd1 : 2'd2;
          target = group_tap_addr[e/3][k % 3];
          assert (!(reader[r][3:2] == target[3:2] && seen_now[r][target[1:0]]))
            else $error("cond_bank: tap %0d of element %0d written into a bank it reads", k, e);
        end
    end
`endif

    always_ff @(posedge clk)
      for (int k = 0; k < EQ_TAPS; k++)
        unique case (1'b1)
          dup_phase[e][1]: data_in[k] <= 17'(data[k].c);
          dup_phase[e][2]: data_in[k] <= data[k].dmc;
          default:         data_in[k] <= data[k].cpd;
        endcase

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

  // A set goes live only once all 96 of its words have been written, and two
  // words of one tap write path come at least three cycles apart.
  logic [8*ELEMENTS-1:0] written;

  always_ff @(posedge clk)
    if (!rst)
      for (int b = 0; b < 3; b++)
        assert (!(path_hit[b] && path_step[b][1:0] != '0))
          else $error("cond_bank: tap words of write path %0d less than three cycles apart", b);

  always_ff @(posedge clk) begin
    if (rst || take) written <= '0;
    if (coef_we) written[coef_index] <= 1'b1;
    if (!rst && take)
      assert (&written) else $error("cond_bank: set made live before all its words were written");
  end

  // Every operand goes into the bank that was being written when its word
  // came in, and no operand of a set is still to be addressed when the set
  // goes live. The words of the next set wait for the switch.
  logic [1:0] arrival_bank [3];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 3; b++)
      if (path_hit[b]) arrival_bank[b] <= write_bank;
    if (!rst) begin
      for (int b = 0; b < 3; b++) begin
        if (path_step[b] != '0)
          assert (write_bank == arrival_bank[b])
            else $error("cond_bank: operand of write path %0d addressed to bank %0d, its word came for bank %0d",
                        b, write_bank, arrival_bank[b]);
        if (take)
          assert (path_step[b][1:0] == '0)
            else $error("cond_bank: bank switched while write path %0d had operands to address", b);
      end
      if (coef_we)
        assert (!(apply || apply_pending)) else $error("cond_bank: coefficient word while an apply waits");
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
