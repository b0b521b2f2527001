// ============================================================================
// xclamp_tb.sv                     Four-state clamp check of the trf netlist
// ============================================================================

`timescale 1ns/1ps

module xclamp_tb;

  import xclamp_sizes::*;

  localparam real         CLK_PERIOD_NS   = 1.111;
  localparam int          READY_LIMIT     = 200;
  localparam int          ACK_LIMIT       = 100;
  localparam int          RECORD_LIMIT    = 40000;
  localparam int          REPORT_LIMIT    = 10;
  localparam int          EVALUATION_LEAD = 600;

  localparam int          KIND_HDR        = 0;
  localparam int          KIND_COEF       = 1;
  localparam int          KIND_SRC        = 2;
  localparam int          KIND_REF        = 3;

  localparam int          ADDRESS_STATUS  = 12'h001;
  localparam int          ADDRESS_DROPPED = 12'h004;
  localparam int          ADDRESS_CONTEXT = 12'h010;
  localparam int          ADDRESS_LAMBDA  = 12'h040;

  localparam int          QP              = 22;
  localparam int          LAMBDA          = 37;
  localparam int          DROPPED_BEATS   = 128 + 1024;

  // ==========================================================================
  // Design
  // ==========================================================================
  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         reg_rst_n = 1'b1;
  logic         fill_valid = 1'b0;
  logic         fill_ready;
  logic [1:0]   fill_kind = '0;
  logic         fill_last = 1'b0;
  logic [255:0] fill_data = '0;
  logic         dec_valid;
  logic         dec_ready = 1'b1;
  logic [127:0] dec_data;
  logic         reg_req = 1'b0;
  logic         reg_ack;
  logic         reg_write = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;
  logic         ca_clamp = 1'b1;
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

  // Flops and boundary nets of the netlist under test
  xclamp_state state ();

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial begin
    forever begin
      #0.556 clk = 1'b1;
      #0.555 clk = 1'b0;
    end
  end

  // reg_clk starts at an offset so that no edge of it meets an edge of clk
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
    $display("XCLAMP FAIL at %0.3f ns: %s", $realtime, text);
    if (errors >= 20) begin
      finish_run();
    end
  endtask

  task automatic finish_run();
    if (errors != 0) begin
      $error("%0d errors", errors);
    end else begin
      $display("XCLAMP PASS");
    end
    $finish;
  endtask

  function automatic int unknown_count(input logic [DOMAIN_STATE_COUNT-1:0] bits);
    int count = 0;
    for (int i = 0; i < DOMAIN_STATE_COUNT; i++) begin
      count += $isunknown(bits[i]);
    end
    return count;
  endfunction

  // ==========================================================================
  // Unknown checks
  // ==========================================================================
  // State and outputs are sampled on the falling edge of clk, half a cycle
  // away from the edges that move them. A bit that is still unknown from
  // power-up cannot show a leak, so a bit is held from the first time it is
  // seen known. The masks take a bit as 1 where x | ~x is 1, which is where
  // x is known.
  //
  // The flops behind the clamps are held from reset on. The rest of the VDD
  // state is held once a CTU has been evaluated, because until then VDD
  // units still pass unknowns of their own from power-up. scan_out shows the
  // last flop of each chain, so it is held only while the domain is off.
  bit                         check_after_reset;
  bit                         check_vdd;
  bit                         domain_off;
  bit [CLAMP_STATE_COUNT-1:0] clamp_known;
  bit [VDD_STATE_COUNT-1:0]   vdd_known;
  logic [159:0]               data_out;
  bit [159:0]                 data_known;
  bit [7:0]                   scan_known;

  assign data_out = {dec_data, reg_rdata};

  task automatic report_state(input string kind, input string name, input logic value);
    fail($sformatf("%s %s is %b%s", kind, name, value, domain_off ? " with the domain off" : ""));
  endtask

  always @(negedge clk) begin
    if (check_after_reset) begin
      for (int i = 0; i < CLAMP_STATE_COUNT; i++) begin
        if (clamp_known[i] && $isunknown(state.clamp_state[i])) begin
          report_state("VDD flop behind a clamp", state.clamp_state_name[i], state.clamp_state[i]);
        end
      end
      clamp_known |= state.clamp_state | ~state.clamp_state;

      if ($isunknown({fill_ready, dec_valid, reg_ack})) begin
        fail($sformatf("control output unknown: fill_ready %b dec_valid %b reg_ack %b",
                       fill_ready, dec_valid, reg_ack));
      end
      if ((dec_valid === 1'b1 && $isunknown(dec_data)) || (reg_ack === 1'b1 && $isunknown(reg_rdata)) ||
          $isunknown(data_out & data_known)) begin
        fail($sformatf("data output unknown: dec_data %h reg_rdata %h", dec_data, reg_rdata));
      end
      data_known |= data_out | ~data_out;

      if (domain_off && $isunknown(scan_out & scan_known)) begin
        fail($sformatf("scan_out is %b with the domain off", scan_out));
      end
      scan_known |= scan_out | ~scan_out;
    end

    if (check_vdd) begin
      if ($isunknown(state.vdd_state & vdd_known)) begin
        int reported;
        reported = 0;
        for (int i = 0; i < VDD_STATE_COUNT && reported < REPORT_LIMIT; i++) begin
          if (vdd_known[i] && $isunknown(state.vdd_state[i])) begin
            report_state("VDD state", state.vdd_state_name[i], state.vdd_state[i]);
            reported++;
          end
        end
      end
      vdd_known |= state.vdd_state | ~state.vdd_state;
    end
  end

  // ==========================================================================
  // Decision records
  // ==========================================================================
  // dec_ready stays 1, so each falling edge with dec_valid set shows a new
  // record, taken at the next rising edge.
  int          records;
  int          ctus_done;
  logic [5:0]  last_flags;
  logic [5:0]  ctu_flags [16];

  always @(negedge clk) begin
    if (dec_valid === 1'b1) begin
      records++;
      if (dec_data[99] === 1'b1) begin
        last_flags           = dec_data[105:100];
        ctu_flags[ctus_done] = last_flags;
        ctus_done++;
      end
    end
  end

  task automatic wait_ctus(input int count);
    int waited = 0;
    while (ctus_done < count && waited < RECORD_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (ctus_done < count) begin
      fail($sformatf("%0d of %0d CTUs decided", ctus_done, count));
    end
  endtask

  // ==========================================================================
  // Fill stream
  // ==========================================================================
  // Beat payloads come from a fixed xorshift sequence, so that every run
  // sends the same stream.
  logic [31:0] fill_random = 32'h1234_5678;

  function automatic logic [255:0] random_beat();
    logic [255:0] beat;
    for (int i = 0; i < 8; i++) begin
      fill_random = fill_random ^ (fill_random << 13);
      fill_random = fill_random ^ (fill_random >> 17);
      fill_random = fill_random ^ (fill_random << 5);
      beat[32*i +: 32] = fill_random;
    end
    return beat;
  endfunction

  // The beat is presented after a falling edge and is taken at the next
  // rising edge at which fill_ready is 1.
  task automatic send_beat(input int kind, input bit last, input logic [255:0] data);
    fill_valid = 1'b1;
    fill_kind  = kind[1:0];
    fill_last  = last;
    fill_data  = data;
    while (fill_ready !== 1'b1) begin
      @(negedge clk);
    end
    @(negedge clk);
    fill_valid = 1'b0;
    fill_kind  = '0;
    fill_last  = 1'b0;
    fill_data  = '0;
  endtask

  task automatic send_header(input int tag, input bit reload, input bit reuse);
    logic [255:0] beat = '0;

    beat[1:0]   = 2'd0;
    beat[9:2]   = 8'(tag + 3);
    beat[17:10] = 8'd2;
    beat[18]    = reload;
    beat[19]    = reuse;
    beat[35:20] = 16'h00f0;
    beat[51:36] = 16'(tag);
    send_beat(KIND_HDR, 1'b0, beat);

    // Seeds within the window, small and of both directions
    for (int seed_beat = 1; seed_beat <= 8; seed_beat++) begin
      beat = '0;
      for (int word = 0; word < 8; word++) begin
        int number = 8 * (seed_beat - 1) + word;
        beat[32*word +: 12]      = 12'((number % 7) - 3);
        beat[32*word + 12 +: 12] = 12'((number % 5) - 2);
        beat[32*word + 24]       = number[3];
      end
      send_beat(KIND_HDR, seed_beat == 8, beat);
    end
  endtask

  task automatic send_coefficients();
    logic [255:0] beat;
    for (int b = 0; b < 256; b++) begin
      beat = random_beat();
      // Coefficients kept to 8 bits of magnitude, sign extended
      for (int i = 0; i < 16; i++) begin
        beat[16*i + 8 +: 8] = {8{beat[16*i + 7]}};
      end
      send_beat(KIND_COEF, b == 255, beat);
    end
  endtask

  task automatic send_samples(input int kind, input int beats);
    for (int b = 0; b < beats; b++) begin
      send_beat(kind, b == beats - 1, random_beat());
    end
  endtask

  task automatic send_ctu(input int tag, input bit reload, input bit reuse);
    send_header(tag, reload, reuse);
    send_coefficients();
    if (!reuse) begin
      send_samples(KIND_SRC, 128);
      send_samples(KIND_REF, reload ? 1024 : 512);
    end
  endtask

  // ==========================================================================
  // Register port
  // ==========================================================================
  task automatic register_access(input bit write, input int address, input int data,
                                 output logic [31:0] result);
    int waited;

    @(negedge reg_clk);
    reg_write = write;
    reg_addr  = address[11:0];
    reg_wdata = data;
    @(negedge reg_clk);
    reg_req = 1'b1;
    waited  = 0;
    while (reg_ack !== 1'b1 && waited < ACK_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for address 0x%03h", address));
    end
    result  = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack === 1'b1) begin
      @(negedge reg_clk);
    end
    reg_write = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
  endtask

  task automatic register_read(input int address, output logic [31:0] result);
    register_access(1'b0, address, 0, result);
  endtask

  task automatic register_write(input int address, input int data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  task automatic wait_ready();
    logic [31:0] status;
    int          polls = 0;
    do begin
      register_read(ADDRESS_STATUS, status);
      polls++;
    end while (status[0] !== 1'b1 && polls < READY_LIMIT);
    if (status[0] !== 1'b1) begin
      fail($sformatf("ca_ready not set, STATUS reads %h", status));
    end
  endtask

  // ==========================================================================
  // Domain off
  // ==========================================================================
  // Reuse-only CTUs and one CTU with its source and reference, whose beats
  // are dropped, are sent while the domain is off, with register reads
  // beside them.
  logic [31:0] value;
  bit          fill_done;
  int          reads;
  int          dropped;
  realtime     off_at;

  task automatic traffic_while_off(input int first_tag, input int reuse_ctus);
    fill_done = 1'b0;
    reads     = 0;
    off_at    = $realtime;
    fork
      begin
        for (int ctu = 0; ctu < reuse_ctus; ctu++) begin
          send_ctu(first_tag + ctu, 1'b1, 1'b1);
        end
        send_ctu(first_tag + reuse_ctus, 1'b1, 1'b0);
        fill_done = 1'b1;
      end
      begin
        while (!fill_done) begin
          register_read(ADDRESS_STATUS, value);
          if (value[2] !== 1'b1 || value[0] !== 1'b0) begin
            fail($sformatf("STATUS reads %h with the domain off", value));
          end
          register_read(ADDRESS_DROPPED, value);
          reads += 2;
        end
      end
    join
    wait_ctus(first_tag + reuse_ctus + 1);
    if (last_flags[0] !== 1'b1 || last_flags[2] !== 1'b1) begin
      fail($sformatf("CTU sent with the domain off has flags %b", last_flags));
    end

    dropped += DROPPED_BEATS;
    register_read(ADDRESS_DROPPED, value);
    if (value !== dropped) begin
      fail($sformatf("BEATS_DROPPED reads %0d, expected %0d", value, dropped));
    end
    $display("XCLAMP %0d cycles with the domain off, %0d register reads, %0d beats dropped",
             int'(($realtime - off_at) / CLK_PERIOD_NS), reads, value);
    $display("XCLAMP %0d of %0d flop bits behind the clamps held, %0d of %0d VDD state bits held",
             $countones(clamp_known), CLAMP_STATE_COUNT, check_vdd ? $countones(vdd_known) : 0, VDD_STATE_COUNT);
  endtask

  // The supply returns two cycles before the clamp is lowered, and the
  // domain then runs its restart sequence.
  task automatic restart();
    state.release_domain();
    domain_off = 1'b0;
    repeat (2) @(negedge clk);
    ca_clamp = 1'b0;
    wait_ready();
    @(negedge clk);
    $display("XCLAMP ca_ready read at %0.3f ns, %0d of %0d domain flops unknown after the domain reset",
             $realtime, unknown_count(state.domain_state), DOMAIN_STATE_COUNT);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  // The domain is first off from power-up. ca_clamp is set from the start,
  // so the domain clock never runs and every domain flop stays unknown, as
  // after a loss of VDD_CA, and the domain outputs are forced unknown. The
  // memories start with random words, as an SRAM does. The domain is then
  // restarted and must leave no flop unknown once it has evaluated a CTU.
  // Last, with every VDD unit known, the clamps are set again and the domain
  // outputs forced unknown, which shows a leak at the first VDD flop behind
  // a clamp.
  initial begin
    $assertoff;
    state.fill_memories();
    state.force_domain();
    domain_off = 1'b1;

    // Reset from the unknown state with both clocks running
    repeat (20) @(posedge clk);
    #0.2;
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    repeat (40) @(posedge clk);
    @(posedge reg_clk);
    #1.3;
    reg_rst_n = 1'b1;
    repeat (3) @(posedge reg_clk);
    @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    $asserton;
    repeat (2) @(posedge clk);
    @(negedge clk);
    check_after_reset = 1'b1;
    if (CLAMP_FAULT_COUNT != 0) begin
      fail($sformatf("%0d domain nets pass the clamps or clamp enables come from another source",
                     CLAMP_FAULT_COUNT));
    end
    $display("XCLAMP %0d of %0d domain flops unknown with the domain off from power-up",
             unknown_count(state.domain_state), DOMAIN_STATE_COUNT);

    // Domain off from power-up
    register_write(ADDRESS_CONTEXT, QP);
    register_write(ADDRESS_LAMBDA + QP, LAMBDA);
    register_read(ADDRESS_LAMBDA + QP, value);
    if (value !== LAMBDA) begin
      fail($sformatf("LAMBDA[%0d] reads %h", QP, value));
    end
    @(negedge clk);
    traffic_while_off(0, 3);

    // Restart and one evaluated CTU
    restart();
    @(negedge clk);
    send_ctu(4, 1'b1, 1'b0);
    wait_ctus(5);
    if (last_flags !== 6'b000000) begin
      fail($sformatf("CTU after the restart has flags %b, expected an evaluated CTU", last_flags));
    end
    repeat (20) @(negedge clk);
    if ($isunknown(state.domain_state)) begin
      int reported;
      reported = 0;
      for (int i = 0; i < DOMAIN_STATE_COUNT && reported < REPORT_LIMIT; i++) begin
        if ($isunknown(state.domain_state[i])) begin
          fail($sformatf("domain flop %s is %b after the restart", state.domain_state_name[i], state.domain_state[i]));
          reported++;
        end
      end
    end
    $display("XCLAMP %0d domain flops unknown after the evaluated CTU", unknown_count(state.domain_state));
    vdd_known = state.vdd_state | ~state.vdd_state;
    check_vdd = 1'b1;

    // Clamps set again in the middle of an evaluation, so that they set
    // while costs flow and the pipeline drains. The domain loses its supply
    // two cycles later.
    send_ctu(5, 1'b1, 1'b0);
    repeat (EVALUATION_LEAD) @(negedge clk);
    ca_clamp = 1'b1;
    repeat (2) @(negedge clk);
    scan_known = scan_out | ~scan_out;
    state.force_domain();
    domain_off = 1'b1;
    traffic_while_off(6, 1);
    if (ctu_flags[5][0] !== 1'b1 || ctu_flags[5][2] !== 1'b1) begin
      fail($sformatf("CTU clamped in its evaluation has flags %b", ctu_flags[5]));
    end
    restart();

    $display("XCLAMP %0d records, %0d CTUs", records, ctus_done);
    finish_run();
  end

  initial begin
    #200000;
    fail("time limit reached");
    finish_run();
  end

endmodule
