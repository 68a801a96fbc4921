// Self-checking top-level testbench of cpc_rx, driven by tests/cases/<test>/
module cpc_rx_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // The case files are generated for four engines, and gate-level runs have no package
  localparam int ENGINES = 4;
  localparam int STAGGER = 64 / ENGINES;

  localparam int MAX_SAMPLES = 65536;
  localparam int MAX_CTL = 8192;
  localparam int MAX_SRCH = 4096;
  localparam int MAX_RESETS = 256;
  localparam int MAX_READY = 65536;
  localparam int MAX_EST = 65536;
  localparam int MAX_STATUS = 256;
  localparam int MAX_TPC = 4096;
  localparam int MAX_ERRORS = 20;
  localparam int PERIOD = 2048;
  localparam int TPC_LIMIT = 16;
  localparam int MEASURE_OFFSET = 70;

  // Ports
  logic        clk_core = 1'b0;
  logic        clk_radio = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_radio_n = 1'b1;
  logic        smp_valid = 1'b0;
  logic        smp_sync = 1'b0;
  logic [15:0] smp_data = '0;
  logic        ctl_valid = 1'b0;
  logic [31:0] ctl_data = '0;
  logic        ctl_ready;
  logic        srch_valid = 1'b0;
  logic [31:0] srch_data = '0;
  logic        srch_ready;
  logic        est_valid;
  logic [95:0] est_data;
  logic        est_ready = 1'b1;
  logic        tpc_valid;
  logic [15:0] tpc_data;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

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
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Case files
  logic [31:0]  setup [0:31];
  logic [16:0]  samples [0:MAX_SAMPLES-1];
  logic [63:0]  ctl_words [0:MAX_CTL-1];
  logic [63:0]  srch_words [0:MAX_SRCH-1];
  logic [63:0]  reset_events [0:MAX_RESETS-1];
  logic [39:0]  ready_changes [0:MAX_READY-1];
  logic [95:0]  est_expected [0:MAX_EST-1];
  logic [95:0]  status_expected [0:MAX_STATUS-1];
  logic [127:0] tpc_expected [0:MAX_TPC-1];

  string test_name = "";
  string folder = "";
  real period_ns = 8.138;
  longint core_ps = 8138;
  longint end_cycle = 0;
  int phase64 = 0;
  int first_edge = 0;
  int drift_start [0:2] = '{0, 0, 0};
  int drift_count [0:2] = '{0, 0, 0};
  int drift64 [0:2] = '{0, 0, 0};
  int sample_count = 0;
  int ctl_count = 0;
  int srch_count = 0;
  int reset_count = 0;
  int ready_count = 0;
  int est_count = 0;
  int status_count = 0;
  int tpc_count = 0;
  int measure_period = 0;
  int measure_length = 0;
  int measure_sample = 0;
  longint check_end = 0;
  bit loaded = 1'b0;

  // Timing record
  longint core_edges = 0;
  int radio_edges = 0;
  longint sample_edge [0:MAX_SAMPLES-1];

  // Progress and results
  int errors = 0;
  int ctl_index = 0;
  int srch_index = 0;
  int ready_index = 0;
  int est_index = 0;
  int status_index = 0;
  int tpc_index = 0;
  int worst_latency = -1;
  longint core_reset_fall = -1;
  longint core_reset_rise = -1;
  bit core_in_reset = 1'b0;
  bit judged = 1'b0;
  longint measured_fingers = 0;
  int fewest_users = 1000;
  bit [255:0] period_users = '0;
  int period_index = -1;
  bit est_waiting = 1'b0;
  logic [95:0] est_held = '0;

  function automatic void fail(string text);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR cycle %0d: %s", core_edges - 1, text);
    if (errors == MAX_ERRORS) begin
      $display("BENCH FAIL (%0d errors, stopping)", errors);
      $finish;
    end
  endfunction

  function automatic longint edge_ps(longint cycle);
    return core_ps / 2 + cycle * core_ps;
  endfunction

  task automatic wait_until_ps(longint t);
    longint now_ps;
    now_ps = longint'($realtime * 1000.0);
    if (t > now_ps)
      #(real'(t - now_ps) / 1000.0);
  endtask

  // Load
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("period_ns=%f", period_ns))
      core_ps = longint'(period_ns * 1000.0);
    folder = {"tests/cases/", test_name, "/"};
    $readmemh({folder, "setup.hex"}, setup);
    end_cycle = setup[0];
    phase64 = setup[1];
    first_edge = setup[2];
    drift_start[0] = setup[3];
    drift_count[0] = setup[4];
    drift64[0] = setup[5];
    for (int i = 1; i < 3; i++) begin
      drift_start[i] = setup[15 + 3 * i];
      drift_count[i] = setup[16 + 3 * i];
      drift64[i] = setup[17 + 3 * i];
    end
    sample_count = setup[6];
    ctl_count = setup[7];
    srch_count = setup[8];
    reset_count = setup[9];
    ready_count = setup[10];
    est_count = setup[11];
    status_count = setup[12];
    tpc_count = setup[13];
    measure_period = setup[14];
    measure_length = setup[15];
    measure_sample = setup[16];
    check_end = setup[24];
    if (end_cycle == 0 || sample_count > MAX_SAMPLES || est_count > MAX_EST || ctl_count > MAX_CTL
        || tpc_count > MAX_TPC || ready_count > MAX_READY || status_count > MAX_STATUS) begin
      $display("BENCH FAIL: case files of %s missing or too large", test_name);
      $finish;
    end
    if (sample_count > 0) $readmemh({folder, "samples.hex"}, samples, 0, sample_count - 1);
    if (ctl_count > 0) $readmemh({folder, "ctl.hex"}, ctl_words, 0, ctl_count - 1);
    if (srch_count > 0) $readmemh({folder, "srch.hex"}, srch_words, 0, srch_count - 1);
    if (reset_count > 0) $readmemh({folder, "resets.hex"}, reset_events, 0, reset_count - 1);
    if (ready_count > 0) $readmemh({folder, "ready.hex"}, ready_changes, 0, ready_count - 1);
    if (est_count > 0) $readmemh({folder, "est.hex"}, est_expected, 0, est_count - 1);
    if (status_count > 0) $readmemh({folder, "status.hex"}, status_expected, 0, status_count - 1);
    if (tpc_count > 0) $readmemh({folder, "tpc.hex"}, tpc_expected, 0, tpc_count - 1);
    for (int i = 0; i < MAX_SAMPLES; i++)
      sample_edge[i] = -1;
    $display("test %s: %0d cycles at %0d ps, radio phase %0d/64, %0d est words, %0d TPC words",
             test_name, end_cycle, core_ps, phase64, est_count, tpc_count);
    loaded = 1'b1;
  end

  // Core clock, first rising edge at half a period
  initial begin
    wait (loaded);
    forever begin
      #(real'(core_ps / 2) / 1000.0);
      clk_core = 1'b1;
      #(real'(core_ps - core_ps / 2) / 1000.0);
      clk_core = 1'b0;
    end
  end

  function automatic longint shift_ps(int delta64);
    if (delta64 < 0)
      return -(core_ps * longint'(-delta64) / 64);
    return core_ps * longint'(delta64) / 64;
  endfunction

  // Radio clock, a quarter of the core clock, with its phase and optional drift
  initial begin
    longint step;
    longint next_ps;
    wait (loaded);
    next_ps = core_ps * phase64 / 64;
    wait_until_ps(next_ps);
    for (int m = 0; ; m++) begin
      step = 4 * core_ps;
      for (int i = 0; i < 3; i++)
        if (m >= drift_start[i] && m < drift_start[i] + drift_count[i])
          step -= shift_ps(drift64[i]);
      clk_radio = 1'b1;
      #(real'(step / 2) / 1000.0);
      clk_radio = 1'b0;
      next_ps += step;
      wait_until_ps(next_ps);
    end
  end

  // Resets at their planned points
  initial begin
    longint t;
    wait (loaded);
    for (int i = 0; i < reset_count; i++) begin
      t = edge_ps(longint'(reset_events[i][31:0])) + core_ps * reset_events[i][60:55] / 64;
      wait_until_ps(t);
      if (reset_events[i][63:62] == 2'd0) begin
        rst_core_n = reset_events[i][61];
        if (!reset_events[i][61]) begin
          core_reset_fall = core_edges - 1;
          core_in_reset = 1'b1;
        end else begin
          core_reset_rise = core_edges - 1;
          core_in_reset = 1'b0;
        end
      end else begin
        rst_radio_n = reset_events[i][61];
      end
    end
  end

  // Edge counts; the first core edge after each sample's radio edge
  always @(posedge clk_core)
    core_edges <= core_edges + 1;

  always @(posedge clk_radio) begin
    int n;
    if (radio_edges >= first_edge && (radio_edges - first_edge) % 4 == 0) begin
      n = (radio_edges - first_edge) / 4;
      if (n < sample_count)
        sample_edge[n] = core_edges;
    end
    radio_edges <= radio_edges + 1;
  end

  // Samples, one in four radio cycles, set up on the falling edge
  always @(negedge clk_radio) begin
    int n;
    smp_valid <= 1'b0;
    smp_sync <= 1'b0;
    smp_data <= '0;
    if (radio_edges >= first_edge && (radio_edges - first_edge) % 4 == 0) begin
      n = (radio_edges - first_edge) / 4;
      if (n < sample_count) begin
        smp_valid <= 1'b1;
        smp_sync <= samples[n][16];
        smp_data <= samples[n][15:0];
      end
    end
  end

  // Core side: inputs for the next edge, outputs of the last one
  function automatic longint wait_limit(longint planned);
    // a word offered during a core reset also waits for the memory clear
    if (core_reset_fall >= 0 && planned < core_reset_rise + 320)
      return 256 + 320 + (core_reset_rise > planned ? core_reset_rise - planned : 0);
    return 256;
  endfunction

  function automatic longint arming_edge(int sample);
    if (sample_edge[sample] < 0)
      return -1;
    return sample_edge[sample] + 3;
  endfunction

  task automatic check_tpc(longint cycle);
    logic [127:0] exp;
    longint dump;
    longint arm;
    longint slot_write;
    int latency;
    if (tpc_index >= tpc_count) begin
      fail($sformatf("unexpected TPC word %h", tpc_data));
      return;
    end
    exp = tpc_expected[tpc_index];
    tpc_index++;
    if (tpc_data !== exp[15:0])
      fail($sformatf("TPC word %0d: got %h expected %h", tpc_index - 1, tpc_data, exp[15:0]));
    arm = arming_edge(int'(exp[69:46]));
    dump = arm + longint'(PERIOD) * longint'(exp[45:22]) + STAGGER * exp[18:16]
           + 512 * exp[21:19] + 517;
    if (dump != longint'(exp[127:96]))
      fail($sformatf("bench dump edge %0d differs from the model's %0d", dump, exp[127:96]));
    latency = int'(cycle - dump);
    if (latency > worst_latency)
      worst_latency = latency;
    if (latency < 1 || latency > TPC_LIMIT)
      fail($sformatf("TPC word %h latency %0d cycles from the dump at %0d", tpc_data, latency, dump));
    if (exp[94]) begin
      slot_write = sample_edge[int'(exp[93:70])] + 5;
      if (cycle - slot_write < 37 * PERIOD + 512
          || cycle - slot_write > 37 * PERIOD + 2052 + STAGGER * (ENGINES - 1) + 20)
        fail($sformatf("TPC word %h at %0d cycles from its slot's first chip", tpc_data,
                       cycle - slot_write));
    end
  endtask

  task automatic check_est(longint cycle);
    longint measure_start;
    int period;
    if (est_data[95:94] == 2'b10) begin
      if (status_index >= status_count)
        fail($sformatf("unexpected status word %h", est_data));
      else if (est_data !== status_expected[status_index])
        fail($sformatf("status word %0d: got %h expected %h", status_index, est_data,
                       status_expected[status_index]));
      status_index++;
      return;
    end
    if (est_index >= est_count) begin
      fail($sformatf("unexpected estimate word %h", est_data));
      return;
    end
    if (est_data !== est_expected[est_index])
      fail($sformatf("estimate word %0d: got %h expected %h", est_index, est_data,
                     est_expected[est_index]));
    est_index++;
    if (measure_length > 0 && est_data[95:94] == 2'b00) begin
      measure_start = arming_edge(measure_sample) + longint'(PERIOD) * measure_period + MEASURE_OFFSET;
      if (cycle >= measure_start && cycle < measure_start + longint'(PERIOD) * measure_length) begin
        period = int'((cycle - measure_start) / PERIOD);
        if (period != period_index) begin
          if (period_index >= 0)
            close_period();
          period_index = period;
        end
        measured_fingers++;
        period_users[est_data[93:86]] = 1'b1;
      end
    end
  endtask

  task automatic close_period();
    int users;
    users = $countones(period_users);
    if (users < fewest_users)
      fewest_users = users;
    period_users = '0;
  endtask

  initial begin
    longint cycle;
    wait (loaded);
    forever begin
      @(negedge clk_core);
      cycle = core_edges - 1;

      // inputs for edge cycle + 1
      if (ctl_index < ctl_count && longint'(ctl_words[ctl_index][62:32]) <= cycle + 1) begin
        ctl_valid = 1'b1;
        ctl_data = ctl_words[ctl_index][31:0];
      end else begin
        ctl_valid = 1'b0;
        ctl_data = '0;
      end
      if (srch_index < srch_count && longint'(srch_words[srch_index][62:32]) <= cycle + 1) begin
        srch_valid = 1'b1;
        srch_data = srch_words[srch_index][31:0];
      end else begin
        srch_valid = 1'b0;
        srch_data = '0;
      end
      while (ready_index < ready_count && longint'(ready_changes[ready_index][31:0]) <= cycle + 1) begin
        est_ready = ready_changes[ready_index][32];
        ready_index++;
      end
      #0.001;

      if (!judged && core_in_reset && cycle >= core_reset_fall + 2)
        judged = 1'b1;
      if (judged) begin
        // reset and memory clear
        if (core_in_reset && cycle >= core_reset_fall + 2) begin
          if (est_valid || tpc_valid)
            fail("est_valid or tpc_valid high in core reset");
        end
        if ((core_in_reset && cycle >= core_reset_fall + 2)
            || (!core_in_reset && core_reset_rise >= 0 && cycle < core_reset_rise + 256)) begin
          if (ctl_ready || srch_ready)
            fail("ctl_ready or srch_ready high in core reset or memory clear");
        end

        // transfers at edge cycle + 1
        if (ctl_valid && ctl_ready) begin
          if (ctl_words[ctl_index][63] && longint'(ctl_words[ctl_index][62:32]) != cycle + 1)
            fail($sformatf("controller word %0d planned for edge %0d taken at %0d", ctl_index,
                           ctl_words[ctl_index][62:32], cycle + 1));
          if (cycle + 1 > longint'(ctl_words[ctl_index][62:32]) + wait_limit(ctl_words[ctl_index][62:32]))
            fail($sformatf("controller word %0d waited %0d cycles for ctl_ready", ctl_index,
                           cycle + 1 - ctl_words[ctl_index][62:32]));
          ctl_index++;
        end
        if (srch_valid && srch_ready) begin
          if (cycle + 1 > longint'(srch_words[srch_index][62:32]) + wait_limit(srch_words[srch_index][62:32]))
            fail($sformatf("path report %0d waited %0d cycles for srch_ready", srch_index,
                           cycle + 1 - srch_words[srch_index][62:32]));
          srch_index++;
        end
        // a word offered stays on the bus until it is taken
        if (est_waiting && !core_in_reset && (!est_valid || est_data !== est_held))
          fail($sformatf("estimate word %h withdrawn before it was taken", est_held));
        est_waiting = est_valid && !est_ready;
        est_held = est_data;
        // words after the last checked edge are not compared
        if (est_valid && est_ready && cycle + 1 <= check_end)
          check_est(cycle + 1);
        if (tpc_valid && cycle <= check_end)
          check_tpc(cycle);
      end

      if (cycle >= end_cycle)
        finish_run();
    end
  end

  task automatic finish_run();
    if (period_index >= 0)
      close_period();
    if (est_index != est_count)
      fail($sformatf("%0d of %0d estimate words seen", est_index, est_count));
    if (status_index != status_count)
      fail($sformatf("%0d of %0d status words seen", status_index, status_count));
    if (tpc_index != tpc_count)
      fail($sformatf("%0d of %0d TPC words seen", tpc_index, tpc_count));
    if (ctl_index != ctl_count)
      fail($sformatf("%0d of %0d controller words taken", ctl_index, ctl_count));
    if (srch_index != srch_count)
      fail($sformatf("%0d of %0d path reports taken", srch_index, srch_count));
    if (measure_length > 0) begin
      $display("FIGURE fingers_per_engine %0d", measured_fingers / (ENGINES * measure_length));
      $display("FIGURE bursting_users %0d", fewest_users == 1000 ? 0 : fewest_users);
      $display("measured %0d finger results in %0d periods", measured_fingers, measure_length);
    end
    if (worst_latency >= 0)
      $display("FIGURE tpc_latency_cycles %0d", worst_latency);
    $display("%0d estimate words, %0d status words, %0d TPC words checked", est_index, status_index,
             tpc_index);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // Watchdog in simulated time, for clocks that stop or a run that never ends
  initial begin
    wait (loaded);
    #(real'(end_cycle + 5000) * real'(core_ps) / 1000.0);
    $display("BENCH FAIL: watchdog at %0t", $realtime);
    $finish;
  end

endmodule
