// Bound to the units by name, so they act on the RTL as written and find nothing to bind to in a netlist or a
// flattened copy of the design.
module hold_check #(
  parameter int BITS = 1
) (
  input logic            clk,
  input logic            rst,
  input logic            load,
  input logic [BITS-1:0] state
);

  logic            held_valid = 1'b0;
  logic [BITS-1:0] held;

  always @(posedge clk) begin
    if (held_valid && state !== held) begin
      $error("%m: registers changed in a cycle without a load");
    end
    held_valid <= !load && !rst;
    held <= state;
  end

endmodule

// transform stages and twiddle multipliers stop while their transform holds no frame
bind fft_stage hold_check #(
  .BITS($bits({count, pending, out_first, out_tag, delay_re, delay_im, out_re, out_im, out_twiddle_re,
               out_twiddle_im}))
) u_hold_check (
  .clk   (clk),
  .rst   (rst),
  .load  (run),
  .state ({count, pending, out_first, out_tag, delay_re, delay_im, out_re, out_im, out_twiddle_re,
           out_twiddle_im})
);

bind fft_twiddle hold_check #(
  .BITS($bits({partial_re, partial_im, low_re, low_im, high_re, high_im, out_re, out_im, first_delay,
               out_first, out_tag}))
) u_hold_check (
  .clk   (clk),
  .rst   (rst),
  .load  (run),
  .state ({partial_re, partial_im, low_re, low_im, high_re, high_im, out_re, out_im, first_delay, out_first,
           out_tag})
);

// the forward split's first-entry register loads on the first entry of a pair alone
bind split_fwd hold_check #(
  .BITS(24)
) u_first_check (
  .clk   (clk),
  .rst   (1'b0),
  .load  (read_valid && !read_second),
  .state ({first_re, first_im})
);
