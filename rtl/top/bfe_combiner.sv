// PRACH repetition combiner
module bfe_combiner (
    input  logic        clk,
    input  logic        reset,

    // tone tags and beam strobes from the delay line
    input  logic [7:0]  beam_read,
    // column 0 ends the west chain and needs no ready bit
    input  logic [7:1]  beam_ready,
    input  logic [7:0]  beam_write,
    input  logic        combine_start,
    input  logic [7:0]  tag_offset,
    input  logic        tag_read_old,
    input  logic        tag_write_back,

    // beam sums from the tree root, Q in 57:29 and I in 28:0
    input  logic [57:0] root_sum,

    // beam total, Q in 63:32 and I in 31:0
    output logic [63:0] beam_total
);

    logic [7:0][63:0] old_word;
    logic [3:0][63:0] west;
    logic [7:4][63:0] east;
    logic [63:0]      chain_word;
    logic             read_old_q;
    logic [63:0]      old_q;
    logic [57:0]      sum_q;
    logic [32:0]      wide_i_q;
    logic [32:0]      wide_q_q;
    logic [63:0]      total;

    // saturate a 33-bit sum to 32 bits
    function automatic logic [31:0] saturate(input logic [32:0] wide);
        if (wide[32] != wide[31]) begin
            saturate = {wide[32], {31{~wide[32]}}};
        end else begin
            saturate = wide[31:0];
        end
    endfunction

    // one accumulation SRAM per beam, placed in the beam's column
    for (genvar b = 0; b < 8; b++) begin : g_beam
        logic [7:0]  address_q;
        logic        write_back_q;
        logic        enable_q;
        logic        write_q;
        logic [63:0] read_data;
        logic [63:0] read_q;

        // take the tone's word address as beam b comes up
        always_ff @(posedge clk) begin
            if (beam_read[b]) begin
                address_q <= tag_offset;
                write_back_q <= tag_write_back;
            end
        end

        // Read at R + 15 + b and write back at R + 19 + b. The next tone
        // reads 8 cycles later at the earliest, so the single port never
        // sees a read and a write in one cycle.
        always_ff @(posedge clk) begin
            if (reset) begin
                enable_q <= 1'b0;
                write_q <= 1'b0;
            end else begin
                enable_q <= (beam_read[b] & tag_read_old) | (beam_write[b] & write_back_q);
                write_q <= beam_write[b] & write_back_q;
            end
        end

        bfe_accum_sram u_sram (
            .clk          (clk),
            .chip_enable  (enable_q),
            .write_enable (write_q),
            .address      (address_q),
            .write_data   (total),
            .read_data    (read_data)
        );

        // register the SRAM output beside the macro
        always_ff @(posedge clk) begin
            read_q <= read_data;
        end

        assign old_word[b] = read_q;
    end

    // Bring the old words to the centre along two chains that run in from
    // the end columns. Each column puts its word on the chain in the cycle
    // after its read and passes the chain on otherwise.
    assign west[0] = old_word[0];
    assign east[7] = old_word[7];

    for (genvar k = 1; k < 4; k++) begin : g_west
        assign west[k] = beam_ready[k] ? old_word[k] : west[k-1];
    end

    for (genvar k = 4; k < 7; k++) begin : g_east
        assign east[k] = beam_ready[k] ? old_word[k] : east[k+1];
    end

    assign chain_word = (beam_ready[4] | beam_ready[5] | beam_ready[6] | beam_ready[7]) ? east[4] : west[3];

    // take the old word at the centre, or zero on a first repetition or an SRS tone
    always_ff @(posedge clk) begin
        if (combine_start) begin
            read_old_q <= tag_read_old;
        end
    end

    always_ff @(posedge clk) begin
        old_q <= read_old_q ? chain_word : 64'd0;
        sum_q <= root_sum;
    end

    // Add at R + 18 + b and saturate on the way out. The saturation sits in
    // the next cycle's paths, to the SRAM and the formatter, which are short.
    always_ff @(posedge clk) begin
        wide_i_q <= 33'(signed'(old_q[31:0])) + 33'(signed'(sum_q[28:0]));
        wide_q_q <= 33'(signed'(old_q[63:32])) + 33'(signed'(sum_q[57:29]));
    end

    assign total[31:0] = saturate(wide_i_q);
    assign total[63:32] = saturate(wide_q_q);
    assign beam_total = total;

endmodule
