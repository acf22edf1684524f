# shift case: the worse rail's drop at 1.15% or less, from release 1.1's 1.70%; the estimate on the
# changed grid is 1.06%, at cells beside the macro, and the margin covers the estimate's rounding only
[[goal]]
figure = "ir_drop_pct"
max = 1.15
