include = "signoff/mud_1250.limits.toml"
design = "design_1250.json"

[vars]
layout = "flow/final"
synth = "synth/mud"

[files]
synth = "build/$synth.v"
def = "build/$layout.def"
gds = "build/$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/mud_func_1250.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mud_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/sim/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched by location after global placement"

[power]
mode = "func"
workload = "test=workload"
from_ns = "full_load_start_ns"
to_ns = "full_load_end_ns"

# inputs that the block does not read
[[allow]]
what = "unread_input"
names = ["prior_tdata[20]", "prior_tdata[21]", "prior_tdata[22]", "prior_tdata[23]", "prior_tdata[24]", "prior_tdata[25]", "prior_tdata[26]", "prior_tdata[27]", "prior_tdata[28]", "prior_tdata[29]", "prior_tdata[30]", "prior_tdata[31]", "prior_tdata[52]", "prior_tdata[53]", "prior_tdata[54]", "prior_tdata[55]", "prior_tdata[56]", "prior_tdata[57]", "prior_tdata[58]", "prior_tdata[59]", "prior_tdata[60]", "prior_tdata[61]", "prior_tdata[62]", "prior_tdata[63]"]
reason = "the priors packet carries each layer's prior variance in bits 27:20 and 59:52 and spare bits in 31:28 and 63:60; the result variance does not use the prior variance (the plan, Output variance), so the port registers only the means"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request"]
reason = "the ring's request toggle for a new configuration offer, two flip-flops on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.acknowledge"]
reason = "the compute side's acknowledge toggle, two flip-flops on ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring.offer"]
reason = "the offered configuration is held from request to acknowledge and sampled only when the synchronized request toggles"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin is sampled by a two-stage synchronizer for assertion and release; rst_n also clears the port synchronizer that forces the handshake outputs low"

# register names
[[retimed]]
registers = ["u_sequencer.line_*", "u_stager.step_*", "u_stager.g_step*", "u_stager.mf_*", "u_stager.write_*", "u_update.prior_word*", "u_update.input_*", "u_output.take_*"]
reason = "synthesis joins and renumbers bits of these delay lines and arrays, so they do not pair by name; the synthesized netlist is proved equal to the RTL by the equivalence checker (make equiv-synth) and the layout netlist to the synthesized one"

# full-load power on the bench's workload, register files and standard cells together; from
# release 2.1 on, 15% under release 2.0's 106.06 mW with the register-file ports gated
[[goal]]
figure = "power_mw"
max = 90.0

# hold at FF aimed at +8 ps for what flat timing at the chip level takes
[[goal]]
figure = "hold_slack_ns"
min = 0.008
