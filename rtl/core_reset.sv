module core_reset (
  input  logic clk,
  input  logic sync_rst,
  output logic rst,
  output logic in_reset
);

  logic [5:0] count;
  logic       stretch;

  // the synchroniser output joins in so that the core is in reset from the first instant of rst_n low
  assign rst = sync_rst | stretch;

  // stretch
  always_ff @(posedge clk) begin
    if (sync_rst) begin
      count <= '0;
      stretch <= 1'b1;
      in_reset <= 1'b1;
    end else if (stretch) begin
      count <= count + 6'd1;
      if (count == 6'd63) begin
        stretch <= 1'b0;
        in_reset <= 1'b0;
      end
    end
  end

endmodule
