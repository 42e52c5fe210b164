include = "signoff/myna_gbf.limits.toml"
# Release 2.3: release 2.2 with the reset and regeneration mend, the speed
# grade at low power, a new layout of release 2.1's function, a variant of
# the level with its own open items and record
name = "myna_gbf-$variant"
design = "build/grade22/src/design.json"
patience = 3

[vars]
variant = "grade22"

[files]
synth = "build/grade22/synth/myna_gbf.synth.v"
def = "build/grade22/pnr/6_final.def"
gds = "build/grade22/pnr/6_final.gds"

# SPEED GRADE
# clk_core at 1.2288 GHz. The locked limits are upper bounds on the period,
# and this goal holds release 2.3 to the grade's.
[[goal]]
figure = "period_clk_core_ns"
max = 0.8138

# POWER RECOVERY
# The chip carries four instances. Release 2.1 draws 84.0 mW on the locked
# workload at 1.2288 GHz, and release 2.3 is held to release 1.2's 50.0.
[[goal]]
figure = "power_mw"
max = 50.0

# DROP-IN
[frozen]
start = "build/eco/6_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 2.3 replaces release 1.1 in the same slot of the chip, so its outline, pin shapes and pin order are those of release 1.1; its cells and macros are placed anew"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/myna_gbf_grade_func.sdc"]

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
command = "make grade22-bench-reset-x"
says = "AXI ready or valid high while the clk_div2 domain is in reset"

[[fault]]
patch = "tests/cases/faults/case_edit.patch"
command = "make cases-check"
says = "differs from the generator's output"
