// Two-entry pipeline stage with a registered ready in both directions, used
// to cut long valid/ready paths between units
module skid_buffer #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             empty
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             out_free;

  assign out_free = !out_valid || out_ready;
  assign in_ready = !spare_valid;
  assign empty    = !out_valid && !spare_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else if (spare_valid) begin
      if (out_free) begin
        out_valid   <= 1'b1;
        spare_valid <= 1'b0;
      end
    end else if (in_valid) begin
      if (out_free) out_valid   <= 1'b1;
      else          spare_valid <= 1'b1;
    end else if (out_free) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (spare_valid) begin
      if (out_free) out_data <= spare_data;
    end else if (in_valid) begin
      if (out_free) out_data   <= in_data;
      else          spare_data <= in_data;
    end
  end

endmodule
