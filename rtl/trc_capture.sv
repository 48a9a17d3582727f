// Retire bus capture, lane decode and transport of the trace encoder.
module trc_capture
  import trc_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [64*LANES-1:0]                 retire_data,     // bits 58:48 of each lane are reserved
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                                record_live,
  output logic [3:0]                          commit_count,
  output logic                                record_trap,
  output logic                                record_waypoint,
  output logic [LANES-1:0]                    waypoint_mask,
  output logic [LANES-1:0]                    first_waypoint,
  output logic [3:0]                          head_count,      // atoms ahead of the first waypoint
  output logic [7:0]                          head_bits,
  output logic [2:0]                          tail_count,      // atoms after the last waypoint
  output logic [6:0]                          tail_bits,
  output logic [LANES-1:0][2:0]               segment_count,   // atoms closed by each waypoint
  output logic [LANES-1:0][6:0]               segment_bits,
  output logic [LANES-1:0][2:0]               waypoint_class,
  output logic [LANES-1:0][TARGET_WIDTH-1:0]  waypoint_target
);

  localparam int HALF = LANES / 2;

  // RESET
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // RECORD LIVE FLAGS
  // Records sampled while the reset is held, or still in flight when it rises, are dropped.
  logic live_s1;
  logic live_s2;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      live_s1 <= 1'b0;
      live_s2 <= 1'b0;
    end else begin
      live_s1 <= 1'b1;
      live_s2 <= live_s1;
    end
  end

  assign record_live = live_s2;

  // LANE SLICES
  logic [LANES-1:0] valid_s0;
  logic [LANES-1:0] atom_s0;
  logic [LANES-1:0] waypoint_s0;
  logic [LANES-1:0] trap_s0;
  logic [LANES-1:0] taken_atom_s0;
  logic [LANES-1:0] waypoint_s1;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic                    valid_q;
    logic [2:0]              class_q;
    logic                    taken_q;
    logic [TARGET_WIDTH-1:0] target_q;
    logic                    waypoint_q;
    logic                    target_clk_s1;
    logic [2:0]              class_s1;
    logic [TARGET_WIDTH-1:0] target_s1;
    logic                    target_clk_s2;
    logic [2:0]              class_s2;
    logic [TARGET_WIDTH-1:0] target_s2;

    // S0 capture
    always_ff @(posedge clk) begin
      valid_q <= retire_data[64*i+63];
      class_q <= retire_data[64*i+60 +: 3];
      taken_q <= retire_data[64*i+59];
      target_q <= retire_data[64*i +: TARGET_WIDTH];
    end

    // S1 decode
    assign valid_s0[i] = valid_q;
    assign atom_s0[i] = valid_q & (class_q == CLASS_CONDITIONAL);
    assign waypoint_s0[i] = valid_q & (class_q >= CLASS_INDIRECT);
    assign trap_s0[i] = valid_q & ((class_q == CLASS_EXCEPTION) | (class_q == CLASS_INTERRUPT));
    assign taken_atom_s0[i] = atom_s0[i] & taken_q;

    always_ff @(posedge clk) begin
      waypoint_q <= waypoint_s0[i];
    end

    assign waypoint_s1[i] = waypoint_q;

    // S1 and S2 target copies, written only for waypoints
    trc_clock_gate u_gate_s1 (
      .clk         (clk),
      .enable      (waypoint_s0[i]),
      .test_enable (scan_en),
      .gated_clk   (target_clk_s1)
    );

    always_ff @(posedge target_clk_s1) begin
      class_s1 <= class_q;
      target_s1 <= target_q;
    end

    trc_clock_gate u_gate_s2 (
      .clk         (clk),
      .enable      (waypoint_q),
      .test_enable (scan_en),
      .gated_clk   (target_clk_s2)
    );

    always_ff @(posedge target_clk_s2) begin
      class_s2 <= class_s1;
      target_s2 <= target_s1;
    end

    assign waypoint_class[i] = class_s2;
    assign waypoint_target[i] = target_s2;
  end

  // HALF DECODE
  // Each half compacts its own outcomes per segment, so the transport stage only joins the segment that
  // crosses from the low half into the high half.
  logic [1:0][2:0]            commit_s1;
  logic [1:0]                 trap_s1;
  logic [1:0][HALF-1:0]       first_s1;
  logic [1:0][2:0]            lead_count_s1;
  logic [1:0][HALF-1:0]       lead_bits_s1;
  logic [1:0][2:0]            trail_count_s1;
  logic [1:0][HALF-1:0]       trail_bits_s1;
  logic [1:0][HALF-1:1][1:0]  segment_count_s1;
  logic [1:0][HALF-1:1][2:0]  segment_bits_s1;

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [2:0]                 commit_next;
    logic                       trap_next;
    logic [HALF-1:0]            first_next;
    logic [2:0]                 lead_count_next;
    logic [HALF-1:0]            lead_bits_next;
    logic [2:0]                 run_count;
    logic [HALF-1:0]            run_bits;
    logic                       seen;
    logic [2:0]                 commit_q;
    logic                       trap_q;
    logic [HALF-1:0]            first_q;
    logic [2:0]                 lead_count_q;
    logic [HALF-1:0]            lead_bits_q;
    logic [2:0]                 trail_count_q;
    logic [HALF-1:0]            trail_bits_q;

    always_comb begin
      commit_next = '0;
      trap_next = 1'b0;
      run_count = '0;
      run_bits = '0;
      seen = 1'b0;
      lead_count_next = '0;
      lead_bits_next = '0;
      for (int j = 0; j < HALF; j++) begin
        commit_next = commit_next + {2'b0, valid_s0[HALF*h+j]};
        trap_next = trap_next | trap_s0[HALF*h+j];
        first_next[j] = waypoint_s0[HALF*h+j] & ~seen;
        if (first_next[j]) begin
          lead_count_next = run_count;
          lead_bits_next = run_bits;
        end
        if (waypoint_s0[HALF*h+j]) begin
          seen = 1'b1;
          run_count = '0;
          run_bits = '0;
        end else if (atom_s0[HALF*h+j]) begin
          run_bits = run_bits | (HALF'(taken_atom_s0[HALF*h+j]) << run_count);
          run_count = run_count + 3'd1;
        end
      end
      if (!seen) begin
        lead_count_next = run_count;
        lead_bits_next = run_bits;
      end
    end

    always_ff @(posedge clk) begin
      commit_q <= commit_next;
      trap_q <= trap_next;
      first_q <= first_next;
      lead_count_q <= lead_count_next;
      lead_bits_q <= lead_bits_next;
      trail_count_q <= run_count;
      trail_bits_q <= run_bits;
    end

    assign commit_s1[h] = commit_q;
    assign trap_s1[h] = trap_q;
    assign first_s1[h] = first_q;
    assign lead_count_s1[h] = lead_count_q;
    assign lead_bits_s1[h] = lead_bits_q;
    assign trail_count_s1[h] = trail_count_q;
    assign trail_bits_s1[h] = trail_bits_q;

    // Lane j of a half has at most j atoms ahead of it in the half.
    for (genvar j = 1; j < HALF; j++) begin : g_segment
      localparam int COUNT_WIDTH = (j < 2) ? 1 : 2;
      logic [COUNT_WIDTH-1:0] count_next;
      logic [j-1:0]           bits_next;
      logic [COUNT_WIDTH-1:0] count_q;
      logic [j-1:0]           bits_q;

      always_comb begin
        count_next = '0;
        bits_next = '0;
        for (int m = 0; m < j; m++) begin
          if (waypoint_s0[HALF*h+m]) begin
            count_next = '0;
            bits_next = '0;
          end else if (atom_s0[HALF*h+m]) begin
            bits_next = bits_next | (j'(taken_atom_s0[HALF*h+m]) << count_next);
            count_next = count_next + 1'b1;
          end
        end
      end

      always_ff @(posedge clk) begin
        count_q <= count_next;
        bits_q <= bits_next;
      end

      assign segment_count_s1[h][j] = 2'(count_q);
      assign segment_bits_s1[h][j] = 3'(bits_q);
    end
  end

  // HALF JOIN
  // The joined segment runs from the last waypoint of the low half to the first waypoint of the high half.
  logic       low_waypoint;
  logic       high_waypoint;
  logic [3:0] joined_count;
  logic [7:0] joined_bits;

  assign low_waypoint = |waypoint_s1[HALF-1:0];
  assign high_waypoint = |waypoint_s1[LANES-1:HALF];
  assign joined_count = {1'b0, trail_count_s1[0]} + {1'b0, lead_count_s1[1]};
  assign joined_bits = {4'b0, trail_bits_s1[0]} | ({4'b0, lead_bits_s1[1]} << trail_count_s1[0]);

  // S2 TRANSPORT REGISTERS
  always_ff @(posedge clk) begin
    commit_count <= {1'b0, commit_s1[0]} + {1'b0, commit_s1[1]};
    record_trap <= |trap_s1;
    record_waypoint <= low_waypoint | high_waypoint;
    waypoint_mask <= waypoint_s1;
    first_waypoint <= {first_s1[1] & {HALF{~low_waypoint}}, first_s1[0]};
    if (low_waypoint) begin
      head_count <= {1'b0, lead_count_s1[0]};
      head_bits <= {4'b0, lead_bits_s1[0]};
    end else begin
      head_count <= joined_count;
      head_bits <= joined_bits;
    end
    if (high_waypoint) begin
      tail_count <= trail_count_s1[1];
      tail_bits <= {3'b0, trail_bits_s1[1]};
    end else begin
      tail_count <= joined_count[2:0];
      tail_bits <= joined_bits[6:0];
    end
  end

  // Lane 0 never closes atoms for a later waypoint, and lane i has at most i atoms ahead of it.
  assign segment_count[0] = '0;
  assign segment_bits[0] = '0;

  for (genvar i = 1; i < LANES; i++) begin : g_segment
    localparam int COUNT_WIDTH = (i < 2) ? 1 : (i < 4) ? 2 : 3;
    logic [COUNT_WIDTH-1:0] count_next;
    logic [i-1:0]           bits_next;
    logic [COUNT_WIDTH-1:0] count_q;
    logic [i-1:0]           bits_q;

    if (i < HALF) begin : g_low
      assign count_next = segment_count_s1[0][i][COUNT_WIDTH-1:0];
      assign bits_next = segment_bits_s1[0][i][i-1:0];
    end else if (i == HALF) begin : g_border
      assign count_next = joined_count[COUNT_WIDTH-1:0];
      assign bits_next = joined_bits[i-1:0];
    end else begin : g_high
      assign count_next = first_s1[1][i-HALF] ? joined_count[COUNT_WIDTH-1:0]
                                              : COUNT_WIDTH'(segment_count_s1[1][i-HALF]);
      assign bits_next = first_s1[1][i-HALF] ? joined_bits[i-1:0]
                                             : i'(segment_bits_s1[1][i-HALF]);
    end

    always_ff @(posedge clk) begin
      count_q <= count_next;
      bits_q <= bits_next;
    end

    assign segment_count[i] = 3'(count_q);
    assign segment_bits[i] = 7'(bits_q);
  end

endmodule
