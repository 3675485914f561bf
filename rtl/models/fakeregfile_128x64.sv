// Behavioural model of the 128x64 two-clock register file
module fakeregfile_128x64 (
    // write port
    input  logic        wclk,
    input  logic        wen_in,
    input  logic [6:0]  waddr_in,
    input  logic [63:0] wdata_in,
    input  logic [63:0] wmask_in,

    // read port
    input  logic        rclk,
    input  logic        ren_in,
    input  logic [6:0]  raddr_in,
    output logic [63:0] rdata_out
);

    logic [63:0] memory [128];

    // write the bits whose mask bit is set
    // An unknown enable, or an unknown address with the enable set, leaves
    // the whole array unknown, because the word that was hit cannot be told.
    always_ff @(posedge wclk) begin
        if (wen_in === 1'b1 && (^waddr_in) !== 1'bx) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end else if (wen_in !== 1'b0) begin
            for (int word = 0; word < 128; word++) begin
                memory[word] <= 'x;
            end
        end
    end

    // read into the output register, hold it while ren_in is low
    // The array is updated in the nonblocking region, so a read and a write of
    // one word at the same instant return the old word.
    always_ff @(posedge rclk) begin
        if (ren_in === 1'b1) begin
            rdata_out <= memory[raddr_in];
        end else if (ren_in !== 1'b0) begin
            rdata_out <= 'x;
        end
    end

endmodule
