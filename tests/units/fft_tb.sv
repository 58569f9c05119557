module fft_tb;

  localparam int L_FFT = 76;
  localparam int L_IFFT = 76;
  localparam int MAX_FRAMES = 128;
  localparam int ABORT_BEAT = 29;

  logic clk = 1'b0;

  always #1 clk = ~clk;

  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  string cases = "tests/cases/units/fft";
  int    errors = 0;
  int    reported = 0;
  bit    fft_done = 1'b0;
  bit    ifft_done = 1'b0;

  task automatic fault(input string text);
    errors++;
    if (reported < 20) begin
      $display("MISMATCH cycle %0d: %s", cycle, text);
    end
    reported++;
  endtask

  // vectors
  logic [31:0] fft_frames [MAX_FRAMES + 1];
  logic [23:0] fft_in [MAX_FRAMES * 64];
  logic [23:0] fft_out [MAX_FRAMES * 64];
  logic [31:0] ifft_frames [MAX_FRAMES + 1];
  logic [23:0] ifft_in [MAX_FRAMES * 64];
  logic [27:0] ifft_out [MAX_FRAMES * 64];

  initial begin
    void'($value$plusargs("cases=%s", cases));
    $readmemh({cases, "/fft_frames.hex"}, fft_frames);
    $readmemh({cases, "/fft_in.hex"}, fft_in);
    $readmemh({cases, "/fft_out.hex"}, fft_out);
    $readmemh({cases, "/ifft_frames.hex"}, ifft_frames);
    $readmemh({cases, "/ifft_in.hex"}, ifft_in);
    $readmemh({cases, "/ifft_out.hex"}, ifft_out);
  end

  // forward transform
  logic               fft_rst = 1'b1;
  logic               fft_in_valid = 1'b0;
  logic               fft_in_first = 1'b0;
  logic signed [11:0] fft_in_re = '0;
  logic signed [11:0] fft_in_im = '0;
  logic               fft_in_tag = 1'b0;
  logic               fft_out_valid;
  logic               fft_out_first;
  logic signed [11:0] fft_out_re;
  logic signed [11:0] fft_out_im;
  logic               fft_out_tag;
  logic               fft_busy;

  fft64 u_fft (
    .clk(clk),
    .rst(fft_rst),
    .in_valid(fft_in_valid),
    .in_first(fft_in_first),
    .in_re(fft_in_re),
    .in_im(fft_in_im),
    .in_tag(fft_in_tag),
    .out_valid(fft_out_valid),
    .out_first(fft_out_first),
    .out_re(fft_out_re),
    .out_im(fft_out_im),
    .out_tag(fft_out_tag),
    .busy(fft_busy)
  );

  longint fft_start [MAX_FRAMES];
  int     fft_started = 0;
  bit     fft_tag [MAX_FRAMES];
  int     fft_resume = 0;
  int     fft_count;

  initial begin : fft_driver
    logic [31:0] word;
    repeat (3) @(posedge clk);
    fft_count = int'(fft_frames[0]);
    if (fft_count < 1 || fft_count > MAX_FRAMES) begin
      $display("FAIL fft frame count %0d unreadable", fft_count);
      $finish;
    end
    fft_rst <= 1'b0;
    for (int f = 0; f < fft_count; f++) begin
      word = fft_frames[f + 1];
      for (int g = 0; g < int'(word[31:16]); g++) begin
        fft_in_valid <= 1'b0;
        fft_in_first <= 1'b0;
        fft_in_re <= 12'($urandom);
        fft_in_im <= 12'($urandom);
        fft_in_tag <= 1'($urandom);
        @(posedge clk);
      end
      fft_tag[f] = word[0];
      for (int n = 0; n < 64; n++) begin
        if (word[1] && n == ABORT_BEAT) begin
          fft_resume = f + 1;
          fft_in_valid <= 1'b0;
          fft_in_first <= 1'b0;
          fft_rst <= 1'b1;
          repeat (2) @(posedge clk);
          fft_rst <= 1'b0;
          break;
        end
        fft_in_valid <= 1'b1;
        fft_in_first <= n == 0;
        fft_in_re <= fft_in[f * 64 + n][11:0];
        fft_in_im <= fft_in[f * 64 + n][23:12];
        fft_in_tag <= n == 0 ? word[0] : 1'($urandom);
        @(posedge clk);
      end
    end
    fft_in_valid <= 1'b0;
    fft_in_first <= 1'b0;
    repeat (L_FFT + 40) @(posedge clk);
    fft_done = 1'b1;
  end

  int          fft_next = 0;
  int          fft_position = 0;
  bit          fft_burst = 1'b0;
  int          fft_frames_checked = 0;
  int          fft_latency = -1;
  longint      fft_last_valid = -1;
  bit          fft_was_idle = 1'b0;
  logic [1023:0] fft_state;
  logic [1023:0] fft_state_before;

  assign fft_state = {fft_out_valid, fft_out_first, fft_out_re, fft_out_im, fft_out_tag,
                      u_fft.u_stage_1.delay_re, u_fft.u_stage_2.delay_im,
                      u_fft.u_twiddle_coarse.high_re, u_fft.u_twiddle_fine.partial_im,
                      u_fft.u_stage_6.count};

  always @(posedge clk) begin : fft_checker
    logic [23:0] expected;
    logic        busy_expected;
    if (fft_rst) begin
      fft_next = fft_resume;
      fft_burst = 1'b0;
      fft_position = 0;
      fft_last_valid = -1;
      fft_was_idle = 1'b0;
    end else begin
      busy_expected = fft_last_valid >= 0 && cycle > fft_last_valid && cycle - fft_last_valid <= L_FFT;
      if (fft_busy !== busy_expected) begin
        fault($sformatf("fft busy %b, expected %b", fft_busy, busy_expected));
      end
      if (fft_in_valid) begin
        fft_last_valid = cycle;
      end
      if (fft_in_valid && fft_in_first) begin
        fft_start[fft_started] = cycle;
        fft_started++;
      end

      if (fft_was_idle && fft_state !== fft_state_before) begin
        fault("fft registers changed while the unit was idle");
      end
      fft_was_idle = !fft_in_valid && !fft_busy;
      fft_state_before = fft_state;

      if (fft_out_first) begin
        if (fft_burst) begin
          fault($sformatf("fft out_first at output %0d", fft_position));
        end
        if (fft_next >= fft_count) begin
          fault("fft output with no frame outstanding");
        end else begin
          if (fft_latency < 0) begin
            fft_latency = int'(cycle - fft_start[fft_next]);
          end
          if (cycle - fft_start[fft_next] != L_FFT) begin
            fault($sformatf("fft frame %0d out_first after %0d cycles", fft_next, cycle - fft_start[fft_next]));
          end
          if (fft_out_tag !== fft_tag[fft_next]) begin
            fault($sformatf("fft frame %0d out_tag %b", fft_next, fft_out_tag));
          end
        end
        fft_burst = 1'b1;
        fft_position = 0;
      end
      if (fft_burst) begin
        if (!fft_out_valid) begin
          fault($sformatf("fft out_valid low at output %0d", fft_position));
        end
        expected = fft_out[fft_next * 64 + fft_position];
        if ({fft_out_im, fft_out_re} !== expected) begin
          fault($sformatf("fft frame %0d output %0d is %h, expected %h", fft_next, fft_position,
                          {fft_out_im, fft_out_re}, expected));
        end
        fft_position++;
        if (fft_position == 64) begin
          fft_burst = 1'b0;
          fft_next++;
          fft_frames_checked++;
        end
      end else if (fft_out_valid) begin
        fault("fft out_valid outside a burst");
      end
    end
  end

  // inverse transform
  logic               ifft_rst = 1'b1;
  logic               ifft_in_valid = 1'b0;
  logic               ifft_in_first = 1'b0;
  logic signed [11:0] ifft_in_re = '0;
  logic signed [11:0] ifft_in_im = '0;
  logic               ifft_out_valid;
  logic               ifft_out_first;
  logic signed [13:0] ifft_out_re;
  logic signed [13:0] ifft_out_im;
  logic               ifft_busy;

  ifft64 u_ifft (
    .clk(clk),
    .rst(ifft_rst),
    .in_valid(ifft_in_valid),
    .in_first(ifft_in_first),
    .in_re(ifft_in_re),
    .in_im(ifft_in_im),
    .out_valid(ifft_out_valid),
    .out_first(ifft_out_first),
    .out_re(ifft_out_re),
    .out_im(ifft_out_im),
    .busy(ifft_busy)
  );

  longint ifft_start [MAX_FRAMES];
  int     ifft_started = 0;
  int     ifft_resume = 0;
  int     ifft_count;

  initial begin : ifft_driver
    logic [31:0] word;
    repeat (3) @(posedge clk);
    ifft_count = int'(ifft_frames[0]);
    if (ifft_count < 1 || ifft_count > MAX_FRAMES) begin
      $display("FAIL ifft frame count %0d unreadable", ifft_count);
      $finish;
    end
    ifft_rst <= 1'b0;
    for (int f = 0; f < ifft_count; f++) begin
      word = ifft_frames[f + 1];
      for (int g = 0; g < int'(word[31:16]); g++) begin
        ifft_in_valid <= 1'b0;
        ifft_in_first <= 1'b0;
        ifft_in_re <= 12'($urandom);
        ifft_in_im <= 12'($urandom);
        @(posedge clk);
      end
      for (int n = 0; n < 64; n++) begin
        if (word[1] && n == ABORT_BEAT) begin
          ifft_resume = f + 1;
          ifft_in_valid <= 1'b0;
          ifft_in_first <= 1'b0;
          ifft_rst <= 1'b1;
          repeat (2) @(posedge clk);
          ifft_rst <= 1'b0;
          break;
        end
        ifft_in_valid <= 1'b1;
        ifft_in_first <= n == 0;
        ifft_in_re <= ifft_in[f * 64 + n][11:0];
        ifft_in_im <= ifft_in[f * 64 + n][23:12];
        @(posedge clk);
      end
    end
    ifft_in_valid <= 1'b0;
    ifft_in_first <= 1'b0;
    repeat (L_IFFT + 40) @(posedge clk);
    ifft_done = 1'b1;
  end

  int          ifft_next = 0;
  int          ifft_position = 0;
  bit          ifft_burst = 1'b0;
  int          ifft_frames_checked = 0;
  int          ifft_latency = -1;
  longint      ifft_last_valid = -1;
  bit          ifft_was_idle = 1'b0;
  logic [1023:0] ifft_state;
  logic [1023:0] ifft_state_before;

  assign ifft_state = {ifft_out_valid, ifft_out_first, ifft_out_re, ifft_out_im,
                       u_ifft.u_stage_6.delay_re, u_ifft.u_stage_5.delay_im,
                       u_ifft.u_twiddle_coarse.high_re, u_ifft.u_twiddle_fine.partial_im,
                       u_ifft.u_stage_1.count};

  always @(posedge clk) begin : ifft_checker
    logic [27:0] expected;
    logic        busy_expected;
    if (ifft_rst) begin
      ifft_next = ifft_resume;
      ifft_burst = 1'b0;
      ifft_position = 0;
      ifft_last_valid = -1;
      ifft_was_idle = 1'b0;
    end else begin
      busy_expected = ifft_last_valid >= 0 && cycle > ifft_last_valid && cycle - ifft_last_valid <= L_IFFT;
      if (ifft_busy !== busy_expected) begin
        fault($sformatf("ifft busy %b, expected %b", ifft_busy, busy_expected));
      end
      if (ifft_in_valid) begin
        ifft_last_valid = cycle;
      end
      if (ifft_in_valid && ifft_in_first) begin
        ifft_start[ifft_started] = cycle;
        ifft_started++;
      end

      if (ifft_was_idle && ifft_state !== ifft_state_before) begin
        fault("ifft registers changed while the unit was idle");
      end
      ifft_was_idle = !ifft_in_valid && !ifft_busy;
      ifft_state_before = ifft_state;

      if (ifft_out_first) begin
        if (ifft_burst) begin
          fault($sformatf("ifft out_first at output %0d", ifft_position));
        end
        if (ifft_next >= ifft_count) begin
          fault("ifft output with no frame outstanding");
        end else begin
          if (ifft_latency < 0) begin
            ifft_latency = int'(cycle - ifft_start[ifft_next]);
          end
          if (cycle - ifft_start[ifft_next] != L_IFFT) begin
            fault($sformatf("ifft frame %0d out_first after %0d cycles", ifft_next, cycle - ifft_start[ifft_next]));
          end
        end
        ifft_burst = 1'b1;
        ifft_position = 0;
      end
      if (ifft_burst) begin
        if (!ifft_out_valid) begin
          fault($sformatf("ifft out_valid low at output %0d", ifft_position));
        end
        expected = ifft_out[ifft_next * 64 + ifft_position];
        if ({ifft_out_im, ifft_out_re} !== expected) begin
          fault($sformatf("ifft frame %0d output %0d is %h, expected %h", ifft_next, ifft_position,
                          {ifft_out_im, ifft_out_re}, expected));
        end
        ifft_position++;
        if (ifft_position == 64) begin
          ifft_burst = 1'b0;
          ifft_next++;
          ifft_frames_checked++;
        end
      end else if (ifft_out_valid) begin
        fault("ifft out_valid outside a burst");
      end
    end
  end

  // verdict
  initial begin
    wait (fft_done && ifft_done);
    // each aborted frame and the frame ahead of it are lost with the reset
    if (fft_frames_checked < fft_count - 4 || fft_next != fft_count || fft_burst || fft_busy) begin
      fault($sformatf("fft checked %0d of %0d frames", fft_frames_checked, fft_count));
    end
    if (ifft_frames_checked < ifft_count - 4 || ifft_next != ifft_count || ifft_burst || ifft_busy) begin
      fault($sformatf("ifft checked %0d of %0d frames", ifft_frames_checked, ifft_count));
    end
    $display("fft: %0d of %0d frames checked, L_fft %0d", fft_frames_checked, fft_count, fft_latency);
    $display("ifft: %0d of %0d frames checked, L_ifft %0d", ifft_frames_checked, ifft_count, ifft_latency);
    if (errors == 0) begin
      $display("PASS fft_tb mismatches 0");
    end else begin
      $display("FAIL fft_tb mismatches %0d", errors);
    end
    $finish;
  end

endmodule
