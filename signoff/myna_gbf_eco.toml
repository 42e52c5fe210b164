include = "signoff/myna_gbf.limits.toml"
name = "myna_gbf"
design = "build/eco/src/design.json"
patience = 3

[files]
synth = "build/eco/synth/myna_gbf.synth.v"
def = "build/eco/6_final.def"
gds = "build/eco/6_final.gds"

# ECO
# Release 1.1 is a functional ECO on the routed database of release 1.0.

[frozen]
start = "build/pnr/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
    # gates of the 1.0 cones of u_coef_bank.period_pending and wr_full, which the new cones replace
    "_38917_", "_58830_", "_58831_", "_58925_",
    # hold buffers of the 1.0 paths from u_coef_bank.skip_count to u_axi_regs.skip_count_q, which now start at the core copies
    "hold4731", "hold4757", "hold4781", "hold4784", "hold4789", "hold4791",
    "hold4794", "hold4804", "hold4812", "hold4818", "hold4821", "hold4872",
]
reason = "release 1.1 changes logic on the routed 1.0 database and keeps its ports, pins, outline and placed cells; the cells excepted drove only the 1.0 logic that the change replaces, and were removed"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/myna_gbf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/myna_gbf_shift.sdc"]

# MACROS

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x21"
model = ["rtl/models/fakeram7_64x21.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

# SCAN

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are swapped in and stitched after placement"

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "block reset from the chip's reset controller, asynchronous to clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["rst_div2_n", "rst_div4_n"]
modes = ["func"]
reason = "lone domain resets from the chip's reset controller, synchronized into their own domain"

# STRUCTURE

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every AXI4-Lite response is OKAY, as the interface specification states"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words and the low two address bits are ignored"

# POWER

[power]
mode = "func"

# FAULTS

[[fault]]
patch = "tests/cases/faults/awready_reset.patch"
command = "make eco-bench-reset-x"
says = "AXI ready or valid high while the clk_div2 domain is in reset"

[[fault]]
patch = "tests/cases/faults/case_edit.patch"
command = "make cases-check"
says = "differs from the generator's output"
