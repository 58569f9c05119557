module ghaghara (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic        in_sof,
  input  logic [15:0] in_frame,
  input  logic [23:0] in_data,
  output logic        in_ready,

  output logic        out_even_valid,
  output logic        out_odd_valid,
  output logic [15:0] out_even_data,
  output logic [15:0] out_odd_data,

  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        scan_apb_in,
  output logic        scan_apb_out
);

  // scan chains are stitched after synthesis
  assign scan_out = '0;
  assign scan_apb_out = 1'b0;

  // resets
  logic core_sync_rst;
  logic rst;
  logic core_in_reset;
  logic prst;

  reset_sync u_clk_reset_sync (
    .clk    (clk),
    .arst_n (rst_n),
    .rst    (core_sync_rst)
  );

  core_reset u_core_reset (
    .clk      (clk),
    .sync_rst (core_sync_rst),
    .rst      (rst),
    .in_reset (core_in_reset)
  );

  reset_sync u_pclk_reset_sync (
    .clk    (pclk),
    .arst_n (presetn),
    .rst    (prst)
  );

  // control nets
  logic        enable;
  logic        swap_pending;
  logic [15:0] swap_round;
  logic [32:0] select;
  logic [32:0] select_next;
  logic        trigger;
  logic [15:0] threshold;
  logic        swap_apply;
  logic        init_busy;
  logic        engine_busy;
  logic        frame_start;
  logic        err_align;
  logic        err_broken;
  logic [15:0] round_now;
  logic        round_known;
  logic        round_reached;
  logic        arm;

  // frame path
  logic        in_fft_valid;
  logic        in_fft_first;
  logic [11:0] in_fft_re;
  logic [11:0] in_fft_im;
  logic        in_fft_tag;

  in_stage u_in_stage (
    .clk          (clk),
    .rst          (rst),
    .in_valid     (in_valid),
    .in_sof       (in_sof),
    .in_frame     (in_frame),
    .in_data      (in_data),
    .in_ready     (in_ready),
    .enable       (enable),
    .core_ready   (~init_busy),
    .swap_pending (swap_pending),
    .swap_round   (swap_round),
    .arm          (arm),
    .fft_valid    (in_fft_valid),
    .fft_first    (in_fft_first),
    .fft_re       (in_fft_re),
    .fft_im       (in_fft_im),
    .fft_tag      (in_fft_tag),
    .frame_start  (frame_start),
    .err_align    (err_align),
    .err_broken   (err_broken),
    .round_now    (round_now),
    .round_known  (round_known),
    .round_reached (round_reached),
    .engine_busy  (engine_busy)
  );

  logic        fft_valid;
  logic        fft_first;
  logic [11:0] fft_re;
  logic [11:0] fft_im;
  logic        fft_tag;

  fft64 u_fft (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_fft_valid),
    .in_first  (in_fft_first),
    .in_re     (in_fft_re),
    .in_im     (in_fft_im),
    .in_tag    (in_fft_tag),
    .out_valid (fft_valid),
    .out_first (fft_first),
    .out_re    (fft_re),
    .out_im    (fft_im),
    .out_tag   (fft_tag),
    .busy      ()
  );

  logic        ifft_valid;
  logic        ifft_first;
  logic [11:0] ifft_re;
  logic [11:0] ifft_im;
  logic        coef_rd_en;
  logic        coef_rd_bank;
  logic [6:0]  coef_rd_row;
  logic [63:0] coef_rd_data;

  pair_path u_pair_path (
    .clk          (clk),
    .rst          (rst),
    .fft_valid    (fft_valid),
    .fft_first    (fft_first),
    .fft_re       (fft_re),
    .fft_im       (fft_im),
    .fft_tag      (fft_tag),
    .coef_rd_data (coef_rd_data),
    .select       (select),
    .select_next  (select_next),
    .ifft_valid   (ifft_valid),
    .ifft_first   (ifft_first),
    .ifft_re      (ifft_re),
    .ifft_im      (ifft_im),
    .coef_rd_en   (coef_rd_en),
    .coef_rd_bank (coef_rd_bank),
    .coef_rd_row  (coef_rd_row),
    .swap_apply   (swap_apply),
    .busy         ()
  );

  logic        out_valid;
  logic        out_first;
  logic [13:0] out_re;
  logic [13:0] out_im;

  ifft64 u_ifft (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (ifft_valid),
    .in_first  (ifft_first),
    .in_re     (ifft_re),
    .in_im     (ifft_im),
    .out_valid (out_valid),
    .out_first (out_first),
    .out_re    (out_re),
    .out_im    (out_im),
    .busy      ()
  );

  logic        out_mem_wr_en;
  logic [5:0]  out_mem_wr_addr;
  logic [63:0] out_mem_wr_data;
  logic        out_mem_rd_en;
  logic [5:0]  out_mem_rd_addr;
  logic [63:0] out_mem_rd_data;

  out_stage u_out_stage (
    .clk            (clk),
    .rst            (rst),
    .in_valid       (out_valid),
    .in_first       (out_first),
    .in_re          (out_re),
    .in_im          (out_im),
    .out_even_valid (out_even_valid),
    .out_odd_valid  (out_odd_valid),
    .out_even_data  (out_even_data),
    .out_odd_data   (out_odd_data),
    .mem_wr_en      (out_mem_wr_en),
    .mem_wr_addr    (out_mem_wr_addr),
    .mem_wr_data    (out_mem_wr_data),
    .mem_rd_en      (out_mem_rd_en),
    .mem_rd_addr    (out_mem_rd_addr),
    .mem_rd_data    (out_mem_rd_data),
    .busy           ()
  );

  sram_out u_out_mem (
    .clk     (clk),
    .wr_en   (out_mem_wr_en),
    .wr_addr (out_mem_wr_addr),
    .wr_data (out_mem_wr_data),
    .rd_en   (out_mem_rd_en),
    .rd_addr (out_mem_rd_addr),
    .rd_data (out_mem_rd_data)
  );

  // coefficient banks
  logic        sol_wr_en;
  logic        sol_wr_bank;
  logic [6:0]  sol_wr_row;
  logic [63:0] sol_wr_data;
  logic        win_req;
  logic        win_write;
  logic        win_bank;
  logic [6:0]  win_row;
  logic [63:0] win_wdata;
  logic        win_ack;
  logic [63:0] win_rdata;

  logic        a_wr_en;
  logic [6:0]  a_wr_addr;
  logic [63:0] a_wr_data;
  logic        a_rd_en;
  logic [6:0]  a_rd_addr;
  logic [63:0] a_rd_data;
  logic        b_wr_en;
  logic [6:0]  b_wr_addr;
  logic [63:0] b_wr_data;
  logic        b_rd_en;
  logic [6:0]  b_rd_addr;
  logic [63:0] b_rd_data;

  coef_banks u_coef_banks (
    .clk         (clk),
    .rst         (rst),
    .rd_en       (coef_rd_en),
    .rd_bank     (coef_rd_bank),
    .rd_row      (coef_rd_row),
    .rd_data     (coef_rd_data),
    .sol_wr_en   (sol_wr_en),
    .sol_wr_bank (sol_wr_bank),
    .sol_wr_row  (sol_wr_row),
    .sol_wr_data (sol_wr_data),
    .win_req     (win_req),
    .win_write   (win_write),
    .win_bank    (win_bank),
    .win_row     (win_row),
    .win_wdata   (win_wdata),
    .win_ack     (win_ack),
    .win_rdata   (win_rdata),
    .init_busy   (init_busy),
    .a_wr_en     (a_wr_en),
    .a_wr_addr   (a_wr_addr),
    .a_wr_data   (a_wr_data),
    .a_rd_en     (a_rd_en),
    .a_rd_addr   (a_rd_addr),
    .a_rd_data   (a_rd_data),
    .b_wr_en     (b_wr_en),
    .b_wr_addr   (b_wr_addr),
    .b_wr_data   (b_wr_data),
    .b_rd_en     (b_rd_en),
    .b_rd_addr   (b_rd_addr),
    .b_rd_data   (b_rd_data)
  );

  sram_coef u_coef_mem_a (
    .clk     (clk),
    .wr_en   (a_wr_en),
    .wr_addr (a_wr_addr),
    .wr_data (a_wr_data),
    .rd_en   (a_rd_en),
    .rd_addr (a_rd_addr),
    .rd_data (a_rd_data)
  );

  sram_coef u_coef_mem_b (
    .clk     (clk),
    .wr_en   (b_wr_en),
    .wr_addr (b_wr_addr),
    .wr_data (b_wr_data),
    .rd_en   (b_rd_en),
    .rd_addr (b_rd_addr),
    .rd_data (b_rd_data)
  );

  // solver and pilot memory
  logic        solver_busy;
  logic        solver_done;
  logic        mark_valid;
  logic [5:0]  mark_pair;
  logic        pil_req;
  logic        pil_write;
  logic [6:0]  pil_row;
  logic [63:0] pil_wdata;
  logic        pil_ack;
  logic [63:0] pil_rdata;
  logic        pil_mem_ce;
  logic        pil_mem_we;
  logic [6:0]  pil_mem_addr;
  logic [63:0] pil_mem_wdata;
  logic [63:0] pil_mem_rdata;

  solver u_solver (
    .clk           (clk),
    .rst           (rst),
    .trigger       (trigger),
    .threshold     (threshold),
    .select        (select),
    .pil_req       (pil_req),
    .pil_write     (pil_write),
    .pil_row       (pil_row),
    .pil_wdata     (pil_wdata),
    .busy          (solver_busy),
    .done          (solver_done),
    .mark_valid    (mark_valid),
    .mark_pair     (mark_pair),
    .coef_wr_en    (sol_wr_en),
    .coef_wr_bank  (sol_wr_bank),
    .coef_wr_row   (sol_wr_row),
    .coef_wr_data  (sol_wr_data),
    .pil_ack       (pil_ack),
    .pil_rdata     (pil_rdata),
    .pil_mem_ce    (pil_mem_ce),
    .pil_mem_we    (pil_mem_we),
    .pil_mem_addr  (pil_mem_addr),
    .pil_mem_wdata (pil_mem_wdata),
    .pil_mem_rdata (pil_mem_rdata)
  );

  sram_pilot u_pilot_mem (
    .clk   (clk),
    .ce    (pil_mem_ce),
    .we    (pil_mem_we),
    .addr  (pil_mem_addr),
    .wdata (pil_mem_wdata),
    .rdata (pil_mem_rdata)
  );

  // registers and APB
  logic        core_req;
  logic        core_write;
  logic [9:0]  core_addr;
  logic [31:0] core_wdata;
  logic        core_ack;
  logic        core_err;
  logic [31:0] core_rdata;

  apb_regs u_apb_regs (
    .clk          (clk),
    .rst          (rst),
    .req          (core_req),
    .req_write    (core_write),
    .req_addr     (core_addr),
    .req_wdata    (core_wdata),
    .ack          (core_ack),
    .ack_err      (core_err),
    .ack_rdata    (core_rdata),
    .init_busy    (init_busy),
    .solver_busy  (solver_busy),
    .solver_done  (solver_done),
    .mark_valid   (mark_valid),
    .mark_pair    (mark_pair),
    .engine_busy  (engine_busy),
    .round_now    (round_now),
    .round_known  (round_known),
    .round_reached (round_reached),
    .frame_start  (frame_start),
    .err_align    (err_align),
    .err_broken   (err_broken),
    .swap_apply   (swap_apply),
    .enable       (enable),
    .swap_pending (swap_pending),
    .swap_round   (swap_round),
    .select       (select),
    .select_next  (select_next),
    .trigger      (trigger),
    .threshold    (threshold),
    .arm          (arm),
    .pil_req      (pil_req),
    .pil_write    (pil_write),
    .pil_row      (pil_row),
    .pil_wdata    (pil_wdata),
    .pil_ack      (pil_ack),
    .pil_rdata    (pil_rdata),
    .win_req      (win_req),
    .win_write    (win_write),
    .win_bank     (win_bank),
    .win_row      (win_row),
    .win_wdata    (win_wdata),
    .win_ack      (win_ack),
    .win_rdata    (win_rdata)
  );

  apb_bridge u_apb_bridge (
    .pclk          (pclk),
    .prst          (prst),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .clk           (clk),
    .rst           (rst),
    .core_in_reset (core_in_reset),
    .core_req      (core_req),
    .core_write    (core_write),
    .core_addr     (core_addr),
    .core_wdata    (core_wdata),
    .core_ack      (core_ack),
    .core_err      (core_err),
    .core_rdata    (core_rdata)
  );

endmodule
