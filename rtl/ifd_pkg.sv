`ifndef IFD_LANES
`define IFD_LANES 3
`endif

package ifd_pkg;

  // lane count, accepted 3 to 5
  parameter int LANES = `IFD_LANES;

  // operand modes of the lanes
  parameter logic [1:0] MODE_LAG   = 2'd0;
  parameter logic [1:0] MODE_COV   = 2'd1;
  parameter logic [1:0] MODE_EIGEN = 2'd2;
  parameter logic [1:0] MODE_CHIP  = 2'd3;

  // holding register parts
  parameter int HOLD_WIDTH = 38;

  // holding chain order, even lanes before odd lanes
  function automatic int chain_lane(input int position, input int lanes);
    int evens;
    evens = (lanes + 1) / 2;
    if (position < evens) begin
      return 2 * position;
    end
    return 2 * (position - evens) + 1;
  endfunction

  function automatic int chain_position(input int lane, input int lanes);
    int evens;
    evens = (lanes + 1) / 2;
    if (lane % 2 == 0) begin
      return lane / 2;
    end
    return evens + lane / 2;
  endfunction

endpackage
