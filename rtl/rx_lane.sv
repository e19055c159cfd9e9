// One receive lane: input delay, its control flops and 1:4 DDR capture
module rx_lane #(
  parameter bit PRIMITIVES = 1'b1
) (
  input  logic       clk,
  input  logic       clk_edge,
  input  logic       rst_n,
  input  logic       pad,
  input  logic       delay_loadn,
  input  logic       delay_move,
  input  logic       delay_direction,
  output logic [3:0] nibble
);

  // delay line controls, one rank beside the lane
  // They are kept in the stand-in too, so that timing the receiver alone
  // still sees the paths from the search into every lane.
  (* keep *) logic loadn_q, move_q, direction_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loadn_q     <= 1'b0;
      move_q      <= 1'b0;
      direction_q <= 1'b0;
    end else begin
      loadn_q     <= delay_loadn;
      move_q      <= delay_move;
      direction_q <= delay_direction;
    end
  end

  if (PRIMITIVES) begin : g_io
    logic delayed;

    /* verilator lint_off PINCONNECTEMPTY */
    DELAYF #(
      .DEL_MODE ("USER_DEFINED"),
      .DEL_VALUE(0)
    ) delay (
      .A        (pad),
      .LOADN    (loadn_q),
      .MOVE     (move_q),
      .DIRECTION(direction_q),
      .Z        (delayed),
      .CFLAG    ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Q0 is the earliest bit and lands in nibble[3], so bytes read MSB first
    IDDRX2F capture (
      .D      (delayed),
      .SCLK   (clk),
      .ECLK   (clk_edge),
      .RST    (!rst_n),
      .ALIGNWD(1'b0),
      .Q0     (nibble[3]),
      .Q1     (nibble[2]),
      .Q2     (nibble[1]),
      .Q3     (nibble[0])
    );
  end else begin : g_flops
    // out-of-context stand-in for the lane cells
    logic [2:0] shift;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        shift  <= '0;
        nibble <= '0;
      end else begin
        shift  <= {shift[1:0], pad};
        nibble <= {shift, pad};
      end
    end
  end

endmodule
