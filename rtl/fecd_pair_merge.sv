module fecd_pair_merge #(
  parameter int INDEX = 1
) (
  input  logic [1:0]       low_rel0,
  input  logic [INDEX-1:0] low_index0,
  input  logic [1:0]       low_rel1,
  input  logic [INDEX-1:0] low_index1,
  input  logic [1:0]       high_rel0,
  input  logic [INDEX-1:0] high_index0,
  input  logic [1:0]       high_rel1,
  input  logic [INDEX-1:0] high_index1,
  output logic [1:0]       rel0,
  output logic [INDEX:0]   index0,
  output logic [1:0]       rel1,
  output logic [INDEX:0]   index1
);

  // every high key sits above every low key, so a high key wins only on a smaller reliability
  logic high_first;
  logic high_second;

  // smallest key
  assign high_first = high_rel0 < low_rel0;
  assign rel0 = high_first ? high_rel0 : low_rel0;
  assign index0 = {high_first, high_first ? high_index0 : low_index0};

  // second key, from the loser of the first and the runner-up on the winning side
  logic [1:0]       low_rel;
  logic [INDEX-1:0] low_index;
  logic [1:0]       high_rel;
  logic [INDEX-1:0] high_index;

  assign low_rel = high_first ? low_rel0 : low_rel1;
  assign low_index = high_first ? low_index0 : low_index1;
  assign high_rel = high_first ? high_rel1 : high_rel0;
  assign high_index = high_first ? high_index1 : high_index0;
  assign high_second = high_rel < low_rel;
  assign rel1 = high_second ? high_rel : low_rel;
  assign index1 = {high_second, high_second ? high_index : low_index};

endmodule
