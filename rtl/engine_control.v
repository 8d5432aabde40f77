// Fit engine region control
module engine_control (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    output wire         engine_free,
    input  wire         dispatch,
    input  wire [5:0]   dispatch_channel,
    input  wire [15:0]  dispatch_start,
    input  wire [6:0]   dispatch_length,
    input  wire         dispatch_cut,
    input  wire         dispatch_saturated,
    input  wire [1:0]   dispatch_peaks,
    input  wire [47:0]  dispatch_amplitude,
    input  wire [29:0]  dispatch_center,
    input  wire [29:0]  dispatch_sigma,
    input  wire         copy_write,
    output wire         copy_ready,
    input  wire [4:0]   copy_word,
    input  wire [31:0]  copy_data,
    input  wire         copy_done,
    output wire         region_done,
    output wire         count_region,
    output wire         hit_valid,
    input  wire         hit_ready,
    output wire         hit_last,
    output wire [63:0]  hit_record,
    input  wire [2:0]   cfg_max_iterations,
    input  wire [15:0]  cfg_step_limit,
    output wire         sram_enable,
    output wire         sram_write_enable,
    output wire [7:0]   sram_address,
    output wire [31:0]  sram_write_data,
    output wire         fit_active,
    output wire         solver_start,
    output wire [1:0]   peaks,
    output wire [6:0]   length,
    output wire [3:0]   block_exponent,
    output wire [47:0]  amplitude,
    output wire [47:0]  center,
    output wire [47:0]  width,
    output wire [44:0]  scale,
    output wire [15:0]  step_limit,
    input  wire         solver_done,
    input  wire         solver_failed,
    input  wire         solver_converged,
    input  wire [33:0]  sum_squares,
    input  wire [2:0]   product_capture,
    input  wire [31:0]  jacobian_product,
    input  wire         update_valid,
    input  wire [1:0]   update_kind,
    input  wire [1:0]   update_peak,
    input  wire [15:0]  update_value,
    input  wire         sample_read
);

    localparam IDLE = 3'd0;
    localparam START = 3'd1;
    localparam SEEDS = 3'd2;
    localparam ITERATE = 3'd3;
    localparam OUTPUT = 3'd4;
    localparam SORT = 3'd5;
    localparam EMIT = 3'd6;
    localparam FINISH = 3'd7;

    reg  [2:0]   state;
    reg          next_valid;
    reg          next_copied;
    reg          next_half;
    reg          current_half;
    reg          failed;
    reg          not_converged;
    reg  [2:0]   iteration;
    reg  [1:0]   divide_index;
    reg  [2:0]   divide_pending;
    reg  [1:0]   record_index;
    reg  [4:0]   read_word;
    reg          done_q;
    reg          divider_started;
    reg  [2:0]   cfg_max_iterations_q;
    reg  [15:0]  cfg_step_limit_q;
    wire [47:0]  width_all;
    wire [47:0]  amplitude_all;
    wire [47:0]  center_all;
    wire [44:0]  scale_all;
    wire [29:0]  sigma_all;
    wire [50:0]  scale_divisor_all;
    wire [2:0]   seed_nonpositive;

    // Take the next descriptor
    wire         dispatch_clk;
    reg  [5:0]   next_channel;
    reg  [15:0]  next_start;
    reg  [6:0]   next_length;
    reg          next_cut;
    reg          next_saturated;
    reg  [1:0]   next_peaks;
    reg  [47:0]  next_amplitude;
    reg  [29:0]  next_center;
    reg  [29:0]  next_sigma;

    clock_gate dispatch_gate (
        .clk(clk),
        .enable(dispatch),
        .test_enable(scan_en),
        .gated_clk(dispatch_clk)
    );

    always @(posedge dispatch_clk) begin
        next_channel <= dispatch_channel;
        next_start <= dispatch_start;
        next_length <= dispatch_length;
        next_cut <= dispatch_cut;
        next_saturated <= dispatch_saturated;
        next_peaks <= dispatch_peaks;
        next_amplitude <= dispatch_amplitude;
        next_center <= dispatch_center;
        next_sigma <= dispatch_sigma;
    end

    assign engine_free = ~next_valid;

    // Accept copy words when the fit does not read
    wire         copy_accept;
    wire         magnitude_clk;
    wire [14:0]  low_magnitude;
    wire [14:0]  high_magnitude;
    wire         low_inside;
    wire         high_inside;
    reg  [14:0]  next_magnitude;

    assign copy_ready = ~sample_read;
    assign copy_accept = copy_write & ~sample_read;

    assign low_magnitude = copy_data[14:0] ^ {15{copy_data[15]}};
    assign high_magnitude = copy_data[30:16] ^ {15{copy_data[31]}};
    assign low_inside = ({1'b0, copy_word, 1'b0} < next_length);
    assign high_inside = ({copy_word, 1'b1} < next_length);

    clock_gate magnitude_gate (
        .clk(clk),
        .enable(dispatch | copy_accept),
        .test_enable(scan_en),
        .gated_clk(magnitude_clk)
    );

    // Collect the sample magnitudes
    always @(posedge magnitude_clk) begin
        if (dispatch) begin
            next_magnitude <= 15'd0;
        end else begin
            next_magnitude <= next_magnitude | (low_inside ? low_magnitude : 15'd0) | (high_inside ? high_magnitude : 15'd0);
        end
    end

    // Share the workspace port
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_word <= 5'd0;
        end else if (solver_start) begin
            read_word <= 5'd0;
        end else if (sample_read) begin
            read_word <= read_word + 5'd1;
        end
    end

    assign sram_enable = sample_read | copy_accept;
    assign sram_write_enable = ~sample_read;
    assign sram_address = sample_read ? {current_half, 2'b00, read_word} : {next_half, 2'b00, copy_word};
    assign sram_write_data = copy_data;

    // Region sequence
    wire start_region;
    wire unfit;
    wire divider_start;
    wire divider_busy;
    wire divider_done;
    wire [15:0] divider_quotient;
    reg  [34:0] divider_numerator;
    reg  [16:0] divider_divisor;
    wire last_iteration;

    assign start_region = (state == IDLE) & next_valid & next_copied;
    assign last_iteration = (iteration + 3'd1 >= cfg_max_iterations_q);


    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            next_valid <= 1'b0;
            next_copied <= 1'b0;
            next_half <= 1'b0;
            current_half <= 1'b0;
            failed <= 1'b0;
            not_converged <= 1'b0;
            iteration <= 3'd0;
            record_index <= 2'd0;
            done_q <= 1'b0;
            cfg_max_iterations_q <= 3'd1;
        end else begin
            done_q <= 1'b0;
            if (dispatch) begin
                next_valid <= 1'b1;
                next_copied <= 1'b0;
            end
            if (copy_done) begin
                next_copied <= 1'b1;
            end
            case (state)
                IDLE: begin
                    if (start_region) begin
                        state <= START;
                        next_valid <= 1'b0;
                        next_half <= ~next_half;
                        current_half <= next_half;
                        cfg_max_iterations_q <= cfg_max_iterations;
                    end
                end
                START: begin
                    failed <= unfit;
                    not_converged <= 1'b0;
                    iteration <= 3'd0;
                    record_index <= 2'd0;
                    state <= unfit ? EMIT : SEEDS;
                end
                SEEDS: begin
                    if (divider_done & (divide_index == peaks - 2'd1)) begin
                        state <= ITERATE;
                    end
                end
                ITERATE: begin
                    if (solver_done) begin
                        if (solver_failed) begin
                            failed <= 1'b1;
                            state <= EMIT;
                        end else if (solver_converged) begin
                            state <= OUTPUT;
                        end else if (last_iteration) begin
                            not_converged <= 1'b1;
                            state <= OUTPUT;
                        end else begin
                            iteration <= iteration + 3'd1;
                        end
                    end
                end
                OUTPUT: begin
                    if (divider_done & (divide_index == peaks)) begin
                        state <= SORT;
                    end
                end
                SORT: begin
                    state <= EMIT;
                end
                EMIT: begin
                    if (hit_ready) begin
                        record_index <= record_index + 2'd1;
                        if (record_index == peaks - 2'd1) begin
                            state <= FINISH;
                        end
                    end
                    if (peaks == 2'd0) begin
                        state <= FINISH;
                    end
                end
                default: begin
                    done_q <= 1'b1;
                    state <= IDLE;
                end
            endcase
        end
    end

    assign fit_active = (state != IDLE) | start_region;
    assign region_done = done_q;
    assign count_region = done_q;

    // Take the current region
    wire         region_clk;
    reg  [5:0]   channel;
    reg  [15:0]  region_start;
    reg  [6:0]   region_length;
    reg          cut;
    reg          saturated;
    reg  [1:0]   region_peaks;
    reg  [47:0]  seed_amplitude;
    reg  [29:0]  seed_center;
    reg  [29:0]  seed_sigma;
    reg  [3:0]   exponent;

    clock_gate region_gate (
        .clk(clk),
        .enable(start_region),
        .test_enable(scan_en),
        .gated_clk(region_clk)
    );

    // Block exponent from the leading zeros
    function automatic [3:0] leading_zeros;
        input [14:0] value;
        integer      position;
        begin
            leading_zeros = 4'd15;
            for (position = 0; position < 15; position = position + 1) begin
                if (value[position]) begin
                    leading_zeros = 4'd14 - position[3:0];
                end
            end
        end
    endfunction

    always @(posedge region_clk) begin
        channel <= next_channel;
        region_start <= next_start;
        region_length <= next_length;
        cut <= next_cut;
        saturated <= next_saturated;
        region_peaks <= next_peaks;
        seed_amplitude <= next_amplitude;
        seed_center <= next_center;
        seed_sigma <= next_sigma;
        exponent <= leading_zeros(next_magnitude);
        cfg_step_limit_q <= cfg_step_limit;
    end

    assign peaks = region_peaks;
    assign length = region_length;
    assign block_exponent = exponent;
    assign step_limit = cfg_step_limit_q;
    assign unfit = (region_length < 7'd3) | ({3'd0, region_peaks, 1'b0} + {5'd0, region_peaks} > region_length) |
                   (region_peaks == 2'd0) | (|seed_nonpositive);

    // Start each iteration
    assign solver_start = ((state == SEEDS) & divider_done & (divide_index == peaks - 2'd1)) |
                          ((state == ITERATE) & solver_done & ~solver_failed & ~solver_converged & ~last_iteration);

    // Divider jobs
    wire [2:0]   capture_clk;
    wire [34:0]  quality_numerator;
    wire [6:0]   degrees;
    wire [9:0]   seed_sigma_peak;
    wire [9:0]   seed_sigma_floor;

    assign seed_sigma_peak = seed_sigma[divide_index*10 +: 10];
    assign seed_sigma_floor = (seed_sigma_peak < 10'd8) ? 10'd8 : seed_sigma_peak;
    assign degrees = (region_length > {3'd0, region_peaks, 1'b0} + {5'd0, region_peaks}) ?
                     region_length - {3'd0, region_peaks, 1'b0} - {5'd0, region_peaks} : 7'd1;
    assign quality_numerator = {1'b0, sum_squares} >> {exponent, 1'b0};

    always @(*) begin
        divider_numerator = 35'd0;
        divider_divisor = 17'd0;
        if (state == SEEDS) begin
            divider_numerator = 35'd1 << 18;
            divider_divisor = {7'd0, seed_sigma_floor};
        end else if (state == ITERATE) begin
            divider_numerator = 35'd1 << 22;
            divider_divisor = scale_divisor_all[divide_index*17 +: 17];
        end else if (divide_index == peaks) begin
            divider_numerator = quality_numerator;
            divider_divisor = {10'd0, degrees};
        end else begin
            divider_numerator = 35'd1 << 19;
            divider_divisor = {1'b0, width_all[divide_index*16 +: 16]};
        end
    end


    assign divider_start = ~divider_busy & ~divider_started &
                           (((state == SEEDS) & (divide_index < peaks)) |
                            ((state == ITERATE) & divide_pending[divide_index] & (divide_index < peaks)) |
                            ((state == OUTPUT) & (divide_index <= peaks)));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            divide_index <= 2'd0;
            divide_pending <= 3'd0;
            divider_started <= 1'b0;
        end else begin
            if (divider_start) begin
                divider_started <= 1'b1;
            end
            if (divider_done) begin
                divider_started <= 1'b0;
            end
            if ((state == START) | solver_start | ((state == ITERATE) & solver_done)) begin
                divide_index <= 2'd0;
            end else if (divider_done) begin
                divide_index <= divide_index + 2'd1;
            end
            if (solver_start) begin
                divide_pending <= 3'd0;
            end else begin
                divide_pending <= divide_pending | product_capture;
            end
        end
    end

    engine_divider divider (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .start(divider_start),
        .numerator(divider_numerator),
        .divisor(divider_divisor),
        .busy(divider_busy),
        .done(divider_done),
        .quotient(divider_quotient)
    );

    // Capture a*w for the scales
    genvar peak;
    genvar slot;
    generate
        for (peak = 0; peak < 3; peak = peak + 1) begin : scale_capture
            clock_gate capture_gate (
                .clk(clk),
                .enable(product_capture[peak]),
                .test_enable(scan_en),
                .gated_clk(capture_clk[peak])
            );

            reg [16:0] value;

            always @(posedge capture_clk[peak]) begin
                value <= jacobian_product[31] ? 17'd0 : jacobian_product[30:14];
            end

            assign scale_divisor_all[peak*17 +: 17] = value;
        end
    endgenerate

    // Parameters from the seeds, then from the solver
    wire [15:0] quotient_clamped;

    assign quotient_clamped = divider_quotient[15] ? 16'h7FFF : divider_quotient;

    generate
        for (peak = 0; peak < 3; peak = peak + 1) begin : parameter_set
            wire        amplitude_load;
            wire        center_load;
            wire        width_load;
            wire        scale_load;
            wire        sigma_load;
            wire        amplitude_clk;
            wire        center_clk;
            wire        width_clk;
            wire        scale_clk;
            wire        sigma_clk;
            wire [15:0] seed_raw;
            wire [30:0] seed_shifted;
            reg  [15:0] amplitude_value;
            reg  [15:0] center_value;
            reg  [15:0] width_value;
            reg  [14:0] scale_value;
            reg  [9:0]  sigma_value;

            assign amplitude_load = (state == START) | (update_valid & (update_kind == 2'd0) & (update_peak == peak));
            assign center_load = (state == START) | (update_valid & (update_kind == 2'd1) & (update_peak == peak));
            assign width_load = ((state == SEEDS) & divider_done & (divide_index == peak)) |
                                (update_valid & (update_kind == 2'd2) & (update_peak == peak));
            assign scale_load = (state == ITERATE) & divider_done & (divide_index == peak);
            assign sigma_load = (state == OUTPUT) & divider_done & (divide_index == peak);
            assign seed_raw = seed_amplitude[peak*16 +: 16];
            assign seed_shifted = {{15{seed_raw[15]}}, seed_raw} << exponent;

            // Flag a seed whose scaled amplitude is not positive
            assign seed_nonpositive[peak] = (region_peaks > peak) &
                                            (seed_raw[15] | (seed_raw == 16'd0) | ((seed_raw == 16'd1) & (exponent == 4'd0)));

            clock_gate amplitude_gate (
                .clk(clk),
                .enable(amplitude_load),
                .test_enable(scan_en),
                .gated_clk(amplitude_clk)
            );

            clock_gate center_gate (
                .clk(clk),
                .enable(center_load),
                .test_enable(scan_en),
                .gated_clk(center_clk)
            );

            clock_gate width_gate (
                .clk(clk),
                .enable(width_load),
                .test_enable(scan_en),
                .gated_clk(width_clk)
            );

            clock_gate scale_gate (
                .clk(clk),
                .enable(scale_load),
                .test_enable(scan_en),
                .gated_clk(scale_clk)
            );

            clock_gate sigma_gate (
                .clk(clk),
                .enable(sigma_load),
                .test_enable(scan_en),
                .gated_clk(sigma_clk)
            );

            always @(posedge amplitude_clk) begin
                if ((state == START) & (seed_shifted[30:16] != {15{seed_shifted[30]}})) begin
                    amplitude_value <= {seed_shifted[30], {15{~seed_shifted[30]}}};
                end else if (state == START) begin
                    amplitude_value <= seed_shifted[16:1];
                end else begin
                    amplitude_value <= update_value;
                end
            end

            always @(posedge center_clk) begin
                if (state == START) begin
                    center_value <= {1'b0, seed_center[peak*10 +: 10], 5'd0};
                end else begin
                    center_value <= update_value;
                end
            end

            always @(posedge width_clk) begin
                if (state == SEEDS) begin
                    width_value <= quotient_clamped;
                end else begin
                    width_value <= update_value;
                end
            end

            always @(posedge scale_clk) begin
                scale_value <= quotient_clamped[14:0];
            end

            // Round 2^19/w and clamp to ten bits
            always @(posedge sigma_clk) begin
                sigma_value <= (divider_quotient[15:11] != 5'd0) ? 10'd1023 :
                               (divider_quotient[10:0] == 11'h7FF) ? 10'd1023 :
                               divider_quotient[10:1] + {9'd0, divider_quotient[0]};
            end

            assign amplitude_all[peak*16 +: 16] = amplitude_value;
            assign center_all[peak*16 +: 16] = center_value;
            assign width_all[peak*16 +: 16] = width_value;
            assign scale_all[peak*15 +: 15] = scale_value;
            assign sigma_all[peak*10 +: 10] = sigma_value;
        end
    endgenerate

    assign amplitude = amplitude_all;
    assign center = center_all;
    assign width = width_all;
    assign scale = scale_all;

    // Quality from the last iteration's sum of squares, which the solver holds until the next region
    wire        quality_clk;
    reg  [7:0]  quality;

    clock_gate quality_gate (
        .clk(clk),
        .enable((state == OUTPUT) & divider_done & (divide_index == peaks)),
        .test_enable(scan_en),
        .gated_clk(quality_clk)
    );

    always @(posedge quality_clk) begin
        quality <= (divider_quotient[15:8] != 8'd0) ? 8'd255 : divider_quotient[7:0];
    end

    // Rank the peaks by center
    wire [29:0] center16_all;
    wire        sort_clk;
    reg  [5:0]  order;
    wire [1:0]  rank_0;
    wire [1:0]  rank_1;
    wire [1:0]  rank_2;
    wire        less_10;
    wire        less_20;
    wire        less_21;

    generate
        for (peak = 0; peak < 3; peak = peak + 1) begin : rounded_center
            wire [15:0] sum;

            assign sum = center_all[peak*16 +: 16] + 16'd16;
            assign center16_all[peak*10 +: 10] = sum[14:5];
        end
    endgenerate

    assign less_10 = center16_all[10 +: 10] < center16_all[0 +: 10];
    assign less_20 = center16_all[20 +: 10] < center16_all[0 +: 10];
    assign less_21 = center16_all[20 +: 10] < center16_all[10 +: 10];
    assign rank_0 = {1'b0, (region_peaks > 2'd1) & less_10} + {1'b0, (region_peaks > 2'd2) & less_20};
    assign rank_1 = {1'b0, ~less_10} + {1'b0, (region_peaks > 2'd2) & less_21};
    assign rank_2 = {1'b0, ~less_20} + {1'b0, ~less_21};

    clock_gate sort_gate (
        .clk(clk),
        .enable((state == SORT) | (state == START)),
        .test_enable(scan_en),
        .gated_clk(sort_clk)
    );

    // Invert the ranks: output slot k takes the peak of rank k
    wire [5:0] order_next;

    generate
        for (slot = 0; slot < 3; slot = slot + 1) begin : invert_rank
            assign order_next[slot*2 +: 2] = ((region_peaks > 2'd2) & (rank_2 == slot)) ? 2'd2 :
                                             ((region_peaks > 2'd1) & (rank_1 == slot)) ? 2'd1 :
                                             2'd0;
        end
    endgenerate

    // Keep the seed order on a failed region
    always @(posedge sort_clk) begin
        if ((state == START) | failed) begin
            order <= {2'd2, 2'd1, 2'd0};
        end else begin
            order <= order_next;
        end
    end

    // Form the hit record
    wire [1:0]  emit_peak;
    wire [15:0] fit_amplitude;
    wire [16:0] rounded_amplitude;
    wire [15:0] out_amplitude;
    wire [9:0]  out_center;
    wire [9:0]  out_sigma;
    wire [7:0]  out_quality;
    wire [19:0] center_time;

    assign emit_peak = order[record_index*2 +: 2];
    assign fit_amplitude = amplitude_all[emit_peak*16 +: 16];
    assign rounded_amplitude = {1'b0, fit_amplitude} + ((exponent < 4'd2) ? 17'd0 : (17'd1 << (exponent - 4'd2)));
    assign out_amplitude = failed ? seed_amplitude[emit_peak*16 +: 16] :
                           (exponent == 4'd0) ? (fit_amplitude[14] ? 16'h7FFF : {fit_amplitude[14:0], 1'b0}) :
                           (exponent == 4'd1) ? fit_amplitude :
                           rounded_amplitude >> (exponent - 4'd1);
    assign out_center = failed ? seed_center[emit_peak*10 +: 10] : center16_all[emit_peak*10 +: 10];
    assign out_sigma = failed ? seed_sigma[emit_peak*10 +: 10] : sigma_all[emit_peak*10 +: 10];
    assign out_quality = failed ? 8'd255 : quality;
    assign center_time = {region_start, 4'd0} + {10'd0, out_center};

    assign hit_valid = (state == EMIT) & (region_peaks != 2'd0);
    assign hit_last = hit_valid & (record_index == region_peaks - 2'd1);
    assign hit_record = {channel, center_time, out_amplitude, out_sigma, out_quality,
                         not_converged & ~failed, cut, saturated, failed};

endmodule
