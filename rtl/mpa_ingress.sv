// Ingress register, ready and credit outputs of one request port
module mpa_ingress (
  input logic clk,
  input logic reset,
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

  // handshake and credits
  always_ff @(posedge clk) begin
    if (reset) begin
      req_ready <= 1'b0;
      credit <= 2'b00;
      held_valid <= 1'b0;
    end else begin
      req_ready <= ready_allow;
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
