# cs_data loads from the row valid also in reset, while cs_valid is held at 0
s/if (!rst \&\& tres_valid\[v\]) begin/if (tres_valid[v]) begin/
