# shift case: the worse rail's drop no higher than release 1.1's 1.70%
[[goal]]
figure = "ir_drop_pct"
max = 1.70
