// ==============================================================================
// cfg_if.sv : register port handshake, clk_cfg side
// ==============================================================================

module cfg_if (
  input  logic        clk,
  input  logic        reset,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        request,
  output logic        request_we,
  output logic [7:0]  request_addr,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_rdata
);

  logic sampled_req;
  logic acknowledged;
  logic ack_seen;
  logic start;
  logic complete;
  logic finish;

  // input register
  always_ff @(posedge clk) begin
    sampled_req <= cfg_req;
  end

  // An acknowledge stays seen until cfg_req is sampled at 0, through any
  // reset, so that a cfg_req held after its cfg_ack starts nothing: the
  // access is done and its fields are the user's again. The register has
  // no reset, since either reset may fall between the acknowledge and the
  // fall of cfg_req. A cfg_req at 0 for one edge clears it, which the
  // interface asks of the user at power-up.
  always_ff @(posedge clk) begin
    ack_seen <= sampled_req & (ack_seen | cfg_ack);
  end

  // handshake
  assign start    = ~request & sampled_req & ~acknowledge & ~ack_seen;
  assign complete = request & acknowledge & ~acknowledged;
  assign finish   = acknowledged & ~sampled_req;

  always_ff @(posedge clk) begin
    if (reset) begin
      request      <= 1'b0;
      acknowledged <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (complete) begin
      acknowledged <= 1'b1;
    end else if (finish) begin
      request      <= 1'b0;
      acknowledged <= 1'b0;
    end
  end

  // Take the access straight from the pins, which the user holds until
  // cfg_ack. A second input stage on these 41 bits would add nothing.
  always_ff @(posedge clk) begin
    if (start) begin
      request_we    <= cfg_we;
      request_addr  <= cfg_addr;
      request_wdata <= cfg_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      cfg_rdata <= acknowledge_rdata;
    end
  end

  // Gate the acknowledge with the reset so that it falls on the edge where
  // the synchronized reset rises, not one edge later.
  assign cfg_ack = acknowledged & ~reset;

endmodule
