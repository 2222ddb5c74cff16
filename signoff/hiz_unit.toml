include = "signoff/hiz_unit.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/hiz_unit/1_synth.v"
odb = "build/hiz_unit/6_final.odb"
gds = "build/hiz_unit/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["model/fakeregfile_64x64.v"]

# Scan chains are stitched after placement, so the RTL has scan_en on its clock gates only
# and drives scan_out with 0.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the flow after global placement"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word aligned, so the byte offset within a word is ignored"

# Static drop
# The chip feeds the grid at the provisional bump pattern of the integration notes, each bump on
# an M9 strap of its own net.
[power]
sources.VDD = [["M9", 32.36, 27.5], ["M9", 75.56, 27.5], ["M9", 118.76, 27.5], ["M9", 161.96, 27.5], ["M9", 32.36, 77.5], ["M9", 75.56, 77.5], ["M9", 118.76, 77.5], ["M9", 161.96, 77.5]]
sources.VSS = [["M9", 50.76, 27.5], ["M9", 93.96, 27.5], ["M9", 137.16, 27.5], ["M9", 180.36, 27.5], ["M9", 50.76, 77.5], ["M9", 93.96, 77.5], ["M9", 137.16, 77.5], ["M9", 180.36, 77.5]]

# Clock-domain crossings
# Every register lives in the core domain, and each APB access crosses by one four-phase
# handshake. The command and the read data are held while the request or the acknowledge
# that qualifies them is up.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_registers.apb_request", "u_apb_registers.core_ack"]
reason = "request and acknowledge of the register handshake, each a level held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.second_stage"]
reason = "the core's reset state, sampled as a level on the APB side so that an access during a core reset fails"

[[crossing]]
scheme = "qualified"
from = ["u_apb_registers.held_index", "u_apb_registers.held_write", "u_apb_registers.held_wdata"]
reason = "APB command, held while the request is up and taken by the core only once u_request_sync shows the request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_registers.core_rdata", "u_apb_registers.core_error"]
reason = "read data and error, held while the acknowledge is up and taken by the APB side only once u_ack_sync shows it"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.first_stage", "u_core_reset.second_stage", "gen_port_reset[0].u_reset.first_stage", "gen_port_reset[0].u_reset.second_stage", "gen_port_reset[1].u_reset.first_stage", "gen_port_reset[1].u_reset.second_stage", "gen_port_reset[2].u_reset.first_stage", "gen_port_reset[2].u_reset.second_stage", "gen_port_reset[3].u_reset.first_stage", "gen_port_reset[3].u_reset.second_stage"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released by two core_clk stages, in the registers' synchronizer and in one for each gated ready and valid output"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_reset.first_stage", "u_apb_reset.second_stage"]
modes = ["func"]
reason = "APB reset, asserted asynchronously and released by two apb_clk stages"
