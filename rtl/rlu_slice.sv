// Route lookup slice: route cache, trie walk, reorder buffer, ring stop and bus pass-through.
module rlu_slice
  import rlu_pkg::*;
#(
  parameter int THREADS = THREADS_DEFAULT
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                ring_clk,
  input  logic                rst_ring_n,
  input  logic                key_valid,
  output logic                key_ready,
  input  logic [VRF_W-1:0]    key_vrf,
  input  logic [ADDR_W-1:0]   key_addr,
  output logic                res_valid,
  input  logic                res_ready,
  output logic [RESULT_W-1:0] res_data,
  input  logic [319:0]        bus_in,
  output logic [319:0]        bus_out,
  input  logic                ring_in_valid,
  input  logic [RING_W-1:0]   ring_in_data,
  output logic                ring_out_valid,
  output logic [RING_W-1:0]   ring_out_data,
  input  logic                scan_en,
  input  logic [7:0]          scan_in,
  output logic [7:0]          scan_out
);

  localparam int ID_W = $clog2(THREADS);

  // RESETS
  logic core_rst_n;
  logic port_rst_n;
  logic ring_rst_n;
  logic ring_rst_core_n;

  // RING COMMANDS
  logic                    cmd_push;
  logic [CMD_W-1:0]        cmd_word;
  logic                    cmd_full;
  logic                    ack_valid;
  logic [ACK_W-1:0]        ack_word;
  logic                    ack_pop;
  logic                    node_wr_valid;
  logic [NODE_W-1:0]       node_wr_addr;
  logic [WORD_W-1:0]       node_wr_data;
  logic                    node_wr_ready;
  logic                    root_wr_valid;
  logic [ROOT_INDEX_W-1:0] root_wr_index;
  logic [ROOT_W-1:0]       root_wr_entry;
  logic                    inv_valid;
  logic [VRF_W-1:0]        inv_vrf;
  logic [LENGTH_W-1:0]     inv_len;
  logic [ADDR_W-1:0]       inv_prefix;
  logic [RING_TAG_W-1:0]   inv_tag;
  logic                    inv_silent;
  logic                    inv_ready;
  logic                    retire_valid;
  logic [RING_TAG_W-1:0]   retire_tag;
  logic                    retire_ready;

  // LOOKUP
  logic                       rob_alloc;
  logic [ROB_TAG_W-1:0]       rob_alloc_tag;
  logic [ROB_TAG_W:0]         rob_alloc_pointer;
  logic [ROB_TAG_W:0]         rob_delivered_pointer;
  logic                       rob_space;
  logic                       rob_hit_write;
  logic [ROB_TAG_W-1:0]       rob_hit_tag;
  logic [RESULT_W-1:0]        rob_hit_result;
  logic                       res_valid_reg;
  logic [VRF_W-1:0]           root_vrf;
  logic                       root_found;
  logic [STRIDE_W-1:0]        root_stride;
  logic [NODE_W-1:0]          root_base;
  logic [KEY_W-1:0]           check_key;
  logic                       key_pending;
  logic [GEN_W-1:0]           generation;
  logic                       sweep_read;
  logic [SET_W-1:0]           sweep_set;
  logic                       read_issue;
  logic [SET_W-1:0]           read_set;
  logic                       lookup_read;
  logic [SET_W-1:0]           lookup_set;
  logic                       read_fill_collide;
  logic [WAYS-1:0]            way_valid;
  logic [WAYS-1:0][KEY_W-1:0] way_key;
  logic                       clear_valid;
  logic [SET_W-1:0]           clear_set;
  logic [WAYS-1:0]            clear_ways;
  logic                       sweep_stall;
  logic                       sweep_ready;
  logic                       flushing;
  logic                       fill_valid;
  logic [KEY_W-1:0]           fill_key;
  logic [RESULT_W-1:0]        fill_result;
  logic [1:0]                 fill_way;
  logic [SET_W-1:0]           fill_set;
  logic                       miss_valid;
  logic [KEY_W-1:0]           miss_key;
  logic [ROB_TAG_W-1:0]       miss_tag;
  logic [GEN_W-1:0]           miss_gen;
  logic [1:0]                 miss_way;
  logic [NODE_W-1:0]          miss_address;
  logic [STRIDE_W-1:0]        miss_stride;
  logic                       miss_pop;
  logic                       done_write;
  logic [ROB_TAG_W-1:0]       done_tag;
  logic [RESULT_W-1:0]        done_result;

  // TRIE WALK
  logic [THREADS-1:0]                thread_ready;
  logic [THREADS-1:0][NODE_W-1:0]    thread_address;
  logic [THREADS-1:0][WINDOW_W-1:0]  thread_window;
  logic [THREADS-1:0]                thread_grant;
  logic [BANKS-1:0]                  bank_enable;
  logic [BANKS-1:0]                  bank_write;
  logic [BANKS-1:0][ROW_W-1:0]       bank_row;
  logic [WORD_W-1:0]                 bank_word;
  logic [BANKS-1:0]                  bank_read;
  logic [BANKS-1:0][ID_W-1:0]        bank_thread;
  logic [BANKS-1:0][WINDOW_W-1:0]    bank_window;
  logic [BANKS-1:0][WORD_W-1:0]      node_word;
  logic [BANKS-1:0]                  return_valid;
  logic [BANKS-1:0][ID_W-1:0]        return_thread;
  logic [BANKS-1:0]                  return_leaf;
  logic [BANKS-1:0]                  return_error;
  logic [BANKS-1:0][RESULT_W-1:0]    return_data;

  // RESET SYNCHRONIZERS
  rlu_reset_sync u_core_rst (
    .clk         (clk),
    .rst_async_n (rst_n),
    .rst_sync_n  (core_rst_n)
  );

  // A second copy of the core reset gates key_ready and res_valid. It drives two gates instead of
  // the whole reset tree, so the port paths stay short. Either edge may differ from core_rst_n by
  // a cycle when rst_n changes close to a clock edge. On release both port registers are still
  // held low by core_rst_n then; on assertion a key taken in that cycle is cleared with the
  // pipeline, and a result delivered in it is a result of its key.
  rlu_reset_sync u_port_rst (
    .clk         (clk),
    .rst_async_n (rst_n),
    .rst_sync_n  (port_rst_n)
  );

  rlu_reset_sync u_ring_rst (
    .clk         (ring_clk),
    .rst_async_n (rst_ring_n),
    .rst_sync_n  (ring_rst_n)
  );

  rlu_reset_sync u_ring_rst_core (
    .clk         (clk),
    .rst_async_n (ring_rst_n),
    .rst_sync_n  (ring_rst_core_n)
  );

  // BUS PASS-THROUGH
  logic [319:0] bus_middle;

  rlu_bus_stage #(
    .WIDTH (320)
  ) u_bus_stage_a (
    .clk (clk),
    .d   (bus_in),
    .q   (bus_middle)
  );

  rlu_bus_stage #(
    .WIDTH (320)
  ) u_bus_stage_b (
    .clk (clk),
    .d   (bus_middle),
    .q   (bus_out)
  );

  // RING
  rlu_ring_stop u_ring_stop (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .cmd_push       (cmd_push),
    .cmd_word       (cmd_word),
    .cmd_full       (cmd_full),
    .ack_valid      (ack_valid),
    .ack_word       (ack_word),
    .ack_pop        (ack_pop)
  );

  rlu_ring_cmd u_ring_cmd (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .cmd_push        (cmd_push),
    .cmd_word        (cmd_word),
    .cmd_full        (cmd_full),
    .ack_valid       (ack_valid),
    .ack_word        (ack_word),
    .ack_pop         (ack_pop),
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .ring_rst_core_n (ring_rst_core_n),
    .scan_en         (scan_en),
    .cmd_hold        (flushing),
    .node_wr_valid   (node_wr_valid),
    .node_wr_addr    (node_wr_addr),
    .node_wr_data    (node_wr_data),
    .node_wr_ready   (node_wr_ready),
    .root_wr_valid   (root_wr_valid),
    .root_wr_index   (root_wr_index),
    .root_wr_entry   (root_wr_entry),
    .inv_valid       (inv_valid),
    .inv_vrf         (inv_vrf),
    .inv_len         (inv_len),
    .inv_prefix      (inv_prefix),
    .inv_tag         (inv_tag),
    .inv_silent      (inv_silent),
    .inv_ready       (inv_ready),
    .retire_valid    (retire_valid),
    .retire_tag      (retire_tag),
    .retire_ready    (retire_ready)
  );

  // LOOKUP PIPELINE
  rlu_lookup u_lookup (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .port_rst_n        (port_rst_n),
    .scan_en           (scan_en),
    .key_valid         (key_valid),
    .key_ready         (key_ready),
    .key_vrf           (key_vrf),
    .key_addr          (key_addr),
    .rob_alloc         (rob_alloc),
    .rob_alloc_tag     (rob_alloc_tag),
    .rob_space         (rob_space),
    .rob_hit_write     (rob_hit_write),
    .rob_hit_tag       (rob_hit_tag),
    .rob_hit_result    (rob_hit_result),
    .root_vrf          (root_vrf),
    .root_found        (root_found),
    .root_stride       (root_stride),
    .root_base         (root_base),
    .check_key         (check_key),
    .key_pending       (key_pending),
    .generation        (generation),
    .sweep_read        (sweep_read),
    .sweep_set         (sweep_set),
    .read_issue        (read_issue),
    .read_set          (read_set),
    .lookup_read       (lookup_read),
    .lookup_set        (lookup_set),
    .read_fill_collide (read_fill_collide),
    .way_valid         (way_valid),
    .way_key           (way_key),
    .clear_valid       (clear_valid),
    .clear_set         (clear_set),
    .clear_ways        (clear_ways),
    .sweep_stall       (sweep_stall),
    .sweep_ready       (sweep_ready),
    .fill_valid        (fill_valid),
    .fill_key          (fill_key),
    .fill_result       (fill_result),
    .fill_way          (fill_way),
    .fill_set          (fill_set),
    .miss_valid        (miss_valid),
    .miss_key          (miss_key),
    .miss_tag          (miss_tag),
    .miss_gen          (miss_gen),
    .miss_way          (miss_way),
    .miss_address      (miss_address),
    .miss_stride       (miss_stride),
    .miss_pop          (miss_pop)
  );

  rlu_root_table u_root_table (
    .clk          (clk),
    .rst_n        (ring_rst_core_n),
    .scan_en      (scan_en),
    .write_valid  (root_wr_valid),
    .write_index  (root_wr_index),
    .write_entry  (root_wr_entry),
    .lookup_vrf   (root_vrf),
    .match_found  (root_found),
    .match_stride (root_stride),
    .match_base   (root_base)
  );

  rlu_sweeper u_sweeper (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .ring_rst_n        (ring_rst_core_n),
    .scan_en           (scan_en),
    .inv_valid         (inv_valid),
    .inv_vrf           (inv_vrf),
    .inv_len           (inv_len),
    .inv_prefix        (inv_prefix),
    .inv_tag           (inv_tag),
    .inv_silent        (inv_silent),
    .inv_ready         (inv_ready),
    .retire_valid      (retire_valid),
    .retire_tag        (retire_tag),
    .retire_ready      (retire_ready),
    .alloc_pointer     (rob_alloc_pointer),
    .delivered_pointer (rob_delivered_pointer),
    .check_key         (check_key),
    .key_pending       (key_pending),
    .generation        (generation),
    .sweep_read        (sweep_read),
    .sweep_set         (sweep_set),
    .read_issue        (read_issue),
    .read_set          (read_set),
    .lookup_read       (lookup_read),
    .lookup_set        (lookup_set),
    .read_fill_collide (read_fill_collide),
    .way_valid         (way_valid),
    .way_key           (way_key),
    .clear_valid       (clear_valid),
    .clear_set         (clear_set),
    .clear_ways        (clear_ways),
    .sweep_stall       (sweep_stall),
    .sweep_ready       (sweep_ready),
    .flushing          (flushing)
  );

  // TRIE WALK
  rlu_threads #(
    .THREADS (THREADS)
  ) u_threads (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .miss_valid     (miss_valid),
    .miss_key       (miss_key),
    .miss_tag       (miss_tag),
    .miss_gen       (miss_gen),
    .miss_way       (miss_way),
    .miss_address   (miss_address),
    .miss_stride    (miss_stride),
    .miss_pop       (miss_pop),
    .thread_ready   (thread_ready),
    .thread_address (thread_address),
    .thread_window  (thread_window),
    .thread_grant   (thread_grant),
    .return_valid   (return_valid),
    .return_thread  (return_thread),
    .return_leaf    (return_leaf),
    .return_error   (return_error),
    .return_data    (return_data),
    .generation     (generation),
    .done_write     (done_write),
    .done_tag       (done_tag),
    .done_result    (done_result),
    .fill_valid     (fill_valid),
    .fill_key       (fill_key),
    .fill_result    (fill_result),
    .fill_way       (fill_way),
    .fill_set       (fill_set)
  );

  rlu_bank_sched #(
    .THREADS (THREADS)
  ) u_bank_sched (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .thread_ready   (thread_ready),
    .thread_address (thread_address),
    .thread_window  (thread_window),
    .thread_grant   (thread_grant),
    .node_wr_valid  (node_wr_valid),
    .node_wr_addr   (node_wr_addr),
    .node_wr_data   (node_wr_data),
    .node_wr_ready  (node_wr_ready),
    .bank_enable    (bank_enable),
    .bank_write     (bank_write),
    .bank_row       (bank_row),
    .bank_word      (bank_word),
    .bank_read      (bank_read),
    .bank_thread    (bank_thread),
    .bank_window    (bank_window)
  );

  // NODE BANKS
  rlu_node_bank u_node_bank0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .row        (bank_row[0]),
    .write_word (bank_word),
    .read_word  (node_word[0])
  );

  rlu_node_bank u_node_bank1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .row        (bank_row[1]),
    .write_word (bank_word),
    .read_word  (node_word[1])
  );

  rlu_node_bank u_node_bank2 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .row        (bank_row[2]),
    .write_word (bank_word),
    .read_word  (node_word[2])
  );

  rlu_node_bank u_node_bank3 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .row        (bank_row[3]),
    .write_word (bank_word),
    .read_word  (node_word[3])
  );

  rlu_node_bank u_node_bank4 (
    .clk        (clk),
    .enable     (bank_enable[4]),
    .write      (bank_write[4]),
    .row        (bank_row[4]),
    .write_word (bank_word),
    .read_word  (node_word[4])
  );

  rlu_node_bank u_node_bank5 (
    .clk        (clk),
    .enable     (bank_enable[5]),
    .write      (bank_write[5]),
    .row        (bank_row[5]),
    .write_word (bank_word),
    .read_word  (node_word[5])
  );

  rlu_node_bank u_node_bank6 (
    .clk        (clk),
    .enable     (bank_enable[6]),
    .write      (bank_write[6]),
    .row        (bank_row[6]),
    .write_word (bank_word),
    .read_word  (node_word[6])
  );

  rlu_node_bank u_node_bank7 (
    .clk        (clk),
    .enable     (bank_enable[7]),
    .write      (bank_write[7]),
    .row        (bank_row[7]),
    .write_word (bank_word),
    .read_word  (node_word[7])
  );

  rlu_walker #(
    .ID_W (ID_W)
  ) u_walker (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .bank_read     (bank_read),
    .bank_thread   (bank_thread),
    .bank_window   (bank_window),
    .node_word     (node_word),
    .return_valid  (return_valid),
    .return_thread (return_thread),
    .return_leaf   (return_leaf),
    .return_error  (return_error),
    .return_data   (return_data)
  );

  // ROB AND RESULT PORT
  rlu_rob u_rob (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .alloc           (rob_alloc),
    .alloc_tag       (rob_alloc_tag),
    .alloc_pointer   (rob_alloc_pointer),
    .delivered_pointer (rob_delivered_pointer),
    .space           (rob_space),
    .hit_write       (rob_hit_write),
    .hit_tag         (rob_hit_tag),
    .hit_result      (rob_hit_result),
    .done_write      (done_write),
    .done_tag        (done_tag),
    .done_result     (done_result),
    .res_ready       (res_ready),
    .res_valid       (res_valid_reg),
    .res_data        (res_data)
  );

  assign res_valid = res_valid_reg && port_rst_n;

  // SCAN
  // The chains are stitched in layout and drive these ports from then on.
  assign scan_out = '0;

endmodule
