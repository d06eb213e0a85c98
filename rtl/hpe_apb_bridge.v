// APB bridge from pclk into the core clock by request and acknowledge toggles.
module hpe_apb_bridge (
    input  wire        pclk,
    input  wire        presetn,
    input  wire        clk,
    input  wire        core_reset,       // synchronous core reset
    input  wire        scan_en,
    input  wire [11:0] apb_paddr,
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [31:0] apb_pwdata,
    output reg  [31:0] apb_prdata,
    output wire        apb_pready,
    output reg         apb_pslverr,
    output reg         irq,
    input  wire        irq_core,
    output reg         access_request,
    output reg         access_write,
    output reg  [11:0] access_addr,
    output reg  [31:0] access_wdata,
    input  wire        access_done,
    input  wire [31:0] access_rdata,
    input  wire        access_error
);

// RESETS
// Both sides of the bridge belong to presetn. The core side keeps running
// through a core reset and answers for the registers, so the two toggles
// never disagree and a request is never left over from before that reset.
wire apb_reset_n;
wire bridge_reset_n;

hpe_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .reset_in_n  (presetn),
    .reset_out_n (apb_reset_n),
    .copy_out_n  ()
);

hpe_reset_sync u_bridge_reset_sync (
    .clk         (clk),
    .reset_in_n  (presetn),
    .reset_out_n (bridge_reset_n),
    .copy_out_n  ()
);

wire apb_reset = ~apb_reset_n;
wire bridge_reset = ~bridge_reset_n;

// ================================================================
// PCLK SIDE
// ================================================================

localparam APB_IDLE = 2'd0;
localparam APB_WAIT = 2'd1;
localparam APB_DONE = 2'd2;

reg [1:0]  apb_state_q;
reg        request_toggle_q;
reg        pready_q;
reg [11:0] apb_addr_q;
reg        apb_write_q;
reg [31:0] apb_wdata_q;
reg        acknowledge_toggle_q;     // core side
reg        answer_error_q;           // core side
reg [31:0] answer_rdata_q;           // core side

wire acknowledge_seen;
wire irq_seen;

hpe_sync #(.WIDTH(2)) u_apb_sync (
    .clk (pclk),
    .d   ({irq_core, acknowledge_toggle_q}),
    .q   ({irq_seen, acknowledge_seen})
);

// A transfer starts on psel in IDLE, also in its access phase. Its setup
// phase can fall in the two pclk cycles in which presetn is still being
// released here, and the address and data stay valid through both phases.
wire setup = apb_psel & (apb_state_q == APB_IDLE);
wire answered = (apb_state_q == APB_WAIT) & (acknowledge_seen == request_toggle_q);

// Transfer capture
wire capture_clk;

hpe_clock_gate u_capture_gate (
    .clk         (pclk),
    .enable      (setup),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
);

always @(posedge capture_clk) begin
    apb_addr_q <= apb_paddr;
    apb_write_q <= apb_pwrite;
    apb_wdata_q <= apb_pwdata;
end

// Transfer state
always @(posedge pclk) begin
    if (apb_reset) begin
        apb_state_q <= APB_IDLE;
        request_toggle_q <= 1'b0;
        pready_q <= 1'b0;
        apb_pslverr <= 1'b0;
    end else begin
        case (apb_state_q)
            APB_IDLE: begin
                if (setup) begin
                    apb_state_q <= APB_WAIT;
                    request_toggle_q <= ~request_toggle_q;
                end
            end
            APB_WAIT: begin
                if (answered) begin
                    apb_state_q <= APB_DONE;
                    pready_q <= 1'b1;
                    apb_pslverr <= answer_error_q;
                end
            end
            default: begin
                apb_state_q <= APB_IDLE;
                pready_q <= 1'b0;
                apb_pslverr <= 1'b0;
            end
        endcase
    end
end

// Read data
wire rdata_clk;

hpe_clock_gate u_rdata_gate (
    .clk         (pclk),
    .enable      (answered),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
);

always @(posedge rdata_clk) begin
    apb_prdata <= answer_rdata_q;
end

assign apb_pready = pready_q & apb_reset_n;

// Interrupt
always @(posedge pclk) begin
    if (apb_reset)
        irq <= 1'b0;
    else
        irq <= irq_seen;
end

// ================================================================
// CORE SIDE
// ================================================================

reg  request_seen_q;
wire request_sync;

hpe_sync #(.WIDTH(1)) u_core_sync (
    .clk (clk),
    .d   (request_toggle_q),
    .q   (request_sync)
);

// While the core is in reset a new request, or one that the reset caught,
// is answered at once with an error and reaches no register.
wire new_request = (request_sync != request_seen_q) & ~access_request;
wire refuse = (new_request | access_request) & core_reset;
wire answer = (access_request & access_done) | refuse;

// Transfer capture
// The pclk side holds its capture registers while its toggle is pending, so
// they are stable when the synchronised toggle arrives.
wire access_clk;

hpe_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (new_request),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
);

always @(posedge access_clk) begin
    access_addr <= apb_addr_q;
    access_write <= apb_write_q;
    access_wdata <= apb_wdata_q;
end

// Answer
wire answer_clk;

hpe_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (answer),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
);

always @(posedge answer_clk) begin
    if (refuse)
        answer_rdata_q <= 32'd0;
    else
        answer_rdata_q <= access_rdata;
end

always @(posedge clk) begin
    if (bridge_reset) begin
        request_seen_q <= 1'b0;
        access_request <= 1'b0;
        acknowledge_toggle_q <= 1'b0;
        answer_error_q <= 1'b0;
    end else begin
        if (new_request)
            request_seen_q <= request_sync;
        if (answer)
            access_request <= 1'b0;
        else if (new_request)
            access_request <= 1'b1;
        if (answer) begin
            acknowledge_toggle_q <= ~acknowledge_toggle_q;
            answer_error_q <= refuse | access_error;
        end
    end
end

endmodule
