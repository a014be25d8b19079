module fecd #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         rx_valid,
  input  logic         rx_start,
  input  logic [127:0] rx_data,
  input  logic [255:0] rx_rel,

  output logic         tx_valid,
  output logic         tx_start,
  output logic [110:0] tx_data,

  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [11:0]  apb_addr,
  input  logic [31:0]  apb_wdata,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // reset synchronizers, held inactive in scan mode
  logic rst_n_sync;
  logic presetn_sync;
  logic rst;
  logic prst;

  fecd_sync u_rst_sync (
    .clk(clk),
    .d(rst_n),
    .q(rst_n_sync)
  );

  fecd_sync u_prst_sync (
    .clk(pclk),
    .d(presetn),
    .q(presetn_sync)
  );

  assign rst = ~rst_n_sync & ~scan_mode;
  assign prst = ~presetn_sync & ~scan_mode;

  // entry
  logic         e1_valid;
  logic         e1_start;
  logic         ent_take;
  logic         ent_zero;
  logic [6:0]   ent_row;
  logic         hdw_en;
  logic [6:0]   hdw_row;
  logic [127:0] hdw_data;
  logic         form_en;
  logic [6:0]   form_comp;
  logic [32:0]  form_word;

  fecd_entry u_entry (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .rx_valid(rx_valid),
    .rx_start(rx_start),
    .rx_data(rx_data),
    .rx_rel(rx_rel),
    .e1_valid(e1_valid),
    .e1_start(e1_start),
    .ent_take(ent_take),
    .ent_zero(ent_zero),
    .ent_row(ent_row),
    .hdw_en(hdw_en),
    .hdw_row(hdw_row),
    .hdw_data(hdw_data),
    .form_en(form_en),
    .form_comp(form_comp),
    .form_word(form_word)
  );

  // scheduler
  logic                 flush;
  logic                 fr_framed;
  logic                 fr_row0;
  logic [4:0]           fr_epoch;
  logic [6:0]           slot;
  logic [5:0]           ep_ptr;
  logic                 tick;
  logic [7:0]           live_age;
  logic                 core_retry_en;

  logic [5:0]           upd_live;
  logic [5:0]           upd_lane;
  logic [5:0]           upd_qclr;
  logic [5:0]           upd_form;
  logic [5:0]           upd_taken;
  logic [17:0]          upd_free;
  logic [5:0]           upd_read;
  logic [5:0]           upd_bubble;
  logic [197:0]         upd_word2;
  logic [197:0]         upd_word6;
  logic [767:0]         upd_clean;
  logic [5:0]           upd_wr;
  logic [41:0]          upd_wr_comp;
  logic [5:0]           upd_wr_new;

  logic [3:0]           bnd_enq;
  logic [3:0]           bnd_mod;
  logic [23:0]          bnd_mem;
  logic [11:0]          bnd_age;
  logic [27:0]          bnd_comp;
  logic [27:0]          bnd_dist;
  logic [67:0]          bnd_delta;

  logic [LANES-1:0]     lane_valid;
  logic [LANES-1:0]     lane_stale;
  logic [LANES-1:0]     lane_zero;
  logic [LANES-1:0]     lane_fail;
  logic [2*LANES-1:0]   lane_nflip;
  logic [8*LANES-1:0]   lane_pos0;
  logic [8*LANES-1:0]   lane_pos1;
  logic [33*LANES-1:0]  lane_word;

  logic [LANES-1:0]     eed_push;
  logic [3*LANES-1:0]   eed_push_age;
  logic                 eed_cand;
  logic [1:0]           eed_nflip;
  logic [7:0]           eed_pos0;
  logic [7:0]           eed_pos1;
  logic [7:0]           eed_pos2;
  logic [2:0]           eed_age;
  logic [6:0]           eed_comp;
  logic [16:0]          eed_syn;
  logic [16:0]          eed_delta_next;
  logic [16:0]          eed_delta_prev;
  logic [3:0]           eed_dropped;
  logic [LANES-1:0]     eed_full;

  logic [2:0]           hd_flip_en;
  logic [8:0]           hd_flip_blk;
  logic [20:0]          hd_flip_row;
  logic [20:0]          hd_flip_col;
  logic [19:0]          hd_free;

  logic                 rec_valid;
  logic [7:0]           rec_fail;
  logic [9:0]           rec_retry_issued;
  logic [9:0]           rec_retry_ok;
  logic [1:0]           ev_corrected;
  logic [2:0]           ev_deferred;
  logic [2:0]           ev_bubble;
  logic [2:0]           ev_dropped;
  logic                 ev_frame_err;

  fecd_sched #(
    .LANES(LANES)
  ) u_sched (
    .clk(clk),
    .rst(rst),
    .e1_valid(e1_valid),
    .e1_start(e1_start),
    .ent_take(ent_take),
    .ent_zero(ent_zero),
    .ent_row(ent_row),
    .flush(flush),
    .fr_framed(fr_framed),
    .fr_row0(fr_row0),
    .fr_epoch(fr_epoch),
    .slot(slot),
    .ep_ptr(ep_ptr),
    .tick(tick),
    .live_age(live_age),
    .core_retry_en(core_retry_en),
    .upd_live(upd_live),
    .upd_lane(upd_lane),
    .upd_qclr(upd_qclr),
    .upd_form(upd_form),
    .upd_taken(upd_taken),
    .upd_free(upd_free),
    .upd_bubble(upd_bubble),
    .upd_clean(upd_clean),
    .upd_wr(upd_wr),
    .upd_wr_comp(upd_wr_comp),
    .upd_wr_new(upd_wr_new),
    .bnd_enq(bnd_enq),
    .bnd_mod(bnd_mod),
    .bnd_mem(bnd_mem),
    .bnd_age(bnd_age),
    .bnd_comp(bnd_comp),
    .bnd_dist(bnd_dist),
    .bnd_delta(bnd_delta),
    .lane_valid(lane_valid),
    .lane_stale(lane_stale),
    .lane_zero(lane_zero),
    .lane_fail(lane_fail),
    .lane_nflip(lane_nflip),
    .lane_pos0(lane_pos0),
    .lane_pos1(lane_pos1),
    .eed_push(eed_push),
    .eed_push_age(eed_push_age),
    .eed_cand(eed_cand),
    .eed_nflip(eed_nflip),
    .eed_pos0(eed_pos0),
    .eed_pos1(eed_pos1),
    .eed_pos2(eed_pos2),
    .eed_age(eed_age),
    .eed_comp(eed_comp),
    .eed_syn(eed_syn),
    .eed_delta_next(eed_delta_next),
    .eed_delta_prev(eed_delta_prev),
    .eed_dropped(eed_dropped),
    .eed_full(eed_full),
    .hd_flip_en(hd_flip_en),
    .hd_flip_blk(hd_flip_blk),
    .hd_flip_row(hd_flip_row),
    .hd_flip_col(hd_flip_col),
    .hd_free(hd_free),
    .rec_valid(rec_valid),
    .rec_fail(rec_fail),
    .rec_retry_issued(rec_retry_issued),
    .rec_retry_ok(rec_retry_ok),
    .ev_corrected(ev_corrected),
    .ev_deferred(ev_deferred),
    .ev_bubble(ev_bubble),
    .ev_dropped(ev_dropped),
    .ev_frame_err(ev_frame_err)
  );

  // decode lanes
  for (genvar i = 0; i < LANES; i++) begin : u_lane
    fecd_lane #(
      .LANES(LANES),
      .INDEX(i)
    ) u_lane (
      .clk(clk),
      .rst(rst),
      .flush(flush),
      .slot(slot),
      .ep_ptr(ep_ptr),
      .upd_lane(upd_lane),
      .upd_read(upd_read),
      .upd_bubble(upd_bubble),
      .upd_word2(upd_word2),
      .upd_word6(upd_word6),
      .bnd_enq(bnd_enq[2:0]),
      .bnd_mod(bnd_mod),
      .bnd_mem(bnd_mem),
      .bnd_dist(bnd_dist),
      .res_valid(lane_valid[i]),
      .res_stale(lane_stale[i]),
      .res_zero(lane_zero[i]),
      .res_fail(lane_fail[i]),
      .res_nflip(lane_nflip[2 * i +: 2]),
      .res_pos0(lane_pos0[8 * i +: 8]),
      .res_pos1(lane_pos1[8 * i +: 8]),
      .res_word(lane_word[33 * i +: 33])
    );
  end

  // erasure engine
  fecd_eed #(
    .LANES(LANES)
  ) u_eed (
    .clk(clk),
    .rst(rst),
    .flush(flush),
    .slot(slot),
    .tick(tick),
    .live_age(live_age),
    .push(eed_push),
    .push_age(eed_push_age),
    .push_word(lane_word),
    .bnd_mod(bnd_mod),
    .bnd_age(bnd_age),
    .bnd_comp(bnd_comp),
    .bnd_dist(bnd_dist),
    .cand(eed_cand),
    .nflip(eed_nflip),
    .pos0(eed_pos0),
    .pos1(eed_pos1),
    .pos2(eed_pos2),
    .age(eed_age),
    .comp(eed_comp),
    .syn(eed_syn),
    .delta_next(eed_delta_next),
    .delta_prev(eed_delta_prev),
    .dropped(eed_dropped),
    .full(eed_full)
  );

  // set update units and set memories
  logic [5:0]   set_ren;
  logic [41:0]  set_raddr;
  logic [383:0] set_rdata;
  logic [5:0]   set_wen;
  logic [41:0]  set_waddr;
  logic [383:0] set_wdata;

  for (genvar m = 0; m < 6; m++) begin : u_set_upd
    fecd_set_upd #(
      .INDEX(m)
    ) u_set_upd (
      .clk(clk),
      .rst(rst),
      .flush(flush),
      .slot(slot),
      .live(upd_live[m]),
      .lane(upd_lane[m]),
      .qclr(upd_qclr[m]),
      .form(upd_form[m]),
      .taken(upd_taken[m]),
      .form_en(form_en),
      .form_comp(form_comp),
      .form_word(form_word),
      .bnd_enq(bnd_enq),
      .bnd_mem(bnd_mem),
      .bnd_comp(bnd_comp),
      .bnd_dist(bnd_dist),
      .bnd_delta(bnd_delta),
      .free(upd_free[3 * m +: 3]),
      .read(upd_read[m]),
      .bubble(upd_bubble[m]),
      .word2(upd_word2[33 * m +: 33]),
      .word6(upd_word6[33 * m +: 33]),
      .clean(upd_clean[128 * m +: 128]),
      .wr(upd_wr[m]),
      .wr_comp(upd_wr_comp[7 * m +: 7]),
      .wr_new(upd_wr_new[m]),
      .ram_ren(set_ren[m]),
      .ram_raddr(set_raddr[7 * m +: 7]),
      .ram_rdata(set_rdata[64 * m +: 64]),
      .ram_wen(set_wen[m]),
      .ram_waddr(set_waddr[7 * m +: 7]),
      .ram_wdata(set_wdata[64 * m +: 64])
    );
  end

  for (genvar m = 0; m < 6; m++) begin : u_set_ram
    fecd_ram_set u_set_ram (
      .clk(clk),
      .ren(set_ren[m]),
      .raddr(set_raddr[7 * m +: 7]),
      .rdata(set_rdata[64 * m +: 64]),
      .wen(set_wen[m]),
      .waddr(set_waddr[7 * m +: 7]),
      .wdata(set_wdata[64 * m +: 64])
    );
  end

  // hard-decision store
  logic         out_rd;
  logic [6:0]   out_row;
  logic [2:0]   out_slot;
  logic [110:0] out_data;
  logic [110:0] out_mask;
  logic [3:0]   hd_ce;
  logic [3:0]   hd_we;
  logic [31:0]  hd_addr;
  logic [511:0] hd_wdata;
  logic [511:0] hd_rdata;

  fecd_hd_upd u_hd_upd (
    .clk(clk),
    .rst(rst),
    .flush(flush),
    .fr_row0(fr_row0),
    .fr_slot(fr_epoch[2:0]),
    .hdw_en(hdw_en),
    .hdw_row(hdw_row),
    .hdw_data(hdw_data[110:0]),
    .hd_flip_en(hd_flip_en),
    .hd_flip_blk(hd_flip_blk),
    .hd_flip_row(hd_flip_row),
    .hd_flip_col(hd_flip_col),
    .hd_free(hd_free),
    .out_rd(out_rd),
    .out_row(out_row),
    .out_slot(out_slot),
    .out_data(out_data),
    .out_mask(out_mask),
    .ram_ce(hd_ce),
    .ram_we(hd_we),
    .ram_addr(hd_addr),
    .ram_wdata(hd_wdata),
    .ram_rdata(hd_rdata)
  );

  for (genvar m = 0; m < 4; m++) begin : u_hd_ram
    fecd_ram_hd u_hd_ram (
      .clk(clk),
      .ce(hd_ce[m]),
      .we(hd_we[m]),
      .addr(hd_addr[8 * m +: 8]),
      .wdata(hd_wdata[128 * m +: 128]),
      .rdata(hd_rdata[128 * m +: 128])
    );
  end

  // output
  fecd_out u_out (
    .clk(clk),
    .flush(flush),
    .fr_row0(fr_row0),
    .fr_epoch(fr_epoch),
    .out_rd(out_rd),
    .out_row(out_row),
    .out_slot(out_slot),
    .out_data(out_data),
    .out_mask(out_mask),
    .tx_valid(tx_valid),
    .tx_start(tx_start),
    .tx_data(tx_data)
  );

  // registers
  fecd_regs u_regs (
    .clk(clk),
    .rst(rst),
    .pclk(pclk),
    .prst(prst),
    .scan_mode(scan_mode),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_addr(apb_addr),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .rec_valid(rec_valid),
    .rec_fail(rec_fail),
    .rec_retry_issued(rec_retry_issued),
    .rec_retry_ok(rec_retry_ok),
    .ev_corrected(ev_corrected),
    .ev_deferred(ev_deferred),
    .ev_bubble(ev_bubble),
    .ev_dropped(ev_dropped),
    .ev_frame_err(ev_frame_err),
    .core_retry_en(core_retry_en)
  );

endmodule
