// Keeps the best four of sixteen path extensions, one symbol per cycle.
module survivor_select (
  input  logic         clk,
  input  logic         start,          // sample 0 of a block
  input  logic [127:0] metric_next,    // BM(p, a) of the next sample at bits 32p + 8a
  output logic [1:0]   decision        // oldest symbol of slot 0
);

  // LOOP REGISTERS
  logic [11:0] path_metric [4];
  logic [63:0] history [4];            // symbol k at bits 2k + 1:2k, k = 0 newest
  logic [31:0] branch_row [4];         // R[s][a] at bits 8a + 7:8a

  // PAIRWISE COMPARE
  // ahead[c][d] for c < d: candidate c beats d, that is S[c] - S[d] - 1 is
  // negative modulo 4096. The four terms are added in carry-save form and only
  // the sign of the 12-bit total is formed.
  logic ahead [16][16];

  for (genvar c = 0; c < 16; c++) begin : gen_first
    for (genvar d = c + 1; d < 16; d++) begin : gen_second
      localparam int S = c / 4;
      localparam int A = c % 4;
      localparam int T = d / 4;
      localparam int B = d % 4;

      if (S == T) begin : gen_same_slot
        assign ahead[c][d] = branch_row[S][8*A +: 8] <= branch_row[T][8*B +: 8];
      end else begin : gen_other_slot
        logic [11:0] own_metric;
        logic [11:0] own_branch;
        logic [11:0] other_metric;
        logic [11:0] other_branch;
        logic [11:0] partial_sum;
        logic [10:0] partial_carry;
        logic [11:0] shifted_carry;
        logic [10:0] majority;
        logic [11:0] compressed_sum;
        logic [11:0] compressed_carry;
        logic [11:0] total;

        assign own_metric = path_metric[S];
        assign own_branch = {4'b0000, branch_row[S][8*A +: 8]};
        assign other_metric = ~path_metric[T];
        assign other_branch = {4'b1111, ~branch_row[T][8*B +: 8]};

        // 4:2 compressor, the +1 of the negation enters as the carry into bit 0
        assign partial_sum = own_metric ^ own_branch ^ other_metric;
        assign partial_carry = (own_metric[10:0] & own_branch[10:0]) | (own_metric[10:0] & other_metric[10:0]) | (own_branch[10:0] & other_metric[10:0]);
        assign shifted_carry = {partial_carry, 1'b1};
        assign compressed_sum = partial_sum ^ other_branch ^ shifted_carry;
        assign majority = (partial_sum[10:0] & other_branch[10:0]) | (partial_sum[10:0] & shifted_carry[10:0]) | (other_branch[10:0] & shifted_carry[10:0]);
        assign compressed_carry = {majority, 1'b0};

        assign total = compressed_sum + compressed_carry;
        assign ahead[c][d] = total[11];
      end
    end
  end

  // RANK COUNT
  // A thermometer count of the candidates that beat c, saturated at four.
  function automatic logic [3:0] count_four(input logic [3:0] bits);
    logic [3:0] level;
    level[0] = |bits;
    level[1] = (bits[0] & bits[1]) | (bits[2] & bits[3]) | ((bits[0] | bits[1]) & (bits[2] | bits[3]));
    level[2] = (bits[0] & bits[1] & (bits[2] | bits[3])) | (bits[2] & bits[3] & (bits[0] | bits[1]));
    level[3] = &bits;
    return level;
  endfunction

  function automatic logic [3:0] merge_counts(input logic [3:0] left, input logic [3:0] right);
    logic [3:0] level;
    level[0] = left[0] | right[0];
    level[1] = left[1] | right[1] | (left[0] & right[0]);
    level[2] = left[2] | right[2] | (left[1] & right[0]) | (left[0] & right[1]);
    level[3] = left[3] | right[3] | (left[2] & right[0]) | (left[1] & right[1]) | (left[0] & right[2]);
    return level;
  endfunction

  logic [15:0] select [4];             // select[j][c]: candidate c goes to slot j

  for (genvar c = 0; c < 16; c++) begin : gen_rank
    logic [15:0] beaten;
    logic [3:0]  rank_level;

    for (genvar d = 0; d < 16; d++) begin : gen_beaten
      if (d < c) begin : gen_lower
        assign beaten[d] = ahead[d][c];
      end else if (d > c) begin : gen_higher
        assign beaten[d] = ~ahead[c][d];
      end else begin : gen_self
        assign beaten[d] = 1'b0;
      end
    end

    assign rank_level = merge_counts(merge_counts(count_four(beaten[3:0]), count_four(beaten[7:4])),
                                     merge_counts(count_four(beaten[11:8]), count_four(beaten[15:12])));

    assign select[0][c] = ~rank_level[0];
    assign select[1][c] = rank_level[0] & ~rank_level[1];
    assign select[2][c] = rank_level[1] & ~rank_level[2];
    assign select[3][c] = rank_level[2] & ~rank_level[3];
  end

  // CANDIDATE SUMS
  logic [11:0] candidate_sum [16];

  for (genvar c = 0; c < 16; c++) begin : gen_sum
    assign candidate_sum[c] = path_metric[c / 4] + {4'b0000, branch_row[c / 4][8*(c % 4) +: 8]};
  end

  // SURVIVOR SELECT
  // The parent slot picks the history and the new symbol picks the next row,
  // so those muxes are four-way; only the path metric needs all sixteen.
  logic [11:0] metric_update [4];
  logic [63:0] history_update [4];
  logic [31:0] row_update [4];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [3:0] parent;
      logic [3:0] symbol;

      for (int s = 0; s < 4; s++) begin
        parent[s] = |select[j][4*s +: 4];
      end
      for (int a = 0; a < 4; a++) begin
        symbol[a] = select[j][a] | select[j][4 + a] | select[j][8 + a] | select[j][12 + a];
      end

      metric_update[j] = '0;
      for (int c = 0; c < 16; c++) begin
        metric_update[j] = metric_update[j] | ({12{select[j][c]}} & candidate_sum[c]);
      end

      history_update[j] = '0;
      for (int s = 0; s < 4; s++) begin
        history_update[j][63:2] = history_update[j][63:2] | ({62{parent[s]}} & history[s][61:0]);
      end
      history_update[j][1] = symbol[2] | symbol[3];
      history_update[j][0] = symbol[1] | symbol[3];

      row_update[j] = '0;
      for (int a = 0; a < 4; a++) begin
        row_update[j] = row_update[j] | ({32{symbol[a]}} & metric_next[32*a +: 32]);
      end
    end
  end

  // STATE UPDATE
  // At sample 0 slot 0 starts 256 below the others, so that the first step
  // keeps four distinct paths.
  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (start) begin
        path_metric[j] <= (j == 0) ? 12'd0 : 12'd256;
        history[j] <= '0;
        branch_row[j] <= metric_next[31:0];
      end else begin
        path_metric[j] <= metric_update[j];
        history[j] <= history_update[j];
        branch_row[j] <= row_update[j];
      end
    end
  end

  assign decision = history[0][63:62];

endmodule
