// Match window
module iac_match_window
  import iac_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Address match of the oldest request
  input  logic [SLICE_ADDR_WIDTH-1:0] head_addr,
  output logic [WINDOW_DEPTH-1:0] match_vector,

  // Set match of the lookup in the decision stage
  input  logic [$clog2(CACHE_SETS)-1:0] decide_set,
  output logic [WINDOW_DEPTH-1:0] decide_set_vector,

  // Entry state
  output logic [WINDOW_DEPTH-1:0] valid_vector,
  output logic [WINDOW_DEPTH-1:0] filling_vector,
  output logic [WINDOW_DEPTH-1:0] pending_vector,
  output logic [WINDOW_DEPTH-1:0] dirty_vector,
  output logic [WINDOW_DEPTH-1:0] cached_vector,

  // Victim choice
  input  logic [WINDOW_DEPTH-1:0] victim_blocked,
  output logic victim_valid,
  output logic [WINDOW_DEPTH-1:0] victim_vector,
  output logic [$clog2(WINDOW_DEPTH)-1:0] victim_index,

  // Value read
  input  logic [WINDOW_DEPTH-1:0] read_select,
  output logic [DATA_WIDTH-1:0] read_value,

  // Address and value read of a write-back
  input  logic [WINDOW_DEPTH-1:0] address_select,
  output logic [SLICE_ADDR_WIDTH-1:0] read_address,
  output logic [DATA_WIDTH-1:0] spill_value,

  // Allocation of the victim for a lookup
  input  logic allocate,
  input  logic [SLICE_ADDR_WIDTH-1:0] allocate_addr,

  // Lookup result of an allocated entry
  input  logic resolve_hit,
  input  logic resolve_miss,
  input  logic [$clog2(WINDOW_DEPTH)-1:0] resolve_index,
  input  logic resolve_dirty,

  // Value write from the write stage or a refill
  input  logic write_enable,
  input  logic [$clog2(WINDOW_DEPTH)-1:0] write_index,
  input  logic [DATA_WIDTH-1:0] write_value,
  input  logic write_dirty,

  // Refill from the L2
  input  logic fill,
  input  logic [$clog2(WINDOW_DEPTH)-1:0] fill_index,

  // Cache set taken by another tag
  input  logic retag,

  // Flush
  input  logic invalidate_all
);

  localparam int DEPTH = WINDOW_DEPTH;
  localparam int INDEX_WIDTH = $clog2(DEPTH);
  localparam int PAIRS = DEPTH * (DEPTH - 1) / 2;
  localparam int SET_LSB = 1;
  localparam int SET_WIDTH = $clog2(CACHE_SETS);

  logic [SLICE_ADDR_WIDTH-1:0] address [DEPTH];
  logic [DATA_WIDTH-1:0] value [DEPTH];
  logic [DEPTH-1:0] value_clk;
  logic [DEPTH-1:0] address_clk;
  logic [PAIRS-1:0] older;
  logic [DEPTH-1:0] candidate;
  logic victim_stale;
  logic [DEPTH-1:0] pick;
  logic [INDEX_WIDTH-1:0] pick_index;
  logic use_valid;

  // Index of the pair (i, j) with i < j in the recency triangle
  function automatic int pair(input int i, input int j);
    return i * (2 * DEPTH - i - 1) / 2 + (j - i - 1);
  endfunction

  // Compare addresses
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      match_vector[i] = valid_vector[i] && (address[i] == head_addr);
      decide_set_vector[i] = (address[i][SET_LSB +: SET_WIDTH] == decide_set);
    end
  end

  // Entry registers
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    iac_clock_gate u_value_gate (
      .clk(clk),
      .enable(write_enable && (write_index == INDEX_WIDTH'(i))),
      .scan_en(scan_en),
      .gated_clk(value_clk[i])
    );

    logic [DATA_WIDTH-1:0] entry_value;
    logic [SLICE_ADDR_WIDTH-1:0] entry_address;

    always_ff @(posedge value_clk[i]) begin
      entry_value <= write_value;
    end

    assign value[i] = entry_value;

    iac_clock_gate u_address_gate (
      .clk(clk),
      .enable(allocate && victim_vector[i]),
      .scan_en(scan_en),
      .gated_clk(address_clk[i])
    );

    always_ff @(posedge address_clk[i]) begin
      entry_address <= allocate_addr;
    end

    assign address[i] = entry_address;

    // Entry state
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_vector[i] <= 1'b0;
        filling_vector[i] <= 1'b0;
        pending_vector[i] <= 1'b0;
        dirty_vector[i] <= 1'b0;
        cached_vector[i] <= 1'b0;
      end else if (invalidate_all) begin
        valid_vector[i] <= 1'b0;
        filling_vector[i] <= 1'b0;
        pending_vector[i] <= 1'b0;
        dirty_vector[i] <= 1'b0;
        cached_vector[i] <= 1'b0;
      end else if (allocate && victim_vector[i]) begin
        valid_vector[i] <= 1'b1;
        filling_vector[i] <= 1'b1;
        pending_vector[i] <= 1'b0;
        dirty_vector[i] <= 1'b0;
        cached_vector[i] <= 1'b0;
      end else begin
        if (resolve_hit && (resolve_index == INDEX_WIDTH'(i))) begin
          filling_vector[i] <= 1'b0;
          dirty_vector[i] <= resolve_dirty;
          cached_vector[i] <= 1'b1;
        end else if (resolve_miss && (resolve_index == INDEX_WIDTH'(i))) begin
          filling_vector[i] <= 1'b0;
          pending_vector[i] <= 1'b1;
        end else if (fill && (fill_index == INDEX_WIDTH'(i))) begin
          pending_vector[i] <= 1'b0;
          dirty_vector[i] <= 1'b0;
          cached_vector[i] <= 1'b1;
        end else if (retag && decide_set_vector[i]) begin
          cached_vector[i] <= 1'b0;
        end
        if (write_dirty && (write_index == INDEX_WIDTH'(i))) begin
          dirty_vector[i] <= 1'b1;
        end
      end
    end
  end

  // Read the value
  always_comb begin
    read_value = '0;
    for (int i = 0; i < DEPTH; i++) begin
      read_value = read_value | ({DATA_WIDTH{read_select[i]}} & value[i]);
    end
  end

  // Read the address and value of a write-back
  always_comb begin
    read_address = '0;
    spill_value = '0;
    for (int i = 0; i < DEPTH; i++) begin
      read_address = read_address | ({SLICE_ADDR_WIDTH{address_select[i]}} & address[i]);
      spill_value = spill_value | ({DATA_WIDTH{address_select[i]}} & value[i]);
    end
  end

  // Recency triangle
  // Bit (i, j) is set when entry i was used less recently than entry j. A use is counted when its result
  // is written, one cycle after execute, which keeps the fire decision out of the triangle's enables.
  assign use_valid = write_enable && !fill;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older <= '1;
    end else if (use_valid) begin
      for (int i = 0; i < DEPTH; i++) begin
        for (int j = 0; j < DEPTH; j++) begin
          if ((j > i) && (write_index == INDEX_WIDTH'(i))) begin
            older[pair(i, j)] <= 1'b0;
          end else if ((j > i) && (write_index == INDEX_WIDTH'(j))) begin
            older[pair(i, j)] <= 1'b1;
          end
        end
      end
    end
  end

  // Pick the least recently used candidate other than the current victim
  assign candidate = ~victim_blocked & ~victim_vector;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      pick[i] = candidate[i];
      for (int j = 0; j < DEPTH; j++) begin
        if (j < i) begin
          pick[i] = pick[i] && (!candidate[j] || !older[pair(j, i)]);
        end else if (j > i) begin
          pick[i] = pick[i] && (!candidate[j] || older[pair(i, j)]);
        end
      end
    end
  end

  always_comb begin
    pick_index = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (pick[i]) begin
        pick_index = pick_index | INDEX_WIDTH'(i);
      end
    end
  end

  // Victim register
  // Keep the victim until it is taken or becomes busy, so that it stays the least recently used entry.
  assign victim_stale = !victim_valid || (|(victim_vector & victim_blocked));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_valid <= 1'b0;
      victim_vector <= '0;
      victim_index <= '0;
    end else if (allocate || victim_stale) begin
      victim_valid <= |candidate;
      victim_vector <= pick;
      victim_index <= pick_index;
    end
  end

  // Check the victim and the allocation
  always @(posedge clk) begin
    if (rst_n) begin
      assert ((victim_vector & (victim_vector - 1'b1)) == '0);
      assert (!victim_valid || (victim_vector != '0));
      assert (!allocate || victim_valid);
      assert (!allocate || !(|(victim_vector & victim_blocked)));
      assert ((read_select & (read_select - 1'b1)) == '0);
      assert ((address_select & (address_select - 1'b1)) == '0);
      assert ((filling_vector & pending_vector) == '0);
      assert (!resolve_hit || filling_vector[resolve_index]);
      assert (!resolve_miss || filling_vector[resolve_index]);
    end
  end

endmodule
