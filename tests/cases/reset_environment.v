// The interface's clocks and resets, as assumptions.
module reset_environment (
  input core_clk,
  input fabric_clk,
  input core_reset,
  input fabric_reset
);

  // CLOCK EDGES
  reg core_previous = 1'b0;
  reg fabric_previous = 1'b0;
  reg core_reset_previous = 1'b1;
  reg fabric_reset_previous = 1'b1;

  always @($global_clock) begin
    core_previous <= core_clk;
    fabric_previous <= fabric_clk;
    core_reset_previous <= core_reset;
    fabric_reset_previous <= fabric_reset;
  end

  wire core_edge = core_clk && !core_previous;
  wire fabric_edge = fabric_clk && !fabric_previous;

  // CLOCK RATIO
  // 850 and 625 MHz: two core edges at most between fabric edges, one fabric edge at most between
  // core edges.
  reg [1:0] core_edges_since_fabric = 2'd0;
  reg [1:0] fabric_edges_since_core = 2'd0;

  always @($global_clock) begin
    if (fabric_edge) begin
      core_edges_since_fabric <= core_edge ? 2'd1 : 2'd0;
    end else if (core_edge && core_edges_since_fabric != 2'd3) begin
      core_edges_since_fabric <= core_edges_since_fabric + 2'd1;
    end
    if (core_edge) begin
      fabric_edges_since_core <= fabric_edge ? 2'd1 : 2'd0;
    end else if (fabric_edge && fabric_edges_since_core != 2'd3) begin
      fabric_edges_since_core <= fabric_edges_since_core + 2'd1;
    end
  end

  always @* begin
    assume (core_edges_since_fabric <= 2'd2);
    assume (fabric_edges_since_core <= 2'd1);
  end

  // RESETS
  // Both are asserted at power-up, change only at an edge of their own clock, and are held for at
  // least four edges of it.
  reg [2:0] core_reset_edges = 3'd0;
  reg [2:0] fabric_reset_edges = 3'd0;

  always @($global_clock) begin
    if (!core_reset) begin
      core_reset_edges <= 3'd0;
    end else if (core_edge && core_reset_edges != 3'd4) begin
      core_reset_edges <= core_reset_edges + 3'd1;
    end
    if (!fabric_reset) begin
      fabric_reset_edges <= 3'd0;
    end else if (fabric_edge && fabric_reset_edges != 3'd4) begin
      fabric_reset_edges <= fabric_reset_edges + 3'd1;
    end
  end

  always @* begin
    if (!core_edge) assume (core_reset == core_reset_previous);
    if (!fabric_edge) assume (fabric_reset == fabric_reset_previous);
    if (core_reset_previous && !core_reset) assume (core_reset_edges == 3'd4);
    if (fabric_reset_previous && !fabric_reset) assume (fabric_reset_edges == 3'd4);
  end

endmodule
