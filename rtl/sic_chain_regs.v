// ----------------------------------------------------------------------------
// sic_chain_regs.v  Chain register slave
// ----------------------------------------------------------------------------

module sic_chain_regs #(
    parameter LANES = 2
) (
    input  wire                       clk,
    input  wire                       rst_n,

    input  wire                       request_valid,
    input  wire                       request_write,
    input  wire [7:0]                 request_addr,
    input  wire [31:0]                request_wdata,
    output wire                       response_valid,
    output reg  [1:0]                 response_status,
    output reg  [31:0]                response_rdata,

    input  wire                       ready,
    input  wire                       bank_valid,
    input  wire [3:0]                 bank,
    input  wire                       late_set,
    input  wire [2*5*LANES*32-1:0]    taps,
    input  wire                       update_busy,

    output reg                        ctrl_enable,
    output reg                        ctrl_adapt,
    output reg  [7:0]                 delay,
    output reg  [4:0]                 step,
    output reg  [3:0]                 cut,

    output reg  [4:0]                 tap_index,
    output wire                       tap_write,

    output wire                       command_request,
    output wire                       command_write,
    output wire [7:0]                 command_addr,
    output wire [63:0]                command_data,
    input  wire                       command_done,
    input  wire [63:0]                memory_rdata
);

    localparam TAP_COUNT = 2 * 5 * LANES;

    localparam ADDR_CTRL      = 8'h00;
    localparam ADDR_DELAY     = 8'h01;
    localparam ADDR_STEP      = 8'h02;
    localparam ADDR_CUT       = 8'h03;
    localparam ADDR_STATUS    = 8'h04;
    localparam ADDR_TAP_INDEX = 8'h05;
    localparam ADDR_TAP_DATA  = 8'h06;
    localparam ADDR_BANK_ADDR = 8'h07;
    localparam ADDR_BANK_LO   = 8'h08;
    localparam ADDR_BANK_HI   = 8'h09;
    localparam ADDR_BANK_CMD  = 8'h0A;

    localparam DONE  = 2'b01;
    localparam BUSY  = 2'b10;
    localparam ERROR = 2'b11;

    reg        late;
    reg [7:0]  bank_addr;
    reg [31:0] bank_low;
    reg [31:0] bank_high;
    reg        tap_open;
    reg        command_open;

    // ------------------------------------------------------------------------
    // Decode
    // ------------------------------------------------------------------------

    // The request fields stay in the pin registers until the next request,
    // so an open access keeps using them.
    wire        start      = request_valid & ~tap_open & ~command_open;
    wire        read       = ~request_write;
    wire        tap_range  = (tap_index < TAP_COUNT[4:0]);

    // The selected tap is registered, because the select from TAP_INDEX
    // and the response logic behind it miss the sample clock in one cycle.
    // A TAP_DATA read returns the tap as it stood one cycle before the
    // request reached the partition, which is still a cycle of the access.
    reg  [31:0] tap_value;

    always @(posedge clk) begin
        if (!rst_n) begin
            tap_value <= 32'd0;
        end else begin
            tap_value <= taps[32*tap_index +: 32];
        end
    end

    reg  [1:0]  status;
    reg  [31:0] rdata;
    reg         opens_tap;
    reg         opens_command;

    always @(*) begin
        status        = DONE;
        rdata         = 32'd0;
        opens_tap     = 1'b0;
        opens_command = 1'b0;
        case (request_addr)
            ADDR_CTRL: begin
                rdata = {30'd0, ctrl_adapt, ctrl_enable};
            end
            ADDR_DELAY: begin
                rdata  = {24'd0, delay};
                status = (request_write && ctrl_enable) ? BUSY : DONE;
            end
            ADDR_STEP: begin
                rdata  = {27'd0, step};
                status = (request_write && ctrl_enable) ? BUSY : DONE;
            end
            ADDR_CUT: begin
                rdata  = {28'd0, cut};
                status = (request_write && ctrl_enable) ? BUSY : DONE;
            end
            ADDR_STATUS: begin
                rdata = {23'd0, late, bank, 1'b0, bank_valid, ctrl_enable, ready};
            end
            ADDR_TAP_INDEX: begin
                rdata = {27'd0, tap_index};
            end
            ADDR_TAP_DATA: begin
                rdata     = tap_value;
                status    = !tap_range ? ERROR : (request_write && ctrl_enable) ? BUSY : DONE;
                opens_tap = request_write & tap_range & ~ctrl_enable;
            end
            ADDR_BANK_ADDR: begin
                rdata = {24'd0, bank_addr};
            end
            ADDR_BANK_LO: begin
                rdata = bank_low;
            end
            ADDR_BANK_HI: begin
                rdata = bank_high;
            end
            ADDR_BANK_CMD: begin
                status        = (request_write && ctrl_enable) ? BUSY : DONE;
                opens_command = request_write & ~ctrl_enable;
            end
            default: begin
                status = ERROR;
            end
        endcase
    end

    wire apply = start & ready & (status == DONE) & request_write;

    // ------------------------------------------------------------------------
    // Open accesses
    // ------------------------------------------------------------------------

    // A tap write waits until no update is in flight, and a bank command
    // waits for the memory engine, which finishes a write-back first.
    wire tap_finish     = tap_open & ~update_busy;
    wire command_finish = command_open & command_done;
    wire open_abort     = (tap_open | command_open) & ~ready;

    always @(posedge clk) begin
        if (!rst_n || open_abort) begin
            tap_open     <= 1'b0;
            command_open <= 1'b0;
        end else if (start && ready) begin
            tap_open     <= opens_tap;
            command_open <= opens_command;
        end else begin
            tap_open     <= tap_open & ~tap_finish;
            command_open <= command_open & ~command_finish;
        end
    end

    assign tap_write       = tap_finish & ready;
    assign command_request = command_open & ready;
    assign command_write   = request_wdata[0];
    assign command_addr    = bank_addr;
    assign command_data    = {bank_high, bank_low};

    // ------------------------------------------------------------------------
    // Response
    // ------------------------------------------------------------------------

    wire start_reply = start & ~(ready & (opens_tap | opens_command));

    assign response_valid = start_reply | open_abort | tap_write | (command_finish & ready);

    always @(*) begin
        if (start_reply) begin
            response_status = ready ? status : BUSY;
            response_rdata  = (ready && read && (status == DONE)) ? rdata : 32'd0;
        end else begin
            response_status = open_abort ? BUSY : DONE;
            response_rdata  = 32'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            ctrl_enable <= 1'b0;
            ctrl_adapt  <= 1'b0;
        end else if (apply && (request_addr == ADDR_CTRL)) begin
            ctrl_enable <= request_wdata[0];
            ctrl_adapt  <= request_wdata[1];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            delay <= 8'd0;
        end else if (apply && (request_addr == ADDR_DELAY)) begin
            delay <= request_wdata[7:0];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            step <= 5'd0;
        end else if (apply && (request_addr == ADDR_STEP)) begin
            step <= request_wdata[4:0];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            cut <= 4'd0;
        end else if (apply && (request_addr == ADDR_CUT)) begin
            cut <= request_wdata[3:0];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            tap_index <= 5'd0;
        end else if (apply && (request_addr == ADDR_TAP_INDEX)) begin
            tap_index <= request_wdata[4:0];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            bank_addr <= 8'd0;
        end else if (apply && (request_addr == ADDR_BANK_ADDR)) begin
            bank_addr <= request_wdata[7:0];
        end
    end

    // A late flag raised in the cycle of a clearing write stays set
    always @(posedge clk) begin
        if (!rst_n) begin
            late <= 1'b0;
        end else if (late_set) begin
            late <= 1'b1;
        end else if (apply && (request_addr == ADDR_STATUS) && request_wdata[8]) begin
            late <= 1'b0;
        end
    end

    // The word buffer takes ring writes and the data of a bank read
    always @(posedge clk) begin
        if (!rst_n) begin
            bank_low  <= 32'd0;
            bank_high <= 32'd0;
        end else if (command_finish && ready && !request_wdata[0]) begin
            bank_low  <= memory_rdata[31:0];
            bank_high <= memory_rdata[63:32];
        end else if (apply && (request_addr == ADDR_BANK_LO)) begin
            bank_low  <= request_wdata;
        end else if (apply && (request_addr == ADDR_BANK_HI)) begin
            bank_high <= request_wdata;
        end
    end

endmodule
