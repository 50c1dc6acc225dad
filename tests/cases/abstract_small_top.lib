/* Hand-written: the pins of a small khaki_mma, for the abstract check's bad-input case */
library (khaki_mma_ss) {
  cell ("khaki_mma") {
    pg_pin("VDD") {
      pg_type : primary_power;
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
    }
    pin("cmd_ready") {
      direction : output;
    }
    pin("cmd_valid") {
      direction : input;
    }
    pin("core_clk") {
      direction : input;
    }
    pin("ring_in_valid") {
      direction : input;
    }
    bus("scan_in") {
      direction : input;
      pin("scan_in[0]") {
        direction : input;
      }
    }
    bus("scan_out") {
      direction : output;
      pin("scan_out[0]") {
        direction : output;
      }
    }
  }
}
