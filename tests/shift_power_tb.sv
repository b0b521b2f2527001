// ============================================================================
// shift_power_tb.sv                Scan shift activity for shift-mode power
// ============================================================================

`timescale 1ns/1ps

module trf_shift_tb;

  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam int  RESET_CYCLES    = 8;
  localparam int  ENABLE_CYCLES   = 2;
  // Longer than the longest chain (1,917 flops in release 2.1), so that the
  // shifted data has reached every flop when the window opens
  localparam int  FILL_CYCLES     = 2000;
  localparam int  WINDOW_CYCLES   = 400;
  localparam int  CHAINS          = 8;

  // ==========================================================================
  // Design
  // ==========================================================================
  // Functional inputs rest at 0 and the domain is on, so that the shift
  // alone moves the flops.
  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         fill_valid = 1'b0;
  logic         fill_ready;
  logic [1:0]   fill_kind = '0;
  logic         fill_last = 1'b0;
  logic [255:0] fill_data = '0;
  logic         dec_valid;
  logic         dec_ready = 1'b0;
  logic [127:0] dec_data;
  logic         reg_req = 1'b0;
  logic         reg_ack;
  logic         reg_write = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;
  logic         ca_clamp = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  trf dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .fill_valid (fill_valid),
    .fill_ready (fill_ready),
    .fill_kind  (fill_kind),
    .fill_last  (fill_last),
    .fill_data  (fill_data),
    .dec_valid  (dec_valid),
    .dec_ready  (dec_ready),
    .dec_data   (dec_data),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .ca_clamp   (ca_clamp),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // Both clocks share their edges at the shift period, whatever +period_ns
  // asks for, since the shift mode times both at 10 ns.
  initial begin
    forever begin
      #(SHIFT_PERIOD_NS / 2);
      clk     = 1'b1;
      reg_clk = 1'b1;
      #(SHIFT_PERIOD_NS / 2);
      clk     = 1'b0;
      reg_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Shift data
  // ==========================================================================
  // flush:  0101... on every scan input, so that every flop toggles at every
  //         shift edge
  // random: an independent bit on every input at every edge, x^23 + x^18 + 1
  // +scan_en_held keeps scan_en at 0, as a netlist simulation that holds the
  // inserted scan ports would.
  string     test_name;
  bit        scan_en_held;
  bit [22:0] generator [CHAINS];

  function automatic bit [22:0] next_state(input bit [22:0] state);
    return {state[21:0], state[22] ^ state[17]};
  endfunction

  function automatic logic [7:0] shift_bits(input int k);
    logic [7:0] bits;
    for (int c = 0; c < CHAINS; c++) begin
      if (test_name == "flush") begin
        bits[c] = k[0];
      end else begin
        generator[c] = next_state(generator[c]);
        bits[c] = generator[c][0];
      end
    end
    return bits;
  endfunction

  // ==========================================================================
  // Toggles at the scan outputs
  // ==========================================================================
  // scan_out is sampled on each falling edge. A chain whose flops toggle at
  // every edge toggles its output at every sample.
  bit         counting = 1'b0;
  logic [7:0] previous_out;
  int         samples;
  int         toggles [CHAINS];
  int         unknown [CHAINS];

  always @(negedge clk) begin
    if (counting) begin
      samples++;
      for (int c = 0; c < CHAINS; c++) begin
        if ($isunknown(scan_out[c]))
          unknown[c]++;
        else if (scan_out[c] !== previous_out[c])
          toggles[c]++;
      end
    end
    previous_out = scan_out;
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  real from_ns;
  real to_ns;
  int  fewest;

  initial begin
    test_name = "flush";
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if (test_name != "flush" && test_name != "random") begin
      $display("BENCH FAIL unknown run %s", test_name);
      $error("unknown run");
      $finish;
    end
    scan_en_held = $test$plusargs("scan_en_held");
    for (int c = 0; c < CHAINS; c++)
      generator[c] = 23'h2A_5A5A ^ (23'h13_579B * (c + 1));
    samples = 0;
    for (int c = 0; c < CHAINS; c++) begin
      toggles[c] = 0;
      unknown[c] = 0;
    end
    $display("run %s, shift period %0.1f ns on clk and reg_clk%s", test_name, SHIFT_PERIOD_NS,
             scan_en_held ? ", scan_en held at 0" : "");

    // Resets asserted with the clocks running, then released between edges
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    repeat (ENABLE_CYCLES) @(negedge clk);
    scan_en = !scan_en_held;

    // Fill every chain, then count the window. Data moves on the falling
    // edge, half a period before the shift edge that takes it.
    for (int k = 0; k < FILL_CYCLES + WINDOW_CYCLES; k++) begin
      if (k == FILL_CYCLES) begin
        from_ns  = $realtime;
        counting = 1'b1;
      end
      scan_in = shift_bits(k);
      @(negedge clk);
    end
    counting = 1'b0;
    to_ns    = $realtime;

    fewest = samples;
    for (int c = 0; c < CHAINS; c++) begin
      $display("SHIFT scan_out[%0d] toggled at %0d of %0d samples, %0d unknown", c, toggles[c], samples, unknown[c]);
      if (toggles[c] < fewest)
        fewest = toggles[c];
    end
    $display("FIGURE shift_from_ns %0d", longint'(from_ns));
    $display("FIGURE shift_to_ns %0d", longint'(to_ns));
    $display("FIGURE shift_toggle_pct %0d", samples == 0 ? 0 : 100 * fewest / samples);
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #((RESET_CYCLES + ENABLE_CYCLES + FILL_CYCLES + WINDOW_CYCLES + 20) * SHIFT_PERIOD_NS);
    $display("BENCH FAIL time limit reached");
    $error("time limit reached");
    $finish;
  end

endmodule
