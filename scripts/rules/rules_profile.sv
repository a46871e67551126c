// ------------------------------------------------------------------
// rules_profile.sv
// Impulse profile update rule of one front end
// ------------------------------------------------------------------

// Specification, section 3.1 (slots and impulse profile): at the end of
// slot s, P[s] = P[s] + ((peak_s - P[s]) >>> 2), peak_s being the largest
// magnitude of the slot's samples in this half cycle, with -2048 taken as
// 2047. The checker keeps its own P[0..31] and forms peak_s from the samples
// at the front end's AFE inputs. Samples before the first restart after
// reset are ignored, and sample n of a grid is in slot min(31, floor(n / L))
// with L = max(1, floor(H / 32)) and H as set by the restart (section 2.2).
//
// The specification leaves the grid to the crossing rules, which are not
// this rule, so restarts are taken from the crossing pulse that section 3.1
// raises on every restart. The kind of each restart, and H, then follow
// from the sample it falls on: without a pulse it is a flywheel restart (H
// kept), with a pulse at most W = floor(5 H / 256) samples after a flywheel
// restart it is late (H = min(H + cand, 16383), slot 0 and its peak run
// on), and otherwise it is an accepted pulse (H = cand, but not at the
// first after reset, which ends no slot).
//
// A sample is judged when the next one arrives, because samples come at
// least 45 cycles apart and the front end is then done with it. P is read
// from the ring of rx_front_end_profile, whose level[i] holds slot
// head_slot + i.

module rules_profile (
  input logic              clk,
  input logic              rst_n,
  input logic [11:0]       afe_data,
  input logic              afe_valid,
  input logic              afe_zc,
  input logic              crossing,
  input logic              profile_update,
  input logic [31:0][10:0] profile_level,
  input logic [4:0]        profile_head_slot
);

  localparam int INDEX_MAX    = 16383;
  localparam int H_RESET      = 12000;
  localparam int REPORT_LIMIT = 5;

  // Sample waiting for its verdict
  logic        pending;
  logic [11:0] pending_data;
  logic        pending_zc;
  int          restarts_seen;
  int          updates_seen;

  // Grid and profile model
  logic        started;
  logic        after_flywheel;
  int          half_cycle;
  int          slot_length;
  int          window;
  int          index;
  int          slot;
  int          peak;
  int          ended_peak;
  int          ended_level;
  int          profile [32];

  // Counts
  longint samples = 0;
  longint updates = 0;
  longint failures = 0;
  longint accepted = 0;
  longint flywheels = 0;
  longint late = 0;

  function automatic int magnitude(logic [11:0] data);
    logic [11:0] negated;
    negated = 12'd0 - data;
    if (data == 12'h800)
      return 2047;
    return data[11] ? int'(negated) : int'(data);
  endfunction

  function automatic void set_lengths();
    slot_length = (half_cycle / 32 == 0) ? 1 : half_cycle / 32;
    window      = (5 * half_cycle) / 256;
  endfunction

  function automatic void clear();
    pending        = 1'b0;
    pending_data   = 12'd0;
    pending_zc     = 1'b0;
    restarts_seen  = 0;
    updates_seen   = 0;
    started        = 1'b0;
    after_flywheel = 1'b0;
    half_cycle     = H_RESET;
    index          = 0;
    slot           = 0;
    peak           = 0;
    for (int s = 0; s < 32; s++)
      profile[s] = 0;
    set_lengths();
  endfunction

  string instance_name;

  function automatic void failure(string message);
    failures++;
    if (failures <= REPORT_LIMIT)
      $display("RULE 2 FAIL: %s: %s at %.1f ns", instance_name, message, $realtime);
  endfunction

  // Arithmetic shift of a signed difference rounds toward minus infinity
  function automatic void end_slot(int ended);
    int difference;
    ended_peak      = peak;
    ended_level     = profile[ended];
    difference      = peak - profile[ended];
    profile[ended]  = profile[ended] + (difference >>> 2);
    updates++;
  endfunction

  function automatic void judge(logic [11:0] data, logic zc, int restarts, int rtl_updates);
    int  size;
    int  cand;
    int  expected;
    int  ended;
    int  stored;

    size     = magnitude(data);
    expected = 0;
    ended    = -1;
    samples++;

    if (restarts > 1)
      failure($sformatf("%0d restarts on one sample", restarts));

    if (!started) begin
      if (restarts != 0) begin
        accepted++;
        started        = 1'b1;
        after_flywheel = 1'b0;
        index          = 0;
        slot           = 0;
        peak           = size;
        set_lengths();
      end
    end else if (restarts != 0) begin
      cand = (index + 1 > INDEX_MAX) ? INDEX_MAX : index + 1;
      if (!zc) begin
        flywheels++;
        ended          = slot;
        end_slot(slot);
        after_flywheel = 1'b1;
        peak           = size;
      end else if (after_flywheel && (cand <= window)) begin
        late++;
        half_cycle     = (half_cycle + cand > INDEX_MAX) ? INDEX_MAX : half_cycle + cand;
        after_flywheel = 1'b0;
        peak           = (size > peak) ? size : peak;
      end else begin
        accepted++;
        ended          = slot;
        end_slot(slot);
        half_cycle     = cand;
        after_flywheel = 1'b0;
        peak           = size;
      end
      index = 0;
      slot  = 0;
      set_lengths();
    end else begin
      index = index + 1;
      if (((index / slot_length) > slot) && (slot < 31)) begin
        ended = slot;
        end_slot(slot);
        slot  = (index / slot_length > 31) ? 31 : index / slot_length;
        peak  = size;
      end else begin
        peak  = (size > peak) ? size : peak;
      end
    end

    if (ended >= 0)
      expected = 1;
    if (rtl_updates != expected)
      failure($sformatf("%0d profile updates on a sample, %0d expected (slot %0d)", rtl_updates, expected,
                        (ended >= 0) ? ended : slot));

    for (int s = 0; s < 32; s++) begin
      stored = int'(profile_level[5'(s) - profile_head_slot]);
      if (stored != profile[s]) begin
        failure($sformatf("P[%0d] is %0d, the rule gives %0d%s", s, stored, profile[s],
                          (s == ended) ? $sformatf(" at the end of the slot (P[%0d] was %0d, peak %0d)", s,
                                                   ended_level, ended_peak) : ""));
        break;
      end
    end
  endfunction

  initial begin
    instance_name = $sformatf("%m");
    clear();
  end

  // Signals are read as they stand before the front end's clock edge
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear();
    end else begin
      if (crossing)
        restarts_seen++;
      if (profile_update)
        updates_seen++;

      if (afe_valid) begin
        if (pending)
          judge(pending_data, pending_zc, restarts_seen, updates_seen);
        pending       = 1'b1;
        pending_data  = afe_data;
        pending_zc    = afe_zc;
        restarts_seen = 0;
        updates_seen  = 0;
      end
    end
  end

  final begin
    $display("RULE 2 update %m checked %0d failed %0d (%0d samples, restarts %0d on a pulse, %0d flywheel, %0d late)",
             updates, failures, samples, accepted, flywheels, late);
  end

endmodule
