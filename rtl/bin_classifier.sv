// ============================================================================
// bin_classifier.sv
// Key to bin match and bin allocation
// ============================================================================
module bin_classifier #(
  parameter  int NUM_BINS  = 32,
  localparam int BIN_WIDTH = $clog2(NUM_BINS),
  localparam int BULK_BITS = 408
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,

  // Group from the grouper
  input  logic                      group_valid,
  input  logic                      group_config,
  input  logic                      group_timeout,
  input  logic                      group_flush,
  input  logic [7:0]                group_key,
  input  logic [15:0]               group_mask,
  input  logic                      group_half,
  input  logic [6:0]                group_slot,
  input  logic [319:0]              group_handle,
  output logic                      group_take,

  // Bin status
  input  logic [NUM_BINS-1:0]       allocatable,
  output logic [NUM_BINS-1:0][7:0]  tags,
  output logic                      miss_stall,
  output logic                      allocate,

  // Group in F
  input  logic                      f_pass,
  output logic                      f_valid,
  output logic                      f_config,
  output logic                      f_timeout,
  output logic                      f_flush,
  output logic [BIN_WIDTH-1:0]      f_bin,
  output logic [NUM_BINS-1:0]       f_bin_onehot,
  output logic [4:0]                f_count,
  output logic [15:0]               f_mask,
  output logic [15:0][3:0]          f_ranks,
  output logic                      f_half,
  output logic [6:0]                f_slot,
  output logic [319:0]              f_handle
);

  logic [NUM_BINS-1:0]       tag_valid_q;
  logic [NUM_BINS-1:0]       hit;
  logic                      hit_any;
  logic [NUM_BINS-1:0]       free_seen;
  logic [NUM_BINS-1:0]       free_first;
  logic                      free_any;
  logic                      classified;
  logic [NUM_BINS-1:0]       bin_onehot;
  logic [BIN_WIDTH-1:0]      bin_index;
  logic [15:0][3:0]          ranks;
  logic [7:0][1:0]           sum2;
  logic [3:0][2:0]           sum4;
  logic [1:0][3:0]           sum8;
  logic [4:0]                count;
  logic                      f_side_q;
  logic [BULK_BITS-1:0]      bulk_next;

  // Tag match
  for (genvar b = 0; b < NUM_BINS; b++) begin : g_match
    assign hit[b] = tag_valid_q[b] & (tags[b] == group_key);
  end

  assign hit_any = |hit;

  // Lowest allocatable bin
  assign free_seen[0] = 1'b0;

  for (genvar b = 1; b < NUM_BINS; b++) begin : g_free_seen
    assign free_seen[b] = |allocatable[b-1:0];
  end

  assign free_first = allocatable & ~free_seen;
  assign free_any   = |allocatable;

  // Stage control
  assign classified = group_config | hit_any | free_any;
  assign group_take = group_valid & classified & (~f_valid | f_pass);
  assign miss_stall = group_valid & ~group_config & ~hit_any & ~free_any;
  assign allocate   = group_take & ~group_config & ~hit_any;
  assign bin_onehot = hit_any ? hit : free_first;

  always_comb begin
    bin_index = '0;
    for (int b = 0; b < NUM_BINS; b++) begin
      bin_index = bin_index | (BIN_WIDTH'(b) & {BIN_WIDTH{bin_onehot[b]}});
    end
  end

  // Tag table
  always_ff @(posedge clk) begin
    if (reset) begin
      tag_valid_q <= '0;
    end else if (allocate) begin
      tag_valid_q <= tag_valid_q | free_first;
    end
  end

  for (genvar b = 0; b < NUM_BINS; b++) begin : g_tag
    always_ff @(posedge clk) begin
      if (allocate & free_first[b]) begin
        tags[b] <= group_key;
      end
    end
  end

  // Lane ranks within the group
  // Ranks are summed from aligned blocks of 8, 4, 2 and 1 lanes so that no
  // lane waits on a ripple through the lanes below it.
  for (genvar k = 0; k < 8; k++) begin : g_sum2
    assign sum2[k] = 2'(group_mask[2*k]) + 2'(group_mask[2*k+1]);
  end

  for (genvar k = 0; k < 4; k++) begin : g_sum4
    assign sum4[k] = 3'(sum2[2*k]) + 3'(sum2[2*k+1]);
  end

  for (genvar k = 0; k < 2; k++) begin : g_sum8
    assign sum8[k] = 4'(sum4[2*k]) + 4'(sum4[2*k+1]);
  end

  assign ranks[0] = 4'd0;

  for (genvar i = 1; i < 16; i++) begin : g_rank
    localparam logic [3:0] LANE = 4'(i);

    assign ranks[i] = (LANE[3] ? sum8[0] : 4'd0)
                    + (LANE[2] ? 4'(sum4[(i >> 3) * 2]) : 4'd0)
                    + (LANE[1] ? 4'(sum2[(i >> 2) * 2]) : 4'd0)
                    + (LANE[0] ? 4'(group_mask[i - 1]) : 4'd0);
  end

  assign count = 5'(sum8[0]) + 5'(sum8[1]);

  // F register
  always_ff @(posedge clk) begin
    if (reset) begin
      f_valid  <= 1'b0;
      f_side_q <= 1'b0;
    end else begin
      f_valid  <= group_take | (f_valid & ~f_pass);
      f_side_q <= f_side_q ^ group_take;
    end
  end

  // Fields that the admission and the bin state read, enabled by the take.
  // Enabled without a clock gate: the enable ends the pipeline's stall
  // chain, and a gate would lose its subtree's insertion delay from it.
  always_ff @(posedge clk) begin
    if (group_take) begin
      f_config     <= group_config;
      f_timeout    <= group_timeout;
      f_flush      <= group_flush;
      f_bin        <= bin_index;
      f_bin_onehot <= bin_onehot & {NUM_BINS{~group_config}};
      f_count      <= count;
    end
  end

  // Lanes, ranks and handles in two banks
  // The take is decided by the admission result late in the cycle. So that
  // it does not drive the enables of some 400 data registers, the bank that
  // does not hold F's group loads the classified group every cycle, and the
  // take only flips f_side_q, which selects the bank that F reads.
  assign bulk_next = {group_mask, ranks, group_half, group_slot, group_handle};

  for (genvar e = 0; e < 2; e++) begin : g_bulk
    logic                 bank_clk;
    logic [BULK_BITS-1:0] bank_q;

    clock_gate bank_gate (
      .clk         (clk),
      .enable      (f_side_q != 1'(e)),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      bank_q <= bulk_next;
    end
  end

  assign {f_mask, f_ranks, f_half, f_slot, f_handle} = f_side_q ? g_bulk[1].bank_q : g_bulk[0].bank_q;

endmodule
