// Second-level translation cache and the slices' miss ports. Each slice's request is
// registered and followed by its own state machine: translation requests look up the
// L2 (256 direct-mapped lines of four tile-table entries in two 256x64 macros) and go
// to the fill unit on a miss, residency requests go to the fill unit at once. A fill
// response is installed ahead of any lookup, except during a fence, when the L2 is
// neither read nor written and every translation request goes to a fill.
module rop_l2
  import rop_pkg::*;
(
  input  logic                                 core_clk,
  input  logic                                 reset_n,
  input  logic                                 scan_en,

  // slice miss ports
  input  logic [SLICES-1:0]                    miss_valid,
  input  logic [SLICES-1:0]                    miss_kind,
  input  logic [SLICES-1:0][SURFACE_BITS-1:0]  miss_surface,
  input  logic [SLICES-1:0][REL_TILE_BITS-1:0] miss_tile,
  output logic [SLICES-1:0]                    rsp_valid,
  output logic [SLICES-1:0]                    rsp_error,
  output logic [SLICES-1:0][63:0]              rsp_data,

  // fence and walk
  input  logic                                 fence_active,
  input  logic                                 walk_start,
  output logic                                 walk_active,
  output logic                                 init_done,

  // fill requests, held until taken
  output logic [SLICES-1:0]                    fill_request,
  output logic [SLICES-1:0]                    fill_kind,
  output logic [SLICES-1:0][SURFACE_BITS-1:0]  request_surface,
  output logic [SLICES-1:0][REL_TILE_BITS-1:0] request_tile,
  input  logic [SLICES-1:0]                    fill_taken,

  // fill responses
  input  logic                                 response_valid,
  input  logic [1:0]                           response_slice,
  input  logic                                 response_error,
  input  logic [QUAD_BITS-1:0]                 response_data
);

  localparam int ENTRY_BITS = PFN_BITS + 1;
  localparam int TAG_BITS = SURFACE_BITS + 8;
  localparam int LINE_BITS = 128;
  localparam int TAG_LOW = 4 * ENTRY_BITS;
  localparam int VALID_BIT = TAG_LOW + TAG_BITS;

  typedef enum logic [2:0] {
    IDLE,
    LOOKUP_WAIT,
    LOOKUP,
    FILL_REQUEST,
    FILL_WAIT,
    SETTLE_FIRST,
    SETTLE_SECOND
  } state_t;

  // The surface is folded into the upper index bits, so that surfaces written at the
  // same relative tiles do not evict each other.
  function automatic logic [7:0] line_index(input logic [SURFACE_BITS-1:0] surface,
                                            input logic [7:0] tile_bits);
    return tile_bits ^ {surface, 4'b0};
  endfunction

  // table entry t of a 16-byte line, mapped (bit 31) and PFN
  function automatic logic [ENTRY_BITS-1:0] table_entry(input logic [QUAD_BITS-1:0] line,
                                                        input logic [1:0] t);
    return {line[32*t + 31], line[32*t +: PFN_BITS]};
  endfunction

  logic                                 usable;
  logic                                 install;
  logic                                 lookup_allowed;
  logic [SLICES-1:0]                    wants_lookup;
  logic [SLICES-1:0]                    lookup_grant;
  logic [1:0]                           lookup_pointer;
  logic [1:0]                           granted_slice;
  logic [1:0]                           lookup_slice;
  logic                                 lookup_active;
  logic [LINE_BITS-1:0]                 line;
  logic                                 hit;
  logic [ENTRY_BITS-1:0]                hit_entry;
  logic [7:0]                           walk_index;
  logic                                 ram_enable;
  logic                                 ram_write;
  logic [7:0]                           ram_addr;
  logic [LINE_BITS-1:0]                 ram_wdata;
  logic [LINE_BITS-1:0]                 install_line;
  logic [SLICES-1:0]                    pending;
  logic [SLICES-1:0]                    pending_kind;
  logic [SLICES-1:0][SURFACE_BITS-1:0]  pending_surface;
  logic [SLICES-1:0][REL_TILE_BITS-1:0] pending_tile;
  logic [REL_TILE_BITS-1:0]             response_tile;
  logic [REL_TILE_BITS-1:0]             granted_tile;
  logic [REL_TILE_BITS-1:0]             lookup_tile;
  state_t [SLICES-1:0]                  state;

  assign usable = !fence_active & !walk_active;

  // miss requests, registered as they arrive from the slices
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      pending <= '0;
    end else begin
      pending <= miss_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    pending_kind <= miss_kind;
    pending_surface <= miss_surface;
    pending_tile <= miss_tile;
  end

  assign request_surface = pending_surface;

  assign response_tile = pending_tile[response_slice];
  assign granted_tile = pending_tile[granted_slice];
  assign lookup_tile = pending_tile[lookup_slice];
  assign request_tile = pending_tile;

  // install a table line unless it failed or a fence is running
  assign install = response_valid
                 & (pending_kind[response_slice] == MISS_TRANSLATION)
                 & !response_error
                 & usable;

  assign lookup_allowed = usable & !install;

  // lookup arbitration, round robin
  for (genvar s = 0; s < SLICES; s++) begin : g_wants
    assign wants_lookup[s] = (state[s] == LOOKUP_WAIT)
                           | ((state[s] == IDLE) & pending[s] & (pending_kind[s] == MISS_TRANSLATION));
  end

  always_comb begin
    lookup_grant = '0;
    granted_slice = lookup_pointer;
    for (int k = SLICES - 1; k >= 0; k--) begin
      if (wants_lookup[2'(lookup_pointer + 2'(k))]) begin
        granted_slice = 2'(lookup_pointer + 2'(k));
      end
    end
    if (lookup_allowed && wants_lookup != '0) begin
      lookup_grant[granted_slice] = 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      lookup_pointer <= '0;
      lookup_active <= 1'b0;
    end else begin
      if (lookup_grant != '0) begin
        lookup_pointer <= 2'(granted_slice + 1'b1);
      end
      lookup_active <= lookup_grant != '0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (lookup_grant != '0) begin
      lookup_slice <= granted_slice;
    end
  end

  // walk after reset and at each fence
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      walk_active <= 1'b1;
      walk_index <= '0;
      init_done <= 1'b0;
    end else begin
      if (walk_start) begin
        walk_active <= 1'b1;
        walk_index <= '0;
      end else if (walk_active) begin
        walk_index <= walk_index + 1'b1;
        if (walk_index == 8'hff) begin
          walk_active <= 1'b0;
          init_done <= 1'b1;
        end
      end
    end
  end

  // macro port: walk, install or lookup
  assign install_line = {
    {(LINE_BITS - VALID_BIT - 1){1'b0}},
    1'b1,
    pending_surface[response_slice],
    response_tile[17:10],
    table_entry(response_data, 2'd3),
    table_entry(response_data, 2'd2),
    table_entry(response_data, 2'd1),
    table_entry(response_data, 2'd0)
  };

  always_comb begin
    ram_enable = 1'b1;
    ram_write = 1'b1;
    ram_addr = walk_index;
    ram_wdata = '0;
    if (walk_active) begin
      ram_addr = walk_index;
    end else if (install) begin
      ram_addr = line_index(pending_surface[response_slice], response_tile[9:2]);
      ram_wdata = install_line;
    end else begin
      ram_write = 1'b0;
      ram_enable = lookup_grant != '0;
      ram_addr = line_index(pending_surface[granted_slice], granted_tile[9:2]);
    end
  end

  rop_sram_256x64 u_line_low (
    .clk(core_clk),
    .enable(ram_enable),
    .write(ram_write),
    .addr(ram_addr),
    .wdata(ram_wdata[63:0]),
    .rdata(line[63:0])
  );

  rop_sram_256x64 u_line_high (
    .clk(core_clk),
    .enable(ram_enable),
    .write(ram_write),
    .addr(ram_addr),
    .wdata(ram_wdata[127:64]),
    .rdata(line[127:64])
  );

  // tag compare in the cycle after the read
  assign hit = lookup_active
             & line[VALID_BIT]
             & (line[VALID_BIT-1:TAG_LOW] == {pending_surface[lookup_slice], lookup_tile[17:10]});
  assign hit_entry = line[ENTRY_BITS*lookup_tile[1:0] +: ENTRY_BITS];

  // slice state machines and answers
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic        answer;
    logic        answer_error;
    logic [63:0] answer_data;
    logic        rsp_clk;
    logic        my_response;
    logic        my_lookup;
    logic        answer_valid;
    logic        answer_error_q;
    logic [63:0] answer_data_q;
    state_t      state_q;

    assign my_response = response_valid & (response_slice == 2'(s)) & (state[s] == FILL_WAIT);
    assign my_lookup = (state[s] == LOOKUP) & lookup_active & (lookup_slice == 2'(s));
    assign answer = (my_lookup & hit) | my_response;

    always_comb begin
      answer_error = 1'b0;
      answer_data = '0;
      if (my_lookup) begin
        answer_data[ENTRY_BITS-1:0] = hit_entry;
      end else if (pending_kind[s] == MISS_RESIDENCY) begin
        answer_error = response_error;
        answer_data = pending_tile[s][6] ? response_data[127:64] : response_data[63:0];
      end else begin
        answer_error = response_error;
        answer_data[ENTRY_BITS-1:0] = table_entry(response_data, pending_tile[s][1:0]);
      end
    end

    always_ff @(posedge core_clk) begin
      if (!reset_n) begin
        state_q <= IDLE;
        answer_valid <= 1'b0;
      end else begin
        answer_valid <= answer;
        case (state_q)
          IDLE: begin
            if (pending[s]) begin
              if (pending_kind[s] == MISS_RESIDENCY) begin
                state_q <= FILL_REQUEST;
              end else if (lookup_grant[s]) begin
                state_q <= LOOKUP;
              end else if (!usable) begin
                state_q <= FILL_REQUEST;
              end else begin
                state_q <= LOOKUP_WAIT;
              end
            end
          end
          LOOKUP_WAIT: begin
            if (lookup_grant[s]) begin
              state_q <= LOOKUP;
            end else if (!usable) begin
              state_q <= FILL_REQUEST;
            end
          end
          LOOKUP: begin
            if (hit) begin
              state_q <= SETTLE_FIRST;
            end else begin
              state_q <= FILL_REQUEST;
            end
          end
          FILL_REQUEST: begin
            if (fill_taken[s]) begin
              state_q <= FILL_WAIT;
            end
          end
          FILL_WAIT: begin
            if (my_response) begin
              state_q <= SETTLE_FIRST;
            end
          end
          // The registered request still shows the answered miss for two cycles.
          SETTLE_FIRST: begin
            state_q <= SETTLE_SECOND;
          end
          default: begin
            state_q <= IDLE;
          end
        endcase
      end
    end

    assign state[s] = state_q;
    assign rsp_valid[s] = answer_valid;

    // The answer registers' gate opens on conditions that registers decide (this
    // slice's lookup is in its compare cycle, or a fill response is for this slice),
    // and the tag compare on the macro's read data, which decides whether a lookup
    // answers, is their load enable. A gate is clocked ahead of its flops, so the
    // compare has more of the cycle as a load enable than as the gate's enable.
    rop_clock_gate u_rsp_gate (
      .clk(core_clk),
      .enable(my_lookup || my_response),
      .scan_en(scan_en),
      .gated_clk(rsp_clk)
    );

    always_ff @(posedge rsp_clk) begin
      if (answer) begin
        answer_error_q <= answer_error;
        answer_data_q <= answer_data;
      end
    end

    assign rsp_error[s] = answer_error_q;
    assign rsp_data[s] = answer_data_q;

    assign fill_request[s] = state[s] == FILL_REQUEST;
    assign fill_kind[s] = pending_kind[s];
  end

endmodule
