# functional case: the worse rail's drop at 2.0% or less, derived in the ECO's run record from the split of
# the drop at the command FIFO macro
[[goal]]
figure = "ir_drop_pct"
max = 2.0
