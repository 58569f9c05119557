module in_stage (
  input  logic        clk,
  input  logic        rst,

  input  logic        in_valid,
  input  logic        in_sof,
  input  logic [15:0] in_frame,
  input  logic [23:0] in_data,
  output logic        in_ready,

  input  logic        enable,
  input  logic        core_ready,
  input  logic        swap_pending,
  input  logic [15:0] swap_round,
  input  logic        arm,

  output logic        fft_valid,
  output logic        fft_first,
  output logic [11:0] fft_re,
  output logic [11:0] fft_im,
  output logic        fft_tag,
  output logic        frame_start,
  output logic        err_align,
  output logic        err_broken,
  output logic [15:0] round_now,
  output logic        round_known,
  output logic        round_reached,
  output logic        engine_busy
);

  logic        valid_q;
  logic        ready_q;
  logic        sof_q;
  logic [15:0] frame_q;
  logic [23:0] data_q;

  logic        running;
  logic [5:0]  slot_count;
  logic [2:0]  slots_passed;
  logic        frame_on;
  logic        broken_seen;
  logic        reached;
  logic        stale;
  logic        tag_done;

  logic        accepted;
  logic        at_boundary;
  logic        start;
  logic        frame_beat;
  logic        missing;
  logic        last_left;
  logic        tag;
  logic        pending;
  logic        late;
  logic [15:0] frame_diff;
  logic [15:0] round_diff;

  logic        first_q;
  logic        tag_q;
  logic [11:0] re_q;
  logic [11:0] im_q;

  // port registers
  always_ff @(posedge clk) begin
    if (rst) begin
      in_ready <= 1'b0;
      valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      in_ready <= enable && core_ready;
      valid_q <= in_valid;
      ready_q <= in_ready;
    end
  end

  // nothing is accepted while in_ready is low, so the data registers may hold
  always_ff @(posedge clk) begin
    if (rst) begin
      sof_q <= 1'b0;
      frame_q <= '0;
      data_q <= '0;
    end else if (in_ready) begin
      sof_q <= in_sof;
      frame_q <= in_frame;
      data_q <= in_data;
    end
  end

  // slot timer
  assign accepted = valid_q && ready_q;
  assign at_boundary = running && slot_count == 6'd0;
  assign start = accepted && sof_q && (!running || at_boundary);
  assign frame_beat = start || (frame_on && !at_boundary);
  assign missing = frame_beat && !accepted;

  // the latency is fixed, so the last frame's last output beat leaves 279 cycles after its start cycle
  assign last_left = running && slots_passed == 3'd4 && slot_count == 6'd24;
  assign engine_busy = running && !last_left;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      slot_count <= '0;
      slots_passed <= '0;
      frame_on <= 1'b0;
      broken_seen <= 1'b0;
    end else begin
      running <= start || (running && !last_left);
      if (start) begin
        slot_count <= 6'd1;
      end else if (running || round_known) begin
        slot_count <= slot_count + 6'd1;
      end
      if (start) begin
        slots_passed <= '0;
      end else if (running && slot_count == 6'd63) begin
        slots_passed <= slots_passed + 3'd1;
      end
      frame_on <= frame_beat;
      if (start) begin
        broken_seen <= 1'b0;
      end else if (missing) begin
        broken_seen <= 1'b1;
      end
    end
  end

  // errors and frame count
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_start <= 1'b0;
      err_align <= 1'b0;
      err_broken <= 1'b0;
    end else begin
      frame_start <= start;
      err_align <= accepted && sof_q && running && !at_boundary;
      err_broken <= missing && !broken_seen;
    end
  end

  // round estimate and swap tag
  assign frame_diff = frame_q - swap_round;
  assign round_diff = round_now - swap_round;

  // round_now still holds the prediction in a start cycle, so the arm judges the frame's own round
  assign round_reached = start ? !frame_diff[15] : round_known && !round_diff[15];
  assign pending = swap_pending || arm;

  // The frame's own round decides the tag. Only a prediction that has run 2^15 rounds past SWAP_ROUND since the
  // last start makes that round unreadable, and the swap then applies to the next frame whatever its round. The
  // start cycle counts, because round_now still holds the prediction there and stale rises only after it.
  assign tag = start && pending && !tag_done && (stale || (reached && round_diff[15]) || !frame_diff[15]);

  // an arm performed in the cycle after the start still tags that frame, on its way to the transform
  assign late = first_q && arm && !round_diff[15];

  always_ff @(posedge clk) begin
    if (rst) begin
      round_now <= '0;
      round_known <= 1'b0;
      reached <= 1'b0;
      stale <= 1'b0;
      tag_done <= 1'b0;
    end else begin
      if (start) begin
        round_now <= frame_q;
        round_known <= 1'b1;
      end else if (round_known && slot_count == 6'd63) begin
        round_now <= round_now + 16'd1;
      end
      reached <= swap_pending && !start && (reached || (round_known && !round_diff[15]));
      stale <= swap_pending && !start && (stale || (reached && round_diff[15]));
      tag_done <= pending && (tag_done || tag || late);
    end
  end

  // packing
  always_ff @(posedge clk) begin
    if (rst) begin
      first_q <= 1'b0;
      tag_q <= 1'b0;
      re_q <= '0;
      im_q <= '0;
    end else begin
      first_q <= start;
      tag_q <= tag;
      if (frame_beat) begin
        re_q <= accepted ? data_q[11:0] : 12'd0;
        im_q <= accepted ? data_q[23:12] : 12'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fft_valid <= 1'b0;
      fft_first <= 1'b0;
      fft_tag <= 1'b0;
      fft_re <= '0;
      fft_im <= '0;
    end else begin
      fft_valid <= frame_on;
      fft_first <= first_q;
      fft_tag <= tag_q || late;
      if (frame_on) begin
        fft_re <= re_q;
        fft_im <= im_q;
      end
    end
  end

endmodule
