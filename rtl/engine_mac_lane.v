// Multiply-accumulate lane
module engine_mac_lane #(
    parameter ENTRIES = 28
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  scan_en,
    input  wire                  clock_enable,
    input  wire                  issue_valid,
    input  wire [1:0]            issue_mode,
    input  wire [4:0]            issue_target,
    input  wire [4:0]            issue_shift,
    input  wire                  issue_square,
    input  wire [15:0]           operand_a,
    input  wire [15:0]           operand_b,
    input  wire [4:0]            read_address,
    output wire [23:0]           read_data,
    output wire [31:0]           stage_product,
    output wire [23:0]           stage_result,
    output wire [31:0]           full_product,
    output wire                  square_write,
    output wire                  square_first,
    output wire [ENTRIES*24-1:0] entries
);

    localparam MODE_NONE = 2'd3;

    reg         valid_1;
    reg         valid_2;
    reg         valid_3;
    reg  [1:0]  mode_1;
    reg  [1:0]  mode_2;
    reg  [1:0]  mode_3;
    reg  [4:0]  target_1;
    reg  [4:0]  target_2;
    reg  [4:0]  target_3;
    reg  [4:0]  shift_1;
    reg  [4:0]  shift_2;
    reg  [4:0]  shift_3;
    reg         square_1;
    reg         square_2;
    reg         square_3;
    wire [31:0] product;
    wire        accumulating;
    wire [4:0]  select;
    reg  [31:0] read_select;
    reg  [23:0] read_value;
    integer     position;
    wire [31:0] shifted;
    wire [23:0] addend;
    wire [23:0] sum;
    wire        active_clk;

    // Stop the unit clock while the engine is idle. The other gates here take clock_enable in
    // their own enable rather than this gate's output, so no register sits behind two gates.
    clock_gate active_gate (
        .clk(clk),
        .enable(clock_enable),
        .test_enable(scan_en),
        .gated_clk(active_clk)
    );

    // Multiplier
    engine_multiplier multiplier (
        .clk(active_clk),
        .operand_a(operand_a),
        .operand_b(operand_b),
        .product(product)
    );

    // Carry the operation
    always @(posedge active_clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
            valid_2 <= 1'b0;
            valid_3 <= 1'b0;
        end else begin
            valid_1 <= issue_valid;
            valid_2 <= valid_1;
            valid_3 <= valid_2;
        end
    end

    always @(posedge active_clk) begin
        mode_1 <= issue_mode;
        mode_2 <= mode_1;
        mode_3 <= mode_2;
        target_1 <= issue_target;
        target_2 <= target_1;
        target_3 <= target_2;
        shift_1 <= issue_shift;
        shift_2 <= shift_1;
        shift_3 <= shift_2;
        square_1 <= issue_square;
        square_2 <= square_1;
        square_3 <= square_2;
    end

    // Register next cycle's read select, the target when it accumulates
    assign accumulating = valid_2 & ~mode_2[1];
    assign select = accumulating ? target_2 : read_address;

    always @(posedge active_clk) begin
        read_select <= {{(32-ENTRIES){1'b0}}, {ENTRIES{1'b1}}} & (32'd1 << select);
    end

    // One-hot AND-OR keeps the read select shallow.
    always @(*) begin
        read_value = 24'd0;
        for (position = 0; position < ENTRIES; position = position + 1) begin
            read_value = read_value | (entries[position*24 +: 24] & {24{read_select[position]}});
        end
    end

    assign read_data = read_value;

    // Scale and add
    assign shifted = $signed(product) >>> shift_3;
    assign addend = mode_3[0] ? ~shifted[23:0] : shifted[23:0];
    assign sum = read_data + addend + {23'd0, mode_3[0]};
    assign stage_product = shifted;
    assign stage_result = mode_3[1] ? shifted[23:0] : sum;
    assign full_product = product;
    assign square_write = valid_3 & square_3;
    assign square_first = mode_3[1];

    // Entries, each behind its own gate
    genvar index;
    generate
        for (index = 0; index < ENTRIES; index = index + 1) begin : slot
            wire       write_enable;
            wire       write_clk;
            reg [23:0] value;

            assign write_enable = valid_3 & (mode_3 != MODE_NONE) & (target_3 == index);

            clock_gate write_gate (
                .clk(clk),
                .enable(clock_enable & write_enable),
                .test_enable(scan_en),
                .gated_clk(write_clk)
            );

            always @(posedge write_clk) begin
                value <= stage_result;
            end

            assign entries[index*24 +: 24] = value;
        end
    endgenerate

endmodule
