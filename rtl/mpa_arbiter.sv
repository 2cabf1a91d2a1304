// Grant arbiter and output register of one channel.
// Each cycle the arbiter takes the 16 window candidates of its channel, drops
// those that the previous cycle made stale, and grants one: the high level
// (real-time and aged) before the low level, a deficit-weighted round robin
// among the ports at that level, and the real-time queue first within a port.
// The grant loads the output register, which is the channel port itself, so
// cmd_ready only enables that load and the state updates that go with it.
module mpa_arbiter
  import mpa_pkg::*;
#(
  parameter logic CHANNEL = 1'b0
) (
  input logic clk,
  input logic reset,

  input candidate_t [NUM_QUEUES-1:0] candidates,

  // registered bank events
  input logic act_valid,
  input logic [BANK_BITS-1:0] act_bank,
  input logic pre_valid,
  input logic pre_all,
  input logic [BANK_BITS-1:0] pre_bank,

  input logic [NUM_PORTS-1:0] port_enable,
  input logic [NUM_PORTS-1:0][7:0] weight,

  // read ids
  input logic id_available,
  input logic [READ_ID_BITS-1:0] free_id,
  output logic allocate,
  output logic [HASH_BITS-1:0] allocate_hash,

  // channel port
  input logic cmd_ready,
  output logic cmd_valid,
  output logic [CMD_BITS-1:0] cmd_data,

  // grant of the previous cycle
  output grant_t grant,

  // counters
  output logic grant_valid,
  output logic [PORT_BITS-1:0] grant_port,
  output logic [NUM_PORTS-1:0] port_waiting
);

  logic [NUM_PORTS-1:0][7:0] deficit_q;
  logic [PORT_BITS-1:0] last_port_q;
  logic cmd_valid_q;
  command_t command_q;
  grant_t grant_q;
  logic [NUM_PORTS-1:0] port_waiting_q;

  logic [NUM_QUEUES-1:0] stale;
  logic [NUM_QUEUES-1:0] bank_changed;
  logic [NUM_QUEUES-1:0] eligible;
  logic [NUM_QUEUES-1:0] high;
  logic [NUM_PORTS-1:0] high_ports;
  logic [NUM_PORTS-1:0] low_ports;
  logic [NUM_PORTS-1:0] offered;
  logic [NUM_PORTS-1:0] credited;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] ahead;
  logic [NUM_PORTS-1:0] pick_high_credited;
  logic [NUM_PORTS-1:0] pick_high;
  logic [NUM_PORTS-1:0] pick_low_credited;
  logic [NUM_PORTS-1:0] pick_low;
  logic high_level;
  logic high_credited;
  logic low_credited;
  logic reload;
  logic granting;
  logic [NUM_PORTS-1:0] picked_port;
  logic [NUM_QUEUES-1:0] picked_queue;
  candidate_t picked;
  logic [QUEUE_BITS-1:0] picked_index;
  logic [HASH_BITS-1:0] picked_hash;
  logic load;
  logic fire;
  command_t command_next;
  grant_t grant_next;
  logic [NUM_PORTS-1:0][7:0] deficit_next;

  // round-robin pick: the first requesting port after the last one granted
  function automatic logic [NUM_PORTS-1:0] round_robin(input logic [NUM_PORTS-1:0] request, input logic [NUM_PORTS-1:0][NUM_PORTS-1:0] order);
    logic [NUM_PORTS-1:0] pick;
    for (int p = 0; p < NUM_PORTS; p++) begin
      pick[p] = request[p];
      for (int j = 0; j < NUM_PORTS; j++) begin
        if (j != p) begin
          pick[p] = pick[p] & ~(request[j] & order[j][p]);
        end
      end
    end
    return pick;
  endfunction

  // candidates that the previous cycle made stale
  // The queue granted last cycle is still rewriting its candidate, an event
  // or a granted miss on the candidate's bank arrived after the candidate
  // was chosen, or the read in the output register took the last free id.
  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      stale[q] = grant_q.queue_select[q];
      bank_changed[q] = (act_valid & (act_bank == candidates[q].bank)) | (pre_valid & (pre_all | (pre_bank == candidates[q].bank))) | (grant_q.valid & (grant_q.row_tag != TAG_HIT) & (grant_q.bank == candidates[q].bank));
      eligible[q] = candidates[q].valid & ~stale[q] & ~bank_changed[q] & (candidates[q].write | id_available) & port_enable[q / 2];
      high[q] = (q % 2 == CLASS_REAL_TIME) | candidates[q].aged;
    end
  end

  // levels per port
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      high_ports[p] = (eligible[2 * p] & high[2 * p]) | eligible[2 * p + 1];
      low_ports[p] = eligible[2 * p] & ~high[2 * p];
      offered[p] = eligible[2 * p] | eligible[2 * p + 1];
      credited[p] = deficit_q[p] != '0;
    end
  end

  assign high_level = |high_ports;
  assign high_credited = |(high_ports & credited);
  assign low_credited = |(low_ports & credited);

  // round-robin order after the last port granted
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int j = 0; j < NUM_PORTS; j++) begin
        logic [PORT_BITS-1:0] distance_p;
        logic [PORT_BITS-1:0] distance_j;
        distance_p = PORT_BITS'(p) - last_port_q - PORT_BITS'(1);
        distance_j = PORT_BITS'(j) - last_port_q - PORT_BITS'(1);
        ahead[p][j] = distance_p < distance_j;
      end
    end
  end

  // The four picks run in parallel, and the level and the deficits only
  // choose among them at the end.
  assign pick_high_credited = round_robin(high_ports & credited, ahead);
  assign pick_high = round_robin(high_ports, ahead);
  assign pick_low_credited = round_robin(low_ports & credited, ahead);
  assign pick_low = round_robin(low_ports, ahead);

  always_comb begin
    if (high_level) begin
      picked_port = high_credited ? pick_high_credited : pick_high;
      reload = ~high_credited;
    end else begin
      picked_port = low_credited ? pick_low_credited : pick_low;
      reload = ~low_credited;
    end
  end

  assign granting = high_level | (|low_ports);

  // queue within the picked port
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      picked_queue[2 * p + 1] = picked_port[p] & high_level & eligible[2 * p + 1];
      picked_queue[2 * p] = picked_port[p] & ~(high_level & eligible[2 * p + 1]);
    end
  end

  always_comb begin
    picked = '0;
    picked_index = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      picked = picked | (picked_queue[q] ? candidates[q] : '0);
      picked_index = picked_index | (picked_queue[q] ? QUEUE_BITS'(q) : '0);
    end
  end

  assign picked_hash = address_hash(CHANNEL, picked.bank, picked.row, picked.column);

  always_comb begin
    command_next.bank = picked.bank;
    command_next.row = picked.row;
    command_next.column = picked.column;
    command_next.write = picked.write;
    command_next.port = picked_index[QUEUE_BITS-1:1];
    command_next.queue_class = picked_index[0];
    command_next.tag = picked.tag;
    command_next.read_id = picked.write ? '0 : free_id;
  end

  // output register
  // cmd_ready arrives late, so it reaches only this load enable.
  assign load = ~cmd_valid_q | cmd_ready;
  assign fire = granting & load;

  always_ff @(posedge clk) begin
    if (reset) begin
      cmd_valid_q <= 1'b0;
    end else if (load) begin
      cmd_valid_q <= granting;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      command_q <= command_next;
    end
  end

  assign cmd_valid = cmd_valid_q;
  assign cmd_data = command_q;

  assign allocate = fire & ~picked.write;
  assign allocate_hash = picked_hash;

  // deficits and round-robin position
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      logic [7:0] base;
      if (reload) begin
        base = (weight[p] == '0) ? 8'd1 : weight[p];
      end else begin
        base = deficit_q[p];
      end
      deficit_next[p] = base - {7'd0, picked_port[p]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      deficit_q <= '0;
      last_port_q <= PORT_BITS'(NUM_PORTS - 1);
    end else if (fire) begin
      deficit_q <= deficit_next;
      last_port_q <= picked_index[QUEUE_BITS-1:1];
    end
  end

  // grant of the previous cycle
  always_comb begin
    grant_next.valid = fire;
    grant_next.queue_index = picked_index;
    grant_next.queue_select = fire ? picked_queue : '0;
    grant_next.slot_select = fire ? (2**SLOT_BITS)'(1) << picked.slot : '0;
    grant_next.write = picked.write;
    grant_next.row_tag = picked.row_tag;
    grant_next.bank = picked.bank;
    grant_next.row = picked.row;
    grant_next.hash = picked_hash;
    grant_next.read_id = command_next.read_id;
  end

  always_ff @(posedge clk) begin
    grant_q <= grant_next;
    if (reset) begin
      grant_q.valid <= 1'b0;
      grant_q.queue_select <= '0;
      grant_q.slot_select <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      port_waiting_q <= '0;
    end else begin
      port_waiting_q <= fire ? (offered & ~picked_port) : '0;
    end
  end

  assign grant = grant_q;
  assign grant_valid = grant_q.valid;
  assign grant_port = grant_q.queue_index[QUEUE_BITS-1:1];
  assign port_waiting = port_waiting_q;

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(fire && !picked.valid));
      assert (!(fire && !picked.write && !id_available));
      assert ((picked_queue & (picked_queue - NUM_QUEUES'(1))) == '0);
    end
  end

endmodule
