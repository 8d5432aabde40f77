// Jacobian unit
module engine_jacobian (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         clock_enable,
    input  wire [1:0]   peaks,
    input  wire [3:0]   block_exponent,
    input  wire [47:0]  amplitude,
    input  wire [47:0]  width,
    input  wire         job_start,
    input  wire [1:0]   job_peak,
    input  wire         job_bank,
    input  wire         job_last,
    input  wire [2:0]   z_load,
    input  wire [15:0]  external_a,
    input  wire [15:0]  external_b,
    input  wire [31:0]  sample_word,
    input  wire         read_bank,
    output wire [31:0]  product,
    output wire         sample_read,
    output wire [159:0] columns
);

    reg  [9:0]   delay;
    wire [71:0]  z_all;
    reg  [1:0]   peak_1;
    reg          bank_1;
    reg          last_1;
    reg          zero_1;
    reg  [14:0]  base_1;
    reg  [15:0]  zop_1;
    reg  [1:0]   peak_2;
    reg          bank_2;
    reg          last_2;
    reg  [15:0]  zop_2;
    reg  [1:0]   peak_3;
    reg          bank_3;
    reg          last_3;
    reg  [15:0]  e_value;
    reg  [17:0]  model_sum;
    reg  [15:0]  operand_a;
    reg  [15:0]  operand_b;
    wire [23:0]  z_job;
    wire [23:0]  magnitude;
    wire         beyond;
    wire [14:0]  table_base;
    wire [9:0]   table_step;
    wire [15:0]  z_operand;
    wire [15:0]  e_next;
    wire [15:0]  ez_value;
    wire [17:0]  model_term;
    wire [17:0]  model_next;
    wire [30:0]  low_shifted;
    wire [30:0]  high_shifted;
    wire         word_clk;
    reg  [31:0]  scaled_word;
    wire [15:0]  sample_scaled;
    wire [17:0]  residual_wide;
    wire [15:0]  residual;
    wire [3:0]   residual_slot;
    wire [15:0]  amplitude_job;
    wire [15:0]  width_job;
    wire [2:0]   job_clk;
    wire         stage_1_clk;
    wire         stage_2_clk;
    wire         stage_3_clk;
    wire         e_clk;
    wire         sum_clk;
    wire         active_clk;

    // Stop the unit clock while the engine is idle. The other gates here take clock_enable in
    // their own enable rather than this gate's output, so no register sits behind two gates.
    clock_gate active_gate (
        .clk(clk),
        .enable(clock_enable),
        .test_enable(scan_en),
        .gated_clk(active_clk)
    );

    // Track the jobs in flight
    always @(posedge active_clk or negedge rst_n) begin
        if (!rst_n) begin
            delay <= 10'd0;
        end else begin
            delay <= {delay[8:0], job_start};
        end
    end

    // Select the multiplier operands
    assign amplitude_job = amplitude[peak_2*16 +: 16];
    assign width_job = width[job_peak*16 +: 16];

    always @(*) begin
        if (job_start) begin
            operand_a = {6'd0, table_step};
            operand_b = {6'd0, magnitude[9:0]};
        end else if (delay[3]) begin
            operand_a = e_value;
            operand_b = zop_2;
        end else if (delay[5]) begin
            operand_a = amplitude_job;
            operand_b = e_value;
        end else if (delay[6]) begin
            operand_a = ez_value;
            operand_b = zop_2;
        end else begin
            operand_a = external_a;
            operand_b = external_b;
        end
    end

    engine_multiplier multiplier (
        .clk(active_clk),
        .operand_a(operand_a),
        .operand_b(operand_b),
        .product(product)
    );

    // Step z by the width
    genvar peak;
    generate
        for (peak = 0; peak < 3; peak = peak + 1) begin : stepper
            clock_gate z_gate (
                .clk(clk),
                .enable(clock_enable & (z_load[peak] | (job_start & (job_peak == peak)))),
                .test_enable(scan_en),
                .gated_clk(job_clk[peak])
            );

            reg [23:0] value;

            always @(posedge job_clk[peak]) begin
                if (z_load[peak]) begin
                    value <= 24'd0 - {product[31], product[31:9]};
                end else begin
                    value <= value + {8'd0, width_job};
                end
            end

            assign z_all[peak*24 +: 24] = value;
        end
    endgenerate

    // Look up exp(-z*z/2)
    assign z_job = z_all[job_peak*24 +: 24];
    assign magnitude = z_job[23] ? 24'd0 - z_job : z_job;
    assign beyond = (magnitude[23:16] != 8'd0);

    engine_exp_table exp_table (
        .index(magnitude[15:10]),
        .base(table_base),
        .step(table_step)
    );

    assign z_operand = (z_job[23:17] == {7{z_job[23]}}) ? z_job[17:2] : {z_job[23], {15{~z_job[23]}}};

    clock_gate stage_1_gate (
        .clk(clk),
        .enable(clock_enable & job_start),
        .test_enable(scan_en),
        .gated_clk(stage_1_clk)
    );

    always @(posedge stage_1_clk) begin
        peak_1 <= job_peak;
        bank_1 <= job_bank;
        last_1 <= job_last;
        zero_1 <= beyond;
        base_1 <= table_base;
        zop_1 <= z_operand;
    end

    // Interpolate
    assign e_next = zero_1 ? 16'd0 : {1'b0, base_1} - product[25:10];

    clock_gate e_gate (
        .clk(clk),
        .enable(clock_enable & delay[2]),
        .test_enable(scan_en),
        .gated_clk(e_clk)
    );

    always @(posedge e_clk) begin
        e_value <= e_next;
    end

    clock_gate stage_2_gate (
        .clk(clk),
        .enable(clock_enable & delay[2]),
        .test_enable(scan_en),
        .gated_clk(stage_2_clk)
    );

    always @(posedge stage_2_clk) begin
        peak_2 <= peak_1;
        bank_2 <= bank_1;
        last_2 <= last_1;
        zop_2 <= zop_1;
    end

    clock_gate stage_3_gate (
        .clk(clk),
        .enable(clock_enable & delay[6]),
        .test_enable(scan_en),
        .gated_clk(stage_3_clk)
    );

    always @(posedge stage_3_clk) begin
        peak_3 <= peak_2;
        bank_3 <= bank_2;
        last_3 <= last_2;
    end

    // Later products
    assign ez_value = product[27:12];
    assign model_term = product[31:14];

    // Sum the model over the peaks
    assign model_next = (peak_3 == 2'd0) ? model_term : model_sum + model_term;

    clock_gate sum_gate (
        .clk(clk),
        .enable(clock_enable & delay[8]),
        .test_enable(scan_en),
        .gated_clk(sum_clk)
    );

    always @(posedge sum_clk) begin
        model_sum <= model_next;
    end

    // Scale the sample word
    assign low_shifted = {{15{sample_word[15]}}, sample_word[15:0]} << block_exponent;
    assign high_shifted = {{15{sample_word[31]}}, sample_word[31:16]} << block_exponent;

    clock_gate word_gate (
        .clk(clk),
        .enable(clock_enable & delay[8] & last_3 & ~bank_3),
        .test_enable(scan_en),
        .gated_clk(word_clk)
    );

    always @(posedge word_clk) begin
        scaled_word <= {high_shifted[16:1], low_shifted[16:1]};
    end

    // Form the residual
    assign sample_scaled = bank_3 ? scaled_word[31:16] : scaled_word[15:0];
    assign residual_wide = {{2{sample_scaled[15]}}, sample_scaled} - model_sum;
    assign residual = ($signed(residual_wide) > $signed(18'sd32767)) ? 16'h7FFF :
                      ($signed(residual_wide) < $signed(-18'sd32767)) ? 16'h8001 :
                      residual_wide[15:0];
    assign residual_slot = {peaks, 1'b0} + {2'd0, peaks};

    // Read the word of each even sample
    assign sample_read = delay[5] & last_2 & ~bank_2;

    // Column buffer, one bank per sample parity
    genvar slot;
    generate
        for (slot = 0; slot < 20; slot = slot + 1) begin : buffer
            localparam SLOT_BANK = slot / 10;
            localparam SLOT_INDEX = slot % 10;
            localparam SLOT_PEAK = SLOT_INDEX / 3;
            localparam SLOT_COLUMN = SLOT_INDEX % 3;
            wire        write_e;
            wire        write_ez;
            wire        write_ez2;
            wire        write_residual;
            wire        write_clk;
            reg  [15:0] value;

            assign write_e = (SLOT_COLUMN == 0) & (SLOT_PEAK < 3) & delay[2] & (bank_1 == SLOT_BANK) & (peak_1 == SLOT_PEAK);
            assign write_ez = (SLOT_COLUMN == 1) & delay[6] & (bank_2 == SLOT_BANK) & (peak_2 == SLOT_PEAK);
            assign write_ez2 = (SLOT_COLUMN == 2) & delay[9] & (bank_3 == SLOT_BANK) & (peak_3 == SLOT_PEAK);
            assign write_residual = delay[9] & last_3 & (bank_3 == SLOT_BANK) & (residual_slot == SLOT_INDEX);

            clock_gate write_gate (
                .clk(clk),
                .enable(clock_enable & (write_e | write_ez | write_ez2 | write_residual)),
                .test_enable(scan_en),
                .gated_clk(write_clk)
            );

            always @(posedge write_clk) begin
                if (write_residual) begin
                    value <= residual;
                end else if (SLOT_COLUMN == 0) begin
                    value <= e_next;
                end else begin
                    value <= ez_value;
                end
            end
        end
    endgenerate

    // Present the lanes' bank
    genvar column;
    generate
        for (column = 0; column < 10; column = column + 1) begin : output_select
            assign columns[column*16 +: 16] = read_bank ? buffer[column + 10].value : buffer[column].value;
        end
    endgenerate

endmodule
