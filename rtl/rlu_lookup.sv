// Lookup pipeline: key intake, four-way cache read and compare, and the miss queue.
module rlu_lookup
  import rlu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          port_rst_n,        // copy of rst_n for the port gate
  input  logic                          scan_en,

  // KEY PORT
  input  logic                          key_valid,
  output logic                          key_ready,
  input  logic [VRF_W-1:0]              key_vrf,
  input  logic [ADDR_W-1:0]             key_addr,

  // ROB
  output logic                          rob_alloc,
  input  logic [ROB_TAG_W-1:0]          rob_alloc_tag,
  input  logic                          rob_space,
  output logic                          rob_hit_write,
  output logic [ROB_TAG_W-1:0]          rob_hit_tag,
  output logic [RESULT_W-1:0]           rob_hit_result,

  // ROOT TABLE
  output logic [VRF_W-1:0]              root_vrf,
  input  logic                          root_found,
  input  logic [STRIDE_W-1:0]           root_stride,
  input  logic [NODE_W-1:0]             root_base,

  // SWEEPER
  output logic [KEY_W-1:0]              check_key,
  input  logic                          key_pending,
  input  logic [GEN_W-1:0]              generation,
  input  logic                          sweep_read,
  input  logic [SET_W-1:0]              sweep_set,
  output logic                          read_issue,
  output logic [SET_W-1:0]              read_set,
  output logic                          lookup_read,
  output logic [SET_W-1:0]              lookup_set,
  output logic                          read_fill_collide,
  output logic [WAYS-1:0]               way_valid,
  output logic [WAYS-1:0][KEY_W-1:0]    way_key,
  input  logic                          clear_valid,
  input  logic [SET_W-1:0]              clear_set,
  input  logic [WAYS-1:0]               clear_ways,
  input  logic                          sweep_stall,
  input  logic                          sweep_ready,

  // FILLS FROM THE THREADS
  input  logic                          fill_valid,
  input  logic [KEY_W-1:0]              fill_key,
  input  logic [RESULT_W-1:0]           fill_result,
  input  logic [1:0]                    fill_way,
  input  logic [SET_W-1:0]              fill_set,

  // MISS QUEUE HEAD
  output logic                          miss_valid,
  output logic [KEY_W-1:0]              miss_key,
  output logic [ROB_TAG_W-1:0]          miss_tag,
  output logic [GEN_W-1:0]              miss_gen,
  output logic [1:0]                    miss_way,
  output logic [NODE_W-1:0]             miss_address,
  output logic [STRIDE_W-1:0]           miss_stride,
  input  logic                          miss_pop
);

  logic                          key_ready_reg;
  logic                          accept;
  logic [KEY_W-1:0]              port_key;

  // K1 STAGE
  logic                          k1_clk;
  logic                          k1_valid;
  logic [KEY_W-1:0]              k1_key;
  logic [SET_W-1:0]              k1_set;
  logic [ROB_TAG_W-1:0]          k1_tag;

  // WRITE PORT
  logic                          write_fill;
  logic [SET_W-1:0]              write_set;
  logic [WAYS-1:0]               write_ways;
  logic [WORD_W-1:0]             write_word;
  logic [WORD_W-1:0]             write_mask;
  logic                          clear_hits_read;
  logic                          fill_hits_read;

  // K2 STAGE
  logic                          k2_clk;
  logic                          bypass_clk;
  logic                          k2_valid;
  logic [KEY_W-1:0]              k2_key;
  logic [ROB_TAG_W-1:0]          k2_tag;
  logic [GEN_W-1:0]              k2_gen;
  logic                          k2_pending;
  logic                          k2_root_found;
  logic [STRIDE_W-1:0]           k2_root_stride;
  logic [NODE_W-1:0]             k2_root_base;
  logic [WAYS-1:0]               k2_bypass_fill;
  logic [WAYS-1:0]               k2_bypass_clear;
  logic [KEY_W-1:0]              k2_fill_key;
  logic [RESULT_W-1:0]           k2_fill_result;
  logic [WAYS-1:0][WORD_W-1:0]   read_word;
  logic [WAYS-1:0][RESULT_W-1:0] way_result;
  logic [WAYS-1:0]               way_hit;
  logic [WAYS-1:0]               hit_before;
  logic [WAYS-1:0]               hit_first;
  logic [WAYS-1:0]               invalid_before;
  logic [WAYS-1:0]               invalid_first;
  logic [RESULT_W-1:0]           hit_result;
  logic [1:0]                    free_way;
  logic                          bad_root;
  logic [STRIDE_W-1:0]           root_drop;
  logic [WINDOW_W-1:0]           first_index;
  logic                          k2_hit;
  logic                          k2_direct;
  logic [RESULT_W-1:0]           k2_result;

  // K3 STAGE
  logic                          k3_clk;
  logic                          k3_valid;
  logic                          k3_direct;
  logic [RESULT_W-1:0]           k3_result;
  logic [KEY_W-1:0]              k3_key;
  logic [ROB_TAG_W-1:0]          k3_tag;
  logic [GEN_W-1:0]              k3_gen;
  logic                          k3_all_valid;
  logic [1:0]                    k3_free_way;
  logic [NODE_W-1:0]             k3_base;
  logic [WINDOW_W-1:0]           k3_index;
  logic [STRIDE_W-1:0]           k3_stride;
  logic [1:0]                    victim_count;
  logic                          push;
  logic [1:0]                    push_way;
  logic [NODE_W-1:0]             push_address;

  // MISS QUEUE
  localparam int MISS_PTR_W = $clog2(MISS_DEPTH);

  logic [MISS_DEPTH-1:0][KEY_W-1:0]      queue_key;
  logic [MISS_DEPTH-1:0][ROB_TAG_W-1:0]  queue_tag;
  logic [MISS_DEPTH-1:0][GEN_W-1:0]      queue_gen;
  logic [MISS_DEPTH-1:0][1:0]            queue_way;
  logic [MISS_DEPTH-1:0][NODE_W-1:0]     queue_address;
  logic [MISS_DEPTH-1:0][STRIDE_W-1:0]   queue_stride;
  logic [MISS_PTR_W-1:0]                 queue_write;
  logic [MISS_PTR_W-1:0]                 queue_read;
  logic [MISS_PTR_W:0]                   queue_count;
  logic [MISS_PTR_W+2:0]                 queue_claim;
  logic                                  queue_room;

  // K0: KEY INTAKE
  assign key_ready = key_ready_reg && port_rst_n;
  assign accept = key_valid && key_ready;
  assign port_key = {key_vrf, key_addr};
  assign rob_alloc = accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      k1_valid <= 1'b0;
    end else begin
      k1_valid <= accept;
    end
  end

  rlu_clock_gate u_k1_gate (
    .clk_in      (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .clk_out     (k1_clk)
  );

  always_ff @(posedge k1_clk) begin
    k1_key <= port_key;
    k1_set <= set_index(port_key);
    k1_tag <= rob_alloc_tag;
  end

  // The miss queue must hold every key that may still reach K3: those in K1 to K3, one taken on
  // this edge and one on the next.
  assign queue_claim = (MISS_PTR_W+3)'(queue_count)
                     + (MISS_PTR_W+3)'(k1_valid)
                     + (MISS_PTR_W+3)'(k2_valid)
                     + (MISS_PTR_W+3)'(k3_valid && !k3_direct)
                     + (MISS_PTR_W+3)'(key_ready_reg);
  assign queue_room = queue_claim < (MISS_PTR_W+3)'(MISS_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_ready_reg <= 1'b0;
    end else begin
      key_ready_reg <= rob_space && queue_room && sweep_ready && !sweep_stall;
    end
  end

  // K1: SET READ
  assign read_issue = k1_valid || sweep_read;
  assign read_set = k1_valid ? k1_set : sweep_set;
  assign lookup_read = k1_valid;
  assign lookup_set = k1_set;
  assign root_vrf = k1_key[KEY_VRF_LSB +: VRF_W];
  assign check_key = k1_key;

  // CACHE WRITE PORT
  // Clears have priority, and a fill that meets one is dropped.
  // A clear writes only the valid bit, so the fill word is always on the data pins.
  assign write_fill = fill_valid && !clear_valid;
  assign write_set = clear_valid ? clear_set : fill_set;
  assign write_word = {!clear_valid, fill_key, fill_result, 1'b0};
  assign write_mask = {1'b1, {(WORD_W-1){!clear_valid}}};

  for (genvar w = 0; w < WAYS; w++) begin : g_write
    assign write_ways[w] = clear_valid ? clear_ways[w] : (write_fill && (fill_way == 2'(w)));
  end

  // The collision compares use the registered sets, not the write address multiplexer.
  assign clear_hits_read = read_issue && clear_valid && (clear_set == read_set);
  assign fill_hits_read = read_issue && write_fill && (fill_set == read_set);
  assign read_fill_collide = fill_hits_read;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    rlu_cache_way u_cache_way (
      .clk          (clk),
      .read_enable  (read_issue),
      .read_set     (read_set),
      .read_word    (read_word[w]),
      .write_enable (write_ways[w]),
      .write_set    (write_set),
      .write_word   (write_word),
      .write_mask   (write_mask)
    );
  end

  // K1 TO K2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      k2_valid <= 1'b0;
      k2_bypass_fill <= '0;
      k2_bypass_clear <= '0;
    end else begin
      k2_valid <= k1_valid;
      k2_bypass_fill <= fill_hits_read ? write_ways : '0;
      k2_bypass_clear <= clear_hits_read ? clear_ways : '0;
    end
  end

  rlu_clock_gate u_k2_gate (
    .clk_in      (clk),
    .enable      (k1_valid),
    .test_enable (scan_en),
    .clk_out     (k2_clk)
  );

  always_ff @(posedge k2_clk) begin
    k2_key <= k1_key;
    k2_tag <= k1_tag;
    k2_gen <= generation;
    k2_pending <= key_pending;
    k2_root_found <= root_found;
    k2_root_stride <= root_stride;
    k2_root_base <= root_base;
  end

  rlu_clock_gate u_bypass_gate (
    .clk_in      (clk),
    .enable      (read_fill_collide),
    .test_enable (scan_en),
    .clk_out     (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    k2_fill_key <= fill_key;
    k2_fill_result <= fill_result;
  end

  // K2: TAG COMPARE AND WAY SELECT
  // A way written on the read edge returns an unknown word, so the written entry stands in for it.
  for (genvar w = 0; w < WAYS; w++) begin : g_compare
    assign way_valid[w] = !k2_bypass_clear[w] && (k2_bypass_fill[w] || read_word[w][WAY_VALID]);
    assign way_key[w] = k2_bypass_fill[w] ? k2_fill_key : read_word[w][WAY_KEY_LSB +: KEY_W];
    assign way_result[w] = k2_bypass_fill[w] ? k2_fill_result : read_word[w][WAY_RESULT_LSB +: RESULT_W];
    assign way_hit[w] = way_valid[w] && (way_key[w] == k2_key);
  end

  rlu_prefix_or #(.N(WAYS)) u_hit_before (
    .in  (way_hit),
    .out (hit_before)
  );

  assign hit_first = way_hit & ~hit_before;

  always_comb begin
    hit_result = '0;
    for (int w = 0; w < WAYS; w++) begin
      hit_result = hit_result | ({RESULT_W{hit_first[w]}} & way_result[w]);
    end
  end

  // VICTIM WAY
  rlu_prefix_or #(.N(WAYS)) u_invalid_before (
    .in  (~way_valid),
    .out (invalid_before)
  );

  assign invalid_first = ~way_valid & ~invalid_before;

  always_comb begin
    free_way = '0;
    for (int w = 0; w < WAYS; w++) begin
      free_way = free_way | ({2{invalid_first[w]}} & 2'(w));
    end
  end

  // FIRST NODE OF THE WALK
  assign bad_root = (k2_root_stride == 4'd0) || (k2_root_stride > 4'(MAX_STRIDE));
  assign root_drop = 4'(WINDOW_W) - k2_root_stride;
  assign first_index = k2_key[ADDR_W-1 -: WINDOW_W] >> root_drop;

  // OUTCOME
  assign k2_hit = (|way_hit) && !k2_pending;
  assign k2_direct = k2_hit || !k2_root_found || bad_root;

  always_comb begin
    if (k2_hit) begin
      k2_result = hit_result;
    end else if (!k2_root_found) begin
      k2_result = RESULT_NO_ROUTE;
    end else begin
      k2_result = RESULT_BAD_WALK;
    end
  end

  // K2 TO K3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      k3_valid <= 1'b0;
    end else begin
      k3_valid <= k2_valid;
    end
  end

  rlu_clock_gate u_k3_gate (
    .clk_in      (clk),
    .enable      (k2_valid),
    .test_enable (scan_en),
    .clk_out     (k3_clk)
  );

  always_ff @(posedge k3_clk) begin
    k3_direct <= k2_direct;
    k3_result <= k2_result;
    k3_key <= k2_key;
    k3_tag <= k2_tag;
    k3_gen <= k2_gen;
    k3_all_valid <= &way_valid;
    k3_free_way <= free_way;
    k3_base <= k2_root_base;
    k3_index <= first_index;
    k3_stride <= k2_root_stride;
  end

  // K3: HIT TO THE ROB
  assign rob_hit_write = k3_valid && k3_direct;
  assign rob_hit_tag = k3_tag;
  assign rob_hit_result = k3_result;

  // K3: MISS TO THE QUEUE
  assign push = k3_valid && !k3_direct;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_count <= '0;
    end else if (push) begin
      victim_count <= victim_count + 1'b1;
    end
  end

  assign push_way = k3_all_valid ? victim_count : k3_free_way;
  assign push_address = k3_base + k3_index;

  for (genvar e = 0; e < MISS_DEPTH; e++) begin : g_queue
    logic                 entry_clk;
    logic [KEY_W-1:0]     key;
    logic [ROB_TAG_W-1:0] tag;
    logic [GEN_W-1:0]     gen;
    logic [1:0]           way;
    logic [NODE_W-1:0]    address;
    logic [STRIDE_W-1:0]  stride;

    rlu_clock_gate u_gate (
      .clk_in      (clk),
      .enable      (push && (queue_write == MISS_PTR_W'(e))),
      .test_enable (scan_en),
      .clk_out     (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      key <= k3_key;
      tag <= k3_tag;
      gen <= k3_gen;
      way <= push_way;
      address <= push_address;
      stride <= k3_stride;
    end

    assign queue_key[e] = key;
    assign queue_tag[e] = tag;
    assign queue_gen[e] = gen;
    assign queue_way[e] = way;
    assign queue_address[e] = address;
    assign queue_stride[e] = stride;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue_write <= queue_write + 1'b1;
      end
      if (miss_pop) begin
        queue_read <= queue_read + 1'b1;
      end
      queue_count <= queue_count + (MISS_PTR_W+1)'(push) - (MISS_PTR_W+1)'(miss_pop);
    end
  end

  assign miss_valid = queue_count != '0;
  assign miss_key = queue_key[queue_read];
  assign miss_tag = queue_tag[queue_read];
  assign miss_gen = queue_gen[queue_read];
  assign miss_way = queue_way[queue_read];
  assign miss_address = queue_address[queue_read];
  assign miss_stride = queue_stride[queue_read];

endmodule
