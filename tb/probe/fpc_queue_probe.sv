// ------------------------------------------------------------------------------
// fpc_queue_probe.sv : peak occupancy of each lane queue
// ------------------------------------------------------------------------------
// Bound into ingest for a measurement only. The testbench never reads it, and
// no pass or fail rests on it.
module fpc_queue_probe #(parameter int LANES = 3) (
  input logic                  clk,
  input logic                  rst,
  input logic [LANES-1:0][8:0] occupancy,
  input logic [LANES-1:0]      room_queue
);
  int peak [LANES];
  int without_room [LANES];
  int above_238 [LANES];
  int phase_peak [LANES];
  int idle = 0;
  bit seen = 0;
  initial for (int l = 0; l < LANES; l++) begin peak[l] = 0; without_room[l] = 0; above_238[l] = 0; phase_peak[l] = 0; end
  always @(posedge clk) begin
    if (rst === 1'b0) begin
      for (int l = 0; l < LANES; l++) begin
        if (!$isunknown(occupancy[l]) && int'(occupancy[l]) <= 256) begin
          if (int'(occupancy[l]) > peak[l]) peak[l] = int'(occupancy[l]);
          if (int'(occupancy[l]) > phase_peak[l]) phase_peak[l] = int'(occupancy[l]);
          if (int'(occupancy[l]) > 238) above_238[l]++;
          if (int'(occupancy[l]) > 238 && above_238[l] == 1) $display("probe: lane %0d above 238 at %0.3f ns", l, $realtime);
        end
        if (room_queue[l] === 1'b0 && int'(occupancy[l]) > 0) begin
          without_room[l]++;
          if (without_room[l] == 1) $display("probe: lane %0d without queue room at %0.3f ns", l, $realtime);
        end
      end
      if (occupancy == '0) idle++;
      else begin
        idle = 0;
        seen = 1;
      end
      if (seen && idle == 10) begin
        $write("probe at %0.3f ns, peak since the last idle period:", $realtime);
        for (int l = 0; l < LANES; l++) $write(" %0d", phase_peak[l]);
        $display("");
        for (int l = 0; l < LANES; l++) phase_peak[l] = 0;
        seen = 0;
      end
    end
  end
  final begin
    $write("probe queue peak:");
    for (int l = 0; l < LANES; l++) $write(" lane%0d %0d", l, peak[l]);
    $write(" of 256; cycles above 238:");
    for (int l = 0; l < LANES; l++) $write(" %0d", above_238[l]);
    $write("; cycles without room:");
    for (int l = 0; l < LANES; l++) $write(" %0d", without_room[l]);
    $display("");
  end
endmodule

bind fpc_ingest fpc_queue_probe #(.LANES(LANES)) u_queue_probe (
  .clk(clk), .rst(rst), .occupancy(occupancy), .room_queue(room_queue)
);
