// Core-domain register file. It acts on the rising edge of the slave's access strobe,
// seen through its own copy of the strobe, and loads the read data in the same edge.
// Writes are ignored while the core is in reset, and reads then return reset values.
// The descriptors are in the range and base tables, which decode their own writes.
module rop_regfile
  import rop_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      reset_n,

  // access from the slave, launched on ctrl_clk
  input  logic                      access_strobe,
  input  logic                      access_write,
  input  logic [11:2]               access_addr,
  input  logic [3:0]                access_strb,
  output logic [31:0]               access_rdata,

  // descriptor tables
  output logic                      desc_write,
  input  logic [31:0]               range_rdata,
  input  logic [31:0]               base_rdata,

  // fence
  output logic                      fence_write,
  input  logic                      fence_busy,
  input  logic                      fence_held,
  input  logic                      fence_queued,
  input  logic                      fence_completed,

  // fill errors
  output logic                      fill_error_clear,
  input  logic                      fill_error,
  input  logic [31:0]               fill_error_addr,

  input  logic                      init_busy,

  // counted events
  input  logic [2:0]                range_drop_count,
  input  logic [SLICES-1:0]         unmapped_event,
  input  logic [SLICES-1:0]         fill_error_event,
  input  logic [1:0]                block_sent
);

  localparam logic [31:0] VERSION = 32'h0001_0000;

  // word addresses
  localparam logic [9:0] ADDR_VERSION = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h001;
  localparam logic [9:0] ADDR_FENCE = 10'h002;
  localparam logic [9:0] ADDR_FILL_ERROR_ADDR = 10'h003;
  localparam logic [9:0] ADDR_FILL_ERROR_CLEAR = 10'h004;
  localparam logic [9:0] ADDR_FENCE_COUNT = 10'h005;
  localparam logic [9:0] ADDR_RANGE_DROPS = 10'h008;
  localparam logic [9:0] ADDR_UNMAPPED_DROPS = 10'h009;
  localparam logic [9:0] ADDR_FILL_ERROR_DROPS = 10'h00a;
  localparam logic [9:0] ADDR_BLOCKS_WRITTEN = 10'h00b;

  logic        strobe_seen;
  logic        act;
  logic        write_act;
  logic        read_act;
  logic        any_strobe;
  logic        descriptor;
  logic [31:0] read_value;
  logic [31:0] fence_count;
  logic [31:0] range_drops;
  logic [31:0] unmapped_drops;
  logic [31:0] fill_error_drops;
  logic [31:0] blocks_written;
  logic [2:0]  unmapped_total;
  logic [2:0]  fill_error_total;

  // access on the strobe's rising edge
  always_ff @(posedge core_clk) begin
    strobe_seen <= access_strobe;
  end

  assign act = access_strobe & !strobe_seen;
  assign write_act = act & access_write & reset_n;
  assign read_act = act & !access_write;
  assign any_strobe = access_strb != '0;
  assign descriptor = access_addr[11:8] == 4'h1;

  // write decode
  assign desc_write = write_act & descriptor;
  assign fence_write = write_act & any_strobe & (access_addr == ADDR_FENCE);
  assign fill_error_clear = write_act & any_strobe & (access_addr == ADDR_FILL_ERROR_CLEAR);

  // read mux
  always_comb begin
    read_value = '0;
    if (descriptor) begin
      read_value = access_addr[3] ? base_rdata : range_rdata;
    end else begin
      case (access_addr)
        ADDR_VERSION: read_value = VERSION;
        ADDR_STATUS: read_value = {27'b0, fill_error, fence_queued, fence_held, fence_busy, init_busy};
        ADDR_FILL_ERROR_ADDR: read_value = fill_error_addr;
        ADDR_FENCE_COUNT: read_value = fence_count;
        ADDR_RANGE_DROPS: read_value = range_drops;
        ADDR_UNMAPPED_DROPS: read_value = unmapped_drops;
        ADDR_FILL_ERROR_DROPS: read_value = fill_error_drops;
        ADDR_BLOCKS_WRITTEN: read_value = blocks_written;
        default: read_value = '0;
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_act) begin
      access_rdata <= read_value;
    end
  end

  // counters, a write clears and wins over an event in the same cycle
  always_comb begin
    unmapped_total = '0;
    fill_error_total = '0;
    for (int s = 0; s < SLICES; s++) begin
      unmapped_total = unmapped_total + 3'(unmapped_event[s]);
      fill_error_total = fill_error_total + 3'(fill_error_event[s]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      fence_count <= '0;
      range_drops <= '0;
      unmapped_drops <= '0;
      fill_error_drops <= '0;
      blocks_written <= '0;
    end else begin
      fence_count <= fence_count + 32'(fence_completed);

      if (write_act & any_strobe & (access_addr == ADDR_RANGE_DROPS)) begin
        range_drops <= '0;
      end else begin
        range_drops <= range_drops + 32'(range_drop_count);
      end

      if (write_act & any_strobe & (access_addr == ADDR_UNMAPPED_DROPS)) begin
        unmapped_drops <= '0;
      end else begin
        unmapped_drops <= unmapped_drops + 32'(unmapped_total);
      end

      if (write_act & any_strobe & (access_addr == ADDR_FILL_ERROR_DROPS)) begin
        fill_error_drops <= '0;
      end else begin
        fill_error_drops <= fill_error_drops + 32'(fill_error_total);
      end

      if (write_act & any_strobe & (access_addr == ADDR_BLOCKS_WRITTEN)) begin
        blocks_written <= '0;
      end else begin
        blocks_written <= blocks_written + 32'(block_sent[0]) + 32'(block_sent[1]);
      end
    end
  end

endmodule
