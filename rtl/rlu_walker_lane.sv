// One walker lane: decodes the node word read from its bank and forms the next step of the walk.
module rlu_walker_lane
  import rlu_pkg::*;
#(
  parameter int ID_W = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                bank_read,          // the bank reads for a thread this cycle (B)
  input  logic [ID_W-1:0]     bank_thread,
  input  logic [WINDOW_W-1:0] bank_window,
  input  logic [WORD_W-1:0]   node_word,          // valid in the cycle after bank_read (R)
  output logic                return_valid,
  output logic [ID_W-1:0]     return_thread,
  output logic                return_leaf,
  output logic                return_error,
  output logic [RESULT_W-1:0] return_data         // leaf result, or {stride, next address}
);

  logic                read_clk;
  logic                return_clk;
  logic                read_valid;
  logic [ID_W-1:0]     read_thread;
  logic [WINDOW_W-1:0] read_window;
  logic                leaf;
  logic [STRIDE_W-1:0] stride;
  logic [NODE_W-1:0]   base;
  logic                bad_stride;
  logic [STRIDE_W-1:0] drop;
  logic [WINDOW_W-1:0] index;
  logic [NODE_W-1:0]   next_address;

  // B TO R
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= bank_read;
    end
  end

  rlu_clock_gate u_read_gate (
    .clk_in      (clk),
    .enable      (bank_read),
    .test_enable (scan_en),
    .clk_out     (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_thread <= bank_thread;
    read_window <= bank_window;
  end

  // NODE DECODE
  assign leaf = node_word[NODE_LEAF];
  assign stride = node_word[NODE_STRIDE_LSB +: STRIDE_W];
  assign base = node_word[NODE_BASE_LSB +: NODE_W];
  assign bad_stride = (stride == 4'd0) || (stride > 4'(MAX_STRIDE));
  assign drop = 4'(WINDOW_W) - stride;
  assign index = read_window >> drop;
  assign next_address = base + index;

  // R TO U
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= read_valid;
    end
  end

  rlu_clock_gate u_return_gate (
    .clk_in      (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .clk_out     (return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_thread <= read_thread;
    return_leaf <= leaf;
    return_error <= !leaf && bad_stride;
    if (leaf) begin
      return_data <= node_word[NODE_RESULT_LSB +: RESULT_W];
    end else begin
      return_data <= {3'b000, stride, next_address};
    end
  end

endmodule
