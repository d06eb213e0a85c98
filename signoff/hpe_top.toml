include = "signoff/hpe_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/hpe_top/synth.v"
odb = "build/hpe_top/final.odb"
gds = "build/hpe_top/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "hpe_part"
lef = "build/hpe_part/views/hpe_part.lef"
gds = "build/hpe_part/final.gds"
lib = { slow = "build/hpe_part/views/hpe_part_slow.lib", typical = "build/hpe_part/views/hpe_part_typical.lib", fast = "build/hpe_part/views/hpe_part_fast.lib" }

# BENCH
# design.json already lists the twelve runs that one bench may have, so the runs of the
# meeting cases go in a second bench of the same testbench. It counts for coverage and
# mutants, but not at a release.
[[extra_bench]]
top = "hpe_tb"
files = ["tb/hpe_tb_pkg.sv", "tb/hpe_tb.sv"]
plusargs = [
  "+test=table_write",
  "+test=reset_access",
  "+test=line_order",
  "+test=last_beat",
  "+test=limit_raise",
  "+test=flush_hold",
]

[[mode]]
name = "func"
sdc = ["constraints/hpe_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hpe_top.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]", "m_axi_awaddr[5]"]
reason = "every write is one 64-byte line at a line-aligned address, so the low six address bits are zero"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the bridge captures a transfer in its setup phase and holds pready low until the core answers, so penable adds nothing"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.acknowledge_toggle_q", "u_apb_bridge.request_toggle_q", "u_regs.irq_core"]
reason = "request and acknowledge toggles of the APB bridge, and the level interrupt, each through two flops"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.u_first", "u_core_reset_sync.u_second", "u_core_reset_sync.gen_copy.u_copy_first", "u_core_reset_sync.gen_copy.u_copy", "u_port_reset_sync.u_first", "u_port_reset_sync.u_second"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the core and port-enable synchronisers (the core one with a second chain of its own for clock gate enables)"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_bridge.u_apb_reset_sync.u_first", "u_apb_bridge.u_apb_reset_sync.u_second", "u_apb_bridge.u_bridge_reset_sync.u_first", "u_apb_bridge.u_bridge_reset_sync.u_second"]
modes = ["func"]
reason = "presetn is asserted asynchronously and released through a synchroniser in each clock domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.apb_addr_q", "u_apb_bridge.apb_write_q", "u_apb_bridge.apb_wdata_q"]
reason = "held from the setup phase until the core acknowledges, and read only after the request toggle has passed its synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.answer_rdata_q", "u_apb_bridge.answer_error_q"]
reason = "written before the acknowledge toggle and read on the APB side only after that toggle has passed its synchroniser"
