`timescale 1ns/1ps

module rcw_xcheck_tb;

  localparam real CORE_PERIOD = 9.708;
  localparam real CFG_PERIOD = 40.0;
  localparam real CFG_OFFSET = 7.0;
  localparam real RESET_NS = 80.0;
  // dop_last is judged from 8 clk_core cycles after the release, the bound for
  // the data ports to open. The reset synchronizer and pipeline (four stages)
  // have released every register by then. The scan outputs are not control
  // outputs: in a netlist they show the last flop of each chain, which may be
  // a data register without reset.
  localparam int SETTLE_CYCLES = 8;
  localparam int RUN_CYCLES = 400;
  localparam int BURST_BEATS = 12;
  localparam int READY_LIMIT = 50;
  localparam int ACCESS_LIMIT = 20;
  localparam int REPORT_LIMIT = 3;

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

  // fault mode
  string fault;
  bit core_reset_withheld;

  initial begin
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "none";
    end
    core_reset_withheld = fault == "no_core_reset";
    if (fault != "none" && !core_reset_withheld) begin
      $fatal(1, "unknown fault mode %s", fault);
    end
  end

  // failure log
  int failures;
  int failures_of [string];
  int beats_taken;
  int accesses;

  // the first few of each kind are printed, and a count of each at the end
  function automatic void report(string kind, string message);
    failures++;
    failures_of[kind]++;
    if (failures_of[kind] <= REPORT_LIMIT) begin
      $display("%0.3f ns  %s: %s", $realtime, kind, message);
    end
  endfunction

  // output checks
  logic [5:0] held_low;
  bit         core_in_reset;
  bit         released;
  logic       settled;
  int         cycles_after_release;

  assign settled = cycles_after_release >= SETTLE_CYCLES;
  assign held_low = {fft_ready, dop_req_ready, dop_valid, cfg_ack, test_mbist_done, test_mbist_fail};

  // The clocks start with a falling edge from X at time 0, which is skipped.
  always @(negedge clk_core iff $realtime > 0) begin
    if (core_in_reset) begin
      if (held_low !== 6'b0) begin
        report("in core reset", $sformatf("fft_ready %b dop_req_ready %b dop_valid %b cfg_ack %b test_mbist_done %b test_mbist_fail %b",
                         fft_ready, dop_req_ready, dop_valid, cfg_ack, test_mbist_done, test_mbist_fail));
      end
    end else if (released) begin
      if ($isunknown(held_low)) begin
        report("after reset", $sformatf("fft_ready %b dop_req_ready %b dop_valid %b cfg_ack %b test_mbist_done %b test_mbist_fail %b",
                         fft_ready, dop_req_ready, dop_valid, cfg_ack, test_mbist_done, test_mbist_fail));
      end
      if (settled && $isunknown(dop_last)) begin
        report("dop_last", $sformatf("%b", dop_last));
      end
    end
  end

  // before the first clock edge, to see the asynchronous assertion
  initial begin
    #1;
    if (core_in_reset && held_low !== 6'b0) begin
      report("before the first clock edge", $sformatf("fft_ready %b dop_req_ready %b dop_valid %b cfg_ack %b test_mbist_done %b test_mbist_fail %b",
                       fft_ready, dop_req_ready, dop_valid, cfg_ack, test_mbist_done, test_mbist_fail));
    end
  end

  always @(negedge clk_cfg iff $realtime > 0) begin
    if (!rst_cfg_n && cfg_ack !== 1'b0) begin
      report("in register port reset", $sformatf("cfg_ack %b", cfg_ack));
    end
  end

  // release count
  always @(posedge clk_core) begin
    if (released) begin
      cycles_after_release++;
    end
  end

  // register port
  task automatic cfg_access(input logic write, input logic [7:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int cycles;

    @(negedge clk_cfg);
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = wdata;
    cfg_req = 1'b1;

    cycles = 0;
    do begin
      @(negedge clk_cfg);
      cycles++;
    end while (cfg_ack !== 1'b1 && cycles < ACCESS_LIMIT);
    if (cfg_ack !== 1'b1) begin
      report("register port", $sformatf("no acknowledge for address 0x%h after %0d clk_cfg cycles", address, cycles));
    end
    rdata = cfg_rdata;
    cfg_req = 1'b0;

    cycles = 0;
    do begin
      @(negedge clk_cfg);
      cycles++;
    end while (cfg_ack !== 1'b0 && cycles < ACCESS_LIMIT);
    if (cfg_ack !== 1'b0) begin
      report("register port", $sformatf("acknowledge for address 0x%h held after the request fell", address));
    end
    accesses++;
  endtask

  task automatic register_traffic();
    logic [31:0] rdata;

    cfg_access(1'b0, 8'h00, '0, rdata);
    cfg_access(1'b1, 8'h10, 32'h8888_8888, rdata);
    cfg_access(1'b0, 8'h10, '0, rdata);
    if (rdata !== 32'h8888_8888) begin
      report("register port", $sformatf("STAGE[0] read 0x%h after writing 0x88888888", rdata));
    end
  endtask

  // input port
  // A beat is driven at a falling edge and taken at the next rising edge
  // where fft_ready was already high at the falling edge.
  task automatic fft_burst();
    int bin;
    int waited;

    bin = 0;
    waited = 0;
    @(negedge clk_core);
    fft_valid = 1'b1;
    fft_sof = 1'b1;
    fft_data = {16{$urandom()}};
    while (bin < BURST_BEATS && waited < READY_LIMIT) begin
      if (fft_ready === 1'b1) begin
        bin++;
        @(negedge clk_core);
        fft_sof = 1'b0;
        fft_data = {16{$urandom()}};
        fft_valid = bin < BURST_BEATS;
      end else begin
        waited++;
        @(negedge clk_core);
      end
    end
    fft_valid = 1'b0;
    beats_taken = bin;
    if (bin < BURST_BEATS) begin
      report("input port", $sformatf("took %0d of %0d beats", bin, BURST_BEATS));
    end
  endtask

  // stimulus
  initial begin
    rst_core_n = core_reset_withheld;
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
    test_mbist = 1'b0;
    test_scan_in = '0;
    core_in_reset = !core_reset_withheld;

    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    core_in_reset = 1'b0;
    released = 1'b1;

    fork
      register_traffic();
      fft_burst();
    join

    wait (cycles_after_release >= RUN_CYCLES);
    if (failures == 0) begin
      $display("XCHECK PASS: control outputs known over %0d clk_core cycles after reset, %0d register accesses, %0d beats",
               cycles_after_release, accesses, beats_taken);
    end else begin
      foreach (failures_of[kind]) begin
        $display("%s: %0d", kind, failures_of[kind]);
      end
      $error("XCHECK FAIL: %0d unknown or wrong control outputs (fault %s)", failures, fault);
    end
    $finish;
  end

endmodule
