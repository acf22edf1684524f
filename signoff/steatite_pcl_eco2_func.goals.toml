# functional case: the worse rail's drop at 2.0% or less, derived in the ECO's run record from the split of
# the drop at the command FIFO macro; the block's worst point then lies in cell rows the change does not
# touch, estimated at 1.92%
[[goal]]
figure = "ir_drop_pct"
max = 2.0
