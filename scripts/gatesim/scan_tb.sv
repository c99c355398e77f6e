`timescale 1ns/1ps

module scan_tb;

  // CHAINS
  // The include gives CHAIN_COUNT, MAX_LENGTH, the functions chain_length and
  // lockup_after, and the peeks flop_qn, lockup_q and lockup_d into the netlist.
  `include "scan_chains.svh"

  localparam real PERIOD = 10.0;         // ns, tester scan clock
  localparam int  TIMEOUT_CYCLES = 20 * MAX_LENGTH + 200;

  // TESTER CLOCK
  // In shift mode one 100 MHz tester clock drives both clock pins in phase.
  logic tester_clock = 1'b0;
  initial forever #(PERIOD / 2.0) tester_clock = ~tester_clock;

  // DESIGN
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;
  wire         dec_valid;
  wire  [15:0] dec_symbol;
  wire  [63:0] dec_soft;
  wire         ft_out_valid;
  wire  [255:0] ft_out_data;

  nobeoka_eq dut (
    .clk          (tester_clock),
    .rst_n        (1'b1),
    .smp_valid    (1'b0),
    .smp_data     (108'd0),
    .ctl_commit   (1'b0),
    .ctl_capture  (1'b0),
    .dec_valid    (dec_valid),
    .dec_symbol   (dec_symbol),
    .dec_soft     (dec_soft),
    .ft_in_valid  (1'b0),
    .ft_in_data   (256'd0),
    .ft_out_valid (ft_out_valid),
    .ft_out_data  (ft_out_data),
    .cfg_clk      (tester_clock),
    .cfg_rst_n    (1'b1),
    .cfg_req      (1'b0),
    .cfg_write    (1'b0),
    .cfg_addr     (12'd0),
    .cfg_wdata    (32'd0),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // SHIFT HISTORY
  // shifted[c][n] is the scan_in bit that edge n took into chain c.
  localparam int HISTORY = 16 * MAX_LENGTH + 64;
  bit shifted [CHAIN_COUNT][HISTORY];
  int edges = 0;
  int errors = 0;
  int checked_outputs = 0;
  int checked_peeks = 0;

  always @(posedge tester_clock) begin
    for (int c = 0; c < CHAIN_COUNT; c++) begin
      shifted[c][edges + 1] = scan_in[c];
    end
    edges = edges + 1;
  end

  task automatic error(input string message);
    errors++;
    if (errors <= 20) $display("scan_tb: ERROR %s", message);
  endtask

  // EXPECTED VALUES
  // Every scan flop has only QN, so the bit taken by edge n - p sits inverted
  // p times in the flop at position p and shows once more inverted on its QN.
  function automatic bit expected_qn(input int chain, input int position);
    return shifted[chain][edges - position] ^ position[0] ^ 1'b1;
  endfunction

  function automatic bit expected_out(input int chain);
    int length = chain_length(chain);
    return shifted[chain][edges - length + 1] ^ length[0];
  endfunction

  // OUTPUT CHECKS
  // Checks run 1 ns before each rising edge, when every flop has settled
  // and the lockup latch is transparent.
  bit check_outputs = 1'b0;
  bit check_peeks = 1'b0;

  always @(posedge tester_clock) begin
    #(PERIOD - 1.0);
    for (int c = 0; c < CHAIN_COUNT; c++) begin
      if (check_outputs && edges >= chain_length(c)) begin
        checked_outputs++;
        if (scan_out[c] !== expected_out(c)) begin
          error($sformatf("chain %0d: scan_out is %b after edge %0d, expected %b", c, scan_out[c], edges, expected_out(c)));
        end
      end
      if (check_peeks && edges >= MAX_LENGTH) begin
        for (int p = 0; p < chain_length(c); p++) begin
          checked_peeks++;
          if (flop_qn[c][p] !== expected_qn(c, p)) begin
            error($sformatf("chain %0d position %0d: QN is %b after edge %0d, expected %b", c, p, flop_qn[c][p], edges, expected_qn(c, p)));
          end
        end
        if (lockup_after(c) >= 0) begin
          checked_peeks++;
          if (lockup_q[c] !== flop_qn[c][lockup_after(c)] || lockup_d[c] !== flop_qn[c][lockup_after(c)]) begin
            error($sformatf("chain %0d: lockup latch D %b Q %b, expected QN %b of position %0d", c, lockup_d[c], lockup_q[c], flop_qn[c][lockup_after(c)], lockup_after(c)));
          end
        end
      end
    end
  end

  // STIMULUS
  // Inputs change at the falling edge.
  task automatic shift(input int cycles, input int pattern);
    repeat (cycles) begin
      @(negedge tester_clock);
      for (int c = 0; c < CHAIN_COUNT; c++) begin
        case (pattern)
          0: scan_in[c] = 1'b0;
          1: scan_in[c] = edges[0] ^ c[0];
          default: scan_in[c] = 1'($urandom);
        endcase
      end
    end
  endtask

  // MARKER
  // A single one walks through a flushed chain. The edge on which it shows
  // at scan_out gives the chain's length in shift cycles.
  int measured [CHAIN_COUNT];
  int marker_seen [CHAIN_COUNT];

  task automatic walk_marker();
    int inject_edge;
    for (int c = 0; c < CHAIN_COUNT; c++) begin
      measured[c] = -1;
      marker_seen[c] = 0;
    end
    @(negedge tester_clock);
    scan_in = '1;
    inject_edge = edges + 1;
    @(negedge tester_clock);
    scan_in = '0;
    repeat (MAX_LENGTH + 8) begin
      @(posedge tester_clock);
      #(PERIOD - 1.0);
      for (int c = 0; c < CHAIN_COUNT; c++) begin
        if ((scan_out[c] ^ 1'(chain_length(c) % 2)) === 1'b1) begin
          marker_seen[c]++;
          measured[c] = edges - inject_edge + 1;
        end
      end
    end
    for (int c = 0; c < CHAIN_COUNT; c++) begin
      $display("scan_tb: chain %0d length %0d in the chains file, marker after %0d shifts, seen %0d times",
               c, chain_length(c), measured[c], marker_seen[c]);
      if (marker_seen[c] != 1 || measured[c] != chain_length(c)) begin
        error($sformatf("chain %0d: marker seen %0d times, last after %0d shifts, expected once after %0d",
                        c, marker_seen[c], measured[c], chain_length(c)));
      end
    end
  endtask

  // SEQUENCE
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // flush, then the marker on a known background
    shift(MAX_LENGTH + 4, 0);
    check_outputs = 1'b1;
    check_peeks = 1'b1;
    shift(4, 0);
    check_outputs = 1'b0;
    walk_marker();

    // alternating and random data, each element checked every cycle
    check_outputs = 1'b1;
    shift(2 * MAX_LENGTH, 1);
    shift(4 * MAX_LENGTH, 2);
    @(posedge tester_clock);
    #(PERIOD);

    $display("scan_tb: %0d shifts, %0d scan_out and %0d element checks, %0d errors",
             edges, checked_outputs, checked_peeks, errors);
    if (errors == 0 && checked_outputs > 0 && checked_peeks > 0) $display("scan_tb: PASS");
    else $display("scan_tb: FAIL");
    $finish;
  end

  initial begin
    #(PERIOD * TIMEOUT_CYCLES);
    $display("scan_tb: FAIL time-out after %0d shifts", edges);
    $finish;
  end

endmodule
