module rcw_mbist_ctrl (
  input  logic        clk,
  input  logic        mode_load,
  input  logic        rst_n,
  input  logic        test_mbist,

  output logic        bist_mode,
  output logic        bist_write,
  output logic        bist_read,
  output logic [9:0]  bist_addr,
  output logic        bist_pattern,
  output logic        bist_compare,
  input  logic [15:0] bist_fail,

  output logic        done,
  output logic        fail,
  output logic [15:0] fail_flags
);

  // Quiet cycles before the first access and after the last read. The
  // drain covers the partition's path from the BIST port to its sticky
  // fail flags.
  localparam logic [4:0] START_WAIT = 5'd4;
  localparam logic [4:0] DRAIN_WAIT = 5'd16;

  // The mode is sampled while the core is in reset and for one edge after,
  // which is still an edge before the partitions leave reset.
  always_ff @(posedge clk) begin
    if (mode_load) begin
      bist_mode <= test_mbist;
    end
  end

  // March C-: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  typedef enum logic [1:0] {
    MARCH_WAIT,
    MARCH_RUN,
    MARCH_DRAIN,
    MARCH_DONE
  } march_state_t;

  march_state_t state;
  logic [4:0]   timer;
  logic [2:0]   element;
  logic         phase;
  logic [9:0]   address;

  logic single_op;
  logic down;
  logic op_write;
  logic op_pattern;
  logic element_end;
  logic turn;

  assign single_op = element == 3'd0 || element == 3'd5;
  assign down = element == 3'd3 || element == 3'd4;
  assign op_write = single_op ? element == 3'd0 : phase;
  assign op_pattern = op_write ? (element == 3'd1 || element == 3'd3) : (element == 3'd2 || element == 3'd4);
  assign element_end = (single_op || phase) && address == (down ? 10'd0 : 10'd1023);
  assign turn = element == 3'd2 || element == 3'd4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= MARCH_WAIT;
      timer <= '0;
      element <= '0;
      phase <= 1'b0;
      address <= '0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_addr <= '0;
      bist_pattern <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
      fail_flags <= '0;
    end else begin
      bist_write <= 1'b0;
      bist_read <= 1'b0;

      case (state)
        MARCH_WAIT: begin
          if (bist_mode) begin
            timer <= timer + 5'd1;
            if (timer == START_WAIT) begin
              state <= MARCH_RUN;
              timer <= '0;
            end
          end
        end
        MARCH_RUN: begin
          bist_write <= op_write;
          bist_read <= !op_write;
          bist_addr <= address;
          bist_pattern <= op_pattern;

          if (single_op || phase) begin
            phase <= 1'b0;
            if (element_end) begin
              element <= element + 3'd1;
              if (element == 3'd5) begin
                state <= MARCH_DRAIN;
              end
            end
            if (!(element_end && turn)) begin
              address <= down ? address - 10'd1 : address + 10'd1;
            end
          end else begin
            phase <= 1'b1;
          end
        end
        MARCH_DRAIN: begin
          timer <= timer + 5'd1;
          if (timer == DRAIN_WAIT) begin
            state <= MARCH_DONE;
            done <= 1'b1;
            fail <= |bist_fail;
            fail_flags <= bist_fail;
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign bist_compare = bist_read;

endmodule
