// Clock gate cell model
// Only scripts/spread_pairs.sh reads this file; the sign-off's benches take the cell from the kit's Liberty.
module ICGx2_ASAP7_75t_R (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);

  logic open_q;

  // Latch the enable while the clock is low
  always_latch begin
    if (!CLK) begin
      open_q = ENA | SE;
    end
  end

  assign GCLK = CLK & open_q;

endmodule
