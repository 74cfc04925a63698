// Behavioural model of fakeram7_256x34
module fakeram7_256x34 (
  output logic [33:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic [33:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [33:0] memory [0:255];

  // Upset rows
  // With +tag_upset=FIRST, row FIRST + b keeps bit b inverted after every write, for b from 0 to 33, as a
  // single-event upset right after the write would leave it. Without the plusarg every row is stored as written.
  int upset_first = -1;

  initial begin
    void'($value$plusargs("tag_upset=%d", upset_first));
  end

  function automatic logic [33:0] upset_mask(input logic [7:0] row);
    int offset;
    offset = int'(row) - upset_first;
    if (upset_first < 0 || offset < 0 || offset > 33) begin
      return '0;
    end
    return 34'b1 << offset;
  endfunction

  // Read old data, then write; output holds while disabled
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in ^ upset_mask(addr_in);
      end
    end
  end

endmodule
