library (census_case) {
  voltage_unit : "1V";
  capacitive_load_unit (1,pf);
  cell (BUFx12f_ASAP7_75t_R) {
    pin (A) {
      direction : input;
    }
    pin (Y) {
      direction : output;
    }
  }
  cell (TIELOx1_ASAP7_75t_R) {
    pin (L) {
      direction : output;
    }
  }
  cell (SDFHx1_ASAP7_75t_R) {
    pin (CLK) {
      direction : input;
      clock : true;
    }
    pin (D) {
      direction : input;
    }
    pin (SE) {
      direction : input;
    }
    pin (SI) {
      direction : input;
    }
    pin (QN) {
      direction : output;
    }
  }
}
