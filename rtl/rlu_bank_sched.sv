// Bank scheduler: one round-robin arbiter per node bank and the thread-to-bank request crossbar.
module rlu_bank_sched
  import rlu_pkg::*;
#(
  parameter int THREADS = THREADS_DEFAULT,
  parameter int ID_W = $clog2(THREADS)
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // THREAD REQUESTS
  input  logic [THREADS-1:0]                thread_ready,
  input  logic [THREADS-1:0][NODE_W-1:0]    thread_address,
  input  logic [THREADS-1:0][WINDOW_W-1:0]  thread_window,
  output logic [THREADS-1:0]                thread_grant,

  // RING NODE WRITES
  input  logic                              node_wr_valid,
  input  logic [NODE_W-1:0]                 node_wr_addr,
  input  logic [WORD_W-1:0]                 node_wr_data,
  output logic                              node_wr_ready,

  // BANK REQUEST REGISTERS
  output logic [BANKS-1:0]                  bank_enable,
  output logic [BANKS-1:0]                  bank_write,
  output logic [BANKS-1:0][ROW_W-1:0]       bank_row,
  output logic [WORD_W-1:0]                 bank_word,
  output logic [BANKS-1:0]                  bank_read,
  output logic [BANKS-1:0][ID_W-1:0]        bank_thread,
  output logic [BANKS-1:0][WINDOW_W-1:0]    bank_window
);

  logic [BANKS-1:0][THREADS-1:0] request;
  logic [BANKS-1:0][THREADS-1:0] grant;
  logic [BANKS-1:0]              ring_write;
  logic [BANKS-1:0][THREADS-1:0] grant_by_thread;
  logic                          word_clk;

  // Ring writes take their bank in S ahead of every thread, so a held request is always taken.
  assign node_wr_ready = 1'b1;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [ROW_W-1:0]    row_select;
    logic [WINDOW_W-1:0] window_select;
    logic [ID_W-1:0]     thread_select;
    logic                row_clk;
    logic                thread_clk;
    logic [ROW_W-1:0]    row;
    logic [ID_W-1:0]     thread;
    logic [WINDOW_W-1:0] window;

    // REQUESTS FOR THIS BANK
    for (genvar t = 0; t < THREADS; t++) begin : g_request
      assign request[b][t] = thread_ready[t] && (thread_address[t][BANK_W-1:0] == BANK_W'(b));
    end

    assign ring_write[b] = node_wr_valid && (node_wr_addr[BANK_W-1:0] == BANK_W'(b));

    rlu_rr_arbiter #(
      .N (THREADS)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .request (request[b]),
      .advance (!ring_write[b]),
      .grant   (grant[b])
    );

    // CROSSBAR
    always_comb begin
      row_select = '0;
      window_select = '0;
      thread_select = '0;
      for (int t = 0; t < THREADS; t++) begin
        row_select = row_select | ({ROW_W{grant[b][t]}} & thread_address[t][NODE_W-1:BANK_W]);
        window_select = window_select | ({WINDOW_W{grant[b][t]}} & thread_window[t]);
        thread_select = thread_select | ({ID_W{grant[b][t]}} & ID_W'(t));
      end
    end

    // S TO B
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_enable[b] <= 1'b0;
        bank_write[b] <= 1'b0;
        bank_read[b] <= 1'b0;
      end else begin
        bank_enable[b] <= ring_write[b] || (|request[b]);
        bank_write[b] <= ring_write[b];
        bank_read[b] <= !ring_write[b] && (|request[b]);
      end
    end

    rlu_clock_gate u_row_gate (
      .clk_in      (clk),
      .enable      (ring_write[b] || (|request[b])),
      .test_enable (scan_en),
      .clk_out     (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row <= ring_write[b] ? node_wr_addr[NODE_W-1:BANK_W] : row_select;
    end

    rlu_clock_gate u_thread_gate (
      .clk_in      (clk),
      .enable      (!ring_write[b] && (|request[b])),
      .test_enable (scan_en),
      .clk_out     (thread_clk)
    );

    always_ff @(posedge thread_clk) begin
      thread <= thread_select;
      window <= window_select;
    end

    assign bank_row[b] = row;
    assign bank_thread[b] = thread;
    assign bank_window[b] = window;

    for (genvar t = 0; t < THREADS; t++) begin : g_turn
      assign grant_by_thread[b][t] = grant[b][t] && !ring_write[b];
    end
  end

  // GRANTS BACK TO THE THREADS
  always_comb begin
    thread_grant = '0;
    for (int b = 0; b < BANKS; b++) begin
      thread_grant = thread_grant | grant_by_thread[b];
    end
  end

  // RING WRITE DATA
  rlu_clock_gate u_word_gate (
    .clk_in      (clk),
    .enable      (node_wr_valid),
    .test_enable (scan_en),
    .clk_out     (word_clk)
  );

  always_ff @(posedge word_clk) begin
    bank_word <= node_wr_data;
  end

endmodule
