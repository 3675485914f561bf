// Elastic buffer read side
module bfe_ebuf_read (
    input  logic        core_clk,
    input  logic        core_reset,
    input  logic        cmd_read,
    input  logic        cmd_tagged,
    input  logic        cmd_flush,
    input  logic [4:0]  write_gray,
    input  logic        rx_ready,
    input  logic        discarding,
    input  logic        locked,
    input  logic [63:0] head_word,
    input  logic        head_sos,
    output logic [15:0] read_select,
    output logic [15:0] sos_select,
    output logic [4:0]  read_gray_q,
    output logic        core_reset_q,
    output logic        up_q,
    output logic        locked_q,
    output logic [4:0]  words_q,
    output logic        sos_q,
    output logic        flushing_q,
    output logic        overflow_q,
    output logic        underflow_q,
    output logic        read_valid_q,
    output logic        read_second_q,
    output logic        read_tagged_q,
    output logic [63:0] read_data_q
);

    logic [4:0]  write_gray_core;
    logic        rx_ready_core;
    logic        discarding_core;
    logic        locked_core;
    logic        wait_q;
    logic        enter_wait;
    logic        enter_up;
    logic        up_next;
    logic        cmd_read_q;
    logic        cmd_tagged_q;
    logic        cmd_flush_q;
    logic        first_word;
    logic        second_word_q;
    logic        second_read_q;
    logic        missed_q;
    logic        read_now;
    logic        flush_active;
    logic [4:0]  held_end_q;
    logic        held_left_q;
    logic        held_left_next;
    logic        last_held;
    logic        held_after_command;
    logic        purging;
    logic        flush_done;
    logic        discard;
    logic        advance;
    logic [4:0]  read_binary_q;
    logic [4:0]  read_binary_next;
    logic [15:0] read_onehot_q;
    logic [15:0] read_onehot_next;
    logic [4:0]  write_binary_core;
    logic [4:0]  difference;
    logic [4:0]  difference_less;
    logic [4:0]  words_next;
    logic        nonempty_q;
    logic        nonempty_next;
    logic        discarding_seen_q;

    // synchronize the rx side
    bfe_sync2 #(
        .WIDTH (5)
    ) u_write_gray_sync (
        .clk (core_clk),
        .d   (write_gray),
        .q   (write_gray_core)
    );

    bfe_sync2 u_rx_ready_sync (
        .clk (core_clk),
        .d   (rx_ready),
        .q   (rx_ready_core)
    );

    bfe_sync2 u_discarding_sync (
        .clk (core_clk),
        .d   (discarding),
        .q   (discarding_core)
    );

    bfe_sync2 u_locked_sync (
        .clk (core_clk),
        .d   (locked),
        .q   (locked_core)
    );

    // launch the core reset towards rx_clk from a register
    always_ff @(posedge core_clk) begin
        core_reset_q <= core_reset;
    end

    // run the handshake, DOWN when neither flag is set
    assign enter_wait = !wait_q && !up_q && !rx_ready_core;
    assign enter_up   = wait_q && rx_ready_core;
    assign up_next    = !core_reset && (enter_up || (up_q && rx_ready_core));

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            wait_q <= 1'b0;
            up_q   <= 1'b0;
        end else if (enter_wait) begin
            wait_q <= 1'b1;
        end else if (enter_up) begin
            wait_q <= 1'b0;
            up_q   <= 1'b1;
        end else if (up_q && !rx_ready_core) begin
            up_q <= 1'b0;
        end
    end

    // sample the commands at edge T
    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            cmd_read_q  <= 1'b0;
            cmd_flush_q <= 1'b0;
        end else begin
            cmd_read_q  <= cmd_read;
            cmd_flush_q <= cmd_flush;
        end
    end

    always_ff @(posedge core_clk) begin
        cmd_tagged_q <= cmd_tagged;
    end

    // read word 0 in cycle T and word 1 in cycle T + 1
    // A tone whose first word was missing skips its second word too, so the
    // buffer stays aligned to tones. nonempty_q is only set while up.
    assign first_word = up_q && cmd_read_q;
    assign read_now   = nonempty_q && (cmd_read_q || second_read_q);

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            second_word_q <= 1'b0;
            second_read_q <= 1'b0;
            missed_q      <= 1'b0;
            read_valid_q  <= 1'b0;
            read_second_q <= 1'b0;
            read_tagged_q <= 1'b0;
            underflow_q   <= 1'b0;
        end else begin
            second_word_q <= first_word;
            second_read_q <= first_word && nonempty_q;
            missed_q      <= first_word && !nonempty_q;
            read_valid_q  <= first_word || (up_q && second_word_q);
            read_second_q <= up_q && second_word_q;
            read_tagged_q <= first_word ? cmd_tagged_q : (up_q && second_word_q && read_tagged_q);
            underflow_q   <= up_q && second_word_q && (missed_q || !nonempty_q);
        end
    end

    // load the buffer read register, zero unless a word is read
    assign read_select = read_onehot_q & {16{read_now}};

    always_ff @(posedge core_clk) begin
        read_data_q <= head_word;
    end

    // flush every word held at the command, then every word up to the next SOS
    // The held words are the words_q count of the command cycle, taken from the
    // synchronized write pointer one edge earlier, and an SOS among them is
    // discarded too. Using the count keeps the pointer subtractor off this path.
    assign flush_active = up_q && (cmd_flush_q || flushing_q);
    assign purging      = cmd_flush_q || held_left_q;
    assign discard      = flush_active && nonempty_q && !read_now && (purging || !sos_q);
    assign flush_done   = flush_active && !purging && nonempty_q && sos_q;

    // mark the end of the held words
    always_ff @(posedge core_clk) begin
        if (cmd_flush_q) begin
            held_end_q <= read_binary_q + words_q;
        end
    end

    // track whether the head is still a held word, reads counting as well
    assign last_held          = read_binary_next == held_end_q;
    assign held_after_command = advance ? words_q[4:1] != 4'd0 : words_q != 5'd0;
    assign held_left_next     = cmd_flush_q ? held_after_command : held_left_q && !(advance && last_held);

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            flushing_q  <= 1'b0;
            held_left_q <= 1'b0;
        end else begin
            flushing_q  <= flush_active && !flush_done;
            held_left_q <= flush_active && held_left_next;
        end
    end

    // advance the read pointer, cleared only on entry to WAIT
    assign advance          = read_now || discard;
    assign read_binary_next = read_binary_q + 5'd1;
    assign read_onehot_next = advance ? {read_onehot_q[14:0], read_onehot_q[15]} : read_onehot_q;

    always_ff @(posedge core_clk) begin
        if (!core_reset && enter_wait) begin
            read_binary_q <= 5'd0;
            read_gray_q   <= 5'd0;
            read_onehot_q <= 16'd1;
        end else if (advance) begin
            read_binary_q <= read_binary_next;
            read_gray_q   <= read_binary_next ^ (read_binary_next >> 1);
            read_onehot_q <= read_onehot_next;
        end
    end

    // count the words held, zero when not up
    for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_gray_to_binary
        assign write_binary_core[bit_index] = ^write_gray_core[4:bit_index];
    end

    // Decide on the count before and after a read in parallel, so that
    // advance, which arrives late, only steers the last multiplexer.
    assign difference      = write_binary_core - read_binary_q;
    assign difference_less = difference - 5'd1;
    assign words_next      = !up_next ? 5'd0 : advance ? difference_less : difference;
    assign nonempty_next   = up_next && (advance ? difference[4:1] != 4'd0 : difference != 5'd0);

    // select the next head for its SOS flag
    assign sos_select = read_onehot_next & {16{nonempty_next}};

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            words_q    <= 5'd0;
            nonempty_q <= 1'b0;
        end else begin
            words_q    <= words_next;
            nonempty_q <= nonempty_next;
        end
    end

    // Leave the SOS register without a reset, so no gate follows the read
    // multiplexer. The select is already zero in reset and while not up.
    always_ff @(posedge core_clk) begin
        sos_q <= head_sos;
    end

    // pulse overflow on entry into discard mode
    always_ff @(posedge core_clk) begin
        discarding_seen_q <= discarding_core;
    end

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            overflow_q <= 1'b0;
            locked_q   <= 1'b0;
        end else begin
            overflow_q <= up_q && discarding_core && !discarding_seen_q;
            locked_q   <= locked_core;
        end
    end

endmodule
