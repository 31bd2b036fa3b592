// Doppler combiner

module plx_doppler_combine #(
    parameter int LANES = 4,
    localparam int FILTERS = 8 / LANES
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         clear_start,

    input  logic         res_valid,
    input  logic [10:0]  res_range,
    input  logic         res_last,
    input  logic [7:0]   res_hit,
    input  logic [127:0] res_mag,

    output logic         det_valid,
    output logic [10:0]  det_range,
    output logic         det_last,
    output logic         det_hit,
    output logic [15:0]  det_mag,
    output logic [2:0]   det_filter
);

    // Gate the magnitudes by their hits
    // A hit always has a magnitude of at least 1. A gated magnitude of 0
    // therefore marks a miss, and the search compares magnitudes only.
    logic [15:0] gated [8];
    logic        hit_of [8];

    always_comb begin
        for (int f = 0; f < 8; f++) begin
            hit_of[f] = res_hit[(f % LANES) * FILTERS + f / LANES];
            gated[f]  = hit_of[f] ? res_mag[16*((f % LANES) * FILTERS + f / LANES) +: 16] : 16'd0;
        end
    end

    // Reduce eight filters to two
    logic [15:0] pair_mag    [4];
    logic [2:0]  pair_filter [4];
    logic [15:0] half_mag    [2];
    logic [2:0]  half_filter [2];

    always_comb begin
        for (int p = 0; p < 4; p++) begin
            if (gated[2*p+1] > gated[2*p]) begin
                pair_mag[p]    = gated[2*p+1];
                pair_filter[p] = 3'(2*p + 1);
            end else begin
                pair_mag[p]    = gated[2*p];
                pair_filter[p] = 3'(2*p);
            end
        end
        for (int h = 0; h < 2; h++) begin
            if (pair_mag[2*h+1] > pair_mag[2*h]) begin
                half_mag[h]    = pair_mag[2*h+1];
                half_filter[h] = pair_filter[2*h+1];
            end else begin
                half_mag[h]    = pair_mag[2*h];
                half_filter[h] = pair_filter[2*h];
            end
        end
    end

    // Register the two halves
    logic        stage_valid;
    logic [10:0] stage_range;
    logic        stage_last;
    logic        stage_hit;
    logic [15:0] stage_mag    [2];
    logic [2:0]  stage_filter [2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid     <= 1'b0;
            stage_range     <= '0;
            stage_last      <= 1'b0;
            stage_hit       <= 1'b0;
            stage_mag[0]    <= '0;
            stage_mag[1]    <= '0;
            stage_filter[0] <= '0;
            stage_filter[1] <= '0;
        end else begin
            stage_valid     <= res_valid && !clear_start;
            stage_range     <= res_range;
            stage_last      <= res_last;
            stage_hit       <= |res_hit;
            stage_mag[0]    <= half_mag[0];
            stage_mag[1]    <= half_mag[1];
            stage_filter[0] <= half_filter[0];
            stage_filter[1] <= half_filter[1];
        end
    end

    // Choose the final filter
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            det_valid  <= 1'b0;
            det_range  <= '0;
            det_last   <= 1'b0;
            det_hit    <= 1'b0;
            det_mag    <= '0;
            det_filter <= '0;
        end else begin
            det_valid <= stage_valid && !clear_start;
            det_range <= stage_range;
            det_last  <= stage_last;
            det_hit   <= stage_hit;
            if (stage_mag[1] > stage_mag[0]) begin
                det_mag    <= stage_mag[1];
                det_filter <= stage_filter[1];
            end else begin
                det_mag    <= stage_mag[0];
                det_filter <= stage_filter[0];
            end
        end
    end

endmodule
