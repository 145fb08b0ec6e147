# cs_valid takes the row valid also in reset, so it keeps no reset value
s/cs_valid <= 1'b0;/cs_valid <= tres_valid[0];/
