# Slice 3 loses its scan enable at the top, so its four chains capture
# instead of shifting.
/bank_slice u_slice_3 /,/;/ s/\.scan_en([^)]*)/.scan_en(1'b0)/
