// ============================================================================
// return_unit.sv
// Completion to origin-tag return path
// ============================================================================
module return_unit (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // East port
  input  logic             completion_valid,
  input  logic [5:0]       completion_id,
  input  logic [31:0]      completion_mask,
  input  logic             completion_last,

  // Launch IDs in flight
  input  logic             launch_record_valid,
  input  logic [5:0]       launch_record_id,
  output logic             id_release_valid,
  output logic [5:0]       id_release,

  // Return-map read port
  output logic             map_read_enable,
  output logic [5:0]       map_read_address,
  input  logic [5:0][63:0] map_read_data,

  // West port
  output logic             origin_valid,
  output logic [31:0]      origin_mask,
  output logic [383:0]     origin_tag
);

  // Edge 1: port register
  logic             port_valid_q;
  logic [5:0]       port_id_q;
  logic [31:0]      port_mask_q;
  logic             port_last_q;
  logic [63:0]      in_flight_q;
  logic             accepted;

  // Edge 2: return-map read
  logic             read_valid_q;
  logic [31:0]      read_mask_q;

  // Edge 3: masked read register
  logic [383:0]     map_row;
  logic             masked_valid_q;
  logic [31:0]      masked_mask_q;
  logic [383:0]     masked_tag_q;
  logic [383:0]     masked_tag;
  logic             masked_clk;

  // Edge 4: west port register
  logic             origin_valid_q;
  logic             origin_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid_q <= 1'b0;
    end else begin
      port_valid_q <= completion_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_id_q   <= completion_id;
    port_mask_q <= completion_mask;
    port_last_q <= completion_last;
  end

  // A completion for an ID not in flight is dropped. The last completion
  // clears the ID here, so a repeated last completion is dropped as well.
  // The return map reads the row of every completion on the port register,
  // dropped ones too, and only an accepted read goes on. The read enable
  // feeds the macros' clock gates, which are clocked ahead of the register
  // tree, so it comes straight from a register and not through the in-flight
  // lookup. A dropped completion's ID is free or returning, and is never
  // written in that cycle: the return map writes only IDs in flight.
  assign accepted         = port_valid_q & in_flight_q[port_id_q];
  assign map_read_enable  = port_valid_q;
  assign map_read_address = port_id_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_flight_q <= '0;
    end else begin
      in_flight_q <= (in_flight_q | ({63'd0, launch_record_valid} << launch_record_id))
                   & ~({63'd0, accepted & port_last_q} << port_id_q);
    end
  end

  // ID returns to the pool one edge after its return-map read
  always_ff @(posedge clk) begin
    if (reset) begin
      id_release_valid <= 1'b0;
      read_valid_q     <= 1'b0;
    end else begin
      id_release_valid <= accepted & port_last_q;
      read_valid_q     <= accepted;
    end
  end

  always_ff @(posedge clk) begin
    id_release  <= port_id_q;
    read_mask_q <= port_mask_q;
  end

  // Masked read register beside the return map
  assign map_row = map_read_data;

  for (genvar i = 0; i < 32; i++) begin : g_mask
    assign masked_tag[12*i +: 12] = map_row[12*i +: 12] & {12{read_mask_q[i]}};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      masked_valid_q <= 1'b0;
      origin_valid_q <= 1'b0;
      origin_mask    <= 32'd0;
    end else begin
      masked_valid_q <= read_valid_q;
      origin_valid_q <= masked_valid_q;
      if (masked_valid_q) begin
        origin_mask <= masked_mask_q;
      end
    end
  end

  clock_gate masked_gate (
    .clk         (clk),
    .enable      (read_valid_q),
    .test_enable (scan_en),
    .gated_clk   (masked_clk)
  );

  always_ff @(posedge masked_clk) begin
    masked_mask_q <= read_mask_q;
    masked_tag_q  <= masked_tag;
  end

  // West port register, one cycle across the block
  clock_gate origin_gate (
    .clk         (clk),
    .enable      (masked_valid_q),
    .test_enable (scan_en),
    .gated_clk   (origin_clk)
  );

  always_ff @(posedge origin_clk) begin
    origin_tag <= masked_tag_q;
  end

  assign origin_valid = origin_valid_q & ~reset;

endmodule
