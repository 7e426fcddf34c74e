// Reset synchronizer: asserts at once, releases after two clock edges.
module dia_reset_sync (
    input  logic clk,
    input  logic async_rst_n,
    input  logic test_mode,
    output logic rst_n_sync
);

    logic first_stage;
    logic second_stage;

    // These are the only asynchronous-clear flops of the block, and scan skips them.
    always_ff @(posedge clk or negedge async_rst_n) begin
        if (!async_rst_n) begin
            first_stage  <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage  <= 1'b1;
            second_stage <= first_stage;
        end
    end

    // In test mode the reset port drives the domain directly, so scan controls it.
    // The bypass is one kit cell: synthesis had built it with a consensus term
    // (async_rst_n OR second_stage) that no held value of test_mode blocks, so
    // in the functional modes the raw reset reached every flop of the domain.
    // With the AND-OR cell, test_mode low holds the raw reset's term at 0.
    logic test_mode_n;

    assign test_mode_n = !test_mode;

    AO22x1_ASAP7_75t_R u_bypass (
        .A1(test_mode),
        .A2(async_rst_n),
        .B1(test_mode_n),
        .B2(second_stage),
        .Y (rst_n_sync)
    );

endmodule
