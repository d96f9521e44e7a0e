// Two clocks on global buffers, with a word and the trigger pad crossing into them.
module crossing_case (
  input  logic       proc_pin,
  input  logic       eth_pin,
  input  logic       prf_trigger,
  input  logic [3:0] data,
  output logic [3:0] q
);
  logic proc_clk, eth_clk;
  logic [3:0] word, taken;
  logic trig_sampled;
  logic [1:0] trig_sync;

  DCCA u_proc (.CLKI(proc_pin), .CE(1'b1), .CLKO(proc_clk));
  DCCA u_eth (.CLKI(eth_pin), .CE(1'b1), .CLKO(eth_clk));

  always_ff @(posedge eth_clk) word <= data;
  always_ff @(posedge eth_clk) trig_sync <= {trig_sync[0], prf_trigger};

  always_ff @(posedge proc_clk) begin
    taken        <= word;
    trig_sampled <= prf_trigger;
  end

  assign q = taken ^ {trig_sampled, trig_sync, 1'b0};
endmodule
