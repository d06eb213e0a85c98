// Line node with mutant 14 of the mutation run in its second grant, for an equivalence proof.
module hpe_line_node_mutant #(
    parameter FLIP_ACTIVE = 0,      // 1 moves the flip to the active class
    parameter CHAIN = 1             // 1 when the outer column feeds the chain input
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         chain_valid,
    input  wire         chain_valid_next,
    input  wire [550:0] chain_line,
    output wire         chain_ready,
    input  wire         south_valid,
    input  wire [550:0] south_line,
    output wire         south_ready,
    input  wire         north_valid,
    input  wire [550:0] north_line,
    output wire         north_ready,
    output reg          out_valid,
    output wire         out_valid_next,
    output wire [550:0] out_line,
    input  wire         out_ready
);

localparam WIDTH = 551;

// ================================================================
// ENTRY ORDER
// ================================================================

reg  [1:0]   full_q;
reg  [1:0]   head_q;                // one-hot oldest entry, a pair of flops for an AND-OR mux
wire         load0;
wire         load1;
reg  [550:0] entry0_q;
reg  [550:0] entry1_q;

wire       pop = out_valid & out_ready;
wire       keep0 = full_q[0] & ~(pop & head_q[0]);
wire       keep1 = full_q[1] & ~(pop & head_q[1]);
wire [1:0] full_next = {keep1 | load1, keep0 | load0};

reg oldest_next;

always @(*) begin
    if (keep0 & keep1)
        oldest_next = head_q[1];
    else if (keep0)
        oldest_next = 1'b0;
    else if (keep1)
        oldest_next = 1'b1;
    else
        oldest_next = ~load0 & load1;
end

always @(posedge clk) begin
    if (reset) begin
        full_q <= 2'd0;
        head_q <= 2'b01;
        out_valid <= 1'b0;
    end else begin
        full_q <= full_next;
        head_q <= {oldest_next, ~oldest_next};
        out_valid <= |full_next;
    end
end

// The next node and the centre merge choose their ready a cycle ahead from
// out_valid_next, the D input of out_valid.
assign out_valid_next = |full_next;
assign out_line = ({WIDTH{head_q[0]}} & entry0_q) | ({WIDTH{head_q[1]}} & entry1_q);

// GRANT PATTERN
// Grants go in rounds of four slots: chain, south, chain, north in an inner
// node, south, north, south, north in an outer one. The chain carries two
// partitions, so every partition behind a node gets the same share.
function [1:0] slot_input;
    input [1:0] slot;
    begin
        if (CHAIN != 0)
            slot_input = slot[0] ? (slot[1] ? 2'd2 : 2'd1) : 2'd0;
        else
            slot_input = slot[0] ? 2'd2 : 2'd1;
    end
endfunction

function [2:0] pick;
    input [2:0] candidates;
    input [1:0] start;
    integer offset;
    reg [1:0] trial;
    reg [1:0] slot;
    reg       found;
    begin
        found = 1'b0;
        slot = start;
        for (offset = 3; offset >= 0; offset = offset - 1) begin
            trial = start + offset[1:0];
            if (candidates[slot_input(trial)]) begin
                found = 1'b1;
                slot = trial;
            end
        end
        pick = {found, slot};
    end
endfunction

function [2:0] pick_class;
    input [2:0] sure_set;
    input [2:0] taken_set;
    input [2:0] active_set;
    input [2:0] idle_set;
    input [1:0] start;
    begin
        if (|sure_set)
            pick_class = pick(sure_set, start);
        else if (|taken_set)
            pick_class = pick(taken_set, start);
        else if (|active_set)
            pick_class = pick(active_set, start);
        else
            pick_class = pick(idle_set, start);
    end
endfunction


function [1:0] slot_input_m14;
    input [1:0] slot;
    begin
        if (CHAIN != 0)
            slot_input_m14 = slot[0] ? (slot[1] ? 2'd2 : 2'd0) : 2'd0;
        else
            slot_input_m14 = slot[0] ? 2'd2 : 2'd0;
    end
endfunction

function [2:0] pick_m14;
    input [2:0] candidates;
    input [1:0] start;
    integer offset;
    reg [1:0] trial;
    reg [1:0] slot;
    reg       found;
    reg [1:0] number;
    begin
        found = 1'b0;
        slot = start;
        for (offset = 3; offset >= 0; offset = offset - 1) begin
            trial = start + offset[1:0];
            number = (offset == 2) ? slot_input_m14(trial) : slot_input(trial);
            if (candidates[number]) begin
                found = 1'b1;
                slot = trial;
            end
        end
        pick_m14 = {found, slot};
    end
endfunction

function [2:0] pick_class_m14;
    input [2:0] sure_set;
    input [2:0] taken_set;
    input [2:0] active_set;
    input [2:0] idle_set;
    input [1:0] start;
    begin
        if (|sure_set)
            pick_class_m14 = pick(sure_set, start);
        else if (|taken_set)
            pick_class_m14 = pick(taken_set, start);
        else if (|active_set)
            pick_class_m14 = FLIP_ACTIVE ? pick_m14(active_set, start) : pick(active_set, start);
        else
            pick_class_m14 = FLIP_ACTIVE ? pick(idle_set, start) : pick_m14(idle_set, start);
    end
