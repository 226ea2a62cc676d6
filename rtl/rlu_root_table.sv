// Root table: the first trie node of each VRF, written from the ring.
module rlu_root_table
  import rlu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,             // ring reset in the core clock domain
  input  logic                    scan_en,
  input  logic                    write_valid,
  input  logic [ROOT_INDEX_W-1:0] write_index,
  input  logic [ROOT_W-1:0]       write_entry,
  input  logic [VRF_W-1:0]        lookup_vrf,
  output logic                    match_found,
  output logic [STRIDE_W-1:0]     match_stride,
  output logic [NODE_W-1:0]       match_base
);

  logic [ROOTS-1:0]              entry_valid;
  logic [ROOTS-1:0][VRF_W-1:0]   entry_vrf;
  logic [ROOTS-1:0][STRIDE_W-1:0] entry_stride;
  logic [ROOTS-1:0][NODE_W-1:0]  entry_base;
  logic [ROOTS-1:0]              match;
  logic [ROOTS-1:0]              match_before;
  logic [ROOTS-1:0]              first;

  // ENTRY STORAGE
  // The reset clears the valid flag and loads the rest of the entry as well, which no
  // lookup sees, so that every register of an entry loads under its gate alone.
  for (genvar i = 0; i < ROOTS; i++) begin : g_entry
    logic                entry_clk;
    logic                valid;
    logic [VRF_W-1:0]    vrf;
    logic [STRIDE_W-1:0] stride;
    logic [NODE_W-1:0]   base;

    rlu_clock_gate u_gate (
      .clk_in      (clk),
      .enable      (!rst_n || (write_valid && (write_index == ROOT_INDEX_W'(i)))),
      .test_enable (scan_en),
      .clk_out     (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else begin
        valid <= write_entry[ROOT_VALID];
      end
      vrf <= write_entry[ROOT_VRF_LSB +: VRF_W];
      stride <= write_entry[ROOT_STRIDE_LSB +: STRIDE_W];
      base <= write_entry[ROOT_BASE_LSB +: NODE_W];
    end

    assign entry_valid[i] = valid;
    assign entry_vrf[i] = vrf;
    assign entry_stride[i] = stride;
    assign entry_base[i] = base;
  end

  // LOWEST MATCHING ENTRY
  for (genvar i = 0; i < ROOTS; i++) begin : g_match
    assign match[i] = entry_valid[i] && (entry_vrf[i] == lookup_vrf);
  end

  rlu_prefix_or #(.N(ROOTS)) u_before (
    .in  (match),
    .out (match_before)
  );

  assign first = match & ~match_before;
  assign match_found = |match;

  always_comb begin
    match_stride = '0;
    match_base = '0;
    for (int i = 0; i < ROOTS; i++) begin
      match_stride = match_stride | ({STRIDE_W{first[i]}} & entry_stride[i]);
      match_base = match_base | ({NODE_W{first[i]}} & entry_base[i]);
    end
  end

endmodule
