module rcw_frame_ctrl (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       frame_start,
  input  logic       frame_complete,
  input  logic       frame_abandon,
  input  logic       event_buffer,

  input  logic       release_accept,
  input  logic       release_issued,
  input  logic [3:0] wr_done,

  output logic       buffer_free,
  output logic       free_buffer,
  output logic       open_valid,
  output logic       open_valid_next,
  output logic       open_buffer,
  output logic [1:0] landed,
  output logic [3:0] buffer_state,
  output logic       frame_written,
  output logic       frame_released
);

  typedef enum logic [1:0] {
    EMPTY   = 2'd0,
    WRITING = 2'd1,
    FULL    = 2'd2,
    READING = 2'd3
  } buffer_state_t;

  buffer_state_t state [2];
  logic          released;

  // last frame-end words still on their way to the banks
  logic       done_pending;
  logic       done_buffer;
  logic [3:0] done_seen;

  buffer_state_t state_next [2];
  logic          released_next;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic this_event;
    logic other_reading;

    assign this_event = event_buffer == 1'(b);
    assign other_reading = state[1 - b] == READING;

    always_comb begin
      state_next[b] = state[b];
      case (state[b])
        EMPTY: begin
          if (frame_start && this_event) begin
            state_next[b] = WRITING;
          end
        end
        WRITING: begin
          if (frame_complete && this_event) begin
            state_next[b] = other_reading ? FULL : READING;
          end else if (frame_abandon && this_event && !frame_start) begin
            state_next[b] = EMPTY;
          end
        end
        FULL: begin
          if (!other_reading) begin
            state_next[b] = READING;
          end
        end
        READING: begin
          if (release_issued && open_buffer == 1'(b)) begin
            state_next[b] = EMPTY;
          end
        end
        default: begin
          state_next[b] = EMPTY;
        end
      endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state[b] <= EMPTY;
      end else begin
        state[b] <= state_next[b];
      end
    end

    assign landed[b] = !(done_pending && done_buffer == 1'(b));
  end

  // dop_req_ready is a register, so it is loaded from the next state: a
  // buffer that completes at an edge takes requests in the following cycle
  assign released_next = release_accept | (released & !release_issued);
  assign open_valid_next = (state_next[0] == READING || state_next[1] == READING) && !released_next;

  assign open_buffer = state[1] == READING;
  assign open_valid = (state[0] == READING || state[1] == READING) && !released;

  logic [1:0] free;

  assign free[0] = state[0] == EMPTY && landed[0];
  assign free[1] = state[1] == EMPTY && landed[1];
  assign buffer_free = free[0] | free[1];
  assign free_buffer = !free[0];

  assign buffer_state = {state[1], state[0]};
  assign frame_written = frame_complete;
  assign frame_released = release_issued;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released <= 1'b0;
      done_pending <= 1'b0;
      done_buffer <= 1'b0;
      done_seen <= '0;
    end else begin
      released <= released_next;

      if (frame_complete) begin
        done_pending <= 1'b1;
        done_buffer <= event_buffer;
        done_seen <= '0;
      end else if (done_pending) begin
        done_seen <= done_seen | wr_done;
        if (&(done_seen | wr_done)) begin
          done_pending <= 1'b0;
        end
      end
    end
  end

  one_reader: assert property (@(posedge clk) disable iff (!rst_n)
    !(state[0] == READING && state[1] == READING));

  done_before_next_frame: assert property (@(posedge clk) disable iff (!rst_n)
    frame_complete |-> !done_pending);

  release_of_open_buffer: assert property (@(posedge clk) disable iff (!rst_n)
    release_accept |-> open_valid);

endmodule
