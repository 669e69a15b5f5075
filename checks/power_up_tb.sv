`timescale 1ns/1ps

module wqs_power_up_tb;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic desc_valid = 1'b0;
  logic [127:0] desc_header = '0;
  logic cpl_valid = 1'b0;
  logic [47:0] cpl_record = '0;
  logic rel_ready = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic [15:0] scan_in = '0;

  always #0.588 core_clk = ~core_clk;

  initial begin
    #3.217;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // core edges from power-up, the first is edge 0
  int edge_count = -1;
  int release_edge = 1 << 30;

  always @(posedge core_clk) begin
    edge_count <= edge_count + 1;
  end

  // results by start state
  int low_after[4];
  int rise_after[4];
  int closed[4];
  int first_gated[4];

  for (genvar state = 0; state < 4; state++) begin : power_up
    logic desc_ready;
    logic cpl_credit;
    logic rel_valid;
    logic [15:0] rel_data;
    logic ring_out_valid;
    logic [15:0] ring_out_data;
    logic [15:0] scan_out;

    daugava_wqs dut (.*);

    initial begin
      dut.\u_clocks.func_seen_q = state / 2;
      dut.\u_clocks.shift_seen_q = state % 2;
      low_after[state] = -1;
      rise_after[state] = -1;
      closed[state] = 0;
      first_gated[state] = -1;
    end

    // first edge passed by group gate 0, which clocks the reset synchronizer
    always @(posedge core_clk) begin
      #0.1;
      if (first_gated[state] < 0 && dut.\u_clocks.group_clk [0] === 1'b1) begin
        first_gated[state] = edge_count;
      end
    end

    // outputs low until the clear ends
    always @(negedge core_clk) begin
      if (edge_count >= 0 && edge_count < release_edge + 257) begin
        if ({desc_ready, cpl_credit, rel_valid} !== 3'b000) begin
          low_after[state] = -1;
        end else if (low_after[state] < 0) begin
          low_after[state] = edge_count;
        end
      end
      if (edge_count >= release_edge && desc_ready === 1'b1 && rise_after[state] < 0) begin
        rise_after[state] = edge_count - release_edge;
      end
    end

    // the gate enable outside shift after the first edge
    always @(posedge core_clk) begin
      if (edge_count >= 0 && !scan_en && (dut.\u_clocks.func_seen_q | dut.\u_clocks.shift_seen_q ) !== 1'b1) begin
        closed[state] = closed[state] + 1;
      end
    end
  end

  initial begin
    int failed;

    // both resets held for five ring edges, released between core edges
    repeat (5) @(posedge ring_clk);
    @(negedge core_clk);
    release_edge = edge_count + 1;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("reset released before edge %0d, counted as edge 0 from then", release_edge);
    wait (edge_count == release_edge + 270);

    failed = 0;
    for (int k = 0; k < 4; k++) begin
      $display("state func_seen=%0d shift_seen=%0d: outputs low after edge %0d, desc_ready first high after edge %0d,",
               k / 2, k % 2, low_after[k], rise_after[k],
               " group clock 0 first at edge %0d, gate closed at %0d edges", first_gated[k], closed[k]);
      if (low_after[k] < 0 || low_after[k] > 2) begin
        $display("POWER_UP state func_seen=%0d shift_seen=%0d: outputs not low after edge 2 of the reset", k / 2, k % 2);
        failed = failed + 1;
      end
      if (rise_after[k] != 257) begin
        $display("POWER_UP state func_seen=%0d shift_seen=%0d: desc_ready not first high after edge 257", k / 2, k % 2);
        failed = failed + 1;
      end
      if (closed[k] != 0) begin
        $display("POWER_UP state func_seen=%0d shift_seen=%0d: gate enable flops both low at %0d edges", k / 2, k % 2, closed[k]);
        failed = failed + 1;
      end
    end

    if (failed != 0) begin
      $display("POWER_UP FAIL: %0d findings over four start states", failed);
    end else begin
      $display("POWER_UP PASS: four start states, outputs low after edge 2, desc_ready first high after edge 257");
    end
    $finish;
  end

endmodule
