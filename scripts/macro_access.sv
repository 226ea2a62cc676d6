// Counts each macro port's accesses over a window of a testbench run, and marks that window.
module rlu_macro_access #(
  parameter bit PORTS = 1'b1                  // 0 on a netlist, whose macros keep no RTL names
);

  rlu_tb tb ();

  // WINDOW
  // +window=virus (default) is the virus load of +test=virus, while the testbench writes
  // filler nodes. +window=keys runs from the key flagged as the window start to the key
  // flagged as its end, the window of the keys-per-cycle figures. +stop_at_close ends the
  // run where the window closes, so that an activity dump covers the window alone.
  string window;
  bit stop_at_close;
  bit open;
  bit closed;
  realtime from_ns;
  realtime to_ns;
  int cycles;

  initial begin
    if (!$value$plusargs("window=%s", window))
      window = "virus";
    if (window != "virus" && window != "keys")
      $fatal(1, "access: unknown window '%s'", window);
    stop_at_close = $test$plusargs("stop_at_close");
  end

  function automatic bit window_on();
    if (window == "virus")
      return tb.filler_mode;
    return tb.window_start_cycle != 0 && tb.window_end_cycle == 0;
  endfunction

  always @(posedge tb.clk) begin
    if (!open && !closed && window_on()) begin
      open = 1'b1;
      from_ns = $realtime;
    end else if (open && !window_on()) begin
      open = 1'b0;
      closed = 1'b1;
      to_ns = $realtime;
      $display("access window %s from_ns %0.1f to_ns %0.1f cycles %0d", window, from_ns, to_ns, cycles);
      if (stop_at_close)
        $finish;
    end
    if (window_on())
      cycles++;
  end

  // PORT COUNTS
  int way_reads [4];
  int way_writes [4];
  int bank_reads [8];
  int bank_writes [8];

  if (PORTS) begin : g_ports
    for (genvar w = 0; w < 4; w++) begin : g_way
      always @(posedge tb.clk) begin
        if (window_on()) begin
          way_reads[w] += tb.dut.u_lookup.g_way[w].u_cache_way.u_macro.ren_in;
          way_writes[w] += tb.dut.u_lookup.g_way[w].u_cache_way.u_macro.wen_in;
        end
      end
    end

    `define RLU_COUNT_BANK(n) \
      always @(posedge tb.clk) begin \
        if (window_on()) begin \
          bank_reads[n] += tb.dut.u_node_bank``n.u_macro.ce_in && !tb.dut.u_node_bank``n.u_macro.we_in; \
          bank_writes[n] += tb.dut.u_node_bank``n.u_macro.ce_in && tb.dut.u_node_bank``n.u_macro.we_in; \
        end \
      end
    `RLU_COUNT_BANK(0)
    `RLU_COUNT_BANK(1)
    `RLU_COUNT_BANK(2)
    `RLU_COUNT_BANK(3)
    `RLU_COUNT_BANK(4)
    `RLU_COUNT_BANK(5)
    `RLU_COUNT_BANK(6)
    `RLU_COUNT_BANK(7)
    `undef RLU_COUNT_BANK
  end

  final begin
    if (!closed)
      $display("access window %s never closed", window);
    if (PORTS) begin
      $display("access cycles %0d", cycles);
      for (int w = 0; w < 4; w++)
        $display("access way%0d read %0d write %0d", w, way_reads[w], way_writes[w]);
      for (int b = 0; b < 8; b++)
        $display("access bank%0d read %0d write %0d", b, bank_reads[b], bank_writes[b]);
    end
  end

endmodule
