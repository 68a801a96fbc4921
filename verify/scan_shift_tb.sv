// Scan shift of the gate-level netlist from a pattern file into a trace file
`timescale 1ns/10ps

module scan_shift_tb;

  localparam real PERIOD = 40.0;
  localparam real RADIO_OFFSET = 13.0;

  reg clk_core = 1'b0;
  reg clk_radio = 1'b0;
  reg [7:0] scan_in = 8'b0;
  wire [7:0] scan_out;
  wire ctl_ready, srch_ready, est_valid, tpc_valid;
  wire [95:0] est_data;
  wire [15:0] tpc_data;

  cpc_rx dut (
    .clk_core    (clk_core),
    .clk_radio   (clk_radio),
    .rst_core_n  (1'b1),
    .rst_radio_n (1'b1),
    .smp_valid   (1'b0),
    .smp_sync    (1'b0),
    .smp_data    (16'b0),
    .ctl_valid   (1'b0),
    .ctl_data    (32'b0),
    .ctl_ready   (ctl_ready),
    .srch_valid  (1'b0),
    .srch_data   (32'b0),
    .srch_ready  (srch_ready),
    .est_valid   (est_valid),
    .est_data    (est_data),
    .est_ready   (1'b0),
    .tpc_valid   (tpc_valid),
    .tpc_data    (tpc_data),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Pattern and trace
  integer shifts;
  reg [7:0] pattern [0:65535];
  integer trace;
  string pattern_file;
  string trace_file;

  initial begin
    if (!$value$plusargs("shifts=%d", shifts) || !$value$plusargs("pattern=%s", pattern_file)
        || !$value$plusargs("trace=%s", trace_file)) begin
      $display("scan_shift_tb: +shifts, +pattern and +trace are required");
      $fatal(1);
    end
    $readmemb(pattern_file, pattern, 0, shifts - 1);
    trace = $fopen(trace_file, "w");
  end

  // Both clocks at 25 MHz, the radio clock out of phase
  initial begin
    #(PERIOD / 2);
    forever #(PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    #(PERIOD / 2 + RADIO_OFFSET);
    forever #(PERIOD / 2) clk_radio = ~clk_radio;
  end

  // Chain 0 is shifted on the radio clock, the others on the core clock.
  // Each side samples its scan_out and drives the next bit on the falling edge.
  reg [7:0] sampled [0:65535];
  integer core_shift = 0;
  integer radio_shift = 0;

  always @(negedge clk_core) begin
    if (core_shift < shifts) begin
      sampled[core_shift][7:1] = scan_out[7:1];
      scan_in[7:1] <= pattern[core_shift][7:1];
    end
    core_shift = core_shift + 1;
  end

  always @(negedge clk_radio) begin
    if (radio_shift < shifts) begin
      sampled[radio_shift][0] = scan_out[0];
      scan_in[0] <= pattern[radio_shift][0];
    end
    radio_shift = radio_shift + 1;
  end

  integer index;
  initial begin
    wait (core_shift > shifts && radio_shift > shifts);
    for (index = 0; index < shifts; index = index + 1)
      $fdisplay(trace, "%b", sampled[index]);
    $fclose(trace);
    $display("scan_shift_tb: %0d shifts written", shifts);
    $finish;
  end

endmodule
