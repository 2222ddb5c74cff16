// Old-word select of one depth lane
module word_select (
    input         take_write,
    input         take_bank,
    input         take_clear,
    input  [31:0] write_word,
    input  [31:0] bank_word,
    input  [29:0] clear_depth,
    output [31:0] old_word
);

assign old_word = ({32{take_write}} & write_word) | ({32{take_bank}} & bank_word) | ({32{take_clear}} & {2'b00, clear_depth});

endmodule
