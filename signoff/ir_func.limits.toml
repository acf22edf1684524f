# functional case: at most 3% at 1.25 times full-load power, so 2.4% at the full load that is measured
kind = "block"
kit = "asap7"

[limits]
ir_drop_pct = 2.4

[power]
mode = "func"
corner = "SS"

[power.macro_mw]
fakeram7_256x256 = 6.0
fakeram_256x64 = 2.5
fakeregfile_128x64 = 1.5
