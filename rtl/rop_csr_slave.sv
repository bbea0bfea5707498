// AXI4-Lite slave on ctrl_clk. It serves one access at a time by raising a strobe for
// one ctrl_clk cycle with the address and data held. The core-domain register file
// captures the access at the first core edge and acts on it at the next one. A write
// ends with the strobe unless the register file asks it to wait, and a read takes its
// data one ctrl_clk cycle after the strobe.
module rop_csr_slave (
  input  logic        ctrl_clk,
  input  logic        reset_n,
  input  logic        core_active,

  // AXI4-Lite
  input  logic        csr_awvalid,
  output logic        csr_awready,
  input  logic [11:0] csr_awaddr,
  input  logic        csr_wvalid,
  output logic        csr_wready,
  input  logic [31:0] csr_wdata,
  input  logic [3:0]  csr_wstrb,
  output logic        csr_bvalid,
  input  logic        csr_bready,
  output logic [1:0]  csr_bresp,
  input  logic        csr_arvalid,
  output logic        csr_arready,
  input  logic [11:0] csr_araddr,
  output logic        csr_rvalid,
  input  logic        csr_rready,
  output logic [31:0] csr_rdata,
  output logic [1:0]  csr_rresp,

  // access to the register file
  output logic        access_strobe,
  output logic        access_write,
  output logic [11:2] access_addr,
  output logic [31:0] access_wdata,
  output logic [3:0]  access_strb,
  input  logic [31:0] access_rdata,
  input  logic        access_wait
);

  logic        aw_fire;
  logic        w_fire;
  logic        ar_fire;
  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic        aw_held_next;
  logic        w_held_next;
  logic        ar_held_next;
  logic [11:2] write_addr;
  logic [11:2] read_addr;
  logic        write_wanted;
  logic        read_wanted;
  logic        issue_write;
  logic        issue_read;
  logic        end_write;
  logic        end_read;
  logic        read_wait;
  logic        last_was_write;

  assign aw_fire = csr_awvalid & csr_awready;
  assign w_fire = csr_wvalid & csr_wready;
  assign ar_fire = csr_arvalid & csr_arready;

  // The strobe stays low for a cycle between accesses, so the register file
  // sees every rising edge.
  assign write_wanted = (aw_held | aw_fire) & (w_held | w_fire) & !csr_bvalid;
  assign read_wanted = (ar_held | ar_fire) & !csr_rvalid;
  // Nothing is accepted or issued while the core domain is in reset.
  assign issue_write = core_active & !access_strobe & !read_wait & write_wanted & (!read_wanted | !last_was_write);
  assign issue_read = core_active & !access_strobe & !read_wait & read_wanted & !issue_write;
  assign end_write = access_strobe & access_write & !access_wait;
  assign end_read = read_wait;

  assign aw_held_next = (aw_held & !end_write) | aw_fire;
  assign w_held_next = (w_held & !end_write) | w_fire;
  assign ar_held_next = (ar_held & !end_read) | ar_fire;

  always_ff @(posedge ctrl_clk) begin
    if (!reset_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
      csr_awready <= 1'b0;
      csr_wready <= 1'b0;
      csr_arready <= 1'b0;
      access_strobe <= 1'b0;
      read_wait <= 1'b0;
      access_write <= 1'b0;
      last_was_write <= 1'b0;
      csr_bvalid <= 1'b0;
      csr_rvalid <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      ar_held <= ar_held_next;
      csr_awready <= core_active & !aw_held_next;
      csr_wready <= core_active & !w_held_next;
      csr_arready <= core_active & !ar_held_next;
      access_strobe <= issue_write | issue_read | (access_strobe & access_write & access_wait);
      read_wait <= access_strobe & !access_write;
      if (issue_write | issue_read) begin
        access_write <= issue_write;
        last_was_write <= issue_write;
      end
      csr_bvalid <= end_write | (csr_bvalid & !csr_bready);
      csr_rvalid <= end_read | (csr_rvalid & !csr_rready);
    end
  end

  // address and data, held until the access ends
  always_ff @(posedge ctrl_clk) begin
    if (aw_fire) begin
      write_addr <= csr_awaddr[11:2];
    end
    if (w_fire) begin
      access_wdata <= csr_wdata;
      access_strb <= csr_wstrb;
    end
    if (ar_fire) begin
      read_addr <= csr_araddr[11:2];
    end
    if (end_read) begin
      csr_rdata <= access_rdata;
    end
  end

  assign access_addr = access_write ? write_addr : read_addr;
  assign csr_bresp = 2'b00;
  assign csr_rresp = 2'b00;

endmodule
