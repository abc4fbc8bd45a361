`timescale 1ns/1ps

module rcw_scan_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 96;
`else
  localparam int CHAINS = 16;
`endif
  localparam real PERIOD = 40.0;
  localparam real SAMPLE_LEAD = 1.0;
  localparam int MARGIN = 64;
  // A delay is accepted only where at least this many bits past it agree,
  // so that a chance match of the random pattern is out of reach.
  localparam int MIN_COMPARED = MARGIN / 2;
  localparam int LIMIT = 500;
  localparam int MAX_CYCLES = LIMIT + MARGIN;

  logic              clk_core;
  logic              clk_cfg;
  logic              test_mode;
  logic              test_scan_en;
  logic [CHAINS-1:0] test_scan_in;
  logic [CHAINS-1:0] test_scan_out;

`ifdef SCAN_TOP
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         fft_ready;
  logic         dop_req_ready;
  logic         dop_valid;
  logic [255:0] dop_data;
  logic         dop_last;
  logic         test_mbist_done;
  logic         test_mbist_fail;

  rcw_top dut (
    .clk_core        (clk_core),
    .clk_cfg         (clk_cfg),
    .rst_core_n      (1'b1),
    .rst_cfg_n       (1'b1),
    .fft_valid       (1'b0),
    .fft_ready       (fft_ready),
    .fft_data        (512'b0),
    .fft_sof         (1'b0),
    .fft_eoc         (1'b0),
    .dop_req_valid   (1'b0),
    .dop_req_ready   (dop_req_ready),
    .dop_req_bin     (7'b0),
    .dop_req_release (1'b0),
    .dop_valid       (dop_valid),
    .dop_ready       (1'b0),
    .dop_data        (dop_data),
    .dop_last        (dop_last),
    .cfg_req         (1'b0),
    .cfg_write       (1'b0),
    .cfg_addr        (8'b0),
    .cfg_wdata       (32'b0),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .test_mode       (test_mode),
    .test_scan_en    (test_scan_en),
    .test_mbist      (1'b0),
    .test_scan_in    (test_scan_in),
    .test_scan_out   (test_scan_out),
    .test_mbist_done (test_mbist_done),
    .test_mbist_fail (test_mbist_fail)
  );
`else
  logic         rsp_valid;
  logic [127:0] rsp_data;
  logic         wr_almost_full;
  logic         wr_done;
  logic [3:0]   bist_fail;

  rcw_part dut (
    .clk_core       (clk_core),
    .rst_n          (1'b1),
    .test_mode      (test_mode),
    .test_scan_en   (test_scan_en),
    .test_scan_in   (test_scan_in),
    .test_scan_out  (test_scan_out),
    .bist_enable    (1'b0),
    .bist_compare   (1'b0),
    .bist_pattern   (1'b0),
    .bist_read      (1'b0),
    .bist_write     (1'b0),
    .bist_addr      (10'b0),
    .bist_fail      (bist_fail),
    .wr_valid       (1'b0),
    .wr_flush       (1'b0),
    .wr_frame_end   (1'b0),
    .wr_pad         (1'b0),
    .wr_addr        (10'b0),
    .wr_bank        (2'b0),
    .wr_offset      (6'b0),
    .wr_width       (4'b0),
    .wr_samples     (128'b0),
    .wr_almost_full (wr_almost_full),
    .wr_done        (wr_done),
    .rd_valid       (1'b0),
    .rd_two_words   (1'b0),
    .rd_addr        (10'b0),
    .rd_bank        (2'b0),
    .rd_offset      (6'b0),
    .rd_width       (4'b0),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data)
  );
`endif

  // chain table from the netlist: bit, flops, clock port, inversions
  int    flops [CHAINS];
  string clock_of [CHAINS];
  bit    inverted [CHAINS];

  task automatic read_chains();
    string path;
    int    file;
    int    bit_index;
    int    count;
    string clock;
    int    inversions;
    bit    known [CHAINS];

    if (!$value$plusargs("scan_chains=%s", path)) begin
      $fatal(1, "no chain table given (+scan_chains=FILE)");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open the chain table %s", path);
    end
    while ($fscanf(file, "%d %d %s %d\n", bit_index, count, clock, inversions) == 4) begin
      if (bit_index < 0 || bit_index >= CHAINS) begin
        $fatal(1, "chain table %s names chain %0d of %0d", path, bit_index, CHAINS);
      end
      flops[bit_index] = count;
      clock_of[bit_index] = clock;
      inverted[bit_index] = inversions[0];
      known[bit_index] = 1'b1;
    end
    $fclose(file);
    foreach (known[chain]) begin
      if (!known[chain]) begin
        $fatal(1, "chain table %s has no line for chain %0d", path, chain);
      end
    end
  endtask

  // faults: one scan-in bit flipped, or one chain expected a flop shorter
  int flip_chain = -1;
  int short_chain = -1;

  // failure log
  int failures;

  function automatic void report(string message);
    failures++;
    $display("%s", message);
  endfunction

  // shift
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];

  // Both clocks rise together at mid-cycle; the scan inputs change at the
  // falling edge and the outputs are sampled just before the rising edge.
  task automatic shift(input bit core, input bit cfg, input int cycles, input int flip_cycle);
    logic [CHAINS-1:0] pattern;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      clk_core = 1'b0;
      clk_cfg = 1'b0;
      for (int word = 0; word < CHAINS; word += 32) begin
        pattern[word +: 32] = $urandom();
      end
      sent[cycle] = pattern;
      if (cycle == flip_cycle) begin
        pattern[flip_chain] = !pattern[flip_chain];
      end
      test_scan_in = pattern;
      #(PERIOD / 2 - SAMPLE_LEAD);
      seen[cycle] = test_scan_out;
      #(SAMPLE_LEAD);
      clk_core = core;
      clk_cfg = cfg;
      #(PERIOD / 2);
    end
  endtask

  // the delay at which the scan output first reproduces the scan input, or -1
  function automatic int measure(int chain, int cycles);
    bit agrees;

    for (int delay = 1; delay <= cycles - MIN_COMPARED; delay++) begin
      agrees = 1'b1;
      for (int cycle = delay; cycle < cycles && agrees; cycle++) begin
        agrees = seen[cycle][chain] === (sent[cycle - delay][chain] ^ inverted[chain]);
      end
      if (agrees) begin
        return delay;
      end
    end
    return -1;
  endfunction

  function automatic void check(string phase, int chain, int cycles);
    int expected = flops[chain] - (chain == short_chain);
    int measured = measure(chain, cycles);
    int unknown = 0;
    int first_difference = -1;

    if (expected > LIMIT) begin
      report($sformatf("%s: chain %0d holds %0d flops, more than %0d", phase, chain, expected, LIMIT));
      return;
    end
    for (int cycle = expected; cycle < cycles; cycle++) begin
      if ($isunknown(seen[cycle][chain])) begin
        unknown++;
      end
      if (first_difference < 0 && seen[cycle][chain] !== (sent[cycle - expected][chain] ^ inverted[chain])) begin
        first_difference = cycle;
      end
    end

    $display("%s: chain %0d on %s, %0d flops in the netlist, %0d measured", phase, chain, clock_of[chain], expected, measured);
    if (unknown > 0) begin
      report($sformatf("%s: chain %0d gives %0d unknown bits after its %0d flops", phase, chain, unknown, expected));
    end
    if (measured < 0) begin
      report($sformatf("%s: chain %0d reproduces its input at no delay up to %0d cycles, first difference from %0d flops at cycle %0d (seen %b, sent %b)",
                       phase, chain, cycles - MIN_COMPARED, expected, first_difference, seen[first_difference][chain],
                       sent[first_difference - expected][chain]));
    end else if (measured != expected) begin
      report($sformatf("%s: chain %0d is %0d flops long, the netlist has %0d", phase, chain, measured, expected));
    end
  endfunction

  // One phase shifts the chains of the clocks given and checks those alone.
  task automatic run_phase(string phase, bit core, bit cfg, output int checked);
    int longest = 0;
    int cycles;
    int flip_cycle = -1;

    checked = 0;
    foreach (flops[chain]) begin
      if ((core && clock_of[chain] == "clk_core") || (cfg && clock_of[chain] == "clk_cfg")) begin
        longest = flops[chain] > longest ? flops[chain] : longest;
        checked++;
      end
    end
    cycles = (longest > LIMIT ? LIMIT : longest) + MARGIN;
    // the flipped bit leaves the chain in the middle of the compared cycles
    if (flip_chain >= 0 && phase == "shift") begin
      flip_cycle = cycles - MIN_COMPARED - flops[flip_chain];
      flip_cycle = flip_cycle < 0 ? 0 : flip_cycle;
    end

    shift(core, cfg, cycles, flip_cycle);
    foreach (flops[chain]) begin
      if ((core && clock_of[chain] == "clk_core") || (cfg && clock_of[chain] == "clk_cfg")) begin
        check(phase, chain, cycles);
      end
    end
    $display("%s: %0d chains over %0d cycles", phase, checked, cycles);
  endtask

  // stimulus
  initial begin
    int checked;
    int shortest;
    int longest;

    clk_core = 1'b0;
    clk_cfg = 1'b0;
    test_mode = 1'b1;
    test_scan_en = 1'b1;
    test_scan_in = '0;
    void'($value$plusargs("scan_flip=%d", flip_chain));
    void'($value$plusargs("scan_short=%d", short_chain));
    read_chains();

    foreach (clock_of[chain]) begin
      if (clock_of[chain] != "clk_core" && clock_of[chain] != "clk_cfg") begin
        report($sformatf("chain %0d is on %s, which the bench does not drive", chain, clock_of[chain]));
      end
    end

    #(PERIOD);
    run_phase("shift", 1'b1, 1'b1, checked);
    // Each clock alone shifts its own chains exactly, so that a flop on the
    // other clock in a chain shows as a wrong length.
`ifdef SCAN_TOP
    run_phase("clk_core alone", 1'b1, 1'b0, checked);
    run_phase("clk_cfg alone", 1'b0, 1'b1, checked);
`endif

    shortest = flops[0];
    longest = flops[0];
    foreach (flops[chain]) begin
      shortest = flops[chain] < shortest ? flops[chain] : shortest;
      longest = flops[chain] > longest ? flops[chain] : longest;
    end
    if (failures == 0) begin
      $display("SCAN PASS: %0d chains of %0d to %0d flops shift exactly", CHAINS, shortest, longest);
    end else begin
      $error("SCAN FAIL: %0d failures (flip %0d, short %0d)", failures, flip_chain, short_chain);
    end
    $finish;
  end

endmodule
