library (faults) {
  cell (FAx1_ASAP7_75t_L) {
  }
  cell (XOR2x1_ASAP7_75t_L) {
  }
}
