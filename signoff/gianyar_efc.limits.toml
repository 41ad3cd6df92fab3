# Gianyar-EFC: sign-off limits from the specification
kind = "block"
kit  = "sky130hd"

# Planned size ceiling: twice the 34,000-cell estimate
cells = 68000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "met4"
top_supply_layer = "met5"

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc   = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc   = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc   = "min"

[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
sky130_sram_1kbyte_1rw1r_8x1024_8 = 2.0

# Longest bound on a crossing or an asynchronous input
[timing]
max_delay_ns = 10.0

# Clocks, functional mode
[[timing.clock]]
name           = ["clk_core"]
modes          = ["func"]
period_ns      = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name           = ["clk_axi"]
modes          = ["func"]
period_ns      = 26.666
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name           = ["clk_dsp"]
modes          = ["func"]
period_ns      = 18.870
uncertainty_ns = [0.05, 0.4]

# Clocks, scan shift at 25 MHz
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.4]

# Port budgets, functional mode
[[timing.port]]
name      = ["rpt_*"]
modes     = ["func"]
input_ns  = [0.0, 10.4]
output_ns = [0.0, 10.4]

[[timing.port]]
name      = ["s_axil_*"]
modes     = ["func"]
input_ns  = [0.0, 10.7]
output_ns = [0.0, 10.7]

[[timing.port]]
name      = ["probe_strobe", "irq_round_done"]
modes     = ["func"]
input_ns  = [0.0, 4.7]
output_ns = [0.0, 4.7]

# Scan ports, both modes
[[timing.port]]
name      = ["scan_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Port budgets, scan shift
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drivers and loads, every mode
[[timing.port]]
name    = ["*"]
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# Throughput of the sustained workload
[[goal]]
figure = "bench_pair_updates_per_kcycle"
min    = 8000

# Outline fixed at RTL freeze: 44% utilization of the core outside the
# macros, with A = 464,529 um2 at the floorplan and 2.480 mm2 of macros,
# gives a 3.535 mm2 core and, with the row margins, a 3.62 mm2 die at any
# aspect from 1.0 to 1.25
[[goal]]
figure = "die_area_um2"
max    = 3620000
