// ============================================================================
// rim_reset_ctrl.sv
// Core, partition and AXI reset generation
// ============================================================================

module rim_reset_ctrl (
    input  logic       clk,
    input  logic       aclk,
    input  logic       rst_n,
    input  logic       aresetn,
    input  logic       scan_mode,
    output logic       core_rst_n,
    output logic       core_srst,
    output logic [3:0] beam_rst_n,
    output logic       axi_rst_n,
    output logic       axi_srst
);

    logic core_chain_srst;
    logic axi_chain_srst;

    // ------------------------------------------------------------------------
    // Core domain
    // ------------------------------------------------------------------------

    rim_reset_sync u_core_sync (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (core_rst_n)
    );

    rim_sync_reset u_core_chain (
        .clk   (clk),
        .rst_n (core_rst_n),
        .srst  (core_chain_srst)
    );

    assign core_srst = scan_mode ? !rst_n : core_chain_srst;

    // ------------------------------------------------------------------------
    // Partitions
    // ------------------------------------------------------------------------

    // One synchronizer per partition, cleared by the raw port, so that each
    // partition reset is a short local net and enters reset without a clock.
    for (genvar beam = 0; beam < 4; beam++) begin : g_beam
        rim_reset_sync u_sync (
            .clk       (clk),
            .rst_n     (rst_n),
            .scan_mode (scan_mode),
            .rst_n_out (beam_rst_n[beam])
        );
    end

    // ------------------------------------------------------------------------
    // AXI domain
    // ------------------------------------------------------------------------

    rim_reset_sync u_axi_sync (
        .clk       (aclk),
        .rst_n     (aresetn),
        .scan_mode (scan_mode),
        .rst_n_out (axi_rst_n)
    );

    rim_sync_reset u_axi_chain (
        .clk   (aclk),
        .rst_n (axi_rst_n),
        .srst  (axi_chain_srst)
    );

    assign axi_srst = scan_mode ? !aresetn : axi_chain_srst;

endmodule
