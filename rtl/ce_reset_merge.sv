// Reset gating shared by the clock-domain crossings and the status register.
module ce_reset_merge (
  input  logic rst_core_n,
  input  logic rst_reg_n,
  input  logic core_seen_n,        // core reset as seen on the register clock
  output logic crossing_rst_n,     // either reset clears both sides of a crossing
  output logic core_reset_seen
);

  assign crossing_rst_n = rst_core_n & rst_reg_n;
  assign core_reset_seen = ~core_seen_n;

endmodule
