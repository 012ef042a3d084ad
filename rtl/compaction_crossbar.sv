// ============================================================================
// compaction_crossbar.sv
// Packs a group's lanes into staging words
// ============================================================================
module compaction_crossbar #(
  parameter  int NUM_BINS  = 32,
  localparam int BIN_WIDTH = $clog2(NUM_BINS)
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,

  // Group passing F
  input  logic                      x_load,
  input  logic [BIN_WIDTH-1:0]      f_bin,
  input  logic [NUM_BINS-1:0]       f_bin_onehot,
  input  logic [4:0]                f_count,
  input  logic [15:0]               f_mask,
  input  logic [15:0][3:0]          f_ranks,
  input  logic                      f_half,
  input  logic [6:0]                f_slot,
  input  logic [319:0]              f_handle,
  input  logic [3:0]                f_lane,
  input  logic [6:0]                f_address0,
  input  logic [6:0]                f_address1,

  // Staging write ports
  output logic [7:0]                write_enable,
  output logic [7:0][6:0]           write_address,
  output logic [7:0][63:0]          write_data,

  // Odd lane for the launch record
  input  logic [BIN_WIDTH-1:0]      odd_read_bin,
  output logic [31:0]               odd_read_lane,

  // Bins with a group in X or W
  output logic [NUM_BINS-1:0]       busy
);

  // X register
  logic                             x_valid_q;
  logic [BIN_WIDTH-1:0]             x_bin_q;
  logic [4:0]                       x_count_q;
  logic [15:0]                      x_mask_q;
  logic [15:0][3:0]                 x_ranks_q;
  logic                             x_half_q;
  logic [6:0]                       x_slot_q;
  logic [319:0]                     x_handle_q;
  logic [3:0]                       x_lane_q;
  logic [6:0]                       x_address0_q;
  logic [6:0]                       x_address1_q;

  // Lane placement
  logic [15:0][31:0]                lane_data;
  logic [15:0][31:0]                slot_data;
  logic [3:0]                       last_rank;
  logic                             odd_write;
  logic [31:0]                      odd_data;
  logic [31:0]                      odd_partner;

  // Odd-lane registers
  logic [NUM_BINS-1:0][31:0]        odd_lane_q;

  // W registers
  logic [NUM_BINS-1:0]              x_busy_q;
  logic [NUM_BINS-1:0]              w_busy_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      x_valid_q <= 1'b0;
      x_busy_q  <= '0;
      w_busy_q  <= '0;
    end else begin
      x_valid_q <= x_load;
      x_busy_q  <= f_bin_onehot & {NUM_BINS{x_load}};
      w_busy_q  <= x_busy_q;
    end
  end

  // The data registers load in every cycle: every use of them is qualified
  // by x_valid_q, so the admission result that decides x_load, late in the
  // cycle, does not drive their enables.
  always_ff @(posedge clk) begin
    x_bin_q      <= f_bin;
    x_count_q    <= f_count;
    x_mask_q     <= f_mask;
    x_ranks_q    <= f_ranks;
    x_half_q     <= f_half;
    x_slot_q     <= f_slot;
    x_handle_q   <= f_handle;
    x_lane_q     <= f_lane;
    x_address0_q <= f_address0;
    x_address1_q <= f_address1;
  end

  // Staging lane: origin tag over handle
  for (genvar i = 0; i < 16; i++) begin : g_lane
    assign lane_data[i] = {x_slot_q, x_half_q, 4'(i), x_handle_q[20*i +: 20]};
  end

  // Ring slot s takes the lane of rank (s - start) mod 16
  for (genvar s = 0; s < 16; s++) begin : g_slot
    logic [3:0]  rank;
    logic [31:0] data;

    assign rank         = 4'(s) - x_lane_q;
    assign slot_data[s] = data;

    always_comb begin
      data = 32'd0;
      for (int i = 0; i < 16; i++) begin
        data = data | (lane_data[i] & {32{x_mask_q[i] & (x_ranks_q[i] == rank)}});
      end
    end
  end

  // A last lane at an even ring position has no partner yet and goes to the
  // bin's odd-lane register instead of the macro.
  assign last_rank   = 4'(x_count_q - 5'd1);
  assign odd_write   = x_valid_q & (x_lane_q[0] ^ x_count_q[0]);
  assign odd_partner = odd_lane_q[x_bin_q];

  always_comb begin
    odd_data = 32'd0;
    for (int i = 0; i < 16; i++) begin
      odd_data = odd_data | (lane_data[i] & {32{x_mask_q[i] & (x_ranks_q[i] == last_rank)}});
    end
  end

  for (genvar b = 0; b < NUM_BINS; b++) begin : g_odd
    logic        odd_clk;
    logic [31:0] lane_q;

    clock_gate odd_gate (
      .clk         (clk),
      .enable      (odd_write & (x_bin_q == BIN_WIDTH'(b))),
      .test_enable (scan_en),
      .gated_clk   (odd_clk)
    );

    always_ff @(posedge odd_clk) begin
      lane_q <= odd_data;
    end

    assign odd_lane_q[b] = lane_q;
  end

  assign odd_read_lane = odd_lane_q[odd_read_bin];

  // Macro words
  for (genvar m = 0; m < 8; m++) begin : g_macro
    logic        merge;
    logic        later_row;
    logic        enable;
    logic [6:0]  address;
    logic [63:0] data;
    logic [3:0]  high_rank;
    logic        word_clk;
    logic [6:0]  address_q;
    logic [63:0] data_q;

    // When the group starts at an odd position, the word below it is
    // completed with the lane waiting in the odd-lane register.
    assign merge     = x_lane_q[0] & (x_lane_q[3:1] == 3'(m));

    // Words wholly before the start position belong to the next row
    if (m == 7) begin : g_last
      assign later_row = 1'b0;
    end else begin : g_inner
      assign later_row = x_lane_q > 4'(2*m + 1);
    end

    assign high_rank = 4'(2*m + 1) - x_lane_q;
    assign enable    = x_valid_q & (5'(high_rank) < x_count_q);
    assign address   = later_row ? x_address1_q : x_address0_q;
    assign data      = {slot_data[2*m+1], merge ? odd_partner : slot_data[2*m]};

    always_ff @(posedge clk) begin
      if (reset) begin
        write_enable[m] <= 1'b0;
      end else begin
        write_enable[m] <= enable;
      end
    end

    clock_gate word_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      address_q <= address;
      data_q    <= data;
    end

    assign write_address[m] = address_q;
    assign write_data[m]    = data_q;
  end

  // Bins with a group still to land
  assign busy = x_busy_q | w_busy_q;

endmodule
