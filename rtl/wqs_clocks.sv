module wqs_clocks (
  input  logic core_clk,
  input  logic ring_clk,
  input  logic core_rst_n,
  input  logic ring_rst_n,
  input  logic test_mode,
  input  logic scan_en,
  output logic [3:0] group_clk,
  output logic ring_gclk,
  output logic core_rst,
  output logic ring_rst,
  output logic core_rst_ring,
  output logic ring_rst_core,
  output logic clear,
  output logic [7:0] clear_addr
);

  // shift phase counter
  logic [1:0] phase_q;
  logic func_seen_q;
  logic shift_seen_q;
  logic [3:0] gate_enable;

  always_ff @(posedge core_clk) begin
    if (scan_en) begin
      phase_q <= phase_q + 2'd1;
    end else begin
      phase_q <= 2'd0;
    end
  end

  // outside shift two flops of opposite sense enable the gates, because timing analysis stops the clock
  // at a clock gate whose enable is constant. their or is 1 on every edge, the first capture edge included.
  // both can start low at power-up, so the core reset pin opens the gates as well, or the first edge after
  // power-up would be lost and the core reset would reach the outputs one edge late
  always_ff @(posedge core_clk) begin
    func_seen_q <= ~scan_en;
    shift_seen_q <= scan_en;
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (scan_en) begin
        gate_enable[k] = (phase_q == 2'(k));
      end else begin
        gate_enable[k] = func_seen_q | shift_seen_q | ~core_rst_n;
      end
    end
  end

  // group clock gates
  wqs_clock_gate u_group_gate_0 (
    .clk         (core_clk),
    .enable      (gate_enable[0]),
    .test_enable (1'b0),
    .gclk        (group_clk[0])
  );

  wqs_clock_gate u_group_gate_1 (
    .clk         (core_clk),
    .enable      (gate_enable[1]),
    .test_enable (1'b0),
    .gclk        (group_clk[1])
  );

  wqs_clock_gate u_group_gate_2 (
    .clk         (core_clk),
    .enable      (gate_enable[2]),
    .test_enable (1'b0),
    .gclk        (group_clk[2])
  );

  wqs_clock_gate u_group_gate_3 (
    .clk         (core_clk),
    .enable      (gate_enable[3]),
    .test_enable (1'b0),
    .gclk        (group_clk[3])
  );

  // ring clock, group 0 in test modes
  wqs_clock_mux u_ring_mux (
    .clk0    (ring_clk),
    .clk1    (group_clk[0]),
    .select  (test_mode),
    .clk_out (ring_gclk)
  );

  // reset synchronizers
  logic core_rst_n_core;
  logic ring_rst_n_ring;
  logic core_rst_n_ring;
  logic ring_rst_n_core;

  wqs_sync u_core_rst_sync (
    .clk (group_clk[0]),
    .rst (1'b0),
    .d   (core_rst_n),
    .q   (core_rst_n_core)
  );

  wqs_sync u_ring_rst_sync (
    .clk (ring_gclk),
    .rst (1'b0),
    .d   (ring_rst_n),
    .q   (ring_rst_n_ring)
  );

  wqs_sync u_core_rst_ring_sync (
    .clk (ring_gclk),
    .rst (1'b0),
    .d   (core_rst_n),
    .q   (core_rst_n_ring)
  );

  wqs_sync u_ring_rst_core_sync (
    .clk (group_clk[0]),
    .rst (1'b0),
    .d   (ring_rst_n),
    .q   (ring_rst_n_core)
  );

  // test modes take the reset pins directly
  assign core_rst = test_mode ? ~core_rst_n : ~core_rst_n_core;
  assign ring_rst = test_mode ? ~ring_rst_n : ~ring_rst_n_ring;
  assign core_rst_ring = test_mode ? ~core_rst_n : ~core_rst_n_ring;
  assign ring_rst_core = test_mode ? ~ring_rst_n : ~ring_rst_n_core;

  // post-reset clear of every macro word
  always_ff @(posedge group_clk[0]) begin
    if (core_rst) begin
      clear <= 1'b1;
      clear_addr <= 8'd0;
    end else if (clear) begin
      clear_addr <= clear_addr + 8'd1;
      if (clear_addr == 8'd255) begin
        clear <= 1'b0;
      end
    end
  end

endmodule
