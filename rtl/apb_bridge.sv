module apb_bridge (
  input  logic        pclk,
  input  logic        prst,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        clk,
  input  logic        rst,
  input  logic        core_in_reset,
  output logic        core_req,
  output logic        core_write,
  output logic [9:0]  core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_ack,
  input  logic        core_err,
  input  logic [31:0] core_rdata
);

  logic        req;
  logic [1:0]  settle;
  logic        ack_seen;
  logic        in_reset_seen;
  logic        access;

  // crossings
  sync2 u_req_sync (
    .clk (clk),
    .rst (rst),
    .d   (req),
    .q   (core_req)
  );

  sync2 u_ack_sync (
    .clk (pclk),
    .rst (prst),
    .d   (core_ack),
    .q   (ack_seen)
  );

  sync2 u_reset_sync (
    .clk (pclk),
    .rst (prst),
    .d   (core_in_reset),
    .q   (in_reset_seen)
  );

  // the synchronisers show their reset value for two cycles after prst, so no access starts before they show the core
  always_ff @(posedge pclk) begin
    if (prst) begin
      settle <= '0;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  // a registered pready is high for one cycle, so it is never taken as the answer of the next access
  assign access = psel && penable && !pready && settle[1];

  // request and response
  always_ff @(posedge pclk) begin
    if (prst) begin
      req <= 1'b0;
      core_write <= 1'b0;
      core_addr <= '0;
      core_wdata <= '0;
      prdata <= '0;
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      // a pending request takes the acknowledge ahead of the reset flag, because the core holds an acknowledged
      // response through its reset; a new access takes the flag first, since the acknowledge is unknown in the
      // first reset after power-up
      if (req) begin
        if (ack_seen) begin
          req <= 1'b0;
          prdata <= core_rdata;
          pready <= 1'b1;
          pslverr <= core_err;
        end else if (in_reset_seen) begin
          req <= 1'b0;
          prdata <= '0;
          pready <= 1'b1;
          pslverr <= 1'b1;
        end
      end else if (access) begin
        if (in_reset_seen) begin
          prdata <= '0;
          pready <= 1'b1;
          pslverr <= 1'b1;
        end else if (!ack_seen) begin
          req <= 1'b1;
          core_write <= pwrite;
          core_addr <= paddr[11:2];
          core_wdata <= pwdata;
        end
      end
    end
  end

endmodule
