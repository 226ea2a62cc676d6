// Reset synchronizer: asserted asynchronously into two flops and passed on through two plain
// flops, so that the rest of the clock domain sees the reset change on a clock edge both when it
// asserts and when it releases.
module rlu_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  logic stage;     // first stage, may go metastable on release
  logic released;  // falls with rst_async_n, rises two edges after it
  logic settle;    // first plain stage, may go metastable when released falls

  // These two flops are the only ones of a synchronizer with an asynchronous reset.
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      stage <= 1'b0;
      released <= 1'b0;
    end else begin
      stage <= 1'b1;
      released <= stage;
    end
  end

  // The assertion reaches the synchronous resets and the port gates through two edges as well,
  // so no flop of the domain sees it fall between edges.
  always_ff @(posedge clk) begin
    settle <= released;
    rst_sync_n <= settle;
  end

endmodule
