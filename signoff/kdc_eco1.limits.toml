# ------------------------------------------------------------------------------
# kdc_eco1.limits.toml  sign-off limits of ECO 1 of the kd-tree clusterer
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 160000                          # twice the planned 80,000 instances

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

[timing]
max_delay_ns = 0.937                    # crossings and asynchronous inputs

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.937                  # 1.067 GHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["cfg_clk"]
modes          = ["func"]
period_ns      = 4.0                    # 250 MHz register port
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["clk", "cfg_clk"]
modes          = ["shift"]
period_ns      = 10.0                   # 100 MHz scan shift
uncertainty_ns = [0.008, 0.028]

# Abutting neighbors: ground segmentation (north) and box fitter (south)
[[timing.port]]
name      = ["pt_*", "lbl_*"]
modes     = ["func"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]

# Distant configuration hub
[[timing.port]]
name      = ["cfg_req", "cfg_write", "cfg_addr", "cfg_wdata", "cfg_ack", "cfg_rdata"]
modes     = ["func"]
input_ns  = [0.0, 2.2]
output_ns = [0.0, 2.2]

# Drivers and loads of every port, clocks included
[[timing.port]]
name    = ["clk", "cfg_clk"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

[limits]
ir_drop_pct = 3.0                       # per rail

[routing]
top_layer        = "M7"                 # M8 and M9 carry power
top_supply_layer = "M9"

# ------------------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------------------

# Mean cycles per 2,048-point workload sector in steady state at four lanes.
# About 13,000 at eight lanes is 65,536 tests / 8 + 4,808 cycles of the rest;
# at four lanes that is 65,536 / 4 + 4,808 = 21,192.
[[goal]]
figure = "bench_sector_cycles"
max    = 21200

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# 62% starting utilization of the netlist frozen at 922061a, 4:1:
# die 456.84 by 114.21 um.
[[goal]]
figure = "die_area_um2"
max    = 52176
