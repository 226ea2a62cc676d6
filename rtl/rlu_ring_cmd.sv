// Ring command and acknowledge queues across the clocks, and in-order command execution.
module rlu_ring_cmd
  import rlu_pkg::*;
(
  // RING CLOCK SIDE
  input  logic                    ring_clk,
  input  logic                    ring_rst_n,
  input  logic                    cmd_push,
  input  logic [CMD_W-1:0]        cmd_word,
  output logic                    cmd_full,
  output logic                    ack_valid,
  output logic [ACK_W-1:0]        ack_word,
  input  logic                    ack_pop,

  // CORE CLOCK SIDE
  input  logic                    clk,
  input  logic                    core_rst_n,
  input  logic                    ring_rst_core_n,
  input  logic                    scan_en,
  input  logic                    cmd_hold,         // ring reset flush under way

  output logic                    node_wr_valid,
  output logic [NODE_W-1:0]       node_wr_addr,
  output logic [WORD_W-1:0]       node_wr_data,
  input  logic                    node_wr_ready,

  output logic                    root_wr_valid,
  output logic [ROOT_INDEX_W-1:0] root_wr_index,
  output logic [ROOT_W-1:0]       root_wr_entry,

  output logic                    inv_valid,
  output logic [VRF_W-1:0]        inv_vrf,
  output logic [LENGTH_W-1:0]     inv_len,
  output logic [ADDR_W-1:0]       inv_prefix,
  output logic [RING_TAG_W-1:0]   inv_tag,
  output logic                    inv_silent,
  input  logic                    inv_ready,

  input  logic                    retire_valid,
  input  logic [RING_TAG_W-1:0]   retire_tag,
  output logic                    retire_ready
);

  logic                  head_empty;
  logic [CMD_W-1:0]      head;
  logic                  pop;

  logic                  load;
  logic                  cmd_clk;
  logic [CMD_W-1:0]      cmd;              // command in execution
  logic                  busy;
  logic                  silent;           // caught by a ring reset

  logic [1:0]            op;
  logic [RING_TAG_W-1:0] tag;
  logic [NODE_W-1:0]     addr;
  logic [WORD_W-1:0]     data;
  logic                  is_node;
  logic                  is_root;
  logic                  is_inv;
  logic                  root_bad;
  logic                  inv_bad;
  logic                  reject;
  logic                  needs_ack;
  logic                  silent_now;
  logic                  active;
  logic                  complete;

  logic                  cmd_ack;
  logic [ACK_W-1:0]      cmd_ack_word;
  logic                  ack_push;
  logic [ACK_W-1:0]      ack_push_word;
  logic                  ack_full;
  logic                  ack_empty;

  // COMMAND QUEUE
  rlu_async_fifo #(
    .WIDTH        (CMD_W),
    .DEPTH_W      (3),
    .WRITE_SLOWER (1'b1)
  ) u_cmd_fifo (
    .scan_en  (scan_en),
    .wr_clk   (ring_clk),
    .wr_rst_n (ring_rst_n),
    .wr_en    (cmd_push),
    .wr_data  (cmd_word),
    .wr_full  (cmd_full),
    .rd_clk   (clk),
    .rd_rst_n (ring_rst_core_n),
    .rd_en    (pop),
    .rd_data  (head),
    .rd_empty (head_empty)
  );

  // COMMAND REGISTER
  assign load = core_rst_n & ring_rst_core_n & ~cmd_hold & ~busy & ~head_empty;

  rlu_clock_gate u_cmd_gate (
    .clk_in      (clk),
    .enable      (load),
    .test_enable (scan_en),
    .clk_out     (cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    cmd <= head;
  end

  // The head stays in the queue until its command completes, so a command cut
  // short by a core reset is loaded again. A command caught by a ring reset no
  // longer has a queue entry and finishes silently.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
      silent <= 1'b0;
    end else begin
      busy <= load | (busy & ~complete);
      silent <= ~load & (silent | ~ring_rst_core_n);
    end
  end

  // DECODE AND CHECKS
  assign op = cmd[RING_OP_LSB +: 2];
  assign tag = cmd[RING_TAG_LSB +: RING_TAG_W];
  assign addr = cmd[RING_ADDR_LSB +: NODE_W];
  assign data = cmd[RING_DATA_LSB +: WORD_W];

  assign is_node = op == OP_WRITE_NODE;
  assign is_root = op == OP_WRITE_ROOT;
  assign is_inv = op == OP_INVALIDATE;
  assign root_bad = |addr[NODE_W-1:ROOT_INDEX_W];
  assign inv_bad = data[INV_LEN_LSB +: LENGTH_W] > LENGTH_W'(ADDR_W);
  assign reject = (is_root & root_bad) | (is_inv & inv_bad);
  assign needs_ack = ~is_inv | inv_bad;

  assign silent_now = silent | ~ring_rst_core_n;
  assign active = busy & core_rst_n;

  // EXECUTION
  // Requests are gated by the core reset, so that nothing is handed over on the edge where the
  // reset clears the command register.
  // A command that acknowledges waits while the acknowledge queue is full.
  assign node_wr_valid = active & is_node & ~ack_full;
  assign node_wr_addr = addr;
  assign node_wr_data = data;

  // The ring reset clears the root table, so a silent root write is dropped.
  assign root_wr_valid = active & is_root & ~root_bad & ~silent_now & ~ack_full;
  assign root_wr_index = addr[ROOT_INDEX_W-1:0];
  assign root_wr_entry = data[ROOT_W-1:0];

  assign inv_valid = active & is_inv & ~inv_bad;
  assign inv_vrf = data[INV_VRF_LSB +: VRF_W];
  assign inv_len = data[INV_LEN_LSB +: LENGTH_W];
  assign inv_prefix = data[INV_PREFIX_LSB +: ADDR_W];
  assign inv_tag = tag;
  assign inv_silent = silent_now;

  always_comb begin
    if (is_inv & ~inv_bad) begin
      complete = active & inv_ready;
    end else if (is_node) begin
      complete = active & ~ack_full & node_wr_ready;
    end else begin
      complete = active & ~ack_full;
    end
  end

  assign pop = complete & ~silent_now;

  // ACKNOWLEDGES
  // A command acknowledge and a retirement never meet, because retirements
  // wait while a command that acknowledges is in execution.
  assign cmd_ack = complete & ~silent_now & needs_ack;
  assign cmd_ack_word = {op, tag, reject ? STATUS_REJECTED : STATUS_DONE};

  assign retire_ready = ring_rst_core_n & ~ack_full & ~(busy & needs_ack);

  assign ack_push = cmd_ack | (retire_valid & retire_ready);
  assign ack_push_word = cmd_ack ? cmd_ack_word : {OP_INVALIDATE, retire_tag, STATUS_DONE};

  rlu_async_fifo #(
    .WIDTH        (ACK_W),
    .DEPTH_W      (3),
    .WRITE_SLOWER (1'b0)
  ) u_ack_fifo (
    .scan_en  (scan_en),
    .wr_clk   (clk),
    .wr_rst_n (ring_rst_core_n),
    .wr_en    (ack_push),
    .wr_data  (ack_push_word),
    .wr_full  (ack_full),
    .rd_clk   (ring_clk),
    .rd_rst_n (ring_rst_n),
    .rd_en    (ack_pop),
    .rd_data  (ack_word),
    .rd_empty (ack_empty)
  );

  assign ack_valid = ~ack_empty;

  // CHECKS
  no_poll_in_queue : assert property (@(posedge clk) disable iff (!core_rst_n)
    busy |-> op != OP_POLL);

  no_ack_overflow : assert property (@(posedge clk) disable iff (!ring_rst_core_n)
    ack_push |-> ~ack_full);

  pop_has_head : assert property (@(posedge clk) disable iff (!ring_rst_core_n)
    pop |-> ~head_empty);

endmodule
