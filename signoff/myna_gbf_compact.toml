include = "signoff/myna_gbf.limits.toml"
# Release 3.1: release 3.0 with the reset and regeneration mend, that is
# release 1.3's function, power and clock in the compact
# outline of the chip's new slot, a variant of the level with its own open
# items and record
name = "myna_gbf-$variant"
design = "build/compact/src/design.json"
patience = 3

[vars]
variant = "compact"

[files]
synth = "build/compact/synth/myna_gbf.synth.v"
def = "build/compact/pnr/6_final.def"
gds = "build/compact/pnr/6_final.gds"

# COMPACT OUTLINE
# The chip's new slot gives each of its four receive chains at most
# 13,500 um2 for this block, a 1.5:1 rectangle long west to east. For this
# release it replaces the requirements' outline at 54% starting utilization
# (specification, section Release 3.0); the locked 15,450 um2 holds too.
[[goal]]
figure = "die_area_um2"
max = 13500

# POWER
# Release 1.2's goal: release 1.1 draws 76.6 mW on the locked workload at
# 1.125 GHz, and the chip carries four instances.
[[goal]]
figure = "power_mw"
max = 50.0

# PIN ORDER
[frozen]
start = "build/eco/6_final.def"
keep = ["pin_order"]
reason = "release 3.1 is a derivative for a new slot of the chip: its outline, pin positions and abstract are new, and the chip's bus routes keep release 1.1's edges and the order of the pins along each edge"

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
command = "make compact-bench-reset-x"
says = "AXI ready or valid high while the clk_div2 domain is in reset"

[[fault]]
patch = "tests/cases/faults/case_edit.patch"
command = "make cases-check"
says = "differs from the generator's output"
