module spares_block (clk, rst_n, scan_en, scan_in, scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;
 wire chain_0;
 wire chain_1;
 wire clk_root;
 wire n_data;
 wire n_east;
 wire n_far;
 wire n_middle;
 wire n_ram;
 wire n_west;
 wire one;
 wire spare_g000_tie_a;
 wire spare_g000_tie_b;
 wire spare_g000_tie_c;
 wire spare_g001_tie_a;
 wire spare_g001_tie_b;
 wire spare_g001_tie_c;
 wire spare_g002_tie_a;
 wire spare_g002_tie_b;
 wire spare_g002_tie_c;

 sg13g2_buf_4 clkbuf_0 (.A(clk),
    .X(clk_root));
 sg13g2_a21oi_1 spare_g000_aoi21 (.A1(spare_g000_tie_b),
    .A2(spare_g000_tie_b),
    .B1(spare_g000_tie_b));
 sg13g2_buf_4 spare_g000_buf4 (.A(spare_g000_tie_c));
 sg13g2_dfrbp_1 spare_g000_dff (.D(spare_g000_tie_c),
    .CLK(spare_g000_tie_c),
    .RESET_B(spare_g000_tie_c));
 sg13g2_inv_1 spare_g000_inv_a (.A(spare_g000_tie_c));
 sg13g2_inv_1 spare_g000_inv_b (.A(spare_g000_tie_c));
 sg13g2_mux2_1 spare_g000_mux2 (.A0(spare_g000_tie_b),
    .A1(spare_g000_tie_b),
    .S(spare_g000_tie_b));
 sg13g2_nand2_1 spare_g000_nand2_a (.A(spare_g000_tie_a),
    .B(spare_g000_tie_a));
 sg13g2_nand2_1 spare_g000_nand2_b (.A(spare_g000_tie_a),
    .B(spare_g000_tie_a));
 sg13g2_nor2_1 spare_g000_nor2_a (.A(spare_g000_tie_a),
    .B(spare_g000_tie_a));
 sg13g2_nor2_1 spare_g000_nor2_b (.A(spare_g000_tie_a),
    .B(spare_g000_tie_a));
 sg13g2_tielo spare_g000_tie_a (.L_LO(spare_g000_tie_a));
 sg13g2_tielo spare_g000_tie_b (.L_LO(spare_g000_tie_b));
 sg13g2_tielo spare_g000_tie_c (.L_LO(spare_g000_tie_c));
 sg13g2_xor2_1 spare_g000_xor2 (.A(spare_g000_tie_b),
    .B(spare_g000_tie_b));
 sg13g2_a21oi_1 spare_g001_aoi21 (.A1(spare_g001_tie_b),
    .A2(spare_g001_tie_b),
    .B1(spare_g001_tie_b));
 sg13g2_buf_4 spare_g001_buf4 (.A(spare_g001_tie_c));
 sg13g2_dfrbp_1 spare_g001_dff (.D(spare_g001_tie_c),
    .CLK(spare_g001_tie_c),
    .RESET_B(spare_g001_tie_c));
 sg13g2_inv_1 spare_g001_inv_a (.A(spare_g001_tie_c));
 sg13g2_inv_1 spare_g001_inv_b (.A(spare_g001_tie_c));
 sg13g2_mux2_1 spare_g001_mux2 (.A0(spare_g001_tie_b),
    .A1(spare_g001_tie_b),
    .S(spare_g001_tie_b));
 sg13g2_nand2_1 spare_g001_nand2_a (.A(spare_g001_tie_a),
    .B(spare_g001_tie_a));
 sg13g2_nand2_1 spare_g001_nand2_b (.A(spare_g001_tie_a),
    .B(spare_g001_tie_a));
 sg13g2_nor2_1 spare_g001_nor2_a (.A(spare_g001_tie_a),
    .B(spare_g001_tie_a));
 sg13g2_nor2_1 spare_g001_nor2_b (.A(spare_g001_tie_a),
    .B(spare_g001_tie_a));
 sg13g2_tielo spare_g001_tie_a (.L_LO(spare_g001_tie_a));
 sg13g2_tielo spare_g001_tie_b (.L_LO(spare_g001_tie_b));
 sg13g2_tielo spare_g001_tie_c (.L_LO(spare_g001_tie_c));
 sg13g2_xor2_1 spare_g001_xor2 (.A(spare_g001_tie_b),
    .B(spare_g001_tie_b));
 sg13g2_a21oi_1 spare_g002_aoi21 (.A1(spare_g002_tie_b),
    .A2(spare_g002_tie_b),
    .B1(spare_g002_tie_b));
 sg13g2_buf_4 spare_g002_buf4 (.A(spare_g002_tie_c));
 sg13g2_dfrbp_1 spare_g002_dff (.D(spare_g002_tie_c),
    .CLK(spare_g002_tie_c),
    .RESET_B(spare_g002_tie_c));
 sg13g2_inv_1 spare_g002_inv_a (.A(spare_g002_tie_c));
 sg13g2_inv_1 spare_g002_inv_b (.A(spare_g002_tie_c));
 sg13g2_mux2_1 spare_g002_mux2 (.A0(spare_g002_tie_b),
    .A1(spare_g002_tie_b),
    .S(spare_g002_tie_b));
 sg13g2_nand2_1 spare_g002_nand2_a (.A(spare_g002_tie_a),
    .B(spare_g002_tie_a));
 sg13g2_nand2_1 spare_g002_nand2_b (.A(spare_g002_tie_a),
    .B(spare_g002_tie_a));
 sg13g2_nor2_1 spare_g002_nor2_a (.A(spare_g002_tie_a),
    .B(spare_g002_tie_a));
 sg13g2_nor2_1 spare_g002_nor2_b (.A(spare_g002_tie_a),
    .B(spare_g002_tie_a));
 sg13g2_tielo spare_g002_tie_a (.L_LO(spare_g002_tie_a));
 sg13g2_tielo spare_g002_tie_b (.L_LO(spare_g002_tie_b));
 sg13g2_tielo spare_g002_tie_c (.L_LO(spare_g002_tie_c));
 sg13g2_xor2_1 spare_g002_xor2 (.A(spare_g002_tie_b),
    .B(spare_g002_tie_b));
 sg13g2_sdfrbpq_1 u_flop_0 (.D(n_data),
    .CLK(clk_root),
    .RESET_B(rst_n),
    .SCD(scan_in[0]),
    .SCE(scan_en),
    .Q(chain_0));
 sg13g2_sdfrbpq_1 u_flop_1 (.D(n_ram),
    .CLK(clk_root),
    .RESET_B(rst_n),
    .SCD(chain_0),
    .SCE(scan_en),
    .Q(chain_1));
 sg13g2_inv_1 u_inv_east (.A(chain_1),
    .Y(n_east));
 sg13g2_inv_1 u_inv_far (.A(n_east),
    .Y(n_far));
 sg13g2_inv_1 u_inv_middle (.A(n_west),
    .Y(n_middle));
 sg13g2_inv_1 u_inv_west (.A(chain_0),
    .Y(n_west));
 sg13g2_nand2_1 u_nand (.A(chain_0),
    .B(one),
    .Y(n_data));
 RAM_TEST u_ram (.CLK(clk_root),
    .D(n_data),
    .Q(n_ram));
 sg13g2_buf_1 u_scan_buffer (.A(chain_1),
    .X(scan_out[0]));
 sg13g2_tiehi u_tie (.L_HI(one));
endmodule