endfunction

function [2:0] one_hot;
    input       found;
    input [1:0] number;
    begin
        one_hot = {found & (number == 2'd2), found & (number == 2'd1), found & (number == 2'd0)};
    end
endfunction

// ================================================================
// GRANT
// ================================================================

// Inputs are numbered chain 0, south 1, north 2.
reg [2:0] ready_q;
reg [2:0] source0_q;                // input that loads entry 0 this cycle
reg [2:0] source1_q;                // input that loads entry 1 this cycle
reg [1:0] pointer_q;                // next slot of the grant pattern
reg [1:0] south_recent_q;           // cycles left in which south counts as active
reg [1:0] north_recent_q;

wire [2:0] in_valid = {north_valid, south_valid, chain_valid & (CHAIN != 0)};
wire [2:0] take = in_valid & ready_q;

assign load0 = |(source0_q & in_valid);
assign load1 = |(source1_q & in_valid);

// Candidates
// Ready is a flop, so it is chosen a cycle ahead, in this order:
//   - inputs sure to be valid next cycle: the chain by the outer node's
//     next state, a partition that shows a line not taken this cycle
//   - a partition taking a line now, which has another if it is backlogged
//   - a partition that took a line in the last three cycles
//   - an idle partition, so that a new line waits no cycle in an empty node
wire       south_active = south_recent_q != 2'd0;
wire       north_active = north_recent_q != 2'd0;
wire [2:0] sure = {north_valid & ~take[2], south_valid & ~take[1], (CHAIN != 0) & chain_valid_next};
wire [2:0] taken = {take[2], take[1], 1'b0};
wire [2:0] quiet = {~north_valid, ~south_valid, 1'b0};
wire [2:0] active = quiet & {north_active, south_active, 1'b0};
wire [2:0] idle = quiet & ~{north_active, south_active, 1'b0};

wire [2:0] first_pick = pick_class(sure, taken, active, idle, pointer_q);
wire [2:0] first_winner = one_hot(first_pick[2], slot_input(first_pick[1:0]));

wire [2:0] second_pick = pick_class_m14(sure & ~first_winner, taken & ~first_winner, active & ~first_winner,
                                    idle & ~first_winner, first_pick[1:0] + 2'd1);
wire [2:0] second_winner = one_hot(second_pick[2], slot_input(second_pick[1:0]));

// Ready is offered only for an entry that is free after this edge, so a
// line that arrives always has room.
wire [1:0] free = ~full_next;

reg [2:0] source0_next;
reg [2:0] source1_next;
reg [1:0] pointer_next;

always @(*) begin
    source0_next = 3'd0;
    source1_next = 3'd0;
    pointer_next = pointer_q;
    if (free[0] & free[1]) begin
        source0_next = first_winner;
        source1_next = second_winner;
        if (second_pick[2])
            pointer_next = second_pick[1:0] + 2'd1;
        else if (first_pick[2])
            pointer_next = first_pick[1:0] + 2'd1;
    end else if (free[0] | free[1]) begin
        if (free[0])
            source0_next = first_winner;
        else
            source1_next = first_winner;
        if (first_pick[2])
            pointer_next = first_pick[1:0] + 2'd1;
    end
end

always @(posedge clk) begin
    if (reset) begin
        ready_q <= 3'd0;
        source0_q <= 3'd0;
        source1_q <= 3'd0;
        pointer_q <= 2'd0;
        south_recent_q <= 2'd0;
        north_recent_q <= 2'd0;
    end else begin
        ready_q <= source0_next | source1_next;
        source0_q <= source0_next;
        source1_q <= source1_next;
        pointer_q <= pointer_next;
        if (take[1])
            south_recent_q <= 2'd3;
        else if (south_recent_q != 2'd0)
            south_recent_q <= south_recent_q - 2'd1;
        if (take[2])
            north_recent_q <= 2'd3;
        else if (north_recent_q != 2'd0)
            north_recent_q <= north_recent_q - 2'd1;
    end
end

assign chain_ready = ready_q[0];
assign south_ready = ready_q[1];
assign north_ready = ready_q[2];

// ================================================================
// ENTRIES
// ================================================================

wire [550:0] entry0_next = ({WIDTH{source0_q[0]}} & chain_line)
                         | ({WIDTH{source0_q[1]}} & south_line)
                         | ({WIDTH{source0_q[2]}} & north_line);
wire [550:0] entry1_next = ({WIDTH{source1_q[0]}} & chain_line)
                         | ({WIDTH{source1_q[1]}} & south_line)
                         | ({WIDTH{source1_q[2]}} & north_line);

wire entry0_clk;
wire entry1_clk;

hpe_clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      (load0),
    .test_enable (scan_en),
    .gated_clk   (entry0_clk)
);

hpe_clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      (load1),
    .test_enable (scan_en),
    .gated_clk   (entry1_clk)
);

always @(posedge entry0_clk) begin
    entry0_q <= entry0_next;
end

always @(posedge entry1_clk) begin
    entry1_q <= entry1_next;
end

endmodule
