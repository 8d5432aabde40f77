// Single-port SRAM wrapper
module sram_wrapper #(
    parameter ADDR_WIDTH = 9,
    parameter FULL_WORD = 0
) (
    input  wire                  clk,
    input  wire                  test_enable,
    input  wire                  enable,
    input  wire                  write_enable,
    input  wire [3:0]            write_mask,
    input  wire [ADDR_WIDTH-1:0] address,
    input  wire [31:0]           write_data,
    output wire [31:0]           read_data
);

    reg                  select_n_q;
    reg                  write_n_q;
    reg                  read_pending;
    reg [ADDR_WIDTH-1:0] address_q;
    reg [31:0]           data_q;
    reg [31:0]           capture_q;
    wire [31:0]          macro_dout;
    wire                 input_clk;
    wire                 capture_clk;
    wire [3:0]           macro_mask;

    // Register the active-low controls every cycle
    always @(posedge clk) begin
        select_n_q <= ~enable;
        write_n_q <= ~write_enable;
        read_pending <= ~select_n_q & write_n_q;
    end

    // Register address and data only on an access
    clock_gate input_gate (
        .clk(clk),
        .enable(enable),
        .test_enable(test_enable),
        .gated_clk(input_clk)
    );

    always @(posedge input_clk) begin
        address_q <= address;
        data_q <= write_data;
    end

    // Tie the mask high where every write is a full word. A mask register with a constant
    // input would be removed in synthesis, and the macro pins would no longer match the RTL.
    generate
        if (FULL_WORD) begin : full_mask
            assign macro_mask = 4'hF;
        end else begin : mask_register
            reg [3:0] mask_q;

            always @(posedge input_clk) begin
                mask_q <= write_mask;
            end

            assign macro_mask = mask_q;
        end
    endgenerate

    // Capture read data at the edge after the macro's falling-edge output
    clock_gate capture_gate (
        .clk(clk),
        .enable(read_pending),
        .test_enable(test_enable),
        .gated_clk(capture_clk)
    );

    always @(posedge capture_clk) begin
        capture_q <= macro_dout;
    end

    assign read_data = capture_q;

    // Port 1 is unused: deselected and its address tied low. Its clock follows port 0's so that
    // the macro has no unclocked register pin.
    generate
        if (ADDR_WIDTH == 9) begin : bank
            sky130_sram_2kbyte_1rw1r_32x512_8 macro (
                .clk0(clk),
                .csb0(select_n_q),
                .web0(write_n_q),
                .wmask0(macro_mask),
                .addr0(address_q),
                .din0(data_q),
                .dout0(macro_dout),
                .clk1(clk),
                .csb1(1'b1),
                .addr1({ADDR_WIDTH{1'b0}}),
                .dout1()
            );
        end else begin : workspace
            sky130_sram_1kbyte_1rw1r_32x256_8 macro (
                .clk0(clk),
                .csb0(select_n_q),
                .web0(write_n_q),
                .wmask0(macro_mask),
                .addr0(address_q),
                .din0(data_q),
                .dout0(macro_dout),
                .clk1(clk),
                .csb1(1'b1),
                .addr1({ADDR_WIDTH{1'b0}}),
                .dout1()
            );
        end
    endgenerate

endmodule
