// Memory BIST controller

module ldpc_bist (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_mode,
  input  logic        request,
  input  logic        core_halted,
  input  logic [15:0] fail_flags,
  output logic        halt,
  output logic        active,
  output logic        bist_enable,
  output logic        bist_port_a,
  output logic        bist_port_b,
  output logic        bist_write,
  output logic        bist_read,
  output logic [7:0]  bist_address,
  output logic        bist_data_one,
  output logic        done,
  output logic        passed
);

  typedef enum logic [2:0] {
    IDLE,
    STOP,
    OPEN,
    MARCH,
    CLOSE,
    FINISHED
  } bist_state;

  // March C- elements through port A, then two elements that read through
  // port B and write through port A, so that port B reads both values at
  // every address in both directions
  typedef enum logic [2:0] {
    WRITE_ZERO,
    UP_ZERO_ONE,
    UP_ONE_ZERO,
    DOWN_ZERO_ONE,
    DOWN_ONE_ZERO,
    READ_ZERO,
    PORT_B_UP,
    PORT_B_DOWN
  } march_element;

  bist_state state;
  march_element element;
  logic reset_stage;
  logic local_reset_n;
  logic test_enable;
  logic [7:0] test_address;
  logic test_port_a;
  logic test_port_b;
  logic test_write;
  logic test_data_one;
  logic request_seen;
  logic start;
  logic [2:0] wait_count;
  logic write_phase;
  logic sweep_done;
  logic descending;
  logic two_phase;
  logic port_b_element;
  logic gated_clk;

  assign start = request && !request_seen;
  assign port_b_element = element == PORT_B_UP || element == PORT_B_DOWN;
  assign descending = element == DOWN_ZERO_ONE || element == DOWN_ONE_ZERO || element == PORT_B_DOWN;
  assign two_phase = element != WRITE_ZERO && element != READ_ZERO;
  assign sweep_done = descending ? test_address == 8'd0 : test_address == 8'd255;

  // The controller sits at the west end, far from the core reset
  // synchronizer, so it takes a registered copy of the synchronized reset
  // and clears and releases one clk cycle after the rest of the core domain.
  // This is safe because the AXI domain answers SLVERR for status from the
  // warning until the release, and a reset of at least four cycles has
  // cleared halt before the other units leave reset.
  always_ff @(posedge clk) begin
    reset_stage <= reset_n;
  end

  assign local_reset_n = scan_mode ? reset_n : reset_stage;

  // clock runs from the request to the end of the test
  ldpc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(request != request_seen || (state != IDLE && state != FINISHED)),
    .scan_mode(scan_mode),
    .gated_clk(gated_clk)
  );

  // A request level that is already high when reset ends is not taken, so
  // that a TAP still holding BIST_RUN does not restart the test after rst_n.
  // The TAP lowers the level at every instruction scan, so each BIST_RUN
  // loaded after that makes an edge of its own.
  always_ff @(posedge gated_clk or negedge local_reset_n) begin
    if (!local_reset_n) begin
      request_seen <= 1'b1;
    end else begin
      request_seen <= request;
    end
  end

  // sequence
  always_ff @(posedge gated_clk or negedge local_reset_n) begin
    if (!local_reset_n) begin
      state <= IDLE;
      element <= WRITE_ZERO;
      wait_count <= '0;
      write_phase <= 1'b0;
      test_enable <= 1'b0;
      test_address <= '0;
      done <= 1'b0;
      passed <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= STOP;
          end
        end
        STOP: begin
          wait_count <= 3'd3;
          if (core_halted) begin
            state <= OPEN;
          end
        end
        OPEN: begin
          // enables have been low for three cycles before and stay low for three after the switch
          if (wait_count == 3'd0) begin
            if (test_enable) begin
              state <= MARCH;
            end else begin
              test_enable <= 1'b1;
              wait_count <= 3'd3;
            end
          end else begin
            wait_count <= wait_count - 3'd1;
          end
        end
        MARCH: begin
          write_phase <= two_phase && !write_phase;
          if (!two_phase || write_phase) begin
            if (sweep_done) begin
              wait_count <= 3'd5;
              test_address <= '0;
              case (element)
                WRITE_ZERO: begin
                  element <= UP_ZERO_ONE;
                end
                UP_ZERO_ONE: begin
                  element <= UP_ONE_ZERO;
                end
                UP_ONE_ZERO: begin
                  element <= DOWN_ZERO_ONE;
                  test_address <= 8'd255;
                end
                DOWN_ZERO_ONE: begin
                  element <= DOWN_ONE_ZERO;
                  test_address <= 8'd255;
                end
                DOWN_ONE_ZERO: begin
                  element <= READ_ZERO;
                end
                READ_ZERO: begin
                  element <= PORT_B_UP;
                end
                PORT_B_UP: begin
                  element <= PORT_B_DOWN;
                  test_address <= 8'd255;
                end
                default: begin
                  state <= CLOSE;
                end
              endcase
            end else if (descending) begin
              test_address <= test_address - 8'd1;
            end else begin
              test_address <= test_address + 8'd1;
            end
          end
        end
        CLOSE: begin
          // Let the last compares finish, then switch back with enables low
          // either side. The fail flags are final once the compares have
          // finished, so passed is set there, four cycles before done, and
          // both cross to jtag_tck settled before done does.
          if (wait_count == 3'd0) begin
            if (test_enable) begin
              test_enable <= 1'b0;
              wait_count <= 3'd3;
              passed <= fail_flags == 16'd0;
            end else begin
              state <= FINISHED;
              done <= 1'b1;
            end
          end else begin
            wait_count <= wait_count - 3'd1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // port controls
  assign test_port_a = state == MARCH && (!port_b_element || write_phase);
  assign test_port_b = state == MARCH && port_b_element && !write_phase;
  assign test_write = element != READ_ZERO && (write_phase || element == WRITE_ZERO);

  // data written, or expected on a read
  always_comb begin
    case (element)
      UP_ZERO_ONE: test_data_one = write_phase;
      UP_ONE_ZERO: test_data_one = !write_phase;
      DOWN_ZERO_ONE: test_data_one = write_phase;
      DOWN_ONE_ZERO: test_data_one = !write_phase;
      PORT_B_UP: test_data_one = write_phase;
      PORT_B_DOWN: test_data_one = !write_phase;
      default: test_data_one = 1'b0;
    endcase
  end

  // Halt comes from a register of its own with the timing of state != IDLE.
  // It and the output stage run on the free-running clock, because the
  // controller's gated clock arrives late and these nets cross the die.
  always_ff @(posedge clk or negedge local_reset_n) begin
    if (!local_reset_n) begin
      halt <= 1'b0;
    end else if (start) begin
      halt <= 1'b1;
    end
  end

  // Register the port controls once here and once more in each SRAM
  // wrapper, so the macros see every control two cycles late and in step.
  always_ff @(posedge clk or negedge local_reset_n) begin
    if (!local_reset_n) begin
      active <= 1'b0;
      bist_enable <= 1'b0;
      bist_port_a <= 1'b0;
      bist_port_b <= 1'b0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_address <= '0;
      bist_data_one <= 1'b0;
    end else begin
      active <= state == OPEN || state == MARCH || state == CLOSE;
      bist_enable <= test_enable;
      bist_port_a <= test_port_a;
      bist_port_b <= test_port_b;
      bist_write <= test_write;
      bist_read <= !test_write;
      bist_address <= test_address;
      bist_data_one <= test_data_one;
    end
  end

  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) halt == (state != IDLE));

  // done, passed and the fail flags cross to jtag_tck bit by bit, each bound
  // to one clk period (ldpc_dec, u_sync_bist_status). passed and the flags
  // must not change at the edge that raises done nor at the edge before it,
  // so that they reach the first stage at least one period ahead of done and
  // the TCK edge that first takes done also takes their final values.
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    $rose(done) |-> {fail_flags, passed} == $past({fail_flags, passed}, 1) &&
                    {fail_flags, passed} == $past({fail_flags, passed}, 2));

  // passed is formed before done and must still agree with the flags
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) done |-> passed == (fail_flags == 16'd0));

endmodule
