// Reset synchronizer, asserted at once and released on the third clock edge

module reset_sync #(
    parameter int COPIES = 1
) (
    input  logic              clk,
    input  logic              request,
    output logic [COPIES-1:0] rst
);

    // Assertion is asynchronous so that a domain whose clock has stopped is
    // already in reset on its first edge after the clock returns. The chain
    // also starts asserted from configuration, because a domain clock can run
    // before the system clock that drives the request.
    /* verilator lint_off PROCASSINIT */
    logic [1:0] chain = 2'b11;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge clk or posedge request)
        if (request)
            chain <= 2'b11;
        else
            chain <= {chain[0], 1'b0};

    // Last stage
    //
    // A domain whose reset goes to distant groups of logic takes one copy of
    // the last flop for each group, so the spread to each group starts from
    // a flop placed beside it. The copies are kept, because Yosys merges
    // flops with equal inputs.
    for (genvar k = 0; k < COPIES; k++) begin : g_copy
        /* verilator lint_off PROCASSINIT */
        logic last = 1'b1;
        /* verilator lint_on PROCASSINIT */

        (* keep *)
        always_ff @(posedge clk or posedge request)
            if (request)
                last <= 1'b1;
            else
                last <= chain[1];

        assign rst[k] = last;
    end

endmodule
