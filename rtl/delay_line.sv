// ==============================================================================
// delay_line.sv : fixed delay of a data word
// ==============================================================================

module delay_line #(
  parameter int WIDTH   = 14,
  parameter int DEPTH   = 2,
  parameter int WINDOWS = 8,
  parameter int FIRST   = 0
) (
  input  logic [WINDOWS-1:0] clk_window,
  input  logic [WIDTH-1:0]   in_data,
  output logic [WIDTH-1:0]   out_data
);

  // Stages 2m and 2m + 1 run on the network window FIRST + m, which is open
  // while the data of a check passes them.
  if (DEPTH == 0) begin : g_wire
    assign out_data = in_data;
  end else begin : g_stages
    for (genvar i = 0; i < DEPTH; i++) begin : g_stage
      logic [WIDTH-1:0] data;

      if (i == 0) begin : g_first
        always_ff @(posedge clk_window[FIRST + i / 2]) begin
          data <= in_data;
        end
      end else begin : g_next
        always_ff @(posedge clk_window[FIRST + i / 2]) begin
          data <= g_stage[i-1].data;
        end
      end
    end

    assign out_data = g_stage[DEPTH-1].data;
  end

endmodule
