// Ring stop that takes, passes and answers ring words in the ring clock domain.
module rlu_ring_stop
  import rlu_pkg::*;
(
  input  logic              ring_clk,
  input  logic              ring_rst_n,
  input  logic              scan_en,
  input  logic              ring_in_valid,
  input  logic [RING_W-1:0] ring_in_data,
  output logic              ring_out_valid,
  output logic [RING_W-1:0] ring_out_data,
  output logic              cmd_push,
  output logic [CMD_W-1:0]  cmd_word,
  input  logic              cmd_full,
  input  logic              ack_valid,
  input  logic [ACK_W-1:0]  ack_word,
  output logic              ack_pop
);

  logic                  in_resp;
  logic [2:0]            in_hop;
  logic [1:0]            in_op;
  logic [RING_TAG_W-1:0] in_tag;
  logic                  addressed;        // command with hop 0, ends here
  logic                  take;
  logic                  poll;
  logic                  slot_free;

  logic [2:0]            pass_hop;
  logic [RING_W-1:0]     pass_word;

  logic                  reply;
  logic [1:0]            reply_op;
  logic [RING_TAG_W-1:0] reply_tag;
  logic [1:0]            reply_status;
  logic [RING_W-1:0]     reply_word;

  logic                  out_valid_next;
  logic [RING_W-1:0]     out_word_next;
  logic                  out_valid_q;
  logic                  out_data_clk;

  // HOP DECODE
  assign in_resp = ring_in_data[RING_RESP];
  assign in_hop = ring_in_data[RING_HOP_LSB +: 3];
  assign in_op = ring_in_data[RING_OP_LSB +: 2];
  assign in_tag = ring_in_data[RING_TAG_LSB +: RING_TAG_W];

  assign addressed = ring_in_valid & ~in_resp & (in_hop == 3'd0);
  assign poll = addressed & (in_op == OP_POLL);
  assign take = addressed & (in_op != OP_POLL);
  assign slot_free = ~ring_in_valid | addressed;

  // COMMAND PUSH
  // A command that finds the queue full is dropped. The controller's credit of
  // 8 commands per slice keeps this from happening.
  assign cmd_push = ring_rst_n & take & ~cmd_full;
  assign cmd_word = ring_in_data[CMD_W-1:0];

  // PASSING WORDS
  always_comb begin
    if (in_resp) begin
      pass_hop = (in_hop == 3'd7) ? 3'd7 : in_hop + 3'd1;
    end else begin
      pass_hop = in_hop - 3'd1;
    end
  end

  assign pass_word = {in_resp, pass_hop, ring_in_data[CMD_W-1:0]};

  // ACKNOWLEDGE INSERTION AND POLL ANSWER
  assign ack_pop = ring_rst_n & slot_free & ack_valid;
  assign reply = (slot_free & ack_valid) | poll;

  assign reply_op = ack_valid ? ack_word[ACK_W-1 -: 2] : OP_POLL;
  assign reply_tag = ack_valid ? ack_word[2 +: RING_TAG_W] : in_tag;
  assign reply_status = ack_valid ? ack_word[1:0] : STATUS_EMPTY;

  assign reply_word = {1'b1, 3'd0, reply_op, reply_tag, {NODE_W{1'b0}}, {(WORD_W-2){1'b0}}, reply_status};

  // OUTPUT REGISTER
  assign out_valid_next = reply | (ring_in_valid & ~addressed);
  assign out_word_next = reply ? reply_word : pass_word;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= out_valid_next;
    end
  end

  // The data register holds its last word in an empty slot.
  rlu_clock_gate u_out_data_gate (
    .clk_in      (ring_clk),
    .enable      (out_valid_next),
    .test_enable (scan_en),
    .clk_out     (out_data_clk)
  );

  always_ff @(posedge out_data_clk) begin
    ring_out_data <= out_word_next;
  end

  // Gate the valid with the synchronized reset, so that no word leaves from the cycle in which
  // the ring stop's reset starts.
  assign ring_out_valid = out_valid_q & ring_rst_n;

endmodule
