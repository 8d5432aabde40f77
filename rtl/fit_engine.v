// Gauss-Newton fit engine
module fit_engine (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    output wire        engine_free,
    input  wire        dispatch,
    input  wire [5:0]  dispatch_channel,
    input  wire [15:0] dispatch_start,
    input  wire [6:0]  dispatch_length,
    input  wire        dispatch_cut,
    input  wire        dispatch_saturated,
    input  wire [1:0]  dispatch_peaks,
    input  wire [47:0] dispatch_amplitude,
    input  wire [29:0] dispatch_center,
    input  wire [29:0] dispatch_sigma,
    input  wire        copy_write,
    output wire        copy_ready,
    input  wire [4:0]  copy_word,
    input  wire [31:0] copy_data,
    input  wire        copy_done,
    output wire        region_done,
    output wire        hit_valid,
    input  wire        hit_ready,
    output wire        hit_last,
    output wire [63:0] hit_record,
    input  wire [2:0]  cfg_max_iterations,
    input  wire [15:0] cfg_step_limit,
    output wire        count_region
);

    wire         fit_active;
    wire         sram_enable;
    wire         sram_write_enable;
    wire [7:0]   sram_address;
    wire [31:0]  sram_write_data;
    wire [31:0]  sram_read_data;
    wire         solver_start;
    wire [1:0]   peaks;
    wire [6:0]   length;
    wire [3:0]   block_exponent;
    wire [47:0]  amplitude;
    wire [47:0]  center;
    wire [47:0]  width;
    wire [44:0]  scale;
    wire [15:0]  step_limit;
    wire         solver_done;
    wire         solver_failed;
    wire         solver_converged;
    wire [33:0]  sum_squares;
    wire [2:0]   product_capture;
    wire [31:0]  jacobian_product;
    wire         update_valid;
    wire [1:0]   update_kind;
    wire [1:0]   update_peak;
    wire [15:0]  update_value;
    wire         sample_read;
    wire         job_start;
    wire [1:0]   job_peak;
    wire         job_bank;
    wire         job_last;
    wire [2:0]   z_load;
    wire [15:0]  external_a;
    wire [15:0]  external_b;
    wire         read_bank;
    wire [159:0] columns;
    wire         lane_a_valid;
    wire [1:0]   lane_a_mode;
    wire [4:0]   lane_a_target;
    wire [4:0]   lane_a_shift;
    wire [15:0]  lane_a_operand_a;
    wire [15:0]  lane_a_operand_b;
    wire [4:0]   lane_a_read_address;
    wire [23:0]  lane_a_read_data;
    wire [31:0]  lane_a_stage_product;
    wire [23:0]  lane_a_stage_result;
    wire         lane_a_square;
    wire [31:0]  lane_a_full_product;
    wire         lane_a_square_write;
    wire         lane_a_square_first;
    wire [671:0] lane_a_entries;
    wire         lane_b_valid;
    wire [1:0]   lane_b_mode;
    wire [4:0]   lane_b_target;
    wire [4:0]   lane_b_shift;
    wire [15:0]  lane_b_operand_a;
    wire [15:0]  lane_b_operand_b;
    wire [4:0]   lane_b_read_address;
    wire [23:0]  lane_b_read_data;
    wire [31:0]  lane_b_stage_product;
    wire [23:0]  lane_b_stage_result;
    wire         lane_b_square;
    wire [31:0]  lane_b_full_product;
    wire         lane_b_square_write;
    wire         lane_b_square_first;
    wire [647:0] lane_b_entries;

    // Region control
    engine_control control (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .engine_free(engine_free),
        .dispatch(dispatch),
        .dispatch_channel(dispatch_channel),
        .dispatch_start(dispatch_start),
        .dispatch_length(dispatch_length),
        .dispatch_cut(dispatch_cut),
        .dispatch_saturated(dispatch_saturated),
        .dispatch_peaks(dispatch_peaks),
        .dispatch_amplitude(dispatch_amplitude),
        .dispatch_center(dispatch_center),
        .dispatch_sigma(dispatch_sigma),
        .copy_write(copy_write),
        .copy_ready(copy_ready),
        .copy_word(copy_word),
        .copy_data(copy_data),
        .copy_done(copy_done),
        .region_done(region_done),
        .count_region(count_region),
        .hit_valid(hit_valid),
        .hit_ready(hit_ready),
        .hit_last(hit_last),
        .hit_record(hit_record),
        .cfg_max_iterations(cfg_max_iterations),
        .cfg_step_limit(cfg_step_limit),
        .sram_enable(sram_enable),
        .sram_write_enable(sram_write_enable),
        .sram_address(sram_address),
        .sram_write_data(sram_write_data),
        .fit_active(fit_active),
        .solver_start(solver_start),
        .peaks(peaks),
        .length(length),
        .block_exponent(block_exponent),
        .amplitude(amplitude),
        .center(center),
        .width(width),
        .scale(scale),
        .step_limit(step_limit),
        .solver_done(solver_done),
        .solver_failed(solver_failed),
        .solver_converged(solver_converged),
        .sum_squares(sum_squares),
        .product_capture(product_capture),
        .jacobian_product(jacobian_product),
        .update_valid(update_valid),
        .update_kind(update_kind),
        .update_peak(update_peak),
        .update_value(update_value),
        .sample_read(sample_read)
    );

    // Workspace, one half per region
    sram_wrapper #(
        .ADDR_WIDTH(8),
        .FULL_WORD(1)
    ) workspace (
        .clk(clk),
        .test_enable(scan_en),
        .enable(sram_enable),
        .write_enable(sram_write_enable),
        .write_mask(4'hF),
        .address(sram_address),
        .write_data(sram_write_data),
        .read_data(sram_read_data)
    );

    // Every datapath unit gates the free clock itself with fit_active, so no engine register
    // sits behind two clock gates in series.
    engine_jacobian jacobian (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .clock_enable(fit_active),
        .peaks(peaks),
        .block_exponent(block_exponent),
        .amplitude(amplitude),
        .width(width),
        .job_start(job_start),
        .job_peak(job_peak),
        .job_bank(job_bank),
        .job_last(job_last),
        .z_load(z_load),
        .external_a(external_a),
        .external_b(external_b),
        .sample_word(sram_read_data),
        .read_bank(read_bank),
        .product(jacobian_product),
        .sample_read(sample_read),
        .columns(columns)
    );

    engine_solver solver (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .clock_enable(fit_active),
        .start(solver_start),
        .peaks(peaks),
        .length(length),
        .amplitude(amplitude),
        .center(center),
        .width(width),
        .scale(scale),
        .step_limit(step_limit),
        .jacobian_product(jacobian_product),
        .columns(columns),
        .job_start(job_start),
        .job_peak(job_peak),
        .job_bank(job_bank),
        .job_last(job_last),
        .z_load(z_load),
        .external_a(external_a),
        .external_b(external_b),
        .read_bank(read_bank),
        .product_capture(product_capture),
        .lane_a_valid(lane_a_valid),
        .lane_a_mode(lane_a_mode),
        .lane_a_target(lane_a_target),
        .lane_a_shift(lane_a_shift),
        .lane_a_operand_a(lane_a_operand_a),
        .lane_a_operand_b(lane_a_operand_b),
        .lane_a_read_address(lane_a_read_address),
        .lane_a_read_data(lane_a_read_data),
        .lane_a_stage_product(lane_a_stage_product),
        .lane_a_stage_result(lane_a_stage_result),
        .lane_a_square(lane_a_square),
        .lane_a_full_product(lane_a_full_product),
        .lane_a_square_write(lane_a_square_write),
        .lane_a_square_first(lane_a_square_first),
        .lane_a_entries(lane_a_entries),
        .lane_b_valid(lane_b_valid),
        .lane_b_mode(lane_b_mode),
        .lane_b_target(lane_b_target),
        .lane_b_shift(lane_b_shift),
        .lane_b_operand_a(lane_b_operand_a),
        .lane_b_operand_b(lane_b_operand_b),
        .lane_b_read_address(lane_b_read_address),
        .lane_b_read_data(lane_b_read_data),
        .lane_b_stage_product(lane_b_stage_product),
        .lane_b_stage_result(lane_b_stage_result),
        .lane_b_square(lane_b_square),
        .lane_b_full_product(lane_b_full_product),
        .lane_b_square_write(lane_b_square_write),
        .lane_b_square_first(lane_b_square_first),
        .lane_b_entries(lane_b_entries),
        .update_valid(update_valid),
        .update_kind(update_kind),
        .update_peak(update_peak),
        .update_value(update_value),
        .done(solver_done),
        .failed(solver_failed),
        .converged(solver_converged),
        .sum_squares(sum_squares)
    );

    // Lane A holds columns 0, 3, 4, 7 and 8, lane B the others
    engine_mac_lane #(
        .ENTRIES(28)
    ) lane_a (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .clock_enable(fit_active),
        .issue_valid(lane_a_valid),
        .issue_mode(lane_a_mode),
        .issue_target(lane_a_target),
        .issue_shift(lane_a_shift),
        .issue_square(lane_a_square),
        .operand_a(lane_a_operand_a),
        .operand_b(lane_a_operand_b),
        .read_address(lane_a_read_address),
        .read_data(lane_a_read_data),
        .stage_product(lane_a_stage_product),
        .stage_result(lane_a_stage_result),
        .full_product(lane_a_full_product),
        .square_write(lane_a_square_write),
        .square_first(lane_a_square_first),
        .entries(lane_a_entries)
    );

    engine_mac_lane #(
        .ENTRIES(27)
    ) lane_b (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .clock_enable(fit_active),
        .issue_valid(lane_b_valid),
        .issue_mode(lane_b_mode),
        .issue_target(lane_b_target),
        .issue_shift(lane_b_shift),
        .issue_square(lane_b_square),
        .operand_a(lane_b_operand_a),
        .operand_b(lane_b_operand_b),
        .read_address(lane_b_read_address),
        .read_data(lane_b_read_data),
        .stage_product(lane_b_stage_product),
        .stage_result(lane_b_stage_result),
        .full_product(lane_b_full_product),
        .square_write(lane_b_square_write),
        .square_first(lane_b_square_first),
        .entries(lane_b_entries)
    );

endmodule
