// Frame and pass sequencer

module ldpc_sequencer
  import ldpc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // frame source
  input  logic src_frame_ready,
  output logic src_start,
  output logic src_restore,
  input  logic load_shift,
  input  logic load_last_block,
  output logic load_abort,

  // output buffer
  input  logic ob_slot_free,
  output logic ob_reserve,
  output logic hd_valid,
  output logic hd_first,
  output logic [NODE_WIDTH-1:0] hd_node,
  output logic [PAIRS-1:0] hd_mask,
  output logic ob_commit,
  output logic ob_fail,
  output logic [COUNT_WIDTH-1:0] ob_iterations,
  output logic [COUNT_WIDTH-1:0] ob_passes,

  // configuration
  input  logic cfg_hold,
  input  logic [LIMIT_WIDTH-1:0] cfg_limit,
  input  logic [LIMIT_WIDTH-1:0] cfg_bf_threshold,
  input  logic [LEVEL_COUNT*LEVEL_WIDTH-1:0] cfg_levels,
  output logic config_load,
  output logic [LEVEL_COUNT-1:0][LEVEL_WIDTH-1:0] levels,
  output logic signed [BF_LIMIT_WIDTH-1:0] bf_limit,

  // halt and status
  input  logic halt_req,
  output logic halted,
  output logic busy,
  output logic [COUNT_WIDTH-1:0] max_pass_cycles,

  // datapath control
  output logic ring_shift,
  output logic tap_valid,
  output logic pass_variable,
  output logic pass_soft,
  output logic check_enable,
  output logic check_write,
  output logic variable_enable,
  output logic [PAIRS-1:0] variable_write,
  output logic adapt_valid,
  output logic adapt_first,
  output logic adapt_last,
  input  logic [PAIRS-1:0] unsatisfied
);

  localparam int TAP_BITS = bits_for(TAP_CYCLES - 1);
  localparam logic [PAIRS-1:0] LAST_MASK = {PAIRS{1'b1}} >> (PAIRS - LAST_LANES);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_LOAD,
    STATE_WAIT_SLOT,
    STATE_DECODE,
    STATE_HALTED
  } state_t;

  state_t state;
  state_t state_next;

  // frame state
  logic reserved;
  logic restored;
  logic continue_frame;
  logic [COUNT_WIDTH-1:0] iterations;
  logic [COUNT_WIDTH-1:0] passes;
  logic [LIMIT_WIDTH-1:0] limit;
  logic syndrome;

  // pass pipeline, one flag set per pipeline cycle
  logic [TAP_BITS-1:0] tap_index;
  logic tap_first;
  logic tap_last;
  logic merge_valid;
  logic merge_first;
  logic merge_last;
  logic compare_valid;
  logic compare_first;
  logic compare_last;
  logic format_valid;
  logic format_first;
  logic format_last;
  logic write_valid;
  logic write_last;
  logic [NODE_WIDTH-1:0] origin;
  logic [COUNT_WIDTH-1:0] pass_elapsed;
  logic hd_fresh;

  // decisions
  logic load_done;
  logic reserve_now;
  logic begin_frame;
  logic decide;
  logic window_unsatisfied;
  logic syndrome_clear;
  logic finish;
  logic restore;
  logic start_pass;
  logic start_variable;
  logic tap_valid_next;
  logic [TAP_BITS-1:0] tap_index_next;
  logic tap_last_next;
  logic pass_variable_next;
  logic [NODE_WIDTH-1:0] origin_next;

  assign load_done = state == STATE_LOAD && load_shift && load_last_block;
  assign reserve_now = (state == STATE_LOAD || state == STATE_WAIT_SLOT) && !reserved && ob_slot_free;

  // syndrome of the window in its compare cycle
  assign window_unsatisfied = |unsatisfied;
  assign decide = state == STATE_DECODE && compare_valid && compare_last && !pass_variable;
  assign syndrome_clear = !(window_unsatisfied || (!compare_first && syndrome));
  assign finish = decide && (syndrome_clear || iterations >= COUNT_WIDTH'(limit));
  assign restore = decide && !finish && iterations == COUNT_WIDTH'(BF_ITERATIONS) && !restored;

  // frame sequence
  always_comb begin
    state_next = state;
    begin_frame = 1'b0;
    if (halt_req) begin
      state_next = STATE_HALTED;
    end else begin
      case (state)
        STATE_IDLE: begin
          begin_frame = src_frame_ready && !cfg_hold;
        end
        STATE_LOAD: begin
          if (load_done) begin
            state_next = reserved ? STATE_DECODE : STATE_WAIT_SLOT;
          end
        end
        STATE_WAIT_SLOT: begin
          if (reserved) begin
            state_next = STATE_DECODE;
          end
        end
        STATE_DECODE: begin
          if (finish) begin
            begin_frame = src_frame_ready && !cfg_hold;
            state_next = STATE_IDLE;
          end else if (restore) begin
            state_next = STATE_LOAD;
          end
        end
        default: begin
          state_next = STATE_HALTED;
        end
      endcase
      if (begin_frame) begin
        state_next = STATE_LOAD;
      end
    end
  end

  // Start a pass after a load or restore once the output slot is held, and
  // chain the passes of an iteration back to back.
  always_comb begin
    start_pass = 1'b0;
    start_variable = 1'b0;
    if (!halt_req) begin
      if ((load_done && reserved) || (state == STATE_WAIT_SLOT && reserved)) begin
        start_pass = 1'b1;
      end else if (state == STATE_DECODE && write_valid && write_last) begin
        start_pass = pass_variable || continue_frame;
        start_variable = !pass_variable;
      end
    end
  end

  // tap cycles of the pass
  always_comb begin
    tap_valid_next = !halt_req && (start_pass || (tap_valid && !tap_last));
    tap_index_next = start_pass ? '0 : tap_index + TAP_BITS'(tap_valid);
    tap_last_next = tap_valid_next && tap_index_next == TAP_BITS'(TAP_CYCLES - 1);
    pass_variable_next = start_pass ? start_variable : pass_variable;
  end

  // node at ring position 0
  always_comb begin
    origin_next = origin;
    if (load_done) begin
      origin_next = NODE_WIDTH'(LOAD_ORIGIN);
    end else if (ring_shift) begin
      origin_next = origin >= NODE_WIDTH'(NODES - PAIRS) ? origin - NODE_WIDTH'(NODES - PAIRS) : origin + NODE_WIDTH'(PAIRS);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else begin
      state <= state_next;
    end
  end

  // frame requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      src_start <= 1'b0;
      src_restore <= 1'b0;
      ob_reserve <= 1'b0;
      reserved <= 1'b0;
      restored <= 1'b0;
      continue_frame <= 1'b0;
      ob_commit <= 1'b0;
      ob_fail <= 1'b0;
      ob_iterations <= '0;
      ob_passes <= '0;
    end else begin
      src_start <= !halt_req && (begin_frame || restore);
      src_restore <= !halt_req && !begin_frame && restore;
      ob_reserve <= !halt_req && reserve_now;
      ob_commit <= !halt_req && finish;
      if (finish) begin
        ob_fail <= !syndrome_clear;
        ob_iterations <= iterations;
        ob_passes <= passes;
      end
      if (begin_frame) begin
        reserved <= 1'b0;
        restored <= 1'b0;
      end else begin
        if (reserve_now) begin
          reserved <= 1'b1;
        end
        if (restore) begin
          restored <= 1'b1;
        end
      end
      if (decide) begin
        continue_frame <= !finish && !restore;
      end
    end
  end

  // frame configuration, copied as the load starts
  assign config_load = src_start && !src_restore;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      limit <= '0;
      bf_limit <= '0;
      levels <= '0;
    end else if (config_load) begin
      limit <= cfg_limit;
      bf_limit <= BF_LIMIT_WIDTH'(2 * cfg_bf_threshold) - BF_LIMIT_WIDTH'(DEGREE);
      levels <= cfg_levels;
    end
  end

  // iteration and pass counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      iterations <= '0;
      passes <= '0;
    end else if (begin_frame) begin
      iterations <= '0;
      passes <= '0;
    end else if (start_pass) begin
      iterations <= iterations + COUNT_WIDTH'(start_variable);
      passes <= passes + 1'b1;
    end
  end

  // pass pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
      tap_index <= '0;
      tap_first <= 1'b0;
      tap_last <= 1'b0;
      pass_variable <= 1'b0;
      pass_soft <= 1'b0;
      merge_valid <= 1'b0;
      merge_first <= 1'b0;
      merge_last <= 1'b0;
      compare_valid <= 1'b0;
      compare_first <= 1'b0;
      compare_last <= 1'b0;
      format_valid <= 1'b0;
      format_first <= 1'b0;
      format_last <= 1'b0;
      write_valid <= 1'b0;
      write_last <= 1'b0;
    end else begin
      tap_valid <= tap_valid_next;
      tap_index <= tap_index_next;
      tap_first <= start_pass;
      tap_last <= tap_last_next;
      pass_variable <= pass_variable_next;
      if (start_pass) begin
        pass_soft <= restored;
      end
      merge_valid <= !halt_req && tap_valid;
      merge_first <= tap_first;
      merge_last <= tap_last;
      compare_valid <= !halt_req && merge_valid;
      compare_first <= merge_first;
      compare_last <= merge_last;
      format_valid <= !halt_req && compare_valid;
      format_first <= compare_first;
      format_last <= compare_last;
      write_valid <= !halt_req && format_valid;
      write_last <= format_last;
    end
  end

  // syndrome over the windows of a check pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      syndrome <= 1'b0;
    end else if (compare_valid && !pass_variable) begin
      syndrome <= window_unsatisfied || (!compare_first && syndrome);
    end
  end

  // rotation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      origin <= '0;
    end else begin
      origin <= origin_next;
    end
  end

  // hard decisions of the window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hd_valid <= 1'b0;
      hd_first <= 1'b0;
      hd_fresh <= 1'b1;
    end else begin
      hd_valid <= tap_valid_next && !pass_variable_next;
      hd_first <= start_pass && !start_variable;
      hd_fresh <= !tap_last_next;
    end
  end

  assign hd_node = origin;
  assign hd_mask = LAST_MASK | {PAIRS{hd_fresh}};

  // status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      halted <= 1'b0;
      pass_elapsed <= '0;
      max_pass_cycles <= '0;
    end else begin
      busy <= state_next != STATE_IDLE && state_next != STATE_HALTED;
      halted <= state_next == STATE_HALTED;
      pass_elapsed <= start_pass ? COUNT_WIDTH'(1) : pass_elapsed + COUNT_WIDTH'(pass_elapsed != '1);
      if (write_valid && write_last && pass_elapsed > max_pass_cycles) begin
        max_pass_cycles <= pass_elapsed;
      end
    end
  end

  // datapath control
  assign load_abort = halt_req;
  assign ring_shift = tap_valid || merge_valid || compare_valid || format_valid || write_valid || load_shift;
  assign check_enable = !pass_variable && (merge_valid || compare_valid || format_valid);
  assign variable_enable = pass_variable && (merge_valid || compare_valid || format_valid);
  assign check_write = write_valid && !pass_variable;
  assign variable_write = {PAIRS{write_valid && pass_variable}} & (write_last ? LAST_MASK : '1);
  assign adapt_valid = format_valid && pass_variable && pass_soft;
  assign adapt_first = format_first;
  assign adapt_last = format_last;

  // rules of the frame sequence
  logic frame_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
    end else if (src_start && !src_restore) begin
      frame_open <= 1'b1;
    end else if (ob_commit || halted) begin
      frame_open <= 1'b0;
    end
  end

  property one_load_per_frame;
    @(posedge clk) disable iff (rst_n !== 1'b1) src_start && !src_restore |-> !frame_open || ob_commit;
  endproperty
  assert property (one_load_per_frame);

  property one_restore_per_frame;
    @(posedge clk) disable iff (rst_n !== 1'b1) src_start && src_restore |-> frame_open && !pass_soft && iterations == COUNT_WIDTH'(BF_ITERATIONS);
  endproperty
  assert property (one_restore_per_frame);

  property reserved_before_pass;
    @(posedge clk) disable iff (rst_n !== 1'b1) hd_first |-> reserved;
  endproperty
  assert property (reserved_before_pass);

  property pass_length;
    @(posedge clk) disable iff (rst_n !== 1'b1) write_valid && write_last |-> pass_elapsed == COUNT_WIDTH'(PASS_CYCLES);
  endproperty
  assert property (pass_length);

  property load_after_drain;
    @(posedge clk) disable iff (rst_n !== 1'b1) load_shift |-> !(compare_valid || format_valid || (write_valid && pass_variable));
  endproperty
  assert property (load_after_drain);

endmodule
