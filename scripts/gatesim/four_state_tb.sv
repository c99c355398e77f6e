`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_PERIOD = 0.9035;   // ns
  localparam real CFG_PERIOD = 4.0;      // ns
  localparam int  RESET_CFG_CYCLES = 12;
  localparam int  RESET_CYCLES = 60;
  localparam int  TRAFFIC_CYCLES = 160;
  localparam int  CFG_TIMEOUT = 40;      // cfg_clk cycles per handshake phase
  localparam logic [31:0] ID_VALUE = 32'h4E51_0104;
  localparam logic [31:0] STATUS_AFTER_RESET = 32'h0000_0800;

  // CLOCKS
  // The configuration clock starts at an odd phase, as the two are asynchronous.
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
  logic         smp_valid = 1'b0;
  logic [107:0] smp_data = '0;
  logic         ctl_commit = 1'b0;
  logic         ctl_capture = 1'b0;
  logic         ft_in_valid = 1'b0;
  logic [255:0] ft_in_data = '0;
  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [11:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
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
    .smp_valid    (smp_valid),
    .smp_data     (smp_data),
    .ctl_commit   (ctl_commit),
    .ctl_capture  (ctl_capture),
    .dec_valid    (dec_valid),
    .dec_symbol   (dec_symbol),
    .dec_soft     (dec_soft),
    .ft_in_valid  (ft_in_valid),
    .ft_in_data   (ft_in_data),
    .ft_out_valid (ft_out_valid),
    .ft_out_data  (ft_out_data),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  int errors = 0;
  int core_checks = 0;
  int cfg_checks = 0;
  int decision_checks = 0;

  task automatic error(input string message);
    errors++;
    if (errors <= 20) $display("four_state_tb: ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  // CORE DOMAIN CHECKS
  // From the 8th edge of the reset on, the valid outputs must be known on
  // every falling edge, and 0 while the reset lasts.
  int core_edges = 0;
  int core_reset_edges = 0;
  int core_release_edge = -1;

  always @(posedge clk) begin
    core_edges++;
    if (!rst_n) core_reset_edges++;
  end

  always @(negedge clk) begin
    if (core_reset_edges >= 8) begin
      core_checks++;
      if ($isunknown(dec_valid)) error($sformatf("dec_valid is %b", dec_valid));
      if ($isunknown(ft_out_valid)) error($sformatf("ft_out_valid is %b", ft_out_valid));
      if (!rst_n && dec_valid !== 1'b0) error("dec_valid high in reset");
      if (!rst_n && ft_out_valid !== 1'b0) error("ft_out_valid high in reset");
    end

    // Under the zero model every soft value is 0 and every decision level 3,
    // once the words sampled after the reset reach the outputs.
    if (core_release_edge >= 0 && core_edges > core_release_edge + 12) begin
      decision_checks++;
      if (dec_soft !== 64'd0 || dec_symbol !== 16'hAAAA) begin
        error($sformatf("zero model gives symbol %h soft %h, expected aaaa and 0", dec_symbol, dec_soft));
      end
    end
  end

  // CONFIGURATION DOMAIN CHECKS
  int cfg_reset_edges = 0;

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) cfg_reset_edges++;
  end

  always @(negedge cfg_clk) begin
    if (cfg_reset_edges >= 8) begin
      cfg_checks++;
      if ($isunknown(cfg_ack)) error($sformatf("cfg_ack is %b", cfg_ack));
      if ($isunknown(cfg_rdata)) error($sformatf("cfg_rdata is %h", cfg_rdata));
      if (!cfg_rst_n && (cfg_ack !== 1'b0 || cfg_rdata !== 32'd0)) error("cfg_ack or cfg_rdata not cleared in reset");
    end
  end

  // STIMULUS
  // Data inputs carry known random values, so that only state the resets
  // fail to clear can make an output unknown.
  task automatic core_traffic(input bit active);
    @(negedge clk);
    for (int i = 0; i < 4; i++) smp_data[32*i +: 32] = $urandom;
    for (int i = 0; i < 8; i++) ft_in_data[32*i +: 32] = $urandom;
    smp_valid = active && ($urandom_range(0, 3) != 0);
    ft_in_valid = active && ($urandom_range(0, 3) != 0);
  endtask

  task automatic cfg_read(input logic [11:0] address, input logic [31:0] expected);
    int waited;
    @(negedge cfg_clk);
    cfg_write = 1'b0;
    cfg_addr = address;
    cfg_wdata = $urandom;
    cfg_req = 1'b1;
    waited = 0;
    while (cfg_ack !== 1'b1 && waited < CFG_TIMEOUT) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (cfg_ack !== 1'b1) error($sformatf("no cfg_ack for the read of %h", address));
    else if (cfg_rdata !== expected) error($sformatf("read of %h gives %h, expected %h", address, cfg_rdata, expected));
    cfg_req = 1'b0;
    waited = 0;
    while (cfg_ack !== 1'b0 && waited < CFG_TIMEOUT) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (cfg_ack !== 1'b0) error($sformatf("cfg_ack stays high after the read of %h", address));
    $display("four_state_tb: read %h gives %h", address, cfg_rdata);
  endtask

  // SEQUENCE
  // Both resets start at power-up with both clocks running. The configuration
  // reset is released first, then the core reset.
  initial begin
    fork
      begin
        repeat (RESET_CFG_CYCLES) @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) core_traffic(1'b0);
        rst_n = 1'b1;
        core_release_edge = core_edges;
      end
    join
    fork
      repeat (TRAFFIC_CYCLES) core_traffic(1'b1);
      begin
        cfg_read(12'h100, ID_VALUE);
        cfg_read(12'h103, STATUS_AFTER_RESET);
      end
    join
    repeat (4) core_traffic(1'b0);

    // scan_out is a data output here, since each chain ends on a data register.
    $display("four_state_tb: scan_out %b at the end, not checked", scan_out);
    $display("four_state_tb: %0d core and %0d configuration cycles checked, %0d zero-model decisions, %0d errors",
             core_checks, cfg_checks, decision_checks, errors);
    if (errors == 0 && core_checks > 0 && cfg_checks > 0 && decision_checks > 0) $display("four_state_tb: PASS");
    else $display("four_state_tb: FAIL");
    $finish;
  end

  initial begin
    #2000;
    $display("four_state_tb: FAIL time-out at %0.3f ns", $realtime);
    $finish;
  end

endmodule
