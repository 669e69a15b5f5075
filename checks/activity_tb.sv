`timescale 1ns / 1ps

module activity_tb;

  localparam real CORE_PERIOD = 1.052;
  localparam real TEST_PERIOD = 2.5;
  localparam int STORM_WARMUP = 400;
  localparam int STORM_WINDOW = 2100;
  localparam int SHIFT_WARMUP = 520;
  localparam int SHIFT_WINDOW = 240;

  logic core_clk = 1'b0, ring_clk = 1'b0;
  logic core_rst_n = 1'b0, ring_rst_n = 1'b0;
  logic test_mode = 1'b0, scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  logic desc_valid = 1'b0, cpl_valid = 1'b0, rel_ready = 1'b0;
  logic [127:0] desc_header = '0;
  logic [47:0] cpl_record = '0;
  wire desc_ready, cpl_credit, rel_valid;
  wire [15:0] rel_data;

  // ring idle
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [15:0] ring_out_data;

  daugava_wqs dut (.*);

  string vcd_file = "activity.vcd";
  string workload = "storm";
  int errors = 0;

  // record codeword: data bit k takes the k-th position from 1 that is not a power of two
  function automatic logic [47:0] record(input logic [31:0] increment, input logic [7:0] counter);
    logic [41:0] data;
    logic [5:0] check;
    int k;
    data = {2'b00, counter, increment};
    check = '0;
    k = 0;
    for (int position = 1; position <= 48; position++) begin
      if ((position & (position - 1)) != 0) begin
        for (int i = 0; i < 6; i++) begin
          if (position[i]) check[i] = check[i] ^ data[k];
        end
        k++;
      end
    end
    return {check, data};
  endfunction

  function automatic logic [127:0] wait_header(input int queue, input int counter, input logic [31:0] target);
    return {64'd0, target, 10'd0, counter[7:0], queue[9:0], 4'h1};
  endfunction

  // storm state
  logic [31:0] value [0:63];
  logic [127:0] headers [0:2047];
  int header_head = 0, header_tail = 0;
  int credits = 0, next_counter = 0;
  bit storm_on = 0;
  longint records = 0, releases = 0, cycle = 0;

  // transfers at each edge, new inputs a quarter period later
  always @(posedge core_clk) begin
    if (!test_mode) begin
      cycle++;
      if (cpl_credit === 1'b1) credits++;
      if (cpl_valid) records++;
      if (desc_valid && desc_ready === 1'b1) header_head++;
      if (rel_valid === 1'b1 && rel_ready) begin
        releases++;
        headers[header_tail % 2048] = wait_header(rel_data[9:0], rel_data[9:2], value[rel_data[9:2]] + 32'd6);
        header_tail++;
      end
      #(CORE_PERIOD / 4.0);
      desc_valid = header_head < header_tail;
      desc_header = headers[header_head % 2048];
      cpl_valid = storm_on && credits > 0;
      if (cpl_valid) begin
        credits--;
        cpl_record = record(32'd1, 8'(next_counter));
        value[next_counter] = value[next_counter] + 32'd1;
        next_counter = (next_counter + 1) % 64;
      end
    end
  end

  task automatic core_cycles(input int count);
    repeat (count) begin
      #(CORE_PERIOD / 2.0) core_clk = 1'b1;
      #(CORE_PERIOD / 2.0) core_clk = 1'b0;
    end
  endtask

  // sixty-four counters with full head rows, a record in every cycle, every release posted again
  task automatic run_storm();
    longint start_records;
    longint start_releases;
    fork
      forever #5.0 ring_clk = ~ring_clk;
    join_none
    for (int c = 0; c < 64; c++) begin
      value[c] = '0;
      for (int i = 0; i < 4; i++) begin
        headers[header_tail] = wait_header(4 * c + i, c, 32'(2 + c % 5));
        header_tail++;
      end
    end
    core_cycles(48);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    rel_ready = 1'b1;
    core_cycles(270);
    while (header_head < header_tail && cycle < 3000) core_cycles(1);
    core_cycles(16);
    storm_on = 1;
    core_cycles(STORM_WARMUP);

    start_records = records;
    start_releases = releases;
    $dumpfile(vcd_file);
    $dumpvars(2, dut);
    core_cycles(STORM_WINDOW);
    $display("ACTIVITY storm: %0d cycles of %.3f ns, %0d records, %0d queues released",
             STORM_WINDOW, CORE_PERIOD, records - start_records, releases - start_releases);
    if ((records - start_records) * 10 < STORM_WINDOW * 9) errors++;
    if (releases == start_releases) errors++;
  endtask

  task automatic test_cycles(input int count);
    repeat (count) begin
      #(TEST_PERIOD / 2.0) core_clk = 1'b1;
      #(TEST_PERIOD / 2.0) core_clk = 1'b0;
    end
  endtask

  // every chain loaded with random bits, then shifted on the four staggered group clocks
  task automatic run_shift();
    int toggles [0:15];
    logic [15:0] last_out;
    test_mode = 1'b1;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    test_cycles(4);
    scan_en = 1'b1;
    for (int s = 0; s < SHIFT_WARMUP + SHIFT_WINDOW; s++) begin
      if (s == SHIFT_WARMUP) begin
        $dumpfile(vcd_file);
        $dumpvars(2, dut);
        last_out = scan_out;
        foreach (toggles[i]) toggles[i] = 0;
      end
      scan_in = 16'($urandom);
      test_cycles(4);
      for (int i = 0; i < 16; i++) begin
        if (s >= SHIFT_WARMUP && scan_out[i] !== last_out[i]) toggles[i]++;
      end
      last_out = scan_out;
    end
    $display("ACTIVITY shift: %0d shift cycles of %.1f ns", SHIFT_WINDOW, 4 * TEST_PERIOD);
    for (int i = 0; i < 16; i++) begin
      if (toggles[i] == 0 || $isunknown(scan_out[i])) begin
        $display("chain %0d: scan_out did not move", i);
        errors++;
      end
    end
  endtask

  initial begin
    void'($value$plusargs("vcd=%s", vcd_file));
    void'($value$plusargs("workload=%s", workload));
    if (workload == "storm") begin
      run_storm();
    end else if (workload == "shift") begin
      run_shift();
    end else begin
      $display("unknown workload %s", workload);
      errors++;
    end
    $display("ACTIVITY %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
