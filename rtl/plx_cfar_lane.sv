// CFAR lane

module plx_cfar_lane #(
    parameter int LANES = 4,
    parameter int LANE  = 0,
    localparam int FILTERS = 8 / LANES,
    localparam int RAMS    = FILTERS / 2
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    scan_en,
    input  logic                    clear_start,

    input  logic [5:0]              cfg_ref,
    input  logic [2:0]              cfg_guard,
    input  logic [3:0]              cfg_shift,
    input  logic [63:0]             cfg_k,

    input  logic                    cell_valid,
    input  logic [127:0]            cell_data,
    input  logic                    cell_first,
    input  logic                    cell_last,

    output logic                    res_valid,
    output logic [10:0]             res_range,
    output logic                    res_last,
    output logic [FILTERS-1:0]      res_hit,
    output logic [16*FILTERS-1:0]   res_mag,
    output logic                    lane_busy
);

    localparam int PHASE_BITS = (FILTERS > 2) ? 2 : 1;
    localparam int SLOTS      = 9;

    // Derive the window geometry
    logic [11:0] ref_cells;
    logic [11:0] reach;
    logic [11:0] span;
    logic [11:0] back;

    assign ref_cells = {6'd0, cfg_ref};
    assign reach     = ref_cells + {9'd0, cfg_guard};
    assign span      = {reach[10:0], 1'b0};
    assign back      = span + 12'd1;

    // Count the drain steps
    logic [5:0]            drain_left;
    logic [PHASE_BITS-1:0] drain_wait;
    logic                  drain_tick;

    assign drain_tick = (drain_left != 6'd0) && (drain_wait == '0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_left <= '0;
            drain_wait <= '0;
        end else if (clear_start) begin
            drain_left <= '0;
            drain_wait <= '0;
        end else if (cell_valid && cell_last) begin
            drain_left <= reach[5:0];
            drain_wait <= PHASE_BITS'(FILTERS - 1);
        end else if (drain_tick) begin
            drain_left <= drain_left - 6'd1;
            drain_wait <= PHASE_BITS'(FILTERS - 1);
        end else if (drain_left != 6'd0) begin
            drain_wait <= drain_wait - 1'b1;
        end
    end

    // Register each step
    logic                  step_go;
    logic [11:0]           step_next;
    logic                  step_q;
    logic [11:0]           step_pos;
    logic [15:0]           sample_q [FILTERS];
    logic                  first_q;
    logic                  lead_ok_q;
    logic                  lag_ok_q;
    logic                  emit_q;
    logic                  last_q;
    logic                  mask_lead_q;
    logic                  mask_lag_q;
    logic [7:0]            addr_lead_q;
    logic [7:0]            addr_lag_q;
    logic                  step_clk;

    assign step_go   = cell_valid || drain_tick;
    assign step_next = (cell_valid && cell_first) ? 12'd0 : step_pos + 12'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_q <= 1'b0;
        end else begin
            step_q <= step_go && !clear_start;
        end
    end

    plx_clock_gate step_gate (
        .clk         (clk),
        .enable      (step_go),
        .test_enable (scan_en),
        .gated_clk   (step_clk)
    );

    always_ff @(posedge step_clk or negedge rst_n) begin
        if (!rst_n) begin
            step_pos    <= '0;
            first_q     <= 1'b0;
            lead_ok_q   <= 1'b0;
            lag_ok_q    <= 1'b0;
            emit_q      <= 1'b0;
            last_q      <= 1'b0;
            mask_lead_q <= 1'b0;
            mask_lag_q  <= 1'b0;
            addr_lead_q <= '0;
            addr_lag_q  <= '0;
            for (int k = 0; k < FILTERS; k++) begin
                sample_q[k] <= '0;
            end
        end else begin
            step_pos    <= step_next;
            first_q     <= cell_valid && cell_first;
            lead_ok_q   <= cell_valid;
            lag_ok_q    <= step_next >= span;
            emit_q      <= step_next >= reach;
            last_q      <= drain_tick && (drain_left == 6'd1);
            mask_lead_q <= step_next < ref_cells;
            mask_lag_q  <= step_next < back;
            addr_lead_q <= step_next[7:0] - ref_cells[7:0];
            addr_lag_q  <= step_next[7:0] - back[7:0];
            for (int k = 0; k < FILTERS; k++) begin
                sample_q[k] <= cell_valid ? cell_data[16*(LANE + k*LANES) +: 16] : 16'd0;
            end
        end
    end

    // Read and write the history RAMs
    logic        write_q;
    logic [31:0] read_lead [RAMS];
    logic [31:0] read_lag  [RAMS];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_q <= 1'b0;
        end else begin
            write_q <= step_q && !clear_start;
        end
    end

    for (genvar m = 0; m < RAMS; m++) begin : g_ram
        plx_sram_2p256x32 u_history (
            .clk         (clk),
            .scan_en     (scan_en),
            .a_en        (step_q || write_q),
            .a_we        (write_q),
            .a_addr      (write_q ? step_pos[7:0] : addr_lead_q),
            .a_wdata     ({sample_q[m + RAMS], sample_q[m]}),
            .a_rdata     (read_lead[m]),
            .b_en        (step_q),
            .b_we        (1'b0),
            .b_addr      (addr_lag_q),
            .b_wdata     (32'd0),
            .b_rdata     (read_lag[m])
        );
    end

    // Hold the step for the sum phases
    // The next step can overwrite the step registers before the last
    // filter's sum, which is why this copy is taken one cycle later.
    logic        held_first;
    logic        held_lead_ok;
    logic        held_lag_ok;
    logic        held_emit;
    logic        held_last;
    logic        held_mask_lead;
    logic        held_mask_lag;
    logic [15:0] held_sample [FILTERS];
    logic        held_clk;

    plx_clock_gate held_gate (
        .clk         (clk),
        .enable      (write_q),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk or negedge rst_n) begin
        if (!rst_n) begin
            held_first     <= 1'b0;
            held_lead_ok   <= 1'b0;
            held_lag_ok    <= 1'b0;
            held_emit      <= 1'b0;
            held_last      <= 1'b0;
            held_mask_lead <= 1'b0;
            held_mask_lag  <= 1'b0;
            for (int k = 0; k < FILTERS; k++) begin
                held_sample[k] <= '0;
            end
        end else begin
            held_first     <= first_q;
            held_lead_ok   <= lead_ok_q;
            held_lag_ok    <= lag_ok_q;
            held_emit      <= emit_q;
            held_last      <= last_q;
            held_mask_lead <= mask_lead_q;
            held_mask_lag  <= mask_lag_q;
            for (int k = 0; k < FILTERS; k++) begin
                held_sample[k] <= sample_q[k];
            end
        end
    end

    // Step through the filters
    logic                  sum_on;
    logic [PHASE_BITS-1:0] sum_phase;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_on    <= 1'b0;
            sum_phase <= '0;
        end else if (clear_start) begin
            sum_on    <= 1'b0;
            sum_phase <= '0;
        end else if (write_q) begin
            sum_on    <= 1'b1;
            sum_phase <= '0;
        end else if (sum_on) begin
            sum_on    <= sum_phase != PHASE_BITS'(FILTERS - 1);
            sum_phase <= sum_phase + 1'b1;
        end
    end

    // Update the window sums and guard cells
    // Each filter has adders of its own to keep the phase select off the
    // path from the read data flops.
    logic [20:0] lead_sum [FILTERS];
    logic [20:0] lag_sum  [FILTERS];
    logic [15:0] slot     [FILTERS][SLOTS];

    logic [15:0] leaving_lead [FILTERS];
    logic [15:0] leaving_lag  [FILTERS];
    logic [15:0] entering_lag [FILTERS];
    logic [15:0] cell_tap     [FILTERS];
    logic [20:0] lead_next    [FILTERS];
    logic [20:0] lag_next     [FILTERS];

    always_comb begin
        for (int k = 0; k < FILTERS; k++) begin
            leaving_lead[k] = held_mask_lead ? 16'd0 : read_lead[k % RAMS][16*(k / RAMS) +: 16];
            leaving_lag[k]  = held_mask_lag  ? 16'd0 : read_lag[k % RAMS][16*(k / RAMS) +: 16];
            case (cfg_guard)
                3'd0:    entering_lag[k] = slot[k][0];
                3'd1:    entering_lag[k] = slot[k][2];
                3'd2:    entering_lag[k] = slot[k][4];
                3'd3:    entering_lag[k] = slot[k][6];
                default: entering_lag[k] = slot[k][8];
            endcase
            case (cfg_guard)
                3'd0:    cell_tap[k] = slot[k][0];
                3'd1:    cell_tap[k] = slot[k][1];
                3'd2:    cell_tap[k] = slot[k][2];
                3'd3:    cell_tap[k] = slot[k][3];
                default: cell_tap[k] = slot[k][4];
            endcase
            if (held_first) begin
                lead_next[k] = {5'd0, held_sample[k]} - {5'd0, leaving_lead[k]};
                lag_next[k]  = 21'd0;
            end else begin
                lead_next[k] = lead_sum[k] + {5'd0, held_sample[k]} - {5'd0, leaving_lead[k]};
                lag_next[k]  = lag_sum[k] + {5'd0, entering_lag[k]} - {5'd0, leaving_lag[k]};
            end
        end
    end

    for (genvar k = 0; k < FILTERS; k++) begin : g_sum
        logic sum_clk;

        plx_clock_gate sum_gate (
            .clk         (clk),
            .enable      (sum_on && (sum_phase == PHASE_BITS'(k))),
            .test_enable (scan_en),
            .gated_clk   (sum_clk)
        );

        always_ff @(posedge sum_clk or negedge rst_n) begin
            if (!rst_n) begin
                lead_sum[k] <= '0;
                lag_sum[k]  <= '0;
                for (int j = 0; j < SLOTS; j++) begin
                    slot[k][j] <= '0;
                end
            end else begin
                lead_sum[k] <= lead_next[k];
                lag_sum[k]  <= lag_next[k];
                slot[k][0]  <= leaving_lead[k];
                for (int j = 1; j < SLOTS; j++) begin
                    slot[k][j] <= held_first ? 16'd0 : slot[k][j-1];
                end
            end
        end
    end

    // Carry the step flags along
    logic                  pick_on;
    logic [PHASE_BITS-1:0] pick_phase;
    logic                  pick_lead_ok;
    logic                  pick_lag_ok;
    logic                  pick_emit;
    logic                  pick_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pick_on      <= 1'b0;
            pick_phase   <= '0;
            pick_lead_ok <= 1'b0;
            pick_lag_ok  <= 1'b0;
            pick_emit    <= 1'b0;
            pick_last    <= 1'b0;
        end else begin
            pick_on      <= sum_on && !clear_start;
            pick_phase   <= sum_phase;
            pick_lead_ok <= held_lead_ok;
            pick_lag_ok  <= held_lag_ok;
            pick_emit    <= held_emit;
            pick_last    <= held_last;
        end
    end

    // Pick the reference sum
    logic [20:0] pick_lead;
    logic [20:0] pick_lag;
    logic [20:0] pick_ref;

    assign pick_lead = lead_sum[pick_phase];
    assign pick_lag  = lag_sum[pick_phase];

    always_comb begin
        if (pick_lead_ok && pick_lag_ok) begin
            pick_ref = (pick_lead > pick_lag) ? pick_lead : pick_lag;
        end else if (pick_lag_ok) begin
            pick_ref = pick_lag;
        end else begin
            pick_ref = pick_lead;
        end
    end

    // Register the multiply inputs
    logic                  scale_on;
    logic [PHASE_BITS-1:0] scale_phase;
    logic                  scale_any;
    logic                  scale_emit;
    logic                  scale_last;
    logic [20:0]           scale_ref;
    logic [15:0]           scale_cell;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scale_on    <= 1'b0;
            scale_phase <= '0;
            scale_any   <= 1'b0;
            scale_emit  <= 1'b0;
            scale_last  <= 1'b0;
            scale_ref   <= '0;
            scale_cell  <= '0;
        end else begin
            scale_on    <= pick_on && !clear_start;
            scale_phase <= pick_phase;
            scale_any   <= pick_lead_ok || pick_lag_ok;
            scale_emit  <= pick_emit;
            scale_last  <= pick_last;
            scale_ref   <= pick_ref;
            scale_cell  <= cell_tap[pick_phase];
        end
    end

    // Multiply by each half of the factor
    logic [7:0]            factor;
    logic                  part_on;
    logic [PHASE_BITS-1:0] part_phase;
    logic                  part_any;
    logic                  part_emit;
    logic                  part_last;
    logic [15:0]           part_cell;
    logic [24:0]           part_low;
    logic [24:0]           part_high;

    always_comb begin
        factor = 8'd0;
        for (int k = 0; k < FILTERS; k++) begin
            if (scale_phase == PHASE_BITS'(k)) begin
                factor = cfg_k[8*(LANE + k*LANES) +: 8];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            part_on    <= 1'b0;
            part_phase <= '0;
            part_any   <= 1'b0;
            part_emit  <= 1'b0;
            part_last  <= 1'b0;
            part_cell  <= '0;
            part_low   <= '0;
            part_high  <= '0;
        end else begin
            part_on    <= scale_on && !clear_start;
            part_phase <= scale_phase;
            part_any   <= scale_any;
            part_emit  <= scale_emit;
            part_last  <= scale_last;
            part_cell  <= scale_cell;
            part_low   <= {21'd0, factor[3:0]} * {4'd0, scale_ref};
            part_high  <= {21'd0, factor[7:4]} * {4'd0, scale_ref};
        end
    end

    // Add the partial products
    logic                  full_on;
    logic [PHASE_BITS-1:0] full_phase;
    logic                  full_any;
    logic                  full_emit;
    logic                  full_last;
    logic [15:0]           full_cell;
    logic [28:0]           full_product;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            full_on      <= 1'b0;
            full_phase   <= '0;
            full_any     <= 1'b0;
            full_emit    <= 1'b0;
            full_last    <= 1'b0;
            full_cell    <= '0;
            full_product <= '0;
        end else begin
            full_on      <= part_on && !clear_start;
            full_phase   <= part_phase;
            full_any     <= part_any;
            full_emit    <= part_emit;
            full_last    <= part_last;
            full_cell    <= part_cell;
            full_product <= {4'd0, part_low} + {part_high, 4'd0};
        end
    end

    // Compare with the threshold
    logic [28:0] threshold;
    logic        hit;

    assign threshold = full_product >> cfg_shift;
    assign hit       = full_any && ({13'd0, full_cell} > threshold);

    // Send the results in range order
    logic [10:0] out_count;
    logic        out_go;
    logic        range_clk;
    logic        count_clk;

    assign out_go = full_on && !clear_start && full_emit && (full_phase == PHASE_BITS'(FILTERS - 1));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_valid <= 1'b0;
        end else begin
            res_valid <= out_go;
        end
    end

    for (genvar k = 0; k < FILTERS; k++) begin : g_result
        logic result_clk;

        plx_clock_gate result_gate (
            .clk         (clk),
            .enable      (full_on && !clear_start && (full_phase == PHASE_BITS'(k))),
            .test_enable (scan_en),
            .gated_clk   (result_clk)
        );

        always_ff @(posedge result_clk or negedge rst_n) begin
            if (!rst_n) begin
                res_hit[k]          <= 1'b0;
                res_mag[16*k +: 16] <= '0;
            end else begin
                res_hit[k]          <= hit;
                res_mag[16*k +: 16] <= full_cell;
            end
        end
    end

    plx_clock_gate range_gate (
        .clk         (clk),
        .enable      (out_go),
        .test_enable (scan_en),
        .gated_clk   (range_clk)
    );

    always_ff @(posedge range_clk or negedge rst_n) begin
        if (!rst_n) begin
            res_range <= '0;
            res_last  <= 1'b0;
        end else begin
            res_range <= out_count;
            res_last  <= full_last;
        end
    end

    // Count the results
    plx_clock_gate count_gate (
        .clk         (clk),
        .enable      (out_go || (cell_valid && cell_first)),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_count <= '0;
        end else begin
            out_count <= out_go ? out_count + 11'd1 : '0;
        end
    end

    // Flag the lane busy
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_busy <= 1'b0;
        end else if (clear_start) begin
            lane_busy <= 1'b0;
        end else if (cell_valid && cell_first) begin
            lane_busy <= 1'b1;
        end else if (res_valid && res_last) begin
            lane_busy <= 1'b0;
        end
    end

endmodule
