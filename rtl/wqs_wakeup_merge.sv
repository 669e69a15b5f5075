module wqs_wakeup_merge (
  input  logic [3:0][63:0] candidate_word,
  input  logic [3:0][48:0] candidate_key,
  input  logic [3:0][1:0] candidate_origin,
  input  logic [3:0][7:0] candidate_addr,
  input  logic [3:0][1:0] candidate_slot,

  input  logic [3:0][63:0] row_word,
  input  logic [3:0][48:0] row_key,
  input  logic [1:0] row_origin,
  input  logic [7:0] row_addr,

  output logic [15:0] compare,
  input  logic [15:0] compare_q,
  output logic [3:0] first_below,
  output logic [15:0] order,
  input  logic [15:0] order_q,

  output logic [3:0][63:0] merged_word,
  output logic [3:0][48:0] merged_key,
  output logic [3:0][1:0] merged_origin,
  output logic [3:0][7:0] merged_addr,
  output logic [3:0][1:0] merged_slot
);

  // eight elements, the sorted candidates first
  logic [63:0] word [8];
  logic [48:0] key [8];
  logic [1:0] origin [8];
  logic [7:0] addr [8];
  logic [1:0] slot [8];

  for (genvar k = 0; k < 4; k++) begin : gen_element
    assign word[k] = candidate_word[k];
    assign key[k] = candidate_key[k];
    assign origin[k] = candidate_origin[k];
    assign addr[k] = candidate_addr[k];
    assign slot[k] = candidate_slot[k];
    assign word[4 + k] = row_word[k];
    assign key[4 + k] = row_key[k];
    assign origin[4 + k] = row_origin;
    assign addr[4 + k] = row_addr;
    assign slot[4 + k] = 2'(k);
  end

  localparam logic [1:0] ORIGIN_HEAD = 2'd3;

  // a kept head waiter is never pushed out, because it has no row to go back to
  logic [3:0] head_kept;

  for (genvar k = 0; k < 4; k++) begin : gen_kept
    assign head_kept[k] = candidate_word[k][63] & (candidate_origin[k] == ORIGIN_HEAD);
  end

  // candidates are sorted, so only row slots need comparing
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int j = 0; j < 4; j++) begin
        compare[4 * c + j] = (key[4 + j] < key[c]) & ~head_kept[c];
      end
    end
    for (int j = 0; j < 4; j++) begin
      first_below[j] = key[4 + j] < key[0];
    end
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        order[4 * i + j] = (i < j) & (key[4 + i] <= key[4 + j]);
      end
    end
  end

  // comparisons come back registered
  logic [3:0] row_ahead [4];
  logic [3:0] row_order [4];

  for (genvar k = 0; k < 4; k++) begin : gen_compare
    assign row_ahead[k] = compare_q[4 * k +: 4];
    assign row_order[k] = order_q[4 * k +: 4];
  end

  // rank among all eight, ties go to the candidate and then to the lower slot
  logic [2:0] rank [8];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      rank[c] = 3'(c);
      for (int j = 0; j < 4; j++) begin
        rank[c] = rank[c] + {2'b00, row_ahead[c][j]};
      end
    end
    for (int j = 0; j < 4; j++) begin
      rank[4 + j] = '0;
      for (int c = 0; c < 4; c++) begin
        rank[4 + j] = rank[4 + j] + {2'b00, ~row_ahead[c][j]};
      end
      for (int i = 0; i < 4; i++) begin
        if (i < j) begin
          rank[4 + j] = rank[4 + j] + {2'b00, row_order[i][j]};
        end
        if (i > j) begin
          rank[4 + j] = rank[4 + j] + {2'b00, ~row_order[j][i]};
        end
      end
    end
  end

  // keep the first four
  always_comb begin
    merged_word = '0;
    merged_key = '0;
    merged_origin = '0;
    merged_addr = '0;
    merged_slot = '0;
    for (int r = 0; r < 4; r++) begin
      for (int e = 0; e < 8; e++) begin
        if (rank[e] == 3'(r)) begin
          merged_word[r] = merged_word[r] | word[e];
          merged_key[r] = merged_key[r] | key[e];
          merged_origin[r] = merged_origin[r] | origin[e];
          merged_addr[r] = merged_addr[r] | addr[e];
          merged_slot[r] = merged_slot[r] | slot[e];
        end
      end
    end
  end

endmodule
