// Tracklet merge tree

module tkl_merge #(
  parameter int LANES = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   tile_done,
  input  logic [255:0] tile_trk_data,
  input  logic [7:0]   tile_trk_valid,
  output logic         merge_valid,
  output logic [255:0] merge_data,
  output logic [3:0]   merge_count
);

  logic         north_valid;
  logic [127:0] north_data;
  logic [27:0]  north_high;
  logic [3:0]   north_flags;
  logic         south_valid;
  logic [127:0] south_data;
  logic [27:0]  south_high;
  logic [3:0]   south_flags;

  // Sort tiles 0 and 1
  tkl_sort4 #(
    .LANES      (LANES),
    .FIRST_TILE (0)
  ) u_sort_north (
    .clk          (clk),
    .rst_n        (rst_n),
    .tile_done    (tile_done[1:0]),
    .tile_data    (tile_trk_data[127:0]),
    .tile_valid   (tile_trk_valid[3:0]),
    .sorted_valid (north_valid),
    .sorted_data  (north_data),
    .sorted_high  (north_high),
    .sorted_flags (north_flags)
  );

  // Sort tiles 2 and 3
  tkl_sort4 #(
    .LANES      (LANES),
    .FIRST_TILE (2)
  ) u_sort_south (
    .clk          (clk),
    .rst_n        (rst_n),
    .tile_done    (tile_done[3:2]),
    .tile_data    (tile_trk_data[255:128]),
    .tile_valid   (tile_trk_valid[7:4]),
    .sorted_valid (south_valid),
    .sorted_data  (south_data),
    .sorted_high  (south_high),
    .sorted_flags (south_flags)
  );

  // Merge the halves
  tkl_merge_final u_final (
    .clk         (clk),
    .rst_n       (rst_n),
    .north_valid (north_valid),
    .north_data  (north_data),
    .north_high  (north_high),
    .north_flags (north_flags),
    .south_valid (south_valid),
    .south_data  (south_data),
    .south_high  (south_high),
    .south_flags (south_flags),
    .merge_valid (merge_valid),
    .merge_data  (merge_data),
    .merge_count (merge_count)
  );

endmodule
