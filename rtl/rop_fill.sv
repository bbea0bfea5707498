// Fill unit, the AXI4 read master on the east fill port. Fill requests from the miss
// ports are taken round robin, their address is formed from the surface's table or
// bitmap base and the read goes out with ID s (residency line of slice s) or 4+s
// (table line for slice s). Responses are taken in any order and passed on by ID. A
// response whose ID has no read outstanding is ignored.
module rop_fill
  import rop_pkg::*;
(
  input  logic                                 core_clk,
  input  logic                                 reset_n,
  input  logic                                 scan_en,

  // requests from the miss ports
  input  logic [SLICES-1:0]                    fill_request,
  input  logic [SLICES-1:0]                    fill_kind,
  input  logic [SLICES-1:0][SURFACE_BITS-1:0]  request_surface,
  input  logic [SLICES-1:0][REL_TILE_BITS-1:0] request_tile,
  output logic [SLICES-1:0]                    fill_taken,

  // descriptor bases
  input  logic [SURFACES-1:0][BASE_BITS-1:0]   table_base,
  input  logic [SURFACES-1:0][BASE_BITS-1:0]   bitmap_base,

  // AXI4 read
  output logic                                 fill_arvalid,
  input  logic                                 fill_arready,
  output logic [PA_BITS-1:0]                   fill_araddr,
  output logic [3:0]                           fill_arid,
  input  logic                                 fill_rvalid,
  output logic                                 fill_rready,
  input  logic [QUAD_BITS-1:0]                 fill_rdata,
  input  logic [3:0]                           fill_rid,
  input  logic [1:0]                           fill_rresp,
  input  logic                                 fill_rlast,

  // responses to the miss ports
  output logic                                 response_valid,
  output logic [1:0]                           response_slice,
  output logic                                 response_error,
  output logic [QUAD_BITS-1:0]                 response_data,

  // sticky error
  input  logic                                 error_clear,
  output logic                                 error_flag,
  output logic [31:0]                          error_address,

  output logic                                 idle
);

  localparam int IDS = 2 * SLICES;

  logic                         select_valid;
  logic [1:0]                   select_slice;
  logic                         select_kind;
  logic                         select_move;
  logic                         select_load;
  logic [1:0]                   pointer;
  logic [1:0]                   picked;
  logic [SURFACE_BITS-1:0]      surface;
  logic [REL_TILE_BITS-1:2]     tile;
  logic [REL_TILE_BITS-1:0]     selected_tile;
  logic [BASE_BITS-1:0]         base;
  logic [7:0]                   base_offset;
  logic [7:0]                   line_offset;
  logic [PA_BITS-1:0]           address;
  logic [3:0]                   read_id;
  logic [IDS-1:0]               outstanding;
  logic [IDS-1:0]               issued;
  logic [IDS-1:0]               answered;
  logic [SLICES-1:0][31:0]      read_address;
  logic                         beat_valid;
  logic [3:0]                   beat_id;
  logic                         beat_failed;
  logic                         beat_last;
  logic                         beat_clk;
  logic                         expected;

  // request selection, round robin
  assign select_move = select_valid & (!fill_arvalid | fill_arready);
  assign select_load = !select_valid | select_move;

  always_comb begin
    fill_taken = '0;
    picked = pointer;
    for (int k = SLICES - 1; k >= 0; k--) begin
      if (fill_request[2'(pointer + 2'(k))]) begin
        picked = 2'(pointer + 2'(k));
      end
    end
    if (select_load && fill_request != '0) begin
      fill_taken[picked] = 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      select_valid <= 1'b0;
      pointer <= '0;
    end else begin
      if (select_load) begin
        select_valid <= fill_request != '0;
      end
      if (fill_taken != '0) begin
        pointer <= 2'(picked + 1'b1);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (fill_taken != '0) begin
      select_slice <= picked;
      select_kind <= fill_kind[picked];
    end
  end

  // Read address. A table line is base + 16 * (tile >> 2) and a bitmap line
  // base + 16 * (tile >> 7), so only the bits above 11 need an adder.
  assign surface = request_surface[select_slice];
  assign selected_tile = request_tile[select_slice];
  assign tile = selected_tile[REL_TILE_BITS-1:2];

  always_comb begin
    if (select_kind == MISS_RESIDENCY) begin
      base = bitmap_base[surface];
      base_offset = {5'b0, tile[17:15]};
      line_offset = tile[14:7];
    end else begin
      base = table_base[surface];
      base_offset = tile[17:10];
      line_offset = tile[9:2];
    end
  end

  assign address = {base + BASE_BITS'(base_offset), line_offset, 4'b0};
  assign read_id = {1'b0, select_kind == MISS_TRANSLATION, select_slice};

  // read address channel
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      fill_arvalid <= 1'b0;
    end else begin
      fill_arvalid <= select_move | (fill_arvalid & !fill_arready);
    end
  end

  always_ff @(posedge core_clk) begin
    if (select_move) begin
      fill_araddr <= address;
      fill_arid <= read_id;
      read_address[select_slice] <= address[PA_BITS-1:4];
    end
  end

  // response register, always ready out of reset
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      fill_rready <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      fill_rready <= 1'b1;
      beat_valid <= fill_rvalid & fill_rready;
    end
  end

  always_ff @(posedge core_clk) begin
    beat_id <= fill_rid;
    beat_failed <= fill_rresp[1];
    beat_last <= fill_rlast;
  end

  rop_clock_gate u_beat_gate (
    .clk(core_clk),
    .enable(fill_rvalid & fill_rready),
    .scan_en(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    response_data <= fill_rdata;
  end

  // outstanding IDs
  assign expected = beat_valid & !beat_id[3] & outstanding[beat_id[2:0]];
  assign response_valid = expected;
  assign response_slice = beat_id[1:0];
  assign response_error = beat_failed | !beat_last;

  always_comb begin
    issued = '0;
    answered = '0;
    if (select_move) begin
      issued[read_id[2:0]] = 1'b1;
    end
    if (expected) begin
      answered[beat_id[2:0]] = 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= (outstanding & ~answered) | issued;
    end
  end

  // Sticky error. An error in the same cycle as a clear is kept.
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      error_flag <= 1'b0;
      error_address <= '0;
    end else begin
      if (expected & response_error) begin
        error_flag <= 1'b1;
        if (!error_flag | error_clear) begin
          error_address <= read_address[beat_id[1:0]];
        end
      end else if (error_clear) begin
        error_flag <= 1'b0;
        error_address <= '0;
      end
    end
  end

  assign idle = (fill_request == '0) & !select_valid & !fill_arvalid & (outstanding == '0) & !beat_valid;

endmodule
