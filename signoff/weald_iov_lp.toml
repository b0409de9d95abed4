# Weald-IOV sign-off, weald_iov_lp: the 83.3 MHz grade implemented afresh
# for power from the frozen RTL, on the released outline, pins and SRAM
# places
include = "signoff/weald_iov.limits.toml"
design = "design.json"
name = "weald_iov_lp"

# The derivative's files are those of its last closing round on the routed
# database, which make links as build/lp/close/final.
[vars]
lp = "build/lp"

[files]
synth = "$lp/synth.v"
odb = "$lp/close/final/final.odb"
gds = "$lp/close/final/final.gds"

# Modes
# The functional SDC takes the 12.0 ns period as clk_period. The I/O delays
# and the uncertainties stay those of the released revisions in ns, and the
# ECO revision's SDC adds its functional exceptions on scan_in and scan_out
# setup, with their reason and proof.

[[mode]]
name = "func"
sdc = ["constraints/weald_iov_func.sdc", "constraints/weald_iov_eco_func.sdc"]
vars = { clk_period = "12.0" }

[[mode]]
name = "shift"
sdc = ["constraints/weald_iov_shift.sdc"]

# Period and power
# The specification's clock entries allow up to 12.5 ns, so the 12.0 ns of
# the grade is held as a goal on the timed period. Power is judged on the
# workload at 12.0 ns. The baseline is the ECO revision's own sign-off table
# at 12.0 ns (release 1.0), grouped in runs/lp_baseline.rst:
#   total 158.22 mW, clock_power_mw 18.77
#   SRAMs 85.11 mW (48.0 of it the 6 mW a macro)
#   repeaters 22.81 mW in 7,858 buffers, 1,528 of them buf_1
#   clock tree 18.77 mW in 2,515 cells: 1,244 clkbuf_16, 822 dummy loads
#   flops 19.06 mW, other logic 11.96 mW
#   hold delay cells 0.51 mW in 811 cells

[[goal]]
figure = "period_clk_ns"
max = 12.0

[[goal]]
figure = "power_mw"
max = 145.0

[[goal]]
figure = "clock_power_mw"
max = 13.0

# SRAM
# The flow's LEF is the kit's with an antenna gate area on every input pin.

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$lp/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[timing.macro_pin]]
name = ["*u_sram/addr0*", "*u_sram/addr1*", "*u_sram/wmask0*"]
reason = "The SRAM's Liberty limits these inputs to 0.04 ns, which no sky130hd cell reaches into the pin at the slow corner (buf_4 gives about 0.06 ns). Each pin has its own buffer placed beside it, and the pins are held to the SDC's design-wide max_transition of 0.75 ns, since OpenSTA takes no limit on a pin. Placed slews are about 0.10 ns."

# Scan

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in before global placement and stitched into eight chains after it. The RTL declares the scan ports and ties scan_out low."

# Crossings

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axil_rst_n"]
modes = ["func"]
reason = "Both resets are outside pins, asynchronous to clk, and each enters a two-flop synchronizer on clk (weald_reset_sync) that asserts and releases the domain's reset."

# Bench, power workload, coverage and mutants
# The power workload is the bench's workload run with clk at 12.0 ns, so
# that power and IR drop are those of 83.3 MHz.

[power]
workload = "test=workload +period_ns=12.0"

[[coverage.exclude]]
module = "weald_axil_regs"
text = ["default: begin"]
reason = "The access state has seven named codes in three bits. The reset sets STATE_IDLE and every assignment names one of the seven, so no input sequence reaches the eighth code that this default arm catches."

[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]", "axil_wdata[16]", "axil_wdata[17]", "axil_wdata[18]", "axil_wdata[19]", "axil_wdata[20]", "axil_wdata[21]", "axil_wdata[22]", "axil_wdata[23]", "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]", "axil_wstrb[2]", "axil_wstrb[3]"]
reason = "Registers are 32-bit words, so the two low address bits select nothing. SKEW_LIMIT, the only writable register, is 16 bits wide, so bytes 2 and 3 of a write and their strobes are ignored, as the register map in the interface specification states."

[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "The block answers only OKAY (0b00) and SLVERR (0b10), so the low bit of each AXI4-Lite response is always 0."

# DRC includes the kit's density rules. The block carries no metal fill, and
# the kit's density deck bounds each metal over the whole die.
[decks]
density = true
