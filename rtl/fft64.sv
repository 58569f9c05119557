module fft64 (
  input  logic               clk,
  input  logic               rst,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic signed [11:0] in_re,
  input  logic signed [11:0] in_im,
  input  logic               in_tag,
  output logic               out_valid,
  output logic               out_first,
  output logic signed [11:0] out_re,
  output logic signed [11:0] out_im,
  output logic               out_tag,
  output logic               busy
);

  // input register, six butterflies with their delays, two twiddle multipliers
  localparam int LATENCY = 1 + (63 + 6) + 2 * 3;

  logic [6:0] hold;
  logic       run;

  assign busy = hold != 7'd0;
  assign run = in_valid || busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold <= '0;
    end else if (in_valid) begin
      hold <= 7'(LATENCY);
    end else if (busy) begin
      hold <= hold - 7'd1;
    end
  end

  // input register
  logic               first_0;
  logic signed [12:0] re_0;
  logic signed [12:0] im_0;
  logic               tag_0;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_0 <= 1'b0;
      tag_0 <= 1'b0;
    end else if (run) begin
      first_0 <= in_valid && in_first;
      if (in_valid) begin
        tag_0 <= in_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      re_0 <= 13'(in_re);
      im_0 <= 13'(in_im);
    end
  end

  // span 32, then -j on b5 b4
  logic               first_1;
  logic signed [12:0] re_1;
  logic signed [12:0] im_1;
  logic               tag_1;

  fft_stage #(
    .SPAN_LOG2(5),
    .WIDTH(13),
    .OUT_WIDTH(13),
    .HALVE(1'b1),
    .ROTATE(1),
    .ROTATE_BIT(4)
  ) u_stage_1 (
    .clk(clk),
    .rst(rst),
    .run(run),
    .in_first(first_0),
    .in_re(re_0),
    .in_im(im_0),
    .in_tag(tag_0),
    .out_first(first_1),
    .out_re(re_1),
    .out_im(im_1),
    .out_tag(tag_1),
    .out_twiddle_re(),
    .out_twiddle_im()
  );

  // span 16, then coarse twiddle
  logic               first_2;
  logic signed [12:0] re_2;
  logic signed [12:0] im_2;
  logic               tag_2;
  logic [23:0]        twiddle_re_2;
  logic [23:0]        twiddle_im_2;

  fft_stage #(
    .SPAN_LOG2(4),
    .WIDTH(13),
    .OUT_WIDTH(13),
    .HALVE(1'b1),
    .TWIDDLE(1)
  ) u_stage_2 (
    .clk(clk),
    .rst(rst),
    .run(run),
    .in_first(first_1),
    .in_re(re_1),
    .in_im(im_1),
    .in_tag(tag_1),
    .out_first(first_2),
    .out_re(re_2),
    .out_im(im_2),
    .out_tag(tag_2),
    .out_twiddle_re(twiddle_re_2),
    .out_twiddle_im(twiddle_im_2)
  );

  logic               first_3;
  logic signed [12:0] re_3;
  logic signed [12:0] im_3;
  logic               tag_3;

  fft_twiddle #(
    .WIDTH(13)
  ) u_twiddle_coarse (
    .clk(clk),
    .rst(rst),
    .run(run),
    .in_first(first_2),
    .in_re(re_2),
    .in_im(im_2),
    .in_tag(tag_2),
    .twiddle_re(twiddle_re_2),
    .twiddle_im(twiddle_im_2),
    .out_first(first_3),
    .out_re(re_3),
    .out_im(im_3),
    .out_tag(tag_3)
  );

  // span 8, then -j on b3 b2
  logic               first_4;
  logic signed [12:0] re_4;
  logic signed [12:0] im_4;
  logic               tag_4;

  fft_stage #(
    .SPAN_LOG2(3),
    .WIDTH(13),
    .OUT_WIDTH(13),
    .HALVE(1'b1),
    .ROTATE(1),
    .ROTATE_BIT(2)
  ) u_stage_3 (
    .clk(clk),
    .rst(rst),
    .run(run),
    .in_first(first_3),
    .in_re(re_3),
    .in_im(im_3),
    .in_tag(tag_3),
    .out_first(first_4),
    .out_re(re_4),
    .out_im(im_4),
    .out_tag(tag_4),
    .out_twiddle_re(),
    .out_twiddle_im()
  );

  // span 4, then fine twiddle
  logic               first_5;
  logic signed [12:0] re_5;
  logic signed [12:0] im_5;
  logic               tag_5;
  logic [23:0]        twiddle_re_5;
  logic [23:0]        twiddle_im_5;

  fft_stage #(
    .SPAN_LOG2(2),
    .WIDTH(13),
    .OUT_WIDTH(13),
    .HALVE(1'b1),
    .TWIDDLE(2)
  ) u_stage_4 (
    .clk(clk),
    .rst(rst),
    .run(run),
    .in_first(first_4),
    .in_re(re_4),
    .in_im(im_4),
    .in_tag(tag_4),
    .out_first(first_5),
    .out_re(re_5),
    .out_im(im_5),
    .out_tag(tag_5),
    .out_twiddle_re(twiddle_re_5),
    .out_twiddle_im(twiddle_im_5)
  );

  logic               first_6;
  logic signed [12:0] re_6;
  logic signed [12:0] im_6;
  logic               tag_6;

  fft_twiddle #(
    .WIDTH(13)
  ) u_twiddle_fine (
    .clk(clk),
    .rst(rst),
    .run(run),
    .in_first(first_5),
    .in_re(re_5),
    .in_im(im_5),
    .in_tag(tag_5),
    .twiddle_re(twiddle_re_5),
    .twiddle_im(twiddle_im_5),
    .out_first(first_6),
    .out_re(re_6),
    .out_im(im_6),
    .out_tag(tag_6)
  );

  // span 2, then -j on b1 b0
  logic               first_7;
  logic signed [12:0] re_7;
  logic signed [12:0] im_7;
  logic               tag_7;

  fft_stage #(
    .SPAN_LOG2(1),
    .WIDTH(13),
    .OUT_WIDTH(13),
    .HALVE(1'b1),
    .ROTATE(1),
    .ROTATE_BIT(0)
  ) u_stage_5 (
    .clk(clk),
    .rst(rst),
    .run(run),
    .in_first(first_6),
    .in_re(re_6),
    .in_im(im_6),
    .in_tag(tag_6),
    .out_first(first_7),
    .out_re(re_7),
    .out_im(im_7),
    .out_tag(tag_7),
    .out_twiddle_re(),
    .out_twiddle_im()
  );

  // span 1, saturated to the 12-bit output
  fft_stage #(
    .SPAN_LOG2(0),
    .WIDTH(13),
    .OUT_WIDTH(12),
    .HALVE(1'b1)
  ) u_stage_6 (
    .clk(clk),
    .rst(rst),
    .run(run),
    .in_first(first_7),
    .in_re(re_7),
    .in_im(im_7),
    .in_tag(tag_7),
    .out_first(out_first),
    .out_re(out_re),
    .out_im(out_im),
    .out_tag(out_tag),
    .out_twiddle_re(),
    .out_twiddle_im()
  );

  // output window
  logic [5:0] window;
  logic       streaming;

  assign out_valid = out_first || streaming;

  always_ff @(posedge clk) begin
    if (rst) begin
      window <= '0;
      streaming <= 1'b0;
    end else if (run) begin
      if (out_first) begin
        window <= 6'd1;
        streaming <= 1'b1;
      end else if (streaming) begin
        window <= window + 6'd1;
        if (window == 6'd63) begin
          streaming <= 1'b0;
        end
      end
    end
  end

endmodule
