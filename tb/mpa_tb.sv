// Self-checking top-level testbench of mpa
module mpa_tb;
  import mpa_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // Clocks and resets

  real period_ns = 1.17647;
  real half_period = 0.588;
  logic clk_arb = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;
  bit functional_clocks = 1'b1;
  logic arb_rst_n = 1'b0;
  logic port_rst_n = 1'b0;
  logic low_rst_n = 1'b0;
  logic hresetn = 1'b0;

  // Request ports by number: cpu gpu npu isp vid dsp saf dma

  logic req_valid[PORTS];
  logic [63:0] req_data[PORTS];
  wire req_ready[PORTS];
  wire [1:0] credit[PORTS];

  // AHB-Lite

  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;

  assign ahb_hready = ahb_hreadyout;

  // the registers run on scan_clk in scan mode
  wire bus_clock;
  assign bus_clock = scan_mode ? scan_clk : hclk;

  // Channel back-ends

  wire cmd_valid[CHANNELS];
  wire [42:0] cmd_data[CHANNELS];
  logic cmd_ready[CHANNELS];
  logic act_valid[CHANNELS];
  logic [3:0] act_bank[CHANNELS];
  logic [15:0] act_row[CHANNELS];
  logic pre_valid[CHANNELS];
  logic pre_all[CHANNELS];
  logic [3:0] pre_bank[CHANNELS];
  logic rd_done_valid[CHANNELS];
  logic [4:0] rd_done_id[CHANNELS];

  wire div_port_phase;
  wire [1:0] div_low_phase;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  mpa dut (
    .clk_arb(clk_arb),
    .arb_rst_n(arb_rst_n),
    .port_rst_n(port_rst_n),
    .low_rst_n(low_rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_clk(scan_clk),
    .fast_cpu_req_valid(req_valid[0]),
    .fast_cpu_req_ready(req_ready[0]),
    .fast_cpu_req_data(req_data[0]),
    .fast_cpu_credit(credit[0]),
    .fast_gpu_req_valid(req_valid[1]),
    .fast_gpu_req_ready(req_ready[1]),
    .fast_gpu_req_data(req_data[1]),
    .fast_gpu_credit(credit[1]),
    .fast_npu_req_valid(req_valid[2]),
    .fast_npu_req_ready(req_ready[2]),
    .fast_npu_req_data(req_data[2]),
    .fast_npu_credit(credit[2]),
    .fast_isp_req_valid(req_valid[3]),
    .fast_isp_req_ready(req_ready[3]),
    .fast_isp_req_data(req_data[3]),
    .fast_isp_credit(credit[3]),
    .fast_vid_req_valid(req_valid[4]),
    .fast_vid_req_ready(req_ready[4]),
    .fast_vid_req_data(req_data[4]),
    .fast_vid_credit(credit[4]),
    .fast_dsp_req_valid(req_valid[5]),
    .fast_dsp_req_ready(req_ready[5]),
    .fast_dsp_req_data(req_data[5]),
    .fast_dsp_credit(credit[5]),
    .low_saf_req_valid(req_valid[6]),
    .low_saf_req_ready(req_ready[6]),
    .low_saf_req_data(req_data[6]),
    .low_saf_credit(credit[6]),
    .low_dma_req_valid(req_valid[7]),
    .low_dma_req_ready(req_ready[7]),
    .low_dma_req_data(req_data[7]),
    .low_dma_credit(credit[7]),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .ch0_cmd_valid(cmd_valid[0]),
    .ch0_cmd_ready(cmd_ready[0]),
    .ch0_cmd_data(cmd_data[0]),
    .ch0_act_valid(act_valid[0]),
    .ch0_act_bank(act_bank[0]),
    .ch0_act_row(act_row[0]),
    .ch0_pre_valid(pre_valid[0]),
    .ch0_pre_all(pre_all[0]),
    .ch0_pre_bank(pre_bank[0]),
    .ch0_rd_done_valid(rd_done_valid[0]),
    .ch0_rd_done_id(rd_done_id[0]),
    .ch1_cmd_valid(cmd_valid[1]),
    .ch1_cmd_ready(cmd_ready[1]),
    .ch1_cmd_data(cmd_data[1]),
    .ch1_act_valid(act_valid[1]),
    .ch1_act_bank(act_bank[1]),
    .ch1_act_row(act_row[1]),
    .ch1_pre_valid(pre_valid[1]),
    .ch1_pre_all(pre_all[1]),
    .ch1_pre_bank(pre_bank[1]),
    .ch1_rd_done_valid(rd_done_valid[1]),
    .ch1_rd_done_id(rd_done_id[1]),
    .div_port_phase(div_port_phase),
    .div_low_phase(div_low_phase),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run control

  int cycle = 0;
  bit checks_on = 1'b0;
  int errors = 0;
  int watchdog_limit = 200000;
  string current_test = "";
  int unsigned rng_state = 32'h2545_f491;

  function automatic int unsigned rnd();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int rnd_range(int lo, int hi);
    if (hi <= lo) return lo;
    return lo + int'(rnd() % unsigned'(hi - lo + 1));
  endfunction

  function automatic bit chance(int pct);
    return int'(rnd() % 100) < pct;
  endfunction

  function automatic int max2(int a, int b);
    return a > b ? a : b;
  endfunction

  function automatic int min2(int a, int b);
    return a < b ? a : b;
  endfunction

  function automatic void fail(string msg);
    errors++;
    if (errors <= 40) $display("BENCH FAIL [%s] cycle %0d: %s", current_test, cycle, msg);
    if (errors == 40) $display("BENCH FAIL [%s] further failures not printed", current_test);
  endfunction

  function automatic void note(string msg);
    $display("[%s] cycle %0d: %s", current_test, cycle, msg);
  endfunction

  // Requests and queues

  request_t reqs[MAX_REQUESTS];
  int request_count = 0;
  int queue_list[QUEUES][$];
  int open_reads[$];
  int recent_done[$];
  int inflight[CHANNELS][READ_IDS];
  int inflight_count[CHANNELS];
  int grant_count[PORTS];
  int presented_total[PORTS][2];

  // Stamps
  // reqs[].stamp is the cycle of the queue write. No stamp expires before its request has waited longer than
  // FRESH_WAIT cycles since that write.
  localparam int FRESH_WAIT = 16384;

  // Masters

  stimulus_t stim[PORTS][2][$];
  int stim_seq = 0;
  int credits[PORTS][2];
  bit ready_seen[PORTS];
  bit master_driving[PORTS];
  stimulus_t master_current[PORTS];
  bit master_pause[PORTS];
  int tag_next[PORTS];
  int last_accept_index[PORTS];
  int owed[PORTS][2][$];
  int last_pulse[PORTS][2];
  int credit_slack = 4;
  bit drain_pending[PORTS];
  int ready_low_since[PORTS];
  bit ready_stuck_reported[PORTS];
  int first_access_cycle[PORTS];

  // traffic generator profile per port
  bit gen_on[PORTS];
  int gen_rate[PORTS];
  int gen_rt_pct[PORTS];
  int gen_wr_pct[PORTS];
  int gen_chan_mode[PORTS];
  int gen_bank0[PORTS];
  int gen_banks[PORTS];
  int gen_row0[PORTS];
  int gen_rows[PORTS];
  int gen_count[PORTS];
  int gen_col0[PORTS];
  int gen_cols[PORTS];

  // Back-end models

  localparam int SLOTS = 1024;
  int be_read_latency[CHANNELS];
  int be_act_delay[CHANNELS];
  int be_pre_delay[CHANNELS];
  bit be_open[CHANNELS][BANKS];
  int be_row[CHANNELS][BANKS];
  int be_free[CHANNELS][BANKS];
  bit slot_act[CHANNELS][SLOTS];
  int slot_act_bank[CHANNELS][SLOTS];
  int slot_act_row[CHANNELS][SLOTS];
  bit slot_pre[CHANNELS][SLOTS];
  bit slot_pre_all[CHANNELS][SLOTS];
  int slot_pre_bank[CHANNELS][SLOTS];
  int done_due[CHANNELS][$];
  int done_id[CHANNELS][$];
  int bogus_done_at[CHANNELS][$];
  int bogus_done_id[CHANNELS][$];
  int stall_pct[CHANNELS];
  int stall_max[CHANNELS];
  int stall_left[CHANNELS];
  bit stall_force[CHANNELS];

  // back-end actions at a given cycle: 0 refresh, 1 precharge bank, 2 activate row, 3 cmd_ready low for row cycles
  int action_at[$];
  int action_kind[$];
  int action_chan[$];
  int action_bank[$];
  int action_row[$];
  bit first_cycle_act_armed = 1'b0;
  int first_cycle_act_chan;
  int first_cycle_act_bank;
  int first_cycle_act_row;
  int first_cycle_done_chan = -1;
  int first_cycle_done_id;

  // Bank events as presented, and the block's view of them

  int event_act_cycle[CHANNELS][BANKS];
  int event_act_row[CHANNELS][BANKS];
  int event_pre_cycle[CHANNELS][BANKS];
  int act_count[CHANNELS][BANKS];
  int act_log_row[CHANNELS][BANKS][$];
  bit hist_act[CHANNELS][4];
  int hist_act_bank[CHANNELS][4];
  int hist_act_row[CHANNELS][4];
  bit hist_pre[CHANNELS][4];
  bit hist_pre_all[CHANNELS][4];
  int hist_pre_bank[CHANNELS][4];
  bit shadow_open[CHANNELS][BANKS];
  int shadow_row[CHANNELS][BANKS];
  bit wait_on[CHANNELS][BANKS];
  int wait_row[CHANNELS][BANKS];
  int wait_clear[CHANNELS][BANKS];

  // Channel samples

  bit s_cmd_valid[CHANNELS];
  logic [42:0] s_cmd_data[CHANNELS];
  bit s_cmd_ready[CHANNELS];
  bit p_cmd_valid[CHANNELS];
  logic [42:0] p_cmd_data[CHANNELS];
  bit p_cmd_ready[CHANNELS];
  int last_new_cycle[CHANNELS];
  int last_new_queue[CHANNELS];
  bit new_this_cycle[CHANNELS];

  // Port and divider samples

  bit s_ready[PORTS];
  logic [1:0] s_credit[PORTS];
  bit p_ready[PORTS];
  logic [1:0] p_credit[PORTS];
  logic [1:0] s_phase;
  logic s_port_phase;
  logic [1:0] p_phase;
  bit arb_releasing = 1'b0;
  bit arb_releasing_edge = 1'b0;
  int arb_release_cycle = 0;
  int base_cycle = 0;
  int low_edge_ref = 0;
  int restart_count = 0;

  // Internal resets as the ports see them. A port-domain pin that falls is asserted inside from the second
  // edge of its domain's clock, where req_ready goes low, and registers take their reset values on the third.
  // The clk_arb reset takes effect on the clk_arb edge after the first clk_low edge that follows the first
  // clk_arb edge after the fall of arb_rst_n, and shows as div_low_phase 3 out of its count. A pin that rises is released on the
  // fourth edge, so that cycle is the first one out of reset.
  bit arb_held = 1'b1;
  int arb_fall_cycle = -1;
  int arb_low_edge = -1;
  int arb_rise_cycle = -1;
  bit domain_held[2] = '{1'b1, 1'b1};
  bit domain_ready_off[2] = '{1'b1, 1'b1};
  int domain_fall_edges[2] = '{-1, -1};
  int domain_rise_edges[2] = '{-1, -1};
  int reset_transfers = 0;

  // Configuration as used by the arbiter (clk_arb copies)

  bit [7:0] cfg_enable = 8'hff;
  int cfg_act_busy = 4;
  int cfg_pre_busy = 4;
  int cfg_weight[PORTS];
  int cfg_aging[PORTS];
  bit [7:0] cfg_prev_enable = 8'hff;
  int cfg_prev_act_busy = 4;
  int cfg_prev_pre_busy = 4;
  bit cfg_settling = 1'b0;

  // Register model (hclk side)

  logic [31:0] reg_port_enable = RESET_PORT_ENABLE;
  logic [31:0] reg_bank_timing = RESET_BANK_TIMING;
  logic [31:0] reg_port_config[PORTS];
  int snapshot_wait[PORTS];

  // Throughput figure

  bit measuring = 1'b0;
  int measure_hold_until = 0;
  int work_cycles[CHANNELS];
  int served_cycles[CHANNELS];
  int work_now[CHANNELS];

  // Idle latency figure and case bookkeeping

  int idle_latency_max = 0;
  int case_index[PORTS][256];
  bit case_running = 1'b0;

  // busy values below 3 act as 3
  function automatic int busy_floor(int value);
    return value < 3 ? 3 : value;
  endfunction

  function automatic int effective_act_busy();
    return busy_floor(cfg_settling ? min2(cfg_act_busy, cfg_prev_act_busy) : cfg_act_busy);
  endfunction

  function automatic int effective_pre_busy();
    return busy_floor(cfg_settling ? min2(cfg_pre_busy, cfg_prev_pre_busy) : cfg_pre_busy);
  endfunction

  // a surely ordered before b when the later of the two is granted in cycle at
  function automatic bit older(int a, int b, int at);
    int read;
    int write;

    // Two requests that have both waited longer than a fresh stamp may be checked with both stamps expired,
    // and then a behind read and a write of another queue are in free order. The bench cannot see when the
    // later one was checked, so it frees such a pair whenever both waits exceed the bound at the grant.
    if ((reqs[a].port != reqs[b].port || reqs[a].cls != reqs[b].cls) && reqs[a].write != reqs[b].write) begin
      read = reqs[a].write ? b : a;
      write = reqs[a].write ? a : b;
      if (reqs[read].behind && at - reqs[read].stamp > FRESH_WAIT && at - reqs[write].stamp > FRESH_WAIT)
        return 1'b0;
    end

    // arrival, and a read first among requests written at one port-clock edge
    if (reqs[a].stamp != reqs[b].stamp) return reqs[a].stamp < reqs[b].stamp;
    if (reqs[a].write != reqs[b].write) return !reqs[a].write;
    return reqs[a].accept < reqs[b].accept;
  endfunction

  function automatic string describe(int index);
    return $sformatf("%s %s %s tag %0d addr %08h (ch %0d bank %0d row %04h col %0d) accepted %0d",
                     port_name(reqs[index].port), reqs[index].cls != 0 ? "rt" : "be",
                     reqs[index].write ? "wr" : "rd", reqs[index].tag, reqs[index].addr,
                     reqs[index].chan, reqs[index].bank, reqs[index].row, reqs[index].col,
                     reqs[index].accept);
  endfunction

  function automatic bit domain_in_reset(int port);
    return arb_held || domain_held[int'(is_low_port(port))];
  endfunction

  // at a master's edge: its domain or the clk_arb domain in reset, or the port domain taking its reset values
  function automatic bit edge_in_reset(int port);
    return domain_in_reset(port) || domain_fall_edges[int'(is_low_port(port))] == 3;
  endfunction

  // from the fall of arb_rst_n until the divider restarts, the masters keep the phase of their own clocks
  function automatic bit arb_sequence();
    return arb_fall_cycle >= 0 || arb_held || arb_releasing_edge;
  endfunction

  // Model state at start and after resets

  localparam int NEVER = 32'h3fff_ffff;

  function automatic void clear_bank_view();
    for (int c = 0; c < CHANNELS; c++) begin
      for (int b = 0; b < BANKS; b++) begin
        shadow_open[c][b] = 1'b0;
        shadow_row[c][b] = 0;
        wait_on[c][b] = 1'b0;
        wait_row[c][b] = 0;
        wait_clear[c][b] = NEVER;
        event_act_cycle[c][b] = -1000;
        event_act_row[c][b] = -1;
        event_pre_cycle[c][b] = -1000;
      end
      for (int i = 0; i < 4; i++) begin
        hist_act[c][i] = 1'b0;
        hist_pre[c][i] = 1'b0;
        hist_pre_all[c][i] = 1'b0;
        hist_act_bank[c][i] = 0;
        hist_act_row[c][i] = 0;
        hist_pre_bank[c][i] = 0;
      end
    end
  endfunction

  function automatic void backend_clear();
    for (int c = 0; c < CHANNELS; c++) begin
      for (int b = 0; b < BANKS; b++) begin
        be_open[c][b] = 1'b0;
        be_row[c][b] = 0;
        be_free[c][b] = 0;
      end
      for (int i = 0; i < SLOTS; i++) begin
        slot_act[c][i] = 1'b0;
        slot_pre[c][i] = 1'b0;
        slot_pre_all[c][i] = 1'b0;
      end
      done_due[c].delete();
      done_id[c].delete();
      bogus_done_at[c].delete();
      bogus_done_id[c].delete();
      stall_left[c] = 0;
      act_valid[c] = 1'b0;
      act_bank[c] = '0;
      act_row[c] = '0;
      pre_valid[c] = 1'b0;
      pre_all[c] = 1'b0;
      pre_bank[c] = '0;
      rd_done_valid[c] = 1'b0;
      rd_done_id[c] = '0;
    end
    action_at.delete();
    action_kind.delete();
    action_chan.delete();
    action_bank.delete();
    action_row.delete();
  endfunction

  function automatic void config_to_reset();
    cfg_enable = RESET_PORT_ENABLE[7:0];
    cfg_act_busy = int'(RESET_BANK_TIMING[5:0]);
    cfg_pre_busy = int'(RESET_BANK_TIMING[13:8]);
    for (int p = 0; p < PORTS; p++) begin
      cfg_weight[p] = int'(RESET_PORT_CONFIG[7:0]);
      cfg_aging[p] = int'(RESET_PORT_CONFIG[25:16]);
    end
    cfg_prev_enable = cfg_enable;
    cfg_prev_act_busy = cfg_act_busy;
    cfg_prev_pre_busy = cfg_pre_busy;
    cfg_settling = 1'b0;
  endfunction

  function automatic void registers_to_reset();
    reg_port_enable = RESET_PORT_ENABLE;
    reg_bank_timing = RESET_BANK_TIMING;
    for (int p = 0; p < PORTS; p++) reg_port_config[p] = RESET_PORT_CONFIG;
  endfunction

  function automatic void bench_init();
    for (int p = 0; p < PORTS; p++) begin
      req_valid[p] = 1'b0;
      req_data[p] = '0;
      stim[p][0].delete();
      stim[p][1].delete();
      credits[p][0] = 0;
      credits[p][1] = 0;
      ready_seen[p] = 1'b0;
      master_driving[p] = 1'b0;
      master_pause[p] = 1'b0;
      tag_next[p] = 0;
      last_accept_index[p] = -1;
      owed[p][0].delete();
      owed[p][1].delete();
      last_pulse[p][0] = 0;
      last_pulse[p][1] = 0;
      drain_pending[p] = 1'b1;
      ready_low_since[p] = -1;
      ready_stuck_reported[p] = 1'b0;
      first_access_cycle[p] = -1;
      gen_on[p] = 1'b0;
      gen_rate[p] = 0;
      gen_rt_pct[p] = 0;
      gen_wr_pct[p] = 0;
      gen_chan_mode[p] = 0;
      gen_bank0[p] = 0;
      gen_banks[p] = 1;
      gen_row0[p] = 0;
      gen_rows[p] = 1;
      gen_count[p] = 0;
      gen_col0[p] = 0;
      gen_cols[p] = 32;
      grant_count[p] = 0;
      presented_total[p][0] = 0;
      presented_total[p][1] = 0;
      snapshot_wait[p] = 0;
      s_ready[p] = 1'b0;
      p_ready[p] = 1'b0;
      s_credit[p] = '0;
      p_credit[p] = '0;
      for (int t = 0; t < 256; t++) case_index[p][t] = -1;
    end
    for (int q = 0; q < QUEUES; q++) queue_list[q].delete();
    open_reads.delete();
    recent_done.delete();
    for (int c = 0; c < CHANNELS; c++) begin
      for (int i = 0; i < READ_IDS; i++) inflight[c][i] = -1;
      inflight_count[c] = 0;
      be_read_latency[c] = 17;
      be_act_delay[c] = 2;
      be_pre_delay[c] = 2;
      stall_pct[c] = 0;
      stall_max[c] = 1;
      stall_force[c] = 1'b0;
      cmd_ready[c] = 1'b1;
      s_cmd_valid[c] = 1'b0;
      p_cmd_valid[c] = 1'b0;
      s_cmd_ready[c] = 1'b1;
      p_cmd_ready[c] = 1'b1;
      s_cmd_data[c] = '0;
      p_cmd_data[c] = '0;
      last_new_cycle[c] = -10;
      last_new_queue[c] = -1;
      new_this_cycle[c] = 1'b0;
      work_cycles[c] = 0;
      served_cycles[c] = 0;
      work_now[c] = 0;
      for (int b = 0; b < BANKS; b++) begin
        act_count[c][b] = 0;
        act_log_row[c][b].delete();
      end
    end
    clear_bank_view();
    backend_clear();
    config_to_reset();
    registers_to_reset();
  endfunction

  // Request bookkeeping

  function automatic void remove_open_read(int index);
    for (int i = 0; i < open_reads.size(); i++) begin
      if (open_reads[i] == index) begin
        open_reads.delete(i);
        return;
      end
    end
  endfunction

  function automatic void lose_request(int index);
    int q;
    q = 2 * reqs[index].port + reqs[index].cls;
    for (int i = 0; i < queue_list[q].size(); i++) begin
      if (queue_list[q][i] == index) begin
        queue_list[q].delete(i);
        break;
      end
    end
    if (!reqs[index].write) remove_open_read(index);
    reqs[index].state = ST_LOST;
    reqs[index].credit_dropped = 1'b1;
  endfunction

  // A clk_arb reset empties the whole block and resets the back-ends with it.
  function automatic void model_arb_reset();
    for (int q = 0; q < QUEUES; q++) begin
      foreach (queue_list[q][i]) begin
        reqs[queue_list[q][i]].state = ST_LOST;
        reqs[queue_list[q][i]].credit_dropped = 1'b1;
      end
      queue_list[q].delete();
    end
    foreach (open_reads[i]) begin
      if (reqs[open_reads[i]].state == ST_PRESENTED) begin
        reqs[open_reads[i]].state = ST_DONE;
        reqs[open_reads[i]].done = cycle;
      end
    end
    open_reads.delete();
    for (int c = 0; c < CHANNELS; c++) begin
      for (int i = 0; i < READ_IDS; i++) inflight[c][i] = -1;
      inflight_count[c] = 0;
      last_new_cycle[c] = -10;
      p_cmd_valid[c] = 1'b0;
      s_cmd_valid[c] = 1'b0;
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < 2; k++) begin
        foreach (owed[p][k][i]) reqs[owed[p][k][i]].credit_dropped = 1'b1;
        owed[p][k].delete();
      end
      drain_pending[p] = 1'b1;
      ready_seen[p] = 1'b0;
      grant_count[p] = 0;
    end
    clear_bank_view();
    backend_clear();
    config_to_reset();
  endfunction

  // A port-domain reset drops the waiting credits of its ports. Every transfer taken before goes to its queue.
  function automatic void model_domain_reset(int domain);
    for (int p = 0; p < PORTS; p++) begin
      if (int'(is_low_port(p)) != domain) continue;
      for (int k = 0; k < 2; k++) begin
        foreach (queue_list[2 * p + k][i]) reqs[queue_list[2 * p + k][i]].credit_dropped = 1'b1;
        foreach (owed[p][k][i]) reqs[owed[p][k][i]].credit_dropped = 1'b1;
        owed[p][k].delete();
      end
      drain_pending[p] = 1'b1;
      ready_seen[p] = 1'b0;
    end
  endfunction

  // Masters

  function automatic int next_tag(int port);
    int t;
    t = tag_next[port];
    tag_next[port] = (t + 1) % 256;
    return t;
  endfunction

  function automatic void push_stim(int port, int cls, bit write, logic [31:0] addr, int tag, int earliest);
    stimulus_t s;
    s.seq = stim_seq++;
    s.cls = cls;
    s.write = write;
    s.addr = addr;
    s.tag = tag;
    s.earliest = earliest;
    stim[port][cls].push_back(s);
  endfunction

  function automatic void generate_request(int port);
    int cls;
    int chan;
    int bank;
    int row;
    int col;
    bit write;
    if (!gen_on[port]) return;
    if (!chance(gen_rate[port])) return;
    cls = chance(gen_rt_pct[port]) ? 1 : 0;
    if (stim[port][cls].size() >= 2) return;
    write = chance(gen_wr_pct[port]);
    case (gen_chan_mode[port])
      1: chan = gen_count[port] & 1;
      2: chan = 0;
      3: chan = 1;
      default: chan = int'(rnd() & 1);
    endcase
    bank = (gen_bank0[port] + gen_count[port] % gen_banks[port]) % BANKS;
    col = gen_col0[port] + (gen_count[port] / gen_banks[port]) % gen_cols[port];
    row = gen_row0[port] + (gen_rows[port] > 1 ? rnd_range(0, gen_rows[port] - 1) : 0);
    push_stim(port, cls, write, make_addr(chan, bank, row, col), next_tag(port), cycle);
    gen_count[port]++;
  endfunction

  function automatic void accept_request(int port, stimulus_t s);
    int index;
    int q;
    if (request_count >= MAX_REQUESTS) begin
      fail("request table full");
      return;
    end
    index = request_count++;
    q = 2 * port + s.cls;
    reqs[index].port = port;
    reqs[index].cls = s.cls;
    reqs[index].write = s.write;
    reqs[index].addr = s.addr;
    reqs[index].tag = s.tag;
    reqs[index].chan = addr_channel(s.addr);
    reqs[index].bank = addr_bank(s.addr);
    reqs[index].row = addr_row(s.addr);
    reqs[index].col = addr_column(s.addr);
    reqs[index].accept = cycle;
    reqs[index].stamp = cycle + port_period(port);
    reqs[index].queue_was_empty = queue_list[q].size() == 0;
    // Take a read as behind while an older request of its queue to its address waits, since its window entry
    // is not seen at the ports.
    reqs[index].behind = 1'b0;
    if (!s.write)
      foreach (queue_list[q][i])
        if (same_addr(reqs[queue_list[q][i]].addr, s.addr)) reqs[index].behind = 1'b1;
    reqs[index].state = ST_ACCEPTED;
    reqs[index].present = -1;
    reqs[index].read_id = -1;
    reqs[index].done = -1;
    reqs[index].credit_dropped = 1'b0;
    reqs[index].credited = 1'b0;
    queue_list[q].push_back(index);
    if (queue_list[q].size() > CREDITS)
      fail($sformatf("queue %s %s holds %0d requests, above its 64 entries", port_name(port),
                     s.cls != 0 ? "rt" : "be", queue_list[q].size()));
    if (!s.write) open_reads.push_back(index);
    last_accept_index[port] = index;
    // a transfer in reset is taken by no queue, so the master's request is lost
    if (arb_held) begin
      reset_transfers++;
      fail($sformatf("%s req_ready 1 at a port-clock edge at which the clk_arb domain is in reset, transfer lost: %s",
                     port_name(port), describe(index)));
      lose_request(index);
    end else if (edge_in_reset(port)) begin
      reset_transfers++;
      fail($sformatf("%s req_ready 1 at a port-clock edge at which its domain takes its reset values, transfer lost: %s",
                     port_name(port), describe(index)));
      lose_request(index);
    end
    credits[port][s.cls]--;
    if (credits[port][s.cls] < 0) fail($sformatf("testbench master %s sent without a credit", port_name(port)));
    if (case_running) case_index[port][s.tag] = index;
  endfunction

  function automatic void credit_pulse(int port, int cls);
    int index;
    if (drain_pending[port]) begin
      fail($sformatf("%s returned a %s credit before req_ready rose after its reset", port_name(port),
                     cls != 0 ? "rt" : "be"));
      return;
    end
    if (owed[port][cls].size() == 0) begin
      fail($sformatf("%s returned a %s credit with no granted request owing one", port_name(port),
                     cls != 0 ? "rt" : "be"));
      return;
    end
    index = owed[port][cls].pop_front();
    reqs[index].credited = 1'b1;
    last_pulse[port][cls] = cycle;
    credits[port][cls]++;
    if (credits[port][cls] > CREDITS) fail($sformatf("%s holds more than 64 credits", port_name(port)));
    if (credits[port][cls] == CREDITS && queue_list[2 * port + cls].size() > 0)
      fail($sformatf("%s %s credits back at 64 while %0d requests are not granted", port_name(port),
                     cls != 0 ? "rt" : "be", queue_list[2 * port + cls].size()));
  endfunction

  function automatic void credit_deadline(int port, int cls);
    int pp;
    int deadline;
    if (owed[port][cls].size() == 0) return;
    pp = port_period(port);
    deadline = max2(reqs[owed[port][cls][0]].present + (8 + credit_slack) * pp,
                    last_pulse[port][cls] + (1 + credit_slack) * pp);
    if (cycle > deadline) begin
      fail($sformatf("%s %s credit not returned (%0d owed, oldest presented at %0d)", port_name(port),
                     cls != 0 ? "rt" : "be", owed[port][cls].size(), reqs[owed[port][cls][0]].present));
      last_pulse[port][cls] = cycle;
    end
  endfunction

  function automatic void ready_rise(int port);
    if (drain_pending[port]) begin
      if (queue_list[2 * port].size() + queue_list[2 * port + 1].size() > 0)
        fail($sformatf("%s req_ready rose with %0d requests still queued", port_name(port),
                       queue_list[2 * port].size() + queue_list[2 * port + 1].size()));
      drain_pending[port] = 1'b0;
      first_access_cycle[port] = cycle;
    end
    credits[port][0] = CREDITS;
    credits[port][1] = CREDITS;
  endfunction

  function automatic void pick_next(int port);
    int best;
    int pp;
    best = -1;
    pp = port_period(port);
    if (master_pause[port]) return;
    for (int k = 0; k < 2; k++) begin
      if (stim[port][k].size() == 0) continue;
      if (stim[port][k][0].earliest > cycle + pp) continue;
      if (credits[port][k] <= 0 && s_ready[port]) continue;
      if (best < 0 || stim[port][k][0].seq < stim[port][best][0].seq) best = k;
    end
    if (best < 0) return;
    master_current[port] = stim[port][best].pop_front();
    master_driving[port] = 1'b1;
  endfunction

  function automatic void master_edge(int port);
    bit ready_now;
    ready_now = s_ready[port];
    if (!arb_held) begin
      for (int k = 0; k < 2; k++) if (s_credit[port][k] === 1'b1) credit_pulse(port, k);
      for (int k = 0; k < 2; k++) credit_deadline(port, k);
    end
    // ready read at an edge in reset is no rise, and its transfer fails in accept_request
    if (ready_now && !ready_seen[port] && !edge_in_reset(port)) ready_rise(port);
    ready_seen[port] = ready_now && !edge_in_reset(port);
    if (master_driving[port] && req_valid[port] === 1'b1 && ready_now) begin
      accept_request(port, master_current[port]);
      master_driving[port] = 1'b0;
    end
    generate_request(port);
    if (!master_driving[port]) pick_next(port);
    if (master_driving[port]) begin
      req_valid[port] = 1'b1;
      req_data[port] = make_word(master_current[port].write, master_current[port].cls, master_current[port].tag,
                                 master_current[port].addr);
      req_data[port][5:0] = 6'(rnd());
      req_data[port][63:42] = 22'(rnd());
    end else begin
      req_valid[port] = 1'b0;
    end
  endfunction

  // Back-end event schedule

  function automatic int find_act_slot(int c, int want, int bank);
    int i;
    for (int s = want; s < want + SLOTS - 8; s++) begin
      i = s % SLOTS;
      if (slot_act[c][i]) continue;
      if (slot_pre[c][i] && (slot_pre_all[c][i] || slot_pre_bank[c][i] == bank)) continue;
      return s;
    end
    fail("back-end event schedule full");
    return want;
  endfunction

  function automatic int find_pre_slot(int c, int want, int bank, bit all);
    int i;
    for (int s = want; s < want + SLOTS - 8; s++) begin
      i = s % SLOTS;
      if (slot_pre[c][i]) continue;
      if (slot_act[c][i] && (all || slot_act_bank[c][i] == bank)) continue;
      return s;
    end
    fail("back-end event schedule full");
    return want;
  endfunction

  function automatic void place_act(int c, int s, int bank, int row);
    slot_act[c][s % SLOTS] = 1'b1;
    slot_act_bank[c][s % SLOTS] = bank;
    slot_act_row[c][s % SLOTS] = row;
  endfunction

  function automatic void place_pre(int c, int s, int bank, bit all);
    slot_pre[c][s % SLOTS] = 1'b1;
    slot_pre_all[c][s % SLOTS] = all;
    slot_pre_bank[c][s % SLOTS] = bank;
  endfunction

  // The back-end opens the command's row before serving it, reporting the events this takes.
  function automatic void backend_accept(int c, logic [42:0] d);
    int bank;
    int row;
    int id;
    int t;
    int service;
    int start;
    int pre_at;
    int act_at;
    int due;
    int k;
    bank = int'(d[3:0]);
    row = int'(d[19:4]);
    id = int'(d[42:38]);
    t = cycle - 1;
    if (!(be_open[c][bank] && be_row[c][bank] == row)) begin
      start = max2(cycle, be_free[c][bank]);
      if (be_open[c][bank]) begin
        pre_at = find_pre_slot(c, max2(start, t + be_pre_delay[c]), bank, 1'b0);
        place_pre(c, pre_at, bank, 1'b0);
        act_at = find_act_slot(c, pre_at + max2(1, be_act_delay[c]), bank);
      end else begin
        act_at = find_act_slot(c, max2(start, t + be_act_delay[c]), bank);
      end
      place_act(c, act_at, bank, row);
      be_open[c][bank] = 1'b1;
      be_row[c][bank] = row;
      be_free[c][bank] = act_at + 1;
      service = act_at;
    end else begin
      service = max2(t, be_free[c][bank] - 1);
    end
    if (d[25] == 1'b0) begin
      due = max2(cycle, max2(service, t) + be_read_latency[c]);
      k = done_due[c].size();
      while (k > 0 && done_due[c][k - 1] > due) k--;
      done_due[c].insert(k, due);
      done_id[c].insert(k, id);
    end
  endfunction

  function automatic void backend_action(int kind, int c, int bank, int row);
    int s;
    case (kind)
      0: begin
        s = find_pre_slot(c, cycle, 0, 1'b1);
        place_pre(c, s, 0, 1'b1);
        for (int b = 0; b < BANKS; b++) begin
          if (be_free[c][b] <= s) be_open[c][b] = 1'b0;
          be_free[c][b] = max2(be_free[c][b], s + 1);
        end
      end
      1: begin
        if (be_open[c][bank] && be_free[c][bank] <= cycle) begin
          s = find_pre_slot(c, cycle, bank, 1'b0);
          place_pre(c, s, bank, 1'b0);
          be_open[c][bank] = 1'b0;
          be_free[c][bank] = s + 1;
        end
      end
      3: stall_left[c] = row;
      default: begin
        if (!be_open[c][bank] && be_free[c][bank] <= cycle) begin
          s = find_act_slot(c, cycle, bank);
          place_act(c, s, bank, row);
          be_open[c][bank] = 1'b1;
          be_row[c][bank] = row;
          be_free[c][bank] = s + 1;
        end
      end
    endcase
  endfunction

  function automatic void schedule_action(int at, int kind, int c, int bank, int row);
    action_at.push_back(at);
    action_kind.push_back(kind);
    action_chan.push_back(c);
    action_bank.push_back(bank);
    action_row.push_back(row);
  endfunction

  function automatic void record_act(int c, int bank, int row);
    event_act_cycle[c][bank] = cycle;
    event_act_row[c][bank] = row;
    act_count[c][bank]++;
    act_log_row[c][bank].push_back(row);
    if (wait_on[c][bank] && wait_row[c][bank] == row && wait_clear[c][bank] == NEVER) wait_clear[c][bank] = cycle + 2;
  endfunction

  function automatic void record_done(int c, int id, bit bogus);
    int index;
    index = inflight[c][id];
    if (index < 0) begin
      if (!bogus) fail($sformatf("testbench back-end returned free read id %0d on ch%0d", id, c));
      return;
    end
    if (bogus) fail($sformatf("testbench chose read id %0d on ch%0d as free while it is taken", id, c));
    reqs[index].state = ST_DONE;
    reqs[index].done = cycle;
    inflight[c][id] = -1;
    inflight_count[c]--;
    remove_open_read(index);
    while (recent_done.size() > 0 && reqs[recent_done[0]].done < cycle - 2) void'(recent_done.pop_front());
    recent_done.push_back(index);
  endfunction

  // The back-end returns a read's read-done in the next free cycle instead of at its due time.
  function automatic void retire_soon(int index);
    int c;
    int k;
    if (index < 0 || reqs[index].state != ST_PRESENTED || reqs[index].write) return;
    c = reqs[index].chan;
    k = 0;
    while (k < done_id[c].size() && done_id[c][k] != reqs[index].read_id) k++;
    if (k == done_id[c].size()) begin
      fail($sformatf("testbench back-end holds no read-done for %s", describe(index)));
      return;
    end
    done_due[c].delete(k);
    done_id[c].delete(k);
    k = 0;
    while (k < done_due[c].size() && done_due[c][k] <= cycle + 1) k++;
    done_due[c].insert(k, cycle + 1);
    done_id[c].insert(k, reqs[index].read_id);
  endfunction

  function automatic void backend_drive(int c);
    int i;
    bit quiet;
    i = cycle % SLOTS;
    quiet = arb_rst_n !== 1'b1 || arb_releasing_edge;
    act_valid[c] = 1'b0;
    pre_valid[c] = 1'b0;
    pre_all[c] = 1'b0;
    rd_done_valid[c] = 1'b0;
    hist_act[c][cycle % 4] = 1'b0;
    hist_pre[c][cycle % 4] = 1'b0;
    if (quiet) return;

    if (slot_act[c][i]) begin
      act_valid[c] = 1'b1;
      act_bank[c] = 4'(slot_act_bank[c][i]);
      act_row[c] = 16'(slot_act_row[c][i]);
      slot_act[c][i] = 1'b0;
      hist_act[c][cycle % 4] = 1'b1;
      hist_act_bank[c][cycle % 4] = slot_act_bank[c][i];
      hist_act_row[c][cycle % 4] = slot_act_row[c][i];
      record_act(c, slot_act_bank[c][i], slot_act_row[c][i]);
    end

    if (slot_pre[c][i]) begin
      pre_valid[c] = 1'b1;
      pre_all[c] = slot_pre_all[c][i];
      pre_bank[c] = 4'(slot_pre_bank[c][i]);
      slot_pre[c][i] = 1'b0;
      hist_pre[c][cycle % 4] = 1'b1;
      hist_pre_all[c][cycle % 4] = slot_pre_all[c][i];
      hist_pre_bank[c][cycle % 4] = slot_pre_bank[c][i];
      for (int b = 0; b < BANKS; b++)
        if (slot_pre_all[c][i] || b == slot_pre_bank[c][i]) event_pre_cycle[c][b] = cycle;
    end

    if (bogus_done_at[c].size() > 0 && bogus_done_at[c][0] <= cycle) begin
      rd_done_valid[c] = 1'b1;
      rd_done_id[c] = 5'(bogus_done_id[c][0]);
      record_done(c, bogus_done_id[c][0], 1'b1);
      void'(bogus_done_at[c].pop_front());
      void'(bogus_done_id[c].pop_front());
    end else if (done_due[c].size() > 0 && done_due[c][0] <= cycle) begin
      rd_done_valid[c] = 1'b1;
      rd_done_id[c] = 5'(done_id[c][0]);
      record_done(c, done_id[c][0], 1'b0);
      void'(done_due[c].pop_front());
      void'(done_id[c].pop_front());
    end
  endfunction

  function automatic void drive_cmd_ready(int c);
    bit ready;
    if (stall_force[c]) begin
      ready = 1'b0;
    end else if (stall_left[c] > 0) begin
      stall_left[c]--;
      ready = 1'b0;
    end else if (stall_pct[c] > 0 && chance(stall_pct[c])) begin
      stall_left[c] = rnd_range(0, stall_max[c] - 1);
      ready = 1'b0;
    end else begin
      ready = 1'b1;
    end
    cmd_ready[c] = ready;
  endfunction

  // Per clk_arb edge: transfers at this edge, then the inputs for the coming cycle

  function automatic void on_edge();
    bit fast_edge;
    bit low_edge;
    bit domain_edge[2];
    cycle++;
    if (cycle > watchdog_limit) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", watchdog_limit));
      $display("BENCH FAIL");
      $finish;
    end

    // internal resets
    // The clk_arb reset shows as div_low_phase 3 after any value but 2, or as cmd_valid dropped under a
    // low cmd_ready. It must show by the second edge after the first clk_low edge after the first edge that
    // follows the fall.
    if (arb_fall_cycle >= 0 && !arb_held) begin
      if (div_low_phase === 2'd3 && (s_phase !== 2'd2 || (s_cmd_valid[0] && !s_cmd_ready[0] && cmd_valid[0] !== 1'b1) ||
                                     (s_cmd_valid[1] && !s_cmd_ready[1] && cmd_valid[1] !== 1'b1))) begin
        arb_held = 1'b1;
      end else if (arb_low_edge >= 0 && cycle == arb_low_edge + 2) begin
        fail($sformatf("clk_arb reset not in effect two edges after the first clk_low edge (cycle %0d) after arb_rst_n fell",
                       arb_low_edge));
        arb_held = 1'b1;
      end
      if (arb_held) begin
        note($sformatf("clk_arb domain in reset from cycle %0d, arb_rst_n fell in cycle %0d", cycle, arb_fall_cycle));
        arb_fall_cycle = -1;
        arb_low_edge = -1;
        model_arb_reset();
      end else if (arb_low_edge < 0 && cycle > arb_fall_cycle + 1 && div_low_phase === 2'd0) begin
        arb_low_edge = cycle;
      end
    end
    if (arb_held && arb_rise_cycle >= 0 && cycle == arb_rise_cycle + 4) begin
      arb_rise_cycle = -1;
      arb_held = 1'b0;
    end
    // both divided clocks pulse on every clk_arb edge while the block is in reset
    domain_edge[0] = arb_held || arb_releasing_edge || div_port_phase === 1'b0;
    domain_edge[1] = arb_held || arb_releasing_edge || div_low_phase === 2'd0;
    for (int d = 0; d < 2; d++) begin
      if (!domain_edge[d]) continue;
      if (domain_fall_edges[d] >= 0) begin
        domain_fall_edges[d]++;
        if (domain_fall_edges[d] == 2) domain_ready_off[d] = 1'b1;
      end
      if (domain_rise_edges[d] >= 0) begin
        domain_rise_edges[d]++;
        if (domain_rise_edges[d] == 4) begin
          domain_rise_edges[d] = -1;
          domain_held[d] = 1'b0;
          domain_ready_off[d] = 1'b0;
        end
      end
    end

    if (arb_releasing_edge && !arb_held && div_low_phase === 2'd0) begin
      arb_releasing_edge = 1'b0;
      base_cycle = cycle - 1;
      if (first_cycle_act_armed) begin
        first_cycle_act_armed = 1'b0;
        place_act(first_cycle_act_chan, cycle, first_cycle_act_bank, first_cycle_act_row);
        be_open[first_cycle_act_chan][first_cycle_act_bank] = 1'b1;
        be_row[first_cycle_act_chan][first_cycle_act_bank] = first_cycle_act_row;
        be_free[first_cycle_act_chan][first_cycle_act_bank] = cycle + 1;
      end
      if (first_cycle_done_chan >= 0) begin
        bogus_done_at[first_cycle_done_chan].push_front(cycle);
        bogus_done_id[first_cycle_done_chan].push_front(first_cycle_done_id);
        first_cycle_done_chan = -1;
      end
    end

    if (arb_sequence()) begin
      fast_edge = (cycle - low_edge_ref) % 2 == 0;
      low_edge = (cycle - low_edge_ref) % 4 == 0;
    end else begin
      fast_edge = div_port_phase === 1'b0;
      low_edge = div_low_phase === 2'd0;
      if (low_edge) low_edge_ref = cycle;
    end

    for (int c = 0; c < CHANNELS; c++)
      if (arb_rst_n === 1'b1 && s_cmd_valid[c] && cmd_ready[c] === 1'b1) backend_accept(c, s_cmd_data[c]);

    for (int p = 0; p < PORTS; p++)
      if (is_low_port(p) ? low_edge : fast_edge) master_edge(p);

    // a port domain's registers take their reset values on the third edge after its pin fell
    for (int d = 0; d < 2; d++) begin
      if (domain_fall_edges[d] != 3) continue;
      domain_fall_edges[d] = -1;
      domain_held[d] = 1'b1;
      note($sformatf("port domain %0d in reset from cycle %0d", d, cycle));
      model_domain_reset(d);
    end

    for (int i = 0; i < action_at.size();) begin
      if (action_at[i] <= cycle && arb_rst_n === 1'b1 && !arb_releasing_edge) begin
        backend_action(action_kind[i], action_chan[i], action_bank[i], action_row[i]);
        action_at.delete(i);
        action_kind.delete(i);
        action_chan.delete(i);
        action_bank.delete(i);
        action_row.delete(i);
      end else begin
        i++;
      end
    end

    for (int c = 0; c < CHANNELS; c++) begin
      backend_drive(c);
      drive_cmd_ready(c);
    end
  endfunction

  // Per clk_arb cycle, mid-cycle: everything the block shows in this cycle

  function automatic void apply_events(int t);
    int i;
    if (t < 0) return;
    i = t % 4;
    for (int c = 0; c < CHANNELS; c++) begin
      if (hist_pre[c][i]) begin
        for (int b = 0; b < BANKS; b++)
          if (hist_pre_all[c][i] || b == hist_pre_bank[c][i]) shadow_open[c][b] = 1'b0;
      end
      if (hist_act[c][i]) begin
        shadow_open[c][hist_act_bank[c][i]] = 1'b1;
        shadow_row[c][hist_act_bank[c][i]] = hist_act_row[c][i];
      end
    end
  endfunction

  function automatic void divider_checks();
    bit any_valid;
    any_valid = s_cmd_valid[0] || s_cmd_valid[1];
    if (s_port_phase !== s_phase[0])
      fail($sformatf("div_port_phase %b differs from div_low_phase[0] (phase %b)", s_port_phase, s_phase));
    if (arb_held) begin
      if (s_phase !== 2'd3) fail($sformatf("div_low_phase reads %b in reset, not 3", s_phase));
      if (any_valid) fail("cmd_valid high during clk_arb reset");
    end else if (arb_releasing) begin
      if (any_valid) fail("cmd_valid high before the block left reset");
      if (s_phase === 2'd0) begin
        arb_releasing = 1'b0;
        if (p_phase !== 2'd3) fail("div_low_phase did not read 3 in the cycle before its first 0");
        restart_count = cycle - arb_release_cycle;
        if (restart_count != 5)
          fail($sformatf("div_low_phase first read 0 in cycle %0d after arb_rst_n rose, not after four edges and one cycle",
                         restart_count));
      end else if (s_phase !== 2'd3) begin
        fail($sformatf("div_low_phase reads %b after reset before its first 0", s_phase));
      end else if (cycle - arb_release_cycle > 16) begin
        fail("divider did not restart within 16 cycles of arb_rst_n release");
        arb_releasing = 1'b0;
      end
    end else if (s_phase !== 2'(p_phase + 2'd1)) begin
      fail($sformatf("div_low_phase went from %0d to %0d", p_phase, s_phase));
    end
  endfunction

  function automatic void port_checks();
    bit in_reset;
    bit clock_edge;
    for (int p = 0; p < PORTS; p++) begin
      // req_ready may fall once arb_rst_n has fallen, and is low from the second edge after a port-domain pin falls
      in_reset = domain_in_reset(p) || domain_ready_off[int'(is_low_port(p))] || arb_fall_cycle >= 0;
      clock_edge = is_low_port(p) ? s_phase === 2'd0 : s_port_phase === 1'b0;
      if (domain_in_reset(p) && s_ready[p])
        fail($sformatf("%s req_ready high while its domain is in reset", port_name(p)));
      else if (domain_ready_off[int'(is_low_port(p))] && s_ready[p] &&
               (is_low_port(p) ? s_phase === 2'd3 : s_port_phase === 1'b1))
        fail($sformatf("%s req_ready high at the third port-clock edge since its reset pin fell", port_name(p)));
      if (domain_held[int'(is_low_port(p))] && s_credit[p] !== 2'b00)
        fail($sformatf("%s credit %b while its domain is in reset", port_name(p), s_credit[p]));
      if (p_ready[p] && !s_ready[p] && !in_reset) fail($sformatf("%s req_ready fell without a reset", port_name(p)));
      if (!clock_edge && !in_reset && !arb_releasing && (s_ready[p] != p_ready[p] || s_credit[p] !== p_credit[p]))
        fail($sformatf("%s outputs changed off its port-clock edge", port_name(p)));
      if (!in_reset && (s_credit[p] === 2'bxx || s_credit[p][0] === 1'bx || s_credit[p][1] === 1'bx))
        fail($sformatf("%s credit unknown", port_name(p)));
      if (!s_ready[p] && !in_reset && !arb_releasing && drain_pending[p] &&
          queue_list[2 * p].size() + queue_list[2 * p + 1].size() == 0) begin
        if (ready_low_since[p] < 0) ready_low_since[p] = cycle;
        if (cycle - ready_low_since[p] > 48 && !ready_stuck_reported[p]) begin
          fail($sformatf("%s req_ready still low 48 cycles after reset release and drain", port_name(p)));
          ready_stuck_reported[p] = 1'b1;
        end
      end else begin
        ready_low_since[p] = -1;
      end
    end
  endfunction

  function automatic bit request_clean(int index, int position, int q);
    int c;
    int b;
    c = reqs[index].chan;
    b = reqs[index].bank;
    if (cycle - event_act_cycle[c][b] <= effective_act_busy() + 1) return 1'b0;
    if (cycle - event_pre_cycle[c][b] <= effective_pre_busy() + 1) return 1'b0;
    if (wait_on[c][b] && cycle < wait_clear[c][b]) return 1'b0;
    if (shadow_open[c][b] && shadow_row[c][b] != reqs[index].row) return 1'b0;
    if (!reqs[index].write && inflight_count[c] >= READ_IDS) return 1'b0;
    for (int i = 0; i < position; i++)
      if (same_addr(reqs[queue_list[q][i]].addr, reqs[index].addr)) return 1'b0;
    if (reqs[index].write) begin
      foreach (open_reads[i])
        if (same_addr(reqs[open_reads[i]].addr, reqs[index].addr) && older(open_reads[i], index, cycle)) return 1'b0;
      // the block sees a read-done at the edge that ends its cycle
      foreach (recent_done[i])
        if (reqs[recent_done[i]].done >= cycle - 1 && same_addr(reqs[recent_done[i]].addr, reqs[index].addr) &&
            older(recent_done[i], index, cycle)) return 1'b0;
    end
    return 1'b1;
  endfunction

  // A queue has work for a channel: a request accepted long enough ago that no rule holds back.
  function automatic bit queue_has_work(int q, int c);
    int p;
    int index;
    p = q / 2;
    if (cfg_settling || !cfg_enable[p]) return 1'b0;
    for (int i = 0; i < queue_list[q].size(); i++) begin
      index = queue_list[q][i];
      if (cycle - reqs[index].accept < idle_latency(p)) break;
      if (reqs[index].chan != c) continue;
      if (request_clean(index, i, q)) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void new_command(int c, logic [42:0] d);
    int port;
    int cls;
    int tag;
    int q;
    int id;
    int position;
    int index;
    int bank;
    int row;
    int since;
    port = int'(d[28:26]);
    cls = int'(d[29]);
    tag = int'(d[37:30]);
    id = int'(d[42:38]);
    q = 2 * port + cls;
    position = -1;
    new_this_cycle[c] = 1'b1;
    foreach (queue_list[q][i]) begin
      if (reqs[queue_list[q][i]].tag == tag) begin
        position = i;
        break;
      end
    end
    if (position < 0) begin
      index = -1;
      for (int i = request_count - 1; i >= 0 && i >= request_count - 2000; i--)
        if (reqs[i].port == port && reqs[i].cls == cls && reqs[i].tag == tag) begin
          index = i;
          break;
        end
      if (index >= 0 && reqs[index].state == ST_LOST) begin
        fail($sformatf("ch%0d presented a request that its reset discarded: %s", c, describe(index)));
        reqs[index].present = cycle;
        // follow its read id, so that its read-done is not reported as well
        if (!reqs[index].write && inflight[c][id] < 0) begin
          inflight[c][id] = index;
          inflight_count[c]++;
        end
      end else
        fail($sformatf("ch%0d command %h (port %0d class %0d tag %0d) matches no accepted request", c, d, port,
                       cls, tag));
      last_new_cycle[c] = cycle;
      last_new_queue[c] = q;
      return;
    end
    index = queue_list[q][position];
    bank = reqs[index].bank;
    row = reqs[index].row;

    // fields
    if (reqs[index].chan != c) fail($sformatf("presented on ch%0d: %s", c, describe(index)));
    if (int'(d[3:0]) != bank || int'(d[19:4]) != row || int'(d[24:20]) != reqs[index].col ||
        d[25] != reqs[index].write)
      fail($sformatf("command %h does not carry the fields of %s", d, describe(index)));

    // order within a queue
    for (int i = 0; i < position; i++)
      if (same_addr(reqs[queue_list[q][i]].addr, reqs[index].addr))
        fail($sformatf("presented ahead of an older request of its queue to the same address: %s",
                       describe(index)));

    // writes against older reads, read ids
    if (reqs[index].write) begin
      if (id != 0) fail($sformatf("write carries read id %0d: %s", id, describe(index)));
      foreach (open_reads[i]) begin
        if (!same_addr(reqs[open_reads[i]].addr, reqs[index].addr) || !older(open_reads[i], index, cycle - 1)) continue;
        if (reqs[open_reads[i]].state == ST_PRESENTED)
          fail($sformatf("write presented while an older read is in flight: %s; read %s", describe(index),
                         describe(open_reads[i])));
        else if (reqs[open_reads[i]].queue_was_empty)
          fail($sformatf("write presented ahead of an older read in its window: %s; read %s", describe(index),
                         describe(open_reads[i])));
      end
    end else begin
      if (inflight[c][id] >= 0) begin
        fail($sformatf("read id %0d on ch%0d given twice: %s", id, c, describe(index)));
      end else begin
        inflight[c][id] = index;
        inflight_count[c]++;
      end
      reqs[index].read_id = id;
    end

    // busy banks
    // A command presented in the cycle after an event was granted before the block could see that event,
    // so the busy window runs from the second cycle to one past the busy value.
    since = cycle - event_act_cycle[c][bank];
    if (since >= 2 && since <= effective_act_busy() + 1)
      fail($sformatf("command %0d cycles after an activate of its bank: %s", since, describe(index)));
    since = cycle - event_pre_cycle[c][bank];
    if (since >= 2 && since <= effective_pre_busy() + 1)
      fail($sformatf("command %0d cycles after a precharge of its bank: %s", since, describe(index)));

    // a granted miss or conflict holds its bank until the activate
    if (wait_on[c][bank]) begin
      if (cycle < wait_clear[c][bank])
        fail($sformatf("command to a bank still waiting for the activate of row %04h: %s", wait_row[c][bank],
                       describe(index)));
      wait_on[c][bank] = 1'b0;
    end
    if (!(shadow_open[c][bank] && shadow_row[c][bank] == row)) begin
      wait_on[c][bank] = 1'b1;
      wait_row[c][bank] = row;
      wait_clear[c][bank] = NEVER;
      if (event_act_cycle[c][bank] >= cycle - 1 && event_act_row[c][bank] == row)
        wait_clear[c][bank] = event_act_cycle[c][bank] + 2;
    end

    // port enable
    if (!cfg_enable[port] && (!cfg_settling || !cfg_prev_enable[port]))
      fail($sformatf("command from disabled port: %s", describe(index)));

    // one queue, one channel, two cycles in a row
    if (last_new_cycle[c] == cycle - 1 && last_new_queue[c] == q)
      fail($sformatf("queue %s %s granted on ch%0d in two consecutive cycles", port_name(port),
                     cls != 0 ? "rt" : "be", c));
    last_new_cycle[c] = cycle;
    last_new_queue[c] = q;

    reqs[index].state = ST_PRESENTED;
    reqs[index].present = cycle;
    queue_list[q].delete(position);
    if (!reqs[index].credit_dropped) owed[port][cls].push_back(index);
    grant_count[port]++;
    presented_total[port][cls]++;
  endfunction

  function automatic void channel_sample(int c);
    if (!s_cmd_valid[c]) begin
      if (p_cmd_valid[c] && !p_cmd_ready[c] && !arb_held && checks_on)
        fail($sformatf("ch%0d cmd_valid dropped while cmd_ready was low", c));
      return;
    end
    if (^s_cmd_data[c] === 1'bx) fail($sformatf("ch%0d cmd_data unknown while cmd_valid", c));
    if (p_cmd_valid[c] && !p_cmd_ready[c]) begin
      if (s_cmd_data[c] !== p_cmd_data[c]) fail($sformatf("ch%0d cmd_data changed while cmd_ready was low", c));
      return;
    end
    new_command(c, s_cmd_data[c]);
  endfunction

  function automatic void on_sample();
    for (int c = 0; c < CHANNELS; c++) begin
      s_cmd_valid[c] = cmd_valid[c] === 1'b1;
      s_cmd_data[c] = cmd_data[c];
      s_cmd_ready[c] = cmd_ready[c] === 1'b1;
    end
    for (int p = 0; p < PORTS; p++) begin
      s_ready[p] = req_ready[p] === 1'b1;
      s_credit[p] = credit[p];
    end
    s_phase = div_low_phase;
    s_port_phase = div_port_phase;

    if (checks_on) begin
      divider_checks();
      port_checks();
    end

    apply_events(cycle - 2);

    for (int c = 0; c < CHANNELS; c++) begin
      work_now[c] = 0;
      if (measuring && cycle >= measure_hold_until && s_cmd_ready[c] && p_cmd_ready[c])
        for (int q = 0; q < QUEUES; q++)
          if (queue_has_work(q, c)) work_now[c]++;
      new_this_cycle[c] = 1'b0;
      if (checks_on && !arb_held) channel_sample(c);
      if (work_now[c] >= 2) begin
        work_cycles[c]++;
        if (new_this_cycle[c]) served_cycles[c]++;
      end
    end

    for (int c = 0; c < CHANNELS; c++) begin
      p_cmd_valid[c] = s_cmd_valid[c];
      p_cmd_data[c] = s_cmd_data[c];
      p_cmd_ready[c] = s_cmd_ready[c];
    end
    for (int p = 0; p < PORTS; p++) begin
      p_ready[p] = s_ready[p];
      p_credit[p] = s_credit[p];
    end
    p_phase = s_phase;
  endfunction

  // AHB-Lite master and register model

  int hclk_edges = 0;
  int hresetn_rise_edge = 0;
  bit ahb_first_pending = 1'b0;
  bit h_prev_ready = 1'b1;
  bit h_prev_resp = 1'b0;
  bit h_armed = 1'b0;
  int ahb_error_count = 0;

  function automatic void ahb_sample();
    bit ready;
    bit resp;
    if (hresetn !== 1'b1 || !checks_on) begin
      h_armed = 1'b0;
      return;
    end
    ready = ahb_hreadyout === 1'b1;
    resp = ahb_hresp === 1'b1;
    if (ahb_hreadyout === 1'bx || ahb_hresp === 1'bx) fail("AHB hreadyout or hresp unknown");
    if (h_armed) begin
      if (!ready && !resp) fail("hreadyout low without an ERROR response");
      if (!ready && !h_prev_ready) fail("hreadyout low in two cycles in a row");
      if (ready && resp && !(!h_prev_ready && h_prev_resp)) fail("hresp high without the first ERROR cycle");
      if (!h_prev_ready && h_prev_resp && !(ready && resp)) fail("ERROR response without its second cycle");
    end
    h_prev_ready = ready;
    h_prev_resp = resp;
    h_armed = 1'b1;
  endfunction

  // One process drives the bus; callers queue their transfer and wait for it.
  bit ahb_queue_write[$];
  logic [11:0] ahb_queue_addr[$];
  logic [2:0] ahb_queue_size[$];
  logic [31:0] ahb_queue_wdata[$];
  int ahb_posted = 0;
  int ahb_served = 0;
  logic [31:0] ahb_result_data;
  bit ahb_result_error;

  task automatic ahb_access(input bit write, input logic [11:0] addr, input logic [2:0] size,
                            input logic [31:0] wdata, output logic [31:0] rdata, output bit error);
    int ticket;
    ahb_queue_write.push_back(write);
    ahb_queue_addr.push_back(addr);
    ahb_queue_size.push_back(size);
    ahb_queue_wdata.push_back(wdata);
    ahb_posted++;
    ticket = ahb_posted;
    wait (ahb_served >= ticket);
    rdata = ahb_result_data;
    error = ahb_result_error;
  endtask

  task automatic ahb_bus_cycle(input bit write, input logic [11:0] addr, input logic [2:0] size,
                               input logic [31:0] wdata, output logic [31:0] rdata, output bit error);
    @(posedge bus_clock);
    #(0.3);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = size;
    do @(negedge bus_clock); while (ahb_hreadyout !== 1'b1);

    @(posedge bus_clock);
    #(0.3);
    if (ahb_first_pending) begin
      ahb_first_pending = 1'b0;
      if (hclk_edges != hresetn_rise_edge + 5)
        fail($sformatf("testbench took its first AHB address phase %0d hclk edges after hresetn rose, not 5",
                       hclk_edges - hresetn_rise_edge));
    end
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? wdata : 32'(rnd());
    error = 1'b0;
    forever begin
      @(negedge bus_clock);
      if (ahb_hresp === 1'b1) error = 1'b1;
      if (ahb_hreadyout === 1'b1) break;
    end
    rdata = ahb_hrdata;
    if (error) ahb_error_count++;
    @(posedge bus_clock);
    #(0.3);
  endtask

  function automatic bit reg_mapped(logic [11:0] addr);
    if (addr[1:0] != 2'b00) return 1'b0;
    return addr == REG_CONTROL || addr == REG_PORT_ENABLE || addr == REG_BANK_TIMING ||
           (addr >= REG_PORT_CONFIG && addr < REG_PORT_CONFIG + 12'h020) ||
           (addr >= REG_GRANT_COUNT && addr < REG_GRANT_COUNT + 12'h020) ||
           (addr >= REG_WAIT_COUNT && addr < REG_WAIT_COUNT + 12'h020);
  endfunction

  function automatic void reg_model_write(logic [11:0] addr, logic [31:0] data);
    if (addr == REG_PORT_ENABLE) reg_port_enable = data & 32'h0000_00ff;
    if (addr == REG_BANK_TIMING) reg_bank_timing = data & 32'h0000_3f3f;
    if (addr >= REG_PORT_CONFIG && addr < REG_PORT_CONFIG + 12'h020)
      reg_port_config[(addr - REG_PORT_CONFIG) >> 2] = data & 32'h03ff_00ff;
  endfunction

  function automatic logic [31:0] reg_model_value(logic [11:0] addr);
    if (addr == REG_PORT_ENABLE) return reg_port_enable;
    if (addr == REG_BANK_TIMING) return reg_bank_timing;
    if (addr >= REG_PORT_CONFIG && addr < REG_PORT_CONFIG + 12'h020)
      return reg_port_config[(addr - REG_PORT_CONFIG) >> 2];
    return 32'h0;
  endfunction

  task automatic reg_write(logic [11:0] addr, logic [31:0] data, bit expect_error);
    logic [31:0] unused;
    bit error;
    ahb_access(1'b1, addr, 3'd2, data, unused, error);
    if (error != expect_error)
      fail($sformatf("AHB write of %h to %03h: %s response, expected %s", data, addr, error ? "ERROR" : "OKAY",
                     expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data, input bit expect_error);
    bit error;
    ahb_access(1'b0, addr, 3'd2, 32'h0, data, error);
    if (error != expect_error)
      fail($sformatf("AHB read of %03h: %s response, expected %s", addr, error ? "ERROR" : "OKAY",
                     expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] value);
    logic [31:0] data;
    reg_read(addr, data, 1'b0);
    if (data !== value) fail($sformatf("register %03h reads %h, expected %h", addr, data, value));
  endtask

  task automatic config_write(logic [11:0] addr, logic [31:0] data);
    reg_write(addr, data, 1'b0);
    reg_model_write(addr, data);
  endtask

  task automatic check_config_registers_body();
    reg_expect(REG_PORT_ENABLE, reg_port_enable);
    reg_expect(REG_BANK_TIMING, reg_bank_timing);
    for (int p = 0; p < PORTS; p++) reg_expect(REG_PORT_CONFIG + 12'(4 * p), reg_port_config[p]);
  endtask

  // Copy the registers to the clk_arb side and wait for the handshake.
  function automatic void config_update_start();
    cfg_prev_enable = cfg_enable;
    cfg_prev_act_busy = cfg_act_busy;
    cfg_prev_pre_busy = cfg_pre_busy;
    cfg_enable = reg_port_enable[7:0];
    cfg_act_busy = int'(reg_bank_timing[5:0]);
    cfg_pre_busy = int'(reg_bank_timing[13:8]);
    for (int p = 0; p < PORTS; p++) begin
      cfg_weight[p] = int'(reg_port_config[p][7:0]);
      cfg_aging[p] = int'(reg_port_config[p][25:16]);
    end
    cfg_settling = 1'b1;
  endfunction

  task automatic config_update_finish();
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      reg_read(REG_CONTROL, data, 1'b0);
      polls++;
    end while (data[0] && polls < 40);
    if (data[0]) fail("CONTROL.UPDATE still reads 1 after 40 reads");
    step(3);
    cfg_settling = 1'b0;
    if (cfg_enable != cfg_prev_enable) measure_hold_until = cycle + 32;
    cfg_prev_enable = cfg_enable;
    cfg_prev_act_busy = cfg_act_busy;
    cfg_prev_pre_busy = cfg_pre_busy;
  endtask

  task automatic config_update_body();
    config_update_start();
    reg_write(REG_CONTROL, 32'h1, 1'b0);
    config_update_finish();
  endtask

  function automatic int saturate16(int value);
    return value > 65535 ? 65535 : value;
  endfunction

  // Capture the counters and compare them with the commands seen.
  task automatic snapshot_check_body(bit exact);
    int low[PORTS];
    int high[PORTS];
    int others;
    logic [31:0] data;
    int polls;
    for (int p = 0; p < PORTS; p++) low[p] = grant_count[p];
    reg_write(REG_CONTROL, 32'h2, 1'b0);
    polls = 0;
    do begin
      reg_read(REG_CONTROL, data, 1'b0);
      polls++;
    end while (data[1] && polls < 40);
    if (data[1]) fail("CONTROL.SNAPSHOT still reads 1 after 40 reads");
    for (int p = 0; p < PORTS; p++) high[p] = grant_count[p];
    for (int p = 0; p < PORTS; p++) begin
      reg_read(REG_GRANT_COUNT + 12'(4 * p), data, 1'b0);
      if (data[31:16] != 0) fail($sformatf("GRANT_COUNT[%0d] reserved bits read %h", p, data));
      if (exact && int'(data[15:0]) != saturate16(high[p]))
        fail($sformatf("GRANT_COUNT[%s] reads %0d, %0d commands seen", port_name(p), data[15:0], high[p]));
      if (!exact && (int'(data[15:0]) < saturate16(low[p]) - 2 || int'(data[15:0]) > saturate16(high[p]) + 2))
        fail($sformatf("GRANT_COUNT[%s] reads %0d, commands seen between %0d and %0d", port_name(p), data[15:0],
                       low[p], high[p]));
    end
    for (int p = 0; p < PORTS; p++) begin
      reg_read(REG_WAIT_COUNT + 12'(4 * p), data, 1'b0);
      others = 0;
      for (int q = 0; q < PORTS; q++) if (q != p) others += high[q];
      if (data[31:16] != 0) fail($sformatf("WAIT_COUNT[%0d] reserved bits read %h", p, data));
      if (int'(data[15:0]) > saturate16(others) + 2)
        fail($sformatf("WAIT_COUNT[%s] reads %0d, above the %0d commands of other ports", port_name(p),
                       data[15:0], others));
      if (int'(data[15:0]) < snapshot_wait[p])
        fail($sformatf("WAIT_COUNT[%s] fell from %0d to %0d", port_name(p), snapshot_wait[p], data[15:0]));
      snapshot_wait[p] = int'(data[15:0]);
    end
  endtask

  // Test utilities

  task automatic step(int n);
    repeat (n) begin
      @(posedge clk_arb);
      #(0.2);
    end
  endtask

  function automatic bit block_idle();
    for (int p = 0; p < PORTS; p++) begin
      if (stim[p][0].size() > 0 || stim[p][1].size() > 0 || master_driving[p]) return 1'b0;
      if (!drain_pending[p] && (owed[p][0].size() > 0 || owed[p][1].size() > 0)) return 1'b0;
    end
    for (int q = 0; q < QUEUES; q++) if (queue_list[q].size() > 0) return 1'b0;
    for (int c = 0; c < CHANNELS; c++) if (inflight_count[c] > 0 || done_due[c].size() > 0) return 1'b0;
    if (action_at.size() > 0) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void dump_outstanding();
    int shown;
    shown = 0;
    for (int q = 0; q < QUEUES; q++)
      foreach (queue_list[q][i]) begin
        if (shown < 8) $display("    waiting: %s", describe(queue_list[q][i]));
        shown++;
      end
    for (int c = 0; c < CHANNELS; c++)
      for (int i = 0; i < READ_IDS; i++)
        if (inflight[c][i] >= 0) begin
          if (shown < 12)
            $display("    in flight id %0d: %s presented %0d", i, describe(inflight[c][i]), reqs[inflight[c][i]].present);
          shown++;
        end
    for (int p = 0; p < PORTS; p++)
      if (stim[p][0].size() + stim[p][1].size() > 0 || master_driving[p])
        $display("    %s master still holds %0d requests (credits %0d/%0d, ready %0d)", port_name(p),
                 stim[p][0].size() + stim[p][1].size() + int'(master_driving[p]), credits[p][0], credits[p][1],
                 s_ready[p]);
  endfunction

  task automatic wait_idle_body(int timeout, string what);
    int start;
    start = cycle;
    while (!block_idle()) begin
      step(1);
      if (cycle - start > timeout) begin
        fail($sformatf("%s: block not idle after %0d cycles", what, timeout));
        dump_outstanding();
        return;
      end
    end
  endtask

  task automatic generators_off();
    for (int p = 0; p < PORTS; p++) gen_on[p] = 1'b0;
  endtask

  function automatic void stream(int port, int rate, int rt_pct, int wr_pct, int chan_mode, int bank0, int banks,
                                 int row, int rows);
    gen_on[port] = 1'b1;
    gen_rate[port] = rate;
    gen_rt_pct[port] = rt_pct;
    gen_wr_pct[port] = wr_pct;
    gen_chan_mode[port] = chan_mode;
    gen_bank0[port] = bank0;
    gen_banks[port] = banks;
    gen_row0[port] = row;
    gen_rows[port] = rows;
    gen_col0[port] = 0;
    gen_cols[port] = 32;
  endfunction

  // Random traffic on every port, two rows per bank so that conflicts occur.
  function automatic void traffic_mixed(int rate);
    for (int p = 0; p < PORTS; p++)
      stream(p, is_low_port(p) ? (rate + 1) / 2 : rate, 30, 30, 0, 2 * p, 2, 'h0100 + 16 * p, 2);
  endfunction

  // first port-clock edge at or after a cycle
  function automatic int next_port_edge(int port, int from);
    int offset;
    offset = (low_edge_ref - from) % port_period(port);
    if (offset < 0) offset += port_period(port);
    return from + offset;
  endfunction

  function automatic int find_request(int port, int tag, int from);
    for (int i = request_count - 1; i >= from; i--)
      if (reqs[i].port == port && reqs[i].tag == tag) return i;
    return -1;
  endfunction

  function automatic bit all_ready();
    for (int p = 0; p < PORTS; p++) if (drain_pending[p]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic int find_first_accept(int port, int from_cycle);
    int found;
    found = -1;
    for (int i = request_count - 1; i >= 0 && i >= request_count - 400; i--)
      if (reqs[i].port == port && reqs[i].accept >= from_cycle) found = reqs[i].accept;
    return found;
  endfunction

  // Drive a master's next request now, while its port is still in reset.
  function automatic void master_present_now(int port);
    if (!master_driving[port]) pick_next(port);
    if (!master_driving[port]) return;
    req_valid[port] = 1'b1;
    req_data[port] = make_word(master_current[port].write, master_current[port].cls, master_current[port].tag,
                               master_current[port].addr);
  endfunction

  // Push one request and return its tag.
  function automatic int send(int port, int cls, bit write, logic [31:0] addr, int earliest);
    int tag;
    tag = next_tag(port);
    push_stim(port, cls, write, addr, tag, earliest);
    return tag;
  endfunction

  task automatic wait_presented_body(int port, int tag, int from, int timeout, output int index);
    int start;
    start = cycle;
    index = -1;
    while (cycle - start <= timeout) begin
      index = find_request(port, tag, from);
      if (index >= 0 && reqs[index].present >= 0) return;
      step(1);
    end
    fail($sformatf("%s tag %0d not presented within %0d cycles", port_name(port), tag, timeout));
  endtask

  // Resets

  task automatic assert_arb_reset();
    arb_rst_n = 1'b0;
    arb_fall_cycle = cycle;
    note("arb_rst_n asserted");
    for (int p = 0; p < PORTS; p++) snapshot_wait[p] = 0;
  endtask

  task automatic wait_arb_held();
    int start;
    start = cycle;
    while (!arb_held && cycle - start < 12) step(1);
    if (!arb_held) fail("clk_arb reset not seen at the ports within 12 cycles of arb_rst_n falling");
  endtask

  task automatic release_arb_reset();
    #(0.13);
    arb_rst_n = 1'b1;
    arb_release_cycle = cycle;
    arb_rise_cycle = cycle;
    arb_releasing = 1'b1;
    arb_releasing_edge = 1'b1;
  endtask

  task automatic wait_base();
    int start;
    start = cycle;
    while (arb_releasing_edge && cycle - start < 40) step(1);
    if (arb_releasing_edge) begin
      fail("block did not leave clk_arb reset");
      arb_releasing_edge = 1'b0;
    end
  endtask

  task automatic assert_domain_reset(int domain);
    if (domain == 0) port_rst_n = 1'b0;
    else low_rst_n = 1'b0;
    domain_fall_edges[domain] = 0;
    note(domain == 0 ? "port_rst_n asserted" : "low_rst_n asserted");
  endtask

  task automatic release_domain_reset(int domain);
    #(0.11);
    if (domain == 0) port_rst_n = 1'b1;
    else low_rst_n = 1'b1;
    domain_rise_edges[domain] = 0;
  endtask

  // The first transfer after the pulse has its address phase on the fifth hclk edge after the rise.
  task automatic hclk_reset_pulse(bit at_once);
    if (!at_once) begin
      @(posedge hclk);
      #(0.7);
    end
    hresetn = 1'b0;
    registers_to_reset();
    repeat (3) @(posedge hclk);
    #(1.3);
    hresetn = 1'b1;
    hresetn_rise_edge = hclk_edges;
    repeat (3) @(posedge hclk);
    #(1.0);
    ahb_first_pending = 1'b1;
  endtask

  task automatic power_on_body();
    arb_rst_n = 1'b0;
    port_rst_n = 1'b0;
    low_rst_n = 1'b0;
    hresetn = 1'b0;
    step(12);
    checks_on = 1'b1;
    step(2);
    @(posedge hclk);
    #(1.1);
    hresetn = 1'b1;
    step(1);
    release_domain_reset(0);
    release_domain_reset(1);
    step(1);
    release_arb_reset();
    wait_base();
    step(24);
    for (int p = 0; p < PORTS; p++)
      if (drain_pending[p]) fail($sformatf("%s req_ready did not rise after power-on reset", port_name(p)));
  endtask

  task automatic finish_run();
    generators_off();
    for (int p = 0; p < PORTS; p++) master_pause[p] = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      stall_pct[c] = 0;
      stall_force[c] = 1'b0;
    end
    wait_idle(6000, "end of run");
    step(20);
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < 2; k++)
        if (!drain_pending[p] && credits[p][k] != CREDITS)
          fail($sformatf("%s ends with %0d %s credits, not 64", port_name(p), credits[p][k], k != 0 ? "rt" : "be"));
    note($sformatf("%0d requests, %0d cycles", request_count, cycle));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d failures)", errors);
    end
    $finish;
  endtask

  // Idle latency of each port and class

  task automatic measure_isolated(int port, int cls, bit write, logic [31:0] addr);
    int latency;
    int tag;
    int index;
    int from;
    from = request_count;
    tag = send(port, cls, write, addr, cycle);
    wait_presented(port, tag, from, 200, index);
    if (index < 0) return;
    latency = reqs[index].present - reqs[index].accept;
    if (latency > idle_latency_max) idle_latency_max = latency;
    if (latency > 12) fail($sformatf("latency %0d above the 12-cycle bound: %s", latency, describe(index)));
    if (latency != idle_latency(port))
      fail($sformatf("idle latency %0d, expected %0d: %s", latency, idle_latency(port), describe(index)));
    step(8 * port_period(port) + 1);
    if (!reqs[index].credited && !reqs[index].credit_dropped)
      fail($sformatf("credit not back within 8 port-clock cycles of the grant: %s", describe(index)));
  endtask

  task automatic test_idle_latency();
    int chan;
    int bank;
    int row;
    power_on();
    credit_slack = 0;
    for (int p = 0; p < PORTS; p++) begin
      for (int cls = 0; cls < 2; cls++) begin
        for (int k = 0; k < 3; k++) begin
          chan = (p + cls) & 1;
          bank = (2 * p + cls + 5) % BANKS;
          row = k == 2 ? 'h0301 : 'h0300;
          wait_idle(400, "idle latency");
          step(rnd_range(12, 17));
          measure_isolated(p, cls, (p + cls + k) % 2 == 1, make_addr(chan, bank, row, k));
        end
      end
    end
    $display("FIGURE idle_latency_cycles %0d", idle_latency_max);
  endtask

  // Workload: sustained traffic from every port, with the cases that limit the grant rate

  function automatic void workload_streams(int wr_pct);
    for (int p = 0; p < 6; p++) stream(p, 60, 40, wr_pct, 1, 2 * p, 2, 'h0200 + p, 1);
    stream(6, 40, 20, wr_pct, 0, 12, 2, 'h0206, 1);
    stream(7, 40, 20, wr_pct, 0, 14, 2, 'h0207, 1);
  endfunction

  task automatic print_rates(string phase, int work_before[CHANNELS], int served_before[CHANNELS]);
    int w;
    int s;
    for (int c = 0; c < CHANNELS; c++) begin
      w = work_cycles[c] - work_before[c];
      s = served_cycles[c] - served_before[c];
      note($sformatf("%s: ch%0d new command in %0d of %0d cycles with two or more queues at work", phase, c, s, w));
    end
  endtask

  task automatic test_workload();
    int work_before[CHANNELS];
    int served_before[CHANNELS];
    int blocker;
    int index;
    real rate[CHANNELS];
    real figure;
    int injected;
    power_on();

    // warm-up: rows open on every port's banks
    workload_streams(30);
    step(300);

    // streaming queues with a write held behind an older read from another queue
    gen_on[4] = 1'b0;
    work_before = work_cycles;
    served_before = served_cycles;
    measuring = 1'b1;
    injected = 0;
    for (int n = 0; n < 2500; n++) begin
      step(1);
      if (n % 500 == 250) snapshot_check(1'b0);
      if (stim[4][0].size() + stim[4][1].size() == 0 && !master_driving[4] && queue_list[8].size() == 0 &&
          queue_list[9].size() == 0) begin
        blocker = -1;
        for (int i = open_reads.size() - 1; i >= 0 && i >= open_reads.size() - 40; i--) begin
          index = open_reads[i];
          if (reqs[index].state == ST_PRESENTED && cycle - reqs[index].present < 4 && reqs[index].port != 4) begin
            blocker = index;
            break;
          end
        end
        if (blocker >= 0) begin
          void'(send(4, 0, 1'b1, reqs[blocker].addr, cycle));
          injected++;
        end
      end
    end
    measuring = 1'b0;
    print_rates("blocked write among streams", work_before, served_before);
    note($sformatf("%0d writes held behind reads of other queues", injected));

    // reads only, read-done 17 cycles after the read
    workload_streams(0);
    step(100);
    work_before = work_cycles;
    served_before = served_cycles;
    measuring = 1'b1;
    step(1500);
    measuring = 1'b0;
    print_rates("reads only", work_before, served_before);

    // two queues backlogged, requests alternating between the channels
    work_before = work_cycles;
    served_before = served_cycles;
    for (int round = 0; round < 3; round++) begin
      generators_off();
      wait_idle(2000, "workload drain");
      config_write(REG_PORT_ENABLE, 32'hfc);
      config_update();
      stream(0, 100, 0, round == 1 ? 30 : 0, 1, 0, 2, 'h0200, 1);
      stream(1, 100, 100, round == 2 ? 30 : 0, 1, 2, 2, 'h0201, 1);
      for (int n = 0; n < 400 && (credits[0][0] > 0 || credits[1][1] > 0); n++) step(1);
      measuring = 1'b1;
      config_write(REG_PORT_ENABLE, 32'hff);
      config_update();
      step(200);
      measuring = 1'b0;
    end
    print_rates("two queues alternating channels", work_before, served_before);

    // figure over all measured phases, the lower channel
    figure = 100.0;
    for (int c = 0; c < CHANNELS; c++) begin
      rate[c] = work_cycles[c] > 0 ? 100.0 * served_cycles[c] / work_cycles[c] : 0.0;
      note($sformatf("ch%0d grant rate %0.2f%% over %0d cycles", c, rate[c], work_cycles[c]));
      if (work_cycles[c] == 0) fail($sformatf("ch%0d never had two queues at work", c));
      if (rate[c] < figure) figure = rate[c];
    end
    $display("FIGURE grant_rate_pct %0.2f", figure);

    generators_off();
    wait_idle(3000, "workload end");
    step(20);
    snapshot_check(1'b1);
  endtask

  // Resets in mid-traffic

  task automatic test_reset_arb();
    int latency;
    int index;
    int tag_cpu;
    int tag_saf;
    int tag_dma;
    int from;
    power_on();
    config_write(REG_PORT_ENABLE, 32'h7f);
    config_write(REG_BANK_TIMING, 32'h0605);
    config_update();
    traffic_mixed(50);
    stall_pct[0] = 5;
    stall_max[0] = 4;
    step(400);

    for (int round = 0; round < 2; round++) begin
      // mid-traffic, the second time with channel 0 stalled
      if (round == 1) begin
        stall_force[0] = 1'b1;
        step(6);
      end
      generators_off();
      assert_arb_reset();
      wait_arb_held();
      step(1);
      for (int p = 0; p < PORTS; p++) begin
        stim[p][0].delete();
        stim[p][1].delete();
        master_driving[p] = 1'b0;
        req_valid[p] = 1'b0;
      end
      stall_force[0] = 1'b0;
      stall_pct[0] = 0;
      from = request_count;
      tag_cpu = send(0, 1, 1'b0, make_addr(0, 5, 'h0777, 4), cycle);
      tag_saf = send(6, 0, 1'b0, make_addr(1, 9, 'h0123, 2), cycle);
      tag_dma = send(7, 0, 1'b1, make_addr(0, 10, 'h0456, 1), cycle);
      first_cycle_act_armed = 1'b1;
      first_cycle_act_chan = 0;
      first_cycle_act_bank = 5;
      first_cycle_act_row = 'h0777;
      first_cycle_done_chan = 1;
      first_cycle_done_id = 7;
      master_present_now(0);
      master_present_now(6);
      master_present_now(7);
      // a snapshot taken in reset reads zeros
      if (round == 0) snapshot_check(1'b1);
      step(6);
      release_arb_reset();
      wait_base();

      // first accesses after release, on an idle block
      wait_presented(0, tag_cpu, from, 100, index);
      if (index >= 0) begin
        latency = reqs[index].present - reqs[index].accept;
        if (reqs[index].accept != first_access_cycle[0])
          fail($sformatf("cpu request not taken at the first edge with req_ready high (%0d, %0d)",
                         reqs[index].accept, first_access_cycle[0]));
        if (latency != 7) fail($sformatf("first cpu request after reset took %0d cycles, expected 7", latency));
        if (latency > idle_latency_max) idle_latency_max = latency;
      end
      wait_presented(6, tag_saf, from, 100, index);
      if (index >= 0) begin
        latency = reqs[index].present - reqs[index].accept;
        if (reqs[index].accept != first_access_cycle[6]) fail("saf request not taken at the first edge with req_ready high");
        if (latency != 9) fail($sformatf("first saf request after reset took %0d cycles, expected 9", latency));
        if (latency > idle_latency_max) idle_latency_max = latency;
      end
      // the dma port is enabled again because the clk_arb copies are back at their reset values
      wait_presented(7, tag_dma, from, 100, index);
      if (index >= 0) begin
        latency = reqs[index].present - reqs[index].accept;
        if (latency > 12) fail($sformatf("first dma request after reset took %0d cycles", latency));
        if (latency > idle_latency_max) idle_latency_max = latency;
      end
      wait_idle(400, "after clk_arb reset");

      // hclk registers keep their values, the copies are at reset until the next update
      check_config_registers();
      traffic_mixed(50);
      step(300);
      if (round == 0) begin
        config_update();
        step(200);
        config_write(REG_PORT_ENABLE, 32'hff);
        config_update();
        stall_pct[0] = 5;
        step(200);
      end
    end
    $display("FIGURE idle_latency_cycles %0d", idle_latency_max);

    // every master streaming, arb_rst_n falling in each of eight cycles of the divider's count
    arb_reset_streaming();
  endtask

  // No port may take a transfer at an edge at which the clk_arb domain is in reset. The masters keep their
  // own clocks through the reset, so each fall position puts some of their edges on the reset's first edges.
  task automatic arb_reset_streaming();
    int transfers_before;
    int offset;
    generators_off();
    wait_idle(2000, "before streaming clk_arb resets");
    transfers_before = reset_transfers;
    for (int round = 0; round < 8; round++) begin
      traffic_mixed(90);
      step(60);
      offset = (round - (cycle - low_edge_ref)) % 4;
      if (offset < 0) offset += 4;
      step(offset + 4 * (round / 4));
      assert_arb_reset();
      wait_arb_held();
      step(8);
      release_arb_reset();
      wait_base();
      step(40);
      generators_off();
      wait_idle(1000, "after a streaming clk_arb reset");
    end
    note($sformatf("%0d transfers taken in clk_arb reset over 8 resets", reset_transfers - transfers_before));
  endtask

  // port_rst_n (domain 0) or low_rst_n (domain 1) alone
  task automatic test_domain_reset(int domain);
    int victim;
    int victim_queue;
    int second;
    int second_queue;
    int hold;
    logic [31:0] mask;
    int probe;
    int period;
    int at;
    int from;
    int index;
    int tags[5];
    string outcome;
    string where;
    victim = domain == 0 ? 0 : 6;
    victim_queue = 2 * victim;
    second = domain == 0 ? 1 : 7;
    second_queue = 2 * second + 1;
    power_on();
    traffic_mixed(50);
    step(200);

    // every port of the domain disabled; the victim's best-effort queue and a real-time queue of hits fill up
    mask = 32'hff;
    for (int p = 0; p < PORTS; p++) if (int'(is_low_port(p)) == domain) mask &= ~(32'h1 << p);
    config_write(REG_PORT_ENABLE, mask);
    config_update();
    stream(victim, 100, 0, 30, 0, 2 * victim, 2, 'h0100 + 16 * victim, 2);
    stream(second, 100, 100, 0, 1, 2 * second, 1, 'h0100 + 16 * second, 1);
    for (int n = 0; n < 800 && (queue_list[victim_queue].size() < 60 || queue_list[second_queue].size() < 60); n++)
      step(1);
    if (queue_list[victim_queue].size() < 60 || queue_list[second_queue].size() < 60) fail("victim queues did not fill");
    note($sformatf("%s best-effort queue holds %0d entries and %s real-time queue %0d at the reset", port_name(victim),
                   queue_list[victim_queue].size(), port_name(second), queue_list[second_queue].size()));

    for (int round = 0; round < 2; round++) begin
      hold = round == 0 ? 10 : 23;
      assert_domain_reset(domain);
      step(hold);
      release_domain_reset(domain);
      step(30);
      if (round == 0) begin
        // the disabled ports hold their entries, so ready stays low until they are enabled
        for (int p = 0; p < PORTS; p++)
          if (int'(is_low_port(p)) == domain && !drain_pending[p] &&
              queue_list[2 * p].size() + queue_list[2 * p + 1].size() > 0)
            fail($sformatf("%s req_ready rose while its disabled port held requests", port_name(p)));
        config_write(REG_PORT_ENABLE, 32'hff);
        config_update();
        for (int n = 0; n < 800 && !all_ready(); n++) step(1);
        for (int p = 0; p < PORTS; p++)
          if (drain_pending[p]) fail($sformatf("%s req_ready did not rise after its queues drained", port_name(p)));
        if (!drain_pending[victim]) begin
          step(2 * port_period(victim));
          if (last_accept_index[victim] < 0 || reqs[last_accept_index[victim]].accept < first_access_cycle[victim])
            fail($sformatf("%s took no request at the first edge with req_ready high", port_name(victim)));
          else if (find_first_accept(victim, first_access_cycle[victim]) != first_access_cycle[victim])
            fail($sformatf("%s first request after reset not taken at cycle %0d", port_name(victim),
                           first_access_cycle[victim]));
          else note($sformatf("%s first access after reset taken at cycle %0d", port_name(victim),
                              first_access_cycle[victim]));
        end
        step(300);
        stall_pct[0] = 10;
        stall_pct[1] = 10;
        stall_max[0] = 8;
        stall_max[1] = 3;
        step(100);
      end else begin
        step(300);
      end
    end
    stall_pct[0] = 0;
    stall_pct[1] = 0;

    // a burst of grants leaves credits waiting when the reset comes
    generators_off();
    wait_idle(3000, "before the credit burst");
    probe = domain == 0 ? 1 : 7;
    config_write(REG_PORT_ENABLE, 32'hff & ~(32'h1 << probe));
    config_update();
    stream(probe, 100, 100, 0, 1, 2 * probe, 1, 'h0130 + probe, 1);
    for (int n = 0; n < 400 && queue_list[2 * probe + 1].size() < 40; n++) step(1);
    generators_off();
    config_write(REG_PORT_ENABLE, 32'hff);
    config_update();
    for (int n = 0; n < 400 && queue_list[2 * probe + 1].size() > 0; n++) step(1);
    note($sformatf("%s credits owed at the reset: %0d", port_name(probe), owed[probe][1].size()));
    assert_domain_reset(domain);
    step(6 * port_period(probe));
    release_domain_reset(domain);
    wait_idle(1000, "after the credit burst");

    // one request on each port-clock edge around the assertion
    generators_off();
    wait_idle(3000, "before the ingress probe");
    step(12);
    probe = domain == 0 ? 3 : 7;
    period = port_period(probe);
    at = next_port_edge(probe, cycle + 10);
    from = request_count;
    for (int n = 0; n < 5; n++)
      tags[n] = send(probe, n & 1, 1'b0, make_addr(n & 1, 3 + n, 'h07a0 + n, n), at + n * period);
    step(at + period - cycle);
    assert_domain_reset(domain);
    step(6 * period);
    release_domain_reset(domain);
    wait_idle(600, "ingress probe");
    // The last request meets ready low on the third edge after the fall and goes after the release.
    for (int n = 0; n < 5; n++) begin
      index = find_request(probe, tags[n], from);
      if (index < 0) begin
        fail($sformatf("ingress probe: %s tag %0d was not taken", port_name(probe), tags[n]));
        continue;
      end
      outcome = reqs[index].present >= 0 ? "granted" : "never granted";
      if (n < 4) where = $sformatf("%0d port-clock cycle%s before the reset took effect", 4 - n, n == 3 ? "" : "s");
      else where = $sformatf("at cycle %0d, planned on the edge at which the reset took effect", reqs[index].accept);
      note($sformatf("ingress probe: request taken %s, %s", where, outcome));
      if (n < 4 && reqs[index].accept != at + n * period)
        fail($sformatf("ingress probe: %s taken at %0d, planned %0d", port_name(probe), reqs[index].accept,
                       at + n * period));
      else if (n == 4 && reqs[index].accept <= at + n * period)
        fail($sformatf("ingress probe: %s taken at %0d, on or before the edge at which its domain took its reset values",
                       port_name(probe), reqs[index].accept));
      if (reqs[index].present < 0)
        fail($sformatf("ingress probe: transfer never granted: %s", describe(index)));
    end
  endtask

  task automatic test_reset_ahb();
    logic [31:0] data;
    bit error;
    int held_port;
    int presented_before;
    int held_ports[4] = '{4, 7, 2, 6};
    logic [31:0] held_timing[4] = '{32'h0c10, 32'h0e10, 32'h0a0a, 32'h0312};
    power_on();
    traffic_mixed(40);
    config_write(REG_PORT_ENABLE, 32'hbf);
    config_write(REG_BANK_TIMING, 32'h0606);
    config_write(REG_PORT_CONFIG + 12'h004, 32'h0040_0002);
    config_update();
    check_config_registers();
    step(300);

    // reset with a read in the first hclk cycle after it
    hclk_reset_pulse(1'b0);
    ahb_access(1'b0, REG_PORT_ENABLE, 3'd2, 32'h0, data, error);
    if (error || data !== RESET_PORT_ENABLE)
      fail($sformatf("first read after hresetn: %s, %h", error ? "ERROR" : "OKAY", data));
    reg_expect(REG_CONTROL, 32'h0);
    check_config_registers();

    // the clk_arb copies keep saf disabled and the wider bank timing
    step(400);
    config_update();
    step(300);

    // reset with a write in the first hclk cycle after it
    hclk_reset_pulse(1'b0);
    ahb_access(1'b1, REG_PORT_ENABLE, 3'd2, 32'hfd, data, error);
    if (error) fail("first write after hresetn got an ERROR response");
    reg_read(REG_PORT_ENABLE, data, 1'b0);
    if (data !== 32'hfd) fail($sformatf("first write after hresetn not taken, PORT_ENABLE reads %h", data));
    reg_model_write(REG_PORT_ENABLE, data);
    config_update();
    step(300);
    config_write(REG_PORT_ENABLE, 32'hff);
    config_update();

    // an UPDATE under way when hresetn falls completes with the values written before it
    for (int round = 0; round < 4; round++) begin
      held_port = held_ports[round];
      config_write(REG_PORT_ENABLE, 32'hff & ~(32'h1 << held_port));
      config_write(REG_BANK_TIMING, held_timing[round]);
      config_update_start();
      reg_write(REG_CONTROL, 32'h1, 1'b0);
      if (round > 0) begin
        repeat (round) @(posedge hclk);
        #(0.7);
      end
      note($sformatf("hresetn falls %0d hclk edges after an UPDATE of PORT_ENABLE %h, BANK_TIMING %h", round,
                     reg_port_enable, reg_bank_timing));
      hclk_reset_pulse(1'b1);
      config_update_finish();
      check_config_registers();
      presented_before = presented_total[held_port][0] + presented_total[held_port][1];
      step(400);
      if (queue_list[2 * held_port].size() + queue_list[2 * held_port + 1].size() == 0)
        fail($sformatf("%s has no request waiting while the copy keeps it disabled", port_name(held_port)));
      if (presented_total[held_port][0] + presented_total[held_port][1] != presented_before)
        fail($sformatf("%s granted after an UPDATE that disabled it met hresetn", port_name(held_port)));
      config_update();
      step(200);
    end

    // counters run from the clk_arb reset, not from hresetn
    generators_off();
    wait_idle(3000, "drain before snapshot");
    step(10);
    snapshot_check(1'b1);
  endtask

  // Directed ordering cases

  string case_names[$] = '{"same_queue_chain", "read_then_write_other_queue", "same_cycle_refill",
                           "own_window_write_read", "refill_register_race", "two_channel_pairs",
                           "order_free_pairs", "one_queue_both_channels", "bank_event_at_refill",
                           "equal_stamp_two_ports", "inflight_limit", "isolated_requests",
                           "murphi_grant_in_check_cycle", "murphi_same_cycle_pop", "read_at_head_holds_write",
                           "younger_read_passes_held_write", "read_among_real_time_streams",
                           "low_port_read_then_write", "tracker_free_beside_full_windows",
                           "tracker_free_beside_full_inflight", "read_waiting_for_tracker_holds_write",
                           "read_waiting_for_tracker_holds_write_disabled", "read_behind_own_write_holds_write",
                           "read_behind_own_write_holds_write_disabled", "write_waiting_for_tracker_after_read_retires",
                           "write_waiting_for_tracker_after_read_retires_disabled", "equal_stamp_read_not_behind",
                           "read_behind_own_write_beside_full_queue", "fourth_tracker_before_younger_read",
                           "tracker_free_after_check_beside_head_read", "reads_hold_younger_writes_in_every_slot",
                           "long_wait_read_behind_own_write_disabled", "long_wait_read_behind_own_write_stalled",
                           "long_wait_younger_read_of_disabled_port", "expired_read_holds_younger_write",
                           "rechecked_writes_pass_younger_reads_of_disabled_ports",
                           "rechecks_pass_own_younger_reads_on_both_check_ports",
                           "pairs_of_writes_follow_reads_in_every_slot",
                           "writes_held_at_queue_head_follow_reads_of_their_edge",
                           "expired_reads_hold_younger_writes_in_every_slot", "bank_waits_for_its_own_activate"};

  function automatic bit parse_ref(string text, output int port, output int tag);
    int colon;
    colon = -1;
    for (int i = 0; i < text.len(); i++) if (text[i] == ":") colon = i;
    port = -1;
    tag = -1;
    if (colon <= 0) return 1'b0;
    port = port_number(text.substr(0, colon - 1));
    tag = text.substr(colon + 1, text.len() - 1).atoi();
    return port >= 0 && tag >= 0 && tag < 256;
  endfunction

  task automatic run_case(string name);
    int fd;
    string line;
    string word;
    string text_a;
    string text_b;
    string kind;
    string port_text;
    string class_text;
    string op_text;
    int number;
    int value_a;
    int value_b;
    int value_c;
    logic [31:0] addr;
    int line_number;
    int req_cycle[$];
    int req_port[$];
    int req_cls[$];
    bit req_write[$];
    logic [31:0] req_addr[$];
    int req_tag[$];
    int refresh_cycle[$];
    int refresh_chan[$];
    int expect_kind[$];
    int expect_pa[$];
    int expect_ta[$];
    int expect_pb[$];
    int expect_tb[$];
    int backend[3];
    int failures_before;
    int ia;
    int ib;
    int latency;
    int worst;
    int last_edge[PORTS];
    int expected_edge;
    int count;
    int stride;
    int enable_cycle[$];
    logic [7:0] enable_mask[$];
    int stall_cycle[$];
    int stall_chan[$];
    int stall_length[$];
    int aging_limit[PORTS];
    bit reconfigured;

    failures_before = errors;
    for (int p = 0; p < PORTS; p++) aging_limit[p] = -1;
    backend = '{17, 2, 2};
    fd = $fopen({"tests/cases/", name, ".case"}, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open tests/cases/%s.case", name));
      return;
    end
    line_number = 0;
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0) break;
      line_number++;
      word = "";
      if ($sscanf(line, "%s", word) < 1) continue;
      if (word.len() == 0 || word[0] == "#") continue;
      if (word == "backend") begin
        if ($sscanf(line, "%s %d %d %d", word, value_a, value_b, value_c) != 4)
          fail($sformatf("%s line %0d: bad backend line", name, line_number));
        backend = '{value_a, value_b, value_c};
      end else if (word == "req") begin
        number = $sscanf(line, "%s %d %s %s %s %h %d", word, value_a, port_text, class_text, op_text, addr, value_b);
        if (number != 7 || port_number(port_text) < 0 || (class_text != "rt" && class_text != "be") ||
            (op_text != "rd" && op_text != "wr"))
          fail($sformatf("%s line %0d: bad req line", name, line_number));
        req_cycle.push_back(value_a);
        req_port.push_back(port_number(port_text));
        req_cls.push_back(class_text == "rt" ? 1 : 0);
        req_write.push_back(op_text == "wr");
        req_addr.push_back(addr);
        req_tag.push_back(value_b);
      end else if (word == "burst") begin
        number = $sscanf(line, "%s %d %s %s %s %h %d %d %h", word, value_a, port_text, class_text, op_text, addr,
                         value_b, count, stride);
        if (number != 9 || port_number(port_text) < 0 || (class_text != "rt" && class_text != "be") ||
            (op_text != "rd" && op_text != "wr") || count < 1)
          fail($sformatf("%s line %0d: bad burst line", name, line_number));
        for (int n = 0; n < count; n++) begin
          req_cycle.push_back(value_a);
          req_port.push_back(port_number(port_text));
          req_cls.push_back(class_text == "rt" ? 1 : 0);
          req_write.push_back(op_text == "wr");
          req_addr.push_back(addr + 32'(n * stride));
          req_tag.push_back(value_b + n);
        end
      end else if (word == "enable") begin
        if ($sscanf(line, "%s %d %h", word, value_a, addr) != 3 || addr > 32'hff)
          fail($sformatf("%s line %0d: bad enable line", name, line_number));
        enable_cycle.push_back(value_a);
        enable_mask.push_back(addr[7:0]);
      end else if (word == "stall") begin
        if ($sscanf(line, "%s %d %d %d", word, value_a, value_b, value_c) != 4 || value_b < 0 || value_b > 1 ||
            value_c < 1)
          fail($sformatf("%s line %0d: bad stall line", name, line_number));
        stall_cycle.push_back(value_a);
        stall_chan.push_back(value_b);
        stall_length.push_back(value_c);
      end else if (word == "aging") begin
        if ($sscanf(line, "%s %s %d", word, port_text, value_a) != 3 || port_number(port_text) < 0 || value_a < 0 ||
            value_a > 1023)
          fail($sformatf("%s line %0d: bad aging line", name, line_number));
        else aging_limit[port_number(port_text)] = value_a;
      end else if (word == "refresh") begin
        if ($sscanf(line, "%s %d %d", word, value_a, value_b) != 3)
          fail($sformatf("%s line %0d: bad refresh line", name, line_number));
        refresh_cycle.push_back(value_a);
        refresh_chan.push_back(value_b);
      end else if (word == "expect") begin
        kind = "";
        text_a = "";
        text_b = "";
        number = $sscanf(line, "%s %s %s %s", word, kind, text_a, text_b);
        if (kind == "latency" && text_b.len() > 0 && (parse_ref(text_a, value_a, value_b) ||
                                                      port_number(text_a) >= 0)) begin
          // a bare port name bounds every request of that port
          if (port_number(text_a) >= 0) begin
            value_a = port_number(text_a);
            value_b = -1;
          end
          expect_kind.push_back(3);
          expect_pa.push_back(value_a);
          expect_ta.push_back(value_b);
          expect_pb.push_back(text_b.atoi());
          expect_tb.push_back(0);
        end else if (kind == "max_latency" && text_a.len() > 0) begin
          expect_kind.push_back(2);
          expect_pa.push_back(text_a.atoi());
          expect_ta.push_back(0);
          expect_pb.push_back(0);
          expect_tb.push_back(0);
        end else if ((kind == "order" || kind == "after_done") && text_b.len() > 0 && parse_ref(text_a, value_a, value_b) &&
                     parse_ref(text_b, ia, ib)) begin
          expect_kind.push_back(kind == "order" ? 0 : 1);
          expect_pa.push_back(value_a);
          expect_ta.push_back(value_b);
          expect_pb.push_back(ia);
          expect_tb.push_back(ib);
        end else begin
          fail($sformatf("%s line %0d: bad expect line", name, line_number));
        end
      end else begin
        fail($sformatf("%s line %0d: unknown keyword %s", name, line_number, word));
      end
    end
    $fclose(fd);

    // aging limits and port enables from the case's start
    reconfigured = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      if (aging_limit[p] < 0) continue;
      config_write(REG_PORT_CONFIG + 12'(4 * p), {6'h0, 10'(aging_limit[p]), RESET_PORT_CONFIG[15:0]});
      reconfigured = 1'b1;
    end
    foreach (enable_cycle[i]) begin
      if (enable_cycle[i] > 0) continue;
      config_write(REG_PORT_ENABLE, {24'h0, enable_mask[i]});
      reconfigured = 1'b1;
    end
    if (reconfigured) config_update();

    // case back-end
    for (int c = 0; c < CHANNELS; c++) begin
      be_read_latency[c] = backend[0];
      be_act_delay[c] = backend[1];
      be_pre_delay[c] = backend[2];
    end
    // idle block with every bank closed; cycle 0 reads 3 on div_low_phase, as the first cycle after reset does
    wait_idle(2000, {"before case ", name});
    schedule_action(cycle + 1, 0, 0, 0, 0);
    schedule_action(cycle + 1, 0, 1, 0, 0);
    step(cfg_pre_busy + 8);
    base_cycle = next_port_edge(6, cycle + 6) - 1;
    for (int p = 0; p < PORTS; p++) for (int t = 0; t < 256; t++) case_index[p][t] = -1;
    case_running = 1'b1;
    foreach (req_cycle[i])
      push_stim(req_port[i], req_cls[i], req_write[i], req_addr[i], req_tag[i], base_cycle + req_cycle[i]);
    foreach (refresh_cycle[i]) schedule_action(base_cycle + refresh_cycle[i], 0, refresh_chan[i], 0, 0);
    foreach (stall_cycle[i]) schedule_action(base_cycle + stall_cycle[i], 3, stall_chan[i], 0, stall_length[i]);
    // later enables are written over AHB from their cycle on, so they take effect some cycles after it
    foreach (enable_cycle[i]) begin
      if (enable_cycle[i] <= 0) continue;
      while (cycle < base_cycle + enable_cycle[i]) step(1);
      config_write(REG_PORT_ENABLE, {24'h0, enable_mask[i]});
      config_update();
    end
    wait_idle(4000, {"case ", name});
    case_running = 1'b0;

    // every request taken at the first port edge at or after its cycle, behind its port's earlier ones
    for (int p = 0; p < PORTS; p++) last_edge[p] = -100;
    foreach (req_cycle[i]) begin
      ia = case_index[req_port[i]][req_tag[i]];
      if (ia < 0) continue;
      expected_edge = max2(next_port_edge(req_port[i], base_cycle + req_cycle[i]),
                           last_edge[req_port[i]] + port_period(req_port[i]));
      if (reqs[ia].accept != expected_edge)
        fail($sformatf("case %s: %s:%0d accepted at cycle %0d, expected %0d", name, port_name(req_port[i]),
                       req_tag[i], reqs[ia].accept - base_cycle, expected_edge - base_cycle));
      last_edge[req_port[i]] = reqs[ia].accept;
    end

    // expectations
    worst = 0;
    foreach (req_cycle[i]) begin
      ia = case_index[req_port[i]][req_tag[i]];
      if (ia < 0 || reqs[ia].present < 0) begin
        fail($sformatf("case %s: %s:%0d never presented", name, port_name(req_port[i]), req_tag[i]));
        continue;
      end
      latency = reqs[ia].present - reqs[ia].accept;
      if (latency > worst) worst = latency;
      if (reqs[ia].accept < base_cycle + req_cycle[i])
        fail($sformatf("case %s: %s:%0d accepted before its cycle", name, port_name(req_port[i]), req_tag[i]));
    end
    foreach (expect_kind[i]) begin
      if (expect_kind[i] == 3) begin
        foreach (req_cycle[k]) begin
          if (req_port[k] != expect_pa[i] || (expect_ta[i] >= 0 && req_tag[k] != expect_ta[i])) continue;
          ia = case_index[req_port[k]][req_tag[k]];
          if (ia < 0 || reqs[ia].present < 0) continue;
          latency = reqs[ia].present - reqs[ia].accept;
          if (latency > expect_pb[i])
            fail($sformatf("case %s: %s:%0d accepted at %0d, presented at %0d, %0d cycles, above %0d", name,
                           port_name(req_port[k]), req_tag[k], reqs[ia].accept - base_cycle,
                           reqs[ia].present - base_cycle, latency, expect_pb[i]));
        end
        continue;
      end
      if (expect_kind[i] == 2) begin
        if (worst > expect_pa[i]) fail($sformatf("case %s: a request took %0d cycles, above %0d", name, worst,
                                                  expect_pa[i]));
        continue;
      end
      ia = case_index[expect_pa[i]][expect_ta[i]];
      ib = case_index[expect_pb[i]][expect_tb[i]];
      if (ia < 0 || ib < 0 || reqs[ia].present < 0 || reqs[ib].present < 0) begin
        fail($sformatf("case %s: expectation %0d names a request that was not presented", name, i));
        continue;
      end
      if (expect_kind[i] == 0 && !(reqs[ia].present < reqs[ib].present))
        fail($sformatf("case %s: %s:%0d presented at %0d, not before %s:%0d at %0d", name,
                       port_name(expect_pa[i]), expect_ta[i], reqs[ia].present - base_cycle,
                       port_name(expect_pb[i]), expect_tb[i], reqs[ib].present - base_cycle));
      if (expect_kind[i] == 1 && !(reqs[ia].done >= 0 && reqs[ib].present > reqs[ia].done))
        fail($sformatf("case %s: %s:%0d presented at %0d, not after the read-done of %s:%0d at %0d", name,
                       port_name(expect_pb[i]), expect_tb[i], reqs[ib].present - base_cycle,
                       port_name(expect_pa[i]), expect_ta[i], reqs[ia].done - base_cycle));

      // A write waits for a read-done of its address only behind a read that is ordered first, so the case
      // and the bench's order of the pair must agree.
      if (expect_kind[i] == 1 && !reqs[ia].write && reqs[ib].write && same_addr(reqs[ia].addr, reqs[ib].addr) &&
          !older(ia, ib, reqs[ib].present - 1))
        fail($sformatf("case %s: expects %s:%0d after the read-done of %s:%0d, which the order rules do not require",
                       name, port_name(expect_pb[i]), expect_tb[i], port_name(expect_pa[i]), expect_ta[i]));
    end
    note($sformatf("case %s: %0d requests, %0d expectations, worst latency %0d, %s", name, req_cycle.size(),
                   expect_kind.size(), worst, errors == failures_before ? "pass" : "FAIL"));
    for (int c = 0; c < CHANNELS; c++) begin
      be_read_latency[c] = 17;
      be_act_delay[c] = 2;
      be_pre_delay[c] = 2;
    end

    // registers back to their reset values
    if (reconfigured || enable_cycle.size() > 0) begin
      for (int p = 0; p < PORTS; p++)
        if (aging_limit[p] >= 0) config_write(REG_PORT_CONFIG + 12'(4 * p), RESET_PORT_CONFIG);
      config_write(REG_PORT_ENABLE, RESET_PORT_ENABLE);
      config_update();
    end
  endtask

  // Eight reads wait, at the heads of their queues behind disabled ports or in flight with slow read-dones,
  // while other ports send eight writes to their addresses at once. Held reads are let go in two steps, so
  // that some writes are checked while their reads still wait. No write may pass its read.
  task automatic held_reads_probe(int first_reader, int chan, bit in_flight);
    logic [31:0] addrs[8];
    logic [31:0] mask;
    wait_idle(1000, "before held reads");
    mask = 32'hff;
    if (in_flight) begin
      be_read_latency[0] = 120;
      be_read_latency[1] = 120;
    end else begin
      for (int i = 0; i < 4; i++) mask &= ~(32'h1 << ((first_reader + i) % PORTS));
      config_write(REG_PORT_ENABLE, mask);
      config_update();
    end
    for (int n = 0; n < 8; n++)
      addrs[n] = make_addr(chan < 0 ? n % 2 : chan, n + 4 * (n / 4), rnd_range(0, 'hffff), rnd_range(0, 31));
    for (int n = 0; n < 8; n++) void'(send((first_reader + n / 2) % PORTS, n % 2, 1'b0, addrs[n], cycle));
    step(40);
    for (int n = 0; n < 8; n++) void'(send((first_reader + 4 + n / 2) % PORTS, n % 2, 1'b1, addrs[n ^ 1], cycle));
    step(60);
    if (!in_flight) begin
      for (int i = 0; i < 2; i++) mask |= 32'h1 << ((first_reader + i) % PORTS);
      config_write(REG_PORT_ENABLE, mask);
      config_update();
      step(150);
      config_write(REG_PORT_ENABLE, 32'hff);
      config_update();
    end
    wait_idle(2000, "held reads");
    be_read_latency[0] = 17;
    be_read_latency[1] = 17;
  endtask

  // Four writes take the four blocking trackers, each behind a read in flight whose read-done the back-end
  // holds. The last two of them are checked in one cycle, and the reads queued behind them must not wait for a
  // tracker. Then every queue gets a write that finds a read in flight and waits for a tracker. Those reads
  // retire, then the read of one blocker, and once that blocker is granted every waiting write must go on.
  // The round picks the blocker, so each tracker is the first to free in four of the sixteen rounds.
  task automatic tracker_probe(int round);
    logic [31:0] addrs[20];
    int reads[20];
    int tags[20];
    int blockers[4];
    int blocker_queue[4];
    int behind[2];
    int waiting[QUEUES];
    int first;
    int from;
    int index;
    int freed;
    int at;
    int worst;
    first = round % 4;
    blocker_queue = '{(round + 3) % QUEUES, (round + 11) % QUEUES, round, (round + 7) % QUEUES};
    wait_idle(1000, "before tracker probe");

    // reads in flight, one per blocker and one per queue
    be_read_latency[0] = 5000;
    from = request_count;
    for (int n = 0; n < 20; n++) begin
      addrs[n] = make_addr(0, n % BANKS, 'h0900 + round, 8 * (n / BANKS) + n % 8);
      tags[n] = send(((n + round + 5) % QUEUES) / 2, (n + round + 5) % 2, 1'b0, addrs[n], cycle);
    end
    for (int n = 0; n < 20; n++) wait_presented(((n + round + 5) % QUEUES) / 2, tags[n], from, 300, reads[n]);
    be_read_latency[0] = 17;

    // blockers, the last two in one cycle; a low-rate port writes its queue two cycles after a fast one
    from = request_count;
    for (int n = 0; n < 2; n++) begin
      blockers[n] = send(blocker_queue[n] / 2, blocker_queue[n] % 2, 1'b1, addrs[n], cycle);
      step(10);
    end
    at = next_port_edge(6, cycle + 8);
    for (int n = 2; n < 4; n++) begin
      blockers[n] = send(blocker_queue[n] / 2, blocker_queue[n] % 2, 1'b1, addrs[n],
                         at + (is_low_port(blocker_queue[n] / 2) ? 0 : 2));
      behind[n - 2] = send(blocker_queue[n] / 2, blocker_queue[n] % 2, 1'b0, make_addr(1, 9 + n, 'h0950 + round, n),
                           at);
    end
    for (int n = 0; n < 2; n++) begin
      wait_presented(blocker_queue[n + 2] / 2, behind[n], from, 80, index);
      if (index >= 0 && reqs[index].present - reqs[index].accept > idle_latency(reqs[index].port) + 4)
        fail($sformatf("tracker probe: read behind a write took %0d cycles: %s", reqs[index].present -
                       reqs[index].accept, describe(index)));
    end

    // a write in every queue, waiting for a tracker
    step(10);
    for (int q = 0; q < QUEUES; q++) waiting[q] = send(q / 2, q % 2, 1'b1, addrs[4 + q], cycle);
    step(60);
    for (int q = 0; q < QUEUES; q++) retire_soon(reads[4 + q]);
    step(40);

    retire_soon(reads[first]);
    wait_presented(blocker_queue[first] / 2, blockers[first], from, 100, freed);
    worst = 0;
    for (int q = 0; q < QUEUES; q++) begin
      wait_presented(q / 2, waiting[q], from, 80, index);
      if (freed < 0 || index < 0) continue;
      worst = max2(worst, reqs[index].present - reqs[freed].present);
      if (reqs[index].present - reqs[freed].present > 40)
        fail($sformatf("tracker probe: write presented %0d cycles after a tracker freed: %s",
                       reqs[index].present - reqs[freed].present, describe(index)));
    end
    note($sformatf("tracker probe %0d: waiting writes presented within %0d cycles of the write that freed a tracker",
                   round, worst));
    foreach (reads[n]) retire_soon(reads[n]);
    wait_idle(1000, "tracker probe");
  endtask

  // Four writes hold the four trackers again, and every real-time queue has a write waiting for one. This time
  // a burst of reads into the best-effort queues keeps both check ports busy while the blocker is granted, and
  // the waiting writes must still go on. The round picks the blocker and moves the burst by three cycles.
  task automatic tracker_load_probe(int round);
    logic [31:0] addrs[12];
    int reads[12];
    int tags[12];
    int blockers[4];
    int waiting[PORTS];
    int first;
    int from;
    int index;
    int freed;
    int worst;
    first = round % 4;
    wait_idle(1000, "before loaded tracker probe");

    // reads in flight, one per blocker and one per waiting write
    be_read_latency[0] = 5000;
    from = request_count;
    for (int n = 0; n < 12; n++) begin
      addrs[n] = make_addr(0, n, 'h0a00 + round, n);
      tags[n] = send(n % PORTS, 0, 1'b0, addrs[n], cycle);
    end
    for (int n = 0; n < 12; n++) wait_presented(n % PORTS, tags[n], from, 300, reads[n]);
    be_read_latency[0] = 17;

    // blockers in the best-effort queues, one at a time
    from = request_count;
    for (int n = 0; n < 4; n++) begin
      blockers[n] = send((n + round) % PORTS, 0, 1'b1, addrs[n], cycle);
      step(10);
    end

    // a write in every real-time queue, waiting for a tracker, whose read then retires
    for (int p = 0; p < PORTS; p++) waiting[p] = send(p, 1, 1'b1, addrs[4 + p], cycle);
    step(60);
    for (int p = 0; p < PORTS; p++) retire_soon(reads[4 + p]);
    step(40);

    // reads on ch1 fill the best-effort windows around the grant of the blocker
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < 4; k++)
        void'(send(p, 0, 1'b0, make_addr(1, (2 * p + k) % BANKS, 'h0a40 + 4 * round + k, 4 * p + k), cycle));
    step(3 + 3 * (round / 4));
    retire_soon(reads[first]);
    wait_presented((first + round) % PORTS, blockers[first], from, 100, freed);
    worst = 0;
    for (int p = 0; p < PORTS; p++) begin
      wait_presented(p, waiting[p], from, 80, index);
      if (freed < 0 || index < 0) continue;
      worst = max2(worst, reqs[index].present - reqs[freed].present);
      if (reqs[index].present - reqs[freed].present > 40)
        fail($sformatf("loaded tracker probe: write presented %0d cycles after a tracker freed: %s",
                       reqs[index].present - reqs[freed].present, describe(index)));
    end
    note($sformatf("loaded tracker probe %0d: waiting writes presented within %0d cycles of the freeing write", round,
                   worst));
    foreach (reads[n]) retire_soon(reads[n]);
    wait_idle(1000, "loaded tracker probe");
  endtask

  // A write checked while an older read to its address waits in another queue's refill register takes no
  // tracker, although thirty-one reads to that address are in flight. A second write then takes a tracker for
  // a read of its own, and once that read retires it must go on, whatever the thirty-one reads do.
  task automatic refill_blocked_probe(int chan);
    logic [31:0] shared;
    logic [31:0] other;
    int tags[31];
    int reads[31];
    int own_tag;
    int own_read;
    int second;
    int from;
    int index;
    wait_idle(1000, "before refill-blocked probe");
    shared = make_addr(chan, 6, 'h0980 + chan, 5);
    other = make_addr(chan, 7, 'h0980 + chan, 6);

    // saf disabled, its window full and a read to the shared address in its refill register
    config_write(REG_PORT_ENABLE, 32'hbf);
    config_update();
    for (int n = 0; n < 4; n++) void'(send(6, 0, 1'b0, make_addr(1 - chan, 8 + n, 'h0990, n), cycle));
    void'(send(6, 0, 1'b0, shared, cycle));

    // every read id of the channel in flight
    be_read_latency[chan] = 5000;
    from = request_count;
    own_tag = send(5, 1, 1'b0, other, cycle);
    for (int n = 0; n < 31; n++) tags[n] = send((n % 10) / 2, n % 2, 1'b0, shared, cycle);
    wait_presented(5, own_tag, from, 300, own_read);
    for (int n = 0; n < 31; n++) wait_presented((n % 10) / 2, tags[n], from, 300, reads[n]);
    be_read_latency[chan] = 17;

    void'(send(7, 1, 1'b1, shared, cycle));
    step(30);
    second = send(5, 0, 1'b1, other, cycle);
    step(30);
    retire_soon(own_read);
    wait_presented(5, second, from, 60, index);
    if (index >= 0 && own_read >= 0 && reqs[index].present - reqs[own_read].done > 12)
      fail($sformatf("refill-blocked probe: write presented %0d cycles after its read retired: %s",
                     reqs[index].present - reqs[own_read].done, describe(index)));

    config_write(REG_PORT_ENABLE, 32'hff);
    config_update();
    foreach (reads[n]) retire_soon(reads[n]);
    wait_idle(2000, "refill-blocked probe");
  endtask

  task automatic test_ordering();
    string only_case;
    power_on();

    // +case=NAME runs that directed case alone
    if ($value$plusargs("case=%s", only_case)) begin
      run_case(only_case);
      return;
    end
    foreach (case_names[i]) run_case(case_names[i]);
    held_reads_probe(0, 0, 1'b0);
    held_reads_probe(4, 1, 1'b0);
    held_reads_probe(2, -1, 1'b0);
    held_reads_probe(6, -1, 1'b1);
    held_reads_probe(1, 0, 1'b1);
    held_reads_probe(5, 1, 1'b1);
    for (int round = 0; round < QUEUES; round++) tracker_probe(round);
    for (int round = 0; round < 16; round++) tracker_load_probe(round);
    refill_blocked_probe(0);
    refill_blocked_probe(1);
  endtask

  // Hazards around refills, grants and bank events

  task automatic test_hazards();
    int port;
    int chan;
    int bank;
    int row;
    int at;
    int index;
    int tag;
    int from;
    int reader;
    int writer;
    int start;
    logic [31:0] addr;
    power_on();

    // a precharge, a refresh or a reopening activate 0 to 9 cycles after the accepting edge
    for (int variant = 0; variant < 3; variant++) begin
      for (int k = 0; k < 10; k++) begin
        port = k % 3 == 2 ? 7 : (k % 2 == 1 ? 1 : 3);
        chan = k & 1;
        bank = (5 * variant + k) % BANKS;
        row = 'h0500 + 16 * variant + k;
        void'(send(port, k & 1, 1'b0, make_addr(chan, bank, row, 0), cycle));
        wait_idle(300, "bank event sweep");
        step(12);
        if (variant == 2) begin
          schedule_action(cycle + 1, 0, chan, 0, 0);
          step(12);
        end
        at = next_port_edge(port, cycle + 6);
        from = request_count;
        tag = send(port, (k + 1) & 1, k % 4 == 3, make_addr(chan, bank, row, 1), at);
        schedule_action(at + k, variant == 0 ? 1 : (variant == 1 ? 0 : 2), chan, bank, row);
        wait_idle(400, "bank event sweep");
        index = find_request(port, tag, from);
        if (index >= 0 && reqs[index].accept != at)
          note($sformatf("sweep request accepted at %0d, planned %0d", reqs[index].accept, at));
        step(12);
      end
    end
    note("bank event sweep done");

    // A precharge of the request's bank presented two or three cycles before its grant, for every queue on both
    // channels. Bank 15 has every index bit set and bank 0 none, and the other banks stay idle, so a grant that
    // looks at the wrong bank shows.
    for (int q = 0; q < QUEUES; q++) begin
      for (int k = 0; k < 8; k++) begin
        port = q / 2;
        chan = k & 1;
        bank = k & 2 ? 15 : 0;
        row = 'h0540 + 8 * q + k;
        void'(send(port, q % 2, 1'b0, make_addr(chan, bank, row, 0), cycle));
        wait_idle(300, "precharge before the grant");
        step(12);
        at = next_port_edge(port, cycle + 6);
        void'(send(port, q % 2, k % 3 == 0, make_addr(chan, bank, row, 1), at));
        schedule_action(at + idle_latency(port) - (k & 4 ? 2 : 3), 1, chan, bank, 0);
        wait_idle(400, "precharge before the grant");
      end
    end
    note("precharge before the grant done");

    // a low-rate read and a fast write to one address, refilled within a few cycles of each other
    for (int d = -4; d <= 10; d += 2) begin
      for (int v = 0; v < 2; v++) begin
        reader = v == 0 ? 7 : 6;
        writer = v == 0 ? 0 : 2;
        addr = make_addr(v, 6 + v, 'h0600 + d + 8, 3 + v);
        wait_idle(300, "same-cycle refill");
        step(12);
        at = next_port_edge(reader, cycle + 8);
        void'(send(reader, v, 1'b0, addr, at));
        void'(send(writer, 1, 1'b1, addr, at + d));
      end
    end

    // the same for every port as the reader, with a write from another port and class, a second time 6,144
    // cycles later
    start = cycle;
    for (int pass = 0; pass < 2; pass++) begin
      while (cycle < start + 6144 * pass) step(16);
      for (int v = 0; v < PORTS; v++) begin
        reader = v;
        writer = (v + 3 + pass) % PORTS;
        for (int d = -4; d <= 10; d += 2) begin
          addr = make_addr(d & 2 ? 1 : 0, 10 + v % 4, 'h0620 + 16 * v + d + 4, v + 8 * pass);
          wait_idle(300, "same-cycle refill");
          step(12);
          at = next_port_edge(reader, cycle + 8);
          void'(send(reader, v % 2, 1'b0, addr, at));
          void'(send(writer, (v + 1) % 2, 1'b1, addr, at + d));
        end
      end
    end

    // the read's grant or read-done in the cycle of the write's check
    for (int d = 0; d <= 30; d += 2) begin
      addr = make_addr(d % 4 == 0 ? 0 : 1, 9, 'h0680 + d, d / 2);
      wait_idle(300, "grant and retire race");
      step(12);
      at = next_port_edge(1, cycle + 6);
      void'(send(1, 0, 1'b0, addr, at));
      void'(send(2, d % 3 == 0 ? 1 : 0, 1'b1, addr, at + d));
      if (d % 6 == 4) void'(send(5, 0, 1'b1, addr, at + d + 2));
    end
    wait_idle(300, "grant and retire race");
    note("refill race sweeps done");

    // a conflict granted while other windows hold hits to the old row, in every queue
    for (int q = 0; q < QUEUES; q++) conflict_probe(q / 2, q % 2, (q / 2 + q) % 2, 3 + q % 7, 'h00a1 + 16 * q);

    // every port on a few shared addresses, so that reads and writes of different queues meet
    wait_idle(1000, "before shared addresses");
    be_read_latency[0] = 30;
    be_read_latency[1] = 30;
    for (int p = 0; p < PORTS; p++) begin
      stream(p, is_low_port(p) ? 70 : 35, 30, 50, 0, 4, 2, 'h0310, 2);
      gen_cols[p] = 2;
    end
    for (int n = 0; n < 10; n++) begin
      step(rnd_range(200, 300));
      schedule_action(cycle + 1, 0, n & 1, 0, 0);
    end
    // half the ports held for a while, so that their reads wait in windows while the others write
    for (int n = 0; n < 16; n++) begin
      config_write(REG_PORT_ENABLE, 32'(8'h0f << (n % 5)) | 32'(8'h0f >> (8 - n % 5)));
      config_update();
      step(rnd_range(60, 120));
      config_write(REG_PORT_ENABLE, 32'hff);
      config_update();
      step(rnd_range(40, 80));
    end
    generators_off();
    wait_idle(3000, "shared address drain");
    be_read_latency[0] = 17;
    be_read_latency[1] = 17;

    // random traffic with refreshes
    traffic_mixed(45);
    for (int n = 0; n < 6; n++) begin
      step(rnd_range(60, 140));
      schedule_action(cycle + 1, 0, n & 1, 0, 0);
      schedule_action(cycle + rnd_range(2, 9), 1, (n + 1) & 1, rnd_range(0, 15), 0);
    end
  endtask

  // Four conflicts of one queue wait behind hits that other windows keep offering to their bank, until one
  // of them has aged. Meanwhile another bank of the channel is opened and closed, and that precharge must
  // leave the conflicts' tags alone.
  task automatic conflict_probe(int port, int cls, int chan, int bank, int row);
    int streamers[$];
    int start_acts;
    int from;
    int tags[4];
    int index;
    int first;
    int latency;
    for (int p = 0; p < 6 && streamers.size() < 3; p++) if (p != port) streamers.push_back(p);
    void'(send(streamers[0], 0, 1'b0, make_addr(chan, bank, row, 0), cycle));
    wait_idle(300, "row change setup");
    step(12);
    start_acts = act_count[chan][bank];
    foreach (streamers[i]) stream(streamers[i], 100, 0, 0, chan == 0 ? 2 : 3, bank, 1, row, 1);
    step(60);
    from = request_count;
    for (int n = 0; n < 4; n++) tags[n] = send(port, cls, 1'b0, make_addr(chan, bank, row + 1, 7 + n), cycle);
    schedule_action(cycle + 40, 2, chan, (bank + 8) % BANKS, row + 2);
    schedule_action(cycle + 60, 1, chan, (bank + 8) % BANKS, 0);
    first = -1;
    for (int n = 0; n < 4; n++) begin
      wait_presented(port, tags[n], from, 600, index);
      if (index < 0) continue;
      if (first < 0 || reqs[index].present < reqs[first].present) first = index;
      latency = reqs[index].present - reqs[index].accept;
      if (latency > cfg_aging[port] + 48)
        fail($sformatf("conflict waited %0d cycles, aging limit %0d: %s", latency, cfg_aging[port], describe(index)));
    end
    if (first >= 0) begin
      latency = reqs[first].present - reqs[first].accept;
      note($sformatf("%s %s conflict granted after %0d cycles behind hits to the open row", port_name(port),
                     cls != 0 ? "rt" : "be", latency));
      if (latency < cfg_aging[port] + idle_latency(port))
        fail($sformatf("conflict granted after %0d cycles, before its aging limit %0d: %s", latency,
                       cfg_aging[port], describe(first)));
    end
    step(100);
    generators_off();
    wait_idle(1000, "row change drain");
    if (act_count[chan][bank] - start_acts != 2)
      fail($sformatf("bank %0d of ch%0d opened %0d rows, expected 2 (new row, old row)", bank, chan,
                     act_count[chan][bank] - start_acts));
    else if (act_log_row[chan][bank][start_acts] != row + 1 || act_log_row[chan][bank][start_acts + 1] != row)
      fail($sformatf("bank %0d of ch%0d row changes out of order", bank, chan));
  endtask

  // Requests of one queue wait together in its window behind a disabled port: misses first, then a hit.
  // The hit must go ahead of every older miss, unless the misses have aged. A precharge of a third bank
  // meanwhile must not change the hit's tag. With two or three misses a request of another port arrives
  // together with the hit, so that the two are checked in the same cycle, and with two misses every row bit
  // is inverted. Four aged misses fill every slot, and the hit enters only when the first of them leaves.
  task automatic queue_choice_probe(int port, int cls, int chan, int misses, bit aged);
    int companion;
    int partner;
    int bank_hit;
    int bank_other;
    int row;
    int from;
    int tag_miss[$];
    int tag_hit;
    int hit;
    int miss;
    int at;
    companion = port == 0 ? 1 : 0;
    partner = is_low_port(port) ? 13 - port : (port + 3) % 6;
    bank_hit = (2 * port + cls) % BANKS;
    bank_other = (bank_hit + 9) % BANKS;
    row = 'h07c0 + 2 * port + cls;
    if (misses == 2) row = row ^ 'hffff;

    // every bank closed, then the hit row and a third bank opened
    wait_idle(600, "queue choice setup");
    schedule_action(cycle + 1, 0, chan, 0, 0);
    step(cfg_pre_busy + 8);
    void'(send(companion, 0, 1'b0, make_addr(chan, bank_hit, row, 0), cycle));
    void'(send(companion, 0, 1'b0, make_addr(chan, bank_other, row, 0), cycle));
    wait_idle(300, "queue choice setup");
    step(12);

    config_write(REG_PORT_ENABLE, 32'hff & ~(32'h1 << port));
    config_update();
    from = request_count;
    for (int m = 0; m < misses; m++) begin
      tag_miss.push_back(send(port, cls, 1'b0, make_addr(chan, (bank_hit + 5 + m) % BANKS, row, 1 + m), cycle));
      if (aged && m == misses - 1) step(cfg_aging[port] + 40);
    end
    at = next_port_edge(port, cycle + (misses + 3) * port_period(port));
    tag_hit = send(port, cls, 1'b0, make_addr(chan, bank_hit, row, 8), at);
    if (misses > 1 && !aged) void'(send(partner, 1 - cls, 1'b0, make_addr(1 - chan, bank_other, row, 9), at));
    step(at + 4 * port_period(port) - cycle);
    if (!aged) schedule_action(cycle + 1, 1, chan, bank_other, 0);
    step(8);
    config_write(REG_PORT_ENABLE, 32'hff);
    config_update();
    wait_idle(600, "queue choice");

    hit = find_request(port, tag_hit, from);
    foreach (tag_miss[m]) begin
      miss = find_request(port, tag_miss[m], from);
      if (hit < 0 || miss < 0 || reqs[hit].present < 0 || reqs[miss].present < 0)
        fail($sformatf("queue choice: %s requests not presented", port_name(port)));
      else if (aged && reqs[miss].present > reqs[hit].present)
        fail($sformatf("queue choice: hit %s presented at %0d before the aged %s at %0d", describe(hit),
                       reqs[hit].present, describe(miss), reqs[miss].present));
      else if (!aged && reqs[miss].present < reqs[hit].present)
        fail($sformatf("queue choice: %s presented at %0d before the hit %s at %0d", describe(miss),
                       reqs[miss].present, describe(hit), reqs[hit].present));
    end
  endtask

  // Credits

  task automatic test_credits();
    int queued_before;
    power_on();
    credit_slack = 1;

    // full best-effort queues behind disabled ports
    config_write(REG_PORT_ENABLE, 32'h7e);
    config_update();
    stream(0, 100, 0, 25, 1, 0, 2, 'h0180, 1);
    stream(7, 100, 0, 25, 0, 14, 2, 'h0187, 1);
    for (int n = 0; n < 700 && (credits[0][0] > 0 || credits[7][0] > 0); n++) step(1);
    if (credits[0][0] != 0 || credits[7][0] != 0) fail("best-effort credits did not reach 0");
    step(60);
    if (queue_list[0].size() != CREDITS) fail($sformatf("cpu be queue holds %0d, expected 64", queue_list[0].size()));
    if (queue_list[14].size() != CREDITS) fail($sformatf("dma be queue holds %0d, expected 64", queue_list[14].size()));
    if (!s_ready[0] || !s_ready[7]) fail("req_ready low with full queues");

    // the other class goes on with no best-effort credit left
    gen_rt_pct[0] = 100;
    gen_rt_pct[7] = 100;
    queued_before = queue_list[1].size() + queue_list[15].size();
    step(80);
    generators_off();
    if (queue_list[1].size() + queue_list[15].size() < queued_before + 10)
      fail("real-time requests not taken while best-effort credits are at 0");
    note($sformatf("cpu queues %0d/%0d, dma queues %0d/%0d before enable", queue_list[0].size(),
                   queue_list[1].size(), queue_list[14].size(), queue_list[15].size()));

    // drain: one credit per class per port-clock cycle
    config_write(REG_PORT_ENABLE, 32'hff);
    config_update();
    wait_idle(2000, "credit drain");

    // credits while every port streams with stalls
    traffic_mixed(70);
    stall_pct[0] = 8;
    stall_pct[1] = 8;
    stall_max[0] = 5;
    stall_max[1] = 12;
    step(1200);
    stall_pct[0] = 0;
    stall_pct[1] = 0;

    // a low-rate real-time queue at 0 credits while its best-effort class flows
    generators_off();
    wait_idle(2000, "credit drain");
    config_write(REG_PORT_ENABLE, 32'hbf);
    config_update();
    stream(6, 100, 100, 0, 0, 12, 2, 'h0186, 1);
    for (int n = 0; n < 900 && credits[6][1] > 0; n++) step(1);
    if (credits[6][1] != 0) fail("saf rt credits did not reach 0");
    gen_rt_pct[6] = 0;
    step(200);
    config_write(REG_PORT_ENABLE, 32'hff);
    config_update();
    generators_off();
  endtask

  // Stalls and the read-id limit

  task automatic test_inflight();
    int saturated;
    int writes_saturated;
    int free_id;
    int from;
    int presented;
    int tags[3];
    int index;
    power_on();

    // stalls of various lengths
    traffic_mixed(60);
    stall_pct[0] = 15;
    stall_max[0] = 6;
    stall_pct[1] = 5;
    stall_max[1] = 25;
    step(900);
    stall_pct[0] = 0;
    stall_pct[1] = 0;
    for (int n = 0; n < 4; n++) begin
      stall_force[n & 1] = 1'b1;
      step(10 + 13 * n);
      stall_force[n & 1] = 1'b0;
      step(30);
    end
    generators_off();
    wait_idle(2000, "stall drain");

    // slow read-dones: 32 reads in flight on ch0, writes go on
    be_read_latency[0] = 150;
    for (int p = 1; p <= 4; p++) stream(p, 50, 20, 0, 2, p, 1, 'h0700 + p, 1);
    stream(5, 30, 0, 100, 2, 8, 1, 'h0708, 1);
    stall_pct[0] = 10;
    stall_max[0] = 4;
    saturated = 0;
    writes_saturated = 0;
    for (int n = 0; n < 700; n++) begin
      step(1);
      if (inflight_count[0] == READ_IDS) begin
        saturated++;
        if (new_this_cycle[0] && last_new_queue[0] / 2 == 5) writes_saturated++;
      end
    end
    note($sformatf("ch0 at 32 reads in flight for %0d cycles, %0d writes presented then", saturated,
                   writes_saturated));
    if (saturated < 100) fail("ch0 never held 32 reads in flight for long");
    if (writes_saturated < 10) fail("writes did not go on while 32 reads were in flight");
    generators_off();
    stall_pct[0] = 0;
    wait_idle(3000, "slow read-done drain");

    // read-done for a free id is ignored
    be_read_latency[1] = 300;
    for (int n = 0; n < 31; n++) void'(send(n % 6, n & 1, 1'b0, make_addr(1, n % 8, 'h0710, n / 8), cycle));
    for (int n = 0; n < 200 && inflight_count[1] < 31; n++) step(1);
    if (inflight_count[1] != 31) fail("31 reads not in flight on ch1");
    free_id = -1;
    for (int i = 0; i < READ_IDS; i++) if (inflight[1][i] < 0) free_id = i;
    for (int n = 0; n < 3; n++) begin
      bogus_done_at[1].push_back(cycle + 2 + 5 * n);
      bogus_done_id[1].push_back(free_id);
    end
    step(20);
    from = request_count;
    for (int n = 0; n < 3; n++) tags[n] = send(n + 1, 0, 1'b0, make_addr(1, 9 + n, 'h0711, n), cycle);
    step(60);
    presented = 0;
    for (int n = 0; n < 3; n++) begin
      index = find_request(n + 1, tags[n], from);
      if (index >= 0 && reqs[index].present >= 0) presented++;
    end
    if (presented != 1)
      fail($sformatf("%0d of 3 reads presented with 31 ids taken after read-dones for free id %0d", presented,
                     free_id));
    wait_idle(1500, "read id drain");
    be_read_latency[1] = 17;
  endtask

  // Registers during traffic

  task automatic aging_probe_body(int port, int third, int chan, int bank, string what, output int latency);
    int tag;
    int from;
    int index;
    latency = -1;
    stream(1, 100, 100, 0, chan == 0 ? 2 : 3, 1, 1, 'h0721, 1);
    stream(2, 100, 100, 0, chan == 0 ? 2 : 3, 2, 1, 'h0722, 1);
    stream(third, 100, 100, 0, chan == 0 ? 2 : 3, 3, 1, 'h0723, 1);
    step(80);
    from = request_count;
    tag = send(port, 0, 1'b0, make_addr(chan, bank, 'h0729, rnd_range(0, 31)), cycle);
    wait_presented_body(port, tag, from, 1400, index);
    gen_on[1] = 1'b0;
    gen_on[2] = 1'b0;
    gen_on[third] = 1'b0;
    if (index < 0) return;
    latency = reqs[index].present - reqs[index].accept;
    note($sformatf("%s: best-effort %s request waited %0d cycles behind real-time streams, aging limit %0d", what,
                   port_name(port), latency, cfg_aging[port]));
    // It ages only after its limit in the window, which it enters no sooner than on an idle block.
    if (latency < cfg_aging[port] + idle_latency(port))
      fail($sformatf("%s: best-effort request granted after %0d cycles, before its aging limit %0d", what, latency,
                     cfg_aging[port]));
    if (latency > cfg_aging[port] + 40)
      fail($sformatf("%s: best-effort request waited %0d cycles, aging limit %0d", what, latency, cfg_aging[port]));
  endtask

  // In scan mode scan_clk clocks every register and the resets act without their synchronizers. We stop
  // clk_arb and hclk meanwhile, so that nothing here can work on the functional clocks.
  task automatic scan_mode_probe();
    logic [31:0] data;
    int polls;
    functional_clocks = 1'b0;
    scan_mode = 1'b1;
    arb_rst_n = 1'b0;
    port_rst_n = 1'b0;
    low_rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (3) @(posedge scan_clk);
    #(1.0);
    if (div_low_phase !== 2'd3) fail($sformatf("scan mode: div_low_phase reads %b in reset, not 3", div_low_phase));
    for (int p = 0; p < PORTS; p++)
      if (req_ready[p] !== 1'b0) fail($sformatf("scan mode: %s req_ready not low in reset", port_name(p)));

    // released between two edges, so the first edge after it counts
    #(2.0);
    arb_rst_n = 1'b1;
    port_rst_n = 1'b1;
    low_rst_n = 1'b1;
    hresetn = 1'b1;
    for (int n = 0; n < 6; n++) begin
      @(posedge scan_clk);
      #(1.0);
      if (div_low_phase !== 2'(n) || div_port_phase !== n[0])
        fail($sformatf("scan mode: phase %b/%b at scan_clk edge %0d after release, expected %0d", div_low_phase,
                       div_port_phase, n + 1, n % 4));
    end
    for (int p = 0; p < PORTS; p++)
      if (req_ready[p] !== 1'b1) fail($sformatf("scan mode: %s req_ready low 6 edges after release", port_name(p)));

    // registers, an update and a snapshot, all on scan_clk
    reg_expect(REG_PORT_ENABLE, RESET_PORT_ENABLE);
    reg_write(REG_PORT_ENABLE, 32'h5a, 1'b0);
    reg_expect(REG_PORT_ENABLE, 32'h5a);
    reg_read(12'h00c, data, 1'b1);
    reg_write(REG_CONTROL, 32'h3, 1'b0);
    polls = 0;
    do begin
      reg_read(REG_CONTROL, data, 1'b0);
      polls++;
    end while (data[1:0] != 2'b00 && polls < 20);
    if (data[1:0] != 2'b00) fail("scan mode: UPDATE and SNAPSHOT still read 1 after 20 reads");
    reg_expect(REG_GRANT_COUNT, 32'h0);

    // hresetn low across one edge resets the registers on that edge
    @(posedge scan_clk);
    #(2.0);
    hresetn = 1'b0;
    @(posedge scan_clk);
    #(2.0);
    hresetn = 1'b1;
    reg_expect(REG_PORT_ENABLE, RESET_PORT_ENABLE);

    // back to the functional clocks with every domain in reset
    arb_rst_n = 1'b0;
    port_rst_n = 1'b0;
    low_rst_n = 1'b0;
    hresetn = 1'b0;
    @(posedge scan_clk);
    #(1.0);
    scan_mode = 1'b0;
    functional_clocks = 1'b1;
    note("scan mode probe done");
  endtask

  task automatic test_registers();
    logic [31:0] data;
    bit error;
    int latency;
    int wait_before;
    int update_errors;
    scan_mode_probe();
    power_on();

    // reset values
    reg_expect(REG_CONTROL, 32'h0);
    check_config_registers();
    for (int p = 0; p < PORTS; p++) begin
      reg_expect(REG_GRANT_COUNT + 12'(4 * p), 32'h0);
      reg_expect(REG_WAIT_COUNT + 12'(4 * p), 32'h0);
    end

    traffic_mixed(35);
    step(100);

    // ERROR responses: unmapped, not a word, nothing changes
    reg_read(12'h00c, data, 1'b1);
    reg_read(12'h030, data, 1'b1);
    reg_read(12'h080, data, 1'b1);
    reg_read(12'hffc, data, 1'b1);
    reg_write(12'h00c, 32'hffff_ffff, 1'b1);
    reg_write(12'h03c, 32'hffff_ffff, 1'b1);
    ahb_access(1'b1, REG_PORT_ENABLE, 3'd0, 32'h0, data, error);
    if (!error) fail("byte write to PORT_ENABLE not answered with ERROR");
    ahb_access(1'b1, REG_BANK_TIMING, 3'd1, 32'h0, data, error);
    if (!error) fail("halfword write to BANK_TIMING not answered with ERROR");
    ahb_access(1'b0, REG_PORT_CONFIG, 3'd1, 32'h0, data, error);
    if (!error) fail("halfword read of PORT_CONFIG not answered with ERROR");
    reg_write(REG_GRANT_COUNT, 32'h1234, 1'b0);
    reg_write(REG_WAIT_COUNT + 12'h01c, 32'h1234, 1'b0);
    check_config_registers();
    reg_expect(REG_CONTROL, 32'h0);
    reg_expect(REG_GRANT_COUNT, 32'h0);

    // reserved bits read 0
    config_write(REG_PORT_ENABLE, 32'hffff_ff7f);
    config_write(REG_BANK_TIMING, 32'hffff_ffff);
    for (int p = 0; p < PORTS; p++) config_write(REG_PORT_CONFIG + 12'(4 * p), 32'hffff_ffff);
    check_config_registers();
    config_write(REG_PORT_ENABLE, 32'h5a);
    config_write(REG_BANK_TIMING, 32'h1525);
    for (int p = 0; p < PORTS; p++)
      config_write(REG_PORT_CONFIG + 12'(4 * p), p % 2 == 0 ? 32'h0155_0055 : 32'h02aa_00aa);
    check_config_registers();
    config_write(REG_PORT_ENABLE, 32'hff);
    config_write(REG_BANK_TIMING, RESET_BANK_TIMING);
    for (int p = 0; p < PORTS; p++) config_write(REG_PORT_CONFIG + 12'(4 * p), RESET_PORT_CONFIG);

    // a config write while UPDATE reads 1 is refused
    update_errors = 0;
    for (int round = 0; round < 4; round++) begin
      config_write(REG_PORT_ENABLE, round % 2 ? 32'hff : 32'hfb);
      cfg_prev_enable = cfg_enable;
      cfg_enable = reg_port_enable[7:0];
      cfg_settling = 1'b1;
      reg_write(REG_CONTROL, 32'h1, 1'b0);
      repeat (round) @(posedge hclk);
      ahb_access(1'b1, REG_PORT_ENABLE, 3'd2, 32'h0, data, error);
      reg_read(REG_CONTROL, data, 1'b0);
      if (data[0] && !error) fail("config write taken while UPDATE still read 1");
      if (error) update_errors++;
      else reg_model_write(REG_PORT_ENABLE, 32'h0);
      while (data[0]) reg_read(REG_CONTROL, data, 1'b0);
      step(3);
      cfg_settling = 1'b0;
      cfg_prev_enable = cfg_enable;
      reg_expect(REG_PORT_ENABLE, reg_port_enable);
      step(150);
      config_write(REG_PORT_ENABLE, 32'hff);
      config_update();
    end
    note($sformatf("%0d of 4 config writes during UPDATE answered with ERROR", update_errors));
    if (update_errors == 0) fail("no config write met a pending UPDATE");

    // bank timing: wider busy windows must hold at the ports
    config_write(REG_BANK_TIMING, 32'h0c14);
    config_update();
    traffic_mixed(50);
    step(800);
    config_write(REG_BANK_TIMING, 32'h0203);
    config_update();
    step(400);
    config_write(REG_BANK_TIMING, 32'h0100);
    config_update();
    step(300);
    // a precharge window longer than the activate that follows it
    config_write(REG_BANK_TIMING, 32'h1003);
    config_update();
    step(400);
    config_write(REG_BANK_TIMING, RESET_BANK_TIMING);
    config_update();

    // aging limits and WAIT_COUNT
    generators_off();
    wait_idle(2000, "before aging probes");
    config_write(REG_PORT_CONFIG + 12'h014, 32'h0028_0004);
    config_update();
    snapshot_check(1'b1);
    wait_before = snapshot_wait[5];
    aging_probe(5, 3, 0, 9, "AGING_LIMIT 40", latency);
    wait_idle(2000, "aging probe drain");
    snapshot_check(1'b1);
    if (snapshot_wait[5] - wait_before < latency - 20)
      fail($sformatf("WAIT_COUNT[dsp] rose by %0d while it waited %0d cycles", snapshot_wait[5] - wait_before,
                     latency));
    aging_probe(4, 3, 0, 10, "default AGING_LIMIT", latency);
    wait_idle(2000, "aging probe drain");
    config_write(REG_PORT_CONFIG + 12'h00c, 32'h0048_0004);
    config_update();
    snapshot_check(1'b1);
    wait_before = snapshot_wait[3];
    aging_probe(3, 4, 1, 11, "AGING_LIMIT 72 on ch1", latency);
    wait_idle(2000, "aging probe drain");
    snapshot_check(1'b1);
    if (snapshot_wait[3] - wait_before < latency - 20)
      fail($sformatf("WAIT_COUNT[isp] rose by %0d while it waited %0d cycles", snapshot_wait[3] - wait_before,
                     latency));

    // weights read back, snapshot during traffic
    config_write(REG_PORT_CONFIG + 12'h008, 32'h0100_0007);
    config_update();
    check_config_registers();
    traffic_mixed(50);
    step(300);
    snapshot_check(1'b0);
    step(200);
    generators_off();
    wait_idle(2000, "registers end");
    step(10);
    snapshot_check(1'b1);
  endtask

  // Four backlogged queues of one class on one channel take grants in proportion to their weights.
  task automatic weight_shares(int first, int cls, int chan, int weights[4]);
    int counts[4];
    int total;
    int weight_sum;
    real share;
    real expected;
    for (int i = 0; i < 4; i++)
      config_write(REG_PORT_CONFIG + 12'(4 * (first + i)), {6'h0, 10'h3ff, 8'h0, 8'(weights[i])});
    config_update();
    for (int i = 0; i < 4; i++)
      stream(first + i, 100, 100 * cls, 0, chan == 0 ? 2 : 3, 4 + first + i, 1, 'h0760 + first + i, 1);
    step(300);
    for (int i = 0; i < 4; i++) counts[i] = presented_total[first + i][cls];
    step(1200);
    total = 0;
    weight_sum = 0;
    for (int i = 0; i < 4; i++) begin
      counts[i] = presented_total[first + i][cls] - counts[i];
      total += counts[i];
      weight_sum += max2(cfg_weight[first + i], 1);
    end
    for (int i = 0; i < 4; i++) begin
      share = total > 0 ? real'(counts[i]) / total : 0.0;
      expected = real'(max2(cfg_weight[first + i], 1)) / weight_sum;
      note($sformatf("%s %s weight %0d: %0.3f of %0d grants (expected %0.3f)", port_name(first + i),
                     cls != 0 ? "rt" : "be", weights[i], share, total, expected));
      if (share < 0.8 * expected || share > 1.2 * expected)
        fail($sformatf("%s share %0.3f, weight share %0.3f", port_name(first + i), share, expected));
    end
    generators_off();
    wait_idle(3000, "shares drain");
    for (int i = 0; i < 4; i++) config_write(REG_PORT_CONFIG + 12'(4 * (first + i)), RESET_PORT_CONFIG);
    config_update();
  endtask

  // Starvation bounds and shares

  task automatic test_aging();
    int tag;
    int from;
    int index;
    int polls_before;
    int read_index;
    int latency;
    int start;
    logic [31:0] x;
    power_on();

    // reads that wait in the SRAM for more than a lap of the stamp counter
    // The case runs first so that the lap marks fall at the same cycles of it: its fresh reads leave the SRAM
    // about 6,500 cycles before the next mark.
    run_case("reads_waiting_a_lap_hold_younger_writes");

    // an older write behind a stream of hits in one window
    config_write(REG_PORT_CONFIG, 32'h0064_0004);
    config_update();
    void'(send(0, 0, 1'b0, make_addr(0, 4, 'h0740, 0), cycle));
    wait_idle(300, "aging setup");
    step(12);
    config_write(REG_PORT_ENABLE, 32'hfe);
    config_update();
    for (int n = 0; n < 20; n++) void'(send(0, 0, 1'b0, make_addr(0, 4, 'h0740, n + 1), cycle));
    from = request_count;
    tag = send(0, 0, 1'b1, make_addr(0, 9, 'h0741, 0), cycle);
    stream(0, 100, 0, 0, 2, 4, 1, 'h0740, 1);
    gen_col0[0] = 0;
    gen_cols[0] = 20;
    step(60);
    config_write(REG_PORT_ENABLE, 32'hff);
    config_update();
    polls_before = presented_total[0][0];
    start = cycle;
    while (presented_total[0][0] < polls_before + 20 && cycle - start < 200) step(1);
    start = cycle;
    wait_presented(0, tag, from, 600, index);
    if (index >= 0) begin
      latency = reqs[index].present - start;
      note($sformatf("write behind polling hits offered %0d cycles after it could enter its window", latency));
      if (latency > cfg_aging[0] + 40)
        fail($sformatf("write starved for %0d cycles behind hits, aging limit %0d", latency, cfg_aging[0]));
    end
    generators_off();
    wait_idle(1000, "starvation drain");

    // a disabled port holds a read for 4,200 cycles, past the range of the earlier 12-bit stamps
    config_write(REG_PORT_ENABLE, 32'hf7);
    config_update();
    x = make_addr(1, 6, 'h0777, 3);
    from = request_count;
    tag = send(3, 0, 1'b0, x, cycle);
    step(20);
    read_index = find_request(3, tag, from);
    if (read_index < 0) fail("isp read not accepted");
    start = cycle;
    stream(7, 10, 20, 20, 3, 13, 2, 'h0757, 2);
    while (cycle - start < 1500) step(10);
    aging_probe(5, 4, 0, 12, "1500 cycles into the disabled port", latency);
    while (cycle - start < 4200) step(10);
    void'(send(1, 1, 1'b1, x, cycle));
    aging_probe(5, 4, 0, 13, "4200 cycles into the disabled port", latency);
    while (cycle - start < 4700) step(10);
    aging_probe(0, 4, 0, 14, "4700 cycles into the disabled port, second port", latency);
    config_write(REG_PORT_ENABLE, 32'hff);
    config_update();
    generators_off();
    wait_idle(2000, "disabled port drain");
    if (read_index >= 0) note($sformatf("isp read presented %0d cycles after acceptance", reqs[read_index].present -
                                        reqs[read_index].accept));

    // a hit ahead of older misses in one window, and an aged miss ahead of a hit
    for (int p = 0; p < PORTS; p++) config_write(REG_PORT_CONFIG + 12'(4 * p), 32'h0190_0004);
    config_update();
    for (int misses = 1; misses <= 3; misses++)
      for (int q = 0; q < QUEUES; q++) queue_choice_probe(q / 2, q % 2, (q + misses) % 2, misses, 1'b0);
    for (int q = 1; q < QUEUES; q += 5) queue_choice_probe(q / 2, q % 2, q % 2, 1, 1'b1);
    for (int p = 0; p < PORTS; p++) config_write(REG_PORT_CONFIG + 12'(4 * p), RESET_PORT_CONFIG);
    config_update();

    // a full window of aged misses ahead of a younger hit, in every queue
    for (int q = 0; q < QUEUES; q++) queue_choice_probe(q / 2, q % 2, (q + 1) % 2, 4, 1'b1);

    // deficit-weighted round robin among four backlogged queues of one class
    weight_shares(0, 0, 0, '{1, 2, 2, 1});
    weight_shares(2, 1, 0, '{130, 65, 130, 65});
  endtask


  // Long test tasks run in a process of their own. Verilator expands a task at every call, and the test
  // sequences call these tasks a few hundred times.
  localparam int SERVICE_WAIT_IDLE = 0;
  localparam int SERVICE_CONFIG_UPDATE = 1;
  localparam int SERVICE_SNAPSHOT = 2;
  localparam int SERVICE_CHECK_CONFIG = 3;
  localparam int SERVICE_WAIT_PRESENTED = 4;
  localparam int SERVICE_POWER_ON = 5;
  localparam int SERVICE_AGING_PROBE = 6;
  int service_op;
  int service_args[5];
  string service_text;
  int service_result;
  int service_posted = 0;
  int service_served = 0;

  task automatic call_service(int op, int a0, int a1, int a2, int a3, int a4, string text, output int result);
    service_op = op;
    service_args = '{a0, a1, a2, a3, a4};
    service_text = text;
    service_posted++;
    wait (service_served == service_posted);
    result = service_result;
  endtask

  task automatic wait_idle(int timeout, string what);
    int unused;
    call_service(SERVICE_WAIT_IDLE, timeout, 0, 0, 0, 0, what, unused);
  endtask

  task automatic config_update();
    int unused;
    call_service(SERVICE_CONFIG_UPDATE, 0, 0, 0, 0, 0, "", unused);
  endtask

  task automatic snapshot_check(bit exact);
    int unused;
    call_service(SERVICE_SNAPSHOT, int'(exact), 0, 0, 0, 0, "", unused);
  endtask

  task automatic check_config_registers();
    int unused;
    call_service(SERVICE_CHECK_CONFIG, 0, 0, 0, 0, 0, "", unused);
  endtask

  task automatic wait_presented(int port, int tag, int from, int timeout, output int index);
    call_service(SERVICE_WAIT_PRESENTED, port, tag, from, timeout, 0, "", index);
  endtask

  task automatic power_on();
    int unused;
    call_service(SERVICE_POWER_ON, 0, 0, 0, 0, 0, "", unused);
  endtask

  task automatic aging_probe(int port, int third, int chan, int bank, string what, output int latency);
    call_service(SERVICE_AGING_PROBE, port, third, chan, bank, 0, what, latency);
  endtask

  initial begin
    int result;
    forever begin
      wait (service_posted > service_served);
      result = 0;
      case (service_op)
        SERVICE_WAIT_IDLE: wait_idle_body(service_args[0], service_text);
        SERVICE_CONFIG_UPDATE: config_update_body();
        SERVICE_SNAPSHOT: snapshot_check_body(service_args[0] != 0);
        SERVICE_CHECK_CONFIG: check_config_registers_body();
        SERVICE_WAIT_PRESENTED: wait_presented_body(service_args[0], service_args[1], service_args[2], service_args[3],
                                                    result);
        SERVICE_POWER_ON: power_on_body();
        default: aging_probe_body(service_args[0], service_args[1], service_args[2], service_args[3], service_text,
                                  result);
      endcase
      service_result = result;
      service_served++;
    end
  end

  task automatic run_test(string name);
    current_test = name;
    bench_init();
    case (name)
      "workload": begin
        watchdog_limit = 40000;
        test_workload();
      end
      "idle_latency": begin
        watchdog_limit = 20000;
        test_idle_latency();
      end
      "reset_arb": begin
        watchdog_limit = 20000;
        test_reset_arb();
      end
      "reset_port": begin
        watchdog_limit = 20000;
        test_domain_reset(0);
      end
      "reset_low": begin
        watchdog_limit = 20000;
        test_domain_reset(1);
      end
      "reset_ahb": begin
        watchdog_limit = 20000;
        test_reset_ahb();
      end
      "ordering": begin
        watchdog_limit = 220000;
        test_ordering();
      end
      "hazards": begin
        watchdog_limit = 50000;
        test_hazards();
      end
      "credits": begin
        watchdog_limit = 20000;
        test_credits();
      end
      "inflight": begin
        watchdog_limit = 20000;
        test_inflight();
      end
      "registers": begin
        watchdog_limit = 30000;
        test_registers();
      end
      "aging": begin
        watchdog_limit = 120000;
        test_aging();
      end
      default: begin
        fail($sformatf("unknown test %s", name));
        $display("BENCH FAIL");
        $finish;
      end
    endcase
    finish_run();
  endtask


  // clk_arb from +period_ns, hclk at 5.0 ns with an odd offset, scan_clk at 10.0 ns in scan mode only
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    half_period = period_ns / 2.0;
    forever #(half_period) clk_arb = functional_clocks ? ~clk_arb : 1'b0;
  end

  initial begin
    #(1.37);
    forever #(2.5) hclk = functional_clocks ? ~hclk : 1'b0;
  end

  initial begin
    forever #(5.0) scan_clk = scan_mode ? ~scan_clk : 1'b0;
  end

  // clk_arb stops in scan mode, and with it the cycle watchdog
  int scan_edges = 0;

  always @(posedge scan_clk) begin
    scan_edges++;
    if (scan_edges > 2000) begin
      fail("watchdog: scan mode exceeded 2000 scan_clk edges");
      $display("BENCH FAIL");
      $finish;
    end
  end

  // clk_arb side of every model and check
  initial begin
    forever begin
      @(posedge clk_arb);
      #(0.05);
      on_edge();
      @(negedge clk_arb);
      on_sample();
    end
  end

  always @(posedge hclk) hclk_edges++;
  always @(negedge hclk) ahb_sample();

  initial begin
    bit write;
    logic [11:0] addr;
    logic [2:0] size;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit error;
    forever begin
      wait (ahb_posted > ahb_served);
      write = ahb_queue_write.pop_front();
      addr = ahb_queue_addr.pop_front();
      size = ahb_queue_size.pop_front();
      wdata = ahb_queue_wdata.pop_front();
      ahb_bus_cycle(write, addr, size, wdata, rdata, error);
      ahb_result_data = rdata;
      ahb_result_error = error;
      ahb_served++;
    end
  end

  initial begin
    string test_name;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", rng_state)) rng_state = rng_state | 1;
    run_test(test_name);
  end

endmodule
