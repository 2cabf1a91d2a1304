// Shared types and address map of the mpa testbench
package mpa_tb_pkg;

  localparam int PORTS = 8;
  localparam int QUEUES = 16;
  localparam int CHANNELS = 2;
  localparam int BANKS = 16;
  localparam int READ_IDS = 32;
  localparam int CREDITS = 64;
  localparam int MAX_REQUESTS = 65536;

  // request life
  localparam int ST_ACCEPTED = 0;
  localparam int ST_PRESENTED = 1;
  localparam int ST_DONE = 2;
  localparam int ST_LOST = 3;

  // register offsets
  localparam logic [11:0] REG_CONTROL = 12'h000;
  localparam logic [11:0] REG_PORT_ENABLE = 12'h004;
  localparam logic [11:0] REG_BANK_TIMING = 12'h008;
  localparam logic [11:0] REG_PORT_CONFIG = 12'h010;
  localparam logic [11:0] REG_GRANT_COUNT = 12'h040;
  localparam logic [11:0] REG_WAIT_COUNT = 12'h060;

  localparam logic [31:0] RESET_PORT_ENABLE = 32'h0000_00ff;
  localparam logic [31:0] RESET_BANK_TIMING = 32'h0000_0404;
  localparam logic [31:0] RESET_PORT_CONFIG = 32'h0080_0004;

  typedef struct {
    int port;
    int cls;
    bit write;
    logic [31:0] addr;
    int tag;
    int chan;
    int bank;
    int row;
    int col;
    int accept;
    int stamp;
    bit behind;
    bit queue_was_empty;
    int state;
    int present;
    int read_id;
    int done;
    bit credit_dropped;
    bit credited;
  } request_t;

  typedef struct {
    int seq;
    int cls;
    bit write;
    logic [31:0] addr;
    int tag;
    int earliest;
  } stimulus_t;

  function automatic bit is_low_port(int port);
    return port >= 6;
  endfunction

  // clk_arb cycles per port-clock cycle
  function automatic int port_period(int port);
    return is_low_port(port) ? 4 : 2;
  endfunction

  // accept to cmd_valid on an idle block
  function automatic int idle_latency(int port);
    return is_low_port(port) ? 9 : 7;
  endfunction

  function automatic int addr_channel(logic [31:0] addr);
    return int'(addr[6]);
  endfunction

  function automatic int addr_column(logic [31:0] addr);
    return int'(addr[11:7]);
  endfunction

  function automatic int addr_bank(logic [31:0] addr);
    logic [3:0] bank;
    bank = addr[15:12] ^ addr[19:16];
    return int'(bank);
  endfunction

  function automatic int addr_row(logic [31:0] addr);
    return int'(addr[31:16]);
  endfunction

  function automatic logic [31:0] make_addr(int chan, int bank, int row, int col);
    logic [31:0] a;
    a = '0;
    a[31:16] = row[15:0];
    a[15:12] = bank[3:0] ^ row[3:0];
    a[11:7] = col[4:0];
    a[6] = chan[0];
    return a;
  endfunction

  function automatic bit same_addr(logic [31:0] a, logic [31:0] b);
    return a[31:6] == b[31:6];
  endfunction

  function automatic logic [63:0] make_word(bit write, int cls, int tag, logic [31:0] addr);
    logic [63:0] w;
    w = '0;
    w[31:0] = addr;
    w[32] = write;
    w[33] = cls[0];
    w[41:34] = tag[7:0];
    return w;
  endfunction

  localparam string PORT_NAMES[PORTS] = '{"cpu", "gpu", "npu", "isp", "vid", "dsp", "saf", "dma"};

  function automatic string port_name(int port);
    return (port >= 0 && port < PORTS) ? PORT_NAMES[port] : "?";
  endfunction

  function automatic int port_number(string name);
    for (int p = 0; p < PORTS; p++)
      if (port_name(p) == name) return p;
    return -1;
  endfunction

endpackage
