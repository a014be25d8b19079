module fecd_set_upd #(
  parameter int INDEX = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,

  input  logic [6:0]   slot,
  input  logic         live,
  input  logic         lane,
  input  logic         qclr,
  input  logic         form,
  input  logic         taken,

  // former
  input  logic         form_en,
  input  logic [6:0]   form_comp,
  input  logic [32:0]  form_word,

  // deltas and modifications of the taken result
  input  logic [3:0]   bnd_enq,
  input  logic [23:0]  bnd_mem,
  input  logic [27:0]  bnd_comp,
  input  logic [27:0]  bnd_dist,
  input  logic [67:0]  bnd_delta,

  // to the scheduler and the lanes
  output logic [2:0]   free,
  output logic         read,
  output logic         bubble,
  output logic [32:0]  word2,
  output logic [32:0]  word6,
  output logic [127:0] clean,
  output logic         wr,
  output logic [6:0]   wr_comp,
  output logic         wr_new,

  // set memory
  output logic         ram_ren,
  output logic [6:0]   ram_raddr,
  input  logic [63:0]  ram_rdata,
  output logic         ram_wen,
  output logic [6:0]   ram_waddr,
  output logic [63:0]  ram_wdata
);

  localparam int DQ = 16;

  // delta queue; an entry keeps the distance of its component ahead of the slot
  logic [DQ-1:0] queue_valid;
  logic [6:0]    queue_dist [DQ];
  logic [16:0]   queue_delta [DQ];
  logic [2:0]    queue_hold [DQ];
  logic [4:0]    queue_free;

  // read and write pipeline, stage k holds the slot of k cycles ago at bit or
  // slice k - 1 (k - 3 in stage_word and stage_zero)
  logic [6:0]    stage_lane;
  logic [6:0]    stage_rmw;
  logic [48:0]   stage_comp;
  logic [33:0]   stage_delta;
  logic [164:0]  stage_word;
  logic [4:0]    stage_zero;
  logic [32:0]   read_data;

  // lane slot, bubble and pick
  logic          clean_slot;
  logic          wants;
  logic [DQ-1:0] pickable;
  logic [DQ-1:0] pick;
  logic          pick_en;
  logic [6:0]    pick_dist;
  logic [16:0]   pick_delta;

  assign wants = lane & ~clean_slot;

  always_comb begin
    for (int k = 0; k < DQ; k++) begin
      logic near;
      near = (queue_dist[k][6:3] == 4'h0) | ((queue_dist[k][6:3] == 4'hf) & (queue_dist[k][2:0] != 3'd0));
      pickable[k] = live & queue_valid[k] & ~near & (queue_hold[k] == 3'd0);
    end
  end

  assign bubble = wants & (queue_free <= 5'd2) & (|pickable);
  assign read = wants & ~bubble;
  assign pick_en = ~read & (|pickable);

  always_comb begin
    logic found;
    found = 1'b0;
    pick = '0;
    pick_dist = '0;
    pick_delta = '0;
    for (int k = 0; k < DQ; k++) begin
      pick[k] = pick_en & pickable[k] & ~found;
      found = found | pickable[k];
      pick_dist = pick_dist | (queue_dist[k] & {7{pick[k]}});
      pick_delta = pick_delta | (queue_delta[k] & {17{pick[k]}});
    end
  end

  assign ram_ren = read | pick_en;
  assign ram_raddr = read ? slot : slot + pick_dist;

  always_ff @(posedge clk) begin
    if (flush) begin
      stage_lane <= '0;
      stage_rmw <= '0;
    end else begin
      stage_lane <= {stage_lane[5:0], read};
      stage_rmw <= {stage_rmw[5:0], pick_en};
    end
  end

  // forwarding for the lane read of two cycles ago
  logic [DQ-1:0] forward;
  logic [16:0]   forward_delta;
  logic [32:0]   word3;
  logic          own_taken;

  always_comb begin
    forward_delta = '0;
    for (int k = 0; k < DQ; k++) begin
      forward[k] = stage_lane[1] & queue_valid[k] & (queue_dist[k] == 7'd126);
      forward_delta = forward_delta | (queue_delta[k] & {17{forward[k]}});
    end
  end

  assign word2 = {read_data[32:17], read_data[16:0] ^ forward_delta};
  assign word3 = stage_lane[1] ? word2 : {read_data[32:17], read_data[16:0] ^ stage_delta[33:17]};
  assign word6 = stage_word[131:99];
  assign own_taken = stage_lane[5] & taken;

  always_ff @(posedge clk) begin
    stage_comp[6:0] <= ram_raddr;
    stage_delta[16:0] <= pick_delta;
    stage_comp[13:7] <= stage_comp[6:0];
    stage_delta[33:17] <= stage_delta[16:0];
    read_data <= ram_rdata[32:0];
    stage_comp[20:14] <= stage_comp[13:7];
    stage_word[32:0] <= word3;
    stage_zero[0] <= (word3[16:0] == 17'd0);
    for (int k = 4; k <= 6; k++) begin
      stage_comp[7*(k-1) +: 7] <= stage_comp[7*(k-2) +: 7];
      stage_word[33*(k-3) +: 33] <= stage_word[33*(k-4) +: 33];
      stage_zero[k-3] <= stage_zero[k-4];
    end
    stage_comp[48:42] <= stage_comp[41:35];
    stage_word[164:132] <= {stage_word[131:116], stage_word[115:99] & {17{~own_taken}}};
    stage_zero[4] <= stage_zero[3] | own_taken;
  end

  // write port: former, lane write-back or read-modify-write
  logic          form_write;
  logic          pipe_write;
  logic          write_zero;
  logic [6:0]    write_dist;
  logic [DQ-1:0] write_queued;
  logic          write_clean;

  assign form_write = form & form_en;
  assign pipe_write = stage_lane[6] | stage_rmw[6];
  assign write_zero = form_write ? (form_word[16:0] == 17'd0) : stage_zero[4];

  // a zero word leaves its component clean only if no delta for it is queued; the
  // former writes only while the queue is empty
  assign write_dist = stage_comp[48:42] - slot;

  always_comb begin
    for (int k = 0; k < DQ; k++) begin
      write_queued[k] = queue_valid[k] & (queue_dist[k] == write_dist);
    end
  end

  assign write_clean = write_zero & ~(pipe_write & (|write_queued));

  assign ram_wen = form_write | pipe_write;
  assign ram_waddr = form_write ? form_comp : stage_comp[48:42];
  assign ram_wdata = {31'd0, form_write ? form_word : stage_word[164:132]};

  assign wr = pipe_write;
  assign wr_comp = stage_comp[48:42];
  assign wr_new = write_clean;

  // deltas for this memory; the own delta of an erasure result never shares a
  // memory with its flips, so it takes the first port
  logic [2:0]    in_valid;
  logic [6:0]    in_dist [3];
  logic [6:0]    in_comp [3];
  logic [16:0]   in_delta [3];
  logic          own;
  logic [DQ-1:0] remove;
  logic [DQ-1:0] merge [3];
  logic [DQ-1:0] allocate [3];
  logic [2:0]    need;
  logic [2:0]    hold [3];

  always_comb begin
    own = bnd_enq[3] & bnd_mem[18 + INDEX];
    for (int j = 0; j < 3; j++) begin
      in_valid[j] = bnd_enq[j] & bnd_mem[6*j + INDEX];
      in_dist[j] = bnd_dist[7*j +: 7];
      in_comp[j] = bnd_comp[7*j +: 7];
      in_delta[j] = bnd_delta[17*j +: 17];
    end
    if (own) begin
      in_valid[0] = 1'b1;
      in_dist[0] = bnd_dist[21 +: 7];
      in_comp[0] = bnd_comp[21 +: 7];
      in_delta[0] = bnd_delta[51 +: 17];
    end
    remove = pick | forward;
  end

  // merge into a live entry of the same component, else take the lowest free slot
  logic [DQ-1:0] free_first;
  logic [DQ-1:0] free_second;
  logic [DQ-1:0] free_third;

  always_comb begin
    logic [1:0] seen;
    seen = '0;
    for (int k = 0; k < DQ; k++) begin
      free_first[k] = ~queue_valid[k] & (seen == 2'd0);
      free_second[k] = ~queue_valid[k] & (seen == 2'd1);
      free_third[k] = ~queue_valid[k] & (seen == 2'd2);
      if (!queue_valid[k] && seen != 2'd3) begin
        seen = seen + 2'd1;
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      logic [DQ-1:0] equal;
      for (int k = 0; k < DQ; k++) begin
        equal[k] = (queue_dist[k] == in_dist[j]);
      end
      merge[j] = equal & queue_valid & ~remove & {DQ{in_valid[j]}};
      need[j] = in_valid[j] & ~(|merge[j]);

      // a component picked in the last seven cycles stays blocked
      hold[j] = 3'd0;
      for (int s = 6; s >= 1; s--) begin
        if (stage_rmw[s-1] && stage_comp[7*(s-1) +: 7] == in_comp[j]) begin
          hold[j] = 3'(7 - s);
        end
      end
      if (|(pick & equal)) begin
        hold[j] = 3'd7;
      end
    end
    allocate[0] = free_first & {DQ{need[0]}};
    allocate[1] = (need[0] ? free_second : free_first) & {DQ{need[1]}};
    case (need[1:0])
      2'b00:   allocate[2] = free_first;
      2'b11:   allocate[2] = free_third;
      default: allocate[2] = free_second;
    endcase
    allocate[2] = allocate[2] & {DQ{need[2]}};
  end

  logic [4:0] removed_count;
  logic [4:0] added_count;

  // a pick and a forward each remove at most one entry
  always_comb begin
    removed_count = 5'(|pick) + 5'(|forward);
    added_count = '0;
    for (int j = 0; j < 3; j++) begin
      added_count = added_count + 5'(need[j]);
    end
  end

  // an entry takes at most one port in a cycle: the ports of one memory carry distinct
  // components, and a free slot goes to one port only, so the ports are ored, not xored
  logic [DQ-1:0] fresh;
  logic [16:0]   port_delta [DQ];
  logic [6:0]    port_dist [DQ];
  logic [2:0]    port_hold [DQ];

  always_comb begin
    for (int k = 0; k < DQ; k++) begin
      fresh[k] = allocate[0][k] | allocate[1][k] | allocate[2][k];
      port_delta[k] = '0;
      port_dist[k] = '0;
      port_hold[k] = '0;
      for (int j = 0; j < 3; j++) begin
        port_delta[k] = port_delta[k] | (in_delta[j] & {17{merge[j][k] | allocate[j][k]}});
        port_dist[k] = port_dist[k] | ((in_dist[j] - 7'd1) & {7{allocate[j][k]}});
        port_hold[k] = port_hold[k] | (hold[j] & {3{allocate[j][k]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flush || qclr) begin
      queue_valid <= '0;
      queue_free <= 5'(DQ);
    end else begin
      queue_free <= queue_free + removed_count - added_count;
      for (int k = 0; k < DQ; k++) begin
        if (fresh[k]) begin
          queue_valid[k] <= 1'b1;
        end else if (remove[k]) begin
          queue_valid[k] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < DQ; k++) begin
      queue_delta[k] <= (queue_delta[k] & {17{~fresh[k]}}) ^ port_delta[k];
      queue_dist[k] <= fresh[k] ? port_dist[k] : queue_dist[k] - 7'd1;
      queue_hold[k] <= fresh[k] ? port_hold[k] : queue_hold[k] - 3'(queue_hold[k] != 3'd0);
    end
  end

  assign free = {queue_free >= 5'd3, queue_free >= 5'd2, queue_free >= 5'd1};

  // clean bitmap; the former writes every bit before the set is read, so it takes no reset
  logic [7:0]  write_high;
  logic [15:0] write_low;
  logic [7:0]  enq_high [3];
  logic [15:0] enq_low [3];

  always_comb begin
    for (int h = 0; h < 8; h++) begin
      write_high[h] = ram_wen & (ram_waddr[6:4] == 3'(h));
    end
    for (int l = 0; l < 16; l++) begin
      write_low[l] = (ram_waddr[3:0] == 4'(l));
    end
    for (int j = 0; j < 3; j++) begin
      for (int h = 0; h < 8; h++) begin
        enq_high[j][h] = in_valid[j] & (in_comp[j][6:4] == 3'(h));
      end
      for (int l = 0; l < 16; l++) begin
        enq_low[j][l] = (in_comp[j][3:0] == 4'(l));
      end
    end
  end

  // the bit that the lane slot of the next cycle reads, ahead of time
  logic [6:0] slot_ahead;
  logic       clean_ahead;

  always_comb begin
    slot_ahead = slot + 7'd1;
    clean_ahead = clean[slot_ahead];
    if (ram_wen && ram_waddr == slot_ahead) begin
      clean_ahead = write_clean;
    end
    for (int j = 0; j < 3; j++) begin
      if (in_valid[j] && in_comp[j] == slot_ahead) begin
        clean_ahead = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    clean_slot <= clean_ahead;
  end

  always_ff @(posedge clk) begin
    for (int x = 0; x < 128; x++) begin
      logic enqueued;
      enqueued = (enq_high[0][x/16] & enq_low[0][x%16]) | (enq_high[1][x/16] & enq_low[1][x%16]) | (enq_high[2][x/16] & enq_low[2][x%16]);
      if (enqueued) begin
        clean[x] <= 1'b0;
      end else if (write_high[x/16] && write_low[x%16]) begin
        clean[x] <= write_clean;
      end
    end
  end

  // assertions
  always_ff @(posedge clk) begin
    if (!flush) begin
      dr2_former_only: assert (!(form && pipe_write));
      queue_room: assert (qclr || added_count <= queue_free);
      single_forward: assert ((forward & (forward - 1'b1)) == '0);
      former_alone: assert (!(form_write && (|queue_valid)));
      write_removal: assert (!(pipe_write && (|(write_queued & remove))));

      // a lane never skips a component whose delta is queued
      for (int k = 0; k < DQ; k++) begin
        assert (!(lane && clean_slot && queue_valid[k] && queue_dist[k] == 7'd0));
      end

      // a committed word already holds every delta queued before its decision
      if (own_taken) begin
        for (int k = 0; k < DQ; k++) begin
          assert (!(queue_valid[k] && queue_dist[k] == 7'd122));
        end
        for (int s = 1; s <= 6; s++) begin
          assert (!(stage_rmw[s-1] && stage_comp[7*(s-1) +: 7] == stage_comp[41:35]));
        end
      end
      for (int k = 0; k < DQ; k++) begin
        assert (2'(merge[0][k] | allocate[0][k]) + 2'(merge[1][k] | allocate[1][k]) + 2'(merge[2][k] | allocate[2][k]) <= 2'd1);
      end
    end
  end

endmodule
