// ============================================================================
// reuse_window_monitor.sv          Reuse-only power window of the reuse run
// ============================================================================

`timescale 1ns/1ps

module reuse_window_monitor;

  localparam int KIND_HDR     = 0;
  localparam int KIND_COEF    = 1;
  localparam int OP_FILL      = 1;
  localparam int OP_FILL_MODE = 16;
  localparam int REPORT_LIMIT = 10;

  // ==========================================================================
  // Window from the case tables
  // ==========================================================================
  // The window is the longest unbroken series of FILL steps at a fill rate
  // of 100% whose records all belong to reuse CTUs. It runs from the first
  // beat of its first record to the last beat of its last record.
  // +reuse_window_shift=N moves its start by N records, for the fault case.
  // +reuse_window_test names the run that it judges, reuse by default.
  string test_filter = "reuse";
  int    first_record = -1;
  int    last_record  = -1;
  bit    active;
  bit    evaluated = 1'b0;

  initial begin
    active = 1'b0;
    if ($value$plusargs("reuse_window_test=%s", test_filter)) begin
    end
    // The bench loads its tables at time 0; read them one step later.
    #1;
    active = trf_tb.test_name == test_filter;
    if (active) begin
      find_window();
    end
  end

  task automatic find_window();
    int mode;
    int start;
    int length;
    int best;
    int shift;

    mode   = 100;
    start  = -1;
    length = 0;
    best   = 0;
    for (int p = 0; p <= trf_tb.op_count; p++) begin
      bit reuse_step;
      reuse_step = 1'b0;
      if (p < trf_tb.op_count && trf_tb.op_code[p] == OP_FILL && mode >= 100)
        reuse_step = trf_tb.ctu_reuse[trf_tb.rec_ctu[trf_tb.op_a[p]]] != 0;
      if (reuse_step) begin
        if (length == 0)
          start = p;
        length++;
      end else begin
        if (length > best) begin
          best         = length;
          first_record = trf_tb.op_a[start];
          last_record  = trf_tb.op_a[start + length - 1];
        end
        length = 0;
      end
      if (p < trf_tb.op_count && trf_tb.op_code[p] == OP_FILL_MODE)
        mode = trf_tb.op_a[p];
    end

    if (best > 0 && $value$plusargs("reuse_window_shift=%d", shift)) begin
      $display("REUSE WINDOW start moved by %0d records from record %0d", shift, first_record);
      first_record += shift;
    end
    if (best > 0)
      $display("REUSE WINDOW records %0d to %0d, CTUs %0d to %0d", first_record, last_record,
               trf_tb.rec_ctu[first_record], trf_tb.rec_ctu[last_record]);
  endtask

  // ==========================================================================
  // Cycle record
  // ==========================================================================
  // Ports are sampled at each clk edge, before the bench moves them, as the
  // bench's own monitor reads them.
  typedef struct {
    real  time_ns;
    logic valid;
    logic ready;
    logic clamp;
    logic header;
  } sample_t;

  sample_t samples [$];

  always @(posedge trf_tb.clk) begin
    sample_t entry;
    if (active && !evaluated) begin
      entry.time_ns = $realtime;
      entry.valid   = trf_tb.fill_valid;
      entry.ready   = trf_tb.fill_ready;
      entry.clamp   = trf_tb.ca_clamp;
      entry.header  = trf_tb.fill_kind == 2'(KIND_HDR);
      samples.push_back(entry);
    end
  end

  // ==========================================================================
  // Check and figures
  // ==========================================================================
  // Judged on the falling edge after the last beat of the window, while the
  // run goes on, so that a failure fails the run before the bench's pass
  // line.
  always @(negedge trf_tb.clk) begin
    if (active && !evaluated && last_record >= 0 && first_record >= 0
        && trf_tb.beats_accepted[last_record] == trf_tb.rec_beats[last_record])
      judge();
  end

  final begin
    if (active && !evaluated) begin
      if (last_record < 0)
        $display("REUSE WINDOW FAIL the case has no reuse CTU filled at 100%%");
      else
        $display("REUSE WINDOW FAIL the run ended before the window's last beat");
      $error("reuse window check failed");
    end
  end

  task automatic judge();
    real    from_ns;
    real    to_ns;
    int     cycles;
    int     beats;
    int     expected_beats;
    int     idle;
    int     unclamped;
    int     held;
    int     held_coef;
    int     wrong_records;
    int     previous_ctu;

    evaluated = 1'b1;
    from_ns   = trf_tb.first_time[first_record];
    to_ns     = trf_tb.last_time[last_record];

    // Records of the window: reuse CTUs in order, header and coefficients only
    wrong_records  = 0;
    expected_beats = 0;
    previous_ctu   = trf_tb.rec_ctu[first_record] - 1;
    for (int r = first_record; r <= last_record; r++) begin
      int ctu;
      ctu = trf_tb.rec_ctu[r];
      expected_beats += trf_tb.rec_beats[r];
      if (trf_tb.ctu_reuse[ctu] == 0 || (trf_tb.rec_kind[r] != KIND_HDR && trf_tb.rec_kind[r] != KIND_COEF)
          || ctu < previous_ctu || ctu > previous_ctu + 1) begin
        wrong_records++;
        if (wrong_records <= REPORT_LIMIT)
          $display("REUSE WINDOW record %0d: kind %0d of CTU %0d, reuse %0d, after CTU %0d", r,
                   trf_tb.rec_kind[r], ctu, trf_tb.ctu_reuse[ctu], previous_ctu);
      end
      previous_ctu = ctu;
    end

    // Every cycle offers a beat. The design holds header beats for its seed
    // spacing, and takes every coefficient beat at once.
    cycles    = 0;
    beats     = 0;
    idle      = 0;
    held      = 0;
    held_coef = 0;
    unclamped = 0;
    foreach (samples[i]) begin
      if (samples[i].time_ns >= from_ns && samples[i].time_ns <= to_ns) begin
        cycles++;
        if (samples[i].valid === 1'b1 && samples[i].ready === 1'b1)
          beats++;
        else if (samples[i].valid === 1'b1) begin
          held++;
          if (samples[i].header !== 1'b1) begin
            held_coef++;
            if (held_coef <= REPORT_LIMIT)
              $display("REUSE WINDOW edge at %0.3f ns holds a coefficient beat", samples[i].time_ns);
          end
        end else begin
          idle++;
          if (idle <= REPORT_LIMIT)
            $display("REUSE WINDOW edge at %0.3f ns offers no fill beat", samples[i].time_ns);
        end
        if (samples[i].clamp !== 1'b1)
          unclamped++;
      end
    end
    samples.delete();

    $display("REUSE WINDOW from %0.3f to %0.3f ns: %0d cycles, %0d CTUs, %0d beats taken, %0d header beats held, %0d other beats held, %0d offered none, %0d unclamped",
             from_ns, to_ns, cycles, trf_tb.rec_ctu[last_record] - trf_tb.rec_ctu[first_record] + 1,
             beats, held - held_coef, held_coef, idle, unclamped);
    // Whole nanoseconds outside the first and last edge, so that no edge of
    // the window is lost to rounding
    $display("FIGURE reuse_from_ns %0d", longint'($floor(from_ns)));
    $display("FIGURE reuse_to_ns %0d", longint'($ceil(to_ns)));

    if (cycles == 0)
      fail("no clk edge in the window");
    else if (wrong_records != 0)
      fail($sformatf("%0d records of the window are not the header or coefficients of the next reuse CTU", wrong_records));
    else if (beats != expected_beats)
      fail($sformatf("%0d beats taken, the window's records hold %0d", beats, expected_beats));
    else if (idle != 0)
      fail($sformatf("%0d of %0d cycles offer no fill beat", idle, cycles));
    else if (held_coef != 0)
      fail($sformatf("%0d of %0d cycles hold a coefficient beat", held_coef, cycles));
    else if (unclamped != 0)
      fail($sformatf("ca_clamp low in %0d of %0d cycles", unclamped, cycles));
    else
      $display("REUSE WINDOW PASS");
  endtask

  task automatic fail(input string text);
    $display("REUSE WINDOW FAIL %s", text);
    $error("reuse window check failed");
  endtask

endmodule

bind trf_tb reuse_window_monitor u_reuse_window ();
