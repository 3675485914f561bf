// Clock multiplexer
module bfe_clock_mux (
    input  logic func_clk,
    input  logic scan_clk,
    input  logic select_scan,
    output logic clk
);

    logic select_func;

    // select_scan is static in each mode, so a plain AND-OR mux cannot glitch
    INVx2_ASAP7_75t_R u_select_inv (
        .A (select_scan),
        .Y (select_func)
    );

    AO22x2_ASAP7_75t_R u_cell (
        .A1 (func_clk),
        .A2 (select_func),
        .B1 (scan_clk),
        .B2 (select_scan),
        .Y  (clk)
    );

endmodule
