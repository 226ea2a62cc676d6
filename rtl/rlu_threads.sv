// Thread contexts that walk the trie for cache misses, with their completion and cache fill.
module rlu_threads
  import rlu_pkg::*;
#(
  parameter int THREADS = THREADS_DEFAULT,
  parameter int ID_W = $clog2(THREADS)
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // MISS QUEUE HEAD
  input  logic                              miss_valid,
  input  logic [KEY_W-1:0]                  miss_key,
  input  logic [ROB_TAG_W-1:0]              miss_tag,
  input  logic [GEN_W-1:0]                  miss_gen,
  input  logic [1:0]                        miss_way,
  input  logic [NODE_W-1:0]                 miss_address,
  input  logic [STRIDE_W-1:0]               miss_stride,
  output logic                              miss_pop,

  // BANK REQUESTS
  output logic [THREADS-1:0]                thread_ready,
  output logic [THREADS-1:0][NODE_W-1:0]    thread_address,
  output logic [THREADS-1:0][WINDOW_W-1:0]  thread_window,
  input  logic [THREADS-1:0]                thread_grant,

  // WALKER RETURNS
  input  logic [BANKS-1:0]                  return_valid,
  input  logic [BANKS-1:0][ID_W-1:0]        return_thread,
  input  logic [BANKS-1:0]                  return_leaf,
  input  logic [BANKS-1:0]                  return_error,
  input  logic [BANKS-1:0][RESULT_W-1:0]    return_data,

  // COMPLETION
  input  logic [GEN_W-1:0]                  generation,
  output logic                              done_write,
  output logic [ROB_TAG_W-1:0]              done_tag,
  output logic [RESULT_W-1:0]               done_result,
  output logic                              fill_valid,
  output logic [KEY_W-1:0]                  fill_key,
  output logic [RESULT_W-1:0]               fill_result,
  output logic [1:0]                        fill_way,
  output logic [SET_W-1:0]                  fill_set
);

  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    READY = 2'd1,
    WAIT  = 2'd2,
    DONE  = 2'd3
  } thread_state_t;

  thread_state_t [THREADS-1:0]            state;
  logic [THREADS-1:0]                     idle;
  logic [THREADS-1:0]                     idle_before;
  logic [THREADS-1:0]                     load;
  logic [THREADS-1:0]                     done;
  logic [THREADS-1:0]                     done_grant;
  logic [ADDR_W-1:0]                      head_rest;

  // CONTEXT FIELDS SEEN BY THE COMPLETION ARBITER
  logic [THREADS-1:0][KEY_W-1:0]          context_key;
  logic [THREADS-1:0][ROB_TAG_W-1:0]      context_tag;
  logic [THREADS-1:0][GEN_W-1:0]          context_gen;
  logic [THREADS-1:0][1:0]                context_way;
  logic [THREADS-1:0][RESULT_W-1:0]       context_result;
  logic [THREADS-1:0]                     context_leaf;

  // ALLOCATION FROM THE MISS QUEUE
  for (genvar t = 0; t < THREADS; t++) begin : g_idle
    assign idle[t] = state[t] == IDLE;
  end

  rlu_prefix_or #(.N(THREADS)) u_idle_before (
    .in  (idle),
    .out (idle_before)
  );

  assign load = (miss_valid ? idle : '0) & ~idle_before;
  assign miss_pop = miss_valid && (|idle);
  assign head_rest = miss_key[ADDR_W-1:0] << miss_stride;

  // THREAD CONTEXTS
  for (genvar t = 0; t < THREADS; t++) begin : g_thread
    logic                identity_clk;
    logic                walk_clk;
    logic                result_clk;
    logic                step;
    logic                finish;
    logic [KEY_W-1:0]    key;
    logic [ADDR_W-1:0]   rest;             // key address bits not yet used, MSB first
    logic [NODE_W-1:0]   address;
    logic [POS_W-1:0]    room;             // key address bits left, 32 minus the position
    logic [LEVEL_W-1:0]  level;
    logic [ROB_TAG_W-1:0] tag;
    logic [GEN_W-1:0]    gen;
    logic [1:0]          way;
    logic [RESULT_W-1:0] result;
    logic                result_leaf;
    logic [BANK_W-1:0]   bank;
    logic                back;
    logic                leaf;
    logic [STRIDE_W-1:0] stride;
    logic [NODE_W-1:0]   next_address;
    logic                stop;

    assign bank = address[BANK_W-1:0];
    assign back = (state[t] == WAIT) && return_valid[bank] && (return_thread[bank] == ID_W'(t));
    assign leaf = return_leaf[bank];
    assign stride = return_data[bank][NODE_W +: STRIDE_W];
    assign next_address = return_data[bank][NODE_W-1:0];
    assign stop = return_error[bank] || (POS_W'(stride) > room) || (level == LEVEL_W'(MAX_LEVELS));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[t] <= IDLE;
      end else begin
        case (state[t])
          IDLE: begin
            if (load[t]) begin
              state[t] <= READY;
            end
          end
          READY: begin
            if (thread_grant[t]) begin
              state[t] <= WAIT;
            end
          end
          WAIT: begin
            if (back) begin
              state[t] <= (leaf || stop) ? DONE : READY;
            end
          end
          default: begin
            if (done_grant[t]) begin
              state[t] <= IDLE;
            end
          end
        endcase
      end
    end

    assign step = back && !leaf && !stop;
    assign finish = back && (leaf || stop);

    // KEY AND COMPLETION FIELDS
    rlu_clock_gate u_identity_gate (
      .clk_in      (clk),
      .enable      (load[t]),
      .test_enable (scan_en),
      .clk_out     (identity_clk)
    );

    always_ff @(posedge identity_clk) begin
      key <= miss_key;
      tag <= miss_tag;
      gen <= miss_gen;
      way <= miss_way;
    end

    // WALK POSITION
    rlu_clock_gate u_walk_gate (
      .clk_in      (clk),
      .enable      (load[t] || step),
      .test_enable (scan_en),
      .clk_out     (walk_clk)
    );

    always_ff @(posedge walk_clk) begin
      if (load[t]) begin
        rest <= head_rest;
        address <= miss_address;
        room <= POS_W'(ADDR_W) - POS_W'(miss_stride);
        level <= LEVEL_W'(1);
      end else begin
        rest <= rest << stride;
        address <= next_address;
        room <= room - POS_W'(stride);
        level <= level + 1'b1;
      end
    end

    // RESULT
    rlu_clock_gate u_result_gate (
      .clk_in      (clk),
      .enable      (finish),
      .test_enable (scan_en),
      .clk_out     (result_clk)
    );

    always_ff @(posedge result_clk) begin
      if (leaf) begin
        result <= return_data[bank];
        result_leaf <= 1'b1;
      end else begin
        result <= RESULT_BAD_WALK;
        result_leaf <= 1'b0;
      end
    end

    assign thread_ready[t] = state[t] == READY;
    assign thread_address[t] = address;
    assign thread_window[t] = rest[ADDR_W-1 -: WINDOW_W];
    assign context_key[t] = key;
    assign context_tag[t] = tag;
    assign context_gen[t] = gen;
    assign context_way[t] = way;
    assign context_result[t] = result;
    assign context_leaf[t] = result_leaf;
    assign done[t] = state[t] == DONE;
  end

  // COMPLETION ARBITER
  logic                  done_valid;
  logic [ROB_TAG_W-1:0]  select_tag;
  logic [RESULT_W-1:0]   select_result;
  logic [KEY_W-1:0]      select_key;
  logic [GEN_W-1:0]      select_gen;
  logic [1:0]            select_way;
  logic                  select_leaf;
  logic [GEN_W-1:0]      done_gen;
  logic                  done_leaf;
  logic                  completion_clk;

  rlu_rr_arbiter #(
    .N (THREADS)
  ) u_done_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .request (done),
    .advance (1'b1),
    .grant   (done_grant)
  );

  always_comb begin
    select_tag = '0;
    select_result = '0;
    select_key = '0;
    select_gen = '0;
    select_way = '0;
    select_leaf = 1'b0;
    for (int t = 0; t < THREADS; t++) begin
      select_tag = select_tag | ({ROB_TAG_W{done_grant[t]}} & context_tag[t]);
      select_result = select_result | ({RESULT_W{done_grant[t]}} & context_result[t]);
      select_key = select_key | ({KEY_W{done_grant[t]}} & context_key[t]);
      select_gen = select_gen | ({GEN_W{done_grant[t]}} & context_gen[t]);
      select_way = select_way | ({2{done_grant[t]}} & context_way[t]);
      select_leaf = select_leaf | (done_grant[t] & context_leaf[t]);
    end
  end

  // This register is the completion stage. It keeps the arbiter and the long wires to the ROB
  // and the cache out of the level loop, and it carries the cache index of the fill, so that the
  // write port and its collision check start from a register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= |done;
    end
  end

  rlu_clock_gate u_completion_gate (
    .clk_in      (clk),
    .enable      (|done),
    .test_enable (scan_en),
    .clk_out     (completion_clk)
  );

  always_ff @(posedge completion_clk) begin
    done_tag <= select_tag;
    done_result <= select_result;
    done_gen <= select_gen;
    done_leaf <= select_leaf;
    fill_key <= select_key;
    fill_way <= select_way;
    fill_set <= set_index(select_key);
  end

  // A walk that began before an invalidation was posted may have read the old trie. A leaf
  // that holds a reserved code is answered but not filled, since the control plane parks a
  // prefix on such a leaf while it rewrites the subtree and posts no invalidation after.
  logic done_reserved;

  assign done_reserved = (done_result == RESULT_NO_ROUTE) || (done_result == RESULT_BAD_WALK);

  // Keys to the this-network, loopback and multicast ranges are answered but not filled, so
  // that an address scan or a multicast burst does not evict unicast routes.
  logic dest_this_network;
  logic dest_loopback;
  logic dest_multicast;
  logic done_uncached;

  assign dest_this_network = fill_key[ADDR_W-1 -: 8] == 8'h00;
  assign dest_loopback = fill_key[ADDR_W-1 -: 8] == 8'h7F;
  assign dest_multicast = fill_key[ADDR_W-1 -: 4] == 4'hE;
  assign done_uncached = dest_this_network || dest_loopback || dest_multicast;

  assign done_write = done_valid;
  assign fill_valid = done_valid && done_leaf && !done_reserved && !done_uncached && (done_gen == generation);
  assign fill_result = done_result;

endmodule
