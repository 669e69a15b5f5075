`timescale 1ns/1ps

module capture_monitor (
  input logic core_clk,
  input logic core_rst_n,
  input logic ring_rst_n,
  input logic ring_in_valid,
  input logic [15:0] ring_in_data,
  input logic [15:0] scan_in,
  input logic scan_en,
  input logic strobe
);

  timeunit 1ps;
  timeprecision 1ps;

  // four test clock periods
  localparam time SETTLE = 10000;

  int a1_count = 0;
  int a2_count = 0;
  time last_rise = 0;
  bit risen = 0;
  time changed_at [6];
  string names [6] = '{"ring_in_valid", "ring_in_data", "core_rst_n", "ring_rst_n", "scan_in", "scan_en"};

  initial begin
    for (int pin = 0; pin < 6; pin++) begin
      changed_at[pin] = 0;
    end
  end

  function automatic void a1_error(int pin, time edge_time);
    a1_count++;
    $display("A1 error: %s changed at %0.3f ns, %0.3f ns before the core_clk edge at %0.3f ns (10 ns needed)",
             names[pin], changed_at[pin] / 1000.0, (edge_time - changed_at[pin]) / 1000.0, edge_time / 1000.0);
  endfunction

  // a change in the time step of an edge is caught here whichever of the two is seen first
  function automatic void note_change(int pin);
    changed_at[pin] = $time;
    if (risen && last_rise == $time) begin
      a1_error(pin, last_rise);
    end
  endfunction

  always @(ring_in_valid) note_change(0);
  always @(ring_in_data) note_change(1);
  always @(core_rst_n) note_change(2);
  always @(ring_rst_n) note_change(3);
  always @(scan_in) note_change(4);
  always @(scan_en) note_change(5);

  always @(posedge core_clk) begin
    last_rise = $time;
    risen = 1;
    for (int pin = 0; pin < 6; pin++) begin
      if ($time - changed_at[pin] < SETTLE) begin
        a1_error(pin, $time);
      end
    end
    if (strobe === 1'b1) begin
      a2_count++;
      $display("A2 error: core_clk edge at %0.3f ns inside a strobe", $time / 1000.0);
    end
  end

  always @(posedge strobe) begin
    if (risen && $time - last_rise < SETTLE) begin
      a2_count++;
      $display("A2 error: strobe at %0.3f ns, %0.3f ns after the core_clk edge at %0.3f ns (10 ns needed)",
               $time / 1000.0, ($time - last_rise) / 1000.0, last_rise / 1000.0);
    end
  end

endmodule

module capture_tb;

  localparam realtime PERIOD = 2.5;
  localparam realtime SETTLE = 4 * PERIOD;
  localparam realtime STROBE_WIDTH = 1.0;
  localparam int RESPONSE_EDGES = 12;

  localparam logic [1:0] FRAME_READ = 2'b00;
  localparam logic [1:0] FRAME_WRITE = 2'b01;
  localparam logic [1:0] FRAME_RESPONSE = 2'b10;
  localparam logic [1:0] STATUS_OK = 2'b00;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_SCRATCH = 8'h0D;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b0;
  logic desc_valid = 1'b0;
  logic [127:0] desc_header = '0;
  logic desc_ready;
  logic cpl_valid = 1'b0;
  logic [47:0] cpl_record = '0;
  logic cpl_credit;
  logic rel_valid;
  logic [15:0] rel_data;
  logic rel_ready = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  daugava_wqs dut (.*);

  logic strobe = 1'b0;

  capture_monitor u_monitor (
    .core_clk      (dut.core_clk),
    .core_rst_n    (dut.core_rst_n),
    .ring_rst_n    (dut.ring_rst_n),
    .ring_in_valid (dut.ring_in_valid),
    .ring_in_data  (dut.ring_in_data),
    .scan_in       (dut.scan_in),
    .scan_en       (dut.scan_en),
    .strobe        (strobe)
  );

  // tester state
  realtime changed_at = 0.0;
  realtime last_rise = 0.0;
  bit early_ring_input = 0;
  bit early_pending = 0;
  bit early_scan_enable = 0;
  bit early_scan_pending = 0;
  int strobe_log;
  int strobes = 0;
  int checks = 0;
  int wrong = 0;
  logic strobed_valid;
  logic [15:0] strobed_data;
  logic [15:0] strobed_scan;

  task automatic check(input bit good, input string what);
    checks++;
    if (!good) begin
      wrong++;
      $display("check failed at %0.3f ns: %s", $realtime, what);
    end
  endtask

  // step 1, pins change with the clock stopped
  task automatic change_ring(input logic valid, input logic [15:0] data);
    ring_in_valid = valid;
    ring_in_data = data;
    changed_at = $realtime;
  endtask

  task automatic change_scan_enable(input logic level);
    scan_en = level;
    changed_at = $realtime;
  endtask

  task automatic change_resets(input logic core_level, input logic ring_level, input logic [15:0] scan_level);
    core_rst_n = core_level;
    ring_rst_n = ring_level;
    scan_in = scan_level;
    changed_at = $realtime;
  endtask

  // step 2, edges at the test clock period once the pins have settled
  task automatic pulse(input int edges);
    if ($realtime < changed_at + SETTLE) begin
      #(changed_at + SETTLE - $realtime);
    end
    for (int edge_index = 0; edge_index < edges; edge_index++) begin
      core_clk = 1'b1;
      last_rise = $realtime;
      #(PERIOD / 2);
      core_clk = 1'b0;

      // the early variant raises ring_in_valid before the last edge of the burst instead of after it
      if (early_pending && edge_index == edges - 2) begin
        ring_in_valid = 1'b1;
        early_pending = 0;
      end

      // the early scan variant lowers scan_en before the last shift edge instead of after it
      if (early_scan_pending && edge_index == edges - 2) begin
        scan_en = 1'b0;
        early_scan_pending = 0;
      end
      #(PERIOD / 2);
    end
  endtask

  // step 3, strobe with the clock stopped
  task automatic strobe_outputs();
    if ($realtime < last_rise + SETTLE) begin
      #(last_rise + SETTLE - $realtime);
    end
    strobe = 1'b1;
    strobed_valid = ring_out_valid;
    strobed_data = ring_out_data;
    strobed_scan = scan_out;
    strobes++;
    $fdisplay(strobe_log, "%0.3f ring_out_valid %b", $realtime, strobed_valid);
    $fdisplay(strobe_log, "%0.3f ring_out_data %h", $realtime, strobed_data);
    $fdisplay(strobe_log, "%0.3f scan_out %h", $realtime, strobed_scan);
    #(STROBE_WIDTH);
    strobe = 1'b0;
  endtask

  task automatic ring_edge(input logic valid, input logic [15:0] data);
    change_ring(valid, data);
    pulse(1);
    strobe_outputs();
  endtask

  // frame gap, several edges with the ring inputs idle
  task automatic ring_idle(input int edges);
    change_ring(1'b0, 16'h0000);
    pulse(edges);
    strobe_outputs();
    check(strobed_valid === 1'b0, $sformatf("ring_out_valid %b in a frame gap", strobed_valid));
  endtask

  // one edge per idle ring cycle until the response frame has left
  task automatic collect_response(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [15:0] words [3];
    int count = 0;
    int delay = 0;

    for (int edge_index = 1; edge_index <= RESPONSE_EDGES && count < 3; edge_index++) begin
      ring_edge(1'b0, 16'h0000);
      if (strobed_valid === 1'b1) begin
        if (count == 0) begin
          delay = edge_index;
        end
        words[count] = strobed_data;
        count++;
      end else if (count > 0) begin
        break;
      end
    end

    check(count == 3, $sformatf("%s: response of %0d words", what, count));
    if (count == 3) begin
      check(words[0] === {4'd0, FRAME_RESPONSE, STATUS_OK, address},
            $sformatf("%s: response header %h, expected %h", what, words[0], {4'd0, FRAME_RESPONSE, STATUS_OK, address}));
      check({words[2], words[1]} === expected,
            $sformatf("%s: response data %h, expected %h", what, {words[2], words[1]}, expected));
      $display("%s: response header after edge n+%0d", what, delay);
    end
  endtask

  task automatic read_register(input logic [7:0] address, input logic [31:0] expected, input string what);
    ring_edge(1'b1, {4'd0, FRAME_READ, 2'b00, address});
    collect_response(address, expected, what);
    ring_idle(6);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data, input string what);
    ring_edge(1'b1, {4'd0, FRAME_WRITE, 2'b00, address});
    ring_edge(1'b1, data[15:0]);
    ring_edge(1'b1, data[31:16]);
    collect_response(address, data, what);
    ring_idle(6);
  endtask

  // a request for the next node leaves one edge after each word, its hop count one lower
  task automatic forward_write(input logic [3:0] hop, input logic [7:0] address, input logic [31:0] data);
    logic [15:0] words [3];
    logic [15:0] expected [3];

    words = '{{hop, FRAME_WRITE, 2'b00, address}, data[15:0], data[31:16]};
    expected = '{{hop - 4'd1, FRAME_WRITE, 2'b00, address}, data[15:0], data[31:16]};
    for (int word = 0; word < 3; word++) begin
      ring_edge(1'b1, words[word]);
      check(strobed_valid === 1'b1 && strobed_data === expected[word],
            $sformatf("forwarded word %0d: valid %b data %h, expected %h", word, strobed_valid, strobed_data, expected[word]));
    end
    ring_idle(6);
  endtask

  initial begin
    string log_name;

    if (!$value$plusargs("strobe_log=%s", log_name)) begin
      log_name = "capture_strobes.log";
    end
    strobe_log = $fopen(log_name, "w");
    if (strobe_log == 0) begin
      $display("CAPTURE FAIL: cannot write %s", log_name);
      $finish;
    end
    early_ring_input = $test$plusargs("early_ring_input");
    early_scan_enable = $test$plusargs("early_scan_enable");

    // gate enables settle, and the shift phase clears
    pulse(4);

    // one edge for each group in shift, then back to capture
    change_scan_enable(1'b1);
    early_scan_pending = early_scan_enable;
    pulse(4);
    change_scan_enable(1'b0);
    pulse(1);

    // reset from the pins, which bypass the synchronizers in test_mode
    change_resets(1'b0, 1'b0, 16'h5A3C);
    pulse(8);
    strobe_outputs();
    check(strobed_valid === 1'b0 && strobed_data === 16'h0000,
          $sformatf("ring output valid %b data %h in reset, expected 0 and 0000", strobed_valid, strobed_data));

    // the clear of 256 edges and the busy flag's crossing
    change_resets(1'b1, 1'b1, 16'h5A3C);
    early_pending = early_ring_input;
    pulse(300);
    strobe_outputs();
    check(strobed_valid === 1'b0, $sformatf("ring_out_valid %b after the clear", strobed_valid));

    read_register(ADDRESS_ID, 32'h5751_0001, "read ID");
    read_register(ADDRESS_CONTROL, 32'h0000_0003, "read CONTROL");
    write_register(ADDRESS_SCRATCH, 32'h1F2E_3D4C, "write SCRATCH");
    read_register(ADDRESS_SCRATCH, 32'h1F2E_3D4C, "read SCRATCH");
    forward_write(4'd1, ADDRESS_SCRATCH, 32'hCAFE_F00D);
    read_register(ADDRESS_SCRATCH, 32'h1F2E_3D4C, "read SCRATCH after a forwarded write");

    $fclose(strobe_log);
    $display("%0d strobes, %0d checks, %0d wrong, A1 fired %0d, A2 fired %0d",
             strobes, checks, wrong, u_monitor.a1_count, u_monitor.a2_count);
    if (u_monitor.a1_count == 0 && u_monitor.a2_count == 0 && wrong == 0 && checks > 0) begin
      $display("CAPTURE PASS: A1 0, A2 0, %0d checks, %0d strobes", checks, strobes);
    end else begin
      $display("CAPTURE FAIL: A1 %0d, A2 %0d, %0d of %0d checks wrong", u_monitor.a1_count, u_monitor.a2_count,
               wrong, checks);
    end
    $finish;
  end

endmodule
