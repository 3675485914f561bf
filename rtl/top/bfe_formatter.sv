// Beam stream formatter
module bfe_formatter (
    input  logic             clk,
    input  logic             reset,

    // tone tags from the delay line, taken at R + 18
    input  logic             format_start,
    input  logic [11:0]      tag_tone,
    input  logic [7:0]       tag_occasion,
    input  logic             tag_kind,
    input  logic             tag_tone_last,
    input  logic             tag_send,

    // beam total from the combiner
    input  logic [63:0]      beam_total,

    // north port registers
    output logic [63:0]      beam_tdata,
    output logic [23:0]      beam_tuser,
    output logic             beam_tvalid,
    output logic             beam_tlast
);

    logic [11:0]      tone_q;
    logic [7:0]       occasion_q;
    logic             kind_q;
    logic             tone_last_q;
    logic             send_q;
    logic             run_q;
    logic [2:0]       beam_q;
    logic [63:0]      data_q;
    logic [23:0]      user_q;
    logic             valid_q;
    logic             last_q;

    // hold the tone's tags for its eight beams
    always_ff @(posedge clk) begin
        if (format_start) begin
            tone_q <= tag_tone;
            occasion_q <= tag_occasion;
            kind_q <= tag_kind;
            tone_last_q <= tag_tone_last;
            send_q <= tag_send;
        end
    end

    // count the beams, one a cycle from R + 18
    always_ff @(posedge clk) begin
        if (reset) begin
            run_q <= 1'b0;
            beam_q <= 3'd0;
        end else if (format_start) begin
            run_q <= 1'b1;
            beam_q <= 3'd0;
        end else if (run_q) begin
            run_q <= beam_q != 3'd7;
            beam_q <= beam_q + 3'd1;
        end
    end

    // formatter register
    always_ff @(posedge clk) begin
        data_q <= beam_total;
        user_q <= {kind_q, occasion_q, beam_q, tone_q};
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            valid_q <= 1'b0;
            last_q <= 1'b0;
        end else begin
            valid_q <= run_q & send_q;
            last_q <= run_q & send_q & tone_last_q & (beam_q == 3'd7);
        end
    end

    // north port registers
    always_ff @(posedge clk) begin
        beam_tdata <= data_q;
        beam_tuser <= user_q;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            beam_tvalid <= 1'b0;
            beam_tlast <= 1'b0;
        end else begin
            beam_tvalid <= valid_q;
            beam_tlast <= last_q;
        end
    end

endmodule
