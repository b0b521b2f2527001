// ============================================================================
// pattern_protocol.svh             Protocol and compares of the pattern bench
// ============================================================================
// Pasted into the module that dft/pattern_bench.py writes, after the design,
// the data vectors and the load, input and output tasks.

  // ==========================================================================
  // Protocol
  // ==========================================================================
  // Two load pulses, so that a reset synchronizer cleared by the previous
  // pattern is released again before the capture, as it is in the first
  // two cycles of a serial load.
  localparam int LOAD_PULSES     = 2;
  localparam int RESET_CYCLES    = 8;
  localparam int RELEASE_CYCLES  = 16;
  localparam int REPORT_LIMIT    = 20;
  localparam int INJECT_LIMIT    = 3;
  localparam string PREFIX       = INJECT ? "INJECT" : "PATTERNS";

  // Inputs at 0 ns, strobe at 2 ns, clock high from 4 ns to 9 ns
  task automatic cycle(input bit pulse_clk, input bit pulse_reg_clk);
    #4;
    clk     = pulse_clk;
    reg_clk = pulse_reg_clk;
    #5;
    clk     = 1'b0;
    reg_clk = 1'b0;
    #1;
  endtask

  task automatic set_up();
    clk       = 1'b0;
    reg_clk   = 1'b0;
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    scan_en   = 1'b0;
    scan_in   = '0;
    pi        = '0;
    apply_pi();
    repeat (RESET_CYCLES) cycle(1'b1, 1'b1);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    repeat (RELEASE_CYCLES) cycle(1'b1, 1'b1);
  endtask

  // ==========================================================================
  // One pattern
  // ==========================================================================
  logic [OUTPUTS-1:0] po_value, po_care, po_seen;
  logic [FLOPS-1:0]   unload_value, unload_care;
  int                 number, on_reg_clk, reset_code, gate_code, clamp_code;
  int                 errors, compared, patterns_run, shown, select, headers;
  string              flop_names [FLOPS];
  string              output_names [OUTPUTS];

  task automatic mismatch(input string what, input logic expected, input logic got);
    shown++;
    if (INJECT && select != 0) begin
      if (shown <= INJECT_LIMIT) begin
        $display("INJECT diff fault %0d pattern %0d %s expected %b got %b", select, number, what, expected, got);
      end
    end else if (shown <= REPORT_LIMIT) begin
      $display("%s FAIL pattern %0d %s expected %b got %b", PREFIX, number, what, expected, got);
    end
  endtask

  int   dump;
  logic gate_before, clamp_before;

  task automatic run_pattern(output int wrong);
    logic [OUTPUTS-1:0] po_diff;
    logic [FLOPS-1:0]   flop_diff;

    wrong     = 0;
    scan_en   = 1'b1;
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    force_load();
    repeat (LOAD_PULSES) cycle(1'b1, 1'b1);
    release_load();

    apply_pi();
    scan_en = 1'b0;
    if (reset_code == 1) rst_n = 1'b0;
    if (reset_code == 2) reg_rst_n = 1'b0;

    #2;
    gate_before  = gate_seen;
    clamp_before = clamp_seen;
    if (gate_code != 2) begin
      headers++;
      if (gate_seen !== gate_code[0]) begin
        wrong++;
        mismatch("clock gate enable (field gate)", gate_code[0], gate_seen);
      end
    end
    if (clamp_code != 2) begin
      headers++;
      if (clamp_seen !== clamp_code[0]) begin
        wrong++;
        mismatch("clamp enable (field clamp)", clamp_code[0], clamp_seen);
      end
    end
    po_seen = po;
    po_diff = (po ^ po_value) & po_care;
    if (po_diff !== '0) begin
      for (int i = 0; i < OUTPUTS; i++) begin
        if (po_diff[i] !== 1'b0) begin
          wrong++;
          mismatch({"output ", output_names[i]}, po_value[i], po[i]);
        end
      end
    end
    compared += $countones(po_care);

    #2;
    if (on_reg_clk) reg_clk = 1'b1;
    else            clk     = 1'b1;
    #5;
    clk     = 1'b0;
    reg_clk = 1'b0;
    #1;
    sample_qn();
    flop_diff = (qn ^ unload_value) & unload_care;
    if (flop_diff !== '0) begin
      for (int j = 0; j < FLOPS; j++) begin
        if (flop_diff[j] !== 1'b0) begin
          wrong++;
          mismatch({"flop ", flop_names[j]}, unload_value[j], qn[j]);
        end
      end
    end
    compared += $countones(unload_care);
    if (DUMP) $fdisplay(dump, "observed %0d %b %b %b %b", number, po_seen, qn, gate_before, clamp_before);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  // A run starts from the set-up sequence. In the injection bench each run
  // selects one fault, and run 0 is the fault-free machine.
  initial begin
    int    data, names, status, count, wrong, run_wrong, first_failing, runs, detected;
    string keyword, label, folder, names_folder;

    // The flop and output names stay beside the bench, and the pattern data
    // may be a shard of its own, so each folder can be given at run time.
    if (!$value$plusargs("data=%s", folder)) folder = DATA;
    if (!$value$plusargs("names=%s", names_folder)) names_folder = DATA;
    if (DUMP) dump = $fopen({folder, "/observed.txt"}, "w");
    names = $fopen({names_folder, "/flops.txt"}, "r");
    data  = $fopen({folder, "/patterns.dat"}, "r");
    if (names == 0 || data == 0) begin
      $display("%s FAIL cannot open the data files in %s", PREFIX, folder);
      $error("no data");
      $finish;
    end
    for (int j = 0; j < FLOPS; j++) status = $fscanf(names, "%s\n", flop_names[j]);
    $fclose(names);
    names = $fopen({names_folder, "/outputs.txt"}, "r");
    for (int i = 0; i < OUTPUTS; i++) status = $fscanf(names, "%s\n", output_names[i]);
    $fclose(names);

    forever begin
      status = $fscanf(data, "%s %d %d %s\n", keyword, select, count, label);
      if (status != 4 || keyword != "run") break;
      // @fault_select@
      runs++;
      set_up();
      run_wrong     = 0;
      first_failing = -1;
      shown         = 0;
      for (int k = 0; k < count; k++) begin
        status = $fscanf(data, "%s %d %d %d %d %d %b %b %b %b %b %b\n", keyword, number, on_reg_clk, reset_code,
                         gate_code, clamp_code, load_qn, pi, po_value, po_care, unload_value, unload_care);
        if (status != 12 || keyword != "pattern") begin
          $display("%s FAIL unreadable pattern line in run %0d", PREFIX, runs);
          errors++;
          break;
        end
        run_pattern(wrong);
        patterns_run++;
        run_wrong += wrong;
        if (wrong != 0 && first_failing < 0) first_failing = number;
      end
      if (INJECT && select != 0) begin
        if (run_wrong == 0) begin
          errors++;
          $display("INJECT FAIL fault %0d %s not detected by its %0d patterns", select, label, count);
        end else begin
          detected++;
          $display("INJECT fault %0d %s detected by pattern %0d, %0d bits differ", select, label, first_failing, run_wrong);
        end
      end else begin
        errors += run_wrong;
      end
    end
    if (keyword != "done") begin
      $display("%s FAIL the data file ends early", PREFIX);
      errors++;
    end

    if (patterns_run == 0) begin
      $display("%s FAIL no pattern ran", PREFIX);
      errors++;
    end
    if (errors != 0) begin
      $display("%s FAIL %0d errors in %0d patterns", PREFIX, errors, patterns_run);
      $error("%0d errors", errors);
    end else if (INJECT) begin
      $display("INJECT PASS %0d faults detected, fault-free run clean, %0d patterns run", detected, patterns_run);
    end else begin
      $display("PATTERNS gate and clamp fields: %0d compared with the enables", headers);
      $display("PATTERNS PASS %0d patterns, %0d bits compared", patterns_run, compared);
    end
    $finish;
  end

  initial begin
    #(TIME_LIMIT_NS);
    $display("%s FAIL time limit reached", PREFIX);
    $error("time limit");
    $finish;
  end
