// Dual-clock FIFO with Gray-coded pointers and registered full and empty flags.
module rlu_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH_W = 3,
  parameter bit WRITE_SLOWER = 1'b0        // write clock slower than read clock
) (
  input  logic             scan_en,

  // WRITE SIDE
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,

  // READ SIDE
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty
);

  localparam int DEPTH = 1 << DEPTH_W;
  localparam int PTR_W = DEPTH_W + 1;

  logic [WIDTH-1:0] mem [DEPTH];

  logic [PTR_W-1:0] wr_bin;
  logic [PTR_W-1:0] wr_gray;
  logic [PTR_W-1:0] wr_bin_next;
  logic [PTR_W-1:0] wr_gray_next;
  logic             wr_pointer_clk;
  logic [PTR_W-1:0] rd_gray_at_wr;         // read pointer in the write clock
  logic [PTR_W-1:0] full_match;
  logic             wr_accept;

  logic [PTR_W-1:0] rd_bin;
  logic [PTR_W-1:0] rd_gray;
  logic [PTR_W-1:0] rd_bin_next;
  logic [PTR_W-1:0] rd_gray_next;
  logic             rd_pointer_clk;
  logic [PTR_W-1:0] wr_gray_at_rd;         // write pointer in the read clock
  logic             rd_accept;

  // WRITE POINTER AND FULL FLAG
  assign wr_accept = wr_en & ~wr_full;
  assign wr_bin_next = wr_bin + PTR_W'(wr_accept);
  assign wr_gray_next = (wr_bin_next >> 1) ^ wr_bin_next;
  assign full_match = {~rd_gray_at_wr[PTR_W-1 -: 2], rd_gray_at_wr[PTR_W-3:0]};

  rlu_clock_gate u_wr_pointer_gate (
    .clk_in      (wr_clk),
    .enable      (!wr_rst_n || wr_accept),
    .test_enable (scan_en),
    .clk_out     (wr_pointer_clk)
  );

  always_ff @(posedge wr_pointer_clk) begin
    if (!wr_rst_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else begin
      wr_bin <= wr_bin + 1'b1;
      wr_gray <= wr_gray_next;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_full <= 1'b0;
    end else begin
      wr_full <= wr_gray_next == full_match;
    end
  end

  // STORAGE
  // Each word is a register of its own, behind its own gate. The read side's timing
  // exceptions name these words.
  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    logic             word_clk;
    logic [WIDTH-1:0] word;

    rlu_clock_gate u_gate (
      .clk_in      (wr_clk),
      .enable      (wr_accept && (wr_bin[DEPTH_W-1:0] == DEPTH_W'(i))),
      .test_enable (scan_en),
      .clk_out     (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= wr_data;
    end

    assign mem[i] = word;
  end

  // The read side reads the storage directly. An entry is read only after its
  // write pointer has passed the synchronizer, so it has been stable for two read cycles.
  assign rd_data = mem[rd_bin[DEPTH_W-1:0]];

  // READ POINTER AND EMPTY FLAG
  assign rd_accept = rd_en & ~rd_empty;
  assign rd_bin_next = rd_bin + PTR_W'(rd_accept);
  assign rd_gray_next = (rd_bin_next >> 1) ^ rd_bin_next;

  rlu_clock_gate u_rd_pointer_gate (
    .clk_in      (rd_clk),
    .enable      (!rd_rst_n || rd_accept),
    .test_enable (scan_en),
    .clk_out     (rd_pointer_clk)
  );

  always_ff @(posedge rd_pointer_clk) begin
    if (!rd_rst_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else begin
      rd_bin <= rd_bin + 1'b1;
      rd_gray <= rd_gray_next;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_empty <= 1'b1;
    end else begin
      rd_empty <= rd_gray_next == wr_gray_at_rd;
    end
  end

  // POINTER SYNCHRONIZERS
  rlu_sync #(
    .WIDTH (PTR_W)
  ) u_rd_gray_sync (
    .clk (wr_clk),
    .d   (rd_gray),
    .q   (rd_gray_at_wr)
  );

  rlu_sync #(
    .WIDTH (PTR_W)
  ) u_wr_gray_sync (
    .clk (rd_clk),
    .d   (wr_gray),
    .q   (wr_gray_at_rd)
  );

  // POINTER CHECKS
  function automatic logic [PTR_W-1:0] gray_to_bin(input logic [PTR_W-1:0] gray);
    logic [PTR_W-1:0] bin;
    for (int i = 0; i < PTR_W; i++) begin
      bin[i] = ^(gray >> i);
    end
    return bin;
  endfunction

  // Each check waits a few edges after its side leaves reset, so that
  // synchronizer stages from a random power-up state are never judged.
  wr_gray_step : assert property (@(posedge wr_clk)
    wr_rst_n && $past(wr_rst_n) |-> $onehot0(wr_gray ^ $past(wr_gray)));

  rd_gray_step : assert property (@(posedge rd_clk)
    rd_rst_n && $past(rd_rst_n) |-> $onehot0(rd_gray ^ $past(rd_gray)));

  // Occupancy seen from either side never exceeds the depth, whatever the clock ratio.
  wr_side_depth : assert property (@(posedge wr_clk)
    wr_rst_n && $past(wr_rst_n, 3) && $past(rd_rst_n, 3) |-> PTR_W'(wr_bin - gray_to_bin(rd_gray_at_wr)) <= PTR_W'(DEPTH));

  rd_side_depth : assert property (@(posedge rd_clk)
    rd_rst_n && $past(rd_rst_n, 3) && $past(wr_rst_n, 3) |-> PTR_W'(gray_to_bin(wr_gray_at_rd) - rd_bin) <= PTR_W'(DEPTH));

  // A pointer crossing into the faster clock changes at most once between two of
  // its samples, so its synchronized copy moves by at most one bit a cycle.
  if (WRITE_SLOWER) begin : g_wr_slower
    wr_gray_sync_step : assert property (@(posedge rd_clk)
      rd_rst_n && $past(rd_rst_n, 3) |-> $onehot0(wr_gray_at_rd ^ $past(wr_gray_at_rd)));
  end else begin : g_rd_slower
    rd_gray_sync_step : assert property (@(posedge wr_clk)
      wr_rst_n && $past(wr_rst_n, 3) |-> $onehot0(rd_gray_at_wr ^ $past(rd_gray_at_wr)));
  end

endmodule
