module RM_IHPSG13_1P_1024x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [9:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [9:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  logic [63:0] memory [1024];

  // The bank number is 4p + k for u_sram<k> in u_part<p>, taken from the
  // instance path, so that one plusarg works on the RTL and on a netlist that
  // keeps these names.
  int   bank;
  int   fault_bank;
  int   fault_address;
  int   fault_bit;
  int   fault_value;
  logic faulty;

  function automatic int digit_after(string path, string key);
    for (int i = 0; i + key.len() < path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) == key && path[i + key.len()] inside {["0":"9"]}) begin
        return path[i + key.len()] - "0";
      end
    end
    return -1;
  endfunction

  initial begin
    string path;

    path = $sformatf("%m");
    bank = 4 * digit_after(path, "u_part") + digit_after(path, "u_sram");
    if (!$value$plusargs("sram_fault=%d", fault_bank)) fault_bank = -1;
    if (!$value$plusargs("sram_fault_addr=%d", fault_address)) fault_address = 517;
    if (!$value$plusargs("sram_fault_bit=%d", fault_bit)) fault_bit = 37;
    if (!$value$plusargs("sram_fault_value=%d", fault_value)) fault_value = 0;
    faulty = fault_bank >= 0 && bank == fault_bank;
    if (faulty) begin
      $display("%m: bank %0d holds bit %0d of word %0d at %0d", bank, fault_bit, fault_address, fault_value);
    end
  end

  // port select
  logic        clk;
  logic        men;
  logic        wen;
  logic        ren;
  logic [9:0]  addr;
  logic [63:0] din;
  logic [63:0] mask;

  assign clk = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign men = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign ren = A_BIST_EN ? A_BIST_REN : A_REN;
  assign addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign din = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign mask = A_BIST_EN ? A_BIST_BM : A_BM;

  // A read together with a write returns the word written.
  always @(posedge clk) begin
    logic [63:0] word;

    if (men === 1'b1 && wen === 1'b1) begin
      word = (memory[addr] & ~mask) | (din & mask);
      if (faulty && addr == fault_address) begin
        word[fault_bit] = fault_value[0];
      end
      memory[addr] <= word;
      if (ren === 1'b1) begin
        A_DOUT <= word;
      end
    end else if (men === 1'b1 && ren === 1'b1) begin
      A_DOUT <= memory[addr];
    end
  end

endmodule
