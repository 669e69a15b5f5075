module wqs_counter
  import wqs_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic clear,
  input  logic [7:0] clear_addr,
  input  logic shift,

  input  logic cpl_valid,
  input  logic [47:0] cpl_record,
  output logic cpl_credit,

  input  logic ins_valid,
  output logic ins_ready,
  input  logic [9:0] ins_queue,
  input  logic [7:0] ins_counter,
  input  logic [31:0] ins_target,
  input  logic [15:0] ins_stamp,

  output logic req_valid,
  input  logic req_ready,
  output logic req_kind,
  output logic [7:0] req_counter,
  output logic [2:0] req_entry,
  output logic [31:0] req_value,
  output logic req_flush,
  output logic [1:0] req_flush_cause,
  output logic [9:0] req_queue,
  output logic [31:0] req_target,
  output logic [15:0] req_stamp,

  input  logic ret_valid,
  input  logic [2:0] ret_entry,
  input  logic ret_empty,
  input  logic [31:0] ret_lowest,

  output logic evt_cpl_applied,
  output logic evt_ecc_corrected,
  output logic evt_ecc_fatal,
  output logic evt_bad_op,
  output logic evt_inc_window,
  output logic evt_target_window,
  output logic input_empty
);

  localparam int ENTRIES = TABLE_ENTRIES;

  // value + step reaches target, with the compare folded into one carry chain
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic passes(input logic [31:0] value, input logic [31:0] step, input logic [31:0] target);
    logic [31:0] partial_sum;
    logic [30:0] partial_carry;
    logic [31:0] difference;
    partial_sum = value ^ step ^ ~target;
    partial_carry = (value[30:0] & step[30:0]) | ((value[30:0] | step[30:0]) & ~target[30:0]);
    difference = partial_sum + {partial_carry, 1'b1};
    return ~difference[31];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [2:0] first_index(input logic [ENTRIES-1:0] vector);
    logic [2:0] index;
    index = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (vector[e]) begin
        index = 3'(e);
      end
    end
    return index;
  endfunction

  function automatic logic [2:0] last_index(input logic [ENTRIES-1:0] vector);
    logic [2:0] index;
    index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (vector[e]) begin
        index = 3'(e);
      end
    end
    return index;
  endfunction

  function automatic logic [31:0] select_field(input logic [ENTRIES-1:0] onehot, input logic [ENTRIES-1:0][31:0] fields);
    logic [31:0] field;
    field = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      field = field | (fields[e] & {32{onehot[e]}});
    end
    return field;
  endfunction

  function automatic logic [ENTRIES-1:0] match_vector(input logic [ENTRIES-1:0] valid, input logic [ENTRIES-1:0][7:0] counters, input logic [7:0] counter);
    logic [ENTRIES-1:0] vector;
    for (int e = 0; e < ENTRIES; e++) begin
      vector[e] = valid[e] & (counters[e] == counter);
    end
    return vector;
  endfunction

  function automatic logic [COUNTERS/2-1:0] decode(input logic [6:0] address, input logic enable);
    logic [15:0] high;
    logic [7:0] low;
    logic [COUNTERS/2-1:0] onehot;
    high = enable ? (16'd1 << address[6:3]) : 16'd0;
    low = 8'd1 << address[2:0];
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 8; j++) begin
        onehot[8 * i + j] = high[i] & low[j];
      end
    end
    return onehot;
  endfunction

  // input buffer and credits
  logic head_valid;
  logic [47:0] head_record;
  logic input_issue;
  logic input_commit;
  logic input_rewind;

  wqs_counter_input u_input (
    .clk         (clk),
    .rst         (rst),
    .clear       (clear),
    .clear_addr  (clear_addr),
    .cpl_valid   (cpl_valid),
    .cpl_record  (cpl_record),
    .cpl_credit  (cpl_credit),
    .empty       (input_empty),
    .head_valid  (head_valid),
    .head_record (head_record),
    .issue       (input_issue),
    .commit      (input_commit),
    .rewind      (input_rewind)
  );

  // error correction of the buffer head
  logic [41:0] head_data;
  logic head_corrected;
  logic head_fatal;
  logic [7:0] head_counter;
  logic [1:0] head_op;
  logic head_dropped;
  logic head_lane;

  wqs_counter_ecc u_ecc (
    .record    (head_record),
    .data      (head_data),
    .corrected (head_corrected),
    .fatal     (head_fatal)
  );

  assign head_counter = head_data[39:32];
  assign head_op = head_data[41:40];
  assign head_dropped = head_fatal | (head_op == OP_RESERVED);
  assign head_lane = head_counter[0];

  // record register (E1)
  logic record_valid;
  logic record_lane;
  logic [7:0] record_counter;
  logic [31:0] record_step;
  logic [1:0] record_op;
  logic record_flush_op;
  logic [1:0] record_cause;
  logic record_corrected;
  logic record_fatal;
  logic record_dropped;
  logic [ENTRIES-1:0] record_match;
  logic record_sum_match;
  logic record_written_match;
  logic record_armed_early;
  logic record_pending_early;

  // word read for a pending fetch or an insert (E1)
  logic lookup_valid;
  logic [7:0] lookup_counter;
  logic [2:0] lookup_entry;
  logic lookup_was_pending;
  logic lookup_insert;
  logic [3:0] lookup_wait;

  // lanes
  logic [1:0] read_enable;
  logic [1:0][6:0] read_address;
  logic [1:0][63:0] read_data;
  logic [1:0] write_enable;
  logic [1:0][6:0] write_address;
  logic [1:0][63:0] write_data;
  logic [1:0] sum_valid;
  logic [1:0] sum_event;
  logic [1:0] sum_event_armed;
  logic [1:0] sum_event_value;
  logic [1:0][6:0] sum_address;
  logic [1:0][6:0] sum_address_next;
  logic [1:0][63:0] sum_word;
  logic [1:0] written_valid;
  logic [1:0][6:0] written_address;
  logic [1:0][63:0] written_word;
  logic [1:0][63:0] lane_word;

  // counter states, updated from the sum register one edge after the change
  logic [COUNTERS-1:0] armed;
  logic [COUNTERS-1:0] pending;

  // counter table
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_reading;
  logic [ENTRIES-1:0] entry_flight;
  logic [ENTRIES-1:0] entry_round_due;
  logic [ENTRIES-1:0] entry_insert_waiting;
  logic [ENTRIES-1:0] entry_flush;
  logic [ENTRIES-1:0][1:0] entry_cause;
  logic [ENTRIES-1:0] entry_empty;
  logic [ENTRIES-1:0][3:0] entry_wait;
  logic [ENTRIES-1:0][7:0] entry_counter;
  logic [ENTRIES-1:0][31:0] entry_latest;
  logic [ENTRIES-1:0][31:0] entry_base;
  logic [ENTRIES-1:0][31:0] entry_lowest;

  // request register, and the direct request offered from the sum register for one cycle
  logic request_valid;
  logic request_kind;
  logic [7:0] request_counter;
  logic [2:0] request_entry;
  logic [31:0] request_value;
  logic request_flush;
  logic [1:0] request_cause;
  logic offer_valid;
  logic offer_lane;
  logic [2:0] offer_entry;
  logic offer_flush;
  logic [1:0] offer_cause;

  // insert register
  logic insert_valid;
  logic insert_attached;
  logic [7:0] insert_counter;

  // held record
  logic held;
  logic held_for_entry;
  logic [7:0] held_counter;

  // pending pick
  logic pick_found;
  logic [7:0] pick_counter;

  // table summaries
  logic [ENTRIES-1:0] free_vector;
  logic free_any;
  logic free_two;
  logic [2:0] low_free;
  logic [2:0] high_free;
  logic [ENTRIES-1:0] staged_vector;
  logic staged_many;
  logic [ENTRIES-1:0] writeback_ready;
  logic [ENTRIES-1:0] send_vector;
  logic send_any;
  logic [2:0] send_entry;
  logic request_free;
  logic send;
  logic send_insert;
  logic request_held;

  assign free_vector = ~entry_valid;
  assign free_any = free_vector != '0;
  assign free_two = (free_vector & (free_vector - 1'b1)) != '0;
  assign low_free = first_index(free_vector);
  assign high_free = last_index(free_vector);
  assign staged_vector = entry_valid & ~entry_flight & (entry_round_due | entry_reading);
  assign staged_many = (staged_vector & (staged_vector - 1'b1)) != '0;
  assign writeback_ready = entry_valid & ~entry_reading & ~entry_flight & ~entry_round_due & ~entry_insert_waiting;
  assign send_vector = entry_valid & ~entry_reading & ~entry_flight & (entry_round_due | entry_insert_waiting);
  assign send_any = send_vector != '0;
  assign send_entry = first_index(send_vector);
  assign request_free = ~request_valid | req_ready;
  assign send = send_any & request_free;
  assign send_insert = ~entry_round_due[send_entry];

  // lookup forwarding, newest first: sum register, then the word written at this edge, then the macro
  for (genvar l = 0; l < 2; l++) begin : g_forward
    logic sum_hit;
    logic written_hit;
    assign sum_hit = sum_valid[l] & (sum_address[l] == lookup_counter[7:1]);
    assign written_hit = written_valid[l] & (written_address[l] == lookup_counter[7:1]);
    assign lane_word[l] = sum_hit ? sum_word[l] : (written_hit ? written_word[l] : read_data[l]);
  end

  // record at E2
  logic record_sum_hit;
  logic record_written_hit;
  logic record_event_hit;
  logic [63:0] record_word;
  logic [31:0] word_value;
  logic [31:0] record_upper;
  logic [ENTRIES-1:0] record_hit_vector;
  logic record_hit;
  logic [31:0] hit_latest;
  logic [31:0] hit_base;
  logic [31:0] hit_lowest;
  logic hit_empty;
  logic hit_writeback;
  logic record_armed;
  logic record_pending;
  logic record_return;

  // the matches were made at issue, so only the valid bits and the macro word are new here
  assign record_sum_hit = sum_valid[record_lane] & record_sum_match;
  assign record_written_hit = written_valid[record_lane] & record_written_match;
  assign record_event_hit = sum_event[record_lane] & record_sum_match;
  assign record_word = record_sum_hit ? sum_word[record_lane] : (record_written_hit ? written_word[record_lane] : read_data[record_lane]);
  assign word_value = record_word[31:0];
  assign record_upper = record_word[63:32];

  assign record_hit_vector = record_match & entry_valid;
  assign record_hit = record_hit_vector != '0;
  assign hit_latest = select_field(record_hit_vector, entry_latest);
  assign hit_base = select_field(record_hit_vector, entry_base);
  assign hit_lowest = select_field(record_hit_vector, entry_lowest);
  assign hit_empty = (record_hit_vector & entry_empty) != '0;
  assign hit_writeback = (record_hit_vector & writeback_ready) != '0;
  assign record_armed = (record_event_hit & sum_event_armed[record_lane]) ? sum_event_value[record_lane] : record_armed_early;
  assign record_pending = (record_event_hit & ~sum_event_armed[record_lane]) ? sum_event_value[record_lane] : record_pending_early;
  assign record_return = ret_valid & record_hit_vector[ret_entry];

  // a busy counter adds and compares from the table, off the macro's path
  logic [31:0] hit_sum;
  logic [31:0] hit_target;
  logic hit_reached;
  logic hit_in_window;

  assign hit_sum = hit_latest + record_step;
  assign hit_target = record_return ? ret_lowest : hit_lowest;
  assign hit_reached = passes(hit_latest, record_step, hit_target);
  assign hit_in_window = passes(hit_latest, record_step, hit_base);

  // other counters add from the macro word, whose upper half is the lowest target, kept when pending
  logic [31:0] word_sum;
  logic word_reached;

  assign word_sum = word_value + record_step;
  assign word_reached = passes(word_value, record_step, record_upper);

  // an error or a flush can claim short of the lowest target, where a base ahead of the value would hold
  // every later record, so it takes the value before the record, or the sum for an increment of 2^31 or
  // more. the selects settle before the macro word, which keeps the target compare off this path
  logic base_at_value;
  logic base_at_sum;
  logic [31:0] claim_base;

  assign base_at_value = record_flush_op & ~record_pending & ~record_step[31];
  assign base_at_sum = record_flush_op & ~record_pending & record_step[31];
  assign claim_base = base_at_sum ? word_sum : (base_at_value ? word_value : record_upper);

  // holds, then the outcome
  logic window_hold;
  logic entry_hold;
  logic record_hold;
  logic record_commit;
  logic record_apply;
  logic trigger;
  logic convert;
  logic claim;
  logic direct;
  logic staged;
  logic to_pending;
  logic on_writeback;
  logic writeback_round;
  logic merge;

  // a record that would take a counter with reached waiters 2^31 past its lowest target must wait
  assign window_hold = record_valid & ~record_dropped & (record_hit ? (~hit_in_window | record_step[31]) : (record_pending & (~word_reached | record_step[31])));

  // a flush on an armed or pending counter needs a table entry
  assign entry_hold = record_valid & ~record_dropped & ~record_hit & record_flush_op & (record_armed | record_pending) & ~free_any;

  assign record_hold = window_hold | entry_hold;
  assign record_commit = record_valid & ~record_hold;
  assign record_apply = record_commit & ~record_dropped;

  // armed is stale while a counter is busy or pending, so those states come first
  assign trigger = record_apply & ~record_hit & ~record_pending & record_armed & (word_reached | record_flush_op);
  assign convert = record_apply & ~record_hit & record_pending & record_flush_op;
  assign claim = trigger | convert;
  assign direct = claim & free_any & ~request_held;
  assign staged = claim & ~direct & free_any & (~staged_many | record_flush_op);
  assign to_pending = claim & ~direct & ~staged;

  assign on_writeback = record_apply & hit_writeback & ~record_return;
  assign writeback_round = on_writeback & ~hit_empty & (hit_reached | record_flush_op);
  assign merge = on_writeback & ~writeback_round;

  // returns
  logic return_reached;
  logic return_flush;
  logic return_round;

  assign return_reached = (record_apply & record_return) ? hit_reached : reached(entry_latest[ret_entry], ret_lowest);
  assign return_flush = entry_flush[ret_entry] | (record_apply & record_return & record_flush_op);
  assign return_round = ~ret_empty & (return_reached | return_flush);

  // write-back in a free cycle of the lane, one a cycle
  logic [1:0] lane_record;
  logic [1:0] lane_busy;
  logic [ENTRIES-1:0] writeback_vector;
  logic writeback_take;
  logic [2:0] writeback_entry;
  logic writeback_lane;
  logic [1:0] writeback_reserve;

  for (genvar l = 0; l < 2; l++) begin : g_lane_record
    assign lane_record[l] = record_valid & ~record_dropped & (record_lane == 1'(l));
    assign lane_busy[l] = (lane_record[l] & (~record_hit | hit_writeback)) | (lookup_valid & (lookup_counter[0] == 1'(l)));
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_writeback
    assign writeback_vector[e] = writeback_ready[e] & ~lane_busy[entry_counter[e][0]];
  end

  assign writeback_take = writeback_vector != '0;
  assign writeback_entry = first_index(writeback_vector);
  assign writeback_lane = entry_counter[writeback_entry][0];

  always_comb begin
    writeback_reserve = 2'b00;
    for (int e = 0; e < ENTRIES; e++) begin
      if (writeback_ready[e] & (entry_wait[e] == 4'd8)) begin
        writeback_reserve[entry_counter[e][0]] = 1'b1;
      end
    end
  end

  // inserts and pending fetches
  logic [ENTRIES-1:0] insert_hit_vector;
  logic insert_hit;
  logic [2:0] insert_hit_entry;
  logic attach;
  logic insert_read;
  logic insert_settled;
  logic pick_hit;
  logic fetch_read;
  logic probe_pending;

  assign insert_hit_vector = match_vector(entry_valid, entry_counter, insert_counter);
  assign insert_hit = insert_hit_vector != '0;
  assign insert_hit_entry = first_index(insert_hit_vector);
  // an entry whose word read is in progress has no value yet, so the insert attaches a cycle later
  assign attach = insert_valid & ~insert_attached & insert_hit & ~writeback_ready[insert_hit_entry] & ~entry_reading[insert_hit_entry];

  // wait while the record at E2 may claim the counter, or its change still sits in the sum register
  assign insert_settled = ~(record_valid & (record_counter == insert_counter)) & ~(sum_event[insert_counter[0]] & (sum_address[insert_counter[0]] == insert_counter[7:1]));
  assign insert_read = insert_valid & ~insert_attached & ~insert_hit & free_two & ~held & insert_settled;

  // a pending bit outlives the lookup by two edges, while the counter already has an entry
  assign pick_hit = match_vector(entry_valid, entry_counter, pick_counter) != '0;
  assign fetch_read = pick_found & ~pick_hit & free_two & ~staged_many & ~(record_valid & (record_counter == pick_counter));

  // one read of the pending map serves the insert and the held record
  assign probe_pending = pending[held ? held_counter : insert_counter];

  // issue to E1
  logic lookup_candidate;
  logic [7:0] lookup_counter_next;
  logic lookup_lane;
  logic [1:0] lane_reserved;
  logic record_issue;
  logic record_uses_lane;
  logic lookup_blocked;
  logic lookup_issue;

  assign lookup_candidate = insert_read | fetch_read;
  assign lookup_counter_next = insert_read ? insert_counter : pick_counter;
  assign lookup_lane = lookup_counter_next[0];

  // after eight cycles of waiting a lane is kept from the records for one cycle
  for (genvar l = 0; l < 2; l++) begin : g_reserve
    assign lane_reserved[l] = writeback_reserve[l] | (lookup_candidate & (lookup_wait == 4'd8) & (lookup_lane == 1'(l)));
  end

  assign record_issue = head_valid & ~held & ~(~head_dropped & lane_reserved[head_lane]);
  assign record_uses_lane = record_issue & ~head_dropped;
  assign lookup_blocked = lookup_candidate & record_uses_lane & (head_lane == lookup_lane);
  assign lookup_issue = lookup_candidate & ~lookup_blocked;

  assign input_issue = record_issue & ~record_hold;
  assign input_commit = record_commit;
  assign input_rewind = record_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= record_issue & ~record_hold;
    end
    if (record_issue) begin
      record_lane <= head_lane;
      record_counter <= head_counter;
      record_step <= (head_op == OP_FLUSH) ? 32'd0 : head_data[31:0];
      record_op <= head_op;
      record_flush_op <= (head_op == OP_ERROR) | (head_op == OP_FLUSH);
      record_cause <= (head_op == OP_ERROR) ? CAUSE_ERROR : CAUSE_COMMAND;
      record_corrected <= head_corrected;
      record_fatal <= head_fatal;
      record_dropped <= head_dropped;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
      lookup_wait <= '0;
    end else begin
      lookup_valid <= lookup_issue;
      if (lookup_issue | ~lookup_candidate) begin
        lookup_wait <= '0;
      end else if (lookup_blocked & (lookup_wait != 4'd8)) begin
        lookup_wait <= lookup_wait + 4'd1;
      end
    end
    if (lookup_issue) begin
      lookup_counter <= lookup_counter_next;
      lookup_entry <= low_free;
      lookup_was_pending <= ~insert_read | probe_pending;
      lookup_insert <= insert_read;
    end
  end

  // lane macros
  for (genvar l = 0; l < 2; l++) begin : g_port
    logic lookup_here;
    assign lookup_here = lookup_issue & (lookup_lane == 1'(l));
    assign read_enable[l] = (record_uses_lane & (head_lane == 1'(l))) | lookup_here;
    assign read_address[l] = lookup_here ? lookup_counter_next[7:1] : head_counter[7:1];
    assign write_enable[l] = clear | sum_valid[l];
    assign write_address[l] = clear ? clear_addr[6:0] : sum_address[l];
    assign write_data[l] = clear ? 64'd0 : sum_word[l];
  end

  wqs_sram_2p u_lane0_sram (
    .clk          (clk),
    .shift        (shift),
    .read_enable  (read_enable[0]),
    .read_addr    (read_address[0]),
    .read_data    (read_data[0]),
    .write_enable (write_enable[0]),
    .write_addr   (write_address[0]),
    .write_data   (write_data[0]),
    .write_mask   ({64{1'b1}})
  );

  wqs_sram_2p u_lane1_sram (
    .clk          (clk),
    .shift        (shift),
    .read_enable  (read_enable[1]),
    .read_addr    (read_address[1]),
    .read_data    (read_data[1]),
    .write_enable (write_enable[1]),
    .write_addr   (write_address[1]),
    .write_data   (write_data[1]),
    .write_mask   ({64{1'b1}})
  );

  // sum and write registers, carrying the arming and pending changes
  for (genvar l = 0; l < 2; l++) begin : g_sum
    logic record_write;
    logic writeback_here;
    logic lookup_here;
    assign record_write = record_apply & (record_lane == 1'(l)) & (~record_hit | merge);
    assign writeback_here = writeback_take & (writeback_lane == 1'(l));
    assign lookup_here = lookup_valid & (lookup_counter[0] == 1'(l));
    assign sum_address_next[l] = writeback_here ? entry_counter[writeback_entry][7:1] : (lane_record[l] ? record_counter[7:1] : lookup_counter[7:1]);

    always_ff @(posedge clk) begin
      if (rst) begin
        sum_valid[l] <= 1'b0;
        sum_event[l] <= 1'b0;
        written_valid[l] <= 1'b0;
      end else begin
        sum_valid[l] <= record_write | writeback_here;
        sum_event[l] <= (record_write & (merge | to_pending | convert)) | writeback_here | lookup_here;
        written_valid[l] <= sum_valid[l];
      end
      sum_event_armed[l] <= record_write ? merge : writeback_here;
      // a write-back can share the cycle of a record on a busy counter, which writes nothing
      if (writeback_here) begin
        sum_event_value[l] <= ~entry_empty[writeback_entry];
        sum_word[l] <= {entry_lowest[writeback_entry], entry_latest[writeback_entry]};
      end else if (lane_record[l]) begin
        sum_event_value[l] <= merge ? ~hit_empty : to_pending;
        sum_word[l] <= record_hit ? {hit_lowest, hit_sum} : {record_upper, word_sum};
      end else begin
        sum_event_value[l] <= 1'b0;
        sum_word[l] <= {record_upper, word_sum};
      end
      sum_address[l] <= sum_address_next[l];
      written_address[l] <= sum_address[l];
      written_word[l] <= sum_word[l];
    end
  end

  // armed and pending maps, one change per lane and edge
  logic [1:0][COUNTERS/2-1:0] event_onehot;

  for (genvar l = 0; l < 2; l++) begin : g_event_decode
    assign event_onehot[l] = decode(sum_address[l], sum_event[l]);
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < COUNTERS / 2; a++) begin
      for (int l = 0; l < 2; l++) begin
        if (rst) begin
          armed[2 * a + l] <= 1'b0;
          pending[2 * a + l] <= 1'b0;
        end else if (event_onehot[l][a]) begin
          if (sum_event_armed[l]) begin
            armed[2 * a + l] <= sum_event_value[l];
          end else begin
            pending[2 * a + l] <= sum_event_value[l];
          end
        end
      end
    end
  end

  // table events
  logic [63:0] lookup_word;
  logic lookup_send;
  logic offer_refused;
  logic [ENTRIES-1:0] allocate_lookup;
  logic [ENTRIES-1:0] allocate_claim;
  logic [ENTRIES-1:0] lookup_done;
  logic [ENTRIES-1:0] record_update;
  logic [ENTRIES-1:0] record_touch;
  logic [ENTRIES-1:0] return_update;
  logic [ENTRIES-1:0] send_update;
  logic [ENTRIES-1:0] attach_update;
  logic [ENTRIES-1:0] refused_update;
  logic [ENTRIES-1:0] writeback_free;

  assign lookup_word = lane_word[lookup_counter[0]];
  assign offer_refused = offer_valid & ~req_ready;

  // a finished lookup goes straight to the request register when nothing older waits
  assign lookup_send = lookup_valid & request_free & ~send_any;
  assign request_held = send | lookup_send | (request_valid & ~req_ready);

  for (genvar e = 0; e < ENTRIES; e++) begin : g_event
    assign allocate_lookup[e] = lookup_issue & (low_free == 3'(e));
    assign allocate_claim[e] = (direct | staged) & (high_free == 3'(e));
    assign lookup_done[e] = lookup_valid & (lookup_entry == 3'(e));
    assign record_update[e] = record_apply & record_hit_vector[e];
    assign record_touch[e] = record_valid & ~record_dropped & record_hit_vector[e];
    assign return_update[e] = ret_valid & (ret_entry == 3'(e));
    assign send_update[e] = send & (send_entry == 3'(e));
    assign attach_update[e] = attach & (insert_hit_entry == 3'(e));
    assign refused_update[e] = offer_refused & (offer_entry == 3'(e));
    assign writeback_free[e] = (writeback_take & (writeback_entry == 3'(e))) | (record_update[e] & merge);
  end

  // events that depend on the add come last, nearest the flops
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (rst) begin
        entry_valid[e] <= 1'b0;
        entry_reading[e] <= 1'b0;
        entry_flight[e] <= 1'b0;
        entry_round_due[e] <= 1'b0;
        entry_insert_waiting[e] <= 1'b0;
        entry_flush[e] <= 1'b0;
        entry_cause[e] <= 2'b00;
        entry_empty[e] <= 1'b0;
        entry_wait[e] <= '0;
      end else begin
        if (allocate_lookup[e]) begin
          entry_valid[e] <= 1'b1;
          entry_reading[e] <= 1'b1;
          entry_flight[e] <= 1'b0;
          entry_round_due[e] <= 1'b0;
          entry_insert_waiting[e] <= insert_read;
          entry_flush[e] <= 1'b0;
          entry_cause[e] <= 2'b00;
          entry_empty[e] <= 1'b0;
        end

        // a lookup of a pending counter owes a round before any insert
        if (lookup_done[e]) begin
          entry_reading[e] <= 1'b0;
          entry_flight[e] <= lookup_send;
          entry_round_due[e] <= lookup_was_pending & ~lookup_send;
          if (lookup_send & ~lookup_was_pending) begin
            entry_insert_waiting[e] <= 1'b0;
          end
        end

        if (send_update[e]) begin
          entry_flight[e] <= 1'b1;
          if (entry_round_due[e]) begin
            entry_round_due[e] <= 1'b0;
          end else begin
            entry_insert_waiting[e] <= 1'b0;
          end
        end

        if (attach_update[e]) begin
          entry_insert_waiting[e] <= 1'b1;
        end

        if (refused_update[e]) begin
          entry_flight[e] <= 1'b0;
          entry_round_due[e] <= 1'b1;
        end

        if (writeback_ready[e] & (entry_wait[e] != 4'd8)) begin
          entry_wait[e] <= entry_wait[e] + 4'd1;
        end else begin
          entry_wait[e] <= '0;
        end

        if (return_update[e]) begin
          entry_flight[e] <= 1'b0;
          entry_empty[e] <= ret_empty;
          entry_round_due[e] <= return_round;
          if (ret_empty) begin
            entry_flush[e] <= 1'b0;
            entry_cause[e] <= 2'b00;
          end
        end

        if (allocate_claim[e]) begin
          entry_valid[e] <= 1'b1;
          entry_reading[e] <= 1'b0;
          entry_flight[e] <= direct;
          entry_round_due[e] <= staged;
          entry_insert_waiting[e] <= 1'b0;
          entry_flush[e] <= record_flush_op;
          entry_cause[e] <= record_flush_op ? record_cause : 2'b00;
          entry_empty[e] <= 1'b0;
        end

        // an error flush outranks a command flush, and a flush of an emptied chain is spent
        if (record_update[e]) begin
          if (record_flush_op & ~(return_update[e] & ret_empty)) begin
            entry_flush[e] <= 1'b1;
            entry_cause[e] <= (entry_cause[e][1] | record_cause[1]) ? CAUSE_ERROR : CAUSE_COMMAND;
          end
          if (writeback_round) begin
            entry_round_due[e] <= 1'b1;
          end
        end

        if (writeback_free[e]) begin
          entry_valid[e] <= 1'b0;
        end
      end
    end
  end

  // a claim's data goes into the free entry it would take whether or not it claims
  logic [ENTRIES-1:0] claim_data;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_claim_data
    assign claim_data[e] = record_valid & free_any & (high_free == 3'(e));
  end

  // matches at issue
  // the head is matched against the table and the lanes as they will stand at E2, so an entry freed at
  // this edge drops out through entry_valid and an entry taken at this edge is matched on its new counter
  logic head_written_match;
  logic head_event;
  logic [ENTRIES-1:0] head_match;

  assign head_written_match = sum_address[head_lane] == head_counter[7:1];
  assign head_event = sum_event[head_lane] & head_written_match;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_head_match
    logic kept;
    logic looked_up;
    logic claimed;
    assign kept = entry_valid[e] & (entry_counter[e] == head_counter);
    assign looked_up = allocate_lookup[e] & (lookup_counter_next == head_counter);
    assign claimed = claim_data[e] & (record_counter == head_counter);
    assign head_match[e] = kept | looked_up | claimed;
  end

  always_ff @(posedge clk) begin
    if (record_issue) begin
      record_match <= head_match;
      record_sum_match <= sum_address_next[head_lane] == head_counter[7:1];
      record_written_match <= head_written_match;
      record_armed_early <= (head_event & sum_event_armed[head_lane]) ? sum_event_value[head_lane] : armed[head_counter];
      record_pending_early <= (head_event & ~sum_event_armed[head_lane]) ? sum_event_value[head_lane] : pending[head_counter];
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (allocate_lookup[e]) begin
        entry_counter[e] <= lookup_counter_next;
      end
      if (claim_data[e]) begin
        entry_counter[e] <= record_counter;
        entry_base[e] <= claim_base;
        entry_latest[e] <= word_sum;
      end
      if (lookup_done[e]) begin
        entry_latest[e] <= lookup_word[31:0];
        entry_base[e] <= lookup_was_pending ? lookup_word[63:32] : lookup_word[31:0];
      end
      // the hold decision sits in the data, not the enable, because a clock gate's enable must settle
      // ahead of the leaf buffers, and hit_latest is this entry's own value
      if (record_touch[e]) begin
        entry_latest[e] <= record_apply ? hit_sum : hit_latest;
      end
      if (return_update[e]) begin
        entry_lowest[e] <= ret_lowest;
      end
    end
  end

  // request register for rounds and inserts sent from the table
  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      request_kind <= REQ_ROUND;
      request_counter <= '0;
      request_entry <= '0;
      request_value <= '0;
      request_flush <= 1'b0;
      request_cause <= 2'b00;
    end else if (send) begin
      request_valid <= 1'b1;
      request_kind <= send_insert ? REQ_INSERT : REQ_ROUND;
      request_counter <= entry_counter[send_entry];
      request_entry <= send_entry;
      request_value <= entry_latest[send_entry];
      request_flush <= ~send_insert & entry_flush[send_entry];
      request_cause <= send_insert ? 2'b00 : entry_cause[send_entry];
    end else if (lookup_send) begin
      request_valid <= 1'b1;
      request_kind <= lookup_was_pending ? REQ_ROUND : REQ_INSERT;
      request_counter <= lookup_counter;
      request_entry <= lookup_entry;
      request_value <= lookup_word[31:0];
      request_flush <= 1'b0;
      request_cause <= 2'b00;
    end else if (req_ready) begin
      request_valid <= 1'b0;
    end
  end

  // a direct trigger is offered in the cycle after E2, and waits in its entry if the engine is busy
  always_ff @(posedge clk) begin
    if (rst) begin
      offer_valid <= 1'b0;
    end else begin
      offer_valid <= direct;
    end
    offer_lane <= record_lane;
    offer_entry <= high_free;
    offer_flush <= record_flush_op;
    offer_cause <= record_flush_op ? record_cause : 2'b00;
  end

  assign req_valid = offer_valid | request_valid;
  assign req_kind = offer_valid ? REQ_ROUND : request_kind;
  assign req_counter = offer_valid ? {sum_address[offer_lane], offer_lane} : request_counter;
  assign req_entry = offer_valid ? offer_entry : request_entry;
  assign req_value = offer_valid ? sum_word[offer_lane][31:0] : request_value;
  assign req_flush = offer_valid ? offer_flush : request_flush;
  assign req_flush_cause = offer_valid ? offer_cause : request_cause;

  // insert register, its payload is the request's until the engine takes the insert
  logic insert_taken;
  logic [31:0] insert_target;
  logic [31:0] insert_value;
  logic target_in_window;
  logic target_reached;

  // the target is judged against the value when the insert joins the table, not when it is sent,
  // because records in between could otherwise place it more than 2^31 from older waiters
  assign target_in_window = passes(insert_target, 32'd0, insert_value);
  assign target_reached = passes(insert_value, 32'd0, insert_target);

  // a target already reached is registered at the request's value, so it is released at once and
  // never breaks the serial order of the chain that it joins
  assign req_target = target_reached ? req_value : insert_target;

  assign ins_ready = ~insert_valid & ~held & ~clear & ~rst;
  assign insert_taken = req_valid & req_ready & (req_kind == REQ_INSERT);

  always_ff @(posedge clk) begin
    if (rst) begin
      insert_valid <= 1'b0;
      insert_attached <= 1'b0;
    end else begin
      if (ins_valid & ins_ready) begin
        insert_valid <= 1'b1;
        insert_attached <= 1'b0;
      end
      if (attach | (lookup_issue & insert_read)) begin
        insert_attached <= 1'b1;
      end
      if (insert_taken) begin
        insert_valid <= 1'b0;
      end
    end
    if (ins_valid & ins_ready) begin
      insert_counter <= ins_counter;
      req_queue <= ins_queue;
      insert_target <= ins_target;
      req_stamp <= ins_stamp;
    end
    if (attach) begin
      insert_value <= select_field(insert_hit_vector, entry_latest);
    end
    if (lookup_valid & lookup_insert) begin
      insert_value <= lookup_word[31:0];
    end
  end

  // held record waits for a free entry, or until its counter is neither busy nor pending
  logic held_busy;

  assign held_busy = (match_vector(entry_valid, entry_counter, held_counter) != '0) | probe_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 1'b0;
      held_for_entry <= 1'b0;
      held_counter <= '0;
    end else if (record_hold) begin
      held <= 1'b1;
      held_for_entry <= ~window_hold;
      held_counter <= record_counter;
    end else if (held_for_entry ? free_any : ~held_busy) begin
      held <= 1'b0;
    end
  end

  wqs_counter_pick u_pick (
    .clk     (clk),
    .rst     (rst),
    .pending (pending),
    .advance (lookup_issue & ~insert_read),
    .found   (pick_found),
    .counter (pick_counter)
  );

  // status pulses at commit
  always_ff @(posedge clk) begin
    if (rst) begin
      evt_cpl_applied <= 1'b0;
      evt_ecc_corrected <= 1'b0;
      evt_ecc_fatal <= 1'b0;
      evt_bad_op <= 1'b0;
      evt_inc_window <= 1'b0;
      evt_target_window <= 1'b0;
    end else begin
      evt_cpl_applied <= record_apply;
      evt_ecc_corrected <= record_commit & record_corrected;
      evt_ecc_fatal <= record_commit & record_fatal;
      evt_bad_op <= record_commit & ~record_fatal & (record_op == OP_RESERVED);
      evt_inc_window <= record_apply & record_step[31];
      evt_target_window <= insert_taken & ~target_in_window;
    end
  end

  // the checks start at the first reset, since state is arbitrary before it acts
  logic reset_seen_q = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen_q <= 1'b1;
    end
  end

  no_return_without_request : assert property (@(posedge clk) disable iff (rst | ~reset_seen_q)
    ~ret_valid | (entry_valid[ret_entry] & entry_flight[ret_entry]));

  one_entry_per_counter : assert property (@(posedge clk) disable iff (rst | ~reset_seen_q)
    ~(allocate_claim != '0) | ~record_hit);

  early_match_current : assert property (@(posedge clk) disable iff (rst | ~reset_seen_q)
    ~record_valid | (record_hit_vector == match_vector(entry_valid, entry_counter, record_counter)));

  early_armed_current : assert property (@(posedge clk) disable iff (rst | ~reset_seen_q)
    ~record_valid | ((record_armed_early == armed[record_counter]) & (record_pending_early == pending[record_counter])));

  early_lane_match_current : assert property (@(posedge clk) disable iff (rst | ~reset_seen_q)
    ~record_valid | ((record_sum_match == (sum_address[record_lane] == record_counter[7:1])) & (record_written_match == (written_address[record_lane] == record_counter[7:1]))));

endmodule
