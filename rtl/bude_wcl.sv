// ============================================================================
// bude_wcl.sv
// Wave compaction launcher top level
// ============================================================================
module bude_wcl #(
  parameter int NUM_BINS = 32
) (
  // Clock, reset and test
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scan_clk0,
  input  logic         scan_clk1,
  input  logic         scan_clk2,
  input  logic         scan_clk3,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // Ingress from traversal
  input  logic         ingress_valid,
  input  logic         ingress_config,
  input  logic         ingress_half,
  input  logic [6:0]   ingress_slot,
  input  logic [15:0]  ingress_active,
  input  logic [127:0] ingress_key,
  input  logic [319:0] ingress_handle,
  output logic         ingress_ready,

  // Origin tags to traversal
  output logic         origin_valid,
  output logic [31:0]  origin_mask,
  output logic [383:0] origin_tag,

  // Launch to dispatch
  output logic         launch_valid,
  output logic         launch_half,
  output logic [5:0]   launch_id,
  output logic [7:0]   launch_key,
  output logic [15:0]  launch_active,
  output logic [319:0] launch_handle,

  // Completion from dispatch
  input  logic         completion_valid,
  input  logic [5:0]   completion_id,
  input  logic [31:0]  completion_mask,
  input  logic         completion_last
);

  localparam int BIN_WIDTH = $clog2(NUM_BINS);
  localparam int ROWS      = 128 / NUM_BINS;
  localparam int ROW_WIDTH = $clog2(ROWS);

  logic                     reset;

  // I to G
  logic                     beat_valid;
  logic                     beat_config;
  logic                     beat_timeout;
  logic                     beat_flush;
  logic                     beat_half;
  logic [6:0]               beat_slot;
  logic [15:0]              beat_active;
  logic [127:0]             beat_key;
  logic [319:0]             beat_handle;
  logic                     beat_take;

  // G to T
  logic                     group_valid;
  logic                     group_config;
  logic                     group_timeout;
  logic                     group_flush;
  logic [7:0]               group_key;
  logic [15:0]              group_mask;
  logic                     group_half;
  logic [6:0]               group_slot;
  logic [319:0]             group_handle;
  logic                     group_take;

  // T to F
  logic                     f_valid;
  logic                     f_config;
  logic                     f_timeout;
  logic                     f_flush;
  logic [BIN_WIDTH-1:0]     f_bin;
  logic [NUM_BINS-1:0]      f_bin_onehot;
  logic [4:0]               f_count;
  logic [15:0]              f_mask;
  logic [15:0][3:0]         f_ranks;
  logic                     f_half;
  logic [6:0]               f_slot;
  logic [319:0]             f_handle;
  logic                     f_pass;
  logic [NUM_BINS-1:0][7:0] tags;
  logic                     miss_stall;
  logic                     allocate;

  // F: bin state and scheduler
  logic [NUM_BINS-1:0]      allocatable;
  logic [NUM_BINS-1:0]      pipe_busy;
  logic                     fill_close;
  logic [ROW_WIDTH-1:0]     fill_start;
  logic                     flush_done;
  logic [NUM_BINS-1:0]      close_onehot;
  logic [ROW_WIDTH-1:0]     close_start;
  logic [5:0]               close_count;
  logic [NUM_BINS-1:0]      head_onehot;
  logic [ROW_WIDTH-1:0]     head_start;
  logic [5:0]               head_count;
  logic                     pick_head;
  logic                     pick_fresh;
  logic [NUM_BINS-1:0]      pick_onehot;
  logic [NUM_BINS-1:0]      open_nonempty;
  logic [NUM_BINS-1:0]      pending;
  logic [NUM_BINS-1:0]      due;
  logic                     pick_valid;
  logic [BIN_WIDTH-1:0]     pick_bin;
  logic [ROW_WIDTH-1:0]     pick_start;
  logic [5:0]               pick_count;
  logic [5:0]               pick_id;
  logic [3:0]               x_lane;
  logic [6:0]               x_address0;
  logic [6:0]               x_address1;

  // X and W
  logic [NUM_BINS-1:0]      write_busy;
  logic [7:0]               stage_write_enable;
  logic [7:0][6:0]          stage_write_address;
  logic [7:0][63:0]         stage_write_data;
  logic [BIN_WIDTH-1:0]     odd_read_bin;
  logic [31:0]              odd_read_lane;

  // Launch
  logic                     record_valid;
  logic [BIN_WIDTH-1:0]     record_bin;
  logic [5:0]               record_count;
  logic [5:0]               record_id;
  logic [NUM_BINS-1:0]      read_busy;
  logic                     stage_read_enable;
  logic [6:0]               stage_read_address;
  logic [7:0][63:0]         stage_read_data;
  logic                     map_write_valid;
  logic                     map_write_half;
  logic [5:0]               map_write_id;
  logic [191:0]             map_write_tags;

  // Return
  logic                     id_release_valid;
  logic [5:0]               id_release;
  logic                     map_read_enable;
  logic [5:0]               map_read_address;
  logic [5:0][63:0]         map_read_data;

  // Chains are stitched by the scan insertion step
  assign scan_out = 16'd0;

  reset_sync reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .reset (reset)
  );

  // I: port registers and skid buffer
  ingress_buffer ingress_buffer (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .ingress_valid  (ingress_valid),
    .ingress_config (ingress_config),
    .ingress_half   (ingress_half),
    .ingress_slot   (ingress_slot),
    .ingress_active (ingress_active),
    .ingress_key    (ingress_key),
    .ingress_handle (ingress_handle),
    .ingress_ready  (ingress_ready),
    .beat_valid     (beat_valid),
    .beat_config    (beat_config),
    .beat_timeout   (beat_timeout),
    .beat_flush     (beat_flush),
    .beat_half      (beat_half),
    .beat_slot      (beat_slot),
    .beat_active    (beat_active),
    .beat_key       (beat_key),
    .beat_handle    (beat_handle),
    .beat_take      (beat_take)
  );

  // G: key groups
  key_grouper key_grouper (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_config   (beat_config),
    .beat_timeout  (beat_timeout),
    .beat_flush    (beat_flush),
    .beat_half     (beat_half),
    .beat_slot     (beat_slot),
    .beat_active   (beat_active),
    .beat_key      (beat_key),
    .beat_handle   (beat_handle),
    .beat_take     (beat_take),
    .group_valid   (group_valid),
    .group_config  (group_config),
    .group_timeout (group_timeout),
    .group_flush   (group_flush),
    .group_key     (group_key),
    .group_mask    (group_mask),
    .group_half    (group_half),
    .group_slot    (group_slot),
    .group_handle  (group_handle),
    .group_take    (group_take)
  );

  // T: bin match and allocation
  bin_classifier #(
    .NUM_BINS (NUM_BINS)
  ) bin_classifier (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .group_valid   (group_valid),
    .group_config  (group_config),
    .group_timeout (group_timeout),
    .group_flush   (group_flush),
    .group_key     (group_key),
    .group_mask    (group_mask),
    .group_half    (group_half),
    .group_slot    (group_slot),
    .group_handle  (group_handle),
    .group_take    (group_take),
    .allocatable   (allocatable),
    .tags          (tags),
    .miss_stall    (miss_stall),
    .allocate      (allocate),
    .f_pass        (f_pass),
    .f_valid       (f_valid),
    .f_config      (f_config),
    .f_timeout     (f_timeout),
    .f_flush       (f_flush),
    .f_bin         (f_bin),
    .f_bin_onehot  (f_bin_onehot),
    .f_count       (f_count),
    .f_mask        (f_mask),
    .f_ranks       (f_ranks),
    .f_half        (f_half),
    .f_slot        (f_slot),
    .f_handle      (f_handle)
  );

  // F: fill state, closes and pick
  assign pipe_busy = write_busy | read_busy;

  bin_state #(
    .NUM_BINS (NUM_BINS)
  ) bin_state (
    .clk             (clk),
    .reset           (reset),
    .f_valid         (f_valid),
    .f_config        (f_config),
    .f_timeout       (f_timeout),
    .f_flush         (f_flush),
    .f_timeout_value (f_handle[15:0]),
    .f_bin           (f_bin),
    .f_bin_onehot    (f_bin_onehot),
    .f_count         (f_count),
    .f_pass          (f_pass),
    .fill_close      (fill_close),
    .fill_start      (fill_start),
    .flush_done      (flush_done),
    .close_onehot    (close_onehot),
    .close_start     (close_start),
    .close_count     (close_count),
    .head_onehot     (head_onehot),
    .head_start      (head_start),
    .head_count      (head_count),
    .pick_head       (pick_head),
    .pick_fresh      (pick_fresh),
    .open_nonempty   (open_nonempty),
    .pending         (pending),
    .due             (due),
    .release_valid   (record_valid),
    .release_bin     (record_bin),
    .release_count   (record_count),
    .pipe_busy       (pipe_busy),
    .allocatable     (allocatable),
    .x_lane          (x_lane),
    .x_address0      (x_address0),
    .x_address1      (x_address1)
  );

  bin_scheduler #(
    .NUM_BINS (NUM_BINS)
  ) bin_scheduler (
    .clk              (clk),
    .reset            (reset),
    .f_valid          (f_valid),
    .f_config         (f_config),
    .f_flush          (f_flush),
    .f_bin            (f_bin),
    .f_bin_onehot     (f_bin_onehot),
    .flush_done       (flush_done),
    .open_nonempty    (open_nonempty),
    .pending          (pending),
    .due              (due),
    .miss_stall       (miss_stall),
    .allocate         (allocate),
    .fill_close       (fill_close),
    .fill_start       (fill_start),
    .close_onehot     (close_onehot),
    .close_start      (close_start),
    .close_count      (close_count),
    .head_onehot      (head_onehot),
    .head_start       (head_start),
    .head_count       (head_count),
    .pick_head        (pick_head),
    .pick_fresh       (pick_fresh),
    .pick_valid       (pick_valid),
    .pick_onehot      (pick_onehot),
    .pick_bin         (pick_bin),
    .pick_start       (pick_start),
    .pick_count       (pick_count),
    .pick_id          (pick_id),
    .id_release_valid (id_release_valid),
    .id_release       (id_release)
  );

  // X and W: crossbar and staging write registers
  compaction_crossbar #(
    .NUM_BINS (NUM_BINS)
  ) compaction_crossbar (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .x_load        (f_pass & ~f_config),
    .f_bin         (f_bin),
    .f_bin_onehot  (f_bin_onehot),
    .f_count       (f_count),
    .f_mask        (f_mask),
    .f_ranks       (f_ranks),
    .f_half        (f_half),
    .f_slot        (f_slot),
    .f_handle      (f_handle),
    .f_lane        (x_lane),
    .f_address0    (x_address0),
    .f_address1    (x_address1),
    .write_enable  (stage_write_enable),
    .write_address (stage_write_address),
    .write_data    (stage_write_data),
    .odd_read_bin  (odd_read_bin),
    .odd_read_lane (odd_read_lane),
    .busy          (write_busy)
  );

  // Staging macros, lanes 2m and 2m+1 of a row in macro m
  for (genvar m = 0; m < 8; m++) begin : g_staging
    sram_128x64_1r1w staging (
      .clk           (clk),
      .scan_en       (scan_en),
      .read_enable   (stage_read_enable),
      .read_address  (stage_read_address),
      .read_data     (stage_read_data[m]),
      .write_enable  (stage_write_enable[m]),
      .write_address (stage_write_address[m]),
      .write_data    (stage_write_data[m])
    );
  end

  // Launch
  launch_aligner #(
    .NUM_BINS (NUM_BINS)
  ) launch_aligner (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .pick_valid      (pick_valid),
    .pick_bin        (pick_bin),
    .pick_onehot     (pick_onehot),
    .pick_start      (pick_start),
    .pick_count      (pick_count),
    .pick_id         (pick_id),
    .record_valid    (record_valid),
    .record_bin      (record_bin),
    .record_count    (record_count),
    .record_id       (record_id),
    .read_busy       (read_busy),
    .tags            (tags),
    .odd_read_bin    (odd_read_bin),
    .odd_read_lane   (odd_read_lane),
    .read_enable     (stage_read_enable),
    .read_address    (stage_read_address),
    .read_data       (stage_read_data),
    .launch_valid    (launch_valid),
    .launch_half     (launch_half),
    .launch_id       (launch_id),
    .launch_key      (launch_key),
    .launch_active   (launch_active),
    .launch_handle   (launch_handle),
    .map_write_valid (map_write_valid),
    .map_write_half  (map_write_half),
    .map_write_id    (map_write_id),
    .map_write_tags  (map_write_tags)
  );

  // Return map, one row per launch ID: half 0 tags in macros 0 to 2,
  // half 1 tags in macros 3 to 5
  for (genvar k = 0; k < 6; k++) begin : g_return_map
    localparam logic HALF = k >= 3;

    sram_64x64_1r1w return_map (
      .clk           (clk),
      .scan_en       (scan_en),
      .read_enable   (map_read_enable),
      .read_address  (map_read_address),
      .read_data     (map_read_data[k]),
      .write_enable  (map_write_valid & (map_write_half == HALF)),
      .write_address (map_write_id),
      .write_data    (map_write_tags[64*(k%3) +: 64])
    );
  end

  // Return
  return_unit return_unit (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .completion_valid    (completion_valid),
    .completion_id       (completion_id),
    .completion_mask     (completion_mask),
    .completion_last     (completion_last),
    .launch_record_valid (record_valid),
    .launch_record_id    (record_id),
    .id_release_valid    (id_release_valid),
    .id_release          (id_release),
    .map_read_enable     (map_read_enable),
    .map_read_address    (map_read_address),
    .map_read_data       (map_read_data),
    .origin_valid        (origin_valid),
    .origin_mask         (origin_mask),
    .origin_tag          (origin_tag)
  );

endmodule
