// Response crossbar
module iac_response_xbar
  import iac_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic slice_rst_n,
  input  logic scan_en,

  // Slice responses
  input  logic [SLICES-1:0] rsp_valid,
  input  logic [DATA_WIDTH-1:0] rsp_data [SLICES],
  input  logic [1:0] rsp_port [SLICES],
  input  logic [TAG_WIDTH-1:0] rsp_tag [SLICES],
  output logic [SLICES-1:0] rsp_credit,

  // Zero-data answers from the tracker
  input  logic [SHADER_PORTS-1:0] answer,
  input  logic [TAG_WIDTH-1:0] answer_tag [SHADER_PORTS],
  output logic [SHADER_PORTS-1:0] answer_room,

  // Response lanes to the shader ports
  output logic [SHADER_PORTS-1:0] lane_valid,
  output logic [DATA_WIDTH-1:0] lane_data [SHADER_PORTS],
  output logic [TAG_WIDTH-1:0] lane_tag [SHADER_PORTS],
  input  logic [SHADER_PORTS-1:0] lane_ready,

  // Overflow lane, shared by the shader ports
  output logic [SHADER_PORTS-1:0] overflow_valid,
  output logic [DATA_WIDTH-1:0] overflow_data,
  output logic [TAG_WIDTH-1:0] overflow_tag,
  input  logic [SHADER_PORTS-1:0] overflow_ready
);

  localparam int SLOT_WIDTH = TAG_WIDTH + DATA_WIDTH;
  localparam int ANSWER_DEPTH = 2;
  localparam int REQUESTERS = SLICES + 1;

  logic [SLICES-1:0] head_valid;
  logic [1:0] head_port [SLICES];
  logic [TAG_WIDTH-1:0] head_tag [SLICES];
  logic [DATA_WIDTH-1:0] head_data [SLICES];
  logic [SLICES-1:0] slot_pop;

  logic [SHADER_PORTS-1:0] answer_valid;
  logic [TAG_WIDTH-1:0] answer_head_tag [SHADER_PORTS];
  logic [SHADER_PORTS-1:0] answer_pop;

  logic [REQUESTERS-1:0] grant [SHADER_PORTS];
  logic [REQUESTERS-1:0] choice [SHADER_PORTS];
  logic [SLICES-1:0] lane_request [SHADER_PORTS];
  logic [SLICES-1:0] overflow_request;
  logic [SLICES-1:0] overflow_grant;

  // Response slots, four per slice
  for (genvar s = 0; s < SLICES; s++) begin : g_slice_tap
    logic credit_q;

    iac_slot_queue #(
      .WIDTH(SLOT_WIDTH),
      .KEY_WIDTH(2),
      .DEPTH(RESPONSE_SLOTS)
    ) u_slots (
      .clk(clk),
      .rst_n(slice_rst_n),
      .scan_en(scan_en),
      .push(rsp_valid[s]),
      .push_key(rsp_port[s]),
      .push_data({rsp_tag[s], rsp_data[s]}),
      .pop(slot_pop[s]),
      .head_valid(head_valid[s]),
      .head_key(head_port[s]),
      .slot_data({head_tag[s], head_data[s]})
    );

    // Return a credit for each drained slot
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_q <= 1'b0;
      end else begin
        credit_q <= slot_pop[s];
      end
    end

    assign rsp_credit[s] = credit_q;
  end

  // Zero-data answer queues, one per shader port
  for (genvar k = 0; k < SHADER_PORTS; k++) begin : g_answer
    logic [1:0] count_q;
    logic [TAG_WIDTH-1:0] first_q;
    logic [TAG_WIDTH-1:0] second_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count_q <= 2'd0;
      end else if (answer[k] && !answer_pop[k]) begin
        count_q <= count_q + 2'd1;
      end else if (answer_pop[k] && !answer[k]) begin
        count_q <= count_q - 2'd1;
      end
    end

    // Shift the second entry up on a pop
    always_ff @(posedge clk) begin
      if (answer_pop[k]) begin
        first_q <= (count_q == 2'd2) ? second_q : answer_tag[k];
      end else if (answer[k] && count_q == 2'd0) begin
        first_q <= answer_tag[k];
      end

      if (answer[k] && count_q == (answer_pop[k] ? 2'd2 : 2'd1)) begin
        second_q <= answer_tag[k];
      end
    end

    assign answer_valid[k] = (count_q != 2'd0);
    assign answer_head_tag[k] = first_q;
    assign answer_room[k] = (count_q != 2'(ANSWER_DEPTH));
  end

  // Lanes, an 8:1 select per shader port plus its own answers
  // The port's ready depends on the shader's ready in this cycle, so it only gates the grant and the pops.
  for (genvar k = 0; k < SHADER_PORTS; k++) begin : g_lane
    logic [REQUESTERS-1:0] request;
    logic [DATA_WIDTH-1:0] data;
    logic [TAG_WIDTH-1:0] tag;

    always_comb begin
      for (int s = 0; s < SLICES; s++) begin
        request[s] = head_valid[s] & (head_port[s] == 2'(k));
      end
      request[SLICES] = answer_valid[k];
    end

    assign lane_request[k] = request[SLICES-1:0];

    iac_round_robin #(
      .REQUESTERS(REQUESTERS)
    ) u_arbiter (
      .clk(clk),
      .rst_n(rst_n),
      .request(request),
      .enable(lane_ready[k]),
      .choice(choice[k]),
      .grant(grant[k])
    );

    // Select the choice, which leaves the shader's ready off the data path
    // Answers carry zero data.
    always_comb begin
      data = '0;
      tag = answer_head_tag[k] & {TAG_WIDTH{choice[k][SLICES]}};
      for (int s = 0; s < SLICES; s++) begin
        data = data | (head_data[s] & {DATA_WIDTH{choice[k][s]}});
        tag = tag | (head_tag[s] & {TAG_WIDTH{choice[k][s]}});
      end
    end

    assign lane_valid[k] = |grant[k];
    assign lane_data[k] = data;
    assign lane_tag[k] = tag;
    assign answer_pop[k] = grant[k][SLICES];
  end

  // Overflow lane, one slice per cycle among those that its port's lane did not choose
  // A slice that answers a cycle early or late meets another slice at a port. The other head moves into
  // its port's spare register instead of holding its slots, so that no slice waits for a response credit.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      overflow_request[s] = 1'b0;
      for (int k = 0; k < SHADER_PORTS; k++) begin
        overflow_request[s] = overflow_request[s] | (lane_request[k][s] & !choice[k][s] & overflow_ready[k]);
      end
    end
  end

  iac_round_robin #(
    .REQUESTERS(SLICES)
  ) u_overflow_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(overflow_request),
    .enable(1'b1),
    .choice(),
    .grant(overflow_grant)
  );

  always_comb begin
    overflow_data = '0;
    overflow_tag = '0;
    for (int s = 0; s < SLICES; s++) begin
      overflow_data = overflow_data | (head_data[s] & {DATA_WIDTH{overflow_grant[s]}});
      overflow_tag = overflow_tag | (head_tag[s] & {TAG_WIDTH{overflow_grant[s]}});
    end
  end

  always_comb begin
    for (int k = 0; k < SHADER_PORTS; k++) begin
      overflow_valid[k] = |(overflow_grant & lane_request[k]);
    end
  end

  // Pop each slice granted on any lane
  always_comb begin
    slot_pop = overflow_grant;
    for (int k = 0; k < SHADER_PORTS; k++) begin
      slot_pop = slot_pop | grant[k][SLICES-1:0];
    end
  end

endmodule
