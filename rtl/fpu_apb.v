// ---------------------------------------------------------------------------
// fpu_apb.v
// APB registers and mode and flag handshake
// ---------------------------------------------------------------------------

module fpu_apb (
    // APB domain
    input         apb_pclk,
    input         apb_rst,
    input         apb_psel,
    input         apb_penable,
    input         apb_pwrite,
    input  [11:0] apb_paddr,
    // verilator lint_off UNUSEDSIGNAL
    input  [31:0] apb_pwdata,
    // verilator lint_on UNUSEDSIGNAL
    output [31:0] apb_prdata,
    output        apb_pready,
    output        apb_pslverr,

    // Core domain
    input         clk,
    input         rst,
    output        core_mode_valid,
    output [1:0]  core_mode0,
    output [1:0]  core_mode1,
    input  [4:0]  core_flags0,
    input  [4:0]  core_flags1,
    input  [1:0]  core_drop
);

    // ------------------------------------------------------------------------
    // Crossings
    // ------------------------------------------------------------------------

    reg        request;
    reg        acknowledge;
    reg        core_ready;
    wire       request_seen;
    wire       apb_reset_seen;
    wire       acknowledge_seen;
    wire       core_reset_seen;
    wire       core_ready_seen;

    fpu_sync #(
        .WIDTH (2)
    ) u_request_sync (
        .clk (clk),
        .d   ({apb_rst, request}),
        .q   ({apb_reset_seen, request_seen})
    );

    fpu_sync #(
        .WIDTH (3)
    ) u_core_sync (
        .clk (apb_pclk),
        .d   ({core_ready, rst, acknowledge}),
        .q   ({core_ready_seen, core_reset_seen, acknowledge_seen})
    );

    // Held payloads, sampled only behind the synchronized handshake
    reg [3:0]  mode_payload;
    reg        mode_usable;
    reg        merged;
    reg [11:0] response;
    reg [11:0] gathered;

    // ========================================================================
    // APB domain
    // ========================================================================

    // ------------------------------------------------------------------------
    // Decode
    // ------------------------------------------------------------------------

    localparam [1:0] MODE   = 2'd0;
    localparam [1:0] FLAGS0 = 2'd1;
    localparam [1:0] FLAGS1 = 2'd2;
    localparam [1:0] STATUS = 2'd3;

    wire [1:0] index  = apb_paddr[3:2];
    wire       mapped = (apb_paddr[11:4] == 8'd0) & (apb_paddr[1:0] == 2'd0);
    wire       access = apb_psel & apb_penable;

    // Every access but a MODE read waits for a round trip.
    wire       waits  = mapped & (apb_pwrite | (index != MODE));

    // ------------------------------------------------------------------------
    // Handshake
    // ------------------------------------------------------------------------

    wire start = ~request & ~acknowledge_seen & ~apb_rst;
    wire merge = request & acknowledge_seen & ~apb_rst;

    always @(posedge apb_pclk) begin
        if (apb_rst) begin
            request <= 1'b0;
        end else if (start) begin
            request <= 1'b1;
        end else if (merge) begin
            request <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Access tracking
    // ------------------------------------------------------------------------

    // A transfer begins in its setup phase, or in its first access cycle if
    // the setup phase fell in reset. Only a round trip that starts from then
    // on can complete it.
    reg  started;
    reg  armed;
    reg  done;

    reg  ready;
    reg  error;

    wire complete   = access & ready;
    wire transfer   = apb_psel & ~started & ~apb_rst;
    wire mode_write = transfer & apb_pwrite & mapped & (index == MODE);

    always @(posedge apb_pclk) begin
        if (apb_rst) begin
            started <= 1'b0;
            armed   <= 1'b0;
            done    <= 1'b0;
        end else if (complete) begin
            started <= 1'b0;
            armed   <= 1'b0;
            done    <= 1'b0;
        end else begin
            started <= apb_psel;
            if (apb_psel & start) begin
                armed <= 1'b1;
            end
            if (armed & merge) begin
                done <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    reg [3:0]  mode;
    reg [4:0]  flags0;
    reg [4:0]  flags1;
    reg [1:0]  dropped;

    wire [3:0]  mode_next = mode_write ? apb_pwdata[3:0] : mode;
    wire        clear     = complete & apb_pwrite & mapped;
    wire [4:0]  clear0    = (clear & (index == FLAGS0)) ? apb_pwdata[4:0] : 5'd0;
    wire [4:0]  clear1    = (clear & (index == FLAGS1)) ? apb_pwdata[4:0] : 5'd0;
    wire [1:0]  clear2    = (clear & (index == STATUS)) ? apb_pwdata[1:0] : 2'd0;
    wire [11:0] arrived   = merge ? response : 12'd0;

    // A clear acts after the response of the same edge has been merged.
    always @(posedge apb_pclk) begin
        if (apb_rst) begin
            mode    <= 4'd0;
            flags0  <= 5'd0;
            flags1  <= 5'd0;
            dropped <= 2'd0;
        end else begin
            mode    <= mode_next;
            flags0  <= (flags0 | arrived[4:0]) & ~clear0;
            flags1  <= (flags1 | arrived[9:5]) & ~clear1;
            dropped <= (dropped | arrived[11:10]) & ~clear2;
        end
    end

    // The payloads have no reset, so an APB reset never changes them while
    // the core domain may sample them. A request carries the mode that the
    // MODE register holds after the same edge. Only a request raised while
    // the core domain is seen out of reset may make the modes valid.
    always @(posedge apb_pclk) begin
        if (start) begin
            mode_payload <= mode_next;
            mode_usable  <= ~core_reset_seen;
            merged       <= 1'b0;
        end else if (merge) begin
            merged <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    reg [31:0] read_data;

    always @(*) begin
        case (index)
            MODE:    read_data = {28'd0, mode};
            FLAGS0:  read_data = {27'd0, flags0};
            FLAGS1:  read_data = {27'd0, flags1};
            default: read_data = {23'd0, core_ready_seen, 6'd0, dropped};
        endcase
    end

    // An access skips the round trip only while the core domain is seen in
    // reset and the newest round trip was raised in that view. A round trip
    // raised before the core reset was seen could still give the core domain
    // valid modes after the release, without the writes that complete now.
    wire core_idle = core_reset_seen & ~mode_usable;

    // The response is registered one cycle ahead, because the port budgets
    // leave no time for a path from apb_paddr to apb_pready. An access that
    // needs no round trip still completes without a wait state.
    reg [31:0] read_data_q;

    always @(posedge apb_pclk) begin
        if (apb_rst) begin
            ready <= 1'b0;
            error <= 1'b0;
        end else begin
            ready <= apb_psel & ~complete & (~waits | core_idle | done);
            error <= apb_psel & ~complete & ~mapped;
        end
    end

    always @(posedge apb_pclk) begin
        read_data_q <= mapped ? read_data : 32'd0;
    end

    assign apb_prdata  = read_data_q;
    assign apb_pready  = ready;
    assign apb_pslverr = error & ready;

    // ========================================================================
    // Core domain
    // ========================================================================

    // ------------------------------------------------------------------------
    // Handshake
    // ------------------------------------------------------------------------

    // The acknowledge follows the synchronized request and has no reset. A
    // core reset must not cut a round trip short, because the core domain
    // could then load a new response while the APB domain still samples the
    // old one, and a request held over the reset would carry stale modes.
    wire capture = request_seen & ~acknowledge;

    // A request that falls without a merge was cut short by an APB reset, so
    // its response goes back to the gathered flags.
    wire restore = ~request_seen & acknowledge & ~merged;

    // Both domains seen in reset at once is a power-on. The gathered flags
    // and any response taken before it may hold power-up values, so both
    // are dropped then. A core reset alone keeps them.
    wire power_on = rst & apb_reset_seen;
    reg  response_valid;

    always @(posedge clk) begin
        if (power_on) begin
            response_valid <= 1'b0;
        end else if (capture) begin
            response_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        acknowledge <= request_seen;
    end

    always @(posedge clk) begin
        if (capture) begin
            response <= gathered;
        end
    end

    // ------------------------------------------------------------------------
    // Gathered flags
    // ------------------------------------------------------------------------

    wire [11:0] raised   = {core_drop, core_flags1, core_flags0};
    wire [11:0] returned = response_valid ? response : 12'd0;

    always @(posedge clk) begin
        if (power_on) begin
            gathered <= 12'd0;
        end else if (capture) begin
            gathered <= raised;
        end else if (restore) begin
            gathered <= gathered | raised | returned;
        end else begin
            gathered <= gathered | raised;
        end
    end

    // ------------------------------------------------------------------------
    // Rounding modes
    // ------------------------------------------------------------------------

    // A request seen in the first two cycles after the release may have
    // been raised before it, with modes older than a MODE write that began
    // as the reset ended. Such a round trip loads the modes but does not
    // make them valid.
    reg [1:0] recent_reset;
    reg [3:0] core_mode;

    always @(posedge clk) begin
        if (rst) begin
            recent_reset <= 2'b11;
        end else begin
            recent_reset <= {recent_reset[0], 1'b0};
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            core_ready <= 1'b0;
            core_mode  <= 4'd0;
        end else if (capture) begin
            core_ready <= core_ready | (mode_usable & ~recent_reset[1]);
            core_mode  <= mode_payload;
        end
    end

    assign core_mode_valid = core_ready;
    assign core_mode0      = core_mode[1:0];
    assign core_mode1      = core_mode[3:2];

endmodule
