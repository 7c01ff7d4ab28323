// TAP, test-mode distribution and the synchronizers between tck and core_clk.
// test_mode leaves straight from its TAP flop for the root clock muxes and the gates' test
// enables. bist_mode reaches the core through a synchronizer, and the BIST result comes back
// to tck the same way for the STATUS and MBIST captures. Nothing here belongs on a scan chain.

module test_ctrl (
    input  logic        tck,
    input  logic        tck_rst_n,
    input  logic        tms,
    input  logic        tdi,
    output logic        tdo,
    input  logic        core_clk,
    input  logic        core_rst_n,
    output logic        test_mode,
    output logic        scan_en,
    output logic        scan_clock_enable,
    output logic        scan_data_in,
    input  logic        scan_data_out,
    output logic        bist_mode_core,
    output logic        test_mode_core,
    input  logic        bist_done,
    input  logic [11:0] bist_fail
);

    logic bist_mode;
    logic bist_done_tck;
    logic [11:0] bist_fail_tck;
    logic [15:0] status;

    jtag_tap u_tap (
        .tck(tck),
        .rst_n(tck_rst_n),
        .tms(tms),
        .tdi(tdi),
        .tdo(tdo),
        .status(status),
        .scan_data_out(scan_data_out),
        .test_mode(test_mode),
        .bist_mode(bist_mode),
        .scan_en(scan_en),
        .scan_clock_enable(scan_clock_enable)
    );

    assign scan_data_in = tdi;

    // Modes into core_clk
    sync_2ff #(.WIDTH(2)) u_core_sync (
        .clock(core_clk),
        .reset_n(core_rst_n),
        .data_in({test_mode, bist_mode}),
        .data_out({test_mode_core, bist_mode_core})
    );

    // BIST result into tck
    // The fail bits settle at least one core cycle before done rises, so the tck edge that
    // first samples done also samples the final fail bits.
    sync_2ff #(.WIDTH(13)) u_status_sync (
        .clock(tck),
        .reset_n(tck_rst_n),
        .data_in({bist_fail, bist_done}),
        .data_out({bist_fail_tck, bist_done_tck})
    );

    assign status = {bist_mode, test_mode, bist_fail_tck, |bist_fail_tck, bist_done_tck};

endmodule
