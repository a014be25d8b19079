module fecd_entry (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         rx_valid,
  input  logic         rx_start,
  input  logic [127:0] rx_data,
  input  logic [255:0] rx_rel,
  output logic         e1_valid,
  output logic         e1_start,
  input  logic         ent_take,
  input  logic         ent_zero,
  input  logic [6:0]   ent_row,
  output logic         hdw_en,
  output logic [6:0]   hdw_row,
  output logic [127:0] hdw_data,
  output logic         form_en,
  output logic [6:0]   form_comp,
  output logic [32:0]  form_word
);

  function automatic [7:0] alpha_power(input integer exponent);
    integer step;
    begin
      alpha_power = 8'h01;
      for (step = 0; step < exponent % 255; step = step + 1)
        alpha_power = {alpha_power[6:0], 1'b0} ^ (alpha_power[7] ? 8'h1d : 8'h00);
    end
  endfunction

  // converts a column syndrome from the accumulator basis: coordinate i stands for
  // alpha^(128-i) in S1 and alpha^(3(128-i)) in S3
  function automatic [7:0] basis_mask(input integer b);
    integer i;
    reg [7:0] power;
    begin
      basis_mask = '0;
      for (i = 0; i < 8; i = i + 1) begin
        power = b < 8 ? alpha_power(128 - i) : alpha_power(3 * (128 - i));
        basis_mask[i] = power[b % 8];
      end
    end
  endfunction

  // input registers (E1)
  logic [127:0] e1_data;
  logic [255:0] e1_rel;

  always_ff @(posedge clk) begin
    if (rst) begin
      e1_valid <= 1'b0;
      e1_start <= 1'b0;
    end else begin
      e1_valid <= rx_valid;
      e1_start <= rx_start;
    end
  end

  always_ff @(posedge clk) begin
    e1_data <= rx_data;
    e1_rel <= rx_rel;
  end

  // row stage (E2)
  // it keeps the complement, as the hold bank does, so that the copy from E1 needs no inverter
  logic [127:0] e2_data_complement;
  logic [255:0] e2_rel_complement;
  logic [255:0] e2_rel;
  logic [127:0] row_data;
  logic [255:0] row_rel;
  logic         restart;
  logic         row_is_one;

  always_ff @(posedge clk) begin
    e2_data_complement <= ~e1_data;
    e2_rel_complement <= ~e1_rel;
  end

  assign e2_rel = ~e2_rel_complement;
  assign row_data = ~e2_data_complement & {128{~ent_zero}};
  assign row_rel = e2_rel & {256{~ent_zero}};
  assign restart = ent_row == 7'd0;
  assign row_is_one = ent_row == 7'd1;

  // hard-decision row write (E3)
  logic       take4;
  logic [6:0] row4;

  always_ff @(posedge clk) begin
    if (rst) begin
      hdw_en <= 1'b0;
      take4 <= 1'b0;
      form_en <= 1'b0;
    end else begin
      hdw_en <= ent_take;
      take4 <= hdw_en;
      form_en <= take4;
    end
  end

  always_ff @(posedge clk) begin
    hdw_row <= ent_row;
    hdw_data <= row_data;
    row4 <= hdw_row;
    form_comp <= row4;
  end

  // the column syndromes count on exactly one accumulation step per row. The check waits
  // for the first reset, because the flops hold arbitrary values before it.
  logic reset_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && !reset_pending && ent_take && !restart) begin
      assert (hdw_en && ent_row == hdw_row + 7'd1);
    end
  end

  // column units
  // the gates open during reset so that no flop behind them misses it
  logic         accumulate_clock;
  logic         hold_clock;
  logic [4479:0] hold_bank_complement;

  fecd_clock_gate u_accumulate_gate (
    .clk(clk),
    .en(ent_take | rst),
    .test_en(scan_en),
    .gclk(accumulate_clock)
  );

  fecd_clock_gate u_hold_gate (
    .clk(clk),
    .en((ent_take & restart) | rst),
    .test_en(scan_en),
    .gclk(hold_clock)
  );

  for (genvar c = 0; c < 128; c++) begin : column
    fecd_col_unit u_col (
      .accumulate_clock(accumulate_clock),
      .hold_clock(hold_clock),
      .restart(restart),
      .row_is_one(row_is_one),
      .row(ent_row),
      .data(row_data[c]),
      .rel(row_rel[2*c+1:2*c]),
      .hold_complement(hold_bank_complement[35*c+34:35*c])
    );
  end

  // hold bank read (E3)
  logic [127:0] row_select;
  logic [34:0]  hold_read;
  logic [34:0]  e4_hold;

  for (genvar c = 0; c < 128; c++) begin : select
    assign row_select[c] = hdw_row == c;
  end

  for (genvar b = 0; b < 35; b++) begin : read
    logic [127:0] field_bit;

    for (genvar c = 0; c < 128; c++) begin : column_bit
      assign field_bit[c] = ~hold_bank_complement[35*c+b];
    end

    assign hold_read[b] = |(field_bit & row_select);
  end

  always_ff @(posedge clk) begin
    e4_hold <= hold_read;
  end

  // row syndrome and row pair, both ready in E4
  logic [16:0] row_syn;
  logic [1:0]  row_rel0;
  logic [6:0]  row_index0;
  logic [1:0]  row_rel1;
  logic [6:0]  row_index1;

  fecd_row_syn u_row_syn (
    .clk(clk),
    .data(hdw_data),
    .syn(row_syn)
  );

  fecd_row_pair u_row_pair (
    .clk(clk),
    .rel(e2_rel),
    .zero(ent_zero),
    .least_rel0(row_rel0),
    .least_index0(row_index0),
    .least_rel1(row_rel1),
    .least_index1(row_index1)
  );

  // former (E4)
  logic [7:0]  column_s1;
  logic [7:0]  column_s3;
  logic [16:0] component_syn;
  logic [7:0]  erasure0;
  logic [7:0]  erasure1;

  for (genvar b = 0; b < 8; b++) begin : basis
    localparam logic [7:0] S1_MASK = basis_mask(b);
    localparam logic [7:0] S3_MASK = basis_mask(b + 8);

    assign column_s1[b] = ^(e4_hold[7:0] & S1_MASK);
    assign column_s3[b] = ^(e4_hold[15:8] & S3_MASK);
  end

  assign component_syn = {e4_hold[16], column_s3, column_s1} ^ row_syn;

  // column keys take positions 0..127 and row keys 128..255
  fecd_pair_merge #(
    .INDEX(7)
  ) u_former_merge (
    .low_rel0(e4_hold[18:17]),
    .low_index0(e4_hold[25:19]),
    .low_rel1(e4_hold[27:26]),
    .low_index1(e4_hold[34:28]),
    .high_rel0(row_rel0),
    .high_index0(row_index0),
    .high_rel1(row_rel1),
    .high_index1(row_index1),
    .rel0(),
    .index0(erasure0),
    .rel1(),
    .index1(erasure1)
  );

  always_ff @(posedge clk) begin
    form_word <= {erasure1, erasure0, component_syn};
  end

endmodule
