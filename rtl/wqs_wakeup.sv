module wqs_wakeup
  import wqs_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic clear,
  input  logic [7:0] clear_addr,
  input  logic shift,

  input  logic req_valid,
  output logic req_ready,
  input  logic req_kind,
  input  logic [7:0] req_counter,
  input  logic [2:0] req_entry,
  input  logic [31:0] req_value,
  input  logic req_flush,
  input  logic [1:0] req_flush_cause,
  input  logic [9:0] req_queue,
  input  logic [31:0] req_target,
  input  logic [15:0] req_stamp,

  output logic ret_valid,
  output logic [2:0] ret_entry,
  output logic ret_empty,
  output logic [31:0] ret_lowest,

  output logic pool_available,
  input  logic pool_reserve,

  output logic [3:0] rel_wr_valid,
  output logic [3:0][9:0] rel_wr_queue,
  output logic [3:0][1:0] rel_wr_cause,
  input  logic [7:0] rel_free,
  output logic [3:0] qs_rel_valid,
  output logic [3:0][9:0] qs_rel_queue,
  output logic [7:0] qs_rel_counter,
  output logic [3:0][31:0] qs_rel_target,
  input  logic [3:0][3:0] qs_free,

  output logic [10:0] waiter_count,
  output logic [8:0] pool_used
);

  localparam int JOB_DEPTH = 8;

  function automatic logic [19:0] row_meta(input slot_t [3:0] row);
    return {row[3].meta, row[2].meta, row[1].meta, row[0].meta};
  endfunction

  // the sign of the difference, written as a compare so that no full subtraction is built
  function automatic logic serial_before(input logic [31:0] first, input logic [31:0] second);
    return (first != second) & ~(second[31] ^ first[31] ^ (second[30:0] < first[30:0]));
  endfunction

  // Stamps are ordered by their age from the newest stamp, which is a total order. Pairwise serial
  // order on 16 bits runs in a cycle once a row's stamps span more than 2^15.
  function automatic logic stamp_before(input logic [15:0] first, input logic [15:0] second,
                                        input logic [15:0] newest);
    return ((first > newest) != (second > newest)) ? (first > newest) : (first < second);
  endfunction

  function automatic logic [1:0] first_set(input logic [3:0] bits);
    logic [1:0] index;
    index = 2'd3;
    for (int s = 3; s >= 0; s--) begin
      if (bits[s]) begin
        index = 2'(s);
      end
    end
    return index;
  endfunction

  // macros
  logic [3:0] head_enable;
  logic head_write;
  logic [7:0] head_addr;
  slot_t [3:0] head_wdata;
  slot_t [3:0] head_rdata;
  logic [3:0] pool_enable;
  logic pool_write;
  logic [7:0] pool_addr;
  slot_t [3:0] pool_wdata;
  slot_t [3:0] pool_rdata;

  for (genvar s = 0; s < SLOTS; s++) begin : gen_slot
    wqs_sram_sp u_head (
      .clk    (clk),
      .shift  (shift),
      .enable (head_enable[s]),
      .write  (head_write),
      .addr   (head_addr),
      .wdata  (head_wdata[s]),
      .rdata  (head_rdata[s])
    );

    wqs_sram_sp u_pool (
      .clk    (clk),
      .shift  (shift),
      .enable (pool_enable[s]),
      .write  (pool_write),
      .addr   (pool_addr),
      .wdata  (pool_wdata[s]),
      .rdata  (pool_rdata[s])
    );
  end

  // request accepted at E3
  logic e3_valid;
  logic e3_kind;
  logic [7:0] e3_counter;
  logic [2:0] e3_entry;
  logic [31:0] e3_value;
  logic e3_flush;
  logic [1:0] e3_cause;
  logic [9:0] e3_queue;
  logic [31:0] e3_target;
  logic [15:0] e3_stamp;

  // head row registered at E4
  logic e4_valid;
  logic e4_kind;
  logic [7:0] e4_counter;
  logic [2:0] e4_entry;
  logic [9:0] e4_queue;
  logic [31:0] e4_target;
  logic [15:0] e4_stamp;
  slot_t [3:0] e4_row;
  logic [3:0] e4_release;
  logic [3:0][1:0] e4_cause;
  logic [3:0] e4_key_order [4];
  logic [3:0] e4_stamp_order [4];
  logic [3:0] e4_new_ahead;
  logic [31:0] e4_value;
  logic [3:0] e4_reached;
  logic e4_new_reached;

  // refill engine
  logic job_valid;
  logic [7:0] job_counter;
  logic [2:0] job_entry;
  logic job_take;
  logic refill_head_request;
  logic refill_head_write;
  logic [7:0] refill_head_addr;
  logic [3:0][63:0] refill_head_wdata;
  logic refill_head_grant;
  logic refill_pool_request;
  logic refill_pool_write;
  logic [3:0] refill_pool_enable;
  logic [7:0] refill_pool_addr;
  logic [3:0][63:0] refill_pool_wdata;
  logic refill_pool_grant;
  logic refill_free_valid;
  logic [7:0] refill_free_row;
  logic refill_ret_request;
  logic refill_ret_grant;
  logic [2:0] refill_ret_entry;
  logic refill_ret_empty;
  logic [31:0] refill_ret_lowest;

  // request acceptance
  logic e3_round;
  logic [3:0] job_count_q;
  logic buffer_room;
  logic bank_room;
  logic job_room;
  logic accept;

  assign e3_round = e3_valid & (e3_kind == REQ_ROUND);

  // each round in flight holds four buffer entries and four entries of every bank queue until
  // its E5 write, because the free counts only show writes already made
  always_comb begin
    buffer_room = rel_free >= (e3_round ? 8'd8 : 8'd4);
    bank_room = 1'b1;
    for (int b = 0; b < QSTATE_BANKS; b++) begin
      if (qs_free[b] < (e3_round ? 4'd8 : 4'd4)) begin
        bank_room = 1'b0;
      end
    end
    job_room = ({1'b0, job_count_q} + {4'd0, e3_round}) < 5'(JOB_DEPTH);
  end

  assign req_ready = ~rst & ~clear & ~e4_valid & ~refill_head_request &
                     ((req_kind == REQ_INSERT) | (buffer_room & bank_room & job_room));
  assign accept = req_valid & req_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      e3_valid <= 1'b0;
    end else begin
      e3_valid <= accept;
    end
    if (accept) begin
      e3_kind <= req_kind;
      e3_counter <= req_counter;
      e3_entry <= req_entry;
      e3_value <= req_value;
      e3_flush <= req_flush;
      e3_cause <= req_flush_cause;
      e3_queue <= req_queue;
      e3_target <= req_target;
      e3_stamp <= req_stamp;
    end
  end

  // slot compare and pairwise order, E3 to E4
  logic [3:0] row_valid;
  logic [3:0] row_reached;
  logic [3:0] key_order [4];
  logic [3:0] stamp_order [4];
  logic [3:0] new_ahead;

  // One compare deep after the macro read, ties go to the lower slot. The request carries the stamp
  // of the latest insert, and no waiter in the row is newer, so an insert goes behind every waiter
  // with its target.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      row_valid[s] = head_rdata[s].valid;
      row_reached[s] = reached(e3_value, head_rdata[s].target);
      new_ahead[s] = serial_before(e3_target, head_rdata[s].target);
    end

    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        stamp_order[i][j] = (i < j) & ~stamp_before(head_rdata[j].stamp, head_rdata[i].stamp, e3_stamp);
        if (head_rdata[i].target == head_rdata[j].target) begin
          key_order[i][j] = stamp_order[i][j];
        end else begin
          key_order[i][j] = (i < j) & serial_before(head_rdata[i].target, head_rdata[j].target);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      e4_valid <= 1'b0;
      e4_release <= '0;
    end else begin
      e4_valid <= e3_valid;
      for (int s = 0; s < 4; s++) begin
        e4_release[s] <= e3_round & row_valid[s] & (e3_flush | row_reached[s]);
      end
    end
    if (e3_valid) begin
      e4_kind <= e3_kind;
      e4_counter <= e3_counter;
      e4_entry <= e3_entry;
      e4_queue <= e3_queue;
      e4_target <= e3_target;
      e4_stamp <= e3_stamp;
      e4_row <= head_rdata;
      for (int s = 0; s < 4; s++) begin
        e4_cause[s] <= row_reached[s] ? CAUSE_REACHED : e3_cause;
      end
      for (int i = 0; i < 4; i++) begin
        e4_key_order[i] <= key_order[i];
        e4_stamp_order[i] <= stamp_order[i];
      end
      e4_new_ahead <= new_ahead;
      e4_value <= e3_value;
      e4_reached <= row_reached;
      e4_new_reached <= reached(e3_value, e3_target);
    end
  end

  // full order matrices, ahead[i][j] when slot i goes before slot j
  logic [3:0] key_ahead [4];
  logic [3:0] stamp_ahead [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (i < j) begin
          key_ahead[i][j] = e4_key_order[i][j];
          stamp_ahead[i][j] = e4_stamp_order[i][j];
        end else if (i > j) begin
          key_ahead[i][j] = ~e4_key_order[j][i];
          stamp_ahead[i][j] = ~e4_stamp_order[j][i];
        end else begin
          key_ahead[i][j] = 1'b0;
          stamp_ahead[i][j] = 1'b0;
        end
      end
    end
  end

  // release sort, E4 to E5
  logic [1:0] release_rank [4];
  logic [2:0] release_count;
  logic [3:0] port_select [4];

  always_comb begin
    release_count = '0;
    for (int s = 0; s < 4; s++) begin
      release_count = release_count + {2'b00, e4_release[s]};
      release_rank[s] = '0;
      for (int j = 0; j < 4; j++) begin
        release_rank[s] = release_rank[s] + {1'b0, e4_release[j] & stamp_ahead[j][s]};
      end
    end
    for (int p = 0; p < 4; p++) begin
      for (int s = 0; s < 4; s++) begin
        port_select[p][s] = e4_release[s] & (release_rank[s] == 2'(p));
      end
    end
  end

  always_comb begin
    rel_wr_queue = '0;
    rel_wr_cause = '0;
    qs_rel_target = '0;
    for (int p = 0; p < 4; p++) begin
      rel_wr_valid[p] = release_count > 3'(p);
      for (int s = 0; s < 4; s++) begin
        if (port_select[p][s]) begin
          rel_wr_queue[p] = rel_wr_queue[p] | e4_row[s].queue;
          rel_wr_cause[p] = rel_wr_cause[p] | e4_cause[s];
          qs_rel_target[p] = qs_rel_target[p] | e4_row[s].target;
        end
      end
    end
  end

  assign qs_rel_valid = rel_wr_valid;
  assign qs_rel_queue = rel_wr_queue;
  assign qs_rel_counter = e4_counter;

  // targets 2^31 or more apart have no serial order, so the row is ordered from the request's
  // value, reached waiters first and then each group by target and stamp
  logic [3:0] value_ahead [4];
  logic [3:0] new_first;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        value_ahead[i][j] = (e4_reached[i] != e4_reached[j]) ? e4_reached[i] : key_ahead[i][j];
      end
      new_first[i] = (e4_new_reached != e4_reached[i]) ? e4_new_reached : e4_new_ahead[i];
    end
  end

  // survivors and the lowest and highest waiters
  logic [3:0] keep;
  logic [3:0] lowest;
  logic [3:0] highest;
  logic [31:0] lowest_target;
  logic new_lowest;
  logic displace;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      keep[s] = e4_row[s].valid & ~e4_release[s];
    end
    lowest_target = '0;
    for (int s = 0; s < 4; s++) begin
      lowest[s] = keep[s];
      highest[s] = 1'b1;
      for (int j = 0; j < 4; j++) begin
        if (j != s) begin
          lowest[s] = lowest[s] & (~keep[j] | value_ahead[s][j]);
          highest[s] = highest[s] & value_ahead[j][s];
        end
      end
      if (lowest[s]) begin
        lowest_target = lowest_target | e4_row[s].target;
      end
    end
    new_lowest = (keep == '0) | ((lowest & new_first) != '0);
    displace = (highest & new_first) != '0;
  end

  // insert placement
  logic [19:0] head_meta;
  logic [7:0] fill_row;
  logic [3:0] fill_mask;
  logic [7:0] fill_link;
  logic fill_present;
  logic fill_room;
  logic [1:0] fill_slot;
  logic head_full;
  logic [1:0] free_slot;
  logic [1:0] highest_slot;
  slot_t new_waiter;
  slot_t spill;
  logic [19:0] spill_meta;
  logic [19:0] insert_meta;
  logic [7:0] alloc_row_q;
  logic alloc_ready_q;

  always_comb begin
    head_meta = row_meta(e4_row);
    fill_row = head_meta[7:0];
    fill_mask = head_meta[11:8];
    fill_link = head_meta[19:12];
    fill_present = fill_mask != '0;
    fill_room = fill_present & (fill_mask != '1);
    fill_slot = first_set(~fill_mask);
    head_full = keep == '1;
    free_slot = first_set(~keep);
    highest_slot = first_set(highest);

    new_waiter.valid = 1'b1;
    new_waiter.queue = e4_queue;
    new_waiter.target = e4_target;
    new_waiter.stamp = e4_stamp;
    new_waiter.meta = '0;
    spill = displace ? e4_row[highest_slot] : new_waiter;

    // the fill row keeps its link, a new row links to the old fill row
    if (fill_room) begin
      spill_meta = {11'd0, fill_link != fill_row, fill_link};
      insert_meta = {fill_link, fill_mask | (4'b0001 << fill_slot), fill_row};
    end else begin
      spill_meta = {11'd0, fill_present, fill_row};
      insert_meta = {fill_present ? fill_row : alloc_row_q, 4'b0001, alloc_row_q};
    end
  end

  // E5 writes
  logic e4_round;
  logic e4_insert;
  logic pool_insert;
  logic alloc;
  logic job_push;
  logic front_return;
  slot_t [3:0] front_head_wdata;
  logic [3:0] front_pool_enable;
  logic [7:0] front_pool_addr;
  slot_t [3:0] front_pool_wdata;

  assign e4_round = e4_valid & (e4_kind == REQ_ROUND);
  assign e4_insert = e4_valid & (e4_kind == REQ_INSERT);
  assign pool_insert = e4_insert & head_full;
  assign alloc = pool_insert & ~fill_room;
  assign job_push = e4_round & (e4_release != '0) & fill_present;
  assign front_return = e4_valid & ~job_push;

  for (genvar k = 0; k < 4; k++) begin : gen_write
    slot_t head_word;
    slot_t pool_word;

    always_comb begin
      // a released slot keeps the round's value, the refill orders the chain from it
      head_word = e4_row[k];
      if (e4_release[k]) begin
        head_word.valid = 1'b0;
        head_word.target = e4_value;
      end
      if (e4_insert & !head_full & (free_slot == 2'(k))) begin
        head_word = new_waiter;
        head_word.meta = e4_row[k].meta;
      end
      if (e4_insert & head_full) begin
        if (displace & (highest_slot == 2'(k))) begin
          head_word = new_waiter;
        end
        head_word.meta = insert_meta[5 * k +: 5];
      end

      pool_word = '0;
      if (fill_room ? (fill_slot == 2'(k)) : (k == 0)) begin
        pool_word = spill;
      end
      pool_word.meta = spill_meta[5 * k +: 5];
    end

    assign front_head_wdata[k] = head_word;
    assign front_pool_wdata[k] = pool_word;
    assign front_pool_enable[k] = pool_insert & (~fill_room | (fill_slot == 2'(k)));
  end

  assign front_pool_addr = fill_room ? fill_row : alloc_row_q;

  // head macro port: clear, E5 write, refill, then a new request
  assign refill_head_grant = refill_head_request & ~e4_valid & ~clear;

  always_comb begin
    if (clear) begin
      head_enable = '1;
      head_write = 1'b1;
      head_addr = clear_addr;
      head_wdata = '0;
    end else if (e4_valid) begin
      head_enable = '1;
      head_write = 1'b1;
      head_addr = e4_counter;
      head_wdata = front_head_wdata;
    end else if (refill_head_request) begin
      head_enable = '1;
      head_write = refill_head_write;
      head_addr = refill_head_addr;
      head_wdata = refill_head_wdata;
    end else begin
      head_enable = {4{accept}};
      head_write = 1'b0;
      head_addr = req_counter;
      head_wdata = front_head_wdata;
    end
  end

  // pool macro port: clear, insert spill, then refill
  assign refill_pool_grant = refill_pool_request & ~pool_insert & ~clear;

  always_comb begin
    if (clear) begin
      pool_enable = '1;
      pool_write = 1'b1;
      pool_addr = clear_addr;
      pool_wdata = '0;
    end else if (pool_insert) begin
      pool_enable = front_pool_enable;
      pool_write = 1'b1;
      pool_addr = front_pool_addr;
      pool_wdata = front_pool_wdata;
    end else begin
      pool_enable = refill_pool_request ? refill_pool_enable : '0;
      pool_write = refill_pool_write;
      pool_addr = refill_pool_addr;
      pool_wdata = refill_pool_wdata;
    end
  end

  // refill jobs
  logic [JOB_DEPTH-1:0][7:0] job_counter_q;
  logic [JOB_DEPTH-1:0][2:0] job_entry_q;
  logic [2:0] job_head_q;
  logic [2:0] job_tail_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      job_head_q <= '0;
      job_tail_q <= '0;
      job_count_q <= '0;
    end else begin
      if (job_push) begin
        job_counter_q[job_tail_q] <= e4_counter;
        job_entry_q[job_tail_q] <= e4_entry;
        job_tail_q <= job_tail_q + 3'd1;
      end
      if (job_take) begin
        job_head_q <= job_head_q + 3'd1;
      end
      job_count_q <= job_count_q + {3'd0, job_push} - {3'd0, job_take};
    end
  end

  assign job_valid = job_count_q != '0;
  assign job_counter = job_counter_q[job_head_q];
  assign job_entry = job_entry_q[job_head_q];

  wqs_wakeup_refill u_refill (
    .clk          (clk),
    .rst          (rst),
    .job_valid    (job_valid),
    .job_counter  (job_counter),
    .job_entry    (job_entry),
    .job_take     (job_take),
    .head_request (refill_head_request),
    .head_write   (refill_head_write),
    .head_addr    (refill_head_addr),
    .head_wdata   (refill_head_wdata),
    .head_grant   (refill_head_grant),
    .head_rdata   (head_rdata),
    .pool_request (refill_pool_request),
    .pool_write   (refill_pool_write),
    .pool_enable  (refill_pool_enable),
    .pool_addr    (refill_pool_addr),
    .pool_wdata   (refill_pool_wdata),
    .pool_grant   (refill_pool_grant),
    .pool_rdata   (pool_rdata),
    .free_valid   (refill_free_valid),
    .free_row     (refill_free_row),
    .ret_request  (refill_ret_request),
    .ret_grant    (refill_ret_grant),
    .ret_entry    (refill_ret_entry),
    .ret_empty    (refill_ret_empty),
    .ret_lowest   (refill_ret_lowest)
  );

  // returns, E5 first
  assign refill_ret_grant = refill_ret_request & ~front_return;

  always_ff @(posedge clk) begin
    if (rst) begin
      ret_valid <= 1'b0;
      ret_entry <= '0;
      ret_empty <= 1'b0;
      ret_lowest <= '0;
    end else begin
      ret_valid <= front_return | refill_ret_request;
      if (front_return) begin
        ret_entry <= e4_entry;
        ret_empty <= e4_round & (keep == '0);
        ret_lowest <= (e4_insert & new_lowest) ? e4_target : lowest_target;
      end else if (refill_ret_request) begin
        ret_entry <= refill_ret_entry;
        ret_empty <= refill_ret_empty;
        ret_lowest <= refill_ret_lowest;
      end
    end
  end

  // free pool
  logic [POOL_ROWS-1:0] free_map_q;
  logic [POOL_ROWS-1:0] free_map_next;
  logic [8:0] used_q;
  logic [8:0] used_next;
  logic [8:0] reserved_q;
  logic [8:0] reserved_next;
  logic pool_available_q;
  logic [7:0] alloc_row_next;

  always_comb begin
    free_map_next = free_map_q;
    if (alloc) begin
      free_map_next[alloc_row_q] = 1'b0;
    end
    if (refill_free_valid) begin
      free_map_next[refill_free_row] = 1'b1;
    end
  end

  // lowest free row, group first, then the row within its group
  logic [15:0] group_free;
  logic [3:0] alloc_group;
  logic [15:0] alloc_group_map;
  logic [3:0] alloc_index;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_free[g] = free_map_next[16 * g +: 16] != '0;
    end
    alloc_group = '0;
    for (int g = 15; g >= 0; g--) begin
      if (group_free[g]) begin
        alloc_group = 4'(g);
      end
    end
    alloc_group_map = free_map_next[16 * alloc_group +: 16];
    alloc_index = '0;
    for (int i = 15; i >= 0; i--) begin
      if (alloc_group_map[i]) begin
        alloc_index = 4'(i);
      end
    end
    alloc_row_next = {alloc_group, alloc_index};
  end

  always_comb begin
    used_next = used_q + {8'd0, alloc} - {8'd0, refill_free_valid};
    reserved_next = reserved_q + {8'd0, pool_reserve} - {8'd0, e4_insert};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_map_q <= '1;
      alloc_row_q <= '0;
      alloc_ready_q <= 1'b1;
      used_q <= '0;
      reserved_q <= '0;
      pool_available_q <= 1'b0;
    end else begin
      free_map_q <= free_map_next;
      alloc_row_q <= alloc_row_next;
      alloc_ready_q <= free_map_next != '0;
      used_q <= used_next;
      reserved_q <= reserved_next;
      pool_available_q <= ~clear & ({1'b0, used_next} + {1'b0, reserved_next} < 10'(POOL_ROWS));
    end
  end

  assign pool_available = pool_available_q;
  assign pool_used = used_q;

  // waiters held
  logic [10:0] waiter_count_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      waiter_count_q <= '0;
    end else begin
      waiter_count_q <= waiter_count_q + {10'd0, e4_insert} - {8'd0, release_count};
    end
  end

  assign waiter_count = waiter_count_q;

  // an insert that needs a new row must find one, intake reserved it
  row_for_insert : assert property (@(posedge clk) disable iff (rst)
    !alloc || alloc_ready_q);

  reservation_held : assert property (@(posedge clk) disable iff (rst)
    !e4_insert || (reserved_q != '0) || pool_reserve);

  job_space : assert property (@(posedge clk) disable iff (rst)
    !job_push || (job_count_q != 4'(JOB_DEPTH)) || job_take);

endmodule
