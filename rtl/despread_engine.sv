// One despread engine: four groups of eight fingers, one finger-chip a cycle.
// The local phase runs INDEX stagger steps behind the period counter. In each
// group's time the engine fetches the next group's finger-table row and code
// state and fills the code store, while the current group's chips go through
// address, window read, capture, select and accumulate, and each finger is
// dumped to the result register 68 phases after its first chip. Slot and
// symbol starts are taken from the fetch answer and ride on the group's next
// result.
module despread_engine
  import cpc_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  period_t       period,
  input  window_write_t window_write,
  input  logic          table_valid,
  input  group_row_t    table_row,
  input  logic          table_active,
  input  logic          table_swapped,
  input  logic          code_valid,
  input  code_state_t   code_state,
  output logic          table_request,
  output logic [4:0]    table_group,
  output logic [9:0]    table_block,
  output logic          code_request,
  output logic [7:0]    code_user,
  output result_t       result
);

  localparam logic [10:0] OFFSET = 11'(STAGGER * INDEX);
  localparam logic [8:0] START_PHASE = OFFSET[8:0];
  localparam logic [8:0] CODE_PHASE = START_PHASE + 9'(CODE_FETCH_OFFSET);
  localparam logic [10:0] LAST_LOCAL = 11'(PERIOD_CYCLES - 1) - OFFSET;
  localparam logic [9:0] FRAME_LENGTH = 10'(FRAME_BLOCKS);

  // Schedule from the period counter
  logic        group_start;
  logic [1:0]  starting_group;
  logic [1:0]  fetch_group;
  logic [9:0]  block_behind;
  logic [10:0] local_phase;
  logic        jump;

  assign group_start = period.running && period.phase[8:0] == START_PHASE;
  assign starting_group = period.phase[10:9];
  assign fetch_group = starting_group + 2'd1;

  // A realignment moves the phase to 0 from anywhere, and the groups in flight
  // are then dropped because their dump phases never come
  assign jump = period.running && period.phase == '0 && local_phase != LAST_LOCAL;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      local_phase <= '0;
    end else begin
      local_phase <= period.phase - OFFSET;
    end
  end

  // Fetch requests
  assign block_behind = (fetch_group == 2'd0) ? 10'd5 : 10'd6;

  always_comb begin
    if (period.block >= block_behind) begin
      table_block = period.block - block_behind;
    end else begin
      table_block = period.block + FRAME_LENGTH - block_behind;
    end
  end

  assign table_request = group_start;
  assign table_group = {3'(INDEX), fetch_group};
  assign code_request = period.running && period.phase[8:0] == CODE_PHASE;

  logic [1:0] table_pending;
  logic [1:0] code_pending;
  logic       row_take;
  logic       code_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_pending <= '0;
      code_pending <= '0;
    end else begin
      table_pending <= {table_pending[0], table_request};
      code_pending <= {code_pending[0], code_request};
    end
  end

  assign row_take = table_pending[1] & table_valid;
  assign code_take = code_pending[1] & code_valid;

  // Next group's row
  logic        next_clk;
  logic [9:0]  next_block;
  logic [7:0]  next_user;
  logic [7:0]  next_tn;
  logic        next_first;
  logic [3:0]  next_path_valid;
  logic [3:0][8:0] next_delays;
  logic        next_active;
  logic        next_current;

  always_ff @(posedge clk) begin
    if (table_request) begin
      next_block <= table_block;
    end
  end

  clock_gate u_next_gate (
    .clk       (clk),
    .enable    (row_take),
    .scan_en   (scan_en),
    .gated_clk (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_user <= table_row.user;
    next_tn <= table_row.tn;
    next_first <= table_row.first;
    next_path_valid <= table_row.path_valid;
    next_delays <= table_row.delays;
  end

  assign code_user = next_user;

  // User block k, block in slot and slot, a few cycles after the row
  logic [2:0]  prep_step;
  logic [10:0] user_difference;
  logic [9:0]  user_block;
  logic        user_borrow;
  logic [9:0]  remainder;
  logic [9:0]  trial_divisor;
  logic [10:0] trial;
  logic [3:0]  slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prep_step <= '0;
    end else if (row_take) begin
      prep_step <= 3'd1;
    end else if (prep_step != '0) begin
      prep_step <= prep_step + 3'd1;
    end
  end

  assign user_difference = {1'b0, next_block} - {1'b0, next_tn, 2'b00};

  always_comb begin
    case (prep_step)
      3'd3: trial_divisor = 10'd320;
      3'd4: trial_divisor = 10'd160;
      3'd5: trial_divisor = 10'd80;
      default: trial_divisor = 10'd40;
    endcase
  end

  assign trial = {1'b0, remainder} - {1'b0, trial_divisor};

  always_ff @(posedge clk) begin
    case (prep_step)
      3'd1: begin
        user_block <= user_difference[9:0];
        user_borrow <= user_difference[10];
      end
      3'd2: begin
        if (user_borrow) begin
          user_block <= user_block + FRAME_LENGTH;
          remainder <= user_block + FRAME_LENGTH;
        end else begin
          remainder <= user_block;
        end
      end
      3'd3, 3'd4, 3'd5, 3'd6: begin
        slot <= {slot[2:0], ~trial[10]};
        if (!trial[10]) begin
          remainder <= trial[9:0];
        end
      end
      default: begin
      end
    endcase
  end

  // Code state check and generation
  logic state_current;
  logic code_chip_i;
  logic code_chip_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_active <= 1'b0;
      next_current <= 1'b0;
    end else begin
      if (row_take) begin
        next_active <= table_active;
      end
      if (code_take) begin
        next_current <= state_current;
      end
    end
  end

  assign state_current = code_state.block == user_block;

  code_generator u_code_generator (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .start    (code_take & next_active & state_current),
    .x_start  (code_state.x),
    .y_start  (code_state.y),
    .target   (~local_phase[9]),
    .buffer   (local_phase[9]),
    .chip     (local_phase[5:0]),
    .code_i   (code_chip_i),
    .code_q   (code_chip_q)
  );

  // Current group, from its first address to its last read
  logic        current_clk;
  logic [3:0][8:0] current_delays;
  logic [2:0]  current_block_low;
  logic [7:0]  current_user;
  logic [5:0]  current_block_in_slot;
  logic [3:0]  current_slot;
  logic        current_first;
  logic [3:0]  current_path_valid;
  logic        current_producing;
  logic        block_ready;
  logic        window_ready;

  clock_gate u_current_gate (
    .clk       (clk),
    .enable    (group_start),
    .scan_en   (scan_en),
    .gated_clk (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_delays <= next_delays;
    current_block_low <= next_block[2:0];
    current_user <= next_user;
    current_block_in_slot <= remainder[5:0];
    current_slot <= slot;
    current_first <= next_first;
    current_path_valid <= next_path_valid;
  end

  // The window must be ready at the block's first phase, for all four groups
  assign window_ready = (starting_group == 2'd0) ? period.ready : block_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_ready <= 1'b0;
      current_producing <= 1'b0;
    end else begin
      if (group_start && starting_group == 2'd0) begin
        block_ready <= period.ready;
      end
      if (jump) begin
        current_producing <= 1'b0;
      end else if (group_start) begin
        current_producing <= next_active & next_current & window_ready;
      end
    end
  end

  // Group being dumped, switched between its predecessor's last dump and its first
  logic       meta_clk;
  logic       meta_load;
  logic [1:0] meta_group;
  logic [7:0] meta_user;
  logic [5:0] meta_block_in_slot;
  logic [3:0] meta_slot;
  logic       meta_first;
  logic [3:0] meta_path_valid;
  logic       meta_producing;

  assign meta_load = local_phase[8:0] == 9'd64;

  clock_gate u_meta_gate (
    .clk       (clk),
    .enable    (meta_load),
    .scan_en   (scan_en),
    .gated_clk (meta_clk)
  );

  always_ff @(posedge meta_clk) begin
    meta_group <= local_phase[10:9];
    meta_user <= current_user;
    meta_block_in_slot <= current_block_in_slot;
    meta_slot <= current_slot;
    meta_first <= current_first;
    meta_path_valid <= current_path_valid;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_producing <= 1'b0;
    end else if (jump) begin
      meta_producing <= 1'b0;
    end else if (meta_load) begin
      meta_producing <= current_producing;
    end
  end

  // Restart flags per group. A slot starts where the fetch swaps the shadow
  // entry in, and a symbol at every block with b mod 4 = 0. The answer sets
  // them even when the block will give no results, and they wait for the
  // group's next finger-0 dump, which carries them to the sums and clears
  // them. The group and block travel with the request, because a realignment
  // can start the next fetch before the answer of the last one is back.
  // A realignment that moves the counter also restarts the slot sums of
  // every group, at the group's first answer after the move. The window
  // refill keeps that answer's block from giving results, and the group's
  // dumps from before the move are all out by then.
  logic [1:0][1:0] request_group;
  logic [1:0]      request_symbol;
  logic            first_dump;
  logic [3:0]      slot_restart;
  logic [3:0]      symbol_restart;
  logic [3:0]      moved_pending;

  always_ff @(posedge clk) begin
    request_group <= {request_group[0], fetch_group};
    request_symbol <= {request_symbol[0], table_block[1:0] == 2'd0};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_restart <= '0;
      symbol_restart <= '0;
      moved_pending <= '0;
    end else begin
      for (int g = 0; g < GROUPS_PER_ENGINE; g++) begin
        if (first_dump && meta_group == 2'(g)) begin
          slot_restart[g] <= 1'b0;
          symbol_restart[g] <= 1'b0;
        end
        if (row_take && request_group[1] == 2'(g)) begin
          moved_pending[g] <= 1'b0;
        end
        if (period.moved) begin
          moved_pending[g] <= 1'b1;
        end
        if (row_take && table_active && request_group[1] == 2'(g)) begin
          if (table_swapped || moved_pending[g]) begin
            slot_restart[g] <= 1'b1;
          end
          if (request_symbol[1]) begin
            symbol_restart[g] <= 1'b1;
          end
        end
      end
    end
  end

  // Window write stage
  logic        write_clk;
  logic        write_valid;
  logic [8:0]  write_address;
  logic [31:0] write_data;

  clock_gate u_write_gate (
    .clk       (clk),
    .enable    (window_write.valid),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address <= window_write.address;
    write_data <= window_write.data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= window_write.valid;
    end
  end

  // Datapath, clocked while a group is read or dumped
  logic datapath_clk;

  clock_gate u_datapath_gate (
    .clk       (clk),
    .enable    (current_producing | meta_producing),
    .scan_en   (scan_en),
    .gated_clk (datapath_clk)
  );

  // Address stage
  logic [8:0]  path_delay;
  logic [8:0]  read_address;
  logic        read_enable;
  logic [1:0]  control_address;
  logic [1:0]  code_address;

  assign path_delay = current_delays[local_phase[8:7]];

  always_ff @(posedge datapath_clk) begin
    read_address <= {current_block_low, local_phase[5:0]} + {1'b0, path_delay[8:1]};
    control_address <= {path_delay[0], local_phase[6]};
    code_address <= {code_chip_i, code_chip_q};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= current_producing;
    end
  end

  // Window RAM
  logic [31:0] read_data;

  sram_2p_512x32 u_window_ram (
    .clk           (clk),
    .write_enable  (write_valid),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // Read and capture stages
  logic [1:0]  control_read;
  logic [1:0]  control_capture;
  logic [1:0]  code_read;
  logic [1:0]  code_capture;
  logic [1:0]  code_previous;
  logic [31:0] capture;

  always_ff @(posedge datapath_clk) begin
    control_read <= control_address;
    control_capture <= control_read;
    code_read <= code_address;
    code_capture <= code_read;
    code_previous <= code_capture;
    capture <= read_data;
  end

  // Select stage
  logic        parity;
  logic        antenna;
  logic        tap_valid;
  logic [15:0] on_half;
  logic [15:0] tap_half;
  logic [7:0]  on_sample;
  logic [7:0]  tap_sample;
  logic [7:0]  previous_tap;
  logic [1:0]  tap_code;
  logic [4:0]  delta_i;
  logic [4:0]  delta_q;
  logic [5:0]  on_sum;
  logic [5:0]  on_difference;
  logic [6:0]  tap_sum;
  logic [6:0]  tap_difference;
  logic        on_cross;
  logic        tap_cross;
  logic [5:0]  on_i_select;
  logic [5:0]  on_q_select;
  logic [6:0]  tap_i_select;
  logic [6:0]  tap_q_select;
  logic        on_i_negate;
  logic        on_q_negate;
  logic        tap_i_negate;
  logic        tap_q_negate;

  assign parity = control_capture[1];
  assign antenna = control_capture[0];

  // Word 0 has no previous word, so its early-minus-late term is left out
  assign tap_valid = local_phase[5:0] != 6'd3;

  assign on_half = parity ? capture[31:16] : capture[15:0];
  assign tap_half = parity ? capture[15:0] : capture[31:16];
  assign on_sample = antenna ? on_half[15:8] : on_half[7:0];
  assign tap_sample = antenna ? tap_half[15:8] : tap_half[7:0];

  // Odd delays take the late tap from the word after the chip, so one chip behind
  assign tap_code = parity ? code_previous : code_capture;

  assign delta_i = {previous_tap[3], previous_tap[3:0]} - {tap_sample[3], tap_sample[3:0]};
  assign delta_q = {previous_tap[7], previous_tap[7:4]} - {tap_sample[7], tap_sample[7:4]};

  assign on_sum = {{2{on_sample[3]}}, on_sample[3:0]} + {{2{on_sample[7]}}, on_sample[7:4]};
  assign on_difference = {{2{on_sample[3]}}, on_sample[3:0]} - {{2{on_sample[7]}}, on_sample[7:4]};
  assign tap_sum = {{2{delta_i[4]}}, delta_i} + {{2{delta_q[4]}}, delta_q};
  assign tap_difference = {{2{delta_i[4]}}, delta_i} - {{2{delta_q[4]}}, delta_q};

  // Code bit 1 means -1, so each operand is +-(I + Q) or +-(I - Q)
  assign on_cross = code_capture[1] ^ code_capture[0];
  assign tap_cross = tap_code[1] ^ tap_code[0];
  assign on_i_select = on_cross ? on_difference : on_sum;
  assign on_q_select = on_cross ? on_sum : on_difference;
  assign tap_i_select = tap_cross ? tap_difference : tap_sum;
  assign tap_q_select = tap_cross ? tap_sum : tap_difference;
  assign on_i_negate = code_capture[1];
  assign on_q_negate = ~code_capture[0];
  assign tap_i_negate = tap_code[1] & tap_valid;
  assign tap_q_negate = ~tap_code[0] & tap_valid;

  // Negation is the inverse here plus a carry into the accumulator
  logic [5:0] on_i_operand;
  logic [5:0] on_q_operand;
  logic [6:0] tap_i_operand;
  logic [6:0] tap_q_operand;
  logic       on_i_carry;
  logic       on_q_carry;
  logic       tap_i_carry;
  logic       tap_q_carry;

  always_ff @(posedge datapath_clk) begin
    previous_tap <= tap_sample;
    on_i_operand <= on_i_select ^ {6{on_i_negate}};
    on_q_operand <= on_q_select ^ {6{on_q_negate}};
    tap_i_operand <= (tap_i_select & {7{tap_valid}}) ^ {7{tap_i_negate}};
    tap_q_operand <= (tap_q_select & {7{tap_valid}}) ^ {7{tap_q_negate}};
    on_i_carry <= on_i_negate;
    on_q_carry <= on_q_negate;
    tap_i_carry <= tap_i_negate;
    tap_q_carry <= tap_q_negate;
  end

  // Accumulate stage
  logic        first_chip;
  logic        last_chip;
  logic [14:0] on_i_total;
  logic [14:0] on_q_total;
  logic [14:0] tap_i_total;
  logic [14:0] tap_q_total;
  logic [14:0] on_i_sum;
  logic [14:0] on_q_sum;
  logic [14:0] tap_i_sum;
  logic [14:0] tap_q_sum;

  assign first_chip = local_phase[5:0] == 6'd4;
  assign last_chip = local_phase[5:0] == 6'd3;

  assign on_i_sum = (first_chip ? 15'd0 : on_i_total) + {{9{on_i_operand[5]}}, on_i_operand} + 15'(on_i_carry);
  assign on_q_sum = (first_chip ? 15'd0 : on_q_total) + {{9{on_q_operand[5]}}, on_q_operand} + 15'(on_q_carry);
  assign tap_i_sum = (first_chip ? 15'd0 : tap_i_total) + {{8{tap_i_operand[6]}}, tap_i_operand} + 15'(tap_i_carry);
  assign tap_q_sum = (first_chip ? 15'd0 : tap_q_total) + {{8{tap_q_operand[6]}}, tap_q_operand} + 15'(tap_q_carry);

  always_ff @(posedge datapath_clk) begin
    on_i_total <= on_i_sum;
    on_q_total <= on_q_sum;
    tap_i_total <= tap_i_sum;
    tap_q_total <= tap_q_sum;
  end

  // Dump, at the edge that ends phase 512g + 64f + 68
  logic    dump;
  logic    result_clk;
  logic [2:0] dump_finger;
  result_t dump_result;

  assign dump = last_chip & meta_producing & ~jump;
  assign dump_finger = local_phase[8:6] - 3'd1;
  assign first_dump = dump && dump_finger == 3'd0;

  always_comb begin
    dump_result.valid = 1'b1;
    dump_result.group = {3'(INDEX), meta_group};
    dump_result.finger = dump_finger;
    dump_result.user = meta_user;
    dump_result.block_in_slot = meta_block_in_slot;
    dump_result.slot = meta_slot;
    dump_result.first = meta_first;
    dump_result.slot_restart = first_dump && slot_restart[meta_group];
    dump_result.symbol_restart = first_dump && symbol_restart[meta_group];
    dump_result.path_valid = meta_path_valid[dump_finger[2:1]];
    dump_result.ot_i = on_i_sum;
    dump_result.ot_q = on_q_sum;
    dump_result.eml_i = tap_i_sum;
    dump_result.eml_q = tap_q_sum;
  end

  // Cleared after its cycle, because the engines' results are merged by OR.
  // The gate also opens during reset, so a register that starts with its gate
  // shut is still cleared by a simulator that sees no reset edge.
  clock_gate u_result_gate (
    .clk       (clk),
    .enable    (dump | result.valid | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
    end else if (dump) begin
      result <= dump_result;
    end else begin
      result <= '0;
    end
  end

endmodule
