`timescale 1ns/1ps

module rcw_mbist_tb;
  import rcw_bank_log::*;

  localparam real CORE_PERIOD = 9.708;
  localparam real CFG_PERIOD = 40.0;
  localparam real CFG_OFFSET = 7.0;
  localparam real RESET_NS = 80.0;
  localparam int WATCHDOG_CYCLES = 15000;
  localparam int HOLD_CYCLES = 50;
  localparam int BANKS = 16;
  localparam int WORDS = 1024;
  localparam int ACCESS_LIMIT = 20;
  localparam int REPORT_LIMIT = 10;

  logic         clk_core;
  logic         clk_cfg;
  logic         rst_core_n;
  logic         rst_cfg_n;
  logic         fft_valid;
  logic         fft_ready;
  logic [511:0] fft_data;
  logic         fft_sof;
  logic         fft_eoc;
  logic         dop_req_valid;
  logic         dop_req_ready;
  logic [6:0]   dop_req_bin;
  logic         dop_req_release;
  logic         dop_valid;
  logic         dop_ready;
  logic [255:0] dop_data;
  logic         dop_last;
  logic         cfg_req;
  logic         cfg_write;
  logic [7:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         test_mode;
  logic         test_scan_en;
  logic         test_mbist;
  logic [95:0]  test_scan_in;
  logic [95:0]  test_scan_out;
  logic         test_mbist_done;
  logic         test_mbist_fail;

  rcw_top dut (
    .clk_core        (clk_core),
    .clk_cfg         (clk_cfg),
    .rst_core_n      (rst_core_n),
    .rst_cfg_n       (rst_cfg_n),
    .fft_valid       (fft_valid),
    .fft_ready       (fft_ready),
    .fft_data        (fft_data),
    .fft_sof         (fft_sof),
    .fft_eoc         (fft_eoc),
    .dop_req_valid   (dop_req_valid),
    .dop_req_ready   (dop_req_ready),
    .dop_req_bin     (dop_req_bin),
    .dop_req_release (dop_req_release),
    .dop_valid       (dop_valid),
    .dop_ready       (dop_ready),
    .dop_data        (dop_data),
    .dop_last        (dop_last),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .test_mode       (test_mode),
    .test_scan_en    (test_scan_en),
    .test_mbist      (test_mbist),
    .test_scan_in    (test_scan_in),
    .test_scan_out   (test_scan_out),
    .test_mbist_done (test_mbist_done),
    .test_mbist_fail (test_mbist_fail)
  );

  // every bank gets a monitor of its pins, whatever the hierarchy is called
  bind RM_IHPSG13_1P_1024x64_c2_bm_bist rcw_bank_monitor u_bank_monitor (
    .clk      (A_CLK),
    .men      (A_MEN),
    .bist_en  (A_BIST_EN),
    .bist_men (A_BIST_MEN),
    .bist_wen (A_BIST_WEN),
    .bist_ren (A_BIST_REN)
  );

  // clocks
  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD / 2) clk_core = !clk_core;
  end

  initial begin
    clk_cfg = 1'b0;
    #(CFG_OFFSET);
    forever #(CFG_PERIOD / 2) clk_cfg = !clk_cfg;
  end

  // expected result
  int          fault_bank;
  logic [15:0] expected_flags;
  logic        expected_fail;

  initial begin
    if (!$value$plusargs("sram_fault=%d", fault_bank)) begin
      fault_bank = -1;
    end
    expected_flags = fault_bank >= 0 ? 16'(1) << fault_bank : '0;
    expected_fail = fault_bank >= 0;
  end

  // failure log
  int failures;

  function automatic void report(string message);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("%0.3f ns  %s", $realtime, message);
    end
  endfunction

  // functional ports stay closed
  bit released;
  int cycles_after_release;

  always @(posedge clk_core) begin
    if (released) begin
      cycles_after_release++;
    end
  end

  always @(negedge clk_core iff released) begin
    if ({fft_ready, dop_req_ready, dop_valid} !== 3'b000) begin
      report($sformatf("in MBIST mode: fft_ready %b dop_req_ready %b dop_valid %b", fft_ready, dop_req_ready, dop_valid));
    end
  end

  // register port
  task automatic cfg_read(input logic [7:0] address, output logic [31:0] rdata);
    int cycles;

    @(negedge clk_cfg);
    cfg_write = 1'b0;
    cfg_addr = address;
    cfg_req = 1'b1;

    cycles = 0;
    do begin
      @(negedge clk_cfg);
      cycles++;
    end while (cfg_ack !== 1'b1 && cycles < ACCESS_LIMIT);
    if (cfg_ack !== 1'b1) begin
      report($sformatf("no acknowledge for address 0x%h after %0d clk_cfg cycles", address, cycles));
    end
    rdata = cfg_rdata;
    cfg_req = 1'b0;

    cycles = 0;
    do begin
      @(negedge clk_cfg);
      cycles++;
    end while (cfg_ack !== 1'b0 && cycles < ACCESS_LIMIT);
    if (cfg_ack !== 1'b0) begin
      report($sformatf("acknowledge for address 0x%h held after the request fell", address));
    end
  endtask

  // stimulus
  logic [31:0] rdata;
  logic [31:0] expected;
  int          done_cycle;

  initial begin
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    fft_valid = 1'b0;
    fft_data = '0;
    fft_sof = 1'b0;
    fft_eoc = 1'b0;
    dop_req_valid = 1'b0;
    dop_req_bin = '0;
    dop_req_release = 1'b0;
    dop_ready = 1'b1;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    test_mode = 1'b0;
    test_scan_en = 1'b0;
    test_mbist = 1'b1;
    test_scan_in = '0;

    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    released = 1'b1;

    // status while the test runs
    cfg_read(8'h01, rdata);
    if (rdata[7:5] !== 3'b001) begin
      report($sformatf("STATUS[7:5] %b while running, expected 001", rdata[7:5]));
    end

    // run to the end
    while (test_mbist_done !== 1'b1 && cycles_after_release < WATCHDOG_CYCLES) begin
      @(negedge clk_core);
      if ($isunknown({test_mbist_done, test_mbist_fail})) begin
        report($sformatf("test_mbist_done %b test_mbist_fail %b", test_mbist_done, test_mbist_fail));
      end
    end
    done_cycle = cycles_after_release;
    if (test_mbist_done !== 1'b1) begin
      report($sformatf("watchdog: no test_mbist_done after %0d clk_core cycles", WATCHDOG_CYCLES));
    end
    if (test_mbist_fail !== expected_fail) begin
      report($sformatf("test_mbist_fail %b, expected %b", test_mbist_fail, expected_fail));
    end

    // result registers
    cfg_read(8'h04, rdata);
    expected = {14'b0, expected_fail, 1'b1, expected_flags};
    if (rdata !== expected) begin
      report($sformatf("MBIST 0x%h, expected 0x%h", rdata, expected));
    end
    cfg_read(8'h01, rdata);
    if (rdata[7:5] !== {expected_fail, 2'b11}) begin
      report($sformatf("STATUS[7:5] %b at the end, expected %b", rdata[7:5], {expected_fail, 2'b11}));
    end

    // results hold
    repeat (HOLD_CYCLES) begin
      @(negedge clk_core);
      if (test_mbist_done !== 1'b1 || test_mbist_fail !== expected_fail) begin
        report($sformatf("result changed: test_mbist_done %b test_mbist_fail %b", test_mbist_done, test_mbist_fail));
        break;
      end
    end

    // every bank ran the whole march at the same time
    if (banks != BANKS) begin
      report($sformatf("%0d banks found, expected %0d", banks, BANKS));
    end
    for (int i = 0; i < banks; i++) begin
      if (writes[i] != 5 * WORDS || reads[i] != 5 * WORDS) begin
        report($sformatf("%s: %0d writes and %0d reads, expected %0d each", name[i], writes[i], reads[i], 5 * WORDS));
      end
      if (first_access[i] != first_access[0]) begin
        report($sformatf("%s: first access at %0.3f ns, bank 0 at %0.3f ns", name[i], first_access[i], first_access[0]));
      end
      failures += rule_errors[i];
    end

    // A found fault fails the run even where it was injected, so that a
    // faulty memory is seen as a failing test.
    if (failures > 0) begin
      $error("MBIST FAIL: %0d failures", failures);
    end else if (test_mbist_fail === 1'b1) begin
      $error("MBIST FAIL: the memory test found a fault in bank %0d (u_part%0d.u_sram%0d), as injected, MBIST register 0x%h",
             fault_bank, fault_bank / 4, fault_bank % 4, expected);
    end else begin
      $display("MBIST PASS: done after %0d clk_core cycles, MBIST register 0x%h, %0d banks with %0d writes and %0d reads each",
               done_cycle, expected, banks, writes[0], reads[0]);
    end
    $finish;
  end

endmodule
