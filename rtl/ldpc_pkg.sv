// LDPC decoder package

`ifndef LDPC_PAIRS
`define LDPC_PAIRS 40
`endif

package ldpc_pkg;

  // sizing
  parameter int PAIRS = `LDPC_PAIRS;

  // code
  localparam int NODES = ldpc_code_pkg::N;
  localparam int DEGREE = ldpc_code_pkg::DEGREE;
  localparam int NODE_WIDTH = 11;

  // schedule
  localparam int TAP_CYCLES = (NODES + PAIRS - 1) / PAIRS;
  localparam int LAST_LANES = NODES - (TAP_CYCLES - 1) * PAIRS;
  localparam int WRITE_STAGE = 5;
  localparam int PASS_CYCLES = TAP_CYCLES + WRITE_STAGE - 1;
  localparam int LOAD_ORIGIN = (TAP_CYCLES - 1) * PAIRS;

  // frame transfer
  localparam int BEAT_LLRS = 32;
  localparam int FRAME_BEATS = (NODES + BEAT_LLRS - 1) / BEAT_LLRS;
  localparam int LAST_BEAT_LLRS = NODES - (FRAME_BEATS - 1) * BEAT_LLRS;

  // value formats
  localparam int VALUE_WIDTH = 4;
  localparam int RELIABILITY_WIDTH = 3;
  localparam int LEVEL_COUNT = 7;
  localparam int LEVEL_WIDTH = 8;
  localparam int WEIGHT_WIDTH = 8;
  localparam int CHECK_SUM_WIDTH = 10;
  localparam int THRESHOLD_WIDTH = 11;
  localparam int CONFIG_THRESHOLD_WIDTH = 10;
  localparam int BF_LIMIT_WIDTH = 8;
  localparam int LIMIT_WIDTH = 6;
  localparam int COUNT_WIDTH = 8;

  // algorithm constants
  localparam int ALPHA = 1;
  localparam int DELTA = 2;
  localparam int BF_ITERATIONS = 4;

  // SBF actions
  localparam logic [1:0] ACTION_STRENGTHEN = 2'd0;
  localparam logic [1:0] ACTION_MAINTAIN = 2'd1;
  localparam logic [1:0] ACTION_WEAK_FLIP = 2'd2;
  localparam logic [1:0] ACTION_STRONG_FLIP = 2'd3;

  // Fold of the rings into two rows. The top row holds positions 729 to
  // 1056 and 0 to 199 from west to east, the bottom row positions 200 to 728
  // from east to west, so stages 0 to 5 are centred on the middle column.
  localparam int FOLD_TOP_WEST = 729;
  localparam int FOLD_TOP_LENGTH = 528;
  localparam int FOLD_COLUMNS = 529;

  // zones, as first columns of the strip quarters
  localparam int ZONE_COUNT = 4;
  localparam int ZONE_0_START = 0;
  localparam int ZONE_1_START = 132;
  localparam int ZONE_2_START = 265;
  localparam int ZONE_3_START = 397;
  localparam int ZONE_END = 529;

  function automatic int bits_for(input int value);
    int bits;
    bits = 1;
    while ((1 << bits) <= value) begin
      bits++;
    end
    return bits;
  endfunction

  function automatic int column_of_position(input int position);
    int offset;
    offset = (position - FOLD_TOP_WEST + NODES) % NODES;
    if (offset < FOLD_TOP_LENGTH) begin
      return offset;
    end
    return NODES - 1 - offset;
  endfunction

  function automatic int row_of_position(input int position);
    int offset;
    offset = (position - FOLD_TOP_WEST + NODES) % NODES;
    return offset < FOLD_TOP_LENGTH ? 0 : 1;
  endfunction

  function automatic int zone_of_position(input int position);
    int column;
    column = column_of_position(position);
    if (column < ZONE_1_START) begin
      return 0;
    end
    if (column < ZONE_2_START) begin
      return 1;
    end
    if (column < ZONE_3_START) begin
      return 2;
    end
    return 3;
  endfunction

  // ring position of a stage entry
  function automatic int stage_position(input int stage, input int lane);
    return (lane - stage * PAIRS + NODES) % NODES;
  endfunction

  // Check-update taps read the variable ring at lane + d, variable-update
  // taps read the check ring at lane - d.
  function automatic int tap_position(input int lane, input int tap, input bit variable_side);
    if (variable_side) begin
      return (lane - ldpc_code_pkg::DIFFSET[tap] + NODES) % NODES;
    end
    return (lane + ldpc_code_pkg::DIFFSET[tap]) % NODES;
  endfunction

  function automatic int zone_tap_count(input int zone, input int lane, input bit variable_side);
    int count;
    count = 0;
    for (int tap = 0; tap < DEGREE; tap++) begin
      if (zone_of_position(tap_position(lane, tap, variable_side)) == zone) begin
        count++;
      end
    end
    return count;
  endfunction

  // position of the index-th tap of a lane that lies in a zone
  function automatic int zone_tap_position(input int zone, input int lane, input bit variable_side, input int index);
    int count;
    count = 0;
    for (int tap = 0; tap < DEGREE; tap++) begin
      if (zone_of_position(tap_position(lane, tap, variable_side)) == zone) begin
        if (count == index) begin
          return tap_position(lane, tap, variable_side);
        end
        count++;
      end
    end
    return 0;
  endfunction

  function automatic int zone_tap_limit(input int zone, input bit variable_side);
    int limit;
    limit = 0;
    for (int lane = 0; lane < PAIRS; lane++) begin
      if (zone_tap_count(zone, lane, variable_side) > limit) begin
        limit = zone_tap_count(zone, lane, variable_side);
      end
    end
    return limit;
  endfunction

  // A zone sum holds the parity and the reliability sum in a check pass and
  // the sum of effective check values, each offset by 8, in a variable pass.
  function automatic int zone_width(input int zone);
    int check_width;
    int variable_width;
    check_width = bits_for(7 * zone_tap_limit(zone, 0)) + 1;
    variable_width = bits_for(16 * zone_tap_limit(zone, 1));
    return check_width > variable_width ? check_width : variable_width;
  endfunction

  function automatic int zone_offset(input int zone);
    int offset;
    offset = 0;
    for (int lower = 0; lower < zone; lower++) begin
      offset += zone_width(lower);
    end
    return offset;
  endfunction

  localparam int ZONE_SUM_BITS = zone_offset(ZONE_COUNT);

endpackage
