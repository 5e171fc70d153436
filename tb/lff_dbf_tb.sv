// Deblocking disable register testbench

`timescale 1ns/1ps

module lff_dbf_tb;

  localparam int BEATS_MAX = 4096;
  localparam int META_WORDS = 54;
  localparam int REGISTER_WORDS = 53;
  localparam int META_MAX = 1 + META_WORDS * 64;
  localparam int PROGRESS_LIMIT = 20000;
  localparam longint CYCLE_LIMIT = 200000;
  localparam int AXI_TIMEOUT = 200;

  // Pictures of the case: the same blocks with the bit at 1 and at 0
  localparam int DISABLED = 0;
  localparam int ENABLED = 4;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_COMMIT = 12'h010;
  localparam logic [31:0] DBF_DISABLE = 32'h0000_0004;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Ports
  logic clk;
  logic rst_n;
  logic axi_clk;
  logic axi_rst_n;
  logic rec_valid;
  logic rec_ready;
  logic [383:0] rec_data;
  logic edge_valid;
  logic edge_ready;
  logic [63:0] edge_data;
  logic out_valid;
  logic out_ready;
  logic [255:0] out_data;
  logic axi_awvalid;
  logic axi_awready;
  logic [11:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [11:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  loop_filter_front dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .axi_clk     (axi_clk),
    .axi_rst_n   (axi_rst_n),
    .rec_valid   (rec_valid),
    .rec_ready   (rec_ready),
    .rec_data    (rec_data),
    .edge_valid  (edge_valid),
    .edge_ready  (edge_ready),
    .edge_data   (edge_data),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Run settings
  string folder;
  int seed;
  real period_ns;
  string step_name;

  // Case data
  logic [31:0] meta [META_MAX];
  logic [383:0] rec_beats [BEATS_MAX];
  logic [63:0] edge_beats [BEATS_MAX];
  logic [255:0] out_beats [BEATS_MAX];
  int picture_blocks [2];
  int picture_first [2];

  // Sources, sink and checker
  int rec_next;
  int edge_next;
  int send_last;
  bit rec_taken;
  bit edge_taken;
  int expect_next;
  int expect_last;
  int pictures_checked;
  logic [31:0] sink_random;

  // Monitors
  bit checks_on;
  longint cycle;
  longint last_progress;
  bit aw_fire;
  bit w_fire;
  bit b_fire;
  bit ar_fire;
  bit r_fire;
  logic [1:0] b_resp_seen;
  logic [1:0] r_resp_seen;
  logic [31:0] r_data_seen;

  // Random numbers
  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // Failure
  task automatic fail(input string message);
    $display("BENCH FAIL %s (cycle %0d, %s)", message, cycle, step_name);
    $fatal(1, "testbench stopped on the first failure");
  endtask

  // Register map
  function automatic logic [11:0] word_address(input int word);
    if (word < 4) return 12'(4 * word);
    if (word < 21) return 12'h040 + 12'(4 * (word - 4));
    if (word < 37) return 12'h100 + 12'(4 * (word - 21));
    return 12'h140 + 12'(4 * (word - 37));
  endfunction

  function automatic logic [31:0] meta_word(input int picture, input int word);
    return meta[1 + META_WORDS * picture + word];
  endfunction

  // Case files
  task automatic load_case();
    int first;

    for (int i = 0; i < META_MAX; i++) meta[i] = '1;
    for (int i = 0; i < BEATS_MAX; i++) begin
      rec_beats[i] = '1;
      edge_beats[i] = '1;
      out_beats[i] = '1;
    end
    $readmemh({folder, "meta.hex"}, meta);
    $readmemh({folder, "rec.hex"}, rec_beats);
    $readmemh({folder, "edge.hex"}, edge_beats);
    $readmemh({folder, "out.hex"}, out_beats);
    if (meta[0] === '1 || meta[0] <= ENABLED)
      fail($sformatf("%smeta.hex is missing or holds fewer than %0d pictures", folder, ENABLED + 1));

    // Find both pictures and check that they differ only in the bit
    first = 0;
    for (int p = 0; p <= ENABLED; p++) begin
      if (p == DISABLED) picture_first[0] = first;
      if (p == ENABLED) picture_first[1] = first;
      first += int'(meta_word(p, 53));
    end
    picture_blocks[0] = int'(meta_word(DISABLED, 53));
    picture_blocks[1] = int'(meta_word(ENABLED, 53));
    if (meta_word(DISABLED, 0) !== DBF_DISABLE || meta_word(ENABLED, 0) !== 0)
      fail($sformatf("CTRL words 0x%08h and 0x%08h, expected 0x4 and 0 (mapping and scaling off)",
                     meta_word(DISABLED, 0), meta_word(ENABLED, 0)));
    for (int w = 1; w < META_WORDS; w++)
      if (meta_word(DISABLED, w) !== meta_word(ENABLED, w))
        fail($sformatf("meta word %0d differs between pictures %0d and %0d", w, DISABLED, ENABLED));
    for (int b = 0; b < picture_blocks[0]; b++)
      if (rec_beats[picture_first[0] + b] !== rec_beats[picture_first[1] + b]
          || edge_beats[picture_first[0] + b] !== edge_beats[picture_first[1] + b])
        fail($sformatf("input beat %0d differs between pictures %0d and %0d", b, DISABLED, ENABLED));
    if (out_beats[picture_first[1] + picture_blocks[1] - 1] === '1)
      fail($sformatf("%sout.hex is short", folder));
    $display("case %s: pictures %0d and %0d, %0d blocks each", folder, DISABLED, ENABLED, picture_blocks[0]);
  endtask

  // Clocks
  task automatic run_clocks();
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  endtask

  // Sources: both streams send the same blocks, each at its own pace
  always @(negedge clk) begin
    if (rec_taken) rec_next = rec_next + 1;
    if (edge_taken) edge_next = edge_next + 1;
    rec_valid = rec_next < send_last;
    edge_valid = edge_next < send_last;
    if (rec_valid) rec_data = rec_beats[rec_next];
    if (edge_valid) edge_data = edge_beats[edge_next];
  end

  // Sink: short random drops, raised without looking at out_valid
  always @(negedge clk) begin
    sink_random = xorshift(sink_random);
    out_ready = sink_random[3:0] != 0;
  end

  // Core monitor
  always @(posedge clk) begin
    string field;

    cycle = cycle + 1;
    rec_taken = rec_valid === 1'b1 && rec_ready === 1'b1;
    edge_taken = edge_valid === 1'b1 && edge_ready === 1'b1;
    if (rec_taken || edge_taken) last_progress = cycle;
    if (checks_on && out_valid === 1'b1 && out_ready === 1'b1) begin
      last_progress = cycle;
      if (expect_next >= expect_last) fail("output beat with no picture expected");
      field = "";
      for (int i = 0; i < 16; i++)
        if (field == "" && out_data[10*i +: 10] !== out_beats[expect_next][10*i +: 10])
          field = $sformatf("Y[%0d] is 0x%03h, expected 0x%03h", i, out_data[10*i +: 10],
                            out_beats[expect_next][10*i +: 10]);
      if (field == "" && out_data !== out_beats[expect_next])
        field = $sformatf("chroma or flags are 0x%024h, expected 0x%024h", out_data[255:160],
                          out_beats[expect_next][255:160]);
      if (field != "") fail($sformatf("out.hex line %0d: %s", expect_next + 1, field));
      expect_next = expect_next + 1;
    end
  end

  // AXI monitor
  always @(posedge axi_clk) begin
    aw_fire = axi_awvalid === 1'b1 && axi_awready === 1'b1;
    w_fire = axi_wvalid === 1'b1 && axi_wready === 1'b1;
    b_fire = axi_bvalid === 1'b1 && axi_bready === 1'b1;
    ar_fire = axi_arvalid === 1'b1 && axi_arready === 1'b1;
    r_fire = axi_rvalid === 1'b1 && axi_rready === 1'b1;
    if (b_fire) b_resp_seen = axi_bresp;
    if (r_fire) begin
      r_resp_seen = axi_rresp;
      r_data_seen = axi_rdata;
    end
    if (aw_fire || w_fire || b_fire || ar_fire || r_fire) last_progress = cycle;
  end

  // AXI master
  task automatic axi_step();
    @(posedge axi_clk);
    @(negedge clk);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected);
    bit aw_done;
    bit w_done;

    axi_step();
    axi_awaddr = address;
    axi_awvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hf;
    axi_wvalid = 1'b1;
    {aw_done, w_done} = '0;
    for (int i = 0; i < AXI_TIMEOUT && !(aw_done && w_done); i++) begin
      axi_step();
      if (aw_fire) aw_done = 1'b1;
      if (w_fire) w_done = 1'b1;
      if (aw_done) axi_awvalid = 1'b0;
      if (w_done) axi_wvalid = 1'b0;
    end
    if (!(aw_done && w_done)) fail($sformatf("AXI write to 0x%03h not taken", address));
    axi_bready = 1'b1;
    for (int i = 0; i <= AXI_TIMEOUT; i++) begin
      axi_step();
      if (b_fire) break;
      if (i == AXI_TIMEOUT) fail($sformatf("AXI write to 0x%03h got no response", address));
    end
    axi_bready = 1'b0;
    if (b_resp_seen !== expected)
      fail($sformatf("AXI write of 0x%08h to 0x%03h answered %b, expected %b", data, address, b_resp_seen,
                     expected));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    axi_step();
    axi_araddr = address;
    axi_arvalid = 1'b1;
    for (int i = 0; i <= AXI_TIMEOUT; i++) begin
      axi_step();
      if (ar_fire) break;
      if (i == AXI_TIMEOUT) fail($sformatf("AXI read of 0x%03h not taken", address));
    end
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    for (int i = 0; i <= AXI_TIMEOUT; i++) begin
      axi_step();
      if (r_fire) break;
      if (i == AXI_TIMEOUT) fail($sformatf("AXI read of 0x%03h got no data", address));
    end
    axi_rready = 1'b0;
    if (r_resp_seen !== OKAY) fail($sformatf("AXI read of 0x%03h answered %b", address, r_resp_seen));
    data = r_data_seen;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string why);
    logic [31:0] data;

    read_register(address, data);
    if (data !== expected)
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h (%s)", address, data, expected, why));
  endtask

  // Tables and commits
  task automatic program_tables(input logic [31:0] ctrl);
    axi_write(ADDR_CTRL, ctrl, OKAY);
    for (int w = 1; w < REGISTER_WORDS; w++) axi_write(word_address(w), meta_word(ENABLED, w), OKAY);
  endtask

  task automatic commit();
    axi_write(ADDR_COMMIT, 32'h1, OKAY);
    expect_register(ADDR_COMMIT, 32'h1, "commit pending");
  endtask

  task automatic wait_commit_clear();
    logic [31:0] data;

    for (int poll = 0; poll < 1000; poll++) begin
      read_register(ADDR_COMMIT, data);
      if (data == 0) return;
    end
    fail("COMMIT still pending after 1000 polls");
  endtask

  // Pictures: the blocks are always the same, the expected stream says whether they are deblocked
  task automatic start_picture(input bit disabled);
    int index;

    index = disabled ? 0 : 1;
    @(posedge clk);
    expect_next = picture_first[index];
    expect_last = picture_first[index] + picture_blocks[index];
    rec_next = picture_first[0];
    edge_next = picture_first[0];
    send_last = picture_first[0] + picture_blocks[0];
    @(negedge clk);
  endtask

  task automatic finish_picture(input bit disabled);
    string result;

    while (expect_next < expect_last) @(negedge clk);
    pictures_checked = pictures_checked + 1;
    result = disabled ? "without deblocking" : "deblocked";
    $display("dbf: %s: picture checked %s, cycle %0d", step_name, result, cycle);
  endtask

  task automatic run_picture(input bit disabled);
    start_picture(disabled);
    finish_picture(disabled);
  endtask

  task automatic wait_half_sent();
    while (rec_next < picture_first[0] + picture_blocks[0] / 2) @(negedge clk);
  endtask

  // Resets at their minimum lengths
  task automatic core_reset_pulse();
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
  endtask

  task automatic axi_reset_pulse();
    axi_rst_n = 1'b0;
    repeat (2) @(posedge axi_clk);
    @(negedge clk);
    axi_rst_n = 1'b1;
    repeat (2) @(negedge clk);
  endtask

  task automatic both_reset_pulse();
    @(posedge axi_clk);
    @(negedge clk);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    checks_on = 1'b1;
    repeat (2) @(negedge clk);
  endtask

  task automatic step(input string name);
    step_name = name;
    $display("dbf: %s", name);
  endtask

  // Watchdog
  task automatic watch();
    forever begin
      repeat (1000) @(posedge clk);
      if (cycle - last_progress > PROGRESS_LIMIT)
        fail($sformatf("no transfer for %0d cycles, out.hex line %0d of %0d expected next",
                       cycle - last_progress, expect_next + 1, expect_last));
      if (cycle > CYCLE_LIMIT) fail($sformatf("run exceeded %0d cycles", CYCLE_LIMIT));
    end
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", folder)) folder = "tests/cases/dbf_pictures/";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    $display("dbf: case folder %s, seed %0d, clk period %0.3f ns", folder, seed, period_ns);

    // Set every bench variable before the first clock edge
    clk = 1'b0;
    axi_clk = 1'b0;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    rec_valid = 1'b0;
    rec_data = '0;
    edge_valid = 1'b0;
    edge_data = '0;
    out_ready = 1'b0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rec_next = 0;
    edge_next = 0;
    send_last = 0;
    rec_taken = 1'b0;
    edge_taken = 1'b0;
    expect_next = 0;
    expect_last = 0;
    pictures_checked = 0;
    checks_on = 1'b0;
    cycle = 0;
    last_progress = 0;
    b_resp_seen = '0;
    r_resp_seen = '0;
    r_data_seen = '0;
    step_name = "load";
    sink_random = xorshift(32'h9e37_79b9 ^ 32'(seed));

    load_case();
    fork
      run_clocks();
      watch();
    join_none

    // Check the reset value and the field width
    step("reset value and read-back");
    both_reset_pulse();
    expect_register(ADDR_CTRL, 0, "reset value after both resets");
    axi_write(ADDR_CTRL, DBF_DISABLE, OKAY);
    expect_register(ADDR_CTRL, DBF_DISABLE, "bit 2 alone");
    axi_write(ADDR_CTRL, 32'hffff_ffff, OKAY);
    expect_register(ADDR_CTRL, 32'h0000_0007, "bits 0 to 2 are the only fields");
    axi_write(ADDR_CTRL, 32'hffff_fffb, OKAY);
    expect_register(ADDR_CTRL, 32'h0000_0003, "bit 2 written back to 0");

    // Refuse a write of the bit while a commit is pending
    step("refused write while a commit is pending");
    program_tables(0);
    commit();
    axi_write(ADDR_CTRL, DBF_DISABLE, SLVERR);
    expect_register(ADDR_CTRL, 0, "write of bit 2 refused while pending");
    expect_register(ADDR_COMMIT, 32'h1, "still pending after the refused write");
    run_picture(1'b0);

    // Write the bit without a commit
    step("bit written, not committed");
    wait_commit_clear();
    axi_write(ADDR_CTRL, DBF_DISABLE, OKAY);
    expect_register(ADDR_CTRL, DBF_DISABLE, "read-back before the commit");
    run_picture(1'b0);

    // Commit the bit
    step("bit committed");
    commit();
    run_picture(1'b1);
    run_picture(1'b1);

    // Commit a change during a picture, which the next picture takes
    step("bit cleared and committed during a picture");
    start_picture(1'b1);
    wait_half_sent();
    axi_write(ADDR_CTRL, 0, OKAY);
    axi_write(ADDR_COMMIT, 32'h1, OKAY);
    finish_picture(1'b1);
    expect_register(ADDR_COMMIT, 32'h1, "commit written during the picture waits for the next");
    run_picture(1'b0);
    wait_commit_clear();

    step("bit set and committed during a picture");
    start_picture(1'b0);
    wait_half_sent();
    axi_write(ADDR_CTRL, DBF_DISABLE, OKAY);
    axi_write(ADDR_COMMIT, 32'h1, OKAY);
    finish_picture(1'b0);
    run_picture(1'b1);
    wait_commit_clear();

    // AXI reset with the bit set in the shadow and the active set
    step("AXI reset with the bit set");
    expect_register(ADDR_CTRL, DBF_DISABLE, "shadow before the AXI reset");
    axi_reset_pulse();
    expect_register(ADDR_CTRL, 0, "shadow cleared by the AXI reset");
    expect_register(ADDR_COMMIT, 0, "no commit after the AXI reset");
    run_picture(1'b1);

    // AXI reset with a commit of the bit pending
    step("AXI reset with a commit of the bit pending");
    program_tables(0);
    commit();
    run_picture(1'b0);
    program_tables(DBF_DISABLE);
    commit();
    axi_reset_pulse();
    expect_register(ADDR_COMMIT, 0, "commit dropped by the AXI reset");
    expect_register(ADDR_CTRL, 0, "shadow cleared by the AXI reset");
    run_picture(1'b0);

    // Core reset with a commit of the bit pending
    step("core reset with a commit of the bit pending");
    program_tables(DBF_DISABLE);
    commit();
    axi_write(ADDR_CTRL, 0, SLVERR);
    core_reset_pulse();
    expect_register(ADDR_CTRL, DBF_DISABLE, "shadow kept by the core reset");
    expect_register(ADDR_COMMIT, 32'h1, "commit kept by the core reset");
    run_picture(1'b1);

    // Core reset with the bit set in the shadow and the active set. A picture after a core reset needs a
    // commit, which loads the kept shadow bit again, so the cleared active bit cannot be seen at the ports.
    step("core reset with the bit set");
    wait_commit_clear();
    core_reset_pulse();
    expect_register(ADDR_CTRL, DBF_DISABLE, "shadow kept by the core reset");
    expect_register(ADDR_COMMIT, 0, "no commit after the core reset");
    commit();
    run_picture(1'b1);

    // Both resets together
    step("both resets with the bit set");
    wait_commit_clear();
    expect_register(ADDR_CTRL, DBF_DISABLE, "shadow before both resets");
    both_reset_pulse();
    expect_register(ADDR_CTRL, 0, "reset value after both resets");
    expect_register(ADDR_COMMIT, 0, "reset value after both resets");
    program_tables(0);
    commit();
    run_picture(1'b0);

    repeat (50) @(negedge clk);
    if (out_valid !== 1'b0) fail("output beat after the last picture");
    $display("dbf: %0d pictures checked in %0d cycles", pictures_checked, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
