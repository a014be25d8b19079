module fecd_row_pair (
  input  logic         clk,
  input  logic [255:0] rel,
  input  logic         zero,
  output logic [1:0]   least_rel0,
  output logic [6:0]   least_index0,
  output logic [1:0]   least_rel1,
  output logic [6:0]   least_index1
);

  // column pairs
  logic [127:0] pair_rel0;
  logic [63:0]  pair_index0;
  logic [127:0] pair_rel1;
  logic [63:0]  pair_index1;

  for (genvar n = 0; n < 64; n++) begin : pair
    logic [1:0] even_rel;
    logic [1:0] odd_rel;
    logic       odd_first;

    assign even_rel = rel[4*n+1:4*n];
    assign odd_rel = rel[4*n+3:4*n+2];
    assign odd_first = odd_rel < even_rel;
    assign pair_rel0[2*n+1:2*n] = odd_first ? odd_rel : even_rel;
    assign pair_index0[n] = odd_first;
    assign pair_rel1[2*n+1:2*n] = odd_first ? even_rel : odd_rel;
    assign pair_index1[n] = ~odd_first;
  end

  // groups of 16 columns, registered
  logic [15:0] group_rel0;
  logic [31:0] group_index0;
  logic [15:0] group_rel1;
  logic [31:0] group_index1;
  logic [15:0] group_rel0_q;
  logic [31:0] group_index0_q;
  logic [15:0] group_rel1_q;
  logic [31:0] group_index1_q;
  logic        zero_q;

  for (genvar g = 0; g < 8; g++) begin : group
    fecd_pair_tree #(
      .PAIRS(8),
      .INDEX(1)
    ) u_tree (
      .rel0(pair_rel0[16*g+15:16*g]),
      .index0(pair_index0[8*g+7:8*g]),
      .rel1(pair_rel1[16*g+15:16*g]),
      .index1(pair_index1[8*g+7:8*g]),
      .least_rel0(group_rel0[2*g+1:2*g]),
      .least_index0(group_index0[4*g+3:4*g]),
      .least_rel1(group_rel1[2*g+1:2*g]),
      .least_index1(group_index1[4*g+3:4*g])
    );
  end

  always_ff @(posedge clk) begin
    group_rel0_q <= group_rel0;
    group_index0_q <= group_index0;
    group_rel1_q <= group_rel1;
    group_index1_q <= group_index1;
    zero_q <= zero;
  end

  // whole row
  logic [1:0] row_rel0;
  logic [6:0] row_index0;
  logic [1:0] row_rel1;
  logic [6:0] row_index1;

  fecd_pair_tree #(
    .PAIRS(8),
    .INDEX(4)
  ) u_tree (
    .rel0(group_rel0_q),
    .index0(group_index0_q),
    .rel1(group_rel1_q),
    .index1(group_index1_q),
    .least_rel0(row_rel0),
    .least_index0(row_index0),
    .least_rel1(row_rel1),
    .least_index1(row_index1)
  );

  // a missing row has reliability 0 everywhere, so its pair is columns 0 and 1
  always_ff @(posedge clk) begin
    least_rel0 <= zero_q ? 2'd0 : row_rel0;
    least_index0 <= zero_q ? 7'd0 : row_index0;
    least_rel1 <= zero_q ? 2'd0 : row_rel1;
    least_index1 <= zero_q ? 7'd1 : row_index1;
  end

endmodule
