# =============================================================================
# gianyar_efc_eco.toml : sign-off configuration of the second revision
# =============================================================================

include  = "signoff/gianyar_efc.limits.toml"
patience = 8

# The patched sources are copied to build/eco/src by make eco-src, and
# make eco-design writes their description there.
design = "build/eco/design.json"

# clk_axi is clk_core divided by two outside the block, with aligned rising
# edges, and the SDC times the two together.
related_clocks = [["clk_core", "clk_axi"]]

# =============================================================================
# Flow results
# =============================================================================

[files]
synth = "build/flow/rev2/results/sky130hd/gianyar_efc/rev2/1_2_yosys.v"
odb   = "build/flow/rev2/results/sky130hd/gianyar_efc/rev2/6_final.odb"
gds   = "build/flow/rev2/results/sky130hd/gianyar_efc/rev2/6_final.gds"

# =============================================================================
# Frozen layout
# =============================================================================

# The ECO starts from the base revision's final database. Its flops join
# existing clock leaves, and all else of the tree stays as it was.
[frozen]
start  = "build/flow/base/results/sky130hd/gianyar_efc/base/6_final.odb"
keep   = ["pins", "pin_order", "outline", "clock_tree"]
layers = ["met5", "via4"]
except = ["u_lane*code_high*"]
reason = "The second revision registers bit 1 of each lane's probe code in a new flop (code_high), which is clocked from a leaf of its lane's gated clock and so adds one sink to the tree per lane (Gianyar-EFC design specification, section 11.2)."

[[goal]]
figure = "cells_added"
max    = 80

[[goal]]
figure = "cells_moved"
max    = 400

# =============================================================================
# Zero element runs
# =============================================================================

# The design's bench already has all twelve of its runs, so the three
# runs of the zero element stand as a bench of their own.
[[extra_bench]]
top       = "gianyar_efc_tb"
files     = ["build/eco/src/tb/efc_tb_if.sv", "build/eco/src/tb/efc_ref_model.sv", "build/eco/src/tb/efc_bench.sv",
             "build/eco/src/tb/efc_port_checker.sv", "build/eco/src/tb/gianyar_efc_tb.sv"]
defines   = ["EFC_REV2"]
timescale = "1ns/1ps"
plusargs  = ["+test=zero_codes", "+test=zero_saturate", "+test=zero_forwarding"]

# =============================================================================
# Macros
# =============================================================================

# The flow's run-time copies. The LEFs carry antenna gate area on every
# input pin, which the kit's leave out. The Liberty holds every data and
# control input to 0.5 ns, in place of the kit's 0.04 ns on the address and
# mask pins, which no driver meets at the slow corner. The kit's delay
# tables end at 0.04 ns of input slew on every pin, so beyond it the timer
# extrapolates them.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib  = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef  = "build/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
lib  = "build/views/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/gianyar_efc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gianyar_efc_shift.sdc"]

# =============================================================================
# Crossings
# =============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo*write_gray[*", "u_fifo*write_bin[4]*", "u_fifo*read_gray_core[*"]
reason = "The stream FIFO pointers cross in Gray code, so that one bit changes per write or read, into two-stage synchronizers. The top Gray bit equals the top binary bit, and synthesis keeps only write_bin[4]."

[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo*dsp_running*", "u_fifo*core_running*", "core_ready*"]
reason = "Each side's running state and the end of the init sweep cross as levels into two-stage synchronizers."

[[crossing]]
scheme = "qualified"
from   = ["u_fifo*storage*"]
reason = "A FIFO word is read by clk_core only once its write pointer has passed the synchronizer, and it is not written again until the read pointer has come back."

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_axi_n", "rst_dsp_n"]
modes  = ["func"]
reason = "Each reset is asserted asynchronously and released through the two flip-flops of its own synchronizer."

# =============================================================================
# Netlist structure
# =============================================================================

[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]",
          "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]",
          "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]",
          "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "Every register is 32 bits wide at a word address, so address bits 1:0 select nothing. No register has a writable bit above 18, and a bank write clears its word whatever the data (Gianyar-EFC interface specification, section 5.2)."

# =============================================================================
# Scan
# =============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "The flip-flops are swapped for scan flip-flops after the floorplan and stitched into chains after global placement. The flops of the ECO are scan flip-flops placed in the chains beside a flop of their lane."
