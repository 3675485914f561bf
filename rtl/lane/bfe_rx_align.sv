// Receive realigner and block lock
module bfe_rx_align (
    input  logic        rx_clk,
    input  logic        rx_reset,
    input  logic [65:0] rx_data,
    output logic [65:0] block_q,
    output logic        locked_q
);

    logic [65:0]  word_q;
    logic [65:0]  previous_q;
    logic [131:0] pair;
    logic [128:0] shifted_64;
    logic [96:0]  shifted_32;
    logic [80:0]  shifted_16;
    logic [72:0]  shifted_8;
    logic [68:0]  shifted_4;
    logic [66:0]  shifted_2;
    logic [65:0]  block;
    logic         header_valid;
    logic [6:0]   offset_q;
    logic [6:0]   next_offset;
    logic [5:0]   header_count_q;
    logic [3:0]   invalid_count_q;
    logic         window_end;
    logic         slip;

    // register the pin and keep the previous word
    always_ff @(posedge rx_clk) begin
        word_q     <= rx_data;
        previous_q <= word_q;
    end

    // select the block at the current offset, largest shift first
    // Each stage is only as wide as the shifts after it need. Bits 68 and up
    // bypass the 64-bit stage, because no offset of 65 or less selects them
    // after a shift of 64.
    assign pair       = {word_q, previous_q};
    assign shifted_64 = offset_q[6] ? {pair[128:68], pair[131:64]} : pair[128:0];
    assign shifted_32 = offset_q[5] ? shifted_64[128:32] : shifted_64[96:0];
    assign shifted_16 = offset_q[4] ? shifted_32[96:16] : shifted_32[80:0];
    assign shifted_8  = offset_q[3] ? shifted_16[80:8] : shifted_16[72:0];
    assign shifted_4  = offset_q[2] ? shifted_8[72:4] : shifted_8[68:0];
    assign shifted_2  = offset_q[1] ? shifted_4[68:2] : shifted_4[66:0];
    assign block      = offset_q[0] ? shifted_2[66:1] : shifted_2[65:0];

    always_ff @(posedge rx_clk) begin
        block_q <= block;
    end

    // check the sync header of the selected block
    assign header_valid = block[0] ^ block[1];
    assign window_end   = header_count_q == 6'd63;
    assign next_offset  = (offset_q == 7'd65) ? 7'd0 : offset_q + 7'd1;

    // slip on an invalid header out of lock, or on the 16th invalid header of a window in lock
    assign slip = !header_valid && (!locked_q || invalid_count_q == 4'd15);

    // run the reduced clause 49 lock machine
    always_ff @(posedge rx_clk) begin
        if (rx_reset) begin
            locked_q        <= 1'b0;
            offset_q        <= 7'd0;
            header_count_q  <= 6'd0;
            invalid_count_q <= 4'd0;
        end else if (slip) begin
            locked_q        <= 1'b0;
            offset_q        <= next_offset;
            header_count_q  <= 6'd0;
            invalid_count_q <= 4'd0;
        end else if (window_end) begin
            locked_q        <= 1'b1;
            header_count_q  <= 6'd0;
            invalid_count_q <= 4'd0;
        end else begin
            header_count_q <= header_count_q + 6'd1;
            if (!header_valid) begin
                invalid_count_q <= invalid_count_q + 4'd1;
            end
        end
    end

endmodule
