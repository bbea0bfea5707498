// Fill unit, the AXI4 read master on the east fill port. Fill requests from the miss
// ports are taken round robin into a select register. The next stage looks up the
// surface's table or bitmap base and registers it with the low byte of the sum already
// added, so the last stage only carries into the upper base bits. The read goes out with ID s (residency line of slice s) or 4+s (table line
// for slice s) through an AR output register with a one-entry skid, so fill_arready
// only reaches a few enables. Responses are taken in any order and passed on by ID. An
// ID is outstanding from its AR transfer, and a response whose ID has no read
// outstanding is ignored.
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
  logic [SURFACE_BITS-1:0]      select_surface;
  logic [REL_TILE_BITS-1:2]     select_tile;
  logic                         select_move;
  logic                         select_load;
  logic                         operand_valid;
  logic                         operand_move;
  logic [1:0]                   operand_slice;
  logic                         operand_kind;
  logic [8:0]                   operand_low;
  logic [BASE_BITS-1:8]         operand_high;
  logic [7:0]                   operand_line;
  logic [1:0]                   pointer;
  logic [1:0]                   picked;
  logic [REL_TILE_BITS-1:0]     picked_tile;
  logic [BASE_BITS-1:0]         base;
  logic [7:0]                   base_offset;
  logic [7:0]                   line_offset;
  logic [PA_BITS-1:0]           address;
  logic [3:0]                   read_id;
  logic                         ar_space;
  logic                         ar_fire;
  logic                         ar_load;
  logic                         skid_valid;
  logic                         skid_valid_next;
  logic                         skid_load;
  logic [PA_BITS-1:0]           skid_address;
  logic [3:0]                   skid_id;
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
  assign operand_move = operand_valid & ar_space;
  assign select_move = select_valid & (!operand_valid | operand_move);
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

  assign picked_tile = request_tile[picked];

  always_ff @(posedge core_clk) begin
    if (fill_taken != '0) begin
      select_slice <= picked;
      select_kind <= fill_kind[picked];
      select_surface <= request_surface[picked];
      select_tile <= picked_tile[REL_TILE_BITS-1:2];
    end
  end

  // Base and offsets. A table line is base + 16 * (tile >> 2) and a bitmap line
  // base + 16 * (tile >> 7), so only the bits above 11 need an adder.
  always_comb begin
    if (select_kind == MISS_RESIDENCY) begin
      base = bitmap_base[select_surface];
      base_offset = {5'b0, select_tile[17:15]};
      line_offset = select_tile[14:7];
    end else begin
      base = table_base[select_surface];
      base_offset = select_tile[17:10];
      line_offset = select_tile[9:2];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      operand_valid <= 1'b0;
    end else if (!operand_valid | operand_move) begin
      operand_valid <= select_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (select_move) begin
      operand_slice <= select_slice;
      operand_kind <= select_kind;
      operand_low <= {1'b0, base[7:0]} + {1'b0, base_offset};
      operand_high <= base[BASE_BITS-1:8];
      operand_line <= line_offset;
    end
  end

  // read address
  assign address = {operand_high + (BASE_BITS-8)'(operand_low[8]), operand_low[7:0], operand_line, 4'b0};
  assign read_id = {1'b0, operand_kind == MISS_TRANSLATION, operand_slice};

  always_ff @(posedge core_clk) begin
    if (operand_move) begin
      read_address[operand_slice] <= address[PA_BITS-1:4];
    end
  end

  // AR output register and skid
  assign ar_fire = fill_arvalid & fill_arready;
  assign ar_load = !fill_arvalid | ar_fire;
  assign skid_load = operand_move & !ar_load;
  assign skid_valid_next = skid_valid ? !ar_load : skid_load;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      fill_arvalid <= 1'b0;
      skid_valid <= 1'b0;
      ar_space <= 1'b0;
    end else begin
      if (ar_load) begin
        fill_arvalid <= skid_valid | operand_move;
      end
      skid_valid <= skid_valid_next;
      ar_space <= !skid_valid_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (skid_load) begin
      skid_address <= address;
      skid_id <= read_id;
    end
    if (ar_load & (skid_valid | operand_move)) begin
      fill_araddr <= skid_valid ? skid_address : address;
      fill_arid <= skid_valid ? skid_id : read_id;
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
    if (ar_fire) begin
      issued[fill_arid[2:0]] = 1'b1;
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

  assign idle = (fill_request == '0) & !select_valid & !operand_valid & !fill_arvalid & !skid_valid & (outstanding == '0) & !beat_valid;

endmodule
