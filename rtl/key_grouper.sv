// ============================================================================
// key_grouper.sv
// Splits a beat into one group of lanes per key
// ============================================================================
module key_grouper (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // Beat from the skid buffer
  input  logic         beat_valid,
  input  logic         beat_config,
  input  logic         beat_timeout,
  input  logic         beat_flush,
  input  logic         beat_half,
  input  logic [6:0]   beat_slot,
  input  logic [15:0]  beat_active,
  input  logic [127:0] beat_key,
  input  logic [319:0] beat_handle,
  output logic         beat_take,

  // Group to the classifier
  output logic         group_valid,
  output logic         group_config,
  output logic         group_timeout,
  output logic         group_flush,
  output logic [7:0]   group_key,
  output logic [15:0]  group_mask,
  output logic         group_half,
  output logic [6:0]   group_slot,
  output logic [319:0] group_handle,
  input  logic         group_take
);

  localparam int HELD_BITS  = 459;
  localparam int GROUP_BITS = 355;

  logic         held_q;
  logic [15:0]  remaining_q;
  logic         held_side_q;
  logic         group_side_q;
  logic [HELD_BITS-1:0]  held_next;
  logic [HELD_BITS-1:0]  held_now;
  logic [GROUP_BITS-1:0] group_next;
  logic [GROUP_BITS-1:0] group_now;
  logic         held_config_q;
  logic         held_timeout_q;
  logic         held_flush_q;
  logic         held_half_q;
  logic [6:0]   held_slot_q;
  logic [127:0] held_key_q;
  logic [319:0] held_handle_q;

  logic [15:0]  seen;
  logic [15:0]  first;
  logic [7:0]   lead_key;
  logic [15:0]  match;
  logic [15:0]  left;
  logic         emit;
  logic         output_free;
  logic         advance;
  logic         finish;
  logic         group_load;

  // Held beat and group in two banks each
  // The stall chain ends in the admission result of F, late in the cycle.
  // So that it does not drive the enables of some 800 data registers, the
  // held beat and the group each sit in two banks: the bank that does not
  // hold the current beat (group) loads the next one every cycle, and a take
  // (load) only flips the side register that selects the current bank. The
  // bank enables come from the side registers alone.
  assign held_next = {beat_config, beat_timeout, beat_flush, beat_half, beat_slot, beat_key, beat_handle};

  for (genvar e = 0; e < 2; e++) begin : g_held
    logic                 bank_clk;
    logic [HELD_BITS-1:0] bank_q;

    clock_gate bank_gate (
      .clk         (clk),
      .enable      (held_side_q != 1'(e)),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      bank_q <= held_next;
    end
  end

  assign held_now = held_side_q ? g_held[1].bank_q : g_held[0].bank_q;
  assign {held_config_q, held_timeout_q, held_flush_q, held_half_q, held_slot_q, held_key_q, held_handle_q} = held_now;

  // Lowest remaining lane
  assign seen[0] = 1'b0;

  for (genvar i = 1; i < 16; i++) begin : g_seen
    assign seen[i] = |remaining_q[i-1:0];
  end

  assign first = remaining_q & ~seen;

  always_comb begin
    lead_key = 8'd0;
    for (int i = 0; i < 16; i++) begin
      lead_key = lead_key | (held_key_q[8*i +: 8] & {8{first[i]}});
    end
  end

  // Lanes sharing the lead key
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      match[i] = remaining_q[i] & (held_key_q[8*i +: 8] == lead_key);
    end
  end

  assign left = remaining_q & ~match;

  // Step control
  assign emit        = held_q & (held_config_q | (remaining_q != 16'd0));
  assign output_free = ~group_valid | group_take;
  assign advance     = held_q & (~emit | output_free);
  assign finish      = advance & (held_config_q | (left == 16'd0));
  assign beat_take   = beat_valid & (~held_q | finish);
  assign group_load  = emit & output_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      held_q       <= 1'b0;
      remaining_q  <= 16'd0;
      group_valid  <= 1'b0;
      held_side_q  <= 1'b0;
      group_side_q <= 1'b0;
    end else begin
      held_q       <= beat_take | (held_q & ~finish);
      group_valid  <= group_load | (group_valid & ~group_take);
      held_side_q  <= held_side_q ^ beat_take;
      group_side_q <= group_side_q ^ group_load;
      if (beat_take) begin
        remaining_q <= beat_config ? 16'd0 : beat_active;
      end else if (advance) begin
        remaining_q <= left;
      end
    end
  end

  assign group_next = {held_config_q, held_timeout_q, held_flush_q, lead_key, match, held_half_q, held_slot_q, held_handle_q};

  for (genvar e = 0; e < 2; e++) begin : g_group
    logic                  bank_clk;
    logic [GROUP_BITS-1:0] bank_q;

    clock_gate bank_gate (
      .clk         (clk),
      .enable      (group_side_q != 1'(e)),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      bank_q <= group_next;
    end
  end

  assign group_now = group_side_q ? g_group[1].bank_q : g_group[0].bank_q;
  assign {group_config, group_timeout, group_flush, group_key, group_mask, group_half, group_slot, group_handle} = group_now;

endmodule
