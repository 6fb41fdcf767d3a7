// Enable and disable sequence of one channel, with its sampled settings.
module cep_channel_sequencer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       enable,
  input  logic       mode,
  input  logic [6:0] start_depth,
  input  logic [3:0] resync_count,
  output logic       clock_enable,
  output logic       clear,
  output logic       active,
  output logic       busy,
  output logic       mode_q,
  output logic [6:0] start_depth_q,
  output logic [3:0] resync_count_q
);

  typedef enum logic [1:0] {
    OFF,
    STARTING,
    RUNNING,
    STOPPING
  } state_t;

  localparam logic [6:0] DS3_LAST_SLOT = 7'd92;
  localparam logic [6:0] E3_LAST_SLOT  = 7'd84;

  state_t     state;
  logic [1:0] step;
  logic       start;
  logic       step_done;
  logic [6:0] last_slot;
  logic [6:0] depth_limited;
  logic [3:0] resync_limited;

  assign start = (state == OFF) && enable;
  assign step_done = (step == 2'd3);

  // SEQUENCE
  // The clock runs for the four clear cycles on both sequences, and the clock enable
  // flop sits on the ungated clock next to its level-1 gate. The step count wraps to 0
  // as each sequence ends, so it needs no reload. Every unit registers clear and active
  // once on arrival, so the clock is stopped one cycle after the sequence ends, when the
  // last delayed clear cycle has been taken.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= OFF;
      step         <= '0;
      clock_enable <= 1'b0;
      clear        <= 1'b0;
      active       <= 1'b0;
    end else begin
      case (state)
        OFF: begin
          if (enable) begin
            state        <= STARTING;
            clock_enable <= 1'b1;
            clear        <= 1'b1;
          end else begin
            clock_enable <= 1'b0;
          end
        end
        STARTING: begin
          step <= step + 2'd1;
          if (step_done) begin
            state  <= RUNNING;
            clear  <= 1'b0;
            active <= 1'b1;
          end
        end
        RUNNING: begin
          if (!enable) begin
            state  <= STOPPING;
            clear  <= 1'b1;
            active <= 1'b0;
          end
        end
        default: begin
          step <= step + 2'd1;
          if (step_done) begin
            state <= OFF;
            clear <= 1'b0;
          end
        end
      endcase
    end
  end

  assign busy = clear;

  // SETTINGS AT ENABLE
  assign last_slot = mode ? E3_LAST_SLOT : DS3_LAST_SLOT;

  always_comb begin
    if (start_depth == 7'd0) begin
      depth_limited = 7'd1;
    end else if (start_depth > last_slot) begin
      depth_limited = last_slot;
    end else begin
      depth_limited = start_depth;
    end
  end

  assign resync_limited = (resync_count == 4'd0) ? 4'd1 : resync_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_q         <= 1'b0;
      start_depth_q  <= 7'd4;
      resync_count_q <= 4'd8;
    end else if (start) begin
      mode_q         <= mode;
      start_depth_q  <= depth_limited;
      resync_count_q <= resync_limited;
    end
  end

endmodule
