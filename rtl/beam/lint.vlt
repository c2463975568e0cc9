// ============================================================================
// lint.vlt
// Lint waivers for kit models and the generated table
// ============================================================================

`verilator_config

lint_off -file "*/sg13g2_sram/verilog/*"
lint_off -rule SYMRSVDWORD -file "*/rim_pss_coef_rom.sv"
