// Shader port
module iac_shader_port
  import iac_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic hold,

  // Shader request
  input  logic shd_req_valid,
  output logic shd_req_ready,
  input  logic [ADDR_WIDTH-1:0] shd_req_addr,
  input  logic [DATA_WIDTH-1:0] shd_req_operand,
  input  logic [OPCODE_WIDTH-1:0] shd_req_opcode,
  input  logic [TICKET_WIDTH-1:0] shd_req_ticket,
  input  logic [TAG_WIDTH-1:0] shd_req_tag,

  // Request head
  output logic head_valid,
  output logic [ADDR_WIDTH-1:0] head_addr,
  output logic [DATA_WIDTH-1:0] head_operand,
  output logic [OPCODE_WIDTH-1:0] head_opcode,
  output logic [TICKET_WIDTH-1:0] head_ticket,
  output logic [TAG_WIDTH-1:0] head_tag,
  input  logic head_pop,

  // Response lane and the shared overflow lane
  input  logic lane_valid,
  input  logic [DATA_WIDTH-1:0] lane_data,
  input  logic [TAG_WIDTH-1:0] lane_tag,
  output logic lane_ready,
  input  logic overflow_valid,
  input  logic [DATA_WIDTH-1:0] overflow_data,
  input  logic [TAG_WIDTH-1:0] overflow_tag,
  output logic overflow_ready,

  // Shader response
  output logic shd_rsp_valid,
  input  logic shd_rsp_ready,
  output logic [DATA_WIDTH-1:0] shd_rsp_data,
  output logic [TAG_WIDTH-1:0] shd_rsp_tag
);

  localparam int REQUEST_WIDTH = ADDR_WIDTH + DATA_WIDTH + OPCODE_WIDTH + TICKET_WIDTH + TAG_WIDTH;
  localparam int RESPONSE_WIDTH = DATA_WIDTH + TAG_WIDTH;

  // Request registers
  logic ready_q;
  logic main_valid_q;
  logic skid_valid_q;
  logic [REQUEST_WIDTH-1:0] request_in;
  logic [REQUEST_WIDTH-1:0] main_d;
  logic [REQUEST_WIDTH-1:0] main_q;
  logic [REQUEST_WIDTH-1:0] skid_q;
  logic main_clk;
  logic skid_clk;

  // Request control
  logic handshake;
  logic main_leaves;
  logic main_free;
  logic main_load;
  logic skid_load;
  logic main_valid_d;
  logic skid_valid_d;

  // Response registers
  logic out_valid_q;
  logic out_skid_valid_q;
  logic out_spare_valid_q;
  logic [RESPONSE_WIDTH-1:0] out_d;
  logic [RESPONSE_WIDTH-1:0] out_q;
  logic [RESPONSE_WIDTH-1:0] out_skid_q;
  logic [RESPONSE_WIDTH-1:0] out_spare_q;
  logic out_clk;
  logic out_skid_clk;
  logic out_spare_clk;

  // Response control
  logic consume;
  logic out_free;
  logic out_load;
  logic spare_turn_q;
  logic spare_first;
  logic skid_leaves;
  logic spare_leaves;
  logic lane_to_out;
  logic out_skid_load;
  logic out_spare_load;

  // Accept requests
  assign request_in = {shd_req_addr, shd_req_operand, shd_req_opcode, shd_req_ticket, shd_req_tag};
  assign handshake = shd_req_valid & ready_q;

  // Move the skid entry up when the head leaves
  assign main_leaves = main_valid_q & head_pop;
  assign main_free = !main_valid_q | main_leaves;
  assign main_load = main_free & (skid_valid_q | handshake);
  assign skid_load = handshake & !main_free;
  assign main_d = skid_valid_q ? skid_q : request_in;
  assign main_valid_d = main_free ? (skid_valid_q | handshake) : 1'b1;
  assign skid_valid_d = skid_valid_q ? !main_free : skid_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      main_valid_q <= main_valid_d;
      skid_valid_q <= skid_valid_d;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !skid_valid_d & !hold;
    end
  end

  iac_clock_gate u_main_gate (
    .clk(clk),
    .enable(main_load),
    .scan_en(scan_en),
    .gated_clk(main_clk)
  );

  always_ff @(posedge main_clk) begin
    main_q <= main_d;
  end

  iac_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .scan_en(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_q <= request_in;
  end

  // Force ready low from the registered reset, so that it falls in the cycle after the pin
  assign shd_req_ready = ready_q & rst_n;

  // Request head
  assign head_valid = main_valid_q;
  assign {head_addr, head_operand, head_opcode, head_ticket, head_tag} = main_q;

  // Refill the output register from the skid, then the spare, then the lane
  // The lane feeds the output and skid registers, and the overflow lane feeds the empty spare register.
  // The lane's ready counts the response that the shader takes in this cycle, so that the three registers
  // hold the backlog of a port that returns one response in every cycle.
  assign consume = out_valid_q & shd_rsp_ready;
  assign out_free = !out_valid_q | consume;
  assign spare_first = out_spare_valid_q & (!out_skid_valid_q | spare_turn_q);
  assign skid_leaves = out_free & out_skid_valid_q & !spare_first;
  assign spare_leaves = out_free & spare_first;
  assign lane_to_out = out_free & !out_skid_valid_q & !out_spare_valid_q;
  assign lane_ready = !out_skid_valid_q | skid_leaves;
  assign overflow_ready = !out_spare_valid_q;
  assign out_load = out_free & (out_skid_valid_q | out_spare_valid_q | lane_valid);
  assign out_skid_load = lane_valid & !lane_to_out;
  assign out_spare_load = overflow_valid;

  always_comb begin
    if (spare_first) begin
      out_d = out_spare_q;
    end else if (out_skid_valid_q) begin
      out_d = out_skid_q;
    end else begin
      out_d = {lane_data, lane_tag};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_skid_valid_q <= 1'b0;
      out_spare_valid_q <= 1'b0;
      spare_turn_q <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid_q <= out_skid_valid_q | out_spare_valid_q | lane_valid;
      end

      out_skid_valid_q <= out_skid_load | (out_skid_valid_q & !skid_leaves);
      out_spare_valid_q <= out_spare_load | (out_spare_valid_q & !spare_leaves);

      // Alternate between the skid and spare registers while both hold a response
      if (out_free & out_skid_valid_q & out_spare_valid_q) begin
        spare_turn_q <= !spare_turn_q;
      end
    end
  end

  iac_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load),
    .scan_en(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_q <= out_d;
  end

  iac_clock_gate u_out_skid_gate (
    .clk(clk),
    .enable(out_skid_load),
    .scan_en(scan_en),
    .gated_clk(out_skid_clk)
  );

  always_ff @(posedge out_skid_clk) begin
    out_skid_q <= {lane_data, lane_tag};
  end

  iac_clock_gate u_out_spare_gate (
    .clk(clk),
    .enable(out_spare_load),
    .scan_en(scan_en),
    .gated_clk(out_spare_clk)
  );

  always_ff @(posedge out_spare_clk) begin
    out_spare_q <= {overflow_data, overflow_tag};
  end

  // Shader response
  assign shd_rsp_valid = out_valid_q & rst_n;
  assign {shd_rsp_data, shd_rsp_tag} = out_q;

endmodule
