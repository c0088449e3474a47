library (block_slow) {
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  cell (block) {
    area : 11.664;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.52;
    }
  }
}
