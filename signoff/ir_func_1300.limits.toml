# functional case of the 1.3 GHz grade: at most 3% at 1.25 times full-load power, so 2.4% at the full load
# that is measured; the SRAM figures are the specification's at 1.2 GHz, scaled by 1.3 / 1.2
kind = "block"
kit = "asap7"

[limits]
ir_drop_pct = 2.4

[power]
mode = "func"
corner = "SS"

[power.macro_mw]
fakeram7_256x256 = 6.5
fakeram_256x64 = 2.708
fakeregfile_128x64 = 1.625
