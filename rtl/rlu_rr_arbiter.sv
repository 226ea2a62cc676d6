// Round-robin arbiter with a one-hot grant and a log-depth priority search.
module rlu_rr_arbiter #(
  parameter int N = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [N-1:0] request,
  input  logic         advance,              // the grant was used this cycle
  output logic [N-1:0] grant
);

  logic [N-1:0] priority_mask;               // requesters above the last grant
  logic [N-1:0] masked;
  logic [N-1:0] masked_before;
  logic [N-1:0] all_before;
  logic [N-1:0] masked_grant;
  logic [N-1:0] all_grant;
  logic [N-1:0] grant_before;
  logic         pointer_clk;

  assign masked = request & priority_mask;

  // PREFIX OR BELOW EACH BIT
  rlu_prefix_or #(.N(N)) u_masked_before (
    .in  (masked),
    .out (masked_before)
  );

  rlu_prefix_or #(.N(N)) u_all_before (
    .in  (request),
    .out (all_before)
  );

  assign masked_grant = masked & ~masked_before;
  assign all_grant = request & ~all_before;
  assign grant = (|masked) ? masked_grant : all_grant;

  // POINTER UPDATE
  rlu_prefix_or #(.N(N)) u_grant_before (
    .in  (grant),
    .out (grant_before)
  );

  rlu_clock_gate u_pointer_gate (
    .clk_in      (clk),
    .enable      (!rst_n || (advance && (|request))),
    .test_enable (scan_en),
    .clk_out     (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (!rst_n) begin
      priority_mask <= '0;
    end else begin
      priority_mask <= grant_before;
    end
  end

endmodule
