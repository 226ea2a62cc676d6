// Sweeper: pending invalidations, the generation counter and the rounds that clear matching cache entries.
module rlu_sweeper
  import rlu_pkg::*;
(
  input  logic                          clk,
  input  logic                          core_rst_n,
  input  logic                          ring_rst_n,        // ring reset in the core clock domain
  input  logic                          scan_en,

  // POSTS FROM THE COMMAND SIDE
  input  logic                          inv_valid,
  input  logic [VRF_W-1:0]              inv_vrf,
  input  logic [LENGTH_W-1:0]           inv_len,
  input  logic [ADDR_W-1:0]             inv_prefix,
  input  logic [RING_TAG_W-1:0]         inv_tag,
  input  logic                          inv_silent,
  output logic                          inv_ready,

  // RETIREMENT
  output logic                          retire_valid,
  output logic [RING_TAG_W-1:0]         retire_tag,
  input  logic                          retire_ready,

  // ROB POINTERS
  input  logic [ROB_TAG_W:0]            alloc_pointer,
  input  logic [ROB_TAG_W:0]            delivered_pointer,

  // LOOKUP CHECK IN K1
  input  logic [KEY_W-1:0]              check_key,
  output logic                          key_pending,
  output logic [GEN_W-1:0]              generation,

  // SET READS
  output logic                          sweep_read,        // an idle cycle may read sweep_set
  output logic [SET_W-1:0]              sweep_set,
  input  logic                          read_issue,        // a set is read this cycle (K1)
  input  logic [SET_W-1:0]              read_set,
  input  logic                          lookup_read,       // the read is a lookup's, of lookup_set
  input  logic [SET_W-1:0]              lookup_set,
  input  logic                          read_fill_collide, // a fill writes read_set this cycle
  input  logic [WAYS-1:0]               way_valid,         // K2, after the write bypass
  input  logic [WAYS-1:0][KEY_W-1:0]    way_key,

  // CLEARS THROUGH THE CACHE WRITE PORT
  output logic                          clear_valid,
  output logic [SET_W-1:0]              clear_set,
  output logic [WAYS-1:0]               clear_ways,

  // KEY INTAKE
  output logic                          sweep_stall,       // hold key_ready low for one cycle
  output logic                          sweep_ready,       // set clear and its retirements are done
  output logic                          flushing           // ring reset flush: hold new commands
);

  localparam int GROUPS = SETS / 8;

  // PENDING TABLE
  logic [PENDING-1:0]                   entry_valid;
  logic [PENDING-1:0]                   entry_silent;
  logic [PENDING-1:0]                   entry_member;      // in the round now running
  logic [PENDING-1:0]                   entry_swept;
  logic [PENDING-1:0]                   entry_drained;     // every older key's result is delivered
  logic [PENDING-1:0]                   entry_flush;       // retires as part of the reset sequence
  logic [PENDING-1:0][RING_TAG_W-1:0]   entry_tag;
  logic [PENDING-1:0][VRF_W-1:0]        entry_vrf;
  logic [PENDING-1:0][ADDR_W-1:0]       entry_prefix;
  logic [PENDING-1:0][ADDR_W-1:0]       entry_mask;
  logic [PENDING-1:0][ROB_TAG_W:0]      entry_pointer;

  logic [PENDING-1:0]                   free_before;
  logic [PENDING-1:0]                   post_slot;
  logic [ADDR_W-1:0]                    post_mask;
  logic                                 post;
  logic [PENDING-1:0]                   check_match;
  logic [PENDING-1:0]                   retirable;
  logic [PENDING-1:0]                   quiet_retire;
  logic [PENDING-1:0]                   loud_before;
  logic [PENDING-1:0]                   loud_first;
  logic [$clog2(PENDING)-1:0]           loud_index;
  logic [$clog2(PENDING)-1:0]           retire_index;
  logic                                 retire_done;

  // ROUND STATE
  logic                                 round_active;
  logic                                 round_start;
  logic                                 round_end;
  logic                                 visited_clk;
  logic [SETS-1:0]                      visited;
  logic                                 counted;
  logic                                 k2_read;
  logic                                 k2_progress;
  logic [SET_W-1:0]                     k2_set;
  logic                                 k3_progress;
  logic [7:0]                           stall_count;
  logic                                 progress;

  // RESET SEQUENCE
  logic                                 clearing_clk;
  logic                                 clearing;
  logic [SET_W-1:0]                     clearing_set;
  logic                                 clearing_end;

  // RING RESET FLUSH
  logic                                 flush_clk;
  logic [SET_W:0]                       flush_set;         // next set to clear, SETS when done
  logic                                 flush_clear;
  logic                                 flush_drained;
  logic                                 flush_bump;
  logic [ROB_TAG_W:0]                   flush_pointer;

  // POST INTO THE LOWEST FREE ENTRY
  rlu_prefix_or #(.N(PENDING)) u_free_before (
    .in  (~entry_valid),
    .out (free_before)
  );

  assign post_slot = ~entry_valid & ~free_before;
  assign inv_ready = |(~entry_valid);
  assign post = inv_valid && inv_ready;
  assign post_mask = (inv_len >= 6'd32) ? '1 : ~({ADDR_W{1'b1}} >> inv_len);

  for (genvar e = 0; e < PENDING; e++) begin : g_entry
    logic                  entry_clk;
    logic [RING_TAG_W-1:0] tag;
    logic [VRF_W-1:0]      vrf;
    logic [ADDR_W-1:0]     prefix;
    logic [ADDR_W-1:0]     mask;
    logic [ROB_TAG_W:0]    pointer;

    rlu_clock_gate u_gate (
      .clk_in      (clk),
      .enable      (post && post_slot[e]),
      .test_enable (scan_en),
      .clk_out     (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      tag <= inv_tag;
      vrf <= inv_vrf;
      prefix <= inv_prefix & post_mask;
      mask <= post_mask;
      pointer <= alloc_pointer;
    end

    assign entry_tag[e] = tag;
    assign entry_vrf[e] = vrf;
    assign entry_prefix[e] = prefix;
    assign entry_mask[e] = mask;
    assign entry_pointer[e] = pointer;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      generation <= '0;
    end else if (post || flush_bump) begin
      generation <= generation + 1'b1;
    end
  end

  // KEY CHECK
  for (genvar e = 0; e < PENDING; e++) begin : g_check
    assign check_match[e] = entry_valid[e]
                         && (check_key[KEY_VRF_LSB +: VRF_W] == entry_vrf[e])
                         && (((check_key[ADDR_W-1:0] ^ entry_prefix[e]) & entry_mask[e]) == '0);
  end

  assign key_pending = (|check_match) || flushing;

  // RETIREMENT
  assign retirable = entry_valid & entry_swept & entry_drained;
  assign quiet_retire = retirable & entry_silent;

  rlu_prefix_or #(.N(PENDING)) u_loud_before (
    .in  (retirable & ~entry_silent),
    .out (loud_before)
  );

  assign loud_first = retirable & ~entry_silent & ~loud_before;

  always_comb begin
    loud_index = '0;
    for (int e = 0; e < PENDING; e++) begin
      if (loud_first[e]) begin
        loud_index = loud_index | 2'(e);
      end
    end
  end

  assign retire_done = retire_valid && retire_ready;
  assign retire_tag = entry_tag[retire_index];

  // A handshake that completes on the edge where a reset starts still frees its entry, so the
  // acknowledge is never sent twice.
  always_ff @(posedge clk) begin
    if (!core_rst_n || !ring_rst_n) begin
      retire_valid <= 1'b0;
    end else if (retire_done) begin
      retire_valid <= 1'b0;
    end else if (!retire_valid && (|loud_first)) begin
      retire_valid <= 1'b1;
      retire_index <= loud_index;
    end
  end

  // ENTRY STATE
  // Both resets together clear the table, which is what the two sequences would reach one after
  // the other: every entry silent, the cache cleared, then a silent retirement.
  always_ff @(posedge clk) begin
    for (int e = 0; e < PENDING; e++) begin
      if (!core_rst_n && !ring_rst_n) begin
        entry_valid[e] <= 1'b0;
      end else if (post && post_slot[e]) begin
        entry_valid[e] <= 1'b1;
      end else if (quiet_retire[e] || (retire_done && (retire_index == 2'(e)))) begin
        entry_valid[e] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < PENDING; e++) begin
      if (!ring_rst_n) begin
        entry_silent[e] <= 1'b1;
      end else if (post && post_slot[e]) begin
        entry_silent[e] <= inv_silent;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < PENDING; e++) begin
      if (!core_rst_n) begin
        entry_member[e] <= 1'b0;
        entry_swept[e] <= 1'b0;
        entry_drained[e] <= 1'b0;
        entry_flush[e] <= 1'b0;
      end else if (post && post_slot[e]) begin
        entry_member[e] <= 1'b0;
        entry_swept[e] <= 1'b0;
        entry_drained[e] <= 1'b0;
        entry_flush[e] <= 1'b0;
      end else if (clearing_end) begin
        entry_member[e] <= 1'b0;
        entry_swept[e] <= 1'b1;
        entry_drained[e] <= 1'b1;
        entry_flush[e] <= entry_valid[e];
      end else begin
        if (round_start && entry_valid[e] && !entry_swept[e]) begin
          entry_member[e] <= 1'b1;
        end
        if (round_end && entry_member[e]) begin
          entry_member[e] <= 1'b0;
          entry_swept[e] <= 1'b1;
        end
        if (delivered_pointer == entry_pointer[e]) begin
          entry_drained[e] <= 1'b1;
        end
      end
    end
  end

  // ROUNDS
  assign round_start = !round_active && !clearing && (|(entry_valid & ~entry_swept));
  assign round_end = round_active && (&visited) && !k2_progress && !k3_progress;
  assign counted = round_active && !round_end && read_issue && !read_fill_collide;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      round_active <= 1'b0;
    end else if (round_start) begin
      round_active <= 1'b1;
    end else if (round_end) begin
      round_active <= 1'b0;
    end
  end

  // Both candidate sets are looked up from registers, and the K1 multiplexer only picks the answer.
  assign progress = counted && (lookup_read ? !visited[lookup_set] : !visited[sweep_set]);

  // A set is marked when its read is issued. Its compare and clear follow two cycles later, and
  // the round ends only after the last newly marked set has been cleared.
  rlu_clock_gate u_visited_gate (
    .clk_in      (clk),
    .enable      (!core_rst_n || round_end || counted),
    .test_enable (scan_en),
    .clk_out     (visited_clk)
  );

  always_ff @(posedge visited_clk) begin
    if (!core_rst_n || round_end) begin
      visited <= '0;
    end else begin
      visited[read_set] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      k2_read <= 1'b0;
      k2_progress <= 1'b0;
      k3_progress <= 1'b0;
    end else begin
      k2_read <= read_issue;
      k2_progress <= progress;
      k3_progress <= k2_progress;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      k2_set <= read_set;
    end
  end

  // LOWEST UNVISITED SET FOR IDLE READS
  // The choice is registered from the visited vector alone, to keep this path short. A set that
  // is read in an idle cycle is therefore offered once more in the next one, so a run of idle
  // cycles sweeps one new set every second cycle.
  logic [GROUPS-1:0] group_open;
  logic [$clog2(GROUPS)-1:0] group_index;
  logic [7:0] group_bits;
  logic [2:0] bit_index;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign group_open[g] = !(&visited[g*8 +: 8]);
  end

  always_comb begin
    group_index = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_open[g]) begin
        group_index = 4'(g);
      end
    end
  end

  assign group_bits = visited[group_index*8 +: 8];

  always_comb begin
    bit_index = '0;
    for (int i = 7; i >= 0; i--) begin
      if (!group_bits[i]) begin
        bit_index = 3'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sweep_read <= 1'b0;
    end else begin
      sweep_read <= (round_active && !round_end && !(&visited)) || round_start;
    end
  end

  always_ff @(posedge clk) begin
    sweep_set <= {group_index, bit_index};
  end

  // FORCED SLOT
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stall_count <= '0;
    end else if (!round_active || k2_progress) begin
      stall_count <= '0;
    end else begin
      stall_count <= stall_count + 1'b1;
    end
  end

  assign sweep_stall = round_active && (stall_count == 8'(STALL_LIMIT - 1));

  // COMPARE IN K2, CLEAR IN K3
  logic [WAYS-1:0] way_match;
  logic [WAYS-1:0] clear_ways_next;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic [PENDING-1:0] entry_hit;

    for (genvar e = 0; e < PENDING; e++) begin : g_entry
      assign entry_hit[e] = entry_valid[e]
                         && (way_key[w][KEY_VRF_LSB +: VRF_W] == entry_vrf[e])
                         && (((way_key[w][ADDR_W-1:0] ^ entry_prefix[e]) & entry_mask[e]) == '0);
    end

    assign way_match[w] = way_valid[w] && (|entry_hit);
  end

  assign clear_ways_next = k2_read ? way_match : '0;

  logic sweep_clear;
  logic [SET_W-1:0] sweep_clear_set;
  logic [WAYS-1:0] sweep_clear_ways;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sweep_clear <= 1'b0;
    end else begin
      sweep_clear <= |clear_ways_next;
    end
  end

  always_ff @(posedge clk) begin
    if (|clear_ways_next) begin
      sweep_clear_set <= k2_set;
      sweep_clear_ways <= clear_ways_next;
    end
  end

  // RESET SEQUENCE
  rlu_clock_gate u_clearing_gate (
    .clk_in      (clk),
    .enable      (!core_rst_n || clearing),
    .test_enable (scan_en),
    .clk_out     (clearing_clk)
  );

  always_ff @(posedge clearing_clk) begin
    if (!core_rst_n) begin
      clearing <= 1'b1;
      clearing_set <= '0;
    end else begin
      clearing <= !clearing_end;
      clearing_set <= clearing_set + 1'b1;
    end
  end

  assign clearing_end = clearing && (clearing_set == SET_W'(SETS - 1));

  // RING RESET FLUSH
  // A ring reset clears the root table and loses the queued commands, invalidations among them, so
  // no cached route can be trusted afterwards. From the first cycle of the reset every key misses,
  // and the generation moves on once, so no walk that began before it fills. After the release
  // the 128 sets are cleared one a cycle, in cycles where the write port has no other clear, and
  // the flush ends once that is done and every key taken before the release has delivered its
  // result at the result port (res_valid and res_ready both 1). New commands wait for it, so the
  // root table stays empty meanwhile, no key taken during the flush fills, and no walk from before
  // the reset reads a node that is rewritten.
  // A core reset ends the flush: its own set clear follows with the pipeline empty.
  assign flush_bump = !ring_rst_n && !flushing;
  assign flush_clear = flushing && ring_rst_n && !flush_set[SET_W] && !clearing && !sweep_clear;

  rlu_clock_gate u_flush_gate (
    .clk_in      (clk),
    .enable      (!ring_rst_n || (core_rst_n && flush_clear)),
    .test_enable (scan_en),
    .clk_out     (flush_clk)
  );

  always_ff @(posedge flush_clk) begin
    if (!ring_rst_n) begin
      flush_set <= '0;
    end else begin
      flush_set <= flush_set + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!ring_rst_n) begin
      flushing <= 1'b1;
      flush_drained <= 1'b0;
      flush_pointer <= alloc_pointer;
    end else if (!core_rst_n) begin
      flushing <= 1'b0;
    end else begin
      if (delivered_pointer == flush_pointer) begin
        flush_drained <= 1'b1;
      end
      if (flush_set[SET_W] && flush_drained) begin
        flushing <= 1'b0;
      end
    end
  end

  assign clear_valid = clearing || sweep_clear || flush_clear;
  assign clear_set = clearing ? clearing_set : sweep_clear ? sweep_clear_set : flush_set[SET_W-1:0];
  assign clear_ways = (clearing || !sweep_clear) ? '1 : sweep_clear_ways;

  assign sweep_ready = !clearing && !(|(entry_valid & entry_flush));

endmodule
