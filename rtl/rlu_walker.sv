// Walker lanes, one beside each node bank.
module rlu_walker
  import rlu_pkg::*;
#(
  parameter int ID_W = 4
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic [BANKS-1:0]                  bank_read,
  input  logic [BANKS-1:0][ID_W-1:0]        bank_thread,
  input  logic [BANKS-1:0][WINDOW_W-1:0]    bank_window,
  input  logic [BANKS-1:0][WORD_W-1:0]      node_word,
  output logic [BANKS-1:0]                  return_valid,
  output logic [BANKS-1:0][ID_W-1:0]        return_thread,
  output logic [BANKS-1:0]                  return_leaf,
  output logic [BANKS-1:0]                  return_error,
  output logic [BANKS-1:0][RESULT_W-1:0]    return_data
);

  for (genvar b = 0; b < BANKS; b++) begin : g_lane
    rlu_walker_lane #(
      .ID_W (ID_W)
    ) u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .bank_read     (bank_read[b]),
      .bank_thread   (bank_thread[b]),
      .bank_window   (bank_window[b]),
      .node_word     (node_word[b]),
      .return_valid  (return_valid[b]),
      .return_thread (return_thread[b]),
      .return_leaf   (return_leaf[b]),
      .return_error  (return_error[b]),
      .return_data   (return_data[b])
    );
  end

endmodule
