// Coalescer top level
module iac_top
  import iac_pkg::*;
(
  // Clocks and resets
  input  logic clk_core,
  input  logic clk_ring,
  input  logic rst_core_n,
  input  logic rst_ring_n,

  // Shader request port 0
  input  logic shd_req0_valid,
  output logic shd_req0_ready,
  input  logic [ADDR_WIDTH-1:0] shd_req0_addr,
  input  logic [DATA_WIDTH-1:0] shd_req0_operand,
  input  logic [OPCODE_WIDTH-1:0] shd_req0_opcode,
  input  logic [TICKET_WIDTH-1:0] shd_req0_ticket,
  input  logic [TAG_WIDTH-1:0] shd_req0_tag,

  // Shader request port 1
  input  logic shd_req1_valid,
  output logic shd_req1_ready,
  input  logic [ADDR_WIDTH-1:0] shd_req1_addr,
  input  logic [DATA_WIDTH-1:0] shd_req1_operand,
  input  logic [OPCODE_WIDTH-1:0] shd_req1_opcode,
  input  logic [TICKET_WIDTH-1:0] shd_req1_ticket,
  input  logic [TAG_WIDTH-1:0] shd_req1_tag,

  // Shader request port 2
  input  logic shd_req2_valid,
  output logic shd_req2_ready,
  input  logic [ADDR_WIDTH-1:0] shd_req2_addr,
  input  logic [DATA_WIDTH-1:0] shd_req2_operand,
  input  logic [OPCODE_WIDTH-1:0] shd_req2_opcode,
  input  logic [TICKET_WIDTH-1:0] shd_req2_ticket,
  input  logic [TAG_WIDTH-1:0] shd_req2_tag,

  // Shader request port 3
  input  logic shd_req3_valid,
  output logic shd_req3_ready,
  input  logic [ADDR_WIDTH-1:0] shd_req3_addr,
  input  logic [DATA_WIDTH-1:0] shd_req3_operand,
  input  logic [OPCODE_WIDTH-1:0] shd_req3_opcode,
  input  logic [TICKET_WIDTH-1:0] shd_req3_ticket,
  input  logic [TAG_WIDTH-1:0] shd_req3_tag,

  // Shader response port 0
  output logic shd_rsp0_valid,
  input  logic shd_rsp0_ready,
  output logic [DATA_WIDTH-1:0] shd_rsp0_data,
  output logic [TAG_WIDTH-1:0] shd_rsp0_tag,

  // Shader response port 1
  output logic shd_rsp1_valid,
  input  logic shd_rsp1_ready,
  output logic [DATA_WIDTH-1:0] shd_rsp1_data,
  output logic [TAG_WIDTH-1:0] shd_rsp1_tag,

  // Shader response port 2
  output logic shd_rsp2_valid,
  input  logic shd_rsp2_ready,
  output logic [DATA_WIDTH-1:0] shd_rsp2_data,
  output logic [TAG_WIDTH-1:0] shd_rsp2_tag,

  // Shader response port 3
  output logic shd_rsp3_valid,
  input  logic shd_rsp3_ready,
  output logic [DATA_WIDTH-1:0] shd_rsp3_data,
  output logic [TAG_WIDTH-1:0] shd_rsp3_tag,

  // L2 request port 0
  output logic l2_req0_valid,
  output logic l2_req0_write,
  output logic [ADDR_WIDTH-1:0] l2_req0_addr,
  output logic [DATA_WIDTH-1:0] l2_req0_data,
  output logic [L2_ID_WIDTH-1:0] l2_req0_id,
  input  logic l2_req0_credit,

  // L2 response port 0
  input  logic l2_rsp0_valid,
  input  logic [DATA_WIDTH-1:0] l2_rsp0_data,
  input  logic [L2_ID_WIDTH-1:0] l2_rsp0_id,
  output logic l2_rsp0_credit,

  // L2 request port 1
  output logic l2_req1_valid,
  output logic l2_req1_write,
  output logic [ADDR_WIDTH-1:0] l2_req1_addr,
  output logic [DATA_WIDTH-1:0] l2_req1_data,
  output logic [L2_ID_WIDTH-1:0] l2_req1_id,
  input  logic l2_req1_credit,

  // L2 response port 1
  input  logic l2_rsp1_valid,
  input  logic [DATA_WIDTH-1:0] l2_rsp1_data,
  input  logic [L2_ID_WIDTH-1:0] l2_rsp1_id,
  output logic l2_rsp1_credit,

  // Pass-through bus
  input  logic ptb_in_valid,
  input  logic [PTB_WIDTH-1:0] ptb_in_data,
  output logic ptb_out_valid,
  output logic [PTB_WIDTH-1:0] ptb_out_data,

  // Register ring
  input  logic ring_in_valid,
  input  logic [RING_FLIT_WIDTH-1:0] ring_in_data,
  output logic ring_out_valid,
  output logic [RING_FLIT_WIDTH-1:0] ring_out_data,
  input  logic [RING_NODE_WIDTH-1:0] ring_node_id,

  // Scan
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Resets
  logic core_reset_n_q;
  logic slice_reset_n_q;
  logic slice_side_reset_n_q;
  logic ring_reset_n_q;

  // Shader ports
  logic [SHADER_PORTS-1:0] req_valid;
  logic [SHADER_PORTS-1:0] req_ready;
  logic [ADDR_WIDTH-1:0] req_addr [SHADER_PORTS];
  logic [DATA_WIDTH-1:0] req_operand [SHADER_PORTS];
  logic [OPCODE_WIDTH-1:0] req_opcode [SHADER_PORTS];
  logic [TICKET_WIDTH-1:0] req_ticket [SHADER_PORTS];
  logic [TAG_WIDTH-1:0] req_tag [SHADER_PORTS];
  logic [SHADER_PORTS-1:0] rsp_valid;
  logic [SHADER_PORTS-1:0] rsp_ready;
  logic [DATA_WIDTH-1:0] rsp_data [SHADER_PORTS];
  logic [TAG_WIDTH-1:0] rsp_tag [SHADER_PORTS];

  // Port heads
  logic [SHADER_PORTS-1:0] head_valid;
  logic [ADDR_WIDTH-1:0] head_addr [SHADER_PORTS];
  logic [DATA_WIDTH-1:0] head_operand [SHADER_PORTS];
  logic [OPCODE_WIDTH-1:0] head_opcode [SHADER_PORTS];
  logic [TICKET_WIDTH-1:0] head_ticket [SHADER_PORTS];
  logic [TAG_WIDTH-1:0] head_tag [SHADER_PORTS];
  logic [2:0] head_slice [SHADER_PORTS];
  logic [SHADER_PORTS-1:0] head_pop;

  // Tracker decisions
  logic [SHADER_PORTS-1:0] dispatch;
  logic [SHADER_PORTS-1:0] answer;
  logic [SHADER_PORTS-1:0] answer_room;
  logic [SHADER_PORTS-1:0] duplicate;
  logic opcode_error;
  logic [TICKET_WIDTH-1:0] next_ticket;
  logic tracker_quiet;
  logic [SLICES-1:0] credit_return;

  // Response lanes
  logic [SHADER_PORTS-1:0] lane_valid;
  logic [DATA_WIDTH-1:0] lane_data [SHADER_PORTS];
  logic [TAG_WIDTH-1:0] lane_tag [SHADER_PORTS];
  logic [SHADER_PORTS-1:0] lane_ready;
  logic [SHADER_PORTS-1:0] overflow_valid;
  logic [DATA_WIDTH-1:0] overflow_data;
  logic [TAG_WIDTH-1:0] overflow_tag;
  logic [SHADER_PORTS-1:0] overflow_ready;

  // Slice boundary
  logic [SLICES-1:0] slice_reset_n;
  logic [SLICE_SCAN_CHAINS-1:0] slice_scan_in [SLICES];
  logic [SLICE_SCAN_CHAINS-1:0] slice_scan_out [SLICES];
  logic [SLICES-1:0] slice_req_valid;
  logic [SLICE_ADDR_WIDTH-1:0] slice_req_addr [SLICES];
  logic [DATA_WIDTH-1:0] slice_req_operand [SLICES];
  logic [OPCODE_WIDTH-1:0] slice_req_opcode [SLICES];
  logic [1:0] slice_req_port [SLICES];
  logic [TAG_WIDTH-1:0] slice_req_tag [SLICES];
  logic [SLICES-1:0] slice_req_credit;
  logic [SLICES-1:0] slice_rsp_valid;
  logic [DATA_WIDTH-1:0] slice_rsp_data [SLICES];
  logic [1:0] slice_rsp_port [SLICES];
  logic [TAG_WIDTH-1:0] slice_rsp_tag [SLICES];
  logic [SLICES-1:0] slice_rsp_credit;
  logic [SLICES-1:0] slice_l2_req_valid;
  logic [SLICES-1:0] slice_l2_req_write;
  logic [SLICE_ADDR_WIDTH-1:0] slice_l2_req_addr [SLICES];
  logic [DATA_WIDTH-1:0] slice_l2_req_data [SLICES];
  logic [SLICE_L2_ID_WIDTH-1:0] slice_l2_req_id [SLICES];
  logic [SLICES-1:0] slice_l2_req_credit;
  logic [SLICES-1:0] slice_l2_rsp_valid;
  logic [DATA_WIDTH-1:0] slice_l2_rsp_data [SLICES];
  logic [SLICE_L2_ID_WIDTH-1:0] slice_l2_rsp_id [SLICES];
  logic [SLICES-1:0] slice_flush_req;
  logic block_busy_q;
  logic [SLICES-1:0] slice_flush_done;
  logic [SLICES-1:0] flush_done_seen;

  // L2 ports
  logic [L2_PORTS-1:0] l2_req_valid;
  logic [L2_PORTS-1:0] l2_req_write;
  logic [ADDR_WIDTH-1:0] l2_req_addr [L2_PORTS];
  logic [DATA_WIDTH-1:0] l2_req_data [L2_PORTS];
  logic [L2_ID_WIDTH-1:0] l2_req_id [L2_PORTS];
  logic [L2_PORTS-1:0] l2_req_credit;
  logic [L2_PORTS-1:0] l2_rsp_valid;
  logic [DATA_WIDTH-1:0] l2_rsp_data [L2_PORTS];
  logic [L2_ID_WIDTH-1:0] l2_rsp_id [L2_PORTS];
  logic [L2_PORTS-1:0] l2_rsp_credit;
  logic l2_idle;

  // Flush
  logic request_idle;
  logic flush_quiet;
  logic flush_start;
  logic flush_hold;
  logic flush_req;
  logic flush_finish;

  // Scan chains left to scan insertion
  logic unused_top_scan_in;

  // Register each reset once, and the core reset twice more towards the slices
  always_ff @(posedge clk_core) begin
    core_reset_n_q <= rst_core_n;
    slice_reset_n_q <= core_reset_n_q;
  end

  // Hold the registers that sample slice outputs in reset until the slices have been through theirs
  // A slice leaves reset two cycles after the top, so after a short pulse on the pin its outputs still
  // come from the old state for up to two cycles after the top works again.
  always_ff @(posedge clk_core) begin
    slice_side_reset_n_q <= rst_core_n & core_reset_n_q & slice_reset_n_q;
  end

  always_ff @(posedge clk_ring) begin
    ring_reset_n_q <= rst_ring_n;
  end

  // Gather the shader ports
  assign req_valid = {shd_req3_valid, shd_req2_valid, shd_req1_valid, shd_req0_valid};
  assign rsp_ready = {shd_rsp3_ready, shd_rsp2_ready, shd_rsp1_ready, shd_rsp0_ready};

  assign req_addr[0] = shd_req0_addr;
  assign req_operand[0] = shd_req0_operand;
  assign req_opcode[0] = shd_req0_opcode;
  assign req_ticket[0] = shd_req0_ticket;
  assign req_tag[0] = shd_req0_tag;

  assign req_addr[1] = shd_req1_addr;
  assign req_operand[1] = shd_req1_operand;
  assign req_opcode[1] = shd_req1_opcode;
  assign req_ticket[1] = shd_req1_ticket;
  assign req_tag[1] = shd_req1_tag;

  assign req_addr[2] = shd_req2_addr;
  assign req_operand[2] = shd_req2_operand;
  assign req_opcode[2] = shd_req2_opcode;
  assign req_ticket[2] = shd_req2_ticket;
  assign req_tag[2] = shd_req2_tag;

  assign req_addr[3] = shd_req3_addr;
  assign req_operand[3] = shd_req3_operand;
  assign req_opcode[3] = shd_req3_opcode;
  assign req_ticket[3] = shd_req3_ticket;
  assign req_tag[3] = shd_req3_tag;

  assign shd_req0_ready = req_ready[0];
  assign shd_rsp0_valid = rsp_valid[0];
  assign shd_rsp0_data = rsp_data[0];
  assign shd_rsp0_tag = rsp_tag[0];

  assign shd_req1_ready = req_ready[1];
  assign shd_rsp1_valid = rsp_valid[1];
  assign shd_rsp1_data = rsp_data[1];
  assign shd_rsp1_tag = rsp_tag[1];

  assign shd_req2_ready = req_ready[2];
  assign shd_rsp2_valid = rsp_valid[2];
  assign shd_rsp2_data = rsp_data[2];
  assign shd_rsp2_tag = rsp_tag[2];

  assign shd_req3_ready = req_ready[3];
  assign shd_rsp3_valid = rsp_valid[3];
  assign shd_rsp3_data = rsp_data[3];
  assign shd_rsp3_tag = rsp_tag[3];

  for (genvar k = 0; k < SHADER_PORTS; k++) begin : g_shader_port
    iac_shader_port u_port (
      .clk(clk_core),
      .rst_n(core_reset_n_q),
      .scan_en(scan_en),
      .hold(flush_hold),
      .shd_req_valid(req_valid[k]),
      .shd_req_ready(req_ready[k]),
      .shd_req_addr(req_addr[k]),
      .shd_req_operand(req_operand[k]),
      .shd_req_opcode(req_opcode[k]),
      .shd_req_ticket(req_ticket[k]),
      .shd_req_tag(req_tag[k]),
      .head_valid(head_valid[k]),
      .head_addr(head_addr[k]),
      .head_operand(head_operand[k]),
      .head_opcode(head_opcode[k]),
      .head_ticket(head_ticket[k]),
      .head_tag(head_tag[k]),
      .head_pop(head_pop[k]),
      .lane_valid(lane_valid[k]),
      .lane_data(lane_data[k]),
      .lane_tag(lane_tag[k]),
      .lane_ready(lane_ready[k]),
      .overflow_valid(overflow_valid[k]),
      .overflow_data(overflow_data),
      .overflow_tag(overflow_tag),
      .overflow_ready(overflow_ready[k]),
      .shd_rsp_valid(rsp_valid[k]),
      .shd_rsp_ready(rsp_ready[k]),
      .shd_rsp_data(rsp_data[k]),
      .shd_rsp_tag(rsp_tag[k])
    );

    assign head_slice[k] = head_addr[k][2:0];
  end

  // Ticket tracker
  iac_ticket_tracker u_ticket_tracker (
    .clk(clk_core),
    .rst_n(core_reset_n_q),
    .head_valid(head_valid),
    .head_ticket(head_ticket),
    .head_slice(head_slice),
    .head_opcode(head_opcode),
    .credit_return(credit_return),
    .answer_room(answer_room),
    .dispatch(dispatch),
    .answer(answer),
    .head_pop(head_pop),
    .duplicate(duplicate),
    .opcode_error(opcode_error),
    .next_ticket(next_ticket),
    .quiet(tracker_quiet)
  );

  // Request crossbar
  iac_request_xbar u_request_xbar (
    .clk(clk_core),
    .rst_n(core_reset_n_q),
    .slice_rst_n(slice_side_reset_n_q),
    .scan_en(scan_en),
    .dispatch(dispatch),
    .head_addr(head_addr),
    .head_operand(head_operand),
    .head_opcode(head_opcode),
    .head_tag(head_tag),
    .req_valid(slice_req_valid),
    .req_addr(slice_req_addr),
    .req_operand(slice_req_operand),
    .req_opcode(slice_req_opcode),
    .req_port(slice_req_port),
    .req_tag(slice_req_tag),
    .req_credit(slice_req_credit),
    .credit_return(credit_return),
    .idle(request_idle)
  );

  // Response crossbar
  iac_response_xbar u_response_xbar (
    .clk(clk_core),
    .rst_n(core_reset_n_q),
    .slice_rst_n(slice_side_reset_n_q),
    .scan_en(scan_en),
    .rsp_valid(slice_rsp_valid),
    .rsp_data(slice_rsp_data),
    .rsp_port(slice_rsp_port),
    .rsp_tag(slice_rsp_tag),
    .rsp_credit(slice_rsp_credit),
    .answer(answer),
    .answer_tag(head_tag),
    .answer_room(answer_room),
    .lane_valid(lane_valid),
    .lane_data(lane_data),
    .lane_tag(lane_tag),
    .lane_ready(lane_ready),
    .overflow_valid(overflow_valid),
    .overflow_data(overflow_data),
    .overflow_tag(overflow_tag),
    .overflow_ready(overflow_ready)
  );

  // L2 arbiter
  assign l2_req_credit = {l2_req1_credit, l2_req0_credit};
  assign l2_rsp_valid = {l2_rsp1_valid, l2_rsp0_valid};

  assign l2_rsp_data[0] = l2_rsp0_data;
  assign l2_rsp_id[0] = l2_rsp0_id;
  assign l2_rsp_data[1] = l2_rsp1_data;
  assign l2_rsp_id[1] = l2_rsp1_id;

  assign l2_req0_valid = l2_req_valid[0];
  assign l2_req0_write = l2_req_write[0];
  assign l2_req0_addr = l2_req_addr[0];
  assign l2_req0_data = l2_req_data[0];
  assign l2_req0_id = l2_req_id[0];
  assign l2_rsp0_credit = l2_rsp_credit[0];

  assign l2_req1_valid = l2_req_valid[1];
  assign l2_req1_write = l2_req_write[1];
  assign l2_req1_addr = l2_req_addr[1];
  assign l2_req1_data = l2_req_data[1];
  assign l2_req1_id = l2_req_id[1];
  assign l2_rsp1_credit = l2_rsp_credit[1];

  iac_l2_arbiter u_l2_arbiter (
    .clk(clk_core),
    .rst_n(core_reset_n_q),
    .rst_pin_n(rst_core_n),
    .slice_rst_n(slice_side_reset_n_q),
    .scan_en(scan_en),
    .slice_req_valid(slice_l2_req_valid),
    .slice_req_write(slice_l2_req_write),
    .slice_req_addr(slice_l2_req_addr),
    .slice_req_data(slice_l2_req_data),
    .slice_req_id(slice_l2_req_id),
    .slice_req_credit(slice_l2_req_credit),
    .slice_rsp_valid(slice_l2_rsp_valid),
    .slice_rsp_data(slice_l2_rsp_data),
    .slice_rsp_id(slice_l2_rsp_id),
    .l2_req_valid(l2_req_valid),
    .l2_req_write(l2_req_write),
    .l2_req_addr(l2_req_addr),
    .l2_req_data(l2_req_data),
    .l2_req_id(l2_req_id),
    .l2_req_credit(l2_req_credit),
    .l2_rsp_valid(l2_rsp_valid),
    .l2_rsp_data(l2_rsp_data),
    .l2_rsp_id(l2_rsp_id),
    .l2_rsp_credit(l2_rsp_credit),
    .idle(l2_idle)
  );

  // Register-ring node
  iac_ring_node u_ring_node (
    .clk_ring(clk_ring),
    .ring_rst_n(ring_reset_n_q),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ring_node_id(ring_node_id),
    .clk_core(clk_core),
    .core_rst_n(core_reset_n_q),
    .duplicate(duplicate),
    .opcode_error(opcode_error),
    .next_ticket(next_ticket),
    .flush_busy(flush_hold),
    .flush_finish(flush_finish),
    .flush_start(flush_start)
  );

  // Flush once the ports are held and nothing is left to dispatch
  assign flush_quiet = tracker_quiet & request_idle & !(|req_ready);

  iac_flush_control u_flush_control (
    .clk(clk_core),
    .rst_n(core_reset_n_q),
    .start(flush_start),
    .quiet(flush_quiet),
    .slice_done(flush_done_seen),
    .l2_idle(l2_idle),
    .hold(flush_hold),
    .flush_req(flush_req),
    .finish(flush_finish)
  );

  // Reset and flush taps, per slice
  for (genvar s = 0; s < SLICES; s++) begin : g_slice_tap
    logic reset_n_q;
    logic flush_req_q;
    logic flush_done_q;

    always_ff @(posedge clk_core) begin
      reset_n_q <= slice_reset_n_q;
    end

    always_ff @(posedge clk_core) begin
      if (!core_reset_n_q) begin
        flush_req_q <= 1'b0;
      end else begin
        flush_req_q <= flush_req;
      end
    end

    always_ff @(posedge clk_core) begin
      if (!slice_side_reset_n_q) begin
        flush_done_q <= 1'b0;
      end else begin
        flush_done_q <= slice_flush_done[s];
      end
    end

    assign slice_reset_n[s] = reset_n_q;
    assign slice_flush_req[s] = flush_req_q;
    assign flush_done_seen[s] = flush_done_q;
    assign slice_scan_in[s] = scan_in[SLICE_SCAN_CHAINS*s +: SLICE_SCAN_CHAINS];
  end

  // Tell the slices that the block dispatched in the previous cycle
  // A slice keeps its window hits paced while the block is busy, so that it never answers ahead of the
  // other slices of a group after it has been idle.
  always_ff @(posedge clk_core) begin
    if (!core_reset_n_q) begin
      block_busy_q <= 1'b0;
    end else begin
      block_busy_q <= |slice_req_valid;
    end
  end

  // Slices
  iac_slice u_slice_0 (
    .clk_core(clk_core),
    .rst_n(slice_reset_n[0]),
    .scan_en(scan_en),
    .scan_in(slice_scan_in[0]),
    .scan_out(slice_scan_out[0]),
    .req_valid(slice_req_valid[0]),
    .req_addr(slice_req_addr[0]),
    .req_operand(slice_req_operand[0]),
    .req_opcode(slice_req_opcode[0]),
    .req_port(slice_req_port[0]),
    .req_tag(slice_req_tag[0]),
    .req_credit(slice_req_credit[0]),
    .rsp_valid(slice_rsp_valid[0]),
    .rsp_data(slice_rsp_data[0]),
    .rsp_port(slice_rsp_port[0]),
    .rsp_tag(slice_rsp_tag[0]),
    .rsp_credit(slice_rsp_credit[0]),
    .l2_req_valid(slice_l2_req_valid[0]),
    .l2_req_write(slice_l2_req_write[0]),
    .l2_req_addr(slice_l2_req_addr[0]),
    .l2_req_data(slice_l2_req_data[0]),
    .l2_req_id(slice_l2_req_id[0]),
    .l2_req_credit(slice_l2_req_credit[0]),
    .l2_rsp_valid(slice_l2_rsp_valid[0]),
    .l2_rsp_data(slice_l2_rsp_data[0]),
    .l2_rsp_id(slice_l2_rsp_id[0]),
    .flush_req(slice_flush_req[0]),
    .block_busy(block_busy_q),
    .flush_done(slice_flush_done[0])
  );

  iac_slice u_slice_1 (
    .clk_core(clk_core),
    .rst_n(slice_reset_n[1]),
    .scan_en(scan_en),
    .scan_in(slice_scan_in[1]),
    .scan_out(slice_scan_out[1]),
    .req_valid(slice_req_valid[1]),
    .req_addr(slice_req_addr[1]),
    .req_operand(slice_req_operand[1]),
    .req_opcode(slice_req_opcode[1]),
    .req_port(slice_req_port[1]),
    .req_tag(slice_req_tag[1]),
    .req_credit(slice_req_credit[1]),
    .rsp_valid(slice_rsp_valid[1]),
    .rsp_data(slice_rsp_data[1]),
    .rsp_port(slice_rsp_port[1]),
    .rsp_tag(slice_rsp_tag[1]),
    .rsp_credit(slice_rsp_credit[1]),
    .l2_req_valid(slice_l2_req_valid[1]),
    .l2_req_write(slice_l2_req_write[1]),
    .l2_req_addr(slice_l2_req_addr[1]),
    .l2_req_data(slice_l2_req_data[1]),
    .l2_req_id(slice_l2_req_id[1]),
    .l2_req_credit(slice_l2_req_credit[1]),
    .l2_rsp_valid(slice_l2_rsp_valid[1]),
    .l2_rsp_data(slice_l2_rsp_data[1]),
    .l2_rsp_id(slice_l2_rsp_id[1]),
    .flush_req(slice_flush_req[1]),
    .block_busy(block_busy_q),
    .flush_done(slice_flush_done[1])
  );

  iac_slice u_slice_2 (
    .clk_core(clk_core),
    .rst_n(slice_reset_n[2]),
    .scan_en(scan_en),
    .scan_in(slice_scan_in[2]),
    .scan_out(slice_scan_out[2]),
    .req_valid(slice_req_valid[2]),
    .req_addr(slice_req_addr[2]),
    .req_operand(slice_req_operand[2]),
    .req_opcode(slice_req_opcode[2]),
    .req_port(slice_req_port[2]),
    .req_tag(slice_req_tag[2]),
    .req_credit(slice_req_credit[2]),
    .rsp_valid(slice_rsp_valid[2]),
    .rsp_data(slice_rsp_data[2]),
    .rsp_port(slice_rsp_port[2]),
    .rsp_tag(slice_rsp_tag[2]),
    .rsp_credit(slice_rsp_credit[2]),
    .l2_req_valid(slice_l2_req_valid[2]),
    .l2_req_write(slice_l2_req_write[2]),
    .l2_req_addr(slice_l2_req_addr[2]),
    .l2_req_data(slice_l2_req_data[2]),
    .l2_req_id(slice_l2_req_id[2]),
    .l2_req_credit(slice_l2_req_credit[2]),
    .l2_rsp_valid(slice_l2_rsp_valid[2]),
    .l2_rsp_data(slice_l2_rsp_data[2]),
    .l2_rsp_id(slice_l2_rsp_id[2]),
    .flush_req(slice_flush_req[2]),
    .block_busy(block_busy_q),
    .flush_done(slice_flush_done[2])
  );

  iac_slice u_slice_3 (
    .clk_core(clk_core),
    .rst_n(slice_reset_n[3]),
    .scan_en(scan_en),
    .scan_in(slice_scan_in[3]),
    .scan_out(slice_scan_out[3]),
    .req_valid(slice_req_valid[3]),
    .req_addr(slice_req_addr[3]),
    .req_operand(slice_req_operand[3]),
    .req_opcode(slice_req_opcode[3]),
    .req_port(slice_req_port[3]),
    .req_tag(slice_req_tag[3]),
    .req_credit(slice_req_credit[3]),
    .rsp_valid(slice_rsp_valid[3]),
    .rsp_data(slice_rsp_data[3]),
    .rsp_port(slice_rsp_port[3]),
    .rsp_tag(slice_rsp_tag[3]),
    .rsp_credit(slice_rsp_credit[3]),
    .l2_req_valid(slice_l2_req_valid[3]),
    .l2_req_write(slice_l2_req_write[3]),
    .l2_req_addr(slice_l2_req_addr[3]),
    .l2_req_data(slice_l2_req_data[3]),
    .l2_req_id(slice_l2_req_id[3]),
    .l2_req_credit(slice_l2_req_credit[3]),
    .l2_rsp_valid(slice_l2_rsp_valid[3]),
    .l2_rsp_data(slice_l2_rsp_data[3]),
    .l2_rsp_id(slice_l2_rsp_id[3]),
    .flush_req(slice_flush_req[3]),
    .block_busy(block_busy_q),
    .flush_done(slice_flush_done[3])
  );

  iac_slice u_slice_4 (
    .clk_core(clk_core),
    .rst_n(slice_reset_n[4]),
    .scan_en(scan_en),
    .scan_in(slice_scan_in[4]),
    .scan_out(slice_scan_out[4]),
    .req_valid(slice_req_valid[4]),
    .req_addr(slice_req_addr[4]),
    .req_operand(slice_req_operand[4]),
    .req_opcode(slice_req_opcode[4]),
    .req_port(slice_req_port[4]),
    .req_tag(slice_req_tag[4]),
    .req_credit(slice_req_credit[4]),
    .rsp_valid(slice_rsp_valid[4]),
    .rsp_data(slice_rsp_data[4]),
    .rsp_port(slice_rsp_port[4]),
    .rsp_tag(slice_rsp_tag[4]),
    .rsp_credit(slice_rsp_credit[4]),
    .l2_req_valid(slice_l2_req_valid[4]),
    .l2_req_write(slice_l2_req_write[4]),
    .l2_req_addr(slice_l2_req_addr[4]),
    .l2_req_data(slice_l2_req_data[4]),
    .l2_req_id(slice_l2_req_id[4]),
    .l2_req_credit(slice_l2_req_credit[4]),
    .l2_rsp_valid(slice_l2_rsp_valid[4]),
    .l2_rsp_data(slice_l2_rsp_data[4]),
    .l2_rsp_id(slice_l2_rsp_id[4]),
    .flush_req(slice_flush_req[4]),
    .block_busy(block_busy_q),
    .flush_done(slice_flush_done[4])
  );

  iac_slice u_slice_5 (
    .clk_core(clk_core),
    .rst_n(slice_reset_n[5]),
    .scan_en(scan_en),
    .scan_in(slice_scan_in[5]),
    .scan_out(slice_scan_out[5]),
    .req_valid(slice_req_valid[5]),
    .req_addr(slice_req_addr[5]),
    .req_operand(slice_req_operand[5]),
    .req_opcode(slice_req_opcode[5]),
    .req_port(slice_req_port[5]),
    .req_tag(slice_req_tag[5]),
    .req_credit(slice_req_credit[5]),
    .rsp_valid(slice_rsp_valid[5]),
    .rsp_data(slice_rsp_data[5]),
    .rsp_port(slice_rsp_port[5]),
    .rsp_tag(slice_rsp_tag[5]),
    .rsp_credit(slice_rsp_credit[5]),
    .l2_req_valid(slice_l2_req_valid[5]),
    .l2_req_write(slice_l2_req_write[5]),
    .l2_req_addr(slice_l2_req_addr[5]),
    .l2_req_data(slice_l2_req_data[5]),
    .l2_req_id(slice_l2_req_id[5]),
    .l2_req_credit(slice_l2_req_credit[5]),
    .l2_rsp_valid(slice_l2_rsp_valid[5]),
    .l2_rsp_data(slice_l2_rsp_data[5]),
    .l2_rsp_id(slice_l2_rsp_id[5]),
    .flush_req(slice_flush_req[5]),
    .block_busy(block_busy_q),
    .flush_done(slice_flush_done[5])
  );

  iac_slice u_slice_6 (
    .clk_core(clk_core),
    .rst_n(slice_reset_n[6]),
    .scan_en(scan_en),
    .scan_in(slice_scan_in[6]),
    .scan_out(slice_scan_out[6]),
    .req_valid(slice_req_valid[6]),
    .req_addr(slice_req_addr[6]),
    .req_operand(slice_req_operand[6]),
    .req_opcode(slice_req_opcode[6]),
    .req_port(slice_req_port[6]),
    .req_tag(slice_req_tag[6]),
    .req_credit(slice_req_credit[6]),
    .rsp_valid(slice_rsp_valid[6]),
    .rsp_data(slice_rsp_data[6]),
    .rsp_port(slice_rsp_port[6]),
    .rsp_tag(slice_rsp_tag[6]),
    .rsp_credit(slice_rsp_credit[6]),
    .l2_req_valid(slice_l2_req_valid[6]),
    .l2_req_write(slice_l2_req_write[6]),
    .l2_req_addr(slice_l2_req_addr[6]),
    .l2_req_data(slice_l2_req_data[6]),
    .l2_req_id(slice_l2_req_id[6]),
    .l2_req_credit(slice_l2_req_credit[6]),
    .l2_rsp_valid(slice_l2_rsp_valid[6]),
    .l2_rsp_data(slice_l2_rsp_data[6]),
    .l2_rsp_id(slice_l2_rsp_id[6]),
    .flush_req(slice_flush_req[6]),
    .block_busy(block_busy_q),
    .flush_done(slice_flush_done[6])
  );

  iac_slice u_slice_7 (
    .clk_core(clk_core),
    .rst_n(slice_reset_n[7]),
    .scan_en(scan_en),
    .scan_in(slice_scan_in[7]),
    .scan_out(slice_scan_out[7]),
    .req_valid(slice_req_valid[7]),
    .req_addr(slice_req_addr[7]),
    .req_operand(slice_req_operand[7]),
    .req_opcode(slice_req_opcode[7]),
    .req_port(slice_req_port[7]),
    .req_tag(slice_req_tag[7]),
    .req_credit(slice_req_credit[7]),
    .rsp_valid(slice_rsp_valid[7]),
    .rsp_data(slice_rsp_data[7]),
    .rsp_port(slice_rsp_port[7]),
    .rsp_tag(slice_rsp_tag[7]),
    .rsp_credit(slice_rsp_credit[7]),
    .l2_req_valid(slice_l2_req_valid[7]),
    .l2_req_write(slice_l2_req_write[7]),
    .l2_req_addr(slice_l2_req_addr[7]),
    .l2_req_data(slice_l2_req_data[7]),
    .l2_req_id(slice_l2_req_id[7]),
    .l2_req_credit(slice_l2_req_credit[7]),
    .l2_rsp_valid(slice_l2_rsp_valid[7]),
    .l2_rsp_data(slice_l2_rsp_data[7]),
    .l2_rsp_id(slice_l2_rsp_id[7]),
    .flush_req(slice_flush_req[7]),
    .block_busy(block_busy_q),
    .flush_done(slice_flush_done[7])
  );

  // Pass-through pipeline
  iac_passthrough u_passthrough (
    .clk(clk_core),
    .scan_en(scan_en),
    .in_valid(ptb_in_valid),
    .in_data(ptb_in_data),
    .out_valid(ptb_out_valid),
    .out_data(ptb_out_data)
  );

  // Scan chains of the slices; the top chains are stitched at scan insertion
  assign scan_out = {(SCAN_CHAINS - SLICE_SCAN_CHAINS * SLICES)'(0),
                     slice_scan_out[7], slice_scan_out[6], slice_scan_out[5], slice_scan_out[4],
                     slice_scan_out[3], slice_scan_out[2], slice_scan_out[1], slice_scan_out[0]};
  assign unused_top_scan_in = ^scan_in[SCAN_CHAINS-1:SLICE_SCAN_CHAINS*SLICES];

endmodule
