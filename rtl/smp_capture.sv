// Radio-side pairing of half-chip samples into chip words for the toggle crossing
module smp_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic        smp_sync,
  input  logic [15:0] smp_data,
  output logic        toggle,
  output logic [32:0] held_word
);

  logic        synced;
  logic        half_full;
  logic        even_marked;
  logic [15:0] even_sample;

  logic start_pair;
  logic complete_pair;

  assign start_pair = smp_valid & (smp_sync | (synced & ~half_full));
  assign complete_pair = smp_valid & ~smp_sync & synced & half_full;

  // Pairing state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synced <= 1'b0;
      half_full <= 1'b0;
      even_marked <= 1'b0;
    end else if (start_pair) begin
      synced <= 1'b1;
      half_full <= 1'b1;
      even_marked <= smp_sync;
    end else if (complete_pair) begin
      half_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_pair) begin
      even_sample <= smp_data;
    end
  end

  // Held word and toggle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle <= 1'b0;
    end else if (complete_pair) begin
      toggle <= ~toggle;
    end
  end

  // Left out of the reset, so a word completed just before a radio reset is
  // still intact when the core takes it
  always_ff @(posedge clk) begin
    if (complete_pair) begin
      held_word <= {even_marked, smp_data, even_sample};
    end
  end

endmodule
