// AXI4-Lite register file

module ldpc_axi_regs (
  input  logic         s_axi_aclk,
  input  logic         axi_reset_n,
  input  logic         clk,
  input  logic         core_reset_n,
  input  logic         core_down,
  input  logic         scan_mode,

  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  output logic [5:0]   cfg_limit,
  output logic [5:0]   cfg_bf_threshold,
  output logic [9:0]   cfg_t1,
  output logic [9:0]   cfg_t2,
  output logic [9:0]   cfg_t3,
  output logic [55:0]  cfg_levels,

  input  logic         core_busy,
  input  logic         bist_halted,
  input  logic         bist_done,
  input  logic         bist_passed,
  input  logic [15:0]  bist_fail,
  input  logic [4:0]   input_frames,
  input  logic [4:0]   output_frames,
  input  logic         frame_accepted,
  input  logic         ob_commit,
  input  logic         ob_fail,
  input  logic [7:0]   ob_iterations,
  input  logic [7:0]   ob_passes,
  input  logic [7:0]   max_pass_cycles
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [31:0] ID_VALUE = 32'h1057_0813;
  localparam logic [5:0] LIMIT_MAX = 6'd40;

  // word addresses
  localparam logic [9:0] ID = 10'h000;
  localparam logic [9:0] STATUS = 10'h001;
  localparam logic [9:0] BIST_RESULT = 10'h002;
  localparam logic [9:0] PARAMS = 10'h003;
  localparam logic [9:0] LIMIT = 10'h004;
  localparam logic [9:0] BF_THRESHOLD = 10'h005;
  localparam logic [9:0] T1 = 10'h006;
  localparam logic [9:0] T2 = 10'h007;
  localparam logic [9:0] T3 = 10'h008;
  localparam logic [9:0] LEVEL1 = 10'h009;
  localparam logic [9:0] LEVEL7 = 10'h00F;
  localparam logic [9:0] FRAMES_IN = 10'h010;
  localparam logic [9:0] FRAMES_OUT = 10'h011;
  localparam logic [9:0] FRAMES_FAILED = 10'h012;
  localparam logic [9:0] LAST_FRAME = 10'h013;
  localparam logic [9:0] MAX_PASS_CYCLES = 10'h014;

  // reset values from the specification's constants table
  localparam logic [5:0] LIMIT_RESET = 6'd40;
  localparam logic [5:0] BF_THRESHOLD_RESET = 6'd21;
  localparam logic [9:0] T1_RESET = 10'd30;
  localparam logic [9:0] T2_RESET = 10'd10;
  localparam logic [9:0] T3_RESET = 10'h3E2;
  localparam logic [55:0] LEVELS_RESET = {8'd184, 8'd179, 8'd175, 8'd171, 8'd166, 8'd161, 8'd151};

  logic core_reset_stage;
  logic status_reset_n;
  logic accepted_stage;
  logic commit_stage;
  logic commit_fail_stage;
  logic [7:0] commit_iterations_stage;
  logic [7:0] commit_passes_stage;
  logic status_clk;
  logic [31:0] frames_in;
  logic [31:0] frames_out;
  logic [31:0] frames_failed;
  logic [16:0] last_frame;
  logic write_accept;
  logic read_accept;
  logic [9:0] write_word;
  logic [9:0] read_word;
  logic write_valid_address;
  logic write_writable;
  logic read_valid_address;
  logic read_status;
  logic [31:0] read_value;
  logic [5:0] limit_written;
  logic [7:0] read_level;

  // The status registers sit at the west end, far from the core reset
  // synchronizer, so they take a registered copy of the synchronized reset
  // and clear and release one clk cycle after the rest of the core domain.
  // Reads answer SLVERR from the warning until the core release, and the
  // first frame event comes many cycles after it, so this is not seen.
  always_ff @(posedge clk) begin
    core_reset_stage <= core_reset_n;
  end

  assign status_reset_n = scan_mode ? core_reset_n : core_reset_stage;

  // Register the frame events beside the counters, so the clock gate
  // enable comes straight from local registers. The counters follow the
  // events one cycle later.
  always_ff @(posedge clk or negedge status_reset_n) begin
    if (!status_reset_n) begin
      accepted_stage <= 1'b0;
      commit_stage <= 1'b0;
      commit_fail_stage <= 1'b0;
      commit_iterations_stage <= '0;
      commit_passes_stage <= '0;
    end else begin
      accepted_stage <= frame_accepted;
      commit_stage <= ob_commit;
      commit_fail_stage <= ob_fail;
      commit_iterations_stage <= ob_iterations;
      commit_passes_stage <= ob_passes;
    end
  end

  // status counters in the core domain
  ldpc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(accepted_stage || commit_stage),
    .scan_mode(scan_mode),
    .gated_clk(status_clk)
  );

  always_ff @(posedge status_clk or negedge status_reset_n) begin
    if (!status_reset_n) begin
      frames_in <= '0;
      frames_out <= '0;
      frames_failed <= '0;
      last_frame <= '0;
    end else begin
      if (accepted_stage) begin
        frames_in <= frames_in + 32'd1;
      end
      if (commit_stage) begin
        frames_out <= frames_out + 32'd1;
        last_frame <= {commit_fail_stage, commit_passes_stage, commit_iterations_stage};
      end
      if (commit_stage && commit_fail_stage) begin
        frames_failed <= frames_failed + 32'd1;
      end
    end
  end

  // Ready rises in the cycle after both valids are seen, so no port feeds another directly.
  assign write_accept = s_axi_awready && s_axi_awvalid && s_axi_wvalid;
  assign read_accept = s_axi_arready && s_axi_arvalid;

  // write decode
  assign write_word = s_axi_awaddr[11:2];
  assign write_valid_address = s_axi_awaddr[1:0] == 2'b00 && write_word <= MAX_PASS_CYCLES;
  assign write_writable = write_valid_address && write_word >= LIMIT && write_word <= LEVEL7;
  assign limit_written = s_axi_wdata[5:0] > LIMIT_MAX ? LIMIT_MAX : s_axi_wdata[5:0];

  // write channel
  always_ff @(posedge s_axi_aclk or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      s_axi_awready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
    end else begin
      s_axi_awready <= s_axi_awvalid && s_axi_wvalid && !s_axi_awready && !s_axi_bvalid;
      if (write_accept) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= write_writable ? OKAY : SLVERR;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  assign s_axi_wready = s_axi_awready;

  // configuration registers
  always_ff @(posedge s_axi_aclk or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      cfg_limit <= LIMIT_RESET;
      cfg_bf_threshold <= BF_THRESHOLD_RESET;
      cfg_t1 <= T1_RESET;
      cfg_t2 <= T2_RESET;
      cfg_t3 <= T3_RESET;
    end else if (write_accept && write_writable) begin
      case (write_word)
        LIMIT: begin
          if (s_axi_wstrb[0]) begin
            cfg_limit <= limit_written;
          end
        end
        BF_THRESHOLD: begin
          if (s_axi_wstrb[0]) begin
            cfg_bf_threshold <= s_axi_wdata[5:0];
          end
        end
        T1: begin
          if (s_axi_wstrb[0]) begin
            cfg_t1[7:0] <= s_axi_wdata[7:0];
          end
          if (s_axi_wstrb[1]) begin
            cfg_t1[9:8] <= s_axi_wdata[9:8];
          end
        end
        T2: begin
          if (s_axi_wstrb[0]) begin
            cfg_t2[7:0] <= s_axi_wdata[7:0];
          end
          if (s_axi_wstrb[1]) begin
            cfg_t2[9:8] <= s_axi_wdata[9:8];
          end
        end
        T3: begin
          if (s_axi_wstrb[0]) begin
            cfg_t3[7:0] <= s_axi_wdata[7:0];
          end
          if (s_axi_wstrb[1]) begin
            cfg_t3[9:8] <= s_axi_wdata[9:8];
          end
        end
        default: ;
      endcase
    end
  end

  // level registers
  for (genvar level = 0; level < 7; level++) begin : g_level
    always_ff @(posedge s_axi_aclk or negedge axi_reset_n) begin
      if (!axi_reset_n) begin
        cfg_levels[8*level +: 8] <= LEVELS_RESET[8*level +: 8];
      end else if (write_accept && write_word == LEVEL1 + 10'(level) && s_axi_wstrb[0]) begin
        cfg_levels[8*level +: 8] <= s_axi_wdata[7:0];
      end
    end
  end

  // read decode
  assign read_word = s_axi_araddr[11:2];
  assign read_valid_address = s_axi_araddr[1:0] == 2'b00 && read_word <= MAX_PASS_CYCLES;
  assign read_status = read_word == STATUS || read_word == BIST_RESULT || read_word >= FRAMES_IN;

  always_comb begin
    case (read_word)
      LEVEL1 + 10'd1: read_level = cfg_levels[15:8];
      LEVEL1 + 10'd2: read_level = cfg_levels[23:16];
      LEVEL1 + 10'd3: read_level = cfg_levels[31:24];
      LEVEL1 + 10'd4: read_level = cfg_levels[39:32];
      LEVEL1 + 10'd5: read_level = cfg_levels[47:40];
      LEVEL1 + 10'd6: read_level = cfg_levels[55:48];
      default: read_level = cfg_levels[7:0];
    endcase
  end

  always_comb begin
    case (read_word)
      ID: read_value = ID_VALUE;
      STATUS: read_value = {11'd0, output_frames, 3'd0, input_frames, 4'd0, bist_passed && bist_done, bist_done, bist_halted, core_busy};
      BIST_RESULT: read_value = {16'd0, bist_fail};
      PARAMS: read_value = {8'd0, 8'd15, 8'd22, 2'd0, 6'(ldpc_pkg::PAIRS)};
      LIMIT: read_value = {26'd0, cfg_limit};
      BF_THRESHOLD: read_value = {26'd0, cfg_bf_threshold};
      T1: read_value = {22'd0, cfg_t1};
      T2: read_value = {22'd0, cfg_t2};
      T3: read_value = {22'd0, cfg_t3};
      FRAMES_IN: read_value = frames_in;
      FRAMES_OUT: read_value = frames_out;
      FRAMES_FAILED: read_value = frames_failed;
      LAST_FRAME: read_value = {15'd0, last_frame};
      MAX_PASS_CYCLES: read_value = {24'd0, max_pass_cycles};
      default: read_value = {24'd0, read_level};
    endcase
  end

  // Status registers are core-domain levels and are read directly, because
  // the clocks are synchronous; while the core domain is in reset or about
  // to enter it, the read answers SLVERR.
  always_ff @(posedge s_axi_aclk or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= OKAY;
      s_axi_rdata <= '0;
    end else begin
      s_axi_arready <= s_axi_arvalid && !s_axi_arready && !s_axi_rvalid;
      if (read_accept) begin
        s_axi_rvalid <= 1'b1;
        if (!read_valid_address || (read_status && core_down)) begin
          s_axi_rresp <= SLVERR;
          s_axi_rdata <= '0;
        end else begin
          s_axi_rresp <= OKAY;
          s_axi_rdata <= read_value;
        end
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

endmodule
