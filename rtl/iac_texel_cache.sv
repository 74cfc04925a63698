// Texel cache
module iac_texel_cache
  import iac_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Lookup launched by the operation in select
  input  logic launch_request,
  input  logic [$clog2(CACHE_SETS):0] launch_line,
  output logic launch_grant,

  // Lookup stage, one cycle after the read
  input  logic stage_valid,
  input  logic stage_reread,
  input  logic [SLICE_ADDR_WIDTH-1:0] stage_addr,
  input  logic stage_advance,
  output logic stage_fresh,

  // Decision stage
  input  logic decide_valid,
  input  logic [SLICE_ADDR_WIDTH-1:0] decide_addr,
  input  logic decide_blocked,
  output logic decide_ready,
  output logic decide_hit,
  output logic decide_retag,
  output logic decide_dirty,
  output logic [DATA_WIDTH-1:0] decide_data,

  // Outcome of the decision
  input  logic hit_take,
  input  logic miss_start,
  input  logic [$clog2(WINDOW_DEPTH)-1:0] miss_entry,
  output logic handler_idle,

  // Window write-back into a bank
  input  logic writeback_valid,
  input  logic writeback_urgent,
  input  logic [$clog2(CACHE_SETS):0] writeback_line,
  input  logic [DATA_WIDTH-1:0] writeback_data,
  output logic writeback_grant,
  output logic writeback_forced,
  input  logic launch_conflict,

  // Refill from the L2
  input  logic fill_valid,
  input  logic [SLICE_ADDR_WIDTH-1:0] fill_addr,
  input  logic [DATA_WIDTH-1:0] fill_data,

  // L2 requests
  input  logic l2_credit_available,
  output logic l2_request,
  output logic l2_write,
  output logic [SLICE_ADDR_WIDTH-1:0] l2_addr,
  output logic [DATA_WIDTH-1:0] l2_data,
  output logic [$clog2(WINDOW_DEPTH)-1:0] l2_entry,

  // Flush
  input  logic flush_start,
  output logic flush_done
);

  localparam int INDEX_WIDTH = $clog2(WINDOW_DEPTH);
  localparam int SET_WIDTH = $clog2(CACHE_SETS);
  localparam int TAG_BITS = SLICE_ADDR_WIDTH - SET_WIDTH - 1;
  localparam int CHECK_BITS = 6;
  localparam int CODE_BITS = TAG_BITS + CHECK_BITS;

  typedef enum logic [1:0] {
    HANDLER_IDLE,
    HANDLER_EVICT_READ,
    HANDLER_EVICT_SEND,
    HANDLER_FETCH
  } handler_state_t;

  typedef enum logic [2:0] {
    FLUSH_IDLE,
    FLUSH_SCAN,
    FLUSH_TAG,
    FLUSH_WAIT,
    FLUSH_CLEAR,
    FLUSH_DONE
  } flush_state_t;

  // Position of data bit d in the Hamming code word, skipping the powers of two
  function automatic logic [CHECK_BITS-1:0] code_position(input int d);
    int count;
    logic [CHECK_BITS-1:0] position;
    count = 0;
    position = '0;
    for (int p = 3; p <= CODE_BITS; p++) begin
      if ((p & (p - 1)) != 0) begin
        if (count == d) begin
          position = CHECK_BITS'(p);
        end
        count++;
      end
    end
    return position;
  endfunction

  function automatic logic [CHECK_BITS-1:0] tag_check(input logic [TAG_BITS-1:0] tag);
    logic [CHECK_BITS-1:0] check;
    check = '0;
    for (int d = 0; d < TAG_BITS; d++) begin
      if (tag[d]) begin
        check = check ^ code_position(d);
      end
    end
    return check;
  endfunction

  function automatic logic [TAG_BITS-1:0] tag_correct(input logic [TAG_BITS-1:0] tag, input logic [CHECK_BITS-1:0] syndrome);
    logic [TAG_BITS-1:0] corrected;
    corrected = tag;
    for (int d = 0; d < TAG_BITS; d++) begin
      if (syndrome == code_position(d)) begin
        corrected[d] = !tag[d];
      end
    end
    return corrected;
  endfunction

  // Line state
  logic [CACHE_SETS-1:0][1:0] line_valid;
  logic [CACHE_SETS-1:0][1:0] line_dirty;

  // Memories
  logic tag_enable;
  logic tag_write;
  logic [SET_WIDTH-1:0] tag_address;
  logic [CODE_BITS-1:0] tag_write_data;
  logic [CODE_BITS-1:0] tag_read_data;
  logic [1:0] bank_enable;
  logic [1:0] bank_write;
  logic [SET_WIDTH-1:0] bank_address [2];
  logic [DATA_WIDTH-1:0] bank_write_data [2];
  logic [DATA_WIDTH-1:0] bank_read_data [2];

  // Reads of the lookup pipeline
  logic [SET_WIDTH-1:0] launch_set;
  logic launch_bank;
  logic [SET_WIDTH-1:0] stage_set;
  logic stage_bank;
  logic [SET_WIDTH-1:0] decide_set;
  logic decide_bank;
  logic decide_reread;
  logic decide_reread_grant;
  logic stage_reread_grant;
  logic recapture;
  logic [TAG_BITS-1:0] raw_tag;
  logic [CHECK_BITS-1:0] syndrome;
  logic [SLICE_ADDR_WIDTH-1:0] capture_addr;
  logic [SET_WIDTH-1:0] capture_set;
  logic capture_bank;
  logic capture;
  logic capture_stale;
  logic [1:0] capture_dirty;

  // Decision stage registers
  logic decide_fresh;
  logic decide_tag_ok;
  logic decide_tag_equal;
  logic [TAG_BITS-1:0] decide_tag;
  logic [CHECK_BITS-1:0] decide_syndrome;
  logic [1:0] decide_line_valid;
  logic [1:0] decide_line_dirty;
  logic decide_clk;
  logic correct;

  // Handler
  handler_state_t handler_state;
  logic [SET_WIDTH-1:0] handler_set;
  logic handler_bank;
  logic [TAG_BITS-1:0] handler_tag;
  logic [TAG_BITS-1:0] handler_old_tag;
  logic [1:0] handler_mask;
  logic handler_fetch;
  logic handler_read_bank;
  logic [INDEX_WIDTH-1:0] handler_entry;
  logic handler_next_bank;
  logic handler_read_grant;

  // Flush
  flush_state_t flush_state;
  logic [SET_WIDTH-1:0] flush_set;
  logic flush_active;
  logic [SET_WIDTH-1:0] state_set;
  logic [1:0] state_valid;
  logic [1:0] state_dirty;

  // Port users
  logic fill_bank;
  logic [SET_WIDTH-1:0] fill_set;
  logic writeback_bank;
  logic [SET_WIDTH-1:0] writeback_set;
  logic [1:0] bank_taken;
  logic tag_taken;
  logic writeback_first;
  logic line_bypass;
  logic stage_bypass;
  logic [DATA_WIDTH-1:0] bypass_data;
  logic [1:0] bank_read;
  logic [SET_WIDTH-1:0] read_set;

  assign fill_bank = fill_addr[0];
  assign fill_set = fill_addr[SET_WIDTH:1];
  assign writeback_bank = writeback_line[0];
  assign writeback_set = writeback_line[SET_WIDTH:1];
  assign launch_bank = launch_line[0];
  assign launch_set = launch_line[SET_WIDTH:1];
  assign stage_bank = stage_addr[0];
  assign stage_set = stage_addr[SET_WIDTH:1];
  assign decide_bank = decide_addr[0];
  assign decide_set = decide_addr[SET_WIDTH:1];
  assign flush_active = (flush_state != FLUSH_IDLE);

  // Claim the ports in priority order
  // A refill goes first and takes the tag and both banks, because its address comes late through the
  // window's address read. The handler's eviction read and a write-back that others wait for come next,
  // then the re-reads of the decision and lookup stages, then a new lookup, then other write-backs.
  assign handler_next_bank = handler_mask[0] ? 1'b0 : 1'b1;
  assign handler_read_grant = (handler_state == HANDLER_EVICT_READ) && l2_credit_available && !fill_valid;

  always_comb begin
    bank_taken = {2{fill_valid}};
    if (handler_read_grant) begin
      bank_taken[handler_next_bank] = 1'b1;
    end
  end

  assign writeback_first = writeback_valid && writeback_urgent && !bank_taken[writeback_bank];
  assign writeback_forced = writeback_first;
  assign tag_taken = fill_valid || (flush_state == FLUSH_SCAN);

  assign decide_reread = decide_valid && !decide_fresh && !recapture && !decide_blocked;
  assign decide_reread_grant = decide_reread && !tag_taken && !bank_taken[decide_bank]
      && !(writeback_first && (writeback_bank == decide_bank));
  assign stage_reread_grant = stage_reread && !decide_reread && !tag_taken && !bank_taken[stage_bank]
      && !(writeback_first && (writeback_bank == stage_bank));
  assign line_bypass = writeback_first && launch_conflict;
  assign launch_grant = launch_request && !decide_reread && !stage_reread && !tag_taken && !bank_taken[launch_bank]
      && !(writeback_first && (writeback_bank == launch_bank) && !line_bypass);

  always_comb begin
    bank_read = '0;
    read_set = launch_set;
    if (decide_reread_grant) begin
      bank_read[decide_bank] = 1'b1;
      read_set = decide_set;
    end else if (stage_reread_grant) begin
      bank_read[stage_bank] = 1'b1;
      read_set = stage_set;
    end else if (launch_grant) begin
      bank_read[launch_bank] = 1'b1;
    end
  end

  assign writeback_grant = writeback_first
      || (writeback_valid && !writeback_urgent && !bank_taken[writeback_bank] && !bank_read[writeback_bank]);

  // Tag memory port
  always_comb begin
    tag_enable = 1'b0;
    tag_write = 1'b0;
    tag_address = read_set;
    tag_write_data = {tag_check(fill_addr[SLICE_ADDR_WIDTH-1:SET_WIDTH+1]), fill_addr[SLICE_ADDR_WIDTH-1:SET_WIDTH+1]};
    if (fill_valid) begin
      tag_enable = 1'b1;
      tag_write = 1'b1;
      tag_address = fill_set;
    end else if (flush_state == FLUSH_SCAN) begin
      tag_enable = |state_dirty;
      tag_address = flush_set;
    end else if (|bank_read) begin
      tag_enable = 1'b1;
    end
  end

  iac_sram_256x34 u_tag (
    .clk(clk),
    .enable(tag_enable),
    .write(tag_write),
    .address(tag_address),
    .write_data(tag_write_data),
    .read_data(tag_read_data)
  );

  // Bank memory ports
  for (genvar k = 0; k < 2; k++) begin : g_bank
    always_comb begin
      bank_enable[k] = 1'b0;
      bank_write[k] = 1'b0;
      bank_address[k] = read_set;
      bank_write_data[k] = writeback_data;
      if (fill_valid && (fill_bank == 1'(k))) begin
        bank_enable[k] = 1'b1;
        bank_write[k] = 1'b1;
        bank_address[k] = fill_set;
        bank_write_data[k] = fill_data;
      end else if (handler_read_grant && (handler_next_bank == 1'(k))) begin
        bank_enable[k] = 1'b1;
        bank_address[k] = handler_set;
      end else if (writeback_grant && (writeback_bank == 1'(k))) begin
        bank_enable[k] = 1'b1;
        bank_write[k] = 1'b1;
        bank_address[k] = writeback_set;
      end else if (bank_read[k]) begin
        bank_enable[k] = 1'b1;
      end
    end

    iac_sram_256x128 u_bank (
      .clk(clk),
      .enable(bank_enable[k]),
      .write(bank_write[k]),
      .address(bank_address[k]),
      .write_data(bank_write_data[k]),
      .read_data(bank_read_data[k])
    );
  end

  // Track the read for the lookup stage and for a re-read of the decision stage
  // A lookup launched as a write-back into its own line is forced out takes the written data, because its
  // bank writes in that cycle. The tag is read as usual.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_fresh <= 1'b0;
      stage_bypass <= 1'b0;
      recapture <= 1'b0;
    end else begin
      stage_fresh <= launch_grant || stage_reread_grant;
      stage_bypass <= launch_grant && line_bypass;
      recapture <= decide_reread_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (launch_grant && line_bypass) begin
      bypass_data <= writeback_data;
    end
  end

  // Read the line state of one set
  assign state_set = flush_active ? flush_set : capture_set;
  assign state_valid = line_valid[state_set];
  assign state_dirty = line_dirty[state_set];

  // Check the stored tag of the read
  assign capture_addr = recapture ? decide_addr : stage_addr;
  assign capture_set = capture_addr[SET_WIDTH:1];
  assign capture_bank = capture_addr[0];
  assign raw_tag = tag_read_data[TAG_BITS-1:0];
  assign syndrome = tag_read_data[CODE_BITS-1:TAG_BITS] ^ tag_check(raw_tag);
  assign capture = recapture || (stage_valid && stage_fresh && stage_advance);

  // Capture the read into the decision stage
  // The line state is read from the registers as the data is captured. A write-back landing in the set on
  // the same edge adds its dirty bit, and a hit taking a dirty bit removes it. A refill or a retag of the
  // set on that edge makes the capture stale, so the decision stage reads again.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      capture_dirty[k] = state_dirty[k];
      if (writeback_grant && (writeback_set == capture_set) && (writeback_bank == 1'(k))) begin
        capture_dirty[k] = 1'b1;
      end
      if (hit_take && (decide_set == capture_set) && (decide_bank == 1'(k))) begin
        capture_dirty[k] = 1'b0;
      end
    end
  end

  assign capture_stale = (fill_valid && (fill_set == capture_set)) || (miss_start && (decide_set == capture_set));
  assign correct = decide_valid && decide_fresh && !decide_tag_ok;

  iac_clock_gate u_decide_gate (
    .clk(clk),
    .enable(capture || correct),
    .scan_en(scan_en),
    .gated_clk(decide_clk)
  );

  always_ff @(posedge decide_clk) begin
    if (capture) begin
      decide_tag <= raw_tag;
      decide_syndrome <= syndrome;
      decide_tag_equal <= (raw_tag == capture_addr[SLICE_ADDR_WIDTH-1:SET_WIDTH+1]);
      decide_line_valid <= state_valid;
      decide_data <= (stage_bypass && !recapture) ? bypass_data : bank_read_data[capture_bank];
    end else begin
      decide_tag <= tag_correct(decide_tag, decide_syndrome);
      decide_syndrome <= '0;
      decide_tag_equal <= (tag_correct(decide_tag, decide_syndrome) == decide_addr[SLICE_ADDR_WIDTH-1:SET_WIDTH+1]);
    end
  end

  // Decision stage state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_fresh <= 1'b0;
      decide_tag_ok <= 1'b0;
    end else if (capture) begin
      decide_fresh <= !capture_stale;
      decide_tag_ok <= (syndrome == '0);
    end else begin
      if (fill_valid && (fill_set == decide_set)) begin
        decide_fresh <= 1'b0;
      end
      if (correct) begin
        decide_tag_ok <= 1'b1;
      end
    end
  end

  // Keep the dirty bits of the decision line current
  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (capture) begin
        decide_line_dirty[k] <= capture_dirty[k];
      end else if (writeback_grant && (writeback_set == decide_set) && (writeback_bank == 1'(k))) begin
        decide_line_dirty[k] <= 1'b1;
      end
    end
  end

  // Lookup result
  // A read with a nonzero syndrome waits one cycle for the corrected tag. The tag of a set without a valid
  // line is never looked at, since its row may never have been written.
  assign decide_ready = decide_fresh && (decide_tag_ok || !(|decide_line_valid));
  assign decide_hit = decide_line_valid[decide_bank] && decide_tag_equal;
  assign decide_retag = (|decide_line_valid) && !decide_tag_equal;
  assign decide_dirty = decide_line_dirty[decide_bank];

  // Miss and flush handler
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      handler_state <= HANDLER_IDLE;
      handler_mask <= '0;
      handler_fetch <= 1'b0;
    end else begin
      case (handler_state)
        HANDLER_IDLE: begin
          if (miss_start) begin
            handler_mask <= decide_retag ? decide_line_dirty : 2'b00;
            handler_fetch <= 1'b1;
            if (decide_retag && (|decide_line_dirty)) begin
              handler_state <= HANDLER_EVICT_READ;
            end else begin
              handler_state <= HANDLER_FETCH;
            end
          end else if (flush_state == FLUSH_TAG) begin
            handler_mask <= state_dirty;
            handler_fetch <= 1'b0;
            handler_state <= HANDLER_EVICT_READ;
          end
        end
        HANDLER_EVICT_READ: begin
          if (handler_read_grant) begin
            handler_state <= HANDLER_EVICT_SEND;
          end
        end
        HANDLER_EVICT_SEND: begin
          handler_mask[handler_read_bank] <= 1'b0;
          if (handler_mask != (2'b01 << handler_read_bank)) begin
            handler_state <= HANDLER_EVICT_READ;
          end else if (handler_fetch) begin
            handler_state <= HANDLER_FETCH;
          end else begin
            handler_state <= HANDLER_IDLE;
          end
        end
        HANDLER_FETCH: begin
          if (l2_credit_available) begin
            handler_state <= HANDLER_IDLE;
          end
        end
        default: begin
          handler_state <= HANDLER_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (handler_state == HANDLER_IDLE) begin
      if (miss_start) begin
        handler_set <= decide_set;
        handler_bank <= decide_bank;
        handler_tag <= decide_addr[SLICE_ADDR_WIDTH-1:SET_WIDTH+1];
        handler_old_tag <= decide_tag;
        handler_entry <= miss_entry;
      end else if (flush_state == FLUSH_TAG) begin
        handler_set <= flush_set;
        handler_old_tag <= tag_correct(raw_tag, syndrome);
      end
    end
    if (handler_read_grant) begin
      handler_read_bank <= handler_next_bank;
    end
  end

  assign handler_idle = (handler_state == HANDLER_IDLE);

  // L2 request of the handler
  // The handler keeps other requests off the L2 port while it runs, so the credit seen at the bank read
  // still holds at the send.
  always_comb begin
    l2_request = 1'b0;
    l2_write = 1'b0;
    l2_addr = {handler_tag, handler_set, handler_bank};
    l2_data = bank_read_data[handler_read_bank];
    l2_entry = handler_entry;
    if (handler_state == HANDLER_EVICT_SEND) begin
      l2_request = 1'b1;
      l2_write = 1'b1;
      l2_addr = {handler_old_tag, handler_set, handler_read_bank};
    end else if ((handler_state == HANDLER_FETCH) && l2_credit_available) begin
      l2_request = 1'b1;
    end
  end

  // Line state updates
  // A retag invalidates both lines of the set as the L2 read is decided. Their dirty texels are read out
  // by the handler before the refill can arrive, because the refill answers a read that the handler sends
  // only after the evictions.
  for (genvar s = 0; s < CACHE_SETS; s++) begin : g_set
    for (genvar k = 0; k < 2; k++) begin : g_line
      logic valid;
      logic dirty;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          valid <= 1'b0;
          dirty <= 1'b0;
        end else if (flush_state == FLUSH_CLEAR) begin
          valid <= 1'b0;
          dirty <= 1'b0;
        end else if (fill_valid && (fill_set == SET_WIDTH'(s)) && (fill_bank == 1'(k))) begin
          valid <= 1'b1;
          dirty <= 1'b0;
        end else if (miss_start && decide_retag && (decide_set == SET_WIDTH'(s))) begin
          valid <= 1'b0;
          dirty <= 1'b0;
        end else if (hit_take && (decide_set == SET_WIDTH'(s)) && (decide_bank == 1'(k))) begin
          dirty <= 1'b0;
        end else if (writeback_grant && (writeback_set == SET_WIDTH'(s)) && (writeback_bank == 1'(k))) begin
          dirty <= 1'b1;
        end
      end

      assign line_valid[s][k] = valid;
      assign line_dirty[s][k] = dirty;
    end
  end

  // Flush scan over the sets
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_state <= FLUSH_IDLE;
      flush_set <= '0;
    end else begin
      case (flush_state)
        FLUSH_IDLE: begin
          if (flush_start) begin
            flush_state <= FLUSH_SCAN;
            flush_set <= '0;
          end
        end
        FLUSH_SCAN: begin
          if (|state_dirty) begin
            flush_state <= FLUSH_TAG;
          end else if (flush_set == SET_WIDTH'(CACHE_SETS - 1)) begin
            flush_state <= FLUSH_CLEAR;
          end else begin
            flush_set <= flush_set + 1'b1;
          end
        end
        FLUSH_TAG: begin
          flush_state <= FLUSH_WAIT;
        end
        FLUSH_WAIT: begin
          if (handler_idle) begin
            if (flush_set == SET_WIDTH'(CACHE_SETS - 1)) begin
              flush_state <= FLUSH_CLEAR;
            end else begin
              flush_set <= flush_set + 1'b1;
              flush_state <= FLUSH_SCAN;
            end
          end
        end
        FLUSH_CLEAR: begin
          flush_state <= FLUSH_DONE;
        end
        FLUSH_DONE: begin
          if (!flush_start) begin
            flush_state <= FLUSH_IDLE;
          end
        end
        default: begin
          flush_state <= FLUSH_IDLE;
        end
      endcase
    end
  end

  assign flush_done = (flush_state == FLUSH_DONE);

  // Check the cache protocol
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(miss_start && !handler_idle));
      assert (!(miss_start && flush_active));
      assert (!(miss_start && !decide_ready));
      assert (!(hit_take && !(decide_ready && decide_hit)));
      assert ((line_dirty & ~line_valid) == '0);
      assert (!(handler_state == HANDLER_EVICT_SEND) || l2_credit_available);
      assert (!writeback_grant || line_valid[writeback_set][writeback_bank]);
      assert (!(recapture && stage_valid && stage_fresh && stage_advance));
      assert ($countones({launch_grant, stage_reread_grant, decide_reread_grant}) <= 1);
      assert (!line_bypass || !launch_grant || (writeback_grant && (writeback_line == launch_line)));
    end
  end

endmodule
