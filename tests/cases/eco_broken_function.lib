/* Bad input for the ECO patch: a cell of the kit whose function cannot be parsed */
library (eco_broken_function) {
  cell (NAND2x1_ASAP7_75t_L) {
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "!(A * ) B";
    }
  }
}
