// ============================================================================
// route_probe.v - reference switches and transmit PLLs alone
// ============================================================================
`default_nettype none

// Cells and nets carry the names of the shell instance, so the route lock
// applies to this design as it does to an image.
module route_probe (
    input  wire rxa_sclk,
    input  wire rxb_sclk,
    input  wire local_clk,
    input  wire select_local,
    output wire txb_clkop,
    output wire txa_clkop
);

    wire \shell.clocks.txb_ref ;
    wire \shell.clocks.txa_ref ;
    wire txb_feedback;
    wire txa_feedback;

    // ------------------------------------------------------------------------
    // Reference switches
    // ------------------------------------------------------------------------
    LUT4 #(.INIT(16'hCACA)) \shell.clocks.txb_switch (
        .A(rxa_sclk), .B(local_clk), .C(select_local), .D(1'b0), .Z(\shell.clocks.txb_ref ));
    LUT4 #(.INIT(16'hCACA)) \shell.clocks.txa_switch (
        .A(rxb_sclk), .B(local_clk), .C(select_local), .D(1'b0), .Z(\shell.clocks.txa_ref ));

    // ------------------------------------------------------------------------
    // Transmit PLLs
    // ------------------------------------------------------------------------
    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(1), .CLKOP_DIV(2), .CLKOS2_DIV(4),
        .CLKOP_ENABLE("ENABLED"), .CLKOS2_ENABLE("ENABLED"), .FEEDBK_PATH("INT_OS2")
    ) \shell.clocks.txb_pll (
        .CLKI(\shell.clocks.txb_ref ), .CLKFB(txb_feedback), .PHASESEL1(1'b0), .PHASESEL0(1'b0),
        .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0),
        .RST(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(txb_clkop), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(), .INTLOCK(), .REFCLK(),
        .CLKINTFB(txb_feedback));

    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(1), .CLKOP_DIV(2), .CLKOS2_DIV(4),
        .CLKOP_ENABLE("ENABLED"), .CLKOS2_ENABLE("ENABLED"), .FEEDBK_PATH("INT_OS2")
    ) \shell.clocks.txa_pll (
        .CLKI(\shell.clocks.txa_ref ), .CLKFB(txa_feedback), .PHASESEL1(1'b0), .PHASESEL0(1'b0),
        .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0),
        .RST(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(txa_clkop), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(), .INTLOCK(), .REFCLK(),
        .CLKINTFB(txa_feedback));

endmodule

`default_nettype wire
