// Video input, CFAR lanes and combiner testbench

`timescale 1ns / 1ps

module plx_lanes_tb #(
    parameter int LANES = 4,
    parameter int DWELLS = 80
);

    localparam int FILTERS = 8 / LANES;

    logic clk = 1'b0;
    logic rst_n = 1'b1;

    always #5 clk = ~clk;

    // Video stream
    logic         s_video_tvalid = 1'b0;
    logic         s_video_tready;
    logic [63:0]  s_video_tdata = '0;
    logic [27:0]  s_video_tuser = '0;
    logic         s_video_tlast = 1'b0;

    // Register stubs
    logic [11:0]  staged_dwell_cells = 12'd2048;
    logic [5:0]   staged_ref = 6'd16;
    logic [2:0]   staged_guard = 3'd2;
    logic [3:0]   staged_shift = 4'd8;
    logic [63:0]  staged_k = {8{8'h40}};
    logic [3:0]   staged_m = 4'd3;
    logic [3:0]   staged_n = 4'd5;
    logic [7:0]   staged_range_win = 8'd2;
    logic [15:0]  staged_az_win = 16'h0100;
    logic         apply_toggle = 1'b0;
    logic         clear_toggle = 1'b0;
    logic         apply_done_toggle;
    logic         clear_done_toggle;
    logic         clear_busy;
    logic         flush_busy;
    logic         count_protocol_error;

    logic [11:0]  cfg_dwell_cells;
    logic [5:0]   cfg_ref;
    logic [2:0]   cfg_guard;
    logic [3:0]   cfg_shift;
    logic [63:0]  cfg_k;
    logic [3:0]   cfg_m;
    logic [3:0]   cfg_n;
    logic [7:0]   cfg_range_win;
    logic [15:0]  cfg_az_win;

    logic         cell_valid;
    logic [10:0]  cell_range;
    logic         cell_received;
    logic [127:0] cell_data;
    logic         cell_first;
    logic         cell_last;
    logic         dwell_start;
    logic [15:0]  dwell_az;
    logic         flush_start;
    logic [11:0]  flush_cells;
    logic         clear_start;

    // Stubs of the downstream units
    logic         detect_busy;
    logic         former_busy;
    logic         output_clear_busy;

    logic [LANES-1:0]            lane_busy;
    logic [LANES-1:0]            lane_valid;
    logic [10:0]                 lane_range [LANES];
    logic [LANES-1:0]            lane_last;
    logic [7:0]                  all_hit;
    logic [127:0]                all_mag;

    logic         det_valid;
    logic [10:0]  det_range;
    logic         det_last;
    logic         det_hit;
    logic [15:0]  det_mag;
    logic [2:0]   det_filter;

    plx_video_in #(.LANES(LANES)) u_video (
        .clk                  (clk),
        .rst_n                (rst_n),
        .scan_en              (1'b0),
        .s_video_tvalid       (s_video_tvalid),
        .s_video_tready       (s_video_tready),
        .s_video_tdata        (s_video_tdata),
        .s_video_tuser        (s_video_tuser),
        .s_video_tlast        (s_video_tlast),
        .staged_dwell_cells   (staged_dwell_cells),
        .staged_ref           (staged_ref),
        .staged_guard         (staged_guard),
        .staged_shift         (staged_shift),
        .staged_k             (staged_k),
        .staged_m             (staged_m),
        .staged_n             (staged_n),
        .staged_range_win     (staged_range_win),
        .staged_az_win        (staged_az_win),
        .apply_toggle         (apply_toggle),
        .clear_toggle         (clear_toggle),
        .apply_done_toggle    (apply_done_toggle),
        .clear_done_toggle    (clear_done_toggle),
        .clear_busy           (clear_busy),
        .flush_busy           (flush_busy),
        .count_protocol_error (count_protocol_error),
        .cfg_dwell_cells      (cfg_dwell_cells),
        .cfg_ref              (cfg_ref),
        .cfg_guard            (cfg_guard),
        .cfg_shift            (cfg_shift),
        .cfg_k                (cfg_k),
        .cfg_m                (cfg_m),
        .cfg_n                (cfg_n),
        .cfg_range_win        (cfg_range_win),
        .cfg_az_win           (cfg_az_win),
        .cell_valid           (cell_valid),
        .cell_range           (cell_range),
        .cell_received        (cell_received),
        .cell_data            (cell_data),
        .cell_first           (cell_first),
        .cell_last            (cell_last),
        .dwell_start          (dwell_start),
        .dwell_az             (dwell_az),
        .flush_start          (flush_start),
        .flush_cells          (flush_cells),
        .clear_start          (clear_start),
        .lane_busy            (lane_busy),
        .detect_busy          (detect_busy),
        .former_busy          (former_busy),
        .output_clear_busy    (output_clear_busy)
    );

    for (genvar i = 0; i < LANES; i++) begin : g_lane
        plx_cfar_lane #(.LANES(LANES), .LANE(i)) u_lane (
            .clk         (clk),
            .rst_n       (rst_n),
            .scan_en     (1'b0),
            .clear_start (clear_start),
            .cfg_ref     (cfg_ref),
            .cfg_guard   (cfg_guard),
            .cfg_shift   (cfg_shift),
            .cfg_k       (cfg_k),
            .cell_valid  (cell_valid),
            .cell_data   (cell_data),
            .cell_first  (cell_first),
            .cell_last   (cell_last),
            .res_valid   (lane_valid[i]),
            .res_range   (lane_range[i]),
            .res_last    (lane_last[i]),
            .res_hit     (all_hit[i*FILTERS +: FILTERS]),
            .res_mag     (all_mag[i*16*FILTERS +: 16*FILTERS]),
            .lane_busy   (lane_busy[i])
        );
    end

    plx_doppler_combine #(.LANES(LANES)) u_combine (
        .clk         (clk),
        .rst_n       (rst_n),
        .clear_start (clear_start),
        .res_valid   (lane_valid[0]),
        .res_range   (lane_range[0]),
        .res_last    (lane_last[0]),
        .res_hit     (all_hit),
        .res_mag     (all_mag),
        .det_valid   (det_valid),
        .det_range   (det_range),
        .det_last    (det_last),
        .det_hit     (det_hit),
        .det_mag     (det_mag),
        .det_filter  (det_filter)
    );

    // Bench state
    typedef struct {
        int dwell_cells;
        int reference;
        int guard;
        int shift;
        int factor [8];
    } config_t;

    typedef struct {
        int dwell;
        int range;
        bit last;
        bit hit;
        int mag;
        int filter;
    } result_t;

    config_t active;
    config_t start_cfg [$];
    int      start_az [$];
    result_t expected [$];

    int      failures = 0;
    int      checked = 0;
    int      hits_seen = 0;
    int      errors_seen = 0;
    int      errors_expected = 0;
    int      dwell_starts = 0;
    int      flushes_seen = 0;
    int      last_flush_cells = 2048;
    int      dwell_index = 0;

    int unsigned sample [8][2048];
    bit          received [2048];

    function automatic void fail(input string text);
        failures++;
        if (failures <= 20) begin
            $display("[%0t] FAIL: %s", $time, text);
        end
    endfunction

    // Predict the combined results
    function automatic void predict(input int dwell, input config_t c);
        int length = c.dwell_cells;
        int w = c.reference;
        int g = c.guard;
        for (int r = 0; r < length; r++) begin
            result_t res;
            res.dwell  = dwell;
            res.range  = r;
            res.last   = (r == length - 1);
            res.hit    = 1'b0;
            res.mag    = 0;
            res.filter = 0;
            for (int f = 0; f < 8; f++) begin
                bit          lag_ok = (r - g - w) >= 0;
                bit          lead_ok = (r + g + w) <= (length - 1);
                longint      lag_sum = 0;
                longint      lead_sum = 0;
                longint      ref_sum;
                longint      threshold;
                if (lag_ok) begin
                    for (int j = r - g - w; j <= r - g - 1; j++) begin
                        lag_sum += longint'(sample[f][j]);
                    end
                end
                if (lead_ok) begin
                    for (int j = r + g + 1; j <= r + g + w; j++) begin
                        lead_sum += longint'(sample[f][j]);
                    end
                end
                if (lag_ok && lead_ok) begin
                    ref_sum = (lag_sum > lead_sum) ? lag_sum : lead_sum;
                end else if (lag_ok) begin
                    ref_sum = lag_sum;
                end else begin
                    ref_sum = lead_sum;
                end
                threshold = (longint'(c.factor[f]) * ref_sum) >>> c.shift;
                if ((lag_ok || lead_ok) && received[r] && (longint'(sample[f][r]) > threshold)) begin
                    if (!res.hit || (int'(sample[f][r]) > res.mag)) begin
                        res.hit    = 1'b1;
                        res.mag    = sample[f][r];
                        res.filter = f;
                    end
                end
            end
            expected.push_back(res);
        end
    endfunction

    // Model the downstream busy flags
    // With +busy=1 the detection stub stays busy after a dwell, a flush and
    // a clear. The plot former stub may then take over after a one-cycle gap
    // that the video input must ride out.
    int busy_model = 0;
    int detect_left = 0;
    int former_gap = 0;
    int former_left = 0;
    int out_clear_left = 0;
    int quiet_run = 0;
    bit clear_done_seen = 1'b0;

    assign detect_busy       = detect_left != 0;
    assign former_busy       = former_left != 0;
    assign output_clear_busy = out_clear_left != 0;

    always @(posedge clk) begin
        if (busy_model != 0) begin
            if (clear_start) begin
                detect_left    <= 512;
                former_left    <= 0;
                former_gap     <= 0;
                out_clear_left <= 1 + ($urandom % 600);
            end else begin
                if (flush_start) begin
                    detect_left <= 2 * int'(flush_cells);
                end else if (det_valid && det_last) begin
                    detect_left <= 2 + ($urandom % 12);
                end else if (detect_left != 0) begin
                    detect_left <= detect_left - 1;
                    if ((detect_left == 1) && (($urandom % 2) == 0)) begin
                        former_gap <= 2;
                    end
                end
                if (former_gap == 1) begin
                    former_left <= 1 + ($urandom % 30);
                end
                if (former_gap != 0) begin
                    former_gap <= former_gap - 1;
                end
                if (former_left != 0) begin
                    former_left <= former_left - 1;
                end
                if (out_clear_left != 0) begin
                    out_clear_left <= out_clear_left - 1;
                end
            end
        end
    end

    // Check the outputs mid-cycle
    int  last_cell_time = -100;
    int  cycle = 0;
    bit  in_dwell = 1'b0;

    always @(negedge clk) begin
        cycle++;
        if (rst_n) begin
            if (det_valid) begin
                if (expected.size() == 0) begin
                    fail($sformatf("unexpected result for range %0d", det_range));
                end else begin
                    result_t e;
                    e = expected.pop_front();
                    checked++;
                    if (det_hit) begin
                        hits_seen++;
                    end
                    if ((det_range != 11'(e.range)) || (det_last != e.last) || (det_hit != e.hit) ||
                        (det_mag != 16'(e.mag)) || (det_filter != 3'(e.filter))) begin
                        fail($sformatf("dwell %0d range %0d: got range %0d last %0d hit %0d mag %0d filter %0d, expected last %0d hit %0d mag %0d filter %0d",
                                       e.dwell, e.range, det_range, det_last, det_hit, det_mag, det_filter,
                                       e.last, e.hit, e.mag, e.filter));
                    end
                end
            end
            if (clear_start) begin
                expected.delete();
            end
            quiet_run = (detect_busy || former_busy || (former_gap != 0)) ? 0 : quiet_run + 1;
            if (clear_done_toggle != clear_done_seen) begin
                if (detect_busy || output_clear_busy) begin
                    fail("soft clear acknowledged while a unit was still clearing");
                end
                clear_done_seen = clear_done_toggle;
            end
            if (count_protocol_error) begin
                errors_seen++;
            end
            if (dwell_start && (start_az.size() == 0)) begin
                fail("unexpected dwell start");
            end else if (dwell_start) begin
                config_t expect_cfg;
                int      expect_az;
                if (quiet_run < 3) begin
                    fail("dwell started while a downstream unit was busy");
                end
                expect_cfg = start_cfg.pop_front();
                expect_az  = start_az.pop_front();
                dwell_starts++;
                if (dwell_az != 16'(expect_az)) begin
                    fail($sformatf("dwell azimuth %0h, expected %0h", dwell_az, expect_az));
                end
                if ((cfg_dwell_cells != 12'(expect_cfg.dwell_cells)) || (cfg_ref != 6'(expect_cfg.reference)) ||
                    (cfg_guard != 3'(expect_cfg.guard)) || (cfg_shift != 4'(expect_cfg.shift))) begin
                    fail($sformatf("active configuration L=%0d W=%0d G=%0d S=%0d, expected L=%0d W=%0d G=%0d S=%0d",
                                   cfg_dwell_cells, cfg_ref, cfg_guard, cfg_shift,
                                   expect_cfg.dwell_cells, expect_cfg.reference, expect_cfg.guard, expect_cfg.shift));
                end
            end
            if (flush_start) begin
                flushes_seen++;
                if (flush_cells != 12'(last_flush_cells)) begin
                    fail($sformatf("flush over %0d cells, expected the old length %0d", flush_cells, last_flush_cells));
                end
            end
            if ((cfg_dwell_cells != 12'(last_flush_cells)) && !flush_start) begin
                fail($sformatf("length changed from %0d to %0d without a flush", last_flush_cells, cfg_dwell_cells));
            end
            last_flush_cells = int'(cfg_dwell_cells);
            if (cell_valid) begin
                if ((cycle - last_cell_time) < (8 / LANES)) begin
                    fail($sformatf("cells %0d cycles apart", cycle - last_cell_time));
                end
                last_cell_time = cycle;
            end
        end
    end

    // Check the ready rate
    bit taking = 1'b0;
    bit fired_before = 1'b0;

    always @(negedge clk) begin
        if (rst_n) begin
            if (LANES == 4) begin
                if (taking && !s_video_tready) begin
                    fail("s_video_tready low within a dwell");
                end
            end else begin
                if (fired_before && s_video_tready) begin
                    fail("s_video_tready high right after an accepted beat");
                end
            end
            fired_before = s_video_tvalid && s_video_tready;
        end
    end

    // Check ready after the last beat of a dropped dwell
    // Once the clear has finished, the block is between dwells when the dropped dwell ends, so
    // with four lanes ready must stay high in the next cycle unless an apply is pending.
    bit dropping = 1'b0;
    bit dropped_last = 1'b0;
    int dropped_ends = 0;

    always @(negedge clk) begin
        if (rst_n) begin
            if ((LANES == 4) && dropped_last && !s_video_tready) begin
                fail("s_video_tready low after the last beat of a dropped dwell");
            end
            dropped_last = dropping && s_video_tvalid && s_video_tready && s_video_tlast &&
                           (clear_done_toggle == clear_toggle) && (apply_toggle == apply_done_toggle);
            dropped_ends += int'(dropped_last);
            if (s_video_tvalid && s_video_tready && s_video_tlast) begin
                dropping = 1'b0;
            end
        end
    end

    // Check a dropped rest with an apply pending
    // While rest_watch is set, ready must keep the rate of a dwell (every cycle with four lanes, the
    // cycle after each beat low with two) and the pending apply must not be copied. The cycles of the
    // last dropped beat, of the copy and of the fall of clear_busy are kept for the round's checks.
    bit rest_watch = 1'b0;
    bit rest_fired = 1'b0;
    int rest_off_rate = 0;
    int rest_off_first = 0;
    int rest_copies = 0;
    bit done_before = 1'b0;
    bit clear_before = 1'b0;
    int rest_cycle = 0;
    int rest_last_cycle = -10;
    int copy_seen_cycle = 0;
    int clear_fall_cycle = 0;
    bit ready_after [3];
    bit flush_after [3];

    always @(negedge clk) begin
        rest_cycle++;
        if (rst_n) begin
            if (rest_watch) begin
                if ((LANES == 4) ? !s_video_tready : (s_video_tready == rest_fired)) begin
                    if (rest_off_rate == 0) begin
                        rest_off_first = rest_cycle;
                    end
                    rest_off_rate++;
                end
                if (apply_done_toggle != done_before) begin
                    rest_copies++;
                end
                if (s_video_tvalid && s_video_tready && s_video_tlast) begin
                    rest_last_cycle = rest_cycle;
                end
            end
            for (int after = 0; after < 3; after++) begin
                if (rest_cycle == rest_last_cycle + after) begin
                    ready_after[after] = s_video_tready;
                    flush_after[after] = flush_start;
                end
            end
            if (apply_done_toggle != done_before) begin
                copy_seen_cycle = rest_cycle;
            end
            if (clear_before && !clear_busy) begin
                clear_fall_cycle = rest_cycle;
            end
        end
        rest_fired   = s_video_tvalid && s_video_tready;
        done_before  = apply_done_toggle;
        clear_before = clear_busy;
    end

    // Stimulus helpers
    task automatic tick();
        @(posedge clk);
        #1;
    endtask

    task automatic send_beat(input logic [63:0] data, input logic [27:0] user, input logic last);
        bit accepted;
        s_video_tvalid = 1'b1;
        s_video_tdata  = data;
        s_video_tuser  = user;
        s_video_tlast  = last;
        do begin
            @(negedge clk);
            accepted = s_video_tready;
            tick();
        end while (!accepted);
        s_video_tvalid = 1'b0;
    endtask

    task automatic wait_quiet();
        int quiet = 0;
        while (quiet < 8) begin
            tick();
            if (!(|lane_busy) && !det_valid && s_video_tready && !clear_busy && !flush_busy) begin
                quiet++;
            end else begin
                quiet = 0;
            end
        end
    endtask

    // Like the register block, a request while one is pending adds nothing
    task automatic request_apply();
        if (apply_toggle == apply_done_toggle) begin
            apply_toggle = ~apply_toggle;
        end
    endtask

    task automatic wait_apply();
        while ((apply_done_toggle != apply_toggle) || flush_busy) begin
            tick();
        end
    endtask

    function automatic config_t random_config(input bit long_dwell);
        config_t c;
        c.dwell_cells = long_dwell ? 200 + ($urandom % 500) : 16 + ($urandom % 49);
        if (long_dwell && (($urandom % 3) == 0)) begin
            c.dwell_cells = 2048;
        end
        c.reference   = 1 + ($urandom % 32);
        c.guard       = $urandom % 5;
        c.shift       = 2 + ($urandom % 9);
        for (int f = 0; f < 8; f++) begin
            c.factor[f] = $urandom % 256;
        end
        if (($urandom % 6) == 0) begin
            c.reference = 32;
            c.guard     = 4;
        end
        return c;
    endfunction

    task automatic stage_config(input config_t c);
        staged_dwell_cells = 12'(c.dwell_cells);
        staged_ref         = 6'(c.reference);
        staged_guard       = 3'(c.guard);
        staged_shift       = 4'(c.shift);
        for (int f = 0; f < 8; f++) begin
            staged_k[8*f +: 8] = 8'(c.factor[f]);
        end
    endtask

    function automatic void make_samples(input int length, input int style);
        int noise = (style == 2) ? 65536 : 200 + ($urandom % 3000);
        for (int r = 0; r < length; r++) begin
            for (int f = 0; f < 8; f++) begin
                if (style == 2) begin
                    sample[f][r] = 60000 + ($urandom % 5536);
                end else if (style == 1) begin
                    sample[f][r] = 0;
                end else begin
                    sample[f][r] = $urandom % noise;
                end
            end
        end
        for (int t = 0; t < 1 + ($urandom % 6); t++) begin
            int r0 = $urandom % length;
            int f0 = $urandom % 8;
            int amplitude = 4000 + ($urandom % 61536);
            for (int j = 0; j < 1 + ($urandom % 3); j++) begin
                if ((r0 + j) < length) begin
                    sample[f0][r0 + j] = amplitude;
                    if (($urandom % 3) == 0) begin
                        sample[(f0 + 1) % 8][r0 + j] = amplitude;
                    end
                end
            end
        end
    endfunction

    // Send one dwell with optional faults
    task automatic run_dwell(input int dwell, input bit back_to_back);
        int  length = active.dwell_cells;
        int  beats = 2 * length;
        int  early_at = -1;
        int  extras = 0;
        int  clear_at = -1;
        int  apply_at = -1;
        int  wrong_rate;
        int  style;
        int  fault;
        int  errors = 0;
        int  azimuth = $urandom % 65536;
        bit  cleared = 1'b0;
        bit  applied = 1'b0;
        config_t next_cfg;
        string notes = "";

        style = (($urandom % 8) == 0) ? 2 : ((($urandom % 12) == 0) ? 1 : 0);
        make_samples(length, style);

        fault = $urandom % 10;
        wrong_rate = 0;
        if (fault == 0) begin
            early_at = $urandom % (beats - 1);
            notes = {notes, $sformatf(" early last beat at %0d", early_at)};
        end else if (fault == 1) begin
            extras = 1 + ($urandom % 5);
            notes = {notes, $sformatf(" %0d extra beats", extras)};
        end else if (fault == 2) begin
            wrong_rate = 20;
            notes = {notes, " wrong indices"};
        end else if (fault == 3) begin
            early_at = $urandom % (beats - 1);
            wrong_rate = 10;
            notes = {notes, $sformatf(" early last beat at %0d, wrong indices", early_at)};
        end else if (fault == 4) begin
            clear_at = $urandom % beats;
            notes = {notes, $sformatf(" soft clear after beat %0d", clear_at)};
        end
        if ((($urandom % 5) == 0) && (clear_at < 0)) begin
            apply_at = $urandom % 4;
            notes = {notes, " apply within the dwell"};
        end

        for (int r = 0; r < length; r++) begin
            received[r] = (early_at < 0) || ((2 * r + 1) <= early_at);
            if (!received[r]) begin
                for (int f = 0; f < 8; f++) begin
                    sample[f][r] = 0;
                end
            end
        end

        start_cfg.push_back(active);
        start_az.push_back(azimuth);
        predict(dwell, active);

        $display("[%0t] dwell %0d: L=%0d W=%0d G=%0d S=%0d%s", $time, dwell, length, active.reference,
                 active.guard, active.shift, notes);

        for (int b = 0; b < beats; b++) begin
            logic [63:0] data;
            logic [27:0] user;
            bit          last_beat;
            int          cell_index = b / 2;
            int          half = b % 2;
            bit          wrong = 1'b0;
            for (int k = 0; k < 4; k++) begin
                data[16*k +: 16] = 16'(sample[4*half + k][cell_index]);
            end
            user = {1'(half), 16'(azimuth), 11'(cell_index)};
            if ((wrong_rate > 0) && (($urandom % 100) < wrong_rate)) begin
                wrong = 1'b1;
                if (($urandom % 2) == 0) begin
                    user[27] = ~user[27];
                end else begin
                    user[10:0] = user[10:0] ^ 11'(1 + ($urandom % 2047));
                end
                user[26:11] = (b == 0) ? user[26:11] : 16'($urandom);
            end
            last_beat = (b == early_at) || ((b == beats - 1) && (extras == 0));
            if (!cleared) begin
                errors += wrong ? 1 : 0;
                errors += (b == early_at) ? 1 : 0;
            end
            if ((b > 0) && !back_to_back && (($urandom % 4) == 0)) begin
                repeat ($urandom % 4) tick();
            end
            if (b == 0) begin
                taking = 1'b0;
            end
            send_beat(data, user, last_beat);
            taking = (b < beats - 1) && !last_beat && !cleared && (b >= 0);
            if (b == clear_at) begin
                clear_toggle = ~clear_toggle;
                cleared = 1'b1;
                taking = 1'b0;
                dropping = !last_beat;
            end
            if (b == apply_at) begin
                next_cfg = random_config(($urandom % 6) == 0);
                stage_config(next_cfg);
                request_apply();
                applied = 1'b1;
            end
            if (last_beat) begin
                break;
            end
        end
        taking = 1'b0;

        for (int e = 0; e < extras; e++) begin
            logic [27:0] user = {1'(e % 2), 16'(azimuth), 11'(length + e / 2)};
            if (!cleared) begin
                errors++;
            end
            send_beat(64'($urandom), user, e == extras - 1);
        end

        errors_expected += errors;
        if (applied) begin
            active = next_cfg;
        end
        if (cleared) begin
            while (clear_done_toggle != clear_toggle) begin
                tick();
            end
        end
        if (!back_to_back) begin
            wait_quiet();
            if (expected.size() != 0) begin
                fail($sformatf("dwell %0d: %0d results missing", dwell, expected.size()));
                expected.delete();
            end
            if (errors_seen != errors_expected) begin
                fail($sformatf("dwell %0d: %0d protocol errors counted, expected %0d", dwell, errors_seen, errors_expected));
                errors_seen = errors_expected;
            end
        end
    endtask

    // Interrupt a dwell and apply while its rest is dropped
    // The apply is requested with the clear or once the clear has ended. The copy is made in the
    // cycle after the rest's last beat, or at the end of the clear if that comes later. A short rest
    // ends within the clear only with the busy model on, so the checks follow the order seen.
    task automatic run_apply_drop(input int round, input bit with_clear, input bit new_length, input bit long_rest);
        int      length = active.dwell_cells;
        int      azimuth = $urandom % 65536;
        int      rest_beats = long_rest ? 1500 : 6;
        int      copy_expected;
        config_t next_cfg;
        string   name = $sformatf("apply drop round %0d", round);
        string   moment = "after the clear";

        wait_quiet();
        wait_apply();
        next_cfg = random_config(1'b0);
        next_cfg.dwell_cells = !new_length ? length : (length == 48) ? 40 : 48;
        if (with_clear) begin
            moment = "with the clear";
        end
        $display("[%0t] %s: L=%0d to L=%0d, apply %s, rest of %0d beats", $time, name, length,
                 next_cfg.dwell_cells, moment, rest_beats);

        // Start the dwell
        make_samples(length, 0);
        for (int r = 0; r < length; r++) begin
            received[r] = 1'b1;
        end
        start_cfg.push_back(active);
        start_az.push_back(azimuth);
        predict(1000 + round, active);
        for (int b = 0; b < 4; b++) begin
            logic [63:0] data;
            for (int k = 0; k < 4; k++) begin
                data[16*k +: 16] = 16'(sample[4*(b % 2) + k][b / 2]);
            end
            send_beat(data, {1'(b % 2), 16'(azimuth), 11'(b / 2)}, 1'b0);
        end

        // Clear and drop the rest
        clear_toggle = ~clear_toggle;
        stage_config(next_cfg);
        if (with_clear) begin
            request_apply();
        end
        rest_off_rate = 0;
        rest_copies = 0;
        rest_watch = 1'b1;
        fork
            for (int b = 4; b < 4 + rest_beats; b++) begin
                send_beat(64'($urandom), {1'(b % 2), 16'(azimuth), 11'(b / 2)}, b == 3 + rest_beats);
            end
            if (!with_clear) begin
                while (clear_done_toggle != clear_toggle) begin
                    tick();
                end
                request_apply();
            end
        join
        rest_watch = 1'b0;

        // Check the copy and ready after the last dropped beat
        // The monitor samples at the falling edge, so the checks wait for two more of them. It sees
        // the copy and the end of the clear one cycle after the edge that makes them, so a copy in the
        // cycle after the last dropped beat is seen two cycles after that beat.
        wait_apply();
        repeat (2) tick();
        copy_expected = (clear_fall_cycle > rest_last_cycle + 2) ? clear_fall_cycle : rest_last_cycle + 2;
        $display("[%0t] %s: last dropped beat in cycle %0d, clear over in cycle %0d, copy seen in cycle %0d",
                 $time, name, rest_last_cycle, clear_fall_cycle, copy_seen_cycle);
        if (rest_off_rate != 0) begin
            fail($sformatf("%s: s_video_tready off the dwell rate in %0d cycles of the dropped rest, first in cycle %0d",
                           name, rest_off_rate, rest_off_first));
        end
        if (rest_copies != 0) begin
            fail($sformatf("%s: apply copied during the dropped rest", name));
        end
        if (copy_seen_cycle != copy_expected) begin
            fail($sformatf("%s: copy seen in cycle %0d, expected in cycle %0d", name, copy_seen_cycle,
                           copy_expected));
        end
        if (ready_after[1]) begin
            fail($sformatf("%s: s_video_tready high in the cycle after the last dropped beat", name));
        end
        if ((copy_expected == rest_last_cycle + 2) && (ready_after[2] == new_length)) begin
            fail($sformatf("%s: s_video_tready %0d two cycles after the last dropped beat", name, ready_after[2]));
        end
        if ((copy_expected == rest_last_cycle + 2) && (flush_after[2] != new_length)) begin
            fail($sformatf("%s: flush_start %0d two cycles after the last dropped beat", name, flush_after[2]));
        end

        // Take the next dwell with the new set
        active = next_cfg;
        run_dwell(1100 + round, 1'b0);
    endtask

    // Run the dwells
    initial begin
        int seed;
        int reset_low;
        int dwells;
        // Start the reset after time zero, so that the simulator sees its edge
        rst_n = 1'b0;
        dwells = DWELLS;
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        void'($value$plusargs("dwells=%d", dwells));
        void'($value$plusargs("busy=%d", busy_model));
        $display("plx_lanes_tb: LANES=%0d, %0d dwells, busy model %0d", LANES, dwells, busy_model);

        active.dwell_cells = 2048;
        active.reference   = 16;
        active.guard       = 2;
        active.shift       = 8;
        for (int f = 0; f < 8; f++) begin
            active.factor[f] = 64;
        end

        repeat (3) tick();
        rst_n = 1'b1;

        // Ready stays low for the clear after reset
        reset_low = 0;
        while (!s_video_tready) begin
            tick();
            reset_low++;
        end
        $display("[%0t] ready after reset clear, %0d cycles", $time, reset_low);
        if (reset_low < 3) begin
            fail("ready rose before the clear after reset");
        end

        for (int d = 0; d < dwells; d++) begin
            int      choice;
            bit      back_to_back;
            config_t c;
            choice = $urandom % 10;
            back_to_back = (($urandom % 4) == 0);
            if ((d == 0) || (choice < 3)) begin
                c = random_config((d % 9) == 4);
                stage_config(c);
                request_apply();
                wait_apply();
                active = c;
                $display("[%0t] applied L=%0d W=%0d G=%0d S=%0d", $time, c.dwell_cells, c.reference, c.guard, c.shift);
            end else if (choice == 3) begin
                clear_toggle = ~clear_toggle;
                while (clear_done_toggle != clear_toggle) begin
                    tick();
                end
                $display("[%0t] soft clear between dwells done", $time);
            end
            run_dwell(d, back_to_back);
        end

        // Apply during a dropped rest
        run_apply_drop(0, 1'b1, 1'b0, 1'b1);
        run_apply_drop(1, 1'b0, 1'b1, 1'b1);
        run_apply_drop(2, 1'b1, 1'b1, 1'b0);
        run_apply_drop(3, 1'b0, 1'b0, 1'b1);

        wait_quiet();
        if (expected.size() != 0) begin
            fail($sformatf("%0d results missing at the end", expected.size()));
        end
        if (errors_seen != errors_expected) begin
            fail($sformatf("%0d protocol errors counted, expected %0d", errors_seen, errors_expected));
        end
        $display("plx_lanes_tb: %0d results checked, %0d hits, %0d dwell starts, %0d flushes, %0d protocol errors",
                 checked, hits_seen, dwell_starts, flushes_seen, errors_seen);
        $display("plx_lanes_tb: %0d dropped dwells ended after their clear", dropped_ends);
        if (failures != 0) begin
            $display("plx_lanes_tb: FAILED with %0d failures", failures);
            $fatal(1, "test failed");
        end
        $display("plx_lanes_tb: PASSED");
        $finish;
    end

    // Stop a hung run
    initial begin
        #500ms;
        $fatal(1, "watchdog: simulation did not finish");
    end

endmodule
