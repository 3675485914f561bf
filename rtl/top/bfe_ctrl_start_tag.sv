// Tag of the first tone of a symbol
module bfe_ctrl_start_tag (
    input  logic         clk,

    // candidate map
    input  logic [7:0]   entry_valid,
    input  logic [7:0]   entry_kind,
    input  logic [95:0]  entry_first,
    input  logic [95:0]  entry_last,
    input  logic [31:0]  entry_set,
    input  logic [63:0]  entry_occasion,
    input  logic [31:0]  entry_repetitions,

    // PRACH state
    input  logic         prach_running,
    input  logic         prach_known,
    input  logic [7:0]   prach_number,
    input  logic         latched_zero,
    input  logic         latched_one,
    input  logic [3:0]   latched_set,
    input  logic [7:0]   latched_occasion,
    input  logic         latched_next_last,
    input  logic         written_zero,

    // tag of tone 0
    output logic         tag_tagged,
    output logic         tag_kind,
    output logic [7:0]   tag_occasion,
    output logic [3:0]   tag_set,
    output logic         tag_rep_first,
    output logic         tag_rep_last,
    output logic         tag_tone_last,
    output logic [2:0]   tag_entry,

    // symbol plan under this map
    output logic         plan_prach,
    output logic         plan_new,
    output logic [2:0]   plan_index,
    output logic [7:0]   plan_number,
    output logic         plan_rep_last
);

    // stage 1
    logic       srs_hit;
    logic [3:0] srs_set;
    logic [7:0] srs_occasion;
    logic [2:0] srs_entry;
    logic       entry_prach;
    logic [2:0] entry_prach_index;
    logic [7:0] entry_prach_occasion;
    logic [3:0] entry_prach_set;
    logic       entry_prach_zero;
    logic       entry_prach_one;
    logic       entry_prach_single;

    logic       srs_hit_q;
    logic [3:0] srs_set_q;
    logic [7:0] srs_occasion_q;
    logic [2:0] srs_entry_q;
    logic       prach_valid_q;
    logic [2:0] prach_index_q;
    logic [7:0] prach_occasion_q;
    logic [3:0] prach_set_q;
    logic       prach_zero_q;
    logic       prach_one_q;
    logic       prach_single_q;

    // stage 2
    logic       starts_new;
    logic       has_prach;
    logic       prach_zero;
    logic       prach_one;
    logic [3:0] prach_set;
    logic [7:0] prach_occasion;
    logic       tone_read;
    logic       rep_last;
    logic       prach_tone;

    logic       tag_tagged_q;
    logic       tag_kind_q;
    logic [7:0] tag_occasion_q;
    logic [3:0] tag_set_q;
    logic       tag_rep_first_q;
    logic       tag_rep_last_q;
    logic       tag_tone_last_q;
    logic [2:0] tag_entry_q;
    logic       plan_prach_q;
    logic       plan_new_q;
    logic [2:0] plan_index_q;
    logic [7:0] plan_number_q;
    logic       plan_rep_last_q;

    // find the lowest SRS entry that opens at tone 0
    always_comb begin
        srs_hit      = 1'b0;
        srs_set      = 4'd0;
        srs_occasion = 8'd0;
        srs_entry    = 3'd0;
        for (int entry = 7; entry >= 0; entry--) begin
            if (entry_valid[entry] & ~entry_kind[entry] & (entry_first[12*entry +: 12] == 12'd0)) begin
                srs_hit      = 1'b1;
                srs_set      = entry_set[4*entry +: 4];
                srs_occasion = entry_occasion[8*entry +: 8];
                srs_entry    = entry[2:0];
            end
        end
    end

    // find the lowest PRACH entry
    always_comb begin
        entry_prach          = 1'b0;
        entry_prach_index    = 3'd0;
        entry_prach_occasion = 8'd0;
        entry_prach_set      = 4'd0;
        entry_prach_zero     = 1'b0;
        entry_prach_one      = 1'b0;
        entry_prach_single   = 1'b0;
        for (int entry = 7; entry >= 0; entry--) begin
            if (entry_valid[entry] & entry_kind[entry]) begin
                entry_prach          = 1'b1;
                entry_prach_index    = entry[2:0];
                entry_prach_occasion = entry_occasion[8*entry +: 8];
                entry_prach_set      = entry_set[4*entry +: 4];
                entry_prach_zero     = (entry_first[12*entry +: 12] == 12'd0);
                entry_prach_one      = (entry_last[12*entry +: 12] == 12'd0);
                entry_prach_single   = (entry_repetitions[4*entry +: 4] == 4'd1);
            end
        end
    end

    always_ff @(posedge clk) begin
        srs_hit_q        <= srs_hit;
        srs_set_q        <= srs_set;
        srs_occasion_q   <= srs_occasion;
        srs_entry_q      <= srs_entry;
        prach_valid_q    <= entry_prach;
        prach_index_q    <= entry_prach_index;
        prach_occasion_q <= entry_prach_occasion;
        prach_set_q      <= entry_prach_set;
        prach_zero_q     <= entry_prach_zero;
        prach_one_q      <= entry_prach_one;
        prach_single_q   <= entry_prach_single;
    end

    // An entry with the number of the running or last occasion is that
    // occasion, so only a new number starts one.
    assign starts_new = ~prach_running & prach_valid_q & ~(prach_known & (prach_occasion_q == prach_number));
    assign has_prach  = prach_running | starts_new;

    // take the running occasion, else the new one
    assign prach_zero     = prach_running ? latched_zero : prach_zero_q;
    assign prach_one      = prach_running ? latched_one : prach_one_q;
    assign prach_set      = prach_running ? latched_set : prach_set_q;
    assign prach_occasion = prach_running ? latched_occasion : prach_occasion_q;
    assign rep_last       = prach_running ? latched_next_last : prach_single_q;
    assign prach_tone     = has_prach & prach_zero;

    // read tone 0's word only once this occasion has written it
    assign tone_read = prach_running & written_zero;

    always_ff @(posedge clk) begin
        tag_tagged_q     <= prach_tone | srs_hit_q;
        tag_kind_q       <= prach_tone;
        tag_occasion_q   <= prach_tone ? prach_occasion : srs_occasion_q;
        tag_set_q        <= prach_tone ? prach_set : srs_set_q;
        tag_rep_first_q  <= prach_tone ? ~tone_read : 1'b1;
        tag_rep_last_q   <= prach_tone ? rep_last : 1'b1;
        tag_tone_last_q  <= prach_tone & prach_one;
        tag_entry_q      <= srs_entry_q;
        plan_prach_q     <= has_prach;
        plan_new_q       <= starts_new;
        plan_index_q     <= prach_index_q;
        plan_number_q    <= prach_occasion_q;
        plan_rep_last_q  <= rep_last;
    end

    assign tag_tagged     = tag_tagged_q;
    assign tag_kind       = tag_kind_q;
    assign tag_occasion   = tag_occasion_q;
    assign tag_set        = tag_set_q;
    assign tag_rep_first  = tag_rep_first_q;
    assign tag_rep_last   = tag_rep_last_q;
    assign tag_tone_last  = tag_tone_last_q;
    assign tag_entry      = tag_entry_q;
    assign plan_prach     = plan_prach_q;
    assign plan_new       = plan_new_q;
    assign plan_index     = plan_index_q;
    assign plan_number    = plan_number_q;
    assign plan_rep_last  = plan_rep_last_q;

endmodule
