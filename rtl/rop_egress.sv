// Egress arbiter for one east write port and its two slices. Each slice has a one-beat
// hold register behind its registered blk_ready, and the egress stage takes one beat a
// cycle from the slice that owns the current block. Ownership passes round robin at
// block boundaries, so a block's two beats stay together. The egress stage has one
// register for each slice, so the arbiter only picks which one loads, and the east
// output register selects between them by the registered owner. The output register has
// a one-beat skid, so wr_ready only reaches the output and skid enables.
module rop_egress
  import rop_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          reset_n,
  input  logic                          scan_en,

  // the pair's two slices
  input  logic [1:0]                    blk_valid,
  output logic [1:0]                    blk_ready,
  input  logic [1:0][BLOCK_ADDR_BITS-1:0] blk_addr,
  input  logic [1:0][BEAT_BITS-1:0]     blk_data,
  input  logic [1:0][BEAT_BE_BITS-1:0]  blk_be,
  input  logic [1:0]                    blk_last,

  // east write port
  output logic                          wr_valid,
  input  logic                          wr_ready,
  output logic [BLOCK_ADDR_BITS-1:0]    wr_addr,
  output logic [BEAT_BITS-1:0]          wr_data,
  output logic [BEAT_BE_BITS-1:0]       wr_be,
  output logic                          wr_last,

  output logic                          block_sent,
  output logic                          empty
);

  localparam int BEAT_WORD = BLOCK_ADDR_BITS + BEAT_BITS + BEAT_BE_BITS + 1;

  logic [1:0][BEAT_WORD-1:0] live_beat;
  logic [1:0][BEAT_WORD-1:0] hold_beat;
  logic [1:0][BEAT_WORD-1:0] offer_beat;
  logic                      selected_last;
  logic [1:0]                offer_last;
  logic [1:0]                hold_valid;
  logic [1:0]                hold_valid_next;
  logic [1:0]                arrive;
  logic [1:0]                offer;
  logic [1:0]                consumed;
  logic [1:0]                hold_load;
  logic                      in_block;
  logic                      owner;
  logic                      select;
  logic                      take;
  logic                      egress_valid;
  logic                      egress_load;
  logic [1:0][BEAT_WORD-1:0] egress_beat;
  logic [1:0]                egress_owner;
  logic [BEAT_WORD-1:0]      egress_selected;
  logic                      out_ready;
  logic                      out_fire;
  logic                      out_load;
  logic                      skid_valid;
  logic                      skid_valid_next;
  logic                      skid_load;
  logic [BEAT_WORD-1:0]      skid_beat;
  logic [BEAT_WORD-1:0]      out_beat;
  logic                      skid_clk;
  logic                      out_clk;

  // slice beats and hold registers
  for (genvar x = 0; x < 2; x++) begin : g_slice
    logic                 hold_clk;
    logic                 hold_full;
    logic                 ready;
    logic [BEAT_WORD-1:0] hold_value;

    assign live_beat[x] = {blk_addr[x], blk_data[x], blk_be[x], blk_last[x]};
    assign arrive[x] = blk_valid[x] & blk_ready[x];
    assign offer[x] = hold_valid[x] | arrive[x];
    assign offer_beat[x] = hold_valid[x] ? hold_beat[x] : live_beat[x];
    assign offer_last[x] = offer_beat[x][0];
    assign consumed[x] = take & (select == 1'(x));
    assign hold_load[x] = arrive[x] & !consumed[x];
    assign hold_valid_next[x] = hold_valid[x] ? !consumed[x] : hold_load[x];

    always_ff @(posedge core_clk) begin
      if (!reset_n) begin
        hold_full <= 1'b0;
        ready <= 1'b0;
      end else begin
        hold_full <= hold_valid_next[x];
        ready <= !hold_valid_next[x];
      end
    end

    assign hold_valid[x] = hold_full;
    assign blk_ready[x] = ready;

    rop_clock_gate u_hold_gate (
      .clk(core_clk),
      .enable(hold_load[x]),
      .scan_en(scan_en),
      .gated_clk(hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold_value <= live_beat[x];
    end

    assign hold_beat[x] = hold_value;

    // egress register of this slice, its input chosen by the hold flag alone
    logic                 egress_clk;
    logic [BEAT_WORD-1:0] egress_value;

    rop_clock_gate u_egress_gate (
      .clk(core_clk),
      .enable(consumed[x]),
      .scan_en(scan_en),
      .gated_clk(egress_clk)
    );

    always_ff @(posedge egress_clk) begin
      egress_value <= offer_beat[x];
    end

    assign egress_beat[x] = egress_value;
  end

  assign selected_last = offer_last[select];

  // Between blocks the slice that did not send last goes first.
  always_comb begin
    if (in_block) begin
      select = owner;
    end else if (offer[!owner]) begin
      select = !owner;
    end else begin
      select = owner;
    end
  end

  // egress register
  assign egress_load = !egress_valid | out_ready;
  assign take = offer[select] & egress_load;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      in_block <= 1'b0;
      owner <= 1'b0;
      egress_owner <= 2'b01;
      egress_valid <= 1'b0;
    end else begin
      if (take) begin
        in_block <= !selected_last;
        owner <= select;
        egress_owner <= select ? 2'b10 : 2'b01;
      end
      egress_valid <= take | (egress_valid & !out_ready);
    end
  end

  // A separate one-hot copy of the owner drives the wide beat select, so the
  // arbitration flop keeps a small load.
  assign egress_selected = ({BEAT_WORD{egress_owner[0]}} & egress_beat[0])
                         | ({BEAT_WORD{egress_owner[1]}} & egress_beat[1]);

  // east output register and skid
  assign out_fire = wr_valid & wr_ready;
  assign out_load = !wr_valid | out_fire;
  assign skid_load = egress_valid & out_ready & !out_load & !skid_valid;
  assign skid_valid_next = skid_valid ? !out_load : skid_load;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      wr_valid <= 1'b0;
      skid_valid <= 1'b0;
      out_ready <= 1'b0;
      block_sent <= 1'b0;
    end else begin
      if (out_load) begin
        wr_valid <= skid_valid | (egress_valid & out_ready);
      end
      skid_valid <= skid_valid_next;
      out_ready <= !skid_valid_next;
      block_sent <= out_fire & wr_last;
    end
  end

  rop_clock_gate u_skid_gate (
    .clk(core_clk),
    .enable(skid_load),
    .scan_en(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_beat <= egress_selected;
  end

  rop_clock_gate u_out_gate (
    .clk(core_clk),
    .enable(out_load & (skid_valid | (egress_valid & out_ready))),
    .scan_en(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_beat <= skid_valid ? skid_beat : egress_selected;
  end

  assign {wr_addr, wr_data, wr_be, wr_last} = out_beat;

  assign empty = (hold_valid == '0) & !egress_valid & !wr_valid & !skid_valid;

endmodule
