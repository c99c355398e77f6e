`timescale 1ns/1ps

module nobeoka_eq_tb;

  // LIMITS AND ADDRESS MAP
  localparam int MAX_SETS      = 160;
  localparam int RING          = 64;
  localparam int LATENCY       = 8;
  localparam int LATENCY_LIMIT = 12;
  localparam int CFG_TIMEOUT   = 400;    // cfg_clk cycles for one handshake phase

  localparam int CASE_MAX_SET_LINES = 1024;
  localparam int CASE_MAX_WORDS     = 1024;
  localparam int CASE_MAX_EXPECT    = 8192;

  localparam logic [11:0] ADDR_ID       = 12'h100;
  localparam logic [11:0] ADDR_LOAD     = 12'h101;
  localparam logic [11:0] ADDR_CAPTURE  = 12'h102;
  localparam logic [11:0] ADDR_STATUS   = 12'h103;
  localparam logic [11:0] ADDR_COUNT    = 12'h104;
  localparam logic [11:0] ADDR_CAPMEM   = 12'h800;

  localparam logic [31:0] S_LOAD_BUSY         = 32'h0000_0001;
  localparam logic [31:0] S_SHADOW_COMPLETE   = 32'h0000_0002;
  localparam logic [31:0] S_COMMIT_PENDING    = 32'h0000_0004;
  localparam logic [31:0] S_CAPTURE_ARMED     = 32'h0000_0008;
  localparam logic [31:0] S_CAPTURE_RUNNING   = 32'h0000_0010;
  localparam logic [31:0] S_CAPTURE_DONE      = 32'h0000_0020;
  localparam logic [31:0] S_COMMIT_IGNORED    = 32'h0000_0100;
  localparam logic [31:0] S_TRIGGER_IGNORED   = 32'h0000_0200;
  localparam logic [31:0] S_CAPTURE_READ_BUSY = 32'h0000_0400;
  localparam logic [31:0] S_CORE_RESET        = 32'h0000_0800;
  localparam logic [31:0] S_LOAD              = 32'h0000_0007;
  localparam logic [31:0] S_CAPTURE           = 32'h0000_0038;
  localparam logic [31:0] S_STICKY            = 32'h0000_0F00;
  localparam logic [31:0] S_SET               = 32'h000F_0000;

  // acceptance of a transfer at a clock edge
  localparam int ACC_NO      = 0;
  localparam int ACC_YES     = 1;
  localparam int ACC_UNKNOWN = 2;

  // load state as known to the bench
  localparam int LOAD_IDLE    = 0;
  localparam int LOAD_RUNNING = 1;
  localparam int LOAD_UNKNOWN = 2;

  // capture state as known to the bench
  localparam int CAP_IDLE    = 0;
  localparam int CAP_RUNNING = 1;
  localparam int CAP_ENDING  = 2;    // last word sampled, end edge not yet certain

  // sample stream when no word is queued
  localparam int FILL_IDLE   = 0;    // valid low, data held
  localparam int FILL_NOISE  = 1;    // valid low, random data
  localparam int FILL_STREAM = 2;    // a valid random word every cycle
  localparam int FILL_GAPS   = 3;    // random words, about one in three not valid

  // CLOCKS
  real clk_period = 0.9035;
  real cfg_period = 4.0;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  function automatic int run_seed();
    string name;
    int seed;
    if ($value$plusargs("seed=%d", seed)) return seed;
    if (!$value$plusargs("test=%s", name)) name = "workload";
    seed = 17;
    for (int i = 0; i < name.len(); i++) seed = (seed * 31 + name[i]) % 1000003;
    return seed;
  endfunction

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 0.9035;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // The configuration clock starts at a run-dependent phase, since the two clocks are asynchronous.
  initial begin
    #(1.237 + 0.002 * (run_seed() % 997));
    forever #(cfg_period / 2.0) cfg_clk = ~cfg_clk;
  end

  // DESIGN
  logic         rst_n = 1'b0;
  logic         smp_valid = 1'b0;
  logic [107:0] smp_data = '0;
  logic         ctl_commit = 1'b0;
  logic         ctl_capture = 1'b0;
  wire          dec_valid;
  wire  [15:0]  dec_symbol;
  wire  [63:0]  dec_soft;
  logic         ft_in_valid = 1'b0;
  logic [255:0] ft_in_data = '0;
  wire          ft_out_valid;
  wire  [255:0] ft_out_data;
  logic         cfg_rst_n = 1'b0;
  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [11:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  wire          cfg_ack;
  wire  [31:0]  cfg_rdata;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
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
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ERRORS
  int errors = 0;
  int max_errors = 8;
  string test_name = "workload";

  function automatic void fail(string message);
    errors++;
    $display("MISMATCH %0t ps [%s] %s", $realtime, test_name, message);
    if (errors >= max_errors) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  function automatic void fatal(string message);
    $display("MISMATCH %0t ps [%s] %s", $realtime, test_name, message);
    $display("BENCH FAIL %s", test_name);
    $finish;
  endfunction

  function automatic void note(string message);
    $display("NOTE %0t ps [%s] %s", $realtime, test_name, message);
  endfunction

  // REFERENCE MODEL
  int channels = 5;
  int set_count = 0;
  logic [511:0] set_bits [MAX_SETS];
  int w1   [MAX_SETS][5][7];
  int w2   [MAX_SETS][5][5][3];
  int w3   [MAX_SETS][5][3];
  int tab1 [MAX_SETS][16];
  int tab2 [MAX_SETS][16];
  int sh1  [MAX_SETS][5];
  int sh2  [MAX_SETS][5];
  int sh3  [MAX_SETS];
  int thr  [MAX_SETS][3];

  function automatic int weight(logic [1:0] code);
    if (!code[0]) return 0;
    return code[1] ? -1 : 1;
  endfunction

  function automatic int rq(int value, int shift);
    if (shift == 0) return value;
    return (value >>> shift) + ((value >>> (shift - 1)) & 1);
  endfunction

  function automatic int saturate(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int signed4(logic [3:0] code);
    return code[3] ? int'(code) - 16 : int'(code);
  endfunction

  function automatic int signed8(logic [7:0] code);
    return code[7] ? int'(code) - 256 : int'(code);
  endfunction

  function automatic int find_set(logic [511:0] bits);
    for (int id = 0; id < set_count; id++) begin
      if (set_bits[id] == bits) return id;
    end
    return -1;
  endfunction

  // Fields of channels at or above the build's channel count are left out, as the block ignores them.
  function automatic int add_set(logic [511:0] m);
    int id;
    id = find_set(m);
    if (id >= 0) return id;
    if (set_count >= MAX_SETS) fatal("bench: too many model sets");
    id = set_count;
    set_count++;
    set_bits[id] = m;
    for (int c = 0; c < 5; c++) begin
      for (int k = 0; k < 7; k++) w1[id][c][k] = (c < channels) ? weight(m[16*c + 2*k +: 2]) : 0;
      for (int i = 0; i < 5; i++) begin
        for (int k = 0; k < 3; k++) begin
          w2[id][c][i][k] = (c < channels && i < channels) ? weight(m[128 + 32*c + 6*i + 2*k +: 2]) : 0;
        end
      end
      for (int k = 0; k < 3; k++) w3[id][c][k] = (c < channels) ? weight(m[288 + 6*c + 2*k +: 2]) : 0;
      sh1[id][c] = int'(m[448 + 3*c +: 3]);
      sh2[id][c] = int'(m[464 + 3*c +: 3]);
    end
    for (int e = 0; e < 16; e++) begin
      tab1[id][e] = signed4(m[320 + 4*e +: 4]);
      tab2[id][e] = signed4(m[384 + 4*e +: 4]);
    end
    sh3[id] = int'(m[480 +: 3]);
    thr[id][0] = signed8(m[488 +: 8]);
    thr[id][1] = signed8(m[496 +: 8]);
    thr[id][2] = signed8(m[504 +: 8]);
    return id;
  endfunction

  // Returns {dec_symbol, dec_soft} for one word under one model set.
  function automatic logic [79:0] eq_compute(int id, logic [107:0] word);
    int x [18];
    int a1 [12][5];
    int a2 [10][5];
    int acc;
    int soft_value;
    int level;
    logic [15:0] symbol;
    logic [63:0] soft_bits;
    for (int j = 0; j < 18; j++) x[j] = word[6*j + 5] ? int'(word[6*j +: 6]) - 64 : int'(word[6*j +: 6]);

    // layer 1, positions -2 to 9 at index 0 to 11
    for (int q = 0; q < 12; q++) begin
      for (int c = 0; c < channels; c++) begin
        acc = 0;
        for (int k = 0; k < 7; k++) acc += w1[id][c][k] * x[q + k];
        a1[q][c] = tab1[id][saturate(rq(acc, sh1[id][c]), -8, 7) & 15];
      end
    end

    // layer 2, positions -1 to 8 at index 0 to 9
    for (int q = 0; q < 10; q++) begin
      for (int o = 0; o < channels; o++) begin
        acc = 0;
        for (int i = 0; i < channels; i++) begin
          for (int k = 0; k < 3; k++) acc += w2[id][o][i][k] * a1[q + k][i];
        end
        a2[q][o] = tab2[id][saturate(rq(acc, sh2[id][o]), -8, 7) & 15];
      end
    end

    // output layer and slicer
    for (int p = 0; p < 8; p++) begin
      acc = 0;
      for (int i = 0; i < channels; i++) begin
        for (int k = 0; k < 3; k++) acc += w3[id][i][k] * a2[p + k][i];
      end
      soft_value = saturate(rq(acc, sh3[id]), -128, 127);
      level = int'(soft_value >= thr[id][0]) + int'(soft_value >= thr[id][1]) + int'(soft_value >= thr[id][2]);
      case (level)
        0:       symbol[2*p +: 2] = 2'b00;
        1:       symbol[2*p +: 2] = 2'b01;
        2:       symbol[2*p +: 2] = 2'b11;
        default: symbol[2*p +: 2] = 2'b10;
      endcase
      soft_bits[8*p +: 8] = soft_value[7:0];
    end
    return {symbol, soft_bits};
  endfunction

  logic [107:0] cache_word = '0;
  int           cache_id = -1;
  logic [79:0]  cache_result = '0;

  function automatic logic [79:0] expect_word(int id, logic [107:0] word);
    if (id != cache_id || word != cache_word) begin
      cache_result = eq_compute(id, word);
      cache_word = word;
      cache_id = id;
    end
    return cache_result;
  endfunction

  // Random set with shifts chosen so that few values saturate.
  function automatic logic [511:0] random_set();
    logic [511:0] m;
    for (int i = 0; i < 16; i++) m[32*i +: 32] = $urandom;
    for (int c = 0; c < 5; c++) begin
      m[448 + 3*c +: 3] = 3'(2 + $urandom_range(0, 3));
      m[464 + 3*c +: 3] = 3'(1 + $urandom_range(0, 3));
    end
    m[480 +: 3] = 3'($urandom_range(0, 3));
    return m;
  endfunction

  function automatic logic [107:0] random_word();
    logic [107:0] word;
    for (int i = 0; i < 4; i++) word[27*i +: 27] = 27'($urandom);
    return word;
  endfunction

  // STIMULUS
  typedef struct packed {
    logic [107:0] data;
    logic         valid;
    logic         commit;
    logic         trigger;
    logic [31:0]  vec_line;
  } item_t;

  item_t stream_queue [$];
  int fill_mode = FILL_IDLE;
  bit commit_hold = 1'b0;
  int commit_edge = -1;
  int trigger_edge = -1;
  int trigger_cycles = 1;
  int ft_valid_per_16 = 12;
  logic [31:0] drv_vec_line = '1;

  function automatic item_t word_item(logic [107:0] data, logic valid, int vec_line);
    item_t item;
    item.data = data;
    item.valid = valid;
    item.commit = 1'b0;
    item.trigger = 1'b0;
    item.vec_line = vec_line;
    return item;
  endfunction

  always @(negedge clk) begin : stimulus
    item_t item;
    for (int i = 0; i < 8; i++) ft_in_data[32*i +: 32] = $urandom;
    ft_in_valid = ($urandom_range(0, 15) < ft_valid_per_16);
    if (stream_queue.size() > 0) begin
      item = stream_queue.pop_front();
    end else begin
      item = word_item(smp_data, 1'b0, -1);
      case (fill_mode)
        FILL_NOISE:  item.data = random_word();
        FILL_STREAM: begin item.data = random_word(); item.valid = 1'b1; end
        FILL_GAPS:   begin item.data = random_word(); item.valid = ($urandom_range(0, 2) != 0); end
        default:     ;
      endcase
    end
    smp_data = item.data;
    smp_valid = item.valid;
    drv_vec_line = item.vec_line;
    ctl_commit = item.commit | commit_hold | (cyc + 1 == commit_edge);
    ctl_capture = item.trigger | (cyc + 1 >= trigger_edge && cyc + 1 < trigger_edge + trigger_cycles);
  end

  // CORE SCOREBOARD
  int cyc = 0;
  bit rst_prev = 1'b0;
  bit rst_startup = 1'b1;
  int rst_low_edge = 1;
  int rst_high_edge = -1000;
  int last_no_edge = -1000;
  int last_unknown_edge = -1000;
  bit reset_applied = 1'b0;

  logic [79:0]  ring_expect   [RING];
  logic         ring_valid    [RING];
  logic [31:0]  ring_vec_line [RING];
  logic [107:0] ring_word     [RING];
  int           ring_set      [RING];
  logic [255:0] ring_ft_data  [RING];
  logic         ring_ft_valid [RING];

  // model state that the bench tracks
  int active_id = 0;
  int shadow_id = -1;
  bit shadow_complete = 1'b0;
  int load_phase = LOAD_IDLE;
  int commits_accepted = 0;
  int commits_ignored = 0;
  int last_commit_sample = -1000;

  // capture state that the bench tracks
  bit cap_armed = 1'b0;
  bit cap_arm_unknown = 1'b0;
  int cap_state = CAP_IDLE;
  int cap_trigger_edge = -1000;
  int cap_entries = 0;
  int cap_end_edge = -1000;
  int captures_started = 0;
  int triggers_ignored = 0;
  int cap_entry_edge [512];
  logic [47:0] cap_sample [512];
  logic [63:0] cap_soft [512];
  bit cap_known [512];

  // vector case
  logic [79:0] case_expect [CASE_MAX_EXPECT];
  int vec_checked = 0;
  int zero_checked = 0;
  int data_checked = 0;

  // throughput and latency
  int in_edges [$];
  int lat_min = 1000000;
  int lat_max = -1;
  int lat_count = 0;
  bit measure = 1'b0;
  int measure_first = -1;
  int measure_last = -1;
  int measure_valid = 0;

  function automatic void apply_core_reset();
    active_id = 0;
    shadow_complete = 1'b0;
    load_phase = LOAD_IDLE;
    cap_armed = 1'b0;
    cap_state = CAP_IDLE;
    cap_entries = 0;
    in_edges.delete();
  endfunction

  always @(posedge clk) begin : core_edge
    int acc;
    int slot;
    cyc = cyc + 1;

    // acceptance through the two-stage reset synchronizer
    if (!rst_n) begin
      if (rst_prev) rst_low_edge = cyc;
      if (rst_startup && cyc - rst_low_edge <= 1) acc = ACC_UNKNOWN;
      else if (cyc == rst_low_edge) acc = ACC_YES;
      else if (cyc - rst_low_edge == 1) acc = ACC_UNKNOWN;
      else acc = ACC_NO;
    end else begin
      if (!rst_prev) rst_high_edge = cyc;
      rst_startup = 1'b0;
      acc = (cyc - rst_high_edge <= 1) ? ACC_NO : ACC_YES;
    end
    rst_prev = rst_n;
    if (acc == ACC_NO) last_no_edge = cyc;
    if (acc == ACC_UNKNOWN) last_unknown_edge = cyc;
    if (acc == ACC_NO && !reset_applied) apply_core_reset();
    reset_applied = (acc == ACC_NO);

    // expected decisions of this word
    slot = cyc % RING;
    ring_expect[slot] = expect_word(active_id, smp_data);
    ring_valid[slot] = smp_valid;
    ring_vec_line[slot] = drv_vec_line;
    ring_word[slot] = smp_data;
    ring_set[slot] = active_id;
    ring_ft_data[slot] = ft_in_data;
    ring_ft_valid[slot] = ft_in_valid;
    if (acc == ACC_YES && smp_valid) in_edges.push_back(cyc);

    // capture entries and end
    if (cap_state == CAP_ENDING && cyc > cap_end_edge + 9) cap_state = CAP_IDLE;
    if (acc == ACC_YES && cap_state == CAP_RUNNING && smp_valid && cyc > cap_trigger_edge) begin
      cap_entry_edge[cap_entries] = cyc;
      cap_sample[cap_entries] = smp_data[77:30];
      cap_soft[cap_entries] = ring_expect[slot][63:0];
      cap_known[cap_entries] = 1'b1;
      cap_entries++;
      if (cap_entries == 512) begin
        cap_state = CAP_ENDING;
        cap_end_edge = cyc;
      end
    end

    // commit
    if (ctl_commit) last_commit_sample = cyc;
    if (ctl_commit && acc == ACC_UNKNOWN) fail("bench: commit driven at an uncertain reset edge");
    if (ctl_commit && acc == ACC_YES) begin
      if (load_phase == LOAD_UNKNOWN) fail("bench: commit driven while the load state is unknown");
      else if (load_phase == LOAD_RUNNING || !shadow_complete) commits_ignored++;
      else begin
        active_id = shadow_id;
        commits_accepted++;
      end
    end

    // capture trigger
    if (ctl_capture && acc == ACC_UNKNOWN) fail("bench: trigger driven at an uncertain reset edge");
    if (ctl_capture && acc == ACC_YES) begin
      if (cap_state == CAP_ENDING) fail("bench: trigger driven at the uncertain end of a capture");
      else if (cap_arm_unknown) fail("bench: trigger driven while an ARM or ABORT write is in flight");
      else if (cap_armed && cap_state == CAP_IDLE) begin
        cap_state = CAP_RUNNING;
        cap_armed = 1'b0;
        cap_trigger_edge = cyc;
        cap_entries = 0;
        captures_started++;
      end else begin
        triggers_ignored++;
      end
    end
  end

  // Outputs launched at edge m are compared at the falling edge that follows it.
  always @(negedge clk) begin : core_check
    int m;
    int from;
    bit zero;
    bit unknown;
    logic [79:0] got;
    logic [79:0] want;
    m = cyc;

    // control outputs known once the start-up reset has acted
    if (m >= 3) begin
      if ($isunknown(dec_valid)) fail("dec_valid is unknown");
      if ($isunknown(ft_out_valid)) fail("ft_out_valid is unknown");
    end

    // feedthrough: two register stages, data through both resets
    if (m >= 2) begin
      from = (m - 1) % RING;
      if (ft_out_data !== ring_ft_data[from]) begin
        fail($sformatf("ft_out_data at edge %0d is %h, expected ft_in_data of edge %0d %h", m, ft_out_data, m - 1, ring_ft_data[from]));
      end
      zero = (last_no_edge >= m - 1);
      unknown = (last_unknown_edge >= m - 1);
      if (zero && ft_out_valid !== 1'b0) fail($sformatf("ft_out_valid high at edge %0d inside a core reset", m));
      if (!zero && !unknown && ft_out_valid !== ring_ft_valid[from]) begin
        fail($sformatf("ft_out_valid at edge %0d is %b, expected %b", m, ft_out_valid, ring_ft_valid[from]));
      end
    end

    // decisions: the word sampled at edge m - 8
    if (m > LATENCY) begin
      from = (m - LATENCY) % RING;
      zero = (last_no_edge >= m - LATENCY);
      unknown = (last_unknown_edge >= m - LATENCY);
      if (zero && dec_valid !== 1'b0) fail($sformatf("dec_valid high at edge %0d for a word sampled in or before a core reset", m));
      if (!zero && !unknown && dec_valid !== ring_valid[from]) begin
        fail($sformatf("dec_valid at edge %0d is %b, expected smp_valid of edge %0d (%b)", m, dec_valid, m - LATENCY, ring_valid[from]));
      end
      if (!zero && !unknown) begin
        got = {dec_symbol, dec_soft};
        want = ring_expect[from];
        data_checked++;
        if (got !== want) begin
          fail($sformatf("decisions at edge %0d: got symbol %h soft %h, expected symbol %h soft %h (word %h, set %0d)",
                         m, got[79:64], got[63:0], want[79:64], want[63:0], ring_word[from], ring_set[from]));
        end
        if (want == {16'hAAAA, 64'h0}) zero_checked++;
        if (ring_vec_line[from] != '1) begin
          vec_checked++;
          if (got !== case_expect[ring_vec_line[from]]) begin
            fail($sformatf("decisions at edge %0d: got %h, vector line %0d expects %h",
                           m, got, ring_vec_line[from], case_expect[ring_vec_line[from]]));
          end
        end
      end
    end

    // latency of every valid word and the decision rate
    if (m >= 3 && dec_valid === 1'b1) begin
      if (in_edges.size() == 0) begin
        fail($sformatf("dec_valid at edge %0d with no valid word outstanding", m));
      end else begin
        from = in_edges.pop_front();
        lat_count++;
        if (m - from < lat_min) lat_min = m - from;
        if (m - from > lat_max) lat_max = m - from;
        if (m - from != LATENCY) fail($sformatf("word sampled at edge %0d left at edge %0d, latency %0d", from, m, m - from));
      end
      if (measure) begin
        if (measure_first < 0) measure_first = m;
        measure_last = m;
        measure_valid++;
      end
    end
    if (in_edges.size() > 0 && m - in_edges[0] > LATENCY_LIMIT + 4) begin
      fail($sformatf("word sampled at edge %0d never left the block", in_edges[0]));
      void'(in_edges.pop_front());
    end
  end

  // CONFIGURATION PORT MONITOR
  int cfg_cyc = 0;
  bit cfg_rst_prev = 1'b0;
  bit cfg_startup = 1'b1;
  int cfg_low_edge = 1;
  int cfg_high_edge = -1000;
  int cfg_acc = ACC_UNKNOWN;
  logic cfg_req_sampled = 1'b0;
  logic cfg_ack_prev = 1'b0;
  logic [31:0] cfg_rdata_prev = '0;
  int cfg_ack_rises = 0;

  always @(posedge cfg_clk) begin : cfg_edge
    cfg_cyc = cfg_cyc + 1;
    if (!cfg_rst_n) begin
      if (cfg_rst_prev) cfg_low_edge = cfg_cyc;
      cfg_acc = (cfg_cyc - cfg_low_edge <= 1) ? ACC_UNKNOWN : ACC_NO;
    end else begin
      if (!cfg_rst_prev) cfg_high_edge = cfg_cyc;
      cfg_startup = 1'b0;
      cfg_acc = (cfg_cyc - cfg_high_edge <= 1) ? ACC_NO : ACC_YES;
    end
    cfg_rst_prev = cfg_rst_n;
    cfg_req_sampled = cfg_req;
  end

  // The request is taken from its rising-edge sample and the outputs after that edge.
  always @(negedge cfg_clk) begin : cfg_check
    if (cfg_acc == ACC_NO) begin
      if (cfg_ack !== 1'b0 || cfg_rdata !== 32'h0) begin
        fail($sformatf("configuration reset: cfg_ack %b cfg_rdata %h, expected both zero", cfg_ack, cfg_rdata));
      end
    end else if (cfg_acc == ACC_YES) begin
      if ($isunknown(cfg_ack)) fail("cfg_ack is unknown");
      if (cfg_ack === 1'b1 && cfg_ack_prev === 1'b0) begin
        cfg_ack_rises++;
        if (cfg_req_sampled !== 1'b1) fail("cfg_ack rose with no request");
      end else begin
        if (cfg_rdata !== cfg_rdata_prev) begin
          fail($sformatf("cfg_rdata changed from %h to %h without a rising cfg_ack", cfg_rdata_prev, cfg_rdata));
        end
      end
      if (cfg_ack === 1'b0 && cfg_ack_prev === 1'b1 && cfg_req_sampled !== 1'b0) fail("cfg_ack fell while cfg_req was still high");
    end
    cfg_ack_prev = cfg_ack;
    cfg_rdata_prev = cfg_rdata;
  end

  // CONFIGURATION HOST
  int host_req_cyc = 0;
  int host_ack_cyc = 0;
  bit host_reset_request = 1'b0;
  int host_resets = 0;
  bit host_cut = 1'b0;
  int host_reset_cycles = 10;

  bit async_busy = 1'b0;
  bit async_raised = 1'b0;
  bit async_cut = 1'b0;
  logic [31:0] async_rdata = '0;
  int async_req_cyc = 0;
  int async_ack_cyc = 0;

  // Drops the request and applies a configuration reset, as the host must keep cfg_req low in reset.
  task automatic host_reset_now();
    host_resets++;
    cfg_req = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (host_reset_cycles) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    host_reset_request = 1'b0;
  endtask

  task automatic cfg_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            input bit cuttable, output logic [31:0] rdata, output bit cut);
    int waited;
    int rises;
    cut = 1'b0;
    rdata = '0;
    @(negedge cfg_clk);
    rises = cfg_ack_rises;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    cfg_req = 1'b1;
    host_req_cyc = cyc;
    async_raised = 1'b1;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      if (cuttable && host_reset_request) begin
        cut = 1'b1;
        host_reset_now();
        return;
      end
      waited++;
      if (waited > CFG_TIMEOUT) fatal($sformatf("no cfg_ack for the access to %h in %0d cfg_clk cycles", addr, CFG_TIMEOUT));
    end while (cfg_ack !== 1'b1);
    rdata = cfg_rdata;
    host_ack_cyc = cyc;
    cfg_req = 1'b0;

    // write, address and data are free once the acknowledge is seen
    cfg_write = 1'($urandom);
    cfg_addr = 12'($urandom);
    cfg_wdata = $urandom;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
      if (waited > CFG_TIMEOUT) fatal($sformatf("cfg_ack of the access to %h did not fall", addr));
    end while (cfg_ack !== 1'b0);
    @(negedge cfg_clk);
    if (cfg_ack_rises != rises + 1) fail($sformatf("access to %h saw %0d acknowledges", addr, cfg_ack_rises - rises));
    if (write && rdata !== 32'h0) fail($sformatf("write to %h loaded cfg_rdata with %h instead of zero", addr, rdata));
  endtask

  task automatic cfg_write_word(logic [11:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit cut;
    cfg_access(1'b1, addr, data, 1'b0, rdata, cut);
  endtask

  task automatic cfg_read_word(logic [11:0] addr, output logic [31:0] data);
    bit cut;
    cfg_access(1'b0, addr, '0, 1'b0, data, cut);
  endtask

  task automatic cfg_expect(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    cfg_read_word(addr, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: read %h from %h, expected %h under mask %h", what, data, addr, expected, mask));
    end
  endtask

  task automatic cfg_async(bit write, logic [11:0] addr, logic [31:0] wdata);
    async_busy = 1'b1;
    async_raised = 1'b0;
    async_cut = 1'b0;
    fork
      begin
        logic [31:0] rdata;
        bit cut;
        cfg_access(write, addr, wdata, 1'b1, rdata, cut);
        async_rdata = rdata;
        async_cut = cut;
        async_req_cyc = host_req_cyc;
        async_ack_cyc = host_ack_cyc;
        async_busy = 1'b0;
      end
    join_none
    wait (async_raised);
  endtask

  task automatic async_wait();
    while (async_busy) @(negedge clk);
  endtask

  // Resets the configuration side at the next cfg_clk edge, cutting the access in flight if there is one.
  task automatic cfg_reset_now();
    int resets_before;
    resets_before = host_resets;
    host_reset_request = 1'b1;
    @(negedge cfg_clk);
    async_wait();
    host_reset_request = 1'b0;
    if (host_resets == resets_before) host_reset_now();
  endtask

  // STATUS
  function automatic logic [31:0] shadow_set(int index);
    return 32'(index) << 16;
  endfunction

  task automatic status_expect(logic [31:0] expected, logic [31:0] mask, string what);
    cfg_expect(ADDR_STATUS, expected, mask, $sformatf("STATUS %s", what));
  endtask

  task automatic clear_flags();
    cfg_write_word(ADDR_STATUS, S_STICKY);
  endtask

  // MODEL STORE AND LOADS
  logic [63:0] store_mirror [128];
  bit store_known [128];

  initial begin
    for (int i = 0; i < 128; i++) store_known[i] = 1'b0;
    for (int i = 0; i < 512; i++) cap_known[i] = 1'b0;
  end

  task automatic store_word(int index, logic [63:0] value);
    cfg_write_word(12'(2 * index), value[31:0]);
    cfg_write_word(12'(2 * index + 1), value[63:32]);
    store_mirror[index] = value;
    store_known[index] = 1'b1;
  endtask

  task automatic store_set(int slot, int id);
    for (int j = 0; j < 8; j++) begin
      if (!store_known[8*slot + j] || store_mirror[8*slot + j] != set_bits[id][64*j +: 64]) begin
        store_word(8*slot + j, set_bits[id][64*j +: 64]);
      end
    end
  endtask

  task automatic store_check(int index);
    cfg_expect(12'(2 * index), store_mirror[index][31:0], '1, $sformatf("model store word %0d lower", index));
    cfg_expect(12'(2 * index + 1), store_mirror[index][63:32], '1, $sformatf("model store word %0d upper", index));
  endtask

  function automatic int slot_set(int slot);
    logic [511:0] m;
    for (int j = 0; j < 8; j++) begin
      if (!store_known[8*slot + j]) return -1;
      m[64*j +: 64] = store_mirror[8*slot + j];
    end
    return add_set(m);
  endfunction

  // A load ends in about 10 clk cycles, well inside the next STATUS access.
  task automatic load_finish(int slot);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      cfg_read_word(ADDR_STATUS, status);
      polls++;
      if (polls > 8) fatal($sformatf("load of set %0d did not finish (STATUS %h)", slot, status));
    end while ((status & S_LOAD_BUSY) != 0 || (status & S_SHADOW_COMPLETE) == 0);
    if (status[19:16] != 4'(slot)) fail($sformatf("STATUS SHADOW_SET %0d after a load of set %0d", status[19:16], slot));
  endtask

  task automatic load_set(int slot);
    int id;
    id = slot_set(slot);
    if (id < 0) fatal($sformatf("bench: set %0d is not known in the store", slot));
    load_phase = LOAD_UNKNOWN;
    cfg_write_word(ADDR_LOAD, 32'(slot));
    load_finish(slot);
    shadow_id = id;
    shadow_complete = 1'b1;
    load_phase = LOAD_IDLE;
  endtask

  task automatic wait_edge(int edge_number);
    do @(negedge clk); while (cyc < edge_number);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_queue();
    while (stream_queue.size() > 0) @(negedge clk);
    @(negedge clk);
  endtask

  // Commits at the second edge from now; returns once the edge has passed.
  task automatic commit_now(output int edge_number);
    @(negedge clk);
    edge_number = cyc + 2;
    commit_edge = edge_number;
    wait_edge(edge_number);
  endtask

  task automatic trigger_now(output int edge_number);
    @(negedge clk);
    edge_number = cyc + 2;
    trigger_edge = edge_number;
    wait_edge(edge_number + trigger_cycles - 1);
  endtask

  task automatic use_set(int slot, int id);
    int accepted;
    int edge_number;
    store_set(slot, id);
    load_set(slot);
    accepted = commits_accepted;
    commit_now(edge_number);
    if (commits_accepted != accepted + 1 || active_id != id) fatal("bench: commit of a loaded set was not taken");
  endtask

  task automatic arm_capture();
    cap_arm_unknown = 1'b1;
    cfg_write_word(ADDR_CAPTURE, 32'h1);
    cap_armed = 1'b1;
    cap_arm_unknown = 1'b0;
  endtask

  task automatic abort_capture();
    cap_arm_unknown = 1'b1;
    cfg_write_word(ADDR_CAPTURE, 32'h2);
    cap_armed = 1'b0;
    cap_state = CAP_IDLE;
    cap_arm_unknown = 1'b0;
  endtask

  // core reset held for the given number of clk cycles
  task automatic core_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(cycles);
    rst_n = 1'b1;
  endtask

  // VECTOR CASES
  logic [31:0]  case_count [2];
  logic [63:0]  case_sets  [CASE_MAX_SET_LINES];
  logic [107:0] case_words [CASE_MAX_WORDS];
  int case_set_count = 0;
  int case_word_count = 0;
  int case_ids [128];

  task automatic load_case(string name);
    string path;
    string line;
    int fd;
    int generated_for;
    int disagree;
    logic [511:0] m;
    logic [79:0] own;

    // channel count written in the header of the count file
    path = {"tests/cases/", name, ".count.hex"};
    fd = $fopen(path, "r");
    if (fd == 0) fatal($sformatf("cannot open %s", path));
    generated_for = -1;
    if ($fgets(line, fd) == 0 || $sscanf(line, "// Generated by model/gen_vectors.py for CHANNELS = %d", generated_for) != 1) begin
      $fclose(fd);
      fatal($sformatf("%s does not state the channel count it was generated for", path));
    end
    $fclose(fd);
    if (generated_for != channels) begin
      fatal($sformatf("case %s was generated for CHANNELS = %0d but the design reports CHANNELS = %0d", name, generated_for, channels));
    end

    case_count[0] = '0;
    case_count[1] = '0;
    $readmemh(path, case_count);
    case_set_count = int'(case_count[0]);
    case_word_count = int'(case_count[1]);
    if (case_set_count < 1 || case_set_count > 128 || 8 * case_set_count > CASE_MAX_SET_LINES ||
        case_word_count < 1 || case_word_count > CASE_MAX_WORDS || case_set_count * case_word_count > CASE_MAX_EXPECT) begin
      fatal($sformatf("case %s has %0d sets and %0d words, beyond the bench's arrays", name, case_set_count, case_word_count));
    end
    $readmemh({"tests/cases/", name, ".sets.hex"}, case_sets, 0, 8 * case_set_count - 1);
    $readmemh({"tests/cases/", name, ".words.hex"}, case_words, 0, case_word_count - 1);
    $readmemh({"tests/cases/", name, ".expect.hex"}, case_expect, 0, case_set_count * case_word_count - 1);

    // the bench's own model must agree with the vectors before the design is judged
    disagree = 0;
    for (int s = 0; s < case_set_count; s++) begin
      for (int j = 0; j < 8; j++) m[64*j +: 64] = case_sets[8*s + j];
      case_ids[s] = add_set(m);
      for (int w = 0; w < case_word_count; w++) begin
        own = eq_compute(case_ids[s], case_words[w]);
        if (own !== case_expect[s * case_word_count + w]) begin
          disagree++;
          if (disagree <= 4) note($sformatf("case %s set %0d word %0d: vector %h, bench model %h", name, s, w, case_expect[s * case_word_count + w], own));
        end
      end
    end
    if (disagree != 0) fail($sformatf("case %s: the vectors and the bench model disagree on %0d words", name, disagree));
    note($sformatf("case %s: %0d sets, %0d words", name, case_set_count, case_word_count));
  endtask

  task automatic stream_case_words(int set_index, int gaps);
    for (int w = 0; w < case_word_count; w++) begin
      if (gaps != 0) begin
        repeat ($urandom_range(0, gaps)) stream_queue.push_back(word_item(random_word(), 1'b0, -1));
      end
      stream_queue.push_back(word_item(case_words[w], 1'b1, set_index * case_word_count + w));
    end
  endtask

  // START-UP
  task automatic start_up();
    logic [31:0] id;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (10) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    wait_cycles(3);
    rst_n = 1'b1;
    wait_cycles(4);
    cfg_read_word(ADDR_ID, id);
    if (id[31:8] !== 24'h4E5101) fail($sformatf("ID reads %h", id));
    if (id[7:0] < 3 || id[7:0] > 5) fatal($sformatf("ID reports CHANNELS = %0d, outside 3 to 5", id[7:0]));
    channels = int'(id[7:0]);
    note($sformatf("CHANNELS = %0d", channels));
  endtask

  // RUN: WORKLOAD
  task automatic run_workload();
    int id;
    int cycles;
    real rate;
    id = add_set(random_set());
    use_set(1, id);
    wait_cycles(16);
    measure = 1'b1;
    ft_valid_per_16 = 15;
    cycles = 4096;
    for (int i = 0; i < cycles; i++) stream_queue.push_back(word_item(random_word(), 1'b1, -1));
    wait_queue();
    wait_cycles(LATENCY + 8);
    measure = 1'b0;
    if (measure_first < 0) begin
      fail("no valid decision was seen");
    end else begin
      rate = 8.0 * measure_valid / (measure_last - measure_first + 1);
      $display("FIGURE symbols_per_cycle %0.3f", rate);
      if (measure_valid != cycles) fail($sformatf("%0d valid decisions for %0d valid words", measure_valid, cycles));
      if (rate < 8.0) fail($sformatf("throughput %0.3f symbols per cycle, below 8", rate));
    end
    if (lat_count == 0 || lat_min != lat_max) begin
      fail($sformatf("latency not constant: %0d to %0d cycles over %0d words", lat_min, lat_max, lat_count));
    end else begin
      $display("FIGURE latency_cycles %0d", lat_max);
      if (lat_max != LATENCY) fail($sformatf("latency %0d cycles, the specification gives %0d", lat_max, LATENCY));
      if (lat_max > LATENCY_LIMIT) fail($sformatf("latency %0d cycles, above the limit of %0d", lat_max, LATENCY_LIMIT));
    end
  endtask

  // RUN: VECTOR CASES
  task automatic run_fullscale();
    int edge_number;
    load_case("fullscale");
    for (int s = 0; s < case_set_count; s++) begin
      use_set(s % 16, case_ids[s]);
      stream_case_words(s, 0);
      wait_queue();
    end
    wait_cycles(LATENCY + 4);
    if (vec_checked != case_set_count * case_word_count) fail($sformatf("%0d vector words checked", vec_checked));
  endtask

  task automatic run_random();
    load_case("random");
    for (int s = 0; s < case_set_count; s++) store_set(s % 16, case_ids[s]);
    for (int s = 0; s < case_set_count; s++) begin
      if (s >= 16) store_set(s % 16, case_ids[s]);
      fill_mode = FILL_GAPS;
      use_set(s % 16, case_ids[s]);
      stream_case_words(s, 2);
      wait_queue();
      fill_mode = FILL_NOISE;
    end
    wait_cycles(LATENCY + 4);
    if (vec_checked != case_set_count * case_word_count) fail($sformatf("%0d vector words checked", vec_checked));
  endtask

  // RUN: COMMIT_SWITCH
  task automatic stream_with_commit(int old_set, int new_set, int commit_word);
    item_t item;
    for (int w = 0; w < case_word_count; w++) begin
      item = word_item(case_words[w], 1'b1, (w <= commit_word ? old_set : new_set) * case_word_count + w);
      item.commit = (w == commit_word);
      stream_queue.push_back(item);
    end
  endtask

  task automatic run_commit_switch();
    int edge_number;
    int ignored;
    int last;
    load_case("commit");
    if (case_set_count != 2) fatal("case commit must hold two sets");
    store_set(0, case_ids[0]);
    store_set(1, case_ids[1]);
    fill_mode = FILL_GAPS;

    // commit with no complete shadow since the reset
    clear_flags();
    ignored = commits_ignored;
    commit_now(edge_number);
    if (commits_ignored != ignored + 1) fatal("bench: commit without a shadow not predicted as ignored");
    wait_cycles(LATENCY + 4);
    status_expect(S_COMMIT_IGNORED, S_LOAD | S_COMMIT_IGNORED, "after a commit with the shadow incomplete");
    clear_flags();

    // set 0, then switch to set 1 and back inside a stream of words
    use_set(0, case_ids[0]);
    stream_case_words(0, 0);
    wait_queue();
    load_set(1);
    stream_with_commit(0, 1, case_word_count / 2);
    wait_queue();
    if (active_id != case_ids[1]) fatal("bench: switch to set 1 not applied");
    load_set(0);
    stream_with_commit(1, 0, case_word_count / 3);
    wait_queue();
    stream_with_commit(0, 0, 0);
    wait_queue();
    wait_cycles(LATENCY + 4);
    status_expect(S_SHADOW_COMPLETE, S_STICKY | S_LOAD, "after two accepted commits");

    // commits while a commit is pending are accepted and keep the set
    commit_hold = 1'b1;
    wait_cycles(12);
    status_expect(S_SHADOW_COMPLETE | S_COMMIT_PENDING, S_LOAD | S_COMMIT_IGNORED, "while commits repeat");
    commit_hold = 1'b0;
    wait_cycles(LATENCY + 4);
    status_expect(S_SHADOW_COMPLETE, S_LOAD | S_COMMIT_IGNORED, "after repeated commits");

    // LOAD write held behind a pending commit, then a commit inside the load
    commit_hold = 1'b1;
    wait_cycles(12);
    cfg_async(1'b1, ADDR_LOAD, 32'h1);
    wait_cycles(150);
    if (!async_busy) fail("LOAD write was acknowledged while a commit was pending");
    commit_hold = 1'b0;
    wait_cycles(3);
    last = last_commit_sample;
    wait_edge(last + 10);
    load_phase = LOAD_RUNNING;
    ignored = commits_ignored;
    commit_edge = last + 13;
    wait_edge(last + 14);
    load_phase = LOAD_UNKNOWN;
    if (commits_ignored != ignored + 1) fatal("bench: commit inside the load not predicted as ignored");
    async_wait();
    if (async_ack_cyc < last + 8) fail($sformatf("held LOAD write acknowledged at edge %0d, before the pending commit of edge %0d ended", async_ack_cyc, last));
    load_finish(1);
    shadow_id = slot_set(1);
    shadow_complete = 1'b1;
    load_phase = LOAD_IDLE;
    status_expect(S_SHADOW_COMPLETE | S_COMMIT_IGNORED | shadow_set(1), S_SET | S_STICKY | S_LOAD, "after a commit inside a load");
    clear_flags();
    commit_now(edge_number);
    if (active_id != case_ids[1]) fatal("bench: commit after the held load not applied");
    stream_case_words(1, 1);
    wait_queue();
    wait_cycles(LATENCY + 4);
    status_expect(S_SHADOW_COMPLETE | shadow_set(1), S_SET | S_STICKY | S_LOAD, "at the end");
  endtask

  // RUN: RESET_MODEL
  int first_out_edge = -1;

  // first valid decision after each release of the core reset
  always @(negedge clk) begin : first_output
    if (cyc == rst_high_edge) first_out_edge = -1;
    if (rst_n && first_out_edge < 0 && cyc > rst_high_edge && dec_valid === 1'b1) first_out_edge = cyc;
  end

  function automatic int first_valid_out_after(int edge_number);
    return first_out_edge >= edge_number ? first_out_edge : -1;
  endfunction

  // Releases the core reset so that the first edge after the release is first_edge, with commit and trigger at pulse_edge.
  task automatic reset_with_pulses(int hold, int pulse_offset, output int first_edge);
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(hold - 3);
    first_edge = cyc + 3;
    commit_edge = first_edge + pulse_offset;
    trigger_edge = first_edge + pulse_offset;
    wait_edge(first_edge - 1);
    rst_n = 1'b1;
  endtask

  task automatic run_reset_model();
    int id;
    int first;
    int edge_number;
    int valid_before;
    int zero_before;
    id = add_set(random_set());
    use_set(2, id);
    fill_mode = FILL_STREAM;
    clear_flags();

    // state that a core reset must clear
    cfg_write_word(12'(2 * 41), 32'h89AB_CDEF);
    arm_capture();
    trigger_now(edge_number);
    wait_cycles(4);
    trigger_now(edge_number);
    arm_capture();
    wait_cycles(20);
    status_expect(S_SHADOW_COMPLETE | S_CAPTURE_ARMED | S_CAPTURE_RUNNING | S_TRIGGER_IGNORED | shadow_set(2), S_SET | S_STICKY | S_CAPTURE | S_LOAD, "before the reset");

    // reset in mid-traffic with a word, a commit and a trigger at the first edge after the release
    zero_before = zero_checked;
    reset_with_pulses(10, 0, first);
    wait_edge(first + LATENCY + 4);
    if (first_valid_out_after(first) != first + 2 + LATENCY) begin
      fail($sformatf("first valid decision after the release at edge %0d, expected %0d", first_valid_out_after(first), first + 2 + LATENCY));
    end
    wait_cycles(60);
    if (zero_checked - zero_before < 50) fail($sformatf("only %0d words checked under the zero model", zero_checked - zero_before));
    status_expect(S_CORE_RESET, '1, "after a core reset");
    cfg_expect(ADDR_COUNT, 32'h0, '1, "CAPTURE_COUNT after a core reset");
    cfg_expect(ADDR_LOAD, 32'h0, '1, "LOAD after a core reset");
    cfg_expect(ADDR_CAPTURE, 32'h0, '1, "CAPTURE after a core reset");

    // store kept, staging register cleared
    for (int j = 0; j < 8; j++) store_check(16 + j);
    cfg_write_word(12'(2 * 41 + 1), 32'h1357_9BDF);
    store_mirror[41] = {32'h1357_9BDF, 32'h0};
    store_known[41] = 1'b1;
    store_check(41);

    // commit and trigger at the third edge after the release: taken, and ignored for lack of shadow and arm
    clear_flags();
    reset_with_pulses(12, 2, first);
    wait_cycles(LATENCY + 20);
    if (first_valid_out_after(first) != first + 2 + LATENCY) fail("first valid decision after the second release misplaced");
    status_expect(S_COMMIT_IGNORED | S_TRIGGER_IGNORED | S_CORE_RESET, '1, "after a commit and a trigger at the third edge after the release");

    // commit and trigger at the second edge after the release; the outcome is reported, not judged
    clear_flags();
    reset_with_pulses(9, 1, first);
    wait_cycles(LATENCY + 20);
    begin
      logic [31:0] status;
      cfg_read_word(ADDR_STATUS, status);
      note($sformatf("commit and trigger at the second edge after a release leave STATUS %h", status));
    end

    // back to the set
    clear_flags();
    load_set(2);
    commit_now(edge_number);
    wait_cycles(200);
    fill_mode = FILL_IDLE;
  endtask

  // RUN: COMMIT_RESET
  task automatic run_commit_reset();
    int set_a;
    int set_b;
    int accepted;
    int commit_edge_number;
    int zero_before;
    set_a = add_set(random_set());
    set_b = add_set(random_set());
    store_set(10, set_a);
    store_set(11, set_b);
    fill_mode = FILL_STREAM;

    // The commit of set B is sampled at edge n and rst_n from edge n + offset, for the shortest
    // reset allowed. The reset acts two edges later, when the mark of B's first word has reached
    // stage offset + 1, so every group of the commit chain is cut once and offset 7 finds it done.
    for (int offset = 0; offset < 8; offset++) begin
      use_set(10, set_a);
      load_set(11);
      clear_flags();
      accepted = commits_accepted;
      @(negedge clk);
      commit_edge_number = cyc + 3;
      commit_edge = commit_edge_number;
      wait_edge(commit_edge_number + offset - 2);
      core_reset(8);
      if (commits_accepted != accepted + 1 || active_id != 0) fatal("bench: commit ahead of the reset not taken");

      // zero model from the first word after the reset, nothing left pending
      zero_before = zero_checked;
      wait_cycles(LATENCY + 40);
      if (zero_checked - zero_before < 30) begin
        fail($sformatf("offset %0d: only %0d words checked under the zero model after the reset", offset, zero_checked - zero_before));
      end
      status_expect(S_CORE_RESET, '1, $sformatf("after a reset %0d edges after a commit", offset));
    end

    // a normal commit after the last reset
    clear_flags();
    use_set(11, set_b);
    wait_cycles(LATENCY + 40);
    status_expect(S_SHADOW_COMPLETE | shadow_set(11), '1, "after the commit that follows the resets");
  endtask

  // RUN: CORE_RESET_HANDSHAKE
  function automatic int async_req_start();
    return async_busy ? host_req_cyc : async_req_cyc;
  endfunction

  function automatic logic [63:0] pattern_word(int index);
    return {16'hC0DE, 8'(index), 8'hA5, 8'(index * 7), 8'h3C, 16'(index * 331)};
  endfunction

  task automatic run_core_reset_handshake();
    int release_edge;
    int word;
    int rises;
    int hold;
    for (int w = 0; w < 12; w++) store_word(w, pattern_word(w));
    fill_mode = FILL_GAPS;

    // Each variant resets the core at one point of a read handshake, for 10 or 60 cycles, and
    // raises the next read as soon as the first ends, so that a replayed access would meet it.
    for (int variant = 0; variant < 34; variant++) begin
      clear_flags();
      word = variant % 12;
      hold = (variant % 2 == 0) ? 10 : 60;
      rises = cfg_ack_rises;
      release_edge = -1;
      if (variant < 2) begin
        // request raised while the core is in reset: held, then served
        @(negedge clk);
        rst_n = 1'b0;
        wait_cycles(4);
        cfg_async(1'b0, 12'(2 * word), '0);
        wait_cycles(hold + 40);
        if (!async_busy) fail("access acknowledged while the core was in reset");
        rst_n = 1'b1;
        release_edge = cyc + 1;
      end else if (variant < 28) begin
        // reset raised 0 to 24 cycles after the request
        cfg_async(1'b0, 12'(2 * word), '0);
        wait_edge(async_req_start() + 2 * ((variant - 2) / 2));
        fork core_reset(hold); join_none
      end else if (variant < 30) begin
        // reset as the host sees the acknowledge
        cfg_async(1'b0, 12'(2 * word), '0);
        while (cfg_ack !== 1'b1) @(negedge clk);
        fork core_reset(hold); join_none
      end else if (variant < 32) begin
        // reset after the request has dropped, acknowledge still high
        cfg_async(1'b0, 12'(2 * word), '0);
        while (cfg_ack !== 1'b1) @(negedge clk);
        while (cfg_req !== 1'b0) @(negedge clk);
        fork core_reset(hold); join_none
      end else begin
        // request raised at the release of the core reset
        @(negedge clk);
        rst_n = 1'b0;
        wait_cycles(hold);
        while (cfg_clk !== 1'b1) @(negedge clk);
        rst_n = 1'b1;
        cfg_async(1'b0, 12'(2 * word), '0);
      end
      async_wait();
      if (async_rdata !== store_mirror[word][31:0]) fail($sformatf("variant %0d: read %h, expected %h", variant, async_rdata, store_mirror[word][31:0]));
      if (release_edge >= 0 && async_ack_cyc <= release_edge + 2) begin
        fail($sformatf("variant %0d: acknowledged at edge %0d, before the release at edge %0d took effect", variant, async_ack_cyc, release_edge));
      end

      // the next access gets its own data, exactly once
      cfg_expect(12'(2 * ((word + 5) % 12) + 1), store_mirror[(word + 5) % 12][63:32], '1, $sformatf("variant %0d: next access", variant));
      wait_cycles(4);
      while (!rst_n) @(negedge clk);
      wait_cycles(4);
      if (cfg_ack_rises != rises + 2) fail($sformatf("variant %0d: %0d acknowledges for two requests", variant, cfg_ack_rises - rises));
      status_expect(S_CORE_RESET, S_STICKY, $sformatf("variant %0d: CORE_RESET", variant));
      cfg_write_word(ADDR_STATUS, S_CORE_RESET);
      status_expect(32'h0, S_STICKY, $sformatf("variant %0d: CORE_RESET cleared", variant));
    end

    // a staging write raised in reset is made after it, so the reset does not clear it
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(4);
    cfg_async(1'b1, 12'(2 * 20), 32'h2468_ACE0);
    wait_cycles(60);
    if (!async_busy) fail("write acknowledged while the core was in reset");
    rst_n = 1'b1;
    async_wait();
    cfg_write_word(12'(2 * 20 + 1), 32'h1111_2222);
    store_mirror[20] = {32'h1111_2222, 32'h2468_ACE0};
    store_known[20] = 1'b1;
    store_check(20);
    for (int w = 0; w < 12; w++) store_check(w);
  endtask

  // RUN: LOAD_RESET
  task automatic run_load_reset();
    int set_a;
    int set_b;
    int edge_number;
    int last;
    int release_edge;
    set_a = add_set(random_set());
    set_b = add_set(random_set());
    store_set(1, set_a);
    store_set(2, set_b);
    use_set(1, set_a);
    fill_mode = FILL_STREAM;
    clear_flags();

    // the LOAD write waits behind repeated commits, then the core is reset four cycles into the load
    commit_hold = 1'b1;
    wait_cycles(10);
    cfg_async(1'b1, ADDR_LOAD, 32'h2);
    wait_cycles(100);
    if (!async_busy) fail("LOAD write was acknowledged while a commit was pending");
    commit_hold = 1'b0;
    wait_cycles(3);
    last = last_commit_sample;
    load_phase = LOAD_UNKNOWN;
    wait_edge(last + 11);
    rst_n = 1'b0;
    wait_cycles(40);
    rst_n = 1'b1;
    release_edge = cyc + 1;
    async_wait();
    if (async_ack_cyc > release_edge) fail($sformatf("LOAD write acknowledged at edge %0d, after the core reset; it was not made before the reset", async_ack_cyc));
    wait_cycles(20);

    // the cut load leaves no shadow, so a commit is ignored and the zero model stays
    commit_now(edge_number);
    wait_cycles(LATENCY + 60);
    if (active_id != 0) fatal("bench: commit after the cut load applied");
    status_expect(S_COMMIT_IGNORED | S_CORE_RESET, '1, "after a commit following a cut load");
    cfg_expect(ADDR_LOAD, 32'h0, '1, "LOAD after a cut load");
    clear_flags();

    // store write raised straight after a LOAD write: the load keeps the old word
    load_phase = LOAD_UNKNOWN;
    cfg_write_word(ADDR_LOAD, 32'h2);
    store_word(8 * 2 + 3, ~set_bits[set_b][64*3 +: 64]);
    load_finish(2);
    shadow_id = set_b;
    shadow_complete = 1'b1;
    load_phase = LOAD_IDLE;
    commit_now(edge_number);
    wait_cycles(200);
    store_check(8 * 2 + 3);
    status_expect(S_SHADOW_COMPLETE | shadow_set(2), S_SET | S_STICKY | S_LOAD, "at the end");
  endtask

  // RUN: CAPTURE_READ
  function automatic logic [31:0] cap_field(int entry, int field);
    case (field)
      0:       return cap_sample[entry][31:0];
      1:       return {16'h0, cap_sample[entry][47:32]};
      2:       return cap_soft[entry][31:0];
      default: return cap_soft[entry][63:32];
    endcase
  endfunction

  task automatic capture_check(int entry);
    for (int f = 0; f < 4; f++) begin
      if (cap_known[entry]) begin
        cfg_expect(ADDR_CAPMEM | 12'(4 * entry + f), cap_field(entry, f), '1, $sformatf("capture entry %0d field %0d", entry, f));
      end
    end
  endtask

  // Soft entries certainly written before the request and at most written by the acknowledge.
  task automatic count_expect(string what);
    logic [31:0] count;
    int low;
    int high;
    cfg_read_word(ADDR_COUNT, count);
    low = 0;
    high = 0;
    for (int e = 0; e < cap_entries; e++) begin
      if (cap_entry_edge[e] + 9 <= host_req_cyc) low++;
      if (cap_entry_edge[e] + 8 <= host_ack_cyc) high++;
    end
    if (count[31:10] != 0 || int'(count) < low || int'(count) > high) begin
      fail($sformatf("CAPTURE_COUNT %s reads %0d, expected %0d to %0d", what, count, low, high));
    end
  endtask

  // Brings the running capture to exactly the target number of entries and stops the samples there.
  task automatic capture_to(int target);
    while (cap_entries < target - 40) @(negedge clk);
    fill_mode = FILL_IDLE;
    wait_cycles(4);
    if (cap_entries > target) fatal("bench: capture passed its target before the samples stopped");
    for (int i = cap_entries; i < target; i++) stream_queue.push_back(word_item(random_word(), 1'b1, -1));
    wait_queue();
    wait_cycles(LATENCY + 4);
    if (cap_entries != target) fatal("bench: capture did not reach its target");
    status_expect(S_CAPTURE_RUNNING, S_CAPTURE, $sformatf("with %0d entries", target));
    cfg_expect(ADDR_COUNT, 32'(target), '1, $sformatf("CAPTURE_COUNT with %0d entries", target));
  endtask

  // Sends the last word of a capture some cycles after (or before) a read of soft entry 511 is raised. The read
  // must return zero while the capture runs and the new value after it ends, never the old one.
  task automatic capture_end(int delay);
    logic [31:0] fresh;
    int last_edge;
    bit busy;
    bit ambiguous;
    string answer;
    clear_flags();
    if (delay < 0) begin
      stream_queue.push_back(word_item(random_word(), 1'b1, -1));
      wait_cycles(-delay);
      cfg_async(1'b0, ADDR_CAPMEM | 12'(4 * 511 + 2), '0);
    end else begin
      cfg_async(1'b0, ADDR_CAPMEM | 12'(4 * 511 + 2), '0);
      wait_cycles(delay);
      stream_queue.push_back(word_item(random_word(), 1'b1, -1));
    end
    async_wait();
    wait_cycles(LATENCY + 4);
    if (cap_entries != 512) fatal("bench: capture did not take its last word");
    last_edge = cap_end_edge;
    fresh = cap_soft[511][31:0];
    busy = 1'b0;
    ambiguous = (fresh == 32'h0);
    if (async_ack_cyc <= last_edge + 7) begin
      if (async_rdata !== 32'h0) fail($sformatf("soft entry 511 read during the capture returned %h, expected zero", async_rdata));
      busy = 1'b1;
    end else if (async_req_cyc >= last_edge + 10) begin
      if (async_rdata !== fresh) fail($sformatf("soft entry 511 read after the capture returned %h, expected the new value %h", async_rdata, fresh));
    end else if (async_rdata === 32'h0) begin
      busy = 1'b1;
    end else if (async_rdata !== fresh) begin
      fail($sformatf("soft entry 511 read at the end of the capture returned %h, neither zero nor the new value %h", async_rdata, fresh));
    end
    answer = busy ? "zero while running" : "new value";
    note($sformatf("last word sampled at edge %0d, read of entry 511 raised at %0d and acknowledged at %0d: %s",
                   last_edge, async_req_cyc, async_ack_cyc, answer));
    status_expect(S_CAPTURE_DONE | (busy ? S_CAPTURE_READ_BUSY : 32'h0), S_CAPTURE | (ambiguous ? 32'h0 : S_CAPTURE_READ_BUSY), "after the capture");
    cfg_expect(ADDR_COUNT, 32'd512, '1, "CAPTURE_COUNT after the capture");
    capture_check(511);
    clear_flags();
  endtask

  task automatic run_capture_read();
    int id;
    int edge_number;
    int ignored;
    int started;
    int stopped;

    id = add_set(random_set());
    use_set(3, id);
    fill_mode = FILL_GAPS;
    clear_flags();

    // trigger while unarmed
    ignored = triggers_ignored;
    trigger_now(edge_number);
    if (triggers_ignored != ignored + 1) fatal("bench: unarmed trigger not predicted as ignored");
    wait_cycles(4);
    status_expect(S_TRIGGER_IGNORED, S_STICKY | S_CAPTURE, "after a trigger while unarmed");
    clear_flags();

    // first capture, with a trigger while it runs and a read while it runs
    arm_capture();
    status_expect(S_CAPTURE_ARMED, S_STICKY | S_CAPTURE, "when armed");
    cfg_expect(ADDR_CAPTURE, 32'h1, '1, "CAPTURE when armed");
    started = captures_started;
    trigger_now(edge_number);
    if (captures_started != started + 1) fatal("bench: capture did not start");
    wait_cycles(20);
    trigger_now(edge_number);
    cfg_expect(ADDR_CAPMEM | 12'(4 * 3 + 2), 32'h0, '1, "capture read while a capture runs");
    status_expect(S_CAPTURE_RUNNING | S_TRIGGER_IGNORED | S_CAPTURE_READ_BUSY, S_STICKY | S_CAPTURE, "while the capture runs");
    count_expect("while the capture runs");
    clear_flags();

    // the capture holds at 511 entries until the last word comes, then a read meets its end
    capture_to(511);
    capture_end(0);

    // every entry of the first capture
    fill_mode = FILL_IDLE;
    for (int e = 0; e < 512; e++) capture_check(e);

    // the end of the capture against reads at other offsets
    for (int delay = -12; delay <= 8; delay += 4) begin
      fill_mode = FILL_STREAM;
      arm_capture();
      ignored = triggers_ignored;
      trigger_cycles = (delay == -12) ? 2 : 1;
      trigger_now(edge_number);
      trigger_cycles = 1;
      if (delay == -12) begin
        if (triggers_ignored != ignored + 1) fatal("bench: second cycle of a long trigger not predicted as ignored");
        status_expect(S_CAPTURE_RUNNING | S_TRIGGER_IGNORED, S_CAPTURE | S_TRIGGER_IGNORED, "after a trigger held for two cycles");
      end
      capture_to(511);
      if (delay != 0) capture_end(delay);
    end

    // samples stop in the middle of a capture: the port stays usable and ABORT ends it
    fill_mode = FILL_GAPS;
    arm_capture();
    trigger_now(edge_number);
    while (cap_entries < 100) @(negedge clk);
    fill_mode = FILL_IDLE;
    wait_cycles(LATENCY + 8);
    stopped = cap_entries;
    cfg_expect(ADDR_CAPMEM | 12'(4 * 0 + 0), 32'h0, '1, "capture read while a stalled capture runs");
    status_expect(S_CAPTURE_RUNNING | S_CAPTURE_READ_BUSY, S_STICKY | S_CAPTURE, "while the stalled capture runs");
    cfg_expect(ADDR_COUNT, 32'(stopped), '1, "CAPTURE_COUNT of the stalled capture");
    arm_capture();
    status_expect(S_CAPTURE_ARMED | S_CAPTURE_RUNNING | S_CAPTURE_READ_BUSY, S_STICKY | S_CAPTURE, "armed again while the capture runs");
    wait_cycles(300);
    cfg_expect(ADDR_COUNT, 32'(stopped), '1, "CAPTURE_COUNT after a long stall");
    abort_capture();
    status_expect(S_CAPTURE_READ_BUSY, S_STICKY | S_CAPTURE, "after ABORT");
    cfg_expect(ADDR_CAPTURE, 32'h0, '1, "CAPTURE after ABORT");
    cfg_expect(ADDR_COUNT, 32'(stopped), '1, "CAPTURE_COUNT after ABORT");
    capture_check(0);
    capture_check(stopped - 1);
    capture_check(stopped);
    capture_check(511);
    clear_flags();

    // ARM and ABORT written together
    cap_arm_unknown = 1'b1;
    cfg_write_word(ADDR_CAPTURE, 32'h3);
    cap_armed = 1'b0;
    cap_arm_unknown = 1'b0;
    cfg_expect(ADDR_CAPTURE, 32'h0, '1, "CAPTURE after ARM and ABORT together");
    ignored = triggers_ignored;
    trigger_now(edge_number);
    wait_cycles(4);
    if (triggers_ignored != ignored + 1) fatal("bench: trigger after ABORT not predicted as ignored");
    status_expect(S_TRIGGER_IGNORED, S_STICKY | S_CAPTURE, "after a trigger following ARM and ABORT together");
  endtask

  // RUN: CAPTURE_ABORT
  localparam int HALF_NEW    = 1;    // the aborted capture's word of the entry
  localparam int HALF_PRIOR  = 2;    // the full capture before it
  localparam int HALF_EITHER = 3;

  logic [47:0] prior_sample [512];
  logic [63:0] prior_soft [512];

  function automatic logic [31:0] prior_field(int entry, int field);
    case (field)
      0:       return prior_sample[entry][31:0];
      1:       return {16'h0, prior_sample[entry][47:32]};
      2:       return prior_soft[entry][31:0];
      default: return prior_soft[entry][63:32];
    endcase
  endfunction

  // Reads the four fields of an entry and returns how many of its two symbol fields hold the aborted capture's word.
  task automatic abort_entry_expect(int entry, int symbol_source, int soft_source, string what, output int symbols_new);
    logic [31:0] data;
    int allowed;
    bit is_new;
    bit is_prior;
    symbols_new = 0;
    for (int f = 0; f < 4; f++) begin
      allowed = (f < 2) ? symbol_source : soft_source;
      cfg_read_word(ADDR_CAPMEM | 12'(4 * entry + f), data);
      is_new = (data === cap_field(entry, f));
      is_prior = (data === prior_field(entry, f));
      if (f < 2 && is_new && !is_prior) symbols_new++;
      if (!((allowed & HALF_NEW) != 0 && is_new) && !((allowed & HALF_PRIOR) != 0 && is_prior)) begin
        fail($sformatf("%s: entry %0d field %0d reads %h, aborted capture %h, capture before it %h",
                       what, entry, f, data, cap_field(entry, f), prior_field(entry, f)));
      end
    end
  endtask

  task automatic run_capture_abort();
    int id;
    int edge_number;
    int target;
    int ignored;
    int request_edge;
    int ack_edge;
    int entries_seen;
    int low;
    int high;
    int written;
    int symbols_new;
    int in_flight_new;
    logic [31:0] count;

    id = add_set(random_set());
    use_set(6, id);
    fill_mode = FILL_STREAM;
    clear_flags();

    for (int trial = 0; trial < 3; trial++) begin
      // full capture, so that every entry holds a known word
      arm_capture();
      trigger_now(edge_number);
      while (cap_entries < 512) @(negedge clk);
      wait_cycles(LATENCY + 12);
      status_expect(S_CAPTURE_DONE, S_CAPTURE, $sformatf("after the full capture of trial %0d", trial));
      cfg_expect(ADDR_COUNT, 32'd512, '1, $sformatf("CAPTURE_COUNT after the full capture of trial %0d", trial));
      for (int e = 0; e < 512; e++) begin
        prior_sample[e] = cap_sample[e];
        prior_soft[e] = cap_soft[e];
      end

      // ABORT with a valid word in every pipeline stage, at whichever edge the core makes it
      arm_capture();
      trigger_now(edge_number);
      target = 20 + 60 * trial + $urandom_range(0, 7);
      while (cap_entries < target) @(negedge clk);
      abort_capture();
      request_edge = host_req_cyc;
      ack_edge = host_ack_cyc;
      entries_seen = cap_entries;

      // The count may take any value that the abort edge allows, from the soft writes certainly done
      // before the request to the words sampled before the acknowledge.
      cfg_read_word(ADDR_COUNT, count);
      written = int'(count);
      low = 0;
      high = 0;
      for (int e = 0; e < entries_seen; e++) begin
        if (cap_entry_edge[e] + 9 <= request_edge) low++;
        if (cap_entry_edge[e] < ack_edge) high++;
      end
      if (count[31:10] != 0 || written < low || written > high) begin
        fail($sformatf("trial %0d: CAPTURE_COUNT after ABORT reads %0d, expected %0d to %0d", trial, count, low, high));
        continue;
      end
      status_expect(32'h0, S_CAPTURE, $sformatf("after ABORT in trial %0d", trial));
      cfg_expect(ADDR_CAPTURE, 32'h0, '1, $sformatf("CAPTURE after ABORT in trial %0d", trial));

      // entries counted are whole, each with the symbols and soft values of one word
      abort_entry_expect(0, HALF_NEW, HALF_NEW, "first entry of the aborted capture", symbols_new);
      for (int e = (written > 12 ? written - 12 : 1); e < written; e++) begin
        abort_entry_expect(e, HALF_NEW, HALF_NEW, "entry counted before ABORT", symbols_new);
      end

      // Entries past the count keep their soft values. Whether the symbols of words in flight at the
      // abort are written is not specified, so either word is accepted there and the outcome is reported.
      in_flight_new = 0;
      for (int e = written; e < written + 10; e++) begin
        abort_entry_expect(e, HALF_EITHER, HALF_PRIOR, "entry in flight at ABORT", symbols_new);
        if (symbols_new == 2) in_flight_new++;
      end

      // The first entry not counted would have had its soft values written 8 or 9 cycles after its word,
      // so words 10 or more behind it were sampled after the abort was made and are never captured.
      for (int e = written + 10; e < written + 24; e++) begin
        abort_entry_expect(e, HALF_PRIOR, HALF_PRIOR, "entry after ABORT", symbols_new);
      end
      abort_entry_expect(511, HALF_PRIOR, HALF_PRIOR, "last entry after ABORT", symbols_new);
      note($sformatf("trial %0d: ABORT raised at edge %0d and acknowledged at %0d with %0d words sampled, CAPTURE_COUNT %0d, symbols of %0d in-flight words written",
                     trial, request_edge, ack_edge, entries_seen, written, in_flight_new));

      // nothing lands later, and a trigger while disarmed changes nothing
      ignored = triggers_ignored;
      trigger_now(edge_number);
      if (triggers_ignored != ignored + 1) fatal("bench: trigger after ABORT not predicted as ignored");
      wait_cycles(LATENCY + 4);
      status_expect(S_TRIGGER_IGNORED, S_STICKY | S_CAPTURE, $sformatf("after a trigger following ABORT in trial %0d", trial));
      cfg_expect(ADDR_COUNT, count, '1, $sformatf("CAPTURE_COUNT long after ABORT in trial %0d", trial));
      abort_entry_expect(written - 1, HALF_NEW, HALF_NEW, "last entry counted, read again", symbols_new);
      abort_entry_expect(written, HALF_EITHER, HALF_PRIOR, "first entry not counted, read again", symbols_new);
      clear_flags();
    end
  endtask

  // RUN: CFG_RESET
  task automatic run_cfg_reset();
    int id;
    int other;
    int edge_number;
    int rises;
    logic [31:0] rdata;
    id = add_set(random_set());
    other = add_set(random_set());
    store_set(5, other);
    use_set(4, id);
    fill_mode = FILL_STREAM;
    ft_valid_per_16 = 10;
    for (int w = 0; w < 4; w++) store_word(100 + w, pattern_word(w));
    clear_flags();
    trigger_now(edge_number);
    cfg_expect(ADDR_ID, {24'h4E5101, 8'(channels)}, '1, "ID before the configuration reset");

    // configuration reset alone in mid-traffic, then an access in the first cycle after it
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (10) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    status_expect(S_SHADOW_COMPLETE | S_TRIGGER_IGNORED | shadow_set(4), '1, "straight after a configuration reset");

    // configuration reset while a LOAD write is held behind a pending commit
    commit_hold = 1'b1;
    wait_cycles(12);
    cfg_async(1'b1, ADDR_LOAD, 32'h5);
    repeat (30) @(negedge cfg_clk);
    if (!async_busy) fail("LOAD write was acknowledged while a commit was pending");
    cfg_reset_now();
    if (!async_cut) fail("bench: held access was not cut by the configuration reset");
    cfg_expect(ADDR_ID, {24'h4E5101, 8'(channels)}, '1, "ID read after the reset that cancelled a held LOAD");
    commit_hold = 1'b0;
    wait_cycles(40);
    cfg_expect(ADDR_LOAD, 32'h4, '1, "LOAD after the cancelled LOAD write");
    status_expect(S_SHADOW_COMPLETE | shadow_set(4), S_SET | S_LOAD, "after the cancelled LOAD write");
    commit_now(edge_number);
    wait_cycles(40);

    // configuration reset with a read in flight: no acknowledge reaches the next access
    for (int trial = 0; trial < 4; trial++) begin
      rises = cfg_ack_rises;
      cfg_async(1'b0, 12'(2 * (100 + trial)), '0);
      repeat (trial + 1) @(negedge cfg_clk);
      cfg_reset_now();
      cfg_expect(12'(2 * (100 + (trial + 2) % 4) + 1), store_mirror[100 + (trial + 2) % 4][63:32], '1,
                 $sformatf("read after a configuration reset that cut a read (trial %0d)", trial));
      cfg_expect(ADDR_ID, {24'h4E5101, 8'(channels)}, '1, "ID after the cut read");
    end
    status_expect(S_SHADOW_COMPLETE | S_TRIGGER_IGNORED | shadow_set(4), S_SET | S_STICKY | S_LOAD, "at the end");
  endtask

  // RUN: REGISTERS
  task automatic run_registers();
    int id;
    int edge_number;
    logic [31:0] rdata;
    logic [11:0] unmapped [12];

    // after power-up
    cfg_expect(ADDR_ID, {24'h4E5101, 8'(channels)}, '1, "ID");
    status_expect(S_CORE_RESET, '1, "after power-up");
    cfg_expect(ADDR_LOAD, 32'h0, '1, "LOAD after power-up");
    cfg_expect(ADDR_CAPTURE, 32'h0, '1, "CAPTURE after power-up");
    cfg_expect(ADDR_COUNT, 32'h0, '1, "CAPTURE_COUNT after power-up");

    // model store halves and the staging register
    store_word(0, 64'h0123_4567_89AB_CDEF);
    store_word(127, 64'hFEDC_BA98_7654_3210);
    store_word(3, 64'h5555_AAAA_3333_CCCC);
    store_check(0);
    store_check(127);
    store_check(3);
    cfg_write_word(12'(2 * 3), 32'hDEAD_BEEF);
    store_check(3);
    cfg_write_word(12'(2 * 9), 32'h7777_1111);
    cfg_write_word(12'(2 * 4 + 1), 32'h9999_0000);
    store_mirror[4] = {32'h9999_0000, 32'h7777_1111};
    store_known[4] = 1'b1;
    store_check(4);
    store_check(3);

    // sticky flags from the ports
    fill_mode = FILL_IDLE;
    commit_now(edge_number);
    trigger_now(edge_number);
    arm_capture();
    trigger_now(edge_number);
    wait_cycles(4);
    cfg_expect(ADDR_CAPMEM, 32'h0, '1, "capture read while a capture runs");
    status_expect(S_CAPTURE_RUNNING | S_COMMIT_IGNORED | S_TRIGGER_IGNORED | S_CAPTURE_READ_BUSY | S_CORE_RESET, '1, "with every sticky flag set");
    abort_capture();
    status_expect(S_COMMIT_IGNORED | S_TRIGGER_IGNORED | S_CAPTURE_READ_BUSY | S_CORE_RESET, '1, "after ABORT");

    // writes of zero and of non-sticky bits change nothing, a one clears its own flag
    cfg_write_word(ADDR_STATUS, 32'h0000_0000);
    cfg_write_word(ADDR_STATUS, ~S_STICKY);
    status_expect(S_COMMIT_IGNORED | S_TRIGGER_IGNORED | S_CAPTURE_READ_BUSY | S_CORE_RESET, '1, "after writes of no sticky bit");
    for (int b = 8; b < 12; b++) begin
      cfg_write_word(ADDR_STATUS, 32'(1) << b);
      status_expect(S_STICKY & ~((32'(1) << (b + 1)) - 1), '1, $sformatf("after writing 1 to bit %0d", b));
    end

    // unmapped addresses and read-only registers ignore writes, seen through a flag and the arm they could alias
    trigger_now(edge_number);
    arm_capture();
    unmapped = '{12'h105, 12'h109, 12'h10A, 12'h10B, 12'h181, 12'h1FF, 12'h200, 12'h201, 12'h2FF, 12'h401, 12'h6FE, 12'h7FF};
    foreach (unmapped[i]) cfg_expect(unmapped[i], 32'h0, '1, $sformatf("unmapped address %h", unmapped[i]));
    foreach (unmapped[i]) cfg_write_word(unmapped[i], 32'hFFFF_FFFF);
    cfg_write_word(ADDR_ID, 32'hFFFF_FFFF);
    cfg_write_word(ADDR_COUNT, 32'hFFFF_FFFF);
    wait_cycles(40);
    foreach (unmapped[i]) cfg_expect(unmapped[i], 32'h0, '1, $sformatf("unmapped address %h after a write", unmapped[i]));
    cfg_expect(ADDR_ID, {24'h4E5101, 8'(channels)}, '1, "ID after a write");
    cfg_expect(ADDR_COUNT, 32'h0, '1, "CAPTURE_COUNT after a write");
    cfg_expect(ADDR_LOAD, 32'h0, '1, "LOAD after writes to unmapped addresses");
    cfg_expect(ADDR_CAPTURE, 32'h1, '1, "CAPTURE after writes to unmapped addresses");
    status_expect(S_CAPTURE_ARMED | S_TRIGGER_IGNORED, '1, "after writes to unmapped addresses");
    clear_flags();
    store_check(0);
    store_check(127);

    // LOAD and CAPTURE read back
    id = add_set(random_set());
    store_set(7, id);
    load_phase = LOAD_UNKNOWN;
    cfg_write_word(ADDR_LOAD, 32'hFFFF_FFF7);
    load_finish(7);
    shadow_id = id;
    shadow_complete = 1'b1;
    load_phase = LOAD_IDLE;
    cfg_expect(ADDR_LOAD, 32'h7, '1, "LOAD after a load of set 7");
    status_expect(S_SHADOW_COMPLETE | S_CAPTURE_ARMED | shadow_set(7), '1, "after a load");
    commit_hold = 1'b1;
    wait_cycles(12);
    status_expect(S_SHADOW_COMPLETE | S_COMMIT_PENDING | S_CAPTURE_ARMED | shadow_set(7), '1, "while commits repeat");
    commit_hold = 1'b0;
    wait_cycles(20);
    arm_capture();
    cfg_write_word(ADDR_CAPTURE, 32'h0);
    cfg_expect(ADDR_CAPTURE, 32'h1, '1, "CAPTURE after writing zero while armed");
    status_expect(S_SHADOW_COMPLETE | S_CAPTURE_ARMED | shadow_set(7), '1, "armed");

    // a whole capture, then writes to capture memory are ignored
    fill_mode = FILL_STREAM;
    trigger_now(edge_number);
    while (cap_entries < 512) @(negedge clk);
    wait_cycles(20);
    fill_mode = FILL_IDLE;
    status_expect(S_SHADOW_COMPLETE | S_CAPTURE_DONE | shadow_set(7), '1, "after a capture");
    cfg_expect(ADDR_COUNT, 32'd512, '1, "CAPTURE_COUNT after a capture");
    cfg_write_word(ADDR_CAPMEM, 32'hFFFF_FFFF);
    cfg_write_word(ADDR_CAPMEM | 12'h7FF, 32'hFFFF_FFFF);
    capture_check(0);
    capture_check(511);
    capture_check(256);
    capture_check(255);
    status_expect(S_SHADOW_COMPLETE | S_CAPTURE_DONE | shadow_set(7), '1, "at the end");
  endtask

  // MAIN
  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($urandom(run_seed()));
    if (add_set('0) != 0) fatal("bench: the zero model is not set 0");
    start_up();
    case (test_name)
      "workload":             run_workload();
      "fullscale":            run_fullscale();
      "random":               run_random();
      "commit_switch":        run_commit_switch();
      "reset_model":          run_reset_model();
      "commit_reset":         run_commit_reset();
      "core_reset_handshake": run_core_reset_handshake();
      "load_reset":           run_load_reset();
      "capture_read":         run_capture_read();
      "capture_abort":        run_capture_abort();
      "cfg_reset":            run_cfg_reset();
      "registers":            run_registers();
      default:                fatal($sformatf("unknown test %s", test_name));
    endcase
    wait_queue();
    wait_cycles(LATENCY + 8);
    $display("FIGURE cycles %0d", cyc);
    note($sformatf("%0d decisions checked, %0d against vectors, %0d acknowledges", data_checked, vec_checked, cfg_ack_rises));
    if (errors != 0) begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // WATCHDOG
  initial begin : watchdog
    real limit_ns;
    limit_ns = 400000.0;
    void'($value$plusargs("watchdog_ns=%f", limit_ns));
    #(limit_ns);
    $display("BENCH FAIL %s: watchdog expired at %0.0f ns", test_name, limit_ns);
    $finish;
  end

endmodule
