module tcpa_half_state (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  input  logic [1:0] fill_start,
  input  logic [1:0] fill_done,
  input  logic [1:0] fill_drop,
  input  logic [1:0] drain_start,
  input  logic [1:0] drain_done,
  output logic [3:0] state,
  output logic [3:0] state_next
);

  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] FULL = 2'd2;
  localparam logic [1:0] DRAINING = 2'd3;

  // a one-access block starts and ends at the same edge
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      state_next[2*h+:2] = state[2*h+:2];
      case (state[2*h+:2])
        EMPTY: begin
          if (fill_start[h] && fill_done[h]) begin
            state_next[2*h+:2] = FULL;
          end else if (fill_start[h]) begin
            state_next[2*h+:2] = FILLING;
          end
        end
        FILLING: begin
          if (fill_drop[h]) begin
            state_next[2*h+:2] = EMPTY;
          end else if (fill_done[h]) begin
            state_next[2*h+:2] = FULL;
          end
        end
        FULL: begin
          if (drain_start[h] && drain_done[h]) begin
            state_next[2*h+:2] = EMPTY;
          end else if (drain_start[h]) begin
            state_next[2*h+:2] = DRAINING;
          end
        end
        DRAINING: begin
          if (drain_done[h]) begin
            state_next[2*h+:2] = EMPTY;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= {EMPTY, EMPTY};
    end else if (clear) begin
      state <= {EMPTY, EMPTY};
    end else begin
      state <= state_next;
    end
  end

endmodule
