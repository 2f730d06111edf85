library (slice_tree_view_no_tree_path) {
  time_unit : "1ps";
  cell (gcu_slice) {
    pin (clk) {
      direction : input;
      clock : true;
      timing () {
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint (scalar) {
          values ("904.6");
        }
      }
    }
  }
}
