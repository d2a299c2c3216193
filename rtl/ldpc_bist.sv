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

  // March C- elements, then one read sweep through port B
  typedef enum logic [2:0] {
    WRITE_ZERO,
    UP_ZERO_ONE,
    UP_ONE_ZERO,
    DOWN_ZERO_ONE,
    DOWN_ONE_ZERO,
    READ_ZERO,
    READ_PORT_B
  } march_element;

  bist_state state;
  march_element element;
  logic request_seen;
  logic start;
  logic [2:0] wait_count;
  logic write_phase;
  logic sweep_done;
  logic descending;
  logic two_phase;
  logic gated_clk;

  assign start = request && !request_seen;
  assign descending = element == DOWN_ZERO_ONE || element == DOWN_ONE_ZERO;
  assign two_phase = element == UP_ZERO_ONE || element == UP_ONE_ZERO || descending;
  assign sweep_done = descending ? bist_address == 8'd0 : bist_address == 8'd255;

  // clock runs from the request to the end of the test
  ldpc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(request != request_seen || (state != IDLE && state != FINISHED)),
    .scan_mode(scan_mode),
    .gated_clk(gated_clk)
  );

  // A request level that is already high when reset ends is not taken, so
  // that a TAP still holding BIST_RUN does not restart the test after rst_n.
  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      request_seen <= 1'b1;
    end else begin
      request_seen <= request;
    end
  end

  // sequence
  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
      element <= WRITE_ZERO;
      wait_count <= '0;
      write_phase <= 1'b0;
      bist_enable <= 1'b0;
      bist_address <= '0;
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
            if (bist_enable) begin
              state <= MARCH;
            end else begin
              bist_enable <= 1'b1;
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
              bist_address <= '0;
              case (element)
                WRITE_ZERO: begin
                  element <= UP_ZERO_ONE;
                end
                UP_ZERO_ONE: begin
                  element <= UP_ONE_ZERO;
                end
                UP_ONE_ZERO: begin
                  element <= DOWN_ZERO_ONE;
                  bist_address <= 8'd255;
                end
                DOWN_ZERO_ONE: begin
                  element <= DOWN_ONE_ZERO;
                  bist_address <= 8'd255;
                end
                DOWN_ONE_ZERO: begin
                  element <= READ_ZERO;
                end
                READ_ZERO: begin
                  element <= READ_PORT_B;
                end
                default: begin
                  state <= CLOSE;
                end
              endcase
            end else if (descending) begin
              bist_address <= bist_address - 8'd1;
            end else begin
              bist_address <= bist_address + 8'd1;
            end
          end
        end
        CLOSE: begin
          // let the last compares finish, then switch back with enables low either side
          if (wait_count == 3'd0) begin
            if (bist_enable) begin
              bist_enable <= 1'b0;
              wait_count <= 3'd3;
            end else begin
              state <= FINISHED;
              done <= 1'b1;
              passed <= fail_flags == 16'd0;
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
  assign halt = state != IDLE;
  assign active = state == OPEN || state == MARCH || state == CLOSE;
  assign bist_port_a = state == MARCH && element != READ_PORT_B;
  assign bist_port_b = state == MARCH && element == READ_PORT_B;
  assign bist_write = element != READ_ZERO && element != READ_PORT_B && (write_phase || element == WRITE_ZERO);
  assign bist_read = !bist_write;

  // data written, or expected on a read
  always_comb begin
    case (element)
      UP_ZERO_ONE: bist_data_one = write_phase;
      UP_ONE_ZERO: bist_data_one = !write_phase;
      DOWN_ZERO_ONE: bist_data_one = write_phase;
      DOWN_ONE_ZERO: bist_data_one = !write_phase;
      default: bist_data_one = 1'b0;
    endcase
  end

endmodule
