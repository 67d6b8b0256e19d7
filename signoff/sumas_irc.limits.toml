# Sumas-IRC top level, with four lanes, the solver and the front-end PHY
kind = "block"
kit = "asap7"
cells = 20000                  # twice the top level's own estimate of 10,000

[limits]
ir_drop_pct = 2.0              # the top grid's share of the 3% core limit, and the PHY rail's own 2%

[routing]
top_layer = "M7"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0172             # 983.04 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0               # register ring, 100 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz on every clock
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["est_*"]               # estimates, west edge
modes = ["func"]
input_ns = [0.0, 0.458]
output_ns = [0.0, 0.458]

[[timing.port]]
name = ["layer_*"]             # layer output to the fronthaul compressor, north edge
modes = ["func"]
input_ns = [0.0, 0.407]
output_ns = [0.0, 0.407]

[[timing.port]]
name = ["slot_strobe", "symbol_strobe"]   # slot strobes, east edge
modes = ["func"]
input_ns = [0.0, 0.407]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]        # register ring, east edge
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]                   # every port in scan shift
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]                   # outside drivers and loads, every mode
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[power]
macro_mw = { frontend_phy = 60.0 }

[[goal]]
figure = "bench_symbol_cycles"        # one symbol of 27,648 port samples, sustained
max = 27648

[[goal]]
figure = "bench_max_latency_cycles"   # last port at the PHY pins to last layer at the north port
max = 16

[[goal]]
figure = "bench_max_join_lead_cycles" # a join or leave offered this long before a boundary applies there
max = 39321                           # within 40 us at 983.04 MHz (39,321.6 cycles)

[[goal]]
figure = "die_area_um2"        # frozen outline: partitions at 54%, channels at most 12 um
max = 64970
