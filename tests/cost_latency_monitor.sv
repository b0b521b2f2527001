// ============================================================================
// cost_latency_monitor.sv          Candidate-to-cost latency of each lane
// ============================================================================

`timescale 1ns/1ps

module cost_latency_monitor;

  localparam int LANES          = trf_pkg::LANES;
  localparam int STRIPS         = 32;
  localparam int CANDIDATES     = 200;
  localparam int LATENCY_LIMIT  = 15;
  localparam int BOUNDARY_FIRST = 10;
  localparam int HISTORY        = 64;

  // Issue of a block's second row half to its add at level 16
  int expected_latency [2] = '{13, 14};

  // ==========================================================================
  // Probes
  // ==========================================================================
  // The issue is the read strobe into the domain, the cost the lane output
  // before the clamps, and the add the level 16 stage of the accumulator.
  wire                    clk       = trf_tb.dut.clk;
  wire                    rst       = trf_tb.dut.rst;
  wire                    abort     = trf_tb.dut.evaluation_abort;
  wire                    issue     = trf_tb.dut.rd_en;
  wire [LANES-1:0][15:0]  lane_cost = trf_tb.dut.lane_cost;
  wire                    add_valid = trf_tb.dut.u_quadtree.tag4_valid;
  wire [5:0]              add_block = trf_tb.dut.u_quadtree.tag4_block;
  wire [7:0]              add_cand  = trf_tb.dut.u_quadtree.tag4_candidate;
  wire [15:0]             add_cost  = trf_tb.dut.u_quadtree.cost4;

  // ==========================================================================
  // State
  // ==========================================================================
  typedef struct {
    longint cycle;
    int     candidate;
    int     strip;
  } issue_t;

  issue_t         pending [2][$];
  logic [15:0]    history [HISTORY][2];
  longint         cycle;
  bit             second_half;
  int             strip_count;
  int             errors;
  int             adds      [2];
  int             min_seen  [2];
  int             max_seen  [2];

  initial begin
    cycle       = 0;
    second_half = 1'b0;
    strip_count = 0;
    errors      = 0;
    for (int lane = 0; lane < 2; lane++) begin
      adds[lane]     = 0;
      min_seen[lane] = 1 << 30;
      max_seen[lane] = -1;
    end
    if ($value$plusargs("lane0_latency=%d", expected_latency[0])) begin
    end
    if ($value$plusargs("lane1_latency=%d", expected_latency[1])) begin
    end
  end

  function automatic void error(input string text);
    errors++;
    if (errors <= 10)
      $display("COST LATENCY FAIL at cycle %0d: %s", cycle, text);
  endfunction

  // ==========================================================================
  // Issue and add
  // ==========================================================================
  // Values are sampled before the edge, so each edge closes cycle 'cycle'.
  always @(posedge clk) begin
    issue_t entry;
    int     lane;
    int     latency;
    logic [15:0] first_value;
    logic [15:0] second_value;

    for (int l = 0; l < LANES; l++)
      history[cycle % HISTORY][l] = lane_cost[l];

    if (rst || abort) begin
      second_half = 1'b0;
      strip_count = 0;
      for (int l = 0; l < 2; l++)
        pending[l].delete();
    end else begin
      if (issue) begin
        if (second_half) begin
          entry.cycle     = cycle;
          entry.strip     = strip_count % STRIPS;
          entry.candidate = (strip_count / STRIPS) % CANDIDATES;
          for (int l = 0; l < LANES; l++)
            pending[l].push_back(entry);
          strip_count = (strip_count + 1) % (STRIPS * CANDIDATES);
        end
        second_half = !second_half;
      end

      if (add_valid) begin
        lane = (LANES > 1) ? int'(add_block[0]) : 0;
        if (pending[lane].size() == 0) begin
          error($sformatf("lane %0d cost added with no block issued", lane));
        end else begin
          entry   = pending[lane].pop_front();
          latency = int'(cycle - entry.cycle);
          adds[lane]++;
          if (latency < min_seen[lane])
            min_seen[lane] = latency;
          if (latency > max_seen[lane])
            max_seen[lane] = latency;
          if (int'(add_cand) != entry.candidate || int'(add_block[5:1]) != entry.strip)
            error($sformatf("lane %0d added candidate %0d strip %0d, issued candidate %0d strip %0d",
                            lane, add_cand, add_block[5:1], entry.candidate, entry.strip));
          if (latency != expected_latency[lane] || latency > LATENCY_LIMIT)
            error($sformatf("lane %0d cost added %0d cycles after its issue, expected %0d",
                            lane, latency, expected_latency[lane]));

          // The lane holds its cost on the boundary for two cycles
          first_value  = history[(entry.cycle + BOUNDARY_FIRST + lane) % HISTORY][lane];
          second_value = history[(entry.cycle + BOUNDARY_FIRST + lane + 1) % HISTORY][lane];
          if (first_value !== add_cost || second_value !== add_cost)
            error($sformatf("lane %0d added cost %0d, boundary held %0d and %0d in cycles t+%0d and t+%0d",
                            lane, add_cost, first_value, second_value,
                            BOUNDARY_FIRST + lane, BOUNDARY_FIRST + lane + 1));
        end
      end
    end

    cycle++;
  end

  // ==========================================================================
  // Result
  // ==========================================================================
  final begin
    for (int lane = 0; lane < LANES; lane++) begin
      $display("COST LATENCY lane %0d: %0d costs, %0d to %0d cycles from issue to the add at level 16",
               lane, adds[lane], min_seen[lane], max_seen[lane]);
      if (adds[lane] == 0)
        error($sformatf("no cost of lane %0d was added", lane));
      if (pending[lane].size() != 0)
        error($sformatf("%0d blocks of lane %0d issued and never added", pending[lane].size(), lane));
    end
    if (LANES != 2)
      error($sformatf("built with %0d lanes, the derivative has 2", LANES));
    if (errors != 0) begin
      $display("COST LATENCY FAIL %0d errors", errors);
      $error("cost latency check failed");
    end else
      $display("COST LATENCY PASS");
  end

endmodule

bind trf_tb cost_latency_monitor u_cost_latency ();
