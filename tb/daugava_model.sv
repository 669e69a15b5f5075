`timescale 1ns / 1ps

package daugava_model;

  localparam int QUEUES = 1024;
  localparam int COUNTERS = 256;
  localparam int CREDITS = 8;

  localparam logic [1:0] CAUSE_REACHED = 2'b00;
  localparam logic [1:0] CAUSE_COMMAND = 2'b01;
  localparam logic [1:0] CAUSE_ERROR = 2'b10;

  localparam logic [1:0] OP_ADD = 2'b00;
  localparam logic [1:0] OP_ERROR = 2'b01;
  localparam logic [1:0] OP_FLUSH = 2'b10;
  localparam logic [1:0] OP_RESERVED = 2'b11;

  // ERROR register bits
  localparam int ERROR_ECC_CORRECTED = 0;
  localparam int ERROR_ECC_FATAL = 1;
  localparam int ERROR_BAD_OP = 2;
  localparam int ERROR_INC_WINDOW = 3;
  localparam int ERROR_TARGET_WINDOW = 4;
  localparam int ERROR_DUP_WAIT = 5;
  localparam int ERROR_BAD_OPCODE = 6;

  // outcome of a header
  localparam int HEADER_REGISTERED = 0;
  localparam int HEADER_DUPLICATE = 1;
  localparam int HEADER_BAD_OPCODE = 2;

  // outcome of a record
  localparam int RECORD_APPLIED = 0;
  localparam int RECORD_RESERVED = 1;
  localparam int RECORD_FATAL = 2;

  function automatic bit reached(input logic [31:0] value, input logic [31:0] target);
    logic [31:0] distance;
    distance = value - target;
    return !distance[31];
  endfunction

  function automatic bit target_below(input logic [31:0] first, input logic [31:0] second);
    logic [31:0] distance;
    distance = second - first;
    return (distance != 32'd0) && !distance[31];
  endfunction

  function automatic bit stamp_older(input logic [15:0] first, input logic [15:0] second);
    logic [15:0] distance;
    distance = second - first;
    return (distance != 16'd0) && !distance[15];
  endfunction

  class wqs_model;

    // one waiter at most per queue
    bit waiting[QUEUES];
    logic [7:0] waiter_counter[QUEUES];
    logic [31:0] waiter_target[QUEUES];
    logic [15:0] waiter_stamp[QUEUES];
    longint waiter_accepted[QUEUES];
    bit waiter_reached[QUEUES];
    bit waiter_reached_ever[QUEUES];
    bit waiter_lenient[QUEUES];
    bit waiter_lost[QUEUES];
    bit waiter_flush_must[QUEUES];
    logic [1:0] waiter_flush_causes[QUEUES];
    bit waiter_reached_at_flush[QUEUES];
    bit waiter_settled[QUEUES];
    bit waiter_unordered[QUEUES];
    bit waiter_counted[QUEUES];
    longint presented_at[QUEUES];
    logic [1:0] presented_cause[QUEUES];

    logic [31:0] value[COUNTERS];
    longint last_record[COUNTERS];
    logic [31:0] value_before_record[COUNTERS];
    bit flush_open[COUNTERS];
    logic [1:0] flush_open_causes[COUNTERS];

    logic [15:0] next_stamp;
    logic [3:0] release_sequence;
    int releasable;
    int waiters;
    longint now;
    int errors;

    // expected registers
    logic [31:0] waits_registered;
    logic [31:0] records_applied;
    logic [31:0] queues_released;
    logic [31:0] ecc_corrected;
    logic [31:0] records_dropped;
    logic [6:0] error_bits;
    logic [6:0] error_uncertain;

    // round order
    int owed[$];
    int owed_deadline[$];
    int owed_counter;
    logic [15:0] last_stamp;
    int last_counter;
    int presented_count;

    // codeword position (1 to 48) of a record bit
    function int codeword_position(input int record_bit);
      int position;
      int data_index;
      if (record_bit >= 42) begin
        return 1 << (record_bit - 42);
      end
      position = 0;
      data_index = -1;
      while (data_index < record_bit) begin
        position = position + 1;
        if ((position & (position - 1)) != 0) begin
          data_index = data_index + 1;
        end
      end
      return position;
    endfunction

    function logic [5:0] check_bits(input logic [41:0] data);
      logic [5:0] check;
      int position;
      check = '0;
      for (int k = 0; k < 42; k++) begin
        position = codeword_position(k);
        for (int i = 0; i < 6; i++) begin
          if (((position >> i) & 1) == 1) begin
            check[i] = check[i] ^ data[k];
          end
        end
      end
      return check;
    endfunction

    function logic [47:0] encode_record(input logic [31:0] increment, input logic [7:0] counter,
                                                  input logic [1:0] op);
      logic [41:0] data;
      data = {op, counter, increment};
      return {check_bits(data), data};
    endfunction

    // record bit whose codeword position is given, or -1
    function int bit_at_position(input int position);
      for (int b = 0; b < 48; b++) begin
        if (codeword_position(b) == position) begin
          return b;
        end
      end
      return -1;
    endfunction

    function new();
      errors = 0;
      now = 0;
      reset();
    endfunction

    function void fail(string message);
      errors++;
      $display("BENCH ERROR cycle %0d: %s", now, message);
    endfunction

    function void reset();
      for (int q = 0; q < QUEUES; q++) begin
        waiting[q] = 0;
        waiter_counter[q] = '0;
        waiter_target[q] = '0;
        waiter_stamp[q] = '0;
        waiter_accepted[q] = 0;
        waiter_reached[q] = 0;
        waiter_reached_ever[q] = 0;
        waiter_lenient[q] = 0;
        waiter_lost[q] = 0;
        waiter_flush_must[q] = 0;
        waiter_flush_causes[q] = '0;
        waiter_reached_at_flush[q] = 0;
        waiter_settled[q] = 0;
        waiter_unordered[q] = 0;
        waiter_counted[q] = 0;
        presented_at[q] = -1;
        presented_cause[q] = '0;
      end
      for (int c = 0; c < COUNTERS; c++) begin
        value[c] = '0;
        last_record[c] = -1000;
        value_before_record[c] = '0;
        flush_open[c] = 0;
        flush_open_causes[c] = '0;
      end
      next_stamp = '0;
      release_sequence = '0;
      releasable = 0;
      waiters = 0;
      waits_registered = '0;
      records_applied = '0;
      queues_released = '0;
      ecc_corrected = '0;
      records_dropped = '0;
      error_bits = '0;
      error_uncertain = '0;
      owed.delete();
      owed_deadline.delete();
      owed_counter = -1;
      last_counter = -1;
      last_stamp = '0;
      presented_count = 0;
    endfunction

    // a waiter on a counter that took an increment outside the window owes nothing until flushed
    function bit owes_release(int q);
      return waiting[q] && !waiter_lost[q] && ((waiter_reached[q] && !waiter_lenient[q]) || waiter_flush_must[q]);
    endfunction

    function void count_releasable(int q);
      if (!waiter_counted[q] && owes_release(q)) begin
        waiter_counted[q] = 1;
        releasable++;
      end
    endfunction

    // headers
    function int post_header(logic [127:0] header);
      int q;
      int c;
      logic [31:0] target;
      logic [31:0] ahead;
      logic [31:0] ahead_before;
      if (header[3:0] != 4'h1) begin
        error_bits[ERROR_BAD_OPCODE] = 1;
        return HEADER_BAD_OPCODE;
      end
      q = int'(header[13:4]);
      c = int'(header[21:14]);
      target = header[63:32];
      if (waiting[q]) begin
        error_bits[ERROR_DUP_WAIT] = 1;
        return HEADER_DUPLICATE;
      end
      waiting[q] = 1;
      waiter_counter[q] = c[7:0];
      waiter_target[q] = target;
      waiter_stamp[q] = next_stamp;
      waiter_accepted[q] = now;
      waiter_reached[q] = reached(value[c], target);
      waiter_reached_ever[q] = waiter_reached[q];
      waiter_lenient[q] = 0;
      waiter_lost[q] = 0;
      waiter_flush_must[q] = 0;
      waiter_flush_causes[q] = '0;
      waiter_reached_at_flush[q] = 0;
      waiter_settled[q] = 0;
      waiter_unordered[q] = 0;
      waiter_counted[q] = 0;
      next_stamp = next_stamp + 16'd1;
      waits_registered = waits_registered + 32'd1;
      waiters++;
      ahead = target - value[c];
      if (ahead[31]) begin
        error_bits[ERROR_TARGET_WINDOW] = 1;
        waiter_unordered[q] = 1;
      end

      // a record just before may not have reached the counter word yet
      if (now - last_record[c] < 48) begin
        ahead_before = target - value_before_record[c];
        if (ahead_before[31] != ahead[31]) begin
          error_uncertain[ERROR_TARGET_WINDOW] = 1;
          waiter_unordered[q] = 1;
        end
      end
      if (flush_open[c]) begin
        waiter_flush_causes[q] = flush_open_causes[c];
        waiter_unordered[q] = 1;
      end
      count_releasable(q);
      return HEADER_REGISTERED;
    endfunction

    // records
    function void mark_reached(int c, bit outside_window);
      bit now_reached;
      for (int q = 0; q < QUEUES; q++) begin
        if (waiting[q] && waiter_counter[q] == c[7:0]) begin
          now_reached = reached(value[c], waiter_target[q]);

          // after an increment outside the window only the latest value counts
          if (outside_window) begin
            waiter_lenient[q] = 1;
            waiter_unordered[q] = 1;
          end
          if (now_reached) begin
            waiter_reached_ever[q] = 1;
          end
          if (waiter_lenient[q]) begin
            waiter_reached[q] = now_reached;
            if (waiter_counted[q] && !owes_release(q)) begin
              waiter_counted[q] = 0;
              releasable--;
            end
          end else if (now_reached) begin
            waiter_reached[q] = 1;
          end
          count_releasable(q);

          // a registration still on its way may see either value
          if (!waiter_settled[q]) begin
            logic [31:0] ahead;
            logic [31:0] ahead_before;
            ahead = waiter_target[q] - value[c];
            ahead_before = waiter_target[q] - value_before_record[c];
            if (ahead[31] != ahead_before[31]) begin
              error_uncertain[ERROR_TARGET_WINDOW] = 1;
              waiter_unordered[q] = 1;
            end
          end
        end
      end
    endfunction

    function void flush(int c, logic [1:0] cause);
      flush_open[c] = 1;
      flush_open_causes[c] = flush_open_causes[c] | cause;
      for (int q = 0; q < QUEUES; q++) begin
        if (waiting[q] && waiter_counter[q] == c[7:0]) begin
          if (waiter_reached[q]) begin
            if (waiter_flush_causes[q] == 2'b00) begin
              waiter_reached_at_flush[q] = 1;
            end
          end else begin
            waiter_flush_causes[q] = waiter_flush_causes[q] | cause;
            if (waiter_settled[q]) begin
              waiter_flush_must[q] = 1;
            end else begin
              waiter_unordered[q] = 1;
            end
            count_releasable(q);
          end
        end
      end
    endfunction

    function int apply_record(logic [47:0] record);
      logic [41:0] data;
      logic [5:0] syndrome;
      int position;
      int flipped;
      int c;
      logic [31:0] increment;
      data = record[41:0];
      syndrome = record[47:42] ^ check_bits(data);
      if (syndrome != 6'd0) begin
        position = int'(syndrome);
        if (position > 48) begin
          error_bits[ERROR_ECC_FATAL] = 1;
          records_dropped = records_dropped + 32'd1;
          return RECORD_FATAL;
        end
        flipped = bit_at_position(position);
        if (flipped < 42) begin
          data[flipped] = ~data[flipped];
        end
        error_bits[ERROR_ECC_CORRECTED] = 1;
        ecc_corrected = ecc_corrected + 32'd1;
      end
      c = int'(data[39:32]);
      increment = data[31:0];
      if (data[41:40] == OP_RESERVED) begin
        error_bits[ERROR_BAD_OP] = 1;
        records_dropped = records_dropped + 32'd1;
        return RECORD_RESERVED;
      end
      records_applied = records_applied + 32'd1;
      if (data[41:40] != OP_FLUSH) begin
        if (increment[31]) begin
          error_bits[ERROR_INC_WINDOW] = 1;
        end
        value_before_record[c] = value[c];
        value[c] = value[c] + increment;
        last_record[c] = now;
        mark_reached(c, increment[31]);
      end
      if (data[41:40] == OP_ERROR) begin
        flush(c, 2'b10);
      end
      if (data[41:40] == OP_FLUSH) begin
        flush(c, 2'b01);
      end
      return RECORD_APPLIED;
    endfunction

    // lower target first, then older stamp
    function bit key_before(int first, int second);
      if (waiter_target[first] != waiter_target[second]) begin
        return target_below(waiter_target[first], waiter_target[second]);
      end
      return stamp_older(waiter_stamp[first], waiter_stamp[second]);
    endfunction

    function void check_order(int q);
      int c;
      c = int'(waiter_counter[q]);

      // members of an open round come next, in stamp order
      if (owed.size() > 0) begin
        if (c != owed_counter || !stamp_older(last_stamp, waiter_stamp[q])) begin
          fail($sformatf("queue %0d of counter %0d presented while queue %0d of counter %0d's round is still owed",
                         q, c, owed[0], owed_counter));
          owed.delete();
          owed_deadline.delete();
        end
      end
      for (int i = owed.size() - 1; i >= 0; i--) begin
        if (owed[i] == q) begin
          owed.delete(i);
          owed_deadline.delete(i);
        end else if (owed_deadline[i] <= presented_count) begin
          fail($sformatf("queue %0d (target %0d) was not presented in the round of queue %0d",
                         owed[i], waiter_target[owed[i]], q));
          owed.delete(i);
          owed_deadline.delete(i);
        end
      end

      // every settled waiter below this one goes in this round or went earlier
      if (waiter_settled[q] && !waiter_unordered[q]) begin
        for (int x = 0; x < QUEUES; x++) begin
          if (x != q && waiting[x] && waiter_counter[x] == c[7:0] && waiter_settled[x] && !waiter_unordered[x]
              && owes_release(x) && key_before(x, q)) begin
            if (stamp_older(waiter_stamp[x], waiter_stamp[q])) begin
              fail($sformatf("queue %0d (target %0d stamp %0d) passed over by queue %0d (target %0d stamp %0d) on counter %0d",
                             x, waiter_target[x], waiter_stamp[x], q, waiter_target[q], waiter_stamp[q], c));
            end else begin
              bit listed;
              listed = 0;
              foreach (owed[i]) begin
                if (owed[i] == x) begin
                  listed = 1;
                end
              end
              if (!listed) begin
                owed.push_back(x);
                owed_deadline.push_back(presented_count + 4);
              end
            end
          end
        end
      end
      owed_counter = c;
      last_counter = c;
      last_stamp = waiter_stamp[q];
    endfunction

    // a queue newly presented on rel_data
    function void present(logic [15:0] data);
      int q;
      logic [1:0] cause;
      q = int'(data[9:0]);
      cause = data[11:10];
      if (data[15:12] != release_sequence) begin
        fail($sformatf("release sequence %0d, expected %0d (queue %0d)", data[15:12], release_sequence, q));
      end
      if (!waiting[q]) begin
        fail($sformatf("queue %0d presented but not waiting (cause %0d)", q, cause));
        return;
      end
      case (cause)
        CAUSE_REACHED: begin
          if (!waiter_reached_ever[q]) begin
            fail($sformatf("queue %0d released as reached, target %0d, counter %0d at %0d",
                           q, waiter_target[q], waiter_counter[q], value[waiter_counter[q]]));
          end
        end
        CAUSE_COMMAND, CAUSE_ERROR: begin
          if ((waiter_flush_causes[q] & cause) == 2'b00) begin
            fail($sformatf("queue %0d released with flush cause %0d, no such flush of counter %0d",
                           q, cause, waiter_counter[q]));
          end else if (waiter_reached_at_flush[q]) begin
            fail($sformatf("queue %0d reached before the flush but released with cause %0d", q, cause));
          end
        end
        default: begin
          fail($sformatf("queue %0d released with reserved cause", q));
        end
      endcase
      check_order(q);
      presented_count++;
      presented_at[q] = now;
      presented_cause[q] = cause;
      if (waiter_counted[q]) begin
        releasable--;
      end
      waiting[q] = 0;
      waiter_counted[q] = 0;
      waiters--;
      queues_released = queues_released + 32'd1;
    endfunction

    function void take();
      release_sequence = release_sequence + 4'd1;
    endfunction

    function void mark_settled();
      for (int q = 0; q < QUEUES; q++) begin
        waiter_settled[q] = waiting[q];
      end
      for (int c = 0; c < COUNTERS; c++) begin
        flush_open[c] = 0;
        flush_open_causes[c] = '0;
      end
    endfunction

    // a lost waiter is reported once and owes nothing after that
    function void report_lost(int limit);
      int shown;
      shown = 0;
      for (int q = 0; q < QUEUES; q++) begin
        if (owes_release(q)) begin
          if (shown < limit) begin
            fail($sformatf("lost wakeup: queue %0d on counter %0d, target %0d, value %0d, flush %0d",
                           q, waiter_counter[q], waiter_target[q], value[waiter_counter[q]], waiter_flush_must[q]));
          end
          shown++;
          if (waiter_counted[q]) begin
            waiter_counted[q] = 0;
            releasable--;
          end
          waiter_lost[q] = 1;
        end
      end
      if (shown > limit) begin
        fail($sformatf("%0d more lost wakeups", shown - limit));
      end
    endfunction

    function void close_round();
      foreach (owed[i]) begin
        fail($sformatf("queue %0d never presented in its round", owed[i]));
      end
      owed.delete();
      owed_deadline.delete();
    endfunction

    function int pending_on(int c);
      int count;
      count = 0;
      for (int q = 0; q < QUEUES; q++) begin
        if (waiting[q] && waiter_counter[q] == c[7:0]) begin
          count++;
        end
      end
      return count;
    endfunction

    // overflow rows of packed chains
    function int pool_rows();
      int rows;
      int count;
      rows = 0;
      for (int c = 0; c < COUNTERS; c++) begin
        count = pending_on(c);
        if (count > 4) begin
          rows += (count - 4 + 3) / 4;
        end
      end
      return rows;
    endfunction

  endclass

endpackage
