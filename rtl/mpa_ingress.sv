// Ingress register, ready and credit outputs of one request port
module mpa_ingress (
  input logic clk,
  input logic reset,
  input logic ready_hold,
  input logic req_valid,
  output logic req_ready,
  input logic [63:0] req_data,
  output logic [1:0] credit,
  output logic held_valid,
  output logic held_class,
  output mpa_pkg::entry_t held_entry,
  input logic ready_allow,
  input logic [1:0] credit_send
);

  logic ready_q;

  // handshake and credits
  // Ready falls with the domain's own reset and with a clk_arb reset, both
  // registered on an edge of this clock, so no transfer completes on an
  // edge at which the logic behind the port is in reset.
  assign req_ready = ready_q & ~reset & ~ready_hold;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
      credit <= 2'b00;
      held_valid <= 1'b0;
    end else begin
      ready_q <= ready_allow;
      credit <= credit_send;
      held_valid <= req_valid & req_ready;
    end
  end

  // mapped request
  // The queue side writes its arrival stamp, so the stamp is 0 here.
  always_ff @(posedge clk) begin
    held_class <= req_data[mpa_pkg::REQ_CLASS_BIT];
    held_entry <= mpa_pkg::map_request(req_data, '0);
  end

endmodule
