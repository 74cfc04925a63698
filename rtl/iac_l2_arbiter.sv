// L2 arbiter
module iac_l2_arbiter
  import iac_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic rst_pin_n,
  input  logic slice_rst_n,
  input  logic scan_en,

  // Slice L2 requests
  input  logic [SLICES-1:0] slice_req_valid,
  input  logic [SLICES-1:0] slice_req_write,
  input  logic [SLICE_ADDR_WIDTH-1:0] slice_req_addr [SLICES],
  input  logic [DATA_WIDTH-1:0] slice_req_data [SLICES],
  input  logic [SLICE_L2_ID_WIDTH-1:0] slice_req_id [SLICES],
  output logic [SLICES-1:0] slice_req_credit,

  // Slice L2 responses
  output logic [SLICES-1:0] slice_rsp_valid,
  output logic [DATA_WIDTH-1:0] slice_rsp_data [SLICES],
  output logic [SLICE_L2_ID_WIDTH-1:0] slice_rsp_id [SLICES],

  // L2 request ports
  output logic [L2_PORTS-1:0] l2_req_valid,
  output logic [L2_PORTS-1:0] l2_req_write,
  output logic [ADDR_WIDTH-1:0] l2_req_addr [L2_PORTS],
  output logic [DATA_WIDTH-1:0] l2_req_data [L2_PORTS],
  output logic [L2_ID_WIDTH-1:0] l2_req_id [L2_PORTS],
  input  logic [L2_PORTS-1:0] l2_req_credit,

  // L2 response ports
  input  logic [L2_PORTS-1:0] l2_rsp_valid,
  input  logic [DATA_WIDTH-1:0] l2_rsp_data [L2_PORTS],
  input  logic [L2_ID_WIDTH-1:0] l2_rsp_id [L2_PORTS],
  output logic [L2_PORTS-1:0] l2_rsp_credit,

  output logic idle
);

  // Keep only the id bits that a slice sets
  // A slice numbers its reads and write-backs by window entry, so the bits above the entry index are
  // always zero and need no slot storage.
  localparam int SLICE_ID_USED = $clog2(WINDOW_DEPTH);
  localparam int SLOT_WIDTH = SLICE_ADDR_WIDTH + DATA_WIDTH + SLICE_ID_USED;
  localparam int SLICES_PER_PORT = SLICES / L2_PORTS;
  localparam int CREDIT_WIDTH = $clog2(L2_REQUEST_CREDITS + 1);

  logic [SLICES-1:0] head_valid;
  logic [SLICES-1:0] head_write;
  logic [SLICE_ADDR_WIDTH-1:0] popped_addr [SLICES];
  logic [DATA_WIDTH-1:0] popped_data [SLICES];
  logic [SLICE_ID_USED-1:0] popped_id [SLICES];
  logic [SLICES-1:0] slot_pop;

  logic [L2_PORTS-1:0] capture_valid;
  logic [DATA_WIDTH-1:0] capture_data [L2_PORTS];
  logic [L2_ID_WIDTH-1:0] capture_id [L2_PORTS];

  logic [L2_PORTS-1:0] port_idle;

  // Request slots and response taps, per slice
  for (genvar s = 0; s < SLICES; s++) begin : g_slice_tap
    localparam int PORT = s % L2_PORTS;
    localparam int INDEX = s / L2_PORTS;

    logic credit_q;
    logic rsp_valid_q;
    logic [DATA_WIDTH-1:0] rsp_data_q;
    logic [SLICE_L2_ID_WIDTH-1:0] rsp_id_q;
    logic rsp_load;
    logic rsp_clk;

    iac_slot_queue #(
      .WIDTH(SLOT_WIDTH),
      .KEY_WIDTH(1),
      .DEPTH(L2_QUEUE_DEPTH),
      .POPPED_DATA(1'b1)
    ) u_slots (
      .clk(clk),
      .rst_n(slice_rst_n),
      .scan_en(scan_en),
      .push(slice_req_valid[s]),
      .push_key(slice_req_write[s]),
      .push_data({slice_req_addr[s], slice_req_data[s], slice_req_id[s][SLICE_ID_USED-1:0]}),
      .pop(slot_pop[s]),
      .head_valid(head_valid[s]),
      .head_key(head_write[s]),
      .slot_data({popped_addr[s], popped_data[s], popped_id[s]})
    );

    // Check that a slice never sets the id bits above the entry index
    always @(posedge clk) begin
      if (slice_rst_n && slice_req_valid[s]) begin
        assert ((slice_req_id[s] >> SLICE_ID_USED) == '0);
      end
    end

    // Route a captured response by its id
    assign rsp_load = capture_valid[PORT]
                      & (capture_id[PORT][L2_ID_WIDTH-1:SLICE_L2_ID_WIDTH] == 2'(INDEX));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_q <= 1'b0;
        rsp_valid_q <= 1'b0;
      end else begin
        credit_q <= slot_pop[s];
        rsp_valid_q <= rsp_load;
      end
    end

    iac_clock_gate u_rsp_gate (
      .clk(clk),
      .enable(rsp_load),
      .scan_en(scan_en),
      .gated_clk(rsp_clk)
    );

    always_ff @(posedge rsp_clk) begin
      rsp_data_q <= capture_data[PORT];
      rsp_id_q <= capture_id[PORT][SLICE_L2_ID_WIDTH-1:0];
    end

    assign slice_req_credit[s] = credit_q;
    assign slice_rsp_valid[s] = rsp_valid_q;
    assign slice_rsp_data[s] = rsp_data_q;
    assign slice_rsp_id[s] = rsp_id_q;
  end

  // L2 ports, each shared by the four slices of one address parity
  // A slot is granted and popped in one cycle, and its data is sent from the popped slot in the
  // next, so that the grant reaches the slice taps from a register on its way to the east edge.
  for (genvar p = 0; p < L2_PORTS; p++) begin : g_port
    logic [SLICES_PER_PORT-1:0] request;
    logic [SLICES_PER_PORT-1:0] grant;
    logic [SLICES_PER_PORT-1:0] sent_q;
    logic granted_write;
    logic sent_write_q;
    logic [CREDIT_WIDTH-1:0] credit_count_q;
    logic credit_in_q;
    logic valid_q;
    logic [ADDR_WIDTH-1:0] addr_d;
    logic [DATA_WIDTH-1:0] data_d;
    logic [L2_ID_WIDTH-1:0] id_d;
    logic write_q;
    logic [ADDR_WIDTH-1:0] addr_q;
    logic [DATA_WIDTH-1:0] data_q;
    logic [L2_ID_WIDTH-1:0] id_q;
    logic out_clk;
    logic rsp_credit_q;
    logic capture_clk;
    logic capture_valid_q;
    logic [DATA_WIDTH-1:0] capture_data_q;
    logic [L2_ID_WIDTH-1:0] capture_id_q;

    // Arbitrate while the L2 has a request credit
    always_comb begin
      for (int i = 0; i < SLICES_PER_PORT; i++) begin
        request[i] = head_valid[L2_PORTS*i+p] & (credit_count_q != '0);
      end
    end

    iac_round_robin #(
      .REQUESTERS(SLICES_PER_PORT)
    ) u_arbiter (
      .clk(clk),
      .rst_n(rst_n),
      .request(request),
      .enable(1'b1),
      .choice(),
      .grant(grant)
    );

    for (genvar i = 0; i < SLICES_PER_PORT; i++) begin : g_pop
      assign slot_pop[L2_PORTS*i+p] = grant[i];
    end

    // Remember the granted slot and whether it writes
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sent_q <= '0;
      end else begin
        sent_q <= grant;
      end
    end

    always_comb begin
      granted_write = 1'b0;
      for (int i = 0; i < SLICES_PER_PORT; i++) begin
        granted_write = granted_write | (grant[i] & head_write[L2_PORTS*i+p]);
      end
    end

    always_ff @(posedge clk) begin
      sent_write_q <= granted_write;
    end

    // Add the slice bits to the address and id, zero the data of a read
    always_comb begin
      addr_d = '0;
      data_d = '0;
      id_d = '0;
      for (int i = 0; i < SLICES_PER_PORT; i++) begin
        addr_d = addr_d | ({popped_addr[L2_PORTS*i+p], 3'(L2_PORTS*i+p)} & {ADDR_WIDTH{sent_q[i]}});
        data_d = data_d | (popped_data[L2_PORTS*i+p] & {DATA_WIDTH{sent_q[i] & sent_write_q}});
        id_d = id_d | ({2'(i), SLICE_L2_ID_WIDTH'(popped_id[L2_PORTS*i+p])} & {L2_ID_WIDTH{sent_q[i]}});
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        rsp_credit_q <= 1'b0;
      end else begin
        valid_q <= (|sent_q) & rst_pin_n;
        rsp_credit_q <= capture_valid_q & rst_pin_n;
      end
    end

    // Request credits, 16 after reset, spent at the grant
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_in_q <= 1'b0;
        credit_count_q <= CREDIT_WIDTH'(L2_REQUEST_CREDITS);
      end else begin
        credit_in_q <= l2_req_credit[p];
        if (credit_in_q && !(|grant)) begin
          credit_count_q <= credit_count_q + CREDIT_WIDTH'(1);
        end else if ((|grant) && !credit_in_q) begin
          credit_count_q <= credit_count_q - CREDIT_WIDTH'(1);
        end
      end
    end

    // Request output register
    iac_clock_gate u_out_gate (
      .clk(clk),
      .enable(|sent_q),
      .scan_en(scan_en),
      .gated_clk(out_clk)
    );

    always_ff @(posedge out_clk) begin
      write_q <= sent_write_q;
      addr_q <= addr_d;
      data_q <= data_d;
      id_q <= id_d;
    end

    // Take valid and credit low in the cycle after the reset pin falls
    // They are cleared from the pin itself rather than gated by the registered reset, which sits at the
    // west edge and missed the output budget on its way to the east edge.
    assign l2_req_valid[p] = valid_q;
    assign l2_req_write[p] = write_q;
    assign l2_req_addr[p] = addr_q;
    assign l2_req_data[p] = data_q;
    assign l2_req_id[p] = id_q;

    // Capture responses, dropped while in reset
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        capture_valid_q <= 1'b0;
      end else begin
        capture_valid_q <= l2_rsp_valid[p];
      end
    end

    iac_clock_gate u_capture_gate (
      .clk(clk),
      .enable(l2_rsp_valid[p]),
      .scan_en(scan_en),
      .gated_clk(capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture_data_q <= l2_rsp_data[p];
      capture_id_q <= l2_rsp_id[p];
    end

    assign capture_valid[p] = capture_valid_q;
    assign capture_data[p] = capture_data_q;
    assign capture_id[p] = capture_id_q;

    // Return a response credit as each capture drains to its slice
    assign l2_rsp_credit[p] = rsp_credit_q;

    assign port_idle[p] = !(|sent_q) & !valid_q & (credit_count_q == CREDIT_WIDTH'(L2_REQUEST_CREDITS));
  end

  // Nothing queued or outstanding
  assign idle = !(|head_valid) & (&port_idle);

endmodule
