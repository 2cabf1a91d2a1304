// In-flight reads of one channel.
// A read takes a free id when it is granted and keeps it, with its
// address hash and the blocking-tracker bits it carries, until the back-end
// returns the id on read-done. The entry is written one cycle after the
// grant, from the grant register, together with the tracker bits of the slot
// the read leaves in that cycle.
module mpa_inflight
  import mpa_pkg::*;
(
  input logic clk,
  input logic reset,

  // grant in this cycle, and whether it is a read
  input logic granted,
  input logic take_id,
  output logic [READ_ID_BITS-1:0] free_id,
  output logic ids_run_out,
  output logic ids_exhausted,

  // read in the grant register
  input logic allocate,
  input logic [READ_ID_BITS-1:0] allocate_id,
  input logic [HASH_BITS-1:0] allocate_hash,
  input logic [NUM_TRACKERS-1:0] allocate_trackers,

  // tracker bits for the read written in the previous cycle
  input logic [NUM_TRACKERS-1:0] late_trackers,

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
  logic [READ_ID_BITS-1:0] free_id_q;
  logic [INFLIGHT_ENTRIES-1:0] allocated_q;
  logic ids_exhausted_q;

  logic [INFLIGHT_ENTRIES-1:0] retired;
  logic pending_retired;
  logic [INFLIGHT_ENTRIES-1:0] allocated;
  logic [INFLIGHT_ENTRIES-1:0] taken;
  logic [INFLIGHT_ENTRIES-1:0] taken_after_grant;

  function automatic logic [READ_ID_BITS-1:0] lowest_free(input logic [INFLIGHT_ENTRIES-1:0] used);
    logic [READ_ID_BITS-1:0] id;
    id = '0;
    for (int i = INFLIGHT_ENTRIES - 1; i >= 0; i--) begin
      if (!used[i]) begin
        id = READ_ID_BITS'(i);
      end
    end
    return id;
  endfunction

  // read-dones
  // A read-done of a free id is ignored. One for the read in the grant
  // register retires it before it is written.
  always_comb begin
    for (int i = 0; i < INFLIGHT_ENTRIES; i++) begin
      retired[i] = done_valid & (done_id == READ_ID_BITS'(i)) & valid_q[i];
      allocated[i] = allocate & ~pending_retired & (allocate_id == READ_ID_BITS'(i));
    end
  end

  assign pending_retired = done_valid & (done_id == allocate_id);
  assign live = valid_q & ~retired;
  assign hash = hash_q;

  // next free id
  // The ids in use next cycle are known except for the read granted in this
  // cycle, so both outcomes are prepared and the grant only selects one. The
  // free id moves on with any grant, which is known earlier than its kind:
  // after a write it skips an id that stays free, unless that id is the
  // last.
  assign taken = live | allocated;
  assign taken_after_grant = taken | (INFLIGHT_ENTRIES'(1) << free_id_q);
  assign ids_run_out = &taken_after_grant;

  always_ff @(posedge clk) begin
    if (reset) begin
      free_id_q <= '0;
    end else if (granted && !ids_run_out) begin
      free_id_q <= lowest_free(taken_after_grant);
    end else begin
      free_id_q <= lowest_free(taken);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ids_exhausted_q <= 1'b0;
    end else begin
      ids_exhausted_q <= take_id ? ids_run_out : &taken;
    end
  end

  assign free_id = free_id_q;
  assign ids_exhausted = ids_exhausted_q;

  // table
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= '0;
      allocated_q <= '0;
    end else begin
      valid_q <= taken;
      allocated_q <= allocated;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < INFLIGHT_ENTRIES; i++) begin
      if (allocated[i]) begin
        hash_q[i] <= allocate_hash;
        trackers_q[i] <= allocate_trackers;
      end else begin
        trackers_q[i] <= trackers_q[i] | set_trackers[i] | (allocated_q[i] ? late_trackers : '0);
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
      assert (!(allocate && valid_q[allocate_id]));
      assert (!(take_id && ids_exhausted_q));
      assert (!(take_id && taken[free_id_q]));
    end
  end

endmodule
