// The thread unit beside a copy that carries one mutant, both on the same inputs.
module rlu_threads_pair
  import rlu_pkg::*;
#(
  parameter int THREADS = THREADS_DEFAULT,
  parameter int ID_W = $clog2(THREADS),
  parameter int LEVEL_THREAD = -1,              // thread whose level count the copy reads through LEVEL_MASK
  parameter int LEVEL_MASK = 0
) (
  (* gclk *) input logic                    formal_clock,
  input  logic                              rst_n,
  input  logic                              miss_valid,
  input  logic [KEY_W-1:0]                  miss_key,
  input  logic [ROB_TAG_W-1:0]              miss_tag,
  input  logic [GEN_W-1:0]                  miss_gen,
  input  logic [1:0]                        miss_way,
  input  logic [NODE_W-1:0]                 miss_address,
  input  logic [STRIDE_W-1:0]               miss_stride,
  input  logic [THREADS-1:0]                thread_grant,
  input  logic [BANKS-1:0]                  return_valid,
  input  logic [BANKS-1:0][ID_W-1:0]        return_thread,
  input  logic [BANKS-1:0]                  return_leaf,
  input  logic [BANKS-1:0]                  return_error,
  input  logic [BANKS-1:0][RESULT_W-1:0]    return_data,
  input  logic [GEN_W-1:0]                  generation
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] READY = 2'd1;
  localparam logic [1:0] WAIT = 2'd2;
  localparam logic [1:0] DONE = 2'd3;

  // CLOCK
  logic clk;

  always @(posedge formal_clock)
    clk <= !clk;

  // OUTPUTS OF BOTH COPIES
  typedef struct packed {
    logic                              miss_pop;
    logic [THREADS-1:0]                thread_ready;
    logic [THREADS-1:0][NODE_W-1:0]    thread_address;
    logic [THREADS-1:0][WINDOW_W-1:0]  thread_window;
    logic                              done_write;
    logic [ROB_TAG_W-1:0]              done_tag;
    logic [RESULT_W-1:0]               done_result;
    logic                              fill_valid;
    logic [KEY_W-1:0]                  fill_key;
    logic [RESULT_W-1:0]               fill_result;
    logic [1:0]                        fill_way;
    logic [SET_W-1:0]                  fill_set;
  } outputs_t;

  outputs_t golden;
  outputs_t mutant;

  rlu_threads #(.THREADS(THREADS)) u_golden (
    .clk, .rst_n, .scan_en (1'b0),
    .miss_valid, .miss_key, .miss_tag, .miss_gen, .miss_way, .miss_address, .miss_stride,
    .miss_pop (golden.miss_pop),
    .thread_ready (golden.thread_ready), .thread_address (golden.thread_address),
    .thread_window (golden.thread_window), .thread_grant,
    .return_valid, .return_thread, .return_leaf, .return_error, .return_data,
    .generation,
    .done_write (golden.done_write), .done_tag (golden.done_tag), .done_result (golden.done_result),
    .fill_valid (golden.fill_valid), .fill_key (golden.fill_key), .fill_result (golden.fill_result),
    .fill_way (golden.fill_way), .fill_set (golden.fill_set)
  );

  rlu_threads_mutant #(.THREADS(THREADS)) u_mutant (
    .clk, .rst_n, .scan_en (1'b0),
    .miss_valid, .miss_key, .miss_tag, .miss_gen, .miss_way, .miss_address, .miss_stride,
    .miss_pop (mutant.miss_pop),
    .thread_ready (mutant.thread_ready), .thread_address (mutant.thread_address),
    .thread_window (mutant.thread_window), .thread_grant,
    .return_valid, .return_thread, .return_leaf, .return_error, .return_data,
    .generation,
    .done_write (mutant.done_write), .done_tag (mutant.done_tag), .done_result (mutant.done_result),
    .fill_valid (mutant.fill_valid), .fill_key (mutant.fill_key), .fill_result (mutant.fill_result),
    .fill_way (mutant.fill_way), .fill_set (mutant.fill_set)
  );

  // The copy's level count after the same number of node reads: it loads 1 and then adds 1 to
  // the value that it reads, which is the stored one with LEVEL_MASK inverted.
  function automatic logic [LEVEL_W-1:0] mutant_level(input logic [LEVEL_W-1:0] level);
    logic [LEVEL_W-1:0] stored;
    stored = LEVEL_W'(1);
    for (int read = 1; read < MAX_LEVELS; read++)
      if (read < level)
        stored = (stored ^ LEVEL_W'(LEVEL_MASK)) + 1'b1;
    return stored;
  endfunction

  // CLAIM
  always_comb
    outputs_agree: assert (golden == mutant);

  // STATE BEHIND THE CLAIM
  // Every register pair agrees but the mutant's own, and the golden unit keeps two invariants of
  // its own: a walk in flight has read 1 to 8 nodes, and a done thread without a leaf holds the
  // walk error as its result.
  for (genvar t = 0; t < THREADS; t++) begin : g_thread
    always_comb begin
      assert (u_golden.state[t] == u_mutant.state[t]);
      assert (u_golden.g_thread[t].key == u_mutant.g_thread[t].key);
      assert (u_golden.g_thread[t].rest == u_mutant.g_thread[t].rest);
      assert (u_golden.g_thread[t].address == u_mutant.g_thread[t].address);
      assert (u_golden.g_thread[t].room == u_mutant.g_thread[t].room);
      assert (u_golden.g_thread[t].tag == u_mutant.g_thread[t].tag);
      assert (u_golden.g_thread[t].gen == u_mutant.g_thread[t].gen);
      assert (u_golden.g_thread[t].way == u_mutant.g_thread[t].way);
      assert (u_golden.g_thread[t].result == u_mutant.g_thread[t].result);
      assert (u_golden.g_thread[t].result_leaf == u_mutant.g_thread[t].result_leaf);
      if (t != LEVEL_THREAD)
        assert (u_golden.g_thread[t].level == u_mutant.g_thread[t].level);
      else if (u_golden.state[t] != IDLE)
        assert (u_mutant.g_thread[t].level == mutant_level(u_golden.g_thread[t].level));
      if (u_golden.state[t] == READY || u_golden.state[t] == WAIT)
        assert (u_golden.g_thread[t].level >= LEVEL_W'(1) && u_golden.g_thread[t].level <= LEVEL_W'(MAX_LEVELS));
      if (u_golden.state[t] == DONE)
        assert (u_golden.g_thread[t].result_leaf || u_golden.g_thread[t].result == RESULT_BAD_WALK);
    end
  end

  always_comb begin
    assert (u_golden.done_valid == u_mutant.done_valid);
    assert (u_golden.done_gen == u_mutant.done_gen);
    assert (u_golden.done_leaf == u_mutant.done_leaf);
    assert (u_golden.u_done_arbiter.priority_mask == u_mutant.u_done_arbiter.priority_mask);
    if (u_golden.done_valid && !u_golden.done_leaf)
      assert (u_golden.done_result == RESULT_BAD_WALK);
  end

endmodule
