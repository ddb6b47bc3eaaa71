/* A partition view whose hclk pin has no clock tree path, for which the
   top-level clock scripts must fail. */
library (cmp_partition) {
  time_unit : "1ps";
  cell (cmp_partition) {
    pin("hclk") {
      direction : input;
      clock : true;
    }
  }
}
