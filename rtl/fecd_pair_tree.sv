module fecd_pair_tree #(
  parameter int PAIRS = 8,
  parameter int INDEX = 1
) (
  input  logic [2*PAIRS-1:0]     rel0,
  input  logic [INDEX*PAIRS-1:0] index0,
  input  logic [2*PAIRS-1:0]     rel1,
  input  logic [INDEX*PAIRS-1:0] index1,
  output logic [1:0]             least_rel0,
  output logic [INDEX+$clog2(PAIRS)-1:0] least_index0,
  output logic [1:0]             least_rel1,
  output logic [INDEX+$clog2(PAIRS)-1:0] least_index1
);

  if (PAIRS == 1) begin : single
    assign least_rel0 = rel0;
    assign least_index0 = index0;
    assign least_rel1 = rel1;
    assign least_index1 = index1;
  end else begin : halves
    localparam int HALF = PAIRS / 2;
    localparam int HALF_INDEX = INDEX + $clog2(HALF);

    logic [1:0]            low_rel0;
    logic [HALF_INDEX-1:0] low_index0;
    logic [1:0]            low_rel1;
    logic [HALF_INDEX-1:0] low_index1;
    logic [1:0]            high_rel0;
    logic [HALF_INDEX-1:0] high_index0;
    logic [1:0]            high_rel1;
    logic [HALF_INDEX-1:0] high_index1;

    fecd_pair_tree #(
      .PAIRS(HALF),
      .INDEX(INDEX)
    ) u_low (
      .rel0(rel0[2*HALF-1:0]),
      .index0(index0[INDEX*HALF-1:0]),
      .rel1(rel1[2*HALF-1:0]),
      .index1(index1[INDEX*HALF-1:0]),
      .least_rel0(low_rel0),
      .least_index0(low_index0),
      .least_rel1(low_rel1),
      .least_index1(low_index1)
    );

    fecd_pair_tree #(
      .PAIRS(HALF),
      .INDEX(INDEX)
    ) u_high (
      .rel0(rel0[2*PAIRS-1:2*HALF]),
      .index0(index0[INDEX*PAIRS-1:INDEX*HALF]),
      .rel1(rel1[2*PAIRS-1:2*HALF]),
      .index1(index1[INDEX*PAIRS-1:INDEX*HALF]),
      .least_rel0(high_rel0),
      .least_index0(high_index0),
      .least_rel1(high_rel1),
      .least_index1(high_index1)
    );

    fecd_pair_merge #(
      .INDEX(HALF_INDEX)
    ) u_merge (
      .low_rel0(low_rel0),
      .low_index0(low_index0),
      .low_rel1(low_rel1),
      .low_index1(low_index1),
      .high_rel0(high_rel0),
      .high_index0(high_index0),
      .high_rel1(high_rel1),
      .high_index1(high_index1),
      .rel0(least_rel0),
      .index0(least_index0),
      .rel1(least_rel1),
      .index1(least_index1)
    );
  end

endmodule
