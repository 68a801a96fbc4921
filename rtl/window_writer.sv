// Chip word crossing, chip and period counters, and the window write bus.
// A word is recognised when the third stage of the toggle path differs from
// the last stage, and the held word is then taken straight into the write
// register. The first frame-marked word after a reset, a radio reset or a slip
// aligns the chip counter and the period counter, and the window is ready six
// periods later.
module window_writer
  import cpc_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          radio_rst_n,
  input  logic          scan_en,
  input  logic          toggle,
  input  logic [32:0]   held_word,
  input  logic          status_clear,
  output period_t       period,
  output window_write_t window_write,
  output logic          slip
);

  localparam logic [15:0] LAST_CHIP = 16'(FRAME_BLOCKS * 64 - 1);
  localparam logic [9:0] LAST_BLOCK = 10'(FRAME_BLOCKS - 1);

  localparam logic [15:0] FRAME_CHIPS = 16'(FRAME_BLOCKS * 64);

  // Radio reset view
  logic radio_up;
  logic radio_up_delayed;
  logic radio_settled;

  sync_2ff u_radio_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (radio_rst_n),
    .data_out (radio_up)
  );

  // The toggle path is two stages longer than the reset view, so the
  // detector keeps loading until both hold their true values after a core reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      radio_up_delayed <= 1'b0;
      radio_settled <= 1'b0;
    end else begin
      radio_up_delayed <= radio_up;
      radio_settled <= radio_up_delayed;
    end
  end

  // Toggle path
  logic toggle_synced;
  logic toggle_third;
  logic toggle_last;
  logic word;

  sync_2ff u_toggle_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (toggle),
    .data_out (toggle_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_third <= 1'b0;
      toggle_last <= 1'b0;
    end else begin
      toggle_third <= toggle_synced;
      toggle_last <= toggle_third;
    end
  end

  assign word = (toggle_third ^ toggle_last) & radio_up & radio_settled;

  // Word decisions
  logic        armed;
  logic        realign_pending;
  logic [15:0] chip;
  logic [15:0] next_chip;
  logic        frame_marked;
  logic        accepted;
  logic        realign;
  logic        checked;

  assign frame_marked = held_word[32];
  assign accepted = word & (armed | frame_marked);
  assign realign = word & frame_marked & (~armed | realign_pending);
  assign checked = word & armed & ~realign;

  always_comb begin
    if (frame_marked || chip == LAST_CHIP) begin
      next_chip = '0;
    end else begin
      next_chip = chip + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip <= '0;
    end else if (accepted) begin
      chip <= next_chip;
    end
  end

  // Window write register
  logic        write_clk;
  logic        write_valid;
  logic [8:0]  write_address;
  logic [31:0] write_data;

  clock_gate u_write_gate (
    .clk       (clk),
    .enable    (word),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address <= next_chip[8:0];
    write_data <= held_word[31:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= accepted;
    end
  end

  assign window_write.valid = write_valid;
  assign window_write.address = write_address;
  assign window_write.data = write_data;

  // Period counter
  logic        running;
  logic        ready;
  logic [10:0] phase;
  logic [9:0]  block;
  logic [2:0]  periods_aligned;
  logic        period_end;
  logic        moved;

  assign period_end = phase == 11'(PERIOD_CYCLES - 1);

  // A realignment moves the running counter unless it stood at the end of
  // the frame, and the units then drop the sums of the slot they were in
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      moved <= 1'b0;
    end else begin
      moved <= realign && running && !(period_end && block == LAST_BLOCK);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      phase <= '0;
      block <= '0;
    end else if (realign) begin
      running <= 1'b1;
      phase <= '0;
      block <= '0;
    end else if (running) begin
      phase <= phase + 11'd1;
      if (period_end) begin
        if (block == LAST_BLOCK) begin
          block <= '0;
        end else begin
          block <= block + 10'd1;
        end
      end
    end
  end

  assign period.running = running;
  assign period.ready = ready;
  assign period.moved = moved;
  assign period.phase = phase;
  assign period.block = block;

  // Window readiness
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      periods_aligned <= '0;
    end else if (realign) begin
      periods_aligned <= '0;
    end else if (period_end && periods_aligned != 3'(WINDOW_LAG)) begin
      periods_aligned <= periods_aligned + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else if (!radio_up || realign) begin
      ready <= 1'b0;
    end else if (period_end && armed && periods_aligned == 3'(WINDOW_LAG - 1)) begin
      ready <= 1'b1;
    end
  end

  // Slip check, two stages after the capture
  logic [15:0] expected_chip;
  logic [15:0] chip_difference;
  logic        check_first;
  logic        check_second;
  logic        in_band;

  always_ff @(posedge clk) begin
    if (checked) begin
      expected_chip <= {block, phase[10:5]};
    end
  end

  always_ff @(posedge clk) begin
    if (check_first) begin
      chip_difference <= chip - expected_chip;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_first <= 1'b0;
      check_second <= 1'b0;
    end else begin
      check_first <= checked;
      check_second <= check_first;
    end
  end

  always_comb begin
    case (chip_difference)
      16'd0, 16'd1, 16'd2, 16'hffff, 16'hfffe: in_band = 1'b1;
      FRAME_CHIPS - 16'd1, FRAME_CHIPS - 16'd2: in_band = 1'b1;
      16'd1 - FRAME_CHIPS, 16'd2 - FRAME_CHIPS: in_band = 1'b1;
      default: in_band = 1'b0;
    endcase
  end

  // Arming and slip status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      realign_pending <= 1'b0;
    end else if (!radio_up) begin
      armed <= 1'b0;
      realign_pending <= 1'b0;
    end else if (realign) begin
      armed <= 1'b1;
      realign_pending <= 1'b0;
    end else if (check_second && !in_band) begin
      realign_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slip <= 1'b0;
    end else if (check_second && !in_band) begin
      slip <= 1'b1;
    end else if (status_clear) begin
      slip <= 1'b0;
    end
  end

endmodule
