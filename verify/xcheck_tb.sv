// Four-state reset of the gate-level netlist, then one slot of traffic
`timescale 1ns/10ps

module xcheck_tb;

  localparam real CORE_PERIOD = 8.138;
  localparam real RADIO_PERIOD = 4 * CORE_PERIOD;
  localparam real RADIO_OFFSET = 3.1;
  localparam real RESET_TIME = 8 * RADIO_PERIOD;
  localparam integer RESET_CYCLES = 32;
  localparam integer PERIOD = 2048;

  // Schedule in core cycles after the reset release. Samples start after the
  // memory clear. Users at frame offsets 1 mod 10 reach block 36 in the first
  // ready period, so their first slot starts four blocks later and its TPC
  // commands leave in period 41 or 42 after the arming.
  localparam integer CONFIG_START = 320;
  localparam integer SAMPLE_START = 400;
  localparam integer FINAL_STATUS = SAMPLE_START + 42 * PERIOD + 256;
  localparam integer LAST_CYCLE = SAMPLE_START + 42 * PERIOD + 512;
  localparam integer USERS = 4;

  // Samples are noise up to chip 768, which covers every path of the first
  // four blocks of the slot, and zero after it. Noise in every block makes
  // the run on the final netlist about a quarter longer.
  localparam integer NOISE_SAMPLES = 2 * 768;

  // The consumer holds est_ready low through the reset and for 48 cycles
  // after it, 80 cycles in all, within the 96 allowed. With est_ready high the
  // reset clocks clear an est_valid flop that has lost its reset, and the
  // check would not see it.
  localparam integer READY_AFTER_RESET = 48;
  localparam integer HOLDOFF_EVERY = 1024;
  localparam integer HOLDOFF_LENGTH = 96;

  reg clk_core = 1'b0;
  reg clk_radio = 1'b0;
  reg rst_core_n = 1'b0;
  reg rst_radio_n = 1'b0;
  reg smp_valid = 1'b0;
  reg smp_sync = 1'bx;
  reg [15:0] smp_data = 16'bx;
  reg ctl_valid = 1'b0;
  reg [31:0] ctl_data = 32'bx;
  reg srch_valid = 1'b0;
  reg [31:0] srch_data = 32'bx;
  reg est_ready = 1'b0;

  // With +clocks_stopped both clocks stay low until the resets are released,
  // so every flop whose reset is lost stays X instead of being loaded through
  // its D input during the reset
  bit clocks_stopped = $test$plusargs("clocks_stopped");

  // With +reset_bypass test_mode is high for the whole run, so the core
  // leaves its reset at the release itself rather than two clock edges later.
  // A flop that has lost its reset then keeps its unknown start even where
  // those two edges would load it from flops still held in reset.
  bit reset_bypass = $test$plusargs("reset_bypass");

  integer last_cycle;

  initial
    if (!$value$plusargs("last_cycle=%d", last_cycle))
      last_cycle = LAST_CYCLE;

  wire ctl_ready, srch_ready, est_valid, tpc_valid;
  wire [95:0] est_data;
  wire [15:0] tpc_data;
  wire [7:0] scan_out;

  cpc_rx dut (
    .clk_core    (clk_core),
    .clk_radio   (clk_radio),
    .rst_core_n  (rst_core_n),
    .rst_radio_n (rst_radio_n),
    .smp_valid   (smp_valid),
    .smp_sync    (smp_sync),
    .smp_data    (smp_data),
    .ctl_valid   (ctl_valid),
    .ctl_data    (ctl_data),
    .ctl_ready   (ctl_ready),
    .srch_valid  (srch_valid),
    .srch_data   (srch_data),
    .srch_ready  (srch_ready),
    .est_valid   (est_valid),
    .est_data    (est_data),
    .est_ready   (est_ready),
    .tpc_valid   (tpc_valid),
    .tpc_data    (tpc_data),
    .scan_en     (1'b0),
    .test_mode   (reset_bypass),
    .scan_in     (8'b0),
    .scan_out    (scan_out)
  );

  // Clocks
  initial begin
    if (clocks_stopped)
      wait (rst_core_n === 1'b1);
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    if (clocks_stopped)
      wait (rst_radio_n === 1'b1);
    #(RADIO_OFFSET);
    forever #(RADIO_PERIOD / 2) clk_radio = ~clk_radio;
  end

  // Rising clock edges seen while a reset is asserted
  integer reset_edges = 0;

  always @(posedge clk_core)
    if (rst_core_n !== 1'b1)
      reset_edges = reset_edges + 1;

  always @(posedge clk_radio)
    if (rst_radio_n !== 1'b1)
      reset_edges = reset_edges + 1;

  // Both resets low from time zero for exactly the minimum length
  integer cycle = -1;

  initial begin
    #(RESET_TIME);
    rst_core_n = 1'b1;
    rst_radio_n = 1'b1;
    $display("xcheck_tb: resets released at %0.2f ns", $realtime);
    $fflush;
  end

  always @(posedge clk_core)
    if (rst_core_n)
      cycle <= cycle + 1;

  // Controller and path-report words, each with the cycle from which it is offered
  reg [31:0] ctl_word [0:511];
  integer ctl_at [0:511];
  integer ctl_count = 0;
  reg [31:0] srch_word [0:255];
  integer srch_count = 0;

  task automatic ctl(input integer at, input [31:0] word);
    begin
      ctl_word[ctl_count] = word;
      ctl_at[ctl_count] = at;
      ctl_count = ctl_count + 1;
    end
  endtask

  task automatic report(input integer user, input integer path, input integer present, input integer delay);
    begin
      srch_word[srch_count] = (user << 24) | (path << 22) | (present << 21) | (delay & 10'h3ff);
      srch_count = srch_count + 1;
    end
  endtask

  function automatic integer frame_offset(input integer index);
    frame_offset = (10 * index + 1) % 150;
  endfunction

  function automatic integer user_number(input integer index);
    user_number = 5 + 11 * index;
  endfunction

  integer index;
  integer path;
  integer user;
  integer first_block;
  reg [23:0] code_number;

  initial begin
    // Status request, then settings: detection threshold 0, so every slot counts as a burst
    ctl(CONFIG_START, 32'h0400_0000);
    ctl(CONFIG_START, 32'h0300_0000);
    ctl(CONFIG_START, 32'd40);
    ctl(CONFIG_START, 32'h0301_0000);
    ctl(CONFIG_START, 32'd24);
    ctl(CONFIG_START, 32'h0302_0000);
    ctl(CONFIG_START, 32'd0);
    ctl(CONFIG_START, 32'h0303_0000);
    ctl(CONFIG_START, 32'd40);
    for (index = 0; index < 15; index = index + 1) begin
      ctl(CONFIG_START, 32'h0200_0000 | (index << 16));
      ctl(CONFIG_START, (8'h5b * (index + 1)) & 8'hff);
    end

    // Unknown opcode, counted as a bad packet
    ctl(CONFIG_START, 32'h7f00_0000);

    // Users, cycle 8, burst 2, position 7, so the pattern bursts at the first
    // decision. The code state is written for the block that starts the first
    // slot. The samples carry no user signal, so any nonzero x serves.
    for (index = 0; index < USERS; index = index + 1) begin
      user = user_number(index);
      first_block = ((4 - 4 * frame_offset(index)) % 600 + 600) % 600;
      code_number = 24'h35a7c1 ^ (user * 24'h010307);
      ctl(CONFIG_START, 32'h0100_0000 | (user << 16));
      ctl(CONFIG_START, 32'h8000_0000 | (frame_offset(index) << 16) | (8 << 8) | 2);
      ctl(CONFIG_START, 7);
      ctl(CONFIG_START, code_number);
      ctl(CONFIG_START, {8'b0, 1'b1, code_number});
      ctl(CONFIG_START, 32'h01ff_ffff);
      ctl(CONFIG_START, first_block);
    end

    // Closing status request
    ctl(FINAL_STATUS, 32'h0400_0000);

    // Four paths per user. The first user keeps three: its last report has
    // a delay out of range and is rejected. A report for user 200 is a bad packet.
    for (index = 0; index < USERS; index = index + 1)
      for (path = 0; path < 4; path = path + 1)
        report(user_number(index), path, 1,
               (index == 0 && path == 3) ? 600 : (37 * index + 113 * path + 11) % 512);
    report(200, 0, 1, 100);
  end

  // Sample source: noise from a 32-bit LFSR, one sample every four radio
  // cycles, and a frame marker on the first. Inputs are unknown between samples.
  integer radio_cycle = 0;
  integer sample_count = 0;
  reg [31:0] noise = 32'h1d87_2b41;

  always @(negedge clk_radio) begin
    smp_valid <= 1'b0;
    smp_sync <= 1'bx;
    smp_data <= 16'bx;
    if (cycle >= SAMPLE_START) begin
      if (radio_cycle % 4 == 0) begin
        smp_valid <= 1'b1;
        smp_sync <= sample_count == 0;
        smp_data <= sample_count < NOISE_SAMPLES ? noise[15:0] : 16'h0;
        noise = {noise[30:0], 1'b0} ^ (noise[31] ? 32'h0040_0007 : 32'h0);
        noise = {noise[30:0], 1'b0} ^ (noise[31] ? 32'h0040_0007 : 32'h0);
        sample_count = sample_count + 1;
      end
      radio_cycle = radio_cycle + 1;
    end
  end

  // Results, counted in core cycles from the release and sampled at the falling edge
  integer control_x = 0;
  integer first_control_x = -1;
  integer reset_not_low = 0;
  integer ready_cycle = -1;
  integer ctl_index = 0;
  integer srch_index = 0;
  integer request_cycle = -1;
  integer status_cycle = -1;
  integer est_valid_cycles = 0;
  integer est_data_x = 0;
  integer finger_words = 0;
  integer symbol_words = 0;
  integer status_words = 0;
  integer tpc_valid_cycles = 0;
  integer tpc_data_x = 0;
  integer first_tpc = -1;
  integer tpc_detected = 0;
  integer tpc_up = 0;
  reg [95:0] last_status = 96'bx;
  reg [3:0] control;
  reg [3:0] first_unknown = 4'b0;
  integer reset_samples = 0;
  reg [3:0] reset_unknown = 4'b0;

  // Outputs low in reset
  task automatic reset_sample;
    begin
      control = {ctl_ready, srch_ready, est_valid, tpc_valid};
      reset_samples = reset_samples + 1;
      if (control !== 4'b0000) begin
        reset_not_low = reset_not_low + 1;
        reset_unknown = reset_unknown | {^control[3] === 1'bx, ^control[2] === 1'bx, ^control[1] === 1'bx,
                                         ^control[0] === 1'bx};
        if (reset_not_low == 1)
          $display("xcheck_tb: in reset ctl_ready %b srch_ready %b est_valid %b tpc_valid %b",
                   ctl_ready, srch_ready, est_valid, tpc_valid);
      end
    end
  endtask

  // Stopped clocks give no falling edge in the reset, so the samples are
  // timed instead, half a core period away from where those edges would be
  initial
    if (clocks_stopped) begin
      #(CORE_PERIOD / 2);
      repeat (RESET_CYCLES) begin
        reset_sample;
        #(CORE_PERIOD);
      end
    end

  always @(negedge clk_core) begin
    control = {ctl_ready, srch_ready, est_valid, tpc_valid};

    if (cycle < 0 && !clocks_stopped)
      reset_sample;

    // Inputs for the next edge
    est_ready = cycle >= READY_AFTER_RESET && !(cycle % HOLDOFF_EVERY >= HOLDOFF_EVERY - HOLDOFF_LENGTH);
    ctl_valid = ctl_index < ctl_count && cycle >= ctl_at[ctl_index];
    ctl_data = ctl_valid ? ctl_word[ctl_index] : 32'bx;
    srch_valid = srch_index < srch_count && cycle >= CONFIG_START;
    srch_data = srch_valid ? srch_word[srch_index] : 32'bx;
    #0.001;

    if (cycle >= 0) begin
      if ((^control) === 1'bx) begin
        control_x = control_x + 1;
        if (first_control_x < 0) begin
          first_control_x = cycle;
          first_unknown = {^control[3] === 1'bx, ^control[2] === 1'bx, ^control[1] === 1'bx,
                           ^control[0] === 1'bx};
          $display("xcheck_tb: cycle %0d ctl_ready %b srch_ready %b est_valid %b tpc_valid %b",
                   cycle, ctl_ready, srch_ready, est_valid, tpc_valid);
        end
      end
      if (ready_cycle < 0 && ctl_ready === 1'b1 && srch_ready === 1'b1)
        ready_cycle = cycle;

      // Transfers at the next edge
      if (ctl_valid && ctl_ready === 1'b1) begin
        if (ctl_index == 0)
          request_cycle = cycle + 1;
        ctl_index = ctl_index + 1;
      end
      if (srch_valid && srch_ready === 1'b1)
        srch_index = srch_index + 1;

      // Estimate bus
      if (est_valid === 1'b1) begin
        est_valid_cycles = est_valid_cycles + 1;
        if ((^est_data) === 1'bx)
          est_data_x = est_data_x + 1;
        if (status_cycle < 0 && request_cycle >= 0 && est_data[95:94] === 2'b10)
          status_cycle = cycle;
        if (est_ready) begin
          case (est_data[95:94])
            2'b00: finger_words = finger_words + 1;
            2'b01: symbol_words = symbol_words + 1;
            2'b10: begin
              status_words = status_words + 1;
              last_status = est_data;
            end
            default: ;
          endcase
        end
      end

      // TPC commands
      if (tpc_valid === 1'b1) begin
        tpc_valid_cycles = tpc_valid_cycles + 1;
        if ((^tpc_data) === 1'bx)
          tpc_data_x = tpc_data_x + 1;
        if (first_tpc < 0)
          first_tpc = cycle;
        if (tpc_data[1] === 1'b1)
          tpc_detected = tpc_detected + 1;
        if (tpc_data[3:2] === 2'b11)
          tpc_up = tpc_up + 1;
      end

      if (cycle % (4 * PERIOD) == 0) begin
        $display("xcheck_tb: cycle %0d est words %0d, TPC commands %0d", cycle,
                 finger_words + symbol_words + status_words, tpc_valid_cycles);
        $fflush;
      end

      // A run with an unknown control output stops there, and at cycle 0 for
      // one that was unknown in the reset
      if (cycle == last_cycle || control_x > 0 || reset_unknown != 4'b0)
        finish_run;
    end
  end

  task automatic finish_run;
    begin
      $display("xcheck_tb: cycles %0d of %0d control_x %0d first_control_x %0d reset_not_low %0d ready %0d request %0d status %0d unknown %b",
               cycle, last_cycle, control_x, first_control_x, reset_not_low, ready_cycle, request_cycle,
               status_cycle, first_unknown);
      $display("xcheck_tb: ctl %0d of %0d srch %0d of %0d samples %0d users %0d",
               ctl_index, ctl_count, srch_index, srch_count, sample_count, USERS);
      $display("xcheck_tb: est_valid %0d est_data_x %0d finger %0d symbol %0d status_words %0d",
               est_valid_cycles, est_data_x, finger_words, symbol_words, status_words);
      $display("xcheck_tb: tpc_valid %0d tpc_data_x %0d first_tpc %0d detected %0d up %0d",
               tpc_valid_cycles, tpc_data_x, first_tpc, tpc_detected, tpc_up);
      $display("xcheck_tb: last_status %h", last_status);
      $display("xcheck_tb: clocks_stopped %0d reset_bypass %0d reset_edges %0d reset_samples %0d reset_unknown %b",
               clocks_stopped, reset_bypass, reset_edges, reset_samples, reset_unknown);
      $finish;
    end
  endtask

endmodule
