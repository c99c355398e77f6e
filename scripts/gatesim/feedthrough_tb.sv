`timescale 1ns/1ps

module feedthrough_tb;

  localparam real CLK_PERIOD = 0.9035;   // ns
  localparam real CFG_PERIOD = 4.0;      // ns
  localparam int  CYCLES = 400;
  localparam int  RESET_RELEASE = 40;    // 9 cfg_clk cycles after power-up
  localparam int  MID_RESET_START = 180;
  localparam int  MID_RESET_CYCLES = 10;
  localparam int  HISTORY = CYCLES + 64;

  // CLOCKS
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;
  initial begin
    #1.37;
    forever #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;
  end

  // DESIGN
  logic         rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         ft_in_valid = 1'b0;
  logic [255:0] ft_in_data = '0;
  wire          dec_valid;
  wire  [15:0]  dec_symbol;
  wire  [63:0]  dec_soft;
  wire          ft_out_valid;
  wire  [255:0] ft_out_data;
  wire          cfg_ack;
  wire  [31:0]  cfg_rdata;
  wire  [15:0]  scan_out;

  nobeoka_eq dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .smp_valid    (1'b0),
    .smp_data     (108'd0),
    .ctl_commit   (1'b0),
    .ctl_capture  (1'b0),
    .dec_valid    (dec_valid),
    .dec_symbol   (dec_symbol),
    .dec_soft     (dec_soft),
    .ft_in_valid  (ft_in_valid),
    .ft_in_data   (ft_in_data),
    .ft_out_valid (ft_out_valid),
    .ft_out_data  (ft_out_data),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .cfg_req      (1'b0),
    .cfg_write    (1'b0),
    .cfg_addr     (12'd0),
    .cfg_wdata    (32'd0),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  // SAMPLED INPUTS
  // sampled_*[n] is what the port registers take at edge n. The core is in
  // reset at edge n when rst_n was low at edge n - 2, through the two-stage
  // synchronizer.
  logic [255:0] sampled_data [HISTORY];
  logic         sampled_valid [HISTORY];
  logic         sampled_rst_n [HISTORY];
  int edges = 0;

  always @(posedge clk) begin
    edges = edges + 1;
    sampled_data[edges] = ft_in_data;
    sampled_valid[edges] = ft_in_valid;
    sampled_rst_n[edges] = rst_n;
  end

  function automatic bit accepted(input int edge_number);
    return edge_number > 2 && sampled_rst_n[edge_number - 2];
  endfunction

  // CHECKS
  // The outputs launched at edge m are compared at the falling edge after it.
  int errors = 0;
  int data_checks = 0;
  int valid_words = 0;
  int reset_cycles = 0;

  task automatic error(input string message);
    errors++;
    if (errors <= 20) $display("feedthrough_tb: ERROR edge %0d: %s", edges, message);
  endtask

  always @(negedge clk) begin
    logic expected_valid;
    int differ;
    int lowest;
    if (edges >= 3) begin
      data_checks++;
      if (ft_out_data !== sampled_data[edges - 1]) begin
        differ = 0;
        lowest = -1;
        for (int bit_index = 255; bit_index >= 0; bit_index--) begin
          if (ft_out_data[bit_index] !== sampled_data[edges - 1][bit_index]) begin
            differ++;
            lowest = bit_index;
          end
        end
        error($sformatf("ft_out_data differs from ft_in_data of edge %0d in %0d bits, lowest bit %0d", edges - 1, differ, lowest));
      end
      expected_valid = accepted(edges) && accepted(edges - 1) && sampled_valid[edges - 1];
      if (ft_out_valid !== expected_valid) begin
        error($sformatf("ft_out_valid %b, expected %b", ft_out_valid, expected_valid));
      end
      if (expected_valid) valid_words++;
      if (!accepted(edges)) reset_cycles++;
    end
  end

  // STIMULUS
  // Random data every cycle and random valid, with a core reset in mid-traffic.
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    repeat (3) @(negedge cfg_clk);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int i = 0; i < 8; i++) ft_in_data[32*i +: 32] = $urandom;
      ft_in_valid = ($urandom_range(0, 3) != 0);
      if (cycle == RESET_RELEASE) begin
        rst_n = 1'b1;
        cfg_rst_n = 1'b1;
      end
      if (cycle == MID_RESET_START) rst_n = 1'b0;
      if (cycle == MID_RESET_START + MID_RESET_CYCLES) rst_n = 1'b1;
    end
    @(negedge clk);

    $display("feedthrough_tb: %0d cycles checked, %0d valid words, %0d cycles in core reset, %0d errors",
             data_checks, valid_words, reset_cycles, errors);
    if (errors == 0 && data_checks >= CYCLES - 4 && valid_words > 0) $display("feedthrough_tb: PASS");
    else $display("feedthrough_tb: FAIL");
    $finish;
  end

  initial begin
    #(CLK_PERIOD * (CYCLES + 100) + 20.0);
    $display("feedthrough_tb: FAIL time-out after %0d edges", edges);
    $finish;
  end

endmodule
