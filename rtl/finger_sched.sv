// Finger scheduler. Every group has an active and a shadow entry in the two
// halves of the finger table, and an engine fetch swaps them at the slot start
// and is answered from the active half two cycles later. In each period whose
// block is a multiple of four a walk takes the decisions for the users at block
// 36: pass 1 over the groups' own users, then pass 2 over all users in order,
// with each candidate's path row fetched from burst_track before its shadow
// entry is written or the user is refused.
module finger_sched
  import cpc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  period_t                 period,
  input  logic [ENGINES-1:0]      table_request,
  input  logic [ENGINES-1:0][4:0] table_group,
  input  logic [ENGINES-1:0][9:0] table_block,
  input  logic                    path_valid,
  input  logic [63:0]             path_row,
  input  user_detect_t            user_detect,
  input  sched_config_t           sched_config,
  input  logic                    config_valid,
  input  logic                    status_clear,
  output logic                    table_valid,
  output group_row_t              table_row,
  output logic                    table_active,
  output logic                    table_swapped,
  output logic                    path_request,
  output logic [7:0]              path_user,
  output logic                    config_ready,
  output logic [15:0]             refused,
  output logic                    init_done
);

  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int WALK_END = GROUPS + USERS;

  // Every group's fetch for the block is over by this phase
  localparam logic [10:0] WALK_START = 11'd1104;

  // A block in slot is 4 ((k >> 2) - tn mod 10) mod 40 plus k mod 4, so
  // only tn mod 10 of each user is needed
  function automatic logic [3:0] mod10(input logic [7:0] value);
    return 4'(value % 8'd10);
  endfunction

  typedef struct packed {
    logic                  group_pass;
    logic [GROUP_BITS-1:0] group;
    logic [7:0]            user;
    logic [7:0]            tn;
    logic [3:0]            phase;
  } decision_t;

  // Group entries
  logic [GROUPS-1:0] active_valid;
  logic [7:0]        active_user [GROUPS];
  logic [3:0]        active_phase [GROUPS];
  logic [GROUPS-1:0] shadow_pending;
  // Packed, so that synthesis names each pending user's bits as the RTL does
  logic [GROUPS-1:0][7:0] shadow_user;
  logic [3:0]        shadow_phase [GROUPS];
  logic [GROUPS-1:0] select;

  // Engine fetch
  logic       fetch;
  logic [4:0] fetch_group;
  logic [9:0] fetch_block;

  always_comb begin
    fetch = 1'b0;
    fetch_group = '0;
    fetch_block = '0;
    for (int e = 0; e < ENGINES; e++) begin
      fetch = fetch | table_request[e];
      fetch_group = fetch_group | (table_request[e] ? table_group[e] : 5'd0);
      fetch_block = fetch_block | (table_request[e] ? table_block[e] : 10'd0);
    end
  end

  // SRAM ports
  logic        slot0_valid;
  logic        slot0_write;
  logic        slot0_scan;
  logic [7:0]  slot0_address;
  logic [7:0]  slot0_index;
  logic [63:0] slot0_data;
  logic        slot1_valid;
  logic [7:0]  slot1_address;
  group_row_t  shadow_row;
  logic [63:0] read_data0;
  logic [63:0] read_data1;
  logic [63:0] capture0;
  logic [63:0] capture1;

  // An engine fetch reads both halves straight from its request, so that the
  // row is captured one cycle later and answered in the second cycle. Any
  // other access waits in its slot for that cycle.
  sram_1p_256x64 u_table_0 (
    .clk        (clk),
    .enable     (fetch | slot0_valid),
    .write      (!fetch & slot0_write),
    .address    (fetch ? 8'(fetch_group) : slot0_address),
    .write_data (slot0_data),
    .read_data  (read_data0)
  );

  sram_1p_256x64 u_table_1 (
    .clk        (clk),
    .enable     (fetch | slot1_valid),
    .write      (!fetch),
    .address    (fetch ? 8'(fetch_group) : slot1_address),
    .write_data (shadow_row),
    .read_data  (read_data1)
  );

  // Swap at the fetch
  logic                  swap_valid;
  logic [GROUP_BITS-1:0] swap_group;
  logic [9:0]            swap_block;
  logic                  slot_start;
  logic [3:0]            block_phase;
  logic                  shadow_starts;
  logic                  active_ends;
  logic                  answer_select;
  logic [GROUP_BITS-1:0] answer_group;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_valid <= 1'b0;
    end else begin
      swap_valid <= fetch;
    end
  end

  always_ff @(posedge clk) begin
    swap_group <= fetch_group[GROUP_BITS-1:0];
    swap_block <= fetch_block;
  end

  assign slot_start = swap_block[1:0] == 2'd0;
  assign block_phase = mod10(swap_block[9:2]);
  assign shadow_starts = swap_valid && shadow_pending[swap_group] && slot_start && (block_phase == shadow_phase[swap_group]);
  assign active_ends = swap_valid && active_valid[swap_group] && slot_start && (block_phase == active_phase[swap_group]);

  // Answer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_valid <= 1'b0;
      table_active <= 1'b0;
      answer_select <= 1'b0;
      table_swapped <= 1'b0;
    end else begin
      table_valid <= swap_valid;
      table_swapped <= shadow_starts;
      table_active <= shadow_starts || (swap_valid && active_valid[swap_group] && !active_ends);
      answer_select <= select[swap_group] ^ shadow_starts;
    end
  end

  always_ff @(posedge clk) begin
    answer_group <= swap_group;
  end

  assign table_row = answer_select ? group_row_t'(capture1) : group_row_t'(capture0);

  // Walk state
  logic                  walk_busy;
  logic [3:0]            walk_target;
  logic [7:0]            walk_index;
  logic                  walk_wait;
  logic                  walk_start;
  logic [GROUPS-1:0]     group_ending;
  logic [GROUPS-1:0]     group_hit;
  logic [GROUPS-1:0]     group_free;

  // Only a block that is a multiple of four is block 36 of some user, and
  // P = (R - 6) mod 600 is one when R mod 4 = 2. Its users at block 36 have
  // tn mod 10 = (R >> 2) mod 10.
  assign walk_start = !walk_busy && period.ready && (period.phase == WALK_START) && (period.block[1:0] == 2'b10);

  for (genvar g = 0; g < GROUPS; g++) begin : g_status
    assign group_ending[g] = active_phase[g] == walk_target;
    assign group_hit[g] = active_valid[g] && group_ending[g];
    assign group_free[g] = !shadow_pending[g] && (!active_valid[g] || group_ending[g]);
  end

  // Read issue
  logic       index_group_pass;
  logic [7:0] issue_user;
  logic       issue_read;
  logic       walk_more;

  assign index_group_pass = walk_index < 8'(GROUPS);
  assign issue_user = index_group_pass ? active_user[walk_index[GROUP_BITS-1:0]] : walk_index - 8'(GROUPS);
  assign issue_read = !index_group_pass || group_hit[walk_index[GROUP_BITS-1:0]];
  assign walk_more = walk_busy && !walk_wait && (walk_index < 8'(WALK_END));

  // Read pipeline
  logic       fetched_valid;
  logic [7:0] fetched_index;
  logic [7:0] fetched_user;
  logic       eval_valid;
  logic [7:0] eval_index;
  logic [7:0] eval_user;

  // Evaluation of a user row. The row also keeps tn mod 10 at [30:27],
  // written with the configuration, so the walk does no division.
  logic              row_enable;
  logic [7:0]        row_tn;
  logic [7:0]        row_cycle;
  logic [7:0]        row_burst;
  logic [7:0]        row_position;
  logic [7:0]        position_step;
  logic              position_wraps;
  logic [7:0]        position_next;
  logic              pattern;
  logic [3:0]        row_phase;
  logic              eval_group_pass;
  logic [USERS-1:0]  detected;
  logic [GROUPS-1:0] user_match;
  logic              fetched_member;
  logic              eval_member;
  logic              eval_detected;
  logic              detect_seen;
  logic              decided;
  logic              writes;
  logic              candidate;
  logic [63:0]       written_row;
  decision_t         eval_item;

  assign row_enable = capture0[63];
  assign row_tn = capture0[62:55];
  assign row_cycle = capture0[54:47];
  assign row_burst = capture0[46:39];
  assign row_position = capture0[38:31];
  assign position_step = row_position + 8'd1;
  assign position_wraps = position_step == row_cycle;
  assign position_next = position_wraps ? 8'd0 : position_step;
  assign pattern = position_wraps ? (row_burst != 8'd0) : (position_step < row_burst);
  assign row_phase = capture0[30:27];
  assign eval_group_pass = eval_index < 8'(GROUPS);

  // Group membership and flag are looked up a stage early. A pending entry
  // counts as membership, because after a tn change a user's continuation
  // waits in the shadow half past the end of its old slot, and pass 2 must
  // not give the user a second group in that time.
  for (genvar g = 0; g < GROUPS; g++) begin : g_match
    assign user_match[g] = (active_valid[g] && (active_user[g] == fetched_user))
                        || (shadow_pending[g] && (shadow_user[g] == fetched_user));
  end

  assign fetched_member = |user_match;
  assign decided = eval_group_pass || ((row_phase == walk_target) && !eval_member);
  assign writes = decided && row_enable;
  assign candidate = writes && (pattern || (eval_group_pass && eval_detected));
  assign written_row = {capture0[63:39], position_next, capture0[30:27], 27'd0};

  assign eval_item.group_pass = eval_group_pass;
  assign eval_item.group = eval_index[GROUP_BITS-1:0];
  assign eval_item.user = eval_user;
  assign eval_item.tn = row_tn;
  assign eval_item.phase = row_phase;

  // Decider handshake
  logic      item_valid;
  decision_t item;
  logic      work_valid;
  decision_t work;
  logic      decide;
  logic      decider_take;
  logic      item_ok;

  assign decide = work_valid && path_valid;
  assign decider_take = !work_valid || decide;
  assign item_ok = !item_valid || decider_take;

  // Port arbitration on u_table_0: fetch, shadow write, config write, then
  // the walk. A config write empties the walk's pipeline, so that a row read
  // before it is read again and its update never overwrites the new row.
  logic                  slot0_free;
  logic                  slot1_free;
  logic                  shadow_valid;
  logic                  shadow_table;
  logic [GROUP_BITS-1:0] shadow_group;
  logic                  shadow_to0;
  logic                  shadow_taken0;
  logic                  shadow_taken1;
  logic                  aside_valid;
  logic [7:0]            aside_address;
  logic [63:0]           aside_data;
  logic                  aside_taken;
  logic                  config_take;
  logic                  eval_done;
  logic                  flush;
  logic                  walk_write;
  logic                  walk_issue;
  logic                  walk_skip;
  logic                  eval_push;
  logic [7:0]            rewind_index;
  logic [7:0]            clear_row;
  logic                  clear_step;

  assign slot0_free = !slot0_valid || !fetch;
  assign slot1_free = !slot1_valid || !fetch;
  assign clear_step = !init_done && slot0_free;
  assign shadow_to0 = shadow_valid && !shadow_table;
  assign shadow_taken0 = slot0_free && shadow_to0;
  assign shadow_taken1 = slot1_free && shadow_valid && shadow_table;
  assign aside_taken = slot0_free && aside_valid && !shadow_to0;
  assign config_ready = init_done && !shadow_to0 && !aside_valid && (!slot0_valid || slot0_scan);
  assign config_take = config_valid && config_ready;

  // The walk's own write never waits on the fetch: if a fetch holds the slot
  // it is set aside for one cycle, which keeps the fetch request off the
  // evaluation's long paths.
  assign eval_done = eval_valid
                  && (!writes || (!shadow_to0 && !aside_valid))
                  && (!candidate || item_ok)
                  && !(decided && (user_detect.valid || detect_seen))
                  && !config_take;
  assign flush = (eval_valid && !eval_done) || config_take;
  assign walk_write = eval_done && writes;
  assign eval_push = eval_done && candidate;
  assign walk_issue = walk_more && issue_read && slot0_free && !shadow_to0 && !aside_valid && !config_take && !walk_write && !flush;
  assign walk_skip = walk_more && !issue_read && !flush;

  always_comb begin
    if (eval_valid) begin
      rewind_index = eval_index;
    end else if (fetched_valid) begin
      rewind_index = fetched_index;
    end else if (slot0_valid && slot0_scan) begin
      rewind_index = slot0_index;
    end else begin
      rewind_index = walk_index;
    end
  end

  // Slot of u_table_0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot0_valid <= 1'b0;
      slot0_write <= 1'b0;
      slot0_scan <= 1'b0;
      slot0_address <= '0;
      slot0_index <= '0;
      aside_valid <= 1'b0;
    end else begin
      if (clear_step) begin
        slot0_valid <= 1'b1;
        slot0_write <= 1'b1;
        slot0_scan <= 1'b0;
        slot0_address <= clear_row;
      end else if (shadow_taken0) begin
        slot0_valid <= 1'b1;
        slot0_write <= 1'b1;
        slot0_scan <= 1'b0;
        slot0_address <= 8'(shadow_group);
      end else if (aside_taken) begin
        slot0_valid <= 1'b1;
        slot0_write <= 1'b1;
        slot0_scan <= 1'b0;
        slot0_address <= aside_address;
      end else if (config_take) begin
        slot0_valid <= 1'b1;
        slot0_write <= 1'b1;
        slot0_scan <= 1'b0;
        slot0_address <= 8'(USER_ROW_BASE) + sched_config.user;
      end else if (walk_write && slot0_free) begin
        slot0_valid <= 1'b1;
        slot0_write <= 1'b1;
        slot0_scan <= 1'b0;
        slot0_address <= 8'(USER_ROW_BASE) + eval_user;
      end else if (walk_issue) begin
        slot0_valid <= 1'b1;
        slot0_write <= 1'b0;
        slot0_scan <= 1'b1;
        slot0_address <= 8'(USER_ROW_BASE) + issue_user;
        slot0_index <= walk_index;
      end else if (slot0_free || (flush && slot0_scan)) begin
        slot0_valid <= 1'b0;
      end

      if (walk_write && !slot0_free) begin
        aside_valid <= 1'b1;
      end else if (aside_taken) begin
        aside_valid <= 1'b0;
      end
    end
  end

  // The slot's data stays on the free clock, because its load condition ends
  // the evaluation chain and also needs the engines' fetch.
  always_ff @(posedge clk) begin
    if (clear_step) begin
      slot0_data <= '0;
    end else if (shadow_taken0) begin
      slot0_data <= shadow_row;
    end else if (aside_taken) begin
      slot0_data <= aside_data;
    end else if (config_take) begin
      slot0_data <= {sched_config.enable, sched_config.tn, sched_config.cycle, sched_config.burst, sched_config.position, mod10(sched_config.tn), 27'd0};
    end else if (walk_write && slot0_free) begin
      slot0_data <= written_row;
    end
  end

  logic aside_clk;

  clock_gate u_aside_gate (
    .clk       (clk),
    .enable    (walk_write),
    .scan_en   (scan_en),
    .gated_clk (aside_clk)
  );

  always_ff @(posedge aside_clk) begin
    aside_address <= 8'(USER_ROW_BASE) + eval_user;
    aside_data <= written_row;
  end

  // Slot of u_table_1, which only takes writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot1_valid <= 1'b0;
      slot1_address <= '0;
    end else if (clear_step) begin
      slot1_valid <= 1'b1;
      slot1_address <= clear_row;
    end else if (shadow_taken1) begin
      slot1_valid <= 1'b1;
      slot1_address <= 8'(shadow_group);
    end else if (slot1_free) begin
      slot1_valid <= 1'b0;
    end
  end

  // Memory clear after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_row <= '0;
      init_done <= 1'b0;
    end else if (clear_step) begin
      clear_row <= clear_row + 8'd1;
      init_done <= clear_row == 8'd255;
    end
  end

  // Walk
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_busy <= 1'b0;
      walk_target <= '0;
      walk_index <= '0;
      walk_wait <= 1'b0;
      fetched_valid <= 1'b0;
      fetched_index <= '0;
      fetched_user <= '0;
      eval_valid <= 1'b0;
      eval_index <= '0;
      eval_user <= '0;
      eval_member <= 1'b0;
      eval_detected <= 1'b0;
      detect_seen <= 1'b0;
    end else begin
      if (walk_start) begin
        walk_busy <= 1'b1;
        walk_target <= mod10(period.block[9:2]);
        walk_index <= '0;
      end else if (flush) begin
        walk_index <= rewind_index;
      end else if (walk_issue || walk_skip) begin
        walk_index <= walk_index + 8'd1;
      end else if (walk_index == 8'(WALK_END) && !(slot0_valid && slot0_scan) && !fetched_valid && !eval_valid) begin
        walk_busy <= 1'b0;
      end

      // A candidate that finds the decider full waits for it to drain
      walk_wait <= (eval_valid && candidate && !item_ok) || (walk_wait && item_valid && !decider_take);

      fetched_valid <= slot0_valid && slot0_scan && !fetch && !flush;
      fetched_index <= slot0_index;
      fetched_user <= slot0_address - 8'(USER_ROW_BASE);
      eval_valid <= fetched_valid && !flush;
      eval_index <= fetched_index;
      eval_user <= fetched_user;
      eval_member <= fetched_member;
      eval_detected <= detected[fetched_user];
      detect_seen <= user_detect.valid;
    end
  end

  // Read data capture. A row is only looked at in the cycle after its
  // capture, as the fetch answer or by the walk's evaluation, so each
  // capture loads only after a read that one of them will use.
  logic capture0_clk;
  logic capture1_clk;

  clock_gate u_capture0_gate (
    .clk       (clk),
    .enable    (swap_valid || fetched_valid),
    .scan_en   (scan_en),
    .gated_clk (capture0_clk)
  );

  clock_gate u_capture1_gate (
    .clk       (clk),
    .enable    (swap_valid),
    .scan_en   (scan_en),
    .gated_clk (capture1_clk)
  );

  always_ff @(posedge capture0_clk) begin
    capture0 <= read_data0;
  end

  always_ff @(posedge capture1_clk) begin
    capture1 <= read_data1;
  end

  // Detected flags, cleared when the user's decision is taken, and all of
  // them after a realignment that moves the counter into other slots. The
  // move clears every detection of the old count: those of blocks dumped
  // just before it, which are still on their way through the result bus and
  // burst_track, and those that a walk started before it still decides on.
  // So the clear comes at the end of the first period of the new count, once
  // no walk is busy. Until the window is ready again, six periods after the
  // move, no result of the new count reaches burst_track and no walk starts,
  // so no detection of the new count is written before the clear and nothing
  // reads a flag in between but a walk of the old count.
  logic       flag_write;
  logic [7:0] flag_user;
  logic       flag_clk;
  logic       clear_pending;
  logic       clear_all;

  assign clear_all = clear_pending && !walk_busy && (period.phase == 11'(PERIOD_CYCLES - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
    end else if (period.moved) begin
      clear_pending <= 1'b1;
    end else if (clear_all) begin
      clear_pending <= 1'b0;
    end
  end

  assign flag_write = user_detect.valid || (eval_done && decided) || clear_all;
  assign flag_user = user_detect.valid ? user_detect.user : eval_user;

  // A gate in front of reset flops also opens during reset, so that a
  // simulator that sees no reset edge still clears them.
  clock_gate u_flag_gate (
    .clk       (clk),
    .enable    (flag_write || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (flag_clk)
  );

  always_ff @(posedge flag_clk or negedge rst_n) begin
    if (!rst_n) begin
      detected <= '0;
    end else if (clear_all) begin
      detected <= '0;
    end else begin
      detected[flag_user] <= user_detect.valid && user_detect.detected;
    end
  end

  // Decision queue: one waiting item and the one being decided
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      item_valid <= 1'b0;
      work_valid <= 1'b0;
    end else begin
      item_valid <= item_valid ? (!decider_take || eval_push) : (eval_push && !decider_take);
      if (decider_take) begin
        work_valid <= item_valid || eval_push;
      end
    end
  end

  logic item_clk;

  clock_gate u_item_gate (
    .clk       (clk),
    .enable    (eval_push),
    .scan_en   (scan_en),
    .gated_clk (item_clk)
  );

  always_ff @(posedge item_clk) begin
    item <= eval_item;
  end

  always_ff @(posedge clk) begin
    if (decider_take) begin
      work <= item_valid ? item : eval_item;
    end
  end

  assign path_request = work_valid;
  assign path_user = work.user;

  // Decision on the returned path row
  logic                  has_path;
  logic                  any_free;
  logic [GROUP_BITS-1:0] first_free;
  logic [GROUP_BITS-1:0] claim_group;
  logic                  claim;
  logic                  refuse;

  always_comb begin
    first_free = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_free[g]) begin
        first_free = GROUP_BITS'(g);
      end
    end
  end

  assign has_path = |path_row[63:60];
  assign any_free = |group_free;
  assign claim_group = work.group_pass ? work.group : first_free;
  assign claim = decide && has_path && (work.group_pass || any_free);
  assign refuse = decide && has_path && !work.group_pass && !any_free;

  // Shadow write. Decisions come at least four cycles apart and the write
  // leaves within three, so one register is enough. The shadow entry and
  // the active users stay on the free clock: behind a gate, their 254 flops
  // in the east column arrived 0.4 ns after the tree's mean.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_valid <= 1'b0;
      shadow_table <= 1'b0;
      shadow_group <= '0;
      shadow_row <= '0;
    end else if (claim) begin
      shadow_valid <= 1'b1;
      shadow_table <= !select[claim_group];
      shadow_group <= claim_group;
      shadow_row.user <= work.user;
      shadow_row.tn <= work.tn;
      shadow_row.first <= !work.group_pass;
      shadow_row.path_valid <= path_row[63:60];
      shadow_row.spare <= '0;
      shadow_row.delays <= path_row[35:0];
    end else if (shadow_taken0 || shadow_taken1) begin
      shadow_valid <= 1'b0;
    end
  end

  // Phases move at a swap
  logic swap_clk;

  clock_gate u_swap_gate (
    .clk       (clk),
    .enable    (shadow_starts),
    .scan_en   (scan_en),
    .gated_clk (swap_clk)
  );

  // Group registers
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic swapped;
    logic ended;
    logic claimed;

    assign swapped = shadow_starts && (swap_group == GROUP_BITS'(g));
    assign ended = active_ends && !shadow_starts && (swap_group == GROUP_BITS'(g));
    assign claimed = claim && (claim_group == GROUP_BITS'(g));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        select[g] <= 1'b0;
        active_valid[g] <= 1'b0;
        shadow_pending[g] <= 1'b0;
      end else begin
        if (swapped) begin
          select[g] <= !select[g];
          active_valid[g] <= 1'b1;
        end else if (ended) begin
          active_valid[g] <= 1'b0;
        end
        if (claimed) begin
          shadow_pending[g] <= 1'b1;
        end else if (swapped) begin
          shadow_pending[g] <= 1'b0;
        end
      end
    end

    // Read only behind active_valid or shadow_pending. The new active user
    // is taken from the answered row, one cycle after the swap.
    always_ff @(posedge swap_clk) begin
      if (swap_group == GROUP_BITS'(g)) begin
        active_phase[g] <= shadow_phase[g];
      end
    end

    always_ff @(posedge clk) begin
      if (table_swapped && (answer_group == GROUP_BITS'(g))) begin
        active_user[g] <= table_row.user;
      end
      if (claimed) begin
        shadow_user[g] <= work.user;
        shadow_phase[g] <= work.phase;
      end
    end
  end

  // Refusal count, saturating
  logic refused_clk;

  clock_gate u_refused_gate (
    .clk       (clk),
    .enable    (status_clear || (refuse && (refused != 16'hffff)) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (refused_clk)
  );

  always_ff @(posedge refused_clk or negedge rst_n) begin
    if (!rst_n) begin
      refused <= '0;
    end else if (status_clear) begin
      refused <= {15'd0, refuse};
    end else begin
      refused <= refused + 16'd1;
    end
  end

endmodule
