// ============================================================================
// ports.v
// Ports of the cases, made by make_cases.py from rim_beam.v
// ============================================================================
module rim_beam (bm_valid, clk, pk_last, pk_ready, scan_mode, seq_first, sts_busy);
  input bm_valid;
  input clk;
  output pk_last;
  input pk_ready;
  input scan_mode;
  input seq_first;
  output sts_busy;
endmodule
