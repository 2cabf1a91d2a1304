// Shared sizes, field layouts and helper functions of the arbiter
package mpa_pkg;

  // ports and queues
  localparam int NUM_PORTS = 8;
  localparam int NUM_FAST_PORTS = 6;
  localparam int NUM_QUEUES = 2 * NUM_PORTS;
  localparam int QUEUE_BITS = 4;
  localparam int PORT_BITS = 3;
  localparam int NUM_CHANNELS = 2;

  // queue q holds port q/2, class q%2 (1 is real-time)
  localparam int CLASS_BEST_EFFORT = 0;
  localparam int CLASS_REAL_TIME = 1;

  // SRAM queue
  localparam int QUEUE_ENTRIES = 64;
  localparam int QUEUE_ADDR_BITS = 6;
  localparam int CREDITS_PER_CLASS = 64;

  // request word fields
  localparam int REQ_ADDR_LSB = 0;
  localparam int REQ_ADDR_MSB = 31;
  localparam int REQ_WRITE_BIT = 32;
  localparam int REQ_CLASS_BIT = 33;
  localparam int REQ_TAG_LSB = 34;
  localparam int REQ_TAG_MSB = 41;

  // mapped address
  localparam int BANK_BITS = 4;
  localparam int NUM_BANKS = 16;
  localparam int ROW_BITS = 16;
  localparam int COLUMN_BITS = 5;
  localparam int TAG_BITS = 8;
  localparam int HASH_BITS = 12;
  localparam int STAMP_BITS = 16;
  // The stamp range is eight blocks of 8,192 cycles. A stamp expires when it
  // is three blocks or more behind the counter's block.
  localparam int STAMP_BLOCK_BITS = 3;
  localparam int EXPIRY_BLOCKS = 3;
  localparam int WAIT_BITS = 10;

  // in-flight reads per channel
  localparam int INFLIGHT_ENTRIES = 32;
  localparam int READ_ID_BITS = 5;

  // blocking trackers for writes
  localparam int NUM_TRACKERS = 4;

  // channel command word
  localparam int CMD_BITS = 43;

  // bank state tags of a window slot
  typedef enum logic [1:0] {
    TAG_MISS = 2'd0,
    TAG_HIT = 2'd1,
    TAG_CONFLICT = 2'd2
  } row_tag_t;

  // one queue entry, as stored in the SRAM word (bit 63 is written as 0)
  typedef struct packed {
    logic write;
    logic channel;
    logic [BANK_BITS-1:0] bank;
    logic [ROW_BITS-1:0] row;
    logic [COLUMN_BITS-1:0] column;
    logic [TAG_BITS-1:0] tag;
    logic [HASH_BITS-1:0] hash;
    logic [STAMP_BITS-1:0] stamp;
  } entry_t;

  localparam int ENTRY_BITS = $bits(entry_t);

  // channel command word, low bits first: bank, row, column, write, port, class, tag, read id
  typedef struct packed {
    logic [READ_ID_BITS-1:0] read_id;
    logic [TAG_BITS-1:0] tag;
    logic queue_class;
    logic [PORT_BITS-1:0] port;
    logic write;
    logic [COLUMN_BITS-1:0] column;
    logic [ROW_BITS-1:0] row;
    logic [BANK_BITS-1:0] bank;
  } command_t;

  // address map: 64-byte atoms, channel on bit 6, bank bits folded with the low row bits
  function automatic entry_t map_request(input logic [63:0] request, input logic [STAMP_BITS-1:0] stamp);
    entry_t mapped;
    logic [31:0] address;
    address = request[REQ_ADDR_MSB:REQ_ADDR_LSB];
    mapped.write = request[REQ_WRITE_BIT];
    mapped.channel = address[6];
    mapped.column = address[11:7];
    mapped.bank = address[15:12] ^ address[19:16];
    mapped.row = address[31:16];
    mapped.tag = request[REQ_TAG_MSB:REQ_TAG_LSB];
    mapped.hash = address[17:6] ^ address[29:18] ^ {10'd0, address[31:30]};
    mapped.stamp = stamp;
    return mapped;
  endfunction

  // a stamp that is EXPIRY_BLOCKS blocks or more behind the counter's block
  function automatic logic stamp_expired(input logic [STAMP_BITS-1:0] stamp, input logic [STAMP_BLOCK_BITS-1:0] block);
    logic [STAMP_BLOCK_BITS-1:0] apart;
    apart = block - stamp[STAMP_BITS-1 -: STAMP_BLOCK_BITS];
    return apart >= STAMP_BLOCK_BITS'(EXPIRY_BLOCKS);
  endfunction

  // a arrived before b: an expired entry before every unexpired one, and two
  // unexpired ones by their stamps modulo the range (they are less than half
  // the range apart). Two expired entries are not ordered by this function.
  function automatic logic stamp_older(input logic [STAMP_BITS-1:0] a, input logic a_expired, input logic [STAMP_BITS-1:0] b, input logic b_expired);
    logic [STAMP_BITS-1:0] difference;
    difference = b - a;
    if (a_expired || b_expired) return a_expired & ~b_expired;
    return (difference != '0) && !difference[STAMP_BITS-1];
  endfunction

  // window slot index, for depths up to 8
  localparam int SLOT_BITS = 3;

  // registered bank events of one channel
  typedef struct packed {
    logic act_valid;
    logic [BANK_BITS-1:0] act_bank;
    logic [ROW_BITS-1:0] act_row;
    logic pre_valid;
    logic pre_all;
    logic [BANK_BITS-1:0] pre_bank;
  } bank_event_t;

  // what the check unit sees of a window slot
  // A read is behind when it entered its window while an older entry of its
  // own queue to the same address was still there. Expired: the slot's stamp
  // has expired, now or at any time since the entry was written.
  typedef struct packed {
    logic valid;
    logic write;
    logic behind;
    logic expired;
    logic channel;
    logic [HASH_BITS-1:0] hash;
  } slot_view_t;

  // best slot of one window for one channel
  typedef struct packed {
    logic valid;
    logic [SLOT_BITS-1:0] slot;
    logic aged;
    row_tag_t row_tag;
    logic write;
    logic [BANK_BITS-1:0] bank;
    logic [ROW_BITS-1:0] row;
    logic [COLUMN_BITS-1:0] column;
    logic [TAG_BITS-1:0] tag;
  } candidate_t;

  // grant of one channel, registered for one cycle
  // The queue and slot also come one-hot, so every window decodes its own
  // grant with a single gate.
  typedef struct packed {
    logic valid;
    logic [QUEUE_BITS-1:0] queue_index;
    logic [NUM_QUEUES-1:0] queue_select;
    logic [2**SLOT_BITS-1:0] slot_select;
    logic write;
    row_tag_t row_tag;
    logic [BANK_BITS-1:0] bank;
    logic [ROW_BITS-1:0] row;
    logic [HASH_BITS-1:0] hash;
    logic [READ_ID_BITS-1:0] read_id;
  } grant_t;

  // address hash of a mapped request, the same as map_request computes
  function automatic logic [HASH_BITS-1:0] address_hash(input logic channel, input logic [BANK_BITS-1:0] bank, input logic [ROW_BITS-1:0] row, input logic [COLUMN_BITS-1:0] column);
    logic [31:6] address;
    address = {row, bank ^ row[3:0], column, channel};
    return address[17:6] ^ address[29:18] ^ {10'd0, address[31:30]};
  endfunction

endpackage
