// AHB-Lite registers on hclk and their crossings to clk_arb.
// An update raises a request level, which clk_arb synchronizes, answers with one
// copy of the configuration and returns as the acknowledge. Configuration writes
// get ERROR from the request until the acknowledge has fallen again, so the copy
// only ever sees held values. A snapshot uses the same handshake, with clk_arb
// capturing its counters into held registers that hclk copies once the
// acknowledge arrives.
module mpa_regs (
  // register interface
  input logic hclk,
  input logic h_reset,
  input logic hsel,
  input logic [11:0] haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input logic [1:0] htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input logic hwrite,
  input logic [2:0] hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input logic [31:0] hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input logic hready,
  output logic hreadyout,
  output logic hresp,
  output logic [31:0] hrdata,

  // clk_arb side
  input logic clk,
  input logic reset,
  output logic [7:0] port_enable,
  output logic [7:0][7:0] weight,
  output logic [7:0][9:0] aging_limit,
  output logic [5:0] act_busy,
  output logic [5:0] pre_busy,
  input logic [1:0] grant_valid,
  input logic [1:0][2:0] grant_port,
  input logic [1:0][7:0] port_waiting
);

  localparam int NUM_PORTS = mpa_pkg::NUM_PORTS;

  // register map, word index haddr[6:2]
  localparam logic [4:0] INDEX_CONTROL = 5'd0;
  localparam logic [4:0] INDEX_PORT_ENABLE = 5'd1;
  localparam logic [4:0] INDEX_BANK_TIMING = 5'd2;
  localparam logic [4:0] INDEX_PORT_CONFIG = 5'd4;
  localparam logic [4:0] INDEX_PORT_CONFIG_LAST = 5'd11;
  localparam logic [4:0] INDEX_GRANT_COUNT = 5'd16;
  localparam logic [4:0] INDEX_GRANT_COUNT_LAST = 5'd23;
  localparam logic [4:0] INDEX_WAIT_COUNT = 5'd24;

  localparam int CONTROL_UPDATE_BIT = 0;
  localparam int CONTROL_SNAPSHOT_BIT = 1;
  localparam logic [2:0] SIZE_WORD = 3'b010;

  // reset values
  localparam logic [7:0] RESET_PORT_ENABLE = 8'hFF;
  localparam logic [5:0] RESET_ACT_BUSY = 6'd4;
  localparam logic [5:0] RESET_PRE_BUSY = 6'd4;
  localparam logic [7:0] RESET_WEIGHT = 8'd4;
  localparam logic [9:0] RESET_AGING_LIMIT = 10'd128;

  function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [1:0] step);
    logic [16:0] sum;
    sum = {1'b0, count} + {15'd0, step};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // address phase
  logic transfer;
  logic [4:0] address_index;
  logic address_port_config;
  logic address_config;
  logic address_counter;
  logic address_mapped;
  logic address_valid;
  logic config_locked;
  logic transfer_error;

  // data phase
  logic data_write_q;
  logic data_read_q;
  logic [4:0] data_index_q;
  logic error_first_q;
  logic error_second_q;
  logic control_write;
  logic data_port_config;
  logic data_grant_count;
  logic data_wait_count;
  logic [2:0] config_port;
  logic [2:0] count_port;
  logic [31:0] read_word;

  // hclk registers
  logic [7:0] port_enable_q;
  logic [5:0] act_busy_q;
  logic [5:0] pre_busy_q;
  logic [NUM_PORTS-1:0][7:0] weight_q;
  logic [NUM_PORTS-1:0][9:0] aging_limit_q;
  logic [NUM_PORTS-1:0][15:0] grant_readback_q;
  logic [NUM_PORTS-1:0][15:0] wait_readback_q;

  // update handshake
  logic update_request_q;
  logic update_ack_sync;
  logic update_busy;
  logic update_start;
  logic update_request_sync;
  logic update_ack_q;
  logic update_copy;

  // snapshot handshake
  logic snapshot_request_q;
  logic snapshot_ack_sync;
  logic snapshot_busy;
  logic snapshot_start;
  logic snapshot_copy;
  logic snapshot_request_sync;
  logic snapshot_ack_q;
  logic snapshot_capture;

  // clk_arb counters
  logic [1:0] grant_valid_q;
  logic [1:0][2:0] grant_port_q;
  logic [1:0][NUM_PORTS-1:0] port_waiting_q;
  logic [NUM_PORTS-1:0][1:0] grant_step;
  logic [NUM_PORTS-1:0][1:0] wait_step;
  logic [NUM_PORTS-1:0][15:0] grant_count_q;
  logic [NUM_PORTS-1:0][15:0] wait_count_q;
  logic [NUM_PORTS-1:0][15:0] grant_snapshot_q;
  logic [NUM_PORTS-1:0][15:0] wait_snapshot_q;

  // address decode
  assign transfer = hsel && hready && htrans[1];
  assign address_index = haddr[6:2];

  assign address_port_config = (address_index >= INDEX_PORT_CONFIG) && (address_index <= INDEX_PORT_CONFIG_LAST);
  assign address_config = (address_index == INDEX_PORT_ENABLE) || (address_index == INDEX_BANK_TIMING) || address_port_config;
  assign address_counter = address_index >= INDEX_GRANT_COUNT;
  assign address_mapped = (address_index == INDEX_CONTROL) || address_config || address_counter;

  assign address_valid = address_mapped && (haddr[11:7] == 5'd0) && (haddr[1:0] == 2'd0) && (hsize == SIZE_WORD);

  // A write to CONTROL in its data phase may open an update on this very edge,
  // so a configuration write in the address phase behind it is refused too.
  assign config_locked = update_busy || (control_write && hwdata[CONTROL_UPDATE_BIT]);
  assign transfer_error = !address_valid || (hwrite && address_config && config_locked);

  // response
  always_ff @(posedge hclk) begin
    if (h_reset) begin
      data_write_q <= 1'b0;
      data_read_q <= 1'b0;
      error_first_q <= 1'b0;
      error_second_q <= 1'b0;
    end else begin
      data_write_q <= transfer && hwrite && !transfer_error;
      data_read_q <= transfer && !hwrite && !transfer_error;
      error_first_q <= transfer && transfer_error;
      error_second_q <= error_first_q;
    end
  end

  always_ff @(posedge hclk) begin
    if (transfer) begin
      data_index_q <= address_index;
    end
  end

  assign hreadyout = !error_first_q;
  assign hresp = error_first_q || error_second_q;

  // register writes
  assign control_write = data_write_q && (data_index_q == INDEX_CONTROL);
  assign update_start = control_write && hwdata[CONTROL_UPDATE_BIT] && !update_busy;
  assign snapshot_start = control_write && hwdata[CONTROL_SNAPSHOT_BIT] && !snapshot_busy;

  // An hclk reset can clear these while an update is open. The clk_arb side
  // copies within four clk_arb cycles of the request, which is less than the
  // hclk cycle before the reset acts, so the copy takes the values from before it.
  always_ff @(posedge hclk) begin
    if (h_reset) begin
      port_enable_q <= RESET_PORT_ENABLE;
      act_busy_q <= RESET_ACT_BUSY;
      pre_busy_q <= RESET_PRE_BUSY;
      for (int p = 0; p < NUM_PORTS; p++) begin
        weight_q[p] <= RESET_WEIGHT;
        aging_limit_q[p] <= RESET_AGING_LIMIT;
      end
    end else if (data_write_q) begin
      if (data_index_q == INDEX_PORT_ENABLE) begin
        port_enable_q <= hwdata[7:0];
      end
      if (data_index_q == INDEX_BANK_TIMING) begin
        act_busy_q <= hwdata[5:0];
        pre_busy_q <= hwdata[13:8];
      end
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (data_index_q == INDEX_PORT_CONFIG + 5'(p)) begin
          weight_q[p] <= hwdata[7:0];
          aging_limit_q[p] <= hwdata[25:16];
        end
      end
    end
  end

  // register reads
  assign config_port = data_index_q[2:0] - INDEX_PORT_CONFIG[2:0];
  assign count_port = data_index_q[2:0];

  assign data_port_config = (data_index_q >= INDEX_PORT_CONFIG) && (data_index_q <= INDEX_PORT_CONFIG_LAST);
  assign data_grant_count = (data_index_q >= INDEX_GRANT_COUNT) && (data_index_q <= INDEX_GRANT_COUNT_LAST);
  assign data_wait_count = data_index_q >= INDEX_WAIT_COUNT;

  always_comb begin
    read_word = 32'd0;
    if (data_index_q == INDEX_CONTROL) begin
      read_word[CONTROL_UPDATE_BIT] = update_busy;
      read_word[CONTROL_SNAPSHOT_BIT] = snapshot_busy;
    end
    if (data_index_q == INDEX_PORT_ENABLE) begin
      read_word[7:0] = port_enable_q;
    end
    if (data_index_q == INDEX_BANK_TIMING) begin
      read_word[5:0] = act_busy_q;
      read_word[13:8] = pre_busy_q;
    end
    if (data_port_config) begin
      read_word[7:0] = weight_q[config_port];
      read_word[25:16] = aging_limit_q[config_port];
    end
    if (data_grant_count) begin
      read_word[15:0] = grant_readback_q[count_port];
    end
    if (data_wait_count) begin
      read_word[15:0] = wait_readback_q[count_port];
    end
  end

  assign hrdata = data_read_q ? read_word : 32'd0;

  // update request, hclk side
  assign update_busy = update_request_q || update_ack_sync;

  always_ff @(posedge hclk) begin
    if (h_reset) begin
      update_request_q <= 1'b0;
    end else if (update_ack_sync) begin
      update_request_q <= 1'b0;
    end else if (update_start) begin
      update_request_q <= 1'b1;
    end
  end

  mpa_sync u_update_ack_sync (
    .clk(hclk),
    .reset(h_reset),
    .data_in(update_ack_q),
    .data_out(update_ack_sync)
  );

  // update copy, clk_arb side
  mpa_sync u_update_sync (
    .clk(clk),
    .reset(reset),
    .data_in(update_request_q),
    .data_out(update_request_sync)
  );

  // The acknowledge follows the request in reset too, so an arb reset
  // completes an open update without copying it.
  always_ff @(posedge clk) begin
    update_ack_q <= update_request_sync;
  end

  assign update_copy = update_request_sync && !update_ack_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_enable <= RESET_PORT_ENABLE;
      act_busy <= RESET_ACT_BUSY;
      pre_busy <= RESET_PRE_BUSY;
      for (int p = 0; p < NUM_PORTS; p++) begin
        weight[p] <= RESET_WEIGHT;
        aging_limit[p] <= RESET_AGING_LIMIT;
      end
    end else if (update_copy) begin
      port_enable <= port_enable_q;
      act_busy <= act_busy_q;
      pre_busy <= pre_busy_q;
      weight <= weight_q;
      aging_limit <= aging_limit_q;
    end
  end

  // snapshot request, hclk side
  assign snapshot_busy = snapshot_request_q || snapshot_ack_sync;
  assign snapshot_copy = snapshot_request_q && snapshot_ack_sync;

  always_ff @(posedge hclk) begin
    if (h_reset) begin
      snapshot_request_q <= 1'b0;
    end else if (snapshot_ack_sync) begin
      snapshot_request_q <= 1'b0;
    end else if (snapshot_start) begin
      snapshot_request_q <= 1'b1;
    end
  end

  always_ff @(posedge hclk) begin
    if (h_reset) begin
      grant_readback_q <= '0;
      wait_readback_q <= '0;
    end else if (snapshot_copy) begin
      grant_readback_q <= grant_snapshot_q;
      wait_readback_q <= wait_snapshot_q;
    end
  end

  mpa_sync u_snapshot_ack_sync (
    .clk(hclk),
    .reset(h_reset),
    .data_in(snapshot_ack_q),
    .data_out(snapshot_ack_sync)
  );

  // snapshot capture, clk_arb side
  mpa_sync u_snapshot_sync (
    .clk(clk),
    .reset(reset),
    .data_in(snapshot_request_q),
    .data_out(snapshot_request_sync)
  );

  always_ff @(posedge clk) begin
    snapshot_ack_q <= snapshot_request_sync;
  end

  assign snapshot_capture = snapshot_request_sync && !snapshot_ack_q;

  // The held counts change only at a capture, in reset as well, so the hclk
  // copy never samples them while they move. A capture in reset takes zeros.
  always_ff @(posedge clk) begin
    if (snapshot_capture) begin
      if (reset) begin
        grant_snapshot_q <= '0;
        wait_snapshot_q <= '0;
      end else begin
        grant_snapshot_q <= grant_count_q;
        wait_snapshot_q <= wait_count_q;
      end
    end
  end

  // counter inputs
  always_ff @(posedge clk) begin
    if (reset) begin
      grant_valid_q <= 2'b00;
      port_waiting_q <= '0;
    end else begin
      grant_valid_q <= grant_valid;
      port_waiting_q <= port_waiting;
    end
  end

  always_ff @(posedge clk) begin
    grant_port_q <= grant_port;
  end

  // steps per port
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      grant_step[p] = 2'(grant_valid_q[0] && (grant_port_q[0] == 3'(p))) + 2'(grant_valid_q[1] && (grant_port_q[1] == 3'(p)));
      wait_step[p] = 2'(port_waiting_q[0][p]) + 2'(port_waiting_q[1][p]);
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (reset) begin
      grant_count_q <= '0;
      wait_count_q <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        grant_count_q[p] <= saturating_add(grant_count_q[p], grant_step[p]);
        wait_count_q[p] <= saturating_add(wait_count_q[p], wait_step[p]);
      end
    end
  end

endmodule
