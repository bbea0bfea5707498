// Clearing walk after reset and the slice's part of a remap fence. After reset the
// walk clears every lookup set while init_done is low. A rise of fence_req waits for
// the pipeline to empty, then closes every open entry and walks the lookup macros
// again, and fence_done is raised once the walk is over and every block has left.
module rop_slice_fence (
  input  logic       clk,
  input  logic       reset_n,

  input  logic       fence_req,
  input  logic       pipeline_empty,
  input  logic       buffer_empty,

  output logic       walk_active,
  output logic [7:0] walk_index,
  output logic       fence_close,
  output logic       init_done,
  output logic       fence_done
);

  typedef enum logic [1:0] {
    FENCE_IDLE,
    FENCE_DRAIN,
    FENCE_WORK,
    FENCE_DONE
  } fence_state_t;

  fence_state_t state;
  logic         fence_fell;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      walk_active <= 1'b1;
      walk_index <= '0;
      init_done <= 1'b0;
      state <= FENCE_IDLE;
      fence_done <= 1'b0;
      fence_fell <= 1'b0;
    end else begin
      // walk
      if (walk_active) begin
        walk_index <= walk_index + 8'd1;
        if (walk_index == 8'hff) begin
          walk_active <= 1'b0;
          init_done <= 1'b1;
        end
      end

      // fence sequence
      case (state)
        FENCE_IDLE: begin
          if (fence_req && init_done) begin
            state <= FENCE_DRAIN;
          end
        end
        FENCE_DRAIN: begin
          if (pipeline_empty) begin
            state <= FENCE_WORK;
            walk_active <= 1'b1;
            walk_index <= '0;
          end
        end
        FENCE_WORK: begin
          // The slice takes quads again while fence_req is low, so a new rise before
          // the work ends gets its own closes and walk.
          fence_fell <= (fence_fell || !fence_req) && (walk_active || !buffer_empty);
          if (!walk_active && buffer_empty && fence_req && fence_fell) begin
            state <= FENCE_DRAIN;
          end else if (!walk_active && buffer_empty && fence_req) begin
            state <= FENCE_DONE;
            fence_done <= 1'b1;
          end else if (!walk_active && buffer_empty) begin
            state <= FENCE_IDLE;
          end
        end
        default: begin
          if (!fence_req) begin
            state <= FENCE_IDLE;
            fence_done <= 1'b0;
          end
        end
      endcase
    end
  end

  assign fence_close = state == FENCE_WORK;

endmodule
