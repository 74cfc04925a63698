// Window write-back buffer
module iac_writeback_buffer
  import iac_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // New write-back
  input  logic push,
  input  logic push_to_bank,
  input  logic [SLICE_ADDR_WIDTH-1:0] push_addr,
  input  logic [DATA_WIDTH-1:0] push_data,
  input  logic [$clog2(WINDOW_DEPTH)-1:0] push_index,

  // Write-back offered to the bank or the L2
  input  logic avoid_valid,
  input  logic avoid_bank,
  output logic head_valid,
  output logic head_to_bank,
  output logic [SLICE_ADDR_WIDTH-1:0] head_addr,
  output logic [DATA_WIDTH-1:0] head_data,
  output logic [$clog2(WINDOW_DEPTH)-1:0] head_index,
  input  logic pop,

  // Occupancy
  output logic full,

  // Line match of the operation in select and set match of the lookup in the decision stage
  input  logic select_load,
  input  logic [$clog2(CACHE_SETS):0] incoming_line,
  input  logic [$clog2(CACHE_SETS):0] select_line,
  output logic select_conflict,
  input  logic [$clog2(CACHE_SETS)-1:0] decide_set_next,
  output logic decide_conflict
);

  localparam int ENTRIES = WRITEBACK_DEPTH;
  localparam int SLOT_WIDTH = $clog2(ENTRIES);
  localparam int INDEX_WIDTH = $clog2(WINDOW_DEPTH);
  localparam int SET_WIDTH = $clog2(CACHE_SETS);
  localparam int PAYLOAD_WIDTH = 1 + SLICE_ADDR_WIDTH + DATA_WIDTH + INDEX_WIDTH;
  localparam int ADDR_LSB = DATA_WIDTH + INDEX_WIDTH;

  logic [ENTRIES-1:0] valid;
  logic [PAYLOAD_WIDTH-1:0] payload [ENTRIES];
  logic [ENTRIES-1:0] entry_clk;
  logic [ENTRIES-1:0] preferred;
  logic [ENTRIES-1:0] select_match;
  logic [ENTRIES-1:0] incoming_next;
  logic [ENTRIES-1:0] staying_next;
  logic [ENTRIES-1:0] incoming_match;
  logic [ENTRIES-1:0] staying_match;
  logic loaded_incoming;
  logic [ENTRIES-1:0] decide_match;
  logic [ENTRIES-1:0] bank_one;
  logic [SLOT_WIDTH:0] bank_one_count;
  logic [SLOT_WIDTH:0] bank_zero_count;
  logic fuller_bank_q;
  logic [SLOT_WIDTH-1:0] free_slot;
  logic [SLOT_WIDTH-1:0] push_slot;
  logic [SLOT_WIDTH-1:0] head_slot;

  // Take the lowest free slot, or the leaving one when the buffer is full
  always_comb begin
    free_slot = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        free_slot = SLOT_WIDTH'(i);
      end
    end
  end

  assign push_slot = full ? head_slot : free_slot;

  // Entries
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic [PAYLOAD_WIDTH-1:0] stored;

    iac_clock_gate u_gate (
      .clk(clk),
      .enable(push && (push_slot == SLOT_WIDTH'(i))),
      .scan_en(scan_en),
      .gated_clk(entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      stored <= {push_to_bank, push_addr, push_data, push_index};
    end

    assign payload[i] = stored;
    // Match the lines of the entries as they stand after the edge
    logic next_valid;
    logic [SET_WIDTH+1:0] next_line;

    assign next_valid = (push && (push_slot == SLOT_WIDTH'(i))) || (valid[i] && !(pop && (head_slot == SLOT_WIDTH'(i))));
    assign next_line = (push && (push_slot == SLOT_WIDTH'(i))) ? {push_to_bank, push_addr[SET_WIDTH:0]}
        : {stored[PAYLOAD_WIDTH-1], stored[ADDR_LSB +: SET_WIDTH + 1]};
    assign incoming_next[i] = next_valid && next_line[SET_WIDTH+1] && (next_line[SET_WIDTH:0] == incoming_line);
    assign staying_next[i] = next_valid && next_line[SET_WIDTH+1] && (next_line[SET_WIDTH:0] == select_line);

    assign preferred[i] = select_conflict ? select_match[i]
        : valid[i] && !(stored[PAYLOAD_WIDTH-1] && (avoid_valid ? (stored[ADDR_LSB] == avoid_bank)
        : (stored[ADDR_LSB] != fuller_bank_q)));
    assign bank_one[i] = stored[ADDR_LSB];
    assign decide_match[i] = valid[i] && (stored[ADDR_LSB + 1 +: SET_WIDTH] == decide_set_next);
  end

  // Count the bank write-backs of each bank
  always_comb begin
    bank_one_count = '0;
    bank_zero_count = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (valid[i] && payload[i][PAYLOAD_WIDTH-1]) begin
        bank_one_count = bank_one_count + (SLOT_WIDTH + 1)'(bank_one[i]);
        bank_zero_count = bank_zero_count + (SLOT_WIDTH + 1)'(!bank_one[i]);
      end
    end
  end

  // Register the fuller bank, a cycle late, to keep the counts off the offer's path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fuller_bank_q <= 1'b0;
    end else begin
      fuller_bank_q <= (bank_one_count > bank_zero_count);
    end
  end

  // Offer a write-back that leaves the lookup's bank free
  // The entries hold different texels, so they can leave in any order. A write-back into the line that the
  // operation in select waits for goes first. Otherwise the lowest entry away from the bank that the
  // operation is about to read goes first. With no operation about to read, the lowest entry of the bank
  // with more write-backs goes first, so that the buffer never fills with the write-backs of one bank,
  // which a run of launches into that bank could not drain.
  always_comb begin
    head_slot = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (valid[i]) begin
        head_slot = SLOT_WIDTH'(i);
      end
    end
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (preferred[i]) begin
        head_slot = SLOT_WIDTH'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (push && (push_slot == SLOT_WIDTH'(i))) begin
          valid[i] <= 1'b1;
        end else if (pop && (head_slot == SLOT_WIDTH'(i))) begin
          valid[i] <= 1'b0;
        end
      end
    end
  end

  // Register the line match of the operation in select
  // The match is formed for the operation that enters select and for the one that stays there, so that it
  // reaches the launch decision straight from a register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded_incoming <= 1'b0;
      incoming_match <= '0;
      staying_match <= '0;
    end else begin
      loaded_incoming <= select_load;
      incoming_match <= incoming_next;
      staying_match <= staying_next;
    end
  end

  assign select_match = loaded_incoming ? incoming_match : staying_match;

  assign head_valid = |valid;
  assign {head_to_bank, head_addr, head_data, head_index} = payload[head_slot];
  assign full = &valid;
  assign select_conflict = |select_match;

  // Register the set match of the decision stage
  // The match is formed against the set that the stage holds in the next cycle, with the write-back pushed
  // in this cycle. A write-back that leaves still counts for one more cycle, which only delays a miss.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_conflict <= 1'b0;
    end else begin
      decide_conflict <= (|decide_match) || (push && (push_addr[SET_WIDTH:1] == decide_set_next));
    end
  end

  // Check the buffer protocol
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!push || !full || pop);
      assert (!select_conflict || (select_match & valid) == select_match);
      assert (!pop || head_valid);
    end
  end

endmodule
