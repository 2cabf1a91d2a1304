// Multi-port memory-request arbiter, eight ports to two channels
module mpa
  import mpa_pkg::*;
#(
  parameter int WINDOW_DEPTH = 4
) (
  // clocks and resets
  input logic clk_arb,
  input logic arb_rst_n,
  input logic port_rst_n,
  input logic low_rst_n,
  input logic hclk,
  input logic hresetn,
  input logic scan_clk,

  // fast request ports
  input logic fast_cpu_req_valid,
  output logic fast_cpu_req_ready,
  input logic [63:0] fast_cpu_req_data,
  output logic [1:0] fast_cpu_credit,
  input logic fast_gpu_req_valid,
  output logic fast_gpu_req_ready,
  input logic [63:0] fast_gpu_req_data,
  output logic [1:0] fast_gpu_credit,
  input logic fast_npu_req_valid,
  output logic fast_npu_req_ready,
  input logic [63:0] fast_npu_req_data,
  output logic [1:0] fast_npu_credit,
  input logic fast_isp_req_valid,
  output logic fast_isp_req_ready,
  input logic [63:0] fast_isp_req_data,
  output logic [1:0] fast_isp_credit,
  input logic fast_vid_req_valid,
  output logic fast_vid_req_ready,
  input logic [63:0] fast_vid_req_data,
  output logic [1:0] fast_vid_credit,
  input logic fast_dsp_req_valid,
  output logic fast_dsp_req_ready,
  input logic [63:0] fast_dsp_req_data,
  output logic [1:0] fast_dsp_credit,

  // low-rate request ports
  input logic low_saf_req_valid,
  output logic low_saf_req_ready,
  input logic [63:0] low_saf_req_data,
  output logic [1:0] low_saf_credit,
  input logic low_dma_req_valid,
  output logic low_dma_req_ready,
  input logic [63:0] low_dma_req_data,
  output logic [1:0] low_dma_credit,

  // register interface
  input logic ahb_hsel,
  input logic [11:0] ahb_haddr,
  input logic [1:0] ahb_htrans,
  input logic ahb_hwrite,
  input logic [2:0] ahb_hsize,
  input logic [31:0] ahb_hwdata,
  input logic ahb_hready,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // channel 0 back-end
  output logic ch0_cmd_valid,
  input logic ch0_cmd_ready,
  output logic [42:0] ch0_cmd_data,
  input logic ch0_act_valid,
  input logic [3:0] ch0_act_bank,
  input logic [15:0] ch0_act_row,
  input logic ch0_pre_valid,
  input logic ch0_pre_all,
  input logic [3:0] ch0_pre_bank,
  input logic ch0_rd_done_valid,
  input logic [4:0] ch0_rd_done_id,

  // channel 1 back-end
  output logic ch1_cmd_valid,
  input logic ch1_cmd_ready,
  output logic [42:0] ch1_cmd_data,
  input logic ch1_act_valid,
  input logic [3:0] ch1_act_bank,
  input logic [15:0] ch1_act_row,
  input logic ch1_pre_valid,
  input logic ch1_pre_all,
  input logic [3:0] ch1_pre_bank,
  input logic ch1_rd_done_valid,
  input logic [4:0] ch1_rd_done_id,

  // divider phases
  output logic div_port_phase,
  output logic [1:0] div_low_phase,

  // scan
  input logic scan_mode,
  input logic scan_en,
  input logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int FAST_QUEUES = 2 * NUM_FAST_PORTS;

  // clocks and resets
  logic clk_arb_root;
  logic clk_port;
  logic clk_low;
  logic hclk_root;
  logic arb_reset;
  logic port_reset;
  logic low_reset;
  logic h_reset;
  logic ready_hold;
  logic [1:0] phase;

  // request ports
  logic [NUM_PORTS-1:0] req_valid;
  logic [NUM_PORTS-1:0] req_ready;
  logic [NUM_PORTS-1:0][63:0] req_data;
  logic [NUM_PORTS-1:0][1:0] credit;
  logic [NUM_PORTS-1:0] port_edge;
  logic [NUM_PORTS-1:0] domain_reset;
  logic [NUM_PORTS-1:0] held_valid;
  logic [NUM_PORTS-1:0] held_class;
  entry_t [NUM_PORTS-1:0] held_entry;
  logic [NUM_PORTS-1:0] ready_allow;
  logic [NUM_PORTS-1:0][1:0] credit_send;
  logic [NUM_PORTS-1:0] port_idle;

  // queues
  logic [NUM_QUEUES-1:0] queue_ready_allow;
  logic [NUM_QUEUES-1:0] queue_credit_send;
  logic [NUM_QUEUES-1:0] queue_idle;
  logic [NUM_QUEUES-1:0][WINDOW_DEPTH-1:0] settled;
  logic [NUM_QUEUES-1:0] refill_valid;
  entry_t [NUM_QUEUES-1:0] refill_entry;
  logic [NUM_QUEUES-1:0] refill_expired;
  logic [NUM_QUEUES-1:0] prefetch_valid;
  entry_t [NUM_QUEUES-1:0] prefetch_entry;
  logic [NUM_QUEUES-1:0] prefetch_expired;
  logic [NUM_QUEUES-1:0][NUM_CHANNELS-1:0] grant_here;

  // windows
  slot_view_t [NUM_QUEUES-1:0][WINDOW_DEPTH-1:0] slots;
  logic [NUM_QUEUES-1:0][WINDOW_DEPTH-1:0][STAMP_BITS-1:0] slot_stamps;
  slot_view_t [NUM_QUEUES-1:0][NUM_CHANNELS-1:0] granted_slots;
  logic [NUM_QUEUES-1:0][NUM_CHANNELS-1:0][STAMP_BITS-1:0] granted_stamps;
  logic [NUM_QUEUES-1:0][WINDOW_DEPTH-1:0] open_slots;
  logic [NUM_QUEUES-1:0][WINDOW_DEPTH-1:0] parked_slot;
  logic [NUM_QUEUES-1:0][NUM_CHANNELS-1:0][NUM_BANKS-1:0] hit_banks;
  logic [NUM_QUEUES-1:0][NUM_CHANNELS-1:0] window_pick;
  logic [NUM_QUEUES-1:0][NUM_TRACKERS-1:0] read_trackers;
  logic [NUM_QUEUES-1:0][NUM_TRACKERS-1:0] write_trackers;
  logic [NUM_TRACKERS-1:0] trackers_held;
  logic [NUM_QUEUES-1:0][NUM_CHANNELS-1:0][NUM_TRACKERS-1:0] freed_trackers;
  logic [NUM_QUEUES-1:0][NUM_CHANNELS-1:0][NUM_TRACKERS-1:0] late_trackers;
  logic [NUM_CHANNELS-1:0][NUM_TRACKERS-1:0] channel_late_trackers;
  logic [NUM_TRACKERS-1:0] fresh_trackers;
  candidate_t [NUM_QUEUES-1:0][NUM_CHANNELS-1:0] window_candidate;
  logic [NUM_CHANNELS-1:0][NUM_BANKS-1:0] bank_has_hit_next;
  logic [NUM_CHANNELS-1:0][NUM_BANKS-1:0] bank_has_hit_q;
  logic [NUM_TRACKERS-1:0] trackers_busy;

  // check unit
  logic [NUM_QUEUES-1:0] pop;
  logic [NUM_QUEUES-1:0] entered;
  logic [NUM_QUEUES-1:0] on_port;
  row_tag_t [NUM_QUEUES-1:0] enter_row_tag;
  logic [NUM_QUEUES-1:0][NUM_TRACKERS-1:0] enter_trackers;
  logic [NUM_QUEUES-1:0][WINDOW_DEPTH-1:0][NUM_TRACKERS-1:0] set_slot_trackers;
  logic [NUM_QUEUES-1:0] enter_behind;
  logic [NUM_QUEUES-1:0] enter_recheck;
  logic [NUM_QUEUES-1:0][WINDOW_DEPTH-1:0] set_recheck;
  logic [NUM_QUEUES-1:0][WINDOW_DEPTH-1:0] clear_recheck;
  logic [NUM_QUEUES-1:0] recheck_wanted;
  logic [NUM_QUEUES-1:0][WINDOW_DEPTH-1:0] recheck_slot;
  logic [NUM_QUEUES-1:0][WINDOW_DEPTH-1:0] recheck_older;
  slot_view_t [NUM_QUEUES-1:0] recheck_view;
  logic [NUM_QUEUES-1:0][STAMP_BITS-1:0] recheck_stamp;
  logic [NUM_QUEUES-1:0] recheck_taken;
  logic [NUM_CHANNELS-1:0][INFLIGHT_ENTRIES-1:0][NUM_TRACKERS-1:0] set_inflight_trackers;
  logic [NUM_CHANNELS-1:0][NUM_BANKS-1:0] enter_hit_banks;
  logic [NUM_TRACKERS-1:0] trackers_released;
  logic [STAMP_BITS-1:0] stamp;
  logic stamp_load;
  logic [STAMP_BLOCK_BITS-1:0] stamp_block;
  logic lap_mark;

  // channels
  bank_event_t [NUM_CHANNELS-1:0] bank_event_in;
  bank_event_t [NUM_CHANNELS-1:0] bank_event_q;
  bank_event_t [NUM_CHANNELS-1:0] window_event_q;
  logic [NUM_CHANNELS-1:0] done_valid_in;
  logic [NUM_CHANNELS-1:0][READ_ID_BITS-1:0] done_id_in;
  logic [NUM_CHANNELS-1:0] done_valid_q;
  logic [NUM_CHANNELS-1:0][READ_ID_BITS-1:0] done_id_q;
  logic [NUM_CHANNELS-1:0] cmd_ready;
  logic [NUM_CHANNELS-1:0] cmd_valid;
  logic [NUM_CHANNELS-1:0][CMD_BITS-1:0] cmd_data;
  logic [NUM_CHANNELS-1:0][NUM_BANKS-1:0] bank_busy;
  logic [NUM_CHANNELS-1:0][NUM_BANKS-1:0] bank_idle;
  logic [NUM_CHANNELS-1:0][NUM_BANKS-1:0] bank_blocked;
  logic [NUM_CHANNELS-1:0][NUM_BANKS-1:0] bank_open;
  logic [NUM_CHANNELS-1:0][NUM_BANKS-1:0][ROW_BITS-1:0] bank_row;
  logic [NUM_CHANNELS-1:0][READ_ID_BITS-1:0] free_id;
  logic [NUM_CHANNELS-1:0] granted;
  logic [NUM_CHANNELS-1:0] take_id;
  logic [NUM_CHANNELS-1:0] ids_run_out;
  logic [NUM_CHANNELS-1:0] ids_exhausted;
  logic [NUM_CHANNELS-1:0][INFLIGHT_ENTRIES-1:0] inflight_live;
  logic [NUM_CHANNELS-1:0][INFLIGHT_ENTRIES-1:0][HASH_BITS-1:0] inflight_hash;
  logic [NUM_CHANNELS-1:0][NUM_TRACKERS-1:0] inflight_trackers;
  logic [NUM_CHANNELS-1:0][NUM_QUEUES-1:0] pick;
  grant_t [NUM_CHANNELS-1:0] grant;
  candidate_t [NUM_CHANNELS-1:0][NUM_QUEUES-1:0] candidates;
  logic [NUM_CHANNELS-1:0][NUM_TRACKERS-1:0] channel_freed_trackers;

  // registers
  logic [NUM_PORTS-1:0] port_enable;
  logic [NUM_PORTS-1:0][7:0] weight;
  logic [NUM_PORTS-1:0][WAIT_BITS-1:0] aging_limit;
  logic [5:0] act_busy;
  logic [5:0] pre_busy;
  logic [NUM_CHANNELS-1:0] grant_valid;
  logic [NUM_CHANNELS-1:0][PORT_BITS-1:0] grant_port;
  logic [NUM_CHANNELS-1:0][NUM_PORTS-1:0] port_waiting;

  // clocks, dividers and reset synchronizers
  mpa_clocks u_clocks (
    .clk_arb(clk_arb),
    .hclk(hclk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .arb_rst_n(arb_rst_n),
    .port_rst_n(port_rst_n),
    .low_rst_n(low_rst_n),
    .hresetn(hresetn),
    .clk_arb_root(clk_arb_root),
    .clk_port(clk_port),
    .clk_low(clk_low),
    .hclk_root(hclk_root),
    .arb_reset(arb_reset),
    .port_reset(port_reset),
    .low_reset(low_reset),
    .h_reset(h_reset),
    .ready_hold(ready_hold),
    .phase(phase)
  );

  assign div_low_phase = phase;
  assign div_port_phase = phase[0];

  // scan is inserted by the flow
  assign scan_out = '0;

  // port pins in port order
  assign req_valid = {low_dma_req_valid, low_saf_req_valid, fast_dsp_req_valid, fast_vid_req_valid, fast_isp_req_valid, fast_npu_req_valid, fast_gpu_req_valid, fast_cpu_req_valid};
  assign req_data = {low_dma_req_data, low_saf_req_data, fast_dsp_req_data, fast_vid_req_data, fast_isp_req_data, fast_npu_req_data, fast_gpu_req_data, fast_cpu_req_data};

  assign fast_cpu_req_ready = req_ready[0];
  assign fast_gpu_req_ready = req_ready[1];
  assign fast_npu_req_ready = req_ready[2];
  assign fast_isp_req_ready = req_ready[3];
  assign fast_vid_req_ready = req_ready[4];
  assign fast_dsp_req_ready = req_ready[5];
  assign low_saf_req_ready = req_ready[6];
  assign low_dma_req_ready = req_ready[7];

  assign fast_cpu_credit = credit[0];
  assign fast_gpu_credit = credit[1];
  assign fast_npu_credit = credit[2];
  assign fast_isp_credit = credit[3];
  assign fast_vid_credit = credit[4];
  assign fast_dsp_credit = credit[5];
  assign low_saf_credit = credit[6];
  assign low_dma_credit = credit[7];

  // channel pins
  assign bank_event_in[0] = {ch0_act_valid, ch0_act_bank, ch0_act_row, ch0_pre_valid, ch0_pre_all, ch0_pre_bank};
  assign bank_event_in[1] = {ch1_act_valid, ch1_act_bank, ch1_act_row, ch1_pre_valid, ch1_pre_all, ch1_pre_bank};
  assign done_valid_in = {ch1_rd_done_valid, ch0_rd_done_valid};
  assign done_id_in = {ch1_rd_done_id, ch0_rd_done_id};
  assign cmd_ready = {ch1_cmd_ready, ch0_cmd_ready};

  assign ch0_cmd_valid = cmd_valid[0];
  assign ch0_cmd_data = cmd_data[0];
  assign ch1_cmd_valid = cmd_valid[1];
  assign ch1_cmd_data = cmd_data[1];

  // bank events and read-dones are registered once at the pins
  always_ff @(posedge clk_arb_root) begin
    if (arb_reset) begin
      bank_event_q <= '0;
      done_valid_q <= '0;
    end else begin
      bank_event_q <= bank_event_in;
      done_valid_q <= done_valid_in;
    end
  end

  always_ff @(posedge clk_arb_root) begin
    done_id_q <= done_id_in;
  end

  // The row tags in the windows take each event one cycle later.
  always_ff @(posedge clk_arb_root) begin
    if (arb_reset) begin
      window_event_q <= '0;
    end else begin
      window_event_q <= bank_event_q;
    end
  end

  // write stamp of the queues
  // It loads in the cycles of an even phase, which end on no port-clock edge.
  assign stamp_load = ~phase[0];

  // ports
  // A fast port's clock rises after the cycles in which the phase is odd,
  // a low-rate port's after phase 3, and both on every edge in reset.
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    if (p < NUM_FAST_PORTS) begin : g_clock
      assign port_edge[p] = phase[0] | arb_reset;
      assign domain_reset[p] = port_reset;
    end else begin : g_clock
      assign port_edge[p] = (phase == 2'd3) | arb_reset;
      assign domain_reset[p] = low_reset;
    end

    mpa_ingress u_ingress (
      .clk((p < NUM_FAST_PORTS) ? clk_port : clk_low),
      .reset(domain_reset[p]),
      .ready_hold(ready_hold),
      .req_valid(req_valid[p]),
      .req_ready(req_ready[p]),
      .req_data(req_data[p]),
      .credit(credit[p]),
      .held_valid(held_valid[p]),
      .held_class(held_class[p]),
      .held_entry(held_entry[p]),
      .ready_allow(ready_allow[p]),
      .credit_send(credit_send[p])
    );

    assign port_idle[p] = queue_idle[2 * p] & queue_idle[2 * p + 1];
    assign ready_allow[p] = queue_ready_allow[2 * p] & queue_ready_allow[2 * p + 1];
    assign credit_send[p] = {queue_credit_send[2 * p + 1], queue_credit_send[2 * p]};
  end

  // queues and windows
  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_queue
    for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_grant
      assign grant_here[q][c] = grant[c].queue_select[q];
      assign window_pick[q][c] = pick[c][q];
    end

    mpa_queue #(
      .QUEUE_CLASS(1'(q % 2))
    ) u_queue (
      .clk(clk_arb_root),
      .reset(arb_reset),
      .port_clk((q < FAST_QUEUES) ? clk_port : clk_low),
      .port_edge(port_edge[q / 2]),
      .domain_reset(domain_reset[q / 2]),
      .port_idle(port_idle[q / 2]),
      .held_valid(held_valid[q / 2]),
      .held_class(held_class[q / 2]),
      .held_entry(held_entry[q / 2]),
      .ready_allow(queue_ready_allow[q]),
      .credit_send(queue_credit_send[q]),
      .stamp(stamp),
      .stamp_block(stamp_block),
      .lap_mark(lap_mark),
      .pop(pop[q]),
      .refill_valid(refill_valid[q]),
      .refill_entry(refill_entry[q]),
      .refill_expired(refill_expired[q]),
      .prefetch_valid(prefetch_valid[q]),
      .prefetch_entry(prefetch_entry[q]),
      .prefetch_expired(prefetch_expired[q]),
      .granted(grant_here[q]),
      .idle(queue_idle[q])
    );
  end

  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_window
    mpa_window #(
      .WINDOW_DEPTH(WINDOW_DEPTH)
    ) u_window (
      .clk(clk_arb_root),
      .reset(arb_reset),
      .scan_mode(scan_mode),
      .on_port(on_port[q]),
      .entered(entered[q]),
      .refill_entry(refill_entry[q]),
      .refill_expired(refill_expired[q]),
      .stamp_block(stamp_block),
      .enter_row_tag(enter_row_tag[q]),
      .enter_trackers(enter_trackers[q]),
      .enter_behind(enter_behind[q]),
      .enter_recheck(enter_recheck[q]),
      .pick(window_pick[q]),
      .grant_here(grant_here[q]),
      .grant(grant),
      .bank_event(window_event_q),
      .bank_blocked(bank_blocked),
      .bank_has_hit(bank_has_hit_q),
      .ids_exhausted(ids_exhausted),
      .trackers_busy(trackers_busy),
      .port_enable(port_enable[q / 2]),
      .aging_limit(aging_limit[q / 2]),
      .set_trackers(set_slot_trackers[q]),
      .set_recheck(set_recheck[q]),
      .clear_recheck(clear_recheck[q]),
      .recheck_wanted(recheck_wanted[q]),
      .recheck_slot(recheck_slot[q]),
      .recheck_older(recheck_older[q]),
      .recheck_view(recheck_view[q]),
      .recheck_stamp(recheck_stamp[q]),
      .recheck_taken(recheck_taken[q]),
      .slots(slots[q]),
      .slot_stamps(slot_stamps[q]),
      .granted_slots(granted_slots[q]),
      .granted_stamps(granted_stamps[q]),
      .open_slots(open_slots[q]),
      .parked_slot(parked_slot[q]),
      .hit_banks(hit_banks[q]),
      .read_trackers(read_trackers[q]),
      .write_trackers(write_trackers[q]),
      .freed_trackers(freed_trackers[q]),
      .late_trackers(late_trackers[q]),
      .settled(settled[q]),
      .candidate(window_candidate[q])
    );
  end

  // window and in-flight state seen by every unit
  always_comb begin
    bank_has_hit_next = enter_hit_banks;
    trackers_busy = inflight_trackers[0] | inflight_trackers[1] | fresh_trackers;
    trackers_held = '0;
    channel_freed_trackers = '0;
    channel_late_trackers = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      bank_has_hit_next = bank_has_hit_next | hit_banks[q];
      trackers_busy = trackers_busy | read_trackers[q];
      trackers_held = trackers_held | write_trackers[q];
      channel_freed_trackers = channel_freed_trackers | freed_trackers[q];
      channel_late_trackers = channel_late_trackers | late_trackers[q];
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        candidates[c][q] = window_candidate[q][c];
      end
    end
  end

  // banks the windows leave alone: busy, or granted a miss or conflict in
  // the previous cycle
  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        bank_blocked[c][b] = bank_busy[c][b] | (grant[c].valid & (grant[c].row_tag != TAG_HIT) & (grant[c].bank == BANK_BITS'(b)));
      end
    end
  end

  // banks with a hit in some window, registered for the conflict rule
  always_ff @(posedge clk_arb_root) begin
    if (arb_reset) begin
      bank_has_hit_q <= '0;
    end else begin
      bank_has_hit_q <= bank_has_hit_next;
    end
  end

  // a granted write returns its tracker
  always_comb begin
    trackers_released = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      trackers_released = trackers_released | ((grant[c].valid & grant[c].write) ? channel_freed_trackers[c] : '0);
    end
  end

  // refill check
  mpa_check #(
    .WINDOW_DEPTH(WINDOW_DEPTH)
  ) u_check (
    .clk(clk_arb_root),
    .reset(arb_reset),
    .refill_valid(refill_valid),
    .refill_entry(refill_entry),
    .refill_expired(refill_expired),
    .prefetch_valid(prefetch_valid),
    .prefetch_entry(prefetch_entry),
    .prefetch_expired(prefetch_expired),
    .pop(pop),
    .open_slots(open_slots),
    .parked_slot(parked_slot),
    .entered(entered),
    .slots(slots),
    .slot_stamps(slot_stamps),
    .on_port(on_port),
    .enter_row_tag(enter_row_tag),
    .enter_trackers(enter_trackers),
    .enter_behind(enter_behind),
    .enter_recheck(enter_recheck),
    .set_slot_trackers(set_slot_trackers),
    .set_recheck(set_recheck),
    .clear_recheck(clear_recheck),
    .recheck_wanted(recheck_wanted),
    .recheck_slot(recheck_slot),
    .recheck_older(recheck_older),
    .recheck_view(recheck_view),
    .recheck_stamp(recheck_stamp),
    .recheck_taken(recheck_taken),
    .inflight_live(inflight_live),
    .inflight_hash(inflight_hash),
    .set_inflight_trackers(set_inflight_trackers),
    .fresh_trackers(fresh_trackers),
    .bank_open(bank_open),
    .bank_row(bank_row),
    .enter_hit_banks(enter_hit_banks),
    .trackers_released(trackers_released),
    .trackers_busy(trackers_busy),
    .trackers_held(trackers_held),
    .stamp_load(stamp_load),
    .stamp(stamp),
    .stamp_block(stamp_block),
    .lap_mark(lap_mark)
  );

  // channels
  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_channel
    mpa_shadow u_shadow (
      .clk(clk_arb_root),
      .reset(arb_reset),
      .bank_event(bank_event_q[c]),
      .act_busy(act_busy),
      .pre_busy(pre_busy),
      .grant_valid(grant[c].valid),
      .grant_bank(grant[c].bank),
      .grant_row(grant[c].row),
      .bank_busy(bank_busy[c]),
      .bank_idle(bank_idle[c]),
      .bank_open(bank_open[c]),
      .bank_row(bank_row[c])
    );

    mpa_inflight u_inflight (
      .clk(clk_arb_root),
      .reset(arb_reset),
      .granted(granted[c]),
      .take_id(take_id[c]),
      .free_id(free_id[c]),
      .ids_run_out(ids_run_out[c]),
      .ids_exhausted(ids_exhausted[c]),
      .allocate(grant[c].valid & ~grant[c].write),
      .allocate_id(grant[c].read_id),
      .allocate_hash(grant[c].hash),
      .allocate_trackers(channel_freed_trackers[c]),
      .late_trackers(channel_late_trackers[c]),
      .done_valid(done_valid_q[c]),
      .done_id(done_id_q[c]),
      .set_trackers(set_inflight_trackers[c]),
      .live(inflight_live[c]),
      .hash(inflight_hash[c]),
      .trackers(inflight_trackers[c])
    );

    mpa_arbiter #(
      .CHANNEL(1'(c))
    ) u_arbiter (
      .clk(clk_arb_root),
      .reset(arb_reset),
      .candidates(candidates[c]),
      .act_valid(bank_event_q[c].act_valid),
      .act_bank(bank_event_q[c].act_bank),
      .pre_valid(bank_event_q[c].pre_valid),
      .pre_all(bank_event_q[c].pre_all),
      .pre_bank(bank_event_q[c].pre_bank),
      .bank_idle(bank_idle[c]),
      .weight(weight),
      .free_id(free_id[c]),
      .ids_run_out(ids_run_out[c]),
      .granted(granted[c]),
      .take_id(take_id[c]),
      .cmd_ready(cmd_ready[c]),
      .cmd_valid(cmd_valid[c]),
      .cmd_data(cmd_data[c]),
      .pick(pick[c]),
      .grant(grant[c]),
      .grant_valid(grant_valid[c]),
      .grant_port(grant_port[c]),
      .port_waiting(port_waiting[c])
    );
  end

  // registers
  mpa_regs u_regs (
    .hclk(hclk_root),
    .h_reset(h_reset),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hwdata(ahb_hwdata),
    .hready(ahb_hready),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp),
    .hrdata(ahb_hrdata),
    .clk(clk_arb_root),
    .reset(arb_reset),
    .port_enable(port_enable),
    .weight(weight),
    .aging_limit(aging_limit),
    .act_busy(act_busy),
    .pre_busy(pre_busy),
    .grant_valid(grant_valid),
    .grant_port(grant_port),
    .port_waiting(port_waiting)
  );

  // The write stamp never moves on a port-clock edge.
  always_ff @(posedge clk_arb_root) begin
    if (!arb_reset) begin
      assert (!(stamp_load && (port_edge != '0)));
    end
  end

  // ordering at grant time
  // When a write leaves its slot, no read of another queue to its address
  // that arrived before it, or at the same port-clock edge, may be left in
  // any window, unless the read entered its window in the cycle of the grant
  // or later. Arrival is judged by the stamps, which give it exactly while
  // one of the two is unexpired; of two expired entries the read comes first
  // unless it is behind. Order within a queue is checked in the window, and
  // reads in flight by the testbench.
  always_ff @(posedge clk_arb_root) begin
    if (!arb_reset) begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        slot_view_t written;
        logic [STAMP_BITS-1:0] written_stamp;
        written = '0;
        written_stamp = '0;
        for (int q = 0; q < NUM_QUEUES; q++) begin
          written = written | granted_slots[q][c];
          written_stamp = written_stamp | granted_stamps[q][c];
        end
        if (grant[c].valid && grant[c].write) begin
          assert (written.valid && written.write);
          for (int q = 0; q < NUM_QUEUES; q++) begin
            for (int s = 0; s < WINDOW_DEPTH; s++) begin
              logic read_first;
              read_first = stamp_older(slot_stamps[q][s], slots[q][s].expired, written_stamp, written.expired) || (!slots[q][s].expired && !written.expired && (slot_stamps[q][s] == written_stamp)) || (slots[q][s].expired && written.expired && !slots[q][s].behind);
              assert (!((grant[c].queue_index != QUEUE_BITS'(q)) && slots[q][s].valid && settled[q][s] && !slots[q][s].write && (slots[q][s].hash == written.hash) && (slots[q][s].channel == written.channel) && read_first));
            end
          end
        end
      end
    end
  end

endmodule
