module rcw_reset_ctrl (
  input  logic       clk_core,
  input  logic       clk_cfg,
  input  logic       rst_core_n,
  input  logic       rst_cfg_n,
  input  logic       test_mode,
  output logic       core_rst_n,
  output logic       mode_load,
  output logic       logic_rst_n,
  output logic [3:0] part_rst_n,
  output logic       core_port_rst_n,
  output logic       cfg_port_rst_n
);

  logic core_sync_n;
  logic cfg_in_core_sync_n;
  logic cfg_sync_n;
  logic core_in_cfg_sync_n;

  // synchronizers
  rcw_sync u_core_sync (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .async_in (1'b1),
    .sync_out (core_sync_n)
  );

  rcw_sync u_cfg_in_core_sync (
    .clk      (clk_core),
    .rst_n    (rst_cfg_n),
    .async_in (1'b1),
    .sync_out (cfg_in_core_sync_n)
  );

  rcw_sync u_cfg_sync (
    .clk      (clk_cfg),
    .rst_n    (rst_cfg_n),
    .async_in (1'b1),
    .sync_out (cfg_sync_n)
  );

  rcw_sync u_core_in_cfg_sync (
    .clk      (clk_cfg),
    .rst_n    (rst_core_n),
    .async_in (1'b1),
    .sync_out (core_in_cfg_sync_n)
  );

  // scan test drives every register from the pins
  logic cfg_in_core_rst_n;
  logic cfg_rst_n;
  logic core_in_cfg_rst_n;

  assign core_rst_n = test_mode ? rst_core_n : core_sync_n;
  assign cfg_in_core_rst_n = test_mode ? rst_cfg_n : cfg_in_core_sync_n;
  assign cfg_rst_n = test_mode ? rst_cfg_n : cfg_sync_n;
  assign core_in_cfg_rst_n = test_mode ? rst_core_n : core_in_cfg_sync_n;

  // handshake sides see both resets
  assign core_port_rst_n = core_rst_n & cfg_in_core_rst_n;
  assign cfg_port_rst_n = cfg_rst_n & core_in_cfg_rst_n;

  // Every partition and the top's own datapath get a pipeline of the same
  // depth behind the one synchronizer, so all of them leave reset at the
  // same edge. The pipelines are cleared from the pin like the synchronizer,
  // so every stage is low while the pin is, whatever state it started from.
  logic [1:0] part_stage [4];
  logic [1:0] logic_stage;

  for (genvar p = 0; p < 4; p++) begin : g_part
    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        part_stage[p] <= '0;
      end else begin
        part_stage[p] <= {part_stage[p][0], core_rst_n};
      end
    end

    assign part_rst_n[p] = test_mode ? rst_core_n : part_stage[p][1];
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      logic_stage <= '0;
    end else begin
      logic_stage <= {logic_stage[0], core_rst_n};
    end
  end

  assign logic_rst_n = test_mode ? rst_core_n : logic_stage[1];
  assign mode_load = !logic_stage[0];

endmodule
