// ============================================================================
// netlist_cells.v - simulation models used only by the netlist testbench
// ============================================================================
`timescale 1ns / 1ps

// Clock enable is tied high in every image, so the glitch-free enable of
// the real buffer is not modelled.
module DCCA (
    input  wire CLKI,
    input  wire CE,
    output wire CLKO
);

    assign CLKO = CLKI & CE;

endmodule

// LUT4 with the 0.75 ns LUT and route delay of a placed reference switch,
// the figure that the transmit PLL phases are set to cancel.
module LUT4_ROUTED #(
    parameter [15:0] INIT = 16'h0000
) (
    input  wire A,
    input  wire B,
    input  wire C,
    input  wire D,
    output wire Z
);

    localparam real ROUTE_DELAY = 0.75;

    wire lut_out;

    LUT4 #(.INIT(INIT)) lut (.A(A), .B(B), .C(C), .D(D), .Z(lut_out));

    assign #(ROUTE_DELAY) Z = lut_out;

endmodule

// 512 x 36 pseudo dual-port mode that memory inference uses: port A writes
// 36 bits with byte enables on ADA3..ADA0 and port B reads 36 bits on DOB
// and DOA. It is built from two 18-bit halves of the block RAM model, so the
// collision check of that model covers it. Only empty initial contents are
// modelled, because the word order of the initial value in this mode is not.
module DP16KD_PDP36 #(
    parameter DATA_WIDTH_A = 36,
    parameter DATA_WIDTH_B = 36,
    parameter [127:0] REGMODE_A           = "NOREG",
    parameter [127:0] REGMODE_B           = "NOREG",
    parameter [127:0] RESETMODE           = "SYNC",
    parameter [127:0] ASYNC_RESET_RELEASE = "SYNC",
    parameter [127:0] CSDECODE_A          = "0b000",
    parameter [127:0] CSDECODE_B          = "0b000",
    parameter [127:0] GSR                 = "ENABLED",
    parameter [319:0] INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0,
    parameter [319:0] INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0,
    parameter [319:0] INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0,
    parameter [319:0] INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0,
    parameter [319:0] INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0,
    parameter [319:0] INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0,
    parameter [319:0] INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0,
    parameter [319:0] INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0,
    parameter [319:0] INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0,
    parameter [319:0] INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0,
    parameter [319:0] INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0,
    parameter [319:0] INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0,
    parameter [319:0] INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0,
    parameter [319:0] INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0,
    parameter [319:0] INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0,
    parameter [319:0] INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0
) (
    input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
    input  DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7,
    input  ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
    output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
    output DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
    input  DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7,
    input  ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
    output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
    output DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    // ------------------------------------------------------------------------
    // Configuration check
    // ------------------------------------------------------------------------
    localparam INIT_USED = |{
        INITVAL_00, INITVAL_01, INITVAL_02, INITVAL_03, INITVAL_04, INITVAL_05, INITVAL_06, INITVAL_07,
        INITVAL_08, INITVAL_09, INITVAL_0A, INITVAL_0B, INITVAL_0C, INITVAL_0D, INITVAL_0E, INITVAL_0F,
        INITVAL_10, INITVAL_11, INITVAL_12, INITVAL_13, INITVAL_14, INITVAL_15, INITVAL_16, INITVAL_17,
        INITVAL_18, INITVAL_19, INITVAL_1A, INITVAL_1B, INITVAL_1C, INITVAL_1D, INITVAL_1E, INITVAL_1F,
        INITVAL_20, INITVAL_21, INITVAL_22, INITVAL_23, INITVAL_24, INITVAL_25, INITVAL_26, INITVAL_27,
        INITVAL_28, INITVAL_29, INITVAL_2A, INITVAL_2B, INITVAL_2C, INITVAL_2D, INITVAL_2E, INITVAL_2F,
        INITVAL_30, INITVAL_31, INITVAL_32, INITVAL_33, INITVAL_34, INITVAL_35, INITVAL_36, INITVAL_37,
        INITVAL_38, INITVAL_39, INITVAL_3A, INITVAL_3B, INITVAL_3C, INITVAL_3D, INITVAL_3E, INITVAL_3F
    };

    initial begin
        if (DATA_WIDTH_A != 36 || DATA_WIDTH_B != 36 || REGMODE_A != "NOREG" || REGMODE_B != "NOREG")
            $fatal(1, "%m: DP16KD 36-bit model needs 36-bit ports without output register");
        if (INIT_USED)
            $fatal(1, "%m: DP16KD 36-bit model has no initial contents");
    end

    always @(posedge CLKA or posedge CLKB) begin
        if (RSTA || RSTB || WEB || {CSA2, CSA1, CSA0} != 3'b000 || {CSB2, CSB1, CSB0} != 3'b000)
            $fatal(1, "%m: DP16KD 36-bit model has no reset, chip select or port B write");
    end

    // ------------------------------------------------------------------------
    // Halves
    // ------------------------------------------------------------------------
    wire [17:0] write_low  = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                              DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] write_high = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                              DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [8:0]  write_row  = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5};
    wire [8:0]  read_row   = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5};

    // A half without byte enables takes no write, so it must not count as
    // one in the collision check.
    wire        write_low_enable  = WEA && (ADA1 || ADA0);
    wire        write_high_enable = WEA && (ADA3 || ADA2);
    wire [17:0] read_low;
    wire [17:0] read_high;

    DP16KD #(
        .DATA_WIDTH_A (18),
        .DATA_WIDTH_B (18),
        .WRITEMODE_A  ("NORMAL"),
        .WRITEMODE_B  ("NORMAL")
    ) low (
        .DIA17(write_low[17]), .DIA16(write_low[16]), .DIA15(write_low[15]), .DIA14(write_low[14]),
        .DIA13(write_low[13]), .DIA12(write_low[12]), .DIA11(write_low[11]), .DIA10(write_low[10]),
        .DIA9(write_low[9]), .DIA8(write_low[8]), .DIA7(write_low[7]), .DIA6(write_low[6]),
        .DIA5(write_low[5]), .DIA4(write_low[4]), .DIA3(write_low[3]), .DIA2(write_low[2]),
        .DIA1(write_low[1]), .DIA0(write_low[0]),
        .ADA13(1'b0), .ADA12(write_row[8]), .ADA11(write_row[7]), .ADA10(write_row[6]),
        .ADA9(write_row[5]), .ADA8(write_row[4]), .ADA7(write_row[3]), .ADA6(write_row[2]),
        .ADA5(write_row[1]), .ADA4(write_row[0]), .ADA3(1'b0), .ADA2(1'b0), .ADA1(ADA1), .ADA0(ADA0),
        .CEA(CEA), .OCEA(1'b0), .CLKA(CLKA), .WEA(write_low_enable), .RSTA(1'b0), .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
        .DOA17(), .DOA16(), .DOA15(), .DOA14(), .DOA13(), .DOA12(), .DOA11(), .DOA10(), .DOA9(),
        .DOA8(), .DOA7(), .DOA6(), .DOA5(), .DOA4(), .DOA3(), .DOA2(), .DOA1(), .DOA0(),
        .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0),
        .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0),
        .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
        .ADB13(1'b0), .ADB12(read_row[8]), .ADB11(read_row[7]), .ADB10(read_row[6]),
        .ADB9(read_row[5]), .ADB8(read_row[4]), .ADB7(read_row[3]), .ADB6(read_row[2]),
        .ADB5(read_row[1]), .ADB4(read_row[0]), .ADB3(1'b0), .ADB2(1'b0), .ADB1(1'b0), .ADB0(1'b0),
        .CEB(CEB), .OCEB(1'b0), .CLKB(CLKB), .WEB(1'b0), .RSTB(1'b0), .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
        .DOB17(read_low[17]), .DOB16(read_low[16]), .DOB15(read_low[15]), .DOB14(read_low[14]),
        .DOB13(read_low[13]), .DOB12(read_low[12]), .DOB11(read_low[11]), .DOB10(read_low[10]),
        .DOB9(read_low[9]), .DOB8(read_low[8]), .DOB7(read_low[7]), .DOB6(read_low[6]),
        .DOB5(read_low[5]), .DOB4(read_low[4]), .DOB3(read_low[3]), .DOB2(read_low[2]),
        .DOB1(read_low[1]), .DOB0(read_low[0])
    );
    DP16KD #(
        .DATA_WIDTH_A (18),
        .DATA_WIDTH_B (18),
        .WRITEMODE_A  ("NORMAL"),
        .WRITEMODE_B  ("NORMAL")
    ) high (
        .DIA17(write_high[17]), .DIA16(write_high[16]), .DIA15(write_high[15]), .DIA14(write_high[14]),
        .DIA13(write_high[13]), .DIA12(write_high[12]), .DIA11(write_high[11]), .DIA10(write_high[10]),
        .DIA9(write_high[9]), .DIA8(write_high[8]), .DIA7(write_high[7]), .DIA6(write_high[6]),
        .DIA5(write_high[5]), .DIA4(write_high[4]), .DIA3(write_high[3]), .DIA2(write_high[2]),
        .DIA1(write_high[1]), .DIA0(write_high[0]),
        .ADA13(1'b0), .ADA12(write_row[8]), .ADA11(write_row[7]), .ADA10(write_row[6]),
        .ADA9(write_row[5]), .ADA8(write_row[4]), .ADA7(write_row[3]), .ADA6(write_row[2]),
        .ADA5(write_row[1]), .ADA4(write_row[0]), .ADA3(1'b0), .ADA2(1'b0), .ADA1(ADA3), .ADA0(ADA2),
        .CEA(CEA), .OCEA(1'b0), .CLKA(CLKA), .WEA(write_high_enable), .RSTA(1'b0), .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
        .DOA17(), .DOA16(), .DOA15(), .DOA14(), .DOA13(), .DOA12(), .DOA11(), .DOA10(), .DOA9(),
        .DOA8(), .DOA7(), .DOA6(), .DOA5(), .DOA4(), .DOA3(), .DOA2(), .DOA1(), .DOA0(),
        .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0),
        .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0),
        .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
        .ADB13(1'b0), .ADB12(read_row[8]), .ADB11(read_row[7]), .ADB10(read_row[6]),
        .ADB9(read_row[5]), .ADB8(read_row[4]), .ADB7(read_row[3]), .ADB6(read_row[2]),
        .ADB5(read_row[1]), .ADB4(read_row[0]), .ADB3(1'b0), .ADB2(1'b0), .ADB1(1'b0), .ADB0(1'b0),
        .CEB(CEB), .OCEB(1'b0), .CLKB(CLKB), .WEB(1'b0), .RSTB(1'b0), .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
        .DOB17(read_high[17]), .DOB16(read_high[16]), .DOB15(read_high[15]), .DOB14(read_high[14]),
        .DOB13(read_high[13]), .DOB12(read_high[12]), .DOB11(read_high[11]), .DOB10(read_high[10]),
        .DOB9(read_high[9]), .DOB8(read_high[8]), .DOB7(read_high[7]), .DOB6(read_high[6]),
        .DOB5(read_high[5]), .DOB4(read_high[4]), .DOB3(read_high[3]), .DOB2(read_high[2]),
        .DOB1(read_high[1]), .DOB0(read_high[0])
    );

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
            DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = read_low;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = read_high;

endmodule

// Inferred block RAM, written on port A and read on port B, in 9, 18 or
// 36-bit mode. It replaces the strict model when NETLIST_RAM=spoil is given.
// A read of a row that port A writes within COLLISION_NS returns inverted
// data instead of stopping the run, so a design that uses such a read still
// fails the comparison.
module DP16KD_SPOIL #(
    parameter DATA_WIDTH_A = 9,
    parameter DATA_WIDTH_B = 9,
    parameter [127:0] REGMODE_A           = "NOREG",
    parameter [127:0] REGMODE_B           = "NOREG",
    parameter [127:0] RESETMODE           = "SYNC",
    parameter [127:0] ASYNC_RESET_RELEASE = "SYNC",
    parameter [127:0] CSDECODE_A          = "0b000",
    parameter [127:0] CSDECODE_B          = "0b000",
    parameter [127:0] WRITEMODE_A         = "NORMAL",
    parameter [127:0] WRITEMODE_B         = "NORMAL",
    parameter [127:0] GSR                 = "ENABLED",
    parameter [319:0] INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0,
    parameter [319:0] INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0,
    parameter [319:0] INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0,
    parameter [319:0] INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0,
    parameter [319:0] INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0,
    parameter [319:0] INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0,
    parameter [319:0] INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0,
    parameter [319:0] INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0,
    parameter [319:0] INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0,
    parameter [319:0] INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0,
    parameter [319:0] INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0,
    parameter [319:0] INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0,
    parameter [319:0] INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0,
    parameter [319:0] INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0,
    parameter [319:0] INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0,
    parameter [319:0] INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0
) (
    input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
    input  DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7,
    input  ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
    output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
    output DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
    input  DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7,
    input  ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
    output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
    output DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    localparam real COLLISION_NS = 1.0;
    localparam integer WIDTH     = DATA_WIDTH_A;
    localparam integer LANES     = WIDTH / 9;

    // ------------------------------------------------------------------------
    // Configuration check
    // ------------------------------------------------------------------------
    localparam INIT_USED = |{
        INITVAL_00, INITVAL_01, INITVAL_02, INITVAL_03, INITVAL_04, INITVAL_05, INITVAL_06, INITVAL_07,
        INITVAL_08, INITVAL_09, INITVAL_0A, INITVAL_0B, INITVAL_0C, INITVAL_0D, INITVAL_0E, INITVAL_0F,
        INITVAL_10, INITVAL_11, INITVAL_12, INITVAL_13, INITVAL_14, INITVAL_15, INITVAL_16, INITVAL_17,
        INITVAL_18, INITVAL_19, INITVAL_1A, INITVAL_1B, INITVAL_1C, INITVAL_1D, INITVAL_1E, INITVAL_1F,
        INITVAL_20, INITVAL_21, INITVAL_22, INITVAL_23, INITVAL_24, INITVAL_25, INITVAL_26, INITVAL_27,
        INITVAL_28, INITVAL_29, INITVAL_2A, INITVAL_2B, INITVAL_2C, INITVAL_2D, INITVAL_2E, INITVAL_2F,
        INITVAL_30, INITVAL_31, INITVAL_32, INITVAL_33, INITVAL_34, INITVAL_35, INITVAL_36, INITVAL_37,
        INITVAL_38, INITVAL_39, INITVAL_3A, INITVAL_3B, INITVAL_3C, INITVAL_3D, INITVAL_3E, INITVAL_3F
    };

    initial begin
        if ((WIDTH != 9 && WIDTH != 18 && WIDTH != 36) || DATA_WIDTH_B != WIDTH ||
            REGMODE_A != "NOREG" || REGMODE_B != "NOREG")
            $fatal(1, "%m: inferred DP16KD model needs equal 9, 18 or 36-bit ports without output register");
        if (INIT_USED)
            $fatal(1, "%m: inferred DP16KD model has no initial contents");
    end

    always @(posedge CLKA or posedge CLKB) begin
        if (RSTA || RSTB || WEB || {CSA2, CSA1, CSA0} != 3'b000 || {CSB2, CSB1, CSB0} != 3'b000)
            $fatal(1, "%m: inferred DP16KD model has no reset, chip select or port B write");
    end

    // ------------------------------------------------------------------------
    // Decode
    // ------------------------------------------------------------------------
    wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    wire [10:0] row_a = WIDTH == 9 ? address_a[13:3] : WIDTH == 18 ? {1'b0, address_a[13:4]} : {2'b00, address_a[13:5]};
    wire [10:0] row_b = WIDTH == 9 ? address_b[13:3] : WIDTH == 18 ? {1'b0, address_b[13:4]} : {2'b00, address_b[13:5]};
    wire [3:0]  byte_enable = WIDTH == 9 ? 4'b0001 : WIDTH == 18 ? {2'b00, ADA1, ADA0} : {ADA3, ADA2, ADA1, ADA0};
    wire [35:0] data_a = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                          DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
                          DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                          DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};

    // ------------------------------------------------------------------------
    // Write port
    // ------------------------------------------------------------------------
    reg  [35:0] mem [0:2047];
    reg  [35:0] word_b;
    reg  [10:0] written_row;
    reg  [10:0] read_row;
    real        written_at;
    real        read_at;
    integer     index;

    initial begin
        for (index = 0; index < 2048; index = index + 1)
            mem[index] = 36'h0;
        word_b     = 36'h0;
        written_at = -1000.0;
        read_at    = -1000.0;
    end

    wire [35:0] lane_mask = {{9{byte_enable[3]}}, {9{byte_enable[2]}}, {9{byte_enable[1]}}, {9{byte_enable[0]}}};
    wire        write_a   = CEA && WEA && byte_enable != 4'b0000;

    // A write just after a read of the same row spoils that read.
    always @(posedge CLKA) begin
        if (write_a) begin
            mem[row_a] <= (mem[row_a] & ~lane_mask) | (data_a & lane_mask);
            written_row = row_a;
            written_at  = $realtime;
            if (row_a == read_row && $realtime - read_at < COLLISION_NS)
                word_b <= ~word_b;
        end
    end

    // ------------------------------------------------------------------------
    // Read port
    // ------------------------------------------------------------------------
    always @(posedge CLKB) begin
        if (CEB) begin
            read_row = row_b;
            read_at  = $realtime;
            if (row_b == written_row && $realtime - written_at < COLLISION_NS)
                word_b <= ~mem[row_b];
            else
                word_b <= mem[row_b];
        end
    end

    // 9 and 18-bit reads leave on DOB, 36-bit reads on DOA (low) and DOB
    wire [17:0] out_a = WIDTH == 36 ? word_b[17:0] : 18'h0;
    wire [17:0] out_b = WIDTH == 36 ? word_b[35:18] : WIDTH == 18 ? word_b[17:0] : {9'h0, word_b[8:0]};

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
            DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = out_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;

endmodule
