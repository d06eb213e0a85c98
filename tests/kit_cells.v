// Behavioural models of the four ASAP7 cells that the RTL instantiates, for the four-state run.

// Clock gate with its latch open while CLK is low.
module ICGx1_ASAP7_75t_L (
    output wire GCLK,
    input  wire ENA,
    input  wire SE,
    input  wire CLK
);

reg enable_latch;

always @(CLK or ENA or SE)
    if (!CLK)
        enable_latch <= ENA | SE;

assign GCLK = CLK & enable_latch;

endmodule

// Flop with asynchronous reset and set and an inverted output. With both low, the
// set wins (QN low), as in the kit's Liberty.
module DFFASRHQNx1_ASAP7_75t_L (
    output reg  QN,
    input  wire D,
    input  wire RESETN,
    input  wire SETN,
    input  wire CLK
);

always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN)
        QN <= 1'b0;
    else if (!RESETN)
        QN <= 1'b1;
    else
        QN <= ~D;

endmodule

// Two-input OR.
module OR2x2_ASAP7_75t_L (
    output wire Y,
    input  wire A,
    input  wire B
);

assign Y = A | B;

endmodule

// Buffer.
module BUFx4_ASAP7_75t_L (
    output wire Y,
    input  wire A
);

assign Y = A;

endmodule
