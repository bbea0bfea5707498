// Tile lookup, cycles 4 and 5. The quad at the queue head addresses the translation
// and residency macros at the end of cycle 3, and in cycle 4 we compare the tags and
// pass the quad on, translated or marked for a drop. On a miss the quad is held in
// the cycle-4 register while the top fills the line, and it is looked up again after
// every install, so the pipeline behind it stops until it is resolved. A fence parks
// a quad that waits there, so its fill installs nothing and it is looked up again
// once the fence is over.
module rop_lookup
  import rop_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      scan_en,

  // queue head
  input  logic                      head_valid,
  input  logic [QUAD_BITS-1:0]      head_data,
  input  logic [QUAD_BE_BITS-1:0]   head_be,
  input  logic [SURFACE_BITS-1:0]   head_surface,
  input  logic [REL_TILE_BITS-1:0]  head_tile,
  input  logic [OFFSET_BITS-1:0]    head_offset,
  output logic                      pop,

  // issue conditions and the clearing walk
  input  logic                      fence_req,
  input  logic                      init_done,
  input  logic                      room_ok,
  input  logic                      walk_active,
  input  logic [7:0]                walk_index,

  // miss request and response
  output logic                      miss_valid,
  output logic                      miss_kind,
  output logic [SURFACE_BITS-1:0]   miss_surface,
  output logic [REL_TILE_BITS-1:0]  miss_tile,
  input  logic                      rsp_valid,
  input  logic                      rsp_error,
  input  logic [63:0]               rsp_data,

  // translated quad in cycle 5
  output logic                      quad_valid,
  output logic [QUAD_BITS-1:0]      quad_data,
  output logic [QUAD_BE_BITS-1:0]   quad_be,
  output logic [PFN_BITS-1:0]       quad_pfn,
  output logic [OFFSET_BITS-1:0]    quad_offset,

  // occupancy and events
  output logic                      stage4_valid,
  output logic                      stage4_parked,
  output logic                      stage5_valid,
  output logic                      ev_unmapped,
  output logic                      ev_fill_error
);

  // cycle 4 quad
  logic                      stage4_fresh;
  logic                      stage4_clk;
  logic [QUAD_BITS-1:0]      stage4_data;
  logic [QUAD_BE_BITS-1:0]   stage4_be;
  logic [SURFACE_BITS-1:0]   stage4_surface;
  logic [REL_TILE_BITS-1:0]  stage4_tile;
  logic [OFFSET_BITS-1:0]    stage4_offset;
  logic [7:0]                stage4_bit_high;
  logic [7:0]                stage4_bit_low;

  // miss handling
  logic                      victim_way;
  logic                      lru_pending;
  logic                      install_valid;
  logic                      install_error;
  logic                      install_clk;
  logic [63:0]               install_data;
  logic                      install_write;
  logic                      replay;
  logic                      error_drop;
  logic                      response_unused;
  logic                      retry;

  // macro access
  logic                      port_free;
  logic                      read_candidate;
  logic                      read_access;
  logic [SURFACE_BITS-1:0]   key_surface;
  logic [REL_TILE_BITS-1:2]  key_tile;
  logic                      translation_install;
  logic                      residency_install;

  // compare results
  logic                      translation_hit;
  logic                      translation_way;
  logic                      translation_mapped;
  logic [PFN_BITS-1:0]       translation_pfn;
  logic                      translation_victim;
  logic                      residency_hit;
  logic                      resident;
  logic                      unmapped;
  logic                      found;
  logic                      pass;
  logic                      miss;
  logic                      accept;
  logic                      issue;

  // cycle 5 quad
  logic                      stage5_clk;
  logic                      stage5_unmapped;
  logic                      stage5_translated;
  logic                      stage5_way;
  logic [7:0]                stage5_set;

  // macro port use
  // The walk has the port first, then an install, then the replay read of a held
  // quad. The queue head is read only when it could be issued.
  assign response_unused = fence_req || stage4_parked;
  assign install_write = install_valid && !install_error && !response_unused;
  assign error_drop = install_valid && install_error && !response_unused;
  assign port_free = !walk_active && !install_write && !replay;
  assign read_candidate = head_valid && port_free && init_done && !fence_req && room_ok
                          && (!stage4_valid || stage4_fresh || error_drop);
  assign read_access = read_candidate || replay;
  assign key_surface = (install_write || replay) ? stage4_surface : head_surface;
  assign key_tile = (install_write || replay) ? stage4_tile[17:2] : head_tile[17:2];
  assign translation_install = install_write && miss_kind == MISS_TRANSLATION;
  assign residency_install = install_write && miss_kind == MISS_RESIDENCY;

  // translation cache
  rop_lookup_translation u_translation (
    .clk(clk),
    .enable(walk_active || translation_install || read_access),
    .write_ways(walk_active ? 2'b11 : translation_install ? (victim_way ? 2'b10 : 2'b01) : 2'b00),
    .index(walk_active ? walk_index : key_tile[9:2]),
    .write_entry(walk_active ? 34'd0 : {1'b1, key_surface, key_tile[17:10], install_data[20:0]}),
    .compare_tag({stage4_surface, stage4_tile[17:10]}),
    .compare_index(stage4_tile[9:2]),
    .hit(translation_hit),
    .hit_way(translation_way),
    .mapped(translation_mapped),
    .pfn(translation_pfn),
    .victim_way(translation_victim),
    .lru_write(walk_active || translation_install || (stage5_valid && stage5_translated)),
    .lru_index(walk_active ? walk_index : translation_install ? stage4_tile[9:2] : stage5_set),
    .lru_victim(walk_active ? 1'b0 : translation_install ? !victim_way : !stage5_way)
  );

  // residency cache
  rop_lookup_residency u_residency (
    .clk(clk),
    .enable(walk_active || residency_install || read_access),
    .write(walk_active || residency_install),
    .write_line(!walk_active),
    .index(walk_active ? walk_index : key_tile[13:6]),
    .write_valid(!walk_active),
    .write_tag({key_surface, key_tile[17:14]}),
    .write_bits(install_data),
    .compare_tag({stage4_surface, stage4_tile[17:14]}),
    .compare_high(stage4_bit_high),
    .compare_low(stage4_bit_low),
    .hit(residency_hit),
    .resident(resident)
  );

  // cycle 4 decision
  // A known zero in either cache drops the quad at once, even when the other cache
  // misses, because no fill could change the outcome.
  assign unmapped = (residency_hit && !resident) || (translation_hit && !translation_mapped);
  assign found = unmapped || (residency_hit && translation_hit);
  assign pass = stage4_valid && stage4_fresh && found;
  assign miss = stage4_valid && stage4_fresh && !found;
  assign accept = !stage4_valid || pass || error_drop;
  assign issue = read_candidate && accept;
  assign pop = issue;

  // cycle 4 register
  // The gate opens whenever a read could be issued, which registers alone decide,
  // and the registers load the head's quad on issue. Issue waits for the tag compare
  // on the SRAMs' read data: as the gate's enable it missed setup at SS by 87.7 ps
  // (sign-off's slack check, run 40), since a gate is clocked ahead of its flops.
  rop_clock_gate u_stage4_gate (
    .clk(clk),
    .enable(read_candidate),
    .scan_en(scan_en),
    .gated_clk(stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    if (issue) begin
      stage4_data <= head_data;
      stage4_be <= head_be;
      stage4_surface <= head_surface;
      stage4_tile <= head_tile;
      stage4_offset <= head_offset;
      stage4_bit_high <= 8'(1) << head_tile[5:3];
      stage4_bit_low <= 8'(1) << head_tile[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage4_valid <= 1'b0;
      stage4_fresh <= 1'b0;
    end else begin
      stage4_valid <= issue || (stage4_valid && !pass && !error_drop);
      stage4_fresh <= issue || replay;
    end
  end

  // Parking. A quad that waits in cycle 4 while fence_req is high is parked, and so is
  // one that misses then, which raises no request. After the fence the parked quad is
  // read again once its last response has passed, ahead of the queue.
  assign retry = stage4_parked && !fence_req && !miss_valid && !install_valid && !walk_active;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage4_parked <= 1'b0;
    end else begin
      stage4_parked <= (stage4_parked && !retry)
                       || (fence_req && stage4_valid && !stage4_fresh && !replay);
    end
  end

  // miss request
  // A hit in cycle 5 writes its set's LRU bit only at the end of that cycle, so a
  // miss on the same set right behind it takes its victim from the hit's way.
  assign lru_pending = stage5_valid && stage5_translated && stage5_set == stage4_tile[9:2];

  always_ff @(posedge clk) begin
    if (miss) begin
      miss_kind <= residency_hit ? MISS_TRANSLATION : MISS_RESIDENCY;
      miss_surface <= stage4_surface;
      miss_tile <= stage4_tile;
      victim_way <= lru_pending ? !stage5_way : translation_victim;
    end
  end

  // The response is registered before it is installed, so the top's response wires
  // get a whole cycle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      miss_valid <= 1'b0;
      install_valid <= 1'b0;
      replay <= 1'b0;
    end else begin
      miss_valid <= (miss && !fence_req) || (miss_valid && !rsp_valid);
      install_valid <= miss_valid && rsp_valid;
      replay <= install_write || retry;
    end
  end

  rop_clock_gate u_install_gate (
    .clk(clk),
    .enable(miss_valid && rsp_valid),
    .scan_en(scan_en),
    .gated_clk(install_clk)
  );

  always_ff @(posedge install_clk) begin
    install_error <= rsp_error;
    install_data <= rsp_data;
  end

  // cycle 5 register
  // In the same way the gate opens for a fresh quad in cycle 4, and the registers
  // load it once the compare has found it.
  rop_clock_gate u_stage5_gate (
    .clk(clk),
    .enable(stage4_valid && stage4_fresh),
    .scan_en(scan_en),
    .gated_clk(stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    if (found) begin
      quad_data <= stage4_data;
      quad_be <= stage4_be;
      quad_pfn <= translation_pfn;
      quad_offset <= stage4_offset;
      stage5_unmapped <= unmapped;
      stage5_translated <= translation_hit;
      stage5_way <= translation_way;
      stage5_set <= stage4_tile[9:2];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage5_valid <= 1'b0;
      ev_unmapped <= 1'b0;
      ev_fill_error <= 1'b0;
    end else begin
      stage5_valid <= pass;
      ev_unmapped <= stage5_valid && stage5_unmapped;
      ev_fill_error <= error_drop;
    end
  end

  assign quad_valid = stage5_valid && !stage5_unmapped;

endmodule
