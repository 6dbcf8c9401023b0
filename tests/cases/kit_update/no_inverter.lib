/* Buffers and XOR cells of one flavour, and no inverter */
library (no_inverter) {
  time_unit : "1ps";
  cell (BUFx2_ASAP7_75t_R) {
    area : 0.0729;
    pin (A) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "A";
    }
  }
  cell (BUFx3_ASAP7_75t_R) {
    area : 0.08748;
    pin (A) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "A";
    }
  }
  cell (XOR2xp5_ASAP7_75t_R) {
    area : 0.13122;
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "(A * !B) + (!A * B)";
    }
  }
  cell (XNOR2xp5_ASAP7_75t_R) {
    area : 0.13122;
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "(A * B) + (!A * !B)";
    }
  }
  cell (NAND2xp5_ASAP7_75t_R) {
    area : 0.08748;
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "!(A * B)";
    }
  }
}
