// ============================================================================
// scan_shift_tb.sv                 Shift through every scan chain of trf
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  import scan_chains::*;

  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam int  RESET_CYCLES    = 8;
  localparam int  PATTERN_TAIL    = 256;
  localparam int  PASS_CYCLES     = LONGEST_CHAIN + PATTERN_TAIL;
  localparam int  TOTAL_CYCLES    = 2 * PASS_CYCLES;
  localparam int  REPORT_LIMIT    = 4;

  // ==========================================================================
  // Design
  // ==========================================================================
  // Functional inputs stay unknown, since the scan data input of every flop
  // is selected in shift.
  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         fill_valid = 'x;
  logic         fill_ready;
  logic [1:0]   fill_kind = 'x;
  logic         fill_last = 'x;
  logic [255:0] fill_data = 'x;
  logic         dec_valid;
  logic         dec_ready = 'x;
  logic [127:0] dec_data;
  logic         reg_req = 'x;
  logic         reg_ack;
  logic         reg_write = 'x;
  logic [11:0]  reg_addr = 'x;
  logic [31:0]  reg_wdata = 'x;
  logic [31:0]  reg_rdata;
  logic         ca_clamp = 1'b0;
  logic         scan_en = 1'b1;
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
  // Both clocks share their edges in shift. The lockup latch that joins the
  // reg_clk flops to a clk chain then adds no cycle, so that chain is as long
  // as its flop count.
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
  // Reporting
  // ==========================================================================
  int errors;

  task automatic fail(input string text);
    errors++;
    $display("SCAN FAIL at %0.1f ns: %s", $realtime, text);
  endtask

  task automatic finish_run();
    if (errors != 0) begin
      $error("%0d errors", errors);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  endtask

  // ==========================================================================
  // Patterns
  // ==========================================================================
  // Each chain takes its own start in one x^23 + x^18 + 1 sequence, so that
  // two chains with exchanged outputs or tails are told apart even at equal
  // length. Any start but zero serves.
  bit [22:0] generator;
  bit        sent [CHAIN_COUNT][TOTAL_CYCLES];

  function automatic bit [22:0] next_state(input bit [22:0] state);
    return {state[21:0], state[22] ^ state[17]};
  endfunction

  initial begin
    for (int c = 0; c < CHAIN_COUNT; c++) begin
      generator = 23'h2A_5A5A ^ (23'h13_579B * (c + 1));
      for (int k = 0; k < TOTAL_CYCLES; k++) begin
        generator  = next_state(generator);
        sent[c][k] = generator[0];
      end
    end
  end

  // ==========================================================================
  // Shift and compare
  // ==========================================================================
  // Bit k of a pattern is set up before shift edge k and taken by the first
  // flop on that edge. A chain of length L shows it at scan_out from edge
  // k + L - 1 until the next edge, and scan_out is sampled on the falling
  // edge in between.
  int checked [CHAIN_COUNT];
  int wrong   [CHAIN_COUNT];
  int unknown [CHAIN_COUNT];

  task automatic compare(input int k);
    int source;
    bit expected;

    for (int c = 0; c < CHAIN_COUNT; c++) begin
      source = k - CHAIN_LENGTH[c] + 1;
      if (source < 0) continue;
      expected = sent[c][source] ^ CHAIN_INVERTED[c];
      checked[c]++;
      if ($isunknown(scan_out[c])) begin
        unknown[c]++;
        if (unknown[c] <= REPORT_LIMIT) begin
          fail($sformatf("scan_out[%0d] is unknown, expected %b from bit %0d of scan_in[%0d]",
                         c, expected, source, c));
        end
      end else if (scan_out[c] !== expected) begin
        wrong[c]++;
        if (wrong[c] <= REPORT_LIMIT) begin
          fail($sformatf("scan_out[%0d] is %b, expected %b from bit %0d of scan_in[%0d]",
                         c, scan_out[c], expected, source, c));
        end
      end
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    // Resets asserted with the clocks running, then released between edges
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Two passes, clamp enable low and then high. scan_en alone must keep
    // the clamps off and the domain clock running.
    for (int k = 0; k < TOTAL_CYCLES; k++) begin
      if (k == PASS_CYCLES) begin
        ca_clamp = 1'b1;
      end
      for (int c = 0; c < CHAIN_COUNT; c++) begin
        scan_in[c] = sent[c][k];
      end
      @(negedge clk);
      compare(k);
    end

    for (int c = 0; c < CHAIN_COUNT; c++) begin
      $display("SCAN chain %0d: %0d flops, %s, %0d bits checked, %0d wrong, %0d unknown",
               c, CHAIN_LENGTH[c], CHAIN_INVERTED[c] ? "inverted" : "true",
               checked[c], wrong[c], unknown[c]);
      if (checked[c] < PASS_CYCLES) begin
        fail($sformatf("only %0d bits of chain %0d checked", checked[c], c));
      end
      if (wrong[c] != 0 || unknown[c] != 0) begin
        fail($sformatf("chain %0d: %0d of %0d bits wrong, %0d unknown",
                       c, wrong[c], checked[c], unknown[c]));
      end
    end
    finish_run();
  end

  initial begin
    #((TOTAL_CYCLES + RESET_CYCLES + 10) * SHIFT_PERIOD_NS);
    fail("time limit reached");
    finish_run();
  end

endmodule
