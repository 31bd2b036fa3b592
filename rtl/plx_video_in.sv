// Video input and dwell sequencing

module plx_video_in #(
    parameter int LANES = 4
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic             s_video_tvalid,
    output logic             s_video_tready,
    input  logic [63:0]      s_video_tdata,
    input  logic [27:0]      s_video_tuser,
    input  logic             s_video_tlast,

    input  logic [11:0]      staged_dwell_cells,
    input  logic [5:0]       staged_ref,
    input  logic [2:0]       staged_guard,
    input  logic [3:0]       staged_shift,
    input  logic [63:0]      staged_k,
    input  logic [3:0]       staged_m,
    input  logic [3:0]       staged_n,
    input  logic [7:0]       staged_range_win,
    input  logic [15:0]      staged_az_win,
    input  logic             apply_toggle,
    input  logic             clear_toggle,
    output logic             apply_done_toggle,
    output logic             clear_done_toggle,
    output logic             clear_busy,
    output logic             flush_busy,
    output logic             count_protocol_error,

    output logic [11:0]      cfg_dwell_cells,
    output logic [5:0]       cfg_ref,
    output logic [2:0]       cfg_guard,
    output logic [3:0]       cfg_shift,
    output logic [63:0]      cfg_k,
    output logic [3:0]       cfg_m,
    output logic [3:0]       cfg_n,
    output logic [7:0]       cfg_range_win,
    output logic [15:0]      cfg_az_win,

    output logic             cell_valid,
    output logic [10:0]      cell_range,
    output logic             cell_received,
    output logic [127:0]     cell_data,
    output logic             cell_first,
    output logic             cell_last,

    output logic             dwell_start,
    output logic [15:0]      dwell_az,
    output logic             flush_start,
    output logic [11:0]      flush_cells,
    output logic             clear_start,

    input  logic [LANES-1:0] lane_busy,
    input  logic             detect_busy,
    input  logic             former_busy,
    input  logic             output_clear_busy
);

    localparam int CELL_CYCLES = 8 / LANES;
    localparam int PACE_BITS   = (CELL_CYCLES > 2) ? 2 : 1;

    // A wait ends only after this many quiet cycles in a row, because a
    // hand-over between units (lane to combiner to detection, detection to
    // plot former) can leave every busy flag low for a cycle or two.
    localparam int QUIET_CYCLES = 4;

    typedef enum logic [2:0] {
        MODE_CLEAR,
        MODE_IDLE,
        MODE_RECEIVE,
        MODE_FILL,
        MODE_EXTRA,
        MODE_DRAIN,
        MODE_FLUSH
    } mode_t;

    mode_t                mode;
    logic                 skip;
    logic [11:0]          expect_cell;
    logic                 expect_beat;
    logic [PACE_BITS-1:0] pace;
    logic [2:0]           quiet_count;
    logic                 clear_taken;
    logic                 clear_soft;
    logic                 error_held;
    logic [63:0]          beat_low;
    logic [63:0]          beat_high;

    // Check the beat against its place
    logic fire;
    logic cell_is_last;
    logic final_beat;
    logic beat_mismatch;

    assign fire          = s_video_tvalid && s_video_tready;
    assign cell_is_last  = (expect_cell + 12'd1) == cfg_dwell_cells;
    assign final_beat    = expect_beat && cell_is_last;
    assign beat_mismatch = (s_video_tuser[27] != expect_beat) || (s_video_tuser[10:0] != expect_cell[10:0]);

    // Watch requests and busy flags
    logic apply_pending;
    logic clear_pending;
    logic quiet_now;
    logic quiet_done;
    logic length_change;

    assign apply_pending = apply_toggle != apply_done_toggle;
    assign clear_pending = clear_toggle != clear_taken;
    assign quiet_now     = !(|lane_busy) && !detect_busy && !former_busy && !(clear_busy && output_clear_busy);
    assign quiet_done    = quiet_now && (quiet_count == 3'(QUIET_CYCLES - 1));
    assign length_change = staged_dwell_cells != cfg_dwell_cells;

    logic waiting;

    assign waiting = (mode == MODE_CLEAR) || (mode == MODE_DRAIN) || (mode == MODE_FLUSH);

    // Requests and fills that no beat can change
    logic start_clear;
    logic send_fill;
    logic copy_config;
    logic beat_allowed;
    logic take_beat;

    assign start_clear  = clear_pending && (mode != MODE_CLEAR);
    assign send_fill    = !start_clear && (mode == MODE_FILL) && (pace == '0);
    assign beat_allowed = !start_clear && (((mode == MODE_IDLE) && !skip) || (mode == MODE_RECEIVE));
    assign take_beat    = fire && beat_allowed;

    // Copy a pending set at the dwell boundary
    // Between dwells the copy waits for a cycle with ready low. No beat can then start a dwell in
    // the same cycle, and the copy enables stay off the paths from the video ports. The rest of a
    // dwell that a soft clear interrupted is still arriving while skip is set, so the copy waits
    // for its last beat too.
    assign copy_config = !start_clear && apply_pending && !skip &&
                         (((mode == MODE_IDLE) && !s_video_tready) || (waiting && quiet_done));

    // Choose the next mode for each kind of cycle
    // s_video_tvalid and s_video_tlast arrive late, so the next mode is worked out from registered
    // state for a cycle without a beat, with a beat and with the last beat, and the ports pick one
    // of the three results in the last gates in front of the registers and clock gates.
    localparam int NO_BEAT   = 0;
    localparam int BEAT      = 1;
    localparam int LAST_BEAT = 2;

    mode_t      mode_by_beat [3];
    logic [2:0] skip_by_beat;
    logic [2:0] ready_by_beat;
    logic [2:0] moving_by_beat;
    logic [2:0] idle_by_beat;
    logic [2:0] clearing_by_beat;
    logic [2:0] flushing_by_beat;

    for (genvar kind = NO_BEAT; kind <= LAST_BEAT; kind++) begin : g_beat
        localparam logic FIRE = kind != NO_BEAT;
        localparam logic LAST = kind == LAST_BEAT;

        mode_t mode_choice;
        logic  skip_choice;
        logic  taking;

        always_comb begin
            mode_choice = mode;
            skip_choice = skip;

            // End a skipped dwell at its last beat
            if (skip && FIRE && LAST) begin
                skip_choice = 1'b0;
            end

            if (start_clear) begin
                mode_choice = MODE_CLEAR;
                if ((mode == MODE_RECEIVE) || (mode == MODE_EXTRA) || ((mode == MODE_IDLE) && FIRE)) begin
                    skip_choice = !(FIRE && LAST);
                end
            end else begin
                case (mode)
                    MODE_CLEAR, MODE_DRAIN, MODE_FLUSH: begin
                        if (quiet_done) begin
                            mode_choice = MODE_IDLE;
                        end
                    end

                    // Beats are followed below
                    MODE_IDLE, MODE_RECEIVE: begin
                    end

                    MODE_FILL: begin
                        if (send_fill && cell_is_last) begin
                            mode_choice = MODE_DRAIN;
                        end
                    end

                    MODE_EXTRA: begin
                        if (FIRE && LAST) begin
                            mode_choice = MODE_DRAIN;
                        end
                    end

                    default: begin
                        mode_choice = MODE_IDLE;
                    end
                endcase

                // Follow a beat of the dwell
                if (FIRE && beat_allowed) begin
                    if (final_beat) begin
                        mode_choice = LAST ? MODE_DRAIN : MODE_EXTRA;
                    end else if (LAST) begin
                        mode_choice = MODE_FILL;
                    end else begin
                        mode_choice = MODE_RECEIVE;
                    end
                end

                // Flush after a copy that changes the length
                if (copy_config && length_change) begin
                    mode_choice = MODE_FLUSH;
                end
            end
        end

        // Register ready for the next cycle
        // A dropped rest keeps ready high at the dwell rate until its last beat, also while an apply
        // waits. skip is registered state, so the late port paths keep their last gates.
        assign taking = ((mode_choice == MODE_IDLE) && !clear_pending && !(apply_pending && !copy_config)) ||
                        (mode_choice == MODE_RECEIVE) || (mode_choice == MODE_EXTRA) ||
                        ((mode_choice == MODE_CLEAR) && skip_choice) || (skip && !LAST);

        assign mode_by_beat[kind]     = mode_choice;
        assign skip_by_beat[kind]     = skip_choice;
        assign ready_by_beat[kind]    = (LANES == 4) ? taking : taking && !FIRE;
        assign moving_by_beat[kind]   = mode_choice != mode;
        assign idle_by_beat[kind]     = mode_choice == MODE_IDLE;
        assign clearing_by_beat[kind] = mode_choice == MODE_CLEAR;
        assign flushing_by_beat[kind] = mode_choice == MODE_FLUSH;
    end

    // Pick the result of this cycle
    function automatic logic pick(input logic [2:0] by_beat, input logic beat, input logic last);
        return !beat ? by_beat[NO_BEAT] : last ? by_beat[LAST_BEAT] : by_beat[BEAT];
    endfunction

    mode_t mode_next;
    logic  skip_next;
    logic  ready_next;
    logic  mode_moving;
    logic  idle_next;
    logic  clearing_next;
    logic  flushing_next;

    assign mode_next     = !fire ? mode_by_beat[NO_BEAT]
                         : s_video_tlast ? mode_by_beat[LAST_BEAT] : mode_by_beat[BEAT];
    assign skip_next     = pick(skip_by_beat, fire, s_video_tlast);
    assign ready_next    = pick(ready_by_beat, fire, s_video_tlast);
    assign mode_moving   = pick(moving_by_beat, fire, s_video_tlast);
    assign idle_next     = pick(idle_by_beat, fire, s_video_tlast);
    assign clearing_next = pick(clearing_by_beat, fire, s_video_tlast);
    assign flushing_next = pick(flushing_by_beat, fire, s_video_tlast);

    // Update the sequencer
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mode              <= MODE_CLEAR;
            skip              <= 1'b0;
            s_video_tready    <= 1'b0;
            expect_beat       <= 1'b0;
            pace              <= '0;
            quiet_count       <= '0;
            clear_taken       <= 1'b0;
            clear_soft        <= 1'b0;
            clear_done_toggle <= 1'b0;
            clear_busy        <= 1'b1;
            flush_busy        <= 1'b0;
        end else begin
            mode           <= mode_next;
            skip           <= skip_next;
            s_video_tready <= ready_next;
            clear_busy     <= clearing_next;
            flush_busy     <= flushing_next;

            // Count quiet cycles while waiting
            if (mode_moving || !quiet_now) begin
                quiet_count <= '0;
            end else if (quiet_count != 3'(QUIET_CYCLES - 1)) begin
                quiet_count <= quiet_count + 3'd1;
            end

            // Take a clear request
            if (start_clear) begin
                clear_taken <= clear_toggle;
                clear_soft  <= 1'b1;
            end

            // Acknowledge a soft clear
            if ((mode == MODE_CLEAR) && quiet_done && clear_soft) begin
                clear_done_toggle <= clear_taken;
            end

            // Track the expected beat
            if (take_beat) begin
                if (s_video_tlast && !final_beat) begin
                    expect_beat <= 1'b0;
                end else begin
                    expect_beat <= !expect_beat;
                end
            end else if (idle_next) begin
                expect_beat <= 1'b0;
            end

            // Pace the missing cells
            if (take_beat && s_video_tlast) begin
                pace <= PACE_BITS'(CELL_CYCLES - 1);
            end else if (send_fill) begin
                pace <= PACE_BITS'(CELL_CYCLES - 1);
            end else if (pace != '0) begin
                pace <= pace - 1'b1;
            end
        end
    end

    // Count the expected cell
    logic expect_clk;

    plx_clock_gate expect_gate (
        .clk         (clk),
        .enable      ((take_beat && expect_beat) || send_fill || idle_next),
        .test_enable (scan_en),
        .gated_clk   (expect_clk)
    );

    always_ff @(posedge expect_clk or negedge rst_n) begin
        if (!rst_n) begin
            expect_cell <= '0;
        end else begin
            expect_cell <= (take_beat || send_fill) ? expect_cell + 12'd1 : '0;
        end
    end

    // Assemble and send the cells
    logic send_cell;

    assign send_cell = (take_beat && expect_beat) || send_fill;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cell_valid <= 1'b0;
        end else begin
            cell_valid <= send_cell;
        end
    end

    // Store the first beat of a cell
    logic low_clk;

    plx_clock_gate low_gate (
        .clk         (clk),
        .enable      ((take_beat && !expect_beat) || send_fill),
        .test_enable (scan_en),
        .gated_clk   (low_clk)
    );

    always_ff @(posedge low_clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_low <= '0;
        end else begin
            beat_low <= send_fill ? '0 : s_video_tdata;
        end
    end

    // Store the second beat and the cell place
    logic cell_clk;

    plx_clock_gate cell_gate (
        .clk         (clk),
        .enable      (send_cell),
        .test_enable (scan_en),
        .gated_clk   (cell_clk)
    );

    always_ff @(posedge cell_clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_high     <= '0;
            cell_range    <= '0;
            cell_received <= 1'b0;
            cell_first    <= 1'b0;
            cell_last     <= 1'b0;
        end else begin
            beat_high     <= send_fill ? '0 : s_video_tdata;
            cell_range    <= expect_cell[10:0];
            cell_received <= !send_fill;
            cell_first    <= expect_cell == 12'd0;
            cell_last     <= cell_is_last;
        end
    end

    assign cell_data = {beat_high, beat_low};

    // Count protocol errors
    // A beat that is out of place and also ends the dwell early counts
    // twice. The second count follows one cycle later, when no beat can
    // arrive.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_protocol_error <= 1'b0;
            error_held           <= 1'b0;
        end else begin
            count_protocol_error <= error_held;
            error_held           <= 1'b0;
            if (take_beat) begin
                count_protocol_error <= beat_mismatch || (s_video_tlast && !final_beat) || error_held;
                error_held           <= beat_mismatch && s_video_tlast && !final_beat;
            end else if ((mode == MODE_EXTRA) && fire && !start_clear) begin
                count_protocol_error <= 1'b1;
            end
        end
    end

    // Start dwells, flushes and clears
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dwell_start <= 1'b0;
            flush_start <= 1'b0;
            clear_start <= 1'b1;
        end else begin
            dwell_start <= take_beat && (mode == MODE_IDLE);
            flush_start <= copy_config && length_change;
            clear_start <= start_clear;
        end
    end

    // Take the dwell azimuth
    logic azimuth_clk;

    plx_clock_gate azimuth_gate (
        .clk         (clk),
        .enable      (take_beat && (mode == MODE_IDLE)),
        .test_enable (scan_en),
        .gated_clk   (azimuth_clk)
    );

    always_ff @(posedge azimuth_clk or negedge rst_n) begin
        if (!rst_n) begin
            dwell_az <= '0;
        end else begin
            dwell_az <= s_video_tuser[26:11];
        end
    end

    // Hold the active configuration
    logic config_clk;

    plx_clock_gate config_gate (
        .clk         (clk),
        .enable      (copy_config),
        .test_enable (scan_en),
        .gated_clk   (config_clk)
    );

    always_ff @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_dwell_cells   <= 12'd2048;
            cfg_ref           <= 6'd16;
            cfg_guard         <= 3'd2;
            cfg_shift         <= 4'd8;
            cfg_k             <= {8{8'h40}};
            cfg_m             <= 4'd3;
            cfg_n             <= 4'd5;
            cfg_range_win     <= 8'd2;
            cfg_az_win        <= 16'h0100;
            flush_cells       <= '0;
            apply_done_toggle <= 1'b0;
        end else begin
            cfg_dwell_cells   <= staged_dwell_cells;
            cfg_ref           <= staged_ref;
            cfg_guard         <= staged_guard;
            cfg_shift         <= staged_shift;
            cfg_k             <= staged_k;
            cfg_m             <= staged_m;
            cfg_n             <= staged_n;
            cfg_range_win     <= staged_range_win;
            cfg_az_win        <= staged_az_win;
            flush_cells       <= cfg_dwell_cells;
            apply_done_toggle <= apply_toggle;
        end
    end

endmodule
