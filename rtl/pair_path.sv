module pair_path (
  input  logic        clk,
  input  logic        rst,
  input  logic        fft_valid,
  input  logic        fft_first,
  input  logic [11:0] fft_re,
  input  logic [11:0] fft_im,
  input  logic        fft_tag,
  input  logic [63:0] coef_rd_data,
  input  logic [32:0] select,
  input  logic [32:0] select_next,
  output logic        ifft_valid,
  output logic        ifft_first,
  output logic [11:0] ifft_re,
  output logic [11:0] ifft_im,
  output logic        coef_rd_en,
  output logic        coef_rd_bank,
  output logic [6:0]  coef_rd_row,
  output logic        swap_apply,
  output logic        busy
);

  logic        w0_en;
  logic [5:0]  w0_addr;
  logic        w1_en;
  logic [5:0]  w1_addr;
  logic [23:0] w1_data;
  logic        r0_en;
  logic [5:0]  r0_addr;
  logic [23:0] r0_data;
  logic        r1_en;
  logic [5:0]  r1_addr;
  logic [23:0] r1_data;
  logic        r1_second;
  logic        r1_special;
  logic [4:0]  r1_pair;
  logic [4:0]  inv_pair;

  pair_seq u_pair_seq (
    .clk          (clk),
    .rst          (rst),
    .fft_valid    (fft_valid),
    .fft_first    (fft_first),
    .fft_tag      (fft_tag),
    .select       (select),
    .select_next  (select_next),
    .w0_en        (w0_en),
    .w0_addr      (w0_addr),
    .r1_en        (r1_en),
    .r1_addr      (r1_addr),
    .r1_second    (r1_second),
    .r1_special   (r1_special),
    .r1_pair      (r1_pair),
    .inv_pair     (inv_pair),
    .w1_en        (w1_en),
    .w1_addr      (w1_addr),
    .r0_en        (r0_en),
    .r0_addr      (r0_addr),
    .ifft_valid   (ifft_valid),
    .ifft_first   (ifft_first),
    .coef_rd_en   (coef_rd_en),
    .coef_rd_bank (coef_rd_bank),
    .coef_rd_row  (coef_rd_row),
    .swap_apply   (swap_apply),
    .busy         (busy)
  );

  pair_rf u_pair_rf (
    .clk     (clk),
    .w0_en   (w0_en),
    .w0_addr (w0_addr),
    .w0_data ({fft_im, fft_re}),
    .w1_en   (w1_en),
    .w1_addr (w1_addr),
    .w1_data (w1_data),
    .r0_addr (r0_addr),
    .r0_data (r0_data),
    .r1_addr (r1_addr),
    .r1_data (r1_data)
  );

  // operand register of read port R0
  always_ff @(posedge clk) begin
    if (r0_en) begin
      ifft_re <= r0_data[11:0];
      ifft_im <= r0_data[23:12];
    end
  end

  logic               x_valid;
  logic               x_special;
  logic signed [12:0] x_k_re;
  logic signed [12:0] x_k_im;
  logic signed [12:0] x_m_re;
  logic signed [12:0] x_m_im;

  split_fwd u_split_fwd (
    .clk         (clk),
    .rst         (rst),
    .active      (busy),
    .in_valid    (r1_en),
    .in_second   (r1_second),
    .in_special  (r1_special),
    .in_pair     (r1_pair),
    .in_data     (r1_data),
    .out_valid   (x_valid),
    .out_special (x_special),
    .out_k_re    (x_k_re),
    .out_k_im    (x_k_im),
    .out_m_re    (x_m_re),
    .out_m_im    (x_m_im)
  );

  logic               y_valid;
  logic               y_second;
  logic               y_special;
  logic signed [12:0] y_re;
  logic signed [12:0] y_im;

  precoder u_precoder (
    .clk         (clk),
    .rst         (rst),
    .active      (busy),
    .in_valid    (x_valid),
    .in_special  (x_special),
    .in_k_re     (x_k_re),
    .in_k_im     (x_k_im),
    .in_m_re     (x_m_re),
    .in_m_im     (x_m_im),
    .coef        (coef_rd_data),
    .out_valid   (y_valid),
    .out_second  (y_second),
    .out_special (y_special),
    .out_re      (y_re),
    .out_im      (y_im)
  );

  logic inv_valid;

  split_inv u_split_inv (
    .clk        (clk),
    .rst        (rst),
    .active     (busy),
    .in_valid   (y_valid),
    .in_second  (y_second),
    .in_special (y_special),
    .in_pair    (inv_pair),
    .in_re      (y_re),
    .in_im      (y_im),
    .out_valid  (inv_valid),
    .out_data   (w1_data)
  );

  // the write-back comes from the pipeline and its slot from the schedule, so both must agree
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (inv_valid == w1_en);
    end
  end

endmodule
