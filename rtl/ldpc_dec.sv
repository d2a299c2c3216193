// LDPC decoder block

module ldpc_dec (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         s_axi_aclk,
  input  logic         s_axi_aresetn,
  input  logic         jtag_tck,
  input  logic         jtag_trst_n,

  input  logic [127:0] llr_data,
  input  logic         llr_valid,
  output logic         llr_ready,
  input  logic         llr_sof,

  output logic [31:0]  dec_data,
  output logic         dec_valid,
  input  logic         dec_ready,
  output logic         dec_last,
  output logic         dec_fail,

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

  input  logic         jtag_tms,
  input  logic         jtag_tdi,
  output logic         jtag_tdo,
  output logic         jtag_tdo_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         scan_en,
  input  logic         scan_mode
);

  localparam int P = ldpc_pkg::PAIRS;

  // resets and their warnings
  logic rst_core_n;
  logic core_warning_n;
  logic rst_axi_n;
  logic axi_warning_n;
  logic core_down;
  logic cfg_hold;

  // core interface
  logic src_frame_ready;
  logic src_start;
  logic src_restore;
  logic beat_valid;
  logic [127:0] beat_data;
  logic beat_ready;
  logic ob_slot_free;
  logic ob_reserve;
  logic hd_valid;
  logic hd_first;
  logic [10:0] hd_node;
  logic [P-1:0] hd_bits;
  logic [P-1:0] hd_mask;
  logic ob_commit;
  logic ob_fail;
  logic [7:0] ob_iterations;
  logic [7:0] ob_passes;
  logic [5:0] cfg_limit;
  logic [5:0] cfg_bf_threshold;
  logic [9:0] cfg_t1;
  logic [9:0] cfg_t2;
  logic [9:0] cfg_t3;
  logic [55:0] cfg_levels;
  logic halt;
  logic halted;
  logic busy;
  logic [7:0] max_pass_cycles;

  // rollback
  logic rollback_write;
  logic rollback_read;
  logic [5:0] rollback_address;
  logic [127:0] rollback_write_data;
  logic [127:0] rollback_read_data;

  // status
  logic [4:0] input_frames;
  logic [4:0] output_frames;
  logic [4:0] input_frames_status;
  logic [4:0] output_frames_status;
  logic frame_accepted;

  // memory BIST
  logic bist_request_tck;
  logic bist_request;
  logic bist_active;
  logic bist_enable;
  logic bist_port_a;
  logic bist_port_b;
  logic bist_write;
  logic bist_read;
  logic [7:0] bist_address;
  logic bist_data_one;
  logic bist_done;
  logic bist_passed;
  logic [15:0] bist_fail;
  logic [17:0] bist_status_tck;

  // Core reset: flops clear three clk cycles after rst_n falls, and the AXI side is warned after two.
  ldpc_reset_sync #(
    .STAGES(3)
  ) u_reset_core (
    .clk(clk),
    .reset_in_n(rst_n),
    .scan_mode(scan_mode),
    .scan_reset_n(rst_n),
    .reset_n(rst_core_n),
    .warning_n(core_warning_n)
  );

  // AXI reset: flops clear two s_axi_aclk cycles after s_axi_aresetn falls.
  ldpc_reset_sync #(
    .STAGES(2)
  ) u_reset_axi (
    .clk(s_axi_aclk),
    .reset_in_n(s_axi_aresetn),
    .scan_mode(scan_mode),
    .scan_reset_n(rst_n),
    .reset_n(rst_axi_n),
    .warning_n()
  );

  // The core hears of the AXI reset from a chain of its own: two clk cycles
  // are one s_axi_aclk cycle, so the warning comes one AXI cycle before the
  // AXI flops clear, and no synchronizer stage feeds more than the next flop.
  ldpc_reset_sync #(
    .STAGES(2)
  ) u_reset_axi_warning (
    .clk(clk),
    .reset_in_n(s_axi_aresetn),
    .scan_mode(scan_mode),
    .scan_reset_n(rst_n),
    .reset_n(axi_warning_n),
    .warning_n()
  );

  assign core_down = !core_warning_n || !rst_core_n;
  assign cfg_hold = !axi_warning_n || !rst_axi_n;

  // TAP clock crossings
  ldpc_sync #(
    .WIDTH(1)
  ) u_sync_bist_request (
    .clk(clk),
    .data_in(bist_request_tck),
    .data_out(bist_request)
  );

  ldpc_sync #(
    .WIDTH(18)
  ) u_sync_bist_status (
    .clk(jtag_tck),
    .data_in({bist_fail, bist_passed, bist_done}),
    .data_out(bist_status_tck)
  );

  ldpc_input_ring u_input_ring (
    .clk(clk),
    .reset_n(rst_core_n),
    .scan_mode(scan_mode),
    .halt(halt),
    .bist_active(bist_active),
    .llr_data(llr_data),
    .llr_valid(llr_valid),
    .llr_ready(llr_ready),
    .llr_sof(llr_sof),
    .src_frame_ready(src_frame_ready),
    .src_start(src_start),
    .src_restore(src_restore),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_ready(beat_ready),
    .rollback_write(rollback_write),
    .rollback_read(rollback_read),
    .rollback_address(rollback_address),
    .rollback_write_data(rollback_write_data),
    .rollback_read_data(rollback_read_data),
    .frame_count(input_frames),
    .frame_accepted(frame_accepted),
    .bist_enable(bist_enable),
    .bist_port_a(bist_port_a),
    .bist_port_b(bist_port_b),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data_one(bist_data_one),
    .bist_fail(bist_fail[11:0])
  );

  ldpc_rollback u_rollback (
    .clk(clk),
    .reset_n(rst_core_n),
    .scan_mode(scan_mode),
    .halt(halt),
    .bist_active(bist_active),
    .write(rollback_write),
    .read(rollback_read),
    .address(rollback_address),
    .write_data(rollback_write_data),
    .read_data(rollback_read_data),
    .bist_enable(bist_enable),
    .bist_port_a(bist_port_a),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data_one(bist_data_one),
    .bist_fail(bist_fail[15:14])
  );

  ldpc_core u_core (
    .clk(clk),
    .rst_core_n(rst_core_n),
    .scan_mode(scan_mode),
    .src_frame_ready(src_frame_ready),
    .src_start(src_start),
    .src_restore(src_restore),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_ready(beat_ready),
    .ob_slot_free(ob_slot_free),
    .ob_reserve(ob_reserve),
    .hd_valid(hd_valid),
    .hd_first(hd_first),
    .hd_node(hd_node),
    .hd_bits(hd_bits),
    .hd_mask(hd_mask),
    .ob_commit(ob_commit),
    .ob_fail(ob_fail),
    .ob_iterations(ob_iterations),
    .ob_passes(ob_passes),
    .cfg_hold(cfg_hold),
    .cfg_limit(cfg_limit),
    .cfg_bf_threshold(cfg_bf_threshold),
    .cfg_t1(cfg_t1),
    .cfg_t2(cfg_t2),
    .cfg_t3(cfg_t3),
    .cfg_levels(cfg_levels),
    .halt_req(halt),
    .halted(halted),
    .busy(busy),
    .max_pass_cycles(max_pass_cycles)
  );

  ldpc_output_buffer #(
    .PAIRS(P)
  ) u_output_buffer (
    .clk(clk),
    .reset_n(rst_core_n),
    .scan_mode(scan_mode),
    .halt(halt),
    .bist_active(bist_active),
    .ob_slot_free(ob_slot_free),
    .ob_reserve(ob_reserve),
    .hd_valid(hd_valid),
    .hd_first(hd_first),
    .hd_node(hd_node),
    .hd_bits(hd_bits),
    .hd_mask(hd_mask),
    .ob_commit(ob_commit),
    .ob_fail(ob_fail),
    .dec_data(dec_data),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_last(dec_last),
    .dec_fail(dec_fail),
    .frame_count(output_frames),
    .bist_enable(bist_enable),
    .bist_port_a(bist_port_a),
    .bist_port_b(bist_port_b),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data_one(bist_data_one),
    .bist_fail(bist_fail[13:12])
  );

  // frames left in the buffers are discarded once BIST has stopped the decoder
  assign input_frames_status = halt ? 5'd0 : input_frames;
  assign output_frames_status = halt ? 5'd0 : output_frames;

  ldpc_axi_regs u_axi_regs (
    .s_axi_aclk(s_axi_aclk),
    .axi_reset_n(rst_axi_n),
    .clk(clk),
    .core_reset_n(rst_core_n),
    .core_down(core_down),
    .scan_mode(scan_mode),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .cfg_limit(cfg_limit),
    .cfg_bf_threshold(cfg_bf_threshold),
    .cfg_t1(cfg_t1),
    .cfg_t2(cfg_t2),
    .cfg_t3(cfg_t3),
    .cfg_levels(cfg_levels),
    .core_busy(busy),
    .bist_halted(halt),
    .bist_done(bist_done),
    .bist_passed(bist_passed),
    .bist_fail(bist_fail),
    .input_frames(input_frames_status),
    .output_frames(output_frames_status),
    .frame_accepted(frame_accepted),
    .ob_commit(ob_commit),
    .ob_fail(ob_fail),
    .ob_iterations(ob_iterations),
    .ob_passes(ob_passes),
    .max_pass_cycles(max_pass_cycles)
  );

  ldpc_tap u_tap (
    .tck(jtag_tck),
    .trst_n(jtag_trst_n),
    .tms(jtag_tms),
    .tdi(jtag_tdi),
    .tdo(jtag_tdo),
    .tdo_enable(jtag_tdo_en),
    .bist_request(bist_request_tck),
    .bist_status(bist_status_tck)
  );

  ldpc_bist u_bist (
    .clk(clk),
    .reset_n(rst_core_n),
    .scan_mode(scan_mode),
    .request(bist_request),
    .core_halted(halted),
    .fail_flags(bist_fail),
    .halt(halt),
    .active(bist_active),
    .bist_enable(bist_enable),
    .bist_port_a(bist_port_a),
    .bist_port_b(bist_port_b),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data_one(bist_data_one),
    .done(bist_done),
    .passed(bist_passed)
  );

  // Scan chains are stitched after placement.
  assign scan_out = '0;

endmodule
