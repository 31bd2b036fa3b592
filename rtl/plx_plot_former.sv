// Plot former

module plx_plot_former (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         scan_en,
  input  logic         clear_start,

  input  logic         st_valid,
  input  logic [10:0]  st_first,
  input  logic [2:0]   st_extent,
  input  logic [19:0]  st_amp,
  input  logic [22:0]  st_rmom,
  input  logic [23:0]  st_wsum,
  input  logic [4:0]   st_dwells,
  input  logic [7:0]   st_peak,
  input  logic [2:0]   st_filter,
  input  logic         st_cut,
  input  logic         st_split,
  input  logic         st_flush,

  input  logic [511:0] azt,

  output logic         pf_valid,
  output logic [127:0] pf_plot,
  output logic [15:0]  pf_first_azimuth,
  output logic         former_busy
);

  // Stretch fields that travel with the plot
  typedef struct packed {
    logic [10:0] first;
    logic [2:0]  extent;
    logic [4:0]  dwells;
    logic [19:0] amp;
    logic [7:0]  peak;
    logic [2:0]  filter;
    logic        cut;
    logic        split;
    logic        flush;
  } fields_t;

  // One restoring division step: shift in a bit, subtract if it fits
  function automatic logic [20:0] divide_step(input logic [19:0] remainder,
                                              input logic        bit_in,
                                              input logic [19:0] divisor);
    logic [20:0] trial;
    logic [20:0] difference;
    trial      = {remainder, bit_in};
    difference = {1'b0, trial[19:0]} - {1'b0, divisor};
    if (trial[20] | ~difference[20]) begin
      divide_step = {1'b1, difference[19:0]};
    end else begin
      divide_step = {1'b0, trial[19:0]};
    end
  endfunction

  // Phase of the stretch in flight
  // Stretches arrive at least four cycles apart, so each group of four
  // phases holds at most one stretch and every stage is reused in turn.
  logic [8:1] phase;
  logic       phase_clk;

  assign former_busy = st_valid | (|phase) | pf_valid;

  plx_clock_gate gate_phase (
    .clk         (clk),
    .enable      (clear_start | former_busy),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase    <= '0;
      pf_valid <= 1'b0;
    end else if (clear_start) begin
      phase    <= '0;
      pf_valid <= 1'b0;
    end else begin
      phase    <= {phase[7:1], st_valid};
      pf_valid <= phase[8];
    end
  end

  // Capture the stretch
  fields_t first_fields;
  logic    first_clk;

  plx_clock_gate gate_first (
    .clk         (clk),
    .enable      (st_valid),
    .test_enable (test_enable),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_fields.first  <= st_first;
    first_fields.extent <= st_extent;
    first_fields.dwells <= st_dwells;
    first_fields.amp    <= st_amp;
    first_fields.peak   <= st_peak;
    first_fields.filter <= st_filter;
    first_fields.cut    <= st_cut;
    first_fields.split  <= st_split;
    first_fields.flush  <= st_flush;
  end

  // Range and high mean-age divisions, two steps a cycle over phases 1 to 4
  // The range quotient (R << 4) / A has 8 bits and starts from R >> 4.
  // The mean age (WS << 8) / A has 14 bits and starts from WS >> 6; this
  // group makes its upper 8 bits and the low group the other 6.
  logic [19:0] range_rem;
  logic [7:0]  range_bits;
  logic [19:0] age_rem;
  logic [7:0]  age_bits;
  logic        divide_clk;

  logic [19:0] range_rem_next;
  logic [7:0]  range_bits_next;
  logic [19:0] age_rem_next;
  logic [7:0]  age_bits_next;

  always_comb begin
    logic [20:0] step;
    range_rem_next  = range_rem;
    range_bits_next = range_bits;
    age_rem_next    = age_rem;
    age_bits_next   = age_bits;
    for (int i = 0; i < 2; i++) begin
      step            = divide_step(range_rem_next, range_bits_next[7], first_fields.amp);
      range_rem_next  = step[19:0];
      range_bits_next = {range_bits_next[6:0], step[20]};
      step            = divide_step(age_rem_next, age_bits_next[7], first_fields.amp);
      age_rem_next    = step[19:0];
      age_bits_next   = {age_bits_next[6:0], step[20]};
    end
  end

  plx_clock_gate gate_divide (
    .clk         (clk),
    .enable      (st_valid | phase[1] | phase[2] | phase[3]),
    .test_enable (test_enable),
    .gated_clk   (divide_clk)
  );

  always_ff @(posedge divide_clk) begin
    if (st_valid) begin
      range_rem  <= {1'b0, st_rmom[22:4]};
      range_bits <= {st_rmom[3:0], 4'd0};
      age_rem    <= {2'b00, st_wsum[23:6]};
      age_bits   <= {st_wsum[5:0], 2'b00};
    end else begin
      range_rem  <= range_rem_next;
      range_bits <= range_bits_next;
      age_rem    <= age_rem_next;
      age_bits   <= age_bits_next;
    end
  end

  // Azimuth table look-ups
  // One table multiplexer serves three reads: AZT[q] in phase 4, AZT[q+1]
  // in phase 5 and AZT[D] for the association in phase 6. Phase 8 of one
  // stretch can meet phase 4 of the next, so phases 7 and 8 leave it free.
  // After three cycles age_bits holds Q[13:8], the whole dwell part of the
  // mean age. A mean age of 31 dwells or more reads AZT[31] and uses a zero
  // difference.
  logic        age_over_now;
  logic [4:0]  age_dwells;
  logic        age_over;
  fields_t     late_fields;
  logic [4:0]  table_index;
  logic [15:0] table_azimuth;

  assign age_over_now = age_bits[5] | (&age_bits[4:0]);

  always_comb begin
    if (phase[4]) begin
      table_index = age_over_now ? 5'd31 : age_bits[4:0];
    end else if (phase[5]) begin
      table_index = age_dwells + 5'd1;
    end else begin
      table_index = late_fields.dwells;
    end
  end

  assign table_azimuth = azt[{table_index, 4'd0} +: 16];

  // Second stage, loaded in phase 4
  logic [6:0] range_quotient;
  logic       late_clk;

  plx_clock_gate gate_late (
    .clk         (clk),
    .enable      (phase[4]),
    .test_enable (test_enable),
    .gated_clk   (late_clk)
  );

  always_ff @(posedge late_clk) begin
    late_fields    <= first_fields;
    range_quotient <= range_bits_next[6:0];
    age_dwells     <= age_bits[4:0];
    age_over       <= age_over_now;
  end

  // Low mean-age division and interpolation over phases 4 to 8
  // The accumulator starts at AZT[q] * 256 + 255 and takes off d * f in
  // pieces as the divider produces the fraction bits: f[7:4] in phase 6,
  // f[3:2] in phase 7 and f[1:0] in phase 8. Its bits [23:8] then give
  // AZT[q] - floor(d * f / 256) modulo 65536.
  logic [19:0] low_rem;
  logic [3:0]  fraction;
  logic [23:0] accumulator;
  logic [15:0] difference;
  logic        low_clk;
  logic        difference_clk;

  logic [19:0] low_rem_next;
  logic [1:0]  fraction_pair_next;
  logic [23:0] term;
  logic [23:0] accumulator_next;

  always_comb begin
    logic [20:0] step;
    low_rem_next = low_rem;
    for (int i = 0; i < 2; i++) begin
      step                      = divide_step(low_rem_next, 1'b0, late_fields.amp);
      low_rem_next              = step[19:0];
      fraction_pair_next[1 - i] = step[20];
    end
  end

  always_comb begin
    logic [3:0]         multiplier;
    logic signed [23:0] product;
    multiplier = phase[6] ? fraction : {2'b00, fraction[1:0]};
    product    = $signed({{8{difference[15]}}, difference}) * $signed({20'd0, multiplier});
    unique case (1'b1)
      phase[6]: term = product << 4;
      phase[7]: term = product << 2;
      phase[8]: term = product;
      default:  term = '0;
    endcase
    accumulator_next = accumulator - term;
  end

  plx_clock_gate gate_low (
    .clk         (clk),
    .enable      (phase[4] | phase[5] | phase[6] | phase[7]),
    .test_enable (test_enable),
    .gated_clk   (low_clk)
  );

  always_ff @(posedge low_clk) begin
    if (phase[4]) begin
      low_rem     <= age_rem_next;
      fraction    <= {2'b00, age_bits_next[1:0]};
      accumulator <= {table_azimuth, 8'hFF};
    end else begin
      low_rem     <= low_rem_next;
      fraction    <= {fraction[1:0], fraction_pair_next};
      accumulator <= accumulator_next;
    end
  end

  plx_clock_gate gate_difference (
    .clk         (clk),
    .enable      (phase[5]),
    .test_enable (test_enable),
    .gated_clk   (difference_clk)
  );

  // Subtract the table read with a parallel-prefix borrow
  // The table read arrives late in phase 5, so the borrows are formed in four prefix levels
  // instead of a 16-bit ripple chain.
  function automatic logic [15:0] subtract(input logic [15:0] minuend, input logic [15:0] subtrahend);
    logic [15:0] half_sum;
    logic [15:0] carry_generate;
    logic [15:0] carry_propagate;
    half_sum        = minuend ^ ~subtrahend;
    carry_generate  = minuend & ~subtrahend;
    carry_propagate = half_sum;
    for (int span = 1; span < 16; span *= 2) begin
      for (int i = 15; i >= span; i--) begin
        carry_generate[i]  = carry_generate[i] | (carry_propagate[i] & carry_generate[i - span]);
        carry_propagate[i] = carry_propagate[i] & carry_propagate[i - span];
      end
    end
    subtract = half_sum ^ {carry_generate[14:0] | carry_propagate[14:0], 1'b1};
  endfunction

  always_ff @(posedge difference_clk) begin
    difference <= age_over ? 16'd0 : subtract(accumulator[23:8], table_azimuth);
  end

  // First azimuth of the run, AZT[D]
  logic [15:0] run_azimuth;
  logic        run_clk;

  plx_clock_gate gate_run (
    .clk         (clk),
    .enable      (phase[6]),
    .test_enable (test_enable),
    .gated_clk   (run_clk)
  );

  always_ff @(posedge run_clk) begin
    run_azimuth <= table_azimuth;
  end

  // Assemble the plot in phase 8
  logic [14:0] range_centroid;
  logic        plot_clk;

  assign range_centroid = {late_fields.first, 4'd0} + {8'd0, range_quotient};

  plx_clock_gate gate_plot (
    .clk         (clk),
    .enable      (phase[8]),
    .test_enable (test_enable),
    .gated_clk   (plot_clk)
  );

  logic [14:0] plot_range;
  logic [15:0] plot_azimuth;
  fields_t     plot_fields;

  always_ff @(posedge plot_clk) begin
    plot_range       <= range_centroid;
    plot_azimuth     <= accumulator_next[23:8];
    plot_fields      <= late_fields;
    pf_first_azimuth <= run_azimuth;
  end

  assign pf_plot[14:0]    = plot_range;
  assign pf_plot[30:15]   = plot_azimuth;
  assign pf_plot[41:31]   = plot_fields.first;
  assign pf_plot[44:42]   = plot_fields.extent;
  assign pf_plot[49:45]   = plot_fields.dwells;
  assign pf_plot[63:50]   = '0;
  assign pf_plot[83:64]   = plot_fields.amp;
  assign pf_plot[91:84]   = plot_fields.peak;
  assign pf_plot[94:92]   = plot_fields.filter;
  assign pf_plot[120:95]  = '0;
  assign pf_plot[121]     = plot_fields.cut;
  assign pf_plot[122]     = plot_fields.split;
  assign pf_plot[123]     = plot_fields.flush;
  assign pf_plot[127:124] = '0;

endmodule
