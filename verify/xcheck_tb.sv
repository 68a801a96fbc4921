// Four-state reset of the gate-level netlist with idle inputs
`timescale 1ns/10ps

module xcheck_tb;

  localparam real CORE_PERIOD = 8.138;
  localparam real RADIO_PERIOD = 4 * CORE_PERIOD;
  localparam real RADIO_OFFSET = 3.1;
  localparam real RESET_TIME = 8 * RADIO_PERIOD;
  localparam integer STATUS_REQUEST = 64;

  reg clk_core = 1'b0;
  reg clk_radio = 1'b0;
  reg rst_core_n = 1'b0;
  reg rst_radio_n = 1'b0;
  reg ctl_valid = 1'b0;
  reg [31:0] ctl_data = 32'b0;
  wire ctl_ready, srch_ready, est_valid, tpc_valid;
  wire [95:0] est_data;
  wire [15:0] tpc_data;
  wire [7:0] scan_out;

  cpc_rx dut (
    .clk_core    (clk_core),
    .clk_radio   (clk_radio),
    .rst_core_n  (rst_core_n),
    .rst_radio_n (rst_radio_n),
    .smp_valid   (1'b0),
    .smp_sync    (1'b0),
    .smp_data    (16'b0),
    .ctl_valid   (ctl_valid),
    .ctl_data    (ctl_data),
    .ctl_ready   (ctl_ready),
    .srch_valid  (1'b0),
    .srch_data   (32'b0),
    .srch_ready  (srch_ready),
    .est_valid   (est_valid),
    .est_data    (est_data),
    .est_ready   (1'b1),
    .tpc_valid   (tpc_valid),
    .tpc_data    (tpc_data),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'b0),
    .scan_out    (scan_out)
  );

  integer cycles;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("xcheck_tb: +cycles is required");
      $fatal(1);
    end
  end

  // Clocks
  initial forever #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #(RADIO_OFFSET);
    forever #(RADIO_PERIOD / 2) clk_radio = ~clk_radio;
  end

  // Both resets low from time zero for exactly the minimum length
  initial begin
    #(RESET_TIME);
    rst_core_n = 1'b1;
    rst_radio_n = 1'b1;
    $display("xcheck_tb: resets released at %0.2f ns", $realtime);
  end

  // Counted in core cycles from the release; sampled at the falling edge
  integer cycle = -1;
  integer control_x = 0;
  integer first_control_x = -1;
  integer ready_cycle = -1;
  integer est_valid_cycles = 0;
  integer tpc_valid_cycles = 0;
  integer est_data_x = 0;
  integer tpc_data_x = 0;
  integer request_cycle = -1;
  integer status_cycle = -1;
  reg [3:0] control;

  always @(posedge clk_core) begin
    if (rst_core_n)
      cycle <= cycle + 1;

    // One status request, so that est_data is seen while est_valid is high
    if (ctl_valid && ctl_ready) begin
      ctl_valid <= 1'b0;
      request_cycle <= cycle;
    end else if (ready_cycle >= 0 && cycle == ready_cycle + STATUS_REQUEST) begin
      ctl_valid <= 1'b1;
      ctl_data <= 32'h0400_0000;
    end
  end

  always @(negedge clk_core) begin
    if (cycle >= 0) begin
      control = {ctl_ready, srch_ready, est_valid, tpc_valid};
      if ((^control) === 1'bx) begin
        control_x = control_x + 1;
        if (first_control_x < 0) begin
          first_control_x = cycle;
          $display("xcheck_tb: cycle %0d ctl_ready %b srch_ready %b est_valid %b tpc_valid %b",
                   cycle, ctl_ready, srch_ready, est_valid, tpc_valid);
        end
      end
      if (ready_cycle < 0 && ctl_ready === 1'b1 && srch_ready === 1'b1)
        ready_cycle = cycle;
      if (est_valid === 1'b1) begin
        est_valid_cycles = est_valid_cycles + 1;
        if ((^est_data) === 1'bx) est_data_x = est_data_x + 1;
        if (status_cycle < 0 && request_cycle >= 0 && est_data[95:94] === 2'b10)
          status_cycle = cycle;
      end
      if (tpc_valid === 1'b1) begin
        tpc_valid_cycles = tpc_valid_cycles + 1;
        if ((^tpc_data) === 1'bx) tpc_data_x = tpc_data_x + 1;
      end
      if (cycle == cycles) begin
        $display("xcheck_tb: cycles %0d control_x %0d first_control_x %0d ready %0d request %0d status %0d",
                 cycles, control_x, first_control_x, ready_cycle, request_cycle, status_cycle);
        $display("xcheck_tb: est_valid %0d est_data_x %0d tpc_valid %0d tpc_data_x %0d idle_est_data_x_bits %0d idle_tpc_data_x_bits %0d",
                 est_valid_cycles, est_data_x, tpc_valid_cycles, tpc_data_x,
                 unknown_bits(est_data), unknown_bits(tpc_data));
        $finish;
      end
    end
  end

  function automatic integer unknown_bits(input [95:0] value);
    integer bit_index;
    begin
      unknown_bits = 0;
      for (bit_index = 0; bit_index < 96; bit_index = bit_index + 1)
        if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) unknown_bits = unknown_bits + 1;
    end
  endfunction

endmodule
