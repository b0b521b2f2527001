// ============================================================================
// xreset_tb.sv                     Four-state reset check of trf
// ============================================================================

`timescale 1ns/1ps

module xreset_tb;

  localparam int          RESET_CYCLES   = 200;
  localparam int          READY_LIMIT    = 200;
  localparam int          ACK_LIMIT      = 100;
  localparam logic [31:0] ID_VALUE       = 32'h5452_4601;
  localparam int          ADDRESS_ID     = 12'h000;
  localparam int          ADDRESS_STATUS = 12'h001;

  // ==========================================================================
  // Design
  // ==========================================================================
  // Data inputs are left unknown whenever they are not in use, so that no
  // control output can depend on them.
  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         reg_rst_n = 1'b1;
  logic         fill_valid = 1'b0;
  logic         fill_ready;
  logic [1:0]   fill_kind = 'x;
  logic         fill_last = 'x;
  logic [255:0] fill_data = 'x;
  logic         dec_valid;
  logic         dec_ready = 1'b1;
  logic [127:0] dec_data;
  logic         reg_req = 1'b0;
  logic         reg_ack;
  logic         reg_write = 'x;
  logic [11:0]  reg_addr = 'x;
  logic [31:0]  reg_wdata = 'x;
  logic [31:0]  reg_rdata;
  logic         ca_clamp = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = 'x;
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
  // reg_clk starts at an offset so that no edge of it meets an edge of clk
  initial begin
    forever begin
      #0.556 clk = 1'b1;
      #0.555 clk = 1'b0;
    end
  end

  initial begin
    #3.7;
    forever #5.0 reg_clk = ~reg_clk;
  end

  // ==========================================================================
  // Reporting
  // ==========================================================================
  int errors;

  task automatic fail(input string text);
    errors++;
    $display("XRESET FAIL at %0.3f ns: %s", $realtime, text);
    if (errors >= 20) begin
      finish_run();
    end
  endtask

  task automatic finish_run();
    if (errors != 0) begin
      $error("%0d errors", errors);
    end else begin
      $display("XRESET PASS");
    end
    $finish;
  endtask

  // ==========================================================================
  // Output checks
  // ==========================================================================
  // Outputs are sampled on the falling edge of clk, half a cycle away from
  // every edge that moves them.
  bit expect_reset_values;
  bit expect_known;

  always @(negedge clk) begin
    if (expect_reset_values) begin
      if (fill_ready !== 1'b0) fail($sformatf("fill_ready is %b in reset", fill_ready));
      if (dec_valid !== 1'b0)  fail($sformatf("dec_valid is %b in reset", dec_valid));
      if (reg_ack !== 1'b0)    fail($sformatf("reg_ack is %b in reset", reg_ack));
    end
    if (expect_known) begin
      if ($isunknown(fill_ready)) fail("fill_ready is unknown");
      if ($isunknown(dec_valid))  fail("dec_valid is unknown");
      if ($isunknown(reg_ack))    fail("reg_ack is unknown");
      if (dec_valid === 1'b1 && $isunknown(dec_data)) fail("dec_data is unknown while dec_valid is 1");
      if (reg_ack === 1'b1 && $isunknown(reg_rdata))  fail("reg_rdata is unknown while reg_ack is 1");
    end
  end

  // ==========================================================================
  // Register read
  // ==========================================================================
  task automatic register_read(input int address, output logic [31:0] data);
    int waited;

    @(negedge reg_clk);
    reg_write = 1'b0;
    reg_addr  = address[11:0];
    reg_wdata = '0;
    @(negedge reg_clk);
    reg_req = 1'b1;
    waited  = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge reg_clk);
      waited++;
      if (waited == ACK_LIMIT) begin
        fail($sformatf("no reg_ack for the read of 0x%03h", address));
        data = 'x;
        reg_req = 1'b0;
        return;
      end
    end
    data    = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
    end
    reg_addr = 'x;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  logic [31:0] value;
  int          polls;

  initial begin
    // The design's own assertions hold only once the resets have acted
    $assertoff;

    // Clocks run on the unknown state before the resets are applied
    repeat (20) @(posedge clk);

    // Both resets asserted asynchronously, between clock edges
    #0.2;
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    @(posedge clk);
    @(posedge reg_clk);
    @(negedge clk);
    expect_reset_values = 1'b1;
    expect_known        = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    $asserton;

    // Port reset released first, then the core
    @(posedge reg_clk);
    #1.3;
    reg_rst_n = 1'b1;
    repeat (3) @(posedge reg_clk);
    @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    @(negedge clk);
    expect_reset_values = 1'b0;

    // Register port and domain restart after reset
    register_read(ADDRESS_ID, value);
    if (value !== ID_VALUE) begin
      fail($sformatf("ID reads %h, expected %h", value, ID_VALUE));
    end

    polls = 0;
    do begin
      register_read(ADDRESS_STATUS, value);
      polls++;
    end while (value[0] !== 1'b1 && polls < READY_LIMIT);
    if (value[0] !== 1'b1) begin
      fail($sformatf("ca_ready not set, STATUS reads %h", value));
    end else begin
      $display("XRESET ca_ready read at %0.3f ns, STATUS %h", $realtime, value);
    end
    if (value[2] !== 1'b0) begin
      fail($sformatf("clamp register set with ca_clamp low, STATUS reads %h", value));
    end

    @(negedge clk);
    if (fill_ready !== 1'b1) begin
      fail($sformatf("fill_ready is %b with the block ready for a header", fill_ready));
    end
    if (dec_valid !== 1'b0) begin
      fail($sformatf("dec_valid is %b with no record sent", dec_valid));
    end

    repeat (50) @(posedge clk);
    finish_run();
  end

  initial begin
    #100000;
    fail("time limit reached");
    finish_run();
  end

endmodule
