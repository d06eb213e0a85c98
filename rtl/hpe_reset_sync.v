// Reset synchroniser with asynchronous assertion and synchronous release.
module hpe_reset_sync #(
    parameter COPY = 0              // 1: a second copy of the output stage
) (
    input  wire clk,
    input  wire reset_in_n,
    output wire reset_out_n,
    output wire copy_out_n          // released no later than reset_out_n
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

wire second_n;

DFFASRHQNx1_ASAP7_75t_L u_second (
    .CLK    (clk),
    .D      (first_n),
    .RESETN (1'b1),
    .SETN   (reset_in_n),
    .QN     (second_n)
);

// The copy is a second chain of its own, since a synchroniser's first stage may
// feed only its second: two flops on one first stage can resolve its
// metastability on different edges. Its output drives only clock gate enables,
// which the main output reaches through the buffer tree of every synchronous
// reset (sign-off of top-final-10: 44 clock gate enables missed setup by up to
// 162.2 ps behind that tree). The two chains release on the same edge unless
// one of their first stages resolves a cycle late, as each may when reset_in_n
// is released close to a clock edge. copy_out_n is the OR of both, so that it
// is released no later than reset_out_n: a clock gate held open in the cycle
// after the core reset's release would load registers that are not enabled.
// The OR and a buffer ahead of reset_out_n are cells of their own, so that the
// second flop's output has two loads and the OR is not placed behind the
// buffer tree of reset_out_n.
generate
    if (COPY) begin : gen_copy
        wire copy_first_n;
        wire copy_second_n;

        DFFASRHQNx1_ASAP7_75t_L u_copy_first (
            .CLK    (clk),
            .D      (1'b1),
            .RESETN (reset_in_n),
            .SETN   (1'b1),
            .QN     (copy_first_n)
        );

        DFFASRHQNx1_ASAP7_75t_L u_copy (
            .CLK    (clk),
            .D      (copy_first_n),
            .RESETN (1'b1),
            .SETN   (reset_in_n),
            .QN     (copy_second_n)
        );

        OR2x2_ASAP7_75t_L u_copy_or (
            .A (copy_second_n),
            .B (second_n),
            .Y (copy_out_n)
        );

        BUFx4_ASAP7_75t_L u_out_buffer (
            .A (second_n),
            .Y (reset_out_n)
        );
    end else begin : gen_no_copy
        assign reset_out_n = second_n;
        assign copy_out_n = second_n;
    end
endgenerate

endmodule
