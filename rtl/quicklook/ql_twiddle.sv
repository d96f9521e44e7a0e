// Twiddles W[m k] of lanes 1 to 3 folded from one octant, six cycles after the index.
module ql_twiddle (
  input  logic               clk,
  input  logic [9:0]         index,            // j of the butterfly
  input  logic [2:0]         digit,            // digit of the quarter span, k = j 4**(5 - digit)
  input  logic               conj,             // give c + j s, for the inverse
  output logic signed [17:0] c [1:3],
  output logic signed [17:0] s [1:3]
);
  localparam logic signed [17:0] DIAGONAL = 18'sd46341;   // c[512] and s[512]

  // INDEX
  logic [9:0]  k1;
  logic [11:0] k [1:3];
  logic        conj_1, conj_2;

  always_ff @(posedge clk) begin
    k1     <= index << (10 - 2 * int'(digit));
    conj_1 <= conj;
    k[1]   <= {2'b00, k1};
    k[2]   <= {1'b0, k1, 1'b0};
    k[3]   <= {2'b00, k1} + {1'b0, k1, 1'b0};
    conj_2 <= conj_1;
  end

  for (genvar m = 1; m <= 3; m++) begin : lane

    // FOLD
    // Past 45 degrees c and s swap; each quadrant turns the pair by -90 degrees.
    logic [9:0] rest;
    logic       upper;
    logic [8:0] rom_addr;
    logic       take [3:5];                      // c from s and s from c
    logic       centre [3:5];
    logic       neg_c [3:5], neg_s [3:5];

    always_comb begin
      rest  = k[m][9:0];
      upper = rest[9] && rest[8:0] != '0;
    end

    always_ff @(posedge clk) begin
      rom_addr  <= upper ? 9'(-rest) : rest[8:0];
      take[3]   <= k[m][10] ^ upper;
      centre[3] <= rest == 10'd512;
      neg_c[3]  <= k[m][10] ^ k[m][11];
      neg_s[3]  <= k[m][11] ^ conj_2;
      for (int d = 4; d <= 5; d++) begin
        take[d]   <= take[d-1];
        centre[d] <= centre[d-1];
        neg_c[d]  <= neg_c[d-1];
        neg_s[d]  <= neg_s[d-1];
      end
    end

    // TABLE
    logic [35:0] word;

    ql_twiddle_rom u_rom (.clk, .addr(rom_addr), .data(word));

    // TURN
    logic signed [17:0] base_c, base_s, pick_c, pick_s;

    always_comb begin
      base_c = word[35:18];
      base_s = word[17:0];
      pick_c = centre[5] ? DIAGONAL : take[5] ? base_s : base_c;
      pick_s = centre[5] ? DIAGONAL : take[5] ? base_c : base_s;
    end

    always_ff @(posedge clk) begin
      c[m] <= neg_c[5] ? -pick_c : pick_c;
      s[m] <= neg_s[5] ? -pick_s : pick_s;
    end
  end
endmodule
