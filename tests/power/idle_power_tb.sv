// Activity windows of the sustained workload
`timescale 1ns/1ps

module idle_power_tb;

  nice_tb bench ();

  // Window settings
  // An event is the first core cycle at which the bench has accepted count input beats (kind input) or
  // checked count output RBGs (kind output), moved on by delay cycles.
  string dump_file = "activity.saif";
  string open_kind = "input";
  string close_kind = "output";
  int open_count = 1;
  int close_count = 1;
  int open_delay = 0;
  int close_delay = 0;

  longint cycle = 0;
  longint open_base = 0;
  longint close_base = 0;
  longint opened = 0;
  real opened_ns = 0.0;
  longint last_port_activity = 0;

  initial begin
    void'($value$plusargs("dump=%s", dump_file));
    void'($value$plusargs("open_kind=%s", open_kind));
    void'($value$plusargs("open_count=%d", open_count));
    void'($value$plusargs("open_delay=%d", open_delay));
    void'($value$plusargs("close_kind=%s", close_kind));
    void'($value$plusargs("close_count=%d", close_count));
    void'($value$plusargs("close_delay=%d", close_delay));
    $display("power: dump %s from %s %0d + %0d cycles to %s %0d + %0d cycles", dump_file, open_kind, open_count,
             open_delay, close_kind, close_count, close_delay);
  end

  function automatic bit reached(string kind, int count);
    if (kind == "input")
      return bench.accepted_beats >= count;
    if (kind == "output")
      return bench.received_rbgs >= count;
    return 1'b0;
  endfunction

  // Follow the bench just after each core edge
  // The bench counts transfers at the edge itself, so its counters are read 0.1 ns later.
  always @(posedge bench.core_clk) begin : follow
    #0.1;
    cycle++;

    // Note the last cycle with stream input or an APB access
    if (bench.s_axis_tvalid !== 1'b0 || bench.apb_psel !== 1'b0 || bench.apb_penable !== 1'b0)
      last_port_activity = cycle;

    if (open_base == 0 && reached(open_kind, open_count))
      open_base = cycle;
    if (close_base == 0 && reached(close_kind, close_count))
      close_base = cycle;

    // Open the dump
    if (opened == 0 && open_base > 0 && cycle == open_base + open_delay) begin
      opened = cycle;
      opened_ns = $realtime;
      $display("power: dump opened at cycle %0d, %0.1f ns", cycle, $realtime);
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
    end

    // Close it by ending the run, since the SAIF writer ignores $dumpoff
    if (close_base > 0 && cycle == close_base + close_delay) begin
      if (opened == 0)
        $display("POWER ERROR the window closes before it opens");
      $display("POWER OPEN %0d %0.3f", opened, opened_ns);
      $display("POWER CLOSE %0d %0.3f", cycle, $realtime);
      $display("POWER LAST PORT ACTIVITY %0d", last_port_activity);
      $display("POWER BENCH ERRORS %0d", bench.error_count);
      $display("POWER COUNTS %0d %0d", bench.accepted_beats, bench.received_rbgs);
      $finish;
    end
  end

endmodule
