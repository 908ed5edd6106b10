// ============================================================================
// sdf_probe.v - small design for the SDF path lister: carry chains, a LUT RAM
// and a register fan-out on one clock
// ============================================================================
module sdf_probe (
    input             clk,
    input      [7:0]  a,
    input      [2:0]  read_addr,
    input      [2:0]  write_addr,
    input             write,
    output reg [15:0] y
);

    reg [15:0] r1, r2;
    reg [31:0] acc;
    reg [7:0]  mem [0:7];

    always @(posedge clk) begin
        if (write)
            mem[write_addr] <= a;
        r1 <= {r1[7:0], a};
        r2 <= r1 + r2 + {8'd0, mem[read_addr]};
        // a 32-bit carry chain, whose top bit is the slowest endpoint
        acc <= acc + {r1, r2};
        y  <= ((r2 == r1 + 16'd3) ? r1 : r2 - r1) ^ {acc[31], 15'd0};
    end

endmodule
