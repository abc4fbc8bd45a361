module rcw_bank_monitor (
  input logic clk,
  input logic men,
  input logic bist_en,
  input logic bist_men,
  input logic bist_wen,
  input logic bist_ren
);

  int   index;
  logic access;
  logic bist_en_last;
  logic access_last;
  bit   changed_last;
  bit   bist_en_seen;
  bit   sampled;

  initial begin
    index = rcw_bank_log::enroll($sformatf("%m"));
  end

  assign access = men | bist_men;

  // Pins are sampled at the falling edge, where they hold what the next
  // rising edge takes, to stay clear of zero-delay races in a netlist. A
  // change from X to a value counts as a change of A_BIST_EN.
  always @(negedge clk) begin
    bit changed;

    changed = sampled && bist_en !== bist_en_last;

    if (changed && (access !== 1'b0 || access_last !== 1'b0)) begin
      rcw_bank_log::rule_errors[index]++;
      $error("%m: A_BIST_EN %b to %b with an access at the edge of the change (%b) or the one before (%b)",
             bist_en_last, bist_en, access, access_last);
    end
    if (changed_last && access !== 1'b0) begin
      rcw_bank_log::rule_errors[index]++;
      $error("%m: access (%b) in the cycle after an A_BIST_EN change", access);
    end
    if (bist_en_seen && ($isunknown(bist_en) || $isunknown(access))) begin
      rcw_bank_log::rule_errors[index]++;
      $error("%m: A_BIST_EN %b, access %b unknown", bist_en, access);
    end

    // operation count
    if (bist_en === 1'b1 && bist_men === 1'b1) begin
      if (rcw_bank_log::first_access[index] < 0) begin
        rcw_bank_log::first_access[index] = $realtime;
      end
      if (bist_wen === 1'b1) begin
        rcw_bank_log::writes[index]++;
      end else if (bist_ren === 1'b1) begin
        rcw_bank_log::reads[index]++;
      end
    end

    sampled = 1'b1;
    bist_en_seen |= !$isunknown(bist_en);
    changed_last = changed;
    bist_en_last = bist_en;
    access_last = access;
  end

endmodule
