// Tone tag delay line
module bfe_dp_tag_delay (
    input  logic        clk,
    input  logic        reset,

    // release unit, registered at R
    input  logic        rel_valid,
    input  logic        rel_tagged,
    input  logic [11:0] rel_tone,
    input  logic        rel_kind,
    input  logic [7:0]  rel_occasion,
    input  logic [7:0]  rel_offset,
    input  logic        rel_rep_first,
    input  logic        rel_rep_last,
    input  logic        rel_tone_last,

    // release unit, a release that no lane took, at R + 5
    input  logic        rel_unread,

    // occasion map, last flag of the SRS tone released at R, at R + 9
    input  logic        srs_tone_last,

    // combiner, beam b read at R + 15 + b and written at R + 19 + b
    output logic [7:0]  beam_read,
    output logic [7:1]  beam_ready,
    output logic [7:0]  beam_write,
    output logic        combine_start,
    output logic [7:0]  tag_offset,
    output logic        tag_read_old,
    output logic        tag_write_back,

    // formatter, from R + 18
    output logic        format_start,
    output logic [11:0] tag_tone,
    output logic [7:0]  tag_occasion,
    output logic        tag_kind,
    output logic        tag_tone_last,
    output logic        tag_send
);

    typedef struct packed {
        logic [11:0] tone;
        logic [7:0]  occasion;
        logic        kind;
        logic [7:0]  offset;
        logic        rep_first;
        logic        rep_last;
        logic        tone_last;
    } tag_t;

    logic [24:1] stage_q;
    tag_t        release_tag;
    tag_t        entry_q;
    tag_t        middle_q;
    tag_t        beam_q;

    assign release_tag.tone = rel_tone;
    assign release_tag.occasion = rel_occasion;
    assign release_tag.kind = rel_kind;
    assign release_tag.offset = rel_offset;
    assign release_tag.rep_first = rel_rep_first;
    assign release_tag.rep_last = rel_rep_last;
    assign release_tag.tone_last = rel_tone_last;

    // delay the tagged release, bit k set in the cycle after edge R + k
    always_ff @(posedge clk) begin
        if (reset) begin
            stage_q <= '0;
        end else begin
            stage_q <= {stage_q[23:6], stage_q[5] & ~rel_unread, stage_q[4:1], rel_valid & rel_tagged};
        end
    end

    // Hold the tag in three registers loaded at R + 1, R + 8 and R + 13.
    // Releases are at least 8 cycles apart, so each one holds its tone for the
    // 8 cycles in which the next one may take it. An SRS tone takes its last
    // flag from the occasion map at R + 9.
    always_ff @(posedge clk) begin
        if (rel_valid && rel_tagged) begin
            entry_q <= release_tag;
        end
        if (stage_q[7]) begin
            middle_q <= entry_q;
        end
        if (stage_q[9] && ~middle_q.kind) begin
            middle_q.tone_last <= srs_tone_last;
        end
        if (stage_q[12]) begin
            beam_q <= middle_q;
        end
    end

    // combiner
    assign beam_read = stage_q[20:13];
    assign beam_ready = stage_q[23:17];
    assign beam_write = stage_q[24:17];
    assign combine_start = stage_q[15];
    assign tag_offset = beam_q.offset;
    assign tag_read_old = beam_q.kind & ~beam_q.rep_first;
    assign tag_write_back = beam_q.kind & ~beam_q.rep_last;

    // formatter
    assign format_start = stage_q[17];
    assign tag_tone = beam_q.tone;
    assign tag_occasion = beam_q.occasion;
    assign tag_kind = beam_q.kind;
    assign tag_tone_last = beam_q.tone_last;
    assign tag_send = ~beam_q.kind | beam_q.rep_last;

endmodule
