// Reset synchroniser with asynchronous assertion and synchronous release.
module hpe_reset_sync #(
    parameter COPY = 0              // 1: a second copy of the output stage
) (
    input  wire clk,
    input  wire reset_in_n,
    output wire reset_out_n,
    output wire copy_out_n          // equal to reset_out_n on every edge
);

// The cells only offer QN. The reset presets the first flop (QN high) and
// clears the second (QN low), so the chain needs no inverter and the output
// rises on the second edge after reset_in_n is released.
wire first_n;

DFFASRHQNx1_ASAP7_75t_L u_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (reset_in_n),
    .SETN   (1'b1),
    .QN     (first_n)
);

DFFASRHQNx1_ASAP7_75t_L u_second (
    .CLK    (clk),
    .D      (first_n),
    .RESETN (1'b1),
    .SETN   (reset_in_n),
    .QN     (reset_out_n)
);

// The copy samples the same first stage on the same edge, so it always equals
// reset_out_n. It drives only clock gate enables, which the main output reaches
// through the buffer tree of every synchronous reset (sign-off of top-final-10:
// 44 clock gate enables missed setup by up to 162.2 ps behind that tree).
generate
    if (COPY) begin : gen_copy
        DFFASRHQNx1_ASAP7_75t_L u_copy (
            .CLK    (clk),
            .D      (first_n),
            .RESETN (1'b1),
            .SETN   (reset_in_n),
            .QN     (copy_out_n)
        );
    end else begin : gen_no_copy
        assign copy_out_n = reset_out_n;
    end
endgenerate

endmodule
