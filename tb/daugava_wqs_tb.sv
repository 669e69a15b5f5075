`timescale 1ns / 1ps

module daugava_wqs_tb;
  import daugava_model::*;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_ERROR = 8'h03;
  localparam logic [7:0] REG_WAITS_REGISTERED = 8'h04;
  localparam logic [7:0] REG_RECORDS_APPLIED = 8'h05;
  localparam logic [7:0] REG_QUEUES_RELEASED = 8'h06;
  localparam logic [7:0] REG_ECC_CORRECTED = 8'h07;
  localparam logic [7:0] REG_RECORDS_DROPPED = 8'h08;
  localparam logic [7:0] REG_WAITERS = 8'h09;
  localparam logic [7:0] REG_POOL_USED = 8'h0A;
  localparam logic [7:0] REG_RELEASE_LEVEL = 8'h0B;
  localparam logic [7:0] REG_RELEASE_HIGH_WATER = 8'h0C;
  localparam logic [7:0] REG_SCRATCH = 8'h0D;

  localparam logic [1:0] FRAME_READ = 2'b00;
  localparam logic [1:0] FRAME_WRITE = 2'b01;
  localparam logic [1:0] FRAME_RESPONSE = 2'b10;
  localparam logic [1:0] FRAME_RESERVED = 2'b11;
  localparam logic [1:0] STATUS_OK = 2'b00;
  localparam logic [1:0] STATUS_NOT_READY = 2'b01;
  localparam logic [1:0] STATUS_BAD_ADDRESS = 2'b10;

  localparam int READY_ALWAYS = 0;
  localparam int READY_NEVER = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_DROPS = 3;

  localparam int RESET_HOLD_CYCLES = 48;
  localparam int RING_RESET_HOLD = 5;
  localparam int ERROR_LIMIT = 25;

  // clocks
  real core_period = 1.176;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.176;
    end
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // ring clock runs from an odd offset so its edges drift against the core clock
  initial begin
    #3.217;
    forever begin
      #5.0;
      ring_clk = ~ring_clk;
    end
  end

  // design
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic test_mode = 1'b0;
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

  daugava_wqs dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .desc_valid     (desc_valid),
    .desc_header    (desc_header),
    .desc_ready     (desc_ready),
    .cpl_valid      (cpl_valid),
    .cpl_record     (cpl_record),
    .cpl_credit     (cpl_credit),
    .rel_valid      (rel_valid),
    .rel_data       (rel_data),
    .rel_ready      (rel_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  wqs_model model;
  string test_name = "basic";
  bit verbose = 0;
  int seed = 1;
  longint cycle_limit = 60000;

  // core port state
  longint cycle = 0;
  logic [127:0] desc_fifo[$];
  logic [47:0] cpl_fifo[$];
  int credits_held = 0;
  int ready_mode = READY_ALWAYS;
  int ready_percent = 50;
  bit hold_records = 0;
  bit strict_drain = 0;
  bit intake_off_check = 0;
  bit release_off_check = 0;
  bit auto_repost = 0;
  int repost_step = 6;
  bit test_phase = 0;
  logic test_ready = 1'b0;

  logic drove_desc_valid = 1'b0;
  logic drove_cpl_valid = 1'b0;
  logic drove_rel_ready = 1'b0;
  logic saw_desc_ready = 1'b0;
  logic saw_rel_valid = 1'b0;
  logic [15:0] saw_rel_data = '0;

  int core_reset_request = 0;
  int core_hold = RESET_HOLD_CYCLES;
  longint core_reset_edge = 0;
  longint core_release_edge = -1;

  longint records_accepted = 0;
  longint first_desc_accept = -1;
  longint first_record_accept = -1;
  longint last_record_accept = -1;
  longint desc_waiting_since = -1;
  longint desc_longest_wait = 0;
  longint last_credit = -1;
  longint longest_credit_gap = 0;
  int last_header_outcome = 0;
  int last_record_outcome = 0;
  int header_pending[QUEUES];
  bit mark_next_record = 0;
  longint marked_record_accept = -1;
  longint marked_first_present = -1;

  // ring state
  typedef struct packed {
    logic valid;
    logic [15:0] data;
    logic forward;
    logic [15:0] forward_data;
    logic local_request;
  } ring_word_t;

  longint ring_cycle = 0;
  ring_word_t ring_tx[$];
  bit ring_lock = 0;
  int ring_reset_request = 0;
  int ring_hold = RING_RESET_HOLD;
  longint ring_reset_edge = 0;
  logic [15:0] ring_last_word = '0;
  longint ring_release_edge = -1;
  logic expect_forward = 1'b0;
  logic [15:0] expect_forward_data = '0;
  bit response_wanted = 0;
  int response_count = 0;
  logic [15:0] response_words[3];
  bit response_done = 0;
  bit ring_aborted = 0;
  longint forwarded_words = 0;
  bit probe_done = 0;
  bit probe_answered = 0;
  logic [1:0] probe_status = '0;
  logic [31:0] probe_data = '0;

  longint header_edge = 0;
  longint last_word_edge = 0;
  bit request_met_reset = 0;
  longint core_fall_ring_edge = -100;
  longint clear_end_ring_edge = -1;
  real last_ring_edge_time = 0.0;
  longint probe_header_edge = 0;
  longint probe_last_edge = 0;
  bit clear_probes_done = 0;

  logic [31:0] scratch_value = '0;
  logic [31:0] control_value = 32'h3;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    last_ring_edge_time = $realtime;
  end

  function automatic void fail(string message);
    model.now = cycle;
    model.fail(message);
  endfunction

  function automatic int ready_draw();
    case (ready_mode)
      READY_ALWAYS: return 1;
      READY_NEVER: return 0;
      READY_RANDOM: return ($urandom_range(99, 0) < ready_percent) ? 1 : 0;
      default: return (!drove_rel_ready) ? 1 : (($urandom_range(99, 0) < ready_percent) ? 0 : 1);
    endcase
  endfunction

  function automatic logic [127:0] wait_header(int queue, int counter, logic [31:0] target);
    logic [127:0] header;
    header = {$urandom, $urandom, $urandom, $urandom};
    header[3:0] = 4'h1;
    header[13:4] = queue[9:0];
    header[21:14] = counter[7:0];
    header[63:32] = target;
    return header;
  endfunction

  // core ports, driven and judged between rising edges
  always @(negedge core_clk) begin
    longint k;
    bit in_reset;
    bit held;
    model.now = cycle;

    // transfers at the last edge
    if (!test_phase && drove_desc_valid && saw_desc_ready) begin
      last_header_outcome = model.post_header(desc_header);
      if (verbose) $display("%0d header %0d counter %0d target %0d: %0d", cycle, desc_header[13:4], desc_header[21:14], desc_header[63:32], last_header_outcome);
      void'(desc_fifo.pop_front());
      header_pending[desc_header[13:4]]--;
      if (first_desc_accept < 0) begin
        first_desc_accept = cycle;
      end
      if (cycle - desc_waiting_since > desc_longest_wait) begin
        desc_longest_wait = cycle - desc_waiting_since;
      end
      desc_waiting_since = -1;
    end
    if (!test_phase && drove_cpl_valid) begin
      last_record_outcome = model.apply_record(cpl_record);
      if (verbose) $display("%0d record %h: %0d", cycle, cpl_record, last_record_outcome);
      records_accepted++;
      last_record_accept = cycle;
      if (first_record_accept < 0) begin
        first_record_accept = cycle;
      end
      if (mark_next_record) begin
        mark_next_record = 0;
        marked_record_accept = cycle;
        marked_first_present = -1;
      end
    end
    if (!test_phase && saw_rel_valid && drove_rel_ready) begin
      model.take();
    end

    // core reset requests
    if (core_reset_request > 0 && core_rst_n) begin
      core_rst_n = 1'b0;
      core_reset_edge = cycle;
      core_hold = core_reset_request;
      core_reset_request = 0;
      clear_end_ring_edge = -1;
      core_fall_ring_edge = ring_cycle;
      if (response_wanted) request_met_reset = 1;
      model.reset();
      credits_held = 0;
      desc_fifo.delete();
      cpl_fifo.delete();
      foreach (header_pending[q]) header_pending[q] = 0;
      desc_waiting_since = -1;
      mark_next_record = 0;
      first_desc_accept = -1;
      first_record_accept = -1;
      control_value = 32'h3;
      scratch_value = '0;
      intake_off_check = 0;
      release_off_check = 0;
    end else if (!core_rst_n) begin
      core_hold--;
      if (core_hold <= 0) begin
        core_rst_n = 1'b1;
        core_release_edge = cycle;
      end
    end
    in_reset = !core_rst_n || (core_release_edge < core_reset_edge);

    // outputs after the last edge
    k = cycle - (core_release_edge + 1);
    if (!test_phase && cycle >= core_reset_edge + 3) begin
      if (in_reset || k <= 256) begin
        if (desc_ready !== 1'b0) fail("desc_ready high during reset or clear");
        if (cpl_credit !== 1'b0) fail("cpl_credit high during reset or clear");
        if (rel_valid !== 1'b0) fail("rel_valid high during reset or clear");
      end else if (k == 257) begin
        clear_end_ring_edge = (last_ring_edge_time > $realtime - core_period / 2.0) ? ring_cycle - 1 : ring_cycle;
        if (desc_ready !== 1'b1) fail("desc_ready not high after edge 257");
        if (cpl_credit !== 1'b1) fail("no credit after edge 257");
      end else if (k >= 258 && k <= 264) begin
        if (cpl_credit !== 1'b1) fail($sformatf("no credit after edge %0d", k));
      end
    end

    if (!test_phase && cycle >= core_reset_edge + 3 && scan_out !== 16'd0) begin
      fail($sformatf("scan_out %h in func", scan_out));
    end

    if (!test_phase && !in_reset && k >= 257) begin
      if (cpl_credit === 1'b1) begin
        credits_held++;
        if (credits_held > CREDITS) fail($sformatf("%0d credits held, more than the buffer", credits_held));
        if (last_credit >= 0 && cycle - last_credit > longest_credit_gap) begin
          longest_credit_gap = cycle - last_credit;
        end
        last_credit = cycle;
      end
      if (intake_off_check && desc_ready !== 1'b0) fail("desc_ready high with intake disabled");

      held = saw_rel_valid && !drove_rel_ready;
      if (held) begin
        if (rel_valid !== 1'b1 || rel_data !== saw_rel_data) begin
          fail($sformatf("presented queue %h withdrawn or changed to %h before it was taken", saw_rel_data, rel_data));
        end
      end else if (rel_valid === 1'b1) begin
        if (release_off_check) fail("queue presented with release disabled");
        if (verbose) $display("%0d present %0d cause %0d", cycle, rel_data[9:0], rel_data[11:10]);
        model.present(rel_data);
        if (marked_record_accept >= 0 && marked_first_present < 0) begin
          marked_first_present = cycle;
        end
        if (auto_repost) begin
          int q;
          int c;
          q = int'(rel_data[9:0]);
          c = int'(model.waiter_counter[q]);
          desc_fifo.push_back(wait_header(q, c, model.value[c] + repost_step[31:0]));
          header_pending[q]++;
        end
      end
      if (strict_drain && model.releasable > 0 && rel_valid !== 1'b1) begin
        fail($sformatf("rel_valid low with %0d queues in the release buffer", model.releasable));
      end
    end

    saw_desc_ready = desc_ready;
    saw_rel_valid = rel_valid;
    saw_rel_data = rel_data;

    // inputs for the next edge
    if (!in_reset && !test_phase && desc_fifo.size() > 0) begin
      desc_valid = 1'b1;
      desc_header = desc_fifo[0];
      if (desc_waiting_since < 0) begin
        desc_waiting_since = cycle;
      end
    end else begin
      desc_valid = 1'b0;
      desc_header = {$urandom, $urandom, $urandom, $urandom};
    end
    if (!in_reset && !test_phase && !hold_records && cpl_fifo.size() > 0 && credits_held > 0) begin
      cpl_valid = 1'b1;
      cpl_record = cpl_fifo.pop_front();
      credits_held--;
    end else begin
      cpl_valid = 1'b0;
      cpl_record = 48'({$urandom, $urandom});
    end
    if (test_phase) begin
      rel_ready = test_ready;
    end else begin
      rel_ready = (!in_reset && ready_draw() == 1) ? 1'b1 : 1'b0;
    end

    drove_desc_valid = desc_valid;
    drove_cpl_valid = cpl_valid;
    drove_rel_ready = rel_ready;

    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run still going after %0d cycles", cycle_limit));
      finish_run();
    end
    if (model.errors > ERROR_LIMIT) begin
      finish_run();
    end
  end

  // node rule for a frame passing this node
  function automatic void queue_frame(logic [15:0] words[$]);
    ring_word_t word;
    logic [3:0] hop;
    logic [1:0] kind;
    bit local_request;
    hop = words[0][15:12];
    kind = words[0][11:10];
    local_request = (kind == FRAME_READ || kind == FRAME_WRITE) && hop == 4'd0;
    foreach (words[i]) begin
      word.valid = 1'b1;
      word.data = words[i];
      word.local_request = local_request && i == 0;
      word.forward = !local_request;
      word.forward_data = words[i];
      if (i == 0 && (kind == FRAME_READ || kind == FRAME_WRITE) && hop != 4'd0) begin
        word.forward_data[15:12] = hop - 4'd1;
      end
      ring_tx.push_back(word);
    end
    word = '0;
    ring_tx.push_back(word);
  endfunction

  function automatic void ring_reset_start(int hold);
    ring_rst_n = 1'b0;
    ring_reset_edge = ring_cycle;
    ring_hold = hold;
    ring_tx.delete();
    if (response_wanted) begin
      ring_aborted = 1;
    end
    response_wanted = 0;
    response_count = 0;
  endfunction

  // ring port, driven and judged between rising ring edges
  always @(negedge ring_clk) begin
    ring_word_t word;
    bit quiet;
    bit may_drive;

    if (ring_reset_request > 0 && ring_rst_n) begin
      ring_reset_start(ring_reset_request);
      ring_reset_request = 0;
    end else if (!ring_rst_n) begin
      ring_hold--;
      if (ring_hold <= 0) begin
        ring_rst_n = 1'b1;
        ring_release_edge = ring_cycle;
      end
    end

    // the node is out of reset after ring edge 1 and takes a word at edge 2
    quiet = !ring_rst_n || ring_cycle <= ring_release_edge + 2 || ring_release_edge < ring_reset_edge;
    may_drive = ring_rst_n && ring_cycle >= ring_release_edge + 2 && ring_release_edge >= ring_reset_edge;

    // output after the last ring edge
    if (!ring_rst_n || test_phase) begin
      ring_last_word = '0;
    end
    if (!test_phase && ring_cycle >= ring_reset_edge + 3) begin
      // an idle output holds the last word sent, or zero after a ring reset
      if (ring_out_valid === 1'b1) begin
        ring_last_word = ring_out_data;
      end else if (!ring_rst_n && ring_out_data !== 16'd0) begin
        fail($sformatf("ring_out_data %h during ring reset", ring_out_data));
      end else if (ring_out_data !== ring_last_word) begin
        fail($sformatf("idle ring_out_data %h, last word sent %h", ring_out_data, ring_last_word));
      end

      if (quiet) begin
        if (ring_out_valid !== 1'b0) fail("ring_out_valid high during ring reset");
      end else if (expect_forward) begin
        if (ring_out_valid !== 1'b1 || ring_out_data !== expect_forward_data) begin
          fail($sformatf("ring word %h not forwarded, out valid %b data %h", expect_forward_data, ring_out_valid, ring_out_data));
        end
        forwarded_words++;
      end else if (ring_out_valid === 1'b1) begin
        if (!response_wanted || response_count >= 3) begin
          fail($sformatf("unexpected ring word %h", ring_out_data));
        end else begin
          if (response_count == 0) begin
            check_response_time(ring_out_data[9:8]);
          end
          response_words[response_count] = ring_out_data;
          response_count++;
          if (response_count == 3) begin
            response_done = 1;
            response_wanted = 0;
          end
        end
      end else if (response_count == 1 || response_count == 2) begin
        fail("response frame broken by an idle cycle");
        response_count = 0;
      end
    end

    // next word
    expect_forward = 1'b0;
    if (!test_phase && may_drive && ring_tx.size() > 0) begin
      word = ring_tx.pop_front();
      ring_in_valid = word.valid;
      ring_in_data = word.valid ? word.data : 16'($urandom);
      expect_forward = word.valid && word.forward;
      expect_forward_data = word.forward_data;
      if (word.local_request) begin
        header_edge = ring_cycle + 1;
        last_word_edge = (word.data[11:10] == FRAME_WRITE) ? ring_cycle + 3 : ring_cycle + 1;
        request_met_reset = 0;
        response_wanted = 1;
        response_count = 0;
        response_done = 0;
      end
    end else if (!test_phase) begin
      ring_in_valid = 1'b0;
      ring_in_data = 16'($urandom);
    end
  end

  // ring master, one access at a time
  // The access is served by this one process because Verilator inlines every task call, and with
  // the access inlined at each call site the bench took minutes to compile.
  bit ring_job = 0;
  bit ring_job_write = 0;
  logic [7:0] ring_job_address = '0;
  logic [31:0] ring_job_data = '0;
  logic [1:0] ring_result_status = '0;
  logic [31:0] ring_result_data = '0;
  bit ring_result_answered = 0;

  initial begin
    logic [15:0] words[$];
    int waited;
    forever begin
      wait (ring_job);
      if (verbose) $display("%0d ring access %0d %h", ring_cycle, ring_job_write, ring_job_address);
      words.delete();
      words.push_back({4'd0, ring_job_write ? FRAME_WRITE : FRAME_READ, 2'b00, ring_job_address});
      if (ring_job_write) begin
        words.push_back(ring_job_data[15:0]);
        words.push_back(ring_job_data[31:16]);
      end
      ring_aborted = 0;
      response_done = 0;
      queue_frame(words);
      waited = 0;
      ring_result_answered = 0;
      ring_result_status = 2'b11;
      ring_result_data = '0;
      while (!response_done && !ring_aborted && waited < 400) begin
        @(negedge ring_clk);
        waited++;
      end
      if (response_done) begin
        ring_result_answered = 1;
        ring_result_status = response_words[0][9:8];
        ring_result_data = {response_words[2], response_words[1]};
        if (response_words[0][15:12] != 4'd0 || response_words[0][11:10] != FRAME_RESPONSE
            || response_words[0][7:0] != ring_job_address) begin
          fail($sformatf("response header %h for address %h", response_words[0], ring_job_address));
        end
        if (ring_result_status == STATUS_OK && ring_job_write && ring_result_data != ring_job_data) begin
          fail($sformatf("write response carries %h, written %h", ring_result_data, ring_job_data));
        end
        if (ring_result_status != STATUS_OK && ring_result_data != 32'd0) begin
          fail($sformatf("response with status %0d carries data %h", ring_result_status, ring_result_data));
        end
      end else if (!ring_aborted) begin
        fail($sformatf("no ring response for address %h", ring_job_address));
        response_wanted = 0;
      end

      // idle until the frame gap has passed
      while (ring_tx.size() > 0) @(negedge ring_clk);
      ring_job = 0;
    end
  end

  task automatic ring_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                             output logic [1:0] status, output logic [31:0] read_data, output bit answered);
    while (ring_lock) @(negedge ring_clk);
    ring_lock = 1;
    ring_job_write = write;
    ring_job_address = address;
    ring_job_data = data;
    ring_job = 1;
    wait (!ring_job);
    status = ring_result_status;
    read_data = ring_result_data;
    answered = ring_result_answered;
    ring_lock = 0;
  endtask

  // ring access run in a forked thread, results kept for the caller
  task automatic ring_probe(input bit write, input logic [7:0] address, input logic [31:0] data);
    probe_done = 0;
    ring_access(write, address, data, probe_status, probe_data, probe_answered);
    probe_header_edge = header_edge;
    probe_last_edge = last_word_edge;
    probe_done = 1;
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    logic [1:0] status;
    bit answered;
    ring_access(0, address, '0, status, data, answered);
    if (answered && status != STATUS_OK) begin
      fail($sformatf("read of %h answered with status %0d", address, status));
    end
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [1:0] status;
    logic [31:0] echo;
    bit answered;
    ring_access(1, address, data, status, echo, answered);
    if (answered && status != STATUS_OK) begin
      fail($sformatf("write of %h answered with status %0d", address, status));
    end
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected, mask));
    end
  endtask

  task automatic ring_forward(input logic [15:0] words[$]);
    while (ring_lock) @(negedge ring_clk);
    ring_lock = 1;
    if (verbose) $display("%0d ring passing %h", ring_cycle, words[0]);
    queue_frame(words);
    while (ring_tx.size() > 0) @(negedge ring_clk);
    @(negedge ring_clk);
    ring_lock = 0;
  endtask

  // a frame that passes the node, of a random legal kind
  task automatic ring_passing_frame();
    logic [15:0] words[$];
    int kind;
    kind = $urandom_range(3, 0);
    case (kind)
      0: words.push_back({4'($urandom_range(15, 1)), FRAME_READ, 2'b00, 8'($urandom)});
      1: begin
        words.push_back({4'($urandom_range(15, 1)), FRAME_WRITE, 2'b00, 8'($urandom)});
        words.push_back(16'($urandom));
        words.push_back(16'($urandom));
      end
      2: begin
        words.push_back({4'($urandom), FRAME_RESPONSE, 2'($urandom), 8'($urandom)});
        words.push_back(16'($urandom));
        words.push_back(16'($urandom));
      end
      default: begin
        words.push_back({4'($urandom), FRAME_RESERVED, 2'($urandom), 8'($urandom)});
        repeat ($urandom_range(2, 0)) words.push_back(16'($urandom));
      end
    endcase
    ring_forward(words);
  endtask

  // passing frames in the background until stopped
  bit background_stop = 0;
  bit background_running = 0;

  task automatic ring_background(input int gap);
    background_stop = 0;
    background_running = 1;
    fork
      begin
        while (!background_stop) begin
          ring_passing_frame();
          repeat ($urandom_range(gap, 0)) @(negedge ring_clk);
        end
        background_running = 0;
      end
    join_none
  endtask

  task automatic ring_background_stop();
    background_stop = 1;
    while (background_running) @(posedge core_clk);
  endtask

  // core-side helpers, all on rising edges
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic post_wait(input int queue, input int counter, input logic [31:0] target);
    desc_fifo.push_back(wait_header(queue, counter, target));
    header_pending[queue]++;
  endtask

  task automatic post_header(input logic [127:0] header);
    desc_fifo.push_back(header);
    header_pending[header[13:4]]++;
  endtask

  task automatic send(input int counter, input logic [31:0] increment, input logic [1:0] op = OP_ADD);
    cpl_fifo.push_back(model.encode_record(increment, counter[7:0], op));
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    while ((desc_fifo.size() > 0 || cpl_fifo.size() > 0) && waited < 20000) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 20000) begin
      fail($sformatf("stimulus stuck: %0d headers and %0d records not taken", desc_fifo.size(), cpl_fifo.size()));
      finish_run();
    end
    wait_cycles(2);
  endtask

  // settling and register checks, served by one process for the same reason as the ring master
  int service_command = 0;
  int service_limit = 6000;

  initial begin
    int waited;
    int quiet;
    int saved_mode;
    forever begin
      wait (service_command != 0);
      if (service_command == 1) begin
        if (verbose) $display("%0d settle", cycle);
        drain();
        saved_mode = ready_mode;
        ready_mode = READY_ALWAYS;
        strict_drain = 0;
        waited = 0;
        quiet = 0;
        while (quiet < 48 && waited < service_limit) begin
          @(posedge core_clk);
          waited++;
          if (model.releasable == 0 && rel_valid === 1'b0 && credits_held == CREDITS) begin
            quiet++;
          end else begin
            quiet = 0;
          end
        end
        if (quiet < 48) begin
          model.report_lost(8);
          if (credits_held != CREDITS) fail($sformatf("%0d credits back of %0d", credits_held, CREDITS));
          if (rel_valid === 1'b1) fail($sformatf("queue %h still presented", rel_data));
        end
        model.close_round();
        model.mark_settled();
        ready_mode = saved_mode;
      end else begin
        reg_expect(REG_ID, 32'h5751_0001);
        reg_expect(REG_CONTROL, control_value);
        reg_expect(REG_STATUS, 32'h7);
        reg_expect(REG_ERROR, {25'd0, model.error_bits}, ~{25'd0, model.error_uncertain});
        reg_expect(REG_WAITS_REGISTERED, model.waits_registered);
        reg_expect(REG_RECORDS_APPLIED, model.records_applied);
        reg_expect(REG_QUEUES_RELEASED, model.queues_released);
        reg_expect(REG_ECC_CORRECTED, model.ecc_corrected);
        reg_expect(REG_RECORDS_DROPPED, model.records_dropped);
        reg_expect(REG_WAITERS, model.waiters);
        reg_expect(REG_RELEASE_LEVEL, 32'd0);
        reg_expect(REG_SCRATCH, scratch_value);
        reg_expect(REG_POOL_USED, model.pool_rows());
        reg_write(REG_RELEASE_HIGH_WATER, $urandom);
        reg_expect(REG_RELEASE_HIGH_WATER, 32'd0);
        reg_write(REG_ERROR, 32'hFFFF_FFFF);
        model.error_bits = '0;
        model.error_uncertain = '0;
        reg_expect(REG_ERROR, 32'd0);
      end
      service_command = 0;
    end
  end

  // wait until every owed release is out and the block is idle
  task automatic settle(input int limit = 6000);
    service_limit = limit;
    service_command = 1;
    wait (service_command == 0);
  endtask

  task automatic check_registers();
    service_command = 2;
    wait (service_command == 0);
  endtask

  // settle with rel_ready held as it is, for filling the release buffer
  task automatic quiesce(input int count);
    drain();
    wait_cycles(count);
  endtask

  task automatic set_control(input logic [31:0] value);
    if (value[0]) intake_off_check = 0;
    if (value[1]) release_off_check = 0;
    reg_write(REG_CONTROL, value);
    control_value = value & 32'h3;
    intake_off_check = !value[0];
    release_off_check = !value[1];
  endtask

  task automatic core_reset();
    core_reset_request = RESET_HOLD_CYCLES;
    while (core_reset_request > 0 || !core_rst_n) @(posedge core_clk);
  endtask

  task automatic wait_clear();
    while (cycle < core_release_edge + 1 + 266) @(posedge core_clk);
  endtask

  // response header after ring edge n+4 or n+5, not ready after n+1, or at once when a reset cut in
  function automatic void check_response_time(input logic [1:0] status);
    longint m;
    m = ring_cycle;
    if (header_edge >= core_fall_ring_edge - 6 && header_edge <= core_fall_ring_edge + 6) begin
      request_met_reset = 1;
    end
    if (status == STATUS_NOT_READY && !request_met_reset) begin
      if (m != last_word_edge + 1) fail($sformatf("not-ready response after ring edge n+%0d", m - last_word_edge));
    end else if (status == STATUS_NOT_READY) begin
      if (m > last_word_edge + 5) fail($sformatf("not-ready response after ring edge n+%0d", m - last_word_edge));
    end else if (m != last_word_edge + 4 && m != last_word_edge + 5) begin
      fail($sformatf("response after ring edge n+%0d", m - last_word_edge));
    end
  endfunction

  // not ready from the fourth ring edge after the reset pin falls until the clear ends,
  // ok from the fifth ring edge after core edge 257
  function automatic void check_clear_answer(input string what);
    if (!probe_answered) begin
      fail($sformatf("%s around a core reset got no response", what));
    end else if (probe_header_edge >= core_fall_ring_edge + 4
                 && (clear_end_ring_edge < 0 || probe_last_edge <= clear_end_ring_edge)) begin
      if (probe_status != STATUS_NOT_READY) fail($sformatf("%s during reset or clear answered with status %0d", what, probe_status));
    end else if (clear_end_ring_edge >= 0 && probe_header_edge >= clear_end_ring_edge + 5) begin
      if (probe_status != STATUS_OK) fail($sformatf("%s after the clear answered with status %0d", what, probe_status));
    end
  endfunction

  // the first access on each port after a core reset, called as the reset is released
  task automatic check_first_core_access();
    post_wait(1, 1, model.value[1] + 32'd5);
    send(1, 32'd5);
    wait_clear();
    if (first_desc_accept != core_release_edge + 1 + 258) begin
      fail($sformatf("first header accepted at edge %0d after reset, expected 258", first_desc_accept - core_release_edge - 1));
    end
    if (first_record_accept != core_release_edge + 1 + 258) begin
      fail($sformatf("first record accepted at edge %0d after reset, expected 258", first_record_accept - core_release_edge - 1));
    end
  endtask

  // a register read whose header is sampled at the fifth ring edge after edge 257 gets status ok
  task automatic check_first_register_access();
    logic [31:0] data;
    while (clear_end_ring_edge < 0) @(negedge ring_clk);
    while (ring_cycle < clear_end_ring_edge + 4) @(negedge ring_clk);
    reg_read(REG_ID, data);
    if (data != 32'h5751_0001) fail($sformatf("ID reads %h after the clear", data));
  endtask

  // the first access after a ring reset, at ring edge 2
  task automatic check_first_ring_access(input bit local_read);
    logic [15:0] words[$];
    longint sent;
    int waited;
    while (ring_rst_n) @(negedge ring_clk);
    while (ring_lock) @(negedge ring_clk);
    if (local_read) begin
      probe_done = 0;
      fork
        ring_probe(0, REG_ID, '0);
      join_none
      waited = 0;
      while (!probe_done && waited < 600) begin
        @(negedge ring_clk);
        waited++;
      end
      if (!probe_answered) fail("no response to a read at ring edge 2 after reset");
      else if (probe_status == STATUS_OK && probe_data != 32'h5751_0001) fail($sformatf("ID read %h", probe_data));
    end else begin
      ring_lock = 1;
      words.push_back({4'd3, FRAME_READ, 2'b00, 8'h44});
      queue_frame(words);
      sent = forwarded_words;
      while (!ring_rst_n) @(negedge ring_clk);
      repeat (6) @(negedge ring_clk);
      if (forwarded_words != sent + 1) fail("frame at ring edge 2 after reset not forwarded");
      ring_lock = 0;
    end
  endtask

  task automatic finish_run();
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", model.errors);
    end
    $finish;
  endtask

  task automatic figure(input string name, input longint value);
    $display("FIGURE %s %0d", name, value);
  endtask

  // waiters of counter c on queues 4c+i
  task automatic four_waiters(input int counter, input logic [31:0] target, input int base = -1);
    int first;
    first = (base < 0) ? counter * 4 : base;
    for (int i = 0; i < 4; i++) begin
      post_wait(first + i, counter, target);
    end
  endtask

  // runs

  // a wait at or behind the value must be released at once, whatever else waits on the counter
  task automatic released_at_once(input int queue, input int counter, input logic [31:0] target);
    int waited;
    post_wait(queue, counter, target);
    waited = 0;
    while (model.waiting[queue] == 0 && waited < 100) begin
      @(posedge core_clk);
      waited++;
    end
    waited = 0;
    while (model.waiting[queue] && waited < 100) begin
      @(posedge core_clk);
      waited++;
    end
    if (model.waiting[queue]) begin
      fail($sformatf("queue %0d with target value - %0d not released within 100 cycles, beside a waiter 2^31 ahead",
                     queue, model.value[counter] - target));
    end else if (model.presented_cause[queue] != CAUSE_REACHED) begin
      fail($sformatf("queue %0d with target value - %0d released with cause %0d", queue, model.value[counter] - target,
                     model.presented_cause[queue]));
    end
  endtask

  task automatic wait_beside_far_target();
    logic [31:0] base;
    logic [31:0] behind[3] = '{32'd0, 32'd1, 32'd1000};

    // a waiter exactly 2^31 ahead, then a wait at, one behind or 1,000 behind the value
    ready_mode = READY_ALWAYS;
    foreach (behind[i]) begin
      base = model.value[23];
      post_wait(701, 23, base + 32'h8000_0000);
      drain();
      wait_cycles(20);
      released_at_once(901 + i, 23, base - behind[i]);
      settle();
      if (!model.waiting[701]) fail("queue 701 with target 2^31 ahead released without a record");
      send(23, 32'd0, OP_FLUSH);
      settle();
    end
    check_registers();
  endtask

  task automatic run_basic();
    int queue;
    int counter;
    logic [31:0] base;
    logic [9:0] pattern;
    logic [9:0] number;
    int released[4];
    int partner[4];
    int first;

    // Four queues with one queue bit alike are released in one round while their partners,
    // the same numbers with that bit flipped, keep waiting. A release written to the wrong
    // queue state word then shows as a lost or doubled wait.
    for (int b = 0; b < 10; b++) begin
      for (int sense = 0; sense < 2; sense++) begin
        pattern = (b % 2 == 0) ? 10'h2A4 : 10'h15B;
        for (int i = 0; i < 4; i++) begin
          number = (b >= 2) ? {pattern[9:2], 2'(i)} : {pattern[9:4], 2'(i), pattern[1:0]};
          number[b] = (sense == 0);
          released[i] = int'(number);
          number[b] = ~number[b];
          partner[i] = int'(number);
        end
        first = (2 * b + sense) % 4;
        for (int i = 0; i < 4; i++) begin
          post_wait(partner[i], 50, model.value[50] + 32'd5);
        end
        for (int i = 0; i < 4; i++) begin
          post_wait(released[(first + i) % 4], 51, model.value[51] + 32'd1);
        end
        settle();
        send(51, 32'd1);
        settle();

        // released queues wait again, and the partners are still waiting
        for (int i = 0; i < 4; i++) begin
          post_wait(released[(first + i) % 4], 51, model.value[51] + 32'd1);
          post_wait(partner[i], 52, model.value[52]);
        end
        settle();
        send(51, 32'd1);
        send(50, 32'd5);
        settle();
      end
    end

    // one queue waits again after each of its releases
    for (int i = 0; i < 3; i++) begin
      post_wait(7, 53, model.value[53] + 32'd1);
      settle();
      send(53, 32'd1);
      settle();
    end
    check_registers();

    // ordinary traffic, rounds in registration order
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 160; i++) begin
        queue = 200 + round * 160 + i;
        counter = $urandom_range(39, 0);
        post_wait(queue, counter, model.value[counter] + $urandom_range(40, 1));
      end
      settle();
      for (int i = 0; i < 200; i++) begin
        send($urandom_range(39, 0), $urandom_range(3, 1));
        if ($urandom_range(3, 0) == 0) wait_cycles($urandom_range(4, 1));
      end
      ready_mode = READY_RANDOM;
      ready_percent = 70;
      settle();
    end
    for (int c = 0; c < 40; c++) begin
      send(c, 32'd100);
    end
    settle();
    check_registers();

    // back-to-back records on one counter
    for (int i = 0; i < 9; i++) begin
      post_wait(40 + i, 7, model.value[7] + 32'(i + 1));
    end
    post_wait(49, 7, model.value[7] + 32'd10);
    settle();
    repeat (9) send(7, 32'd1);
    settle();
    if (model.waiting[49] != 1) fail("queue 49 released early");
    base = model.value[9];
    for (int i = 0; i < 6; i++) begin
      post_wait(60 + i, 9, base + 32'(3 * i + 3));
    end
    settle();
    repeat (3) begin
      send(9, 32'd2);
      send(8, 32'd1);
    end
    send(9, 32'd12);
    settle();
    send(7, 32'd1);
    settle();

    // equal targets, a lower one registered last
    base = model.value[12];
    for (int i = 0; i < 4; i++) begin
      post_wait(70 + i, 12, base + 32'd100);
    end
    post_wait(74, 12, base + 32'd50);
    settle();
    send(12, 32'd100);
    settle();
    if (!(model.presented_at[70] < model.presented_at[71] && model.presented_at[71] < model.presented_at[72]
          && model.presented_at[72] < model.presented_at[74] && model.presented_at[74] < model.presented_at[73])) begin
      fail($sformatf("equal targets presented at %0d %0d %0d %0d %0d, expected A B C E then D",
                     model.presented_at[70], model.presented_at[71], model.presented_at[72],
                     model.presented_at[74], model.presented_at[73]));
    end

    // two records of 2^31-1 over five waiters
    base = model.value[13];
    for (int i = 0; i < 5; i++) begin
      post_wait(80 + i, 13, base + 32'(10 * (i + 1)));
    end
    settle();
    send(13, 32'h7FFF_FFFF);
    send(13, 32'h7FFF_FFFF);
    settle();

    // window edges
    base = model.value[14];
    post_wait(90, 14, base + 32'h7FFF_FFFF);
    post_wait(91, 14, base);
    post_wait(92, 14, base - 32'd1);
    settle();
    send(14, 32'h7FFF_FFFE);
    settle();
    if (!model.waiting[90]) fail("target 2^31-1 ahead released early");
    send(14, 32'd1);
    settle();
    base = model.value[15];
    post_wait(93, 15, base + 32'h8000_0000);
    post_wait(94, 15, base + 32'd3);
    settle();
    send(15, 32'h8000_0005);
    settle();
    send(15, 32'h7FFF_FFFF);
    settle();
    if (model.waiting[94]) fail("target 3 not released back inside the window");
    send(15, 32'h7FFF_FFFF);
    settle();
    if (model.waiting[93]) fail("target 2^31 not released back inside the window");
    base = model.value[16];
    post_wait(95, 16, base + 32'h9000_0000);
    settle();
    check_registers();

    // duplicates and other opcodes
    post_wait(100, 17, model.value[17] + 32'd50);
    post_wait(100, 18, model.value[18] + 32'd1);
    post_header(wait_header(101, 17, 32'd0) ^ 128'h3);
    post_header(wait_header(102, 17, 32'd0) & ~128'hF);
    settle();
    send(18, 32'd1);
    send(17, 32'd50);
    settle();
    check_registers();

    // intake and release enables
    set_control(32'h2);
    post_wait(110, 20, model.value[20] + 32'd1);
    wait_cycles(100);
    if (model.waiting[110]) fail("header accepted with intake disabled");
    set_control(32'h3);
    settle();
    post_wait(111, 20, model.value[20] + 32'd2);
    post_wait(112, 21, model.value[21] + 32'd1);
    settle();
    ready_mode = READY_NEVER;
    send(20, 32'd2);
    wait_cycles(20);
    set_control(32'h1);
    send(21, 32'd1);
    wait_cycles(100);
    ready_mode = READY_ALWAYS;
    wait_cycles(20);
    if (!model.waiting[112]) fail("queue presented with release disabled");
    set_control(32'hFFFF_FFFF);
    settle();
    check_registers();
    wait_beside_far_target();
  endtask

  task automatic measure(input string what, inout int worst);
    int latency;
    latency = int'(marked_first_present - marked_record_accept);
    if (marked_first_present < 0 || latency != 6) begin
      fail($sformatf("%s: first release %0d cycles after the record, expected 6", what, latency));
    end
    if (latency > worst) worst = latency;
  endtask

  task automatic timed_record(input int counter, input logic [31:0] increment);
    wait_cycles(200);
    mark_next_record = 1;
    send(counter, increment);
    settle();
  endtask

  task automatic run_latency();
    int worst;
    logic [31:0] base;
    worst = 0;

    // head row only, both lanes
    for (int c = 10; c < 12; c++) begin
      base = model.value[c];
      for (int i = 0; i < 4; i++) begin
        post_wait(c * 4 + i, c, base + 32'(5 + i));
      end
    end
    settle();
    timed_record(10, 32'd5);
    measure("head row, even lane", worst);
    timed_record(11, 32'd8);
    measure("head row, odd lane", worst);

    // a chain of twenty registered highest first, and a displaced head
    base = model.value[21];
    for (int i = 0; i < 20; i++) begin
      post_wait(100 + i, 21, base + 32'(10 * (20 - i)));
    end
    base = model.value[22];
    for (int i = 0; i < 8; i++) begin
      post_wait(140 + i, 22, base + 32'(100 * (i + 1)));
    end
    post_wait(148, 22, base + 32'd50);
    settle();
    timed_record(21, 32'd10);
    measure("chain with overflow rows", worst);
    timed_record(21, 32'd10);
    measure("chain after a refill", worst);
    timed_record(21, 32'd25);
    measure("round of two", worst);
    timed_record(21, 32'd100);
    measure("three rounds", worst);
    timed_record(22, 32'd50);
    measure("displaced head", worst);
    timed_record(22, 32'd800);
    measure("walk of a whole chain", worst);
    timed_record(21, 32'd1000);
    measure("end of a chain", worst);
    figure("wake_latency_cycles", longint'(worst));
    check_registers();
  endtask

  task automatic run_workload();
    int counter;
    longint start_cycle;
    longint start_count;
    longint window;

    // sixty-four counters with full head rows, refilled as they release
    for (int c = 0; c < 64; c++) begin
      four_waiters(c, model.value[c] + 32'(2 + c % 5));
    end
    settle();
    auto_repost = 1;
    repost_step = 6;
    counter = 0;
    start_cycle = cycle;
    start_count = records_accepted;
    for (int i = 0; i < 12000; i++) begin
      while (cpl_fifo.size() < 4) begin
        send(counter, 32'd1);
        counter = (counter + 1) % 64;
      end
      if (i == 2000) begin
        start_cycle = cycle;
        start_count = records_accepted;
      end
      @(posedge core_clk);
    end
    window = cycle - start_cycle;
    figure("cpl_per_kcycle", ((records_accepted - start_count) * 1000 + window / 2) / window);
    if ((records_accepted - start_count) * 10 < window * 9) begin
      fail($sformatf("workload applied %0d records in %0d cycles", records_accepted - start_count, window));
    end
    auto_repost = 0;
    settle();
    for (int c = 0; c < 64; c++) begin
      send(c, 32'd0, OP_FLUSH);
    end
    settle();
    check_registers();
  endtask

  // one round of four on each of the first counters, held in the buffer with ready low
  task automatic held_rounds(input int counters, input int post_cycles, input int release_cycles);
    for (int c = 0; c < counters; c++) begin
      four_waiters(c, model.value[c] + 32'd1);
    end
    quiesce(post_cycles);
    model.mark_settled();
    for (int c = 0; c < counters; c++) begin
      send(c, 32'd1);
    end
    quiesce(release_cycles);
  endtask

  task automatic run_backpressure();
    logic [31:0] level;
    logic [31:0] high;
    int queue;
    int waited;

    // sixty queues into the held buffer, then a drain with one-cycle drops
    ready_mode = READY_NEVER;
    reg_write(REG_RELEASE_HIGH_WATER, '0);
    held_rounds(15, 100, 200);
    reg_expect(REG_RELEASE_LEVEL, 32'd60);
    reg_expect(REG_RELEASE_HIGH_WATER, 32'd60);
    reg_expect(REG_QUEUES_RELEASED, model.queues_released + 32'(model.releasable));
    reg_expect(REG_STATUS, 32'h5);
    if (model.releasable != 59) fail($sformatf("%0d queues owed while the buffer is held, expected 59", model.releasable));
    ready_mode = READY_DROPS;
    ready_percent = 30;
    strict_drain = 1;
    wait_cycles(150);
    strict_drain = 0;
    settle();

    // more rounds than the buffer holds, on counters of one to eight waiters
    ready_mode = READY_NEVER;
    queue = 0;
    for (int c = 20; c < 68; c++) begin
      for (int i = 0; i < (c % 4) + 1 + ((c % 7 == 0) ? 4 : 0); i++) begin
        post_wait(queue, c, model.value[c] + 32'd3);
        queue++;
      end
    end
    quiesce(300);
    model.mark_settled();
    for (int c = 20; c < 68; c++) begin
      send(c, 32'd3);
    end
    quiesce(400);
    reg_read(REG_RELEASE_LEVEL, level);
    reg_read(REG_RELEASE_HIGH_WATER, high);
    if (level < 61 || level > 128) fail($sformatf("release buffer held %0d queues when full", level));
    if (high != level) fail($sformatf("high water %0d, level %0d", high, level));
    figure("release_level_full", level);

    // records on busy counters and on new ones with the buffer full
    for (int i = 0; i < 8; i++) begin
      post_wait(900 + i, 70 + i, model.value[70 + i] + 32'd1);
    end
    quiesce(100);
    for (int i = 0; i < 24; i++) begin
      send(20 + (i * 5) % 48, 32'd1);
      send(70 + i % 8, 32'd1);
    end
    wait_cycles(300);
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    settle();

    // seven busy counters, then two armed ones in consecutive cycles
    ready_mode = READY_NEVER;
    for (int i = 0; i < 140; i++) begin
      post_wait(i, 100, model.value[100] + 32'd1);
    end
    for (int c = 101; c < 109; c++) begin
      post_wait(140 + (c - 101) * 2, c, model.value[c] + 32'd1);
      post_wait(141 + (c - 101) * 2, c, model.value[c] + 32'd2);
    end
    quiesce(300);
    model.mark_settled();
    send(100, 32'd1);
    quiesce(300);
    for (int c = 101; c < 107; c++) begin
      send(c, 32'd2);
    end
    quiesce(100);
    send(107, 32'd1);
    send(108, 32'd1);
    wait_cycles(200);

    // the stalled counter may reach 2^31-1 past its round's lowest target, and the record that
    // would carry it further is held in the input buffer
    send(100, 32'h7FFF_FFFF);
    wait_cycles(50);
    reg_expect(REG_STATUS, 32'h5);
    send(100, 32'd1);
    wait_cycles(50);
    reg_expect(REG_STATUS, 32'h1);
    ready_mode = READY_DROPS;
    ready_percent = 20;
    settle();
    if (model.waiting[152] || model.waiting[154]) fail("a wake with the counter table full was lost");
    check_registers();

    // With the release buffer full, every idle counter takes two records that carry it 2^31 past its
    // value. Only a counter with a round in progress holds such a record, and an idle one has none.
    ready_mode = READY_NEVER;
    held_rounds(32, 300, 300);
    for (int c = 0; c < COUNTERS; c++) begin
      if (model.pending_on(c) == 0) begin
        send(c, 32'd1);
        send(c, 32'h7FFF_FFFF);
      end
    end
    waited = 0;
    while (cpl_fifo.size() > 0 && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    wait_cycles(50);
    if (credits_held != CREDITS) fail($sformatf("%0d credits back of %0d after records on idle counters", credits_held, CREDITS));
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    settle();
    check_registers();
  endtask

  // a wait on counter 208 while its pending round fetches the word, the table full of rounds of
  // twelve other counters whose values lie above the wait's target
  task automatic wait_during_fetch(input int offset);
    logic [31:0] base;
    logic [31:0] step;
    int other;

    base = model.value[208];
    for (int i = 0; i < 12; i++) begin
      other = 160 + 2 * i;
      step = base + 32'h100 - model.value[other];
      if (step != 32'd0 && !step[31]) send(other, step);
    end
    settle();
    for (int i = 0; i < 4; i++) begin
      post_wait(900 + i, 208, base + 32'(i + 1));
    end
    for (int i = 0; i < 12; i++) begin
      post_wait(920 + i, 160 + 2 * i, model.value[160 + 2 * i] + 32'd1);
    end
    settle();

    // records on the twelve at edges E to E+11, the add on 208 at E+12, the wait at E+12+offset
    for (int i = 0; i < 12; i++) begin
      send(160 + 2 * i, 32'd1);
    end
    send(208, 32'd2);
    wait_cycles(12 + offset);
    post_wait(910, 208, base + 32'd9);
    settle();
    if (!model.waiting[910]) begin
      fail($sformatf("queue 910 released with counter 208 %0d below its target, the wait joined during the word read (offset %0d)",
                     base + 32'd9 - model.value[208], offset));
    end
    send(208, 32'd7);
    settle();
    if (model.waiting[910]) fail($sformatf("queue 910 not released at its target, offset %0d", offset));
  endtask

  task automatic run_lane();
    int counter;
    longint start_cycle;
    longint start_count;
    longint window;
    longint posted;
    int waited;

    // even counters only, walks under a record in every cycle
    for (int i = 0; i < 16; i++) begin
      four_waiters(2 * i, model.value[2 * i] + 32'(3 + i % 4), 4 * i);
    end
    settle();
    auto_repost = 1;
    repost_step = 5;
    counter = 0;
    start_cycle = cycle;
    start_count = records_accepted;
    for (int i = 0; i < 5000; i++) begin
      while (cpl_fifo.size() < 4) begin
        send(2 * counter, 32'd1);
        counter = (counter + 1) % 16;
      end
      if (i == 1000) begin
        start_cycle = cycle;
        start_count = records_accepted;
      end
      @(posedge core_clk);
    end
    window = cycle - start_cycle;
    figure("lane_cpl_per_kcycle", ((records_accepted - start_count) * 1000 + window / 2) / window);
    if ((records_accepted - start_count) * 10 < window * 9) begin
      fail($sformatf("single lane applied %0d records in %0d cycles", records_accepted - start_count, window));
    end
    auto_repost = 0;
    settle();
    for (int i = 0; i < 16; i++) begin
      send(2 * i, 32'd0, OP_FLUSH);
    end
    settle();

    // eight rounds fill the table, then a stream on an idle counter of the same lane
    for (int i = 0; i < 8; i++) begin
      four_waiters(40 + 2 * i, model.value[40 + 2 * i] + 32'd1, 200 + 4 * i);
    end
    settle();
    for (int i = 0; i < 8; i++) begin
      send(40 + 2 * i, 32'd1);
    end
    for (int i = 0; i < 60; i++) begin
      send(100, 32'd1);
    end
    wait_cycles(4);
    post_wait(300, 102, model.value[102]);
    posted = cycle;
    waited = 0;
    while (model.presented_at[300] < 0 && waited < 400) begin
      if (cpl_fifo.size() < 4) send(100, 32'd1);
      @(posedge core_clk);
      waited++;
    end
    figure("stream_wait_cycles", model.presented_at[300] - posted);
    if (model.presented_at[300] < 0 || model.presented_at[300] - posted > 100) begin
      fail($sformatf("wait behind a record stream registered after %0d cycles", waited));
    end
    post_wait(301, 104, model.value[104] + 32'd1);
    repeat (40) send(100, 32'd1);
    send(104, 32'd1);
    settle();
    check_registers();
    for (int offset = -4; offset <= 6; offset++) begin
      wait_during_fetch(offset);
    end
    check_registers();
  endtask

  task automatic run_pool();
    int queue;
    int counter;
    longint walk_start;
    longint longest_walk;
    longint longest_intake;
    longest_walk = 0;
    longest_intake = 0;

    for (int pass = 0; pass < 2; pass++) begin
      // one bank on two counters, then on one
      desc_longest_wait = 0;
      for (int i = 0; i < 256; i++) begin
        counter = (pass == 0) ? 20 + i % 2 : 22;
        post_wait(4 * i + pass, counter, model.value[counter] + 32'($urandom_range(5000, 1)));
      end
      settle();

      // the other banks in chains of five
      counter = 30;
      queue = 0;
      for (int i = 0; i < 1024; i++) begin
        if (i % 4 != pass) begin
          post_wait(i, counter, model.value[counter] + 32'($urandom_range(100, 1)));
          queue++;
          if (queue % 5 == 0) counter++;
        end
      end
      settle();
      if (desc_longest_wait > longest_intake) longest_intake = desc_longest_wait;
      if (desc_longest_wait > 64) fail($sformatf("a header waited %0d cycles at intake", desc_longest_wait));
      reg_expect(REG_WAITERS, 32'd1024);
      reg_expect(REG_POOL_USED, model.pool_rows());
      post_wait(5, 200, 32'd7);
      settle();

      // release everything, the long chains take a refill per round
      walk_start = cycle;
      for (int c = 20; c < counter + 1; c++) begin
        send(c, 32'd6000);
      end
      settle(100000);
      if (cycle - walk_start > longest_walk) longest_walk = cycle - walk_start;
      check_registers();
    end
    figure("intake_longest_wait_cycles", longest_intake);
    figure("pool_walk_cycles", longest_walk);
  endtask

  // no record held, every credit back soon after the last record
  task automatic expect_credits_back(input string what);
    while (cpl_fifo.size() > 0) @(posedge core_clk);
    wait_cycles(16);
    if (credits_held != CREDITS) begin
      fail($sformatf("%s: %0d of %0d credits back 16 cycles after the last record, a record is held", what, credits_held, CREDITS));
    end
  endtask

  // waiters from first_target above the value, then an error or flush record, an add of one on the same
  // counter and a record on the next one on consecutive edges
  task automatic add_behind(input int counter, input int waiters, input int first_queue, input int first_target,
                            input logic [1:0] op, input logic [31:0] increment, input int other_queue, input string what);
    logic [31:0] base;

    base = model.value[counter];
    for (int i = 0; i < waiters; i++) begin
      post_wait(first_queue + i, counter, base + 32'(first_target + i));
    end
    post_wait(other_queue, counter + 1, model.value[counter + 1] + 32'd1);
    settle();
    send(counter, increment, op);
    send(counter, 32'd1);
    send(counter + 1, 32'd1);
    expect_credits_back(what);
  endtask

  task automatic error_after_flush();
    logic [31:0] base;
    int command_count;
    int late_count;

    // a flush and an error record on consecutive edges, 24 waiters in the head and five pool rows
    ready_mode = READY_ALWAYS;
    base = model.value[62];
    for (int i = 0; i < 24; i++) begin
      post_wait(600 + i, 62, base + 32'(100 + i));
    end
    post_wait(630, 63, model.value[63] + 32'd1);
    settle();
    send(62, 32'd0, OP_FLUSH);
    send(62, 32'd0, OP_ERROR);
    send(63, 32'd1);
    expect_credits_back("error record on the edge after a flush");
    settle();

    // only the round already in flight when the error record lands keeps the command cause
    command_count = 0;
    late_count = 0;
    for (int i = 0; i < 24; i++) begin
      if (model.waiting[600 + i]) begin
        fail($sformatf("queue %0d not flushed", 600 + i));
      end else if (model.presented_cause[600 + i] == CAUSE_COMMAND) begin
        command_count++;
        if (i >= 4) late_count++;
      end else if (model.presented_cause[600 + i] != CAUSE_ERROR) begin
        fail($sformatf("queue %0d flushed with cause %0d, expected error", 600 + i, model.presented_cause[600 + i]));
      end
    end
    if (command_count > 4 || late_count > 0) begin
      fail($sformatf("%0d of 24 queues flushed with cause command, %0d of them above the first round, error takes precedence",
                     command_count, late_count));
    end

    // an add behind an error record whose increment reaches no waiter, and behind a flush of 400 waiters
    add_behind(66, 8, 640, 100, OP_ERROR, 32'd5, 650, "add on the edge after an error record");
    settle();
    add_behind(64, 400, 624, 10, OP_FLUSH, 32'd0, 600, "add on the edge after a flush of 400 waiters");
    settle(40000);
    check_registers();
  endtask

  task automatic flush_wide_chain();
    logic [31:0] base;

    // queue 400 may still wait on counter 55 from the flushes with the buffer full
    ready_mode = READY_ALWAYS;
    send(55, 32'd0, OP_FLUSH);
    settle();

    // targets more than 2^31 apart in one chain, then a flush
    base = model.value[14];
    post_wait(400, 14, base + 32'h1000_0000);
    post_wait(401, 14, base + 32'h2000_0000);
    for (int i = 0; i < 6; i++) begin
      post_wait(450 + i, 14, base + 32'h7000_0000 + 32'(i));
    end
    settle();
    send(14, 32'hA000_0000);
    settle();
    post_wait(499, 14, base + 32'hA000_0001);
    settle();
    send(14, 32'd1);
    settle();
    send(14, 32'd0, OP_FLUSH);
    settle();
    foreach (model.waiting[q]) begin
      if (model.waiting[q] && model.waiter_counter[q] == 8'd14) begin
        fail($sformatf("queue %0d (target base + %h) still waiting after a flush of counter 14, whose targets span 2^31",
                       q, model.waiter_target[q] - base));
      end
    end
    check_registers();
  endtask

  task automatic run_flush();
    logic [31:0] base;

    // an error record and a flush command during walks
    for (int c = 50; c < 52; c++) begin
      base = model.value[c];
      for (int i = 0; i < 24; i++) begin
        post_wait((c - 50) * 24 + i, c, base + 32'(10 * (i + 1)));
      end
    end
    settle();
    send(50, 32'd100);
    send(50, 32'd5, OP_ERROR);
    send(51, 32'd100);
    send(51, 32'd0, OP_FLUSH);
    settle();

    // a flush, then an add that reaches some of the flushed waiters
    base = model.value[52];
    for (int i = 0; i < 10; i++) begin
      post_wait(60 + i, 52, base + 32'(10 * (i + 1)));
    end
    settle();
    send(52, 32'd0, OP_FLUSH);
    send(52, 32'd55);
    send(53, 32'd0, OP_FLUSH);
    send(53, 32'd0, OP_FLUSH);
    send(52, 32'd0, OP_FLUSH);
    settle();

    // flushes with the release buffer full
    ready_mode = READY_NEVER;
    for (int i = 0; i < 150; i++) begin
      post_wait(100 + i, 54, model.value[54] + 32'd1);
    end
    for (int c = 55; c < 58; c++) begin
      for (int i = 0; i < 9; i++) begin
        post_wait(300 + (c - 55) * 9 + i, c, model.value[c] + 32'(100 + i));
      end
    end
    quiesce(400);
    model.mark_settled();
    send(54, 32'd1);
    quiesce(300);
    send(55, 32'd0, OP_FLUSH);
    send(56, 32'd3, OP_ERROR);
    send(57, 32'd104);
    send(57, 32'd1, OP_ERROR);
    send(58, 32'h8000_0000, OP_ERROR);
    wait_cycles(200);
    post_wait(400, 55, model.value[55] + 32'd1);
    wait_cycles(200);
    ready_mode = READY_RANDOM;
    ready_percent = 40;
    settle();

    // waits during a flush, and a reserved op
    base = model.value[60];
    for (int i = 0; i < 6; i++) begin
      post_wait(500 + i, 60, base + 32'd20);
    end
    settle();
    send(60, 32'd0, OP_FLUSH);
    post_wait(510, 60, base + 32'd30);
    post_wait(511, 60, base + 32'd30);
    send(60, 32'd20, OP_RESERVED);
    settle();
    send(60, 32'd30);
    settle();
    send(61, 32'd0, OP_FLUSH);
    settle();
    check_registers();
    error_after_flush();
    flush_wide_chain();
  endtask

  task automatic run_reset();
    logic [31:0] base;
    logic [31:0] data;
    logic [35:0] previous_outputs;
    logic [35:0] outputs_now;
    logic [3:0] residues[36];

    // long chains and random traffic, then a core reset
    for (int c = 30; c < 34; c++) begin
      base = model.value[c];
      for (int i = 0; i < 20; i++) begin
        post_wait((c - 30) * 20 + i, c, base + 32'(1000 + 10 * i));
      end
    end
    settle();
    send(30, 32'd500);
    ring_background(3);
    ready_mode = READY_RANDOM;
    for (int i = 0; i < 40; i++) begin
      post_wait(100 + i, 34 + i % 6, model.value[34 + i % 6] + 32'($urandom_range(20, 1)));
      send(34 + (i * 7) % 6, 32'($urandom_range(3, 1)));
    end
    wait_cycles(30);
    core_reset_request = RESET_HOLD_CYCLES;
    while (core_rst_n) @(posedge core_clk);
    wait_cycles(4);
    fork
      begin
        ring_probe(0, REG_ID, '0);
        check_clear_answer("read during a core reset");
      end
    join_none
    while (!core_rst_n) @(posedge core_clk);
    clear_probes_done = 0;
    fork
      begin
        ring_probe(0, REG_WAITERS, '0);
        check_clear_answer("read in the clear");
        ring_probe(1, REG_SCRATCH, 32'h1234_5678);
        check_clear_answer("write in the clear");
        if (probe_status == STATUS_OK) scratch_value = 32'h1234_5678;
        clear_probes_done = 1;
      end
    join_none
    check_first_core_access();
    check_first_register_access();
    ready_mode = READY_ALWAYS;
    ring_background_stop();
    while (!clear_probes_done) @(posedge core_clk);
    reg_expect(REG_SCRATCH, scratch_value);
    settle();

    // pool rows reused after the reset must hold no stale queues
    for (int c = 30; c < 34; c++) begin
      for (int i = 0; i < 20; i++) begin
        post_wait(200 + (c - 30) * 20 + i, c, model.value[c] + 32'(5 + i));
      end
    end
    settle();
    reg_expect(REG_POOL_USED, model.pool_rows());
    for (int c = 30; c < 34; c++) begin
      send(c, 32'd3000);
    end
    settle();
    check_registers();

    // ring reset alone while the core keeps going, a read in flight is lost
    reg_write(REG_SCRATCH, 32'hCAFE_0001);
    scratch_value = 32'hCAFE_0001;
    for (int i = 0; i < 24; i++) begin
      post_wait(400 + i, 40 + i % 6, model.value[40 + i % 6] + 32'(1 + i / 6));
    end
    probe_done = 0;
    fork
      ring_probe(0, REG_SCRATCH, '0);
    join_none
    repeat (2) @(negedge ring_clk);
    ring_reset_request = RING_RESET_HOLD;
    for (int i = 0; i < 24; i++) begin
      send(40 + i % 6, 32'd1);
    end
    check_first_ring_access(0);
    reg_expect(REG_SCRATCH, 32'hCAFE_0001);
    settle();

    // ring reset while a write crosses
    probe_done = 0;
    fork
      ring_probe(1, REG_SCRATCH, 32'h0BAD_F00D);
    join_none
    repeat (3) @(negedge ring_clk);
    ring_reset_request = RING_RESET_HOLD;
    check_first_ring_access(1);
    reg_read(REG_SCRATCH, data);
    if (data != 32'hCAFE_0001 && data != 32'h0BAD_F00D) fail($sformatf("SCRATCH %h after a ring reset", data));
    scratch_value = data;
    repeat (4) reg_expect(REG_SCRATCH, scratch_value);
    settle();
    check_registers();

    // core reset while a read crosses
    probe_done = 0;
    fork
      ring_probe(0, REG_ID, '0);
    join_none
    repeat (2) @(negedge ring_clk);
    core_reset();
    check_first_core_access();
    if (!probe_done || !probe_answered) fail("read across a core reset got no response");
    check_first_register_access();
    settle();
    check_registers();

    // eight queues held in the release buffer, the ring idle
    ready_mode = READY_NEVER;
    for (int i = 0; i < 8; i++) begin
      post_wait(600 + i, 70, model.value[70] + 32'd1);
    end
    quiesce(60);
    send(70, 32'd1);
    quiesce(60);
    while (ring_lock) @(negedge ring_clk);
    ring_lock = 1;
    test_phase = 1;
    test_ready = 1'b0;

    // capture, then shift with the buffer draining
    @(posedge core_clk);
    #(core_period / 4.0);
    test_mode = 1'b1;
    repeat (4) @(posedge core_clk);
    #(core_period / 4.0);
    scan_en = 1'b1;
    test_ready = 1'b1;
    // a passing frame, forwarded on group 0 edges
    ring_in_valid = 1'b1;
    ring_in_data = {4'd2, FRAME_READ, 2'b00, REG_SCRATCH};
    previous_outputs = {desc_ready, cpl_credit, rel_valid, rel_data, ring_out_valid, ring_out_data};
    foreach (residues[i]) residues[i] = '0;
    for (int edge_index = 0; edge_index < 16; edge_index++) begin
      @(posedge core_clk);
      #(core_period / 4.0);
      outputs_now = {desc_ready, cpl_credit, rel_valid, rel_data, ring_out_valid, ring_out_data};
      for (int i = 0; i < 36; i++) begin
        if (outputs_now[i] !== previous_outputs[i]) residues[i][edge_index % 4] = 1'b1;
      end
      previous_outputs = outputs_now;
    end

    // Every flop belongs to one group, so an output may change on one shift edge of four at most.
    // The groups of the output flops are left to scan insertion and are not checked here.
    for (int i = 0; i < 36; i++) begin
      if ($countones(residues[i]) > 1) begin
        fail($sformatf("output bit %0d of {desc_ready, cpl_credit, rel_valid, rel_data, ring_out} changed on shift edges %b mod 4", i, residues[i]));
      end
    end

    // ring node on group 0, edges 0, 4, 8 and 12
    for (int i = 0; i < 17; i++) begin
      if (residues[i][3:1] != 3'b000) begin
        fail($sformatf("bit %0d of {ring_out_valid, ring_out_data} changed on shift edges %b mod 4", i, residues[i]));
      end
    end

    // first capture edge, ring reset alone
    // the core reset stays high at this edge, because its pin also opens the group clock gates
    ring_reset_start(RING_RESET_HOLD);
    ring_in_valid = 1'b0;
    scan_en = 1'b0;
    test_ready = 1'b0;
    @(posedge core_clk);
    #(core_period / 4.0);
    if (ring_out_valid !== 1'b0 || ring_out_data !== 16'd0) begin
      fail($sformatf("first capture edge with the ring reset low left ring_out_valid %b data %h",
                     ring_out_valid, ring_out_data));
    end

    // the next capture edge takes the core reset from the pin
    core_reset_request = RESET_HOLD_CYCLES;
    @(posedge core_clk);
    #(core_period / 4.0);
    if (core_rst_n !== 1'b0) fail("core reset pin not low at the second capture edge");
    if (desc_ready !== 1'b0 || cpl_credit !== 1'b0 || rel_valid !== 1'b0) begin
      fail($sformatf("capture edge with the core reset low left desc_ready %b cpl_credit %b rel_valid %b",
                     desc_ready, cpl_credit, rel_valid));
    end

    // Both resets stay low while test_mode falls, because the synchronizers must have seen them.
    while (ring_rst_n) @(posedge core_clk);
    repeat (3) @(posedge core_clk);
    #(core_period / 4.0);
    test_mode = 1'b0;
    while (ring_cycle < ring_reset_edge + 3) @(negedge ring_clk);
    test_phase = 0;
    ring_lock = 0;
    ready_mode = READY_ALWAYS;
    while (!core_rst_n) @(posedge core_clk);
    check_first_core_access();
    check_first_register_access();
    settle();
    check_registers();
  endtask

  task automatic run_ecc();
    logic [47:0] record;
    int counter;
    int queue;
    int first;
    int second;
    logic [31:0] increment;

    // every single flip is corrected
    for (int b = 0; b < 48; b++) begin
      counter = b % 24;
      queue = b;
      increment = 32'($urandom_range(1000, 1));
      post_wait(queue, counter, model.value[counter] + increment);
      post_wait(queue + 100, counter, model.value[counter] + increment + 32'd1);
      settle();
      record = model.encode_record(increment, counter[7:0], OP_ADD);
      record[b] = ~record[b];
      cpl_fifo.push_back(record);
      settle();
      if (model.waiting[queue]) fail($sformatf("record with bit %0d flipped not applied", b));
    end
    record = model.encode_record(32'd0, 8'd3, OP_FLUSH);
    record[40] = ~record[40];
    cpl_fifo.push_back(record);
    record = model.encode_record(32'd5, 8'd4, OP_ERROR);
    record[47] = ~record[47];
    cpl_fifo.push_back(record);
    settle();
    check_registers();

    // double flips with a syndrome from 49 to 63 are dropped
    for (int s = 49; s < 64; s++) begin
      first = $urandom_range(48, 1);
      while ((first ^ s) < 1 || (first ^ s) > 48) first = $urandom_range(48, 1);
      second = first ^ s;
      counter = 30 + (s % 8);
      queue = 300 + s;
      post_wait(queue, counter, model.value[counter] + 32'd7);
      settle();
      record = model.encode_record(32'd7, counter[7:0], OP_ADD);
      record[model.bit_at_position(first)] = ~record[model.bit_at_position(first)];
      record[model.bit_at_position(second)] = ~record[model.bit_at_position(second)];
      cpl_fifo.push_back(record);
      settle();
      if (!model.waiting[queue]) fail($sformatf("record with syndrome %0d applied", s));
      send(counter, 32'd7);
      settle();
    end
    check_registers();

    // dropped records on pending counters while others are fetched on the same lane
    for (int i = 0; i < 12; i++) begin
      four_waiters(100 + 2 * i, model.value[100 + 2 * i] + 32'd1, 600 + 4 * i);
    end
    settle();
    for (int i = 0; i < 162; i++) begin
      if (i < 12) begin
        send(100 + 2 * i, 32'd1);
      end else if (i % 3 == 2) begin
        send(201, 32'd1);
      end else begin
        send(122, 32'd0, OP_RESERVED);
      end
    end
    settle();
    check_registers();

    // A wait fetches its counter's word on the lane that carries dropped records. The word
    // written one or two cycles earlier must be forwarded to the fetch, or the counter falls
    // behind by one and the closing record does not release the wait.
    for (int k = 0; k < 24; k++) begin
      post_wait(700 + k, 150, model.value[150] + 32'(k + 1));
      repeat (k) send(150, 32'd1);
      repeat (12) send(152, 32'd1, OP_RESERVED);
      settle();
      if (!model.waiting[700 + k]) fail($sformatf("wait at value + %0d released after %0d records", k + 1, k));
      send(150, 32'd1);
      settle();
      if (model.waiting[700 + k]) fail($sformatf("wait at value + %0d not released by record %0d", k + 1, k + 1));
    end
    check_registers();
  endtask

  task automatic run_ring();
    logic [31:0] data;
    logic [1:0] status;
    logic [15:0] words[$];
    bit answered;
    logic [31:0] pattern;
    logic [7:0] address;

    check_registers();

    // scratch patterns, writes to read-only registers
    for (int i = 0; i < 32; i++) begin
      pattern = (i < 16) ? (32'h1 << (2 * i)) | (32'h2 << (2 * i)) : $urandom;
      reg_write(REG_SCRATCH, pattern);
      scratch_value = pattern;
      reg_expect(REG_SCRATCH, pattern);
    end
    reg_write(REG_SCRATCH, 32'hFFFF_FFFF);
    scratch_value = 32'hFFFF_FFFF;
    for (int a = 0; a < 12; a++) begin
      if (a != 1 && a != 3) reg_write(8'(a), 32'hFFFF_FFFF);
    end
    reg_write(REG_CONTROL, 32'hFFFF_FFFF);
    check_registers();

    // addresses not listed
    for (int i = 0; i < 12; i++) begin
      address = (i < 4) ? 8'h0E + 8'(i) : 8'($urandom_range(255, 14));
      ring_access(1'(i % 2), address, $urandom, status, data, answered);
      if (!answered || status != STATUS_BAD_ADDRESS) fail($sformatf("address %h answered with status %0d", address, status));
    end

    // error bits set and cleared one at a time
    post_wait(10, 3, model.value[3] + 32'd100);
    post_wait(10, 3, model.value[3] + 32'd100);
    post_header(wait_header(11, 3, 32'd1) ^ 128'h6);
    send(4, 32'd1, OP_RESERVED);
    send(5, 32'h8000_0000);
    post_wait(12, 6, model.value[6] + 32'h8000_0001);
    cpl_fifo.push_back(model.encode_record(32'd9, 8'd7, OP_ADD) ^ 48'h1);
    cpl_fifo.push_back(model.encode_record(32'd9, 8'd7, OP_ADD) ^ 48'h3);
    cpl_fifo.push_back(model.encode_record(32'd9, 8'd7, OP_ADD) ^ 48'h0600_0000_0000);
    settle();
    reg_expect(REG_ERROR, {25'd0, model.error_bits});
    for (int i = 0; i < 7; i++) begin
      reg_write(REG_ERROR, 32'h1 << i);
      model.error_bits[i] = 1'b0;
      reg_expect(REG_ERROR, {25'd0, model.error_bits});
    end
    check_registers();

    // high water follows the level after a write
    ready_mode = READY_NEVER;
    for (int i = 0; i < 12; i++) begin
      post_wait(20 + i, 8, model.value[8] + 32'd1);
    end
    quiesce(60);
    send(8, 32'd1);
    quiesce(100);
    reg_expect(REG_RELEASE_LEVEL, 32'd12);
    reg_expect(REG_STATUS, 32'h5);
    reg_expect(REG_RELEASE_HIGH_WATER, 32'd12);
    reg_write(REG_RELEASE_HIGH_WATER, 32'd0);
    reg_expect(REG_RELEASE_HIGH_WATER, 32'd12);
    ready_mode = READY_ALWAYS;
    settle();
    reg_expect(REG_RELEASE_HIGH_WATER, 32'd12);
    reg_write(REG_RELEASE_HIGH_WATER, 32'd0);
    reg_expect(REG_RELEASE_HIGH_WATER, 32'd0);

    // passing frames of every kind and hop count
    for (int hop = 1; hop < 16; hop++) begin
      words.delete();
      words.push_back({4'(hop), FRAME_READ, 2'b00, 8'($urandom)});
      ring_forward(words);
      words.delete();
      words.push_back({4'(hop), FRAME_WRITE, 2'b00, 8'($urandom)});
      words.push_back(16'($urandom));
      words.push_back(16'($urandom));
      ring_forward(words);
    end
    for (int hop = 0; hop < 16; hop++) begin
      words.delete();
      words.push_back({4'(hop), FRAME_RESPONSE, 2'(hop), 8'($urandom)});
      words.push_back(16'($urandom));
      words.push_back(16'($urandom));
      ring_forward(words);
      words.delete();
      words.push_back({4'(hop), FRAME_RESERVED, 2'(hop), 8'($urandom)});
      ring_forward(words);
    end
    repeat (40) ring_passing_frame();
    check_registers();
  endtask

  task automatic run_review();
    longint burst_start;

    // two rounds into bank 0 two cycles apart, each queue waits again at once
    for (int i = 0; i < 4; i++) begin
      post_wait(16 * i, 30, model.value[30] + 32'd1);
      post_wait(16 * i + 4, 31, model.value[31] + 32'd1);
    end
    settle();
    auto_repost = 1;
    repost_step = 1;
    send(30, 32'd1);
    send(200, 32'd0);
    send(31, 32'd1);
    while (model.presented_at[52] < 0 || model.presented_at[48] < 0) @(posedge core_clk);
    auto_repost = 0;
    settle();
    for (int i = 0; i < 4; i++) begin
      if (!model.waiting[16 * i] || !model.waiting[16 * i + 4]) fail("bench lost a repost");
    end
    send(30, 32'd1);
    send(31, 32'd1);
    settle();
    check_registers();

    // ninety-six counters with one waiter each, reached back to back
    for (int c = 0; c < 96; c++) begin
      post_wait(100 + c, c, model.value[c] + 32'd1);
    end
    settle();
    hold_records = 1;
    for (int c = 0; c < 96; c++) begin
      send(c, 32'd1);
    end
    wait_cycles(2);
    burst_start = records_accepted;
    longest_credit_gap = 0;
    last_credit = -1;
    mark_next_record = 1;
    hold_records = 0;
    while (records_accepted < burst_start + 96) @(posedge core_clk);
    figure("burst_cpl_per_kcycle", 96000 / (last_record_accept - marked_record_accept + 1));
    if (longest_credit_gap > 64) fail($sformatf("credits stopped for %0d cycles in the burst", longest_credit_gap));
    settle();
    check_registers();

    // three waiters on one target with stamps 2^15 apart, after a core reset
    core_reset();
    check_first_core_access();
    settle();
    stamps_far_apart();
  endtask

  task automatic run_random();
    int queue;
    int counter;
    ring_background(5);
    for (int phase = 0; phase < 10; phase++) begin
      ready_mode = (phase % 3 == 0) ? READY_DROPS : READY_RANDOM;
      ready_percent = 20 + 8 * phase;
      for (int i = 0; i < 500; i++) begin
        case ($urandom_range(9, 0))
          0, 1, 2, 3: begin
            queue = $urandom_range(1023, 0);
            counter = $urandom_range(47, 0);
            if (!model.waiting[queue] && header_pending[queue] == 0) begin
              post_wait(queue, counter, model.value[counter] + 32'($urandom_range(30, 1)));
            end
          end
          4, 5, 6, 7: send($urandom_range(47, 0), 32'($urandom_range(4, 0)));
          8: if ($urandom_range(7, 0) == 0) send($urandom_range(47, 0), 32'($urandom_range(4, 0)), 2'($urandom_range(2, 1)));
          default: wait_cycles($urandom_range(3, 1));
        endcase
        if ($urandom_range(3, 0) == 0) @(posedge core_clk);
      end
      settle();
      model.error_uncertain[ERROR_TARGET_WINDOW] = 1;
      check_registers();
    end
    ring_background_stop();
    settle();
  endtask

  // waits at their counters' values, registered and released at once, to move the stamp on
  task automatic stamp_filler(input int count);
    int queue;
    int counter;
    queue = 64;
    counter = 0;
    for (int i = 0; i < count; i++) begin
      while (desc_fifo.size() >= 4) @(posedge core_clk);
      while (model.waiting[queue] || header_pending[queue] != 0) @(posedge core_clk);
      post_wait(queue, counter, model.value[counter]);
      queue = (queue == 1023) ? 64 : queue + 1;
      counter = (counter + 1) % 40;
    end
  endtask

  task automatic stamps_far_apart();
    int counters[3] = '{50, 51, 52};
    logic [31:0] values[3] = '{32'h9000_0000, 32'h0000_0010, 32'h4000_0000};
    int gaps[2] = '{32'h4000, 32'h4001};
    int queue;
    int worst;
    longint accepted;
    longint accept_edge;
    logic [15:0] first_stamp;

    // counter values, and one waiter on counter 60
    ready_mode = READY_ALWAYS;
    send(50, 32'h4800_0000);
    send(50, 32'h4800_0000);
    send(51, 32'h10);
    send(52, 32'h4000_0000);
    post_wait(20, 60, model.value[60] + 32'd1);
    settle();
    for (int i = 0; i < 3; i++) begin
      if (model.value[counters[i]] != values[i]) begin
        fail($sformatf("counter %0d at %h, expected %h", counters[i], model.value[counters[i]], values[i]));
      end
    end

    // Queues 4i+1 to 4i+3 wait on one target of counters[i], registered 0x4000 and 0x4001 apart,
    // so that their stamps order in a cycle. Queue 4i+4 waits 100 above them.
    for (int j = 0; j < 3; j++) begin
      for (int i = 0; i < 3; i++) begin
        post_wait(4 * i + j + 1, counters[i], values[i] + 32'd100);
      end
      if (j < 2) stamp_filler(gaps[j] - 3);
    end
    for (int i = 0; i < 3; i++) begin
      post_wait(4 * i + 4, counters[i], values[i] + 32'd200);
    end
    drain();

    // the first and the last of each three are 0x8001 apart, so the model leaves their order free
    for (int i = 0; i < 3; i++) begin
      first_stamp = model.waiter_stamp[4 * i + 1];
      if (!model.waiting[4 * i + 1] || !model.waiting[4 * i + 2] || !model.waiting[4 * i + 3]
          || model.waiter_stamp[4 * i + 2] - first_stamp != 16'h4000 || model.waiter_stamp[4 * i + 3] - first_stamp != 16'h8001) begin
        fail($sformatf("waiters on counter %0d not registered at stamps s, s+4000 and s+8001 (%h %h %h)", counters[i],
                       first_stamp, model.waiter_stamp[4 * i + 2], model.waiter_stamp[4 * i + 3]));
      end
      for (int j = 1; j <= 3; j++) begin
        model.waiter_unordered[4 * i + j] = 1;
      end
    end
    settle();
    reg_expect(REG_WAITERS, model.waiters);

    // an armed counter raises no round, so the only waiter of another counter is presented after t+6
    worst = 0;
    timed_record(60, 32'd1);
    measure("only waiter of counter 60 beside armed counters with stamps 2^15 apart", worst);

    // each add reaches the three, presented after edges t+6 to t+8 in any order
    for (int i = 0; i < 3; i++) begin
      accepted = records_accepted;
      send(counters[i], 32'd100);
      while (records_accepted == accepted) @(posedge core_clk);
      accept_edge = last_record_accept;
      wait_cycles(12);
      for (int j = 1; j <= 3; j++) begin
        queue = 4 * i + j;
        if (model.waiting[queue] || model.presented_at[queue] - accept_edge > 8
            || model.presented_cause[queue] != CAUSE_REACHED) begin
          fail($sformatf("queue %0d, stamp %h, target reached by the add on counter %0d at %h: expected presented with cause reached by edge t+8, %s",
                         queue, model.waiter_stamp[queue], counters[i], values[i],
                         model.waiting[queue] ? "still waiting" : $sformatf("presented after t+%0d with cause %0d",
                         model.presented_at[queue] - accept_edge, model.presented_cause[queue])));
        end
      end
      if (!model.waiting[4 * i + 4]) begin
        fail($sformatf("queue %0d released by the add on counter %0d, expected waiting 100 ahead of the value", 4 * i + 4, counters[i]));
      end
      wait_cycles(20);
    end

    // flush the fourth waiters, after the three if they are still waiting
    for (int i = 0; i < 3; i++) begin
      send(counters[i], 32'd0, OP_FLUSH);
    end
    settle();
    for (int i = 0; i < 3; i++) begin
      if (model.waiting[4 * i + 4] || model.presented_cause[4 * i + 4] != CAUSE_COMMAND) begin
        fail($sformatf("queue %0d not released by the flush of counter %0d, expected cause command", 4 * i + 4, counters[i]));
      end
    end
    check_registers();
  endtask

  // one process per run
  bit run_started = 0;
  bit run_finished = 0;

  initial begin
    wait (run_started);
    if (test_name == "basic") begin
      run_basic();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "latency") begin
      run_latency();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "workload") begin
      run_workload();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "backpressure") begin
      run_backpressure();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "lane") begin
      run_lane();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "pool") begin
      run_pool();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "flush") begin
      run_flush();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset") begin
      run_reset();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "ecc") begin
      run_ecc();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "ring") begin
      run_ring();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "review") begin
      run_review();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "random") begin
      run_random();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (!(test_name inside {"basic", "latency", "workload", "backpressure", "lane", "pool", "flush", "reset", "ecc", "ring", "review", "random"})) begin
      fail($sformatf("unknown test %s", test_name));
      run_finished = 1;
    end
  end

  // power-up and run selection
  initial begin
    model = new();
    foreach (header_pending[q]) header_pending[q] = 0;
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (model.encode_record(32'd1, 8'd0, OP_ADD) != 48'h0C00_0000_0001 || model.encode_record(32'd16, 8'd5, OP_ADD) != 48'h1C05_0000_0010
        || model.encode_record(32'd0, 8'd128, OP_FLUSH) != 48'h7A80_0000_0000) begin
      fail("record encoder disagrees with the worked examples");
    end
    cycle_limit = (test_name == "pool" || test_name == "review") ? 200000 : 60000;

    // power-up resets and the first access on every port
    fork
      check_first_ring_access(0);
    join_none
    fork
      check_first_register_access();
    join_none
    check_first_core_access();
    settle();

    run_started = 1;
    wait (run_finished);
    settle();
    finish_run();
  end

endmodule
