/* expect: 0 (one ICG cell whose clock arc carries the condition; the copy drops that line alone) */
library (gates_case) {
  cell (ICGx1_CASE) {
    pin (GCLK) {
      direction : output;
      timing () {
        related_pin : "CLK";
        timing_type : combinational_rise;
      }
      timing () {
        related_pin : "CLK";
        timing_type : combinational_fall;
        when : "(ENA) + (!ENA * SE)";
      }
      internal_power () {
        when : "(ENA) + (!ENA * SE)";
      }
    }
  }
}
