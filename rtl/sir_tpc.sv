// Code-state store, SIR estimator and TPC generator.
// Every period the sweep reads each user's code state and frame offset and
// writes back the state for the block that the engines process next, while
// the engines' code fetches and the controller's writes use the free cycles.
// Noise terms are summed per group over the pilot blocks. At the last pilot
// finger of a slot the user's filtered noise, fetched when that finger's
// result arrives, gives the TPC decision and is written back.
module sir_tpc
  import cpc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  period_t                 period,
  input  result_t                 result,
  input  noise_t                  noise,
  input  detect_t                 detect,
  input  settings_t               settings,
  input  logic [ENGINES-1:0]      code_request,
  input  logic [ENGINES-1:0][7:0] code_user,
  input  code_config_t            code_config,
  input  logic                    code_config_valid,
  output logic                    code_valid,
  output code_state_t             code_state,
  output logic                    code_config_ready,
  output logic                    tpc_valid,
  output logic [15:0]             tpc_data,
  output logic                    init_done
);

  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int FRESH_BIT = 60;
  localparam int COUNT_BIT = 61;

  // Sweep windows in period phases. Controller writes stay out of the whole
  // span from the first address load to the last write-back.
  localparam int SWEEP_LOAD = SWEEP_START - 3;
  localparam int SWEEP_LAST_LOAD = SWEEP_LOAD + 2 * USERS + 3;
  localparam int QUIET_START = SWEEP_LOAD - 1;
  localparam int QUIET_END = SWEEP_LAST_LOAD + 1;

  // 64-chip jump of a long-code register. Row i holds the bits of the
  // current state whose sum gives bit i 64 chips later.
  function automatic logic [24:0][24:0] jump_masks(input logic [24:0] taps);
    logic [24:0][24:0] masks;
    logic [24:0]       entering;
    for (int i = 0; i < 25; i++) begin
      masks[i] = 25'd1 << i;
    end
    for (int chip = 0; chip < 64; chip++) begin
      entering = '0;
      for (int i = 0; i < 25; i++) begin
        if (taps[i]) begin
          entering = entering ^ masks[i];
        end
      end
      for (int i = 0; i < 24; i++) begin
        masks[i] = masks[i + 1];
      end
      masks[24] = entering;
    end
    return masks;
  endfunction

  localparam logic [24:0][24:0] X_JUMP = jump_masks(25'b01001);
  localparam logic [24:0][24:0] Y_JUMP = jump_masks(25'b01111);

  // Sweep slots from the period phase
  logic [9:0]  sweep_offset;
  logic [8:0]  sweep_half;
  logic        sweep_span;
  logic        read_state_slot;
  logic        read_user_slot;
  logic        write_state_slot;
  logic        quiet;
  logic [7:0]  read_state_user;
  logic [7:0]  read_user_user;
  logic [7:0]  write_state_user;

  assign sweep_offset = 10'(period.phase - 11'(SWEEP_LOAD));
  assign sweep_half = sweep_offset[9:1];
  assign sweep_span = period.running && (period.phase >= 11'(SWEEP_LOAD))
                   && (period.phase <= 11'(SWEEP_LAST_LOAD));
  assign read_user_slot = sweep_span && !sweep_offset[0] && (sweep_half < 9'(USERS));
  assign read_state_slot = sweep_span && !sweep_offset[0] && (sweep_half >= 9'd1)
                        && (sweep_half <= 9'(USERS));
  assign write_state_slot = sweep_span && sweep_offset[0] && (sweep_half >= 9'd2);
  assign read_user_user = sweep_half[7:0];
  assign read_state_user = 8'(sweep_half - 9'd1);
  assign write_state_user = 8'(sweep_half - 9'd2);
  assign quiet = period.running && (period.phase >= 11'(QUIET_START))
              && (period.phase <= 11'(QUIET_END));

  // Block that the engines process next, P + 1 = R - 5
  logic [9:0] next_block;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_block <= '0;
    end else if (period.block >= 10'(WINDOW_LAG - 1)) begin
      next_block <= period.block - 10'(WINDOW_LAG - 1);
    end else begin
      next_block <= period.block + 10'(FRAME_BLOCKS - WINDOW_LAG + 1);
    end
  end

  // Engine code fetch
  // The fetch address goes to the macro unregistered, because the engines'
  // request registers already hold it and the answer is due two cycles after
  // the request.
  logic       fetch;
  logic [7:0] fetch_user;
  logic       fetch_answer;

  always_comb begin
    fetch_user = '0;
    for (int e = 0; e < ENGINES; e++) begin
      fetch_user = fetch_user | (code_user[e] & {8{code_request[e]}});
    end
  end

  assign fetch = |code_request;

  // Memory access registers
  logic        state_enable;
  logic        state_write;
  logic [7:0]  state_address;
  logic [63:0] state_write_data;
  logic        user_enable;
  logic        user_write;
  logic [7:0]  user_address;
  logic [63:0] user_write_data;
  logic        state_capture;
  logic        user_capture;
  logic [63:0] state_read_data;
  logic [63:0] user_read_data;
  logic        state_lost;

  assign state_lost = state_enable && state_write && fetch;

  sram_1p_256x64 u_state_0 (
    .clk        (clk),
    .enable     (fetch || state_enable),
    .write      (state_write && !fetch),
    .address    (fetch ? fetch_user : state_address),
    .write_data (state_write_data),
    .read_data  (state_read_data)
  );

  sram_1p_256x64 u_state_1 (
    .clk        (clk),
    .enable     (user_enable),
    .write      (user_write),
    .address    (user_address),
    .write_data (user_write_data),
    .read_data  (user_read_data)
  );

  // Read data capture, straight from the macro pins
  logic        state_row_clk;
  logic        user_row_clk;
  logic [63:0] state_row;
  logic [31:0] user_row_code;
  logic [21:0] user_row_noise;

  clock_gate u_state_row_gate (
    .clk       (clk),
    .enable    (state_capture),
    .scan_en   (scan_en),
    .gated_clk (state_row_clk)
  );

  clock_gate u_user_row_gate (
    .clk       (clk),
    .enable    (user_capture),
    .scan_en   (scan_en),
    .gated_clk (user_row_clk)
  );

  always_ff @(posedge state_row_clk) begin
    state_row <= state_read_data;
  end

  always_ff @(posedge user_row_clk) begin
    user_row_code  <= user_read_data[63:32];
    user_row_noise <= user_read_data[21:0];
  end

  assign code_state = state_row[59:0];

  // Target block and frame start of the user in the sweep
  logic [10:0] offset_block;
  logic [9:0]  target_block;
  logic [23:0] code_number;
  logic        sweep_user_ready;

  assign offset_block = {1'b0, next_block} - {1'b0, user_row_code[7:0], 2'b00};

  logic sweep_user_clk;

  clock_gate u_sweep_user_gate (
    .clk       (clk),
    .enable    (sweep_user_ready),
    .scan_en   (scan_en),
    .gated_clk (sweep_user_clk)
  );

  always_ff @(posedge sweep_user_clk) begin
    target_block <= offset_block[10] ? 10'(offset_block + 11'(FRAME_BLOCKS)) : offset_block[9:0];
    code_number  <= user_row_code[31:8];
  end

  // Sweep update of one code state
  code_state_t stored;
  code_state_t jumped;
  code_state_t swept;
  logic        stored_fresh;
  logic        advance;
  logic        restart;

  // A controller write marks its row fresh, so that the sweep of its own
  // period keeps it. The row also takes the count it was written in: when a
  // move of the counter cuts that period before the sweep reaches the user,
  // the first sweep of the new count must advance the state as usual.
  logic count_parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_parity <= 1'b0;
    end else if (period.moved) begin
      count_parity <= !count_parity;
    end
  end

  assign stored = state_row[59:0];
  assign stored_fresh = state_row[FRESH_BIT] && (state_row[COUNT_BIT] == count_parity);

  for (genvar i = 0; i < 25; i++) begin : g_jump
    assign jumped.x[i] = ^(stored.x & X_JUMP[i]);
    assign jumped.y[i] = ^(stored.y & Y_JUMP[i]);
  end

  assign jumped.block = target_block;
  assign advance = (target_block != 10'd0) && (stored.block + 10'd1 == target_block);
  assign restart = (target_block == 10'd0) && (stored.block == 10'(FRAME_BLOCKS - 1));

  always_comb begin
    if (restart) begin
      swept = {1'b1, code_number, {25{1'b1}}, 10'd0};
    end else begin
      swept = jumped;
    end
  end

  // TPC pipeline state
  logic        tpc_trigger;
  logic        tpc_busy;
  logic        prefetch_pending;
  logic        prefetch_read;
  logic        prefetch_capture;
  logic        prefetch_copy;
  logic        write_back_pending;
  logic [7:0]  tpc_user;
  logic [3:0]  tpc_slot;
  logic        tpc_first;
  logic [23:0] held_code_number;
  logic [7:0]  held_tn;
  logic [21:0] held_noise;
  logic [21:0] filtered_noise;

  assign tpc_trigger = result.valid && (result.finger == 3'd7) && (result.block_in_slot == 6'd31);

  // Port arbitration. The sweep's slots are fixed, a fetch takes the state
  // port at once, and a controller write lost to a fetch is repeated.
  logic prefetch_grant;
  logic write_back_grant;
  logic config_grant;

  assign prefetch_grant = (tpc_trigger || prefetch_pending) && !read_user_slot && !state_lost;
  assign write_back_grant = write_back_pending && !read_user_slot && !state_lost && !prefetch_grant;
  assign config_grant = code_config_valid && init_done && !quiet && !state_lost && !tpc_busy
                     && !tpc_trigger;
  assign code_config_ready = config_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_done        <= 1'b0;
      state_enable     <= 1'b1;
      state_write      <= 1'b1;
      state_address    <= '0;
      user_enable      <= 1'b1;
      user_write       <= 1'b1;
      user_address     <= '0;
      state_capture    <= 1'b0;
      user_capture     <= 1'b0;
      sweep_user_ready <= 1'b0;
      prefetch_read    <= 1'b0;
      prefetch_capture <= 1'b0;
    end else begin
      state_capture    <= fetch || (state_enable && !state_write);
      user_capture     <= user_enable && !user_write;
      sweep_user_ready <= user_capture && !prefetch_capture;
      prefetch_read    <= prefetch_grant;
      prefetch_capture <= prefetch_read;

      if (!init_done) begin
        state_address <= state_address + 8'd1;
        user_address  <= state_address + 8'd1;
        if (state_address == 8'd255) begin
          init_done    <= 1'b1;
          state_enable <= 1'b0;
          state_write  <= 1'b0;
          user_enable  <= 1'b0;
          user_write   <= 1'b0;
        end
      end else begin
        // State port
        if (state_lost) begin
          state_enable <= 1'b1;
        end else if (read_state_slot) begin
          state_enable  <= 1'b1;
          state_write   <= 1'b0;
          state_address <= read_state_user;
        end else if (write_state_slot) begin
          state_enable  <= stored_fresh || advance || restart;
          state_write   <= 1'b1;
          state_address <= write_state_user;
        end else if (config_grant) begin
          state_enable  <= 1'b1;
          state_write   <= 1'b1;
          state_address <= code_config.user;
        end else begin
          state_enable <= 1'b0;
          state_write  <= 1'b0;
        end

        // User port
        if (state_lost) begin
          user_enable <= user_enable;
        end else if (read_user_slot) begin
          user_enable  <= 1'b1;
          user_write   <= 1'b0;
          user_address <= read_user_user;
        end else if (prefetch_grant) begin
          user_enable  <= 1'b1;
          user_write   <= 1'b0;
          user_address <= prefetch_pending ? tpc_user : result.user;
        end else if (write_back_grant) begin
          user_enable  <= 1'b1;
          user_write   <= 1'b1;
          user_address <= tpc_user;
        end else if (config_grant) begin
          user_enable  <= 1'b1;
          user_write   <= 1'b1;
          user_address <= code_config.user;
        end else begin
          user_enable <= 1'b0;
          user_write  <= 1'b0;
        end
      end
    end
  end

  // Write data, loaded with the write it belongs to. While the user data gate
  // is open, write_back_pending equals write_back_grant, so the select is
  // taken from the flop and keeps the fetch path off the data.
  logic state_data_load;
  logic user_data_load;
  logic state_data_clk;
  logic user_data_clk;

  assign state_data_load = init_done && !state_lost && !read_state_slot
                        && (write_state_slot || config_grant);
  assign user_data_load = init_done && !state_lost && !read_user_slot && !prefetch_grant
                       && (write_back_grant || config_grant);

  // A gate in front of reset flops also opens during reset, so that a
  // simulator that sees no reset edge still clears them.
  clock_gate u_state_data_gate (
    .clk       (clk),
    .enable    (state_data_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (state_data_clk)
  );

  clock_gate u_user_data_gate (
    .clk       (clk),
    .enable    (user_data_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (user_data_clk)
  );

  always_ff @(posedge state_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_write_data <= '0;
    end else if (write_state_slot) begin
      state_write_data <= {4'd0, stored_fresh ? stored : swept};
    end else begin
      state_write_data <= {2'd0, count_parity, period.running && (period.phase < 11'(QUIET_START)),
                           code_config.state};
    end
  end

  always_ff @(posedge user_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      user_write_data <= '0;
    end else if (write_back_pending) begin
      user_write_data <= {held_code_number, held_tn, 10'd0, filtered_noise};
    end else begin
      user_write_data <= {code_config.code_number, code_config.tn, 32'd0};
    end
  end

  // Fetch answer, two cycles after the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_answer <= 1'b0;
      code_valid   <= 1'b0;
    end else begin
      fetch_answer <= fetch;
      code_valid   <= fetch_answer;
    end
  end

  // Noise sums per group
  logic [20:0] noise_bank [GROUPS];
  logic [20:0] noise_total;
  logic        noise_restart;

  assign noise_total = noise_bank[GROUP_BITS'(noise.group)] + 21'(noise.noise);
  assign noise_restart = result.valid && result.slot_restart;

  for (genvar g = 0; g < GROUPS; g++) begin : g_noise
    logic        noise_clk;
    logic [20:0] noise_value;
    logic        restart_here;
    logic        add_here;

    assign restart_here = noise_restart && (result.group == 5'(g));
    assign add_here = noise.valid && (noise.group == 5'(g));

    clock_gate u_noise_gate (
      .clk       (clk),
      .enable    (restart_here || add_here),
      .scan_en   (scan_en),
      .gated_clk (noise_clk)
    );

    always_ff @(posedge noise_clk or negedge rst_n) begin
      if (!rst_n) begin
        noise_value <= '0;
      end else begin
        noise_value <= restart_here ? 21'd0 : noise_total;
      end
    end

    assign noise_bank[g] = noise_value;
  end

  // TPC control
  logic [4:1] tpc_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tpc_busy           <= 1'b0;
      prefetch_pending   <= 1'b0;
      prefetch_copy      <= 1'b0;
      write_back_pending <= 1'b0;
      tpc_step           <= '0;
    end else begin
      prefetch_copy <= prefetch_capture;
      tpc_step      <= {tpc_step[3:1], noise.valid && noise.last};
      if (tpc_trigger) begin
        tpc_busy <= 1'b1;
      end else if (write_back_grant) begin
        tpc_busy <= 1'b0;
      end
      prefetch_pending <= (tpc_trigger || prefetch_pending) && !prefetch_grant;
      if (tpc_step[3]) begin
        write_back_pending <= 1'b1;
      end else if (write_back_grant) begin
        write_back_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tpc_trigger) begin
      tpc_user  <= result.user;
      tpc_slot  <= result.slot;
      tpc_first <= result.first;
    end
  end

  logic held_clk;

  clock_gate u_held_gate (
    .clk       (clk),
    .enable    (prefetch_copy),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_code_number <= user_row_code[31:8];
    held_tn          <= user_row_code[7:0];
    held_noise       <= user_row_noise;
  end

  // Filtered noise and decision
  logic               detected;
  logic [21:0]        energy;
  logic [20:0]        noise_sum;
  logic signed [22:0] noise_step;
  logic [7:0]         target;
  logic [25:0]        product_low;
  logic [25:0]        product_high;
  logic               quiet_enough;
  logic               detect_clk;
  logic               noise_sum_clk;
  logic               step_1_clk;
  logic               step_2_clk;
  logic               step_3_clk;

  clock_gate u_detect_gate (
    .clk       (clk),
    .enable    (detect.valid),
    .scan_en   (scan_en),
    .gated_clk (detect_clk)
  );

  clock_gate u_noise_sum_gate (
    .clk       (clk),
    .enable    (noise.valid && noise.last),
    .scan_en   (scan_en),
    .gated_clk (noise_sum_clk)
  );

  clock_gate u_step_1_gate (
    .clk       (clk),
    .enable    (tpc_step[1]),
    .scan_en   (scan_en),
    .gated_clk (step_1_clk)
  );

  clock_gate u_step_2_gate (
    .clk       (clk),
    .enable    (tpc_step[2]),
    .scan_en   (scan_en),
    .gated_clk (step_2_clk)
  );

  clock_gate u_step_3_gate (
    .clk       (clk),
    .enable    (tpc_step[3]),
    .scan_en   (scan_en),
    .gated_clk (step_3_clk)
  );

  always_ff @(posedge detect_clk) begin
    detected <= detect.detected;
    energy   <= detect.energy;
  end

  always_ff @(posedge noise_sum_clk) begin
    noise_sum <= noise_total;
    target    <= tpc_first ? settings.restart_target : settings.sir_target;
  end

  always_ff @(posedge step_1_clk) begin
    noise_step <= $signed({2'b00, noise_sum}) - $signed({1'b0, held_noise});
  end

  always_ff @(posedge step_2_clk) begin
    if (tpc_first) begin
      filtered_noise <= 22'(noise_sum);
    end else begin
      filtered_noise <= held_noise + 22'(noise_step >>> 2);
    end
  end

  always_ff @(posedge step_3_clk) begin
    product_low  <= 26'(target[3:0] * filtered_noise);
    product_high <= 26'(target[7:4] * filtered_noise);
  end

  assign quiet_enough = {4'd0, energy, 4'd0} < 30'(product_low) + {product_high, 4'd0};

  // Command field. With tpc_hold set, a slot without a detected burst that
  // is not the first after a gap gives the hold code 01.
  logic tpc_up;
  logic tpc_hold_code;

  assign tpc_up        = !detected || quiet_enough;
  assign tpc_hold_code = settings.tpc_hold && !tpc_first && !detected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tpc_valid <= 1'b0;
      tpc_data  <= '0;
    end else begin
      tpc_valid <= tpc_step[4];
      if (tpc_step[4]) begin
        tpc_data <= {tpc_user, tpc_slot, tpc_up && !tpc_hold_code, tpc_up, detected, tpc_first};
      end
    end
  end

endmodule
