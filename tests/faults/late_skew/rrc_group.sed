# Every skew transfer reaches the deskew buffer eight core cycles late, through
# eight more registers on each of its inputs.
s/^\(  *\)logic \[15:0\] skew_base_q;/&\n\1logic [7:0]   skew_valid_late;\n\1logic [63:0]  skew_mask_late;\n\1logic [575:0] skew_offset_late;\n\1logic [127:0] skew_base_late;/
s/^\(  *\)skew_base_q   <= 16'd0;/&\n\1skew_valid_late <= '0;\n\1skew_mask_late <= '0;\n\1skew_offset_late <= '0;\n\1skew_base_late <= '0;/
s/^\(  *\)skew_valid_q  <= skew_valid;/\1skew_valid_late <= {skew_valid_late[6:0], skew_valid};\n\1skew_valid_q <= skew_valid_late[7];/
s/^\(  *\)skew_mask_q   <= skew_mask;/\1skew_mask_late <= {skew_mask_late[55:0], skew_mask};\n\1skew_mask_q <= skew_mask_late[63:56];/
s/^\(  *\)skew_offset_q <= skew_offset;/\1skew_offset_late <= {skew_offset_late[503:0], skew_offset};\n\1skew_offset_q <= skew_offset_late[575:504];/
s/^\(  *\)skew_base_q   <= skew_base;/\1skew_base_late <= {skew_base_late[111:0], skew_base};\n\1skew_base_q <= skew_base_late[127:112];/
