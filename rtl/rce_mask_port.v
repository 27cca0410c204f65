// ---------------------------------------------------------------
// rce_mask_port.v  Mask macro control and row write-back
// ---------------------------------------------------------------
module rce_mask_port (
    input  wire          clk,
    input  wire          reset,

    // beat from the pin registers
    input  wire          pin_step,
    input  wire          pin_mask_read,
    input  wire          pin_mask_write,
    input  wire [5:0]    pin_row,
    input  wire [1:0]    pin_macro,
    input  wire [2:0]    pin_word,
    input  wire [31:0]   pin_write_data,

    // mask macros
    output wire [3:0]    mask_enable,
    output wire [3:0]    mask_write,
    output wire [5:0]    mask_address,
    output wire [1023:0] mask_write_data,
    input  wire [1023:0] mask_read_data,

    // apply stage
    output wire          mask_capture,
    output reg           apply_step,
    output reg           apply_mask_read,
    output reg           apply_mask_write,
    output reg  [5:0]    apply_row,
    output reg  [1:0]    apply_macro,
    output reg  [2:0]    apply_word
);

// ===============================================================
// Lookup stage: mask rows in flight
// ===============================================================
reg        lookup_step;
reg        lookup_mask_read;
reg        lookup_mask_write;
reg [5:0]  lookup_row;
reg [1:0]  lookup_macro;
reg [2:0]  lookup_word;
reg [31:0] lookup_write_data;

always @(posedge clk) begin
    if (reset) begin
        lookup_step       <= 1'b0;
        lookup_mask_read  <= 1'b0;
        lookup_mask_write <= 1'b0;
    end else begin
        lookup_step       <= pin_step;
        lookup_mask_read  <= pin_mask_read;
        lookup_mask_write <= pin_mask_write;
    end
end

always @(posedge clk) begin
    lookup_row        <= pin_row;
    lookup_macro      <= pin_macro;
    lookup_word       <= pin_word;
    lookup_write_data <= pin_write_data;
end

// ===============================================================
// Macro ports
// ===============================================================
// A mask write reads its row in its own beat and writes the merged row
// back in the following beat, which the sequencer keeps idle.
wire pin_mask_access;

assign pin_mask_access = pin_mask_read | pin_mask_write;
assign mask_address    = lookup_mask_write ? lookup_row : pin_row;

genvar macro;
genvar word;

generate
    for (macro = 0; macro < 4; macro = macro + 1) begin : gen_macro
        localparam [1:0] INDEX = macro;

        assign mask_write[macro]  = lookup_mask_write & (lookup_macro == INDEX);
        assign mask_enable[macro] = pin_step | (pin_mask_access & (pin_macro == INDEX)) | mask_write[macro];

        for (word = 0; word < 8; word = word + 1) begin : gen_word
            localparam [2:0] WORD = word;
            localparam integer BASE = macro * 256 + word * 32;

            assign mask_write_data[BASE +: 32] = (lookup_word == WORD) ? lookup_write_data : mask_read_data[BASE +: 32];
        end
    end
endgenerate

// ===============================================================
// Apply stage
// ===============================================================
assign mask_capture = lookup_step | lookup_mask_read;

always @(posedge clk) begin
    if (reset) begin
        apply_step       <= 1'b0;
        apply_mask_read  <= 1'b0;
        apply_mask_write <= 1'b0;
    end else begin
        apply_step       <= lookup_step;
        apply_mask_read  <= lookup_mask_read;
        apply_mask_write <= lookup_mask_write;
    end
end

always @(posedge clk) begin
    apply_row   <= lookup_row;
    apply_macro <= lookup_macro;
    apply_word  <= lookup_word;
end

endmodule
