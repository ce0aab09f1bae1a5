// ----------------------------------------------------------------------------
// sic_ring_node.v  Register ring node, ring side of the crossing
// ----------------------------------------------------------------------------

module sic_ring_node (
    input  wire        clk,
    input  wire        rst_n,

    // Ring
    input  wire [7:0]  ring_in_data,
    input  wire        ring_in_frame,
    output reg  [7:0]  ring_out_data,
    output reg         ring_out_frame,

    // Request to the register file
    output reg         request_toggle,
    output reg         request_write,
    output reg  [2:0]  request_target,
    output reg         request_reserved,
    output reg  [7:0]  request_address,
    output reg  [31:0] request_wdata,

    // Answer from the register file
    input  wire        answer_toggle,
    input  wire        answer_done,
    input  wire        answer_error,
    input  wire [31:0] answer_rdata
);

    localparam [7:0] STATUS_DONE  = 8'h01;
    localparam [7:0] STATUS_BUSY  = 8'h02;
    localparam [7:0] STATUS_ERROR = 8'h03;

    // ------------------------------------------------------------------------
    // Input register (stage 1)
    // ------------------------------------------------------------------------
    reg [7:0] input_data;
    reg       input_frame;

    always @(posedge clk) begin
        if (!rst_n) begin
            input_data  <= 8'h00;
            input_frame <= 1'b0;
        end else begin
            input_data  <= ring_in_data;
            input_frame <= ring_in_frame;
        end
    end

    // ------------------------------------------------------------------------
    // Frame parser
    // ------------------------------------------------------------------------
    reg [1:0] armed;
    reg [2:0] next_index;
    reg       next_inside;
    reg       frame_mine;

    // Markers are ignored for two cycles after the internal reset releases,
    // so that a frame whose byte 0 is sampled at one of the first three
    // edges with the pin high is neither executed nor forwarded as a frame.
    wire       frame_start = input_frame & armed[1];
    wire       byte_inside = frame_start | next_inside;
    wire [2:0] byte_index  = frame_start ? 3'd0 : next_index;

    // The access starts when byte 6 is in stage 1 and byte 7 is at the pins.
    // Waiting for byte 7 keeps a frame that a new marker cuts at byte 7 from
    // being executed.
    wire frame_last = byte_inside & (byte_index == 3'd6) & frame_mine & ~ring_in_frame;

    always @(posedge clk) begin
        if (!rst_n) begin
            armed       <= 2'b00;
            next_index  <= 3'd0;
            next_inside <= 1'b0;
            frame_mine  <= 1'b0;
        end else begin
            armed       <= {armed[0], 1'b1};
            next_index  <= byte_index + 3'd1;
            next_inside <= byte_inside & (byte_index != 3'd7);
            if (frame_start) begin
                frame_mine <= (input_data == 8'h00);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Forwarding pipeline (stages 2 to 11)
    // ------------------------------------------------------------------------
    reg [7:0]  hop_data;
    reg        hop_frame;
    reg [71:0] delay_data;
    reg [8:0]  delay_frame;

    always @(posedge clk) begin
        if (!rst_n) begin
            hop_data    <= 8'h00;
            hop_frame   <= 1'b0;
            delay_data  <= 72'h0;
            delay_frame <= 9'h000;
        end else begin
            hop_data    <= frame_start ? input_data - 8'd1 : input_data;
            hop_frame   <= frame_start;
            delay_data  <= {delay_data[63:0], hop_data};
            delay_frame <= {delay_frame[7:0], hop_frame};
        end
    end

    // ------------------------------------------------------------------------
    // Request
    // ------------------------------------------------------------------------
    wire answer_seen;

    sic_sync u_answer_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (answer_toggle),
        .q     (answer_seen)
    );

    wire in_flight = request_toggle ^ answer_seen;
    wire issue     = frame_last & ~in_flight;

    // The target resets to an unknown one. After a ring reset the toggle may
    // differ from the one last served, and the register file then answers
    // the request it sees with error instead of touching a register.
    always @(posedge clk) begin
        if (!rst_n) begin
            request_toggle   <= 1'b0;
            request_write    <= 1'b0;
            request_target   <= 3'd7;
            request_reserved <= 1'b0;
        end else if (issue) begin
            request_toggle   <= ~request_toggle;
            request_write    <= delay_data[31];
            request_target   <= delay_data[26:24];
            request_reserved <= |delay_data[30:27];
        end
    end

    // Bytes 1 to 6 stand in stages 6 to 1 at the issue
    always @(posedge clk) begin
        if (issue) begin
            request_address <= delay_data[23:16];
            request_wdata   <= {delay_data[15:0], hop_data, input_data};
        end
    end

    // ------------------------------------------------------------------------
    // Answer
    // ------------------------------------------------------------------------
    reg [10:0] reply_timeline;
    reg        waiting;
    reg        answer_valid;
    reg        held_done;
    reg        held_error;
    reg [31:0] held_rdata;
    reg        reply_read;
    reg        reply_done;
    reg        reply_error;

    // Bit j of the timeline marks cycle t + 8 + j of a frame of this node
    // whose byte 0 came in cycle t. Byte 3 passes stage 11 at bit 6, which is
    // the deadline, and the status byte at bit 10.
    wire deadline  = reply_timeline[6];
    wire read_done = answer_valid & held_done & ~request_write;

    // A sample reset can return an acknowledge in the cycle after an issue,
    // while the previous frame's read data is still leaving. The answer is
    // then taken once those bytes are out. A real answer needs at least
    // three cycles, so this never delays one.
    wire data_leaving   = reply_timeline[7] | reply_timeline[8];
    wire answer_arrived = waiting & ~in_flight & ~data_leaving;

    always @(posedge clk) begin
        if (!rst_n) begin
            reply_timeline <= 11'h000;
            waiting        <= 1'b0;
            answer_valid   <= 1'b0;
            held_done      <= 1'b0;
            held_error     <= 1'b0;
            reply_read     <= 1'b0;
            reply_done     <= 1'b0;
            reply_error    <= 1'b0;
        end else begin
            reply_timeline <= {reply_timeline[9:0], frame_last};

            if (issue) begin
                waiting <= 1'b1;
            end else if (answer_arrived | deadline) begin
                waiting <= 1'b0;
            end

            if (deadline) begin
                answer_valid <= 1'b0;
            end else if (answer_arrived) begin
                answer_valid <= 1'b1;
            end

            if (answer_arrived) begin
                held_done  <= answer_done;
                held_error <= answer_error;
            end

            if (deadline) begin
                reply_read  <= read_done;
                reply_done  <= answer_valid & held_done;
                reply_error <= answer_valid & held_error;
            end
        end
    end

    always @(posedge clk) begin
        if (answer_arrived) begin
            held_rdata <= answer_rdata;
        end
    end

    // ------------------------------------------------------------------------
    // Output register (stage 12)
    // ------------------------------------------------------------------------
    wire [7:0] reply_status = reply_error ? STATUS_ERROR : (reply_done ? STATUS_DONE : STATUS_BUSY);

    always @(posedge clk) begin
        if (!rst_n) begin
            ring_out_data  <= 8'h00;
            ring_out_frame <= 1'b0;
        end else begin
            ring_out_frame <= delay_frame[8];
            if (deadline & read_done) begin
                ring_out_data <= held_rdata[31:24];
            end else if (reply_timeline[7] & reply_read) begin
                ring_out_data <= held_rdata[23:16];
            end else if (reply_timeline[8] & reply_read) begin
                ring_out_data <= held_rdata[15:8];
            end else if (reply_timeline[9] & reply_read) begin
                ring_out_data <= held_rdata[7:0];
            end else if (reply_timeline[10]) begin
                ring_out_data <= reply_status;
            end else begin
                ring_out_data <= delay_data[71:64];
            end
        end
    end

endmodule
