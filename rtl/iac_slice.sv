// Coalescer slice
module iac_slice
  import iac_pkg::*;
(
  input  logic clk_core,
  input  logic rst_n,

  // Scan
  input  logic scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out,

  // Requests from the spine
  input  logic req_valid,
  input  logic [SLICE_ADDR_WIDTH-1:0] req_addr,
  input  logic [DATA_WIDTH-1:0] req_operand,
  input  logic [OPCODE_WIDTH-1:0] req_opcode,
  input  logic [1:0] req_port,
  input  logic [TAG_WIDTH-1:0] req_tag,
  output logic req_credit,

  // Responses to the spine
  output logic rsp_valid,
  output logic [DATA_WIDTH-1:0] rsp_data,
  output logic [1:0] rsp_port,
  output logic [TAG_WIDTH-1:0] rsp_tag,
  input  logic rsp_credit,

  // L2 requests
  output logic l2_req_valid,
  output logic l2_req_write,
  output logic [SLICE_ADDR_WIDTH-1:0] l2_req_addr,
  output logic [DATA_WIDTH-1:0] l2_req_data,
  output logic [SLICE_L2_ID_WIDTH-1:0] l2_req_id,
  input  logic l2_req_credit,

  // L2 read responses
  input  logic l2_rsp_valid,
  input  logic [DATA_WIDTH-1:0] l2_rsp_data,
  input  logic [SLICE_L2_ID_WIDTH-1:0] l2_rsp_id,

  // Flush
  input  logic flush_req,
  output logic flush_done,

  // Block activity
  input  logic block_busy
);

  localparam int DEPTH = WINDOW_DEPTH;
  localparam int INDEX_WIDTH = $clog2(DEPTH);
  localparam int SET_WIDTH = $clog2(CACHE_SETS);
  localparam int CREDIT_WIDTH = $clog2(RESPONSE_SLOTS + 1);
  localparam int HIT_BUFFER_DEPTH = 2;
  localparam int ORDER_DEPTH = HIT_BUFFER_DEPTH + 2;
  localparam int ORDER_COUNT_WIDTH = $clog2(ORDER_DEPTH + 1);

  typedef enum logic [2:0] {
    FLUSH_RUN,
    FLUSH_DRAIN,
    FLUSH_WINDOW,
    FLUSH_INVALIDATE,
    FLUSH_CACHE,
    FLUSH_SETTLE,
    FLUSH_DONE
  } flush_state_t;

  // One-hot vector of an entry index
  function automatic logic [DEPTH-1:0] entry_vector_of(input logic [INDEX_WIDTH-1:0] index);
    entry_vector_of = '0;
    entry_vector_of[index] = 1'b1;
  endfunction

  // Entry index of a one-hot vector
  function automatic logic [INDEX_WIDTH-1:0] entry_index_of(input logic [DEPTH-1:0] vector);
    entry_index_of = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (vector[i]) begin
        entry_index_of = entry_index_of | INDEX_WIDTH'(i);
      end
    end
  endfunction

  // Reset
  logic core_reset_n;
  logic port_reset_n;

  // Input buffer
  logic head_valid;
  logic [SLICE_ADDR_WIDTH-1:0] head_addr;
  logic [DATA_WIDTH-1:0] head_operand;
  logic [OPCODE_WIDTH-1:0] head_opcode;
  logic [1:0] head_port;
  logic [TAG_WIDTH-1:0] head_tag;
  logic head_pop;

  // Match stage
  logic [DEPTH-1:0] match_vector;
  logic [DEPTH-1:0] hit_mask;
  logic [DEPTH-1:0] match_hit_vector;
  logic match_same;

  // Select stage register
  logic select_valid;
  logic [SLICE_ADDR_WIDTH-1:0] select_addr;
  logic [DATA_WIDTH-1:0] select_operand;
  logic [OPCODE_WIDTH-1:0] select_opcode;
  logic [1:0] select_port;
  logic [TAG_WIDTH-1:0] select_tag;
  logic [DEPTH-1:0] select_hit_vector;
  logic select_hit_any;
  logic select_same;
  logic select_clk;
  logic [INDEX_WIDTH-1:0] previous_index;

  // Select stage decisions
  logic select_hit;
  logic select_miss;
  logic [DEPTH-1:0] entry_vector;
  logic [INDEX_WIDTH-1:0] entry_index;
  logic entry_filling;
  logic entry_pending;
  logic entry_queued;
  logic victim_dirty;
  logic victim_cached;
  logic execute_open;
  logic decide_claims;
  logic go_hit_execute;
  logic go_hit_enqueue;
  logic go_hit_buffer;
  logic go_launch;
  logic launch_request;
  logic launch_grant;
  logic select_leaves;
  logic select_enable;

  // Hit buffer
  logic [HIT_BUFFER_DEPTH-1:0] hit_buffer_valid;
  logic [HIT_BUFFER_DEPTH-1:0] hit_buffer_aged;
  logic [INDEX_WIDTH-1:0] hit_buffer_entry [HIT_BUFFER_DEPTH];
  logic [OPCODE_WIDTH-1:0] hit_buffer_opcode [HIT_BUFFER_DEPTH];
  logic [DATA_WIDTH-1:0] hit_buffer_operand [HIT_BUFFER_DEPTH];
  logic [1:0] hit_buffer_port [HIT_BUFFER_DEPTH];
  logic [TAG_WIDTH-1:0] hit_buffer_tag [HIT_BUFFER_DEPTH];
  logic [DEPTH-1:0] hit_buffer_head_vector;
  logic hit_buffer_head_free;
  logic hit_buffer_head_pending;
  logic hit_buffer_to_execute;
  logic hit_buffer_to_queue;
  logic hit_buffer_pop;
  logic hit_buffer_room;
  logic hit_buffer_take_new;
  logic hit_buffer_take_next;
  logic hit_buffer_tail_take_new;

  // Order of the operations between select and execute
  logic [ORDER_DEPTH-1:0] order_miss;
  logic [ORDER_COUNT_WIDTH-1:0] order_count;
  logic order_empty;
  logic order_head_miss;
  logic order_push;
  logic order_pop;
  logic paced;
  logic block_busy_q;
  logic block_busy_before_q;
  logic [1:0] quiet_cycles;

  // Lookup stage, one cycle after the tag and bank read
  logic lookup_valid;
  logic lookup_fresh;
  logic lookup_advance;
  logic lookup_sure;
  logic [SLICE_ADDR_WIDTH-1:0] lookup_addr;
  logic [DATA_WIDTH-1:0] lookup_operand;
  logic [OPCODE_WIDTH-1:0] lookup_opcode;
  logic [1:0] lookup_port;
  logic [TAG_WIDTH-1:0] lookup_tag;
  logic [INDEX_WIDTH-1:0] lookup_entry;
  logic lookup_clk;

  // Decision stage, where a lookup hits or misses the cache
  logic decide_valid;
  logic [SLICE_ADDR_WIDTH-1:0] decide_addr;
  logic [DATA_WIDTH-1:0] decide_operand;
  logic [OPCODE_WIDTH-1:0] decide_opcode;
  logic [1:0] decide_port;
  logic [TAG_WIDTH-1:0] decide_tag;
  logic [INDEX_WIDTH-1:0] decide_entry;
  logic decide_clk;
  logic decide_ready;
  logic decide_hit;
  logic decide_retag;
  logic decide_dirty;
  logic [DATA_WIDTH-1:0] decide_data;
  logic decide_blocked;
  logic decide_writeback_conflict;
  logic miss_ok;
  logic decide_to_execute;
  logic decide_to_miss;
  logic decide_leaves;
  logic retag;

  // Window
  logic [DEPTH-1:0] decide_set_vector;
  logic [DEPTH-1:0] valid_vector;
  logic [DEPTH-1:0] filling_vector;
  logic [DEPTH-1:0] pending_vector;
  logic [DEPTH-1:0] dirty_vector;
  logic [DEPTH-1:0] cached_vector;
  logic [DEPTH-1:0] victim_blocked;
  logic victim_valid;
  logic [DEPTH-1:0] victim_vector;
  logic [INDEX_WIDTH-1:0] victim_index;
  logic [DEPTH-1:0] read_select;
  logic [DATA_WIDTH-1:0] read_value;
  logic [DEPTH-1:0] address_select;
  logic [SLICE_ADDR_WIDTH-1:0] read_address;
  logic [DATA_WIDTH-1:0] spill_value;

  // Wait queue
  logic enqueue_ready;
  logic enqueue;
  logic [INDEX_WIDTH-1:0] enqueue_entry;
  logic [OPCODE_WIDTH-1:0] enqueue_opcode;
  logic [DATA_WIDTH-1:0] enqueue_operand;
  logic [1:0] enqueue_port;
  logic [TAG_WIDTH-1:0] enqueue_tag;
  logic [DEPTH-1:0] nonempty_vector;
  logic replay_valid;
  logic replay_active;
  logic [INDEX_WIDTH-1:0] replay_entry;
  logic [OPCODE_WIDTH-1:0] replay_opcode;
  logic [DATA_WIDTH-1:0] replay_operand;
  logic [1:0] replay_port;
  logic [TAG_WIDTH-1:0] replay_tag;
  logic replay_accept;
  logic queue_idle;

  // Texel cache
  logic handler_idle;
  logic handler_request;
  logic handler_write;
  logic [SLICE_ADDR_WIDTH-1:0] handler_addr;
  logic [DATA_WIDTH-1:0] handler_data;
  logic [INDEX_WIDTH-1:0] handler_entry;
  logic cache_writeback_grant;
  logic cache_writeback_forced;
  logic cache_flush_done;

  // L2 interface
  logic l2_writeback_grant;
  logic l2_credit_available;
  logic l2_credits_full;
  logic fill_valid;
  logic [DATA_WIDTH-1:0] fill_data;
  logic [SLICE_L2_ID_WIDTH-1:0] fill_id;
  logic [INDEX_WIDTH-1:0] fill_index;

  // Window write-back buffer
  logic writeback_valid;
  logic writeback_to_bank;
  logic [SLICE_ADDR_WIDTH-1:0] writeback_addr;
  logic [DATA_WIDTH-1:0] writeback_data;
  logic [INDEX_WIDTH-1:0] writeback_index;
  logic writeback_leaves;
  logic writeback_full;
  logic writeback_create;
  logic writeback_push_to_bank;
  logic writeback_urgent;
  logic writeback_forced;
  logic select_writeback_conflict;

  // Execute stage register
  logic execute_valid;
  logic [INDEX_WIDTH-1:0] execute_index;
  logic [OPCODE_WIDTH-1:0] execute_opcode;
  logic [DATA_WIDTH-1:0] execute_operand;
  logic [DATA_WIDTH-1:0] execute_value;
  logic execute_bypass;
  logic [1:0] execute_port;
  logic [TAG_WIDTH-1:0] execute_tag;
  logic execute_stall;
  logic execute_fire;
  logic execute_free;
  logic execute_load;
  logic [INDEX_WIDTH-1:0] load_index;
  logic [INDEX_WIDTH-1:0] read_index;
  logic [DATA_WIDTH-1:0] window_value;
  logic execute_clk;
  logic [DATA_WIDTH-1:0] old_value;
  logic [DATA_WIDTH-1:0] result;

  // Write stage
  logic write_pending;
  logic [INDEX_WIDTH-1:0] write_index;
  logic write_modifies;
  logic write_drain;

  // Responses
  logic [CREDIT_WIDTH-1:0] response_credits;
  logic response_credit_return;
  logic response_clk;

  // Flush
  flush_state_t flush_state;
  logic flush_request;
  logic [INDEX_WIDTH-1:0] flush_index;
  logic flush_window;
  logic flush_entry_dirty;
  logic flush_window_step;
  logic drained;
  logic settled;

  // Register the reset before it fans out
  // The units take the registered copy. The boundary registers (input valid, credits, response and L2
  // valids, flush done) also take the pin, so that they fall in the same cycle as the pin and stay in
  // reset until the units behind them have been reset.
  always_ff @(posedge clk_core) begin
    core_reset_n <= rst_n;
  end

  assign port_reset_n = rst_n && core_reset_n;

  // Input buffer
  iac_slice_input u_input (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .port_rst_n(port_reset_n),
    .scan_en(scan_en),
    .req_valid(req_valid),
    .req_addr(req_addr),
    .req_operand(req_operand),
    .req_opcode(req_opcode),
    .req_port(req_port),
    .req_tag(req_tag),
    .req_credit(req_credit),
    .pop(head_pop),
    .head_valid(head_valid),
    .head_addr(head_addr),
    .head_operand(head_operand),
    .head_opcode(head_opcode),
    .head_port(head_port),
    .head_tag(head_tag)
  );

  // Match against the window
  // A hit on the entry that a missing operation in select takes as its victim becomes a miss.
  assign select_hit = select_hit_any || select_same;
  assign select_miss = select_valid && !select_hit;
  assign hit_mask = select_miss ? victim_vector : '0;
  assign match_hit_vector = match_vector & ~hit_mask;
  assign match_same = select_valid && (select_addr == head_addr);

  assign select_enable = (flush_state == FLUSH_RUN) || (flush_state == FLUSH_DRAIN);
  assign head_pop = head_valid && select_enable && (!select_valid || select_leaves);

  // Select stage register
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= head_pop || (select_valid && !select_leaves);
    end
  end

  iac_clock_gate u_select_gate (
    .clk(clk_core),
    .enable(head_pop),
    .scan_en(scan_en),
    .gated_clk(select_clk)
  );

  // Take the entry of the operation in select when the address is the same
  always_ff @(posedge select_clk) begin
    select_addr <= head_addr;
    select_operand <= head_operand;
    select_opcode <= head_opcode;
    select_port <= head_port;
    select_tag <= head_tag;
    select_hit_vector <= match_hit_vector;
    select_hit_any <= |match_hit_vector;
    select_same <= match_same;
  end

  // Find the entry of the operation in select
  assign entry_vector = select_same ? entry_vector_of(previous_index) : select_hit_vector;
  assign entry_index = select_same ? previous_index : entry_index_of(select_hit_vector);
  assign entry_filling = |(entry_vector & filling_vector);
  assign entry_pending = |(entry_vector & pending_vector);
  assign entry_queued = |(entry_vector & nonempty_vector);

  // Victim of a window miss
  assign victim_dirty = |(victim_vector & valid_vector & dirty_vector);
  assign victim_cached = |(victim_vector & cached_vector);

  // Decide the operation in select
  // A replay takes execute first and a cache hit in the decision stage next. A window hit that can't go to
  // execute moves into the hit buffer, so that select takes a new operation in every cycle while a miss
  // ahead of it decides. A hit goes straight to execute or to the wait queue only while the buffer is
  // empty, which keeps the hits in order. A hit on an entry with queued operations still to replay waits
  // in select until the replay has ended.
  assign execute_open = execute_free && !replay_valid;
  assign decide_claims = decide_valid && decide_ready && decide_hit && order_head_miss;
  assign go_hit_execute = select_valid && select_hit && !entry_filling && !entry_pending && !entry_queued
      && execute_open && order_empty && !paced;
  assign go_hit_enqueue = select_valid && select_hit && entry_pending && enqueue_ready && order_empty;
  assign go_hit_buffer = select_valid && select_hit && !entry_queued && !go_hit_execute && !go_hit_enqueue
      && hit_buffer_room;

  // Launch the tag and bank read of a window miss
  // A dirty victim needs room in the write-back buffer, which a full buffer makes in the cycle in which it
  // forces its offered write-back out, and the entry address port, which a refill takes first. A write-back
  // into the line of the missing texel is offered first and forced out, and the read launches with it and
  // takes its data.
  assign launch_request = select_miss && victim_valid
      && (!victim_dirty || ((!writeback_full || writeback_forced) && !fill_valid))
      && (!select_writeback_conflict || cache_writeback_forced) && lookup_sure;
  assign go_launch = launch_request && launch_grant;
  assign select_leaves = go_hit_execute || go_hit_enqueue || go_hit_buffer || go_launch;

  // Hit buffer
  // The head goes to execute once its entry has decided and holds no queued operation, or joins the wait
  // queue when the entry's L2 read is pending. Its value is read from the entry as it goes to execute.
  assign hit_buffer_head_vector = entry_vector_of(hit_buffer_entry[0]);
  assign hit_buffer_head_free = !(|(hit_buffer_head_vector & (filling_vector | pending_vector
      | nonempty_vector)));
  assign hit_buffer_head_pending = |(hit_buffer_head_vector & pending_vector);
  assign hit_buffer_to_execute = hit_buffer_valid[0] && !order_head_miss && hit_buffer_head_free && execute_open
      && (!paced || hit_buffer_aged[0]);
  assign hit_buffer_to_queue = hit_buffer_valid[0] && !order_head_miss && hit_buffer_head_pending && enqueue_ready;
  assign hit_buffer_pop = hit_buffer_to_execute || hit_buffer_to_queue;
  assign hit_buffer_room = !hit_buffer_valid[HIT_BUFFER_DEPTH-1] || hit_buffer_pop;

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      hit_buffer_valid <= '0;
    end else begin
      case ({go_hit_buffer, hit_buffer_pop})
        2'b01: hit_buffer_valid <= {1'b0, hit_buffer_valid[1]};
        2'b10: hit_buffer_valid <= hit_buffer_valid[0] ? 2'b11 : 2'b01;
        2'b11: hit_buffer_valid <= {hit_buffer_valid[1], 1'b1};
        default: hit_buffer_valid <= hit_buffer_valid;
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    if (hit_buffer_take_new) begin
      hit_buffer_aged[0] <= 1'b0;
    end else begin
      hit_buffer_aged[0] <= 1'b1;
    end
    if (hit_buffer_tail_take_new) begin
      hit_buffer_aged[1] <= 1'b0;
    end else begin
      hit_buffer_aged[1] <= 1'b1;
    end
  end

  assign hit_buffer_take_new = go_hit_buffer
      && (!hit_buffer_valid[0] || (hit_buffer_pop && !hit_buffer_valid[1]));
  assign hit_buffer_take_next = hit_buffer_pop && hit_buffer_valid[1];
  assign hit_buffer_tail_take_new = go_hit_buffer && hit_buffer_valid[0]
      && (!hit_buffer_pop || hit_buffer_valid[1]);

  always_ff @(posedge clk_core) begin
    if (hit_buffer_take_new) begin
      hit_buffer_entry[0] <= entry_index;
      hit_buffer_opcode[0] <= select_opcode;
      hit_buffer_operand[0] <= select_operand;
      hit_buffer_port[0] <= select_port;
      hit_buffer_tag[0] <= select_tag;
    end else if (hit_buffer_take_next) begin
      hit_buffer_entry[0] <= hit_buffer_entry[1];
      hit_buffer_opcode[0] <= hit_buffer_opcode[1];
      hit_buffer_operand[0] <= hit_buffer_operand[1];
      hit_buffer_port[0] <= hit_buffer_port[1];
      hit_buffer_tag[0] <= hit_buffer_tag[1];
    end
    if (hit_buffer_tail_take_new) begin
      hit_buffer_entry[1] <= entry_index;
      hit_buffer_opcode[1] <= select_opcode;
      hit_buffer_operand[1] <= select_operand;
      hit_buffer_port[1] <= select_port;
      hit_buffer_tag[1] <= select_tag;
    end
  end

  always_ff @(posedge clk_core) begin
    if (select_leaves) begin
      previous_index <= select_hit ? entry_index : victim_index;
    end
  end

  // Keep the operations in select order on their way to execute
  // A window miss passes lookup and decision, and a window hit behind it waits in the hit buffer, so that every
  // operation reaches execute or the wait queue in the order in which it left select. Under load each
  // operation then executes three cycles after select, the same in every slice, and the responses of one
  // dispatch leave the slices together.
  assign order_empty = (order_count == '0);
  assign order_head_miss = !order_empty && order_miss[0];
  assign order_push = go_launch || go_hit_buffer;
  assign order_pop = order_head_miss ? decide_leaves : hit_buffer_pop;

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      order_count <= '0;
    end else begin
      order_count <= order_count + ORDER_COUNT_WIDTH'(order_push) - ORDER_COUNT_WIDTH'(order_pop);
    end
  end

  always_ff @(posedge clk_core) begin
    for (int k = 0; k < ORDER_DEPTH; k++) begin
      if (order_push && (ORDER_COUNT_WIDTH'(k) == order_count - ORDER_COUNT_WIDTH'(order_pop))) begin
        order_miss[k] <= go_launch;
      end else if (order_pop && (k < ORDER_DEPTH - 1)) begin
        order_miss[k] <= order_miss[k + 1];
      end
    end
  end

  // Pace window hits to the lookup's latency while misses flow
  // From a window miss on, or once the block has dispatched in two cycles in a row, a window hit also
  // reaches execute two cycles after it leaves select. The mode ends after two idle cycles in a row, and
  // only while the block dispatched nothing in the previous cycle. Every operation then keeps one latency,
  // so a slice that is idle while the others run stays in step with them. A lone request still answers
  // unpaced, which keeps the load hit latency.
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      block_busy_q <= 1'b0;
      block_busy_before_q <= 1'b0;
      paced <= 1'b0;
      quiet_cycles <= '0;
    end else begin
      block_busy_q <= block_busy;
      block_busy_before_q <= block_busy_q;
      quiet_cycles <= (!select_valid && order_empty) ? ((quiet_cycles == 2'd3) ? 2'd3 : quiet_cycles + 2'd1) : 2'd0;
      if (go_launch || (block_busy_q && block_busy_before_q)) begin
        paced <= 1'b1;
      end else if (quiet_cycles[1] && !block_busy_q) begin
        paced <= 1'b0;
      end
    end
  end

  // Lookup stage
  // The stage moves on only with a read from the previous cycle, so it reads again whenever it stays.
  assign lookup_advance = lookup_valid && lookup_fresh && (!decide_valid || decide_leaves);
  assign lookup_sure = !lookup_valid || lookup_advance;

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= go_launch || (lookup_valid && !lookup_advance);
    end
  end

  iac_clock_gate u_lookup_gate (
    .clk(clk_core),
    .enable(go_launch),
    .scan_en(scan_en),
    .gated_clk(lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_addr <= select_addr;
    lookup_operand <= select_operand;
    lookup_opcode <= select_opcode;
    lookup_port <= select_port;
    lookup_tag <= select_tag;
    lookup_entry <= victim_index;
  end

  // Decision stage
  // A hit goes to execute with the bank data and moves the line's dirty bit to the entry. A miss queues
  // the operation and starts the L2 read, which waits while another refill of the set is pending and while
  // a write-back of the set is buffered, so that a retag sees every dirty texel of the set.
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= lookup_advance || (decide_valid && !decide_leaves);
    end
  end

  iac_clock_gate u_decide_gate (
    .clk(clk_core),
    .enable(lookup_advance),
    .scan_en(scan_en),
    .gated_clk(decide_clk)
  );

  always_ff @(posedge decide_clk) begin
    decide_addr <= lookup_addr;
    decide_operand <= lookup_operand;
    decide_opcode <= lookup_opcode;
    decide_port <= lookup_port;
    decide_tag <= lookup_tag;
    decide_entry <= lookup_entry;
  end

  // Register the pending-refill check of the decision set
  // A lookup that has just entered the stage counts as blocked for one cycle, and a refill frees the set
  // one cycle late. Both only delay a miss, and no entry of the set can become pending meanwhile, since
  // only this stage starts L2 reads.
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      decide_blocked <= 1'b1;
    end else begin
      decide_blocked <= lookup_advance || (|(decide_set_vector & pending_vector));
    end
  end

  assign miss_ok = !decide_blocked && !decide_writeback_conflict && handler_idle && enqueue_ready;
  assign decide_to_execute = decide_claims && execute_open;
  assign decide_to_miss = decide_valid && decide_ready && !decide_hit && miss_ok && order_head_miss;
  assign decide_leaves = decide_to_execute || decide_to_miss;
  assign retag = decide_to_miss && decide_retag;

  // Keep busy entries from the victim choice
  always_comb begin
    victim_blocked = filling_vector | pending_vector | nonempty_vector;
    if (select_valid) begin
      victim_blocked = victim_blocked | entry_vector;
    end
    if (execute_valid) begin
      victim_blocked = victim_blocked | entry_vector_of(execute_index);
    end
    if (write_pending) begin
      victim_blocked = victim_blocked | entry_vector_of(write_index);
    end
    if (replay_active) begin
      victim_blocked = victim_blocked | entry_vector_of(replay_entry);
    end
    for (int k = 0; k < HIT_BUFFER_DEPTH; k++) begin
      if (hit_buffer_valid[k]) begin
        victim_blocked = victim_blocked | entry_vector_of(hit_buffer_entry[k]);
      end
    end
  end

  // Share the entry read ports
  // The value port feeds execute. A write-back reads its value through the address port, beside its address.
  assign flush_window = (flush_state == FLUSH_WINDOW);

  always_comb begin
    if (replay_valid) begin
      read_select = entry_vector_of(replay_entry);
    end else if (hit_buffer_valid[0]) begin
      read_select = hit_buffer_head_vector;
    end else if (select_valid && select_hit) begin
      read_select = entry_vector;
    end else begin
      read_select = '0;
    end
  end

  assign fill_index = fill_id[INDEX_WIDTH-1:0];

  always_comb begin
    if (fill_valid) begin
      address_select = entry_vector_of(fill_index);
    end else if (flush_window) begin
      address_select = entry_vector_of(flush_index);
    end else begin
      address_select = victim_vector;
    end
  end

  // Match window
  iac_match_window u_window (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .head_addr(head_addr),
    .match_vector(match_vector),
    .decide_set(decide_addr[SET_WIDTH:1]),
    .decide_set_vector(decide_set_vector),
    .valid_vector(valid_vector),
    .filling_vector(filling_vector),
    .pending_vector(pending_vector),
    .dirty_vector(dirty_vector),
    .cached_vector(cached_vector),
    .victim_blocked(victim_blocked),
    .victim_valid(victim_valid),
    .victim_vector(victim_vector),
    .victim_index(victim_index),
    .read_select(read_select),
    .read_value(read_value),
    .address_select(address_select),
    .read_address(read_address),
    .spill_value(spill_value),
    .allocate(go_launch),
    .allocate_addr(select_addr),
    .resolve_hit(decide_to_execute),
    .resolve_miss(decide_to_miss),
    .resolve_index(decide_entry),
    .resolve_dirty(decide_dirty),
    .write_enable(fill_valid || write_drain),
    .write_index(fill_valid ? fill_index : write_index),
    .write_value(fill_valid ? fill_data : result),
    .write_dirty(write_drain && write_modifies),
    .fill(fill_valid),
    .fill_index(fill_index),
    .retag(retag),
    .invalidate_all(flush_state == FLUSH_INVALIDATE)
  );

  // Wait queue
  // A miss in the decision stage queues its operation ahead of any later operation for the entry, which
  // waits in select or in the hit buffer until the decision.
  assign enqueue = decide_to_miss || hit_buffer_to_queue || go_hit_enqueue;
  assign enqueue_entry = decide_to_miss ? decide_entry : (hit_buffer_to_queue ? hit_buffer_entry[0] : entry_index);
  assign enqueue_opcode = decide_to_miss ? decide_opcode : (hit_buffer_to_queue ? hit_buffer_opcode[0] : select_opcode);
  assign enqueue_operand = decide_to_miss ? decide_operand : (hit_buffer_to_queue ? hit_buffer_operand[0] : select_operand);
  assign enqueue_port = decide_to_miss ? decide_port : (hit_buffer_to_queue ? hit_buffer_port[0] : select_port);
  assign enqueue_tag = decide_to_miss ? decide_tag : (hit_buffer_to_queue ? hit_buffer_tag[0] : select_tag);

  iac_wait_queue u_queue (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .enqueue_ready(enqueue_ready),
    .enqueue(enqueue),
    .enqueue_entry(enqueue_entry),
    .enqueue_opcode(enqueue_opcode),
    .enqueue_operand(enqueue_operand),
    .enqueue_port(enqueue_port),
    .enqueue_tag(enqueue_tag),
    .pending_vector(pending_vector),
    .nonempty_vector(nonempty_vector),
    .replay_valid(replay_valid),
    .replay_active(replay_active),
    .replay_entry(replay_entry),
    .replay_opcode(replay_opcode),
    .replay_operand(replay_operand),
    .replay_port(replay_port),
    .replay_tag(replay_tag),
    .replay_accept(replay_accept),
    .idle(queue_idle)
  );

  // Texel cache
  iac_texel_cache u_cache (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .launch_request(launch_request),
    .launch_line(select_addr[SET_WIDTH:0]),
    .launch_grant(launch_grant),
    .stage_valid(lookup_valid),
    .stage_reread(lookup_valid && !lookup_advance),
    .stage_addr(lookup_addr),
    .stage_advance(lookup_advance),
    .stage_fresh(lookup_fresh),
    .decide_valid(decide_valid),
    .decide_addr(decide_addr),
    .decide_blocked(decide_blocked),
    .decide_ready(decide_ready),
    .decide_hit(decide_hit),
    .decide_retag(decide_retag),
    .decide_dirty(decide_dirty),
    .decide_data(decide_data),
    .hit_take(decide_to_execute),
    .miss_start(decide_to_miss),
    .miss_entry(decide_entry),
    .handler_idle(handler_idle),
    .writeback_valid(writeback_valid && writeback_to_bank),
    .writeback_urgent(writeback_urgent),
    .writeback_line(writeback_addr[SET_WIDTH:0]),
    .writeback_data(writeback_data),
    .writeback_grant(cache_writeback_grant),
    .writeback_forced(cache_writeback_forced),
    .launch_conflict(select_writeback_conflict),
    .fill_valid(fill_valid),
    .fill_addr(read_address),
    .fill_data(fill_data),
    .l2_credit_available(l2_credit_available),
    .l2_request(handler_request),
    .l2_write(handler_write),
    .l2_addr(handler_addr),
    .l2_data(handler_data),
    .l2_entry(handler_entry),
    .flush_start(flush_state == FLUSH_CACHE),
    .flush_done(cache_flush_done)
  );

  // L2 interface
  iac_slice_l2 u_l2 (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .port_rst_n(port_reset_n),
    .scan_en(scan_en),
    .handler_request(handler_request),
    .handler_write(handler_write),
    .handler_addr(handler_addr),
    .handler_data(handler_data),
    .handler_id(SLICE_L2_ID_WIDTH'(handler_entry)),
    .handler_busy(!handler_idle),
    .writeback_request(writeback_valid && !writeback_to_bank),
    .writeback_addr(writeback_addr),
    .writeback_data(writeback_data),
    .writeback_id(SLICE_L2_ID_WIDTH'(writeback_index)),
    .writeback_grant(l2_writeback_grant),
    .credit_available(l2_credit_available),
    .credits_full(l2_credits_full),
    .l2_req_valid(l2_req_valid),
    .l2_req_write(l2_req_write),
    .l2_req_addr(l2_req_addr),
    .l2_req_data(l2_req_data),
    .l2_req_id(l2_req_id),
    .l2_req_credit(l2_req_credit),
    .l2_rsp_valid(l2_rsp_valid),
    .l2_rsp_data(l2_rsp_data),
    .l2_rsp_id(l2_rsp_id),
    .fill_valid(fill_valid),
    .fill_data(fill_data),
    .fill_id(fill_id)
  );

  // Window write-back buffer
  // The victim's value and address are captured as it is taken, because the new texel overwrites the
  // entry. A victim taken on the edge that retags its set goes to the L2, since its line is invalidated.
  assign writeback_leaves = writeback_valid && (writeback_to_bank ? cache_writeback_grant : l2_writeback_grant);
  assign writeback_forced = writeback_valid && (writeback_to_bank ? cache_writeback_forced : l2_writeback_grant);
  assign flush_entry_dirty = |(entry_vector_of(flush_index) & valid_vector & dirty_vector);
  assign writeback_create = (go_launch && victim_dirty) || (flush_window && flush_entry_dirty && !writeback_full);
  assign writeback_push_to_bank = !flush_window && victim_cached
      && !(retag && (read_address[SET_WIDTH:1] == decide_addr[SET_WIDTH:1]));
  assign writeback_urgent = writeback_full || (select_miss && select_writeback_conflict)
      || (decide_valid && !decide_hit && decide_writeback_conflict);

  iac_writeback_buffer u_writeback (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .push(writeback_create),
    .push_to_bank(writeback_push_to_bank),
    .push_addr(read_address),
    .push_data(spill_value),
    .push_index(flush_window ? flush_index : victim_index),
    .head_valid(writeback_valid),
    .head_to_bank(writeback_to_bank),
    .head_addr(writeback_addr),
    .head_data(writeback_data),
    .head_index(writeback_index),
    .pop(writeback_leaves),
    .full(writeback_full),
    .avoid_valid(select_miss),
    .avoid_bank(select_addr[0]),
    .select_load(head_pop),
    .incoming_line(head_addr[SET_WIDTH:0]),
    .select_line(select_addr[SET_WIDTH:0]),
    .select_conflict(select_writeback_conflict),
    .decide_set_next(lookup_advance ? lookup_addr[SET_WIDTH:1] : decide_addr[SET_WIDTH:1]),
    .decide_conflict(decide_writeback_conflict)
  );

  // Execute stage
  // A full response path holds the operation in execute, and so does a refill while the previous result
  // still waits for the entry write port.
  assign execute_stall = execute_valid
      && ((fill_valid && write_pending) || ((response_credits == '0) && !response_credit_return));
  assign execute_fire = execute_valid && !execute_stall;
  assign execute_free = !execute_valid || execute_fire;
  assign replay_accept = replay_valid && execute_free;
  assign execute_load = replay_accept || decide_to_execute || hit_buffer_to_execute || go_hit_execute;
  assign read_index = replay_valid ? replay_entry : (hit_buffer_valid[0] ? hit_buffer_entry[0] : entry_index);
  assign load_index = replay_valid ? replay_entry
      : (decide_to_execute ? decide_entry : (hit_buffer_valid[0] ? hit_buffer_entry[0] : entry_index));

  // Forward a result that has not reached its entry yet
  assign window_value = (write_pending && (write_index == read_index)) ? result : read_value;

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      execute_valid <= 1'b0;
    end else begin
      execute_valid <= execute_load || execute_stall;
    end
  end

  iac_clock_gate u_execute_gate (
    .clk(clk_core),
    .enable(execute_load),
    .scan_en(scan_en),
    .gated_clk(execute_clk)
  );

  always_ff @(posedge execute_clk) begin
    execute_index <= load_index;
    execute_bypass <= execute_valid && (execute_index == load_index);
    if (replay_valid) begin
      execute_opcode <= replay_opcode;
      execute_operand <= replay_operand;
      execute_port <= replay_port;
      execute_tag <= replay_tag;
      execute_value <= window_value;
    end else if (decide_to_execute) begin
      execute_opcode <= decide_opcode;
      execute_operand <= decide_operand;
      execute_port <= decide_port;
      execute_tag <= decide_tag;
      execute_value <= decide_data;
    end else if (hit_buffer_valid[0]) begin
      execute_opcode <= hit_buffer_opcode[0];
      execute_operand <= hit_buffer_operand[0];
      execute_port <= hit_buffer_port[0];
      execute_tag <= hit_buffer_tag[0];
      execute_value <= window_value;
    end else begin
      execute_opcode <= select_opcode;
      execute_operand <= select_operand;
      execute_port <= select_port;
      execute_tag <= select_tag;
      execute_value <= window_value;
    end
  end

  iac_atomic_alu u_alu (
    .clk(clk_core),
    .scan_en(scan_en),
    .fire(execute_fire),
    .bypass(execute_bypass),
    .opcode(execute_opcode),
    .stored_value(execute_value),
    .operand(execute_operand),
    .old_value(old_value),
    .result(result)
  );

  // Write stage
  // The result reaches its entry one cycle after execute, so the entry write and its fan-out to the window
  // stay out of the forwarding loop. A refill takes the write port first.
  assign write_drain = write_pending && !fill_valid;

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= execute_fire || (write_pending && fill_valid);
    end
  end

  always_ff @(posedge clk_core) begin
    if (execute_fire) begin
      write_index <= execute_index;
      write_modifies <= (execute_opcode != OP_LOAD);
    end
  end

  // Response register
  always_ff @(posedge clk_core) begin
    if (!port_reset_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= execute_fire;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      response_credit_return <= 1'b0;
      response_credits <= CREDIT_WIDTH'(RESPONSE_SLOTS);
    end else begin
      response_credit_return <= rsp_credit;
      response_credits <= response_credits - CREDIT_WIDTH'(execute_fire) + CREDIT_WIDTH'(response_credit_return);
    end
  end

  iac_clock_gate u_response_gate (
    .clk(clk_core),
    .enable(execute_fire),
    .scan_en(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    rsp_data <= old_value;
    rsp_port <= execute_port;
    rsp_tag <= execute_tag;
  end

  // Flush sequence
  // Every window entry and cache line is invalidated after its dirty texel has been sent, before done.
  assign drained = !head_valid && !select_valid && !(|hit_buffer_valid) && !lookup_valid && !decide_valid
      && !execute_valid && !write_pending && !(|filling_vector) && !(|pending_vector) && !(|nonempty_vector) && queue_idle && handler_idle
      && !writeback_valid && !fill_valid;
  assign flush_window_step = !flush_entry_dirty || !writeback_full;
  assign settled = !writeback_valid && handler_idle && l2_credits_full;

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      flush_request <= 1'b0;
      flush_state <= FLUSH_RUN;
      flush_index <= '0;
    end else begin
      flush_request <= flush_req;
      case (flush_state)
        FLUSH_RUN: begin
          if (flush_request) begin
            flush_state <= FLUSH_DRAIN;
          end
        end
        FLUSH_DRAIN: begin
          if (drained) begin
            flush_state <= FLUSH_WINDOW;
            flush_index <= '0;
          end
        end
        FLUSH_WINDOW: begin
          if (flush_window_step) begin
            flush_index <= flush_index + 1'b1;
            if (flush_index == INDEX_WIDTH'(DEPTH - 1)) begin
              flush_state <= FLUSH_INVALIDATE;
            end
          end
        end
        FLUSH_INVALIDATE: begin
          flush_state <= FLUSH_CACHE;
        end
        FLUSH_CACHE: begin
          if (cache_flush_done) begin
            flush_state <= FLUSH_SETTLE;
          end
        end
        FLUSH_SETTLE: begin
          if (settled) begin
            flush_state <= FLUSH_DONE;
          end
        end
        FLUSH_DONE: begin
          if (!flush_request) begin
            flush_state <= FLUSH_RUN;
          end
        end
        default: begin
          flush_state <= FLUSH_RUN;
        end
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    if (!port_reset_n) begin
      flush_done <= 1'b0;
    end else begin
      flush_done <= (flush_state == FLUSH_SETTLE && settled) || (flush_state == FLUSH_DONE && flush_request);
    end
  end

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Check the pipeline
  always @(posedge clk_core) begin
    if (port_reset_n) begin
      assert (!select_valid || ((select_hit_vector & (select_hit_vector - 1'b1)) == '0));
      assert (!go_launch || !(execute_valid && (execute_index == victim_index)));
      assert (!go_launch || !(write_pending && (write_index == victim_index)));
      assert (!go_launch || !(replay_active && (replay_entry == victim_index)));
      assert (!fill_valid || (fill_id < SLICE_L2_ID_WIDTH'(DEPTH)));
      assert (!fill_valid || pending_vector[fill_index]);
      assert (!(execute_load && execute_valid && !execute_fire));
      assert ($countones({replay_accept, decide_to_execute, hit_buffer_to_execute, go_hit_execute}) <= 1);
      assert ($countones({decide_to_miss, hit_buffer_to_queue, go_hit_enqueue}) <= 1);
      assert (!hit_buffer_valid[1] || hit_buffer_valid[0]);
      assert (order_count <= ORDER_COUNT_WIDTH'(ORDER_DEPTH));
      assert (!decide_valid || !order_empty);
      assert (!(order_push && order_count == ORDER_COUNT_WIDTH'(ORDER_DEPTH) && !order_pop));
      assert (!go_hit_buffer || hit_buffer_room);
      assert (!write_pending || !fill_valid || !execute_fire);
    end
  end

endmodule
