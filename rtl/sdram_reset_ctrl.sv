// SDRAM soft reset at a command boundary. The request asks every channel to
// stop at its next boundary, the update pool then discards its queue, and
// only then is the SDRAM domain reset, held until the request is withdrawn.
module sdram_reset_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic soft_req,
  input  logic channels_idle,
  input  logic pool_flushed,
  output logic reset_req,
  output logic pool_discard,
  output logic reset_now
);

  typedef enum logic [1:0] {IDLE, STOPPING, DISCARDING, RESETTING} state_t;
  state_t state;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:       if (soft_req) state <= STOPPING;
        STOPPING:   if (!soft_req) state <= IDLE;
                    else if (channels_idle) state <= DISCARDING;
        DISCARDING: if (pool_flushed) state <= RESETTING;
        RESETTING:  if (!soft_req) state <= IDLE;
        default:    state <= IDLE;
      endcase
    end
  end

  assign reset_req    = state != IDLE;
  assign pool_discard = state == DISCARDING || state == RESETTING;
  assign reset_now    = state == RESETTING;

endmodule
