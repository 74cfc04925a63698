// Coalescer top-level testbench
module iac_tb;

  // Opcodes
  localparam logic [3:0] OP_LOAD = 4'd0;
  localparam logic [3:0] OP_ADD = 4'd1;
  localparam logic [3:0] OP_SMIN = 4'd2;
  localparam logic [3:0] OP_SMAX = 4'd3;
  localparam logic [3:0] OP_UMIN = 4'd4;
  localparam logic [3:0] OP_UMAX = 4'd5;
  localparam logic [3:0] OP_AND = 4'd6;
  localparam logic [3:0] OP_OR = 4'd7;
  localparam logic [3:0] OP_XOR = 4'd8;
  localparam logic [3:0] OP_XCHG = 4'd9;
  localparam logic [3:0] OP_CMPXCHG = 4'd10;

  // Registers
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_DUP_COUNT = 8'h03;
  localparam logic [7:0] REG_NEXT_TICKET = 8'h04;
  localparam logic [7:0] REG_SCRATCH = 8'h05;
  localparam logic [31:0] BLOCK_ID = 32'h1AC0_0100;

  // Request kinds
  localparam logic [1:0] KIND_OPERATION = 2'd0;
  localparam logic [1:0] KIND_DUPLICATE = 2'd1;
  localparam logic [1:0] KIND_UNUSED = 2'd2;
  localparam logic [1:0] KIND_TWIN = 2'd3;

  // Limits of the specification
  localparam int TICKET_SPAN = 4032;
  localparam int L2_REQUEST_CREDITS = 16;
  localparam int L2_RESPONSE_CREDITS = 8;
  localparam int READY_RISE_CYCLES = 8;
  localparam int RING_ANSWER_CYCLES = 16;
  localparam int SPREAD_GOAL = 4000;
  localparam int SAME_TEXEL_GOAL = 1000;
  localparam int HIT_LATENCY_GOAL = 10;

  // Slice sizes of the specification
  localparam int WINDOW_DEPTH = 24;
  localparam int WAIT_QUEUE_DEPTH = 64;

  // Bench settings
  localparam logic [5:0] NODE_ID = 6'h2D;
  localparam logic [27:0] TAG_BASE = 28'h5A3_C001;
  // Stop a run only after more errors than the workload has throughput runs, so that a design that misses
  // every figure still prints all of them
  localparam int ERROR_LIMIT = 32;
  localparam int STALL_LIMIT = 4000;
  localparam int FILL_RETRY_LIMIT = 12;
  localparam int SEQUENCE_RING = 8192;
  localparam int SPREAD_SEEDS = 2;

  typedef struct packed {
    logic [31:0] sequence_number;
    logic [11:0] ticket;
    logic [39:0] address;
    logic [127:0] operand;
    logic [3:0] opcode;
    logic [127:0] expected;
    logic [1:0] kind;
    logic [15:0] twin;
  } request_t;

  typedef struct packed {
    logic [39:0] address;
    logic [7:0] id;
    logic [127:0] data;
    logic [63:0] due_edge;
  } l2_read_t;

  typedef struct packed {
    logic write;
    logic [7:0] register_number;
    logic [31:0] data;
    logic [31:0] number;
    logic back_to_back;
  } ring_request_t;

  typedef struct packed {
    logic write;
    logic [7:0] register_number;
    logic [31:0] data;
    logic [31:0] number;
    logic [63:0] sample_edge;
    logic [31:0] foreign_at_sample;
  } ring_outstanding_t;

  // Clocks and resets
  logic clk_core;
  logic clk_ring;
  logic rst_core_n;
  logic rst_ring_n;
  logic core_reset_level;
  logic ring_reset_level;
  real core_period_ns;

  // Reset pin drivers
  // The test sequencer sets the level of each reset, and the pin takes it at the next falling edge of its
  // clock, so the design samples it at the next rising edge, as it would a change made at the rising edge.
  // The pins are written here rather than in the sequencer's tasks: in the gate-level runs of the top, the
  // simulator did not evaluate again the gates behind a pin that a class task wrote until the next clock
  // edge, so l2_req0_valid, which rst_core_n clears through gates, stayed high a cycle into each reset
  // (tests core_reset and tickets on both netlists), while the RTL, which reads the pin in the flip-flop's
  // own process, saw it.
  always @(negedge clk_core) begin
    rst_core_n = core_reset_level;
  end

  always @(negedge clk_ring) begin
    rst_ring_n = ring_reset_level;
  end

  // Shader request ports
  logic [3:0] request_valid;
  logic [3:0] request_ready;
  logic [39:0] request_address [4];
  logic [127:0] request_operand [4];
  logic [3:0] request_opcode [4];
  logic [11:0] request_ticket [4];
  logic [7:0] request_tag [4];

  // Shader response ports
  logic [3:0] response_valid;
  logic [3:0] response_ready;
  logic [127:0] response_data [4];
  logic [7:0] response_tag [4];

  // L2 ports
  logic [1:0] l2_request_valid;
  logic [1:0] l2_request_write;
  logic [39:0] l2_request_address [2];
  logic [127:0] l2_request_data [2];
  logic [7:0] l2_request_id [2];
  logic [1:0] l2_request_credit;
  logic [1:0] l2_response_valid;
  logic [127:0] l2_response_data [2];
  logic [7:0] l2_response_id [2];
  logic [1:0] l2_response_credit;

  // Pass-through bus
  logic ptb_in_valid;
  logic [255:0] ptb_in_data;
  logic ptb_out_valid;
  logic [255:0] ptb_out_data;

  // Register ring and scan
  logic ring_in_valid;
  logic [48:0] ring_in_data;
  logic ring_out_valid;
  logic [48:0] ring_out_data;
  logic [5:0] ring_node_id;
  logic scan_en;
  logic [39:0] scan_in;
  logic [39:0] scan_out;

  // Design under test
  iac_top dut (
    .clk_core (clk_core),
    .clk_ring (clk_ring),
    .rst_core_n (rst_core_n),
    .rst_ring_n (rst_ring_n),
    .shd_req0_valid (request_valid[0]),
    .shd_req0_ready (request_ready[0]),
    .shd_req0_addr (request_address[0]),
    .shd_req0_operand (request_operand[0]),
    .shd_req0_opcode (request_opcode[0]),
    .shd_req0_ticket (request_ticket[0]),
    .shd_req0_tag (request_tag[0]),
    .shd_req1_valid (request_valid[1]),
    .shd_req1_ready (request_ready[1]),
    .shd_req1_addr (request_address[1]),
    .shd_req1_operand (request_operand[1]),
    .shd_req1_opcode (request_opcode[1]),
    .shd_req1_ticket (request_ticket[1]),
    .shd_req1_tag (request_tag[1]),
    .shd_req2_valid (request_valid[2]),
    .shd_req2_ready (request_ready[2]),
    .shd_req2_addr (request_address[2]),
    .shd_req2_operand (request_operand[2]),
    .shd_req2_opcode (request_opcode[2]),
    .shd_req2_ticket (request_ticket[2]),
    .shd_req2_tag (request_tag[2]),
    .shd_req3_valid (request_valid[3]),
    .shd_req3_ready (request_ready[3]),
    .shd_req3_addr (request_address[3]),
    .shd_req3_operand (request_operand[3]),
    .shd_req3_opcode (request_opcode[3]),
    .shd_req3_ticket (request_ticket[3]),
    .shd_req3_tag (request_tag[3]),
    .shd_rsp0_valid (response_valid[0]),
    .shd_rsp0_ready (response_ready[0]),
    .shd_rsp0_data (response_data[0]),
    .shd_rsp0_tag (response_tag[0]),
    .shd_rsp1_valid (response_valid[1]),
    .shd_rsp1_ready (response_ready[1]),
    .shd_rsp1_data (response_data[1]),
    .shd_rsp1_tag (response_tag[1]),
    .shd_rsp2_valid (response_valid[2]),
    .shd_rsp2_ready (response_ready[2]),
    .shd_rsp2_data (response_data[2]),
    .shd_rsp2_tag (response_tag[2]),
    .shd_rsp3_valid (response_valid[3]),
    .shd_rsp3_ready (response_ready[3]),
    .shd_rsp3_data (response_data[3]),
    .shd_rsp3_tag (response_tag[3]),
    .l2_req0_valid (l2_request_valid[0]),
    .l2_req0_write (l2_request_write[0]),
    .l2_req0_addr (l2_request_address[0]),
    .l2_req0_data (l2_request_data[0]),
    .l2_req0_id (l2_request_id[0]),
    .l2_req0_credit (l2_request_credit[0]),
    .l2_rsp0_valid (l2_response_valid[0]),
    .l2_rsp0_data (l2_response_data[0]),
    .l2_rsp0_id (l2_response_id[0]),
    .l2_rsp0_credit (l2_response_credit[0]),
    .l2_req1_valid (l2_request_valid[1]),
    .l2_req1_write (l2_request_write[1]),
    .l2_req1_addr (l2_request_address[1]),
    .l2_req1_data (l2_request_data[1]),
    .l2_req1_id (l2_request_id[1]),
    .l2_req1_credit (l2_request_credit[1]),
    .l2_rsp1_valid (l2_response_valid[1]),
    .l2_rsp1_data (l2_response_data[1]),
    .l2_rsp1_id (l2_response_id[1]),
    .l2_rsp1_credit (l2_response_credit[1]),
    .ptb_in_valid (ptb_in_valid),
    .ptb_in_data (ptb_in_data),
    .ptb_out_valid (ptb_out_valid),
    .ptb_out_data (ptb_out_data),
    .ring_in_valid (ring_in_valid),
    .ring_in_data (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data (ring_out_data),
    .ring_node_id (ring_node_id),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  // Run state
  string test_name;
  int error_count;
  longint edge_number;
  longint watchdog_edges;
  longint last_progress_edge;
  bit run_over;

  // Core reset tracking
  logic [2:0] core_pin_history;
  bit core_quiet;
  bit core_power_up;
  bit core_working;
  int core_resets_seen;
  int edges_since_release;
  bit [3:0] ready_seen_since_release;
  bit ready_rise_armed;
  bit probe_in_reset;
  longint core_release_edge;
  bit core_first_present_open;
  bit core_first_transfer_open;
  longint core_first_present_offset;

  // Shader masters
  request_t pending_requests [4][$];
  request_t presented [4];
  bit probing [4];
  bit [3:0] port_hold;
  int valid_percent [4];
  logic [1:0] tag_state [4][256];
  request_t outstanding [4][256];
  longint transfer_edge [4][256];
  logic [7:0] next_tag [4];
  int outstanding_count;
  int unsigned next_sequence;
  int unsigned oldest_open;
  int unsigned oldest_untransferred;
  bit answered [SEQUENCE_RING];
  bit transferred [SEQUENCE_RING];
  longint transfers_total;
  longint transfers_measured;
  bit measuring;
  int port_transfers_measured [4];
  longint port_last_transfer_edge [4];

  // Request ports stopping for a flush
  bit stop_watch;
  bit stop_seen;
  longint stop_edge;
  int unsigned stop_sequence;

  // Response sinks
  int ready_low_percent [4];
  int ready_low_max [4];
  int ready_high_max [4];
  bit [3:0] ready_force_low;
  bit ready_state [4];
  int ready_run_left [4];
  bit response_held [4];
  logic [127:0] held_data [4];
  logic [7:0] held_tag [4];
  bit response_waiting [4];
  longint response_first_edge [4];
  int last_latency [4];
  longint responses_checked;
  longint responses_transferred_low;

  // Duplicate pairs
  bit twin_value_seen [1024];
  bit twin_zero_seen [1024];
  int twin_count;

  // Scoreboard
  logic [127:0] reference_memory [logic [39:0]];
  logic [127:0] reference_snapshot [logic [39:0]];
  int duplicates_expected;
  bit opcode_error_expected;

  // L2 model
  logic [127:0] l2_memory [logic [39:0]];
  l2_read_t l2_reads [2][$];
  longint l2_credit_due [2][$];
  int l2_block_credits [2];
  int l2_credit_peak [2];
  int l2_response_credits [2];
  bit l2_credit_in_flight [2];
  bit l2_response_in_flight [2];
  logic [39:0] l2_response_address [2];
  logic [7:0] l2_response_number [2];
  bit l2_id_busy [2][256];
  bit l2_address_busy [2][logic [39:0]];
  int l2_latency_min;
  int l2_latency_max;
  int l2_credit_delay_min;
  int l2_credit_delay_max;
  longint l2_reads_total;
  longint l2_writes_total;

  // L2 traffic per texel
  int l2_read_count [logic [39:0]];
  int l2_write_count [logic [39:0]];
  logic [127:0] l2_first_write [logic [39:0]];
  logic [39:0] watch_write_address [8];
  logic [39:0] watch_read_address [8];
  int watch_writes_during_read [8];
  int watch_stall_port [8];
  longint response_stall_edge [4];
  int watch_writes_during_stall [8];
  bit l2_hold [logic [39:0]];
  longint l2_read_edge [logic [39:0]];
  longint l2_answer_edge [logic [39:0]];

  // Pass-through checker
  int ptb_percent;
  logic ptb_sampled_valid [2];
  logic [255:0] ptb_sampled_data [2];
  longint ptb_beats_checked;

  // Ring master
  logic [2:0] ring_pin_history;
  bit ring_quiet;
  bit ring_power_up;
  longint ring_edge_number;
  ring_request_t ring_queue [$];
  ring_outstanding_t ring_outstanding [$];
  logic [34:0] ring_results [int];
  int ring_requests_issued;
  int ring_foreign_percent;
  int ring_foreign_sent;
  bit ring_forward_expected;
  logic [48:0] ring_forward_flit;
  longint ring_forwards_checked;
  bit ring_send_next_now;
  longint ring_release_edge;
  bit ring_first_open;
  longint ring_first_offset;

  // Report and stop
  task automatic end_run();
    run_over = 1;
    $display("SUMMARY responses checked %0d, pass-through beats %0d, ring flits forwarded %0d, L2 reads %0d, L2 writes %0d",
             responses_checked, ptb_beats_checked, ring_forwards_checked, l2_reads_total, l2_writes_total);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
    end
    $finish(0);
  endtask

  task automatic report_error(input string message);
    error_count++;
    $display("[edge %0d] ERROR %s", edge_number, message);
    if (error_count >= ERROR_LIMIT && !run_over) begin
      end_run();
    end
  endtask

  task automatic report_check(input string message);
    $display("[edge %0d] CHECK %s", edge_number, message);
  endtask

  task automatic report_step(input string message);
    $display("[edge %0d] STEP %s", edge_number, message);
  endtask

  // Texel addresses
  function automatic logic [127:0] initial_texel(input logic [39:0] address);
    logic [63:0] mix;
    logic [127:0] value;
    for (int c = 0; c < 4; c++) begin
      mix = {24'h0, address} * 64'h9E37_79B9_7F4A_7C15 + 64'(c + 1) * 64'hBF58_476D_1CE4_E5B9;
      mix = mix ^ (mix >> 29);
      mix = mix * 64'h94D0_49BB_1331_11EB;
      mix = mix ^ (mix >> 32);
      value[32*c +: 32] = mix[31:0];
    end
    return value;
  endfunction

  function automatic logic [127:0] l2_read_memory(input logic [39:0] address);
    if (l2_memory.exists(address)) begin
      return l2_memory[address];
    end
    return initial_texel(address);
  endfunction

  function automatic logic [127:0] reference_read(input logic [39:0] address);
    if (reference_memory.exists(address)) begin
      return reference_memory[address];
    end
    return initial_texel(address);
  endfunction

  function automatic string kind_name(input logic [1:0] kind);
    if (kind == KIND_DUPLICATE) begin
      return " duplicate";
    end
    return "";
  endfunction

  function automatic string opcode_name(input logic [3:0] opcode);
    case (opcode)
      OP_LOAD: return "LOAD";
      OP_ADD: return "ADD";
      OP_SMIN: return "SMIN";
      OP_SMAX: return "SMAX";
      OP_UMIN: return "UMIN";
      OP_UMAX: return "UMAX";
      OP_AND: return "AND";
      OP_OR: return "OR";
      OP_XOR: return "XOR";
      OP_XCHG: return "XCHG";
      OP_CMPXCHG: return "CMPXCHG";
      default: return $sformatf("UNUSED%0d", opcode);
    endcase
  endfunction

  function automatic void mark_answered(input int unsigned sequence_number);
    answered[sequence_number % SEQUENCE_RING] = 1;
    while (oldest_open != next_sequence && answered[oldest_open % SEQUENCE_RING]) begin
      oldest_open++;
    end
  endfunction

  function automatic void mark_transferred(input int unsigned sequence_number);
    transferred[sequence_number % SEQUENCE_RING] = 1;
    while (oldest_untransferred != next_sequence && transferred[oldest_untransferred % SEQUENCE_RING]) begin
      oldest_untransferred++;
    end
  endfunction

  // Check one response against the scoreboard
  task automatic check_response(input int port, input logic [127:0] data, input logic [7:0] tag);
    request_t item;
    if (tag_state[port][tag] != 2'd2) begin
      report_error($sformatf("response on port %0d with tag %02h that is not outstanding, data %032h", port, tag, data));
      return;
    end
    item = outstanding[port][tag];
    tag_state[port][tag] = 2'd0;
    outstanding_count--;
    last_progress_edge = edge_number;
    last_latency[port] = int'(response_first_edge[port] - transfer_edge[port][tag]);
    responses_checked++;
    if (item.kind == KIND_TWIN) begin
      if (data == item.expected && !twin_value_seen[item.twin]) begin
        twin_value_seen[item.twin] = 1;
        mark_answered(item.sequence_number);
      end else if (data == '0 && !twin_zero_seen[item.twin]) begin
        twin_zero_seen[item.twin] = 1;
      end else begin
        report_error($sformatf("port %0d tag %02h ticket %0d %s on %010h (same ticket on two ports): data %032h, wanted %032h or zero once each",
                               port, tag, item.ticket, opcode_name(item.opcode), item.address, data, item.expected));
      end
      return;
    end
    if (data !== item.expected) begin
      report_error($sformatf("port %0d tag %02h ticket %0d %s%s on %010h operand %032h: data %032h, wanted %032h",
                             port, tag, item.ticket, opcode_name(item.opcode), kind_name(item.kind),
                             item.address, item.operand, data, item.expected));
    end
    if (item.kind != KIND_DUPLICATE) begin
      mark_answered(item.sequence_number);
    end
  endtask

  // Forget everything in flight at a core reset
  task automatic clear_on_core_reset();
    for (int p = 0; p < 4; p++) begin
      pending_requests[p].delete();
      probing[p] = 0;
      response_held[p] = 0;
      response_waiting[p] = 0;
      for (int t = 0; t < 256; t++) begin
        tag_state[p][t] = 2'd0;
      end
    end
    outstanding_count = 0;
    next_sequence = 0;
    oldest_open = 0;
    oldest_untransferred = 0;
    duplicates_expected = 0;
    opcode_error_expected = 0;
    reference_memory = l2_memory;
    core_resets_seen++;
  endtask

  // Response sinks
  task automatic response_step();
    for (int p = 0; p < 4; p++) begin
      if (response_held[p] && !core_quiet) begin
        if (!response_valid[p] || response_data[p] !== held_data[p] || response_tag[p] !== held_tag[p]) begin
          report_error($sformatf("response port %0d changed before it was taken: tag %02h data %032h became valid %0d tag %02h data %032h",
                                 p, held_tag[p], held_data[p], response_valid[p], response_tag[p], response_data[p]));
        end
      end
      response_held[p] = 0;
      if (response_valid[p] && !core_quiet) begin
        if (!response_waiting[p]) begin
          response_waiting[p] = 1;
          response_first_edge[p] = edge_number;
        end
        if (response_ready[p]) begin
          check_response(p, response_data[p], response_tag[p]);
          response_waiting[p] = 0;
        end else begin
          response_held[p] = 1;
          response_stall_edge[p] = edge_number;
          held_data[p] = response_data[p];
          held_tag[p] = response_tag[p];
        end
      end

      // Choose the next ready level
      if (ready_run_left[p] <= 0) begin
        ready_state[p] = ($urandom_range(0, 99) >= ready_low_percent[p]);
        ready_run_left[p] = ready_state[p] ? $urandom_range(1, ready_high_max[p]) : $urandom_range(1, ready_low_max[p]);
      end
      ready_run_left[p]--;
      response_ready[p] <= ready_state[p] && !ready_force_low[p];
    end
  endtask

  // Shader masters
  function automatic int free_tag(input int port);
    logic [7:0] tag;
    tag = next_tag[port];
    for (int i = 0; i < 256; i++) begin
      if (tag_state[port][tag] == 2'd0) begin
        next_tag[port] = tag + 8'd1;
        return int'(tag);
      end
      tag = tag + 8'd1;
    end
    return -1;
  endfunction

  task automatic drive_idle_request(input int port);
    request_valid[port] <= 1'b0;
    request_address[port] <= {8'hE5, edge_number[31:0]};
    request_operand[port] <= {4{edge_number[31:0] ^ 32'h5A5A_A5A5}};
    request_opcode[port] <= edge_number[3:0];
    request_ticket[port] <= edge_number[13:2];
    request_tag[port] <= edge_number[7:0];
  endtask

  task automatic request_step();
    request_t item;
    int tag;
    for (int p = 0; p < 4; p++) begin
      bit transfer;

      // Take the transfer of this edge
      transfer = request_valid[p] && request_ready[p] && !probing[p];
      if (transfer && core_working) begin
        item = presented[p];
        tag_state[p][request_tag[p]] = 2'd2;
        outstanding[p][request_tag[p]] = item;
        transfer_edge[p][request_tag[p]] = edge_number;
        port_last_transfer_edge[p] = edge_number;
        outstanding_count++;
        transfers_total++;
        last_progress_edge = edge_number;
        if (measuring) begin
          transfers_measured++;
          port_transfers_measured[p]++;
        end
        if (item.kind != KIND_DUPLICATE) begin
          mark_transferred(item.sequence_number);
        end
        if (core_first_transfer_open && core_resets_seen > 0) begin
          core_first_transfer_open = 0;
          $display("[edge %0d] STEP after the core reset requests were presented from edge %0d, and the first was taken at edge %0d (port %0d ticket %0d)",
                   edge_number, core_first_present_offset, edge_number - core_release_edge, p, item.ticket);
        end
      end

      // Present a request that no port may take while the core is in reset
      if (!core_pin_history[0]) begin
        probing[p] = probe_in_reset;
        request_valid[p] <= probe_in_reset;
        request_address[p] <= {8'hC3, edge_number[31:0]};
        request_operand[p] <= '1;
        request_opcode[p] <= OP_ADD;
        request_ticket[p] <= 12'd0;
        request_tag[p] <= 8'hFF;
        continue;
      end
      probing[p] = 0;

      // Hold a request until it transfers
      if (request_valid[p] && !transfer && core_pin_history[1]) begin
        continue;
      end

      // Present the next request
      if (pending_requests[p].size() == 0 || port_hold[p] || $urandom_range(0, 99) >= valid_percent[p]) begin
        drive_idle_request(p);
        continue;
      end
      item = pending_requests[p][0];
      if (int'(item.sequence_number) - int'(oldest_open) >= TICKET_SPAN) begin
        drive_idle_request(p);
        continue;
      end
      tag = free_tag(p);
      if (tag < 0) begin
        drive_idle_request(p);
        continue;
      end
      void'(pending_requests[p].pop_front());
      if (core_first_present_open) begin
        core_first_present_open = 0;
        core_first_present_offset = edge_number + 1 - core_release_edge;
      end
      presented[p] = item;
      tag_state[p][tag] = 2'd1;
      request_valid[p] <= 1'b1;
      request_address[p] <= item.address;
      request_operand[p] <= item.operand;
      request_opcode[p] <= item.opcode;
      request_ticket[p] <= item.ticket;
      request_tag[p] <= 8'(tag);
    end
  endtask

  // L2 model
  task automatic l2_take_request(input int n);
    logic [39:0] address;
    logic [7:0] id;
    l2_read_t read;
    address = l2_request_address[n];
    id = l2_request_id[n];
    if (l2_block_credits[n] <= 0) begin
      report_error($sformatf("L2 port %0d request to %010h sent without a request credit", n, address));
    end else begin
      l2_block_credits[n]--;
    end
    if (L2_REQUEST_CREDITS - l2_block_credits[n] > l2_credit_peak[n]) begin
      l2_credit_peak[n] = L2_REQUEST_CREDITS - l2_block_credits[n];
    end
    if (address[0] != n[0]) begin
      report_error($sformatf("L2 port %0d request to %010h, whose bit 0 selects the other port", n, address));
    end
    if (id[7:6] != address[2:1]) begin
      report_error($sformatf("L2 port %0d request to %010h with id %02h, whose bits [7:6] are not address bits [2:1]", n, address, id));
    end
    l2_credit_due[n].push_back(edge_number + longint'($urandom_range(l2_credit_delay_min, l2_credit_delay_max)));
    if (l2_request_write[n]) begin
      l2_memory[address] = l2_request_data[n];
      l2_writes_total++;
      if (!l2_write_count.exists(address)) begin
        l2_write_count[address] = 0;
        l2_first_write[address] = l2_request_data[n];
      end
      l2_write_count[address]++;
      for (int w = 0; w < 8; w++) begin
        if (address == watch_write_address[w] && l2_address_busy[n].exists(watch_read_address[w])) begin
          watch_writes_during_read[w]++;
        end
        if (address == watch_write_address[w] && watch_stall_port[w] >= 0 && edge_number - response_stall_edge[watch_stall_port[w]] <= 20) begin
          watch_writes_during_stall[w]++;
        end
      end
      return;
    end
    if (!l2_read_count.exists(address)) begin
      l2_read_count[address] = 0;
    end
    l2_read_count[address]++;
    if (l2_request_data[n] != '0) begin
      report_error($sformatf("L2 port %0d read of %010h carries data %032h, not zero", n, address, l2_request_data[n]));
    end
    if (l2_id_busy[n][id]) begin
      report_error($sformatf("L2 port %0d read of %010h with id %02h while a read with that id is outstanding", n, address, id));
    end
    if (l2_address_busy[n].exists(address)) begin
      report_error($sformatf("L2 port %0d second read of %010h while one is outstanding", n, address));
    end
    l2_id_busy[n][id] = 1;
    l2_address_busy[n][address] = 1;
    l2_read_edge[address] = edge_number;
    read.address = address;
    read.id = id;
    read.data = l2_read_memory(address);
    read.due_edge = edge_number + longint'($urandom_range(l2_latency_min, l2_latency_max));
    l2_reads[n].push_back(read);
    l2_reads_total++;
  endtask

  task automatic l2_step();
    int ready_reads [$];
    int pick;
    for (int n = 0; n < 2; n++) begin
      // Reset the L2 end with the core
      if (!core_pin_history[0]) begin
        l2_reads[n].delete();
        l2_credit_due[n].delete();
        l2_address_busy[n].delete();
        for (int i = 0; i < 256; i++) begin
          l2_id_busy[n][i] = 0;
        end
        l2_block_credits[n] = L2_REQUEST_CREDITS;
        l2_response_credits[n] = L2_RESPONSE_CREDITS;
        l2_credit_in_flight[n] = 0;
        l2_response_in_flight[n] = 0;
        l2_request_credit[n] <= 1'b0;
        l2_response_valid[n] <= 1'b0;
        l2_response_data[n] <= '0;
        l2_response_id[n] <= '0;
        continue;
      end

      // Take a request
      if (l2_request_valid[n]) begin
        l2_take_request(n);
      end

      // Settle the credit and response that the block took at this edge
      if (l2_credit_in_flight[n]) begin
        l2_block_credits[n]++;
        l2_credit_in_flight[n] = 0;
      end
      if (l2_response_in_flight[n]) begin
        l2_id_busy[n][l2_response_number[n]] = 0;
        l2_address_busy[n].delete(l2_response_address[n]);
        l2_response_in_flight[n] = 0;
      end

      // Take back a response credit
      if (l2_response_credit[n]) begin
        l2_response_credits[n]++;
        if (l2_response_credits[n] > L2_RESPONSE_CREDITS) begin
          report_error($sformatf("L2 port %0d response credit returned beyond the %0d that the L2 holds", n, L2_RESPONSE_CREDITS));
          l2_response_credits[n] = L2_RESPONSE_CREDITS;
        end
      end

      // Return a request credit
      if (l2_credit_due[n].size() > 0 && l2_credit_due[n][0] <= edge_number) begin
        void'(l2_credit_due[n].pop_front());
        l2_request_credit[n] <= 1'b1;
        l2_credit_in_flight[n] = 1;
      end else begin
        l2_request_credit[n] <= 1'b0;
      end

      // Answer one due read, in any order
      ready_reads.delete();
      foreach (l2_reads[n][i]) begin
        if (l2_reads[n][i].due_edge <= edge_number && !l2_hold.exists(l2_reads[n][i].address)) begin
          ready_reads.push_back(i);
        end
      end
      if (ready_reads.size() > 0 && l2_response_credits[n] > 0) begin
        pick = ready_reads[$urandom_range(0, ready_reads.size() - 1)];
        l2_response_valid[n] <= 1'b1;
        l2_response_data[n] <= l2_reads[n][pick].data;
        l2_response_id[n] <= l2_reads[n][pick].id;
        l2_response_address[n] = l2_reads[n][pick].address;
        l2_response_number[n] = l2_reads[n][pick].id;
        l2_response_in_flight[n] = 1;
        l2_answer_edge[l2_reads[n][pick].address] = edge_number + 1;
        l2_response_credits[n]--;
        l2_reads[n].delete(pick);
      end else begin
        l2_response_valid[n] <= 1'b0;
        l2_response_data[n] <= {4{edge_number[31:0]}};
        l2_response_id[n] <= edge_number[7:0];
      end
    end
  endtask

  // Pass-through checker
  task automatic passthrough_step();
    if (edge_number >= 3) begin
      if (ptb_out_valid !== ptb_sampled_valid[1]) begin
        report_error($sformatf("ptb_out_valid %0d, but ptb_in_valid was %0d two cycles earlier", ptb_out_valid, ptb_sampled_valid[1]));
      end else if (ptb_sampled_valid[1] && ptb_out_data !== ptb_sampled_data[1]) begin
        report_error($sformatf("ptb_out_data %064h, but the beat two cycles earlier was %064h", ptb_out_data, ptb_sampled_data[1]));
      end else if (ptb_sampled_valid[1]) begin
        ptb_beats_checked++;
      end
    end
    ptb_sampled_valid[1] = ptb_sampled_valid[0];
    ptb_sampled_data[1] = ptb_sampled_data[0];
    ptb_sampled_valid[0] = ptb_in_valid;
    ptb_sampled_data[0] = ptb_in_data;

    // Drive the next beat
    if ($urandom_range(0, 99) < ptb_percent) begin
      ptb_in_valid <= 1'b1;
      ptb_in_data <= {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    end else begin
      ptb_in_valid <= 1'b0;
    end
  endtask

  // Outputs while the core is in reset
  task automatic core_reset_checks();
    if (core_quiet && !core_power_up) begin
      if (request_ready != 4'b0000) begin
        report_error($sformatf("shd_reqN_ready %b during a core reset", request_ready));
      end
      if (response_valid != 4'b0000) begin
        report_error($sformatf("shd_rspN_valid %b during a core reset", response_valid));
      end
      if (l2_request_valid != 2'b00) begin
        report_error($sformatf("l2_reqN_valid %b during a core reset", l2_request_valid));
      end
      if (l2_response_credit != 2'b00) begin
        report_error($sformatf("l2_rspN_credit %b during a core reset", l2_response_credit));
      end
    end

    // Check that ready rises soon after the reset ends
    if (core_pin_history[1:0] == 2'b01) begin
      edges_since_release = 0;
      ready_seen_since_release = 4'b0000;
      ready_rise_armed = 1;
      core_release_edge = edge_number;
      core_first_present_open = 1;
      core_first_transfer_open = 1;
      core_first_present_offset = -1;
    end else if (ready_rise_armed) begin
      edges_since_release++;
      ready_seen_since_release = ready_seen_since_release | request_ready;
      if (edges_since_release == READY_RISE_CYCLES + 1) begin
        ready_rise_armed = 0;
        if (ready_seen_since_release != 4'b1111) begin
          report_error($sformatf("shd_reqN_ready %b did not rise within %0d cycles after a core reset", ready_seen_since_release, READY_RISE_CYCLES));
        end else begin
          report_check($sformatf("shd_reqN_ready of every port rose within %0d cycles after the core reset", READY_RISE_CYCLES));
        end
      end
    end
  endtask

  // List requests without a response
  task automatic report_stall();
    int listed;
    listed = 0;
    for (int p = 0; p < 4; p++) begin
      for (int t = 0; t < 256; t++) begin
        if (tag_state[p][t] == 2'd2 && listed < 12) begin
          listed++;
          $display("  waiting: port %0d tag %02h ticket %0d %s%s on %010h, taken at edge %0d",
                   p, t, outstanding[p][t].ticket, opcode_name(outstanding[p][t].opcode), kind_name(outstanding[p][t].kind),
                   outstanding[p][t].address, transfer_edge[p][t]);
        end
      end
    end
    $display("  ready %b, L2 reads open %0d and %0d", request_ready, l2_reads[0].size(), l2_reads[1].size());
  endtask

  // Core clock edge
  always @(posedge clk_core) begin
    if (!run_over) begin
      core_pin_history = {core_pin_history[1:0], rst_core_n};
      core_quiet = !core_pin_history[1] || !core_pin_history[2];
      if (core_power_up) begin
        core_power_up = core_pin_history[1];
        core_quiet = 1;
      end
      core_working = core_pin_history[0] && !core_quiet;
      core_reset_checks();
      response_step();
      if (core_pin_history[1:0] == 2'b10) begin
        clear_on_core_reset();
      end
      request_step();
      if (stop_watch && !stop_seen && core_working && request_ready == 4'b0000) begin
        stop_seen = 1;
        stop_edge = edge_number;
        stop_sequence = oldest_untransferred;
      end
      l2_step();
      passthrough_step();
      if (outstanding_count > 0 && edge_number - last_progress_edge > STALL_LIMIT) begin
        report_error($sformatf("no response for %0d cycles with %0d requests outstanding", STALL_LIMIT, outstanding_count));
        report_stall();
        end_run();
      end
      if (edge_number > watchdog_edges) begin
        report_error($sformatf("watchdog: test %s still running after %0d core cycles", test_name, watchdog_edges));
        end_run();
      end
      edge_number++;
    end
  end

  // Ring master
  function automatic logic [48:0] foreign_flit();
    logic [48:0] flit;
    flit = {$urandom(), $urandom()};
    case ($urandom_range(0, 3))
      0: begin
        flit[47:42] = NODE_ID ^ (6'b1 << $urandom_range(0, 5));
        flit[1] = 1'b0;
      end
      1: begin
        flit[47:42] = NODE_ID;
        flit[1] = 1'b1;
      end
      2: flit[1] = 1'b1;
      default: ;
    endcase
    if (!flit[1] && flit[47:42] == NODE_ID) begin
      flit[42] = !flit[42];
    end
    return flit;
  endfunction

  task automatic ring_take_answer(input logic [48:0] flit);
    int match;
    ring_outstanding_t entry;
    longint waited;
    match = -1;
    if (!flit[1] || flit[47:42] != NODE_ID) begin
      report_error($sformatf("ring_out carries %013h, which is neither a forwarded flit nor an answer of node %02h", flit, NODE_ID));
      return;
    end
    foreach (ring_outstanding[i]) begin
      if (match < 0 && ring_outstanding[i].write == flit[48] && ring_outstanding[i].register_number == flit[41:34]) begin
        match = i;
      end
    end
    if (match < 0) begin
      report_error($sformatf("ring answer %013h without a request", flit));
      return;
    end
    entry = ring_outstanding[match];
    ring_outstanding.delete(match);
    waited = ring_edge_number - longint'(entry.sample_edge);
    if (ring_foreign_sent == int'(entry.foreign_at_sample) && waited > RING_ANSWER_CYCLES + 1) begin
      report_error($sformatf("ring answer to register %02h left %0d cycles after the request on an idle ring", entry.register_number, waited - 1));
    end
    if (flit[0] && flit[33:2] != '0) begin
      report_error($sformatf("ring answer to register %02h has the error bit and data %08h", entry.register_number, flit[33:2]));
    end
    if (!flit[0] && entry.write && flit[33:2] != entry.data) begin
      report_error($sformatf("ring answer to a write of %08h to register %02h carries %08h", entry.data, entry.register_number, flit[33:2]));
    end
    ring_results[int'(entry.number)] = {1'b0, 1'b0, flit[0], flit[33:2]};
  endtask

  task automatic ring_step();
    ring_request_t request;
    ring_outstanding_t entry;
    logic [48:0] flit;
    ring_pin_history = {ring_pin_history[1:0], rst_ring_n};
    ring_quiet = !ring_pin_history[1] || !ring_pin_history[2];
    if (ring_power_up) begin
      ring_power_up = ring_pin_history[1];
      ring_quiet = 1;
    end

    // Check the flit that leaves at this edge
    if (ring_quiet) begin
      if (ring_out_valid && !ring_power_up) begin
        report_error("ring_out_valid high during a ring reset");
      end
    end else if (ring_forward_expected) begin
      if (!ring_out_valid || ring_out_data !== ring_forward_flit) begin
        report_error($sformatf("flit %013h was not forwarded one cycle later: ring_out valid %0d data %013h", ring_forward_flit, ring_out_valid, ring_out_data));
      end else begin
        ring_forwards_checked++;
      end
    end else if (ring_out_valid) begin
      ring_take_answer(ring_out_data);
    end

    // Note the end of a ring reset
    if (ring_pin_history[1:0] == 2'b01) begin
      ring_release_edge = ring_edge_number;
      ring_first_open = 1;
      ring_first_offset = -1;
    end

    // Lose the requests in flight at a ring reset
    if (ring_pin_history[1:0] == 2'b10) begin
      foreach (ring_outstanding[i]) begin
        ring_results[int'(ring_outstanding[i].number)] = {1'b1, 34'h0};
      end
      ring_outstanding.delete();
    end

    // Note what the node samples at this edge
    ring_forward_expected = ring_in_valid && ring_pin_history[0] && ring_pin_history[1] && (ring_in_data[1] || ring_in_data[47:42] != NODE_ID);
    ring_forward_flit = ring_in_data;

    // Drive the next flit
    if (rst_ring_n && ring_queue.size() > 0 && (ring_outstanding.size() == 0 || ring_send_next_now)) begin
      request = ring_queue.pop_front();
      ring_send_next_now = request.back_to_back;
      flit = {request.write, NODE_ID, request.register_number, request.data, 1'b0, 1'($urandom_range(0, 1))};
      entry.write = request.write;
      entry.register_number = request.register_number;
      entry.data = request.data;
      entry.number = request.number;
      entry.sample_edge = 64'(ring_edge_number + 1);
      if (ring_first_open) begin
        ring_first_open = 0;
        ring_first_offset = ring_edge_number + 1 - ring_release_edge;
        $display("[ring edge %0d] STEP first ring request after the ring reset is sampled at edge %0d after the reset ended",
                 ring_edge_number, ring_first_offset);
      end
      entry.foreign_at_sample = 32'(ring_foreign_sent);
      ring_outstanding.push_back(entry);
      ring_in_valid <= 1'b1;
      ring_in_data <= flit;
    end else if ($urandom_range(0, 99) < ring_foreign_percent) begin
      ring_foreign_sent++;
      ring_in_valid <= 1'b1;
      ring_in_data <= foreign_flit();
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= {$urandom(), $urandom()};
    end
    ring_edge_number++;
  endtask

  always @(posedge clk_ring) begin
    if (!run_over) begin
      ring_step();
    end
  end

  // Clocks
  initial begin
    clk_core = 1'b0;
    core_period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      #(core_period_ns / 2.0 * 1ns);
      clk_core = !clk_core;
    end
  end

  initial begin
    clk_ring = 1'b0;
    #(0.37ns);
    forever begin
      #(5ns);
      clk_ring = !clk_ring;
    end
  end

  // Test sequences, kept in a class so that each task is compiled once
  class test_sequencer;

    // Report through the module
    task record_error(input string message);
      report_error(message);
    endtask

    task record_check(input string message);
      report_check(message);
    endtask

    task record_step(input string message);
      report_step(message);
    endtask

    task stop_run();
      end_run();
    endtask

    function logic [39:0] texel_address(input int slice, input logic [27:0] tag, input int set, input int bank);
      return {tag, set[7:0], bank[0], slice[2:0]};
    endfunction


    // Reference semantics of the operations
    function logic [127:0] apply_operation(input logic [3:0] opcode, input logic [127:0] texel, input logic [127:0] operand);
      logic [127:0] result;
      logic [31:0] t;
      logic [31:0] o;
      result = texel;
      for (int c = 0; c < 4; c++) begin
        t = texel[32*c +: 32];
        o = operand[32*c +: 32];
        case (opcode)
          OP_ADD: result[32*c +: 32] = t + o;
          OP_SMIN: result[32*c +: 32] = ($signed(t) < $signed(o)) ? t : o;
          OP_SMAX: result[32*c +: 32] = ($signed(t) > $signed(o)) ? t : o;
          OP_UMIN: result[32*c +: 32] = (t < o) ? t : o;
          OP_UMAX: result[32*c +: 32] = (t > o) ? t : o;
          OP_AND: result[32*c +: 32] = t & o;
          OP_OR: result[32*c +: 32] = t | o;
          OP_XOR: result[32*c +: 32] = t ^ o;
          OP_XCHG: result[32*c +: 32] = o;
          OP_CMPXCHG: begin
            if (c < 2 && t == operand[32*(c+2) +: 32]) begin
              result[32*c +: 32] = o;
            end
          end
          default: result[32*c +: 32] = t;
        endcase
      end
      return result;
    endfunction

    // Random values
    function logic [31:0] corner_channel();
      case ($urandom_range(0, 11))
        0: return 32'h0000_0000;
        1: return 32'h0000_0001;
        2: return 32'h7FFF_FFFF;
        3: return 32'h8000_0000;
        4: return 32'hFFFF_FFFF;
        5: return 32'h8000_0001;
        6: return 32'hFFFF_FFFE;
        default: return $urandom();
      endcase
    endfunction

    function logic [127:0] random_operand(input logic [3:0] opcode, input logic [39:0] address);
      logic [127:0] operand;
      logic [127:0] current;
      for (int c = 0; c < 4; c++) begin
        operand[32*c +: 32] = corner_channel();
      end
      if (opcode == OP_CMPXCHG) begin
        current = reference_read(address);
        for (int c = 0; c < 2; c++) begin
          if ($urandom_range(0, 1) == 1) begin
            operand[32*(c+2) +: 32] = current[32*c +: 32];
          end
        end
      end
      return operand;
    endfunction

    bit atomics_only;
    bit loads_only;

    function logic [3:0] random_opcode(input int unused_percent);
      int pick;
      if ($urandom_range(0, 99) < unused_percent) begin
        return 4'($urandom_range(11, 15));
      end
      if (loads_only) begin
        return OP_LOAD;
      end
      pick = atomics_only ? $urandom_range(30, 99) : $urandom_range(0, 99);
      if (pick < 30) return OP_LOAD;
      if (pick < 45) return OP_ADD;
      if (pick < 50) return OP_SMIN;
      if (pick < 55) return OP_SMAX;
      if (pick < 60) return OP_UMIN;
      if (pick < 65) return OP_UMAX;
      if (pick < 70) return OP_AND;
      if (pick < 75) return OP_OR;
      if (pick < 82) return OP_XOR;
      if (pick < 90) return OP_XCHG;
      return OP_CMPXCHG;
    endfunction

    // Push requests in primitive order
    task push_operation(input int port, input logic [39:0] address, input logic [3:0] opcode, input logic [127:0] operand);
      request_t item;
      logic [127:0] previous_value;
      item.sequence_number = next_sequence;
      item.ticket = next_sequence[11:0];
      item.address = address;
      item.operand = operand;
      item.opcode = opcode;
      item.twin = 0;
      previous_value = reference_read(address);
      if (opcode > OP_CMPXCHG) begin
        item.kind = KIND_UNUSED;
        item.expected = '0;
        opcode_error_expected = 1;
      end else begin
        item.kind = KIND_OPERATION;
        item.expected = previous_value;
        if (opcode != OP_LOAD) begin
          reference_memory[address] = apply_operation(opcode, previous_value, operand);
        end
      end
      answered[next_sequence % SEQUENCE_RING] = 0;
      transferred[next_sequence % SEQUENCE_RING] = 0;
      next_sequence++;
      pending_requests[port].push_back(item);
    endtask

    task push_random(input int port, input logic [39:0] address, input int unused_percent);
      logic [3:0] opcode;
      opcode = random_opcode(unused_percent);
      push_operation(port, address, opcode, random_operand(opcode, address));
    endtask

    // Push a repeated ticket that the block must answer as a duplicate
    task push_duplicate(input int port, input int unsigned sequence_number, input logic [39:0] address, input logic [3:0] opcode);
      request_t item;
      item.sequence_number = sequence_number;
      item.ticket = sequence_number[11:0];
      item.address = address;
      item.operand = {4{32'hDEAD_BEEF}};
      item.opcode = opcode;
      item.expected = '0;
      item.kind = KIND_DUPLICATE;
      item.twin = 0;
      duplicates_expected++;
      pending_requests[port].push_back(item);
    endtask

    // Push one operation on two ports with one ticket; either copy may be the duplicate
    task push_twins(input int first_port, input int second_port, input logic [39:0] address, input logic [3:0] opcode);
      request_t item;
      logic [127:0] previous_value;
      item.sequence_number = next_sequence;
      item.ticket = next_sequence[11:0];
      item.address = address;
      item.opcode = opcode;
      item.operand = random_operand(opcode, address);
      item.kind = KIND_TWIN;
      item.twin = 16'(twin_count);
      twin_value_seen[twin_count] = 0;
      twin_zero_seen[twin_count] = 0;
      twin_count = (twin_count + 1) % 1024;
      previous_value = reference_read(address);
      item.expected = previous_value;
      if (opcode != OP_LOAD) begin
        reference_memory[address] = apply_operation(opcode, previous_value, item.operand);
      end
      answered[next_sequence % SEQUENCE_RING] = 0;
      transferred[next_sequence % SEQUENCE_RING] = 0;
      next_sequence++;
      duplicates_expected++;
      pending_requests[first_port].push_back(item);
      pending_requests[second_port].push_back(item);
    endtask

    // Wait helpers
    task wait_core(input int cycles);
      repeat (cycles) @(posedge clk_core);
    endtask

    task wait_ring(input int cycles);
      repeat (cycles) @(posedge clk_ring);
    endtask

    function int pending_total();
      int total;
      total = 0;
      for (int p = 0; p < 4; p++) begin
        total += pending_requests[p].size();
      end
      return total;
    endfunction

    task wait_idle(input string label);
      longint start;
      start = edge_number;
      while (pending_total() > 0 || outstanding_count > 0 || request_valid != 4'b0000) begin
        @(posedge clk_core);
        if (edge_number - start > 200000) begin
          record_error($sformatf("%s: traffic did not drain, %0d pending and %0d outstanding", label, pending_total(), outstanding_count));
          stop_run();
        end
      end
    endtask

    // Ring accesses
    task ring_submit(input logic write, input logic [7:0] register_number, input logic [31:0] data, input bit back_to_back, output int number);
      ring_request_t request;
      number = ring_requests_issued;
      ring_requests_issued++;
      request.write = write;
      request.register_number = register_number;
      request.data = data;
      request.number = 32'(number);
      request.back_to_back = back_to_back;
      ring_queue.push_back(request);
    endtask

    task ring_wait(input int number, output logic [31:0] data, output logic failed, output bit lost);
      int waited;
      waited = 0;
      while (!ring_results.exists(number)) begin
        @(posedge clk_ring);
        waited++;
        if (waited > 400) begin
          record_error($sformatf("ring request %0d got no answer within 400 ring cycles", number));
          stop_run();
        end
      end
      {lost, failed, data} = {ring_results[number][34], ring_results[number][32], ring_results[number][31:0]};
      ring_results.delete(number);
    endtask

    task ring_access(input logic write, input logic [7:0] register_number, input logic [31:0] data, output logic [31:0] answer, output logic failed);
      int number;
      bit lost;
      ring_submit(write, register_number, data, 0, number);
      ring_wait(number, answer, failed, lost);
      if (lost) begin
        record_error($sformatf("ring access to register %02h lost its answer outside a ring reset", register_number));
      end
    endtask

    function string access_name(input logic write);
      if (write) begin
        return "write";
      end
      return "read";
    endfunction

    function string register_name(input logic [7:0] register_number);
      case (register_number)
        REG_ID: return "ID";
        REG_CONTROL: return "CONTROL";
        REG_STATUS: return "STATUS";
        REG_DUP_COUNT: return "DUP_COUNT";
        REG_NEXT_TICKET: return "NEXT_TICKET";
        REG_SCRATCH: return "SCRATCH";
        default: return $sformatf("register %02h", register_number);
      endcase
    endfunction

    task ring_expect(input logic write, input logic [7:0] register_number, input logic [31:0] data, input logic [31:0] wanted, input logic wanted_failed, input string label);
      logic [31:0] answer;
      logic failed;
      ring_access(write, register_number, data, answer, failed);
      if (answer !== wanted || failed !== wanted_failed) begin
        record_error($sformatf("%s: ring %s %s answered data %08h error %0d, wanted data %08h error %0d",
                               label, access_name(write), register_name(register_number), answer, failed, wanted, wanted_failed));
      end else begin
        record_check($sformatf("%s: ring %s %s gives %08h, err bit %0d", label, access_name(write), register_name(register_number), answer, failed));
      end
    endtask

    task ring_read_register(input logic [7:0] register_number, output logic [31:0] value);
      logic failed;
      ring_access(1'b0, register_number, 32'h0, value, failed);
      if (failed) begin
        record_error($sformatf("ring read of %s answered with the error bit", register_name(register_number)));
      end
    endtask

    // Flush through the ring
    task flush_start();
      ring_expect(1'b1, REG_CONTROL, 32'h1, 32'h1, 1'b0, "flush start");
    endtask

    task flush_wait(input string label);
      logic [31:0] value;
      logic [31:0] wanted;
      int polls;
      polls = 0;
      value = 32'h1;
      while (value[0]) begin
        ring_read_register(REG_CONTROL, value);
        polls++;
        if (polls > 3000) begin
          record_error($sformatf("%s: CONTROL.FLUSH still set after %0d reads", label, polls));
          stop_run();
        end
      end
      if (value != 32'h0) begin
        record_error($sformatf("%s: CONTROL reads %08h after the flush", label, value));
      end
      ring_read_register(REG_STATUS, value);
      wanted = {30'h0, opcode_error_expected, 1'b1};
      if (pending_total() > 0 || outstanding_count > 0) begin
        value[1] = wanted[1];
      end
      if (value != wanted) begin
        record_error($sformatf("%s: STATUS reads %08h after the flush, wanted %08h", label, value, wanted));
      end else begin
        record_check($sformatf("%s: flush ended after %0d CONTROL reads, STATUS %08h", label, polls, value));
      end
    endtask

    task flush_block(input string label);
      flush_start();
      flush_wait(label);
    endtask

    // Compare the L2 with the reference
    task compare_memory(input string label, input bit against_snapshot);
      int compared;
      int wrong;
      logic [127:0] wanted;
      logic [127:0] seen;
      compared = 0;
      wrong = 0;
      for (int n = 0; n < 2; n++) begin
        if (l2_block_credits[n] + int'(l2_credit_in_flight[n]) + l2_credit_due[n].size() != L2_REQUEST_CREDITS) begin
          record_error($sformatf("%s: L2 port %0d accounts for %0d request credits instead of %0d", label, n,
                                 l2_block_credits[n] + int'(l2_credit_in_flight[n]) + l2_credit_due[n].size(), L2_REQUEST_CREDITS));
        end
        if (l2_credit_due[n].size() != 0 || l2_reads[n].size() != 0) begin
          record_error($sformatf("%s: L2 port %0d still owes %0d credits and %0d reads after the flush", label, n, l2_credit_due[n].size(), l2_reads[n].size()));
        end
      end
      if (against_snapshot) begin
        foreach (reference_snapshot[address]) begin
          compared++;
          wanted = reference_snapshot[address];
          seen = l2_read_memory(address);
          if (seen !== wanted) begin
            wrong++;
            if (wrong <= 5) begin
              record_error($sformatf("%s: L2 holds %032h at %010h, wanted %032h", label, seen, address, wanted));
            end
          end
        end
      end else begin
        foreach (reference_memory[address]) begin
          compared++;
          wanted = reference_memory[address];
          seen = l2_read_memory(address);
          if (seen !== wanted) begin
            wrong++;
            if (wrong <= 5) begin
              record_error($sformatf("%s: L2 holds %032h at %010h, wanted %032h", label, seen, address, wanted));
            end
          end
        end
      end
      foreach (l2_memory[address]) begin
        wanted = against_snapshot ? (reference_snapshot.exists(address) ? reference_snapshot[address] : initial_texel(address)) : reference_read(address);
        if (l2_memory[address] !== wanted) begin
          wrong++;
          if (wrong <= 5) begin
            record_error($sformatf("%s: L2 holds %032h at %010h, which the reference has as %032h", label, l2_memory[address], address, wanted));
          end
        end
      end
      if (wrong == 0) begin
        record_check($sformatf("%s: L2 content equals the reference at %0d texels", label, compared));
      end else begin
        record_error($sformatf("%s: %0d texels differ from the reference", label, wrong));
      end
    endtask

    // Resets
    // The tasks set the level that the module drives on the reset pins (see the reset pin drivers).
    task core_reset_pulse(input int cycles);
      int seen;
      seen = core_resets_seen;
      @(posedge clk_core);
      core_reset_level = 1'b0;
      while (core_resets_seen == seen) begin
        @(posedge clk_core);
      end
      if (cycles > 1) begin
        wait_core(cycles - 1);
      end
      core_reset_level = 1'b1;
      @(posedge clk_core);
    endtask

    task ring_reset_pulse(input int cycles);
      @(posedge clk_ring);
      ring_reset_level = 1'b0;
      wait_ring(cycles);
      ring_reset_level = 1'b1;
    endtask

    // Settings
    task set_ready(input int port, input int low_percent, input int low_max, input int high_max);
      ready_low_percent[port] = low_percent;
      ready_low_max[port] = low_max;
      ready_high_max[port] = high_max;
      ready_run_left[port] = 0;
    endtask

    task set_all_ready(input int low_percent, input int low_max, input int high_max);
      for (int p = 0; p < 4; p++) begin
        set_ready(p, low_percent, low_max, high_max);
      end
    endtask

    task set_valid(input int percent);
      for (int p = 0; p < 4; p++) begin
        valid_percent[p] = percent;
      end
    endtask

    task set_l2(input int latency_min, input int latency_max, input int credit_min, input int credit_max);
      l2_latency_min = latency_min;
      l2_latency_max = latency_max;
      l2_credit_delay_min = credit_min;
      l2_credit_delay_max = credit_max;
    endtask

    // Final checks of every run
    task finish_run();
      logic [31:0] value;
      wait_idle("end of run");
      flush_block("final flush");
      compare_memory("final flush", 0);
      ring_read_register(REG_NEXT_TICKET, value);
      if (value != {20'h0, next_sequence[11:0]}) begin
        record_error($sformatf("NEXT_TICKET reads %08h at the end, wanted %08h", value, {20'h0, next_sequence[11:0]}));
      end else begin
        record_check($sformatf("NEXT_TICKET reads %0d at the end", value));
      end
      ring_read_register(REG_DUP_COUNT, value);
      if (value != 32'(duplicates_expected)) begin
        record_error($sformatf("DUP_COUNT reads %0d at the end, wanted %0d", value, duplicates_expected));
      end else begin
        record_check($sformatf("DUP_COUNT reads %0d at the end", value));
      end
      record_check($sformatf("%0d responses matched the reference", responses_checked));
      record_check($sformatf("%0d pass-through beats left exactly two cycles after they entered", ptb_beats_checked));
      stop_run();
    endtask

    // Initial state
    task initialize();
      error_count = 0;
      edge_number = 0;
      watchdog_edges = 200000;
      last_progress_edge = 0;
      run_over = 0;
      // Check no output from power-up until the edge after the first reset sample
      core_pin_history = 3'b111;
      core_quiet = 1;
      core_power_up = 1;
      core_working = 0;
      core_resets_seen = 0;
      edges_since_release = 0;
      ready_seen_since_release = 0;
      ready_rise_armed = 0;
      probe_in_reset = 1;
      core_release_edge = 0;
      core_first_present_open = 0;
      core_first_transfer_open = 0;
      core_first_present_offset = -1;
      ring_release_edge = 0;
      ring_first_open = 0;
      ring_first_offset = -1;
      port_hold = 0;
      outstanding_count = 0;
      next_sequence = 0;
      oldest_open = 0;
      oldest_untransferred = 0;
      transfers_total = 0;
      transfers_measured = 0;
      measuring = 0;
      responses_checked = 0;
      twin_count = 0;
      duplicates_expected = 0;
      opcode_error_expected = 0;
      l2_reads_total = 0;
      l2_writes_total = 0;
      for (int w = 0; w < 8; w++) begin
        watch_write_address[w] = '1;
        watch_read_address[w] = '1;
        watch_writes_during_read[w] = 0;
        watch_stall_port[w] = -1;
        watch_writes_during_stall[w] = 0;
      end
      stop_watch = 0;
      stop_seen = 0;
      atomics_only = 0;
      loads_only = 0;
      ptb_percent = 50;
      ptb_beats_checked = 0;
      ring_pin_history = 3'b111;
      ring_quiet = 1;
      ring_power_up = 1;
      ring_edge_number = 0;
      ring_requests_issued = 0;
      ring_foreign_percent = 0;
      ring_foreign_sent = 0;
      ring_forward_expected = 0;
      ring_forward_flit = '0;
      ring_forwards_checked = 0;
      ring_send_next_now = 0;
      ready_force_low = 0;
      for (int i = 0; i < SEQUENCE_RING; i++) begin
        answered[i] = 0;
        transferred[i] = 0;
      end
      for (int i = 0; i < 2; i++) begin
        ptb_sampled_valid[i] = 0;
        ptb_sampled_data[i] = '0;
        l2_block_credits[i] = L2_REQUEST_CREDITS;
        l2_credit_peak[i] = 0;
        l2_response_credits[i] = L2_RESPONSE_CREDITS;
        l2_credit_in_flight[i] = 0;
        l2_response_in_flight[i] = 0;
        l2_response_address[i] = '0;
        l2_response_number[i] = '0;
        for (int t = 0; t < 256; t++) begin
          l2_id_busy[i][t] = 0;
        end
      end
      for (int p = 0; p < 4; p++) begin
        probing[p] = 0;
        valid_percent[p] = 100;
        next_tag[p] = 8'(p * 64);
        ready_state[p] = 1;
        ready_run_left[p] = 0;
        ready_low_percent[p] = 0;
        ready_low_max[p] = 1;
        ready_high_max[p] = 100;
        response_held[p] = 0;
        response_waiting[p] = 0;
        response_first_edge[p] = 0;
        last_latency[p] = 0;
        port_transfers_measured[p] = 0;
        port_last_transfer_edge[p] = 0;
        response_stall_edge[p] = -1000;
        for (int t = 0; t < 256; t++) begin
          tag_state[p][t] = 2'd0;
        end
      end
      set_l2(8, 40, 1, 6);

      // Drive the ports from time zero
      // The resets are low from time zero, and the module's drivers keep them low (see the reset pin drivers)
      core_reset_level = 1'b0;
      ring_reset_level = 1'b0;
      rst_core_n = 1'b0;
      rst_ring_n = 1'b0;
      request_valid <= 4'b0000;
      response_ready <= 4'b1111;
      l2_request_credit <= 2'b00;
      l2_response_valid <= 2'b00;
      ptb_in_valid <= 1'b0;
      ptb_in_data <= '0;
      ring_in_valid <= 1'b0;
      ring_in_data <= '0;
      ring_node_id <= NODE_ID;
      scan_en <= 1'b0;
      scan_in <= '0;
      for (int p = 0; p < 4; p++) begin
        request_address[p] <= '0;
        request_operand[p] <= '0;
        request_opcode[p] <= '0;
        request_ticket[p] <= '0;
        request_tag[p] <= '0;
      end
      for (int n = 0; n < 2; n++) begin
        l2_response_data[n] <= '0;
        l2_response_id[n] <= '0;
      end
    endtask

    task release_initial_reset();
      wait_core(16);
      @(posedge clk_ring);
      design_checks_on();
      ring_reset_level = 1'b1;
      @(posedge clk_core);
      core_reset_level = 1'b1;
      wait_core(12);
    endtask

    // Tests
    // Traffic helpers
    function logic [39:0] window_texel(input int slice, input int index, input logic [27:0] tag = TAG_BASE);
      return texel_address(slice, tag, 100 + index / 2, index % 2);
    endfunction

    function logic [39:0] cache_texel(input int slice, input int index, input logic [27:0] tag = TAG_BASE);
      return texel_address(slice, tag, index / 2, index % 2);
    endfunction

    function logic [39:0] filler_texel(input int slice, input int index);
      return texel_address(slice, TAG_BASE ^ 28'h000_0100, 16 + index / 2, index % 2);
    endfunction

    task wait_pending_below(input int limit);
      while (pending_total() >= limit) begin
        @(posedge clk_core);
      end
    endtask

    // Deal the numbers 0 to count - 1 in a random order
    function void deal(ref int deck [$], input int count);
      int pick;
      int swap;
      deck.delete();
      for (int k = 0; k < count; k++) begin
        deck.push_back(k);
      end
      for (int k = count - 1; k > 0; k--) begin
        pick = $urandom_range(0, k);
        swap = deck[k];
        deck[k] = deck[pick];
        deck[pick] = swap;
      end
    endfunction

    // Push spread traffic
    // In turn, consecutive tickets go to consecutive ports and slices, and each slice walks its texels in order.
    // With random_groups, each group of four tickets takes the four ports in a random order and every request
    // picks a texel of its slice at random. With eight slices, each group takes four of them at random, so that a
    // slice can stay idle for some cycles and take requests in consecutive cycles. With four slices or fewer,
    // each run of slice_count tickets takes every slice once in a random order. With pair_groups above zero,
    // each group takes slices 0 and 1 and one of the pairs {2, 3}, {4, 5} and {6, 7} in a random order, and
    // the pair moves on every pair_groups groups.
    task push_spread(input int count, input int slice_count, input int texels_per_slice, input bit cache_set,
                     input bit random_groups = 0, input logic [27:0] tag = TAG_BASE, input int pair_groups = 0);
      int port;
      int slice;
      int index [8];
      int port_deck [$];
      int slice_deck [$];
      int group;
      int pair;
      group = 0;
      for (int s = 0; s < 8; s++) begin
        index[s] = $urandom_range(0, texels_per_slice - 1);
      end
      for (int i = 0; i < count; i++) begin
        if (random_groups) begin
          if (port_deck.size() == 0) begin
            deal(port_deck, 4);

            // Pick four slices for the group
            if (pair_groups > 0) begin
              pair = (group / pair_groups) % 3;
              deal(slice_deck, 4);
              foreach (slice_deck[k]) begin
                slice_deck[k] = slice_deck[k] < 2 ? slice_deck[k] : slice_deck[k] + 2 * pair;
              end
            end else if (slice_count > 4) begin
              deal(slice_deck, slice_count);
              slice_deck = slice_deck[0:3];
            end
            group++;
          end
          if (slice_deck.size() == 0) begin
            deal(slice_deck, slice_count);
          end
          port = port_deck.pop_front();
          slice = slice_deck.pop_front();
          index[slice] = $urandom_range(0, texels_per_slice - 1);
        end else begin
          port = int'(next_sequence % 4);
          slice = int'(next_sequence % 32'(slice_count));
          index[slice] = (index[slice] + 1) % texels_per_slice;
        end
        push_random(port, cache_set ? cache_texel(slice, index[slice], tag) : window_texel(slice, index[slice], tag), 0);
      end
    endtask

    task push_stream(input int count, input logic [39:0] address);
      for (int i = 0; i < count; i++) begin
        push_random(int'(next_sequence % 4), address, 0);
      end
    endtask

    // Count transfers on all request ports over a window of cycles
    // With l2_quiet set, an L2 read or write inside the window fails the run, since every texel of the stream
    // should then be served from the window or the texel cache.
    task measure_rate(input int settle, input int window, input string label, output int per_kcycle, input bit l2_quiet = 0);
      longint reads_before;
      longint writes_before;
      wait_core(settle);
      transfers_measured = 0;
      reads_before = l2_reads_total;
      writes_before = l2_writes_total;
      measuring = 1;
      wait_core(window);
      measuring = 0;
      per_kcycle = int'(transfers_measured * 1000 / window);
      if (pending_total() == 0) begin
        record_error($sformatf("%s: the offered stream ran out inside the measuring window", label));
      end
      record_check($sformatf("%s: %0d transfers in %0d cycles, %0d per 1000 cycles", label, transfers_measured, window, per_kcycle));

      // Check that the L2 stayed idle
      if (!l2_quiet) begin
        return;
      end
      if (l2_reads_total != reads_before || l2_writes_total != writes_before) begin
        record_error($sformatf("%s: %0d L2 reads and %0d L2 writes while measuring, so not every texel was served from the window or the texel cache",
                               label, l2_reads_total - reads_before, l2_writes_total - writes_before));
      end else begin
        record_check($sformatf("%s: no L2 traffic while measuring, every texel was served from the window or the texel cache", label));
      end
    endtask

    // Evict everything of a slice from its match window
    task push_fillers(input int slice);
      for (int k = 0; k < 64; k++) begin
        push_random(k % 4, filler_texel(slice, k), 0);
      end
    endtask

    task load_check(input int port, input logic [39:0] address);
      push_operation(port, address, OP_LOAD, '0);
    endtask

    task wait_transferred(input int unsigned sequence_number, input string label);
      longint start;
      start = edge_number;
      while (!transferred[sequence_number % SEQUENCE_RING]) begin
        @(posedge clk_core);
        if (edge_number - start > 2000) begin
          record_error($sformatf("%s: ticket %0d was not taken within 2000 cycles", label, sequence_number % 4096));
          stop_run();
        end
      end
    endtask

    // Load texels of one slice in its cache, then stream LOADs over them at one per cycle
    // The queue SRAM cannot be watched from the pins. It replays one operation every two cycles,
    // so a stream of cache hits at one per cycle shows that they bypass it.
    task check_cache_hit_stream(output int per_kcycle);
      logic [39:0] texels [64];
      for (int i = 0; i < 64; i++) begin
        texels[i] = texel_address(0, TAG_BASE ^ 28'h0B3_0000, 128 + i, i % 2);
        load_check(i % 4, texels[i]);
      end
      wait_idle("S5 warm");
      record_step("S5: LOAD stream on slice 0 cycling over 64 texels of its cache, so every LOAD misses the window and hits the cache");
      for (int k = 0; k < 650; k++) begin
        load_check(k % 4, texels[k % 64]);
      end
      measure_rate(100, 400, "S5: one slice, window misses that hit the texel cache", per_kcycle, 1);
      if (per_kcycle < SAME_TEXEL_GOAL) begin
        record_error($sformatf("S5: cache hits on one slice reach %0d per 1000 cycles, not one per cycle, so they do not bypass the wait queue", per_kcycle));
      end else begin
        record_check($sformatf("S5: cache hits on one slice ran at %0d per 1000 cycles without L2 traffic", per_kcycle));
      end
      wait_idle("S5 stream");
    endtask

    // Spread traffic on cached texels picked at random from a working set larger than the window
    // Texel i of a slice sits in bank i mod 2 of set i / 2 under one tag. After the warm operation on each texel,
    // the window holds 24 texels of each slice and the texel cache the rest, so most operations miss the window
    // and hit the cache, and the others hit the window shortly after a miss.
    task measure_random_cache_spread(input string label, input int slice_count, input int texels_per_slice, input logic [27:0] tag,
                                     input logic [3:0] warm_opcode, input bit atomics, input int seed, output int per_kcycle,
                                     input int pair_groups = 0);
      logic [39:0] address;
      int goal;

      // Fix the stimulus of this run apart from the runs before it
      void'($urandom(seed));

      // Warm every texel with one operation
      // Bank 0 of every set goes first, because a slice holds a cache miss while a read of its set is pending,
      // and the two texels of a set one after the other would wait out the L2 latency for each set.
      record_step($sformatf("%s: one %s on each of the %0d texels of each slice", label, opcode_name(warm_opcode), texels_per_slice));
      for (int bank = 0; bank < 2; bank++) begin
        for (int i = bank; i < texels_per_slice; i += 2) begin
          for (int s = 0; s < slice_count; s++) begin
            address = cache_texel(s, i, tag);
            push_operation($urandom_range(0, 3), address, warm_opcode, random_operand(warm_opcode, address));
          end
        end
      end
      wait_idle({label, " warm"});

      // Stream and measure
      // The stream outlasts the settling time and the window by about 300 cycles at the goal's rate.
      goal = SPREAD_GOAL * (slice_count < 4 ? slice_count : 4) / 4;
      atomics_only = atomics;
      loads_only = !atomics;
      push_spread(goal * 1600 / 1000, slice_count, texels_per_slice, 1, 1, tag, pair_groups);
      measure_rate(300, 1000, label, per_kcycle, 1);
      if (per_kcycle < goal) begin
        record_error($sformatf("%s: %0d requests per 1000 cycles, below the specification's %0d", label, per_kcycle, goal));
      end else begin
        record_check($sformatf("%s: %0d requests per 1000 cycles meets %0d", label, per_kcycle, goal));
      end
      wait_idle(label);
      atomics_only = 0;
      loads_only = 0;
    endtask

    // Repeat one random cached-texel run at several stimulus seeds and keep the lowest figure
    // The seeds follow the run's seed, so that a run at another seed draws other streams. Each seed
    // warms texels under a tag of its own, so that a run on clean texels never starts on texels that the
    // seed before it made dirty.
    task measure_random_cache_spread_seeds(input string label, input int case_number, input int slice_count, input int texels_per_slice,
                                           input logic [27:0] tag, input logic [3:0] warm_opcode, input bit atomics, output int lowest,
                                           input int pair_groups = 0);
      int run_seed;
      int seed;
      int per_kcycle;
      run_seed = 0;
      void'($value$plusargs("seed=%d", run_seed));
      lowest = 0;
      for (int repetition = 0; repetition < SPREAD_SEEDS; repetition++) begin
        seed = 100 * run_seed + 10 * case_number + repetition;
        measure_random_cache_spread($sformatf("%s, stimulus seed %0d", label, seed), slice_count, texels_per_slice,
                                    tag ^ 28'(repetition << 12), warm_opcode, atomics, seed, per_kcycle, pair_groups);
        if (repetition == 0 || per_kcycle < lowest) begin
          lowest = per_kcycle;
        end
      end
    endtask

    // Workload with the three figures
    task test_workload();
      int window_rate;
      int four_slice_rate;
      int cache_rate;
      int cache_atomic_rate;
      int cache_stream_rate;
      int random_load_rate;
      int random_dirty_load_rate;
      int random_atomic_rate;
      int random_dirty_atomic_rate;
      int random_eight_slice_rate;
      int random_eight_slice_atomic_rate;
      int random_eight_slice_dirty_atomic_rate;
      int random_stream_rate;
      int spread_rates [$];
      int same_rate;
      int spread_rate;
      int latency;
      watchdog_edges = 150000;
      ring_foreign_percent = 5;
      set_l2(20, 60, 1, 4);

      // Warm the window working set
      push_spread(128, 8, 16, 0);
      wait_idle("warm window set");

      // Measure spread traffic on texels in the match windows
      push_spread(3400, 8, 16, 0);
      measure_rate(150, 600, "spread traffic, 8 slices, texels in the windows", window_rate);
      wait_idle("spread window");
      push_spread(3400, 4, 16, 0);
      measure_rate(150, 600, "spread traffic, 4 slices only, texels in the windows", four_slice_rate);
      wait_idle("spread four slices");

      // Measure one texel
      push_stream(1000, window_texel(0, 0));
      measure_rate(150, 600, "same-texel stream", same_rate);
      wait_idle("same texel");

      // Measure spread traffic on a working set larger than the window that sits in the cache
      push_spread(512, 8, 64, 1);
      wait_idle("warm cache set");
      push_spread(3400, 8, 64, 1);
      measure_rate(150, 600, "spread traffic, 8 slices, 64 texels a slice in the texel caches", cache_rate);
      wait_idle("spread cache");

      // Measure atomics on cached texels
      record_step("S5: spread atomics cycling over 64 cached texels a slice, so every one misses the window");
      atomics_only = 1;
      push_spread(3400, 8, 64, 1);
      measure_rate(150, 600, "spread atomics, 8 slices, window misses that hit the texel caches", cache_atomic_rate, 1);
      wait_idle("spread cache atomics");
      atomics_only = 0;

      // Stream cache hits into one slice
      check_cache_hit_stream(cache_stream_rate);

      // Measure spread traffic on cached texels picked at random, so that some hit the window
      set_l2(20, 60, 1, 2);
      measure_random_cache_spread_seeds("spread LOADs, 4 slices, 96 clean cached texels a slice at random", 1, 4, 96, TAG_BASE ^ 28'h0C1_0000,
                                        OP_LOAD, 0, random_load_rate);
      measure_random_cache_spread_seeds("spread LOADs, 4 slices, 96 dirty cached texels a slice at random", 2, 4, 96, TAG_BASE ^ 28'h0C2_0000,
                                        OP_ADD, 0, random_dirty_load_rate);
      measure_random_cache_spread_seeds("spread atomics, 4 slices, 96 clean cached texels a slice at random", 3, 4, 96, TAG_BASE ^ 28'h0C3_0000,
                                        OP_LOAD, 1, random_atomic_rate);
      measure_random_cache_spread_seeds("spread atomics, 4 slices, 96 dirty cached texels a slice at random", 4, 4, 96, TAG_BASE ^ 28'h0C4_0000,
                                        OP_ADD, 1, random_dirty_atomic_rate);

      // Measure groups that take four of the eight slices at random
      measure_random_cache_spread_seeds("spread LOADs, 4 of 8 slices a group, 64 clean cached texels a slice at random", 5, 8, 64, TAG_BASE ^ 28'h0C5_0000,
                                        OP_LOAD, 0, random_eight_slice_rate);
      measure_random_cache_spread_seeds("spread atomics, 4 of 8 slices a group, 64 clean cached texels a slice at random", 6, 8, 64, TAG_BASE ^ 28'h0C7_0000,
                                        OP_LOAD, 1, random_eight_slice_atomic_rate);
      measure_random_cache_spread_seeds("spread atomics, 4 of 8 slices a group, 64 dirty cached texels a slice at random", 7, 8, 64, TAG_BASE ^ 28'h0C8_0000,
                                        OP_ADD, 1, random_eight_slice_dirty_atomic_rate);

      // Stream LOADs into one slice
      measure_random_cache_spread_seeds("LOAD stream, slice 0, 96 clean cached texels at random", 8, 1, 96, TAG_BASE ^ 28'h0C6_0000,
                                        OP_LOAD, 0, random_stream_rate);

      // Measure the load hit latency
      latency = 0;
      for (int p = 0; p < 4; p++) begin
        for (int k = 0; k < 2; k++) begin
          push_operation(p, window_texel(2 * p + k, 3), OP_ADD, {4{32'h0000_0001}});
          wait_idle("latency warm");
          load_check(p, window_texel(2 * p + k, 3));
          wait_idle("latency load");
          record_check($sformatf("LOAD hit on port %0d slice %0d answered %0d cycles after its transfer", p, 2 * p + k, last_latency[p]));
          if (last_latency[p] > latency) begin
            latency = last_latency[p];
          end
        end
      end

      // Report the figures
      spread_rates = '{window_rate, four_slice_rate, cache_rate, cache_atomic_rate, random_load_rate, random_dirty_load_rate,
                       random_atomic_rate, random_dirty_atomic_rate, random_eight_slice_rate, random_eight_slice_atomic_rate,
                       random_eight_slice_dirty_atomic_rate};
      spread_rate = spread_rates[0];
      foreach (spread_rates[i]) begin
        if (spread_rates[i] < spread_rate) begin
          spread_rate = spread_rates[i];
        end
      end
      $display("FIGURE spread_window_requests_per_kcycle %0d", window_rate);
      $display("FIGURE spread_four_slices_requests_per_kcycle %0d", four_slice_rate);
      $display("FIGURE spread_cache_requests_per_kcycle %0d", cache_rate);
      $display("FIGURE spread_cache_atomic_requests_per_kcycle %0d", cache_atomic_rate);
      $display("FIGURE spread_cache_random_requests_per_kcycle %0d", random_load_rate);
      $display("FIGURE spread_cache_random_dirty_requests_per_kcycle %0d", random_dirty_load_rate);
      $display("FIGURE spread_cache_random_atomic_requests_per_kcycle %0d", random_atomic_rate);
      $display("FIGURE spread_cache_random_atomic_dirty_requests_per_kcycle %0d", random_dirty_atomic_rate);
      $display("FIGURE spread_cache_random_eight_slices_requests_per_kcycle %0d", random_eight_slice_rate);
      $display("FIGURE spread_cache_random_eight_slices_atomic_requests_per_kcycle %0d", random_eight_slice_atomic_rate);
      $display("FIGURE spread_cache_random_eight_slices_atomic_dirty_requests_per_kcycle %0d", random_eight_slice_dirty_atomic_rate);
      $display("FIGURE spread_requests_per_kcycle %0d", spread_rate);
      $display("FIGURE same_texel_ops_per_kcycle %0d", same_rate);
      $display("FIGURE cache_hit_stream_ops_per_kcycle %0d", cache_stream_rate);
      $display("FIGURE cache_random_stream_ops_per_kcycle %0d", random_stream_rate);
      $display("FIGURE hit_load_latency_cycles %0d", latency);
      if (spread_rate < SPREAD_GOAL) begin
        record_error($sformatf("spread traffic reaches %0d requests per 1000 cycles, below the specification's %0d", spread_rate, SPREAD_GOAL));
      end else begin
        record_check($sformatf("spread traffic %0d per 1000 cycles meets %0d", spread_rate, SPREAD_GOAL));
      end
      if (same_rate < SAME_TEXEL_GOAL) begin
        record_error($sformatf("one texel reaches %0d operations per 1000 cycles, below the specification's %0d", same_rate, SAME_TEXEL_GOAL));
      end else begin
        record_check($sformatf("same-texel stream %0d per 1000 cycles meets %0d", same_rate, SAME_TEXEL_GOAL));
      end
      if (latency > HIT_LATENCY_GOAL) begin
        record_error($sformatf("load hit latency %0d cycles, above the specification's %0d", latency, HIT_LATENCY_GOAL));
      end else begin
        record_check($sformatf("load hit latency %0d cycles within %0d", latency, HIT_LATENCY_GOAL));
      end
    endtask

    // Spread traffic on two fixed slices and a rotating pair
    // At four requests per cycle, slices 0 and 1 take a request in every cycle, and each other pair is busy
    // for a run of groups and then idle for twice as long. Each run length goes once with LOADs on clean
    // texels and once with atomics on dirty texels, at two stimulus seeds each.
    task test_spread_pairs();
      int lengths [5] = '{2, 4, 9, 17, 33};
      int per_kcycle;
      int lowest;
      int case_number;
      string operations;
      string texels;
      string label;
      watchdog_edges = 100000;
      set_l2(20, 60, 1, 2);
      lowest = 0;

      // Measure every run length and case
      foreach (lengths[l]) begin
        for (int dirty = 0; dirty < 2; dirty++) begin
          case_number = 2 * l + dirty;
          operations = "LOADs";
          texels = "clean";
          if (dirty) begin
            operations = "atomics";
            texels = "dirty";
          end
          label = $sformatf("spread pairs, pair moves every %0d groups, %s, 64 %s cached texels a slice", lengths[l], operations, texels);
          record_step($sformatf("spread pairs case %0d: slices 0 and 1 in every group, the pair of slices moves every %0d groups, %s on %s texels",
                                case_number, lengths[l], operations, texels));
          measure_random_cache_spread_seeds(label, case_number, 8, 64, TAG_BASE ^ 28'(32'h0D0_0000 + (case_number << 16)),
                                            dirty ? OP_ADD : OP_LOAD, dirty, per_kcycle, lengths[l]);
          if (case_number == 0 || per_kcycle < lowest) begin
            lowest = per_kcycle;
          end
        end
      end

      // Report the figure
      $display("FIGURE spread_pairs_requests_per_kcycle %0d", lowest);
      if (lowest < SPREAD_GOAL) begin
        record_error($sformatf("spread pairs reach %0d requests per 1000 cycles, below the specification's %0d", lowest, SPREAD_GOAL));
      end else begin
        record_check($sformatf("spread pairs %0d per 1000 cycles meets %0d", lowest, SPREAD_GOAL));
      end
    endtask

    // Response ports held low for long stretches
    task test_backpressure();
      longint transfers_before;
      longint accepted;
      watchdog_edges = 60000;
      ring_foreign_percent = 10;
      set_l2(10, 80, 1, 8);
      push_spread(128, 8, 16, 0);
      wait_idle("warm");

      // Stop every response port while all ports send
      ready_force_low = 4'b1111;
      transfers_before = transfers_total;
      push_spread(2000, 8, 16, 0);
      wait_core(1000);
      accepted = transfers_total - transfers_before;
      transfers_before = transfers_total;
      wait_core(500);
      if (transfers_total != transfers_before || request_ready != 4'b0000) begin
        record_error($sformatf("requests still taken with every response port stopped: %0d transfers in 500 cycles, ready %b",
                               transfers_total - transfers_before, request_ready));
      end else begin
        record_check($sformatf("all response ports stopped: %0d requests taken, then ready low on every port", accepted));
      end
      ready_force_low = 4'b0000;
      wait_idle("release all ports");
      record_check("every response held back during the stall arrived and matched");

      // Stop port 0 while the other ports answer at random, on four slices only
      ready_force_low = 4'b0001;
      set_ready(1, 30, 10, 30);
      set_ready(2, 20, 8, 40);
      set_ready(3, 50, 20, 20);
      for (int i = 0; i < 800; i++) begin
        push_random(int'(next_sequence % 4), window_texel(int'(next_sequence % 4), $urandom_range(0, 15)), 3);
      end
      wait_core(800);
      ready_force_low = 4'b0000;
      wait_idle("port 0 stall");
      record_check("four-slice traffic with port 0 stopped for 800 cycles completed");

      // Long random stretches low on every port, with misses
      set_all_ready(30, 200, 300);
      for (int i = 0; i < 800; i++) begin
        if ($urandom_range(0, 9) == 0) begin
          push_random($urandom_range(0, 3), texel_address($urandom_range(0, 7), TAG_BASE ^ 28'(i), $urandom_range(0, 255), $urandom_range(0, 1)), 2);
        end else begin
          push_random(int'(next_sequence % 4), window_texel(int'(next_sequence % 8), $urandom_range(0, 15)), 2);
        end
      end
      wait_idle("random stretches");
      record_check("traffic under long random response stalls completed");

      // A duplicate that waits for its response port
      set_all_ready(0, 1, 100);
      push_operation(0, window_texel(1, 1), OP_ADD, {4{32'h10}});
      wait_idle("before duplicate");
      ready_force_low = 4'b0100;
      push_duplicate(2, next_sequence - 1, window_texel(1, 1), OP_ADD);
      push_operation(1, window_texel(2, 2), OP_XOR, {4{32'hFF}});
      wait_core(200);
      ready_force_low = 4'b0000;
      wait_idle("duplicate on a stopped port");

      // Response stall between two operations on one texel
      check_stall_between_operations();
    endtask

    // Response port stalls between an ADD and a LOAD of one texel
    task check_stall_between_operations();
      logic [39:0] texel;
      logic [39:0] others [8];
      texel = texel_address(0, TAG_BASE ^ 28'h0B7_0000, 60, 0);
      for (int i = 0; i < 8; i++) begin
        others[i] = texel_address(0, TAG_BASE ^ 28'h0B7_0000, 61 + i, i % 2);
        load_check(i % 4, others[i]);
      end
      push_operation(0, texel, OP_ADD, {4{32'h0000_0001}});
      wait_idle("BYPASS_HELD_IN_STALL texels in the window");

      // Port 0 stopped before the traffic, with 2 to 7 responses ahead
      record_step("BYPASS_HELD_IN_STALL: ADD and LOAD of one texel back to back on port 0 behind 2 to 7 hits of slice 0, port 0 stopped for 30 cycles");
      for (int ahead = 2; ahead <= 7; ahead++) begin
        ready_force_low[0] = 1;
        for (int i = 0; i < ahead; i++) begin
          load_check(0, others[i]);
        end
        push_operation(0, texel, OP_ADD, {4{32'(ahead)}});
        load_check(0, texel);
        wait_core(30);
        ready_force_low[0] = 0;
        wait_idle("BYPASS_HELD_IN_STALL stopped port");
      end

      // Port 0 stopped at every cycle of the pair's passage
      record_step("BYPASS_HELD_IN_STALL: the same behind 6 hits, port 0 stopped for 20 cycles from 0 to 12 cycles after the first transfer");
      for (int drop = 0; drop <= 12; drop++) begin
        port_hold[0] = 1;
        for (int i = 0; i < 6; i++) begin
          load_check(0, others[i]);
        end
        push_operation(0, texel, OP_XOR, {4{32'(drop + 1)}});
        load_check(0, texel);
        wait_core(1);
        port_hold[0] = 0;
        wait_core(drop);
        ready_force_low[0] = 1;
        wait_core(20);
        ready_force_low[0] = 0;
        wait_idle("BYPASS_HELD_IN_STALL dropped port");
      end
      record_check("BYPASS_HELD_IN_STALL: every LOAD that followed its ADD through a stopped response port returned the ADD's result");
    endtask

    // Start traffic that mixes hits, misses and set conflicts
    task push_mixed(input int count, input int unused_percent);
      logic [39:0] address;
      int slice;
      for (int i = 0; i < count; i++) begin
        slice = $urandom_range(0, 7);
        case ($urandom_range(0, 3))
          0: address = window_texel(slice, $urandom_range(0, 15));
          1: address = texel_address(slice, TAG_BASE ^ 28'($urandom_range(0, 3) << 20), $urandom_range(0, 3), $urandom_range(0, 1));
          2: address = texel_address(slice, TAG_BASE ^ 28'($urandom()), $urandom_range(0, 255), $urandom_range(0, 1));
          default: address = cache_texel(slice, $urandom_range(0, 63));
        endcase
        push_random($urandom_range(0, 3), address, unused_percent);
      end
    endtask

    // Core reset alone in mid-traffic
    task test_core_reset();
      logic [39:0] pending_read;
      int waited;
      int resets_before;
      watchdog_edges = 60000;
      ring_foreign_percent = 0;
      ptb_percent = 70;
      set_l2(150, 300, 1, 8);
      ring_expect(1'b1, REG_SCRATCH, 32'h0BAD_CAFE, 32'h0BAD_CAFE, 1'b0, "before reset");
      push_operation(1, window_texel(3, 0), 4'd13, '0);
      wait_idle("unused opcode");

      // Build up L2 reads outstanding
      set_all_ready(20, 10, 40);
      for (int i = 0; i < 400; i++) begin
        push_random(int'(next_sequence % 4), texel_address(int'(next_sequence % 8), TAG_BASE ^ 28'h00F_0000, i / 8, 0), 0);
      end
      waited = 0;
      while (l2_reads[0].size() < 12 || l2_reads[1].size() < 12) begin
        @(posedge clk_core);
        waited++;
        if (waited > 5000) begin
          record_error("the L2 model never had 12 reads outstanding on each port");
          stop_run();
        end
      end
      pending_read = l2_reads[0][0].address;
      record_check($sformatf("core reset with %0d and %0d L2 reads outstanding, %0d requests outstanding", l2_reads[0].size(), l2_reads[1].size(), outstanding_count));

      // Reset the core with ring accesses inside the reset
      resets_before = core_resets_seen;
      fork
        core_reset_pulse(900);
        begin
          wait_core(120);
          ring_expect(1'b0, REG_ID, 32'h0, 32'h0, 1'b1, "during core reset");
          ring_expect(1'b0, REG_SCRATCH, 32'h0, 32'h0, 1'b1, "during core reset");
          ring_expect(1'b1, REG_SCRATCH, 32'h1234_5678, 32'h0, 1'b1, "during core reset");
          ring_expect(1'b0, REG_NEXT_TICKET, 32'h0, 32'h0, 1'b1, "during core reset");
        end
        begin
          while (core_resets_seen == resets_before) begin
            @(posedge clk_core);
          end
          push_operation(0, pending_read, OP_ADD, {32'h1, 32'h2, 32'h3, 32'h4});
          push_mixed(200, 0);
        end
      join
      wait_idle("after first reset");
      if (core_first_present_offset != 1) begin
        record_error($sformatf("the first request after the core reset was presented at edge %0d after it ended, not in the first cycle", core_first_present_offset));
      end
      record_check("ticket 0 after the reset and the L2 miss in the first cycle completed");
      ring_expect(1'b0, REG_SCRATCH, 32'h0, 32'h0, 1'b0, "after core reset");
      ring_expect(1'b0, REG_STATUS, 32'h0, 32'h0, 1'b0, "after core reset");
      ring_expect(1'b0, REG_NEXT_TICKET, 32'h0, {20'h0, next_sequence[11:0]}, 1'b0, "after core reset");

      // One-cycle reset with responses held and reads outstanding
      ready_force_low = 4'b1010;
      push_mixed(300, 0);
      wait_core(400);
      core_reset_pulse(1);
      ready_force_low = 4'b0000;
      push_operation(2, pending_read, OP_LOAD, '0);
      push_mixed(200, 1);
      wait_idle("after one-cycle reset");
      record_check("traffic after a one-cycle core reset completed");

      // Reset with every response port stopped
      set_all_ready(0, 1, 100);
      ready_force_low = 4'b1111;
      push_spread(400, 8, 16, 0);
      wait_core(300);
      core_reset_pulse(40);
      ready_force_low = 4'b0000;
      push_spread(300, 8, 16, 0);
      wait_idle("after reset with stopped ports");
      record_check("no response from before the reset came out after it");
    endtask

    // Ring reset alone in mid-traffic
    task test_ring_reset();
      int number;
      logic [31:0] answer;
      logic failed;
      bit lost;
      longint responses_before;
      watchdog_edges = 60000;
      ring_foreign_percent = 20;
      set_l2(10, 60, 1, 6);

      // Put values in the registers
      ring_expect(1'b1, REG_SCRATCH, 32'h600D_F00D, 32'h600D_F00D, 1'b0, "before ring reset");
      push_operation(0, window_texel(0, 0), OP_ADD, {4{32'h3}});
      push_operation(1, window_texel(1, 0), 4'd12, '0);
      wait_idle("setup");
      push_duplicate(3, next_sequence - 2, window_texel(0, 0), OP_ADD);
      wait_idle("setup duplicate");

      // Reset the ring with a read in flight while the datapath runs
      set_all_ready(20, 20, 40);
      push_mixed(1500, 0);
      wait_core(300);
      ring_submit(1'b0, REG_ID, 32'h0, 0, number);
      wait_ring(2);
      responses_before = responses_checked;
      ring_reset_pulse(6);
      ring_submit(1'b0, REG_SCRATCH, 32'h0, 0, number);
      wait_ring(4);
      if (ring_first_offset != 1) begin
        record_error($sformatf("the first ring request after the ring reset was sampled at edge %0d after it ended, not at edge 1", ring_first_offset));
      end
      ring_wait(number - 1, answer, failed, lost);
      if (!lost && (failed || answer != BLOCK_ID)) begin
        record_error($sformatf("the read of ID in flight at the ring reset answered data %08h error %0d", answer, failed));
      end else begin
        if (lost) begin
          record_check("the read in flight at the ring reset lost its answer");
        end else begin
          record_check("the read in flight answered before the ring reset");
        end
      end
      ring_wait(number, answer, failed, lost);
      if (lost || failed || answer != 32'h600D_F00D) begin
        record_error($sformatf("first ring access after the ring reset answered data %08h error %0d lost %0d", answer, failed, lost));
      end else begin
        record_check("first ring access after the ring reset answered normally, SCRATCH kept its value");
      end
      if (responses_checked == responses_before) begin
        record_error("no shader response during the ring reset");
      end else begin
        record_check($sformatf("datapath kept running through the ring reset, %0d responses", responses_checked - responses_before));
      end
      ring_expect(1'b0, REG_STATUS, 32'h0, 32'h2, 1'b0, "after ring reset");
      ring_expect(1'b0, REG_DUP_COUNT, 32'h0, 32'h1, 1'b0, "after ring reset");
      ring_expect(1'b0, REG_ID, 32'h0, BLOCK_ID, 1'b0, "after ring reset");
      wait_idle("traffic through ring reset");

      // Reset the ring while a flush runs
      for (int i = 0; i < 160; i++) begin
        push_random(i % 4, texel_address(i % 8, TAG_BASE ^ 28'h0A0_0000, i / 8, i % 2), 0);
      end
      wait_idle("dirty texels");
      set_l2(10, 60, 40, 60);
      flush_start();
      ring_reset_pulse(4);
      flush_wait("flush across a ring reset");
      compare_memory("flush across a ring reset", 0);
      set_l2(10, 60, 1, 6);

      // Reset the ring under heavy forwarding, then access at once
      ring_foreign_percent = 60;
      push_mixed(600, 0);
      wait_core(100);
      ring_reset_pulse(3);
      ring_expect(1'b0, REG_SCRATCH, 32'h0, 32'h600D_F00D, 1'b0, "right after a second ring reset");
      ring_expect(1'b1, REG_SCRATCH, 32'h0000_5A5A, 32'h0000_5A5A, 1'b0, "after ring reset");
      ring_foreign_percent = 10;
    endtask

    // Ticket wrap, one port far ahead, duplicates and ticket 0 after reset
    task test_tickets();
      int unsigned first;
      int gap;
      watchdog_edges = 60000;
      ring_foreign_percent = 5;
      set_l2(10, 40, 1, 4);
      set_valid(90);

      // Cross the 4096 wrap with random ports
      for (int i = 0; i < 4200; i++) begin
        push_random($urandom_range(0, 3), window_texel($urandom_range(0, 7), $urandom_range(0, 7)), 0);
      end
      wait_idle("ticket wrap");
      record_check($sformatf("%0d tickets crossed the 4096 wrap", next_sequence));
      ring_expect(1'b0, REG_NEXT_TICKET, 32'h0, {20'h0, next_sequence[11:0]}, 1'b0, "after the wrap");

      // Hold one port's head 4031 tickets ahead while the other ports carry the rest
      set_valid(100);
      first = next_sequence;
      for (int i = 0; i < 4031; i++) begin
        push_random((i % 3 == 0) ? 0 : 1 + i % 3, window_texel(i % 8, 4 + i % 4), 0);
      end
      push_operation(1, window_texel(3, 5), OP_ADD, {4{32'h0001_0001}});
      for (int i = 0; i < 40; i++) begin
        push_random(2 + i % 2, window_texel(i % 8, 4 + i % 4), 0);
      end
      wait_idle("port far ahead");
      record_check($sformatf("a head 4031 tickets ahead of next_ticket (ticket %0d) waited for its turn", (first + 4031) % 4096));

      // Repeat the newest ticket
      push_operation(0, window_texel(2, 1), OP_ADD, {4{32'h7}});
      wait_idle("before duplicate");
      push_duplicate(2, next_sequence - 1, window_texel(2, 1), OP_ADD);
      wait_idle("duplicate 4095 behind");

      // Repeat a ticket exactly 64 behind next_ticket
      first = next_sequence;
      for (int i = 0; i < 64; i++) begin
        push_random(i % 4, window_texel(i % 8, 2), 0);
      end
      wait_idle("64 tickets");
      push_duplicate(3, first, window_texel(first % 8, 2), OP_XOR);
      wait_idle("duplicate 4032");

      // Repeat tickets at random distances, one with an unused opcode
      for (int k = 0; k < 6; k++) begin
        gap = $urandom_range(1, 62);
        first = next_sequence;
        for (int i = 0; i <= gap; i++) begin
          push_random($urandom_range(0, 3), window_texel($urandom_range(0, 7), 1), 0);
        end
        wait_idle("before random duplicate");
        push_duplicate($urandom_range(0, 3), first, window_texel(0, 1), (k == 0) ? 4'd14 : OP_LOAD);
        push_random($urandom_range(0, 3), window_texel(k, 1), 0);
        wait_idle("random duplicate");
      end
      ring_expect(1'b0, REG_STATUS, 32'h0, 32'h0, 1'b0, "a duplicate with an unused opcode counts only as a duplicate");

      // Send one ticket on two ports in the same cycle
      for (int k = 0; k < 4; k++) begin
        push_twins(k, (k + 1) % 4, window_texel(k, 6), OP_ADD);
        push_random((k + 2) % 4, window_texel(k + 1, 6), 0);
        wait_idle("same ticket on two ports");
      end
      // Take ticket n+1 on port 0 before ticket n on port 1, both on one texel
      record_step("TRACKER_WAITS_FOR_DUE: LOAD with ticket n+1 taken on port 0 from 1 to 6 cycles before the ADD with ticket n on port 1");
      for (int k = 1; k <= 6; k++) begin
        int unsigned first;
        logic [39:0] texel;
        texel = window_texel(k % 8, 9);
        port_hold[1] = 1;
        first = next_sequence;
        push_operation(1, texel, OP_ADD, {4{32'(k)}});
        load_check(0, texel);
        wait_transferred(first + 1, "TRACKER_WAITS_FOR_DUE LOAD");
        wait_core(k);
        port_hold[1] = 0;
        wait_idle("TRACKER_WAITS_FOR_DUE");
        if (port_last_transfer_edge[1] - port_last_transfer_edge[0] < k) begin
          record_error($sformatf("TRACKER_WAITS_FOR_DUE: the ADD was taken %0d cycles after the LOAD, not %0d", port_last_transfer_edge[1] - port_last_transfer_edge[0], k));
        end
      end
      record_check("TRACKER_WAITS_FOR_DUE: every LOAD taken ahead of the older ADD on its texel returned the ADD's result");
      ring_expect(1'b0, REG_DUP_COUNT, 32'h0, 32'(duplicates_expected), 1'b0, "duplicates counted");
      ring_expect(1'b1, REG_DUP_COUNT, 32'hFFFF_0000, 32'hFFFF_0000, 1'b0, "clear the duplicate count");
      duplicates_expected = 0;
      ring_expect(1'b0, REG_DUP_COUNT, 32'h0, 32'h0, 1'b0, "after clearing");

      // Restart at ticket 0 after a core reset
      push_mixed(200, 0);
      wait_core(60);
      core_reset_pulse(10);
      ring_expect(1'b0, REG_NEXT_TICKET, 32'h0, 32'h0, 1'b0, "after core reset");
      push_operation(0, window_texel(0, 0), OP_LOAD, '0);
      push_operation(3, window_texel(0, 0), OP_ADD, {4{32'h1}});
      push_mixed(300, 0);
      wait_idle("ticket 0 after reset");
      record_check("the first request after the core reset carried ticket 0 and completed");
    endtask

    // Software order of recent texels on one slice
    logic [39:0] recent_texels [$];

    task touch_texel(input logic [39:0] address);
      foreach (recent_texels[i]) begin
        if (recent_texels[i] == address) begin
          recent_texels.delete(i);
          break;
        end
      end
      recent_texels.push_back(address);
    endtask

    task push_touch(input int port, input logic [39:0] address, input logic [3:0] opcode);
      push_operation(port, address, opcode, random_operand(opcode, address));
      touch_texel(address);
    endtask

    // Dirty victim and a pending refill of its line, on every slice at once
    task check_refill_after_victim();
      logic [39:0] texel_p [8];
      logic [39:0] texel_q [8];
      int reached;
      for (int s = 0; s < 8; s++) begin
        texel_p[s] = texel_address(s, TAG_BASE ^ 28'h0E2_0000, 240, 1);
        texel_q[s] = texel_address(s, TAG_BASE ^ 28'h0E3_0000, 240, 1);
      end
      record_step("S2: ADD on P fills the window of every slice and leaves a clean copy in its cache line");
      set_l2(10, 40, 1, 4);
      for (int s = 0; s < 8; s++) begin
        push_operation(int'(next_sequence % 4), texel_p[s], OP_ADD, {4{32'h0000_0100}});
      end
      wait_idle("S2 P in the window");

      // Miss on Q, then misses until P is evicted
      record_step("S2: miss on Q of the same set and bank, then 52 misses with slow L2 reads, on every slice");
      set_l2(300, 350, 1, 4);
      for (int s = 0; s < 8; s++) begin
        watch_write_address[s] = texel_p[s];
        watch_read_address[s] = texel_q[s];
        watch_writes_during_read[s] = 0;
        load_check(int'(next_sequence % 4), texel_q[s]);
      end
      for (int k = 0; k < 52; k++) begin
        for (int s = 0; s < 8; s++) begin
          push_operation(int'(next_sequence % 4), texel_address(s, TAG_BASE ^ 28'h0E4_0000, k, k % 2), OP_ADD, {4{32'(k + 1)}});
        end
      end
      wait_idle("S2 misses");
      reached = 0;
      for (int s = 0; s < 8; s++) begin
        if (watch_writes_during_read[s] == 0) begin
          record_error($sformatf("S2: P of slice %0d was not written back to the L2 while the read of Q was outstanding", s));
        end else begin
          reached++;
        end
        watch_write_address[s] = '1;
        watch_read_address[s] = '1;
      end
      record_check($sformatf("S2: on %0d of 8 slices P left the window while the read of Q was outstanding and went to the L2", reached));

      // Read P after the refill of Q
      set_l2(10, 40, 1, 4);
      for (int s = 0; s < 8; s++) begin
        load_check(int'(next_sequence % 4), texel_p[s]);
        load_check(int'(next_sequence % 4), texel_q[s]);
      end
      wait_idle("S2 read back");
      record_check("S2: the LOAD of P after the refill of Q returned P's newest value on every slice");
    endtask

    // Last victim with an operation in execute
    task check_victim_in_execute();
      logic [39:0] texel_v [8];
      logic [127:0] history [8][$];
      int writes_before [8];
      int found;
      int reached;
      for (int s = 0; s < 8; s++) begin
        texel_v[s] = texel_address(s, TAG_BASE ^ 28'h0E5_0000, 241, 0);
        history[s].delete();
      end

      // Fill V, and give its line to W on odd slices
      record_step("S3: V in the window of every slice, its cache line taken by W on the odd slices");
      set_l2(10, 40, 1, 4);
      for (int s = 0; s < 8; s++) begin
        push_operation(int'(next_sequence % 4), texel_v[s], OP_ADD, {4{32'h0000_1000}});
      end
      wait_idle("S3 V in the window");
      for (int s = 1; s < 8; s += 2) begin
        load_check(int'(next_sequence % 4), texel_address(s, TAG_BASE ^ 28'h0E6_0000, 241, 0));
      end
      wait_idle("S3 W in the line");

      // Alternate ADD hits on V with misses. Once every other entry waits for its fill, the miss that
      // evicts V is followed at once by an ADD on V, whatever the window depth.
      record_step("S3: 52 pairs of an ADD hit on V and a miss on every slice, with slow L2 reads");
      set_l2(300, 350, 1, 4);
      for (int s = 0; s < 8; s++) begin
        writes_before[s] = l2_write_count.exists(texel_v[s]) ? l2_write_count[texel_v[s]] : 0;
        history[s].push_back(reference_read(texel_v[s]));
      end
      for (int k = 0; k < 52; k++) begin
        for (int s = 0; s < 8; s++) begin
          push_operation(int'(next_sequence % 4), texel_v[s], OP_ADD, {4{32'(k + 1)}});
          history[s].push_back(reference_read(texel_v[s]));
        end
        for (int s = 0; s < 8; s++) begin
          load_check(int'(next_sequence % 4), texel_address(s, TAG_BASE ^ 28'h0E7_0000, 64 + k, k % 2));
        end
      end
      wait_idle("S3 pairs");

      // Check the write-backs of V
      reached = 0;
      for (int s = 1; s < 8; s += 2) begin
        if (!l2_write_count.exists(texel_v[s]) || l2_write_count[texel_v[s]] == writes_before[s]) begin
          record_error($sformatf("S3: V of slice %0d was never evicted, so the case of V as the only victim was not reached", s));
          continue;
        end
        found = -1;
        foreach (history[s][i]) begin
          if (found < 0 && history[s][i] == l2_first_write[texel_v[s]]) begin
            found = i;
          end
        end
        if (found < 0) begin
          record_error($sformatf("S3: the first write-back of V on slice %0d carried %032h, which no prefix of its ADDs gives", s, l2_first_write[texel_v[s]]));
        end else begin
          reached++;
          record_check($sformatf("S3: V of slice %0d was evicted between its ADDs holding the first %0d of 52", s, found));
        end
      end

      // Read V back
      set_l2(10, 40, 1, 4);
      for (int s = 0; s < 8; s++) begin
        load_check(int'(next_sequence % 4), texel_v[s]);
      end
      wait_idle("S3 read back");
      record_check($sformatf("S3: every ADD on V was kept on all eight slices, %0d of 4 evictions seen on the L2", reached));
    endtask

    // Two refills of one empty set, answered in either order
    task check_set_refills();
      logic [39:0] texel_a;
      logic [39:0] texel_c;
      logic [39:0] texel_d;
      logic [39:0] held;
      logic [39:0] other;
      logic [127:0] value;
      bit overlapped;
      set_l2(4, 8, 1, 4);
      for (int variant = 0; variant < 2; variant++) begin
        texel_a = texel_address(0, TAG_BASE ^ 28'h0B0_0001, 5 + variant, 0);
        texel_c = texel_address(0, TAG_BASE ^ 28'h0B0_0002, 5 + variant, 1);
        texel_d = texel_address(0, TAG_BASE ^ 28'h0B0_0001, 5 + variant, 1);
        held = (variant == 0) ? texel_a : texel_c;
        other = (variant == 0) ? texel_c : texel_a;
        record_step($sformatf("REFILL_CHECKS_SET: LOAD A and LOAD C on empty set %0d of slice 0 with the read of %s held, then LOAD D under A's tag in C's bank",
                              5 + variant, (variant == 0) ? "A" : "C"));

        // Give D an L2 value that differs from C's
        value = ~l2_read_memory(texel_c);
        l2_memory[texel_d] = value;
        reference_memory[texel_d] = value;

        // Hold one read for 100 cycles
        l2_hold[held] = 1;
        l2_answer_edge.delete(texel_a);
        l2_answer_edge.delete(texel_c);
        l2_read_edge.delete(texel_a);
        l2_read_edge.delete(texel_c);
        load_check(int'(next_sequence % 4), texel_a);
        load_check(int'(next_sequence % 4), texel_c);
        wait_core(100);
        l2_hold.delete(held);
        wait_idle("REFILL_CHECKS_SET refills");
        if (!l2_answer_edge.exists(texel_a) || !l2_answer_edge.exists(texel_c)) begin
          record_error("REFILL_CHECKS_SET: the reads of A and C did not both reach the L2");
        end else begin
          overlapped = l2_read_edge[texel_c] < l2_answer_edge[texel_a] && l2_read_edge[texel_a] < l2_answer_edge[texel_c];
          record_check($sformatf("REFILL_CHECKS_SET: refill of C %0d cycles after the refill of A, %s",
                                 l2_answer_edge[texel_c] - l2_answer_edge[texel_a],
                                 overlapped ? "both reads were in flight at once" : "the second read waited for the first refill"));
        end
        load_check(int'(next_sequence % 4), texel_d);
        wait_idle("REFILL_CHECKS_SET load D");
        record_check("REFILL_CHECKS_SET: LOAD D returned D's own L2 value");
      end
    endtask

    // Evict the window of slice 0 with LOADs of 48 texels in separate sets
    task push_evictors(input logic [27:0] tag);
      for (int k = 0; k < 48; k++) begin
        load_check(k % 4, texel_address(0, tag, 160 + k, 0));
      end
    endtask

    // Window victims of a set that another tag has refilled or is refilling
    task check_victims_of_a_set();
      logic [39:0] texel_a;
      logic [39:0] texel_b;
      int writes_before;
      set_l2(10, 40, 1, 4);

      // Dirty A evicted after B took its line
      texel_a = texel_address(0, TAG_BASE ^ 28'h0B0_0011, 7, 0);
      texel_b = texel_address(0, TAG_BASE ^ 28'h0B0_0012, 7, 0);
      record_step("VICTIM_CHECKS_TAG: ADD A, LOAD B and ADD B of the same set and bank on slice 0, then evict A");
      push_operation(0, texel_a, OP_ADD, {4{32'h0000_0A01}});
      wait_idle("VICTIM_CHECKS_TAG A");
      load_check(1, texel_b);
      push_operation(2, texel_b, OP_ADD, {4{32'h0000_0B01}});
      wait_idle("VICTIM_CHECKS_TAG B");
      writes_before = l2_write_count.exists(texel_a) ? l2_write_count[texel_a] : 0;
      push_evictors(TAG_BASE ^ 28'h0B0_0013);
      wait_idle("VICTIM_CHECKS_TAG evict A");
      if (!l2_write_count.exists(texel_a) || l2_write_count[texel_a] == writes_before) begin
        record_error($sformatf("VICTIM_CHECKS_TAG: dirty A (%010h) left the window while its line held B, without a write to the L2", texel_a));
      end else begin
        record_check("VICTIM_CHECKS_TAG: A left the window while its line held B and was written to the L2");
      end
      load_check(3, texel_a);
      load_check(0, texel_b);
      wait_idle("VICTIM_CHECKS_TAG read back");
      record_check("VICTIM_CHECKS_TAG: A and B each returned its own ADD");

      // Dirty A evicted while B's read is held
      texel_a = texel_address(0, TAG_BASE ^ 28'h0B0_0021, 8, 0);
      texel_b = texel_address(0, TAG_BASE ^ 28'h0B0_0022, 8, 0);
      record_step("MISS_INVALIDATES_SET: ADD A and LOAD B back to back on a cold set of slice 0, B's read held while A is evicted");
      l2_hold[texel_b] = 1;
      watch_write_address[0] = texel_a;
      watch_read_address[0] = texel_b;
      watch_writes_during_read[0] = 0;
      push_operation(1, texel_a, OP_ADD, {4{32'h0000_0A02}});
      load_check(2, texel_b);
      while (!l2_address_busy[0].exists(texel_b) && pending_total() + outstanding_count > 0) begin
        @(posedge clk_core);
      end
      push_evictors(TAG_BASE ^ 28'h0B0_0023);
      while (pending_total() > 0 || outstanding_count > 1) begin
        @(posedge clk_core);
      end
      wait_core(40);
      if (watch_writes_during_read[0] == 0) begin
        record_error($sformatf("MISS_INVALIDATES_SET: A (%010h) was not written to the L2 while the read of B was held", texel_a));
      end else begin
        record_check("MISS_INVALIDATES_SET: A left the window while B's read was held and went to the L2");
      end
      watch_write_address[0] = '1;
      watch_read_address[0] = '1;
      l2_hold.delete(texel_b);
      wait_idle("MISS_INVALIDATES_SET release B");
      load_check(3, texel_a);
      wait_idle("MISS_INVALIDATES_SET read back");
      record_check("MISS_INVALIDATES_SET: the LOAD of A after B's refill returned A's ADD");
    endtask

    // Last victim with an operation waiting for its response slot
    task check_victim_waiting_for_response();
      logic [39:0] texel_v [2];
      logic [127:0] history [2][$];
      int slices [2];
      int writes_before [2];
      int found;
      slices = '{1, 5};
      for (int i = 0; i < 2; i++) begin
        texel_v[i] = texel_address(slices[i], TAG_BASE ^ 28'h0B9_0000, 242, 0);
        history[i].delete();
      end
      record_step("BUSY_ENTRY_NEVER_VICTIM: V in the window of slices 1 and 5, its cache line taken by W");
      set_l2(10, 40, 1, 4);
      for (int i = 0; i < 2; i++) begin
        push_operation(0, texel_v[i], OP_ADD, {4{32'h0000_2000}});
      end
      wait_idle("BUSY_ENTRY_NEVER_VICTIM V in the window");
      for (int i = 0; i < 2; i++) begin
        load_check(1 + i, texel_address(slices[i], TAG_BASE ^ 28'h0BA_0000, 242, 0));
      end
      wait_idle("BUSY_ENTRY_NEVER_VICTIM W in the line");

      // Answer the ADDs on V on port 0, whose ready is low most of the time, so the ADD ahead of the
      // miss that must take V usually waits in execute for a response slot.
      record_step("BUSY_ENTRY_NEVER_VICTIM: 56 pairs of an ADD on V answered on port 0 and a miss, port 0 ready low half the time in stretches of up to 12 cycles, slow L2 reads");
      set_l2(500, 550, 1, 4);
      set_ready(0, 50, 12, 4);
      for (int i = 0; i < 2; i++) begin
        writes_before[i] = l2_write_count.exists(texel_v[i]) ? l2_write_count[texel_v[i]] : 0;
        history[i].push_back(reference_read(texel_v[i]));
        watch_write_address[6 + i] = texel_v[i];
        watch_stall_port[6 + i] = 0;
        watch_writes_during_stall[6 + i] = 0;
      end
      for (int k = 0; k < 56; k++) begin
        for (int i = 0; i < 2; i++) begin
          push_operation(0, texel_v[i], OP_ADD, {4{32'(k + 1)}});
          history[i].push_back(reference_read(texel_v[i]));
        end
        for (int i = 0; i < 2; i++) begin
          load_check(1 + (k + i) % 3, texel_address(slices[i], TAG_BASE ^ 28'h0BB_0000, 64 + k, k % 2));
        end
      end
      wait_idle("BUSY_ENTRY_NEVER_VICTIM pairs");
      set_ready(0, 0, 1, 100);

      // Check the write-backs of V
      for (int i = 0; i < 2; i++) begin
        watch_write_address[6 + i] = '1;
        watch_stall_port[6 + i] = -1;
        if (!l2_write_count.exists(texel_v[i]) || l2_write_count[texel_v[i]] == writes_before[i]) begin
          record_error($sformatf("BUSY_ENTRY_NEVER_VICTIM: V of slice %0d was never evicted, so the case of V as the only victim was not reached", slices[i]));
          continue;
        end
        found = -1;
        foreach (history[i][j]) begin
          if (found < 0 && history[i][j] == l2_first_write[texel_v[i]]) begin
            found = j;
          end
        end
        if (found < 0) begin
          record_error($sformatf("BUSY_ENTRY_NEVER_VICTIM: the first write-back of V on slice %0d carried %032h, which no prefix of its ADDs gives", slices[i], l2_first_write[texel_v[i]]));
        end else if (watch_writes_during_stall[6 + i] == 0) begin
          record_error($sformatf("BUSY_ENTRY_NEVER_VICTIM: V of slice %0d was never written to the L2 within 20 cycles of port 0 holding a response back", slices[i]));
        end else begin
          record_check($sformatf("BUSY_ENTRY_NEVER_VICTIM: V of slice %0d was evicted holding the first %0d of 56 ADDs, within 20 cycles of port 0 holding a response back", slices[i], found));
        end
      end

      // Read V back
      set_l2(10, 40, 1, 4);
      for (int i = 0; i < 2; i++) begin
        load_check(3, texel_v[i]);
      end
      wait_idle("BUSY_ENTRY_NEVER_VICTIM read back");
      record_check("BUSY_ENTRY_NEVER_VICTIM: every ADD on V was kept on slices 1 and 5");
    endtask

    // LOAD alone on a texel that the window should hold
    task load_window_hit(input int port, input logic [39:0] address, input string label, inout int peak);
      load_check(port, address);
      wait_idle(label);
      if (last_latency[port] > peak) begin
        peak = last_latency[port];
      end
      if (last_latency[port] > HIT_LATENCY_GOAL) begin
        record_error($sformatf("%s: LOAD of %010h answered %0d cycles after its transfer, over the %0d of a window hit, so the window did not hold it",
                               label, address, last_latency[port], HIT_LATENCY_GOAL));
      end
    endtask

    // Least recently used victim of a full window
    // Slice 2 is empty at the start of the run. Its window takes one cold texel for each entry, and LOADs in a
    // fixed order then set their recency. Each texel must then hit the window alone, and each new texel must
    // evict the least recently used one, so the next oldest still hits. The new texels follow idle gaps of
    // zero to three cycles, so that the allocation falls on both phases of a victim choice that alternates
    // while the slice is idle.
    task check_window_order();
      logic [39:0] order [$];
      logic [39:0] address;
      int peak;
      int errors_before;
      set_l2(10, 40, 1, 4);
      peak = 0;
      errors_before = error_count;
      record_step($sformatf("window order: %0d cold texels fill the window of slice 2, then one LOAD of each sets their recency", WINDOW_DEPTH));
      for (int k = 0; k < WINDOW_DEPTH; k++) begin
        address = texel_address(2, TAG_BASE ^ 28'h0B7_0000, 32 + k, k % 2);
        push_operation(k % 4, address, OP_ADD, {4{32'(k + 1)}});
        order.push_back(address);
      end
      wait_idle("window order fill");
      foreach (order[k]) begin
        load_check(k % 4, order[k]);
      end
      wait_idle("window order recency");

      // Every texel of the full window
      record_step($sformatf("window order: each of the %0d texels loaded alone, oldest first, hits the window", WINDOW_DEPTH));
      foreach (order[k]) begin
        load_window_hit(k % 4, order[k], "window order, full window", peak);
      end

      // New texels after idle gaps
      for (int round = 0; round < 4; round++) begin
        address = texel_address(2, TAG_BASE ^ 28'h0B7_0000, 64 + round, round % 2);
        wait_core(round);
        push_operation(round % 4, address, OP_ADD, {4{32'h0000_0100}});
        wait_idle("window order new texel");
        void'(order.pop_front());
        order.push_back(address);
        load_window_hit((round + 1) % 4, order[0], $sformatf("window order, next oldest after new texel %0d", round), peak);
        order.push_back(order.pop_front());
      end
      if (error_count == errors_before) begin
        record_check($sformatf("window order: the window held %0d texels, and each new texel evicted the least recently used one (LOADs answered in at most %0d cycles)",
                               WINDOW_DEPTH, peak));
      end
    endtask

    // Write-backs into the bank that every lookup reads
    // Slice 3 cycles ADDs over 64 cached texels of bank 0 at one per cycle. Each misses the window, hits its
    // cache line and evicts a dirty texel of another bank-0 line, whose write-back waits while a lookup reads
    // bank 0 in every cycle. The write-back buffer fills with bank-0 lines only, so each forced write-back
    // takes bank 0 in a cycle of its own and the lookup into bank 0 waits for the next cycle. With 64 texels a
    // texel comes back long after its write-back has left, so no lookup meets its own line in the buffer.
    // Every ADD's response carries the value that its lookup read from the bank, and the run's final flush
    // compares the texels' L2 values.
    task check_bank_writeback_stream();
      logic [39:0] texels [64];
      int errors_before;
      errors_before = error_count;
      for (int i = 0; i < 64; i++) begin
        texels[i] = texel_address(3, TAG_BASE ^ 28'h0E1_0000, 64 + i, 0);
      end
      record_step("bank write-backs: ADD on 64 texels of bank 0 of slice 3, filling their cache lines");
      for (int i = 0; i < 64; i++) begin
        push_touch(i % 4, texels[i], OP_ADD);
      end
      wait_idle("bank write-backs: fills");
      record_step("bank write-backs: 128 ADDs at one per cycle over the 64 texels, each a cache hit in bank 0 with a dirty bank-0 victim");
      for (int k = 0; k < 128; k++) begin
        push_touch(k % 4, texels[k % 64], OP_ADD);
      end
      wait_idle("bank write-backs: stream");
      if (error_count == errors_before) begin
        record_check("bank write-backs: every response of the stream matched the reference");
      end
    endtask

    // Evictions racing requests, back-to-back misses and shared sets
    task test_eviction();
      int slice;
      int depth;
      int fresh;
      logic [39:0] victim;
      logic [39:0] novel;
      logic [39:0] texel_x;
      logic [39:0] texel_y;
      logic [39:0] texel_z;
      logic [39:0] texel_w;
      logic [39:0] texel_v;
      int writes_before;
      watchdog_edges = 60000;
      ring_foreign_percent = 5;
      set_l2(10, 40, 1, 4);
      slice = 5;
      fresh = 0;

      // Victim order of a full window on slice 2
      check_window_order();

      // Cases on empty sets of slice 0
      check_set_refills();
      check_victims_of_a_set();

      // Fill the window of one slice with dirty texels
      for (int k = 0; k < 64; k++) begin
        push_touch(k % 4, filler_texel(slice, k), OP_ADD);
      end
      wait_idle("fill");

      // Race new misses against the likely victims of a window of 24, 32 or 48 entries
      for (int round = 0; round < 60; round++) begin
        case (round % 3)
          0: depth = 32;
          1: depth = 24;
          default: depth = 48;
        endcase
        victim = recent_texels[(recent_texels.size() >= depth) ? recent_texels.size() - depth : 0];
        novel = texel_address(slice, TAG_BASE ^ 28'h0C0_0000, 60 + fresh / 2, fresh % 2);
        fresh++;
        case ($urandom_range(0, 4))
          0: begin
            push_touch(int'(next_sequence % 4), novel, OP_ADD);
            push_touch(int'(next_sequence % 4), victim, OP_XOR);
          end
          1: begin
            push_touch(int'(next_sequence % 4), victim, OP_ADD);
            push_touch(int'(next_sequence % 4), novel, OP_SMAX);
          end
          2: begin
            push_touch(int'(next_sequence % 4), novel, OP_ADD);
            push_touch(int'(next_sequence % 4), novel, OP_ADD);
            push_touch(int'(next_sequence % 4), victim, OP_LOAD);
          end
          3: begin
            for (int i = 0; i < 4; i++) begin
              push_touch(i, novel, (i == 3) ? OP_LOAD : OP_ADD);
            end
          end
          default: begin
            push_touch(int'(next_sequence % 4), novel, OP_OR);
            push_random(int'(next_sequence % 4), window_texel((slice + 1) % 8, 0), 0);
            push_touch(int'(next_sequence % 4), victim, OP_ADD);
          end
        endcase
        if (round % 10 == 9) begin
          wait_idle("race rounds");
        end
      end
      wait_idle("races");
      record_check("60 rounds of misses racing requests to the likely victims completed");

      // Back-to-back misses on one texel with a full window
      for (int k = 0; k < 8; k++) begin
        novel = texel_address(slice, TAG_BASE ^ 28'h0D0_0000, 70 + k, 0);
        push_touch(0, novel, OP_ADD);
        push_touch(1, novel, OP_ADD);
        push_touch(2, novel, OP_CMPXCHG);
        push_touch(3, novel, OP_LOAD);
      end
      wait_idle("back-to-back misses");
      record_check("back-to-back misses on one texel with a full window completed");

      // Two texels that share a set and a bank
      texel_x = texel_address(slice, TAG_BASE, 200, 1);
      texel_y = texel_address(slice, TAG_BASE ^ 28'h800_0001, 200, 1);
      texel_z = texel_address(slice, TAG_BASE, 200, 0);
      push_touch(0, texel_x, OP_ADD);
      push_touch(1, texel_x, OP_ADD);
      push_touch(2, texel_y, OP_ADD);
      push_touch(3, texel_z, OP_ADD);
      wait_idle("shared set");
      for (int k = 0; k < 64; k++) begin
        push_touch(k % 4, filler_texel(slice, k), OP_ADD);
      end
      push_touch(0, texel_x, OP_LOAD);
      push_touch(1, texel_y, OP_LOAD);
      push_touch(2, texel_x, OP_ADD);
      push_touch(3, texel_y, OP_ADD);
      wait_idle("shared set reload");
      for (int k = 0; k < 64; k++) begin
        push_touch(k % 4, filler_texel(slice, k), OP_XOR);
      end
      push_touch(0, texel_x, OP_ADD);
      push_touch(1, texel_y, OP_ADD);
      push_touch(2, texel_x, OP_ADD);
      push_touch(3, texel_y, OP_ADD);
      push_touch(0, texel_z, OP_ADD);
      wait_idle("shared set race");
      record_check("two texels of one set and bank kept their updates through window and cache evictions");

      // Dirty texel evicted to the cache, reloaded by a LOAD, then displaced from the cache
      texel_w = texel_address(slice, TAG_BASE, 210, 0);
      texel_v = texel_address(slice, TAG_BASE ^ 28'h400_0010, 210, 0);
      record_step("dirty reload: ADD on W, then evict W from the window into its bank");
      push_touch(0, texel_w, OP_ADD);
      wait_idle("dirty w");
      for (int k = 0; k < 64; k++) begin
        push_touch(k % 4, filler_texel(slice, k), OP_ADD);
      end
      wait_idle("w evicted to the cache");
      record_step("dirty reload: LOAD refills W into the window, then V of the same set and bank takes the cache line");
      push_touch(1, texel_w, OP_LOAD);
      wait_idle("w reloaded");
      push_touch(2, texel_v, OP_ADD);
      wait_idle("v displaced w from the cache");
      writes_before = l2_write_count.exists(texel_w) ? l2_write_count[texel_w] : 0;
      record_step("dirty reload: evict W from the window while its line holds V");
      for (int k = 0; k < 64; k++) begin
        push_touch(k % 4, filler_texel(slice, k), OP_ADD);
      end
      wait_idle("w evicted from the window");
      if (!l2_write_count.exists(texel_w) || l2_write_count[texel_w] == writes_before) begin
        record_error($sformatf("dirty reload: W (%010h) left the window without a write-back to the L2, so its ADD was lost", texel_w));
      end else begin
        record_check("dirty reload: the window eviction of W wrote it back to the L2");
      end
      push_touch(3, texel_w, OP_LOAD);
      push_touch(0, texel_v, OP_LOAD);
      wait_idle("w and v read back");
      record_check("a dirty texel reloaded from the cache and displaced from it kept its update");

      // Pending refills and last victims
      check_refill_after_victim();
      check_victim_in_execute();
      check_victim_waiting_for_response();
      check_bank_writeback_stream();

      // Shared sets on every slice at once
      for (int round = 0; round < 2; round++) begin
        for (int s = 0; s < 8; s++) begin
          for (int t = 0; t < 4; t++) begin
            push_random($urandom_range(0, 3), texel_address(s, TAG_BASE ^ 28'(t << (7 * t)), 230, round % 2), 0);
          end
        end
        for (int k = 0; k < 48; k++) begin
          for (int s = 0; s < 8; s++) begin
            push_random(int'(next_sequence % 4), filler_texel(s, k), 0);
          end
        end
      end
      wait_idle("shared sets on every slice");
      record_check("set conflicts on every slice completed");
    endtask

    // One LOAD held behind two queued ADDs on a cold texel
    task run_fill_round(input int round, input int latency, input int delay, output int offset, output bit answered);
      logic [39:0] texel;
      int unsigned first;

      // Queue two ADDs behind the miss
      set_l2(latency, latency, 1, 4);
      texel = texel_address(round % 8, TAG_BASE ^ 28'h0B6_0000, 150 + round / 8, 0);
      port_hold[1] = 1;
      first = next_sequence;
      push_operation(0, texel, OP_ADD, {4{32'h0000_0010}});
      push_operation(0, texel, OP_ADD, {4{32'h0000_0200}});
      load_check(1, texel);

      // Release the LOAD after the delay
      wait_transferred(first + 1, "REPLAY_HOLDS_INPUT ADDs");
      wait_core(delay);
      port_hold[1] = 0;
      wait_idle("REPLAY_HOLDS_INPUT");

      // Measure from the fill
      answered = l2_answer_edge.exists(texel);
      if (!answered) begin
        record_error($sformatf("REPLAY_HOLDS_INPUT: no L2 read of the cold texel %010h", texel));
        offset = 0;
        return;
      end
      offset = int'(port_last_transfer_edge[1] - l2_answer_edge[texel]);
    endtask

    // LOAD arriving around the fill of a texel with queued ADDs
    // The fill moves by up to three cycles from round to round with the write-backs of each set, so a
    // fixed sweep can skip an offset. A missing offset is retried on fresh texels, first with the delay
    // of its nearest neighbour and then with the last delay corrected by the offset that it gave.
    task check_fill_under_select();
      int round;
      int offset;
      bit answered;
      int lowest;
      int highest;
      bit offset_seen [int];
      int offset_delay [int];
      int offset_latency [int];
      int wanted;
      int nearest;
      int target;
      int retry_delay;
      int retry_latency;
      int retries;
      int gaps;
      record_step("REPLAY_HOLDS_INPUT: two ADDs queue behind a miss, and a LOAD follows 0 to 23 cycles later, with the L2 answering in 1 and in 4 cycles");
      round = 0;
      lowest = 1000;
      highest = -1000;

      // Sweep the delay at both latencies
      for (int latency = 1; latency <= 4; latency += 3) begin
        for (int delay = 0; delay < 24; delay++) begin
          run_fill_round(round, latency, delay, offset, answered);
          round++;
          if (!answered) continue;
          offset_seen[offset] = 1;
          offset_delay[offset] = delay;
          offset_latency[offset] = latency;
          if (offset < lowest) lowest = offset;
          if (offset > highest) highest = offset;
        end
      end

      // Retry the missing offsets
      retries = 0;
      target = 1000;
      while (retries < FILL_RETRY_LIMIT) begin

        // Find the lowest missing offset
        wanted = 1000;
        for (int o = (lowest < -12) ? lowest : -12; o <= ((highest > 4) ? highest : 4); o++) begin
          if (!offset_seen.exists(o)) begin
            wanted = o;
            break;
          end
        end
        if (wanted == 1000) break;

        // Start from the nearest offset, or correct the last retry by its miss
        if (wanted != target) begin
          nearest = 1000;
          for (int distance = 1; distance < 64 && nearest == 1000; distance++) begin
            if (offset_seen.exists(wanted + distance) && offset_delay[wanted + distance] >= distance) begin
              nearest = wanted + distance;
            end else if (offset_seen.exists(wanted - distance)) begin
              nearest = wanted - distance;
            end
          end
          if (nearest == 1000) break;
          target = wanted;
          retry_delay = offset_delay[nearest] + wanted - nearest;
          retry_latency = offset_latency[nearest];
        end else begin
          retry_delay = retry_delay + wanted - offset;
          if (retry_delay < 0) retry_delay = 0;
        end

        // Retry on a fresh texel
        run_fill_round(round, retry_latency, retry_delay, offset, answered);
        round++;
        retries++;
        if (!answered) break;
        record_step($sformatf("REPLAY_HOLDS_INPUT: retry of offset %0d with a delay of %0d at latency %0d was taken at %0d", wanted, retry_delay, retry_latency, offset));
        offset_seen[offset] = 1;
        offset_delay[offset] = retry_delay;
        offset_latency[offset] = retry_latency;
        if (offset < lowest) lowest = offset;
        if (offset > highest) highest = offset;
      end

      // Check for gaps
      gaps = 0;
      for (int o = lowest; o <= highest; o++) begin
        if (!offset_seen.exists(o)) begin
          gaps++;
        end
      end
      if (lowest > -12 || highest < 4 || gaps > 0) begin
        record_error($sformatf("REPLAY_HOLDS_INPUT: the LOADs were taken from %0d to %0d cycles after the fill reached the block, with %0d offsets missing", lowest, highest, gaps));
      end else begin
        record_check($sformatf("REPLAY_HOLDS_INPUT: every LOAD returned both ADDs, taken at every offset from %0d to %0d cycles after the fill reached the block", lowest, highest));
      end
    endtask

    // Window hit behind a full wait queue
    // The miss and the operations behind it fill the 64 places of the queue exactly, so select stays free and
    // a LOAD of a texel in the window of the same slice is answered while the miss's read is held.
    task check_full_queue();
      logic [39:0] cold;
      logic [39:0] warm;
      int unsigned load_sequence;
      longint start;
      cold = texel_address(5, TAG_BASE ^ 28'h0FA_0000, 171, 1);
      warm = texel_address(5, TAG_BASE ^ 28'h0FA_0000, 172, 0);
      set_l2(10, 40, 1, 4);
      push_operation(0, warm, OP_ADD, {4{32'h0000_0007}});
      wait_idle("full queue warm");
      record_step($sformatf("full queue: %0d operations on a cold texel of slice 5 with its L2 read held, then a LOAD of a texel in the window of slice 5",
                            WAIT_QUEUE_DEPTH));
      l2_hold[cold] = 1;
      for (int j = 0; j < WAIT_QUEUE_DEPTH; j++) begin
        push_random(j % 4, cold, 0);
      end
      load_sequence = next_sequence;
      load_check(0, warm);

      // Wait for the LOAD with the read still held
      start = edge_number;
      while (!answered[load_sequence % SEQUENCE_RING] && edge_number - start < 1000) begin
        @(posedge clk_core);
      end
      if (!answered[load_sequence % SEQUENCE_RING]) begin
        record_error($sformatf("full queue: the LOAD of the window texel waited %0d cycles behind %0d operations on a held miss, so the wait queue held fewer",
                               edge_number - start, WAIT_QUEUE_DEPTH));
      end else begin
        record_check($sformatf("full queue: the LOAD of the window texel came back %0d cycles after the operations were offered, with the queue full and the read held",
                               edge_number - start));
      end
      l2_hold.delete(cold);
      wait_idle("full queue release");
      record_check("full queue: the queued operations replayed after the read was released");
    endtask

    // Same-texel stream from a cold texel
    task test_hot_texel();
      int rate;
      logic [39:0] hot;
      watchdog_edges = 60000;
      ring_foreign_percent = 5;

      // Stream on a texel that misses in the L2
      set_l2(250, 300, 1, 4);
      hot = texel_address(3, TAG_BASE ^ 28'h0E0_0000, 77, 1);
      push_stream(1800, hot);
      measure_rate(800, 600, "same-texel stream from a cold texel, after the fill", rate);
      $display("FIGURE hot_texel_ops_per_kcycle %0d", rate);
      if (rate < SAME_TEXEL_GOAL) begin
        record_error($sformatf("a texel that started cold reaches %0d operations per 1000 cycles, not one per cycle", rate));
      end else begin
        record_check("the cold texel returned to one operation per cycle");
      end
      wait_idle("cold stream");

      // Queue chains on every slice
      record_step("R6: 36 rounds of cold texels on all eight slices, every fourth round with a chain of 20 operations behind the miss");
      set_l2(60, 100, 1, 4);
      for (int round = 0; round < 36; round++) begin
        for (int j = 0; j < ((round % 4 == 3) ? 20 : 3); j++) begin
          for (int s = 0; s < 8; s++) begin
            push_random(int'(next_sequence % 4), texel_address(s, TAG_BASE ^ 28'h0F8_0000, 128 + round, round % 2), 0);
          end
        end
      end
      wait_idle("queue chains on every slice");
      record_step("R6: 70 operations behind one slow miss on every slice, which fills every wait queue");
      set_l2(250, 300, 1, 4);
      for (int j = 0; j < 70; j++) begin
        for (int s = 0; s < 8; s++) begin
          push_random(int'(next_sequence % 4), texel_address(s, TAG_BASE ^ 28'h0F9_0000, 170, s % 2), 0);
        end
      end
      wait_idle("full queues on every slice");
      set_l2(60, 100, 1, 4);
      record_check("R6: queued operations on every slice replayed in ticket order");

      // Full wait queue beside a window hit
      check_full_queue();

      // Cold stream on one slice while the other slices work
      set_l2(100, 200, 1, 4);
      hot = texel_address(6, TAG_BASE ^ 28'h0E0_0000, 78, 0);
      for (int i = 0; i < 1200; i++) begin
        if (i % 3 == 0) begin
          push_random(int'(next_sequence % 4), hot, 0);
        end else begin
          push_random(int'(next_sequence % 4), window_texel(i % 6, i % 16), 0);
        end
      end
      wait_idle("cold stream with other traffic");
      record_check("cold stream beside other traffic completed");

      // Stream on a texel held in the cache
      set_l2(10, 40, 1, 4);
      hot = texel_address(3, TAG_BASE ^ 28'h0E0_0000, 79, 0);
      push_operation(0, hot, OP_ADD, {4{32'h5}});
      wait_idle("warm");
      push_fillers(3);
      wait_idle("hot texel evicted to the cache");
      push_stream(800, hot);
      measure_rate(100, 400, "same-texel stream from a texel in the cache", rate);
      if (rate < SAME_TEXEL_GOAL) begin
        record_error($sformatf("a texel that started in the cache reaches %0d operations per 1000 cycles, not one per cycle", rate));
      end
      wait_idle("cached stream");

      // Hot texel between misses that evict its neighbours
      hot = texel_address(3, TAG_BASE ^ 28'h0E0_0000, 79, 0);
      for (int i = 0; i < 60; i++) begin
        push_random(int'(next_sequence % 4), hot, 0);
        push_random(int'(next_sequence % 4), texel_address(3, TAG_BASE ^ 28'h0F0_0000, 100 + i / 2, i % 2), 0);
      end
      wait_idle("hot texel among evictions");
      record_check("hot texel among evictions completed");

      // Fill landing between match and execute
      check_fill_under_select();
    endtask

    // Flush started while a head waits for an older ticket on another port
    task check_flush_with_waiting_head();
      logic [39:0] texel;
      logic [127:0] older_value;
      logic [127:0] newer_value;
      logic [127:0] seen;
      logic [127:0] wanted;
      logic [31:0] answer;
      logic failed;
      bit lost;
      int number;
      int unsigned first;
      int offset;
      int stop_delay;
      int applied;
      int deferred;
      longint closest;
      longint submit_edge;
      texel = texel_address(2, TAG_BASE ^ 28'h0B5_0000, 33, 1);
      record_step("FLUSH_DISPATCHES_DUE_HEADS: ticket n+1 waits at the head of port 0 while ticket n on port 1 meets the start of a flush, 4 timings");
      stop_delay = 0;
      applied = 0;
      deferred = 0;
      closest = 1000;
      for (int round = 0; round < 4; round++) begin
        // Present n+1 first, and hold n back
        port_hold[1] = 1;
        first = next_sequence;
        older_value = reference_read(texel);
        push_operation(1, texel, OP_ADD, {4{32'(round + 1)}});
        push_operation(0, texel, OP_ADD, {4{32'h0000_0100}});
        newer_value = reference_read(texel);
        wait_transferred(first + 1, "FLUSH_DISPATCHES_DUE_HEADS head of port 0");
        wait_core(4);

        // Start the flush and let n go at an offset around the stop of the request ports
        @(posedge clk_ring);
        stop_seen = 0;
        stop_watch = 1;
        ring_submit(1'b1, REG_CONTROL, 32'h1, 0, number);
        submit_edge = edge_number;
        offset = (round == 0) ? 80 : stop_delay - 4 + round;
        wait_core(offset);
        port_hold[1] = 0;
        ring_wait(number, answer, failed, lost);
        if (failed || lost) begin
          record_error($sformatf("FLUSH_DISPATCHES_DUE_HEADS: the flush write answered error %0d lost %0d", failed, lost));
        end
        flush_wait("FLUSH_DISPATCHES_DUE_HEADS flush");
        stop_watch = 0;
        if (!stop_seen) begin
          record_error("FLUSH_DISPATCHES_DUE_HEADS: the request ports never stopped for the flush");
          continue;
        end
        if (round == 0) begin
          stop_delay = int'(stop_edge - submit_edge);
          record_step($sformatf("FLUSH_DISPATCHES_DUE_HEADS: the request ports stopped %0d cycles after the flush write was queued", stop_delay));
        end

        // The L2 holds every ticket older than the stop
        wanted = (stop_sequence > first) ? newer_value : older_value;
        seen = l2_read_memory(texel);
        if (seen !== wanted) begin
          record_error($sformatf("FLUSH_DISPATCHES_DUE_HEADS round %0d: the flush stopped at ticket %0d and the L2 holds %032h, wanted %032h", round, stop_sequence % 4096, seen, wanted));
        end else if (stop_sequence > first) begin
          record_step($sformatf("FLUSH_DISPATCHES_DUE_HEADS round %0d: n taken %0d cycles before the ports stopped, applied before the flush ended", round, stop_edge - port_last_transfer_edge[1]));
          applied++;
          if (stop_edge - port_last_transfer_edge[1] < closest) begin
            closest = stop_edge - port_last_transfer_edge[1];
          end
        end else begin
          record_step($sformatf("FLUSH_DISPATCHES_DUE_HEADS round %0d: n presented %0d cycles after the flush write, after the ports stopped, applied after the flush", round, offset));
          deferred++;
        end
        wait_idle("FLUSH_DISPATCHES_DUE_HEADS tickets after the flush");
      end
      if (applied == 0 || deferred == 0 || closest > 3) begin
        record_error($sformatf("FLUSH_DISPATCHES_DUE_HEADS: %0d rounds with n taken before the stop (nearest %0d cycles), %0d with n after it, so the flush start was not met",
                               applied, closest, deferred));
      end else begin
        record_check($sformatf("FLUSH_DISPATCHES_DUE_HEADS: n taken before the stop in %0d rounds (the last %0d cycles before it) and after it in %0d, every flush ended with the ticket-ordered value",
                               applied, closest, deferred));
      end
    endtask

    // Flush, another agent's writes, and a flush under traffic
    task test_flush();
      int unsigned stop_ticket;
      logic [39:0] address;
      logic [127:0] value;
      int written;
      logic [39:0] texels [5];
      string places [5];
      int reads_before [5];
      watchdog_edges = 60000;
      ring_foreign_percent = 5;
      set_l2(20, 60, 1, 4);

      // Place clean and dirty texels
      for (int i = 0; i < 5; i++) begin
        texels[i] = texel_address(6, TAG_BASE ^ 28'h0A1_0000, 180 + i, i % 2);
      end
      places = '{"clean in the window", "clean in the cache", "dirty in the window", "dirty in the cache", "dirty in the window after a fill from a dirty line"};
      record_step("S1: place texels clean and dirty in the window and in the cache of slice 6");
      load_check(0, texels[1]);
      push_operation(1, texels[3], OP_ADD, {4{32'h0101_0101}});
      push_operation(2, texels[4], OP_ADD, {4{32'h0202_0202}});
      wait_idle("S1 texels for the cache");

      // Hold texels in windows and caches
      push_fillers(6);
      push_mixed(200, 0);
      wait_idle("phase A");
      record_step("S4: an ADD on a texel whose cache line is dirty moves the write-back duty into the window");
      load_check(3, texels[0]);
      push_operation(0, texels[2], OP_ADD, {4{32'h0303_0303}});
      push_operation(1, texels[4], OP_ADD, {4{32'h0404_0404}});
      wait_idle("S1 texels in the window");
      flush_block("flush A");
      compare_memory("flush A", 0);
      ring_expect(1'b0, REG_NEXT_TICKET, 32'h0, {20'h0, next_sequence[11:0]}, 1'b0, "after flush A");

      // Rewrite the five texels in the L2
      for (int i = 0; i < 5; i++) begin
        value = {$urandom(), $urandom(), $urandom(), $urandom()};
        l2_memory[texels[i]] = value;
        reference_memory[texels[i]] = value;
        reads_before[i] = l2_read_count.exists(texels[i]) ? l2_read_count[texels[i]] : 0;
      end

      // Rewrite every updated texel
      written = 0;
      foreach (reference_memory[a]) begin
        value = {$urandom(), $urandom(), $urandom(), $urandom()};
        l2_memory[a] = value;
        reference_memory[a] = value;
        written++;
      end
      record_check($sformatf("another agent wrote %0d texels in the L2 after the flush", written));
      record_step("S1: another agent wrote the five texels in the L2 after the flush");
      for (int i = 0; i < 5; i++) begin
        load_check(i % 4, texels[i]);
        push_operation((i + 1) % 4, texels[i], OP_ADD, {4{32'h1}});
      end
      wait_idle("S1 read after the flush");
      for (int i = 0; i < 5; i++) begin
        if (!l2_read_count.exists(texels[i]) || l2_read_count[texels[i]] != reads_before[i] + 1) begin
          record_error($sformatf("S1: texel %0d (%s before the flush) was read %0d times from the L2 after the flush, not once",
                                 i, places[i], l2_read_count.exists(texels[i]) ? l2_read_count[texels[i]] - reads_before[i] : 0));
        end
      end
      record_check("S1: the first operation after the flush on each texel read the L2 again and saw the other agent's value");

      // Operate on the rewritten texels
      foreach (reference_memory[a]) begin
        if ($urandom_range(0, 1) == 0) begin
          push_operation(int'(next_sequence % 4), a, OP_LOAD, '0);
        end else begin
          push_random(int'(next_sequence % 4), a, 0);
        end
      end
      wait_idle("phase B");
      record_check("every operation after the flush saw the other agent's values");

      // Flush with operations in flight and a later ticket held back
      set_l2(200, 300, 100, 150);
      for (int i = 0; i < 48; i++) begin
        push_random(int'(next_sequence % 4), texel_address(i % 8, TAG_BASE ^ 28'h0B0_0000, i, 1), 0);
      end
      push_mixed(100, 0);
      reference_snapshot = reference_memory;
      stop_ticket = next_sequence;
      while (oldest_untransferred != stop_ticket) begin
        @(posedge clk_core);
      end
      port_hold = 4'b0001;
      push_random(0, window_texel(0, 7), 0);
      for (int i = 1; i < 8; i++) begin
        push_random(1 + i % 3, window_texel(i, 7), 0);
      end
      wait_core(10);
      flush_start();
      ring_expect(1'b1, REG_CONTROL, 32'h1, 32'h1, 1'b0, "flush while a flush runs");
      ring_expect(1'b0, REG_CONTROL, 32'h0, 32'h1, 1'b0, "flush running");
      ring_expect(1'b0, REG_STATUS, 32'h0, 32'h0, 1'b0, "flush running");
      flush_wait("flush with traffic");
      compare_memory("flush with traffic, ticket held back", 1);
      ring_expect(1'b0, REG_NEXT_TICKET, 32'h0, {20'h0, stop_ticket[11:0]}, 1'b0, "flush stopped at the held ticket");
      port_hold = 4'b0000;
      wait_idle("held tickets");
      if (l2_credit_peak[0] != L2_REQUEST_CREDITS || l2_credit_peak[1] != L2_REQUEST_CREDITS) begin
        record_error($sformatf("with slow L2 credits the block used at most %0d and %0d of its %0d request credits",
                               l2_credit_peak[0], l2_credit_peak[1], L2_REQUEST_CREDITS));
      end else begin
        record_check($sformatf("with slow L2 credits the block used all %0d request credits of each port", L2_REQUEST_CREDITS));
      end
      set_l2(20, 60, 1, 4);
      flush_block("flush C");
      compare_memory("flush C", 0);
      check_flush_with_waiting_head();

      // Reset the core while a flush runs
      for (int i = 0; i < 200; i++) begin
        address = texel_address(i % 8, TAG_BASE ^ 28'h0D0_0000, i / 8, (i / 4) % 2);
        push_random(int'(next_sequence % 4), address, 0);
      end
      wait_idle("dirty texels");
      set_l2(20, 60, 300, 500);
      flush_start();
      ring_expect(1'b0, REG_CONTROL, 32'h0, 32'h1, 1'b0, "flush running before the core reset");
      core_reset_pulse(20);
      set_l2(20, 60, 1, 4);
      ring_expect(1'b0, REG_CONTROL, 32'h0, 32'h0, 1'b0, "core reset abandoned the flush");
      ring_expect(1'b0, REG_STATUS, 32'h0, 32'h0, 1'b0, "core reset abandoned the flush");
      for (int i = 0; i < 200; i++) begin
        push_random(int'(next_sequence % 4), texel_address(i % 8, TAG_BASE ^ 28'h0D0_0000, i / 8, (i / 4) % 2), 0);
      end
      wait_idle("after the abandoned flush");
      record_check("operations after the abandoned flush read the L2 content");
    endtask

    // Every opcode with corner values
    task test_opcodes();
      int unsigned first_ticket;
      logic [31:0] corners [8];
      logic [127:0] texel;
      logic [127:0] operand;
      logic [39:0] address;
      int q;
      watchdog_edges = 60000;
      ring_foreign_percent = 5;
      set_l2(10, 40, 1, 4);
      corners = '{32'h0000_0000, 32'h0000_0001, 32'h7FFF_FFFF, 32'h8000_0000, 32'hFFFF_FFFF, 32'h8000_0001, 32'h0000_FFFF, 32'hFFFF_0000};

      // Every pair of corner values on every used opcode
      for (int op = 0; op <= 10; op++) begin
        for (int round = 0; round < 16; round++) begin
          address = texel_address((op + round) % 8, TAG_BASE, 120, round % 2);
          for (int c = 0; c < 4; c++) begin
            q = round * 4 + c;
            texel[32*c +: 32] = corners[q % 8];
            operand[32*c +: 32] = corners[q / 8];
          end
          if (op == OP_CMPXCHG && round % 2 == 0) begin
            operand[95:64] = texel[31:0];
          end
          if (op == OP_CMPXCHG && round % 4 < 2) begin
            operand[127:96] = texel[63:32];
          end
          push_operation(round % 4, address, OP_XCHG, texel);
          push_operation((round + 1) % 4, address, 4'(op), operand);
          push_operation((round + 2) % 4, address, OP_LOAD, '0);
        end
      end
      wait_idle("corner pairs");
      record_check("all 64 corner pairs of every used opcode matched");

      // Compares of values that first differ at each bit
      // Each channel's two values agree above bit k and differ at bit k, and the bits below it are random, so the
      // compare rests on the carry out of bit k alone. Either value holds the set bit in turn.
      record_step("compare carries: SMIN, SMAX, UMIN and UMAX on values that first differ at each bit, on every channel");
      for (int k = 0; k < 32; k++) begin
        for (int side = 0; side < 2; side++) begin
          for (int op = OP_SMIN; op <= OP_UMAX; op++) begin
            address = texel_address((k + op) % 8, TAG_BASE, 121, side);
            for (int c = 0; c < 4; c++) begin
              texel[32*c +: 32] = $urandom();
              operand[32*c +: 32] = texel[32*c +: 32];
              for (int b = 0; b < k; b++) begin
                operand[32*c + b] = 1'($urandom_range(0, 1));
              end
              texel[32*c + k] = 1'(side);
              operand[32*c + k] = 1'(1 - side);
            end
            push_operation((k + side) % 4, address, OP_XCHG, texel);
            push_operation((k + side + 1) % 4, address, 4'(op), operand);
            push_operation((k + side + 2) % 4, address, OP_LOAD, '0);
          end
        end
      end
      wait_idle("compare carries");
      record_check("compare carries: all 256 compares of values that first differ at one bit matched");

      // Every opcode back to back behind an L2 miss and behind a cache fill
      for (int path = 0; path < 2; path++) begin
        address = texel_address(4, TAG_BASE ^ 28'h0A0_0000, 40 + path, 0);
        if (path == 1) begin
          push_operation(0, address, OP_ADD, {4{32'h11}});
          wait_idle("warm");
          push_fillers(4);
          wait_idle("evict");
        end
        for (int op = 10; op >= 0; op--) begin
          push_random(int'(next_sequence % 4), address, 0);
          push_operation(int'(next_sequence % 4), address, 4'(op), random_operand(4'(op), address));
        end
        wait_idle("opcodes behind a miss or a cache fill");
      end
      record_check("every opcode replayed behind an L2 miss and a cache fill matched");

      // Unused opcodes
      ring_expect(1'b0, REG_STATUS, 32'h0, 32'h0, 1'b0, "before unused opcodes");
      for (int op = 11; op <= 15; op++) begin
        address = window_texel(op % 8, 2);
        push_operation(int'(next_sequence % 4), address, OP_ADD, {4{32'h1}});
        push_operation(int'(next_sequence % 4), address, 4'(op), {4{32'hFFFF_FFFF}});
        push_operation(int'(next_sequence % 4), address, OP_LOAD, '0);
      end
      wait_idle("unused opcodes");

      // Zero-data answers back to back
      for (int round = 0; round < 2; round++) begin
        record_step($sformatf("burst of unused opcodes and duplicates answered back to back, response stalls %0d", round));
        if (round == 1) begin
          set_all_ready(40, 6, 6);
        end
        for (int i = 0; i < 48; i++) begin
          push_operation(int'(next_sequence % 4), window_texel(i % 8, 3), 4'(11 + i % 5), '0);
        end
        for (int i = 0; i < 24; i++) begin
          push_operation(0, window_texel(i % 8, 3), 4'(11 + i % 5), '0);
        end
        wait_idle("unused opcode burst");
        first_ticket = next_sequence - 48;
        for (int i = 0; i < 24; i++) begin
          push_duplicate(0, first_ticket + i, window_texel(0, 3), OP_LOAD);
        end
        for (int i = 24; i < 48; i++) begin
          push_duplicate(i % 4, first_ticket + i, window_texel(0, 3), OP_ADD);
        end
        wait_idle("duplicate burst");
      end
      set_all_ready(0, 1, 100);
      record_check("every unused opcode and duplicate of the bursts got exactly one zero answer");
      ring_expect(1'b0, REG_STATUS, 32'h0, 32'h2, 1'b0, "unused opcodes");
      ring_expect(1'b1, REG_STATUS, 32'h0, 32'h0, 1'b0, "write 0 to STATUS");
      ring_expect(1'b0, REG_STATUS, 32'h0, 32'h2, 1'b0, "STATUS after writing 0");
      ring_expect(1'b1, REG_STATUS, 32'hFFFF_FFFD, 32'hFFFF_FFFD, 1'b0, "write 1 to every other STATUS bit");
      ring_expect(1'b0, REG_STATUS, 32'h0, 32'h2, 1'b0, "STATUS after writing the other bits");
      ring_expect(1'b1, REG_STATUS, 32'h2, 32'h2, 1'b0, "clear STATUS bit 1");
      ring_expect(1'b0, REG_STATUS, 32'h0, 32'h0, 1'b0, "after clearing");
      opcode_error_expected = 0;
      push_operation(2, window_texel(5, 5), 4'd11, '0);
      push_operation(3, window_texel(5, 5), OP_LOAD, '0);
      wait_idle("unused opcode again");
      ring_expect(1'b0, REG_STATUS, 32'h0, 32'h2, 1'b0, "unused opcode sets the bit again");
    endtask

    // Every register through the ring
    task test_ring();
      int first;
      int second;
      logic [31:0] answer_first;
      logic [31:0] answer_second;
      logic failed_first;
      logic failed_second;
      bit lost;
      watchdog_edges = 80000;
      ring_foreign_percent = 0;

      // Reset values
      ring_expect(1'b0, REG_ID, 32'h0, BLOCK_ID, 1'b0, "reset value");
      ring_expect(1'b0, REG_CONTROL, 32'h0, 32'h0, 1'b0, "reset value");
      ring_expect(1'b0, REG_STATUS, 32'h0, 32'h0, 1'b0, "reset value");
      ring_expect(1'b0, REG_DUP_COUNT, 32'h0, 32'h0, 1'b0, "reset value");
      ring_expect(1'b0, REG_NEXT_TICKET, 32'h0, 32'h0, 1'b0, "reset value");
      ring_expect(1'b0, REG_SCRATCH, 32'h0, 32'h0, 1'b0, "reset value");

      // Scratch patterns
      ring_expect(1'b1, REG_SCRATCH, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 1'b0, "write");
      ring_expect(1'b0, REG_SCRATCH, 32'h0, 32'hFFFF_FFFF, 1'b0, "read back");
      ring_expect(1'b1, REG_SCRATCH, 32'hA5C3_3C5A, 32'hA5C3_3C5A, 1'b0, "write");
      ring_expect(1'b0, REG_SCRATCH, 32'h0, 32'hA5C3_3C5A, 1'b0, "read back");

      // Unknown and read-only registers
      ring_expect(1'b0, 8'h06, 32'h0, 32'h0, 1'b1, "unknown register");
      ring_expect(1'b1, 8'h3F, 32'h1111_1111, 32'h0, 1'b1, "unknown register");
      ring_expect(1'b0, 8'h85, 32'h0, 32'h0, 1'b1, "unknown register");
      ring_expect(1'b1, 8'hFF, 32'h2222_2222, 32'h0, 1'b1, "unknown register");
      ring_expect(1'b1, REG_ID, 32'h0000_0000, 32'h0, 1'b1, "read-only register");
      ring_expect(1'b1, REG_NEXT_TICKET, 32'h0000_0FFF, 32'h0, 1'b1, "read-only register");
      ring_expect(1'b0, REG_ID, 32'h0, BLOCK_ID, 1'b0, "after a write to ID");
      ring_expect(1'b1, REG_CONTROL, 32'hFFFF_FFFE, 32'hFFFF_FFFE, 1'b0, "write 0 to FLUSH");
      ring_expect(1'b0, REG_CONTROL, 32'h0, 32'h0, 1'b0, "after writing 0 to FLUSH");
      ring_expect(1'b1, REG_STATUS, 32'h0000_0001, 32'h0000_0001, 1'b0, "write to FLUSH_DONE");
      ring_expect(1'b0, REG_STATUS, 32'h0, 32'h0, 1'b0, "after a write to FLUSH_DONE");

      // Counters driven by shader traffic
      for (int i = 0; i < 37; i++) begin
        push_random(i % 4, window_texel(i % 8, 0), 0);
      end
      wait_idle("traffic");
      push_duplicate(1, next_sequence - 1, window_texel(0, 0), OP_ADD);
      wait_idle("duplicate");
      push_duplicate(2, next_sequence - 3, window_texel(0, 0), OP_LOAD);
      push_operation(0, window_texel(1, 1), 4'd15, '0);
      wait_idle("duplicate and unused opcode");
      ring_expect(1'b0, REG_NEXT_TICKET, 32'h0, {20'h0, next_sequence[11:0]}, 1'b0, "after traffic");
      ring_expect(1'b0, REG_DUP_COUNT, 32'h0, 32'h2, 1'b0, "after two duplicates");
      ring_expect(1'b0, REG_STATUS, 32'h0, 32'h2, 1'b0, "after an unused opcode");
      ring_expect(1'b1, REG_DUP_COUNT, 32'h1234_5678, 32'h1234_5678, 1'b0, "clear by writing");
      ring_expect(1'b0, REG_DUP_COUNT, 32'h0, 32'h0, 1'b0, "after clearing");
      duplicates_expected = 0;
      ring_expect(1'b1, REG_STATUS, 32'h2, 32'h2, 1'b0, "clear STATUS bit 1");
      opcode_error_expected = 0;

      // Two requests back to back: the second finds the node busy
      ring_submit(1'b0, REG_ID, 32'h0, 1, first);
      ring_submit(1'b1, REG_SCRATCH, 32'hDEAD_0001, 0, second);
      ring_wait(first, answer_first, failed_first, lost);
      ring_wait(second, answer_second, failed_second, lost);
      if (answer_first != BLOCK_ID || failed_first || answer_second != 32'h0 || !failed_second) begin
        record_error($sformatf("busy node: first answer %08h error %0d, second answer %08h error %0d", answer_first, failed_first, answer_second, failed_second));
      end else begin
        record_check("a second request to a busy node was refused and the first answered");
      end
      ring_expect(1'b0, REG_SCRATCH, 32'h0, 32'hA5C3_3C5A, 1'b0, "the refused write had no effect");

      // Forward foreign flits of every nearby node while answers wait
      for (int b = 0; b < 6; b++) begin
        ring_foreign_percent = 100;
        wait_ring(3);
        ring_foreign_percent = 0;
      end
      ring_foreign_percent = 70;
      ring_expect(1'b0, REG_SCRATCH, 32'h0, 32'hA5C3_3C5A, 1'b0, "among foreign flits");
      ring_expect(1'b1, REG_SCRATCH, 32'h0F0F_F0F0, 32'h0F0F_F0F0, 1'b0, "among foreign flits");
      ring_expect(1'b0, REG_ID, 32'h0, BLOCK_ID, 1'b0, "among foreign flits");
      ring_foreign_percent = 0;
      record_check($sformatf("%0d foreign flits forwarded exactly one cycle later so far", ring_forwards_checked));

      // Every register during a core reset
      fork
        core_reset_pulse(1000);
        begin
          wait_core(100);
          ring_expect(1'b0, REG_ID, 32'h0, 32'h0, 1'b1, "during core reset");
          ring_expect(1'b0, REG_CONTROL, 32'h0, 32'h0, 1'b1, "during core reset");
          ring_expect(1'b0, REG_STATUS, 32'h0, 32'h0, 1'b1, "during core reset");
          ring_expect(1'b0, REG_DUP_COUNT, 32'h0, 32'h0, 1'b1, "during core reset");
          ring_expect(1'b0, REG_NEXT_TICKET, 32'h0, 32'h0, 1'b1, "during core reset");
          ring_expect(1'b0, REG_SCRATCH, 32'h0, 32'h0, 1'b1, "during core reset");
          ring_expect(1'b1, REG_SCRATCH, 32'h7777_7777, 32'h0, 1'b1, "during core reset");
          ring_expect(1'b1, REG_CONTROL, 32'h1, 32'h0, 1'b1, "during core reset");
        end
      join
      ring_expect(1'b0, REG_SCRATCH, 32'h0, 32'h0, 1'b0, "after core reset");
      ring_expect(1'b0, REG_CONTROL, 32'h0, 32'h0, 1'b0, "after core reset");
      ring_expect(1'b0, REG_ID, 32'h0, BLOCK_ID, 1'b0, "after core reset");
      push_mixed(100, 0);
      wait_idle("traffic after the core reset");
    endtask

    // Sweep of every cache line
    task test_cache_sweep();
      logic [27:0] first_tag;
      logic [27:0] second_tag;
      logic [39:0] address;
      int lag;
      watchdog_edges = 60000;
      ring_foreign_percent = 5;
      set_l2(1, 4, 1, 2);
      first_tag = TAG_BASE ^ 28'h0C5_0000;
      second_tag = TAG_BASE ^ 28'h0C6_0000;

      // Retag every set through bank 1
      lag = 16;
      record_step("sweep: ADD on both texels of every set of every slice, then LOADs of another tag through bank 1 and bank 0 of the set");
      for (int step = 0; step < 256 + lag; step++) begin
        if (step < 256) begin
          for (int bank = 0; bank < 2; bank++) begin
            for (int slice = 0; slice < 8; slice++) begin
              address = texel_address(slice, first_tag, step, bank);
              push_operation(int'(next_sequence % 4), address, OP_ADD, random_operand(OP_ADD, address));
            end
          end
        end
        if (step >= lag) begin
          for (int bank = 1; bank >= 0; bank--) begin
            for (int slice = 0; slice < 8; slice++) begin
              load_check(int'(next_sequence % 4), texel_address(slice, second_tag, step - lag, bank));
            end
          end
        end
        if (step % 64 == 63) begin
          record_step($sformatf("sweep: first pass at set %0d", step));
        end
        wait_pending_below(256);
      end
      wait_idle("sweep first pass");
      record_check("sweep: every line took a fill, a dirty eviction and a retag from bank 1, and bank 0 refilled after it");

      // Retag every set through bank 0
      // ADDs on every 32nd set leave dirty lines from set 0 on for the final flush.
      record_step("sweep: the first tag through bank 0 and then bank 1 of every set of every slice");
      for (int set = 0; set < 256; set++) begin
        for (int bank = 0; bank < 2; bank++) begin
          for (int slice = 0; slice < 8; slice++) begin
            address = texel_address(slice, first_tag, set, bank);
            if (set % 32 == 0) begin
              push_operation(int'(next_sequence % 4), address, OP_ADD, random_operand(OP_ADD, address));
            end else begin
              load_check(int'(next_sequence % 4), address);
            end
          end
        end
        wait_pending_below(256);
      end
      wait_idle("sweep second pass");
      record_check("sweep: after a retag from bank 0 every bank-1 line refilled, and every texel of the first tag kept its ADD");

      // Repeat the cache rules on upset tag rows
      if ($value$plusargs("tag_upset=%d", upset_first)) begin
        check_tag_upsets();
      end
    endtask

    // Upset tag rows, one for each bit of the row
    localparam int UPSET_ROWS = 34;
    localparam int UPSET_SETS = 8 * UPSET_ROWS;
    localparam int UPSET_TEXELS = 2 * UPSET_SETS;
    localparam int UPSET_FILLERS = 8 * 2 * WINDOW_DEPTH;

    int upset_first;
    longint upset_reads_mark;
    longint upset_writes_mark;

    // Texels of the upset tag rows
    // Offset b from the first upset row gives the set whose tag row has bit b upset. The tag alternates with
    // the set and the slice between a base and its complement, so that every tag bit is upset as a 0 on some
    // slices and as a 1 on the others.
    function logic [39:0] upset_texel(input int slice, input int offset, input int bank, input bit retagged);
      logic [27:0] tag;
      tag = TAG_BASE ^ 28'h0C7_0000;
      if ((slice + offset) % 2 == 1) begin
        tag = ~tag;
      end
      if (retagged) begin
        tag = tag ^ 28'h000_0100;
      end
      return texel_address(slice, tag, upset_first + offset, bank);
    endfunction

    // Evict every window entry with LOADs of twice as many texels in other sets
    task push_upset_fillers();
      for (int k = 0; k < 2 * WINDOW_DEPTH; k++) begin
        for (int slice = 0; slice < 8; slice++) begin
          load_check(int'(next_sequence % 4), texel_address(slice, TAG_BASE ^ 28'h0C9_0000, (upset_first + UPSET_ROWS + k / 2) % 256, k % 2));
        end
      end
    endtask

    // Compare the L2 traffic since the last mark with the traffic of an upset-free cache
    task check_upset_traffic(input string label, input longint reads_wanted, input longint writes_wanted);
      longint reads;
      longint writes;
      reads = l2_reads_total - upset_reads_mark;
      writes = l2_writes_total - upset_writes_mark;
      if (reads != reads_wanted || writes != writes_wanted) begin
        record_error($sformatf("%s: %0d L2 reads and %0d L2 writes, wanted %0d and %0d", label, reads, writes, reads_wanted, writes_wanted));
      end else begin
        record_check($sformatf("%s: %0d L2 reads and %0d L2 writes, as with no upset", label, reads, writes));
      end
      upset_reads_mark = l2_reads_total;
      upset_writes_mark = l2_writes_total;
    endtask

    // Check each texel's L2 reads and writes, and its L2 value once it was written back
    task check_upset_texels(input string label, input bit retagged, input int reads_wanted, input int writes_wanted);
      logic [39:0] address;
      int reads;
      int writes;
      int wrong;
      wrong = 0;
      for (int slice = 0; slice < 8; slice++) begin
        for (int offset = 0; offset < UPSET_ROWS; offset++) begin
          for (int bank = 0; bank < 2; bank++) begin
            address = upset_texel(slice, offset, bank, retagged);
            reads = l2_read_count.exists(address) ? l2_read_count[address] : 0;
            writes = l2_write_count.exists(address) ? l2_write_count[address] : 0;
            if (reads != reads_wanted || writes != writes_wanted) begin
              wrong++;
              if (wrong <= 5) begin
                record_error($sformatf("%s: slice %0d set %0d bank %0d (tag row bit %0d upset) texel %010h: %0d L2 reads and %0d L2 writes, wanted %0d and %0d",
                                       label, slice, upset_first + offset, bank, offset, address, reads, writes, reads_wanted, writes_wanted));
              end
            end else if (writes > 0 && l2_read_memory(address) !== reference_read(address)) begin
              wrong++;
              if (wrong <= 5) begin
                record_error($sformatf("%s: slice %0d set %0d bank %0d (tag row bit %0d upset) texel %010h: L2 holds %032h, wanted %032h",
                                       label, slice, upset_first + offset, bank, offset, address, l2_read_memory(address), reference_read(address)));
              end
            end
          end
        end
      end
      if (wrong == 0) begin
        record_check($sformatf("%s: each of the %0d texels had %0d L2 reads and %0d L2 writes", label, UPSET_TEXELS, reads_wanted, writes_wanted));
      end else begin
        record_error($sformatf("%s: %0d of the %0d texels had other L2 traffic or another L2 value", label, wrong, UPSET_TEXELS));
      end
    endtask

    // Fill, hit, retag and flush on upset tag rows of every slice
    // Every step has the L2 traffic that it would have with no upset. A line's texel counts one L2 read
    // for its fill and one L2 write for its write-back, and a texel that stays in the cache has neither.
    task check_tag_upsets();
      logic [39:0] address;
      if (upset_first < 0 || upset_first + UPSET_ROWS > 256) begin
        record_error($sformatf("+tag_upset=%0d leaves rows 0 to 255 of the tag SRAM", upset_first));
        return;
      end
      record_step($sformatf("upsets: tag rows %0d to %0d hold bit 0 to %0d inverted, on every slice; flush, then fill, hit, retag and flush on their sets",
                            upset_first, upset_first + UPSET_ROWS - 1, UPSET_ROWS - 1));
      flush_block("upsets: flush before");
      compare_memory("upsets: flush before", 0);
      upset_reads_mark = l2_reads_total;
      upset_writes_mark = l2_writes_total;

      // Fill both lines of each set
      record_step("upsets: ADD on both texels of each upset set, filling the cache lines");
      for (int offset = 0; offset < UPSET_ROWS; offset++) begin
        for (int bank = 0; bank < 2; bank++) begin
          for (int slice = 0; slice < 8; slice++) begin
            address = upset_texel(slice, offset, bank, 0);
            push_operation(int'(next_sequence % 4), address, OP_ADD, random_operand(OP_ADD, address));
          end
        end
      end
      wait_idle("upsets: fills");
      check_upset_traffic("upsets: fills, the second lookup of each set on a corrected tag", UPSET_TEXELS, 0);
      push_upset_fillers();
      wait_idle("upsets: window eviction");
      check_upset_traffic("upsets: fillers evict the dirty texels into their cache lines", UPSET_FILLERS, 0);

      // Hit each line
      record_step("upsets: LOAD of each texel, a cache hit on a corrected tag");
      for (int offset = 0; offset < UPSET_ROWS; offset++) begin
        for (int bank = 0; bank < 2; bank++) begin
          for (int slice = 0; slice < 8; slice++) begin
            load_check(int'(next_sequence % 4), upset_texel(slice, offset, bank, 0));
          end
        end
      end
      wait_idle("upsets: hits");
      check_upset_traffic("upsets: hits", 0, 0);
      check_upset_texels("upsets: hits", 0, 1, 0);
      push_upset_fillers();
      wait_idle("upsets: window eviction");
      check_upset_traffic("upsets: fillers hit and evict the dirty texels into their cache lines", 0, 0);

      // Retag each set
      record_step("upsets: LOAD under another tag in bank 0 of each set, writing back both dirty lines under the corrected tag");
      for (int offset = 0; offset < UPSET_ROWS; offset++) begin
        for (int slice = 0; slice < 8; slice++) begin
          load_check(int'(next_sequence % 4), upset_texel(slice, offset, 0, 1));
        end
      end
      wait_idle("upsets: retags");
      check_upset_traffic("upsets: retags", UPSET_SETS, UPSET_TEXELS);
      check_upset_texels("upsets: retags", 0, 1, 1);

      // Flush dirty lines
      record_step("upsets: ADD on both texels of the new tag, fillers, then a flush that writes back every line under its corrected tag");
      for (int offset = 0; offset < UPSET_ROWS; offset++) begin
        for (int bank = 0; bank < 2; bank++) begin
          for (int slice = 0; slice < 8; slice++) begin
            address = upset_texel(slice, offset, bank, 1);
            push_operation(int'(next_sequence % 4), address, OP_ADD, random_operand(OP_ADD, address));
          end
        end
      end
      push_upset_fillers();
      wait_idle("upsets: dirty lines");
      check_upset_traffic("upsets: fills of bank 1 and fillers", UPSET_SETS, 0);
      flush_block("upsets: flush");
      compare_memory("upsets: flush", 0);
      check_upset_traffic("upsets: flush", 0, UPSET_TEXELS);
      check_upset_texels("upsets: flush", 1, 1, 1);
    endtask

    // Mixed random traffic on a small address set
    function logic [39:0] random_pool_texel();
      int slice;
      int pick;
      slice = $urandom_range(0, 7);
      pick = $urandom_range(0, 99);
      if (pick < 15) begin
        return texel_address(slice, TAG_BASE, 250, slice % 2);
      end
      if (pick < 55) begin
        return texel_address(slice, TAG_BASE ^ 28'($urandom_range(0, 3) << (9 * $urandom_range(0, 3))), $urandom_range(0, 3), $urandom_range(0, 1));
      end
      return texel_address(slice, TAG_BASE, $urandom_range(10, 39), $urandom_range(0, 1));
    endfunction

    task test_random();
      logic [39:0] address;
      watchdog_edges = 80000;
      for (int chunk = 0; chunk < 8; chunk++) begin
        set_l2($urandom_range(5, 40), $urandom_range(40, 150), $urandom_range(1, 5), $urandom_range(5, 30));
        for (int p = 0; p < 4; p++) begin
          valid_percent[p] = $urandom_range(60, 100);
          set_ready(p, $urandom_range(0, 60), $urandom_range(1, 200), $urandom_range(1, 100));
        end
        ring_foreign_percent = $urandom_range(0, 40);
        ptb_percent = $urandom_range(0, 100);
        for (int i = 0; i < 250; i++) begin
          push_random($urandom_range(0, 3), random_pool_texel(), 2);
        end
        if (chunk == 5) begin
          flush_block("flush under random traffic");
        end
        if (chunk == 7) begin
          wait_idle("quiet point");
          address = random_pool_texel();
          push_operation(0, address, OP_ADD, {4{32'h3}});
          wait_idle("before duplicate");
          push_duplicate($urandom_range(1, 3), next_sequence - 1, address, OP_ADD);
          wait_idle("duplicate");
        end
        wait_pending_below(120);
      end
      set_all_ready(0, 1, 100);
      set_valid(100);
    endtask

  endclass

  // Hold the design's assertions off until the first reset has reached every register
  // The slices take their reset from the top's reset synchronizers, which power up in any state, so until
  // the reset held from time zero has passed them, a slice's checks would judge a state that was never
  // reset. The checks start 16 core edges and one ring edge into that reset, before it is released.
  task automatic design_checks_on();
    $asserton(0, dut);
  endtask

  // Run selection
  initial begin
    int seed;
    test_sequencer sequencer;
    $assertoff(0, dut);
    sequencer = new();
    sequencer.initialize();
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $display("[edge 0] START test %s, clk_core period %0.3f ns, clk_ring period 10 ns, node %02h", test_name, core_period_ns, NODE_ID);
    sequencer.release_initial_reset();
    case (test_name)
      "workload": sequencer.test_workload();
      "spread_pairs": sequencer.test_spread_pairs();
      "random": sequencer.test_random();
      "backpressure": sequencer.test_backpressure();
      "core_reset": sequencer.test_core_reset();
      "ring_reset": sequencer.test_ring_reset();
      "tickets": sequencer.test_tickets();
      "eviction": sequencer.test_eviction();
      "hot_texel": sequencer.test_hot_texel();
      "ring": sequencer.test_ring();
      "flush": sequencer.test_flush();
      "opcodes": sequencer.test_opcodes();
      "cache_sweep": sequencer.test_cache_sweep();
      default: begin
        report_error($sformatf("unknown test %s", test_name));
        end_run();
      end
    endcase
    sequencer.finish_run();
  end

endmodule
