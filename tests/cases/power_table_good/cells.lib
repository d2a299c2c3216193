library (power_cells) {
  cell (sg13g2_sdfrbpq_1) {
    ff (IQ, IQN) {
      clocked_on : "CLK" ;
      next_state : "D" ;
    }
  }
  cell (sg13g2_nand2_1) {
  }
}
