module rcw_rsp_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic [3:0]   rsp_valid,
  input  logic [511:0] rsp_data,
  input  logic         zero_valid,

  output logic         credit_return,

  output logic         dop_valid,
  input  logic         dop_ready,
  output logic [255:0] dop_data,
  output logic         dop_last
);

  localparam int ENTRIES = 6;
  localparam int POINTER = 3;
  localparam logic [POINTER - 1:0] LAST_ENTRY = POINTER'(ENTRIES - 1);

  // response spine register, one part per partition
  logic         spine_valid;
  logic         spine_zero;
  logic [511:0] spine_data;

  for (genvar p = 0; p < 4; p++) begin : g_spine
    logic spine_clk;

    logic [127:0] samples;

    rcw_clock_gate u_spine_gate (
      .clk         (clk),
      .enable      (rsp_valid[p]),
      .test_enable (test_enable),
      .gated_clk   (spine_clk)
    );

    always_ff @(posedge spine_clk) begin
      samples <= rsp_data[128 * p +: 128];
    end

    assign spine_data[128 * p +: 128] = samples;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spine_valid <= 1'b0;
      spine_zero <= 1'b0;
    end else begin
      spine_valid <= rsp_valid[0] | zero_valid;
      spine_zero <= zero_valid;
    end
  end

  // flow control
  logic                   merge_valid;
  logic                   merge_half;
  logic                   output_take;
  logic                   merge_send;
  logic                   merge_free;
  logic                   merge_load;
  logic                   stored_any;
  logic                   push;
  logic [POINTER - 1:0]   write_pointer;
  logic [POINTER - 1:0]   read_pointer;
  logic [POINTER:0]       stored;

  assign output_take = !dop_valid | dop_ready;
  assign merge_send = merge_valid & output_take;
  assign merge_free = !merge_valid | (merge_send & merge_half);
  assign stored_any = stored != '0;
  assign merge_load = merge_free & (stored_any | spine_valid);
  assign push = spine_valid & (stored_any | !merge_free);
  assign credit_return = merge_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      end
      if (merge_load && stored_any) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
      end
      stored <= stored + (POINTER + 1)'(push) - (POINTER + 1)'(merge_load & stored_any);
    end
  end

  // entries
  logic [511:0] entry_data [ENTRIES];
  logic         entry_zero [ENTRIES];

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic entry_clk;

    rcw_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER'(i)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    logic [511:0] data;
    logic         zero;

    always_ff @(posedge entry_clk) begin
      data <= spine_data;
      zero <= spine_zero;
    end

    assign entry_data[i] = data;
    assign entry_zero[i] = zero;
  end

  // merge register, bypassing the entries when none is stored
  logic [511:0] merge_data;
  logic         merge_zero;
  logic         merge_last;
  logic [3:0]   merge_count;
  logic         merge_clk;

  rcw_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (merge_load),
    .test_enable (test_enable),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_data <= stored_any ? entry_data[read_pointer] : spine_data;
    merge_zero <= stored_any ? entry_zero[read_pointer] : spine_zero;
    merge_last <= merge_count == 4'd15;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      merge_half <= 1'b0;
      merge_count <= '0;
    end else begin
      if (merge_load) begin
        merge_valid <= 1'b1;
        merge_count <= merge_count + 4'd1;
      end else if (merge_send & merge_half) begin
        merge_valid <= 1'b0;
      end
      if (merge_send) begin
        merge_half <= !merge_half;
      end
    end
  end

  // output register, channels 0 to 7 first
  logic output_clk;

  rcw_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (merge_send),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    dop_data <= (merge_half ? merge_data[511:256] : merge_data[255:0]) & {256{!merge_zero}};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dop_last <= 1'b0;
    end else if (merge_send) begin
      dop_last <= merge_half & merge_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dop_valid <= 1'b0;
    end else if (output_take) begin
      dop_valid <= merge_send;
    end
  end

  no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    push |-> stored < (POINTER + 1)'(ENTRIES) || (merge_load && stored_any));

  partitions_agree: assert property (@(posedge clk) disable iff (!rst_n)
    rsp_valid[0] |-> &rsp_valid && !zero_valid);

endmodule
