module fecd_hd_upd (
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,

  input  logic         fr_row0,
  input  logic [2:0]   fr_slot,

  input  logic         hdw_en,
  input  logic [6:0]   hdw_row,
  input  logic [110:0] hdw_data,

  input  logic [2:0]   hd_flip_en,
  input  logic [8:0]   hd_flip_blk,
  input  logic [20:0]  hd_flip_row,
  input  logic [20:0]  hd_flip_col,
  output logic [19:0]  hd_free,

  input  logic         out_rd,
  input  logic [6:0]   out_row,
  input  logic [2:0]   out_slot,
  output logic [110:0] out_data,
  output logic [110:0] out_mask,

  output logic [3:0]   ram_ce,
  output logic [3:0]   ram_we,
  output logic [31:0]  ram_addr,
  output logic [511:0] ram_wdata,
  input  logic [511:0] ram_rdata
);

  localparam int DEPTH = 17;
  localparam int INFO = 111;

  // xor of one-hot columns, information columns only
  function automatic logic [INFO-1:0] column_mask(input logic [DEPTH-1:0] match, input logic [DEPTH-1:0][6:0] cols);
    logic [7:0]  high;
    logic [15:0] low;
    column_mask = '0;
    for (int k = 0; k < DEPTH; k++) begin
      high = match[k] ? (8'b1 << cols[k][6:4]) : 8'b0;
      low = 16'b1 << cols[k][3:0];
      for (int c = 0; c < INFO; c++) begin
        column_mask[c] = column_mask[c] ^ (high[c / 16] & low[c % 16]);
      end
    end
  endfunction

  function automatic logic [4:0] count_ones(input logic [DEPTH-1:0] bits);
    count_ones = '0;
    for (int k = 0; k < DEPTH; k++) begin
      count_ones = count_ones + {4'b0000, bits[k]};
    end
  endfunction

  // flip queues
  logic [3:0][DEPTH-1:0]      entry_valid;
  logic [3:0][DEPTH-1:0][7:0] entry_addr;
  logic [3:0][DEPTH-1:0][6:0] entry_col;
  logic [3:0][4:0]            free_count;

  assign hd_free = free_count;

  // block slot of the rows being written
  logic [2:0] write_slot;

  always_ff @(posedge clk) begin
    if (fr_row0) begin
      write_slot <= fr_slot;
    end
  end

  // memory phases follow the output read, which runs in every cycle while framed
  logic [1:0] read_mem;
  logic [1:0] pick_mem;
  logic [7:0] read_addr;

  assign read_mem = out_row[1:0];
  assign pick_mem = out_row[1:0] + 2'd1;
  assign read_addr = {out_slot, out_row[6:2]};

  // read-modify-write pick and output match
  // each cycle picks from one queue and reads from another, so one matcher of each kind
  // serves all four queues once the queue of the phase is selected
  logic [DEPTH-1:0]      pick_queue_valid;
  logic [DEPTH-1:0][7:0] pick_queue_addr;
  logic [DEPTH-1:0]      read_queue_valid;
  logic [DEPTH-1:0][7:0] read_queue_addr;
  logic                  pick_any;
  logic [7:0]            pick_addr;
  logic [DEPTH-1:0]      pick_match;
  logic [DEPTH-1:0]      read_match;
  logic [3:0]            pick_here;
  logic [3:0]            read_here;

  assign pick_queue_valid = entry_valid[pick_mem];
  assign pick_queue_addr = entry_addr[pick_mem];
  assign read_queue_valid = entry_valid[read_mem];
  assign read_queue_addr = entry_addr[read_mem];

  always_comb begin : match
    pick_any = 1'b0;
    pick_addr = '0;
    for (int k = 0; k < DEPTH; k++) begin
      if (pick_queue_valid[k] && !pick_any) begin
        pick_addr = pick_queue_addr[k];
      end
      pick_any = pick_any | pick_queue_valid[k];
    end

    for (int k = 0; k < DEPTH; k++) begin
      pick_match[k] = pick_queue_valid[k] & (pick_queue_addr[k] == pick_addr);
      read_match[k] = read_queue_valid[k] & (read_queue_addr[k] == read_addr);
    end

    for (int m = 0; m < 4; m++) begin
      pick_here[m] = out_rd & (pick_mem == 2'(m)) & pick_any;
      read_here[m] = out_rd & (read_mem == 2'(m));
    end
  end

  // flips of the taken result
  logic [2:0][1:0] flip_mem;
  logic [2:0][7:0] flip_addr;
  logic [2:0][6:0] flip_col;
  logic [2:0][1:0] flip_rank;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      flip_mem[i] = hd_flip_row[7 * i +: 2];
      flip_addr[i] = {hd_flip_blk[3 * i +: 3], hd_flip_row[7 * i + 2 +: 5]};
      flip_col[i] = hd_flip_col[7 * i +: 7];
    end

    // flips to one queue take its free slots in flip order
    flip_rank[0] = 2'd0;
    flip_rank[1] = {1'b0, hd_flip_en[0] & (flip_mem[0] == flip_mem[1])};
    flip_rank[2] = {1'b0, hd_flip_en[0] & (flip_mem[0] == flip_mem[2])} + {1'b0, hd_flip_en[1] & (flip_mem[1] == flip_mem[2])};
  end

  // allocation and removal
  logic [3:0][DEPTH-1:0]      remove;
  logic [3:0][DEPTH-1:0]      keep;
  logic [3:0][2:0][DEPTH-1:0] free_slot;
  logic [3:0][2:0][DEPTH-1:0] take;
  logic [3:0][DEPTH-1:0]      valid_next;
  logic [3:0][1:0]            enqueue_count;
  logic [3:0][4:0]            free_next;
  logic [3:0][3:0][4:0]       free_choice;

  always_comb begin : allocate
    logic [DEPTH-1:0]  open;
    logic              seen;
    for (int m = 0; m < 4; m++) begin
      remove[m] = '0;
      if (pick_here[m]) begin
        remove[m] = pick_match;
      end
      if (read_here[m]) begin
        remove[m] = read_match;
      end
      keep[m] = entry_valid[m] & ~remove[m];

      // lowest three free slots, one-hot
      open = ~entry_valid[m];
      for (int r = 0; r < 3; r++) begin
        seen = 1'b0;
        for (int k = 0; k < DEPTH; k++) begin
          free_slot[m][r][k] = open[k] & ~seen;
          seen = seen | open[k];
        end
        open = open & ~free_slot[m][r];
      end

      enqueue_count[m] = 2'd0;
      valid_next[m] = keep[m];
      for (int i = 0; i < 3; i++) begin
        take[m][i] = '0;
        if (hd_flip_en[i] && flip_mem[i] == 2'(m)) begin
          take[m][i] = free_slot[m][flip_rank[i]];
          enqueue_count[m] = enqueue_count[m] + 2'd1;
        end
        valid_next[m] = valid_next[m] | take[m][i];
      end

      // flips arrive late in the cycle, and only the final select waits for them
      for (int n = 0; n < 4; n++) begin
        free_choice[m][n] = count_ones(~keep[m]) - 5'(n);
      end
      free_next[m] = free_choice[m][enqueue_count[m]];
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      entry_valid <= '0;
      free_count <= {4{5'(DEPTH)}};
    end else begin
      entry_valid <= valid_next;
      free_count <= free_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      for (int k = 0; k < DEPTH; k++) begin
        if (take[m][0][k]) begin
          entry_addr[m][k] <= flip_addr[0];
          entry_col[m][k] <= flip_col[0];
        end else if (take[m][1][k]) begin
          entry_addr[m][k] <= flip_addr[1];
          entry_col[m][k] <= flip_col[1];
        end else if (take[m][2][k]) begin
          entry_addr[m][k] <= flip_addr[2];
          entry_col[m][k] <= flip_col[2];
        end
      end
    end
  end

  // read-modify-write pipeline, one memory per stage
  // the columns of the matched entries are read again in the next cycle: those slots were
  // valid, so no flip can have been written into them in between
  logic [3:0][127:0]     read_words;
  logic                  rmw_read_valid;
  logic [1:0]            rmw_read_mem;
  logic [7:0]            rmw_read_addr;
  logic [DEPTH-1:0]      rmw_read_match;
  logic                  rmw_write_valid;
  logic [1:0]            rmw_write_mem;
  logic [7:0]            rmw_write_addr;
  logic [INFO-1:0]       rmw_write_data;

  assign read_words = ram_rdata;

  always_ff @(posedge clk) begin
    if (flush) begin
      rmw_read_valid <= 1'b0;
      rmw_write_valid <= 1'b0;
    end else begin
      rmw_read_valid <= |pick_here;
      rmw_write_valid <= rmw_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    rmw_read_mem <= pick_mem;
    rmw_read_addr <= pick_addr;
    rmw_read_match <= pick_match;
    rmw_write_mem <= rmw_read_mem;
    rmw_write_addr <= rmw_read_addr;
    rmw_write_data <= read_words[rmw_read_mem][INFO-1:0] ^ column_mask(rmw_read_match, entry_col[rmw_read_mem]);
  end

  // output merge
  logic [1:0]            merge_mem;
  logic [DEPTH-1:0]      merge_match;
  logic                  merge_forward;

  // a pick of the same row one cycle earlier is still in flight, so its write data replaces the read
  always_ff @(posedge clk) begin
    merge_mem <= read_mem;
    merge_match <= out_rd ? read_match : '0;
    merge_forward <= out_rd & rmw_read_valid & (rmw_read_addr == read_addr);
  end

  assign out_data = merge_forward ? rmw_write_data : read_words[merge_mem][INFO-1:0];
  assign out_mask = column_mask(merge_match, entry_col[merge_mem]);

  // memory ports
  logic [3:0] entry_here;
  logic [3:0] write_here;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      entry_here[m] = hdw_en & (hdw_row[1:0] == 2'(m));
      write_here[m] = rmw_write_valid & (rmw_write_mem == 2'(m));

      ram_ce[m] = entry_here[m] | pick_here[m] | read_here[m] | write_here[m];
      ram_we[m] = entry_here[m] | write_here[m];

      if (entry_here[m]) begin
        ram_addr[8 * m +: 8] = {write_slot, hdw_row[6:2]};
      end else if (pick_here[m]) begin
        ram_addr[8 * m +: 8] = pick_addr;
      end else if (write_here[m]) begin
        ram_addr[8 * m +: 8] = rmw_write_addr;
      end else begin
        ram_addr[8 * m +: 8] = read_addr;
      end

      // parity columns are never sent and are neither stored nor corrected
      ram_wdata[128 * m +: 128] = {17'b0, entry_here[m] ? hdw_data : rmw_write_data};
    end
  end

  // checks, from the first reset on
  logic reset_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!flush && !reset_pending) begin
      for (int m = 0; m < 4; m++) begin
        assert ({2'b00, entry_here[m]} + {2'b00, pick_here[m]} + {2'b00, read_here[m]} + {2'b00, write_here[m]} <= 3'd1);
        assert ({3'b000, enqueue_count[m]} <= free_count[m]);
        assert (free_count[m] == 5'(DEPTH) - count_ones(entry_valid[m]));
      end
      if (hdw_en && out_rd) begin
        assert (hdw_row[1:0] == out_row[1:0] + 2'd2);
      end
      for (int i = 0; i < 3; i++) begin
        if (hd_flip_en[i] && out_rd) begin
          assert (hd_flip_blk[3 * i +: 3] != out_slot);
        end
      end
    end
  end

endmodule
