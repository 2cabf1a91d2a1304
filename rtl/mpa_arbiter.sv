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

  // registered bank events, and the banks that no earlier event or grant
  // keeps busy
  input logic act_valid,
  input logic [BANK_BITS-1:0] act_bank,
  input logic pre_valid,
  input logic pre_all,
  input logic [BANK_BITS-1:0] pre_bank,
  input logic [NUM_BANKS-1:0] bank_idle,

  input logic [NUM_PORTS-1:0][7:0] weight,

  // read ids: the next free id, and whether a read granted now takes the last
  input logic [READ_ID_BITS-1:0] free_id,
  input logic ids_run_out,
  output logic granted,
  output logic take_id,

  // channel port
  input logic cmd_ready,
  output logic cmd_valid,
  output logic [CMD_BITS-1:0] cmd_data,

  // queues granted in this cycle
  output logic [NUM_QUEUES-1:0] pick,

  // grant of the previous cycle
  output grant_t grant,

  // counters
  output logic grant_valid,
  output logic [PORT_BITS-1:0] grant_port,
  output logic [NUM_PORTS-1:0] port_waiting
);

  localparam int SLOTS = 2 ** SLOT_BITS;

  logic [NUM_PORTS-1:0][7:0] deficit_q;
  logic [PORT_BITS-1:0] last_port_q;
  logic cmd_valid_q;
  command_t command_q;
  logic grant_valid_q;
  logic [NUM_QUEUES-1:0] grant_select_q;
  logic [SLOTS-1:0] grant_slots_q;
  row_tag_t grant_row_tag_q;
  logic [QUEUE_BITS-1:0] grant_index_q;
  logic grant_write_q;
  logic [BANK_BITS-1:0] grant_bank_q;
  logic [ROW_BITS-1:0] grant_row_q;
  logic [COLUMN_BITS-1:0] grant_column_q;
  logic [READ_ID_BITS-1:0] grant_read_id_q;
  logic [NUM_PORTS-1:0] port_waiting_q;
  logic reads_held_q;
  logic missed_q;
  logic [BANK_BITS-1:0] missed_bank_q;

  logic [NUM_QUEUES-1:0] bank_changed;
  logic [NUM_QUEUES-1:0] eligible;
  logic [NUM_QUEUES-1:0] high;
  logic [NUM_PORTS-1:0] high_ports;
  logic [NUM_PORTS-1:0] low_ports;
  logic [NUM_PORTS-1:0] offered;
  logic [NUM_PORTS-1:0] credited;
  logic [NUM_PORTS-1:0] real_time_first;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] ahead;
  logic [NUM_PORTS-1:0] high_credited_ports;
  logic [NUM_PORTS-1:0] low_credited_ports;
  logic [NUM_PORTS-1:0] first_high_credited;
  logic [NUM_PORTS-1:0] first_high;
  logic [NUM_PORTS-1:0] first_low_credited;
  logic [NUM_PORTS-1:0] first_low;
  logic high_level;
  logic high_credited;
  logic low_credited;
  logic reload;
  logic granting;
  logic [NUM_PORTS-1:0] picked_port;
  logic [NUM_QUEUES-1:0] picked_queue;
  candidate_t [NUM_PORTS-1:0] port_candidate;
  logic [NUM_PORTS-1:0][SLOTS-1:0] port_slots;
  candidate_t picked;
  logic [SLOTS-1:0] picked_slots;
  logic [PORT_BITS-1:0] picked_index;
  logic picked_class;
  logic load;
  logic fire;
  command_t command_next;
  logic [NUM_PORTS-1:0][7:0] deficit_next;

  // first requesting port after the last one granted
  function automatic logic [NUM_PORTS-1:0] round_robin(input logic [NUM_PORTS-1:0] request, input logic [NUM_PORTS-1:0][NUM_PORTS-1:0] order);
    logic [NUM_PORTS-1:0] choice;
    for (int p = 0; p < NUM_PORTS; p++) begin
      choice[p] = request[p];
      for (int j = 0; j < NUM_PORTS; j++) begin
        if (j != p) begin
          choice[p] = choice[p] & ~(request[j] & order[j][p]);
        end
      end
    end
    return choice;
  endfunction

  function automatic logic [PORT_BITS-1:0] encode(input logic [NUM_PORTS-1:0] onehot);
    logic [PORT_BITS-1:0] index;
    index = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      index = index | (onehot[p] ? PORT_BITS'(p) : '0);
    end
    return index;
  endfunction

  // candidates that the previous cycle made stale
  // The queue granted last cycle is still rewriting its candidate, the
  // candidate's bank has turned busy since it was chosen, an event or a
  // granted miss of this cycle hits that bank, or the read in the output
  // register took the last free id. The windows choose without the events
  // of their own cycle, which reach the candidates here through the busy
  // flags one cycle later. They drop reads themselves while every id is
  // taken, so only the id taken last cycle is left to this unit.
  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      logic activated;
      logic precharged;
      logic granted_miss;
      activated = act_valid & (act_bank == candidates[q].bank);
      precharged = pre_valid & (pre_all | (pre_bank == candidates[q].bank));
      granted_miss = missed_q & (missed_bank_q == candidates[q].bank);
      bank_changed[q] = ~bank_idle[candidates[q].bank] | activated | precharged | granted_miss;
      eligible[q] = candidates[q].valid & ~grant_select_q[q] & ~bank_changed[q] & (candidates[q].write | ~reads_held_q);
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

  assign high_credited_ports = high_ports & credited;
  assign low_credited_ports = low_ports & credited;
  assign high_level = |high_ports;
  assign high_credited = |high_credited_ports;
  assign low_credited = |low_credited_ports;
  assign granting = high_level | (|low_ports);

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
  // choose among them at the end, in one AND-OR.
  assign first_high_credited = round_robin(high_credited_ports, ahead);
  assign first_high = round_robin(high_ports, ahead);
  assign first_low_credited = round_robin(low_credited_ports, ahead);
  assign first_low = round_robin(low_ports, ahead);

  assign picked_port = first_high_credited | (high_credited ? '0 : first_high) | (high_level ? '0 : first_low_credited) | ((high_level | low_credited) ? '0 : first_low);
  assign reload = high_level ? ~high_credited : ~low_credited;

  // queue within each port
  // Each port's candidate is chosen while the round robin runs, so the
  // picked port only drives an eight-way select.
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      real_time_first[p] = high_level & eligible[2 * p + 1];
      if (real_time_first[p]) begin
        port_candidate[p] = candidates[2 * p + 1];
        port_slots[p] = SLOTS'(1) << candidates[2 * p + 1].slot;
      end else begin
        port_candidate[p] = candidates[2 * p];
        port_slots[p] = SLOTS'(1) << candidates[2 * p].slot;
      end
      picked_queue[2 * p + 1] = picked_port[p] & real_time_first[p];
      picked_queue[2 * p] = picked_port[p] & ~real_time_first[p];
    end
  end

  always_comb begin
    picked = '0;
    picked_slots = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      picked = picked | (picked_port[p] ? port_candidate[p] : '0);
      picked_slots = picked_slots | (picked_port[p] ? port_slots[p] : '0);
    end
  end

  assign picked_index = encode(picked_port);
  assign picked_class = |(picked_port & real_time_first);

  always_comb begin
    command_next.bank = picked.bank;
    command_next.row = picked.row;
    command_next.column = picked.column;
    command_next.write = picked.write;
    command_next.port = picked_index;
    command_next.queue_class = picked_class;
    command_next.tag = picked.tag;
    command_next.read_id = picked.write ? '0 : free_id;
  end

  // output register
  // cmd_ready arrives late, so it reaches only the load enable. Without a
  // grant the register takes the empty pick while cmd_valid falls. The
  // register drives the port only, so that it can sit next to the pins.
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
    if (load) begin
      command_q <= command_next;
    end
  end

  assign cmd_valid = cmd_valid_q;
  assign cmd_data = command_q;

  assign pick = fire ? picked_queue : '0;
  assign granted = fire;
  assign take_id = fire & ~picked.write;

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
      last_port_q <= picked_index;
    end
  end

  // grant of the previous cycle
  // A register of its own serves the units inside, and the address hash is
  // formed from it in the cycle that uses it.
  always_ff @(posedge clk) begin
    grant_row_tag_q <= picked.row_tag;
    grant_index_q <= {picked_index, picked_class};
    grant_write_q <= picked.write;
    grant_bank_q <= picked.bank;
    grant_row_q <= picked.row;
    grant_column_q <= picked.column;
    grant_read_id_q <= command_next.read_id;
    if (reset) begin
      grant_valid_q <= 1'b0;
      grant_select_q <= '0;
      grant_slots_q <= '0;
    end else begin
      grant_valid_q <= fire;
      grant_select_q <= pick;
      grant_slots_q <= fire ? picked_slots : '0;
    end
  end

  always_comb begin
    grant.valid = grant_valid_q;
    grant.queue_index = grant_index_q;
    grant.queue_select = grant_select_q;
    grant.slot_select = grant_slots_q;
    grant.write = grant_write_q;
    grant.row_tag = grant_row_tag_q;
    grant.bank = grant_bank_q;
    grant.row = grant_row_q;
    grant.hash = address_hash(CHANNEL, grant_bank_q, grant_row_q, grant_column_q);
    grant.read_id = grant_read_id_q;
  end

  // The granted miss is kept a second time for the stale test above, with
  // the bank cleared for a hit, so that synthesis keeps it apart from the
  // grant register that the other units load.
  always_ff @(posedge clk) begin
    if (reset) begin
      port_waiting_q <= '0;
      reads_held_q <= 1'b0;
      missed_q <= 1'b0;
      missed_bank_q <= '0;
    end else begin
      port_waiting_q <= fire ? (offered & ~picked_port) : '0;
      reads_held_q <= take_id & ids_run_out;
      missed_q <= fire & (picked.row_tag != TAG_HIT);
      missed_bank_q <= (picked.row_tag != TAG_HIT) ? picked.bank : '0;
    end
  end

  assign grant_valid = grant_valid_q;
  assign grant_port = grant_index_q[QUEUE_BITS-1:1];
  assign port_waiting = port_waiting_q;

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(fire && !picked.valid));
      assert (!(fire && !picked.write && reads_held_q));
      assert ((picked_port & (picked_port - NUM_PORTS'(1))) == '0);
    end
  end

endmodule
