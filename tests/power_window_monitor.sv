// ============================================================================
// power_window_monitor.sv          Full-refine activity in the power window
// ============================================================================

`timescale 1ns/1ps

module power_window_monitor;

  localparam int LANES           = trf_pkg::LANES;
  localparam int OP_POWER_WINDOW = 22;

  // ==========================================================================
  // Probes
  // ==========================================================================
  // A lane evaluates in a cycle when its first stage takes a row half.
  wire              clk        = trf_tb.dut.clk;
  wire              fill_valid = trf_tb.dut.fill_valid;
  wire              fill_ready = trf_tb.dut.fill_ready;
  wire [LANES-1:0]  evaluating;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign evaluating[lane] = trf_tb.dut.u_ca.g_lane[lane].u_lane.pass_valid[0];
  end

  // ==========================================================================
  // Cycle record
  // ==========================================================================
  typedef struct {
    real         time_ns;
    logic [1:0]  lanes;
    logic        beat;
  } sample_t;

  sample_t samples [$];
  real     shift_ns;

  initial begin
    shift_ns = 0.0;
    if ($value$plusargs("power_window_shift_ns=%f", shift_ns)) begin
    end
  end

  always @(posedge clk) begin
    sample_t entry;
    entry.time_ns = $realtime;
    entry.lanes   = 2'(evaluating);
    entry.beat    = fill_valid && fill_ready;
    samples.push_back(entry);
  end

  // ==========================================================================
  // Window and result
  // ==========================================================================
  // The window is the one that the bench prints: its script names the
  // records, and the figures are whole nanoseconds.
  final begin
    int     step;
    longint from_ns;
    longint to_ns;
    real    first_ns;
    real    last_ns;
    int     cycles;
    int     idle_lanes [2];
    int     idle_fill;
    int     short_cycles;
    bit     full;
    bit     passed;

    passed = 1'b0;

    step = -1;
    for (int p = 0; p < trf_tb.op_count; p++) begin
      if (trf_tb.op_code[p] == OP_POWER_WINDOW)
        step = p;
    end

    if (step < 0 || trf_tb.script_position < step) begin
      $display("POWER WINDOW FAIL the run printed no power window");
    end else begin
      from_ns = longint'(trf_tb.first_time[trf_tb.op_a[step]]);
      to_ns   = longint'(trf_tb.last_time[trf_tb.op_b[step]]);
      $display("POWER WINDOW printed from %0d to %0d ns", from_ns, to_ns);
      first_ns = real'(from_ns) + shift_ns;
      last_ns  = real'(to_ns) + shift_ns;
      if (shift_ns != 0.0)
        $display("POWER WINDOW checked from %0.3f to %0.3f ns, shifted by %0.3f ns", first_ns, last_ns, shift_ns);

      cycles        = 0;
      idle_lanes[0] = 0;
      idle_lanes[1] = 0;
      idle_fill     = 0;
      short_cycles  = 0;
      foreach (samples[i]) begin
        if (samples[i].time_ns >= first_ns && samples[i].time_ns <= last_ns) begin
          cycles++;
          for (int lane = 0; lane < 2; lane++) begin
            if (lane < LANES && samples[i].lanes[lane] !== 1'b1)
              idle_lanes[lane]++;
          end
          if (samples[i].beat !== 1'b1)
            idle_fill++;
          full = samples[i].lanes[LANES-1:0] === {LANES{1'b1}} && samples[i].beat === 1'b1;
          if (!full) begin
            short_cycles++;
            if (short_cycles <= 10)
              $display("POWER WINDOW edge at %0.3f ns: lanes evaluating %b, fill beat %b",
                       samples[i].time_ns, samples[i].lanes[LANES-1:0], samples[i].beat);
          end
        end
      end

      $display("POWER WINDOW %0d cycles, lane 0 idle in %0d, lane 1 idle in %0d, no fill beat in %0d",
               cycles, idle_lanes[0], idle_lanes[1], idle_fill);
      if (LANES != 2)
        $display("POWER WINDOW FAIL built with %0d lanes, the derivative has 2", LANES);
      else if (cycles == 0)
        $display("POWER WINDOW FAIL no clk edge in the window");
      else if (short_cycles != 0)
        $display("POWER WINDOW FAIL %0d of %0d cycles without both lanes evaluating and a fill beat",
                 short_cycles, cycles);
      else
        passed = 1'b1;
    end

    if (passed)
      $display("POWER WINDOW PASS");
    else
      $error("power window check failed");
  end

endmodule

bind trf_tb power_window_monitor u_power_window ();
