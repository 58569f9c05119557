module out_stage (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [13:0] in_re,
  input  logic [13:0] in_im,
  output logic        out_even_valid,
  output logic        out_odd_valid,
  output logic [15:0] out_even_data,
  output logic [15:0] out_odd_data,
  output logic        mem_wr_en,
  output logic [5:0]  mem_wr_addr,
  output logic [63:0] mem_wr_data,
  output logic        mem_rd_en,
  output logic [5:0]  mem_rd_addr,
  input  logic [63:0] mem_rd_data,
  output logic        busy
);

  // rs(y, 4, 8) of a 14-bit sample, ties to even
  function automatic logic [7:0] round_sample(input logic [13:0] y);
    logic        up;
    logic [10:0] sum;
    up = y[3] & (y[4] | y[2] | y[1] | y[0]);
    sum = {y[13], y[13:4]} + {10'd0, up};
    if (!sum[10] && sum[9:7] != 3'b000) begin
      return 8'h7f;
    end
    if (sum[10] && sum[9:7] != 3'b111) begin
      return 8'h80;
    end
    return sum[7:0];
  endfunction

  // burst position
  logic       run;
  logic [5:0] next_sample;
  logic       parity;
  logic       in_burst;
  logic [5:0] sample;
  logic       frame_parity;
  logic [4:0] word;
  logic       kept;

  assign in_burst = in_first | run;
  assign sample = in_first ? 6'd0 : next_sample;
  assign frame_parity = in_first ? ~parity : parity;
  assign word = sample[5:1];
  assign kept = (word >= 5'd4) && (word <= 5'd27);

  always_ff @(posedge clk) begin
    if (rst) begin
      run <= 1'b0;
      next_sample <= 6'd0;
      parity <= 1'b0;
    end else if (in_burst) begin
      run <= (sample != 6'd63);
      next_sample <= sample + 6'd1;
      parity <= frame_parity;
    end
  end

  // word assembly and write
  logic [13:0] low_re;
  logic [13:0] low_im;
  logic [13:0] high_re;
  logic [13:0] high_im;
  logic        write_word;

  assign write_word = in_burst & sample[0] & kept;

  // Only the enable resets, so a write that meets the core reset's edge is written whole at its row or not at all
  always_ff @(posedge clk) begin
    if (in_burst && !sample[0] && kept) begin
      low_re <= in_re;
      low_im <= in_im;
    end
  end

  always_ff @(posedge clk) begin
    if (write_word) begin
      high_re <= in_re;
      high_im <= in_im;
      mem_wr_addr <= {frame_parity, word};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mem_wr_en <= 1'b0;
    end else begin
      mem_wr_en <= write_word;
    end
  end

  // the low half is reloaded at the write edge, which still samples the old value
  assign mem_wr_data = {{2{high_im[13]}}, high_im, {2{high_re[13]}}, high_re,
                        {2{low_im[13]}}, low_im, {2{low_re[13]}}, low_re};

  // read back words 4 to 27
  // Word 27 is written at the end of cycle 56 from in_first, so beat 23 is
  // read in cycle 57 and beat 0 in cycle 34, which puts the first beat on the
  // ports 37 cycles after in_first. The read is set up one sample ahead, at
  // word sample - 29 taken modulo 32.
  logic       read_word;
  logic [4:0] read_index;

  assign read_word = in_burst && (sample >= 6'd33) && (sample <= 6'd56);
  assign read_index = sample[4:0] + 5'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      mem_rd_en <= 1'b0;
      mem_rd_addr <= 6'd0;
    end else begin
      mem_rd_en <= read_word;
      if (read_word) begin
        mem_rd_addr <= {frame_parity, read_index};
      end
    end
  end

  // read data register
  logic        read_valid;
  logic        word_valid;
  logic [13:0] y0;
  logic [13:0] y1;
  logic [13:0] y2;
  logic [13:0] y3;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      read_valid <= mem_rd_en;
      word_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      y0 <= 14'd0;
      y1 <= 14'd0;
      y2 <= 14'd0;
      y3 <= 14'd0;
    end else if (read_valid) begin
      y0 <= mem_rd_data[13:0];
      y1 <= mem_rd_data[29:16];
      y2 <= mem_rd_data[45:32];
      y3 <= mem_rd_data[61:48];
    end
  end

  // rounding and port registers
  always_ff @(posedge clk) begin
    if (rst) begin
      out_even_valid <= 1'b0;
      out_odd_valid <= 1'b0;
    end else begin
      out_even_valid <= word_valid;
      out_odd_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_even_data <= 16'd0;
      out_odd_data <= 16'd0;
    end else if (word_valid) begin
      out_even_data <= {round_sample(y2), round_sample(y0)};
      out_odd_data <= {round_sample(y3), round_sample(y1)};
    end else if (out_even_valid) begin
      out_even_data <= 16'd0;
      out_odd_data <= 16'd0;
    end
  end

  assign busy = run | mem_rd_en | read_valid | word_valid | out_even_valid;

  // burst checks
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(in_first && run));
      assert (!run || in_valid);
      assert (!in_first || in_valid);
    end
  end

endmodule
