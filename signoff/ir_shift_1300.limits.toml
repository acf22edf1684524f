# shift case of the 1.3 GHz grade, as for release 1.1: every scan flop toggling each shift cycle, all clock gates open
kind = "block"
kit = "asap7"

[limits]
ir_drop_pct = 3.0

[power]
mode = "shift"
corner = "SS"

[power.macro_mw]
fakeram7_256x256 = 0.5
fakeram_256x64 = 0.5
fakeregfile_128x64 = 0.5
