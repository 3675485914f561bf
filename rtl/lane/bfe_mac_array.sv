// MAC array
module bfe_mac_array #(
    parameter int UNITS = 4
) (
    input  logic                        clk,
    input  logic                        scan_en,
    input  logic                        unit_enable,
    input  logic [31:0]                 sample,
    input  logic [63:0]                 weight_data,
    input  logic                        accumulate_first,
    output logic [UNITS-1:0][51:0]      beam_sum
);

    // Only the four-unit schedule exists. Any other count instantiates a module
    // that is never defined, so elaboration stops.
    if (UNITS != 4) begin : g_unsupported
        bfe_mac_schedule_for_four_units u_unsupported ();
    end

    // one unit per beam pair u and u + 4
    for (genvar u = 0; u < UNITS; u++) begin : g_unit
        logic [25:0] beam_i;
        logic [25:0] beam_q;

        bfe_mac_unit u_unit (
            .clk              (clk),
            .enable           (unit_enable),
            .scan_en          (scan_en),
            .sample           (sample),
            .weight_data      (weight_data[16*u +: 16]),
            .accumulate_first (accumulate_first),
            .beam_i           (beam_i),
            .beam_q           (beam_q)
        );

        assign beam_sum[u] = {beam_q, beam_i};
    end

endmodule
