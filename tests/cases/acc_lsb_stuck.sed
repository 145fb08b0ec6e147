# The lowest stored bit of tap 0's accumulator held at 0
s/acc <= sum\[31:1\];/acc <= {sum[31:2], (k == 0) ? 1'b0 : sum[1]};/
