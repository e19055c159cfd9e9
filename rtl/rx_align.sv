// Receive word alignment: bit slip, lane deskew and lock
//
// Every lane keeps its last 16 bits and, on a strobe shared by all lanes,
// cuts one byte out of them at its own slip offset. While training, a lane
// reading neither TRAIN nor ALIGN steps its offset by one bit.
// An ALIGN seen on every lane within four byte times sets the per-lane delay
// that lines the bytes up into words, and 64 clean training words in a row
// declare lock. Once locked, the offsets and delays stay put until relink.
module rx_align (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] nibbles,
  input  logic [6:0]  rx_delay,
  input  logic        relink,
  input  logic        streaming,
  output logic        delay_loadn,
  output logic        delay_move,
  output logic        delay_direction,
  output logic [63:0] word,
  output logic        word_valid,
  output logic        locked
);

  localparam int LANES = 8;
  localparam logic [7:0] TRAIN = fe_pkg::TRAIN_BYTE;
  localparam logic [7:0] ALIGN = fe_pkg::ALIGN_BYTE;

  // delay load and step
  typedef enum logic [1:0] {DELAY_LOAD, DELAY_STEP, DELAY_DONE} delay_state_t;
  delay_state_t delay_state;
  logic [6:0]   delay_left;
  logic [4:0]   delay_timer;

  assign delay_direction = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_state <= DELAY_LOAD;
      delay_left  <= '0;
      delay_timer <= '0;
      delay_loadn <= 1'b0;
      delay_move  <= 1'b0;
    end else if (relink) begin
      delay_state <= DELAY_LOAD;
      delay_timer <= '0;
      delay_loadn <= 1'b0;
      delay_move  <= 1'b0;
    end else begin
      delay_timer <= delay_timer + 5'd1;
      case (delay_state)
        // RX_DELAY reaches us through a handshake that takes about ten
        // cycles after a receive reset, so the load waits 32.
        DELAY_LOAD:
          if (delay_timer == 5'd31) begin
            delay_loadn <= 1'b1;
            delay_left  <= rx_delay;
            delay_state <= DELAY_STEP;
          end
        DELAY_STEP:
          // one tap per MOVE pulse, four cycles high and four low
          if (delay_timer[1:0] == 2'd3) begin
            if (delay_move) begin
              delay_move <= 1'b0;
            end else if (delay_left != 0) begin
              delay_move <= 1'b1;
              delay_left <= delay_left - 7'd1;
            end else begin
              delay_state <= DELAY_DONE;
            end
          end
        default: ;
      endcase
    end
  end

  logic training_ready;
  assign training_ready = (delay_state == DELAY_DONE);

  // byte strobe shared by all lanes
  logic strobe;
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) strobe <= 1'b0;
    else        strobe <= !strobe;

  // per-lane history and byte cut
  logic [15:0] history   [LANES];
  logic [2:0]  slip      [LANES];
  logic [7:0]  lane_byte [LANES];
  logic        byte_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_valid <= 1'b0;
      for (int k = 0; k < LANES; k++) begin
        history[k]   <= '0;
        lane_byte[k] <= '0;
      end
    end else begin
      byte_valid <= strobe;
      for (int k = 0; k < LANES; k++) begin
        history[k] <= {history[k][11:0], nibbles[4 * k +: 4]};
        if (strobe) lane_byte[k] <= 8'(history[k] >> (4'd8 - {1'b0, slip[k]}));
      end
    end
  end

  // slip search and deskew line
  //
  // An offset four bits off reads TRAIN as 0xF0 and passes, but the next
  // ALIGN then reads as 0xFF or 0x00 and moves it on.
  logic [31:0] line  [LANES];
  logic [3:0]  found [LANES];   // ALIGN at each line position
  logic        line_valid;
  logic        slip_moved;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
      slip_moved <= 1'b0;
      for (int k = 0; k < LANES; k++) begin
        slip[k]  <= '0;
        line[k]  <= '0;
        found[k] <= '0;
      end
    end else begin
      line_valid <= byte_valid;
      slip_moved <= 1'b0;
      if (byte_valid) begin
        for (int k = 0; k < LANES; k++) begin
          line[k]  <= {line[k][23:0], lane_byte[k]};
          found[k] <= {found[k][2:0], lane_byte[k] == ALIGN};
          if (!locked && training_ready && lane_byte[k] != TRAIN && lane_byte[k] != ALIGN) begin
            slip[k]    <= slip[k] + 3'd1;
            slip_moved <= 1'b1;
          end
        end
      end
    end
  end

  // deskew on ALIGN, word output
  logic [1:0] delay_select [LANES];
  logic       deskewed;
  logic       align_all;
  logic       align_new;

  always_comb begin
    align_all = 1'b1;
    align_new = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      align_all = align_all && (found[k] != 0);
      align_new = align_new || found[k][0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word       <= '0;
      deskewed   <= 1'b0;
      for (int k = 0; k < LANES; k++) delay_select[k] <= '0;
    end else begin
      word_valid <= line_valid;
      if (line_valid) begin
        for (int k = 0; k < LANES; k++) word[8 * k +: 8] <= line[k][8 * delay_select[k] +: 8];
        if (!locked && align_all && align_new) begin
          deskewed <= 1'b1;
          for (int k = 0; k < LANES; k++)
            delay_select[k] <= found[k][0] ? 2'd0 : found[k][1] ? 2'd1 : found[k][2] ? 2'd2 : 2'd3;
        end
      end
      if (relink || slip_moved) deskewed <= 1'b0;
    end
  end

  // lock on 64 clean training words
  logic [5:0] clean_words;
  logic       training_word;
  logic       training_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      training_word  <= 1'b0;
      training_valid <= 1'b0;
    end else begin
      training_word  <= (word == {LANES{TRAIN}}) || (word == {LANES{ALIGN}});
      training_valid <= word_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked      <= 1'b0;
      clean_words <= '0;
    end else if (relink || slip_moved) begin
      locked      <= 1'b0;
      clean_words <= '0;
    end else if (training_valid) begin
      if (!locked) begin
        if (deskewed && training_ready && training_word) begin
          clean_words <= clean_words + 6'd1;
          if (clean_words == 6'd63) locked <= 1'b1;
        end else begin
          clean_words <= '0;
        end
      end else if (!streaming && !training_word) begin
        locked      <= 1'b0;
        clean_words <= '0;
      end
    end
  end

endmodule
