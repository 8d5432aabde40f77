// Iteration sequencer and solver
module engine_solver (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         clock_enable,
    input  wire         start,
    input  wire [1:0]   peaks,
    input  wire [6:0]   length,
    input  wire [47:0]  amplitude,
    input  wire [47:0]  center,
    input  wire [47:0]  width,
    input  wire [44:0]  scale,
    input  wire [15:0]  step_limit,
    input  wire [31:0]  jacobian_product,
    input  wire [159:0] columns,
    output reg          job_start,
    output reg  [1:0]   job_peak,
    output reg          job_bank,
    output reg          job_last,
    output wire [2:0]   z_load,
    output reg  [15:0]  external_a,
    output reg  [15:0]  external_b,
    output reg          read_bank,
    output wire [2:0]   product_capture,
    output reg          lane_a_valid,
    output reg  [1:0]   lane_a_mode,
    output reg  [4:0]   lane_a_target,
    output reg  [4:0]   lane_a_shift,
    output reg  [15:0]  lane_a_operand_a,
    output reg  [15:0]  lane_a_operand_b,
    output reg  [4:0]   lane_a_read_address,
    input  wire [23:0]  lane_a_read_data,
    input  wire [31:0]  lane_a_stage_product,
    input  wire [23:0]  lane_a_stage_result,
    output reg          lane_a_square,
    input  wire [31:0]  lane_a_full_product,
    input  wire         lane_a_square_write,
    input  wire         lane_a_square_first,
    input  wire [671:0] lane_a_entries,
    output reg          lane_b_valid,
    output reg  [1:0]   lane_b_mode,
    output reg  [4:0]   lane_b_target,
    output reg  [4:0]   lane_b_shift,
    output reg  [15:0]  lane_b_operand_a,
    output reg  [15:0]  lane_b_operand_b,
    output reg  [4:0]   lane_b_read_address,
    input  wire [23:0]  lane_b_read_data,
    input  wire [31:0]  lane_b_stage_product,
    input  wire [23:0]  lane_b_stage_result,
    output reg          lane_b_square,
    input  wire [31:0]  lane_b_full_product,
    input  wire         lane_b_square_write,
    input  wire         lane_b_square_first,
    input  wire [647:0] lane_b_entries,
    output reg          update_valid,
    output reg  [1:0]   update_kind,
    output reg  [1:0]   update_peak,
    output reg  [15:0]  update_value,
    output wire         done,
    output wire         failed,
    output wire         converged,
    output wire [33:0]  sum_squares
);

    localparam IDLE = 3'd0;
    localparam SETUP = 3'd1;
    localparam ACCUMULATE = 3'd2;
    localparam DRAIN = 3'd3;
    localparam PIVOT = 3'd4;
    localparam BACK = 3'd5;
    localparam CONVERT = 3'd6;
    localparam FINISH = 3'd7;

    localparam MODE_ADD = 2'd0;
    localparam MODE_SUB = 2'd1;
    localparam MODE_WRITE = 2'd2;
    localparam MODE_NONE = 2'd3;

    localparam A_COLUMN = 3'd0;
    localparam A_SCALE = 3'd1;
    localparam A_FACTOR = 3'd2;
    localparam A_BACK = 3'd3;
    localparam A_UPDATE = 3'd4;
    localparam B_COLUMN = 2'd0;
    localparam B_ROOT = 2'd1;
    localparam B_FACTOR = 2'd2;
    localparam B_STEP = 2'd3;

    localparam EXTERNAL_NONE = 3'd0;
    localparam EXTERNAL_CENTER_WIDTH = 3'd1;
    localparam EXTERNAL_AMPLITUDE_WIDTH = 3'd2;
    localparam EXTERNAL_WIDTH_WIDTH = 3'd3;
    localparam EXTERNAL_NEWTON = 3'd4;
    localparam EXTERNAL_SIGMA = 3'd5;
    localparam EXTERNAL_CENTER = 3'd6;
    localparam EXTERNAL_WIDTH = 3'd7;

    localparam KIND_AMPLITUDE = 2'd0;
    localparam KIND_CENTER = 2'd1;
    localparam KIND_WIDTH = 2'd2;
    localparam KIND_SIGMA = 2'd3;

    // Lane of a column, 1 for lane B
    function automatic lane_of;
        input [3:0] column;
        begin
            lane_of = (column == 4'd1) | (column == 4'd2) | (column == 4'd5) | (column == 4'd6) | (column == 4'd9);
        end
    endfunction

    // Entry of (row, column) in its lane
    function automatic [4:0] local_index;
        input [3:0] row;
        input [3:0] column;
        reg   [4:0] base;
        begin
            case (column)
                4'd0: base = 5'd0;
                4'd1: base = 5'd0;
                4'd2: base = 5'd9;
                4'd3: base = 5'd10;
                4'd4: base = 5'd17;
                4'd5: base = 5'd17;
                4'd6: base = 5'd22;
                4'd7: base = 5'd23;
                4'd8: base = 5'd26;
                default: base = 5'd26;
            endcase
            local_index = base + {1'b0, row} - {1'b0, column};
        end
    endfunction

    // Column list of each lane
    function automatic [3:0] lane_column;
        input       lane;
        input [2:0] slot;
        begin
            case ({lane, slot})
                4'b0_000: lane_column = 4'd0;
                4'b0_001: lane_column = 4'd3;
                4'b0_010: lane_column = 4'd4;
                4'b0_011: lane_column = 4'd7;
                4'b0_100: lane_column = 4'd8;
                4'b1_000: lane_column = 4'd1;
                4'b1_001: lane_column = 4'd2;
                4'b1_010: lane_column = 4'd5;
                4'b1_011: lane_column = 4'd6;
                4'b1_100: lane_column = 4'd9;
                default: lane_column = 4'd15;
            endcase
        end
    endfunction

    // Half the even shift into [2^20, 2^22)
    function automatic [4:0] norm_shift;
        input [23:0] value;
        begin
            if (value[23] | (value == 24'd0)) begin
                norm_shift = 5'd10;
            end else if (value[22]) begin
                norm_shift = 5'b11111;
            end else if (value[21:20] != 2'd0) begin
                norm_shift = 5'd0;
            end else if (value[19:18] != 2'd0) begin
                norm_shift = 5'd1;
            end else if (value[17:16] != 2'd0) begin
                norm_shift = 5'd2;
            end else if (value[15:14] != 2'd0) begin
                norm_shift = 5'd3;
            end else if (value[13:12] != 2'd0) begin
                norm_shift = 5'd4;
            end else if (value[11:10] != 2'd0) begin
                norm_shift = 5'd5;
            end else if (value[9:8] != 2'd0) begin
                norm_shift = 5'd6;
            end else if (value[7:6] != 2'd0) begin
                norm_shift = 5'd7;
            end else if (value[5:4] != 2'd0) begin
                norm_shift = 5'd8;
            end else if (value[3:2] != 2'd0) begin
                norm_shift = 5'd9;
            end else begin
                norm_shift = 5'd10;
            end
        end
    endfunction

    // Saturate to 16 bits
    function automatic [15:0] saturate_16;
        input [39:0] value;
        begin
            if (value[39:15] == {25{value[39]}}) begin
                saturate_16 = value[15:0];
            end else begin
                saturate_16 = {value[39], {15{~value[39]}}};
            end
        end
    endfunction

    // Pick one element of ten
    function automatic [15:0] pick;
        input [159:0] all;
        input [3:0]   index;
        integer       position;
        begin
            pick = 16'd0;
            for (position = 0; position < 10; position = position + 1) begin
                pick = pick | (all[position*16 +: 16] & {16{index == position}});
            end
        end
    endfunction

    // Pick one exponent of ten
    function automatic [4:0] pick_exponent;
        input [49:0] all;
        input [3:0]  index;
        integer      position;
        begin
            pick_exponent = 5'd0;
            for (position = 0; position < 10; position = position + 1) begin
                pick_exponent = pick_exponent | (all[position*5 +: 5] & {5{index == position}});
            end
        end
    endfunction

    // Pick one value of three
    function automatic [15:0] pick_peak;
        input [47:0] all;
        input [1:0]  peak;
        begin
            pick_peak = (peak == 2'd0) ? all[15:0] : (peak == 2'd1) ? all[31:16] : all[47:32];
        end
    endfunction

    // Sequencer decisions take effect in the next cycle, so no decode lies before a read port.

    reg  [2:0]   state;
    reg  [10:0]  count;
    reg  [3:0]   pivot;

    wire [3:0]   last_index;
    wire [4:0]   period;
    wire [3:0]   setup_length;
    wire [4:0]   lane_delay;
    wire         lane_last;
    wire         pivot_end;
    wire         back_end;
    wire         active_clk;

    assign last_index = {peaks, 1'b0} + {2'd0, peaks};
    assign period = (peaks == 2'd1) ? 5'd5 : (peaks == 2'd2) ? 5'd14 : 5'd28;
    assign setup_length = (peaks == 2'd1) ? 4'd4 : last_index;
    assign lane_delay = 5'd8 + {2'd0, peaks, 1'b0};

    // Stop the unit clock while the engine is idle. The other gates here take clock_enable in
    // their own enable rather than this gate's output, so no register sits behind two gates.
    clock_gate active_gate (
        .clk(clk),
        .enable(clock_enable),
        .test_enable(scan_en),
        .gated_clk(active_clk)
    );

    // Step through the phases
    always @(posedge active_clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            count <= 11'd0;
            pivot <= 4'd0;
        end else begin
            case (state)
                IDLE: begin
                    count <= 11'd0;
                    if (start) begin
                        state <= SETUP;
                    end
                end
                SETUP: begin
                    count <= count + 11'd1;
                    if (count == {7'd0, setup_length} - 11'd1) begin
                        state <= ACCUMULATE;
                        count <= 11'd0;
                    end
                end
                ACCUMULATE: begin
                    count <= count + 11'd1;
                    if (lane_last) begin
                        state <= DRAIN;
                        count <= 11'd0;
                    end
                end
                DRAIN: begin
                    count <= count + 11'd1;
                    if (count == 11'd3) begin
                        state <= PIVOT;
                        count <= 11'd0;
                        pivot <= 4'd0;
                    end
                end
                PIVOT: begin
                    count <= count + 11'd1;
                    if (pivot_end) begin
                        count <= 11'd0;
                        if (pivot == last_index - 4'd1) begin
                            state <= BACK;
                        end else begin
                            pivot <= pivot + 4'd1;
                        end
                    end
                end
                BACK: begin
                    count <= 11'd0;
                    if (back_end) begin
                        state <= CONVERT;
                    end
                end
                CONVERT: begin
                    count <= count + 11'd1;
                    if (count == {7'd0, last_index} + 11'd5) begin
                        state <= FINISH;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Setup products c*w, a*w and w*w
    wire [3:0] setup_rank;
    wire       setup_issue;
    wire [1:0] setup_kind;
    wire [1:0] setup_peak;

    assign setup_rank = count[3:0];
    assign setup_issue = (state == SETUP) & (setup_rank < last_index);
    assign setup_kind = (setup_rank < {2'd0, peaks}) ? 2'd0 : (setup_rank < {1'b0, peaks, 1'b0}) ? 2'd1 : 2'd2;
    assign setup_peak = (setup_kind == 2'd0) ? setup_rank[1:0] :
                        (setup_kind == 2'd1) ? setup_rank[1:0] - peaks :
                        setup_rank[1:0] - {peaks[0], 1'b0};

    // Start the Jacobian jobs
    reg       jacobian_active;
    reg [4:0] jacobian_phase;
    reg [6:0] jacobian_sample;
    reg       job_go;
    reg [1:0] job_go_peak;

    always @(posedge active_clk or negedge rst_n) begin
        if (!rst_n) begin
            jacobian_active <= 1'b0;
            jacobian_phase <= 5'd0;
            jacobian_sample <= 7'd0;
        end else begin
            if ((state == SETUP) & (count == {7'd0, setup_length} - 11'd1)) begin
                jacobian_active <= 1'b1;
                jacobian_phase <= 5'd0;
                jacobian_sample <= 7'd0;
            end else if (jacobian_active) begin
                if (jacobian_phase == period - 5'd1) begin
                    jacobian_phase <= 5'd0;
                    jacobian_sample <= jacobian_sample + 7'd1;
                    if (jacobian_sample == length - 7'd1) begin
                        jacobian_active <= 1'b0;
                    end
                end else begin
                    jacobian_phase <= jacobian_phase + 5'd1;
                end
            end else begin
                jacobian_phase <= 5'd0;
                jacobian_sample <= 7'd0;
            end
        end
    end

    always @(*) begin
        job_go = 1'b0;
        job_go_peak = 2'd0;
        if (jacobian_active) begin
            if (jacobian_phase == 5'd0) begin
                job_go = 1'b1;
            end else if ((jacobian_phase == 5'd5) & (peaks != 2'd1)) begin
                job_go = 1'b1;
                job_go_peak = 2'd1;
            end else if ((jacobian_phase == 5'd10) & (peaks == 2'd3)) begin
                job_go = 1'b1;
                job_go_peak = 2'd2;
            end
        end
    end

    // Walk the lanes over their columns
    reg       lane_active;
    reg [4:0] lane_phase;
    reg [6:0] lane_sample;
    reg [2:0] a_slot;
    reg [3:0] a_row;
    reg [2:0] b_slot;
    reg [3:0] b_row;
    reg [2:0] a_slot_now;
    reg [3:0] a_row_now;
    reg [2:0] b_slot_now;
    reg [3:0] b_row_now;
    reg [3:0] a_column;
    reg [3:0] b_column;
    reg       a_walk;
    reg       b_walk;

    always @(posedge active_clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_active <= 1'b0;
            lane_phase <= 5'd0;
            lane_sample <= 7'd0;
        end else begin
            if ((state == ACCUMULATE) & (count == {6'd0, lane_delay} - 11'd1)) begin
                lane_active <= 1'b1;
                lane_phase <= 5'd0;
                lane_sample <= 7'd0;
            end else if (lane_active) begin
                if (lane_phase == period - 5'd1) begin
                    lane_phase <= 5'd0;
                    lane_sample <= lane_sample + 7'd1;
                    if (lane_sample == length - 7'd1) begin
                        lane_active <= 1'b0;
                    end
                end else begin
                    lane_phase <= lane_phase + 5'd1;
                end
            end else begin
                lane_phase <= 5'd0;
                lane_sample <= 7'd0;
            end
        end
    end

    assign lane_last = lane_active & (lane_phase == period - 5'd1) & (lane_sample == length - 7'd1);

    always @(*) begin
        if (lane_phase == 5'd0) begin
            a_slot_now = 3'd0;
            a_row_now = 4'd0;
            b_slot_now = 3'd0;
            b_row_now = 4'd1;
        end else begin
            a_slot_now = a_slot;
            a_row_now = a_row;
            b_slot_now = b_slot;
            b_row_now = b_row;
        end
        a_column = lane_column(1'b0, a_slot_now);
        b_column = lane_column(1'b1, b_slot_now);
        a_walk = lane_active & (a_column <= last_index);
        b_walk = lane_active & (b_column <= last_index);
    end

    always @(posedge active_clk) begin
        if (a_row_now < last_index) begin
            a_slot <= a_slot_now;
            a_row <= a_row_now + 4'd1;
        end else begin
            a_slot <= a_slot_now + 3'd1;
            a_row <= lane_column(1'b0, a_slot_now + 3'd1);
        end
        if (b_row_now < last_index) begin
            b_slot <= b_slot_now;
            b_row <= b_row_now + 4'd1;
        end else begin
            b_slot <= b_slot_now + 3'd1;
            b_row <= lane_column(1'b1, b_slot_now + 3'd1);
        end
    end

    // Pivot steps
    wire        pivot_lane;
    wire [3:0]  rows_below;
    wire [3:0]  pivot_plus_one;
    wire        pivot_read_go;
    wire        newton_go;
    wire        root_go;
    wire        scale_go;
    wire [3:0]  scale_row;
    wire [10:0] walk_start;

    assign pivot_lane = lane_of(pivot);
    assign rows_below = last_index - pivot;
    assign pivot_plus_one = pivot + 4'd1;
    assign pivot_read_go = (state == PIVOT) & (count == 11'd0);
    assign newton_go = (state == PIVOT) & (count == 11'd1);
    assign root_go = (state == PIVOT) & (count == 11'd4);
    assign scale_go = (state == PIVOT) & (count >= 11'd5) & (count < 11'd5 + {7'd0, rows_below});
    assign scale_row = pivot_plus_one + count[3:0] - 4'd5;
    assign walk_start = (rows_below > 4'd3) ? 11'd5 + {7'd0, rows_below} : 11'd9;

    // Walk the trailing entries and the unit factor
    reg        walk_done;
    reg  [3:0] walk_row;
    reg  [3:0] walk_column;
    reg  [3:0] update_row;
    reg  [1:0] settle;
    wire       walk_go;
    wire       walk_lane;
    wire [3:0] walk_next_row;
    wire [3:0] walk_next_column;
    wire       update_go;
    wire       pivot_busy;

    assign walk_go = (state == PIVOT) & (count >= walk_start) & ~walk_done;
    assign walk_lane = lane_of(walk_column);
    assign walk_next_row = (walk_column < walk_row) ? walk_row : walk_row + 4'd1;
    assign walk_next_column = (walk_column < walk_row) ? walk_column + 4'd1 : pivot_plus_one;
    assign update_go = (state == PIVOT) & (count >= walk_start) & (update_row <= last_index) &
                       ~(walk_go & (walk_lane == pivot_lane));
    assign pivot_busy = walk_go | (update_row <= last_index) | (count < walk_start);
    assign pivot_end = (state == PIVOT) & ~pivot_busy & (settle == 2'd2);

    wire walk_clk;

    clock_gate walk_gate (
        .clk(clk),
        .enable(clock_enable & (pivot_read_go | walk_go)),
        .test_enable(scan_en),
        .gated_clk(walk_clk)
    );

    always @(posedge walk_clk or negedge rst_n) begin
        if (!rst_n) begin
            walk_row <= 4'd0;
            walk_column <= 4'd0;
            walk_done <= 1'b1;
        end else if (pivot_read_go) begin
            walk_row <= pivot_plus_one;
            walk_column <= pivot_plus_one;
            walk_done <= (pivot_plus_one == last_index);
        end else begin
            walk_row <= walk_next_row;
            walk_column <= walk_next_column;
            walk_done <= (walk_next_row == last_index) & (walk_next_column == last_index);
        end
    end

    always @(posedge active_clk or negedge rst_n) begin
        if (!rst_n) begin
            update_row <= 4'd15;
            settle <= 2'd0;
        end else begin
            if (pivot_read_go) begin
                update_row <= pivot_plus_one;
                settle <= 2'd0;
            end else if (state == PIVOT) begin
                if (update_go) begin
                    update_row <= update_row + 4'd1;
                end
                if (walk_go | update_go) begin
                    settle <= 2'd0;
                end else if (~pivot_busy & (settle != 2'd3)) begin
                    settle <= settle + 2'd1;
                end
            end
        end
    end

    // Back substitution. An operand read waits three cycles after a product on the
    // same lane, because that product's entry read takes the port then.
    reg  [3:0] back_step;
    reg  [4:0] back_row;
    reg  [1:0] back_wait;
    reg  [1:0] back_issue_1;
    reg  [1:0] back_issue_2;
    reg  [1:0] back_issue_3;
    wire       back_advance;
    wire [3:0] back_step_now;
    wire [4:0] back_row_now;
    wire       back_lane;
    wire       back_go;
    wire       back_critical;

    assign back_advance = back_row[4] & (back_wait == 2'd0);
    assign back_step_now = back_advance ? back_step - 4'd1 : back_step;
    assign back_row_now = back_advance ? {1'b0, back_step} - 5'd2 : back_row;
    assign back_lane = lane_of(back_row_now[3:0]);
    assign back_go = (state == BACK) & ~back_row_now[4] & ~(back_issue_3[1] & (back_issue_3[0] == back_lane));
    assign back_critical = back_go & (back_row_now[3:0] == back_step_now - 4'd1);
    assign back_end = (state == BACK) & back_advance & (back_step == 4'd1);

    always @(posedge active_clk or negedge rst_n) begin
        if (!rst_n) begin
            back_issue_1 <= 2'd0;
            back_issue_2 <= 2'd0;
            back_issue_3 <= 2'd0;
        end else begin
            back_issue_1 <= {back_go, back_lane};
            back_issue_2 <= back_issue_1;
            back_issue_3 <= back_issue_2;
        end
    end

    wire back_clk;

    clock_gate back_gate (
        .clk(clk),
        .enable(clock_enable & (pivot_end | (state == BACK))),
        .test_enable(scan_en),
        .gated_clk(back_clk)
    );

    always @(posedge back_clk or negedge rst_n) begin
        if (!rst_n) begin
            back_step <= 4'd0;
            back_row <= 5'd31;
            back_wait <= 2'd0;
        end else if (pivot_end) begin
            back_step <= last_index - 4'd1;
            back_row <= {1'b0, last_index} - 5'd2;
            back_wait <= 2'd0;
        end else begin
            back_step <= back_step_now;
            back_row <= back_go ? back_row_now - 5'd1 : back_row_now;
            if (back_critical) begin
                back_wait <= 2'd3;
            end else if (back_wait != 2'd0) begin
                back_wait <= back_wait - 2'd1;
            end
        end
    end

    // Conversion captures
    reg  [2:0] convert_kind;
    reg  [1:0] convert_peak;
    reg  [2:0] external_go;
    reg  [1:0] external_peak;

    always @(*) begin
        convert_kind = 3'd4;
        convert_peak = 2'd0;
        if (state == CONVERT) begin
            if (count < {9'd0, peaks}) begin
                convert_kind = {1'b0, KIND_AMPLITUDE};
                convert_peak = count[1:0];
            end else if ((count >= 11'd3) & (count < 11'd3 + {8'd0, peaks, 1'b0}) & ~count[0]) begin
                convert_kind = {1'b0, KIND_CENTER};
                convert_peak = count[2:1] - 2'd2;
            end else if ((count >= 11'd3) & (count < 11'd3 + {8'd0, peaks, 1'b0})) begin
                convert_kind = {1'b0, KIND_SIGMA};
                convert_peak = count[2:1] - 2'd1;
            end else if ((count >= {8'd0, peaks, 1'b0} + 11'd5) & (count < {7'd0, last_index} + 11'd5)) begin
                convert_kind = {1'b0, KIND_WIDTH};
                convert_peak = count[1:0] - peaks - peaks - 2'd1;
            end
        end
    end

    // Jacobian multiplier requests
    always @(*) begin
        external_go = EXTERNAL_NONE;
        external_peak = setup_peak;
        if (setup_issue) begin
            external_go = (setup_kind == 2'd0) ? EXTERNAL_CENTER_WIDTH :
                          (setup_kind == 2'd1) ? EXTERNAL_AMPLITUDE_WIDTH : EXTERNAL_WIDTH_WIDTH;
        end else if (newton_go) begin
            external_go = EXTERNAL_NEWTON;
        end else if (state == CONVERT) begin
            if (count < {8'd0, peaks, 1'b0}) begin
                external_go = count[0] ? EXTERNAL_CENTER : EXTERNAL_SIGMA;
                external_peak = count[2:1];
            end else if ((count >= {8'd0, peaks, 1'b0} + 11'd2) & (count < {7'd0, last_index} + 11'd2)) begin
                external_go = EXTERNAL_WIDTH;
                external_peak = count[1:0] - peaks - peaks - 2'd2;
            end
        end
    end

    // Lane decisions
    reg        a_go;
    reg [1:0]  a_go_mode;
    reg [4:0]  a_go_target;
    reg        a_go_square;
    reg [4:0]  a_go_shift;
    reg [4:0]  a_go_address;
    reg [2:0]  a_go_source_a;
    reg [3:0]  a_go_index_a;
    reg [1:0]  a_go_source_b;
    reg [3:0]  a_go_index_b;
    reg        a_go_capture;
    reg        b_go;
    reg [1:0]  b_go_mode;
    reg [4:0]  b_go_target;
    reg        b_go_square;
    reg [4:0]  b_go_shift;
    reg [4:0]  b_go_address;
    reg [2:0]  b_go_source_a;
    reg [3:0]  b_go_index_a;
    reg [1:0]  b_go_source_b;
    reg [3:0]  b_go_index_b;
    reg        b_go_capture;
    reg [5:0]  scale_shift_go;
    wire [49:0] exponent_all;
    wire [4:0]  exponent_walk_row;
    wire [4:0]  exponent_walk_column;
    wire [4:0]  exponent_scale_row;
    wire [4:0]  exponent_pivot;
    reg  [4:0]  pivot_shift;

    assign exponent_walk_row = pick_exponent(exponent_all, walk_row);
    assign exponent_walk_column = pick_exponent(exponent_all, walk_column);
    assign exponent_scale_row = pick_exponent(exponent_all, scale_row);
    assign exponent_pivot = pick_exponent(exponent_all, pivot);

    always @(*) begin
        a_go = 1'b0;
        a_go_mode = MODE_NONE;
        a_go_target = 5'd0;
        a_go_square = 1'b0;
        a_go_shift = 5'd0;
        a_go_address = 5'd0;
        a_go_source_a = A_COLUMN;
        a_go_index_a = 4'd0;
        a_go_source_b = B_COLUMN;
        a_go_index_b = 4'd0;
        a_go_capture = 1'b0;
        b_go = 1'b0;
        b_go_mode = MODE_NONE;
        b_go_target = 5'd0;
        b_go_square = 1'b0;
        b_go_shift = 5'd0;
        b_go_address = 5'd0;
        b_go_source_a = A_COLUMN;
        b_go_index_a = 4'd0;
        b_go_source_b = B_COLUMN;
        b_go_index_b = 4'd0;
        b_go_capture = 1'b0;
        scale_shift_go = {exponent_scale_row[4], exponent_scale_row} + {exponent_pivot[4], exponent_pivot} - 6'd8;
        if (state == ACCUMULATE) begin
            a_go = a_walk;
            a_go_mode = (lane_sample == 7'd0) ? MODE_WRITE : MODE_ADD;
            a_go_target = local_index(a_row_now, a_column);
            a_go_shift = 5'd13;
            a_go_square = (a_row_now == last_index) & (a_column == last_index);
            a_go_index_a = a_row_now;
            a_go_index_b = {1'b0, a_slot_now};
            b_go = b_walk;
            b_go_mode = (lane_sample == 7'd0) ? MODE_WRITE : MODE_ADD;
            b_go_target = local_index(b_row_now, b_column);
            b_go_shift = 5'd13;
            b_go_square = (b_row_now == last_index) & (b_column == last_index);
            b_go_index_a = b_row_now;
            b_go_index_b = {1'b0, b_slot_now};
        end else if (state == PIVOT) begin
            a_go_address = local_index(pivot_read_go ? pivot : scale_row, pivot);
            b_go_address = local_index(pivot_read_go ? pivot : scale_row, pivot);
            if (scale_go & ~pivot_lane) begin
                a_go = 1'b1;
                a_go_shift = 5'd14 - pivot_shift;
                a_go_source_a = A_SCALE;
                a_go_index_a = scale_row;
                a_go_source_b = B_ROOT;
            end
            if (scale_go & pivot_lane) begin
                b_go = 1'b1;
                b_go_shift = 5'd14 - pivot_shift;
                b_go_source_a = A_SCALE;
                b_go_index_a = scale_row;
                b_go_source_b = B_ROOT;
            end
            if (walk_go & ~walk_lane) begin
                a_go = 1'b1;
                a_go_mode = MODE_SUB;
                a_go_target = local_index(walk_row, walk_column);
                a_go_shift = 5'd6 + exponent_walk_row + exponent_walk_column;
                a_go_source_a = A_FACTOR;
                a_go_index_a = walk_row;
                a_go_source_b = B_FACTOR;
                a_go_index_b = walk_column;
            end
            if (walk_go & walk_lane) begin
                b_go = 1'b1;
                b_go_mode = MODE_SUB;
                b_go_target = local_index(walk_row, walk_column);
                b_go_shift = 5'd6 + exponent_walk_row + exponent_walk_column;
                b_go_source_a = A_FACTOR;
                b_go_index_a = walk_row;
                b_go_source_b = B_FACTOR;
                b_go_index_b = walk_column;
            end
            if (update_go & ~pivot_lane) begin
                a_go = 1'b1;
                a_go_mode = MODE_WRITE;
                a_go_target = local_index(update_row, pivot);
                a_go_shift = 5'd18 - pivot_shift;
                a_go_source_a = A_UPDATE;
                a_go_index_a = update_row;
                a_go_source_b = B_ROOT;
                a_go_index_b = pivot;
                a_go_capture = (update_row == last_index) & (pivot == last_index - 4'd1);
            end
            if (update_go & pivot_lane) begin
                b_go = 1'b1;
                b_go_mode = MODE_WRITE;
                b_go_target = local_index(update_row, pivot);
                b_go_shift = 5'd18 - pivot_shift;
                b_go_source_a = A_UPDATE;
                b_go_index_a = update_row;
                b_go_source_b = B_ROOT;
                b_go_index_b = pivot;
                b_go_capture = (update_row == last_index) & (pivot == last_index - 4'd1);
            end
        end else if (state == BACK) begin
            a_go_address = local_index(back_step_now, back_row_now[3:0]);
            b_go_address = local_index(back_step_now, back_row_now[3:0]);
            if (back_go & ~back_lane) begin
                a_go = 1'b1;
                a_go_mode = MODE_SUB;
                a_go_target = local_index(last_index, back_row_now[3:0]);
                a_go_shift = 5'd11;
                a_go_source_a = A_BACK;
                a_go_source_b = B_STEP;
                a_go_index_a = back_row_now[3:0];
                a_go_index_b = back_step_now;
                a_go_capture = back_critical;
            end
            if (back_go & back_lane) begin
                b_go = 1'b1;
                b_go_mode = MODE_SUB;
                b_go_target = local_index(last_index, back_row_now[3:0]);
                b_go_shift = 5'd11;
                b_go_source_a = A_BACK;
                b_go_source_b = B_STEP;
                b_go_index_a = back_row_now[3:0];
                b_go_index_b = back_step_now;
                b_go_capture = back_critical;
            end
        end
    end

    // Issue registers

    reg        a_valid_q;
    reg [1:0]  a_mode_q;
    reg [4:0]  a_target_q;
    reg        a_square_q;
    reg [4:0]  a_shift_q;
    reg [2:0]  a_source_a_q;
    reg [3:0]  a_index_a_q;
    reg [1:0]  a_source_b_q;
    reg [3:0]  a_index_b_q;
    reg        a_capture_q;
    reg        b_valid_q;
    reg [1:0]  b_mode_q;
    reg [4:0]  b_target_q;
    reg        b_square_q;
    reg [4:0]  b_shift_q;
    reg [2:0]  b_source_a_q;
    reg [3:0]  b_index_a_q;
    reg [1:0]  b_source_b_q;
    reg [3:0]  b_index_b_q;
    reg        b_capture_q;
    reg [5:0]  scale_shift_q;
    reg [3:0]  walk_row_q;
    reg [3:0]  walk_column_q;
    reg [3:0]  update_row_q;
    reg [3:0]  step_index_q;
    reg        pivot_read_q;
    reg [3:0]  pivot_q;
    reg        root_q;
    reg        prepare_q;
    reg [2:0]  convert_kind_q;
    reg [1:0]  convert_peak_q;
    reg [2:0]  external_q;
    reg [1:0]  external_peak_q;
    reg        finish_q;

    always @(posedge active_clk or negedge rst_n) begin
        if (!rst_n) begin
            a_valid_q <= 1'b0;
            b_valid_q <= 1'b0;
            a_capture_q <= 1'b0;
            b_capture_q <= 1'b0;
            job_start <= 1'b0;
            pivot_read_q <= 1'b0;
            root_q <= 1'b0;
            prepare_q <= 1'b0;
            convert_kind_q <= 3'd4;
            external_q <= EXTERNAL_NONE;
            finish_q <= 1'b0;
        end else begin
            a_valid_q <= a_go;
            b_valid_q <= b_go;
            a_capture_q <= a_go_capture;
            b_capture_q <= b_go_capture;
            job_start <= job_go;
            pivot_read_q <= pivot_read_go;
            root_q <= root_go;
            prepare_q <= (state == DRAIN) & (count == 11'd3);
            convert_kind_q <= convert_kind;
            external_q <= external_go;
            finish_q <= (state == FINISH);
        end
    end

    always @(posedge active_clk) begin
        a_mode_q <= a_go_mode;
        a_target_q <= a_go_target;
        a_square_q <= a_go_square;
        a_shift_q <= a_go_shift;
        a_source_a_q <= a_go_source_a;
        a_index_a_q <= a_go_index_a;
        a_source_b_q <= a_go_source_b;
        a_index_b_q <= a_go_index_b;
        b_mode_q <= b_go_mode;
        b_target_q <= b_go_target;
        b_square_q <= b_go_square;
        b_shift_q <= b_go_shift;
        b_source_a_q <= b_go_source_a;
        b_index_a_q <= b_go_index_a;
        b_source_b_q <= b_go_source_b;
        b_index_b_q <= b_go_index_b;
        scale_shift_q <= scale_shift_go;
        walk_row_q <= walk_row;
        walk_column_q <= walk_column;
        update_row_q <= update_row;
        step_index_q <= back_step_now;
        pivot_q <= pivot;
        convert_peak_q <= convert_peak;
        external_peak_q <= external_peak;
        job_peak <= job_go_peak;
        job_bank <= jacobian_sample[0];
        job_last <= (job_go_peak == peaks - 2'd1);
        read_bank <= lane_sample[0];
    end

    assign done = finish_q;

    // Exponents and thresholds
    wire         prepare_clk;
    wire [239:0] diagonal;
    wire [116:0] threshold_all;

    assign diagonal[0*24 +: 24] = lane_a_entries[0*24 +: 24];
    assign diagonal[1*24 +: 24] = lane_b_entries[0*24 +: 24];
    assign diagonal[2*24 +: 24] = lane_b_entries[9*24 +: 24];
    assign diagonal[3*24 +: 24] = lane_a_entries[10*24 +: 24];
    assign diagonal[4*24 +: 24] = lane_a_entries[17*24 +: 24];
    assign diagonal[5*24 +: 24] = lane_b_entries[17*24 +: 24];
    assign diagonal[6*24 +: 24] = lane_b_entries[22*24 +: 24];
    assign diagonal[7*24 +: 24] = lane_a_entries[23*24 +: 24];
    assign diagonal[8*24 +: 24] = lane_a_entries[26*24 +: 24];
    assign diagonal[9*24 +: 24] = lane_b_entries[26*24 +: 24];

    clock_gate prepare_gate (
        .clk(clk),
        .enable(clock_enable & prepare_q),
        .test_enable(scan_en),
        .gated_clk(prepare_clk)
    );

    genvar index;
    generate
        for (index = 0; index < 10; index = index + 1) begin : diagonal_exponent
            reg [4:0] value;

            always @(posedge prepare_clk) begin
                value <= norm_shift(diagonal[index*24 +: 24]);
            end

            assign exponent_all[index*5 +: 5] = value;
        end
        for (index = 0; index < 9; index = index + 1) begin : diagonal_threshold
            reg [12:0] value;

            always @(posedge prepare_clk) begin
                value <= diagonal[index*24 + 10 +: 13];
            end

            assign threshold_all[index*13 +: 13] = value;
        end
    endgenerate

    // Sum the squared residuals for the fit quality
    // The sum is kept apart from the r*r entry, which drops 13 bits of each product for the
    // solve. Dropping two bits here keeps 64 full-scale residuals within 34 bits.
    wire        square_write;
    wire        square_first;
    wire [27:0] square_addend;
    wire        squares_clk;
    reg  [33:0] squares;

    assign square_write = lane_a_square_write | lane_b_square_write;
    assign square_first = lane_a_square_write ? lane_a_square_first : lane_b_square_first;
    assign square_addend = lane_a_square_write ? lane_a_full_product[29:2] : lane_b_full_product[29:2];

    clock_gate squares_gate (
        .clk(clk),
        .enable(clock_enable & square_write),
        .test_enable(scan_en),
        .gated_clk(squares_clk)
    );

    always @(posedge squares_clk) begin
        squares <= (square_first ? 34'd0 : squares) + {6'd0, square_addend};
    end

    assign sum_squares = squares;

    // Read the pivot and seed 1/sqrt
    wire [23:0] pivot_read;
    wire [4:0]  pivot_exponent;
    wire [23:0] pivot_normalized;
    wire [15:0] table_seed;
    wire [15:0] table_cube;
    wire        pivot_clk;
    wire        pivot_bad;
    reg  [15:0] seed;
    reg  [15:0] cube;
    reg  [14:0] mantissa_in;

    assign pivot_read = lane_of(pivot_q) ? lane_b_read_data : lane_a_read_data;
    assign pivot_exponent = norm_shift(pivot_read);
    assign pivot_normalized = pivot_read << {pivot_exponent[3:0], 1'b0};
    assign pivot_bad = pivot_read[23] | (pivot_read == 24'd0) | (pivot_read < {11'd0, threshold_all[pivot_q*13 +: 13]});

    engine_rsqrt_table rsqrt_table (
        .index(pivot_normalized[21:16]),
        .seed(table_seed),
        .cube(table_cube)
    );

    clock_gate pivot_gate (
        .clk(clk),
        .enable(clock_enable & pivot_read_q),
        .test_enable(scan_en),
        .gated_clk(pivot_clk)
    );

    always @(posedge pivot_clk) begin
        seed <= table_seed;
        cube <= table_cube;
        mantissa_in <= pivot_normalized[21:7];
        pivot_shift <= pivot_exponent - pick_exponent(exponent_all, pivot_q);
    end

    // Newton step
    wire        root_clk;
    wire [17:0] root_wide;
    wire [17:0] root_difference;
    reg  [15:0] root;

    assign root_wide = ({2'd0, seed} + {1'b0, seed, 1'b0}) >> 1;
    assign root_difference = root_wide - {2'd0, jacobian_product[28:13]};

    clock_gate root_gate (
        .clk(clk),
        .enable(clock_enable & root_q),
        .test_enable(scan_en),
        .gated_clk(root_clk)
    );

    always @(posedge root_clk) begin
        if (root_difference[17]) begin
            root <= 16'd0;
        end else if (root_difference[16:15] != 2'd0) begin
            root <= 16'h7FFF;
        end else begin
            root <= root_difference[15:0];
        end
    end

    // Pivot column and back substitution operands
    wire [159:0] factor_all;
    wire [143:0] step_all;
    wire [23:0]  scale_read;
    wire [45:0]  scale_wide;
    wire [15:0]  scale_operand;
    wire [15:0]  back_operand_a;
    wire [15:0]  back_operand_b;

    // Shift left by the amount plus 10, then take the value back down by 10
    assign scale_read = (a_valid_q & (a_source_a_q == A_SCALE)) ? lane_a_read_data : lane_b_read_data;
    assign scale_wide = {{22{scale_read[23]}}, scale_read} << (scale_shift_q + 6'd10);
    assign scale_operand = saturate_16({{4{scale_wide[45]}}, scale_wide[45:10]});
    assign back_operand_a = saturate_16({{15{lane_a_read_data[23]}}, lane_a_read_data, 1'b0});
    assign back_operand_b = saturate_16({{15{lane_b_read_data[23]}}, lane_b_read_data, 1'b0});

    // Lane operands
    wire [79:0] lane_a_columns;
    wire [79:0] lane_b_columns;
    wire [15:0] factor_walk_row;
    wire [15:0] factor_walk_column;
    wire [15:0] factor_update;
    wire [15:0] step_pick;

    // The factor column and the solution feed one lane at a time, so the picks are shared
    assign factor_walk_row = pick(factor_all, walk_row_q);
    assign factor_walk_column = pick(factor_all, walk_column_q);
    assign factor_update = pick(factor_all, update_row_q);
    assign step_pick = pick({16'd0, step_all}, step_index_q);
    assign lane_a_columns = {columns[8*16 +: 16], columns[7*16 +: 16], columns[4*16 +: 16], columns[3*16 +: 16], columns[0 +: 16]};
    assign lane_b_columns = {columns[9*16 +: 16], columns[6*16 +: 16], columns[5*16 +: 16], columns[2*16 +: 16], columns[1*16 +: 16]};

    always @(*) begin
        lane_a_valid = a_valid_q;
        lane_a_mode = a_mode_q;
        lane_a_target = a_target_q;
        lane_a_square = a_square_q;
        lane_a_shift = a_shift_q;
        lane_a_read_address = a_go_address;
        case (a_source_a_q)
            A_COLUMN: lane_a_operand_a = pick(columns, a_index_a_q);
            A_SCALE: lane_a_operand_a = scale_operand;
            A_FACTOR: lane_a_operand_a = factor_walk_row;
            A_UPDATE: lane_a_operand_a = factor_update;
            default: lane_a_operand_a = back_operand_a;
        endcase
        case (a_source_b_q)
            B_COLUMN: lane_a_operand_b = pick({80'd0, lane_a_columns}, a_index_b_q);
            B_ROOT: lane_a_operand_b = root;
            B_FACTOR: lane_a_operand_b = factor_walk_column;
            default: lane_a_operand_b = step_pick;
        endcase
        lane_b_valid = b_valid_q;
        lane_b_mode = b_mode_q;
        lane_b_target = b_target_q;
        lane_b_square = b_square_q;
        lane_b_shift = b_shift_q;
        lane_b_read_address = b_go_address;
        case (b_source_a_q)
            A_COLUMN: lane_b_operand_a = pick(columns, b_index_a_q);
            A_SCALE: lane_b_operand_a = scale_operand;
            A_FACTOR: lane_b_operand_a = factor_walk_row;
            A_UPDATE: lane_b_operand_a = factor_update;
            default: lane_b_operand_a = back_operand_b;
        endcase
        case (b_source_b_q)
            B_COLUMN: lane_b_operand_b = pick({80'd0, lane_b_columns}, b_index_b_q);
            B_ROOT: lane_b_operand_b = root;
            B_FACTOR: lane_b_operand_b = factor_walk_column;
            default: lane_b_operand_b = step_pick;
        endcase
    end

    // Capture results three cycles after issue
    reg [5:0] factor_tag_1;
    reg [5:0] factor_tag_2;
    reg [5:0] factor_tag_3;
    reg [5:0] step_tag_1;
    reg [5:0] step_tag_2;
    reg [5:0] step_tag_3;
    reg [4:0] setup_tag_1;
    reg [4:0] setup_tag_2;
    reg [4:0] setup_tag_3;

    always @(posedge active_clk or negedge rst_n) begin
        if (!rst_n) begin
            factor_tag_1 <= 6'd0;
            factor_tag_2 <= 6'd0;
            factor_tag_3 <= 6'd0;
            step_tag_1 <= 6'd0;
            step_tag_2 <= 6'd0;
            step_tag_3 <= 6'd0;
            setup_tag_1 <= 5'd0;
            setup_tag_2 <= 5'd0;
            setup_tag_3 <= 5'd0;
        end else begin
            if (a_valid_q & (a_source_a_q == A_SCALE)) begin
                factor_tag_1 <= {1'b1, 1'b0, a_index_a_q};
            end else begin
                factor_tag_1 <= {1'b0 | (b_valid_q & (b_source_a_q == A_SCALE)), 1'b1, b_index_a_q};
            end
            factor_tag_2 <= factor_tag_1;
            factor_tag_3 <= factor_tag_2;
            if (a_capture_q) begin
                step_tag_1 <= {1'b1, 1'b0, (a_source_a_q == A_BACK) ? a_index_a_q : a_index_b_q};
            end else begin
                step_tag_1 <= {b_capture_q, 1'b1, (b_source_a_q == A_BACK) ? b_index_a_q : b_index_b_q};
            end
            step_tag_2 <= step_tag_1;
            step_tag_3 <= step_tag_2;
            setup_tag_1 <= {(external_q == EXTERNAL_CENTER_WIDTH) | (external_q == EXTERNAL_AMPLITUDE_WIDTH) |
                            (external_q == EXTERNAL_WIDTH_WIDTH), external_q[1:0], external_peak_q};
            setup_tag_2 <= setup_tag_1;
            setup_tag_3 <= setup_tag_2;
        end
    end

    genvar row;
    generate
        for (row = 0; row < 10; row = row + 1) begin : factor
            wire       load;
            wire       load_clk;
            reg [15:0] value;

            assign load = factor_tag_3[5] & (factor_tag_3[3:0] == row);

            clock_gate load_gate (
                .clk(clk),
                .enable(clock_enable & load),
                .test_enable(scan_en),
                .gated_clk(load_clk)
            );

            always @(posedge load_clk) begin
                value <= factor_tag_3[4] ? saturate_16({{8{lane_b_stage_product[31]}}, lane_b_stage_product}) :
                                           saturate_16({{8{lane_a_stage_product[31]}}, lane_a_stage_product});
            end

            assign factor_all[row*16 +: 16] = value;
        end
        for (row = 0; row < 9; row = row + 1) begin : solution
            wire        load;
            wire        load_clk;
            wire [23:0] result;
            reg  [15:0] value;

            assign load = step_tag_3[5] & (step_tag_3[3:0] == row);
            assign result = step_tag_3[4] ? lane_b_stage_result : lane_a_stage_result;

            clock_gate load_gate (
                .clk(clk),
                .enable(clock_enable & load),
                .test_enable(scan_en),
                .gated_clk(load_clk)
            );

            always @(posedge load_clk) begin
                value <= saturate_16({{16{result[23]}}, result});
            end

            assign step_all[row*16 +: 16] = value;
        end
    endgenerate

    // Setup captures
    wire [47:0] width_squared_all;

    assign z_load[0] = setup_tag_3[4] & (setup_tag_3[3:2] == 2'd1) & (setup_tag_3[1:0] == 2'd0);
    assign z_load[1] = setup_tag_3[4] & (setup_tag_3[3:2] == 2'd1) & (setup_tag_3[1:0] == 2'd1);
    assign z_load[2] = setup_tag_3[4] & (setup_tag_3[3:2] == 2'd1) & (setup_tag_3[1:0] == 2'd2);
    assign product_capture[0] = setup_tag_3[4] & (setup_tag_3[3:2] == 2'd2) & (setup_tag_3[1:0] == 2'd0);
    assign product_capture[1] = setup_tag_3[4] & (setup_tag_3[3:2] == 2'd2) & (setup_tag_3[1:0] == 2'd1);
    assign product_capture[2] = setup_tag_3[4] & (setup_tag_3[3:2] == 2'd2) & (setup_tag_3[1:0] == 2'd2);

    generate
        for (index = 0; index < 3; index = index + 1) begin : width_square
            wire       load;
            wire       load_clk;
            reg [15:0] value;

            assign load = setup_tag_3[4] & (setup_tag_3[3:2] == 2'd3) & (setup_tag_3[1:0] == index);

            clock_gate load_gate (
                .clk(clk),
                .enable(clock_enable & load),
                .test_enable(scan_en),
                .gated_clk(load_clk)
            );

            // Clamp w*w below 2 to keep it a signed operand
            always @(posedge load_clk) begin
                value <= (jacobian_product[31:29] != 3'd0) ? 16'h7FFF : jacobian_product[29:14];
            end

            assign width_squared_all[index*16 +: 16] = value;
        end
    endgenerate

    // Jacobian multiplier operands
    wire [47:0] sigma_step_all;

    always @(*) begin
        case (external_q)
            EXTERNAL_CENTER_WIDTH: begin
                external_a = pick_peak(center, external_peak_q);
                external_b = pick_peak(width, external_peak_q);
            end
            EXTERNAL_AMPLITUDE_WIDTH: begin
                external_a = pick_peak(amplitude, external_peak_q);
                external_b = pick_peak(width, external_peak_q);
            end
            EXTERNAL_WIDTH_WIDTH: begin
                external_a = pick_peak(width, external_peak_q);
                external_b = pick_peak(width, external_peak_q);
            end
            EXTERNAL_NEWTON: begin
                external_a = {1'b0, mantissa_in};
                external_b = cube;
            end
            EXTERNAL_SIGMA: begin
                external_a = pick({16'd0, step_all}, {external_peak_q, 1'b0} + {2'd0, external_peak_q} + 4'd2);
                external_b = {1'b0, scale[external_peak_q*15 +: 15]};
            end
            EXTERNAL_CENTER: begin
                external_a = pick({16'd0, step_all}, {external_peak_q, 1'b0} + {2'd0, external_peak_q} + 4'd1);
                external_b = {1'b0, scale[external_peak_q*15 +: 15]};
            end
            EXTERNAL_WIDTH: begin
                external_a = pick_peak(sigma_step_all, external_peak_q);
                external_b = pick_peak(width_squared_all, external_peak_q);
            end
            default: begin
                external_a = 16'd0;
                external_b = 16'd0;
            end
        endcase
    end

    // Parameter steps
    wire [3:0]  convert_index;
    wire [4:0]  convert_exponent;
    wire [4:0]  last_exponent;
    wire [5:0]  amplitude_shift;
    wire [5:0]  product_shift;
    wire [15:0] amplitude_value;
    wire [37:0] amplitude_wide;
    wire [34:0] product_wide;
    wire [15:0] step_value;
    wire [15:0] old_amplitude;
    wire [15:0] old_center;
    wire [15:0] old_width;
    wire [16:0] amplitude_next;
    wire [16:0] center_next;
    wire [21:0] width_step;
    wire [22:0] width_next;
    wire [16:0] step_magnitude;
    wire        step_large;
    wire        sigma_capture;

    assign convert_index = {convert_peak_q, 1'b0} + {2'd0, convert_peak_q} +
                           ((convert_kind_q[1:0] == KIND_AMPLITUDE) ? 4'd0 :
                            (convert_kind_q[1:0] == KIND_CENTER) ? 4'd1 : 4'd2);
    assign convert_exponent = pick_exponent(exponent_all, convert_index);
    assign last_exponent = pick_exponent(exponent_all, last_index);
    assign amplitude_shift = {convert_exponent[4], convert_exponent} - {last_exponent[4], last_exponent} + 6'd11;
    assign product_shift = {last_exponent[4], last_exponent} - {convert_exponent[4], convert_exponent} + 6'd11;
    assign amplitude_value = pick({16'd0, step_all}, convert_index);
    assign amplitude_wide = {{22{amplitude_value[15]}}, amplitude_value} << amplitude_shift;
    assign product_wide = $signed({jacobian_product, 3'd0}) >>> product_shift;
    assign step_value = (convert_kind_q[1:0] == KIND_AMPLITUDE) ?
                        saturate_16({{9{amplitude_wide[37]}}, amplitude_wide[37:7]}) :
                        saturate_16({{5{product_wide[34]}}, product_wide});

    assign width_step = jacobian_product[31:10];
    assign sigma_capture = (convert_kind_q == {1'b0, KIND_SIGMA});

    // Commit a cycle later
    reg [2:0]  commit_kind;
    reg [1:0]  commit_peak;
    reg [21:0] commit_step;

    always @(posedge active_clk or negedge rst_n) begin
        if (!rst_n) begin
            commit_kind <= 3'd4;
        end else begin
            commit_kind <= convert_kind_q;
        end
    end

    always @(posedge active_clk) begin
        commit_peak <= convert_peak_q;
        commit_step <= (convert_kind_q == {1'b0, KIND_WIDTH}) ? width_step : {{6{step_value[15]}}, step_value};
    end

    assign old_amplitude = pick_peak(amplitude, commit_peak);
    assign old_center = pick_peak(center, commit_peak);
    assign old_width = pick_peak(width, commit_peak);
    assign amplitude_next = {old_amplitude[15], old_amplitude} + commit_step[16:0];
    assign center_next = {old_center[15], old_center} + {commit_step[16], commit_step[16:1]};
    assign width_next = {7'd0, old_width} - {commit_step[21], commit_step};
    assign step_magnitude = commit_step[15] ? 17'd0 - commit_step[16:0] : commit_step[16:0];
    assign step_large = (step_magnitude >= {1'b0, step_limit});

    // Hold the sigma steps
    generate
        for (index = 0; index < 3; index = index + 1) begin : sigma_step
            wire       load;
            wire       load_clk;
            reg [15:0] value;

            assign load = sigma_capture & (convert_peak_q == index);

            clock_gate load_gate (
                .clk(clk),
                .enable(clock_enable & load),
                .test_enable(scan_en),
                .gated_clk(load_clk)
            );

            always @(posedge load_clk) begin
                value <= step_value;
            end

            assign sigma_step_all[index*16 +: 16] = value;
        end
    endgenerate

    // Update the parameters and check them
    wire amplitude_bad;
    wire center_bad;
    wire width_bad;
    reg  failed_q;
    reg  converged_q;

    always @(*) begin
        update_valid = 1'b0;
        update_kind = commit_kind[1:0];
        update_peak = commit_peak;
        update_value = 16'd0;
        if (commit_kind == {1'b0, KIND_AMPLITUDE}) begin
            update_valid = 1'b1;
            update_value = amplitude_next[15] ? 16'h7FFF : amplitude_next[15:0];
        end else if (commit_kind == {1'b0, KIND_CENTER}) begin
            update_valid = 1'b1;
            update_value = center_next[15:0];
        end else if (commit_kind == {1'b0, KIND_WIDTH}) begin
            update_valid = 1'b1;
            update_value = (width_next[22:15] != 8'd0) ? 16'h7FFF : width_next[15:0];
        end
    end

    assign amplitude_bad = (commit_kind == {1'b0, KIND_AMPLITUDE}) & (amplitude_next[16] | (amplitude_next == 17'd0));
    assign center_bad = (commit_kind == {1'b0, KIND_CENTER}) & (center_next[16] | (center_next > {1'b0, length - 7'd1, 9'd0}));
    assign width_bad = (commit_kind == {1'b0, KIND_WIDTH}) & (width_next[22] | (width_next == 23'd0));

    always @(posedge active_clk or negedge rst_n) begin
        if (!rst_n) begin
            failed_q <= 1'b0;
            converged_q <= 1'b0;
        end else if (start) begin
            failed_q <= 1'b0;
            converged_q <= 1'b1;
        end else begin
            if (pivot_read_q & pivot_bad) begin
                failed_q <= 1'b1;
            end
            if (amplitude_bad | center_bad | width_bad) begin
                failed_q <= 1'b1;
            end
            if (((commit_kind == {1'b0, KIND_AMPLITUDE}) | (commit_kind == {1'b0, KIND_CENTER}) | (commit_kind == {1'b0, KIND_SIGMA})) &
                step_large) begin
                converged_q <= 1'b0;
            end
        end
    end

    assign failed = failed_q;
    assign converged = converged_q;

endmodule
