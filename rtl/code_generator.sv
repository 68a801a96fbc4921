// Long scrambling code of one group, 64 chips into a double-buffered store.
// A start loads the user's two 25-bit shift registers, which then step once a
// cycle and shift cI and cQ of each chip into the buffer named by target. The
// engine reads the other buffer for the group in progress, one chip a cycle.
module code_generator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [24:0] x_start,
  input  logic [24:0] y_start,
  input  logic        target,
  input  logic        buffer,
  input  logic [5:0]  chip,
  output logic        code_i,
  output logic        code_q
);

  logic       busy;
  logic [5:0] step;
  logic       fill_buffer;

  // Sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
      fill_buffer <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      step <= '0;
      fill_buffer <= target;
    end else if (busy) begin
      step <= step + 6'd1;
      if (step == 6'd63) begin
        busy <= 1'b0;
      end
    end
  end

  // Shift registers
  logic        shift_clk;
  logic [24:0] x;
  logic [24:0] y;
  logic        c1;
  logic        c2;
  logic        c2_even;
  logic        chip_i;
  logic        chip_q;

  clock_gate u_shift_gate (
    .clk       (clk),
    .enable    (start | busy),
    .scan_en   (scan_en),
    .gated_clk (shift_clk)
  );

  assign c1 = x[0] ^ y[0];
  assign c2 = x[4] ^ x[7] ^ x[18] ^ y[4] ^ y[6] ^ y[17];

  always_ff @(posedge shift_clk) begin
    if (start) begin
      x <= x_start;
      y <= y_start;
    end else begin
      x <= {x[0] ^ x[3], x[24:1]};
      y <= {y[0] ^ y[1] ^ y[2] ^ y[3], y[24:1]};
      if (!step[0]) begin
        c2_even <= c2;
      end
    end
  end

  // Odd chips take c2 of the even chip before them
  assign chip_i = c1;
  assign chip_q = step[0] ? c1 ^ c2_even ^ 1'b1 : c1 ^ c2;

  // Store, chip n at bit n once full
  logic        store_0_clk;
  logic        store_1_clk;
  logic [63:0] store_0_i;
  logic [63:0] store_0_q;
  logic [63:0] store_1_i;
  logic [63:0] store_1_q;

  clock_gate u_store_0_gate (
    .clk       (clk),
    .enable    (busy & ~fill_buffer),
    .scan_en   (scan_en),
    .gated_clk (store_0_clk)
  );

  clock_gate u_store_1_gate (
    .clk       (clk),
    .enable    (busy & fill_buffer),
    .scan_en   (scan_en),
    .gated_clk (store_1_clk)
  );

  always_ff @(posedge store_0_clk) begin
    store_0_i <= {chip_i, store_0_i[63:1]};
    store_0_q <= {chip_q, store_0_q[63:1]};
  end

  always_ff @(posedge store_1_clk) begin
    store_1_i <= {chip_i, store_1_i[63:1]};
    store_1_q <= {chip_q, store_1_q[63:1]};
  end

  // Lookup
  assign code_i = buffer ? store_1_i[chip] : store_0_i[chip];
  assign code_q = buffer ? store_1_q[chip] : store_0_q[chip];

endmodule
