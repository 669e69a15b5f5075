module wqs_wakeup_refill
  import wqs_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic job_valid,
  input  logic [7:0] job_counter,
  input  logic [2:0] job_entry,
  output logic job_take,

  output logic head_request,
  output logic head_write,
  output logic [7:0] head_addr,
  output logic [3:0][63:0] head_wdata,
  input  logic head_grant,
  input  slot_t [3:0] head_rdata,

  output logic pool_request,
  output logic pool_write,
  output logic [3:0] pool_enable,
  output logic [7:0] pool_addr,
  output logic [3:0][63:0] pool_wdata,
  input  logic pool_grant,
  input  slot_t [3:0] pool_rdata,

  output logic free_valid,
  output logic [7:0] free_row,

  output logic ret_request,
  input  logic ret_grant,
  output logic [2:0] ret_entry,
  output logic ret_empty,
  output logic [31:0] ret_lowest
);

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_HEAD_READ,
    STATE_HEAD_CAPTURE,
    STATE_KEY,
    STATE_COMPARE,
    STATE_MERGE,
    STATE_READ,
    STATE_CAPTURE,
    STATE_PLAN,
    STATE_EDIT,
    STATE_DONOR,
    STATE_HEAD_WRITE,
    STATE_RETURN
  } state_t;

  localparam logic [1:0] ORIGIN_FIRST = 2'd0;
  localparam logic [1:0] ORIGIN_SECOND = 2'd1;
  localparam logic [1:0] ORIGIN_LATER = 2'd2;
  localparam logic [1:0] ORIGIN_HEAD = 2'd3;

  // invalid slots sort last, and the target offset is taken from one past the base, which is the
  // round's value, so reached targets sort first and a target 2^31 ahead sorts last
  function automatic logic [48:0] order_key(input logic valid, input logic [31:0] target, input logic [15:0] stamp,
                                            input logic [31:0] base_target, input logic [15:0] base_stamp);
    logic [31:0] target_offset;
    logic [15:0] stamp_offset;
    target_offset = target + ~base_target;
    stamp_offset = stamp - base_stamp;
    return {~valid, ~target_offset[31], target_offset[30:0], ~stamp_offset[15], stamp_offset[14:0]};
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

  state_t state_q;
  logic [7:0] counter_q;
  logic [2:0] entry_q;
  logic [31:0] base_target_q;
  logic [15:0] base_stamp_q;

  logic [3:0][63:0] row_word_q;
  logic [3:0][48:0] row_key_q;
  logic [1:0] row_origin_q;
  logic [7:0] row_addr_q;
  logic [7:0] next_addr_q;
  logic next_valid_q;
  logic [1:0] depth_q;

  logic [3:0][63:0] candidate_word_q;
  logic [3:0][48:0] candidate_key_q;
  logic [3:0][1:0] candidate_origin_q;
  logic [3:0][7:0] candidate_addr_q;
  logic [3:0][1:0] candidate_slot_q;

  logic [3:0][63:0] first_word_q;
  logic [7:0] first_addr_q;
  logic [7:0] first_link_q;
  logic first_link_valid_q;
  logic [3:0] first_avail_q;
  logic [3:0][63:0] second_word_q;
  logic [7:0] second_addr_q;
  logic [7:0] second_link_q;
  logic second_link_valid_q;
  logic [3:0] second_avail_q;

  logic [1:0] edit_index_q;
  logic [7:0] donor_addr_q;
  logic [1:0] donor_slot_q;
  logic [62:0] donor_word_q;

  // four best waiters so far
  logic [3:0][63:0] merged_word;
  logic [3:0][48:0] merged_key;
  logic [3:0][1:0] merged_origin;
  logic [3:0][7:0] merged_addr;
  logic [3:0][1:0] merged_slot;
  logic [15:0] compare;
  logic [15:0] compare_q;
  logic [15:0] order;
  logic [15:0] order_q;
  logic [3:0] first_below;
  logic [3:0] first_below_q;
  logic pool_first_q;

  wqs_wakeup_merge u_merge (
    .candidate_word   (candidate_word_q),
    .candidate_key    (candidate_key_q),
    .candidate_origin (candidate_origin_q),
    .candidate_addr   (candidate_addr_q),
    .candidate_slot   (candidate_slot_q),
    .row_word         (row_word_q),
    .row_key          (row_key_q),
    .row_origin       (row_origin_q),
    .row_addr         (row_addr_q),
    .compare          (compare),
    .compare_q        (compare_q),
    .first_below      (first_below),
    .order            (order),
    .order_q          (order_q),
    .merged_word      (merged_word),
    .merged_key       (merged_key),
    .merged_origin    (merged_origin),
    .merged_addr      (merged_addr),
    .merged_slot      (merged_slot)
  );

  // captured rows, keys a cycle later
  slot_t [3:0] row_slot;

  assign row_slot = row_word_q;

  logic [7:0] head_fill_row;
  logic [3:0] head_fill_mask;
  logic [3:0] released;
  logic [1:0] base_slot;
  logic [7:0] pool_link;
  logic pool_link_valid;
  logic [3:0][48:0] row_key;

  // a released slot holds the round's value, which becomes the key base
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      released[s] = ~head_rdata[s].valid;
    end
    base_slot = first_set(released);
    head_fill_row = {head_rdata[1].meta[2:0], head_rdata[0].meta};
    head_fill_mask = {head_rdata[2].meta[1:0], head_rdata[1].meta[4:3]};
    pool_link = {pool_rdata[1].meta[2:0], pool_rdata[0].meta};
    pool_link_valid = pool_rdata[1].meta[3];
    for (int s = 0; s < 4; s++) begin
      row_key[s] = order_key(row_slot[s].valid, row_slot[s].target, row_slot[s].stamp, base_target_q, base_stamp_q);
    end
  end

  // valid bits
  logic [3:0] candidate_valid;
  logic [3:0] first_valid;
  logic [3:0] second_valid;

  for (genvar k = 0; k < 4; k++) begin : gen_slot
    assign candidate_valid[k] = candidate_word_q[k][63];
    assign first_valid[k] = first_word_q[k][63];
    assign second_valid[k] = second_word_q[k][63];
  end

  // waiters pulled out of the first two rows
  logic [3:0] pulled_first;
  logic [3:0] pulled_second;

  always_comb begin
    pulled_first = '0;
    pulled_second = '0;
    for (int c = 0; c < 4; c++) begin
      if (candidate_valid[c] & (candidate_origin_q[c] == ORIGIN_FIRST)) begin
        pulled_first[candidate_slot_q[c]] = 1'b1;
      end
      if (candidate_valid[c] & (candidate_origin_q[c] == ORIGIN_SECOND)) begin
        pulled_second[candidate_slot_q[c]] = 1'b1;
      end
    end
  end

  // one edit per pulled waiter
  logic [63:0] edit_word;
  logic [1:0] edit_origin;
  logic [7:0] edit_addr;
  logic [1:0] edit_slot;
  logic edit_pulled;
  logic edit_clear;
  logic donor_first;
  logic [1:0] donor_slot;
  logic [63:0] donor_word;
  logic [63:0] edit_wdata;

  always_comb begin
    edit_word = candidate_word_q[edit_index_q];
    edit_origin = candidate_origin_q[edit_index_q];
    edit_addr = candidate_addr_q[edit_index_q];
    edit_slot = candidate_slot_q[edit_index_q];
    edit_pulled = edit_word[63] & (edit_origin != ORIGIN_HEAD);
    edit_clear = (edit_origin == ORIGIN_FIRST) | ((edit_origin == ORIGIN_SECOND) & (first_avail_q == '0));
    donor_first = first_avail_q != '0;
    donor_slot = donor_first ? first_set(first_avail_q) : first_set(second_avail_q);
    donor_word = donor_first ? first_word_q[donor_slot] : second_word_q[donor_slot];
    if (edit_clear) begin
      edit_wdata = {1'b0, edit_word[62:0]};
    end else begin
      edit_wdata = {donor_word[63:5], edit_word[4:0]};
    end
  end

  // head meta after the refill
  logic [19:0] refill_meta;
  logic first_empty;

  always_comb begin
    first_empty = first_avail_q == '0;
    if (!first_empty) begin
      refill_meta = {first_link_valid_q ? first_link_q : first_addr_q, first_avail_q, first_addr_q};
    end else if (first_link_valid_q) begin
      refill_meta = {second_link_valid_q ? second_link_q : second_addr_q, second_avail_q, second_addr_q};
    end else begin
      refill_meta = '0;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : gen_head
    assign head_wdata[k] = {candidate_word_q[k][63:5], refill_meta[5 * k +: 5]};
  end

  // macro requests
  always_comb begin
    job_take = 1'b0;
    head_request = 1'b0;
    head_write = 1'b0;
    head_addr = counter_q;
    pool_request = 1'b0;
    pool_write = 1'b0;
    pool_enable = '0;
    pool_addr = next_addr_q;
    pool_wdata = {4{edit_wdata}};
    free_valid = 1'b0;
    free_row = first_addr_q;
    ret_request = 1'b0;

    case (state_q)
      STATE_IDLE: begin
        job_take = job_valid;
      end
      STATE_HEAD_READ: begin
        head_request = 1'b1;
      end
      STATE_MERGE, STATE_READ: begin
        pool_request = next_valid_q;
        pool_enable = '1;
      end
      STATE_EDIT: begin
        pool_request = edit_pulled;
        pool_write = 1'b1;
        pool_enable[edit_slot] = 1'b1;
        pool_addr = edit_addr;
      end
      STATE_DONOR: begin
        pool_request = 1'b1;
        pool_write = 1'b1;
        pool_enable[donor_slot_q] = 1'b1;
        pool_addr = donor_addr_q;
        pool_wdata = {4{1'b0, donor_word_q}};
      end
      STATE_HEAD_WRITE: begin
        head_request = 1'b1;
        head_write = 1'b1;
        free_valid = head_grant & first_empty;
      end
      STATE_RETURN: begin
        ret_request = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // the lowest target of the new head, which is a pool waiter when one sorts ahead of the kept head
  // waiters
  logic first_kept;
  logic [3:0] pool_candidate;
  logic [1:0] pool_slot;

  always_comb begin
    first_kept = candidate_valid[0] & (candidate_origin_q[0] == ORIGIN_HEAD);
    for (int c = 0; c < 4; c++) begin
      pool_candidate[c] = candidate_valid[c] & (candidate_origin_q[c] != ORIGIN_HEAD);
    end
    pool_slot = pool_first_q ? first_set(pool_candidate) : 2'd0;
  end

  assign ret_entry = entry_q;
  assign ret_empty = ~candidate_word_q[0][63];
  assign ret_lowest = candidate_word_q[pool_slot][52:21];

  // sequence
  state_t edit_state;

  always_comb begin
    if (edit_index_q == 2'd3) begin
      edit_state = STATE_HEAD_WRITE;
    end else begin
      edit_state = STATE_EDIT;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= STATE_IDLE;
    end else begin
      case (state_q)
        STATE_IDLE: begin
          if (job_valid) begin
            state_q <= STATE_HEAD_READ;
          end
        end
        STATE_HEAD_READ: begin
          if (head_grant) begin
            state_q <= STATE_HEAD_CAPTURE;
          end
        end
        STATE_HEAD_CAPTURE: begin
          state_q <= STATE_KEY;
        end
        STATE_KEY: begin
          state_q <= STATE_COMPARE;
        end
        STATE_COMPARE: begin
          state_q <= STATE_MERGE;
        end
        STATE_MERGE: begin
          if (!next_valid_q) begin
            state_q <= STATE_PLAN;
          end else if (pool_grant) begin
            state_q <= STATE_CAPTURE;
          end else begin
            state_q <= STATE_READ;
          end
        end
        STATE_READ: begin
          if (pool_grant) begin
            state_q <= STATE_CAPTURE;
          end
        end
        STATE_CAPTURE: begin
          state_q <= STATE_KEY;
        end
        STATE_PLAN: begin
          state_q <= STATE_EDIT;
        end
        STATE_EDIT: begin
          if (!edit_pulled) begin
            state_q <= edit_state;
          end else if (pool_grant) begin
            if (edit_clear) begin
              state_q <= edit_state;
            end else begin
              state_q <= STATE_DONOR;
            end
          end
        end
        STATE_DONOR: begin
          if (pool_grant) begin
            state_q <= edit_state;
          end
        end
        STATE_HEAD_WRITE: begin
          if (head_grant) begin
            state_q <= STATE_RETURN;
          end
        end
        STATE_RETURN: begin
          if (ret_grant) begin
            state_q <= STATE_IDLE;
          end
        end
        default: begin
          state_q <= STATE_IDLE;
        end
      endcase
    end
  end

  // job
  always_ff @(posedge clk) begin
    if (state_q == STATE_IDLE) begin
      counter_q <= job_counter;
      entry_q <= job_entry;
    end
  end

  // walk and edits
  always_ff @(posedge clk) begin
    if (state_q == STATE_HEAD_CAPTURE) begin
      base_target_q <= head_rdata[base_slot].target;
      base_stamp_q <= head_rdata[base_slot].stamp;
      pool_first_q <= 1'b0;
      row_word_q <= head_rdata;
      row_origin_q <= ORIGIN_HEAD;
      row_addr_q <= counter_q;
      next_addr_q <= head_fill_row;
      next_valid_q <= head_fill_mask != '0;
      depth_q <= ORIGIN_FIRST;
      for (int c = 0; c < 4; c++) begin
        candidate_word_q[c] <= '0;
        candidate_key_q[c] <= '1;
        candidate_origin_q[c] <= ORIGIN_HEAD;
        candidate_addr_q[c] <= '0;
        candidate_slot_q[c] <= '0;
      end
    end

    if (state_q == STATE_CAPTURE) begin
      row_word_q <= pool_rdata;
      row_origin_q <= depth_q;
      row_addr_q <= next_addr_q;
      next_addr_q <= pool_link;
      next_valid_q <= pool_link_valid;
      if (depth_q != ORIGIN_LATER) begin
        depth_q <= depth_q + 2'd1;
      end
      if (depth_q == ORIGIN_FIRST) begin
        first_word_q <= pool_rdata;
        first_addr_q <= next_addr_q;
        first_link_q <= pool_link;
        first_link_valid_q <= pool_link_valid;
      end
      if (depth_q == ORIGIN_SECOND) begin
        second_word_q <= pool_rdata;
        second_addr_q <= next_addr_q;
        second_link_q <= pool_link;
        second_link_valid_q <= pool_link_valid;
      end
    end

    if (state_q == STATE_KEY) begin
      row_key_q <= row_key;
    end

    if (state_q == STATE_COMPARE) begin
      compare_q <= compare;
      order_q <= order;
      first_below_q <= first_below;
    end

    if (state_q == STATE_MERGE) begin
      if ((row_origin_q != ORIGIN_HEAD) && first_kept && (first_below_q != '0)) begin
        pool_first_q <= 1'b1;
      end
      candidate_word_q <= merged_word;
      candidate_key_q <= merged_key;
      candidate_origin_q <= merged_origin;
      candidate_addr_q <= merged_addr;
      candidate_slot_q <= merged_slot;
    end

    if (state_q == STATE_PLAN) begin
      edit_index_q <= '0;
      first_avail_q <= first_valid & ~pulled_first;
      second_avail_q <= second_valid & ~pulled_second;
    end

    if ((state_q == STATE_EDIT) && edit_pulled && pool_grant && !edit_clear) begin
      donor_addr_q <= donor_first ? first_addr_q : second_addr_q;
      donor_slot_q <= donor_slot;
      donor_word_q <= donor_word[62:0];
      if (donor_first) begin
        first_avail_q[donor_slot] <= 1'b0;
      end else begin
        second_avail_q[donor_slot] <= 1'b0;
      end
      if (edit_origin == ORIGIN_SECOND) begin
        second_word_q[edit_slot] <= edit_wdata;
        second_avail_q[edit_slot] <= 1'b1;
      end
    end

    if (((state_q == STATE_EDIT) && (!edit_pulled || (pool_grant && edit_clear))) ||
        ((state_q == STATE_DONOR) && pool_grant)) begin
      edit_index_q <= edit_index_q + 2'd1;
    end
  end

  // every hole must find a donor in the first two rows
  donor_found : assert property (@(posedge clk) disable iff (rst)
    !((state_q == STATE_EDIT) && edit_pulled && !edit_clear) || (first_avail_q != '0) || (second_avail_q != '0));

  // a refill starts only on a chain with overflow rows
  chain_present : assert property (@(posedge clk) disable iff (rst)
    (state_q != STATE_HEAD_CAPTURE) || (head_fill_mask != '0));

endmodule
