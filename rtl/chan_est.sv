// Channel estimator, symbol combiner and estimate bus queue.
// Each finger result goes through a fixed sequence: the user's history row and
// the group's symbol sums are read, the pilot-derotated estimate and the noise
// term are formed, the finger word is queued and both rows are written back.
// The symbol sums live in the spare rows above the users, in both memories,
// so one of them is always free while the other holds the finger's row.
// Results are at least 12 cycles apart, so the sequence never overlaps itself.
module chan_est
  import cpc_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  result_t         result,
  input  logic [14:0][7:0] pilot,
  input  status_t         status,
  input  logic [9:0]      block,
  input  logic            status_request,
  input  logic            status_clear,
  input  logic            est_ready,
  output noise_t          noise,
  output logic            est_valid,
  output logic [95:0]     est_data,
  output logic            status_done,
  output logic            init_done
);

  localparam int QUEUE_BUFFER = 15;
  localparam logic [7:0] SUM_ROW_BASE = 8'(USERS);

  // Sequence steps
  logic [6:1] step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= {step[5:1], result.valid};
    end
  end

  // Captured result
  logic        capture_clk;
  logic [4:0]  r_group;
  logic [2:0]  r_finger;
  logic [7:0]  r_user;
  logic [5:0]  r_block;
  logic [3:0]  r_slot;
  logic        r_first;
  logic        r_symbol_start;
  logic        r_path_valid;
  logic [13:0] r_ot_i;
  logic [13:0] r_ot_q;
  logic [13:0] r_eml_i;
  logic [13:0] r_eml_q;

  clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (result.valid),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      r_group  <= '0;
      r_finger <= '0;
      r_user   <= '0;
      r_block  <= '0;
      r_slot   <= '0;
      r_first  <= 1'b0;
      r_symbol_start <= 1'b0;
      r_path_valid  <= 1'b0;
      r_ot_i   <= '0;
      r_ot_q   <= '0;
      r_eml_i  <= '0;
      r_eml_q  <= '0;
    end else begin
      r_group  <= result.group;
      r_finger <= result.finger;
      r_user   <= result.user;
      r_block  <= result.block_in_slot;
      r_slot   <= result.slot;
      r_first  <= result.first;
      r_symbol_start <= result.symbol_restart;
      r_path_valid  <= result.path_valid;
      r_ot_i   <= result.ot_i[13:0];
      r_ot_q   <= result.ot_q[13:0];
      r_eml_i  <= result.eml_i[13:0];
      r_eml_q  <= result.eml_q[13:0];
    end
  end

  logic pilot_block;
  logic last_pilot;
  logic symbol_end;

  assign pilot_block = ~r_block[5];
  assign last_pilot = (r_finger == 3'd7) && (r_block == 6'd31);
  assign symbol_end = (r_finger == 3'd7) && (r_block[1:0] == 2'd3);

  // Derotated pilot
  // The despread sums stay within 1024 in size, so 12 bits carry them exactly.
  logic               pilot_negative;
  logic signed [11:0] ot_i_in;
  logic signed [11:0] ot_q_in;
  logic signed [11:0] derotated_i;
  logic signed [11:0] derotated_q;

  assign pilot_negative = pilot[result.slot][result.block_in_slot[4:2]];
  assign ot_i_in = result.ot_i[11:0];
  assign ot_q_in = result.ot_q[11:0];

  always_ff @(posedge capture_clk) begin
    derotated_i <= pilot_negative ? -ot_q_in : ot_q_in;
    derotated_q <= pilot_negative ? ot_i_in : -ot_i_in;
  end

  // History memories
  logic [1:0]  ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address_0;
  logic [7:0]  ram_address_1;
  logic [63:0] ram_write_data;
  logic [63:0] ram_read_data_0;
  logic [63:0] ram_read_data_1;
  logic [1:0]  ram_capture;
  logic        write_back;
  logic        write_sums;
  logic [63:0] row;
  logic [48:0] sum_row;
  logic [63:0] merged_row;
  logic [7:0]  sum_address;
  logic [7:0]  arrival_sum_address;
  logic signed [7:0] new_i;
  logic signed [7:0] new_q;
  logic signed [24:0] z_sum;
  logic [19:0] energy_sum;
  logic [3:0]  count_sum;

  assign write_back = step[4] && r_path_valid && pilot_block;
  assign write_sums = step[6];
  assign sum_address = SUM_ROW_BASE + 8'(r_group);
  assign arrival_sum_address = SUM_ROW_BASE + 8'(result.group);

  // Constant part-selects: some readers of this RTL mis-handle a variable one on the left
  always_comb begin
    merged_row = row;
    for (int finger = 0; finger < 4; finger++) begin
      if (r_finger[1:0] == 2'(finger)) begin
        merged_row[16 * finger +: 16] = {new_i, new_q};
      end
    end
  end

  // Clear after reset, then per result: read both rows, write the finger's
  // row back in pilot blocks, and write the sums to both memories.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_done      <= 1'b0;
      ram_enable     <= 2'b11;
      ram_write      <= 1'b1;
      ram_address_0  <= '0;
      ram_address_1  <= '0;
      ram_capture    <= '0;
    end else begin
      ram_capture <= ram_enable & {2{~ram_write}};
      if (!init_done) begin
        ram_address_0 <= ram_address_0 + 8'd1;
        ram_address_1 <= ram_address_0 + 8'd1;
        if (ram_address_0 == 8'd255) begin
          init_done  <= 1'b1;
          ram_enable <= 2'b00;
          ram_write  <= 1'b0;
        end
      end else if (result.valid) begin
        ram_write <= 1'b0;
        if (result.finger[2]) begin
          ram_enable    <= {result.path_valid, 1'b1};
          ram_address_0 <= arrival_sum_address;
          ram_address_1 <= result.user;
        end else begin
          ram_enable    <= {1'b1, result.path_valid};
          ram_address_0 <= result.user;
          ram_address_1 <= arrival_sum_address;
        end
      end else if (write_back) begin
        ram_enable    <= {r_finger[2], ~r_finger[2]};
        ram_write     <= 1'b1;
      end else if (write_sums) begin
        ram_enable    <= 2'b11;
        ram_write     <= 1'b1;
        ram_address_0 <= sum_address;
        ram_address_1 <= sum_address;
      end else begin
        ram_enable <= 2'b00;
        ram_write  <= 1'b0;
      end
    end
  end

  // Write data of the row and sum writes
  logic ram_data_clk;

  // A gate in front of reset flops also opens during reset, so that a
  // simulator that sees no reset edge still clears them.
  clock_gate u_ram_data_gate (
    .clk       (clk),
    .enable    ((init_done && !result.valid && (write_back || write_sums)) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (ram_data_clk)
  );

  always_ff @(posedge ram_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_write_data <= '0;
    end else if (write_back) begin
      ram_write_data <= merged_row;
    end else begin
      ram_write_data <= symbol_end ? 64'd0 : {15'd0, count_sum, energy_sum, z_sum};
    end
  end

  sram_1p_256x64 u_history_0 (
    .clk        (clk),
    .enable     (ram_enable[0]),
    .write      (ram_write),
    .address    (ram_address_0),
    .write_data (ram_write_data),
    .read_data  (ram_read_data_0)
  );

  sram_1p_256x64 u_history_1 (
    .clk        (clk),
    .enable     (ram_enable[1]),
    .write      (ram_write),
    .address    (ram_address_1),
    .write_data (ram_write_data),
    .read_data  (ram_read_data_1)
  );

  // Read data capture, straight from the macro pins
  logic        row_clk_0;
  logic        row_clk_1;
  logic [63:0] row_0;
  logic [63:0] row_1;

  clock_gate u_row_gate_0 (
    .clk       (clk),
    .enable    (ram_capture[0]),
    .scan_en   (scan_en),
    .gated_clk (row_clk_0)
  );

  clock_gate u_row_gate_1 (
    .clk       (clk),
    .enable    (ram_capture[1]),
    .scan_en   (scan_en),
    .gated_clk (row_clk_1)
  );

  always_ff @(posedge row_clk_0) begin
    row_0 <= ram_read_data_0;
  end

  always_ff @(posedge row_clk_1) begin
    row_1 <= ram_read_data_1;
  end

  // Estimate update and noise differences
  logic signed [7:0]  old_i;
  logic signed [7:0]  old_q;
  logic signed [8:0]  target_i;
  logic signed [8:0]  target_q;
  logic signed [12:0] error_i;
  logic signed [12:0] error_q;
  logic               bridge;

  assign row = r_finger[2] ? row_1 : row_0;
  assign sum_row = r_finger[2] ? row_0[48:0] : row_1[48:0];
  assign old_i = row[16 * r_finger[1:0] + 8 +: 8];
  assign old_q = row[16 * r_finger[1:0] +: 8];
  assign target_i = derotated_i[11:3];
  assign target_q = derotated_q[11:3];
  assign bridge = r_first && (r_block == 6'd0);

  // Sequence step clocks
  logic step_3_clk;
  logic step_4_clk;
  logic step_5_clk;

  clock_gate u_step_3_gate (
    .clk       (clk),
    .enable    (step[3]),
    .scan_en   (scan_en),
    .gated_clk (step_3_clk)
  );

  clock_gate u_step_4_gate (
    .clk       (clk),
    .enable    (step[4]),
    .scan_en   (scan_en),
    .gated_clk (step_4_clk)
  );

  clock_gate u_step_5_gate (
    .clk       (clk),
    .enable    (step[5]),
    .scan_en   (scan_en),
    .gated_clk (step_5_clk)
  );

  // h + ((hq - h) >>> 2) is computed as (hq + 3h) >>> 2, one add shorter.
  // Neither form can leave 8 bits while |hq| <= 128, so no saturation is needed.
  always_ff @(posedge step_3_clk) begin
    if (!pilot_block) begin
      new_i <= old_i;
      new_q <= old_q;
    end else if (bridge) begin
      new_i <= 8'((10'(target_i) + 10'(old_i)) >>> 1);
      new_q <= 8'((10'(target_q) + 10'(old_q)) >>> 1);
    end else begin
      new_i <= 8'((10'(target_i) + 10'(old_i) + 10'($signed({old_i, 1'b0}))) >>> 2);
      new_q <= 8'((10'(target_q) + 10'(old_q) + 10'($signed({old_q, 1'b0}))) >>> 2);
    end
    error_i <= 13'(derotated_i) - 13'($signed({old_i, 3'b000}));
    error_q <= 13'(derotated_q) - 13'($signed({old_q, 3'b000}));
  end

  // Noise term to the TPC generator
  logic [12:0] magnitude_i;
  logic [12:0] magnitude_q;

  assign magnitude_i = error_i[12] ? -error_i : error_i;
  assign magnitude_q = error_q[12] ? -error_q : error_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      noise <= '0;
    end else begin
      noise.valid <= step[4] && ((r_path_valid && pilot_block) || last_pilot);
      noise.last  <= step[4] && last_pilot;
      noise.group <= r_group;
      noise.noise <= r_path_valid ? magnitude_i + magnitude_q : 13'd0;
    end
  end

  // Combiner products, split over two cycles
  logic signed [14:0] product_a_low;
  logic signed [13:0] product_a_high;
  logic signed [14:0] product_b_low;
  logic signed [13:0] product_b_high;
  logic [14:0]        square_i;
  logic [14:0]        square_q;

  always_ff @(posedge step_4_clk) begin
    if (r_path_valid) begin
      product_a_low  <= new_i * $signed({1'b0, r_ot_q[5:0]});
      product_a_high <= new_i * $signed(r_ot_q[11:6]);
      product_b_low  <= new_q * $signed({1'b0, r_ot_i[5:0]});
      product_b_high <= new_q * $signed(r_ot_i[11:6]);
      square_i       <= (r_block[1:0] == 2'd3) ? 15'(new_i * new_i) : 15'd0;
      square_q       <= (r_block[1:0] == 2'd3) ? 15'(new_q * new_q) : 15'd0;
    end else begin
      product_a_low  <= '0;
      product_a_high <= '0;
      product_b_low  <= '0;
      product_b_high <= '0;
      square_i       <= '0;
      square_q       <= '0;
    end
  end

  // Symbol sums of the group
  logic signed [24:0] z_start;
  logic [19:0]        energy_start;
  logic [3:0]         count_start;

  always_ff @(posedge step_3_clk) begin
    z_start      <= r_symbol_start ? 25'sd0 : sum_row[24:0];
    energy_start <= r_symbol_start ? 20'd0 : sum_row[44:25];
    count_start  <= r_symbol_start ? 4'd0 : sum_row[48:45];
  end

  always_ff @(posedge step_5_clk) begin
    z_sum      <= z_start + 25'(product_a_low) + 25'($signed({product_a_high, 6'b0}))
                - 25'(product_b_low) - 25'($signed({product_b_high, 6'b0}));
    energy_sum <= energy_start + 20'(square_i) + 20'(square_q);
    count_sum  <= count_start + 4'(r_path_valid && (r_block[1:0] == 2'd3));
  end

  // Words into the queue
  logic        finger_word;
  logic        symbol_word;
  logic        status_word;
  logic        status_pending;
  logic        overflow;
  logic [15:0] dropped;
  logic [95:0] word;

  assign finger_word = step[5] && r_path_valid;
  assign symbol_word = step[6] && symbol_end;
  assign status_word = status_pending && !finger_word && !symbol_word;

  always_comb begin
    if (finger_word) begin
      word = {2'b00, r_user, r_finger, r_block, r_slot, r_first, new_i, new_q,
              r_ot_i, r_ot_q, r_eml_i, r_eml_q};
    end else if (symbol_word) begin
      word = {2'b01, r_user, r_block[5:2], r_slot, r_first, count_sum, z_sum, energy_sum,
              28'd0};
    end else begin
      word = {2'b10, status.slip, overflow, dropped, status.refused, status.rejected,
              status.bad_packets, block, 18'd0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_pending <= 1'b0;
    end else begin
      status_pending <= (status_pending && !status_word) || status_request;
    end
  end

  // Queue: the output register and a 15-word buffer behind it make 16 words.
  // A word that arrives while all 16 are taken is dropped, even when the head
  // leaves on the same edge.
  logic [95:0] buffer [QUEUE_BUFFER];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [3:0]  buffered;
  logic        push;
  logic        pop;
  logic        full;
  logic        accept;
  logic        head_free;
  logic        to_head;
  logic        to_buffer;
  logic        from_buffer;

  assign push = finger_word || symbol_word || status_word;
  assign pop = est_valid && est_ready;
  assign full = est_valid && (buffered == 4'(QUEUE_BUFFER));
  assign accept = push && !full;
  assign head_free = !est_valid || pop;
  assign from_buffer = head_free && (buffered != 4'd0);
  assign to_head = head_free && (buffered == 4'd0) && accept;
  assign to_buffer = accept && !to_head;

  for (genvar k = 0; k < QUEUE_BUFFER; k++) begin : g_buffer
    logic        entry_clk;
    logic [95:0] entry;

    // The free entry at the write pointer also takes a word that goes
    // straight to the head, so that est_ready, which decides between the
    // two, stays out of the enable of a gate clocked ahead of its flops
    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (accept && (write_pointer == 4'(k))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= word;
    end

    assign buffer[k] = entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_valid     <= 1'b0;
      est_data      <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
      buffered      <= '0;
    end else begin
      if (from_buffer) begin
        est_valid <= 1'b1;
        est_data  <= buffer[read_pointer];
      end else if (to_head) begin
        est_valid <= 1'b1;
        est_data  <= word;
      end else if (pop) begin
        est_valid <= 1'b0;
      end
      if (to_buffer) begin
        write_pointer <= (write_pointer == 4'(QUEUE_BUFFER - 1)) ? 4'd0 : write_pointer + 4'd1;
      end
      if (from_buffer) begin
        read_pointer <= (read_pointer == 4'(QUEUE_BUFFER - 1)) ? 4'd0 : read_pointer + 4'd1;
      end
      buffered <= buffered + 4'(to_buffer) - 4'(from_buffer);
    end
  end

  // Status word transferred or dropped
  // Only status words have bit 95 set. The flag is registered here because
  // ctl_decode sits at the far edge of the die.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_done <= 1'b0;
    end else begin
      status_done <= (pop && est_data[95]) || (status_word && full);
    end
  end

  // Overflow status. A drop on the clearing edge came after the clear, so it counts.
  logic drop;

  assign drop = push && full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow <= 1'b0;
      dropped  <= '0;
    end else begin
      overflow <= (overflow && !status_clear) || drop;
      if (status_clear) begin
        dropped <= 16'(drop);
      end else if (drop && dropped != 16'hffff) begin
        dropped <= dropped + 16'd1;
      end
    end
  end

endmodule
