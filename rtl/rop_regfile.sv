// Core-domain register file. The first core edge that sees the slave's strobe rise
// captures the access into core registers, and the next core edge applies the write or
// loads the read data, so no decode sits on a path between the clocks. A descriptor
// write that meets a fence with HOLD waits, with the slave's strobe held, until the
// fence completes. The descriptors are in the range and base tables.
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
  input  logic [31:0]               access_wdata,
  output logic [31:0]               access_rdata,
  output logic                      access_wait,

  // captured access, for the descriptor tables and the fence
  output logic [7:2]                register_addr,
  output logic [31:0]               register_wdata,
  output logic [3:0]                register_strb,

  // descriptor tables
  output logic                      desc_write,
  input  logic                      descriptor_blocked,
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
  logic        strobe_rise;
  logic        act;
  logic        captured_write;
  logic [11:2] captured_addr;
  logic        write_act;
  logic        read_act;
  logic        any_strobe;
  logic        descriptor;
  logic        desc_arrived;
  logic        desc_waiting;
  logic        desc_pending;
  logic [31:0] read_value;
  logic [31:0] fence_count;
  logic [31:0] range_drops;
  logic [31:0] unmapped_drops;
  logic [31:0] fill_error_drops;
  logic [31:0] blocks_written;
  logic [2:0]  unmapped_total;
  logic [2:0]  fill_error_total;
  logic [2:0]  unmapped_count;
  logic [2:0]  fill_error_count;
  logic [1:0]  blocks_count;

  // Capture on the strobe's rising edge. The slave holds address and data for the
  // whole strobe cycle, so they are taken every core cycle without an enable.
  assign strobe_rise = access_strobe & !strobe_seen;

  always_ff @(posedge core_clk) begin
    strobe_seen <= access_strobe;
    act <= strobe_rise;
    captured_write <= access_write & reset_n;
    captured_addr <= access_addr;
    register_wdata <= access_wdata;
    register_strb <= access_strb;
  end

  assign register_addr = captured_addr[7:2];

  // apply in the cycle after the capture
  assign write_act = act & captured_write & reset_n;
  assign read_act = act & !captured_write;
  assign any_strobe = register_strb != '0;
  assign descriptor = captured_addr[11:8] == 4'h1;

  // Descriptor writes. One that arrives while a fence with HOLD runs is kept pending and
  // applied in the cycle after the fence completes, from the captured registers that
  // the held strobe keeps loading with the same access. A control reset drops the
  // strobe and with it the pending write.
  assign desc_arrived = write_act & descriptor;
  assign desc_waiting = desc_arrived | (desc_pending & strobe_seen);
  assign desc_write = desc_waiting & !descriptor_blocked;
  assign access_wait = desc_waiting & descriptor_blocked;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      desc_pending <= 1'b0;
    end else begin
      desc_pending <= access_wait;
    end
  end

  // write decode
  assign fence_write = write_act & any_strobe & (captured_addr == ADDR_FENCE);
  assign fill_error_clear = write_act & any_strobe & (captured_addr == ADDR_FILL_ERROR_CLEAR);

  // read mux
  always_comb begin
    read_value = '0;
    if (descriptor) begin
      read_value = captured_addr[3] ? base_rdata : range_rdata;
    end else begin
      case (captured_addr)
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

  // Event totals are registered before the 32-bit adds. A count still lands within
  // a few cycles of its event.
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      unmapped_count <= '0;
      fill_error_count <= '0;
      blocks_count <= '0;
    end else begin
      unmapped_count <= unmapped_total;
      fill_error_count <= fill_error_total;
      blocks_count <= 2'(block_sent[0]) + 2'(block_sent[1]);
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

      if (write_act & any_strobe & (captured_addr == ADDR_RANGE_DROPS)) begin
        range_drops <= '0;
      end else begin
        range_drops <= range_drops + 32'(range_drop_count);
      end

      if (write_act & any_strobe & (captured_addr == ADDR_UNMAPPED_DROPS)) begin
        unmapped_drops <= '0;
      end else begin
        unmapped_drops <= unmapped_drops + 32'(unmapped_count);
      end

      if (write_act & any_strobe & (captured_addr == ADDR_FILL_ERROR_DROPS)) begin
        fill_error_drops <= '0;
      end else begin
        fill_error_drops <= fill_error_drops + 32'(fill_error_count);
      end

      if (write_act & any_strobe & (captured_addr == ADDR_BLOCKS_WRITTEN)) begin
        blocks_written <= '0;
      end else begin
        blocks_written <= blocks_written + 32'(blocks_count);
      end
    end
  end

endmodule
