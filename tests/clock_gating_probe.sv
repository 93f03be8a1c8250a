`timescale 1ns/1ps

module clock_gating_probe (
  input logic clk_dsp,
  input logic judge,
  input logic slice_clk,
  input logic table_clk,
  input logic table_write,
  input logic steal_clk,
  input logic steal_start
);

  // ENABLE SAMPLES
  // A gate latches its enable while the clock is low, so the enable that an
  // edge uses is the one seen at the falling edge of clk_dsp before it.
  logic table_enable_seen = 1'b0;
  logic steal_enable_seen = 1'b0;

  always @(negedge clk_dsp) begin
    table_enable_seen <= table_write;
    steal_enable_seen <= steal_start;
  end

  // EDGE TIMES
  realtime slice_edges [$];
  realtime table_edges [$];
  realtime table_enabled [$];               // slice clock edges with table_write high
  realtime table_stray [$];                 // table clock edges with table_write low
  realtime steal_edges [$];
  realtime steal_enabled [$];
  realtime steal_stray [$];

  always @(posedge slice_clk) begin
    if (judge) begin
      slice_edges.push_back($realtime);
      if (table_enable_seen) table_enabled.push_back($realtime);
      if (steal_enable_seen) steal_enabled.push_back($realtime);
    end
  end

  always @(posedge table_clk) begin
    if (judge) begin
      table_edges.push_back($realtime);
      if (!table_enable_seen) table_stray.push_back($realtime);
    end
  end

  always @(posedge steal_clk) begin
    if (judge) begin
      steal_edges.push_back($realtime);
      if (!steal_enable_seen) steal_stray.push_back($realtime);
    end
  end

  // COUNTS
  function automatic int count_between(realtime times [$], realtime from_ns, realtime to_ns);
    int count = 0;
    foreach (times[index]) begin
      if (times[index] >= from_ns && times[index] <= to_ns) count++;
    end
    return count;
  endfunction

  function automatic string counts(realtime from_ns, realtime to_ns);
    return $sformatf("slice_edges=%0d table_edges=%0d table_enabled=%0d table_stray=%0d steal_edges=%0d steal_enabled=%0d steal_stray=%0d",
                     count_between(slice_edges, from_ns, to_ns), count_between(table_edges, from_ns, to_ns),
                     count_between(table_enabled, from_ns, to_ns), count_between(table_stray, from_ns, to_ns),
                     count_between(steal_edges, from_ns, to_ns), count_between(steal_enabled, from_ns, to_ns),
                     count_between(steal_stray, from_ns, to_ns));
  endfunction

  // The bench prints its steady window only at the end of a run.
  final begin
    realtime from_ns;
    realtime to_ns;
    from_ns = clock_gating_tb.bench.steady_from_ns;
    to_ns = clock_gating_tb.bench.steady_to_ns;
    $display("GATING %m run %s", counts(0.0, $realtime));
    if (to_ns > from_ns) begin
      $display("GATING %m window %0d %0d %s", $rtoi(from_ns), $rtoi(to_ns), counts(from_ns, to_ns));
    end
  end

endmodule
