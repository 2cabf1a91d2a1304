/* expect: 1 (the ICG cell's clock arc has another condition, so none is taken out and the copy must stop) */
library (gates_case) {
  cell (ICGx1_CASE) {
    pin (GCLK) {
      direction : output;
      timing () {
        related_pin : "CLK";
        timing_type : combinational_fall;
        when : "(ENA)";
      }
    }
  }
}
