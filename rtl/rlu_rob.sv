// Reorder buffer: results written out of order by tag, released to the result port in key order.
module rlu_rob
  import rlu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // ALLOCATION
  input  logic                   alloc,
  output logic [ROB_TAG_W-1:0]   alloc_tag,
  output logic [ROB_TAG_W:0]     alloc_pointer,
  output logic [ROB_TAG_W:0]     delivered_pointer, // results taken at the result port
  output logic                   space,            // room for two more keys

  // WRITE PORTS
  input  logic                   hit_write,
  input  logic [ROB_TAG_W-1:0]   hit_tag,
  input  logic [RESULT_W-1:0]    hit_result,
  input  logic                   done_write,
  input  logic [ROB_TAG_W-1:0]   done_tag,
  input  logic [RESULT_W-1:0]    done_result,

  // RESULT PORT
  input  logic                   res_ready,
  output logic                   res_valid,
  output logic [RESULT_W-1:0]    res_data
);

  logic [ROB_DEPTH-1:0]                entry_valid;
  logic [ROB_DEPTH-1:0][RESULT_W-1:0]  entry_result;
  logic [ROB_TAG_W-1:0]                head;
  logic                                take;
  logic [ROB_TAG_W:0]                  occupancy;
  logic [ROB_TAG_W:0]                  release_pointer;

  // POINTERS
  assign alloc_tag = alloc_pointer[ROB_TAG_W-1:0];
  assign head = release_pointer[ROB_TAG_W-1:0];
  assign occupancy = alloc_pointer - release_pointer;

  // The result waiting at the port counts too, so at most 64 results are owed.
  assign space = (occupancy + 7'(res_valid)) <= 7'(ROB_DEPTH - 2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_pointer <= '0;
    end else if (alloc) begin
      alloc_pointer <= alloc_pointer + 1'b1;
    end
  end

  // VALID FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      if (take) begin
        entry_valid[head] <= 1'b0;
      end
      if (hit_write) begin
        entry_valid[hit_tag] <= 1'b1;
      end
      if (done_write) begin
        entry_valid[done_tag] <= 1'b1;
      end
    end
  end

  // RESULT STORAGE
  for (genvar i = 0; i < ROB_DEPTH; i++) begin : g_entry
    logic                hit_here;
    logic                done_here;
    logic                entry_clk;
    logic [RESULT_W-1:0] result;

    assign hit_here = hit_write && (hit_tag == ROB_TAG_W'(i));
    assign done_here = done_write && (done_tag == ROB_TAG_W'(i));

    rlu_clock_gate u_gate (
      .clk_in      (clk),
      .enable      (hit_here || done_here),
      .test_enable (scan_en),
      .clk_out     (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (hit_here) begin
        result <= hit_result;
      end else begin
        result <= done_result;
      end
    end

    assign entry_result[i] = result;
  end

  // IN-ORDER RELEASE
  assign take = entry_valid[head] && (!res_valid || res_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_pointer <= '0;
      res_valid <= 1'b0;
    end else if (take) begin
      release_pointer <= release_pointer + 1'b1;
      res_valid <= 1'b1;
    end else if (res_ready) begin
      res_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      res_data <= entry_result[head];
    end
  end

  // DELIVERY COUNT
  // A result counts as delivered only at the port handshake, not when it moves into res_data,
  // so the sweeper never retires or ends a flush with an older result still held there.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delivered_pointer <= '0;
    end else if (res_valid && res_ready) begin
      delivered_pointer <= delivered_pointer + 1'b1;
    end
  end

endmodule
