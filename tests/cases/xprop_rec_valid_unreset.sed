# fails: rec_valid
# edits: rtl/gcu_output.sv
/head_valid_q <= 1'b0;/d
