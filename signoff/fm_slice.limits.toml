# fm_slice: the distance partition, placed four times in flamenco_fm

kind = "block"
kit = "asap7"
cells = 48000                      # twice the planned 24,000

[timing]
max_delay_ns = 1.111               # no crossing inside the slice; bounds any set_max_delay

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111                  # 900 MHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.033]

[limits]
ir_drop_pct = 1.0                  # the slice's share of 3% per rail; the top has 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x128 = 2.4
fakeram7_64x256 = 1.8

# Outline at 52% starting utilization, from the synthesis of the 16 lanes of exact squares
[[goal]]
figure = "die_area_um2"            # 199.176 x 150.660 um
max = 30008
