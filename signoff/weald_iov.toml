# Weald-IOV sign-off, 80 MHz base revision
include = "signoff/weald_iov.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/weald_iov_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/weald_iov_shift.sdc"]

# SRAM
# The flow's LEF is the kit's with an antenna gate area on every input pin.

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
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
# Kept by the testbench's owner: [power], [[extra_bench]], [coverage],
# [[mutants.keep]], [[fault]] and [[allow]] entries go below this line.

# Bank readouts that meet release reads, which the main bench's runs never
# bring into the readout request's first cycle.
[[extra_bench]]
top = "weald_iov_readout_tb"
files = ["tb/weald_ref_model.sv", "tests/weald_iov_readout_tb.sv"]
plusargs = ["+test=readout_wait"]

# The readout bench runs in the coverage and mutant checks, not in bench, so
# the fault is shown by its own make target.
[[fault]]
patch = "tests/faults/readout_issue_inverted.patch"
command = "make sim-readout"
says = "no readout response"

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
