// In-flight reads of one channel.
// A read takes the lowest free id when it is granted and keeps it, with its
// address hash and the blocking-tracker bits it carries, until the back-end
// returns the id on read-done. The tracker bits of the granted slot are merged
// one cycle after the grant, while the slot is being freed.
module mpa_inflight
  import mpa_pkg::*;
(
  input logic clk,
  input logic reset,

  // grant of a read in this cycle
  input logic allocate,
  input logic [HASH_BITS-1:0] allocate_hash,
  output logic id_available,
  output logic [READ_ID_BITS-1:0] free_id,

  // tracker bits of the slot granted in the previous cycle
  input logic merge,
  input logic [READ_ID_BITS-1:0] merge_id,
  input logic [NUM_TRACKERS-1:0] merge_trackers,

  // registered read-done
  input logic done_valid,
  input logic [READ_ID_BITS-1:0] done_id,

  // tracker bits set by the check unit
  input logic [INFLIGHT_ENTRIES-1:0][NUM_TRACKERS-1:0] set_trackers,

  output logic [INFLIGHT_ENTRIES-1:0] live,
  output logic [INFLIGHT_ENTRIES-1:0][HASH_BITS-1:0] hash,
  output logic [NUM_TRACKERS-1:0] trackers
);

  logic [INFLIGHT_ENTRIES-1:0] valid_q;
  logic [INFLIGHT_ENTRIES-1:0][HASH_BITS-1:0] hash_q;
  logic [INFLIGHT_ENTRIES-1:0][NUM_TRACKERS-1:0] trackers_q;

  logic [INFLIGHT_ENTRIES-1:0] free_entries;
  logic [INFLIGHT_ENTRIES-1:0] allocated;
  logic [INFLIGHT_ENTRIES-1:0] retired;

  // lowest free id
  assign free_entries = ~valid_q;
  assign allocated = allocate ? (free_entries & (~free_entries + INFLIGHT_ENTRIES'(1))) : '0;
  assign id_available = |free_entries;

  always_comb begin
    free_id = '0;
    for (int i = INFLIGHT_ENTRIES - 1; i >= 0; i--) begin
      if (free_entries[i]) begin
        free_id = READ_ID_BITS'(i);
      end
    end
  end

  // read-done of a free id is ignored
  always_comb begin
    for (int i = 0; i < INFLIGHT_ENTRIES; i++) begin
      retired[i] = done_valid & (done_id == READ_ID_BITS'(i)) & valid_q[i];
    end
  end

  assign live = valid_q & ~retired;
  assign hash = hash_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= '0;
    end else begin
      valid_q <= (valid_q & ~retired) | allocated;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < INFLIGHT_ENTRIES; i++) begin
      if (allocated[i]) begin
        hash_q[i] <= allocate_hash;
        trackers_q[i] <= '0;
      end else if (merge && (merge_id == READ_ID_BITS'(i))) begin
        trackers_q[i] <= trackers_q[i] | merge_trackers | set_trackers[i];
      end else begin
        trackers_q[i] <= trackers_q[i] | set_trackers[i];
      end
    end
  end

  always_comb begin
    trackers = '0;
    for (int i = 0; i < INFLIGHT_ENTRIES; i++) begin
      trackers = trackers | (valid_q[i] ? trackers_q[i] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(merge && !valid_q[merge_id]));
    end
  end

endmodule
