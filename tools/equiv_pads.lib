/* Pad cells as plain logic, for the equivalence check */

/* The checker takes the kit's pad cells for black boxes, so the value held
   on the scan_en pin would not reach the scan flops behind its pad. This
   library gives the two signal pads that the chip uses their logic alone:
   p2c follows the input pad, and the output pad follows c2p. */

library (evb_pad_logic) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, pf);
  pulling_resistance_unit : "1kohm";

  cell (sg13g2_IOPadIn) {
    area : 14400;
    pin (pad) {
      direction : input;
      capacitance : 0.001;
    }
    pin (p2c) {
      direction : output;
      function : "pad";
    }
  }

  cell (sg13g2_IOPadOut16mA) {
    area : 14400;
    pin (c2p) {
      direction : input;
      capacitance : 0.001;
    }
    pin (pad) {
      direction : output;
      function : "c2p";
    }
  }
}
