module fecd_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  // no reset, because a reset of one side must not change what the other side sees
  logic stage;

  always_ff @(posedge clk) begin
    stage <= d;
    q <= stage;
  end

endmodule
