// Round-robin arbiter
module iac_round_robin #(
  parameter int REQUESTERS = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [REQUESTERS-1:0] request,
  input  logic enable,
  output logic [REQUESTERS-1:0] choice,
  output logic [REQUESTERS-1:0] grant
);

  logic [REQUESTERS-1:0] above_last_q;
  logic [REQUESTERS-1:0] masked_request;
  logic [REQUESTERS-1:0] masked_first;
  logic [REQUESTERS-1:0] request_first;
  logic [REQUESTERS-1:0] above_grant;

  // Pick the lowest requester above the last grant, else the lowest of all
  assign masked_request = request & above_last_q;

  always_comb begin
    for (int i = 0; i < REQUESTERS; i++) begin
      masked_first[i] = masked_request[i] & !(|(masked_request & ((REQUESTERS'(1) << i) - REQUESTERS'(1))));
      request_first[i] = request[i] & !(|(request & ((REQUESTERS'(1) << i) - REQUESTERS'(1))));
    end
  end

  // Grant the choice while enabled
  // The choice does not depend on enable, so that a late enable gates only the last stage.
  assign choice = (|masked_request) ? masked_first : request_first;
  assign grant = choice & {REQUESTERS{enable}};

  // Remember which requesters lie above the grant
  always_comb begin
    for (int i = 0; i < REQUESTERS; i++) begin
      above_grant[i] = |(grant & ((REQUESTERS'(1) << i) - REQUESTERS'(1)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_last_q <= '1;
    end else if (|grant) begin
      above_last_q <= above_grant;
    end
  end

endmodule
