module fecd_out (
  input  logic         clk,
  input  logic         flush,

  input  logic         fr_row0,
  input  logic [4:0]   fr_epoch,

  output logic         out_rd,
  output logic [6:0]   out_row,
  output logic [2:0]   out_slot,
  input  logic [110:0] out_data,
  input  logic [110:0] out_mask,

  output logic         tx_valid,
  output logic         tx_start,
  output logic [110:0] tx_data
);

  // read sequence, row j of the leaving block five cycles after its epoch starts
  logic       read_on;
  logic [6:0] read_row;
  logic [2:0] read_slot;
  logic       read_valid;
  logic       past_first;

  always_ff @(posedge clk) begin
    if (fr_row0) begin
      read_on <= 1'b1;
    end else if (flush) begin
      read_on <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fr_row0) begin
      read_row <= 7'd126;
      read_slot <= fr_epoch[2:0];
    end else begin
      read_row <= read_row + 7'd1;
      if (read_row == 7'd127) begin
        read_slot <= read_slot + 3'd1;
      end
    end
  end

  // blocks before epoch 8 since framing are never sent
  always_ff @(posedge clk) begin
    if (flush) begin
      past_first <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      if (fr_row0 && fr_epoch >= 5'd8) begin
        past_first <= 1'b1;
      end
      if (read_row == 7'd127) begin
        read_valid <= past_first;
      end
    end
  end

  assign out_rd = read_on;
  assign out_row = read_row;
  assign out_slot = read_slot;

  // merge and output registers
  logic           merge_valid;
  logic           merge_start;
  logic           send_valid;
  logic           send_start;
  logic [110:0]   send_data;

  always_ff @(posedge clk) begin
    if (flush) begin
      merge_valid <= 1'b0;
      send_valid <= 1'b0;
      tx_valid <= 1'b0;
      tx_start <= 1'b0;
    end else begin
      merge_valid <= read_on & read_valid;
      send_valid <= merge_valid;
      tx_valid <= send_valid;
      tx_start <= send_valid & send_start;
    end
  end

  always_ff @(posedge clk) begin
    merge_start <= read_row == 7'd0;
    send_start <= merge_start;
    send_data <= out_data ^ out_mask;
    tx_data <= send_data;
  end

endmodule
