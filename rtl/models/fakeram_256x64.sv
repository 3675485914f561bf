// Behavioural model of the 256x64 single-port SRAM
module fakeram_256x64 (
    input  logic        clk,
    input  logic        ce_in,
    input  logic        we_in,
    input  logic [7:0]  addr_in,
    input  logic [63:0] wd_in,
    output logic [63:0] rd_out
);

    logic [63:0] memory [256];

    // store the written word, replacing the old one
    // An unknown control, or an unknown address on a write, leaves the whole
    // array unknown, because the word that was hit cannot be told.
    always_ff @(posedge clk) begin
        if (ce_in === 1'b1 && we_in === 1'b1 && (^addr_in) !== 1'bx) begin
            memory[addr_in] <= wd_in;
        end else if (ce_in !== 1'b0 && we_in !== 1'b0) begin
            for (int word = 0; word < 256; word++) begin
                memory[word] <= 'x;
            end
        end
    end

    // read into the output register, hold it on a write or while ce_in is low
    always_ff @(posedge clk) begin
        if (ce_in === 1'b1 && we_in === 1'b0) begin
            rd_out <= memory[addr_in];
        end else if (ce_in !== 1'b0 && we_in !== 1'b1) begin
            rd_out <= 'x;
        end
    end

endmodule
